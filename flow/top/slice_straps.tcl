# M6 pair along each slice's middle line

# A wide M6 pair along each slice's middle line, VDD below and VSS above it, takes the slice's
# current off its M5 straps where the pins' midpoints lie. With the top's regular M6 straps alone,
# that current ran up to 3.5 um along the 0.12 um M5 straps: 3.84% of drop against 1.5% at sign-off.
# An analysis of the slices' power alone on the floorplan (experiment ir-experiment-2) gave 3.84% as
# built, and 0.83% with this pair added by this script.
# The pair is added after the clock tree. Built with the rest of the grid at the floorplan, it
# changed the placer's routing estimate over the slices, and the placement that followed crowded
# the channel between u_slice0 and u_slice1 at the north edge: global route -43.8 ps against
# +38.6, and 358 router markers, 340 of them there, after 21 minutes of detailed routing.
set slice [[ord::get_db] findMaster bfe_slice]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set height [expr {[$slice getHeight] / double($units)}]
set box [lindex [[lindex [[$slice findMTerm VDD] getMPins] 0] getGeometry] 0]
set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]

# The offset counts from the slice's lower edge in either orientation, so the pins' midpoints must
# lie on the slice's middle line for the pair to pass through them in the mirrored row too.
if {abs($middle - $height / 2.0) > 0.01} {
  error "slice supply pins' midpoint at $middle um, off the middle line at [expr {$height / 2.0}] um"
}

# Only the pair is defined here; the grid built at the floorplan stays as it is.
lassign $::env(SLICE_M6_STRAP) pair_width pair_spacing
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name slice_pair -macro -cells bfe_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slice_pair -layer M6 -width $pair_width -spacing $pair_spacing -pitch $height \
  -offset [expr {$middle - $pair_spacing / 2.0 - $pair_width / 2.0}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid slice_pair -layers {M5 M6}
add_pdn_connect -grid slice_pair -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
