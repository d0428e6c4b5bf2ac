// Fabric ingest
module wfm_ingest
  import wfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sleep_ok,

  // fabric port
  input  logic                  wr_valid,
  input  logic [DATA_W-1:0]     wr_data,
  input  logic [BE_W-1:0]       wr_byte_en,
  input  logic [HDR_W-1:0]      wr_header,
  output logic                  wr_ready,

  // free list
  output logic                  alloc_pop,
  input  logic [POOL_IDX_W-1:0] alloc_index,
  input  logic [POOL_IDX_W:0]   free_count,

  // pool write
  output logic                  pool_wr_en,
  output logic [POOL_IDX_W-1:0] pool_wr_index,
  output logic [BEAT_W-1:0]     pool_wr_beat,
  output logic [POOL_IDX_W-1:0] pool_wr_link,
  output logic [1:0]            pool_wr_channel,

  // channels with a write in the hash or pool write stage
  output logic [CHANNELS-1:0]   channel_wake,

  // writes accepted per channel, for the release collector
  output logic [POOL_IDX_W:0]   accepted_count [CHANNELS],

  output logic                  busy,
  output logic [31:0]           write_total
);

  localparam int LINE_PAIRS = (HDR_W - 6) / 2;
  localparam int COUNT_W = POOL_IDX_W + 1;

  logic                  wr_ready_q;
  logic                  accept;
  logic                  free_ok_now;
  logic                  free_ok_after;

  logic                  port_valid_q;
  logic [BEAT_W-1:0]     port_beat_q;
  logic [1:0]            hash;
  logic [CHANNELS-1:0]   hash_wake;

  logic                  stage_valid_q;
  logic [BEAT_W-1:0]     stage_beat_q;
  logic [1:0]            stage_channel_q;
  logic [POOL_IDX_W-1:0] stage_link_q;

  logic [POOL_IDX_W-1:0] tail_q [CHANNELS];
  logic [COUNT_W-1:0]    accepted_q [CHANNELS];
  logic [31:0]           write_total_q;

  // port register
  assign accept = wr_valid && wr_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  // Load the beat on ready alone, so the late wr_valid port does not fan
  // out to every data flop.
  always_ff @(posedge clk) begin
    if (wr_ready_q) begin
      port_beat_q <= {wr_header, wr_byte_en, wr_data};
    end
  end

  // Keep 8 entries free after every write already accepted, counting the one
  // offered at this edge, so the check uses the port valid directly.
  assign free_ok_now = free_count >= COUNT_W'(8 + 32'(port_valid_q));
  assign free_ok_after = free_count >= COUNT_W'(9 + 32'(port_valid_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready_q <= 1'b0;
    end else begin
      wr_ready_q <= !sleep_ok && (accept ? free_ok_after : free_ok_now);
    end
  end

  // mask with the reset, which asserts at once, so no beat is taken at the edge that starts it
  assign wr_ready = wr_ready_q && rst_n;

  // fold the line address two bits at a time
  always_comb begin
    hash = '0;
    for (int pair = 0; pair < LINE_PAIRS; pair++) begin
      hash = hash ^ port_beat_q[DATA_W + BE_W + 6 + 2*pair +: 2];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_wake
    assign hash_wake[c] = port_valid_q && (hash == 2'(c));
    assign channel_wake[c] = hash_wake[c] || (stage_valid_q && (stage_channel_q == 2'(c)));
  end

  // allocate the next tail entry
  assign alloc_pop = port_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid_q) begin
      stage_beat_q <= port_beat_q;
      stage_channel_q <= hash;
      stage_link_q <= alloc_index;
    end
  end

  // count accepted writes per channel as soon as the hash is known
  for (genvar c = 0; c < CHANNELS; c++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_q[c] <= '0;
      end else if (hash_wake[c]) begin
        accepted_q[c] <= accepted_q[c] + 1'b1;
      end
    end

    assign accepted_count[c] = accepted_q[c];
  end

  // fill the tail entry and link it to the new tail
  for (genvar c = 0; c < CHANNELS; c++) begin : g_tail
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q[c] <= POOL_IDX_W'(c);
      end else if (stage_valid_q && (stage_channel_q == 2'(c))) begin
        tail_q[c] <= stage_link_q;
      end
    end
  end

  assign pool_wr_en = stage_valid_q;
  assign pool_wr_index = tail_q[stage_channel_q];
  assign pool_wr_beat = stage_beat_q;
  assign pool_wr_link = stage_link_q;
  assign pool_wr_channel = stage_channel_q;

  // WRITES register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_total_q <= '0;
    end else if (port_valid_q) begin
      write_total_q <= write_total_q + 1'b1;
    end
  end

  assign write_total = write_total_q;
  assign busy = port_valid_q || stage_valid_q;

endmodule
