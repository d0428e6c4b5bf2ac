[tasks]
original
mutant10
late10

[options]
original: mode prove
mutant10: mode prove
late10: mode bmc
multiclock on
original: depth 4
mutant10: depth 4
late10: depth 150
late10: expect fail

[engines]
original: smtbmc yices
mutant10: smtbmc yices
late10: abc bmc3

[script]
read_verilog -sv -formal regfile_watch_model.sv
read_slang --top wfm_xfifo --ignore-assertions wfm_pkg.sv wfm_sync.sv wfm_sram_2c_64x64.sv wfm_xfifo.sv
read_verilog -sv -formal xfifo_slot_harness.sv
# let dispatch send two words more than the interface allows
late10: chparam -set LATE_WORDS 10 xfifo_slot_harness
hierarchy -top xfifo_slot_harness
proc
flatten
connect -set wr_en \u_fifo.wr_en
connect -set wr_ptr \u_fifo.wr_ptr_q
connect -set wr_gray \u_fifo.wr_gray_q
connect -set wr_gray_meta \u_fifo.u_sync_wr_gray.meta_q
connect -set wr_gray_l \u_fifo.wr_gray_l
connect -set rd_addr \u_fifo.rd_addr_q
connect -set rd_addr_gray \u_fifo.rd_addr_gray_q
connect -set rd_done \u_fifo.rd_done_q
connect -set rd_ptr \u_fifo.rd_ptr_q
connect -set rd_gray \u_fifo.rd_gray_q
connect -set rd_gray_meta \u_fifo.u_sync_rd_gray.meta_q
connect -set rd_gray_f \u_fifo.rd_gray_f
connect -set rd_ptr_f \u_fifo.rd_ptr_f_q
connect -set watch_addr \u_fifo.g_slice[5].u_sram.u_macro.watch_addr
connect -set watch_word \u_fifo.g_slice[5].u_sram.u_macro.watch_word
connect -set slice_addr \u_fifo.g_slice[5].u_sram.u_macro.waddr_in
connect -set slice_data \u_fifo.g_slice[5].u_sram.u_macro.wdata_in
# tie the macro's write enable high, as mutant 10 does
mutant10: connect -nomap -set \u_fifo.g_slice[5].u_sram.u_macro.wen_in 1'b1
late10: connect -nomap -set \u_fifo.g_slice[5].u_sram.u_macro.wen_in 1'b1
opt -fast
opt_clean

[files]
rtl/wfm_pkg.sv
rtl/lib/wfm_sync.sv
rtl/lib/wfm_sram_2c_64x64.sv
rtl/channel/wfm_xfifo.sv
tests/cases/regfile_watch_model.sv
tests/cases/xfifo_slot_harness.sv
