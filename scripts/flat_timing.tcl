# ============================================================================
# flat_timing.tcl : one mode and corner of the flat hierarchy
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set top       $::env(TOP)
set out       $::env(OUT)
file mkdir $out

# ---------------------------------------------------------------- libraries
source [file join [file dirname [info script]] timing_libraries.tcl]
read_timing_libraries $platform $corner

# ---------------------------------------------------------------- netlists
# The block's netlist goes first, so that its module stands in for the
# abstract cell of the same name.
if {[info exists ::env(BLOCK_NETLIST)]} {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $top

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

derate_memories

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
}
if {[info exists ::env(BLOCK_SPEF)]} {
  foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}

set name ${mode}_$corner

# ---------------------------------------------------------------- annotation
# Drivers by level, where a level is a partition instance or the top.
set instances {}
if {[info exists ::env(BLOCK_INSTANCES)]} {
  set instances $::env(BLOCK_INSTANCES)
}
set levels [concat top $instances]
proc level_of {name} {
  set first [lindex [split $name /] 0]
  expr {[lsearch -exact $::instances $first] >= 0 ? $first : "top"}
}

proc is_leaf {pin} {
  expr {![get_property [get_property $pin instance] is_hierarchical]}
}

foreach level $levels {
  set drivers($level) 0
  set dangling($level) 0
  set unannotated($level) {}
  set partial($level) {}
}
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin direction] eq "output" && [is_leaf $pin]} {
    incr drivers([level_of [get_full_name $pin]])
  }
}
incr drivers(top) [llength [all_inputs]]

# A driver without parasitics is a fault only where its net has loads, as
# extraction writes no section for a net without wire (unused adder sums
# and carries, unused memory outputs). Hierarchical pins count as loads.
proc load_count {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other eq $pin} { continue }
    if {![is_leaf $other] || [get_property $other direction] eq "input"} { incr loads }
  }
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set section ""
set found {}
foreach line [split $listing \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set section unannotated
    lappend found unannotated $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
    set section partial
    lappend found partial $count
  } elseif {[regexp {^ +(\S.*)$} $line -> driver] && $section ne ""} {
    set level [level_of $driver]
    set pin [get_pins -quiet $driver]
    if {$section eq "unannotated" && [llength $pin] == 1 && [load_count $pin] == 0} {
      incr dangling($level)
    } else {
      lappend ${section}($level) $driver
    }
  }
}

set report [open $out/$name.annotation w]
puts $report "# [join $found { }]"
puts $report [format "%-8s %8s %10s %12s %9s %8s" level drivers annotated unannotated dangling partial]
foreach level $levels {
  set missing [llength $unannotated($level)]
  set joined [llength $partial($level)]
  set annotated [expr {$drivers($level) - $missing - $dangling($level) - $joined}]
  puts $report [format "%-8s %8d %10d %12d %9d %8d" $level $drivers($level) $annotated $missing $dangling($level) $joined]
}
foreach level $levels {
  foreach driver $unannotated($level) { puts $report "unannotated $driver" }
  foreach driver $partial($level) { puts $report "partial $driver" }
}
close $report

# Nets that cross a partition's pins, with the wire capacitance that the
# timer holds for each, so that the check can compare it with the sum of
# the top's section and the partition's port sections.
set crossing [open $out/$name.joins w]
foreach variable {TOP_SPEF BLOCK_SPEF} {
  if {[info exists ::env($variable)]} {
    puts $crossing "# [string tolower $variable] [file normalize $::env($variable)]"
  }
}
set nets [dict create]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set net [get_nets -quiet -of_objects $pin]
    set key [expr {$net eq "" ? "-" : [get_full_name $net]}]
    set net_of($key) $net
    dict lappend nets $key [get_full_name $pin]
  }
}
dict for {key pins} $nets {
  set wire [expr {$key eq "-" ? 0.0 : [get_property $net_of($key) wire_capacitance]}]
  puts $crossing [format "%s\t%.4f\t%s" $key $wire [join $pins " "]]
}
close $crossing

# ---------------------------------------------------------------- slack
set result [open $out/$name.slack w]
puts $result [format "%-6s %-6s %10s %12s %10s %12s %8s %8s" mode corner wns_ps tns_ps hold_ps hold_tns_ps setup_ends hold_ends]
puts $result [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %8d %8d" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
close $result

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/$name.setup
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/$name.hold
check_setup -verbose > $out/$name.check

# ---------------------------------------------------------------- top units
# Worst setup slack into the registers of each unit of the top, and the
# worst path into the IFFT in full.
set units [dict create]
foreach pin [get_pins -quiet u_*.*/D] {
  set unit [lindex [split [get_full_name $pin] .] 0]
  dict lappend units $unit $pin
}
set report [open $out/$name.units w]
puts $report [format "%-14s %8s %10s  %s" unit ends slack_ps "worst start / end"]
foreach unit [lsort [dict keys $units]] {
  set pins [dict get $units $unit]
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report [format "%-14s %8d %10s" $unit [llength $pins] unconstrained]
    continue
  }
  puts $report [format "%-14s %8d %10.1f  %s / %s" $unit [llength $pins] \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
if {[dict exists $units u_ifft]} {
  report_checks -path_delay max -to [dict get $units u_ifft] -format full_clock_expanded > $out/$name.ifft
}

# ---------------------------------------------------------------- clock arrival
# Late arrival of the rising clock edge at every register and memory clock
# pin, from the top's clock port.
if {$mode eq "func"} {
  set arrival [open $out/clock_$corner.tsv w]
  puts $arrival "pin\tkind\tlate_ps"
  foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock]} { continue }
    set cell [get_property [get_property $pin instance] ref_name]
    set kind [expr {[lsearch -exact $memories $cell] >= 0 ? "memory" : "register"}]
    puts $arrival [format "%s\t%s\t%.2f" [get_full_name $pin] $kind [get_property $pin arrival_max_rise]]
  }
  if {[info exists ::env(BLOCK_INSTANCES)]} {
    foreach instance $::env(BLOCK_INSTANCES) {
      set pin [get_pins $instance/clk]
      puts $arrival [format "%s\t%s\t%.2f" [get_full_name $pin] block_pin [get_property $pin arrival_max_rise]]
    }
  }
  close $arrival
}
