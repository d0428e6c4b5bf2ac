# Clock tree and timing figures
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] slack.tcl]
set stage $::env(WFM_REPORT_STAGE)
set ::clock_tree_built 1
load_design $stage.odb $stage.sdc

# Use the helpers that the constraints read for the mean clock arrival
# The flow's written SDC no longer sources them.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
proc record { text } {
  puts $text
  puts $::report $text
}
puts "route_report: figures of $stage"

# Read the extracted wires at each corner, or estimate them before routing
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/$stage.spef
  }
  record "parasitics: $stage.spef at every corner"
} else {
  estimate_parasitics -placement
  record "parasitics: estimated from placement"
}

# Insertion and spread of clock pins per clock and corner
# Registers and macros are counted apart, because the port budgets count from
# the registers alone.
set macros [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    set kind [expr { [[[$pin instance] cell] name] in $macros ? "macros" : "registers" }]
    dict for {corner time} $corners {
      dict lappend times [list $corner $kind] [sta::time_sta_ui $time]
    }
  }
  dict for {key values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    record [format "%-6s %-9s %-9s %5d pins, insertion %6.1f to %6.1f ps, spread %5.1f ps" \
      [lindex $key 0] $clock [lindex $key 1] [llength $values] $low $high [expr { $high - $low }]]
  }
}

# Tool skew and latency reports
foreach scene [sta::scenes] {
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}

# Worst setup and hold per clock and corner
foreach scene [sta::scenes] {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slack [wfm_worst_slack $scene $name max]
    set hold [wfm_worst_slack $scene $name min]
    record [format "%-6s %-9s setup slack %8s ps, hold slack %8s ps" $scene $name $slack $hold]
  }
}
report_tns
report_worst_slack -max
report_worst_slack -min
close $report
