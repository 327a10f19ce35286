# ============================================================================
# layout.tcl : layout tool hooks for the stages after placement
# ============================================================================

# The stage scripts in flow/ keep to OpenROAD's commands and call these
# procedures for what laypnr does with commands or options of its own.

# ---------------------------------------------------------------- clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {root_buffer buffers max_slew max_skew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
    -max_slew $max_slew -max_skew $max_skew
}

# repair_design leaves the nets of ports under case analysis alone
# (RSZ-9702), so the scan enable gets its buffer tree only with -case_ports.
proc buffer_case_ports {{slew_margin 0}} {
  repair_design -case_ports -slew_margin $slew_margin
}

# ---------------------------------------------------------------- routing
# The routers take a net into an ICG's CLK pin for a leaf net and route it on
# the signal layers; set_net_routing holds named nets to a layer range.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc route_violations {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  return $count
}

proc check_route_wiring {} {
  return [check_wiring]
}

# The crowded places of a placed or globally routed design, worst first, in
# the form of a DRC report; check_routability routes a copy without timing
# and changes nothing.
proc report_routability {file} {
  check_routability -report_file $file
}

# ---------------------------------------------------------------- extraction
# extract_parasitics hands nothing to the timer without -for_timing (LPN-0014),
# and a report after it then times every net without wires.
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -ext_model_file $rules
}

# repair_routed_timing prices only the nets near the worst slack exactly
# unless -exact is given (RCX-0920); with it, the repair judges hold on the
# same extraction as the final report.
proc repair_routed {rules setup_margin hold_margin route_args} {
  set_extraction_rules_file $rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] -route_args $route_args
}

# ---------------------------------------------------------------- timing queries
# Early and late arrival of a rising edge and its late slew at a pin.
proc pin_arrival {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise]]
}
