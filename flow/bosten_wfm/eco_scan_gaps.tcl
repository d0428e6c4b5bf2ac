# Scan gaps of the ECO database
# Runs as a session of its own in shift mode for the clock balance
# (flow/bosten_wfm/eco_clock_balance.tcl), whose own session holds the full
# mode's constraints, where scan_clk times nothing. Writes one line for each
# partition: its name and its scan_clk pin's clock less its fclk pin's at SS
# and at FF, in ps.
set ::env(WFM_ECO_HOLD_MODE) shift
source [file join $::env(WFM_ROOT) flow/common/eco_session.tcl]
source [file join $::env(WFM_ROOT) flow/bosten_wfm/scan_gap.tcl]

set stream [open $::env(WFM_ECO_SCAN_GAPS) w]
foreach partition {u_chan0 u_chan1 u_chan2 u_chan3} {
  lassign [wfm_scan_gaps $partition] slow fast
  puts $stream [format "%s %.2f %.2f" $partition $slow $fast]
  puts [format "eco_scan_gaps: %s scan_clk pin %+.1f ps at SS, %+.1f ps at FF against fclk" $partition $slow $fast]
}
close $stream
