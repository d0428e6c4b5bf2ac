# Top repair after the tree: hold with the kit's delay cells
# Most of the top's hold buffers sit on scan-in pins, where one register's
# output reaches its neighbour on the chain, and on the fabric inputs. The
# first top runs put 7,264 BUFx2 cells there (530 um2), and the strip above
# the partitions reached 80 to 90% density after the tree. The HB delay cells
# give more delay for less area than BUFx2, but the platform's list bars them
# with every other *xp* cell. They are freed for the hold pass alone, so that
# setup repair never takes a delay cell for a buffer, and only in the RVT
# flavour, which leaks least.
set ::wfm_hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set names {}
foreach cell $::wfm_hold_cells {
  lappend names [get_name $cell]
}
if { [llength [lsort -unique $names]] != 4 } {
  error "cts_repair: the four HB delay cells were not found"
}
if { [info commands orfs_repair_timing_helper] eq "" } {
  rename repair_timing_helper orfs_repair_timing_helper
}
proc repair_timing_helper { args } {
  orfs_repair_timing_helper -setup {*}$args
  unset_dont_use $::wfm_hold_cells
  orfs_repair_timing_helper -hold {*}$args
  set_dont_use $::wfm_hold_cells
}
source $::env(WFM_ROOT)/flow/common/cts_repair.tcl
