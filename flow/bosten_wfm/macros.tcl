# Partition and pool placement
source [file join [file dirname [info script]] .. common floorplan.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set gap $::env(WFM_PARTITION_GAP)

# Find the partitions and the pool macros
set partitions [dict create]
set pool [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "wfm_channel" } {
    if { ![regexp {^u_chan([0-3])$} [$inst getName] -> channel] } {
      error "partition [$inst getName] has no channel index"
    }
    dict set partitions $channel $inst
  } elseif { $master == "fakeregfile_128x64" } {
    if { ![regexp {u_pool.g_bank\\?\[([01])\\?\]\.g_slice\\?\[([0-5])\\?\]} [$inst getName] \
        -> bank slice] } {
      error "pool macro [$inst getName] has no bank and slice"
    }
    dict set pool $slice $bank $inst
  }
}
if { [dict size $partitions] != 4 || [dict size $pool] != 6 } {
  error "expected 4 partitions and 6 pool slices"
}

# Stand the partitions in a row on the bottom edge, u_chan0 on the left, with
# plain channels between them
# Each copy's origin sits on a multiple of the track pitches of its pin layers
# (M3 and M5 across, M4 up), so that its pins land on the top's tracks. The
# first routing of the top found no access point for pins of copies placed off
# that grid (DRT-0073).
set step $::env(WFM_PARTITION_STEP)
set sample_width [ord::dbu_to_microns [[[dict get $partitions 0] getMaster] getWidth]]
set pitch [wfm_snap_up [expr { $sample_width + $gap }] $step]
# The partitions stand above a band of WFM_BAND_ROWS rows for the PHY-side
# port buffers, WFM_BAND_CLEARANCE clear of its top rail
# (flow/bosten_wfm/config.mk)
set x [wfm_snap_up $core_left $step]
set band_top [expr { $core_bottom + $::env(WFM_BAND_ROWS) * 0.27 }]
set bottom [wfm_snap_up [expr { $band_top + $::env(WFM_BAND_CLEARANCE) }] 0.048]
set strip_bottom $core_bottom
foreach channel {0 1 2 3} {
  set inst [dict get $partitions $channel]
  wfm_place_macro $inst $x $bottom R0
  set x [expr { $x + $pitch }]
  set strip_bottom [expr { max($strip_bottom, $bottom + [ord::dbu_to_microns [[$inst getMaster] getHeight]]) }]
}

# Pair bank 0 and bank 1 of each slice across a shared channel, the bank 0
# macro mirrored so that both pin edges face the channel, at mid height of the
# strip above the partitions
# The pairs stand side by side against the core's right edge. Spread over the
# whole width, they left five 4.3 um gaps that the row halos closed, and 78 of
# the left edge's M4 ports faced slice 0 from 1.08 um away. Packed, the same
# 21.6 um is one column of rows at the left end, beside those ports.
set shared_channel 10.0
set sample [dict get $pool 0 0]
set width [ord::dbu_to_microns [[$sample getMaster] getWidth]]
set height [ord::dbu_to_microns [[$sample getMaster] getHeight]]
set pair_width [expr { 2 * $width + $shared_channel }]
set y [wfm_snap_down [$sample getMaster] [expr { ($strip_bottom + $core_top - $height) / 2 }]]
foreach slice {0 1 2 3 4 5} {
  set left [expr { $core_right - (6 - $slice) * $pair_width }]
  wfm_place_macro [dict get $pool $slice 0] $left $y MY
  wfm_place_macro [dict get $pool $slice 1] [expr { $left + $width + $shared_channel }] $y R0
}

# Keep each partition's repeater registers in the strip right above it
set band 6.0
foreach channel {0 1 2 3} {
  set box [[dict get $partitions $channel] getBBox]
  set region [odb::dbRegion_create $block repeaters_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr { [$box yMax] + [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)] }] \
    [$box xMax] [expr { [$box yMax] + [ord::microns_to_dbu [expr { $::env(MACRO_ROWS_HALO_Y) + $band }]] }]
  set pattern [format {u_dispatch.g_rep\\?\[%d\\?\]\.rep_} $channel]
  set count 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $region addInst $inst
      incr count
    }
  }
  puts "repeaters of u_chan$channel: $count cells"
}
