// Link clock gates, rate mux and rate switch
module wfm_lclk_mux (
  input  logic lclk_hi,
  input  logic lclk_lo,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic lclk_rst_n,
  input  logic fclk_rst_n,

  // gate requests
  input  logic wake,
  input  logic link_busy,

  // rate switch
  input  logic rate_half,
  input  logic cold,
  input  logic tx_idle,
  output logic switch_hold,
  output logic phy_tx_half_q,

  // muxed link clock
  output logic lclk
);

  logic link_rst_n_hi;
  logic fabric_rst_n_hi;
  logic link_rst_n_lo;
  logic fabric_rst_n_lo;
  logic cold_hi;
  logic cold_lo;

  logic wake_hi;
  logic busy_hi;
  logic target_hi;
  logic sel_lo_seen;
  logic gate_en_hi_q;
  logic [1:0] hold_hi_q;
  logic sel_hi_q;

  logic wake_lo;
  logic busy_lo;
  logic target_lo;
  logic sel_hi_seen;
  logic gate_en_lo_q;
  logic [1:0] hold_lo_q;
  logic sel_lo_q;

  logic clk_hi_gated;
  logic clk_lo_gated;
  logic clk_hi_sel;
  logic clk_lo_sel;
  logic clk_scan_sel;

  logic rate_req;
  logic rate_target_q;

  // resets in the raw clocks
  wfm_reset_sync u_rst_sync_link_hi (
    .clk       (lclk_hi),
    .rst_n_in  (lclk_rst_n),
    .rst_n_out (link_rst_n_hi)
  );

  wfm_reset_sync u_rst_sync_fabric_hi (
    .clk       (lclk_hi),
    .rst_n_in  (fclk_rst_n),
    .rst_n_out (fabric_rst_n_hi)
  );

  wfm_reset_sync u_rst_sync_link_lo (
    .clk       (lclk_lo),
    .rst_n_in  (lclk_rst_n),
    .rst_n_out (link_rst_n_lo)
  );

  wfm_reset_sync u_rst_sync_fabric_lo (
    .clk       (lclk_lo),
    .rst_n_in  (fclk_rst_n),
    .rst_n_out (fabric_rst_n_lo)
  );

  // The rate state survives a reset of one side and is cleared only when
  // both sides are in reset together.
  assign cold_hi = !link_rst_n_hi && !fabric_rst_n_hi;
  assign cold_lo = !link_rst_n_lo && !fabric_rst_n_lo;

  // requests into lclk_hi
  wfm_sync u_sync_wake_hi (
    .clk   (lclk_hi),
    .rst_n (link_rst_n_hi),
    .d     (wake),
    .q     (wake_hi)
  );

  wfm_sync u_sync_busy_hi (
    .clk   (lclk_hi),
    .rst_n (link_rst_n_hi),
    .d     (link_busy),
    .q     (busy_hi)
  );

  wfm_sync u_sync_target_hi (
    .clk   (lclk_hi),
    .rst_n (!cold_hi),
    .d     (rate_target_q),
    .q     (target_hi)
  );

  // Not reset, so that a cold reset still waits for the low-rate select to
  // be seen off before the full-rate clock is selected.
  wfm_sync u_sync_sel_lo (
    .clk   (lclk_hi),
    .rst_n (1'b1),
    .d     (sel_lo_q),
    .q     (sel_lo_seen)
  );

  // requests into lclk_lo
  wfm_sync u_sync_wake_lo (
    .clk   (lclk_lo),
    .rst_n (link_rst_n_lo),
    .d     (wake),
    .q     (wake_lo)
  );

  wfm_sync u_sync_busy_lo (
    .clk   (lclk_lo),
    .rst_n (link_rst_n_lo),
    .d     (link_busy),
    .q     (busy_lo)
  );

  wfm_sync u_sync_target_lo (
    .clk   (lclk_lo),
    .rst_n (!cold_lo),
    .d     (rate_target_q),
    .q     (target_lo)
  );

  wfm_sync u_sync_sel_hi (
    .clk   (lclk_lo),
    .rst_n (!cold_lo),
    .d     (sel_hi_q),
    .q     (sel_hi_seen)
  );

  // Hold each root gate on through a link reset and for three cycles after,
  // so the synchronous resets behind it are clocked.
  always_ff @(posedge lclk_hi) begin
    if (!link_rst_n_hi || !fabric_rst_n_hi) begin
      gate_en_hi_q <= 1'b1;
      hold_hi_q <= 2'd3;
    end else begin
      gate_en_hi_q <= wake_hi || busy_hi || (hold_hi_q != 2'd0);
      if (hold_hi_q != 2'd0) begin
        hold_hi_q <= hold_hi_q - 2'd1;
      end
    end
  end

  always_ff @(posedge lclk_lo) begin
    if (!link_rst_n_lo || !fabric_rst_n_lo) begin
      gate_en_lo_q <= 1'b1;
      hold_lo_q <= 2'd3;
    end else begin
      gate_en_lo_q <= wake_lo || busy_lo || (hold_lo_q != 2'd0);
      if (hold_lo_q != 2'd0) begin
        hold_lo_q <= hold_lo_q - 2'd1;
      end
    end
  end

  // Each select rises only once the other is seen low in its own clock,
  // so the two gated clocks never overlap.
  always_ff @(posedge lclk_hi) begin
    sel_hi_q <= !target_hi && !sel_lo_seen;
  end

  always_ff @(posedge lclk_lo) begin
    if (cold_lo) begin
      sel_lo_q <= 1'b0;
    end else begin
      sel_lo_q <= target_lo && !sel_hi_seen;
    end
  end

  // root gates
  wfm_icg u_gate_hi (
    .clk     (lclk_hi),
    .en      (gate_en_hi_q),
    .test_en (scan_en),
    .gclk    (clk_hi_gated)
  );

  wfm_icg u_gate_lo (
    .clk     (lclk_lo),
    .en      (gate_en_lo_q),
    .test_en (scan_en),
    .gclk    (clk_lo_gated)
  );

  // select gates, scan clock folded in
  wfm_icg u_mux_hi (
    .clk     (clk_hi_gated),
    .en      (sel_hi_q && !test_mode),
    .test_en (1'b0),
    .gclk    (clk_hi_sel)
  );

  wfm_icg u_mux_lo (
    .clk     (clk_lo_gated),
    .en      (sel_lo_q && !test_mode),
    .test_en (1'b0),
    .gclk    (clk_lo_sel)
  );

  wfm_icg u_mux_scan (
    .clk     (scan_clk),
    .en      (test_mode),
    .test_en (1'b0),
    .gclk    (clk_scan_sel)
  );

  wfm_clk_or3 u_clk_or (
    .a (clk_hi_sel),
    .b (clk_lo_sel),
    .c (clk_scan_sel),
    .y (lclk)
  );

  // rate request from the fclk register
  wfm_sync u_sync_rate (
    .clk   (lclk),
    .rst_n (!cold),
    .d     (rate_half),
    .q     (rate_req)
  );

  // The target moves only after the framer has stopped and the last switch
  // is complete, and is held until the new clock runs.
  assign switch_hold = (rate_req != rate_target_q) || (rate_target_q != phy_tx_half_q);

  always_ff @(posedge lclk) begin
    if (cold) begin
      rate_target_q <= 1'b0;
    end else if (rate_req != rate_target_q && rate_target_q == phy_tx_half_q && tx_idle) begin
      rate_target_q <= rate_req;
    end
  end

  // The selects only change while the muxed clock pauses, so the old select
  // is sampled on the last old edge and the new one on the first new edge.
  // A cold reset clears the target, so the rate output follows the selects
  // back to full rate like a switch, on the first edge of lclk_hi.
  always_ff @(posedge lclk) begin
    if (rate_target_q) begin
      phy_tx_half_q <= sel_lo_q;
    end else begin
      phy_tx_half_q <= !sel_hi_q;
    end
  end

endmodule
