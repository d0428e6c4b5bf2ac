// Crossing FIFO write slot harness
module xfifo_slot_harness #(
  parameter int LATE_WORDS = 8
) (
  input logic         fclk_toggle,
  input logic         lclk_toggle,
  input logic         in_valid,
  input logic [335:0] in_data,
  input logic         in_marker_valid,
  input logic [4:0]   in_marker_epoch,
  input logic         rd_en,
  input logic [1:0]   words_sent
);

  // Toggle each clock at any step. The edges are known a step ahead, where
  // the registers sample their inputs.
  logic fclk = 1'b0;
  logic lclk = 1'b0;
  logic fclk_rise;
  logic lclk_rise;

  assign fclk_rise = !fclk && fclk_toggle;
  assign lclk_rise = !lclk && lclk_toggle;

  always @($global_clock) begin
    fclk <= fclk ^ fclk_toggle;
    lclk <= lclk ^ lclk_toggle;
  end

  logic         in_ready;
  logic         in_beat;
  logic         in_marker;
  logic         fifo_holds;
  logic         not_empty;
  logic         unsent;
  logic [342:0] rd_word;

  wfm_xfifo u_fifo (
    .fclk            (fclk),
    .fabric_rst      (1'b0),
    .xf_rst          (1'b0),
    .run             (1'b1),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_marker_valid (in_marker_valid),
    .in_marker_epoch (in_marker_epoch),
    .in_ready_q      (in_ready),
    .in_beat_q       (in_beat),
    .in_marker_q     (in_marker),
    .fifo_holds      (fifo_holds),
    .lclk            (lclk),
    .cold            (1'b0),
    .xl_rst          (1'b0),
    .rd_en           (rd_en),
    .words_sent      (words_sent),
    .not_empty       (not_empty),
    .unsent          (unsent),
    .rd_word         (rd_word)
  );

  // FIFO state, connected by the proof script
  logic       wr_en;
  logic [6:0] wr_ptr;
  logic [6:0] wr_gray;
  logic [6:0] wr_gray_meta;
  logic [6:0] wr_gray_l;
  logic [6:0] rd_addr;
  logic [6:0] rd_addr_gray;
  logic [6:0] rd_done;
  logic [6:0] rd_ptr;
  logic [6:0] rd_gray;
  logic [6:0] rd_gray_meta;
  logic [6:0] rd_gray_f;
  logic [6:0] rd_ptr_f;

  // slice 5 macro, connected by the proof script
  logic [5:0]  watch_addr;
  logic [63:0] watch_word;
  logic [5:0]  slice_addr;
  logic [63:0] slice_data;

  function automatic [6:0] to_gray(input [6:0] value);
    to_gray = {value[6], value[6:1] ^ value[5:0]};
  endfunction

  // Start from the values that the FIFO's resets load.
  always_comb begin
    if ($initstate) begin
      assume (!in_beat && !in_marker && !in_ready);
      assume (wr_ptr == '0 && wr_gray == '0 && wr_gray_meta == '0 && wr_gray_l == '0);
      assume (rd_addr == '0 && rd_addr_gray == '0 && rd_done == '0);
      assume (rd_ptr == '0 && rd_gray == '0 && rd_gray_meta == '0 && rd_gray_f == '0 && rd_ptr_f == '0);
    end
  end

  // Count how far each pointer copy lags the write pointer. The counts move
  // with the edges, so the invariants compare them and take no differences.
  logic       write_step;
  logic       free_step;
  logic [6:0] lag_wr_meta = '0;
  logic [6:0] lag_wr_link = '0;
  logic [6:0] lag_read = '0;
  logic [6:0] lag_done = '0;
  logic [6:0] lag_free = '0;
  logic [6:0] lag_rd_meta = '0;
  logic [6:0] lag_rd_fabric = '0;
  logic [6:0] lag_credit = '0;

  assign write_step = fclk_rise && wr_en;
  assign free_step = lclk_rise && (rd_ptr != rd_done);

  always @($global_clock) begin
    lag_wr_meta <= (lclk_rise ? 7'd0 : lag_wr_meta) + 7'(write_step);
    lag_wr_link <= (lclk_rise ? lag_wr_meta : lag_wr_link) + 7'(write_step);
    lag_read <= lag_read + 7'(write_step) - 7'(lclk_rise && rd_en);
    lag_done <= lag_done + 7'(write_step) - (lclk_rise ? 7'(words_sent) : 7'd0);
    lag_free <= lag_free + 7'(write_step) - 7'(free_step);
    lag_rd_meta <= (fclk_rise ? lag_free : lag_rd_meta) + 7'(write_step);
    lag_rd_fabric <= (fclk_rise ? lag_rd_meta : lag_rd_fabric) + 7'(write_step);
    lag_credit <= (fclk_rise ? lag_rd_fabric : lag_credit) + 7'(write_step);
  end

  // count the words that dispatch sends while in_ready is low
  logic [3:0] late_q = '0;

  always_ff @(posedge fclk) begin
    if (in_ready) begin
      late_q <= '0;
    end else if (in_valid || in_marker_valid) begin
      late_q <= late_q + 4'd1;
    end
  end

  // dispatch and framer
  always_comb begin
    if (!in_ready && (late_q >= 4'(LATE_WORDS))) begin
      assume (!in_valid && !in_marker_valid);
    end
    if (rd_en) begin
      assume (not_empty);
    end
    assume (7'(words_sent) <= 7'(rd_addr - rd_done));
  end

  // last word that the RTL's write enable put in the watched slot
  logic [63:0] expected_word;

  always_ff @(posedge fclk) begin
    if (wr_en && (slice_addr == watch_addr)) begin
      expected_word <= slice_data;
    end
  end

  logic [7:0] used;
  logic       slot_unread;

  assign used = 8'(lag_credit) + 8'(in_beat || in_marker);
  assign slot_unread = 7'(6'(watch_addr - rd_addr[5:0])) < lag_read;

  // pointer copies
  always_comb begin
    assert (wr_gray == to_gray(wr_ptr));
    assert (wr_gray_meta == to_gray(wr_ptr - lag_wr_meta));
    assert (wr_gray_l == to_gray(wr_ptr - lag_wr_link));
    assert (rd_addr == wr_ptr - lag_read);
    assert (rd_addr_gray == to_gray(rd_addr));
    assert (rd_done == wr_ptr - lag_done);
    assert (rd_ptr == wr_ptr - lag_free);
    assert (rd_gray == to_gray(rd_ptr));
    assert (rd_gray_meta == to_gray(wr_ptr - lag_rd_meta));
    assert (rd_gray_f == to_gray(wr_ptr - lag_rd_fabric));
    assert (rd_ptr_f == wr_ptr - lag_credit);
  end

  // each copy lags the one that it is taken from
  always_comb begin
    assert (lag_wr_meta <= lag_wr_link);
    assert (lag_wr_link <= lag_read);
    assert (lag_read <= lag_done);
    assert (lag_done <= lag_free);
    assert (lag_free <= lag_rd_meta);
    assert (lag_rd_meta <= lag_rd_fabric);
    assert (lag_rd_fabric <= lag_credit);
  end

  // credit and watched slot
  always_comb begin
    assert (late_q <= 4'(LATE_WORDS));
    if (in_ready) begin
      assert (used <= 8'd53);
    end else begin
      assert (used + 8'(LATE_WORDS) - 8'(late_q) <= 8'(54 + LATE_WORDS));
    end
    if (slot_unread) begin
      assert (watch_word == expected_word);
    end
  end

  // The framer reads the watched slot only while it holds the word last
  // written there, so an extra write to a free slot is never seen.
  always_comb begin
    if (rd_en && (rd_addr[5:0] == watch_addr)) begin
      assert (watch_word == expected_word);
    end
  end

endmodule
