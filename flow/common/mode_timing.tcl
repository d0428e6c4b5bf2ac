# Placed timing in one mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] slack.tcl]
read_db $::env(RESULTS_DIR)/3_place.odb

# read the mode's constraints in place of the flow's
set mode $::env(WFM_MODE)
read_sdc $::env(WFM_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst slack per clock at each corner
set report [open $::env(REPORTS_DIR)/3_place_timing_$mode.rpt w]
foreach scene [sta::scenes] {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup [wfm_worst_slack $scene $name max]
    set hold [wfm_worst_slack $scene $name min]
    set line [format "%-5s %-6s %-10s period %7.1f ps  setup slack %8s ps  hold slack %8s ps" \
      $mode $scene $name [get_property $clock period] $setup $hold]
    puts $line
    puts $report $line
  }
}
close $report
