// Marker sent and acked counters
module wfm_marker_count
  import wfm_pkg::*;
(
  // lclk side
  input  logic                   lclk,
  input  logic                   link_reset,
  input  logic                   xl_rst,
  input  logic                   marker_sent,
  input  logic                   delta_valid,
  input  logic [ACK_COUNT_W-1:0] delta,
  output logic                   pending,

  // fclk side
  input  logic                   fclk,
  input  logic                   fabric_rst,
  input  logic                   xf_rst,
  input  logic                   run,
  input  logic                   marker_taken,
  input  logic                   flush,
  output logic [MK_RETURN_W-1:0] mk_return_q,
  output logic [5:0]             outstanding_q
);

  localparam int COUNT_W = 8;

  logic [COUNT_W-1:0]     sent_q;
  logic [COUNT_W-1:0]     target_q;
  logic [COUNT_W-1:0]     acked_q;
  logic [COUNT_W-1:0]     acked_next;
  logic [MK_COUNT_W-1:0]  acked_gray_q;
  logic [COUNT_W-1:0]     unacked;
  logic [COUNT_W-1:0]     take;

  logic [MK_COUNT_W-1:0]  acked_gray_f;
  logic [MK_COUNT_W-1:0]  acked_f;
  logic [MK_COUNT_W-1:0]  returned_q;
  logic [MK_COUNT_W-1:0]  step_full;
  logic [MK_RETURN_W-1:0] step;

  function automatic logic [MK_COUNT_W-1:0] to_gray(input logic [MK_COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [MK_COUNT_W-1:0] from_gray(input logic [MK_COUNT_W-1:0] value);
    logic [MK_COUNT_W-1:0] result;
    result[MK_COUNT_W-1] = value[MK_COUNT_W-1];
    for (int i = MK_COUNT_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // markers sent and the acked target, clamped to the markers sent
  assign unacked = sent_q - target_q;
  assign take = (delta[ACK_COUNT_W-1:COUNT_W] != '0 || delta[COUNT_W-1:0] > unacked) ? unacked : delta[COUNT_W-1:0];

  always_ff @(posedge lclk) begin
    if (link_reset) begin
      sent_q <= '0;
      target_q <= '0;
    end else begin
      if (marker_sent) begin
        sent_q <= sent_q + COUNT_W'(1);
      end
      if (delta_valid) begin
        target_q <= target_q + take;
      end
    end
  end

  // Step the acked count by one per cycle, so its Gray code changes one bit
  // per edge; it holds through a link reset until the crossing reset.
  assign acked_next = acked_q + COUNT_W'(1);

  always_ff @(posedge lclk) begin
    if (xl_rst) begin
      acked_q <= '0;
      acked_gray_q <= '0;
    end else if (!link_reset && acked_q != target_q) begin
      acked_q <= acked_next;
      acked_gray_q <= to_gray(acked_next[MK_COUNT_W-1:0]);
    end
  end

  assign pending = (sent_q != acked_q);

  // acked count seen from fclk
  wfm_sync #(
    .WIDTH (MK_COUNT_W)
  ) u_sync_acked (
    .clk   (fclk),
    .rst_n (!fabric_rst),
    .d     (acked_gray_q),
    .q     (acked_gray_f)
  );

  // return increment, at most three a cycle with the rest carried
  assign acked_f = from_gray(acked_gray_f);
  assign step_full = acked_f - returned_q;
  assign step = (step_full > MK_COUNT_W'(3)) ? 2'd3 : step_full[MK_RETURN_W-1:0];

  always_ff @(posedge fclk) begin
    if (xf_rst) begin
      returned_q <= '0;
      mk_return_q <= '0;
    end else if (run) begin
      returned_q <= returned_q + MK_COUNT_W'(step);
      mk_return_q <= step;
    end else begin
      mk_return_q <= '0;
    end
  end

  // markers sent to this channel and not yet returned
  always_ff @(posedge fclk) begin
    if (fabric_rst || flush) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 6'(marker_taken) - 6'(mk_return_q);
    end
  end

endmodule
