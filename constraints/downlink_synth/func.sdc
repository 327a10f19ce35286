# ============================================================================
# func.sdc : downlink_synth constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 714   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partition's timing views were written under the partition's own 5 %
# derates, which their arcs hold, so the top's derates are set back to 1 on
# those cells rather than counted a second time. Flat timing reads the
# partition's netlist, where no such cell exists and the 5 % stand on every
# cell of the partition.
set partition_views [get_lib_cells -quiet */beam_pair]
if {[llength $partition_views] > 0} {
  set_timing_derate -early 1.0 -cell_delay $partition_views
  set_timing_derate -late  1.0 -cell_delay $partition_views
}

# ---------------------------------------------------------------- mode
# Scan shift and test mode are off, which also selects the synchronized
# resets over the test bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- port electrical
# Timing views of the level are written with ::timing_views set, because a
# driving cell would be counted into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ingress, AXI4-Stream slave (west)
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tdest[*] s_axis_tuser[*]}]
set_input_delay  {*}$core_outside -max 285 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 285 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# time base (west)
set_input_delay  {*}$core_outside -max 390 [get_ports {time_base[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {time_base[*]}]

# DAC (east)
set dac_outputs [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}$core_outside -max 250 $dac_outputs
set_output_delay {*}$core_outside -min 0   $dac_outputs

# APB on pclk (west)
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# scan chains (west), timed like the ingress because the last flop of
# each chain also drives its scan_out pin in this mode
set_input_delay  {*}$core_outside -max 285 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 285 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- asynchronous resets
# The zero delays only keep every input constrained, since the bounds below
# replace them on every path.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asserted asynchronously and clears both stages of the core reset
# synchronizer. Bound it to one clk period so that both stages clear in the
# same cycle, and leave hold to the synchronizer.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn clears the APB reset synchronizer in the same way, bounded to one
# pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------- clk and pclk crossings
# The two clocks are asynchronous. Every path between them passes a
# two-stage synchronizer (APB request and acknowledge, core-in-reset flag,
# reset release) or is data held stable across that handshake. One clk period
# bounds each path so that held data settles before the synchronized strobe
# that samples it, and no hold check applies between unrelated edges.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same bound applies on the way back to pclk (acknowledge, read data,
# core-in-reset flag).
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
