# ============================================================================
# shift.sdc : downlink_synth constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# The tester drives both clocks at 100 MHz during shift.
create_clock -name clk  -period 10000 [get_ports clk]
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
# Shift with the reset synchronizers bypassed, so that rst_n and presetn act
# directly as synchronous inputs of the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- port electrical
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# scan chains and resets, driven and strobed by the tester
# A 3 ns share of the 10 ns shift period each way covers the chip's test
# routing from the pads, and leaves 4 ns for the chains inside the block.
set tester_inputs [get_ports {scan_in[*] rst_n}]
set_input_delay  {*}$core_outside -max 3000 $tester_inputs
set_input_delay  {*}$core_outside -min 0    $tester_inputs
set_input_delay  {*}$apb_outside  -max 3000 [get_ports presetn]
set_input_delay  {*}$apb_outside  -min 0    [get_ports presetn]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[*]}]

# functional ports, held at their func budgets
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tdest[*] s_axis_tuser[*]}]
set_input_delay  {*}$core_outside -max 285 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 285 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

set_input_delay  {*}$core_outside -max 390 [get_ports {time_base[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {time_base[*]}]

set dac_outputs [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}$core_outside -max 250 $dac_outputs
set_output_delay {*}$core_outside -min 0   $dac_outputs

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ---------------------------------------------------------------- tester resets across the clocks
# With the synchronizers bypassed, rst_n also reaches the pclk side's
# core-in-reset flag. Both clocks shift at 10 ns, so this path is bounded by
# the shift period, not by the one-cycle clk bound of the crossings below,
# which would count the tester's 3 ns against 714 ps. presetn reaches no clk
# register in this mode, so it needs no such bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]

# ---------------------------------------------------------------- clk and pclk crossings
# The functional crossings stay asynchronous in shift, since the handshake
# logic is unchanged. The one chain that passes the pclk flops enters and
# leaves them through the lock-up latches scan_lockup_pclk_in and
# scan_lockup_pclk_out, and the hold false path below removes the hold check
# on those two hops. The latches give them half a shift period of hold margin
# (Timing Constraints, section 5).
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same bound applies on the way back to pclk.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
