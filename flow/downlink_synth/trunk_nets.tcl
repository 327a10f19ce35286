# ============================================================================
# trunk_nets.tcl : clock trunk nets of the top, by name
# ============================================================================

# The shared query counts the partitions' clock pins as sinks, so the trunk,
# the partition branches and the clk port's net are listed by name: the
# router would otherwise take them for leaf nets.
proc top_trunk_names {} {
  set block [ord::get_db_block]
  set nets [concat [clock_trunk_nets clk] [clock_trunk_nets pclk]]
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  lappend nets [[$block findBTerm clk] getNet]
  return [lsort -unique [lmap net $nets {$net getName}]]
}
