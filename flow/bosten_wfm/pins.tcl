# Top pin sides
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# Sort the ports by interface, the PHY side by channel
set top_pins {}
set left_pins {}
set clock_pins {}
set channel_pins [dict create 0 {} 1 {} 2 {} 3 {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [regexp {^(?:phy|lclk_hi|lclk_lo|lclk_rst_n)([0-3])(?:_|$)} $name -> channel] } {
    dict lappend channel_pins $channel $name
  } elseif { $name == "fclk" || $name == "fclk_rst_n" } {
    lappend clock_pins $name
  } elseif { [regexp {^(wr_|rel_|ack_)} $name] } {
    lappend top_pins $name
  } elseif { [regexp {^(h|scan_|test_mode$)} $name] } {
    lappend left_pins $name
  } else {
    error "port $name has no side"
  }
}

# Spread a group of ports over a stretch of one edge, in slots by name
# Constrained to a whole edge, the pin placer put 86 fabric, 36 ack and 7
# release ports in the top edge's first 20 um, beside the AHB ports at the
# top of the left edge. Their input, output and hold buffers and the
# registers behind them then packed that corner past 85% after the tree, and
# detailed routing there did not converge. Each slot of about 5 um takes the
# next ports in name order.
proc wfm_spread { names edge low high } {
  set names [lsort -dictionary $names]
  set slots [expr { max(1, int(($high - $low) / 5.0)) }]
  set per_slot [expr { int(ceil(double([llength $names]) / $slots)) }]
  set width [expr { ($high - $low) / $slots }]
  for { set slot 0 } { $slot < $slots } { incr slot } {
    set chunk [lrange $names [expr { $slot * $per_slot }] [expr { ($slot + 1) * $per_slot - 1 }]]
    if { [llength $chunk] == 0 } {
      continue
    }
    set from [format %.3f [expr { $low + $slot * $width }]]
    set to [format %.3f [expr { $low + ($slot + 1) * $width }]]
    set_io_pin_constraint -pin_names $chunk -region $edge:$from-$to
  }
  return $slots
}

# Fabric ports on the top edge's left three fifths, release and ack on its
# right third, fclk in its middle third
# Ingest sits under the fabric ports and retire and the release collector
# under the release and ack ports, so each unit spreads along its own part of
# the strip above the pool.
set fabric_pins {}
set release_pins {}
foreach name $top_pins {
  if { [string match wr_* $name] } {
    lappend fabric_pins $name
  } else {
    lappend release_pins $name
  }
}
set fabric_slots [wfm_spread $fabric_pins top [expr { 0.02 * $die_width }] [expr { 0.60 * $die_width }]]
set release_slots [wfm_spread $release_pins top [expr { 0.64 * $die_width }] [expr { 0.98 * $die_width }]]
set third [expr { $die_width / 3 }]
set_io_pin_constraint -pin_names $clock_pins -region top:$third-[expr { 2 * $third }]

# AHB and test ports on the left edge, beside the strip above the partitions
# The partitions stand 1 um from the left edge, so a port beside them would
# reach the strip only along that margin.
set die_height [ord::dbu_to_microns [$die dy]]
set strip_low 0
foreach channel {0 1 2 3} {
  set strip_low [expr { max($strip_low, [ord::dbu_to_microns [[[$block findInst u_chan$channel] getBBox] yMax]]) }]
}
set left_slots [wfm_spread $left_pins left [expr { $strip_low + 2.0 }] [expr { $die_height - 2.0 }]]
puts "pins: fabric [llength $fabric_pins] in $fabric_slots slots, release and ack [llength $release_pins] in $release_slots, left [llength $left_pins] in $left_slots"

# Each channel's PHY, link clocks and link reset under its own partition
dict for {channel names} $channel_pins {
  set box [[$block findInst u_chan$channel] getBBox]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]
}

# Keep every net from a PHY-side port straight to partition pins out of the
# port and repair buffering of placement, which would put the buffers in the
# strip above the partition and pull each PHY bit up over it and back. Each
# gets one buffer at its port, in the band of rows under the partitions, once
# the ports are placed (flow/bosten_wfm/pre_resize.tcl); the link clock ports
# too. Scan nets from the left edge stay free, because shift hold into the
# partitions needs buffers on them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 \
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0 \
      || ![regexp {^(phy|lclk_rst_n)[0-3]} [$bterm getName]] } {
    continue
  }
  set partition_only 1
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] != "wfm_channel" } {
      set partition_only 0
    }
  }
  if { $partition_only } {
    $net setDoNotTouch 1
    incr direct
  }
}
puts "nets from PHY-side ports straight to partitions, kept for the band buffers: $direct"

