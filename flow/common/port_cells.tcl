# Port cells
# Each data port's net joins its pin to exactly one cell that stands in the
# rows next to the pin: the input's port buffer or the output's driver. A
# timing view gives a pin one lumped capacitance and a scalar arc, and
# handoff-3's read-back missed by up to 26 ps where the first cell stood up
# to 78 um away or a hold buffer sat on the port's net. The port's net is kept
# from repair, so that hold delay and fanout buffering go behind the cell, and
# the cell is placed FIRM, so that no later legalization moves it. An input's
# cell is kept from repair as well. An output's cell is not, because repair
# stops with RSZ-3006 where it cannot buffer a net ahead of a kept load.
source $::env(WFM_ROOT)/flow/common/supply_tie.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set port_cell BUFx2_ASAP7_75t_L
set clock_pattern $::env(WFM_CLOCK_PORTS)

# Occupied stretches of each row: fixed cells, macros, partitions and hard blockages
set ::wfm_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::wfm_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set ::wfm_rows [lsort -integer -index 2 $::wfm_rows]
set ::wfm_taken [dict create]
proc wfm_take { x_min y_min x_max y_max } {
  global wfm_rows wfm_taken
  foreach entry $::wfm_rows {
    lassign $entry row row_x_min row_y_min row_x_max row_y_max
    if { $row_y_min >= $y_max || $row_y_max <= $y_min || $row_x_min >= $x_max || $row_x_max <= $x_min } {
      continue
    }
    dict lappend wfm_taken [$row getName] [list $x_min $x_max]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    wfm_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    wfm_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest free site to a point in one row, or {} if the row has none
proc wfm_row_slot { entry width target_x } {
  global wfm_taken
  lassign $entry row x_min y_min x_max y_max site
  set spans [lsort -integer -index 0 [expr { [dict exists $wfm_taken [$row getName]] ? [dict get $wfm_taken [$row getName]] : {} }]]
  set best {}
  set start $x_min
  foreach span [concat $spans [list [list $x_max $x_max]]] {
    lassign $span span_min span_max
    set gap_min [expr { $x_min + (($start - $x_min + $site - 1) / $site) * $site }]
    set gap_max [expr { $span_min - $width }]
    if { $gap_max >= $gap_min } {
      set x [expr { max($gap_min, min($gap_max, $target_x)) }]
      set x [expr { $x_min + (($x - $x_min) / $site) * $site }]
      if { $x < $gap_min } {
        incr x $site
      }
      if { $x <= $gap_max && ($best eq "" || abs($x - $target_x) < abs($best - $target_x)) } {
        set best $x
      }
    }
    set start [expr { max($start, $span_max) }]
  }
  return $best
}

# Put one cell in the free site nearest its port's pin
proc wfm_place_by_pin { inst bterm } {
  global wfm_rows wfm_taken
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [[$inst getMaster] getWidth]
  set target_x [expr { $pin_x - $width / 2 }]
  set best {}
  set best_cost 0
  foreach entry [lsort -integer -index 0 [lmap entry $::wfm_rows {
      list [expr { abs(([lindex $entry 2] + [lindex $entry 4]) / 2 - $pin_y) }] $entry }]] {
    lassign $entry distance_y row_entry
    if { $best ne "" && $distance_y >= $best_cost } {
      break
    }
    set x [wfm_row_slot $row_entry $width $target_x]
    if { $x eq "" } {
      continue
    }
    set cost [expr { $distance_y + abs($x - $target_x) }]
    if { $best eq "" || $cost < $best_cost } {
      set best [list $row_entry $x]
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    error "port cells: no free site for [$inst getName] ([$bterm getName])"
  }
  lassign $best row_entry x
  lassign $row_entry row x_min y_min
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y_min
  $inst setPlacementStatus FIRM
  dict lappend wfm_taken [$row getName] [list $x [expr { $x + $width }]]
  return [expr { double($best_cost) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Find or make each data port's cell
set cells {}
set inserted 0
set unread {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp $clock_pattern [$bterm getName]] } {
    continue
  }
  set name [$bterm getName]
  set iterms [$net getITerms]
  if { [$bterm getIoType] eq "INPUT" } {
    if { [llength $iterms] == 0 } {
      lappend unread $name
      continue
    }
    set first [[lindex $iterms 0] getInst]
    set liberty [sta::find_liberty_cell [[$first getMaster] getName]]
    if { [llength $iterms] > 1 || $liberty eq "NULL" || ![$liberty is_buffer] } {
      $net setDoNotTouch 0
      set first [sta::sta_to_db_inst [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_cell \
        -buffer_name port_cell_ -net_name port_cell_net_]]
      incr inserted
    }
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
      error "port cells: output $name has [llength $iterms] pins on its net, expected its driver alone"
    }
    set first [[lindex $iterms 0] getInst]
  } else {
    error "port cells: $name is neither an input nor an output"
  }
  lappend cells [list $bterm $first]
}

# Place the cells in the order of their pins along each edge
set placed {}
foreach entry $cells {
  lassign $entry bterm inst
  set box [$bterm getBBox]
  lappend placed [list [expr { [$box xMin] + [$box yMin] }] $bterm $inst]
}
set worst 0.0
set worst_port ""
foreach entry [lsort -integer -index 0 $placed] {
  lassign $entry key bterm inst
  set reach [wfm_place_by_pin $inst $bterm]
  if { $reach > $worst } {
    set worst $reach
    set worst_port [$bterm getName]
  }
  if { [$bterm getIoType] eq "INPUT" } {
    $inst setDoNotTouch 1
  }
  [$bterm getNet] setDoNotTouch 1
}
puts [format "port cells: %d ports, %d buffers inserted, worst reach %.2f um (%s)" \
  [llength $cells] $inserted $worst $worst_port]
puts "port cells: [llength $unread] inputs read by no cell: [lsort -dictionary $unread]"
puts "port cells: supply pins tied, [wfm_global_connect] do-not-touch cells"
