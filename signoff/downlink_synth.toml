# downlink_synth: sign-off configuration of the top level

include = ["signoff/downlink_synth.limits.toml", "signoff/downlink_synth.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/downlink_synth/netlist.v"
def = "build/downlink_synth/final.def"
gds = "build/downlink_synth/final.gds"
