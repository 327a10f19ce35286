# ============================================================================
# route.tcl : routing stage (global route, repair, detailed route)
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $::env(LAYOUT_HOOKS)
source $FLOW_DIR/scenes.tcl
source $FLOW_DIR/clock_nets.tcl
source $FLOW_DIR/../$LEVEL/finish.tcl
load_scenes cts
reread_constraints
apply_repair_margins

apply_cell_padding
apply_routing_layers

# ---------------------------------------------------------------- trunk layers
# The routers count a net into a clock gate as a leaf net, so the layer
# setting alone leaves it on the signal layers. Every net above the leaf
# buffers is therefore held to the trunk layers by name.
set trunk [clock_trunk_nets $CLOCK_PIN]
hold_net_layers [lmap net $trunk {$net getName}] [join $CLOCK_TRUNK_LAYERS -]

route_with_default_rule $trunk
puts "route: [llength $trunk] clock trunk nets on [join $CLOCK_TRUNK_LAYERS -]"

# ---------------------------------------------------------------- global route
foreach {layer share} $ROUTE_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -congestion_report_file $RESULTS/route.congestion
estimate_parasitics -global_routing
report_scenes $RESULTS/route.global

# ---------------------------------------------------------------- repair on global routes
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $RESULTS/route.repaired

# A trial floorplan (ROUTE_UNTIL=global) is judged here, on the global routes
# after their repair, before any detailed route: its crowded places are
# written beside the stage, which is saved as route.global.
if {[info exists ::env(ROUTE_UNTIL)] && $::env(ROUTE_UNTIL) eq "global"} {
  report_routability $RESULTS/route.crowded
  write_guides $RESULTS/route.guide
  save_stage route.global
  exit
}

# ---------------------------------------------------------------- detailed route
# The router starts at the lowest signal layer. Allowed M1, it ran short jogs
# across the cells' M1 pin stubs, which leave a V0 below them off the stub's
# width (V0.M1.AUX.3 in the kit's deck).
set bottom_layer [lindex $SIGNAL_LAYERS 0]
detailed_route -output_drc $RESULTS/route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $TOP_ROUTING_LAYER

# ---------------------------------------------------------------- repair on extracted wires
set rules $PLATFORM_DIR/rcx_patterns.rules
repair_routed $rules $SETUP_MARGIN $HOLD_MARGIN \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $TOP_ROUTING_LAYER]
set violations [route_violations $RESULTS/route.drc]
set faults [check_route_wiring]
puts "route: $violations violations, $faults wiring faults"

save_stage route
extract_for_timing $rules
report_stage route
report_scenes $RESULTS/route.scenes
