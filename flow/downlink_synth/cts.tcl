# ============================================================================
# cts.tcl : downlink_synth clock stage (trunk, register tree, repair)
# ============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(TOP_LAYOUT_HOOKS)
source $FLOW_DIR/scenes.tcl
source $FLOW_DIR/floorplan_helpers.tcl
source $FLOW_DIR/scan_chains.tcl
source $FLOW_DIR/clock_nets.tcl
source $FLOW_DIR/../$LEVEL/finish.tcl
source $FLOW_DIR/../$LEVEL/clock_trunk.tcl
load_scenes place

apply_cell_padding
apply_routing_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------- scan enable
estimate_parasitics -placement
buffer_case_ports
detailed_placement
check_placement
report_enable_tree $SCAN_ENABLE $RESULTS/cts.scan_enable

# ---------------------------------------------------------------- geometry
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set partition_pins {}
set register_pins  {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 6} {
  error "clock trunk: expected six partition clock pins, found [llength $partition_pins]"
}

# The trunk runs on the spine's centre line, between the two partition rows.
set spine_bottom 1e9
set spine_top   -1e9
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set y [expr {double($y) / [dbu]}]
  set spine_bottom [expr {min($spine_bottom, $y)}]
  set spine_top    [expr {max($spine_top, $y)}]
}
set trunk_y [expr {($spine_bottom + $spine_top) / 2}]

set columns [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [expr {round(double($x) / [dbu] * 1000) / 1000.0}] $iterm
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 3} {
  error "clock trunk: expected three partition columns, found [llength $column_x]"
}
lassign $column_x west_x centre_x east_x
set port_x [expr {double([[$clock_port getBBox] xMax]) / [dbu]}]
puts [format "clock trunk: centre line y %.3f, columns %.3f %.3f %.3f" $trunk_y $west_x $centre_x $east_x]

# ---------------------------------------------------------------- register tree
# The partitions are taken off the clock while the tree builder works, which
# would otherwise give them a macro tree of its own and no M7 branches.
foreach iterm $partition_pins {
  $iterm disconnect
}
build_clock_tree $CTS_ROOT_BUFFER $CTS_BUFFERS $CTS_MAX_SLEW $CTS_MAX_SKEW
report_cts -out_file $RESULTS/cts.tree

# A level may hold its clock gates' pins to the register pins' slew.
if {$GATE_CLOCK_BUFFER ne ""} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {[llength [sharpen_gate_clocks $CTS_MAX_SLEW $GATE_CLOCK_BUFFER]] > 0} {
    detailed_placement
  }
}
set tree_roots [lmap iterm [$clock_net getITerms] {$iterm getInst}]

# ---------------------------------------------------------------- trunk
# Root at the pin, repeaters along the spine to the centre column, then
# three arms of equal build. The centre arm runs out west to the west arm's
# repeater positions and back, so every branch driver sees the same cells
# and the same length of wire from the centre node.
set root_net   [trunk_cell clock_root $TRUNK_ROOT_BUFFER [expr {$port_x + 2.0}] $trunk_y $clock_net]
set feed_net   [trunk_run clock_trunk [expr {$port_x + 2.0}] $centre_x $trunk_y $root_net $TRUNK_SPACING $TRUNK_BUFFER]
set centre_net [trunk_cell clock_centre $TRUNK_BUFFER $centre_x $trunk_y $feed_net]

set arm_length [expr {max($centre_x - $west_x, $east_x - $centre_x)}]
set arm_count  [expr {max(0, int(ceil($arm_length / $TRUNK_SPACING)) - 1)}]
foreach arm {west centre east} target [list $west_x $centre_x $east_x] {
  set net $centre_net
  for {set i 1} {$i <= $arm_count} {incr i} {
    set reach [expr {$arm_length * $i / ($arm_count + 1)}]
    switch $arm {
      west    { set x [expr {$centre_x - $reach}] }
      east    { set x [expr {$centre_x + $reach}] }
      centre  { set x [expr {$centre_x - min($reach, $arm_length - $reach)}] }
    }
    set net [trunk_cell clock_arm_${arm}_$i $TRUNK_BUFFER $x $trunk_y $net]
  }
  set net [trunk_cell clock_branch_$arm $BRANCH_BUFFER $target $trunk_y $net]
  foreach iterm [dict get $columns $target] {
    $iterm connect $net
  }
}

# ---------------------------------------------------------------- balance
# The top's registers are balanced to the partitions' registers: the
# arrival at the partition pins plus the partition's own tree delay, which
# its timing view gives. Delay buffers between the pin and the register
# tree's root make up the difference. The tree itself does not change, so
# every buffer moves the mean arrival of the registers by its own delay.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
set partition_delay [partition_latency $PARTITION_VIEWS/[dict get $PARTITION_CORNER_VIEWS slow] \
  [get_property [get_pins [[[lindex $partition_pins 0] getInst] getName]/clk] slew_max_rise]]
set pin_sum 0.0
foreach iterm $partition_pins {
  set pin_sum [expr {$pin_sum + [rise_arrival [[$iterm getInst] getName]/clk slow]}]
}
set pin_mean [expr {$pin_sum / [llength $partition_pins]}]
set target   [expr {$pin_mean + $partition_delay}]
set tree_pin [[lindex $tree_roots 0] getName]/A
set register_start [mean_clock_arrival clk slow]
set root_start     [rise_arrival $tree_pin slow]
set register_mean  $register_start
set stage_delay 20.0
set delays 0
set chain_net $clock_net
lassign [[lindex $tree_roots 0] getLocation] chain_x chain_y
while {$target - $register_mean > $stage_delay / 2 && $delays < $DELAY_LIMIT} {
  incr delays
  set head [trunk_cell clock_delay_$delays $DELAY_BUFFER [expr {double($chain_x) / [dbu]}] \
    [expr {double($chain_y) / [dbu] + 0.27 * $delays}] $clock_net]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] ne "clock_root" && [$inst getName] ne "clock_delay_$delays"} {
      $iterm disconnect
      $iterm connect $head
    }
  }
  estimate_parasitics -placement
  set before $register_mean
  set register_mean [expr {$register_start + [rise_arrival $tree_pin slow] - $root_start}]
  set stage_delay [expr {max(5.0, $register_mean - $before)}]
}
puts [format "clock balance: partition pins %.1f ps + partition tree %.1f ps = %.1f ps" \
  $pin_mean $partition_delay $target]
puts [format "clock balance: registers %.1f ps before, %.1f ps after %d delay buffers" \
  $register_start $register_mean $delays]

set trunk_cells {}
set trunk_nets  [list $clock_net]
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_cells $inst
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}

# ---------------------------------------------------------------- tree cells off the strap rows
# Every cell with a pin on a net above the leaf buffers, the leaf buffers
# and clock gates included, so that each such pin has an M6 track over it.
set tree_cells [dict create]
foreach net [concat $trunk_nets [clock_trunk_nets clk] [clock_trunk_nets pclk]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set tree_cells [$inst getName] $inst
    }
  }
}
set tree_cells [dict values $tree_cells]

# Legalizing can put a cell back into a strap row, so the move is repeated.
for {set round 1} {$round <= 3} {incr round} {
  set moved [move_off_straps $tree_cells [lindex $CLOCK_TRUNK_LAYERS 0]]
  if {$moved == 0} { break }
  detailed_placement
  puts "clock trunk: $moved of [llength $tree_cells] tree cells moved off the strap rows,\
    [cells_on_straps $tree_cells [lindex $CLOCK_TRUNK_LAYERS 0]] left"
}
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set_dont_touch [lmap net $trunk_nets {$net getName}]
hold_net_layers [lmap net $trunk_nets {$net getName}] [join $CLOCK_TRUNK_LAYERS -]
puts "clock trunk: [llength $trunk_cells] cells, [llength $trunk_nets] nets on [join $CLOCK_TRUNK_LAYERS -]"

save_stage cts.unrepaired

# ---------------------------------------------------------------- repair
reread_constraints
apply_repair_margins
estimate_parasitics -placement
report_scenes $RESULTS/cts.before_repair
# Repair closes every end within reach rather than stopping at the worst
# one. Aimed at an end out of reach, it once traded slack away on 26,000
# cells of paths that had met.
close_reachable_ends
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
