# scan_clk distribution
# In shift the test mux sends scan_clk down the fclk tree to each partition's
# fclk pin, while its scan_clk pin took the port's bare net, 210 ps earlier at
# SS on run top-10. Each partition's shift constraints clock the two pins
# together, and flat timing lost up to 189 ps of shift hold on crossings from
# the lclk tree to the fclk tree. scan_clk gets a port buffer here, a leaf
# buffer above each partition pin and a delay chain ahead of each leaf, sized
# so that each scan_clk pin comes WFM_SCAN_PIN_LEAD before its partition's
# fclk pin at FF. Every cell is a buffer, so the functional modes, which hold
# scan_clk at 0, see no change.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::wfm_partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set tolerance $::env(WFM_SCAN_PIN_TOLERANCE)

proc wfm_scan_location { iterm dx dy } {
  lassign [$iterm getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double($x) / $micron + $dx }] [expr { double($y) / $micron + $dy }]]
}

source $::env(WFM_ROOT)/flow/bosten_wfm/scan_gap.tcl

proc wfm_scan_report { label } {
  set worst 0.0
  foreach partition $::wfm_partitions {
    lassign [wfm_scan_gaps $partition] slow fast
    puts [format "scan_clock: %s %s: scan_clk pin %+.1f ps at SS, %+.1f ps at FF against fclk" \
      $label $partition $slow $fast]
    set worst [expr { max($worst, abs($slow), abs($fast)) }]
  }
  return $worst
}

# Name the cell that drives one pin, since insert_buffer appends a number to
# the names that it is given
proc wfm_scan_driver { inst_name pin_name } {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  return [[[[$iterm getNet] getFirstOutput] getInst] getName]
}

proc wfm_scan_mean_gap {} {
  set total 0.0
  foreach partition $::wfm_partitions {
    lassign [wfm_scan_gaps $partition] slow fast
    set total [expr { $total + $slow + $fast }]
  }
  return [expr { $total / (2 * [llength $::wfm_partitions]) }]
}

# Check the loads of the port net
set port_net [[$block findBTerm scan_clk] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if { [llength $loads] != [llength $::wfm_partitions] + 1 } {
  error "scan_clock: scan_clk drives [llength $loads] pins, expected the test mux and [llength $::wfm_partitions] partitions"
}
wfm_scan_report before

# Buffer the port
set port_box [[$block findBTerm scan_clk] getBBox]
set port_location [list [expr { double([$port_box xMax]) / $micron + 1.0 }] [expr { double([$port_box yMin]) / $micron }]]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location $port_location \
  -buffer_name scan_clk_port -net_name scan_clk_port_net

# Give each partition pin a branch of its own
# The scan_clk pins sit on the partitions' left edges, about 97 um below the
# strip, beside channels that hold no rows. Run top-16 put a repeater every
# 35 um down the channel and a leaf beside the pin; legalization took them to
# the nearest rows, the band under the partitions or the strip above, and
# after routing the leaf stage to u_chan0 took 80.8 ps at FF and its scan_clk
# pin saw the clock about 74 ps after its fclk pin, where the gaps had been
# matched within 2 ps on the unlegalized places. Each branch now ends in one
# strong leaf in the strip's lowest row, above its partition's scan_clk pin
# (at the core's left edge for u_chan0), which drives the wire down the
# channel; every cell of the branch then stands where it is timed.
source $::env(WFM_ROOT)/flow/bosten_wfm/strip_row.tcl
set strip_box [[wfm_strip_row] getBBox]
set strip_y [expr { double([$strip_box yMin]) / $micron }]
set heads {}
set head_cells {}
set leaf_cells [dict create]
set branch_cells 0
foreach partition $::wfm_partitions {
  set iterm [[$block findInst $partition] findITerm scan_clk]
  lassign [wfm_scan_location $iterm 0.0 0.0] pin_x pin_y
  set leaf_x [expr { max(double([$strip_box xMin]) / $micron, $pin_x - 1.5) }]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $partition/scan_clk] \
    -location [list $leaf_x $strip_y] \
    -buffer_name scan_clk_leaf_$partition -net_name scan_clk_leaf_net_$partition
  set cell [wfm_scan_driver $partition scan_clk]
  dict set leaf_cells $partition $cell
  incr branch_cells
  lappend heads [get_pins $cell/A]
  lappend head_cells $cell
}
puts "scan_clock: [llength $heads] branches, $branch_cells leaves in the strip at y = [format %.3f $strip_y] um"

# Grow a delay chain at the head of each branch until that partition's gap at
# FF is closest to -WFM_SCAN_PIN_LEAD
# The gap is wider at FF than at SS, since the leaf's wire does not scale with
# the corners as the fclk tree's buffers do, and a scan_clk pin later than its
# fclk pin costs flat shift hold on the crossings from the fclk tree into the
# lclk tree at FF. On run top-17 the chains were matched on the mean of both
# corners, and after routing u_chan2 and u_chan3 had their scan_clk pins 9.9
# and 8.1 ps late at FF and missed flat shift hold by 4.4 and 2.9 ps, while
# u_chan0, 19.7 ps early, lost 2.1 ps. Routing moved the gaps by -18 to +2.4 ps
# against the tree stage's estimates.
set lead $::env(WFM_SCAN_PIN_LEAD)
estimate_parasitics -placement
set added 0
foreach partition $::wfm_partitions head $heads head_cell $head_cells {
  set location [wfm_scan_location [[$block findInst $head_cell] findITerm A] 0.0 1.0]
  lassign [wfm_scan_gaps $partition] slow fast
  set gap [expr { $fast + $lead }]
  set chain {}
  while { $gap < 0 } {
    if { [llength $chain] >= 20 } {
      error "scan_clock: $partition still [format %.1f $gap] ps early after 20 chain buffers"
    }
    set first [expr { [llength $chain] == 0 ? $head_cell : [lindex $chain end] }]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $first/A] -location $location \
      -buffer_name scan_clk_chain_$partition -net_name scan_clk_chain_net_$partition
    lappend chain [wfm_scan_driver $first A]
    estimate_parasitics -placement
    set previous $gap
    lassign [wfm_scan_gaps $partition] slow fast
    set gap [expr { $fast + $lead }]
    if { $gap > 0 && $gap > -$previous } {
      remove_buffers [get_cells [lindex $chain end]]
      set chain [lrange $chain 0 end-1]
      estimate_parasitics -placement
      break
    }
  }
  incr added [llength $chain]
  puts "scan_clock: $partition: [llength $chain] chain buffers"
}

estimate_parasitics -placement
wfm_scan_report after

# Write both pins' clock paths of the first partition at each corner
set paths $::env(REPORTS_DIR)/4_2_scan_clock.rpt
file delete -force $paths
foreach scene [sta::scenes] {
  foreach pin {scan_clk fclk} {
    report_checks -from [get_pins [lindex $::wfm_partitions 0]/$pin] -path_delay min -scenes $scene \
      -format full_clock_expanded -digits 1 >> $paths
  }
}
# Check the gaps: at FF within the tolerance of the aim, and at SS no earlier
# than the tolerance and the derate allowance that the partition's shift hold
# repair covers
set derate $::env(WFM_SCAN_PIN_DERATE)
foreach partition $::wfm_partitions {
  lassign [wfm_scan_gaps $partition] slow fast
  if { abs($fast + $lead) > $tolerance } {
    error "scan_clock: $partition: scan_clk pin [format %+.1f $fast] ps from its fclk pin at FF, beyond $tolerance ps of -$lead ps"
  }
  if { $slow < -($tolerance + $derate) || $slow > $tolerance } {
    error "scan_clock: $partition: scan_clk pin [format %+.1f $slow] ps from its fclk pin at SS, outside -[expr { $tolerance + $derate }] to +$tolerance ps"
  }
}
