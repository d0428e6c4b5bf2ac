# Top repair before the tree: scan enable as at the partition
# (flow/common/scan_enable.tcl), and test_mode, which the functional
# constraints hold at 0, so that repair_design buffers its die-wide net to the
# four partitions (flow/bosten_wfm/place_ports.tcl). The case holds again in
# every later session, which reads the constraints anew.
source $::env(WFM_ROOT)/flow/common/scan_enable.tcl
unset_case_analysis [get_ports test_mode]

# PHY-side port buffers in the band of rows under the partitions
# (flow/bosten_wfm/config.mk). Every port on the die's bottom edge meets a
# partition's pin. Where nothing else is on a PHY port's net, the net gets one
# LVT BUFx2 at the port (39 ps at SS in R on top-14's placement), and the
# buffer and the nets on either side of it are kept from later repair, as the
# net was before. The link clock ports stay unbuffered, since a buffer there
# adds its delay to every transmit path and to the lclk insertion.
# lclk_rst_n also reaches the link reset synchronizer in the strip above the
# partitions: its port buffer from placement moves into the band at its port,
# so that the branch into the partition is short. The rows are taken in turn
# in the order of the ports' x, and detailed placement legalizes the buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set band_rows $::env(WFM_BAND_ROWS)
set band_top [expr { [$core yMin] + $band_rows * $row_height }]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] == [$core yMin] && [$box yMax] == $band_top } {
    odb::dbBlockage_destroy $blockage
  }
}

proc wfm_is_partition_pin { iterm } {
  return [expr { [[[$iterm getInst] getMaster] getName] == "wfm_channel" }]
}

set bottom_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box yMin] == [$die yMin] } {
    lappend bottom_ports [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $bterm]
  }
}

set inserted 0
set moved 0
set clocks 0
set index 0
foreach entry [lsort -integer -index 0 $bottom_ports] {
  lassign $entry port_x bterm
  set name [$bterm getName]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set row_y [expr { [$core yMin] + ($index % $band_rows) * $row_height }]
  incr index
  set partition_only [expr { [llength $iterms] > 0 }]
  foreach iterm $iterms {
    if { ![wfm_is_partition_pin $iterm] } {
      set partition_only 0
    }
  }
  if { $partition_only && [regexp {^lclk_(hi|lo)[0-3]$} $name] } {
    incr clocks
  } elseif { $partition_only } {
    if { ![regexp {^phy[0-3]_} $name] } {
      error "band buffers: port $name meets only a partition and has no buffer rule"
    }
    set cell BUFx2_ASAP7_75t_L
    set width [[[ord::get_db] findMaster $cell] getWidth]
    set x [expr { [$core xMin] + round(($port_x - $width / 2 - [$core xMin]) / double($site_width)) * $site_width }]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
    $net setDoNotTouch 0
    set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]] \
      -buffer_name band_buf_ -net_name band_net_]]
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr inserted
  } elseif { [regexp {^lclk_rst_n[0-3]$} $name] && [llength $iterms] == 1 \
      && [[[lindex $iterms 0] getInst] getMaster] != "NULL" \
      && [[[[lindex $iterms 0] getInst] getMaster] isCore] } {
    # the port buffer from placement, which must drive the partition's pin
    set buffer [[lindex $iterms 0] getInst]
    set reaches 0
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { [wfm_is_partition_pin $load] } {
            set reaches 1
          }
        }
      }
    }
    if { !$reaches } {
      error "band buffers: the port buffer of $name does not drive a partition pin"
    }
    set width [[$buffer getMaster] getWidth]
    set x [expr { [$core xMin] + round(($port_x - $width / 2 - [$core xMin]) / double($site_width)) * $site_width }]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    incr moved
  } else {
    error "band buffers: port $name on the bottom edge has no buffer rule"
  }
}
puts "band buffers: $inserted inserted, $moved port buffers moved into the band, $clocks link clock ports left alone, [llength $bottom_ports] bottom-edge ports"

# Place every port's cell next to its pin, the band buffers among them, and
# tie their supply pins, since every later global_connect skips do-not-touch
# cells (run top-16 left 2,328 of their supply pins on no net until its ECO
# stage tied them)
source $::env(WFM_ROOT)/flow/common/port_cells.tcl
