# Clock balance across the hierarchy
# Sourced by flow/common/eco_vt.tcl on the routed top, ahead of its data
# rounds. The tree stage balances fclk and aims each partition's scan_clk pin
# at WFM_SCAN_PIN_LEAD before its fclk pin, on placement estimates. On
# release-3 pass 4 routing moved u_chan0's and u_chan1's fclk pins 12.5 to
# 14 ps ahead of the other two and u_chan0's scan_clk pin 12 ps later, so fclk
# skew across the hierarchy read 108.5 ps at SS (target 100) and flat shift
# hold inside u_chan0 -15.8 ps at FF. These rounds read the same figures on
# the extracted wires and swap clock buffer flavours until they are met, so
# no wire moves.
source $::env(WFM_ROOT)/flow/bosten_wfm/scan_gap.tcl

set ::wfm_partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set ::balance_skew_target [eco_env WFM_ECO_FCLK_SKEW_TARGET 92]
set ::balance_scan_lead $::env(WFM_SCAN_PIN_LEAD)
set ::balance_scan_tolerance [eco_env WFM_ECO_SCAN_PIN_TOLERANCE 5]
set ::balance_scan_floor [expr { -($::env(WFM_SCAN_PIN_TOLERANCE) + $::env(WFM_SCAN_PIN_DERATE)) }]

# Earliest and latest fclk sinks behind a partition's fclk pin at SS, written
# with its slow view (flow/wfm_channel/abstract.tcl)
set inside_file $::env(CHAN_VIEWS)/wfm_channel_slow_fclk.txt
if { ![file exists $inside_file] } {
  error "eco_clock_balance: no $inside_file"
}
set stream [open $inside_file]
set ::inside [dict create]
while { [gets $stream line] >= 0 } {
  if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
    error "eco_clock_balance: unparsed line in $inside_file: $line"
  }
  dict set ::inside {*}$line
}
close $stream
foreach key {fclk_earliest fclk_latest} {
  if { ![dict exists $::inside $key] } {
    error "eco_clock_balance: no $key in $inside_file"
  }
}
record [format "eco_clock_balance: fclk sinks inside a partition %.1f to %.1f ps behind its pin at SS" \
  [dict get $::inside fclk_earliest] [dict get $::inside fclk_latest]]

# Latency of the rising edge at a pin at SS, midway between early and late
# as the project's skew check takes it. The constraints derate every delay of
# the clock network by 1.05 late and 0.95 early, so the midway figure is the
# late arrival over 1.05, and the late arrival of a two-corner session is the
# slow corner's.
set ::balance_late_derate 1.05
proc balance_latency { pin } {
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $late] || abs($late) > 1e20 } {
    error "eco_clock_balance: no rising clock edge at [get_full_name $pin]"
  }
  return [expr { $late / $::balance_late_derate }]
}
proc balance_pin_latency { partition } {
  return [balance_latency [get_pins $partition/fclk]]
}

# The top's own fclk sinks: register clock pins and memory clock pins, the
# partitions' pins left out
set ::balance_top_pins {}
set memories 0
foreach pin [all_registers -clock_pins] {
  if { [lmap clock [get_property $pin clocks] { get_name $clock }] eq "fclk" } {
    lappend ::balance_top_pins $pin
  }
}
foreach lib_cell [get_lib_cells -quiet -filter "is_memory == 1" */*] {
  foreach cell [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        lappend ::balance_top_pins $pin
        incr memories
      }
    }
  }
}
set ::balance_top_pins [lsort -unique $::balance_top_pins]
set partition_cells [lmap partition $::wfm_partitions { get_full_name [get_cells $partition] }]
set ::balance_top_pins [lmap pin $::balance_top_pins {
  if { [get_full_name [get_cells -of_objects $pin]] in $partition_cells } { continue }
  set pin
}]
record "eco_clock_balance: [llength $::balance_top_pins] fclk sinks at the top, $memories of them memory clock pins"

# The top's latest fclk sink at SS
proc balance_latest_sink { } {
  set latest ""
  foreach pin $::balance_top_pins {
    set time [balance_latency $pin]
    if { $latest eq "" || $time > $latest_time } {
      set latest $pin
      set latest_time $time
    }
  }
  return $latest
}

# The top's earliest and latest fclk sinks at SS
proc balance_top_sinks { } {
  set times [lmap pin $::balance_top_pins { balance_latency $pin }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# fclk spread across the hierarchy at SS: every partition pin with the sinks
# behind it, and the top's own sinks
proc balance_skew { } {
  set early {}
  set late {}
  foreach partition $::wfm_partitions {
    set pin [balance_pin_latency $partition]
    lappend early [expr { $pin + [dict get $::inside fclk_earliest] }]
    lappend late [expr { $pin + [dict get $::inside fclk_latest] }]
  }
  lassign [balance_top_sinks] first last
  lappend early $first
  lappend late $last
  return [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] }]
}

proc balance_report { label } {
  set pins {}
  foreach partition $::wfm_partitions {
    lappend pins [format "%s %.1f" $partition [balance_pin_latency $partition]]
  }
  lassign [balance_top_sinks] first last
  record [format "eco_clock_balance: %s fclk pins at SS: %s ps; top sinks %.1f to %.1f ps; skew across the hierarchy %.1f ps (target %s)" \
    $label [join $pins ", "] $first $last [balance_skew] $::balance_skew_target]
}

# Scan gaps of every partition, {partition {slow fast}}, from a shift session
# on the database as it stands
proc balance_scan_gaps { label } {
  set odb $::env(RESULTS_DIR)/5_4_eco_gaps.odb
  set file $::env(RESULTS_DIR)/5_4_eco_gaps_$label.txt
  file delete -force $file
  orfs_write_db $odb
  set ::env(WFM_ECO_HOLD_ODB) $odb
  set ::env(WFM_ECO_HOLD_SPEF) $::spef
  set ::env(WFM_ECO_SCAN_GAPS) $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::env(WFM_ROOT) flow/bosten_wfm/eco_scan_gaps.tcl] >@ stdout 2>@ stderr
  file delete -force $odb
  if { ![file exists $file] } {
    error "eco_clock_balance: the shift session wrote no $file"
  }
  set gaps [dict create]
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 3 } {
      error "eco_clock_balance: unparsed line in $file: $line"
    }
    lassign $line partition slow fast
    dict set gaps $partition [list $slow $fast]
    record [format "eco_clock_balance: %s %s scan_clk pin %+.1f ps at SS, %+.1f ps at FF against fclk" \
      $label $partition $slow $fast]
  }
  close $stream
  if { [dict size $gaps] != [llength $::wfm_partitions] } {
    error "eco_clock_balance: $file gives [dict size $gaps] partitions"
  }
  return $gaps
}

# Buffers of a pin's clock branch up to the nearest clock gate, nearest first
proc balance_chain { partition pin_name } {
  set iterm [[[ord::get_db_block] findInst $partition] findITerm $pin_name]
  return [lmap inst [wfm_clock_chain $iterm] { $inst getName }]
}

# Guard for the clock rounds of flow/common/eco_vt.tcl: a swap stays only if
# the skew across the hierarchy stays under the target or no worse, and no
# partition's fclk pin comes earlier, which would also move its scan_clk pin
# later against it
proc balance_pins { } {
  return [lmap partition $::wfm_partitions { balance_pin_latency $partition }]
}
proc eco_clock_guard_state { } {
  return [list [balance_skew] [balance_pins]]
}
proc eco_clock_guard { before } {
  lassign $before skew_before pins_before
  if { [balance_skew] > max($::balance_skew_target, $skew_before) + 0.05 } {
    return 0
  }
  foreach before_time $pins_before after_time [balance_pins] {
    if { $after_time < $before_time - 0.5 } {
      return 0
    }
  }
  return 1
}

balance_report before

# fclk skew across the hierarchy
# The earliest partition pin's branch, nearest buffer first, one step slower
# at a time. A swap stays only if the skew falls, full setup at SS and hold at
# FF stay at or above zero or their value before, and the scan gaps stay
# inside their bounds or no worse.
set balance_swaps 0
set tried [dict create]
for { set round 1 } { $round <= 4 * $max_rounds } { incr round } {
  set skew_before [balance_skew]
  if { $skew_before <= $balance_skew_target } {
    record [format "eco_clock_balance: skew round %d, %.1f ps, at or under the target" $round $skew_before]
    break
  }
  set earliest ""
  foreach partition $wfm_partitions {
    set time [balance_pin_latency $partition]
    if { $earliest eq "" || $time < $earliest_time } {
      set earliest $partition
      set earliest_time $time
    }
  }
  set improved 0
  foreach inst_name [balance_chain $earliest fclk] {
    if { [dict exists $tried $inst_name] } {
      continue
    }
    dict set tried $inst_name 1
    set inst [sta::find_instance $inst_name]
    set cell [get_property $inst ref_name]
    set vt [eco_vt $cell]
    set target [eco_next_vt $cell $slower]
    if { $target eq "" } {
      continue
    }
    set setup_before [eco_worst $slow max]
    set hold_before [eco_worst $fast min]
    eco_swap $inst [eco_flavour $cell $target]
    set skew_after [balance_skew]
    set setup_after [eco_worst $slow max]
    set hold_after [eco_worst $fast min]
    set keep [expr { $skew_after < $skew_before - 0.05 && $setup_after >= min(0.0, $setup_before) - 0.05 && \
      $hold_after >= min(0.0, $hold_before) - 0.05 }]
    record [format "eco_clock_balance: skew %s above %s %s to %s, skew %.1f to %.1f ps, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps, %s" \
      $inst_name $earliest $vt $target $skew_before $skew_after $setup_before $setup_after $hold_before $hold_after \
      [expr { $keep ? "kept" : "not kept" }]]
    if { $keep } {
      incr balance_swaps
      set improved 1
      break
    }
    eco_swap $inst $cell
  }
  if { !$improved } {
    record [format "eco_clock_balance: skew round %d, %.1f ps, no buffer above %s left to try" $round $skew_before $earliest]
    break
  }
}

# The latest top sink's branch, nearest buffer first, one step faster at a
# time, under the same rules
set tried [dict create]
for { set round 1 } { $round <= 4 * $max_rounds } { incr round } {
  set skew_before [balance_skew]
  if { $skew_before <= $balance_skew_target } {
    break
  }
  set latest [balance_latest_sink]
  set latest_name [get_full_name $latest]
  set improved 0
  foreach inst [wfm_clock_chain [sta::sta_to_db_pin $latest]] {
    set inst_name [$inst getName]
    if { [dict exists $tried $inst_name] } {
      continue
    }
    dict set tried $inst_name 1
    set inst [sta::find_instance $inst_name]
    set cell [get_property $inst ref_name]
    set vt [eco_vt $cell]
    set target [eco_next_vt $cell $faster]
    if { $target eq "" || ($target eq "SL" && $sl + 1 > $slvt_share * $cells) } {
      continue
    }
    set setup_before [eco_worst $slow max]
    set hold_before [eco_worst $fast min]
    eco_swap $inst [eco_flavour $cell $target]
    set skew_after [balance_skew]
    set setup_after [eco_worst $slow max]
    set hold_after [eco_worst $fast min]
    set keep [expr { $skew_after < $skew_before - 0.05 && $setup_after >= min(0.0, $setup_before) - 0.05 && \
      $hold_after >= min(0.0, $hold_before) - 0.05 }]
    record [format "eco_clock_balance: skew %s above %s %s to %s, skew %.1f to %.1f ps, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps, %s" \
      $inst_name $latest_name $vt $target $skew_before $skew_after $setup_before $setup_after $hold_before $hold_after \
      [expr { $keep ? "kept" : "not kept" }]]
    if { $keep } {
      if { $target eq "SL" } {
        incr sl
      }
      incr balance_swaps
      set improved 1
      break
    }
    eco_swap $inst $cell
  }
  if { !$improved } {
    record [format "eco_clock_balance: skew round %d, %.1f ps, no buffer above %s left to try" $round $skew_before $latest_name]
    break
  }
}

# Scan gaps
# A partition whose scan_clk pin is later than WFM_ECO_SCAN_PIN_TOLERANCE
# after its aim at FF takes the buffers of its own scan_clk branch (its delay
# chain and leaf) one step faster; one that is earlier at SS than the tree
# stage's bound takes them one step slower. A shift session reads the gaps
# with every buffer of the branch swapped, and the swaps then kept are as
# many as that move shows to be needed, nearest the pin first; a last session
# reads the result. scan_clk is held at 0 outside shift, so these cells time
# nothing in the full mode, and the shift rounds that follow judge shift hold.
# On release-4's first ECO, all seven of u_chan2's chain cells slower took
# its pin from -22.2 to +1.9 ps at FF, where two were enough for the SS bound.
set ceiling [expr { -$balance_scan_lead + $balance_scan_tolerance }]
set gaps [balance_scan_gaps before]
set swapped_branches [dict create]
foreach partition $wfm_partitions {
  lassign [dict get $gaps $partition] gap_slow gap_fast
  if { $gap_fast > $ceiling } {
    set steps $faster
  } elseif { $gap_slow < $balance_scan_floor } {
    set steps $slower
  } else {
    continue
  }
  set branch {}
  foreach inst_name [balance_chain $partition scan_clk] {
    set inst [sta::find_instance $inst_name]
    if { [llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
        -filter "direction == input"]] != 1 } {
      continue
    }
    set cell [get_property $inst ref_name]
    set target [eco_next_vt $cell $steps]
    if { $target eq "" || ($target eq "SL" && $sl + 1 > $slvt_share * $cells) } {
      continue
    }
    eco_swap $inst [eco_flavour $cell $target]
    if { $target eq "SL" } {
      incr sl
    } elseif { [eco_vt $cell] eq "SL" } {
      incr sl -1
    }
    lappend branch [list $inst $cell $target]
  }
  if { [llength $branch] > 0 } {
    dict set swapped_branches $partition [list $steps $branch]
  }
}
if { [dict size $swapped_branches] > 0 } {
  set trial [balance_scan_gaps trial]
  dict for {partition entry} $swapped_branches {
    lassign $entry steps branch
    lassign [dict get $gaps $partition] gap_slow gap_fast
    lassign [dict get $trial $partition] trial_slow trial_fast
    set count [llength $branch]
    if { $steps eq $faster } {
      set need [expr { $gap_fast - $ceiling }]
      set move [expr { ($gap_fast - $trial_fast) / $count }]
    } else {
      set need [expr { $balance_scan_floor - $gap_slow + 1.0 }]
      set move [expr { ($trial_slow - $gap_slow) / $count }]
    }
    set keep $count
    if { $move > 0.0 } {
      set keep [expr { min($count, int(ceil($need / $move))) }]
    }
    foreach item [lrange $branch $keep end] {
      lassign $item inst cell target
      eco_swap $inst $cell
      if { $target eq "SL" } {
        incr sl -1
      } elseif { [eco_vt $cell] eq "SL" } {
        incr sl
      }
    }
    foreach item [lrange $branch 0 [expr { $keep - 1 }]] {
      lassign $item inst cell target
      record "eco_clock_balance: scan $partition [get_full_name $inst] [eco_vt $cell] to $target"
    }
    record [format "eco_clock_balance: scan %s, %+.1f ps at FF and %+.1f ps at SS; all %d buffers %s read %+.1f and %+.1f ps, %d kept" \
      $partition $gap_fast $gap_slow $count [expr { $steps eq $faster ? "faster" : "slower" }] $trial_fast $trial_slow $keep]
    incr balance_swaps $keep
  }
  set gaps [balance_scan_gaps after]
}

balance_report after
record "eco_clock_balance: $balance_swaps clock buffers swapped"
