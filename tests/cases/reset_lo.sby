[tasks]
cold
alone
reach
inside
switch
close
overlap

[options]
cold: mode prove
alone: mode prove
reach: mode cover
reach: depth 80
inside: mode bmc
switch: mode bmc
close: mode bmc
overlap: mode bmc
inside: depth 80
switch: depth 80
close: depth 80
overlap: depth 80
inside: expect fail
switch: expect fail
close: expect fail
overlap: expect fail
multiclock on

[engines]
cold: abc pdr
alone: abc pdr
reach: smtbmc yices
inside: abc bmc3
switch: abc bmc3
close: abc bmc3
overlap: abc bmc3

[script]
read_verilog -sv clock_cell_models.sv
read_verilog -sv -formal wfm_sync.sv wfm_reset_sync.sv wfm_icg.sv wfm_clk_or3.sv wfm_lclk_mux.sv reset_lo_harness.sv
cold: chparam -set LINK_ALONE 0 reset_lo_harness
# compare the outputs inside the reset windows too
inside: chparam -set LINK_ALONE 0 -set INSIDE 1 reset_lo_harness
# give no pass to a missed pulse while the rate moves
switch: chparam -set RATE_EXCEPTION 0 reset_lo_harness
# let a reset follow another one at once
close: chparam -set SPACING 0 reset_lo_harness
# look for selected clocks that pulse together in the mutant alone
overlap: chparam -set LINK_ALONE 0 -set OVERLAP 1 reset_lo_harness
hierarchy -top reset_lo_harness
proc
flatten
connect -set state_original \u_original.u_rst_sync_link_hi.meta_q,\u_original.u_rst_sync_link_hi.rst_n_out,\u_original.u_rst_sync_fabric_hi.meta_q,\u_original.u_rst_sync_fabric_hi.rst_n_out,\u_original.u_rst_sync_link_lo.meta_q,\u_original.u_rst_sync_link_lo.rst_n_out,\u_original.u_rst_sync_fabric_lo.meta_q,\u_original.u_rst_sync_fabric_lo.rst_n_out,\u_original.u_sync_wake_hi.meta_q,\u_original.u_sync_wake_hi.q,\u_original.u_sync_busy_hi.meta_q,\u_original.u_sync_busy_hi.q,\u_original.u_sync_target_hi.meta_q,\u_original.u_sync_target_hi.q,\u_original.u_sync_sel_lo.meta_q,\u_original.u_sync_sel_lo.q,\u_original.u_sync_wake_lo.meta_q,\u_original.u_sync_wake_lo.q,\u_original.u_sync_busy_lo.meta_q,\u_original.u_sync_busy_lo.q,\u_original.u_sync_target_lo.meta_q,\u_original.u_sync_target_lo.q,\u_original.u_sync_sel_hi.meta_q,\u_original.u_sync_sel_hi.q,\u_original.gate_en_hi_q,\u_original.hold_hi_q,\u_original.sel_hi_q,\u_original.gate_en_lo_q,\u_original.hold_lo_q,\u_original.sel_lo_q,\u_original.u_sync_rate.meta_q,\u_original.u_sync_rate.q,\u_original.rate_target_q,\u_original.phy_tx_half_q
connect -set state_mutant \u_mutant.u_rst_sync_link_hi.meta_q,\u_mutant.u_rst_sync_link_hi.rst_n_out,\u_mutant.u_rst_sync_fabric_hi.meta_q,\u_mutant.u_rst_sync_fabric_hi.rst_n_out,\u_mutant.u_rst_sync_link_lo.meta_q,\u_mutant.u_rst_sync_link_lo.rst_n_out,\u_mutant.u_rst_sync_fabric_lo.meta_q,\u_mutant.u_rst_sync_fabric_lo.rst_n_out,\u_mutant.u_sync_wake_hi.meta_q,\u_mutant.u_sync_wake_hi.q,\u_mutant.u_sync_busy_hi.meta_q,\u_mutant.u_sync_busy_hi.q,\u_mutant.u_sync_target_hi.meta_q,\u_mutant.u_sync_target_hi.q,\u_mutant.u_sync_sel_lo.meta_q,\u_mutant.u_sync_sel_lo.q,\u_mutant.u_sync_wake_lo.meta_q,\u_mutant.u_sync_wake_lo.q,\u_mutant.u_sync_busy_lo.meta_q,\u_mutant.u_sync_busy_lo.q,\u_mutant.u_sync_target_lo.meta_q,\u_mutant.u_sync_target_lo.q,\u_mutant.u_sync_sel_hi.meta_q,\u_mutant.u_sync_sel_hi.q,\u_mutant.gate_en_hi_q,\u_mutant.hold_hi_q,\u_mutant.sel_hi_q,\u_mutant.gate_en_lo_q,\u_mutant.hold_lo_q,\u_mutant.sel_lo_q,\u_mutant.u_sync_rate.meta_q,\u_mutant.u_sync_rate.q,\u_mutant.rate_target_q,\u_mutant.phy_tx_half_q
connect -set latches_original \u_original.u_gate_hi.u_cell.enable_latch,\u_original.u_gate_lo.u_cell.enable_latch,\u_original.u_mux_hi.u_cell.enable_latch,\u_original.u_mux_lo.u_cell.enable_latch
connect -set latches_mutant \u_mutant.u_gate_hi.u_cell.enable_latch,\u_mutant.u_gate_lo.u_cell.enable_latch,\u_mutant.u_mux_hi.u_cell.enable_latch,\u_mutant.u_mux_lo.u_cell.enable_latch
connect -set enables_original \u_original.sel_hi_q,\u_original.sel_lo_q,\u_original.gate_en_hi_q,\u_original.gate_en_lo_q
connect -set enables_mutant \u_mutant.sel_hi_q,\u_mutant.sel_lo_q,\u_mutant.gate_en_hi_q,\u_mutant.gate_en_lo_q
connect -set hi_sel_original \u_original.clk_hi_sel
connect -set lo_sel_original \u_original.clk_lo_sel
connect -set hi_sel_mutant \u_mutant.clk_hi_sel
connect -set lo_sel_mutant \u_mutant.clk_lo_sel
connect -set rate_original \u_original.u_sync_rate.meta_q,\u_original.u_sync_rate.q,\u_original.rate_target_q,\u_original.phy_tx_half_q
# drop the asynchronous reset of the output stage in the mutant's lclk_lo
# copy of the link reset, as mutant 9 does
select -assert-count 1 w:\u_mutant.u_rst_sync_link_lo.rst_n_out %ci1:+$adff[Q] t:$adff %i
rename -enumerate -pattern mutant_rst_n_out% w:\u_mutant.u_rst_sync_link_lo.rst_n_out %ci1:+$adff[Q] t:$adff %i
connect -nomap -port mutant_rst_n_out0 ARST 1'b1
opt -fast

[files]
rtl/lib/wfm_sync.sv
rtl/lib/wfm_reset_sync.sv
rtl/lib/wfm_icg.sv
rtl/lib/wfm_clk_or3.sv
rtl/channel/wfm_lclk_mux.sv
tests/cases/clock_cell_models.sv
tests/cases/reset_lo_harness.sv
