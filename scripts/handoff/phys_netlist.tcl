# ============================================================================
# phys_netlist.tcl : physical netlist of a finished level
# ============================================================================

# Every instance of the final layout, fill and taps included, with its
# supply connections.
source [file join [file dirname [info script]] ../../flow/common/setup.tcl]

read_kit
read_db $RESULTS/final.odb
write_verilog -include_pwr_gnd $::env(OUT)
