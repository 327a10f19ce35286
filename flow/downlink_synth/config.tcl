# ============================================================================
# config.tcl : downlink_synth top-level settings
# ============================================================================

set DESIGN  downlink_synth
set MACROS  {}

# ---------------------------------------------------------------- partition views
# The placed partition's abstract and the timing view of the corner in use,
# from the build folder that holds the top's results.
set PARTITION        beam_pair
if {[info exists ::env(RESULTS)]} {
  set BUILD_DIR      [file dirname $::env(RESULTS)]
} elseif {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set BUILD_DIR      build/$::env(OUTLINE)
} else {
  set BUILD_DIR      build
}
set PARTITION_VIEWS  $BUILD_DIR/$PARTITION/views
set BLOCK_VIEWS      [list $PARTITION_VIEWS/abstract.lef $PARTITION_VIEWS/$CORNER.lib]
set PARTITION_PATTERN {u_part[0-5]$}

# ---------------------------------------------------------------- floorplan
# The outline follows from the partition's real outline: two rows of three,
# plain channels between them and the spine between the rows.
set CORE_MARGIN      2.16
set CHANNEL_WIDTH    12.0
set SPINE_HEIGHT     32.0
set MACRO_HALO       0.27
set TAP_DISTANCE     25

# Partition corners keep to the grid where the partition's M1 to M5 tracks
# and rows meet the top's (0.432 um in x, 2.16 um in y).
set GRID_X           0.432
set GRID_Y           2.16

# ---------------------------------------------------------------- pins
set PIN_LAYERS       {M4 M6}
set CLOCK_PIN        clk
set CLOCK_PIN_LAYER  M6
# The released outline keeps the pins of releases 1.1 and 1.2.
set PIN_TABLE        [file join [file dirname [info script]] pins_released.tsv]

# ---------------------------------------------------------------- power grid
# M7 carries only minimum-width stripes, VDD and VSS on two odd tracks of
# every 8, which keeps 4 of 8 tracks free for routing. The static drop
# analysis draws each partition's current from the centres of its M6 pins,
# so the top needs a dense M7 and M8 feed there: at 16 tracks and an M8 and
# M9 pitch of 10.8 um the drop at the partition centres was 2.33 %. Wide M8
# and M9 straps that run side by side need 1.0 um of space.
set STRAP_M5         {width 0.12  spacing 0.072 pitch 5.4  offset 2.7}
set STRAP_M6         {width 0.288 spacing 0.096 pitch 5.4  offset 2.7}
set STRAP_M8         {width 1.6   spacing 1.1   pitch 5.4  offset 1.0}
set STRAP_M9         {width 1.6   spacing 1.1   pitch 5.4  offset 1.0}
set STRIPE_EVERY     8
set STRIPE_PHASE     1
# Distance at which the core grid's straps stop short of a partition
set PARTITION_GRID_HALO 0

# ---------------------------------------------------------------- routing
set SIGNAL_LAYERS      {M2 M7}
set CLOCK_TRUNK_LAYERS {M6 M7}
set RESERVED_TRACKS    {M7 4 0}

# ---------------------------------------------------------------- placement
# The spine holds the top's logic at low density for the buses that cross it.
set PLACE_DENSITY    0.40
set AREA_PER_PERIOD  20

# ---------------------------------------------------------------- outline
# Die and core of the top in microns, {die_w die_h core_x core_y core_w core_h},
# from the partition master once the views are read.
proc level_outline {} {
  global PARTITION CORE_MARGIN CHANNEL_WIDTH SPINE_HEIGHT GRID_X
  set master [[ord::get_db] findMaster $PARTITION]
  set d      [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $d}]
  set height [expr {double([$master getHeight]) / $d}]
  set column_pitch [snap_down [expr {$width + $CHANNEL_WIDTH}] $GRID_X]
  set core_w [expr {2 * $column_pitch + $width}]
  set core_h [expr {2 * $height + [snap_up $SPINE_HEIGHT 0.27]}]
  return [list [expr {$core_w + 2 * $CORE_MARGIN}] [expr {$core_h + 2 * $CORE_MARGIN}] \
    $CORE_MARGIN $CORE_MARGIN $core_w $core_h]
}

# ---------------------------------------------------------------- clock tree
# Driver for a clock gate's net whose slew is over the tree's at the slow
# corner once the tree is built; empty keeps the tree builder's own. The
# tree builder drove the IFFT's row clock gates from a small buffer, and
# their clock pins saw up to 98.8 ps of slew at the typical corner against
# the tree's 60 ps.
set GATE_CLOCK_BUFFER BUFx16f_ASAP7_75t_L

# ---------------------------------------------------------------- derivative outline
# A derivative's layout (OUTLINE=NAME in the environment, as make passes it)
# takes the settings above and changes those of its outline in
# outline_NAME.tcl beside this file. A trial floorplan (OUTLINE_TRIAL=FILE)
# changes some of those again from a file in its own build folder.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  source [file join [file dirname [info script]] outline_$::env(OUTLINE).tcl]
}
if {[info exists ::env(OUTLINE_TRIAL)] && $::env(OUTLINE_TRIAL) ne ""} {
  source $::env(OUTLINE_TRIAL)
}
