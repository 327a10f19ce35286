# ============================================================================
# top_layout.tcl : layout tool hooks of the top level
# ============================================================================

# ---------------------------------------------------------------- repair
# laypnr's repair stops at the worst end when that end is out of reach and
# then trades slack away elsewhere; close_reachable has it close the others.
proc close_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# laypnr weighs area against slack at a fixed rate; on the top, whose spine
# is mostly free, a percent of the period is worth more area than that.
proc weigh_area_per_period {ratio} {
  set_opt_config -area_per_period $ratio
}

# ---------------------------------------------------------------- trunk layers
# Nets whose wires leave the layers that set_net_routing gave them, from
# report_net_routing, which marks each such net off_layers.
proc trunk_layer_misses {report} {
  report_net_routing -violators > $report
  set misses {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[lindex $line end] eq "off_layers"} {
      lappend misses [lindex $line 0]
    }
  }
  close $handle
  return $misses
}

# The router keeps the layer range of a net better when it routes that net
# ahead of the others and lets it give way last. The nets of NAMES lose
# their wires, and those of FIRST are routed first.
proc route_nets_first {names first route_args} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -first_nets $first {*}$route_args
}

# Routed with timing, the nets of -first_nets take their layers by slack;
# without it they keep to the layers of their guides, which global routing
# held to the trunk layers. The repairs on extracted wires that follow
# restore the timing of the other nets.
proc route_trunk_first {names route_args} {
  detailed_route -first_nets $names -no_timing {*}$route_args
}
