// Dispatch to the channel partitions
module wfm_dispatch
  import wfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // list appends from ingest
  input  logic                  list_push,
  input  logic [1:0]            list_channel,
  input  logic [CHANNELS-1:0]   channel_wake,
  input  logic [POOL_IDX_W:0]   accepted_count [CHANNELS],

  // pool read and entry release
  output logic                  pool_rd_en,
  output logic [POOL_IDX_W-1:0] pool_rd_index,
  input  logic [BEAT_W-1:0]     pool_rd_beat,
  input  logic [POOL_IDX_W-1:0] pool_rd_link,
  output logic                  free_push,
  output logic [POOL_IDX_W-1:0] free_index,

  // epoch close
  input  logic                  close_valid,
  input  logic [EPOCH_W-1:0]    close_epoch,

  // markers for retire
  output logic [CHANNELS-1:0]   marker_sent,
  output logic [EPOCH_W-1:0]    marker_sent_epoch [CHANNELS],
  output logic [EPOCH_W-1:0]    marker_next_epoch [CHANNELS],

  // partition inputs
  output logic [CHANNELS-1:0]   in_valid,
  output logic [BEAT_W-1:0]     in_data [CHANNELS],
  output logic [CHANNELS-1:0]   in_marker_valid,
  output logic [EPOCH_W-1:0]    in_marker_epoch [CHANNELS],
  input  logic [CHANNELS-1:0]   in_ready,
  output logic [CHANNELS-1:0]   lclk_wake,

  output logic                  busy
);

  localparam int COUNT_W = POOL_IDX_W + 1;

  // per channel list state
  logic [COUNT_W-1:0]    list_count_q [CHANNELS];
  logic [POOL_IDX_W-1:0] head_q [CHANNELS];
  logic [POOL_IDX_W-1:0] head [CHANNELS];
  logic [COUNT_W-1:0]    dispatched_q [CHANNELS];

  // marker queues, one slot per epoch
  logic [COUNT_W-1:0]    queue_count_q [EPOCHS][CHANNELS];
  logic [EPOCH_W-1:0]    queue_pending_q [CHANNELS];
  logic [EPOCH_W-1:0]    queue_epoch_q [CHANNELS];

  // arbitration
  logic [CHANNELS-1:0]   credit;
  logic [CHANNELS-1:0]   eligible;
  logic [CHANNELS-1:0]   grant;
  logic                  grant_any;
  logic [1:0]            grant_channel;
  logic [1:0]            last_grant_q;
  logic [CHANNELS-1:0]   marker_go;

  // read stage, then the stage of the pool read register
  logic                  read_valid_q;
  logic [1:0]            read_channel_q;
  logic [CHANNELS-1:0]   read_marker_q;
  logic [EPOCH_W-1:0]    read_marker_epoch_q [CHANNELS];
  logic                  entry_valid_q;
  logic [1:0]            entry_channel_q;
  logic [CHANNELS-1:0]   entry_marker_q;
  logic [EPOCH_W-1:0]    entry_marker_epoch_q [CHANNELS];

  logic                  free_push_q;
  logic [POOL_IDX_W-1:0] free_index_q;
  logic [CHANNELS-1:0]   rep_busy;

  function automatic logic [EPOCH_W-1:0] next_epoch(input logic [EPOCH_W-1:0] epoch);
    if (epoch == EPOCH_W'(EPOCHS - 1)) begin
      return '0;
    end
    return epoch + 1'b1;
  endfunction

  // pick the head, from the read register while the last read's link is in flight
  for (genvar c = 0; c < CHANNELS; c++) begin : g_head
    assign head[c] = (entry_valid_q && (entry_channel_q == 2'(c))) ? pool_rd_link : head_q[c];

    assign eligible[c] = (list_count_q[c] != '0) && credit[c] &&
                         !(read_valid_q && (read_channel_q == 2'(c)));
  end

  // round robin from the channel after the last grant
  always_comb begin
    grant = '0;
    grant_channel = '0;
    for (int step = CHANNELS; step >= 1; step--) begin
      if (eligible[2'(32'(last_grant_q) + step)]) begin
        grant = '0;
        grant[2'(32'(last_grant_q) + step)] = 1'b1;
        grant_channel = 2'(32'(last_grant_q) + step);
      end
    end
  end

  assign grant_any = |eligible;
  assign pool_rd_en = grant_any;
  assign pool_rd_index = head[grant_channel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= '0;
    end else if (grant_any) begin
      last_grant_q <= grant_channel;
    end
  end

  // list length, head and dispatched count per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_list
    logic               push;
    logic [COUNT_W-1:0] count_up;
    logic [COUNT_W-1:0] count_down;

    assign push = list_push && (list_channel == 2'(c));

    // both neighbours ahead of the grant, so the grant only selects
    assign count_up = list_count_q[c] + 1'b1;
    assign count_down = list_count_q[c] - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_count_q[c] <= '0;
      end else if (push && !grant[c]) begin
        list_count_q[c] <= count_up;
      end else if (grant[c] && !push) begin
        list_count_q[c] <= count_down;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[c] <= POOL_IDX_W'(c);
      end else if (entry_valid_q && (entry_channel_q == 2'(c))) begin
        head_q[c] <= pool_rd_link;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dispatched_q[c] <= '0;
      end else if (grant[c]) begin
        dispatched_q[c] <= dispatched_q[c] + 1'b1;
      end
    end
  end

  // marker queues and the marker lane decision
  for (genvar c = 0; c < CHANNELS; c++) begin : g_marker
    logic [COUNT_W-1:0] target_q;
    logic [COUNT_W-1:0] following;
    logic [EPOCH_W-1:0] following_epoch;
    logic [COUNT_W-1:0] distance;
    logic               reached;
    logic               one_short;
    logic               pending;
    logic               second;

    assign pending = queue_pending_q[c] != '0;
    assign second = queue_pending_q[c] > EPOCH_W'(1);

    // The counts wrap, but they never drift more than the pool size apart,
    // so the sign of the difference orders them.
    assign distance = dispatched_q[c] - target_q;
    assign reached = !distance[COUNT_W-1];
    assign one_short = distance == '1;

    // beside the beat that completes the count, else alone on an empty list
    assign marker_go[c] = pending && (grant[c] ? (reached || one_short) :
                          (reached && (list_count_q[c] == '0) && credit[c]));

    // keep the head marker's count in a register, to keep the lookup out of the decision
    assign following_epoch = next_epoch(queue_epoch_q[c]);

    always_comb begin
      following = '0;
      for (int e = 0; e < EPOCHS; e++) begin
        if (following_epoch == EPOCH_W'(e)) begin
          following = queue_count_q[e][c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (marker_go[c] && second) begin
        target_q <= following;
      end else if (close_valid && (marker_go[c] || !pending)) begin
        target_q <= accepted_count[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_pending_q[c] <= '0;
        queue_epoch_q[c] <= '0;
      end else begin
        if (close_valid && !marker_go[c]) begin
          queue_pending_q[c] <= queue_pending_q[c] + 1'b1;
        end else if (marker_go[c] && !close_valid) begin
          queue_pending_q[c] <= queue_pending_q[c] - 1'b1;
        end
        if (marker_go[c]) begin
          queue_epoch_q[c] <= following_epoch;
        end
      end
    end

    for (genvar e = 0; e < EPOCHS; e++) begin : g_slot
      always_ff @(posedge clk) begin
        if (close_valid && (close_epoch == EPOCH_W'(e))) begin
          queue_count_q[e][c] <= accepted_count[c];
        end
      end
    end

    assign marker_next_epoch[c] = queue_epoch_q[c];
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_marker_q <= '0;
      entry_valid_q <= 1'b0;
      entry_marker_q <= '0;
      free_push_q <= 1'b0;
    end else begin
      read_valid_q <= grant_any;
      read_marker_q <= marker_go;
      entry_valid_q <= read_valid_q;
      entry_marker_q <= read_marker_q;
      free_push_q <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      read_channel_q <= grant_channel;
      free_index_q <= pool_rd_index;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      entry_channel_q <= read_channel_q;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    always_ff @(posedge clk) begin
      if (marker_go[c]) begin
        read_marker_epoch_q[c] <= queue_epoch_q[c];
      end
    end

    always_ff @(posedge clk) begin
      if (read_marker_q[c]) begin
        entry_marker_epoch_q[c] <= read_marker_epoch_q[c];
      end
    end

    assign marker_sent_epoch[c] = read_marker_epoch_q[c];
  end

  assign marker_sent = read_marker_q;
  assign free_push = free_push_q;
  assign free_index = free_index_q;

  // repeater registers above each partition
  for (genvar c = 0; c < CHANNELS; c++) begin : g_rep
    logic                  rep_valid_q;
    logic [BEAT_W-1:0]     rep_data_q;
    logic                  rep_marker_valid_q;
    logic [EPOCH_W-1:0]    rep_marker_epoch_q;
    logic                  rep_ready_q;
    logic                  rep_wake_q;
    logic                  beat_here;
    logic                  work;

    assign beat_here = entry_valid_q && (entry_channel_q == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rep_valid_q <= 1'b0;
        rep_marker_valid_q <= 1'b0;
        rep_ready_q <= 1'b0;
        rep_wake_q <= 1'b0;
      end else begin
        rep_valid_q <= beat_here;
        rep_marker_valid_q <= entry_marker_q[c];
        rep_ready_q <= in_ready[c];
        rep_wake_q <= work;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_here) begin
        rep_data_q <= pool_rd_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_marker_q[c]) begin
        rep_marker_epoch_q <= entry_marker_epoch_q[c];
      end
    end

    // work for the channel anywhere between the hash and the repeater
    assign work = channel_wake[c] || (list_count_q[c] != '0) || (queue_pending_q[c] != '0) ||
                  (read_valid_q && (read_channel_q == 2'(c))) || beat_here ||
                  read_marker_q[c] || entry_marker_q[c] || rep_valid_q || rep_marker_valid_q;

    assign credit[c] = rep_ready_q;
    assign rep_busy[c] = rep_valid_q || rep_marker_valid_q;

    assign in_valid[c] = rep_valid_q;
    assign in_data[c] = rep_data_q;
    assign in_marker_valid[c] = rep_marker_valid_q;
    assign in_marker_epoch[c] = rep_marker_epoch_q;
    assign lclk_wake[c] = rep_wake_q;
  end

  // activity for the sleep decision
  always_comb begin
    busy = read_valid_q || entry_valid_q || free_push_q || (read_marker_q != '0) ||
           (entry_marker_q != '0) || (rep_busy != '0);
    for (int c = 0; c < CHANNELS; c++) begin
      if ((list_count_q[c] != '0) || (queue_pending_q[c] != '0)) begin
        busy = 1'b1;
      end
    end
  end

endmodule
