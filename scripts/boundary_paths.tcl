# ============================================================================
# boundary_paths.tcl : worst paths across the partitions' pins, one corner
# ============================================================================

# Times the top's functional mode at one corner in one of two ways:
#
#   MODEL view  the top's netlist with the partitions as the cells of their
#               timing view, as the top's sign-off times them. Writes the
#               COUNT worst paths from a partition output to a top register
#               and from a top register to a partition input.
#   MODEL flat  both levels' netlists and parasitics. Reads the view
#               session's table and times each of its paths through the
#               partition's own cells: the worst path through the same
#               partition pin to the same top register, or from the same top
#               register through the same partition pin.
#
# SIDE is max (setup) or min (hold), SDC the mode's constraints. With PINS
# set (patterns such as "scan_in* scan_out*"), the view session takes instead the worst
# path through each partition pin of that name, whatever its other end: a
# top register or port, or another partition's pin. Slacks are in the
# library's unit (ps).

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set model    $::env(MODEL)
set side     $::env(SIDE)
set out      $::env(OUT)
set count    [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]

source [file join [file dirname [info script]] timing_libraries.tcl]
read_timing_libraries $platform $corner
if {$model eq "view"} {
  read_liberty $::env(VIEW_LIB)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design downlink_synth

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
derate_memories
read_spef $::env(TOP_SPEF)
if {$model eq "flat"} {
  foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}

proc ps {value} { format %.2f $value }

# Slack and data arrival at the endpoint of a path
proc slack_and_arrival {end} {
  set last [lindex [get_property $end points] end]
  return [list [ps [get_property $end slack]] [ps [get_property $last arrival]]]
}

proc is_partition_pin {name} {
  regexp {^u_part[0-9]+/[^/]+$} $name
}

# The partition pin that a path crosses, in the direction given.
proc crossing_pin {end direction} {
  set found ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[is_partition_pin $name] && [get_property $pin direction] eq $direction} {
      set found $name
      if {$direction eq "output"} { break }
    }
  }
  return $found
}

set instances $::env(BLOCK_INSTANCES)
set block_outputs {}
set block_inputs  {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output"} {
      lappend block_outputs $pin
    } elseif {[get_property $pin direction] eq "input" && ![string match */clk $name] \
                && ![string match */pclk $name]} {
      lappend block_inputs $pin
    }
  }
}

# The partitions' timing views count as registers, so the top's own
# registers are those outside them.
proc top_only {pins} {
  set kept {}
  foreach pin $pins {
    if {![is_partition_pin [get_full_name $pin]]} { lappend kept $pin }
  }
  return $kept
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The clock pin of the register whose output starts a path, the port that
# starts it, or the partition pin that starts it.
proc clock_pin_of {start} {
  set name [get_full_name $start]
  if {[is_partition_pin $name] || [llength [get_ports -quiet $name]] == 1} {
    return $name
  }
  set instance [file dirname $name]
  set pin [lindex [get_pins -quiet [list $instance/CLK $instance/clk]] 0]
  if {$pin eq ""} { error "no clock pin on $instance" }
  return [get_full_name $pin]
}

# A pin or port by name
proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && ![string match */* $name]} { return $port }
  return [get_pins $name]
}

set path_flag [expr {$side eq "max" ? "max" : "min"}]
if {$model eq "view"} {
  set handle [open $out w]
  puts $handle "kind\tpartition_pin\tregister_pin\tstartpoint\tendpoint\tview_slack_ps\tview_arrival_ps"
  if {[info exists ::env(PINS)]} {
    # The worst path through each partition pin of the pattern; its other
    # end is the endpoint of a path from an output, and the start of a
    # path into an input.
    foreach {kind pins} [list out $block_outputs in $block_inputs] {
      foreach pin $pins {
        set name [get_full_name $pin]
        if {![matches_any $::env(PINS) [file tail $name]]} { continue }
        set end [lindex [find_timing_paths -through $pin -path_delay $path_flag] 0]
        if {$end eq ""} { error "no path through $name" }
        set start [get_property $end startpoint]
        set finish [get_full_name [get_property $end endpoint]]
        set other [expr {$kind eq "out" ? $finish : [clock_pin_of $start]}]
        puts $handle [join [list $kind $name $other [get_full_name $start] $finish \
                              {*}[slack_and_arrival $end]] \t]
      }
    }
    close $handle
    exit
  }
  # Only this part needs the top's own registers.
  set top_data_pins  [top_only [all_registers -data_pins]]
  set top_clock_pins [top_only [all_registers -clock_pins]]
  # From partition outputs to the top's registers
  set ends [find_timing_paths -through $block_outputs -to $top_data_pins \
              -path_delay $path_flag -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set pin [crossing_pin $end output]
    if {$pin eq ""} { error "no partition output on the path to [get_full_name [get_property $end endpoint]]" }
    set register [get_full_name [get_property $end endpoint]]
    puts $handle [join [list out $pin $register [get_full_name [get_property $end startpoint]] $register \
                          {*}[slack_and_arrival $end]] \t]
  }
  # From the top's registers to partition inputs
  set ends [find_timing_paths -from $top_clock_pins -to $block_inputs \
              -path_delay $path_flag -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set pin [get_full_name [get_property $end endpoint]]
    set register [clock_pin_of [get_property $end startpoint]]
    puts $handle [join [list in $pin $register [get_full_name [get_property $end startpoint]] $pin \
                          {*}[slack_and_arrival $end]] \t]
  }
  close $handle
} else {
  set table [open $::env(PATHS)]
  set lines [split [string trim [read $table]] \n]
  close $table
  if {[lindex $lines 0] ne "kind\tpartition_pin\tregister_pin\tstartpoint\tendpoint\tview_slack_ps\tview_arrival_ps"} {
    error "$::env(PATHS): not a view path table"
  }
  set handle [open $out w]
  puts $handle "kind\tpartition_pin\tregister_pin\tflat_startpoint\tflat_endpoint\tflat_slack_ps\tflat_arrival_ps"
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] kind pin register
    # The other end is a top register or port, or another partition's pin,
    # which flat timing passes through.
    if {$kind eq "out" && [is_partition_pin $register]} {
      set ends [find_timing_paths -through [get_pins $pin] -through [get_pins $register] -path_delay $path_flag]
    } elseif {$kind eq "out"} {
      set ends [find_timing_paths -through [get_pins $pin] -to [pin_or_port $register] -path_delay $path_flag]
    } elseif {[is_partition_pin $register]} {
      set ends [find_timing_paths -through [get_pins $register] -through [get_pins $pin] -path_delay $path_flag]
    } else {
      set ends [find_timing_paths -from [pin_or_port $register] -through [get_pins $pin] -path_delay $path_flag]
    }
    if {[llength $ends] == 0} {
      puts $handle [join [list $kind $pin $register - - none none] \t]
      continue
    }
    set end [lindex $ends 0]
    puts $handle [join [list $kind $pin $register [get_full_name [get_property $end startpoint]] \
                          [get_full_name [get_property $end endpoint]] {*}[slack_and_arrival $end]] \t]
  }
  close $handle
}
