# ============================================================================
# port_timing.tcl : port arrival, required time and clock latency
# ============================================================================

# Times one corner of the functional mode in one of two ways, and writes
# the same table for both: the level's final layout with its own constraints
# and parasitics (SOURCE block), or the released abstract and timing view in
# a one-instance wrapper with the view's port constraints (SOURCE view).

set ::clock_tree_built 1
set source $::env(SOURCE)
set out    $::env(OUT)
# The level's clocks, clk and pclk at the top
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : {clk pclk}}]

source [file join [file dirname [info script]] ../../flow/common/setup.tcl]

# ---------------------------------------------------------------- design
if {$source eq "block"} {
  read_kit
  read_def $RESULTS/final.def
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} else {
  read_lef $TECH_LEF
  foreach vt $CELL_VTS {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(VIEW_LEF)
  foreach lib [cell_libraries $CORNER] {
    read_liberty $lib
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  read_sdc $::env(SDC)
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ---------------------------------------------------------------- ports
# Arrival and slack of the worst path through each port pin, in the
# library's time unit (ps). The timer keeps no required time at an input
# pin, so it follows from them: arrival + slack for setup, arrival - slack
# for hold.
proc ps {value} {
  return [format %.2f $value]
}

set handle [open $out w]
puts $handle "port\tdirection\tside\tarrival_ps\trequired_ps\tslack_ps"
set ports {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  lappend ports [list [sta::get_full_name $pin] $pin]
}
$iterator finish
foreach entry [lsort -index 0 $ports] {
  lassign $entry port pin
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output}} { continue }
  set vertex [lindex [$pin vertices] 0]

  # Clock ports are compared by their latency below. An input that drives
  # nothing has no path, whatever slack the timer gives its pin.
  if {[sta::is_clock $pin]} {
    puts $handle "$port\t$direction\tmax\t-\t-\tclock"
    puts $handle "$port\t$direction\tmin\t-\t-\tclock"
    continue
  }
  set edges [$vertex out_edge_iterator]
  set drives [$edges has_next]
  $edges finish
  foreach side {max min} {
    set path [sta::vertex_worst_slack_path $vertex $side]
    if {$path eq "NULL"} {
      set path [sta::vertex_worst_arrival_path $vertex $side]
    }
    set slack [get_property $pin slack_$side]
    if {$path eq "NULL" || ($direction eq "input" && !$drives)
        || ![string is double -strict $slack] || abs($slack) > 1e20} {
      puts $handle "$port\t$direction\t$side\t-\t-\tunconstrained"
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    puts $handle "$port\t$direction\t$side\t[ps $arrival]\t[ps $required]\t[ps $slack]"
  }
}
close $handle

# ---------------------------------------------------------------- clock latency
# Pin to register, hardened blocks and views counted with their own internal
# latency. On the layout, the early and late arrival of a rising edge at each
# register of the level itself is also averaged, which is what a view's
# clock tree path stands for.
report_clock_latency -include_internal_latency -digits 2 > [file rootname $out].latency

if {$source eq "block"} {
  set handle [open [file rootname $out].clock w]
  puts $handle "clock\tregisters\tmean_early_ps\tmean_late_ps\tearliest_ps\tlatest_ps"
  foreach clock $clocks {
    set early {}
    set late  {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] is_macro]} { continue }
      set vertex [lindex [$pin vertices] 0]
      lappend early [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values [::clock_arrival::edges $vertex rise min]]]]
      lappend late  [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values [::clock_arrival::edges $vertex rise max]]]]
    }
    puts $handle [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $clock [llength $early] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  close $handle
}
