# Scan flop swap
source [file join [file dirname [info script]] scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan swap: no net scan_en"
}

# Swap every functional flop for its scan twin
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  if { ![wfm_is_flop $inst] } {
    continue
  }
  set source [lindex [wfm_clock_source [$inst findITerm CLK]] 1]
  set master [[$inst getMaster] getName]
  if { [regexp {^SDF} $master] } {
    dict incr swapped $source
    continue
  }
  set reason [wfm_scan_exclusion $inst]
  if { $reason != "" } {
    dict incr kept "$source ($reason)"
    continue
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [wfm_scan_twin $master]] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  dict incr swapped $source
}

# Open inferred clock gates in shift
# Only gates from Yosys clockgate have SE tied low. The wrappers' gates (u_cell)
# keep the test enable that the RTL gives them.
set opened 0
foreach inst [$block getInsts] {
  if { ![regexp {^ICG} [[$inst getMaster] getName]] || [regexp {(^|/)u_cell$} [$inst getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == "NULL" || $net == $scan_enable } {
    continue
  }
  set tie_low 0
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] && [regexp {^TIELO} [[[$term getInst] getMaster] getName]] } {
      set tie_low 1
    }
  }
  if { !$tie_low } {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr opened
  if { [llength [$net getITerms]] == 1 } {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Report the swap by clock
set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-40s %8s" "scan flops by clock source" count]
  dict for {source count} $swapped {
    puts $channel [format "%-40s %8d" $source $count]
  }
  puts $channel [format "%-40s %8s" "flops left out" count]
  dict for {source count} $kept {
    puts $channel [format "%-40s %8d" $source $count]
  }
  puts $channel "clock gates opened by scan_en: $opened"
}
close $report
