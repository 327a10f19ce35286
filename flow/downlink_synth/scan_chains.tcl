# ============================================================================
# scan_chains.tcl : top scan chains through the partitions
# ============================================================================

# Each chain starts with a band of the spine's own flops and then passes one
# partition chain in each column, from east to west, so that it ends near its
# scan_out pin. The procedures of flow/common/scan_chains.tcl do the cell
# and net work.

# ---------------------------------------------------------------- clock domains
# Scan flops whose clock pin lies in the network of a clock port.
proc domain_flops {clock_port} {
  set flops {}
  foreach item [clock_network $clock_port] {
    set net [lindex $item 0]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# ---------------------------------------------------------------- ordering
# Flops in columns of WIDTH dbu from west to east, each column ordered in y
# alternately up and down.
proc column_serpentine {flops width} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list [expr {int($x / $width)}] $y $inst]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Each synchronizer's second stage follows its first stage, so that a first
# stage never ends a segment and feeds no flop but its own second stage.
proc pair_synchronizers {order first_stage_pattern} {
  set names [dict create]
  foreach inst $order {
    dict set names [$inst getName] $inst
  }
  set seconds [dict create]
  foreach inst $order {
    set name [$inst getName]
    if {[regexp $first_stage_pattern $name]} {
      regsub {stage1} $name stage2 second
      if {[dict exists $names $second]} {
        dict set seconds $name [dict get $names $second]
      }
    }
  }
  set moved [dict values $seconds]
  set result {}
  foreach inst $order {
    if {[lsearch -exact $moved $inst] >= 0} { continue }
    lappend result $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend result [dict get $seconds [$inst getName]]
    }
  }
  return $result
}

# ---------------------------------------------------------------- netlist clean-up
# Buffers left without loads once a partition pin leaves the port's net.
proc prune_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc take_pin {iterm} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    prune_unloaded $old
  }
}

# ---------------------------------------------------------------- lock-up latch
# A latch transparent while CLK is low, on the clock of the segment before
# it, placed on the first or last flop of the pclk segment.
proc lockup_latch {name master_name clock_port beside input_net} {
  set block  [ord::get_db_block]
  set latch  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$beside getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
  [$latch findITerm D] connect $input_net
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

# ---------------------------------------------------------------- partition chains
# Scan pins of every partition with the length of its chain, which the
# partition's own stitch wrote.
proc partition_chains {pattern chain_table} {
  set lengths [dict create]
  set handle [open $chain_table]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict incr lengths [lindex [split $line \t] 0]
  }
  close $handle

  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} { continue }
    lassign [inst_center $inst] column_x
    dict for {chain length} $lengths {
      set scan_in  [$inst findITerm "scan_in\[$chain\]"]
      set scan_out [$inst findITerm "scan_out\[$chain\]"]
      lassign [$scan_in getAvgXY] found in_x in_y
      lassign [$scan_out getAvgXY] found out_x out_y
      lappend chains [dict create inst $inst chain $chain length $length column_x $column_x \
        scan_in $scan_in scan_out $scan_out in_x $in_x in_y $in_y out_x $out_x out_y $out_y]
    }
  }
  return $chains
}

# ---------------------------------------------------------------- stitch
proc stitch_top_chains {count in_port out_port partition_pattern chain_table first_stage_pattern \
                        apb_clock core_clock latch_master column_um prefix} {
  set block [ord::get_db_block]

  # Chains in the order of their ports along the west edge
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set scan_in  [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    lassign [inst_center_box [$scan_in getBBox]] in_x in_y
    lappend chains [dict create index $chain scan_in $scan_in scan_out $scan_out port_y $in_y]
  }
  set chains [lsort -command {apply {{a b} {expr {[dict get $a port_y] < [dict get $b port_y] ? -1 : 1}}}} $chains]

  # Partition chains, one from each column for every top chain, visited
  # from east to west and matched by the shortest hop first.
  set partitions [partition_chains $partition_pattern $chain_table]
  set columns [lsort -real -decreasing -unique [lmap item $partitions {dict get $item column_x}]]
  set core [$block getCoreArea]
  set ends {}
  foreach item $chains {
    lappend ends [list [$core xMax] [dict get $item port_y]]
  }
  set visits [lrepeat $count {}]
  foreach column $columns {
    set free {}
    foreach item $partitions {
      if {[dict get $item column_x] == $column} {
        lappend free $item
      }
    }
    set open {}
    for {set slot 0} {$slot < $count} {incr slot} {
      lappend open $slot
    }
    while {[llength $open] > 0} {
      set best ""
      foreach chain $open {
        lassign [lindex $ends $chain] x y
        foreach item $free {
          set distance [expr {abs([dict get $item in_x] - $x) + abs([dict get $item in_y] - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $chain $item]
            set best_distance $distance
          }
        }
      }
      lassign $best chain item
      lset visits $chain [concat [lindex $visits $chain] [list $item]]
      lset ends $chain [list [dict get $item out_x] [dict get $item out_y]]
      set open [lsearch -all -inline -not -exact $open $chain]
      set free [lsearch -all -inline -not -exact $free $item]
    }
  }

  # Lengths: every chain gets the same share of all scan cells, within one.
  set apb_flops [domain_flops $apb_clock]
  set apb_names [lmap inst $apb_flops {$inst getName}]
  set core_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [lsearch -exact $apb_names [$inst getName]] < 0} {
      lappend core_flops $inst
    }
  }
  set total [expr {[llength $apb_flops] + [llength $core_flops]}]
  foreach visit $visits {
    foreach item $visit {
      incr total [dict get $item length]
    }
  }
  set sizes {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set size [expr {$total * ($slot + 1) / $count - $total * $slot / $count}]
    foreach item [lindex $visits $slot] {
      incr size [expr {-[dict get $item length]}]
    }
    if {$slot == 0} {
      incr size [expr {-[llength $apb_flops]}]
    }
    lappend sizes $size
  }

  # Bands of the spine by y, one a chain, with a synchronizer's stages kept
  # together across a band's edge.
  set keyed {}
  foreach inst $core_flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $y $inst]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set sorted [pair_synchronizers $sorted $first_stage_pattern]
  set bands {}
  set at 0
  foreach size $sizes {
    set last [expr {$at + $size - 1}]
    if {$last < [llength $sorted] - 1 && [regexp $first_stage_pattern [[lindex $sorted $last] getName]]} {
      incr last
    }
    lappend bands [lrange $sorted $at $last]
    set at [expr {$last + 1}]
  }

  set report [open $prefix.rpt w]
  set table  [open $prefix.tsv w]
  puts $table "chain\tposition\tinstance"
  puts $report [format "%-6s %8s %8s %8s  %s" chain length top partitions "partition chains"]
  # Every partition pin leaves the port nets first, since the RTL ties one
  # port to the pins of three partitions. The top's placement script takes
  # them off before timing-driven placement already; this keeps the stitch
  # correct for a caller that does not.
  foreach item $partitions {
    take_pin [dict get $item scan_in]
  }

  set stitched 0
  set slot 0
  foreach item $chains band $bands visit $visits {
    set chain    [dict get $item index]
    set scan_in  [dict get $item scan_in]
    set scan_out [dict get $item scan_out]
    set order [pair_synchronizers [column_serpentine $band [to_dbu $column_um]] $first_stage_pattern]

    # The pclk segment goes where the band passes the APB registers, between
    # two lock-up latches, so that no shift path meets a clock change at a
    # flop.
    set segments [list [list $order]]
    if {$slot == 0 && [llength $apb_flops] > 0} {
      set apb_order [pair_synchronizers [serpentine $apb_flops [to_dbu 2.7] 0] $first_stage_pattern]
      set apb_x 0
      foreach inst $apb_flops {
        incr apb_x [lindex [inst_center $inst] 0]
      }
      set apb_x [expr {$apb_x / [llength $apb_flops]}]
      set split 0
      while {$split < [llength $order] && [lindex [inst_center [lindex $order $split]] 0] < $apb_x} {
        incr split
      }
      while {$split > 0 && [regexp $first_stage_pattern [[lindex $order [expr {$split - 1}]] getName]]} {
        incr split
      }
      set segments [list [lrange $order 0 [expr {$split - 1}]] latch_in $apb_order latch_out \
        [lrange $order $split end]]
      set apb_note [format "chain %d: %d pclk flops at positions %d to %d, between scan_lockup_pclk_in and scan_lockup_pclk_out" \
        $chain [llength $apb_order] $split [expr {$split + [llength $apb_order] - 1}]]
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL" || [llength [$previous getITerms]] > 0} {
      error "scan: $in_port\[$chain\] still drives [llength [$previous getITerms]] pins"
    }
    set position 0
    set top_length 0
    foreach segment $segments {
      switch -- $segment {
        latch_in {
          set previous [lockup_latch scan_lockup_pclk_in $latch_master $core_clock [lindex $apb_order 0] $previous]
          continue
        }
        latch_out {
          set previous [lockup_latch scan_lockup_pclk_out $latch_master $apb_clock [lindex $apb_order end] $previous]
          continue
        }
      }
      foreach inst [concat {*}$segment] {
        connect_pin $inst SI $previous
        set previous [output_net $inst QN]
        puts $table "$chain\t$position\t[$inst getName]"
        incr position
        incr top_length
      }
    }
    set names {}
    foreach part $visit {
      [dict get $part scan_in] connect $previous
      set previous [[dict get $part scan_out] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[[dict get $part inst] getName]_scan_out_[dict get $part chain]"]
        [dict get $part scan_out] connect $previous
      }
      set name "[[dict get $part inst] getName]/[dict get $part chain]"
      puts $table "$chain\t$position\t$name"
      incr position [dict get $part length]
      lappend names $name
    }
    drive_scan_output $scan_out $previous
    puts $report [format "%-6d %8d %8d %8d  %s" $chain $position $top_length [expr {$position - $top_length}] \
      [join $names " "]]
    incr stitched $top_length
    incr slot
  }
  if {[info exists apb_note]} {
    puts $report $apb_note
  }
  close $report
  close $table
  puts "scan: $stitched top flops and [llength $partitions] partition chains stitched into $count chains"
  return $stitched
}

proc inst_center_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
