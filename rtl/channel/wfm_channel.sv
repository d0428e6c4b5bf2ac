// Channel partition
module wfm_channel
  import wfm_pkg::*;
(
  // clocks and resets
  input  logic                        fclk,
  input  logic                        fclk_rst_n,
  input  logic                        lclk_hi,
  input  logic                        lclk_lo,
  input  logic                        lclk_rst_n,
  input  logic                        scan_clk,

  // test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [CHAN_SCAN_CHAINS-1:0] scan_in,
  output logic [CHAN_SCAN_CHAINS-1:0] scan_out,

  // beat and marker lane from dispatch
  input  logic                        in_valid,
  input  logic [BEAT_W-1:0]           in_data,
  input  logic                        in_marker_valid,
  input  logic [EPOCH_W-1:0]          in_marker_epoch,
  output logic                        in_ready,

  // marker returns
  output logic [MK_RETURN_W-1:0]      mk_return,
  output logic                        mk_flush,

  // wake and activity
  input  logic                        lclk_wake,
  output logic                        chan_busy,

  // register bus
  input  logic                        reg_sel,
  input  logic                        reg_write,
  input  logic [2:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_ready,

  // PHY transmit and ack receive
  output logic [FLIT_W-1:0]           phy_tx_data,
  output logic                        phy_tx_valid,
  output logic                        phy_tx_half,
  input  logic [ACK_W-1:0]            phy_rx_ack,
  input  logic                        phy_rx_valid
);

  localparam int WORD_W = BEAT_W + 2 + EPOCH_W;

  // fclk side
  logic                 fabric_rst;
  logic                 run;
  logic                 xf_rst;
  logic                 flush;
  logic                 lost_set;
  logic                 link_down;
  logic                 fifo_holds;
  logic                 beat_taken;
  logic                 marker_taken;
  logic [5:0]           outstanding;
  logic                 rate_half;
  logic                 switching;
  logic                 link_busy_f;
  logic                 wake_q;
  logic                 chan_busy_q;

  // lclk side
  logic                 lclk;
  logic                 cold;
  logic                 xl_rst;
  logic                 link_reset;
  logic                 framer_reset;
  logic                 gen;
  logic                 echo_wait;
  logic                 not_empty;
  logic [WORD_W-1:0]    rd_word;
  logic                 rd_en;
  logic [1:0]           words_sent;
  logic                 unsent;
  logic                 sync_sent;
  logic                 echo_seen;
  logic                 rx_valid;
  logic                 rx_gen;
  logic                 marker_sent;
  logic                 framer_busy;
  logic                 switch_hold;
  logic                 delta_valid;
  logic [ACK_COUNT_W-1:0] delta;
  logic                 markers_pending;
  logic                 link_busy_q;

  // Scan chains are stitched by the flow, which connects scan_in then.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [CHAN_SCAN_CHAINS-1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // clocks
  wfm_lclk_mux u_lclk_mux (
    .lclk_hi       (lclk_hi),
    .lclk_lo       (lclk_lo),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .lclk_rst_n    (lclk_rst_n),
    .fclk_rst_n    (fclk_rst_n),
    .wake          (wake_q),
    .link_busy     (link_busy_q),
    .rate_half     (rate_half),
    .cold          (cold),
    .tx_idle       (!phy_tx_valid),
    .switch_hold   (switch_hold),
    .phy_tx_half_q (phy_tx_half),
    .lclk          (lclk)
  );

  // resets and generation
  wfm_chan_reset u_chan_reset (
    .fclk                (fclk),
    .fclk_rst_n          (fclk_rst_n),
    .fifo_holds          (fifo_holds),
    .markers_outstanding (outstanding != 6'd0),
    .fabric_rst          (fabric_rst),
    .run                 (run),
    .xf_rst_q            (xf_rst),
    .flush               (flush),
    .lost_set            (lost_set),
    .mk_flush_q          (mk_flush),
    .link_down_f         (link_down),
    .lclk                (lclk),
    .lclk_rst_n          (lclk_rst_n),
    .sync_sent           (sync_sent),
    .echo_seen           (echo_seen),
    .rx_valid            (rx_valid),
    .rx_gen              (rx_gen),
    .cold                (cold),
    .xl_rst              (xl_rst),
    .link_reset_q        (link_reset),
    .gen_q               (gen),
    .echo_wait_q         (echo_wait)
  );

  // crossing FIFO
  wfm_xfifo #(
    .WORD_W (WORD_W)
  ) u_xfifo (
    .fclk            (fclk),
    .fabric_rst      (fabric_rst),
    .xf_rst          (xf_rst),
    .run             (run),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_marker_valid (in_marker_valid),
    .in_marker_epoch (in_marker_epoch),
    .in_ready_q      (in_ready),
    .in_beat_q       (beat_taken),
    .in_marker_q     (marker_taken),
    .fifo_holds      (fifo_holds),
    .lclk            (lclk),
    .cold            (cold),
    .xl_rst          (xl_rst),
    .rd_en           (rd_en),
    .words_sent      (words_sent),
    .not_empty       (not_empty),
    .unsent          (unsent),
    .rd_word         (rd_word)
  );

  // flit framer
  // A cold reset moves phy_tx_half at once, so tx_valid must fall on the same edge.
  assign framer_reset = link_reset || cold;

  wfm_framer #(
    .WORD_W (WORD_W)
  ) u_framer (
    .lclk           (lclk),
    .link_reset     (framer_reset),
    .not_empty      (not_empty),
    .rd_word        (rd_word),
    .rd_en          (rd_en),
    .gen            (gen),
    .echo_wait      (echo_wait),
    .switch_hold    (switch_hold),
    .sync_sent_q    (sync_sent),
    .marker_sent    (marker_sent),
    .busy           (framer_busy),
    .phy_tx_data_q  (phy_tx_data),
    .phy_tx_valid_q (phy_tx_valid),
    .words_sent_q   (words_sent)
  );

  // ack receive
  wfm_ack_rx u_ack_rx (
    .lclk          (lclk),
    .link_reset    (link_reset),
    .phy_rx_ack    (phy_rx_ack),
    .phy_rx_valid  (phy_rx_valid),
    .ack_valid_q   (rx_valid),
    .ack_gen_q     (rx_gen),
    .gen           (gen),
    .echo_wait     (echo_wait),
    .sync_sent     (sync_sent),
    .echo_seen     (echo_seen),
    .delta_valid_q (delta_valid),
    .delta_q       (delta)
  );

  // marker counters
  wfm_marker_count u_marker_count (
    .lclk          (lclk),
    .link_reset    (link_reset),
    .xl_rst        (xl_rst),
    .marker_sent   (marker_sent),
    .delta_valid   (delta_valid),
    .delta         (delta),
    .pending       (markers_pending),
    .fclk          (fclk),
    .fabric_rst    (fabric_rst),
    .xf_rst        (xf_rst),
    .run           (run),
    .marker_taken  (marker_taken),
    .flush         (flush),
    .mk_return_q   (mk_return),
    .outstanding_q (outstanding)
  );

  // channel registers
  wfm_chan_regs u_chan_regs (
    .fclk         (fclk),
    .fabric_rst   (fabric_rst),
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata_q  (reg_rdata),
    .reg_ready_q  (reg_ready),
    .beat_taken   (beat_taken),
    .marker_taken (marker_taken),
    .mk_return    (mk_return),
    .flush        (flush),
    .outstanding  (outstanding),
    .lost_set     (lost_set),
    .link_down    (link_down),
    .phy_tx_half  (phy_tx_half),
    .echo_wait    (echo_wait),
    .gen          (gen),
    .rate_half_q  (rate_half),
    .switching    (switching)
  );

  // link activity
  always_ff @(posedge lclk) begin
    if (cold) begin
      link_busy_q <= 1'b1;
    end else begin
      link_busy_q <= link_reset || echo_wait || framer_busy || not_empty || unsent || markers_pending || switch_hold;
    end
  end

  wfm_sync u_sync_link_busy (
    .clk   (fclk),
    .rst_n (!fabric_rst),
    .d     (link_busy_q),
    .q     (link_busy_f)
  );

  // Wake the link clocks and keep fclk running while the channel has work.
  // chan_busy leaves this flop. While fclk is gated, the top's clock control
  // opens the gate for a link reset from its own synchronizer of lclk_rst_n.
  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      wake_q <= 1'b1;
      chan_busy_q <= 1'b1;
    end else begin
      wake_q <= lclk_wake || fifo_holds || (outstanding != 6'd0) || link_down || switching;
      chan_busy_q <= fifo_holds || (outstanding != 6'd0) || link_down || switching || link_busy_f;
    end
  end

  assign chan_busy = chan_busy_q;

endmodule
