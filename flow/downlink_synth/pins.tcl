# ============================================================================
# pins.tcl : downlink_synth pins on the spine's west and east ends
# ============================================================================

# Every pin lies within the spine's height, because the partitions reach the
# die's west and east edges above and below it.

set die      [[ord::get_db_block] getDieArea]
set die_left [expr {double([$die xMin]) / [dbu]}]
set spine_mid [expr {($spine_y + $spine_t) / 2}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ---------------------------------------------------------------- pins of a released layout
# With PIN_TABLE set, every signal pin takes the layer and shape that the
# table gives (scripts/pin_table.py), in database units, so that a new
# layout of the top keeps a released abstract's pins. The supply pins come
# from the grid.
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set handle [open $path]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "pin\t*" $line]} {
      continue
    }
    lassign [split $line "\t"] name layer x y left bottom right top
    if {$name in {VDD VSS}} {
      continue
    }
    # The shapes go in by odb, because place_pin centres a pin and so rounds
    # an odd width (the released M6 pins are 69 database units wide).
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $path is no port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] \
      [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus FIRM
    incr count
  }
  close $handle
  puts "pins: $count placed from $path"
}

if {[info exists PIN_TABLE] && $PIN_TABLE ne ""} {
  place_pins_from_table $PIN_TABLE
  return
}

# ---------------------------------------------------------------- clock
# On M6 at mid-west, on the spine's centre line, where the M6 trunk starts.
# The pin is 0.16 um wide across the track, because M6 shapes must take a
# width of the layer's width table (0.032, 0.16, 0.288 um and up).
set clock_layer [[ord::get_db_tech] findLayer $CLOCK_PIN_LAYER]
set clock_w     0.384
set clock_h     0.16
set clock_y     [expr {0.016 + [snap_down [expr {$spine_mid - 0.016}] 0.064]}]
place_pin -pin_name $CLOCK_PIN -layer $CLOCK_PIN_LAYER \
  -location [list [expr {$die_left + $clock_w / 2}] $clock_y] -pin_size [list $clock_w $clock_h]

# ---------------------------------------------------------------- west edge
# Ingress north of the clock pin; time base, APB, scan and resets south of it.
set margin 0.5
set north  [format "left:%.3f-%.3f" [expr {$clock_y + 1.0}] [expr {$spine_t - $margin}]]
set south  [format "left:%.3f-%.3f" [expr {$spine_y + $margin}] [expr {$clock_y - 1.0}]]
set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] -region $north
set_io_pin_constraint -pin_names [ports_matching {time_base* apb_* pclk presetn rst_n scan_* test_mode}] -region $south

# ---------------------------------------------------------------- east edge
set east [format "right:%.3f-%.3f" [expr {$spine_y + $margin}] [expr {$spine_t - $margin}]]
set_io_pin_constraint -pin_names [ports_matching {dac_*}] -region $east

place_pins -hor_layers $PIN_LAYERS -ver_layers M5 -min_distance 2 -min_distance_in_tracks
