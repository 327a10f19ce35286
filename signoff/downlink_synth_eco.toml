# downlink_synth_eco: sign-off configuration of the release 1.2 top, an ECO
# of the routed release 1.1 top. This tree no longer builds that ECO: it
# runs at commit 89afb77 (make signoff-release12).

include = ["signoff/downlink_synth.limits.toml", "signoff/downlink_synth.common.toml"]
name = "downlink_synth_eco"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/synth/downlink_synth_eco/netlist.v"
def = "build/eco/downlink_synth/final.def"
gds = "build/eco/downlink_synth/final.gds"

# Hardened partition: release 1.2 keeps the release 1.1 partition

[[macro]]
name = "beam_pair"
lef = "build/beam_pair/views/abstract.lef"
gds = "build/beam_pair/final.gds"
lib = { slow = "build/beam_pair/views/SS.lib", typical = "build/beam_pair/views/TT.lib", fast = "build/beam_pair/views/FF.lib" }
report = "build/signoff/beam_pair/report.json"

# ECO of the routed release 1.1 top

[frozen]
start = "build/downlink_synth/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2 changes the output order and sign logic of the top as an ECO of the routed release 1.1 layout; ports, pins, outline and every placed cell stay, and the supply layers M8 and M9 and their vias are not rewired. The six new registers join the clock tree on their anchors' leaf nets, and the cells of the replaced cones, which fed only the changed registers' data pins, are removed"
except = [
  # the six new registers, on existing clock leaves
  "u_apb.iq_swap*", "u_apb.q_negate*", "u_dac.swap_stage*", "u_dac.swap_local*",
  "u_dac.negate_stage*", "u_dac.negate_local*",
  # the cells of the replaced cones, as the remove lines of the ECO's edit
  # list (flow/common/eco_cones.py) name them
  "_36944_", "_36945_", "_36947_", "_36955_", "_36956_", "_36957_",
  "_36958_", "_36961_", "_36962_", "_36963_", "_36964_", "_36965_",
  "_36966_", "_36967_", "_36968_", "_36969_", "_39327_", "_39328_",
  "_39329_", "_39330_", "_39331_", "_39335_", "_39336_", "_39337_",
  "_39339_", "_39341_", "_39343_", "_39345_", "_39347_", "_39349_",
  "_39351_", "_39353_", "_39355_", "_39357_", "_39359_", "_39361_",
  "_39363_", "_39365_", "_39366_", "_39367_", "_58751_", "_58752_",
  "_58757_", "_58758_", "_58760_", "_58762_", "_58764_", "_58766_",
  "_58768_", "_58770_", "_58772_", "_58774_", "_58776_", "_58778_",
  "_58780_", "_58782_", "_58784_", "_58786_", "_58787_", "load_slew17180",
  "load_slew17181", "load_slew17879", "rebuffer18236", "remap6554", "remap6555",
]

# Targets of the change

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

# The first ECO run rerouted 593 nets: the 388 that the edits touched and
# neighbours that the router moved. The bound leaves about a tenth more.

[[goal]]
figure = "nets_rerouted"
max = 650
