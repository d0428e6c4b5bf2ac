# Top global routing capacity
# The top's first global route ended with an overflow of one track in three
# gcells of the top-left corner, where the write ports' buffers crowd the edge,
# and the router asked for 22% in place of the platform's 25% reduction.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22

# Wide spacing on the scan_clk leaves to the partitions
# Each partition's scan_clk pin lies about 100 um below the leaf buffer that
# drives it, and on a plain route that net's coupling made a slew of about
# 160 ps at the pin and left u_chan0's scan_clk pin late at FF. The four nets
# take twice the spacing at the minimum width. Wider wires are not allowed:
# M4 to M7 may not be drawn at an even multiple of their minimum width
# (M4.W.3 to M7.W.3), and M2 and M3 take only the widths of their width table.
create_ndr -name scan_clk_spaced \
  -width {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "wfm_channel" } {
    continue
  }
  set net [[$inst findITerm scan_clk] getNet]
  assign_ndr -ndr scan_clk_spaced -net [$net getName]
  puts "grt_layers: [$net getName] to [$inst getName]/scan_clk takes scan_clk_spaced"
}

# Legalise the rows after new cells, and connect their supplies
proc wfm_legalise { } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  source $::env(WFM_ROOT)/flow/common/supply_tie.tcl
  wfm_global_connect
}

# Repeaters behind the input port cells
# repair_design leaves a net alone when its driver is kept from repair, so the
# nets that the input port cells (flow/common/port_cells.tcl) drive are never
# buffered. On release-3's top the scan_in port cells on the left edge drove
# u_chan2's scan_in pins over about 230 um of wire: 457 and 475 ps by the
# placement estimate after the tree, and 343.8 and 341.5 ps at sign-off,
# against the limit of 320 ps. Each such net whose slew at a load passes the
# repair target (the limit less SLEW_MARGIN) by the placement estimate gets a
# chain of repeaters on the straight line from the port cell to the loads'
# centre, one for each WFM_PORT_REPEATER_SPAN um (120 unless set) beyond the
# first, of WFM_PORT_REPEATER_CELL (BUFx4_ASAP7_75t_R unless set), and the
# rows are legalised before the global route. A span of 120 um keeps each
# stretch near 24 fF of wire, which a BUFx2 drives well under the target.
# The procedure reads slews from the placement estimate here, and from a trial
# global route's parasitics in the slew repair below, with that repair's
# target; legalise 0 leaves the rows to the caller.
proc wfm_port_repeaters { parasitics target legalise } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set span 120.0
  if { [env_var_exists_and_non_empty WFM_PORT_REPEATER_SPAN] } {
    set span $::env(WFM_PORT_REPEATER_SPAN)
  }
  set cell BUFx4_ASAP7_75t_R
  if { [env_var_exists_and_non_empty WFM_PORT_REPEATER_CELL] } {
    set cell $::env(WFM_PORT_REPEATER_CELL)
  }
  if { $parasitics eq "placement" } {
    estimate_parasitics -placement
  }
  set plans {}
  foreach inst [$block getInsts] {
    if { ![$inst isDoNotTouch] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    set from_port 0
    set out_net "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      if { [$iterm isInputSignal] && [llength [$net getBTerms]] > 0 } {
        set from_port 1
      }
      if { [$iterm isOutputSignal] } {
        set out_net $net
      }
    }
    if { !$from_port || $out_net eq "NULL" || [$out_net getSigType] eq "CLOCK" } {
      continue
    }
    set loads {}
    set worst 0.0
    set driver [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lappend loads $pin
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { [llength $loads] == 0 || $worst <= $target } {
      continue
    }
    lappend plans [list $inst $out_net $loads $worst]
  }
  # Nets from a partition's output pin to an output port cell: the placement
  # estimate reads them lower than extraction, since the partition's pin
  # drives them from its view alone. On release-3's second pass u_chan0's
  # scan_out[2] and [3] drove 141 um to the top's scan_out port cells at
  # 386 and 398 ps at sign-off, where the estimate had stayed under the
  # target. Each one longer than a span gets repeaters as well.
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] } {
        continue
      }
      set to_port 0
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[$load getInst] isDoNotTouch] == 0 } {
          foreach other [[$load getInst] getITerms] {
            set other_net [$other getNet]
            if { [$other isOutputSignal] && $other_net ne "NULL" && [llength [$other_net getBTerms]] > 0 } {
              set to_port 1
            }
          }
        }
      }
      if { !$to_port } {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      set far 0.0
      foreach load [$net getITerms] {
        if { [$load getInst] eq $inst } {
          continue
        }
        lassign [$load getAvgXY] found x y
        set far [expr { max($far, (abs($x - $px) + abs($y - $py)) / $micron) }]
      }
      if { $far <= $span } {
        continue
      }
      set driver [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      lappend plans [list $iterm $net $loads [get_property [lindex $loads 0] slew_max]]
    }
  }

  set added 0
  foreach plan $plans {
    lassign $plan source net loads worst
    if { [catch { $source getAvgXY } found] == 0 && [llength $found] == 3 } {
      lassign $found found x0 y0
    } else {
      set box [$source getBBox]
      set x0 [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y0 [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x1 [expr { $sum_x / [llength $loads] }]
    set y1 [expr { $sum_y / [llength $loads] }]
    set length [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / $micron }]
    set count [expr { max(1, int(ceil($length / $span)) - 1) }]
    set name [$net getName]
    # From the loads back towards the port cell, each repeater taking the
    # one after it as its load
    set pins $loads
    for { set i $count } { $i >= 1 } { incr i -1 } {
      set f [expr { double($i) / ($count + 1) }]
      set x [expr { ($x0 + $f * ($x1 - $x0)) / $micron }]
      set y [expr { ($y0 + $f * ($y1 - $y0)) / $micron }]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name port_rep_${added} -net_name port_rep_net_${added}
      # insert_buffer appends a number to the name given, so the new
      # repeater is found as the driver of the loads it took
      set repeater [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
      set pins [get_pins -of_objects $repeater -filter "direction == input"]
      incr added
    }
    puts [format "port repeaters: %s, %.1f ps at a load, %.0f um, %d repeaters" $name $worst $length $count]
  }
  if { $added > 0 && $legalise } {
    wfm_legalise
    estimate_parasitics -placement
  }
  puts "port repeaters: [llength $plans] nets, $added repeaters"
  return $added
}
wfm_port_repeaters placement [expr { 320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0) }] 1

# Slew repair on trial global routes
# The placement estimate reads some of the top's long and wide nets at half of
# what extraction gives: on release-3's third sign-off pass u_pool/net4760, a
# placement buffer's net with 68 loads over 104 um, read 173.6 ps by that
# estimate and 368.6 ps at sign-off, against the limit of 320 ps, and the
# flavour swaps of the ECO cannot help an SL driver. The global route's own
# parasitics read it at 309.8 ps. The flow's repair after global routing is
# skipped at the top (flow/bosten_wfm/config.mk), since its incremental route
# did not converge with the timing repair's buffers in the crowded top-left
# corner. Here the whole design is routed globally, repair_design runs on
# that route's parasitics (slew, capacitance and fanout only, no timing
# repair), the nets behind kept input port cells that the same parasitics
# read over the target get repeaters as above, the rows are legalised, and
# this is done up to WFM_ROUTE_SLEW_ROUNDS times (3 unless set), since new nets are
# estimated without a route until the next one. The flow's global route then
# starts again from the repaired placement.
# The target is the limit over the largest ratio of extraction to the global
# route's estimate that pass 3 showed: over its 708 nets read above 150 ps at
# sign-off (final SPEF, SS and FF, the ECO's flavour swaps included), the
# 99th percentile of that ratio was 1.39 (1.61 at most, a port cell's single
# load), so the target is 320 / 1.39 = 230 ps unless WFM_ROUTE_SLEW_TARGET is
# set. Every net over the target is counted before and after each round.
proc wfm_slew_census { target label } {
  set over 0
  set worst 0.0
  set worst_net ""
  foreach net [get_nets -hierarchical *] {
    set counted 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_net [get_full_name $net]
      }
      if { $slew > $target && !$counted } {
        incr over
        set counted 1
      }
    }
  }
  puts [format "route slew repair: %s, %d nets over %.1f ps, worst %.1f ps on %s" \
    $label $over $target $worst $worst_net]
  return $over
}

proc wfm_route_slew_repair { } {
  set target 230.0
  if { [env_var_exists_and_non_empty WFM_ROUTE_SLEW_TARGET] } {
    set target $::env(WFM_ROUTE_SLEW_TARGET)
  }
  set rounds 3
  if { [env_var_exists_and_non_empty WFM_ROUTE_SLEW_ROUNDS] } {
    set rounds $::env(WFM_ROUTE_SLEW_ROUNDS)
  }
  # repair_design's margin is a percentage of each pin's limit (320 ps)
  set margin [expr { 100.0 * (1.0 - $target / 320.0) }]
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  for { set round 1 } { $round <= $rounds } { incr round } {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trial_$round.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set over [wfm_slew_census $target "round $round, trial route"]
    if { $over == 0 } {
      break
    }
    # Hold buffers keep their cells: on a trial at this target, repair_design
    # sized the tree stage's weak hold buffers up for their slew and left a
    # hold miss of 18.6 ps into an SRAM's write data
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [$inst isDoNotTouch] } {
        continue
      }
      if { [regexp {^HB} [[$inst getMaster] getName]] || [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    repair_design -verbose -slew_margin $margin -cap_margin $::env(CAP_MARGIN)
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    puts "route slew repair: round $round, [llength $held] hold buffers kept from repair"
    wfm_port_repeaters global_routing $target 0
    wfm_legalise
    check_placement -verbose
  }
}
wfm_route_slew_repair
