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

# Write the view of this corner and the LEF abstract
set views $::env(WFM_VIEW_DIR)
write_timing_model -scene $corner -library_name wfm_channel_$corner \
  $views/wfm_channel_$corner.lib
source $::env(WFM_ROOT)/flow/common/view_limits.tcl
wfm_view_input_limits $views/wfm_channel_$corner.lib $::env(WFM_VIEW_MAX_TRANSITION)
write_abstract_lef -bloat_occupied_layers $views/wfm_channel.lef
puts "abstract: wrote the $corner view and the LEF from $stage"
