# Bosten-WFM top, scan shift
set wfm_mode shift

# The flow reads a copy of this file, so it finds the shared part from WFM_ROOT.
if {[info exists ::env(WFM_ROOT)]} {
  source $::env(WFM_ROOT)/flow/sdc/bosten_wfm/constraints.tcl
} else {
  source [file join [file dirname [file normalize [info script]]] constraints.tcl]
}
