# Macro clock pins back on the tree
# A partition's hook may have taken them off before the tree was built. Each
# joins the leaf net of the register recorded beside it.
if { [info exists ::macro_clock_pins] } {
  foreach pair $::macro_clock_pins {
    lassign $pair iterm register
    $iterm connect [$register getNet]
  }
  puts "cts_repair: [llength $::macro_clock_pins] macro clock pins joined to register leaves"
}

# Timing repair after the tree
# Port budgets count from the registers' mean clock arrival once the tree is
# built, so read the constraints again before repair. The flow has unset
# SDC_FILE by this stage, and WFM_FLOW_SDC names the same file.
set ::clock_tree_built 1
read_sdc $::env(WFM_FLOW_SDC)
estimate_parasitics -placement

# Repair setup, then hold at both corners
# Every FIFO macro input needs about 50 ps of hold, or some five buffers, at
# every corner. That is over 2,000 buffers for the six macros, beyond the stock
# bound of 20% of the instances.
repair_timing_helper -max_buffer_percent 40

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
