# ============================================================================
# timing_view.tcl : top-level timing view and clock arrival, one corner
# ============================================================================

# The view is written without the constraints' driving cell, which it would
# count into every arc, and on the sign-off parasitics of the final layout.
set ::timing_views 1
set ::clock_tree_built 1

source [file join [file dirname [info script]] ../../flow/common/setup.tcl]
source $::env(LAYOUT_HOOKS)

set out  $::env(OUT)
set spef $::env(SPEF)
# The level's clocks, clk and pclk at the top
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : {clk pclk}}]
file mkdir $out

# ---------------------------------------------------------------- design
read_kit
read_db $RESULTS/final.odb
read_spef $spef
read_constraints

# The port budgets asked for clock arrivals while the SDC was read, and the
# timer keeps the net models of that moment, so the parasitics are read again.
read_spef $spef

# ---------------------------------------------------------------- view
write_timing_model -library_name ${DESIGN}_$CORNER $out/${DESIGN}_$CORNER.lib

write_sdc $out/effective_$CORNER.sdc

# ---------------------------------------------------------------- output arrivals
# Each output's arrival with the constraints' derates and without them, with
# which the hand-off puts the derates into the view's clock-to-output arcs
# (flow/common/launch_table.tcl, flow/common/correct_view.py).
source [file join [file dirname [info script]] ../../flow/common/launch_table.tcl]
write_launch_table $out/launch_$CORNER.tsv

# ---------------------------------------------------------------- clock arrival
# Early and late arrival of a rising edge at the level's own registers, the
# partitions left out: count, means, earliest and latest.
proc register_arrivals {clock} {
  set early {}
  set late  {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [file dirname [get_full_name $pin]]
    if {[info exists ::PARTITION] && [get_property [get_cells $instance] ref_name] eq $::PARTITION} { continue }
    lassign [pin_arrival $pin] first last
    lappend early $first
    lappend late  $last
  }
  return [list [llength $early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The view's clock tree paths are set to the mean arrivals from the pin,
# which the port budgets count from. The budgets' reference registers are
# read with the driving cell on the clock ports put back, as the level's
# own timing has it.
set handle [open $out/clock_$CORNER.tsv w]
puts $handle "clock\tkind\tpin\tearly_ps\tlate_ps"
set references {}
foreach clock $clocks {
  dict set references $clock [lindex [at_mean_arrival $clock] 3]
  lassign [register_arrivals $clock] count mean_early mean_late
  puts $handle [format "%s\tpin_mean\t%d\t%.2f\t%.2f" $clock $count $mean_early $mean_late]
}

lassign [split $::env(DRIVING_CELL) /] driving_cell driving_pin
set_driving_cell -lib_cell $driving_cell -pin $driving_pin [all_inputs]
read_spef $spef

foreach clock $clocks {
  set reference [dict get $references $clock]
  puts $handle [format "%s\treference\t%s\t%.2f\t%.2f" $clock [get_full_name $reference] \
    {*}[lrange [pin_arrival $reference] 0 1]]
  lassign [register_arrivals $clock] count mean_early mean_late earliest latest
  puts $handle [format "%s\tmean\t%d\t%.2f\t%.2f" $clock $count $mean_early $mean_late]
  puts $handle [format "%s\trange\t%d\t%.2f\t%.2f" $clock $count $earliest $latest]
}
close $handle
