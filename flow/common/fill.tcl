# ============================================================================
# fill.tcl : fill, final database, netlist and extracted timing
# ============================================================================

# ARGS go to filler_placement ahead of the fill cells.
proc fill_and_save {args} {
  global FILL_CELLS TAP_CELL RESULTS PLATFORM_DIR
  filler_placement {*}$args $FILL_CELLS
  global_connect
  check_placement

  save_stage final
  write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL] $RESULTS/final.v

  extract_for_timing $PLATFORM_DIR/rcx_patterns.rules
  report_stage final
  report_scenes $RESULTS/final.scenes
}
