# ============================================================================
# clock_trunk.tcl : top clock trunk, partition branches and register tap
# ============================================================================

# ---------------------------------------------------------------- cells
proc trunk_cell {name master_name x y input_net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set x_dbu  [expr {[to_dbu $x] - [$master getWidth] / 2}]
  set y_dbu  [expr {[to_dbu [snap_down $y 0.27]]}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Repeaters evenly spaced between two points of the trunk's centre line.
proc trunk_run {prefix x_from x_to y input_net spacing master} {
  set count [expr {max(0, int(ceil(abs($x_to - $x_from) / $spacing)) - 1)}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x_from + ($x_to - $x_from) * $i / ($count + 1)}]
    set net [trunk_cell ${prefix}_$i $master $x $y $net]
  }
  return $net
}

# ---------------------------------------------------------------- arrival
# Mean of early and late arrival of the rising edge at a pin, in ps.
proc rise_arrival {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin_name]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock trunk: no rising arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock tree delay inside the partition at the given input slew, midway
# between the shortest and longest path that its timing view gives for the
# clock pin. A view of a partition with ideal clocks gives none.
proc partition_latency {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    if {$at < 0} {
      return 0.0
    }
    set group [string range $text $at [expr {$at + 400}]]
    regexp {cell_rise\((\w+)\)} $group -> template
    regexp {values\("([^"]*)"\)} $group -> table
    set table [split $table ,]
    if {$template eq "scalar"} {
      lappend values [lindex $table 0]
      continue
    }
    set at [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"\)} [string range $text $at [expr {$at + 300}]] -> index
    lappend values [interpolate [split $index ,] $table $slew]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc interpolate {index table x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $table $i]
  set y1 [lindex $table [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# ---------------------------------------------------------------- rows under the supply straps
# The M6 supply straps cover whole rows. A trunk cell in such a row reaches
# the nearest free M6 track only through an M5 stack outside its own
# footprint, so these cells are moved to the nearest row that has a free
# track of the layer over it.
proc strap_ranges {layer_name grow} {
  set ranges {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
        if {[$box getDX] > [$box getDY]} {
          lappend ranges [list [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}]]
        }
      }
    }
  }
  return [lsort -unique $ranges]
}

# True if a stretch of at least one track pitch between Y0 and Y1 is free.
proc track_free {y0 y1 ranges pitch} {
  set covered {}
  foreach range $ranges {
    lassign $range low high
    if {$high > $y0 && $low < $y1} {
      lappend covered [list [expr {max($low, $y0)}] [expr {min($high, $y1)}]]
    }
  }
  set at $y0
  foreach range [lsort -integer -index 0 $covered] {
    lassign $range low high
    if {$low - $at >= $pitch} { return 1 }
    set at [expr {max($at, $high)}]
  }
  return [expr {$y1 - $at >= $pitch}]
}

proc move_off_straps {cells layer_name} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set pitch  [$layer getPitch]
  set ranges [strap_ranges $layer_name [$layer getSpacing]]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[track_free [$box yMin] [$box yMax] $ranges $pitch]} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }

  # Cells by row, to find a gap that legalizing will not close again
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set site [[lindex [$block getRows] 0] getSpacing]

  set moved 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[track_free [$box yMin] [$box yMax] $ranges $pitch]} { continue }
    set width [$box getDX]
    set best ""
    foreach row $rows {
      lassign $row y x_min x_max orient
      if {abs($y - [$box yMin]) > 5 * [$box getDY]} { continue }
      set window [expr {200 * $site + $width}]
      set near {}
      foreach interval [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        if {abs([lindex $interval 0] - [$box xMin]) < $window} {
          lappend near $interval
        }
      }
      set x [free_spot $near [$box xMin] $width [expr {2 * $site}] $x_min $x_max $site]
      if {$x eq ""} { continue }
      set distance [expr {abs($y - [$box yMin]) + abs($x - [$box xMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y $orient]
        set best_distance $distance
      }
    }
    if {$best eq ""} { continue }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr moved
  }
  return $moved
}

# Left edge on the site grid nearest to X at which WIDTH plus MARGIN on each
# side overlaps no cell of the row, or "" if the row has none close by.
proc free_spot {intervals x width margin x_min x_max site} {
  set best ""
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$x_min + (($x - $x_min) / $site + $sign * $step) * $site}]
      if {$left - $margin < $x_min || $left + $width + $margin > $x_max} { continue }
      set clear 1
      foreach interval $intervals {
        lassign $interval low high
        if {$low < $left + $width + $margin && $high > $left - $margin} {
          set clear 0
          break
        }
      }
      if {$clear} { return $left }
    }
  }
  return $best
}

proc cells_on_straps {cells layer_name} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set ranges [strap_ranges $layer_name [$layer getSpacing]]
  set count 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {![track_free [$box yMin] [$box yMax] $ranges [$layer getPitch]]} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------- clock gates
# The tree builder aims its slew at register pins only. The driver of a net
# into a clock gate whose clock pin is slower than LIMIT ps at the slow
# corner becomes BUFFER. Where the driver is a BUFFER already, the gates over
# the limit on that net get a BUFFER of their own at their centre, because
# the net's wire, not its driver, makes their slew. The drivers changed and
# the buffers added are returned.
proc sharpen_gate_clocks {limit buffer} {
  set block   [ord::get_db_block]
  set changed {}
  set split   [dict create]
  foreach cell [get_cells -quiet * -filter "ref_name =~ ICG*"] {
    set pin  [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} { continue }
    set net    [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set name   [get_full_name $driver]
    if {$name in $changed} { continue }
    if {[get_property $driver ref_name] eq $buffer} {
      dict lappend split [get_full_name $net] [list [get_full_name $pin] [get_full_name $cell] $slew]
      continue
    }
    replace_cell $name $buffer
    lappend changed $name
    puts [format "clock gates: %s at %.1f ps, driver %s now %s" [get_full_name $pin] $slew $name $buffer]
  }

  set index 0
  dict for {net gates} $split {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach gate $gates {
      lassign $gate pin cell slew
      lappend pins [get_pins $pin]
      set box [[$block findInst $cell] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / [dbu]}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]
      puts [format "clock gates: %s at %.1f ps on %s, whose driver is a %s" $pin $slew $net $buffer]
    }
    set count [llength $gates]
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pins \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name gate_clock_buffer_$index -net_name gate_clock_net_$index]
    set name [get_full_name $inst]
    [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
    lappend changed $name
    puts [format "clock gates: %d gates on %s now driven by %s" $count $net $name]
    incr index
  }
  return $changed
}
