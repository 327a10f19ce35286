# ============================================================================
# outline_compact.tcl : beam_pair settings of the compact outline
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Sized by the floorplan's measure (cells after the scan swap, padding, taps
# and end cells and macros over the core), as the released outline, at the
# densest utilization whose trial placed and routed within the trial rule.
set CORE_UTILIZATION 0.90
set UTILIZATION_BOUND {min 0.70}

# The top is about 2:1. Three columns of partitions, two 2.16 um channels,
# two 2.16 um core margins each side and a 32.13 um spine give
# w = (4 h + 68.58) / 3 for the partition's core, 158.1 x 102.1 um here.
set CORE_ASPECT      0.646

# Lanes 0 and 3 share their channels with the symbol queue and the
# scheduler, so those channels are widened at the cost of the inner two.
set LANE_SLOT_SHARES {{0.58 0.42} {0.42 0.58}}
