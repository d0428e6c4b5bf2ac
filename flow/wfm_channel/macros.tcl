# Crossing FIFO macro placement
source [file join [file dirname [info script]] .. common floorplan.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the six slices
set slices [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_64x64" } {
    continue
  }
  if { ![regexp {u_xfifo.g_slice\\?\[([0-5])\\?\]} [$inst getName] -> slice] } {
    error "FIFO macro [$inst getName] has no slice index"
  }
  dict set slices $slice $inst
}
if { [dict size $slices] != 6 } {
  error "expected 6 FIFO macros, found [dict size $slices]"
}

# Stand slices 0 to 2 in the left column and 3 to 5 in the right, top down,
# flush with the core edges. The pins are on the LEF's left edge, so the left
# column is mirrored about the y axis and both pin edges face the channel.
foreach column {0 1} {
  set top $core_top
  foreach row {0 1 2} {
    set inst [dict get $slices [expr { 3 * $column + $row }]]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [wfm_snap_down $master [expr { $top - $height }]]
    if { $column == 0 } {
      wfm_place_macro $inst $core_left $y MY
    } else {
      wfm_place_macro $inst [expr { $core_right - $width }] $y R0
    }
    set top $y
  }
}
