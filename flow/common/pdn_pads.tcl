# Supply via pads on M3
# The stacks from the M2 rails to the M5 straps leave an M3 pad 90 nm wide
# and 28 to 34 nm high. Its ends are then short edges, and the signal wire on
# the next track passes 21 nm away, under the 25 nm that an edge of 36 nm or
# less needs from a longer one (M3.S.2). Each pad gets an M3 box 40 nm high
# over it, so that its ends are long edges, which need 18 nm (M3.S.1).
set block [ord::get_db_block]
set m3 [[$block getTech] findLayer M3]
set half_height [ord::microns_to_dbu 0.020]
set stretched 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    set pads {}
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox getBlockVia] eq "NULL" } {
        continue
      }
      if { [[$sbox getBlockVia] getTopLayer] ne $m3 } {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach box [[$sbox getBlockVia] getBoxes] {
        if { [$box getTechLayer] ne $m3 } {
          continue
        }
        set y_low [expr { $y + min([$box yMin], -$half_height) }]
        set y_high [expr { $y + max([$box yMax], $half_height) }]
        lappend pads [list [expr { $x + [$box xMin] }] $y_low [expr { $x + [$box xMax] }] $y_high]
      }
    }
    foreach pad $pads {
      lassign $pad x_low y_low x_high y_high
      odb::dbSBox_create $swire $m3 $x_low $y_low $x_high $y_high STRIPE
      incr stretched
    }
  }
}
puts "supply pads: $stretched M3 pads drawn 40 nm high"
