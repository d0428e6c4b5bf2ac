# Routed-database ECO by hold buffer
# Follows the threshold-voltage swaps (flow/common/eco_vt.tcl), which stop
# where a failing hold path has no cell left to slow down: on run top-10 six
# SRAM write addresses driven straight from an LVT register, and one fabric
# input whose path was two buffers already in R. Each endpoint that still
# misses its hold target in some mode gets a delay cell at its pin, only the
# nets that change are routed again, and the result replaces 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc

source [file join [file dirname [info script]] eco_common.tcl]
# Hold target, in ps
# A target of 5 ps put 17 delay cells on run top-12, on endpoints that
# already met hold after the swaps, and the router then stopped twice on
# scan enable pins without an access point, 45 minutes of rerouting each
# time. The step closes misses only.
set target [eco_env WFM_ECO_HOLD_TARGET 0]
set ::env(WFM_ECO_HOLD_TARGET) $target
set setup_guard [eco_env WFM_ECO_HOLD_SETUP_GUARD 40]
set max_rounds [eco_env WFM_ECO_HOLD_ROUNDS 3]
set modes [eco_env WFM_ECO_HOLD_MODES {shift full half}]
set delay_cell [eco_env WFM_ECO_HOLD_CELL HB1xp67_ASAP7_75t_R]

eco_open_report $::env(REPORTS_DIR)/5_5_eco_hold.rpt
record "eco_hold: hold target $target ps in modes $modes, setup guard $setup_guard ps, $delay_cell"

# Open the database for edits
# Fillers leave the rows, the original cells are locked, and global routing
# records which nets the edits touch.
set block [ord::get_db_block]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The routing capacity of the global route: only the layer adjustments of the
# level's pre-route hook. The top's hook also repairs the unrouted design
# before its global route (repeaters, and repair_design on trial global
# routes); sourced whole on the routed database, it resized cells that the
# ECO had locked and stopped legalisation (DPL-0033, release-3 pass 4).
if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  set hook [open $::env(PRE_GLOBAL_ROUTE_TCL)]
  set adjustments 0
  foreach line [split [read $hook] "\n"] {
    if { [regexp {^set_global_routing_layer_adjustment } $line] } {
      eval $line
      incr adjustments
    }
  }
  close $hook
  if { $adjustments == 0 } {
    error "eco_hold: no layer adjustment found in $::env(PRE_GLOBAL_ROUTE_TCL)"
  }
  record "eco_hold: $adjustments layer adjustments from [file tail $::env(PRE_GLOBAL_ROUTE_TCL)]"
}
global_route -start_incremental

# Hold misses in every mode, each found in a session of its own
proc eco_find { round } {
  set odb $::env(RESULTS_DIR)/5_5_eco_hold_$round.odb
  orfs_write_db $odb
  set misses [dict create]
  set query $::env(RESULTS_DIR)/5_5_eco_hold_${round}_query.txt
  file delete -force $query
  foreach mode $::modes {
    set stream [open $query w]
    puts $stream [join [dict keys $misses] "\n"]
    close $stream
    set ::env(WFM_ECO_HOLD_QUERY) $query
    set list $::env(RESULTS_DIR)/5_5_eco_hold_${round}_$mode.txt
    file delete -force $list
    set ::env(WFM_ECO_HOLD_ODB) $odb
    set ::env(WFM_ECO_HOLD_SPEF) $::env(RESULTS_DIR)/5_4_eco.spef
    set ::env(WFM_ECO_HOLD_MODE) $mode
    set ::env(WFM_ECO_HOLD_SDC) $::env(WFM_ROOT)/flow/sdc/$::env(DESIGN_NAME)/$mode.sdc
    set ::env(WFM_ECO_HOLD_LIST) $list
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::env(WFM_ROOT) flow/common/eco_hold_find.tcl] >@ stdout 2>@ stderr
    if { ![file exists $list] } {
      error "eco_hold: the $mode session wrote no $list"
    }
    set stream [open $list]
    while { [gets $stream line] >= 0 } {
      lassign $line pin hold setup
      if { [dict exists $misses $pin] } {
        lassign [dict get $misses $pin] old_hold old_setup
        set hold [expr { min($hold, $old_hold) }]
        set setup [expr { min($setup, $old_setup) }]
      }
      dict set misses $pin [list $hold $setup]
    }
    close $stream
  }
  file delete -force $odb
  return $misses
}

# Rounds of one delay cell at each endpoint under the target
set touched [dict create]
set added 0
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set misses [eco_find $round]
  if { [dict size $misses] == 0 } {
    record "eco_hold: round $round, no endpoint under $target ps"
    break
  }
  set done 0
  dict for {pin slacks} $misses {
    lassign $slacks hold setup
    if { $setup < $setup_guard } {
      record [format "eco_hold: round %d, %s at %.1f ps of hold left alone, setup slack %.1f ps" \
        $round $pin $hold $setup]
      continue
    }
    if { [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] isDoNotTouch] } {
      record [format "eco_hold: round %d, %s at %.1f ps of hold left alone, on a port's kept net" \
        $round $pin $hold]
      continue
    }
    dict set touched [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] 1
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    dict set touched [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] 1
    record [format "eco_hold: round %d, %s at %.1f ps of hold (setup %.1f ps) gets a delay cell" \
      $round $pin $hold $setup]
    incr added
    incr done
  }
  detailed_placement
  if { $done == 0 } {
    break
  }
}
if { $round > $max_rounds } {
  set misses [eco_find final]
  dict for {pin slacks} $misses {
    record [format "eco_hold: %s still at %.1f ps of hold after %d rounds" $pin [lindex $slacks 0] $max_rounds]
  }
}
record "eco_hold: $added delay cells on [dict size $touched] nets"

# Slew repeaters
# The threshold-voltage swaps (flow/common/eco_vt.tcl) sharpen a net's edges
# only where its driver has a faster flavour. Where a net still breaks its
# slew limit at either corner (run top-12: a partition's output into an
# output port buffer, 353.9 ps at SS), one buffer takes the loads over the
# limit, half way between the driver and their centre; clock nets are left to
# the tree. The list comes from a full-mode session on the extracted wires.
# The step is off unless WFM_ECO_SLEW_REPEATERS is 1. On run top-16 it put 8
# repeaters on scan_in nets at the strip's left end, and the router then
# stopped twice on pins of the pool's free-list registers without an access
# point and did not settle (2,829 and 2,828 violations in its first passes).
set slew_step [eco_env WFM_ECO_SLEW_REPEATERS 0]
set slew_cell [eco_env WFM_ECO_SLEW_CELL BUFx4_ASAP7_75t_R]
set slew_list $::env(RESULTS_DIR)/5_5_eco_slew.txt
file delete -force $slew_list
set slew_added 0
if { $slew_step } {
  set ::env(WFM_ECO_SLEW_LIST) $slew_list
  set slew_odb $::env(RESULTS_DIR)/5_5_eco_slew.odb
  orfs_write_db $slew_odb
  set ::env(WFM_ECO_HOLD_ODB) $slew_odb
  set ::env(WFM_ECO_HOLD_MODE) full
  set ::env(WFM_ECO_HOLD_SDC) $::env(WFM_ROOT)/flow/sdc/$::env(DESIGN_NAME)/full.sdc
  set ::env(WFM_ECO_HOLD_LIST) $::env(RESULTS_DIR)/5_5_eco_slew_hold.txt
  set ::env(WFM_ECO_HOLD_QUERY) ""
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::env(WFM_ROOT) flow/common/eco_hold_find.tcl] >@ stdout 2>@ stderr
  unset ::env(WFM_ECO_SLEW_LIST)
  file delete -force $slew_odb
  if { ![file exists $slew_list] } {
    error "eco_hold: the slew session wrote no $slew_list"
  }
  set slew_loads [dict create]
  set stream [open $slew_list]
  while { [gets $stream line] >= 0 } {
    lassign $line name scene slew
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      record "eco_hold: slew, $name ($slew ps at $scene) is a port, left alone"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] } {
      record "eco_hold: slew, $name ($slew ps at $scene) on a clock or kept net, left alone"
      continue
    }
    if { [$iterm isOutputSignal] } {
      # over the limit at the driver: every load moves behind the repeater
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        dict set slew_loads $net [get_full_name $load] $load
      }
    } else {
      dict set slew_loads $net $name $pin
    }
    record "eco_hold: slew, $name at $slew ps ($scene)"
  }
  close $stream
  set micron [$block getDbUnitsPerMicron]
  dict for {net loads} $slew_loads {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      lassign [$driver getAvgXY] found driver_x driver_y
    } elseif { [llength [$net getBTerms]] > 0 } {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      record "eco_hold: slew, [$net getName] has no driver, left alone"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set pins [dict values $loads]
    foreach load $pins {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $pins]
    set x [expr { ($driver_x + $sum_x / $count) / 2.0 / $micron }]
    set y [expr { ($driver_y + $sum_y / $count) / 2.0 / $micron }]
    dict set touched $net 1
    insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew_$slew_added -net_name eco_slew_net_$slew_added
    dict set touched [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] 1
    record [format "eco_hold: slew, [$net getName]: a repeater at (%.1f, %.1f) for %d loads" $x $y $count]
    incr slew_added
  }
  if { $slew_added > 0 } {
    detailed_placement
  }
}
record "eco_hold: $slew_added slew repeaters"
incr added $slew_added

# Route the nets that changed
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net [dict keys $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route again, freeing the nets of pins that lose their access points
# On a routed database the router can stop with DRT-1231 on a pin of a net
# that the edits never touched (a scan enable pin on run top-11, 40 minutes
# in). That net's wires are destroyed as well and the router starts again.
proc eco_route { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_hold_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
proc eco_access_pin { } {
  set logs [lsort [glob -nocomplain $::env(LOG_DIR)/5_5_eco_hold*.log]]
  if { [llength $logs] == 0 } {
    return ""
  }
  set stream [open [lindex $logs end]]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  return [lindex $pins end]
}
if { $added > 0 } {
  set freed {}
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { eco_route } message] } {
      break
    }
    set pin [eco_access_pin]
    if { $pin eq "" || $pin in $freed || $attempt > 5 } {
      error "eco_hold: detailed routing failed ($message)"
    }
    lappend freed $pin
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    record "eco_hold: routing stopped at $pin without an access point, [$net getName] routed again"
  }
}

# Fill the rows again and write the result
# global_connect skips cells marked do-not-touch (ODB-0383), so the mark is
# lifted around it (flow/common/supply_tie.tcl), as where the PHY port
# buffers are made (flow/bosten_wfm/pre_resize.tcl).
filler_placement $::env(FILL_CELLS)
source $::env(WFM_ROOT)/flow/common/supply_tie.tcl
record "eco_hold: supply pins tied, [wfm_global_connect] do-not-touch cells among them"
check_placement -verbose
close $::eco_report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
