// Channel reset handshake and generation
module wfm_chan_reset (
  // fclk side
  input  logic fclk,
  input  logic fclk_rst_n,
  input  logic fifo_holds,
  input  logic markers_outstanding,
  output logic fabric_rst,
  output logic run,
  output logic xf_rst_q,
  output logic flush,
  output logic lost_set,
  output logic mk_flush_q,
  output logic link_down_f,

  // lclk side
  input  logic lclk,
  input  logic lclk_rst_n,
  input  logic sync_sent,
  input  logic echo_seen,
  input  logic rx_valid,
  input  logic rx_gen,
  output logic cold,
  output logic xl_rst,
  output logic link_reset_q,
  output logic gen_q,
  output logic echo_wait_q
);

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    DRAIN   = 2'd1,
    XRESET  = 2'd2,
    RELEASE = 2'd3
  } state_t;

  logic       fabric_rst_n;
  logic       link_rst_n_f;
  logic       xreset_ack_f;
  state_t     state_q;
  state_t     state_next;
  logic [3:0] drain_q;

  logic       link_rst_n_l;
  logic       fabric_rst_n_l;
  logic       xreset_l;
  logic       xreset_seen_q;
  logic       xreset_ack_q;
  logic       link_reset_next;

  // fclk reset synchronizers
  wfm_reset_sync u_rst_sync_fclk (
    .clk       (fclk),
    .rst_n_in  (fclk_rst_n),
    .rst_n_out (fabric_rst_n)
  );

  wfm_reset_sync u_rst_sync_link (
    .clk       (fclk),
    .rst_n_in  (lclk_rst_n),
    .rst_n_out (link_rst_n_f)
  );

  assign fabric_rst = !fabric_rst_n;

  // lclk side status seen from fclk
  wfm_sync u_sync_xreset_ack (
    .clk   (fclk),
    .rst_n (fabric_rst_n),
    .d     (xreset_ack_q),
    .q     (xreset_ack_f)
  );

  // handshake state
  always_comb begin
    state_next = state_q;
    case (state_q)
      RUN: begin
        if (!link_rst_n_f) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_q == 4'd0) begin
          state_next = XRESET;
        end
      end
      XRESET: begin
        if (xreset_ack_f && link_rst_n_f) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!xreset_ack_f) begin
          state_next = RUN;
        end
      end
    endcase
  end

  assign flush = (state_q == DRAIN) && (drain_q == 4'd0);

  // The drain takes the words that arrive in the 6 cycles after in_ready
  // falls, so every word and marker that dispatch sends then is counted.
  always_ff @(posedge fclk) begin
    if (fabric_rst) begin
      state_q <= XRESET;
      xf_rst_q <= 1'b1;
      drain_q <= 4'd0;
      mk_flush_q <= 1'b0;
    end else begin
      state_q <= state_next;
      xf_rst_q <= (state_next == XRESET);
      mk_flush_q <= flush;
      if (state_q == RUN) begin
        drain_q <= 4'd8;
      end else if (drain_q != 4'd0) begin
        drain_q <= drain_q - 4'd1;
      end
    end
  end

  assign run = (state_q == RUN);
  assign link_down_f = !run || !link_rst_n_f;
  assign lost_set = flush && (fifo_holds || markers_outstanding);

  // lclk reset synchronizers
  wfm_reset_sync u_rst_sync_lclk (
    .clk       (lclk),
    .rst_n_in  (lclk_rst_n),
    .rst_n_out (link_rst_n_l)
  );

  wfm_reset_sync u_rst_sync_fabric (
    .clk       (lclk),
    .rst_n_in  (fclk_rst_n),
    .rst_n_out (fabric_rst_n_l)
  );

  assign cold = !link_rst_n_l && !fabric_rst_n_l;

  // crossing reset from the fclk side
  wfm_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_xreset (
    .clk   (lclk),
    .rst_n (!cold),
    .d     (xf_rst_q),
    .q     (xreset_l)
  );

  assign xl_rst = xreset_l;

  // A port reset holds the link side until the fclk side has run a whole
  // crossing reset after the port released, so both sides leave together.
  assign link_reset_next = !link_rst_n_l || xreset_l || (link_reset_q && !xreset_seen_q);

  always_ff @(posedge lclk) begin
    if (cold) begin
      link_reset_q <= 1'b1;
      xreset_seen_q <= 1'b0;
      xreset_ack_q <= 1'b0;
      echo_wait_q <= 1'b1;

      // Take the inverse of the generation in the ack word that the PHY
      // holds, so that a stale word with count 0 is never taken as the echo.
      gen_q <= rx_valid && !rx_gen;
    end else begin
      link_reset_q <= link_reset_next;
      xreset_ack_q <= xreset_l && link_rst_n_l;

      // track the crossing reset of this link reset
      if (!link_rst_n_l) begin
        xreset_seen_q <= 1'b0;
      end else if (xreset_l) begin
        xreset_seen_q <= 1'b1;
      end else if (!link_reset_q) begin
        xreset_seen_q <= 1'b0;
      end

      // Flip the generation once per reset, but not while the echo of the
      // last SYNC is still awaited, so an old generation never comes back.
      // No echo is taken while the link side is in reset: the framer's SYNC
      // flag and the ack word clear only after the reset's first edge.
      if (link_reset_next && !link_reset_q) begin
        if (!echo_wait_q) begin
          gen_q <= !gen_q;
        end
        echo_wait_q <= 1'b1;
      end else if (echo_seen && sync_sent && !link_reset_q) begin
        echo_wait_q <= 1'b0;
      end
    end
  end

endmodule
