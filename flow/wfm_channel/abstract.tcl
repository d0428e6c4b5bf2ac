# Partition abstract and timing view
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "abstract: write one corner a session, not $corner"
}

# ABSTRACT_SOURCE names the stage to abstract, placement unless set
set stage 3_place
if { [info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) != "" } {
  set stage $::env(ABSTRACT_SOURCE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The view SDC has no set_driving_cell, which write_timing_model would count
# into every arc
read_sdc $::env(WFM_VIEW_SDC)

# Routed stages take the extracted parasitics, earlier ones estimates
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string index $stage 0] >= 6 } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set views $::env(WFM_VIEW_DIR)

# Write the earliest and latest fclk sinks behind the fclk pin, which the
# top's ECO adds to each partition pin to judge fclk skew across the hierarchy
# (flow/bosten_wfm/eco_clock_balance.tcl); the view itself holds no latency
set sinks [all_registers -clock_pins]
foreach lib_cell [get_lib_cells -quiet -filter "is_memory == 1" */*] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        lappend sinks $pin
      }
    }
  }
}
set times {}
foreach pin $sinks {
  if { [lmap clock [get_property $pin clocks] { get_name $clock }] ne "fclk" } {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { [string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e20 } {
    lappend times [expr { ($late + $early) / 2.0 }]
  }
}
if { [llength $times] == 0 } {
  error "abstract: no fclk sink with a rising edge"
}
set stream [open $views/wfm_channel_${corner}_fclk.txt w]
puts $stream [format "fclk_sinks %d" [llength $times]]
puts $stream [format "fclk_earliest %.2f" [tcl::mathfunc::min {*}$times]]
puts $stream [format "fclk_latest %.2f" [tcl::mathfunc::max {*}$times]]
close $stream
puts [format "abstract: %d fclk sinks from %.1f to %.1f ps behind the pin" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# Write the view of this corner and the LEF abstract
write_timing_model -scene $corner -library_name wfm_channel_$corner \
  $views/wfm_channel_$corner.lib
source $::env(WFM_ROOT)/flow/common/view_limits.tcl
wfm_view_input_limits $views/wfm_channel_$corner.lib $::env(WFM_VIEW_MAX_TRANSITION)
write_abstract_lef -bloat_occupied_layers $views/wfm_channel.lef
puts "abstract: wrote the $corner view and the LEF from $stage"
