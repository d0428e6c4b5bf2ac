# Placement figures
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] slack.tcl]
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_figures.rpt w]
proc record { text } {
  upvar report report
  puts $text
  puts $report $text
}

# Count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isEndCap] && [$master getType] != "CORE_WELLTAP" } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
record [format "placed cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  $cells $cell_area $macro_area $core_area]

# Worst slack per clock at each corner, wires estimated from placement
estimate_parasitics -placement
foreach scene [sta::scenes] {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slack [wfm_worst_slack $scene $name max]
    set hold [wfm_worst_slack $scene $name min]
    record [format "%-6s %-10s setup slack %8s ps, hold slack %8s ps" $scene $name $slack $hold]
  }
}

# Congestion from a short trial global route
# Five rounds bound the run time at the top, so the overflow is an upper bound.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations 5 -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
close $report
