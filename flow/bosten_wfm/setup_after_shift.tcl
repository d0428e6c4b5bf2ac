# Top: setup repair after the shift session
# The shift session repairs hold on what the shift constraints time, and
# cannot see fclk setup. At the top it put four buffers into the release
# inputs' logic, whose budgets leave 0 ps of hold and 400 ps of setup at the
# ports, and took fclk setup from +20 to -61.6 ps at SS (run top-5). This
# session reads the flow's constraints again and repairs setup without
# removing buffers, so that the hold buffers of both sessions stay.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The mean clock arrival that port budgets count from is taken as the file is
# read, between two wire estimates
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(WFM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The hold buffers of both sessions stay as they are: resized or swapped to a
# faster flavour, they gave back up to 50 ps of hold in a trial on run top-5.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] || [string match */hold* [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "setup_after_shift: [llength $held] hold buffers kept as they are"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Repair by sizing and threshold voltage alone. With the hold buffers kept,
# buffering stops at the first net that feeds one (RSZ-3006), and cloning
# connects a copy of a port cell to the port's kept net (ODB-0373).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning -max_buffer_percent 10 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

foreach inst $held {
  $inst setDoNotTouch 0
}

# Legalize what setup repair resized or added
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if { [catch { detailed_placement } message] } {
  puts "setup_after_shift: legalization failed ($message), trying a wider reach"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
