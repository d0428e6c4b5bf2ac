# Routed-database ECO by threshold-voltage swap
# Reads the router's database with fill (5_3_fillcell.odb) and its extraction
# (flow/common/eco_extract.tcl), and
# swaps cells on failing paths between the kit's R, L and SL flavours: faster
# on setup misses at the slow corner, slower on hold misses at the fast one.
# The flavours of a cell share one layout but for the threshold implant
# layers, so no wire, pin or placement changes and nothing is routed again.
# The result is written as 5_route.odb, which the final stage reads.
#
# A cell is swapped faster only while its worst hold slack at every corner
# stays above WFM_ECO_HOLD_GUARD, and slower only while its worst setup slack
# stays above WFM_ECO_SETUP_GUARD. SL cells stay under WFM_ECO_SLVT_SHARE of
# the level's standard cells. Each round is judged again on the updated
# timing, and rounds end when nothing fails or nothing is left to swap.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] slack.tcl]
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 5_route.sdc

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_chain.tcl]
set hold_guard [eco_env WFM_ECO_HOLD_GUARD 20]
set setup_guard [eco_env WFM_ECO_SETUP_GUARD 60]
set slvt_share [eco_env WFM_ECO_SLVT_SHARE 0.30]
set max_rounds [eco_env WFM_ECO_ROUNDS 12]

eco_open_report $::env(REPORTS_DIR)/5_4_eco.rpt
record "eco_vt: threshold-voltage swaps on 5_3_fillcell.odb"
record "eco_vt: hold guard $hold_guard ps, setup guard $setup_guard ps, SL share at most $slvt_share"

# Extracted wires at every corner
# The extraction runs in a session of its own (flow/common/eco_extract.tcl):
# extract_parasitics drops the router's patch wires from the database it runs
# on, and on run top-9, where it ran here, sign-off found no patch in the
# written database and thousands of corner-spacing faults where they had been.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
file delete -force $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
if { ![file exists $spef] } {
  error "eco_vt: the extraction session wrote no $spef"
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

# The flow's constraints, read once the clocks are propagated on extracted
# wires, as the mean clock arrivals of the port budgets are taken then
source /opt/signoff/sdc.tcl
read_sdc $::env(WFM_FLOW_SDC)
set_propagated_clock [all_clocks]

set scenes [sta::scenes]
if { [llength $scenes] != 2 } {
  error "eco_vt: expected the slow and fast corners, found $scenes"
}
set slow [lindex $scenes 0]
set fast [lindex $scenes 1]

# Flavour of a master name, and the name of another flavour
proc eco_vt { name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
    return $vt
  }
  return ""
}
proc eco_flavour { name vt } {
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$vt" new
  return $new
}
set faster {R L L SL}
set slower {SL L L R}

# The flavour one step along STEPS from a master's own, or none
proc eco_next_vt { cell steps } {
  set vt [eco_vt $cell]
  if { $vt eq "" || ![dict exists $steps $vt] || [dict get $steps $vt] eq $vt } {
    return ""
  }
  return [dict get $steps $vt]
}

# Standard cells and SL cells now
proc eco_counts { } {
  set cells 0
  set sl 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [eco_vt [$master getName]] eq "SL" } {
      incr sl
    }
  }
  return [list $cells $sl]
}

proc eco_worst { scene delay } {
  return [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
}

proc eco_summary { label } {
  foreach scene $::scenes {
    set setup [eco_worst $scene max]
    set hold [eco_worst $scene min]
    record [format "eco_vt: %-8s %-5s worst setup %8.1f ps, worst hold %8.1f ps" \
      $label $scene $setup $hold]
  }
}

# Cells whose outputs lie on the failing paths of one check at one corner
proc eco_path_cells { scene delay } {
  set cells [dict create]
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if { $inst eq "" } {
        continue
      }
      dict incr cells $inst
    }
  }
  return [list [llength $paths] $cells]
}

# Worst slack through any output pin of a cell, over every corner
# Cells pass as STA objects, never by name, since names hold brackets.
proc eco_cell_slack { inst kind } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $kind]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc eco_swap { inst new_name } {
  set lib_cell [lindex [get_lib_cells */$new_name] 0]
  if { $lib_cell eq "" } {
    return 0
  }
  set master [[ord::get_db] findMaster $new_name]
  if { $master eq "NULL" } {
    return 0
  }
  # A port cell is kept from repair, but a flavour swap leaves its footprint,
  # pins and place as they are
  set db_inst [sta::sta_to_db_inst $inst]
  set kept [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst $lib_cell
  $db_inst setDoNotTouch $kept
  return 1
}

# Shift hold
# This session holds the full mode's constraints, where scan_en is held at 0
# and no scan input is timed, so a faster flavour on a scan hop is free here
# and costs shift hold, which the tree stage repaired with a margin on
# estimated wires alone. On release-2's top the swaps left two shift scan
# inputs in u_dispatch at -5.1 and -1.3 ps; their delay cells then needed a
# detailed route of the whole top, which did not settle. A session in shift
# mode (flow/common/eco_shift_cells.tcl) lists the cells on shift hold paths
# under the hold guard, which keep their flavour in the faster rounds, and
# after the swaps it names the cells on shift hold paths under
# WFM_ECO_SHIFT_HOLD_TARGET, which go slower under the setup guard as the
# full mode's hold misses do. The delay cells of flow/common/eco_hold.tcl are
# then left only what no flavour can close.
set shift_target [eco_env WFM_ECO_SHIFT_HOLD_TARGET 3]
proc eco_shift_session { odb limit label } {
  set list $::env(RESULTS_DIR)/5_4_eco_shift_$label.txt
  set ends_list $::env(RESULTS_DIR)/5_4_eco_shift_${label}_ends.txt
  file delete -force $list $ends_list
  set ::env(WFM_ECO_HOLD_ODB) $odb
  set ::env(WFM_ECO_HOLD_SPEF) $::spef
  set ::env(WFM_ECO_SHIFT_LIMIT) $limit
  set ::env(WFM_ECO_SHIFT_CELLS) $list
  set ::env(WFM_ECO_SHIFT_ENDS) $ends_list
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::env(WFM_ROOT) flow/common/eco_shift_cells.tcl] >@ stdout 2>@ stderr
  set found {}
  foreach file [list $list $ends_list] {
    if { ![file exists $file] } {
      error "eco_vt: the shift session wrote no $file"
    }
    set items [dict create]
    set stream [open $file]
    while { [gets $stream line] >= 0 } {
      lassign $line name slack
      dict set items $name $slack
    }
    close $stream
    lappend found $items
  }
  return $found
}
# Cells on shift hold paths under LIMIT ps
proc eco_shift_cells { odb limit label } {
  return [lindex [eco_shift_session $odb $limit $label] 0]
}
set shift_held [eco_shift_cells $::env(RESULTS_DIR)/5_3_fillcell.odb $hold_guard held]
record "eco_vt: [dict size $shift_held] cells on shift hold paths under $hold_guard ps keep their flavour in the faster rounds"

eco_summary before
lassign [eco_counts] cells sl
record "eco_vt: $cells standard cells, $sl SL before"

# A level's own clock balance on the extracted wires, ahead of every other
# round; it may also define eco_clock_guard_state and eco_clock_guard, which
# then judge every clock-buffer swap below
if { [info exists ::env(WFM_ECO_CLOCK_BALANCE)] && $::env(WFM_ECO_CLOCK_BALANCE) ne "" } {
  source $::env(WFM_ECO_CLOCK_BALANCE)
  eco_summary balanced
}
proc eco_guard_state { } {
  if { [info procs eco_clock_guard_state] eq "" } {
    return {}
  }
  return [eco_clock_guard_state]
}
proc eco_guard_kept { before } {
  if { [info procs eco_clock_guard] eq "" } {
    return 1
  }
  return [eco_clock_guard $before]
}

# One cell one step along STEPS unless it already has flavour LAST, its
# slack of kind OTHER is under GUARD, or an SL swap would pass the SL share;
# returns 1 if it was swapped
proc eco_step { inst steps last other guard } {
  global slvt_share cells sl
  set cell [get_property $inst ref_name]
  set vt [eco_vt $cell]
  if { $vt eq "" || $vt eq $last } {
    return 0
  }
  set target [dict get $steps $vt]
  if { $target eq "SL" && $sl + 1 > $slvt_share * $cells } {
    return 0
  }
  if { $last eq "SL" && [dict exists $::shift_held [get_full_name $inst]] } {
    return 0
  }
  if { [eco_cell_slack $inst $other] < $guard } {
    return 0
  }
  if { ![eco_swap $inst [eco_flavour $cell $target]] } {
    return 0
  }
  if { $target eq "SL" } {
    incr sl
  } elseif { $vt eq "SL" } {
    incr sl -1
  }
  return 1
}

# Rounds of swaps on the cells of failing data paths: setup at the slow
# corner, each cell one step faster, or hold at the fast corner, one step
# slower. A cell is left alone when the other check's slack through it is
# under its guard, or when an SL swap would pass the SL share.
proc eco_data_rounds { kind } {
  global slow fast faster slower hold_guard setup_guard max_rounds
  if { $kind eq "setup" } {
    lassign [list $slow max $faster SL slack_min $hold_guard faster] scene delay steps last other guard word
  } else {
    lassign [list $fast min $slower R slack_max $setup_guard slower] scene delay steps last other guard word
  }
  set swapped 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    lassign [eco_path_cells $scene $delay] count on_paths
    if { $count == 0 } {
      record "eco_vt: $kind round $round, no failing endpoint at $scene"
      break
    }
    set done 0
    foreach inst [dict keys $on_paths] {
      incr done [eco_step $inst $steps $last $other $guard]
    }
    incr swapped $done
    record [format "eco_vt: %s round %d, %d failing endpoints, %d cells %s, worst %s now %.1f ps" \
      $kind $round $count $done $word $kind [eco_worst $scene $delay]]
    if { $done == 0 } {
      break
    }
  }
  return $swapped
}

set swapped_fast [eco_data_rounds setup]

# Clock buffers on what the data-path rounds leave
# Once a failing path's own cells have no flavour left to take, the buffers
# between its registers and their nearest clock gate are tried one at a time.
# On run top-10 the hold rounds left 17 scan hops at -21.9 ps at FF, from
# registers behind ingest's clock gate into the register branch, whose data
# cells were all R already.
proc eco_clock_buffers { clock_pin } {
  return [lmap inst [wfm_clock_chain [sta::sta_to_db_pin $clock_pin]] { $inst getName }]
}
# The same for the register that PIN belongs to; none for a port or a cell
# without a clock pin
proc eco_register_clock_buffers { pin } {
  if { [catch { get_cells -of_objects $pin } register] || $register eq "" } {
    return {}
  }
  set clock_pin ""
  foreach other [get_pins -of_objects $register] {
    if { [get_property $other is_clock] } {
      set clock_pin $other
    }
  }
  if { $clock_pin eq "" } {
    return {}
  }
  return [eco_clock_buffers $clock_pin]
}

# Rounds of clock-buffer swaps on the worst path of one check: for setup,
# launch side faster and capture side slower, judged at the slow corner; for
# hold, launch side slower and capture side faster, judged at the fast
# corner. A swap stays only if the worst slack of its own check improves and
# the other check's worst slack stays above the lower of its guard (the hold
# guard; 0 for setup) and its value before the swap.
proc eco_clock_rounds { kind } {
  global slow fast faster slower hold_guard max_rounds
  if { $kind eq "setup" } {
    lassign [list $slow max $faster $slower] scene delay launch_steps capture_steps
  } else {
    lassign [list $fast min $slower $faster] scene delay launch_steps capture_steps
  }
  set tried [dict create]
  set swaps 0
  for { set round 1 } { $round <= 4 * $max_rounds } { incr round } {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -slack_max 0] 0]
    if { $path eq "" } {
      break
    }
    set candidates {}
    foreach {pin direction} [list [get_property $path startpoint] launch [get_property $path endpoint] capture] {
      foreach inst_name [eco_register_clock_buffers $pin] {
        lappend candidates $inst_name $direction
      }
    }
    set improved 0
    foreach {inst_name direction} $candidates {
      if { [dict exists $tried $inst_name] } {
        continue
      }
      dict set tried $inst_name 1
      set inst [sta::find_instance $inst_name]
      set cell [get_property $inst ref_name]
      set vt [eco_vt $cell]
      set target [eco_next_vt $cell [expr { $direction eq "launch" ? $launch_steps : $capture_steps }]]
      if { $target eq "" } {
        continue
      }
      set setup_before [eco_worst $slow max]
      set hold_before [eco_worst $fast min]
      set guard_before [eco_guard_state]
      eco_swap $inst [eco_flavour $cell $target]
      set setup_after [eco_worst $slow max]
      set hold_after [eco_worst $fast min]
      if { $kind eq "setup" } {
        set keep [expr { $setup_after > $setup_before && $hold_after >= min($hold_guard, $hold_before) }]
      } else {
        set keep [expr { $hold_after > $hold_before && $setup_after >= min(0.0, $setup_before) }]
      }
      if { $keep && ![eco_guard_kept $guard_before] } {
        record "eco_vt: $kind clock $inst_name $direction $vt to $target not kept, the level's clock guard refused it"
        set keep 0
      }
      if { $keep } {
        incr swaps
        set improved 1
        record [format "eco_vt: %s clock %-40s %s %s to %s, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
          $kind $inst_name $direction $vt $target $setup_before $setup_after $hold_before $hold_after]
        break
      }
      eco_swap $inst $cell
    }
    if { !$improved } {
      break
    }
  }
  record "eco_vt: $swaps clock buffers swapped for $kind"
  return $swaps
}

eco_clock_rounds setup

# Slew at both corners
# The router's wires stay as they are, so a faster flavour of a net's driver
# is the one change that sharpens its edges. Drivers of nets over their slew
# limit go one step faster, under the hold guard and the SL share; a net
# driven from a port has no driver to swap. On run top-9, 72 pins missed the
# 320 ps limit at SS after routing, most of them between 320 and 420 ps. On
# run top-12, with the rounds at SS alone, sign-off found 13 pins of the pool
# over the limit at FF (up to 328.6 ps), so both corners are read.
proc eco_slew_drivers { scene } {
  set names [eco_slew_pins $scene]
  set drivers [dict create]
  foreach name $names {
    set pin [sta::find_pin $name]
    if { $pin eq "" || $pin eq "NULL" } {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if { $inst ne "" } {
          dict set drivers [get_full_name $inst] $inst
        }
      }
    }
  }
  return [list [llength $names] [dict values $drivers]]
}

# Judge slew against a target under the limit, since the hold swaps and delay
# cells that follow, and sign-off's own extraction, move the figures again
# (WFM_ECO_SLEW_TARGET, Bosten-WFM plan, Slew margin)
set slew_target [eco_env WFM_ECO_SLEW_TARGET 320]
set_max_transition $slew_target [current_design]
record "eco_vt: slew target $slew_target ps"

proc eco_slew_rounds { pass } {
  global max_rounds slow fast faster hold_guard
  set swapped 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set done 0
    foreach scene [list $slow $fast] {
      lassign [eco_slew_drivers $scene] count drivers
      set swaps 0
      foreach inst $drivers {
        incr swaps [eco_step $inst $faster SL slack_min $hold_guard]
      }
      incr done $swaps
      record [format "eco_vt: %s slew round %d, %d pins over the target at %s, %d drivers faster" \
        $pass $round $count $scene $swaps]
    }
    incr swapped $done
    if { $done == 0 } {
      break
    }
  }
  return $swapped
}

set swapped_slew [eco_slew_rounds first]

set swapped_slow [eco_data_rounds hold]
eco_clock_rounds hold

# Slew again, after the slower flavours of the hold rounds
incr swapped_slew [eco_slew_rounds second]

# Shift hold misses, each round judged in a shift session on the swapped
# database
proc eco_shift_rounds { } {
  global max_rounds slower setup_guard shift_target
  set swapped 0
  set odb $::env(RESULTS_DIR)/5_4_eco_shift.odb
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    orfs_write_db $odb
    set on_paths [eco_shift_cells $odb $shift_target round$round]
    file delete -force $odb
    if { [dict size $on_paths] == 0 } {
      record "eco_vt: shift hold round $round, no path under $shift_target ps"
      break
    }
    set done 0
    dict for {name slack} $on_paths {
      set inst [get_cells $name]
      incr done [eco_step $inst $slower R slack_max $setup_guard]
    }
    incr swapped $done
    record [format "eco_vt: shift hold round %d, %d cells on paths under %s ps (worst %.1f ps), %d slower" \
      $round [dict size $on_paths] $shift_target [tcl::mathfunc::min {*}[dict values $on_paths]] $done]
    if { $done == 0 } {
      break
    }
  }
  return $swapped
}
incr swapped_slow [eco_shift_rounds]

# Shift hold misses that no data cell can close, by the capture register's
# clock: the worst endpoint's buffers up to the nearest clock gate, nearest
# first, one step faster one at a time. A swap stays only if a shift session
# finds the worst shift hold slack higher, and this session finds the full
# mode's worst setup at SS and hold at FF no lower than zero or their value
# before. The rounds aim at WFM_ECO_SHIFT_CLOCK_TARGET ps, a little above
# zero, since the last swap that a round keeps may leave the worst path only
# just over it. On release-3's top, scan_in[3] reached u_dispatch's
# g_rep[2].rep_data_q[83] SI pin at -2.2 ps through its port cell and two
# hold buffers, R already.
proc eco_shift_worst { ends limit } {
  if { [dict size $ends] == 0 } {
    return $limit
  }
  return [tcl::mathfunc::min {*}[dict values $ends]]
}
proc eco_shift_clock_rounds { } {
  global slow fast faster max_rounds
  set odb $::env(RESULTS_DIR)/5_4_eco_shift.odb
  set limit [eco_env WFM_ECO_SHIFT_CLOCK_TARGET 1]
  set tried [dict create]
  set swaps 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    orfs_write_db $odb
    set ends [lindex [eco_shift_session $odb $limit clock$round] 1]
    if { [dict size $ends] == 0 } {
      record "eco_vt: shift clock round $round, no shift hold path under $limit ps"
      break
    }
    set worst_before [eco_shift_worst $ends $limit]
    set candidates {}
    dict for {name slack} $ends {
      if { $slack > $worst_before } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        record "eco_vt: shift clock round $round, $name at $slack ps is a port, left alone"
        continue
      }
      foreach inst_name [eco_register_clock_buffers $pin] {
        lappend candidates $inst_name $name
      }
    }
    set improved 0
    foreach {inst_name name} $candidates {
      if { [dict exists $tried $inst_name] } {
        continue
      }
      dict set tried $inst_name 1
      set inst [sta::find_instance $inst_name]
      set cell [get_property $inst ref_name]
      set vt [eco_vt $cell]
      set target [eco_next_vt $cell $faster]
      if { $target eq "" } {
        continue
      }
      set setup_before [eco_worst $slow max]
      set hold_before [eco_worst $fast min]
      set guard_before [eco_guard_state]
      eco_swap $inst [eco_flavour $cell $target]
      set setup_after [eco_worst $slow max]
      set hold_after [eco_worst $fast min]
      set worst_after ""
      if { $setup_after >= min(0.0, $setup_before) && $hold_after >= min(0.0, $hold_before) && \
        [eco_guard_kept $guard_before] } {
        orfs_write_db $odb
        set worst_after [eco_shift_worst [lindex [eco_shift_session $odb $limit try_$swaps] 1] $limit]
      }
      if { $worst_after ne "" && $worst_after > $worst_before } {
        incr swaps
        set improved 1
        record [format "eco_vt: shift clock %s capture %s %s to %s, worst shift hold %.1f to %.1f ps, full worst setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          $inst_name $name $vt $target $worst_before $worst_after $setup_before $setup_after $hold_before $hold_after]
        break
      }
      eco_swap $inst $cell
      record [format "eco_vt: shift clock %s capture %s %s to %s not kept (shift %s ps, full setup %.1f ps, hold %.1f ps)" \
        $inst_name $name $vt $target [expr { $worst_after eq "" ? "not judged" : [format %.1f $worst_after] }] \
        $setup_after $hold_after]
    }
    if { !$improved } {
      break
    }
  }
  file delete -force $odb
  record "eco_vt: $swaps clock buffers swapped for shift hold"
  return $swaps
}
eco_shift_clock_rounds

eco_summary after
lassign [eco_counts] cells sl
record "eco_vt: $swapped_fast swaps to a faster flavour on setup paths, $swapped_slew on slew, $swapped_slow to a slower one; $cells standard cells, $sl SL after"
close $::eco_report

# The worst path of each check after the swaps
set paths $::env(REPORTS_DIR)/5_4_eco_paths.rpt
report_checks -path_delay max -scenes $slow -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $paths
report_checks -path_delay min -scenes $fast -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $paths

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
