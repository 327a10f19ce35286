# ============================================================================
# final.tcl : final stage (fill, database, netlist, extracted timing)
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $::env(LAYOUT_HOOKS)
source $FLOW_DIR/scenes.tcl
source $FLOW_DIR/fill.tcl
source $FLOW_DIR/../$LEVEL/finish.tcl
load_scenes route
reread_constraints

fill_and_save
