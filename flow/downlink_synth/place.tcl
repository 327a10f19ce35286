# ============================================================================
# place.tcl : downlink_synth placement with scan chains stitched
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)
source $FLOW_DIR/scenes.tcl
source $FLOW_DIR/scan_chains.tcl
source $FLOW_DIR/clock_nets.tcl
source $FLOW_DIR/../$LEVEL/finish.tcl
source $FLOW_DIR/../$LEVEL/scan_chains.tcl
load_design floorplan

apply_cell_padding
apply_routing_layers

# ---------------------------------------------------------------- global
# Without its chains the RTL ties each scan_in port to the scan_in pins of
# three partitions across the die, a path that no register breaks and that
# would steer timing-driven placement and repair. The partitions' scan
# inputs therefore leave the port nets first, and the chains are stitched by
# the locations of the timing-driven placement, ahead of every repair.
# Stitched before that placement, the chain nets drew each band's flops
# into a line and stretched the spine's logic (-33 ps placed).
foreach item [partition_chains $PARTITION_PATTERN $BUILD_DIR/$PARTITION/scan_chains.tsv] {
  take_pin [dict get $item scan_in]
}
global_placement -timing_driven -density $PLACE_DENSITY

# ---------------------------------------------------------------- scan chains
stitch_top_chains $SCAN_CHAINS $SCAN_IN_PORT $SCAN_OUT_PORT $PARTITION_PATTERN \
  $BUILD_DIR/$PARTITION/scan_chains.tsv $SYNC_FIRST_STAGE pclk clk $LOCKUP_LATCH $SCAN_COLUMN \
  $RESULTS/scan_chains

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports
repair_design

# ---------------------------------------------------------------- setup repair
# The spine has room to spare, so repair may trade more area for slack.
close_reachable_ends
weigh_area_per_period $AREA_PER_PERIOD
repair_timing -setup
estimate_parasitics -placement

# ---------------------------------------------------------------- legalize
# Legalizing moves the spine's dense adder cones enough to cost a few ps, so
# repair runs once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place
report_stage place
