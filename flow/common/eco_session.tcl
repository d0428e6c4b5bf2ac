# An ECO session on one mode: the database of WFM_ECO_HOLD_ODB, the extracted
# wires of WFM_ECO_HOLD_SPEF at every corner, and the constraints of mode
# WFM_ECO_HOLD_MODE (shift through flow/common/shift_case.tcl, any other from
# WFM_ECO_HOLD_SDC). Sourced at the top of a session script, since a session
# holds one set of constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WFM_ECO_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the routed wires, then the mode's constraints
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(WFM_ECO_HOLD_SPEF)
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set mode $::env(WFM_ECO_HOLD_MODE)
if { $mode eq "shift" } {
  source $::env(WFM_ROOT)/flow/common/shift_case.tcl
  wfm_read_sdc $::env(WFM_SHIFT_SDC)
} else {
  read_sdc $::env(WFM_ECO_HOLD_SDC)
}
set_propagated_clock [all_clocks]
