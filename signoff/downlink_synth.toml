# downlink_synth: sign-off configuration of the top level, released outline
# (release 1.2.1), built from the patched sources that make eco-src writes

include = ["signoff/downlink_synth.limits.toml", "signoff/downlink_synth.common.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/synth/downlink_synth/netlist.v"
def = "build/downlink_synth/final.def"
gds = "build/downlink_synth/final.gds"

# Hardened partition: the released partition's layout, views and sign-off

[[macro]]
name = "beam_pair"
lef = "build/beam_pair/views/abstract.lef"
gds = "build/beam_pair/final.gds"
lib = { slow = "build/beam_pair/views/SS.lib", typical = "build/beam_pair/views/TT.lib", fast = "build/beam_pair/views/FF.lib" }
report = "build/signoff/beam_pair/report.json"
