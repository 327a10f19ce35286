# ============================================================================
# config.tcl : beam_pair partition settings
# ============================================================================

set DESIGN  beam_pair
set MACROS  {fakeregfile_32x46 fakeram_256x128 fakeram_256x64}
set LANES   4

# ---------------------------------------------------------------- floorplan
# The outline is sized from the synthesized area at the utilization below
# (cells after the scan swap, their padding, taps and macros over the core).
set CORE_UTILIZATION 0.63
# Bound on that utilization, which the targets check reads: the released
# outline may not exceed the specification's 63 %.
set UTILIZATION_BOUND {max 0.63}
set CORE_ASPECT      [expr {116.0 / 172.0}]
set CORE_MARGIN      2.16
set MACRO_HALO       2.0
set TAP_DISTANCE     25
# Share of each lane group's span (west group, east group) that each of its
# lanes' slots takes, west to east
set LANE_SLOT_SHARES {{0.5 0.5} {0.5 0.5}}

# Instance names that tell the queue macros and the lanes apart
set PAYLOAD_PATTERN  {symbol|payload}
set LANE_PATTERN     {lane[^0-9]*([0-9]+)}

# ---------------------------------------------------------------- pins
set PIN_EDGE         top
set PIN_LAYER        M5
set CLOCK_PIN        clk
set CLOCK_PIN_LAYER  M6

# ---------------------------------------------------------------- power grid
set GRID_PIN_LAYER   M6
# At an offset of 2.7 um a pair covered a leaf clock buffer's input, and the
# router reached it over M4, off the clock trunk layers.
set STRAP_M5         {width 0.12  spacing 0.072 pitch 2.7 offset 1.35}
set STRAP_M6         {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
# Each context macro draws about 12.7 mA, so it gets three pairs of its own,
# one pair astride its centre, where the IR solver feeds the macro's pins.
set CONTEXT_STRAP_M5 {width 0.504 spacing 0.072 pitch 2.0 offset 0.752}

# ---------------------------------------------------------------- routing
set SIGNAL_LAYERS      {M2 M6}
set CLOCK_TRUNK_LAYERS {M5 M6}

# ---------------------------------------------------------------- placement
set PLACE_DENSITY    0.62

# ---------------------------------------------------------------- repair
# Below a level of hierarchy the layout tool's timing adds about 8 ps to each
# carry arc of the lanes' Doppler adders, which the partition alone does not
# see, so their registers keep 55 ps more setup in hand (run flat_02).
set REPAIR_MARGINS {*u_lane.frq_doppler*/CLK 75}

# ---------------------------------------------------------------- derivative outline
# A derivative's layout (OUTLINE=NAME in the environment, as make passes it)
# takes the settings above and changes those of its outline in
# outline_NAME.tcl beside this file. A trial floorplan (OUTLINE_TRIAL=FILE)
# changes some of those again from a file in its own build folder.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  source [file join [file dirname [info script]] outline_$::env(OUTLINE).tcl]
}
if {[info exists ::env(OUTLINE_TRIAL)] && $::env(OUTLINE_TRIAL) ne ""} {
  source $::env(OUTLINE_TRIAL)
}
