# Floorplan and scan rule check

set failures 0
set notes 0

proc verdict { ok rule detail } {
  global failures
  if { $ok } {
    puts [format "PASS  %-36s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-36s %s" $rule $detail]
    incr failures
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "check_floorplan: flow setting $name is missing"
  }
  return $::env($name)
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Load the placed design and the floorplan database beside it
# The flow's "make run" puts the flow's settings in the environment, and
# WFM_CHECK_STAGE names the placed database.
set results [setting RESULTS_DIR]
set level [setting DESIGN_NAME]
set stage [expr { [info exists ::env(WFM_CHECK_STAGE)] ? $::env(WFM_CHECK_STAGE) : "3_place" }]
foreach file [list $results/$stage.odb $results/2_floorplan.odb] {
  if { ![file exists $file] } {
    error "check_floorplan: $file is missing"
  }
}
puts "check_floorplan: $level at $stage"
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$stage.odb
read_sdc [setting SDC_FILE]
set block [ord::get_db_block]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]

if { $level == "wfm_channel" } {
  set top_layer M5
  set pin_rules {
    {^(phy_|lclk_hi$|lclk_lo$|lclk_rst_n$)} bottom
    {^(scan_|test_mode$)} left
    {^(in_|mk_|reg_|fclk|chan_busy$|lclk_wake$)} top
  }
} elseif { $level == "bosten_wfm" } {
  set top_layer M7
  set pin_rules {
    {^(phy[0-3]_|lclk_hi[0-3]$|lclk_lo[0-3]$|lclk_rst_n[0-3]$)} bottom
    {^(scan_|test_mode$)} left
    {^h} left
    {^(wr_|rel_|ack_|fclk)} top
  }
} else {
  error "check_floorplan: no rules for $level"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]

# Macros and partitions
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "wfm_channel" } {
    lappend partitions $inst
  } elseif { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# Utilization at floorplan: cells, taps and macros over the core, the
# partitions left out of both
set target [setting WFM_UTILIZATION]
verdict [expr { abs($target - 0.54) < 1e-6 }] "utilization setting 0.54" "WFM_UTILIZATION $target"
set used 0.0
set free [expr { [um [[$floorplan_block getCoreArea] dx]] * [um [[$floorplan_block getCoreArea] dy]] }]
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] == "wfm_channel" } {
    set free [expr { $free - $area }]
  } else {
    set used [expr { $used + $area }]
  }
}
set utilization [expr { $used / $free }]
verdict [expr { abs($utilization - $target) <= 0.03 }] "utilization at floorplan" \
  [format "%.1f%% (target %.0f%% within 3 points)" [expr { 100 * $utilization }] [expr { 100 * $target }]]

# Keep-outs: no row within the halo of a macro or partition, and after
# detailed placement no cell either. Under the top's partitions, the band of
# port buffer rows may come up to WFM_BAND_CLEARANCE below them.
set blocked {}
set band_clearance [expr { $level == "bosten_wfm" ? [setting WFM_BAND_CLEARANCE] : $halo_y }]
foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  set below [expr { [lsearch -exact $partitions $inst] >= 0 ? $band_clearance : $halo_y }]
  lappend blocked [list [$inst getName] \
    [expr { [um [$box xMin]] - $halo_x + 0.001 }] [expr { [um [$box yMin]] - $below + 0.001 }] \
    [expr { [um [$box xMax]] + $halo_x - 0.001 }] [expr { [um [$box yMax]] + $halo_y - 0.001 }]]
}
proc intrudes { box blocked } {
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach zone $blocked {
    lassign $zone name bx0 by0 bx1 by1
    if { $x1 > $bx0 && $bx1 > $x0 && $y1 > $by0 && $by1 > $y0 } {
      return $name
    }
  }
  return ""
}
set intrusions 0
foreach row [$block getRows] {
  if { [intrudes [$row getBBox] $blocked] != "" } {
    incr intrusions
  }
}
verdict [expr { $intrusions == 0 }] "rows clear of macro halos" \
  "$intrusions rows within $halo_x x $halo_y um ($band_clearance um under partitions)"
if { [regexp {^3_(place|5)} $stage] } {
  set intrusions 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set name [intrudes [$inst getBBox] $blocked]
    if { $name != "" } {
      incr intrusions
      if { $intrusions <= 5 } {
        puts "  [$inst getName] lies in the halo of $name"
      }
    }
  }
  verdict [expr { $intrusions == 0 }] "cells clear of macro halos" "$intrusions cells"
} else {
  puts "NOTE  cells against halos                 not judged before detailed placement"
  incr notes
}

# The side of the die on which a macro's signal pins lie, after orientation
proc pin_side { inst } {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
        incr count
      }
    }
  }
  set left_in_lef [expr { $sum / $count < [$master getWidth] / 2.0 }]
  set mirrored [expr { [lsearch {MY R180 MYR90 MXR90} [$inst getOrient]] >= 0 }]
  return [expr { $left_in_lef != $mirrored ? "left" : "right" }]
}

# Macro arrangement and orientation
if { $level == "wfm_channel" } {
  set centre [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
  set columns [dict create left 0 right 0]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set side [expr { ([$box xMin] + [$box xMax]) / 2.0 < $centre ? "left" : "right" }]
    dict incr columns $side
    set facing [expr { $side == "left" ? "right" : "left" }]
    if { [pin_side $inst] != $facing } {
      lappend faults "[$inst getName] ([$inst getOrient]) turns its pins away from the channel"
    }
    if { ($side == "left" && [$box xMin] != [$core xMin]) \
        || ($side == "right" && [$box xMax] != [$core xMax]) } {
      lappend faults "[$inst getName] is not flush with the core edge"
    }
  }
  foreach line $faults {
    puts "  $line"
  }
  verdict [expr { [llength $macros] == 6 && [dict get $columns left] == 3 \
    && [dict get $columns right] == 3 }] "FIFO macros in two columns of three" \
    "left [dict get $columns left], right [dict get $columns right]"
  verdict [expr { [llength $faults] == 0 }] "FIFO pin edges face the channel" \
    "[llength $faults] faults"
} else {
  # Pool: bank 0 and bank 1 of a slice side by side, pins facing
  set pairs [dict create]
  foreach inst $macros {
    if { [regexp {g_bank\\?\[([01])\\?\].*g_slice\\?\[([0-5])\\?\]} [$inst getName] -> bank slice] } {
      dict set pairs $slice $bank $inst
    }
  }
  set faults {}
  dict for {slice banks} $pairs {
    if { [dict size $banks] != 2 } {
      lappend faults "slice $slice has [dict size $banks] banks"
      continue
    }
    set first [dict get $banks 0]
    set second [dict get $banks 1]
    if { [[$first getBBox] xMin] > [[$second getBBox] xMin] } {
      lassign [list $second $first] first second
    }
    set gap [um [expr { [[$second getBBox] xMin] - [[$first getBBox] xMax] }]]
    if { [pin_side $first] != "right" || [pin_side $second] != "left" } {
      lappend faults "slice $slice: pins do not face each other"
    }
    if { [[$first getBBox] yMin] != [[$second getBBox] yMin] } {
      lappend faults "slice $slice: banks not level"
    }
    if { $gap < 8.0 || $gap > 12.0 } {
      lappend faults "slice $slice: shared channel $gap um, not about 10"
    }
  }
  foreach line $faults {
    puts "  $line"
  }
  verdict [expr { [dict size $pairs] == 6 && [llength $faults] == 0 }] "pool in six facing pairs" \
    "[dict size $pairs] pairs, [llength $faults] faults"

  # Partitions: a row along the bottom, u_chan0 on the left, plain channels
  set faults {}
  set order [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } $partitions]
  set index 0
  set previous ""
  foreach inst $order {
    if { ![regexp "u_chan$index\$" [$inst getName]] } {
      lappend faults "[$inst getName] stands in place $index"
    }
    # above the band of port buffer rows and its clearance
    set lift [um [expr { [[$inst getBBox] yMin] - [$core yMin] }]]
    set band [expr { [setting WFM_BAND_ROWS] * 0.27 + [setting WFM_BAND_CLEARANCE] }]
    if { $lift < $band - 0.001 || $lift >= $band + 0.048 } {
      lappend faults "[$inst getName] stands $lift um above the core's bottom (band and clearance $band um)"
    }
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    if { $origin_x % [expr { round(0.144 * [$block getDbUnitsPerMicron]) }] != 0 \
        || $origin_y % [expr { round(0.048 * [$block getDbUnitsPerMicron]) }] != 0 } {
      lappend faults "[$inst getName] origin ([um $origin_x], [um $origin_y]) is off the pin layers' tracks"
    }
    if { $previous != "" } {
      set gap [um [expr { [[$inst getBBox] xMin] - [[$previous getBBox] xMax] }]]
      if { $gap < 2.0 || $gap > 4.0 } {
        lappend faults "channel before [$inst getName] is $gap um"
      }
    }
    set previous $inst
    incr index
  }
  foreach line $faults {
    puts "  $line"
  }
  verdict [expr { [llength $partitions] == 4 && [llength $faults] == 0 }] \
    "partitions in a row at the bottom" "[llength $partitions] partitions, channels 2 to 4 um, origins on the M3, M4 and M5 tracks"
}

# Pin sides by interface
set faults {}
set sides [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_rules {
    if { [regexp $pattern $name] } {
      set expected $side
      break
    }
  }
  if { $expected == "" } {
    lappend faults "$name has no rule"
    continue
  }
  set box [$bterm getBBox]
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend faults "$name is not placed"
    continue
  }
  if { [$box yMax] == [$die yMax] } {
    set side top
  } elseif { [$box yMin] == [$die yMin] } {
    set side bottom
  } elseif { [$box xMin] == [$die xMin] } {
    set side left
  } else {
    set side right
  }
  dict incr sides $side
  if { $side != $expected } {
    lappend faults "$name on the $side edge, not $expected"
    continue
  }

  # No partition pin in front of a FIFO macro that stands on the same edge,
  # whose obstructions cover M1 to M4
  if { $level == "wfm_channel" } {
    set reach [ord::microns_to_dbu [expr { $halo_x + 1.5 }]]
    foreach inst $macros {
      set macro_box [$inst getBBox]
      set facing 0
      if { $side == "top" && [$macro_box yMax] > [$die yMax] - $reach } {
        set facing [expr { [$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] }]
      } elseif { $side == "bottom" && [$macro_box yMin] < [$die yMin] + $reach } {
        set facing [expr { [$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] }]
      } elseif { $side == "left" && [$macro_box xMin] < [$die xMin] + $reach } {
        set facing [expr { [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax] }]
      } elseif { $side == "right" && [$macro_box xMax] > [$die xMax] - $reach } {
        set facing [expr { [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax] }]
      }
      if { $facing } {
        lappend faults "$name stands in front of [$inst getName]"
      }
    }
  }

  # Channel pins lie under their own partition, fclk near the middle
  if { $level == "bosten_wfm" && [regexp {^(?:phy|lclk_hi|lclk_lo|lclk_rst_n)([0-3])} $name -> channel] } {
    set owner [$block findInst u_chan$channel]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { $owner == "NULL" || $x < [[$owner getBBox] xMin] || $x > [[$owner getBBox] xMax] } {
      lappend faults "$name is not under u_chan$channel"
    }
  }
  if { $level == "bosten_wfm" && $name == "fclk" } {
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 - [$die xMin] }]
    if { $x < [$die dx] / 3.0 || $x > 2.0 * [$die dx] / 3.0 } {
      lappend faults "fclk is not in the middle third of the top edge"
    }
  }

  # Pin layers: the partition's top and bottom pins on M3 or M5
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if { [[$pin_box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel] } {
        lappend faults "$name is on $layer, above $top_layer"
      } elseif { $level == "wfm_channel" && $side != "left" && $layer != "M3" && $layer != "M5" } {
        lappend faults "$name is on $layer, not M3 or M5"
      }
    }
  }
}
foreach line [lrange $faults 0 19] {
  puts "  $line"
}
verdict [expr { [llength $faults] == 0 }] "pin sides by interface" \
  "$sides, [llength $faults] faults"

# Partition M5 pins clear of the M5 straps by the kit's spacing
# The straps run to the top and bottom edges, and the top's router cannot
# move either shape, so a pin inside the spacing stays a fault at every copy.
if { $level == "wfm_channel" } {
  set m5 [[ord::get_db_tech] findLayer M5]
  set straps {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [$wire getTechLayer] == $m5 } {
          lappend straps $wire
        }
      }
    }
  }
  set faults {}
  set nearest ""
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if { [$pin_box getTechLayer] != $m5 } {
          continue
        }
        foreach strap $straps {
          set dx [expr { max(0, [$strap xMin] - [$pin_box xMax], [$pin_box xMin] - [$strap xMax]) }]
          set dy [expr { max(0, [$strap yMin] - [$pin_box yMax], [$pin_box yMin] - [$strap yMax]) }]
          set gap [expr { sqrt($dx * $dx + $dy * $dy) }]
          if { $nearest == "" || $gap < $nearest } {
            set nearest $gap
          }
          set need [$m5 getSpacing [expr { min([$strap getDX], [$strap getDY]) }] 0]
          if { $gap < $need } {
            lappend faults [format "%s is %.3f um from a strap, %.3f needed" [$bterm getName] \
              [expr { $gap / $dbu }] [expr { double($need) / $dbu }]]
          }
        }
      }
    }
  }
  foreach line [lrange $faults 0 9] {
    puts "  $line"
  }
  verdict [expr { [llength $straps] > 0 && $nearest != "" && [llength $faults] == 0 }] \
    "M5 pins clear of the straps" \
    [format "%d straps, nearest pin %.3f um, %d faults" [llength $straps] \
      [expr { $nearest == "" ? 0 : $nearest / $dbu }] [llength $faults]]
}

# Scan: every functional flop is a scan flop, except the reset synchronizers
# (flops with an asynchronous reset driven from a reset port) and the rate
# mux's select, wake and hand-over flops on the raw PHY clocks
proc reaches_port { iterm port_pattern } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 1000 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [regexp $port_pattern [$bterm getName]] } {
        return 1
      }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]] } {
        set next [[[$term getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
set scan_flops 0
set kept [dict create]
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^SDF} $master] } {
    incr scan_flops
    if { ![reaches_port [$inst findITerm SE] {^scan_en$}] } {
      lappend faults "$name: SE is not on scan_en"
    }
  } elseif { [regexp {^DFF} $master] } {
    if { [regexp {^DFFASR} $master] && ([regexp {(^|/)u_rst_sync_} $name] || \
        [reaches_port [$inst findITerm RESETN] {_rst_n[0-9]*$}]) } {
      dict incr kept "reset synchronizer"
    } elseif { $level == "wfm_channel" && [regexp {^u_lclk_mux/|wake} $name] \
        && [reaches_port [$inst findITerm CLK] {^lclk_(hi|lo)$}] } {
      dict incr kept "rate mux control on a raw PHY clock"
    } else {
      lappend faults "$name: plain $master"
    }
  } elseif { [regexp {^ICG} $master] && ![regexp {(^|/)u_cell$} $name] } {
    if { ![reaches_port [$inst findITerm SE] {^scan_en$}] } {
      lappend faults "$name: inferred clock gate with SE off scan_en"
    }
  }
}
foreach line [lrange $faults 0 19] {
  puts "  $line"
}
verdict [expr { $scan_flops > 0 && [llength $faults] == 0 }] "scan flops swapped" \
  "$scan_flops scan flops, left out: $kept, [llength $faults] faults"

# Scan chains: from each scan_out back through its flops to its scan_in, one
# set of clocks a chain, no chain ending on a synchronizer's first stage
proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return "NULL"
}
set chain_count [setting WFM_SCAN_CHAINS]
set chained 0
set faults {}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" } {
    lappend faults "no port scan_out\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set start ""
  for { set step 0 } { $step < 100000 } { incr step } {
    set entry [lsearch -inline -regexp [lmap bterm [$net getBTerms] { $bterm getName }] {^scan_in\[}]
    if { $entry != "" } {
      set start $entry
      break
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF} $master] } {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if { $net == "NULL" } {
      break
    }
  }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  if { $start != "scan_in\[$chain\]" } {
    lappend faults "chain $chain does not lead back to scan_in\[$chain\]"
    continue
  }
  set clock_sets {}
  foreach flop $flops {
    set pin [sta::find_pin [$flop getName]/CLK]
    lappend clock_sets [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  }
  if { [llength [lsort -unique $clock_sets]] != 1 } {
    lappend faults "chain $chain mixes clocks: [lsort -unique $clock_sets]"
  }
  if { [regexp {u_sync_[^/]*/meta_q} [[lindex $flops 0] getName]] } {
    lappend faults "chain $chain ends on [[lindex $flops 0] getName]"
  }
}
foreach line $faults {
  puts "  $line"
}
verdict [expr { [llength $faults] == 0 && $chained == $scan_flops }] "scan chains" \
  "$chain_count chains of $lengths flops, $chained of $scan_flops scan flops chained"

# Port cells: each data port's net joins its pin to one cell, which stands
# within WFM_PORT_CELL_REACH of the pin and is fixed in place. The net is kept
# from repair, and an input's cell too. An input that no cell reads has no cell.
set reach [setting WFM_PORT_CELL_REACH]
set clock_pattern [setting WFM_CLOCK_PORTS]
set faults {}
set unread {}
set checked 0
set farthest 0.0
set farthest_port ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp $clock_pattern $name] } {
    continue
  }
  set iterms [$net getITerms]
  if { [$bterm getIoType] eq "INPUT" && [llength $iterms] == 0 } {
    lappend unread $name
    continue
  }
  incr checked
  if { [llength $iterms] != 1 } {
    lappend faults "$name: [llength $iterms] cell pins on its net"
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if { ([$bterm getIoType] eq "INPUT") != [$iterm isInputSignal] } {
    lappend faults "$name: [$inst getName]/[[$iterm getMTerm] getName] is not its cell's [string tolower [$bterm getIoType]] side"
  }
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set distance [um [expr { abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
    + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2) }]]
  if { $distance > $farthest } {
    set farthest $distance
    set farthest_port $name
  }
  if { $distance > $reach } {
    lappend faults [format "%s: %s stands %.2f um from the pin" $name [$inst getName] $distance]
  }
  if { ![$inst isFixed] || ![$net isDoNotTouch] || ([$bterm getIoType] eq "INPUT" && ![$inst isDoNotTouch]) } {
    lappend faults "$name: [$inst getName] or the port's net is free to move or be repaired"
  }
}
foreach line [lrange $faults 0 19] {
  puts "  $line"
}
if { [llength $faults] > 20 } {
  puts "  ... [expr { [llength $faults] - 20 }] more"
}
verdict [expr { [llength $faults] == 0 && $checked > 0 }] "port cells within $reach um" \
  [format "%d ports, %d faults, farthest %.2f um (%s), %d inputs read by no cell" \
    $checked [llength $faults] $farthest $farthest_port [llength $unread]]
if { [llength $unread] > 0 } {
  puts "  inputs read by no cell: [lsort -dictionary $unread]"
  incr notes
}

# Routing layers and the supply pins for the level above
verdict [expr { [setting MAX_ROUTING_LAYER] == $top_layer }] "routing layers up to $top_layer" \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { ![$wire isVia] && [$layer getRoutingLevel] > $top_level } {
        incr high_wires
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend supply_pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
}
verdict [expr { $high_wires == 0 }] "supply grid up to $top_layer" "$high_wires wires above"
if { $level == "wfm_channel" } {
  set supply_pin_layers [lsort -unique $supply_pin_layers]
  verdict [expr { $supply_pin_layers == "M5" }] "supply pins on M5" "layers $supply_pin_layers"
}

if { $failures > 0 } {
  error "check_floorplan: $failures rules failed on $level at $stage"
}
puts "check_floorplan: all rules pass on $level at $stage ($notes notes)"
