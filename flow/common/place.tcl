# ============================================================================
# place.tcl : placement stage, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design floorplan
apply_repair_margins

# Padding and layer settings are not kept in the database.
apply_cell_padding
apply_routing_layers

# ---------------------------------------------------------------- global
global_placement -timing_driven -density $PLACE_DENSITY

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports
repair_design

# ---------------------------------------------------------------- setup repair
repair_timing -setup
estimate_parasitics -placement

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place
report_stage place
