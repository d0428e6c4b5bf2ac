// Write-fence merger top level
module bosten_wfm
  import wfm_pkg::*;
(
  // clocks and resets
  input  logic                    fclk,
  // the AHB slave also samples the raw port synchronously, on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    fclk_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                    lclk_hi0,
  input  logic                    lclk_hi1,
  input  logic                    lclk_hi2,
  input  logic                    lclk_hi3,
  input  logic                    lclk_lo0,
  input  logic                    lclk_lo1,
  input  logic                    lclk_lo2,
  input  logic                    lclk_lo3,
  input  logic                    lclk_rst_n0,
  input  logic                    lclk_rst_n1,
  input  logic                    lclk_rst_n2,
  input  logic                    lclk_rst_n3,
  input  logic                    scan_clk,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  // the top's own chains (scan_in[7:0]) are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // fabric ingest
  input  logic                    wr_valid,
  input  logic [DATA_W-1:0]       wr_data,
  input  logic [BE_W-1:0]         wr_byte_en,
  input  logic [HDR_W-1:0]        wr_header,
  output logic                    wr_ready,

  // release and ack
  input  logic                    rel_valid,
  input  logic [15:0]             rel_data,
  output logic                    rel_ready,
  output logic                    ack_valid,
  output logic [UNITS-1:0]        ack_units,

  // AHB-Lite
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  // every access writes or reads the whole word, so size, burst and protection are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  // PHY channel 0
  output logic [FLIT_W-1:0]       phy0_tx_data,
  output logic                    phy0_tx_valid,
  output logic                    phy0_tx_half,
  input  logic [ACK_W-1:0]        phy0_rx_ack,
  input  logic                    phy0_rx_valid,

  // PHY channel 1
  output logic [FLIT_W-1:0]       phy1_tx_data,
  output logic                    phy1_tx_valid,
  output logic                    phy1_tx_half,
  input  logic [ACK_W-1:0]        phy1_rx_ack,
  input  logic                    phy1_rx_valid,

  // PHY channel 2
  output logic [FLIT_W-1:0]       phy2_tx_data,
  output logic                    phy2_tx_valid,
  output logic                    phy2_tx_half,
  input  logic [ACK_W-1:0]        phy2_rx_ack,
  input  logic                    phy2_rx_valid,

  // PHY channel 3
  output logic [FLIT_W-1:0]       phy3_tx_data,
  output logic                    phy3_tx_valid,
  output logic                    phy3_tx_half,
  input  logic [ACK_W-1:0]        phy3_rx_ack,
  input  logic                    phy3_rx_valid
);

  // clock branches and resets
  logic                   fclk_free;
  logic                   fclk_gated;
  logic                   rst_free_n;
  logic                   rst_gated_n;
  logic                   gate_on;
  logic                   gate_allow;
  logic                   sleep_ok;
  logic                   idle;
  logic                   pool_empty;
  logic                   reg_wake;
  logic [CHANNELS-1:0]    link_in_reset;

  // ingest to pool
  logic                   alloc_pop;
  logic [POOL_IDX_W-1:0]  alloc_index;
  logic [POOL_IDX_W:0]    free_count;
  logic                   pool_wr_en;
  logic [POOL_IDX_W-1:0]  pool_wr_index;
  logic [BEAT_W-1:0]      pool_wr_beat;
  logic [POOL_IDX_W-1:0]  pool_wr_link;
  logic [1:0]             pool_wr_channel;
  logic [CHANNELS-1:0]    channel_wake;
  logic [POOL_IDX_W:0]    accepted_count [CHANNELS];
  logic                   ingest_busy;
  logic [31:0]            write_total;

  // dispatch to pool
  logic                   pool_rd_en;
  logic [POOL_IDX_W-1:0]  pool_rd_index;
  logic [BEAT_W-1:0]      pool_rd_beat;
  logic [POOL_IDX_W-1:0]  pool_rd_link;
  logic                   free_push;
  logic [POOL_IDX_W-1:0]  free_index;
  logic                   dispatch_busy;

  // epochs and markers
  logic                   table_full;
  logic                   close_valid;
  logic [UNITS-1:0]       close_mask;
  logic [EPOCH_W-1:0]     close_epoch;
  logic [CHANNELS-1:0]    marker_sent;
  logic [EPOCH_W-1:0]     marker_sent_epoch [CHANNELS];
  logic [EPOCH_W-1:0]     marker_next_epoch [CHANNELS];
  logic [EPOCH_W-1:0]     in_flight;
  logic                   release_busy;
  logic                   release_held;
  logic                   retire_busy;
  logic [31:0]            release_total;
  logic [31:0]            retire_total;

  // partition side
  logic [CHANNELS-1:0]    in_valid;
  logic [BEAT_W-1:0]      in_data [CHANNELS];
  logic [CHANNELS-1:0]    in_marker_valid;
  logic [EPOCH_W-1:0]     in_marker_epoch [CHANNELS];
  logic [CHANNELS-1:0]    in_ready;
  logic [MK_RETURN_W-1:0] mk_return [CHANNELS];
  logic [CHANNELS-1:0]    mk_flush;
  logic [CHANNELS-1:0]    lclk_wake;
  logic [CHANNELS-1:0]    chan_busy;
  logic [CHANNELS-1:0]    reg_sel;
  logic                   reg_write;
  logic [2:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata [CHANNELS];
  logic [CHANNELS-1:0]    reg_ready;

  wfm_clk_ctrl u_clk_ctrl (
    .fclk          (fclk),
    .fclk_rst_n    (fclk_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .lclk_rst_n    ({lclk_rst_n3, lclk_rst_n2, lclk_rst_n1, lclk_rst_n0}),
    .wr_valid      (wr_valid),
    .rel_valid     (rel_valid),
    .reg_wake      (reg_wake),
    .gate_allow    (gate_allow),
    .idle          (idle),
    .fclk_free     (fclk_free),
    .fclk_gated    (fclk_gated),
    .rst_free_n    (rst_free_n),
    .rst_gated_n   (rst_gated_n),
    .gate_on       (gate_on),
    .sleep_ok      (sleep_ok),
    .link_in_reset (link_in_reset)
  );

  // idle when nothing is held anywhere in the fclk domain
  assign pool_empty = free_count == (POOL_IDX_W + 1)'(POOL_ENTRIES - CHANNELS);
  assign idle = !ingest_busy && !dispatch_busy && !release_busy && !retire_busy && pool_empty &&
                (chan_busy == '0);

  wfm_ingest u_ingest (
    .clk             (fclk_gated),
    .rst_n           (rst_gated_n),
    .sleep_ok        (sleep_ok),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_byte_en      (wr_byte_en),
    .wr_header       (wr_header),
    .wr_ready        (wr_ready),
    .alloc_pop       (alloc_pop),
    .alloc_index     (alloc_index),
    .free_count      (free_count),
    .pool_wr_en      (pool_wr_en),
    .pool_wr_index   (pool_wr_index),
    .pool_wr_beat    (pool_wr_beat),
    .pool_wr_link    (pool_wr_link),
    .pool_wr_channel (pool_wr_channel),
    .channel_wake    (channel_wake),
    .accepted_count  (accepted_count),
    .busy            (ingest_busy),
    .write_total     (write_total)
  );

  wfm_pool u_pool (
    .clk         (fclk_gated),
    .rst_n       (rst_gated_n),
    .alloc_pop   (alloc_pop),
    .alloc_index (alloc_index),
    .free_count  (free_count),
    .free_push   (free_push),
    .free_index  (free_index),
    .wr_en       (pool_wr_en),
    .wr_index    (pool_wr_index),
    .wr_beat     (pool_wr_beat),
    .wr_link     (pool_wr_link),
    .rd_en       (pool_rd_en),
    .rd_index    (pool_rd_index),
    .rd_beat     (pool_rd_beat),
    .rd_link     (pool_rd_link)
  );

  wfm_dispatch u_dispatch (
    .clk               (fclk_gated),
    .rst_n             (rst_gated_n),
    .list_push         (pool_wr_en),
    .list_channel      (pool_wr_channel),
    .channel_wake      (channel_wake),
    .accepted_count    (accepted_count),
    .pool_rd_en        (pool_rd_en),
    .pool_rd_index     (pool_rd_index),
    .pool_rd_beat      (pool_rd_beat),
    .pool_rd_link      (pool_rd_link),
    .free_push         (free_push),
    .free_index        (free_index),
    .close_valid       (close_valid),
    .close_epoch       (close_epoch),
    .marker_sent       (marker_sent),
    .marker_sent_epoch (marker_sent_epoch),
    .marker_next_epoch (marker_next_epoch),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_marker_valid   (in_marker_valid),
    .in_marker_epoch   (in_marker_epoch),
    .in_ready          (in_ready),
    .lclk_wake         (lclk_wake),
    .busy              (dispatch_busy)
  );

  wfm_release u_release (
    .clk           (fclk_gated),
    .rst_n         (rst_gated_n),
    .sleep_ok      (sleep_ok),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .table_full    (table_full),
    .close_valid   (close_valid),
    .close_mask    (close_mask),
    .busy          (release_busy),
    .held          (release_held),
    .release_total (release_total)
  );

  wfm_retire u_retire (
    .clk               (fclk_gated),
    .rst_n             (rst_gated_n),
    .close_valid       (close_valid),
    .close_mask        (close_mask),
    .close_epoch       (close_epoch),
    .table_full        (table_full),
    .marker_sent       (marker_sent),
    .marker_sent_epoch (marker_sent_epoch),
    .marker_next_epoch (marker_next_epoch),
    .mk_return         (mk_return),
    .mk_flush          (mk_flush),
    .ack_valid         (ack_valid),
    .ack_units         (ack_units),
    .in_flight         (in_flight),
    .busy              (retire_busy),
    .retire_total      (retire_total)
  );

  wfm_regs u_regs (
    .clk           (fclk_free),
    .fclk_rst_n    (fclk_rst_n),
    .rst_n         (rst_free_n),
    .rst_gated_n   (rst_gated_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .gate_on       (gate_on),
    .gate_allow    (gate_allow),
    .reg_wake      (reg_wake),
    .in_flight     (in_flight),
    .pool_empty    (pool_empty),
    .release_held  (release_held),
    .link_in_reset (link_in_reset),
    .write_total   (write_total),
    .release_total (release_total),
    .retire_total  (retire_total),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ready     (reg_ready)
  );

  // channel partitions, scan chains 8 and up
  wfm_channel u_chan0 (
    .fclk            (fclk_gated),
    .fclk_rst_n      (fclk_rst_n),
    .lclk_hi         (lclk_hi0),
    .lclk_lo         (lclk_lo0),
    .lclk_rst_n      (lclk_rst_n0),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 0*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 0*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .in_valid        (in_valid[0]),
    .in_data         (in_data[0]),
    .in_marker_valid (in_marker_valid[0]),
    .in_marker_epoch (in_marker_epoch[0]),
    .in_ready        (in_ready[0]),
    .mk_return       (mk_return[0]),
    .mk_flush        (mk_flush[0]),
    .lclk_wake       (lclk_wake[0]),
    .chan_busy       (chan_busy[0]),
    .reg_sel         (reg_sel[0]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[0]),
    .reg_ready       (reg_ready[0]),
    .phy_tx_data     (phy0_tx_data),
    .phy_tx_valid    (phy0_tx_valid),
    .phy_tx_half     (phy0_tx_half),
    .phy_rx_ack      (phy0_rx_ack),
    .phy_rx_valid    (phy0_rx_valid)
  );

  wfm_channel u_chan1 (
    .fclk            (fclk_gated),
    .fclk_rst_n      (fclk_rst_n),
    .lclk_hi         (lclk_hi1),
    .lclk_lo         (lclk_lo1),
    .lclk_rst_n      (lclk_rst_n1),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 1*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 1*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .in_valid        (in_valid[1]),
    .in_data         (in_data[1]),
    .in_marker_valid (in_marker_valid[1]),
    .in_marker_epoch (in_marker_epoch[1]),
    .in_ready        (in_ready[1]),
    .mk_return       (mk_return[1]),
    .mk_flush        (mk_flush[1]),
    .lclk_wake       (lclk_wake[1]),
    .chan_busy       (chan_busy[1]),
    .reg_sel         (reg_sel[1]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[1]),
    .reg_ready       (reg_ready[1]),
    .phy_tx_data     (phy1_tx_data),
    .phy_tx_valid    (phy1_tx_valid),
    .phy_tx_half     (phy1_tx_half),
    .phy_rx_ack      (phy1_rx_ack),
    .phy_rx_valid    (phy1_rx_valid)
  );

  wfm_channel u_chan2 (
    .fclk            (fclk_gated),
    .fclk_rst_n      (fclk_rst_n),
    .lclk_hi         (lclk_hi2),
    .lclk_lo         (lclk_lo2),
    .lclk_rst_n      (lclk_rst_n2),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 2*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 2*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .in_valid        (in_valid[2]),
    .in_data         (in_data[2]),
    .in_marker_valid (in_marker_valid[2]),
    .in_marker_epoch (in_marker_epoch[2]),
    .in_ready        (in_ready[2]),
    .mk_return       (mk_return[2]),
    .mk_flush        (mk_flush[2]),
    .lclk_wake       (lclk_wake[2]),
    .chan_busy       (chan_busy[2]),
    .reg_sel         (reg_sel[2]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[2]),
    .reg_ready       (reg_ready[2]),
    .phy_tx_data     (phy2_tx_data),
    .phy_tx_valid    (phy2_tx_valid),
    .phy_tx_half     (phy2_tx_half),
    .phy_rx_ack      (phy2_rx_ack),
    .phy_rx_valid    (phy2_rx_valid)
  );

  wfm_channel u_chan3 (
    .fclk            (fclk_gated),
    .fclk_rst_n      (fclk_rst_n),
    .lclk_hi         (lclk_hi3),
    .lclk_lo         (lclk_lo3),
    .lclk_rst_n      (lclk_rst_n3),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 3*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 3*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .in_valid        (in_valid[3]),
    .in_data         (in_data[3]),
    .in_marker_valid (in_marker_valid[3]),
    .in_marker_epoch (in_marker_epoch[3]),
    .in_ready        (in_ready[3]),
    .mk_return       (mk_return[3]),
    .mk_flush        (mk_flush[3]),
    .lclk_wake       (lclk_wake[3]),
    .chan_busy       (chan_busy[3]),
    .reg_sel         (reg_sel[3]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[3]),
    .reg_ready       (reg_ready[3]),
    .phy_tx_data     (phy3_tx_data),
    .phy_tx_valid    (phy3_tx_valid),
    .phy_tx_half     (phy3_tx_half),
    .phy_rx_ack      (phy3_rx_ack),
    .phy_rx_valid    (phy3_rx_valid)
  );

  // top chains are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
