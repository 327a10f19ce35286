# downlink_synth_compact: sign-off configuration of the release 1.3 top, the
# release 1.2 function laid out anew in the compact outline under
# build/compact/, on the compact partition

include = ["signoff/downlink_synth.limits.toml", "signoff/downlink_synth.common.toml"]
design = "build/compact/eco/design.json"
patience = 4

[files]
synth = "build/compact/synth/downlink_synth/netlist.v"
def = "build/compact/downlink_synth/final.def"
gds = "build/compact/downlink_synth/final.gds"

# Hardened partition: the compact partition's layout, views and sign-off

[[macro]]
name = "beam_pair"
lef = "build/compact/beam_pair/views/abstract.lef"
gds = "build/compact/beam_pair/final.gds"
lib = { slow = "build/compact/beam_pair/views/SS.lib", typical = "build/compact/beam_pair/views/TT.lib", fast = "build/compact/beam_pair/views/FF.lib" }
report = "build/signoff/beam_pair_compact/report.json"

# Targets of the compact outline

[[goal]]
figure = "die_area_um2"
max = 160000
