# beam_pair_compact: sign-off configuration of the hardened partition in the
# compact outline of release 1.3, built under build/compact/

include = ["signoff/beam_pair.limits.toml", "signoff/beam_pair.common.toml"]
design = "designs/beam_pair.json"
patience = 3

[files]
synth = "build/compact/synth/beam_pair/netlist.v"
def = "build/compact/beam_pair/final.def"
gds = "build/compact/beam_pair/final.gds"

# Targets of the compact outline

[[goal]]
figure = "die_area_um2"
max = 22000
