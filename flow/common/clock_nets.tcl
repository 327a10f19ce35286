# ============================================================================
# clock_nets.tcl : clock network queries and memory clock pins
# ============================================================================

# ---------------------------------------------------------------- network
# Nets of the clock from its port through buffers, inverters and clock
# gates, each as {net kind gated}. The kind is leaf for a net that reaches a
# register or memory clock pin and trunk for any other; gated is 1 behind a
# clock gate.
proc clock_network {clock_port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $clock_port] getNet]
  set frontier [list [list $start 0]]
  set found {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier item]
    lassign $item net gated
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst   [$iterm getInst]
      set output [expr {[$inst findITerm Y] ne "NULL" ? [[$inst findITerm Y] getNet] : "NULL"}]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || ($pin eq "CLK" && [regexp {^(SDF|DFF)} $master])} {
        incr sinks
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $output ne "NULL"} {
        lappend frontier [list $output $gated]
      } elseif {[string match ICG* $master] && $pin eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend frontier [list [[$inst findITerm GCLK] getNet] 1]
      }
    }
    lappend found [list $net [expr {$sinks > 0 ? "leaf" : "trunk"}] $gated]
  }
  return $found
}

proc clock_trunk_nets {clock_port} {
  set trunk {}
  foreach item [clock_network $clock_port] {
    lassign $item net kind gated
    if {$kind eq "trunk"} {
      lappend trunk $net
    }
  }
  return $trunk
}

# The tree's own rule doubles the spacing. On trunk nets held to two layers
# that left the router no track for a jog beside a busy track (a reserved M7
# track or a supply stripe at the top, a tree buffer's M5 track in the
# partition), and it stepped onto the layer below. The trunk nets therefore
# route with the default rule at both levels.
proc route_with_default_rule {nets} {
  foreach net $nets {
    $net setNonDefaultRule NULL
  }
}

# The tree builder would give the memories a tree of their own, whose
# arrival bears no relation to the registers'. Their clock pins are therefore
# taken off the clock before the tree is built, and each memory then gets a
# buffer of its own on the net that feeds the nearest leaf buffer, so it sees
# about the registers' latency with a sharp edge. Taps one level higher
# clocked the memories 40 ps early and saved hold buffers, but put nine
# memory buffers on one trunk net, whose slew rose to 90 ps at typical.

proc hold_memory_clocks {clock_port} {
  set block [ord::get_db_block]
  set held {}
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend held $iterm
    }
  }
  foreach iterm $held {
    $iterm disconnect
  }
  puts "memory clocks: [llength $held] pins held off the tree"
  return $held
}

# Buffers that drive an ungated leaf net; a memory must never hang behind
# a clock gate.
proc leaf_buffers {clock_port} {
  set leaves {}
  foreach item [clock_network $clock_port] {
    lassign $item net kind gated
    if {$kind ne "leaf" || $gated} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

proc hang_memory_clocks {held clock_port master_name halo report} {
  set block [ord::get_db_block]
  set leaves [leaf_buffers $clock_port]
  set master [[ord::get_db] findMaster $master_name]
  set pins [dict create]
  foreach iterm $held {
    dict lappend pins [$iterm getInst] $iterm
  }

  set out [open $report w]
  puts $out [format "%-40s %-28s %-28s %8s" memory leaf parent distance_um]
  dict for {memory iterms} $pins {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [inst_center $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # The new buffer stands just outside the halo on the pin side.
    set box [$memory getBBox]
    set gap [to_dbu [expr {$halo + 0.5}]]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set name "[$memory getName]_clock_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set parent [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "[$memory getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts $out [format "%-40s %-28s %-28s %8.1f" [$memory getName] [[$best getMaster] getName] \
      [$parent getName] [expr {$best_distance / double([dbu])}]]
  }
  close $out
  global_connect
}
