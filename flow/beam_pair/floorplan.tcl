# ============================================================================
# floorplan.tcl : beam_pair macro placement
# ============================================================================

# Pin edge north. Queue macros on the south half of the side edges and on the
# south edge between the lane groups; each lane's three context macros stacked
# at the south edge. All macro pins are on one edge (west in R0).

set core   [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / [dbu]}]
set core_y [expr {double([$core yMin]) / [dbu]}]
set core_r [expr {double([$core xMax]) / [dbu]}]

# M4 track pitch and row height meet every 2.16 um, so macro corners sit on
# that grid in y to keep their M4 pins on tracks; x keeps to 0.432 um.
set GRID_X 0.432
set GRID_Y 2.16

# ---------------------------------------------------------------- queues
set queues [macros_of fakeram_256x128]
set payload    [lsearch -all -inline -regexp -nocase [lmap m $queues {$m getName}] $PAYLOAD_PATTERN]
if {[llength $queues] != 2 || [llength $payload] != 1} {
  error "floorplan: expected one payload and one descriptor fakeram_256x128, found [lmap m $queues {$m getName}]"
}
foreach inst $queues {
  if {[$inst getName] eq [lindex $payload 0]} {
    set payload_macro $inst
  } else {
    set descriptor_macro $inst
  }
}
set second_half [lindex [macros_of fakeram_256x64] 0]
if {$second_half eq ""} {
  error "floorplan: no fakeram_256x64"
}

# Payload at the west edge, pins east toward the symbol queue
place_macro_at $payload_macro $core_x $core_y MY
set west_span [expr {$core_x + [macro_width $payload_macro]}]

# Descriptor first half at the east edge, pins west toward the scheduler
set x [snap_down [expr {$core_r - [macro_width $descriptor_macro]}] $GRID_X]
place_macro_at $descriptor_macro $x $core_y R0
set east_span $x

# Descriptor second half at the south edge, between the two lane groups
set west_lanes [expr {($LANES + 1) / 2}]
set east_lanes [expr {$LANES - $west_lanes}]
set middle [expr {$west_span + ($east_span - $west_span - [macro_width $second_half]) * $west_lanes / double($LANES)}]
set middle [snap_down $middle $GRID_X]
place_macro_at $second_half $middle $core_y R0

# ---------------------------------------------------------------- lanes
set lane_macros [dict create]
foreach inst [macros_of fakeregfile_32x46] {
  if {![regexp -nocase $LANE_PATTERN [$inst getName] -> lane]} {
    error "floorplan: [$inst getName] belongs to no lane"
  }
  dict lappend lane_macros $lane $inst
}
if {[dict size $lane_macros] != $LANES} {
  error "floorplan: found [dict size $lane_macros] lanes of context macros, expected $LANES"
}

# Each group's span is cut into one slot a lane. Even slots put their stack at
# the slot's east side (R0, pins west), odd slots at its west side (MY, pins
# east), so stacks stand back to back and each pipeline faces its pins.
# SHARES gives each lane's part of the span.
proc place_lane_group {lanes span_left span_right lane_macros shares} {
  global core_y GRID_X GRID_Y
  if {[llength $shares] != [llength $lanes]} {
    error "floorplan: [llength $lanes] lanes in a group but [llength $shares] slot shares"
  }
  set span  [expr {$span_right - $span_left}]
  set left  $span_left
  set index 0
  foreach lane $lanes share $shares {
    set stack [dict get $lane_macros $lane]
    set width [macro_width [lindex $stack 0]]
    set slot  [expr {$span * $share}]
    if {$index % 2 == 0} {
      set x [snap_down [expr {$left + $slot - $width}] $GRID_X]
      set orient R0
    } else {
      set x [snap_up $left $GRID_X]
      set orient MY
    }
    set y $core_y
    foreach inst $stack {
      place_macro_at $inst $x $y $orient
      set y [snap_up [expr {$y + [macro_height $inst]}] $GRID_Y]
    }
    set left [expr {$left + $slot}]
    incr index
  }
}

set lanes [lsort -integer [dict keys $lane_macros]]
place_lane_group [lrange $lanes 0 [expr {$west_lanes - 1}]] $west_span $middle $lane_macros \
  [lindex $LANE_SLOT_SHARES 0]
place_lane_group [lrange $lanes $west_lanes end] [expr {$middle + [macro_width $second_half]}] $east_span $lane_macros \
  [lindex $LANE_SLOT_SHARES 1]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "floorplan: %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([[$inst getBBox] xMin]) / [dbu]}] [expr {double([[$inst getBBox] yMin]) / [dbu]}] [$inst getOrient]]
  }
}
