// Epoch table and retire
module wfm_retire
  import wfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // close from the release collector
  input  logic                   close_valid,
  input  logic [UNITS-1:0]       close_mask,
  output logic [EPOCH_W-1:0]     close_epoch,
  output logic                   table_full,

  // markers leaving dispatch
  input  logic [CHANNELS-1:0]    marker_sent,
  input  logic [EPOCH_W-1:0]     marker_sent_epoch [CHANNELS],
  input  logic [EPOCH_W-1:0]     marker_next_epoch [CHANNELS],

  // marker returns from the partitions
  input  logic [MK_RETURN_W-1:0] mk_return [CHANNELS],
  input  logic [CHANNELS-1:0]    mk_flush,

  // ack port
  output logic                   ack_valid,
  output logic [UNITS-1:0]       ack_units,

  output logic [EPOCH_W-1:0]     in_flight,
  output logic                   busy,
  output logic [31:0]            retire_total
);

  logic [UNITS-1:0]       mask_q [EPOCHS];
  logic [CHANNELS-1:0]    sent_q [EPOCHS];
  logic [CHANNELS-1:0]    returned_q [EPOCHS];
  logic [EPOCHS-1:0]      head_onehot_q;
  logic [EPOCHS-1:0]      tail_onehot_q;
  logic [EPOCH_W-1:0]     tail_q;
  logic [EPOCH_W-1:0]     in_flight_q;
  logic [EPOCH_W-1:0]     return_epoch_q [CHANNELS];

  logic [MK_RETURN_W-1:0] mk_return_q [CHANNELS];
  logic [CHANNELS-1:0]    mk_flush_q;

  logic                   retire;
  logic [CHANNELS-1:0]    head_returned;
  logic [UNITS-1:0]       head_mask;
  logic                   ack_valid_q;
  logic [UNITS-1:0]       ack_units_q;
  logic [31:0]            retire_total_q;

  logic [EPOCH_W-1:0]     return_plus1 [CHANNELS];
  logic [EPOCH_W-1:0]     return_plus2 [CHANNELS];
  logic [EPOCH_W-1:0]     return_plus3 [CHANNELS];

  function automatic logic [EPOCH_W-1:0] next_epoch(input logic [EPOCH_W-1:0] epoch);
    if (epoch == EPOCH_W'(EPOCHS - 1)) begin
      return '0;
    end
    return epoch + 1'b1;
  endfunction

  // register returns at the table, since they cross the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        mk_return_q[c] <= '0;
      end
      mk_flush_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        mk_return_q[c] <= mk_return[c];
      end
      mk_flush_q <= mk_flush;
    end
  end

  // select the head epoch with the one-hot copy of the head, to keep the loop short
  always_comb begin
    head_returned = '0;
    head_mask = '0;
    for (int e = 0; e < EPOCHS; e++) begin
      head_returned = head_returned | (returned_q[e] & {CHANNELS{head_onehot_q[e]}});
      head_mask = head_mask | (mask_q[e] & {UNITS{head_onehot_q[e]}});
    end
  end

  // retire it once all four markers are back
  assign retire = (in_flight_q != '0) && (&head_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      ack_units_q <= head_mask;
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_units = ack_units_q;

  // head, tail and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_onehot_q <= EPOCHS'(1);
      tail_q <= '0;
      tail_onehot_q <= EPOCHS'(1);
      in_flight_q <= '0;
    end else begin
      if (retire) begin
        head_onehot_q <= {head_onehot_q[EPOCHS-2:0], head_onehot_q[EPOCHS-1]};
      end
      if (close_valid) begin
        tail_q <= next_epoch(tail_q);
        tail_onehot_q <= {tail_onehot_q[EPOCHS-2:0], tail_onehot_q[EPOCHS-1]};
      end
      if (close_valid && !retire) begin
        in_flight_q <= in_flight_q + 1'b1;
      end else if (retire && !close_valid) begin
        in_flight_q <= in_flight_q - 1'b1;
      end
    end
  end

  assign close_epoch = tail_q;
  assign table_full = in_flight_q == EPOCH_W'(EPOCHS);

  // next marker to return on each channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_return
    assign return_plus1[c] = next_epoch(return_epoch_q[c]);
    assign return_plus2[c] = next_epoch(return_plus1[c]);
    assign return_plus3[c] = next_epoch(return_plus2[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_epoch_q[c] <= '0;
      end else if (mk_flush_q[c]) begin
        return_epoch_q[c] <= marker_next_epoch[c];
      end else begin
        case (mk_return_q[c])
          2'd1: return_epoch_q[c] <= return_plus1[c];
          2'd2: return_epoch_q[c] <= return_plus2[c];
          2'd3: return_epoch_q[c] <= return_plus3[c];
          default: return_epoch_q[c] <= return_epoch_q[c];
        endcase
      end
    end
  end

  // epoch table
  for (genvar e = 0; e < EPOCHS; e++) begin : g_epoch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_q[e] <= '0;
      end else if (retire && head_onehot_q[e]) begin
        mask_q[e] <= '0;
      end else if (close_valid && tail_onehot_q[e]) begin
        mask_q[e] <= close_mask;
      end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      logic returned_now;

      // set by a return increment or by a flush of every sent marker
      assign returned_now =
          ((mk_return_q[c] != 2'd0) && (return_epoch_q[c] == EPOCH_W'(e))) ||
          ((mk_return_q[c] >= 2'd2) && (return_plus1[c] == EPOCH_W'(e))) ||
          ((mk_return_q[c] == 2'd3) && (return_plus2[c] == EPOCH_W'(e))) ||
          (mk_flush_q[c] && sent_q[e][c]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sent_q[e][c] <= 1'b0;
          returned_q[e][c] <= 1'b0;
        end else if (retire && head_onehot_q[e]) begin
          sent_q[e][c] <= 1'b0;
          returned_q[e][c] <= 1'b0;
        end else begin
          if (marker_sent[c] && (marker_sent_epoch[c] == EPOCH_W'(e))) begin
            sent_q[e][c] <= 1'b1;
          end
          if (returned_now) begin
            returned_q[e][c] <= 1'b1;
          end
        end
      end
    end
  end

  // EPOCHS_DONE register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_total_q <= '0;
    end else if (retire) begin
      retire_total_q <= retire_total_q + 1'b1;
    end
  end

  assign retire_total = retire_total_q;
  assign in_flight = in_flight_q;
  assign busy = (in_flight_q != '0) || ack_valid_q;

endmodule
