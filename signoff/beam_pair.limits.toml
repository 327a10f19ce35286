# beam_pair: one of the six hardened beam-pair partitions

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 1.0              # partition share of the 3% static drop; the top has 2%

[routing]
top_layer = "M6"               # partitions route on M1 to M6
top_supply_layer = "M6"        # M7 belongs to the top, M8 and M9 to the top's grid

[power]
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_256x64 = 2.5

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

# Outline at RTL freeze: 189.216 x 129.060 um, sized for 63 % utilization
# from the frozen RTL's synthesis; the margin covers grid snapping only

[[goal]]
figure = "die_area_um2"
max = 24500
