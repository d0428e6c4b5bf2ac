# Worst slack of one clock at one corner
proc wfm_worst_slack { scene clock_name delay } {
  set paths [find_timing_paths -path_group $clock_name -path_delay $delay -group_path_count 1 -scenes $scene]
  if { [llength $paths] == 0 } {
    return none
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
