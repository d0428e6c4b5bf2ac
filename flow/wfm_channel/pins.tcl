# Partition pin sides
set block [ord::get_db_block]
set die [$block getDieArea]
set halo $::env(MACRO_ROWS_HALO_X)

# Find the channel between the FIFO columns and the free stretch of the left
# edge below them, a halo away from the macros. M1 to M4 are blocked over the
# macros, so no pin may land above or beside one.
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set channel_left [$die xMin]
set channel_right [$die xMax]
set column_bottom [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_64x64" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $centre } {
    set channel_left [expr { max($channel_left, [$box xMax]) }]
  } else {
    set channel_right [expr { min($channel_right, [$box xMin]) }]
  }
  set column_bottom [expr { min($column_bottom, [$box yMin]) }]
}
set channel_left [expr { [ord::dbu_to_microns $channel_left] + $halo }]
set channel_right [expr { [ord::dbu_to_microns $channel_right] - $halo }]
set side_top [expr { [ord::dbu_to_microns $column_bottom] - $halo }]

# Sort the ports by interface
set top_pins {}
set bottom_pins {}
set side_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [regexp {^(phy_|lclk_hi$|lclk_lo$|lclk_rst_n$)} $name] } {
    lappend bottom_pins $name
  } elseif { [regexp {^(scan_|test_mode)} $name] } {
    lappend side_pins $name
  } elseif { [regexp {^(in_|mk_|reg_|chan_busy$|lclk_wake$|fclk)} $name] } {
    lappend top_pins $name
  } else {
    error "port $name has no side"
  }
}

# Dispatch, registers and fclk over the channel on the top edge, PHY and link
# clocks on the bottom edge, test on the left below the FIFO column
set_io_pin_constraint -pin_names $top_pins -region top:$channel_left-$channel_right
set_io_pin_constraint -pin_names $bottom_pins -region bottom:*
set_io_pin_constraint -pin_names $side_pins -region left:0-$side_top
puts "pins: top [llength $top_pins] over $channel_left-$channel_right um,\
  bottom [llength $bottom_pins], left [llength $side_pins] below $side_top um"
