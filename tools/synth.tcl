# ============================================================================
# synth.tcl : gatesyn script for both levels
# ============================================================================

proc env_list {name {default {}}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- libraries
# The first library sets the units, so LVT (ps, fF) goes ahead of the macros (ns, pF).
set lib_dir $platform/lib/NLDM
foreach vt [env_list SYNTH_VT {LVT RVT SLVT}] {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib*]
  }
}
foreach lib [env_list SYNTH_MACRO_LIBS] {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [env_list SYNTH_VT {LVT RVT SLVT}] {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [env_list SYNTH_MACRO_LEFS] {
  read_lef $lef
}
flow_source $platform/setRC.tcl

set_dont_use [env_list SYNTH_DONT_USE]
set_thread_count [env_list SYNTH_THREADS 4]

# ---------------------------------------------------------------- design
foreach box [env_list SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[env_list SYNTH_RTL]

# Registers keep their source names and polarity for the equivalence and rtl checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
set sdc_dirs {}
foreach dir [env_list SYNTH_SDC_DIRS] {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Clock gates are instantiated by the wrapper; an always-open one would go without this.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ---------------------------------------------------------------- build
# A changed text builds its operators as the synthesis that SYNTH_LIKE
# reports did, so that its netlist can be proved against that one's layout.
set like {}
if {[env_list SYNTH_LIKE] ne ""} {
  set like [list -like [env_list SYNTH_LIKE]]
}
synthesize -effort [env_list SYNTH_EFFORT medium] {*}$like

# ---------------------------------------------------------------- results
write_netlist $out_dir/netlist.v
write_register_record $out_dir/registers.tsv
report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_choices                > $out_dir/choices.txt
