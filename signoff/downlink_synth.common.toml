# downlink_synth: top-level settings shared by every release of the top

# Modes

[[mode]]
name = "func"
sdc = ["constraints/downlink_synth/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/downlink_synth/shift.sdc"]

# Memories (each top configuration names its own hardened partition)

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "beam_pair/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; each partition's scan inputs are then driven by the cell before them in the top's chain rather than by the top's scan_in ports, and are held in the comparison because nothing but the partition's scan flops reads them while scan_en is low"

[[retimed]]
registers = ["u_filter.g_phase*.chain_even_live*", "u_filter.g_phase*.chain_odd_live*"]
reason = "the even and odd live-flag chains of each filter phase hold equal values from reset on, and synthesis keeps one register for each equal pair; the equivalence checker proves the netlist equal to the RTL"

# Derates: the partition's timing views were written under the partition's
# own 5 % derates, which their arcs hold, so both modes' constraints set the
# derates of the beam_pair cells back to 1 rather than count them twice.

[timing]
depth_derates = "the beam_pair cells are the partition's timing views, whose arcs were written under the partition's own 5 % early and late derates; the top's constraints set their cell derates to 1 so that the variation is counted once, and flat timing of both netlists keeps the 5 % on every cell of the partition"

# Port budgets of the scan ports and of the shift mode

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["scan_*", "rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "time_base*"
modes = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_router.ready_seen", "u_apb.u_core_reset_sync.stage2"]
reason = "the APB request and acknowledge cross each way into a two-stage synchronizer, the router's ready flag enters pclk the same way for STATUS.READY, and pclk's view of the core reset returns to clk the same way, so that the core side takes a request only after pclk has seen the reset end"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset's port clears only the asynchronous stages of its synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset's port clears only the asynchronous stages of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.stage2_n"]
modes = ["func"]
reason = "the core's synchronized reset enters pclk through a two-stage synchronizer as the core-in-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_wdata", "u_apb.held_write", "u_apb.held_word"]
reason = "address, data and direction of an APB access are held in pclk and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata"]
reason = "read data is held in clk and taken in pclk only after the synchronized acknowledge"

# Structure

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-addressed, so the byte offset is ignored; an access is taken in its setup phase and pready only counts in the access phase, so penable carries no information for this slave"

[[allow]]
what = "latch"
names = ["scan_lockup_pclk_in", "scan_lockup_pclk_out"]
reason = "lock-up latches where the one scan chain that passes the pclk flops enters and leaves them; each is transparent while the clock of the flop before it is low, so shifted data is held across the change of clock"
