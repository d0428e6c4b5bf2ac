# Top power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps over the top's own rows, M6 and M7 over the
# whole die with the top's supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
# M6 pairs stand at y = 2.08 um + k * 5.4 um above the die's bottom edge, where
# they stood before the core was lowered to the band of port buffer rows
set m6_first 2.08
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [format %.3f [expr { $m6_first - $core_bottom }]] -extend_to_boundary
# M7 every 6 um, because the partitions' current reaches their M5 straps
# through the M7 to M6 cuts above them, and at a 12 um pitch three straps over
# each partition fed 74 mA, up to 7 mA a cut, for a static drop of 3.9%
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 6.0 -offset 3.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, and the rules want 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Partitions joined from M6 onto their M5 straps
# The top's M5 straps stop 1 um above each partition and 0.3 um below it
# (halo left, bottom, right, top). Run top-9's router left 59 of its last 68
# violations where these straps ended 0.1 um above the partition's top edge,
# beside the partition's M5 signal pins under them (in_data and reg_wdata
# against VSS and VDD). The rows stop 2 um above the partitions, so no rail
# loses its strap. Below, the straps feed the band of port buffer rows and
# end where the band's clearance begins (WFM_BAND_CLEARANCE).
define_pdn_grid -name partition -macro -cells wfm_channel -voltage_domains CORE \
  -halo [list 0 $::env(WFM_BAND_CLEARANCE) 0 1.0]

# M6 over the partitions, the core's pitch and two extra pairs
# The IR solver enters a partition's whole load at three points on each of its
# M5 straps (both ends and mid-height, the centres of the abstract's pin
# shapes). Put a VDD and VSS pair 0.192 um either side of the mid-height line
# and one just inside the top edge, so that the load meets a V5 cut at once
# instead of crossing up to 3.6 um of 0.12 um M5. A macro grid's straps replace
# the core's M6 over the partition, so the regular straps are repeated here.
set partition_master [[ord::get_db] findMaster wfm_channel]
set partition_height [expr { [$partition_master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
set middle_offset [expr { $partition_height / 2 - 0.192 }]
set top_offset [expr { $partition_height - 0.698 }]
# The regular pairs in line with the core's (m6_first), counted from the
# partition's bottom edge
set partition_bottom ""
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "wfm_channel" } {
    set partition_bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    break
  }
}
set regular_offset [expr { $m6_first - $partition_bottom }]
set regular_offset [format %.3f [expr { $regular_offset - 5.4 * floor($regular_offset / 5.4) }]]
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $regular_offset
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch $partition_height \
  -offset $middle_offset -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch $partition_height \
  -offset $top_offset -number_of_straps 1 -starts_with GROUND
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Pool macros take the M5 straps on their M4 supply pins
define_pdn_grid -name pool -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid pool -layers {M4 M5}
