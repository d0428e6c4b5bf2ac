// Dirty-data pool and free list
module wfm_pool
  import wfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // allocate
  input  logic                  alloc_pop,
  output logic [POOL_IDX_W-1:0] alloc_index,
  output logic [POOL_IDX_W:0]   free_count,

  // release an entry after its read
  input  logic                  free_push,
  input  logic [POOL_IDX_W-1:0] free_index,

  // entry write from ingest
  input  logic                  wr_en,
  input  logic [POOL_IDX_W-1:0] wr_index,
  input  logic [BEAT_W-1:0]     wr_beat,
  input  logic [POOL_IDX_W-1:0] wr_link,

  // entry read for dispatch
  input  logic                  rd_en,
  input  logic [POOL_IDX_W-1:0] rd_index,
  output logic [BEAT_W-1:0]     rd_beat,
  output logic [POOL_IDX_W-1:0] rd_link
);

  localparam int SLICES = POOL_WORD_W / 64;
  localparam int BANKS = 2;
  localparam int ENTRY_W = BEAT_W + POOL_IDX_W;
  localparam int RESERVED = CHANNELS;
  localparam int USABLE = POOL_ENTRIES - RESERVED;

  logic [POOL_WORD_W-1:0]     wr_word;
  logic [POOL_WORD_W-1:0]     rd_word [BANKS];
  logic                       rd_bank_q;
  logic                       rd_pending_q;
  logic [ENTRY_W-1:0]         rd_entry_q;

  logic [POOL_IDX_W-1:0]      free_q [POOL_ENTRIES];
  logic [POOL_IDX_W-1:0]      free_rd_ptr_q;
  logic [POOL_IDX_W-1:0]      free_wr_ptr_q;
  logic [POOL_IDX_W:0]        free_count_q;

  // pack the entry, spare bits zero
  assign wr_word = {{(POOL_WORD_W - ENTRY_W){1'b0}}, wr_link, wr_beat};

  // two banks of 128 rows, six 64-bit slices each
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      wfm_sram_2p_128x64 u_sram (
        .clk     (clk),
        .wr_en   (wr_en && (wr_index[7] == 1'(bank))),
        .wr_addr (wr_index[6:0]),
        .wr_data (wr_word[64*slice +: 64]),
        .rd_en   (rd_en && (rd_index[7] == 1'(bank))),
        .rd_addr (rd_index[6:0]),
        .rd_data (rd_word[bank][64*slice +: 64])
      );
    end
  end

  // read register beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending_q <= 1'b0;
    end else begin
      rd_pending_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank_q <= rd_index[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pending_q) begin
      rd_entry_q <= rd_bank_q ? rd_word[1][ENTRY_W-1:0] : rd_word[0][ENTRY_W-1:0];
    end
  end

  assign rd_beat = rd_entry_q[BEAT_W-1:0];
  assign rd_link = rd_entry_q[ENTRY_W-1:BEAT_W];

  // free list FIFO, every index but the four initial tails at reset
  for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q[i] <= POOL_IDX_W'(i + RESERVED);
      end else if (free_push && (free_wr_ptr_q == POOL_IDX_W'(i))) begin
        free_q[i] <= free_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rd_ptr_q <= '0;
      free_wr_ptr_q <= POOL_IDX_W'(USABLE);
      free_count_q <= (POOL_IDX_W + 1)'(USABLE);
    end else begin
      if (alloc_pop) begin
        free_rd_ptr_q <= free_rd_ptr_q + 1'b1;
      end
      if (free_push) begin
        free_wr_ptr_q <= free_wr_ptr_q + 1'b1;
      end
      if (alloc_pop && !free_push) begin
        free_count_q <= free_count_q - 1'b1;
      end else if (free_push && !alloc_pop) begin
        free_count_q <= free_count_q + 1'b1;
      end
    end
  end

  assign alloc_index = free_q[free_rd_ptr_q];
  assign free_count = free_count_q;

endmodule
