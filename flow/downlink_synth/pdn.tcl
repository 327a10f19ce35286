# ============================================================================
# pdn.tcl : downlink_synth power grid
# ============================================================================

# M1 and M2 follow the rows and M5 and M6 straps feed the spine and channels.
# An M8 and M9 mesh covers the die. Minimum-width M7 stripes on free tracks
# join the mesh to the top's M6 straps and to every M6 strap of the
# partitions, since a wider M7 shape or a via array would cover reserved
# tracks.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- M7 tracks
# VDD and VSS stripes take tracks STRIPE_PHASE and STRIPE_PHASE + half the
# period, counted from the die's first M7 track, so both are odd and never
# reserved (index 0 mod 4).
set m7         [[ord::get_db_tech] findLayer M7]
set m7_grid    [[ord::get_db_block] findTrackGrid $m7]
set m7_first   [expr {double([lindex [$m7_grid getGridX] 0]) / [dbu]}]
set m7_pitch   [expr {double([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / [dbu]}]
set m7_width   [expr {double([$m7 getWidth]) / [dbu]}]
set m7_period  [expr {$STRIPE_EVERY * $m7_pitch}]
set first_vdd  [expr {$m7_first + $STRIPE_PHASE * $m7_pitch}]
while {$first_vdd - $m7_width / 2 < $core_x} {
  set first_vdd [expr {$first_vdd + $m7_period}]
}
# pdngen measures a strap's offset to its centre line.
set m7_offset  [expr {$first_vdd - $core_x}]
set m7_spacing [expr {$m7_period / 2 - $m7_width}]

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $STRAP_M5 width] -spacing [dict get $STRAP_M5 spacing] \
  -pitch [dict get $STRAP_M5 pitch] -offset [dict get $STRAP_M5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $STRAP_M6 width] -spacing [dict get $STRAP_M6 spacing] \
  -pitch [dict get $STRAP_M6 pitch] -offset [dict get $STRAP_M6 offset]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_period \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width [dict get $STRAP_M8 width] -spacing [dict get $STRAP_M8 spacing] \
  -pitch [dict get $STRAP_M8 pitch] -offset [dict get $STRAP_M8 offset]
add_pdn_stripe -grid core -layer M9 -width [dict get $STRAP_M9 width] -spacing [dict get $STRAP_M9 spacing] \
  -pitch [dict get $STRAP_M9 pitch] -offset [dict get $STRAP_M9 offset]

# Cut pitches keep the V6, V7 and V8 spacing of the kit's rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- partitions
# The M7 stripes drop onto every M6 supply strap of each partition.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $PARTITION -halo $PARTITION_GRID_HALO
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

pdngen
