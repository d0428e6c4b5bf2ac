# Constraint, macro and supply gate
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(WFM_CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
if { ![file exists $database] } {
  error "ci check: $database is missing"
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc verdict { ok rule detail } {
  upvar failures failures
  if { $ok } {
    puts [format "PASS  %-34s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-34s %s" $rule $detail]
    incr failures
  }
}

# Read the flow's SDC and catch every object that it names but the netlist lacks
puts "ci check: reading $::env(SDC_FILE)"
sta::redirect_string_begin
set sdc_error [catch { read_sdc $::env(SDC_FILE) } message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set unmatched [regexp -all -line {not found|no valid objects|matches nothing} $sdc_log]
verdict [expr { !$sdc_error }] "SDC reads" $message
verdict [expr { $unmatched == 0 }] "SDC objects all matched" "$unmatched unmatched"

# Every endpoint and register is constrained
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> unconstrained
set unclocked 0
regexp {There (?:is|are) ([0-9]+) unclocked register/latch pin} $setup_log -> unclocked
verdict [expr { $unconstrained == 0 }] "no unconstrained endpoint" "$unconstrained endpoints"
verdict [expr { $unclocked == 0 }] "every register clocked" "$unclocked pins without a clock"

# Macros: placed and fixed, inside the core, on the manufacturing grid,
# apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if { $status != "LOCKED" && $status != "FIRM" } {
    lappend bad_macros "[$inst getName] is $status"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend bad_macros "[$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend bad_macros "[$inst getName] is off the manufacturing grid"
  }
  foreach other [lrange $macros [expr { [lsearch $macros $inst] + 1 }] end] {
    set other_box [$other getBBox]
    if { [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] \
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin] } {
      lappend bad_macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
foreach line $bad_macros {
  puts "  $line"
}
verdict [expr { [llength $macros] > 0 && [llength $bad_macros] == 0 }] "macros legal" \
  "[llength $macros] macros, [llength $bad_macros] faults"

# Supplies: every supply pin on a net of its kind, and each grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
verdict [expr { $open_supplies == 0 }] "supply pins connected" "$open_supplies open"
foreach net {VDD VSS} {
  set grid_error [catch { check_power_grid -net $net -floorplanning } message]
  verdict [expr { !$grid_error }] "grid $net whole" $message
}

if { $failures > 0 } {
  error "ci check: $failures rules failed on $stage"
}
puts "ci check: all rules pass on $stage"
