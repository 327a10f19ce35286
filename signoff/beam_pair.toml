# beam_pair: sign-off configuration of the hardened partition, released outline (releases 1.1 and 1.2)

include = ["signoff/beam_pair.limits.toml", "signoff/beam_pair.common.toml"]
design = "designs/beam_pair.json"
patience = 3

[files]
synth = "build/synth/beam_pair/netlist.v"
def = "build/beam_pair/final.def"
gds = "build/beam_pair/final.gds"
