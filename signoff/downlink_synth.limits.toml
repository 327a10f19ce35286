# downlink_synth: top level with six beam_pair partitions

kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the 35,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop; each partition has 1%

[routing]
top_layer = "M7"               # the top routes on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714              # 1.4 GHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

# Port budgets, from the mean clock arrival at the registers

[[timing.port]]
name = "s_axis_*"              # ingress from the packet engine, west edge
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "time_base*"            # from the timing unit across the die, west edge
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "dac_*"                 # to the DAC interface, east edge
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "apb_*"                 # APB on pclk, west edge
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_dac_cycles_per_sample"   # one complex 350 MS/s sample every four cycles
min = 4.0
max = 4.0

[[goal]]
figure = "bench_start_latency_cycles"    # waveform delay from a packet start time to the DAC
max = 192

[[goal]]
figure = "bench_start_latency_spread_cycles"   # identical for every slot
max = 0

[[goal]]
figure = "bench_active_streams"          # the workload drives every stream
min = 768

# Outline at RTL freeze: 595.296 x 294.570 um, two rows of three partitions
# at 63 % utilization, 12 um channels and the spine; the margin covers grid
# snapping only

[[goal]]
figure = "die_area_um2"
max = 176000
