# ============================================================================
# launch_table.tcl : derated and underated arrival of each output of a level
# ============================================================================

# The timing-model writer builds each clock-to-output arc without the
# constraints' timing derates: an arc gives the arrival that the level's
# timing gives with every derate at 1, both on the clock path to the
# launching register and on the data path from it. The table gives, for
# each output, side (max for setup, min for hold) and edge of the output,
# the arrival with the constraints' derates and with none, so that
# correct_view.py can add the difference to the view's arcs. The level must
# be timed with its constraints and parasitics read; the derates are put
# back as the constraints set them.
proc output_arrivals {} {
  set found {}
  foreach port [get_ports * -filter "direction == output"] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
        if {$end eq ""} { continue }
        dict set found [list [get_full_name $port] $side $edge] \
          [list [sta::time_sta_ui [[$end path] arrival]] [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  return $found
}

proc write_launch_table {path} {
  set derated [output_arrivals]

  # The derates as the constraints set them, read back from the timer's own
  # constraints so that they can be put back.
  set saved [file join [file dirname $path] derates_[pid].sdc]
  write_sdc $saved
  set handle [open $saved r]
  set derates [lsearch -all -inline [split [read $handle] "\n"] "set_timing_derate *"]
  close $handle
  file delete $saved
  if {[llength $derates] == 0} {
    error "the constraints set no timing derate, so the view needs no correction table"
  }

  unset_timing_derate
  set plain [output_arrivals]
  foreach line $derates {
    eval $line
  }

  set handle [open $path w]
  puts $handle "port\tside\tedge\tstart\tderated_ps\tplain_ps"
  dict for {key value} $derated {
    lassign $key port side edge
    lassign $value arrival start
    if {![dict exists $plain $key]} {
      close $handle
      error "no underated path to $port ($side, $edge)"
    }
    puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $port $side $edge $start $arrival \
      [lindex [dict get $plain $key] 0]]
  }
  close $handle
}
