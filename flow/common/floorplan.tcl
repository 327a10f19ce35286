# ============================================================================
# floorplan.tcl : floorplan stage (outline, macros, pins, taps, grid, scan)
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $FLOW_DIR/scan.tcl
source $FLOW_DIR/floorplan_helpers.tcl
load_design

# ---------------------------------------------------------------- outline
# A level may give its outline (level_outline in its config); otherwise the
# core follows from the cell area at the level's utilization.
set padded [apply_cell_padding]
set area   [design_area $padded]
puts [format "floorplan: cells %.1f, padding %.1f, macros %.1f um2 over %d cells" \
  [dict get $area cells] [dict get $area padding] [dict get $area macros] [dict get $area count]]
if {[llength [info procs level_outline]] > 0} {
  lassign [level_outline] die_w die_h core_x core_y core_w core_h
} else {
  lassign [core_size $area] core_w core_h
  set core_x $CORE_MARGIN
  set core_y $CORE_MARGIN
  set die_w  [expr {$core_w + 2 * $CORE_MARGIN}]
  set die_h  [expr {$core_h + 2 * $CORE_MARGIN}]
}
initialize_floorplan -site $SITE \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
source $PLATFORM_DIR/openRoad/make_tracks.tcl
apply_routing_layers

# ---------------------------------------------------------------- scan
swap_scan_flops $SCAN_ENABLE

# ---------------------------------------------------------------- macros and pins
source $FLOW_DIR/../$LEVEL/floorplan.tcl
source $FLOW_DIR/../$LEVEL/pins.tcl

# ---------------------------------------------------------------- taps and grid
# A level may cut its rows farther from the macros' sides (MACRO_HALO_X).
set halo_x [expr {[info exists MACRO_HALO_X] ? $MACRO_HALO_X : $MACRO_HALO}]
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $halo_x -halo_width_y $MACRO_HALO
source $FLOW_DIR/../$LEVEL/pdn.tcl

# Tracks are reserved after the grid, because pdngen drops every M7 shape
# that meets their obstructions; the level's grid keeps its M7 to free tracks.
if {[llength $RESERVED_TRACKS] > 0} {
  reserve_tracks {*}$RESERVED_TRACKS
}

save_stage floorplan
report_stage floorplan
