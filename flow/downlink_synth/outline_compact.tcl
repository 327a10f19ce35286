# ============================================================================
# outline_compact.tcl : downlink_synth settings of the compact outline (release 1.3)
# ============================================================================

# ---------------------------------------------------------------- floorplan
# Nothing but the spine's own routes, which dip under 1.2 um into a
# channel's mouth, crosses between two partitions of a row, so the channels
# hold no rows and are as wide as the core margin. Each partition's row cut
# spans the whole channel.
set CHANNEL_WIDTH    2.16
set MACRO_HALO_X     2.16

# ---------------------------------------------------------------- pins
# The compact die has pins of its own, placed by the rules of pins.tcl.
set PIN_TABLE        ""

# ---------------------------------------------------------------- power grid
# The core grid's M5 and M6 straps stay out of the rowless channels. Ending
# 0.069 um from a partition's M6 pin of the same net at the same height, an
# M6 strap broke the metal spacing rule.
set PARTITION_GRID_HALO {2.16 0}
