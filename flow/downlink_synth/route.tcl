# ============================================================================
# route.tcl : downlink_synth routing stage
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)
source $FLOW_DIR/scenes.tcl
source $FLOW_DIR/clock_nets.tcl
source $FLOW_DIR/../$LEVEL/finish.tcl
source $FLOW_DIR/../$LEVEL/trunk_nets.tcl
load_scenes cts
reread_constraints
apply_repair_margins

apply_cell_padding
apply_routing_layers
close_reachable_ends

# ---------------------------------------------------------------- clock trunk layers
# Net layer ranges are not kept in the database, so the trunk nets are held
# by name.
set trunk_names [top_trunk_names]
set trunk_nets  [lmap name $trunk_names {[ord::get_db_block] findNet $name}]
hold_net_layers $trunk_names [join $CLOCK_TRUNK_LAYERS -]

route_with_default_rule $trunk_nets
puts "route: [llength $trunk_names] clock trunk nets on [join $CLOCK_TRUNK_LAYERS -]"

# ---------------------------------------------------------------- global route
foreach {layer share} $ROUTE_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -congestion_report_file $RESULTS/route.congestion
estimate_parasitics -global_routing
report_scenes $RESULTS/route.global

# ---------------------------------------------------------------- repair on global routes
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN

# The scan enable's buffer tree is built at the clock stage on placement
# estimates, and repair leaves nets under case analysis alone. On the routed
# top 33 of its flop pins reached 382 ps of slew at SS against 320 ps, so the
# tree is repaired again on the global routes, with 10 % of the limit in hand.
buffer_case_ports 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $RESULTS/route.repaired
save_stage route.global

# ---------------------------------------------------------------- detailed route
# The trunk nets go first, and this route runs without timing, so that they
# keep the layers of their global routes. Routed by slack, two of them
# stepped between M6 tracks on M2 to M5. The repair on extracted wires below
# restores the timing of the other nets.
# As in the partition, the router starts at the lowest signal layer. Its M1
# jogs across the cells' M1 pin stubs left V0 markers (V0.M1.AUX.3) at the top.
set bottom_layer [lindex $SIGNAL_LAYERS 0]
set route_args [list -output_drc $RESULTS/route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $TOP_ROUTING_LAYER]
route_trunk_first $trunk_names $route_args

# A trunk net that the router could not keep on M6 and M7 loses its wires
# and is routed again, with every trunk net routed first. The route after it
# mends the pin connections that the second route of a net can leave open,
# and the trunk nets give way last in both, so that no other trunk net is
# pushed off its layers.
proc keep_trunk_layers {layers trunk report route_args} {
  for {set round 1} {$round <= 3} {incr round} {
    set misses [trunk_layer_misses $report]
    puts "route: [llength $misses] clock trunk nets off $layers ([join $misses { }])"
    if {[llength $misses] == 0} { return }
    route_nets_first $misses $trunk $route_args
    route_nets_first {} $trunk $route_args
  }
}
keep_trunk_layers [join $CLOCK_TRUNK_LAYERS -] $trunk_names $RESULTS/route.trunk $route_args

# ---------------------------------------------------------------- repair on extracted wires
repair_routed $PLATFORM_DIR/rcx_patterns.rules $SETUP_MARGIN $HOLD_MARGIN \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $TOP_ROUTING_LAYER]
keep_trunk_layers [join $CLOCK_TRUNK_LAYERS -] $trunk_names $RESULTS/route.trunk $route_args
puts "route: [route_violations $RESULTS/route.drc] violations, [check_route_wiring] wiring faults"

save_stage route
extract_for_timing $PLATFORM_DIR/rcx_patterns.rules
report_stage route
report_scenes $RESULTS/route.scenes
