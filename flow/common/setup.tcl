# ============================================================================
# setup.tcl : kit, level configuration and design loading
# ============================================================================

set FLOW_DIR     [file dirname [file normalize [info script]]]
set LEVEL        $::env(LEVEL)
set RESULTS      $::env(RESULTS)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set CORNER       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
file mkdir $RESULTS

# ---------------------------------------------------------------- kit
set TECH_LEF      $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set CELL_VTS      {L R SL}
set LIB_DIR       $PLATFORM_DIR/lib/NLDM
set LIB_RELEASES  {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set SITE          asap7sc7p5t
set TAP_CELL      TAPCELL_ASAP7_75t_R

# Flops with a Q output have no scan twin, and scan flops come only from the
# scan swap, so repair may use neither.
set DONT_USE      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*}

# ---------------------------------------------------------------- level
set MACROS           {}
set BLOCK_VIEWS      {}
set SCAN_ENABLE      scan_en
set RESERVED_TRACKS  {}
source $FLOW_DIR/../$LEVEL/config.tcl
source $FLOW_DIR/rules.tcl

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

proc cell_libraries {corner} {
  global LIB_DIR CELL_VTS
  set files {}
  foreach vt $CELL_VTS {
    set name [string map {L LVT R RVT SL SLVT} $vt]
    foreach {family release} $::LIB_RELEASES {
      lappend files {*}[glob $LIB_DIR/asap7sc7p5t_${family}_${name}_${corner}_nldm_${release}.lib*]
    }
  }
  return $files
}

proc read_kit {} {
  global TECH_LEF PLATFORM_DIR CELL_VTS MACROS BLOCK_VIEWS CORNER LIB_DIR
  read_lef $TECH_LEF
  foreach vt $CELL_VTS {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $MACROS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
  }
  foreach {lef lib} $BLOCK_VIEWS {
    read_lef $lef
  }
  foreach lib [cell_libraries $CORNER] {
    read_liberty $lib
  }
  # The kit's SRAM views are typical only; the constraints derate them.
  foreach macro $MACROS {
    read_liberty $LIB_DIR/$macro.lib
  }
  foreach {lef lib} $BLOCK_VIEWS {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global PLATFORM_DIR DONT_USE
  read_sdc $::env(SDC)
  source $PLATFORM_DIR/setRC.tcl
  set_dont_use $DONT_USE
  if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
  }
}

# Start of a stage: from the netlist, or from the database of the stage before.
proc load_design {{stage ""}} {
  global DESIGN RESULTS
  read_kit
  if {$stage eq ""} {
    read_verilog $::env(NETLIST)
    link_design $DESIGN
  } else {
    read_db $RESULTS/$stage.odb
  }
  read_constraints
}

# Setup uncertainty on the clock pins of REPAIR_MARGINS
# {pattern ps ...}, in place of the constraints' own, for the
# stages that repair. The final stage, the views and sign-off read the
# constraints alone.
#
# OUTPUT_HOLD_MARGINS {clock ps ports ...} sets the minimum output delay of
# those ports in every mode, against the same mean-arrival reference as the
# constraints; a negative value asks for more hold.
proc apply_repair_margins {} {
  global REPAIR_MARGINS OUTPUT_HOLD_MARGINS SCENE_MODES
  if {[info exists REPAIR_MARGINS]} {
    foreach {pattern uncertainty} $REPAIR_MARGINS {
      set pins [get_pins -hierarchical $pattern]
      if {[llength $pins] == 0} {
        error "repair margins: no pin matches $pattern"
      }
      set_clock_uncertainty -setup $uncertainty $pins
      puts "repair margins: setup uncertainty $uncertainty ps on [llength $pins] pins of $pattern"
    }
  }
  if {[info exists OUTPUT_HOLD_MARGINS]} {
    foreach {mode corners} $SCENE_MODES {
      set_mode $mode
      foreach {clock margin patterns} $OUTPUT_HOLD_MARGINS {
        set ports [get_ports $patterns]
        set_output_delay {*}[at_mean_arrival $clock] -min $margin $ports
        puts "repair margins: minimum output delay $margin ps on [llength $ports] ports in $mode"
      }
    }
    set_mode [lindex $SCENE_MODES 0]
  }
}

proc save_stage {stage} {
  global RESULTS
  write_db  $RESULTS/$stage.odb
  write_def $RESULTS/$stage.def
}

proc report_stage {stage} {
  global RESULTS
  set report $RESULTS/$stage.rpt
  report_cells $RESULTS/$stage.cells
  report_design_area  > $report
  report_wns          >> $report
  report_tns          >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
}

# Cell counts by kind and threshold voltage, taps and fill left out.
proc report_cells {file} {
  set d [dbu]
  set counts [dict create cells 0 buffers 0 inverters 0 registers 0 slvt 0 lvt 0 rvt 0 macros 0 physical 0]
  set area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / ($d * $d)}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE" || [string match TAPCELL* $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    set area [expr {$area + $size}]
    if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
    if {[string match INV* $name]} { dict incr counts inverters }
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts registers }
    switch -glob $name {
      *_SL { dict incr counts slvt }
      *_L  { dict incr counts lvt }
      *_R  { dict incr counts rvt }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($d * $d)}]
  set out [open $file w]
  dict for {key value} $counts {
    puts $out [format "%-16s %d" $key $value]
  }
  puts $out [format "%-16s %d" cells_unbuffered [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
  puts $out [format "%-16s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  puts $out [format "%-16s %.1f" cell_area_um2 $area]
  puts $out [format "%-16s %.1f" macro_area_um2 $macro_area]
  puts $out [format "%-16s %.1f" core_area_um2 $core_area]
  puts $out [format "%-16s %.1f" utilization_pct [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $out [format "%-16s %.1f" wns_ps [sta::worst_slack -max]]
  puts $out [format "%-16s %.1f" tns_ps [sta::total_negative_slack -max]]
  close $out
}
