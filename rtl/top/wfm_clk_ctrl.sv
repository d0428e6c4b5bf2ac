// Fabric clock control
module wfm_clk_ctrl
  import wfm_pkg::*;
(
  input  logic                fclk,
  input  logic                fclk_rst_n,
  input  logic                scan_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [CHANNELS-1:0] lclk_rst_n,

  // wake and sleep
  input  logic                wr_valid,
  input  logic                rel_valid,
  input  logic                reg_wake,
  input  logic                gate_allow,
  input  logic                idle,

  // clock branches and their resets
  output logic                fclk_free,
  output logic                fclk_gated,
  output logic                rst_free_n,
  output logic                rst_gated_n,

  output logic                gate_on,
  output logic                sleep_ok,
  output logic [CHANNELS-1:0] link_in_reset
);

  localparam int HOLD_CYCLES = 4;

  logic                fclk_muxed;
  logic                gate_en_q;
  logic                closing_q;
  logic                wake_q;
  logic [2:0]          hold_q;
  logic [CHANNELS-1:0] lclk_rst_held_n;
  logic [CHANNELS-1:0] lclk_rst_sync_n;
  logic                any_reset;

  // test clock mux ahead of both branches
  wfm_clk_mux2 u_test_mux (
    .clk0    (fclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (fclk_muxed)
  );

  // free-running branch, built from the same gate cell as the gated one
  wfm_icg u_free_gate (
    .clk     (fclk_muxed),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (fclk_free)
  );

  wfm_icg u_root_gate (
    .clk     (fclk_muxed),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (fclk_gated)
  );

  // release reset on each branch
  wfm_reset_sync u_rst_sync_free (
    .clk       (fclk_free),
    .rst_n_in  (fclk_rst_n),
    .rst_n_out (rst_free_n)
  );

  wfm_reset_sync u_rst_sync_gated (
    .clk       (fclk_gated),
    .rst_n_in  (fclk_rst_n),
    .rst_n_out (rst_gated_n)
  );

  // Watch the link resets so that the gate opens for a channel reset while
  // asleep. A reset synchronizer holds each link reset, however short, until
  // the free branch has seen it, and its level reaches the sleep decision
  // only through the two-stage synchronizer.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_link_rst
    wfm_reset_sync u_hold (
      .clk       (fclk_free),
      .rst_n_in  (lclk_rst_n[c]),
      .rst_n_out (lclk_rst_held_n[c])
    );
  end

  wfm_sync #(
    .WIDTH       (CHANNELS),
    .RESET_VALUE ('0)
  ) u_sync_lclk_rst (
    .clk   (fclk_free),
    .rst_n (rst_free_n),
    .d     (lclk_rst_held_n),
    .q     (lclk_rst_sync_n)
  );

  assign link_in_reset = ~lclk_rst_sync_n;

  // hold the gate open through every reset and a few cycles after it
  assign any_reset = !rst_free_n || !rst_gated_n || !(&lclk_rst_sync_n);

  always_ff @(posedge fclk_free) begin
    if (any_reset) begin
      hold_q <= 3'(HOLD_CYCLES);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 3'd1;
    end
  end

  // sample wake requests on the free branch
  always_ff @(posedge fclk_free) begin
    if (!rst_free_n) begin
      wake_q <= 1'b0;
    end else begin
      wake_q <= wr_valid || rel_valid;
    end
  end

  // The readies fall on the edge after sleep_ok rises and the gate closes one
  // edge later, so no handshake can complete on the last gated edge.
  assign sleep_ok = gate_allow && idle && !wake_q && !reg_wake && (hold_q == '0) && !any_reset;

  always_ff @(posedge fclk_free) begin
    if (!rst_free_n) begin
      closing_q <= 1'b0;
      gate_en_q <= 1'b1;
    end else begin
      closing_q <= sleep_ok;
      gate_en_q <= !(closing_q && sleep_ok);
    end
  end

  assign gate_on = gate_en_q;

endmodule
