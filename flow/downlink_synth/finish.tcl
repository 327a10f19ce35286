# ============================================================================
# finish.tcl : downlink_synth settings after placement
# ============================================================================

# ---------------------------------------------------------------- scenes
set SCENE_CORNERS {slow SS fast FF}
set SCENE_MODES   {func {slow fast} shift {slow fast}}

# The partition's timing view of each corner joins the kit's libraries. The
# shared scene list has no place for a hardened block, so the level adds it.
set PARTITION_CORNER_VIEWS {slow SS.lib fast FF.lib}
rename scene_libraries kit_scene_libraries
proc scene_libraries {corner} {
  global PARTITION_VIEWS PARTITION_CORNER_VIEWS
  return [concat [kit_scene_libraries $corner] \
    [list $PARTITION_VIEWS/[dict get $PARTITION_CORNER_VIEWS $corner]]]
}

# ---------------------------------------------------------------- scan
# Eight chains, each a band of the spine's flops and three partition chains.
set SCAN_CHAINS       8
set SCAN_IN_PORT      scan_in
set SCAN_OUT_PORT     scan_out
set SCAN_COLUMN       2.7
set SYNC_FIRST_STAGE  {_sync\.stage1}
set LOCKUP_LATCH      DLLx1_ASAP7_75t_R

# ---------------------------------------------------------------- clock trunk
# The trunk is SLVT, because an LVT trunk of the same build took 270 ps to
# the partition pins at the slow corner against the limit of 250.
set TRUNK_ROOT_BUFFER    BUFx16f_ASAP7_75t_SL
set TRUNK_BUFFER         BUFx16f_ASAP7_75t_SL
set BRANCH_BUFFER        BUFx12f_ASAP7_75t_SL
set TRUNK_SPACING        150.0
set DELAY_BUFFER         BUFx4f_ASAP7_75t_L
set DELAY_LIMIT          40

# ---------------------------------------------------------------- register tree
set CTS_ROOT_BUFFER   BUFx16f_ASAP7_75t_L
set CTS_BUFFERS       {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set CTS_MAX_SLEW      60
set CTS_MAX_SKEW      30
set HOLD_MARGIN       6
set SETUP_MARGIN      0

# The port budgets count from the register at the mean clock arrival. In
# flat timing the partitions' registers set that mean, and at the fast
# corner the reference then lies about 38 ps after the one that the top
# alone finds, so the top's outputs keep that much more hold in hand (a
# minimum output delay of -40 ps in place of 0).
set OUTPUT_HOLD_MARGINS {clk -40 {s_axis_tready dac_i[*] dac_q[*] dac_valid scan_out[*]}}

# ---------------------------------------------------------------- routing
set ROUTE_LAYER_ADJUSTMENT {}
set TOP_ROUTING_LAYER      M7

# ---------------------------------------------------------------- final
set FILL_CELLS {}
foreach vt {L R SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
