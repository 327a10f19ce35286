# ============================================================================
# cts.tcl : clock tree stage (scan stitch, tree, repair at two corners)
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $::env(LAYOUT_HOOKS)
source $FLOW_DIR/scenes.tcl
source $FLOW_DIR/scan_chains.tcl
source $FLOW_DIR/clock_nets.tcl
source $FLOW_DIR/../$LEVEL/finish.tcl
load_scenes place

apply_cell_padding
apply_routing_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------- scan chains
# The place stage has no step after its first global placement, so the
# chains are stitched here, before the tree, and legalized again. A netlist
# whose scan inputs already have loads is left as it is.
set first_input [[$block findBTerm "$SCAN_IN_PORT\[0\]"] getNet]
if {[llength [$first_input getITerms]] == 0} {
  stitch_scan_chains $SCAN_CHAINS $SCAN_IN_PORT $SCAN_OUT_PORT $SCAN_BAND $SYNC_FIRST_STAGE $RESULTS/scan_chains
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set port [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
    insert_buffer -buffer_cell $SCAN_PORT_BUFFER -net [[$port getNet] getName] -buffer_name scan_in_buffer
  }
}
estimate_parasitics -placement
buffer_case_ports
detailed_placement
check_placement
report_enable_tree $SCAN_ENABLE $RESULTS/cts.scan_enable

# ---------------------------------------------------------------- memory clock pins
set memory_clocks [hold_memory_clocks $CLOCK_PIN]

# ---------------------------------------------------------------- tree
build_clock_tree $CTS_ROOT_BUFFER $CTS_BUFFERS $CTS_MAX_SLEW $CTS_MAX_SKEW

report_cts -out_file $RESULTS/cts.tree
hang_memory_clocks $memory_clocks $CLOCK_PIN $MEMORY_CLOCK_BUFFER $MACRO_HALO $RESULTS/cts.memories
detailed_placement

# ---------------------------------------------------------------- repair
reread_constraints
apply_repair_margins
estimate_parasitics -placement
report_scenes $RESULTS/cts.before_repair
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts
report_stage cts
report_scenes $RESULTS/cts.scenes
report_clock_latency -scenes slow > $RESULTS/cts.clock
report_clock_latency -scenes fast >> $RESULTS/cts.clock
report_clock_skew -scenes slow >> $RESULTS/cts.clock
report_clock_skew -hold -scenes fast >> $RESULTS/cts.clock
