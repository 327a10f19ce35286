# ============================================================================
# eco.tcl : functional ECO of the routed downlink_synth top
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)
source $FLOW_DIR/scenes.tcl
source $FLOW_DIR/clock_nets.tcl
source $FLOW_DIR/scan.tcl
source $FLOW_DIR/scan_chains.tcl
source $FLOW_DIR/fill.tcl
source $FLOW_DIR/../$LEVEL/finish.tcl
source $FLOW_DIR/../$LEVEL/trunk_nets.tcl
load_scenes start
reread_constraints
apply_repair_margins

apply_cell_padding
apply_routing_layers
close_reachable_ends

set block [ord::get_db_block]

# ---------------------------------------------------------------- start state
# Every cell of the start layout keeps its place and master. Its nets are
# held too, except those that the edits rewire.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# The trunk nets keep their layers, as in the routing stage.
set trunk_names [top_trunk_names]
hold_net_layers $trunk_names [join $CLOCK_TRUNK_LAYERS -]

# Fill is not part of the frozen layout, so all of it gives way and the
# rows are filled again at the end.
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- edits
set edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
  if {$line ne ""} { lappend edits [split $line \t] }
}
close $handle

set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# removed cones first, so that their nets are free
set removed 0
foreach edit $edits {
  if {[lindex $edit 0] ne "remove"} { continue }
  set inst [$block findInst [lindex $edit 1]]
  if {$inst eq "NULL"} { error "eco: no cell [lindex $edit 1] to remove" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  incr removed
}

set start_insts [$block getInsts]
puts "eco: [llength $start_insts] start cells kept, $removed removed"

foreach edit $edits {
  if {[lindex $edit 0] ne "net"} { continue }
  if {[$block findNet [lindex $edit 1]] ne "NULL"} { error "eco: net [lindex $edit 1] exists" }
  odb::dbNet_create $block [lindex $edit 1]
}

set added_cells {}
foreach edit $edits {
  if {[lindex $edit 0] ne "cell"} { continue }
  lassign $edit - name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  lappend added_cells [odb::dbInst_create $block $master $name]
}

# New registers become scan flops beside their anchors, on the anchor's
# clock leaf and scan enable, and join the anchor's chain after it.
set added_flops {}
foreach edit $edits {
  if {[lindex $edit 0] ne "register"} { continue }
  lassign $edit - name master_name anchor_name
  set master [[ord::get_db] findMaster [scan_master_name $master_name]]
  set anchor [$block findInst $anchor_name]
  if {$master eq "NULL" || $anchor eq "NULL"} { error "eco: cannot make register $name" }
  set flop [odb::dbInst_create $block $master $name]
  lappend added_flops [list $flop $anchor]
  foreach pin {CLK SE} {
    set net [[$anchor findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
}

foreach edit $edits {
  if {[lindex $edit 0] ne "connect"} { continue }
  lassign $edit - inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net  [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { error "eco: cannot connect $inst_name/$pin to $net_name" }
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL"} { touch $old }
  connect_pin $inst $pin $net
  touch $net
}

# ---------------------------------------------------------------- scan
# The pin that the anchor's scan output reaches next, through the buffers
# of the hop, is handed to the new flop's QN; the new flop's SI takes that
# pin's net.
proc next_scan_pin {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 16} {incr hop} {
    set follow ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([string match DLL* [$master getName]] && $pin eq "D")} {
        return $iterm
      }
      if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        set follow [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$follow eq ""} { break }
    set net $follow
  }
  error "eco: no scan successor of [$flop getName]"
}

foreach pair $added_flops {
  lassign $pair flop anchor
  set successor [next_scan_pin $anchor]
  set hop_net [$successor getNet]
  [$flop findITerm SI] connect $hop_net
  set output [output_net $flop QN]
  $successor disconnect
  $successor connect $output
  touch $hop_net
  touch $output
  puts "eco: [$flop getName] on the chain after [$anchor getName], before [[$successor getInst] getName]"
}

# ---------------------------------------------------------------- placement
# New flops start on their anchors, and each new gate at the centre of the
# cells that it drives, from the registers back, so that a cone gathers at
# its register and the long wires are the nets between registers. The
# legalizer then finds free sites near there while every start cell is
# locked.
proc load_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isInputSignal]} { continue }
      set peer [$other getInst]
      if {![$peer isPlaced]} { return {} }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach pair $added_flops {
  lassign $pair flop anchor
  $flop setLocation {*}[$anchor getLocation]
  $flop setPlacementStatus PLACED
}
set unplaced $added_cells
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set centre [load_centre $inst]
    if {$centre eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells drive no placed cell, such as [[lindex $waiting 0] getName]"
  }
  set unplaced $waiting
}

set new_insts [concat $added_cells [lmap pair $added_flops {lindex $pair 0}]]
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# ---------------------------------------------------------------- nets of the edits
# Nets that the removed cones leave without pins go. Repair may then size,
# buffer and remove only what the ECO added, and buffer the nets that the
# edits touched.
proc timer_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
dict for {name net} $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [timer_name [$inst getName]]]
}
foreach name [dict keys $touched_nets] {
  unset_dont_touch [get_nets [timer_name $name]]
}
set freed_nets [dict size $touched_nets]
puts "eco: [llength $added_cells] gates and [llength $added_flops] flops added, $removed cells removed,\
  $freed_nets nets touched"

global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $RESULTS/eco.edited

# ---------------------------------------------------------------- repair on global routes
# The nets between the new registers cross the spine, like those of
# OUT_ENABLE, and get their repeaters here.
global_route -start_incremental
repair_design
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $RESULTS/eco.global

# ---------------------------------------------------------------- detailed route
set bottom_layer [lindex $SIGNAL_LAYERS 0]
set route_args [list -output_drc $RESULTS/eco.drc -bottom_routing_layer $bottom_layer \
  -top_routing_layer $TOP_ROUTING_LAYER]
detailed_route {*}$route_args

set misses [trunk_layer_misses $RESULTS/eco.trunk]
puts "eco: [llength $misses] clock trunk nets off [join $CLOCK_TRUNK_LAYERS -] ([join $misses { }])"

# ---------------------------------------------------------------- repair on extracted wires
repair_routed $PLATFORM_DIR/rcx_patterns.rules $SETUP_MARGIN $HOLD_MARGIN $route_args
puts "eco: [route_violations $RESULTS/eco.drc] violations, [check_route_wiring] wiring faults"

# ---------------------------------------------------------------- fill and results
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
fill_and_save -prefix ECO_FILLER_
