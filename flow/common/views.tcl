# ============================================================================
# views.tcl : abstract and timing view of a finished level, one corner
# ============================================================================

# The constraints leave out the driving cell under this flag, because the
# view would count it into every arc.
set ::timing_views 1
set ::clock_tree_built 1

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] launch_table.tcl]
source $::env(LAYOUT_HOOKS)
load_design final
extract_for_timing $PLATFORM_DIR/rcx_patterns.rules

# The writer's view and the launch table go to raw/; the view correction
# stage (correct_view.py) writes the views that the top reads from them.
set views $RESULTS/views
file mkdir $views/raw
write_timing_model -library_name ${DESIGN}_$CORNER $views/raw/$CORNER.lib
write_launch_table $views/raw/launch_$CORNER.tsv
if {$CORNER eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/abstract.lef
}
