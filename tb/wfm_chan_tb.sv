// Channel partition testbench
`timescale 1ns/1ps
module wfm_chan_tb;
  import wfm_ref_pkg::*;
  import wfm_tb_pkg::*;

  // clocks and resets
  logic fclk = 1'b0;
  logic fclk_rst_n = 1'b1;
  logic lclk_hi;
  logic lclk_lo;
  logic lclk_rst_n = 1'b1;
  logic scan_clk = 1'b0;

  // test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  // beat and marker lane
  logic in_valid = 1'b0;
  logic [WRITE_W-1:0] in_data = '0;
  logic in_marker_valid = 1'b0;
  logic [4:0] in_marker_epoch = '0;
  logic in_ready;

  // returns and activity
  logic [1:0] mk_return;
  logic mk_flush;
  logic lclk_wake = 1'b0;
  logic chan_busy;

  // register bus
  logic reg_sel = 1'b0;
  logic reg_write = 1'b0;
  logic [2:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ready;

  // PHY
  logic [255:0] tx_data;
  logic tx_valid;
  logic tx_half;
  logic [31:0] rx_ack;
  logic rx_valid;

  wfm_channel dut (
    .fclk            (fclk),
    .fclk_rst_n      (fclk_rst_n),
    .lclk_hi         (lclk_hi),
    .lclk_lo         (lclk_lo),
    .lclk_rst_n      (lclk_rst_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_marker_valid (in_marker_valid),
    .in_marker_epoch (in_marker_epoch),
    .in_ready        (in_ready),
    .mk_return       (mk_return),
    .mk_flush        (mk_flush),
    .lclk_wake       (lclk_wake),
    .chan_busy       (chan_busy),
    .reg_sel         (reg_sel),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ready       (reg_ready),
    .phy_tx_data     (tx_data),
    .phy_tx_valid    (tx_valid),
    .phy_tx_half     (tx_half),
    .phy_rx_ack      (rx_ack),
    .phy_rx_valid    (rx_valid)
  );

  // PHY and remote die
  wfm_tb_link #(.CHANNEL(0)) u_link (
    .lclk_hi    (lclk_hi),
    .lclk_lo    (lclk_lo),
    .lclk_rst_n (lclk_rst_n),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_half    (tx_half),
    .rx_ack     (rx_ack),
    .rx_valid   (rx_valid)
  );

  // fclk from absolute edge times, at period_ns unless a phase slows it
  real fclk_period_ns = 0.9434;
  real fclk_slow_ns = 0.0;

  initial begin : fclk_source
    real edge_ns;
    wait (bench_ready);
    edge_ns = 0.0;
    forever begin
      edge_ns += 0.5 * ((fclk_slow_ns > 0.0) ? fclk_slow_ns : fclk_period_ns);
      #(edge_ns - $realtime);
      fclk = !fclk;
    end
  end

  // Port monitor

  // A marker taken at one fclk edge has chan_busy high from the next edge on, which the monitor
  // sees at the edge after that.
  localparam int RISE_EDGES = 2;
  localparam int EPOCH_COUNT = 32;
  localparam int MARKERS_IN_FLIGHT = 8;

  longint cycle = 0;
  longint marker_cycles[$];
  int taken_epochs[$];
  longint beats_taken = 0;
  longint markers_taken = 0;
  longint markers_returned = 0;
  longint markers_flushed = 0;
  int last_flush_markers = 0;
  int return_counts[4] = '{0, 0, 0, 0};
  longint rise_from = -1;
  int rise_most = 0;
  int rise_samples = 0;
  longint link_reset_edges = -1;
  bit busy_reported = 0;
  real trace_from_ns = -1.0;
  real trace_to_ns = -1.0;

  always @(posedge fclk) begin
    string errors[$];
    cycle++;
    if ($realtime >= trace_from_ns && $realtime <= trace_to_ns)
      $display("[%0.3f ns] cycle %0d: lclk_rst_n %0d in_ready %0d beat %0d tag %0d marker %0d mk_return %0d mk_flush %0d chan_busy %0d, %0d markers outstanding",
               $realtime, cycle, lclk_rst_n, in_ready, in_valid, in_data[31:0], in_marker_valid, mk_return, mk_flush,
               chan_busy, marker_cycles.size());
    if (outputs_judged && fclk_rst_n) begin
      // check the busy rule before this cycle's returns leave the count
      if (!chan_busy && marker_cycles.size() != 0 && cycle - marker_cycles[0] >= RISE_EDGES && !busy_reported) begin
        busy_reported = 1;
        fail($sformatf("chan_busy low with markers outstanding: %0d, of which mk_return reports %0d in this cycle, the oldest taken %0d cycles ago",
                       marker_cycles.size(), mk_return, cycle - marker_cycles[0]));
      end

      // returns
      if (mk_return != 2'd0) begin
        return_counts[mk_return]++;
        if (int'(mk_return) > marker_cycles.size())
          fail($sformatf("mk_return reports %0d markers with %0d outstanding", mk_return, marker_cycles.size()));
        repeat (mk_return)
          if (marker_cycles.size() != 0)
            void'(marker_cycles.pop_front());
        markers_returned += mk_return;
        if (!link_reset_seen) begin
          epochs_retired = markers_returned;
          if (markers_returned > marker_shown[0])
            fail($sformatf("mk_return counts %0d markers returned, the PHY has shown the ack of %0d", markers_returned,
                           marker_shown[0]));
        end
      end
      if (mk_flush) begin
        last_flush_markers = marker_cycles.size();
        markers_flushed += marker_cycles.size();
        marker_cycles.delete();
      end

      // no returns and a busy channel while the link side is in reset, after the synchronizer
      if (!lclk_rst_n) begin
        link_reset_edges++;
        if (link_reset_edges >= 3 && mk_return != 2'd0)
          fail($sformatf("mk_return %0d while lclk_rst_n is low", mk_return));
        if (link_reset_edges >= 3 && in_ready)
          fail("in_ready high while lclk_rst_n is low");
        // chan_busy is registered, so it rises at the first edge after the fall
        if (link_reset_edges >= 1 && !chan_busy)
          fail("chan_busy low while lclk_rst_n is low");
      end else begin
        link_reset_edges = -1;
      end

      // chan_busy rise after a marker taken while idle
      if (rise_from >= 0 && chan_busy) begin
        if (cycle - rise_from > rise_most)
          rise_most = int'(cycle - rise_from);
        rise_samples++;
        rise_from = -1;
      end

      // words taken at this edge
      if (in_valid) begin
        void'(fence.add_write(in_data, cycle, $realtime, errors));
        fail_all("", errors);
        beats_taken++;
      end
      if (in_marker_valid) begin
        marker_cycles.push_back(cycle);
        taken_epochs.push_back(int'(in_marker_epoch));
        markers_taken++;
        if (!chan_busy && rise_from < 0)
          rise_from = cycle;
      end
    end
  end

  // chan_busy leaves a register, so it changes only at a rising edge of fclk
  real fclk_rise_ns = -1.0;
  bit busy_edge_reported = 0;

  always @(posedge fclk)
    fclk_rise_ns = $realtime;

  always @(chan_busy) begin
    if (outputs_judged && $realtime != fclk_rise_ns && !busy_edge_reported) begin
      busy_edge_reported = 1;
      fail($sformatf("chan_busy changed to %0d at %0.3f ns, between fclk edges (last rising edge at %0.3f ns, lclk_rst_n %0d)",
                     chan_busy, $realtime, fclk_rise_ns, lclk_rst_n));
    end
  end

  // Dispatch model, on the falling edge

  typedef struct {
    bit beat;
    bit marker;
  } word_t;

  word_t plan[$];
  int late_limit = 0;
  int late_words = 6;
  int late_cycles = 0;
  bit hold_for_fall = 0;
  int gap_percent = 0;
  longint markers_offered = 0;
  int next_write_tag = 0;

  always @(negedge fclk) begin
    bit epoch_full;
    in_valid = 1'b0;
    in_marker_valid = 1'b0;
    if (in_ready)
      late_cycles = 0;

    // a marker waits while its epoch index is still in flight
    epoch_full = markers_offered - markers_returned - markers_flushed >= MARKERS_IN_FLIGHT;
    if (plan.size() != 0 && (in_ready ? !hold_for_fall : late_cycles < late_limit) && !(plan[0].marker && epoch_full) &&
        $urandom_range(99, 0) >= gap_percent) begin
      word_t word;
      word = plan.pop_front();
      if (word.beat) begin
        logic [47:0] header;
        logic [255:0] data;
        header = header_for_channel({$urandom(), $urandom()}, 0);
        for (int w = 0; w < 8; w++)
          data[32 * w +: 32] = $urandom();
        data[31:0] = next_write_tag;
        next_write_tag++;
        in_data = {header, 32'($urandom()), data};
        in_valid = 1'b1;
      end
      if (word.marker) begin
        in_marker_epoch = 5'(markers_offered % EPOCH_COUNT);
        in_marker_valid = 1'b1;
        markers_offered++;
      end
    end
    if (!in_ready)
      late_cycles++;
    lclk_wake = plan.size() != 0;
  end

  // Register bus, one access per task, starting and ending at a falling edge

  task automatic reg_access(input bit write, input logic [2:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_sel = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    @(posedge fclk);
    if (!reg_ready)
      fail($sformatf("reg_ready low at a register access to offset %0d", address));
    @(negedge fclk);
    reg_sel = 1'b0;
    reg_write = 1'b0;
    rdata = reg_rdata;
  endtask

  task automatic reg_expect(input logic [2:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, value, expected, mask));
  endtask

  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(negedge fclk);
  endtask

  task automatic wait_ns(real duration);
    real deadline;
    deadline = $realtime + duration;
    while ($realtime < deadline)
      @(negedge fclk);
  endtask

  task automatic wait_sync(int count, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((sync_count[0] < count || !echo_published[0]) && $realtime < deadline)
      @(negedge fclk);
    if (sync_count[0] < count || !echo_published[0])
      fail($sformatf("no SYNC and echo within %0.0f ns", limit_ns));
  endtask

  // every word sent, every write delivered, every marker back, and chan_busy low
  task automatic wait_idle(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((plan.size() != 0 || fence.writes_owed(0) != 0 || marker_cycles.size() != 0 || chan_busy) &&
           $realtime < deadline)
      @(negedge fclk);
    if (plan.size() != 0 || fence.writes_owed(0) != 0 || marker_cycles.size() != 0)
      fail($sformatf("not idle %0.0f ns on: %0d words unsent, %0d writes owed, %0d markers outstanding",
                     limit_ns, plan.size(), fence.writes_owed(0), marker_cycles.size()));
    else if (chan_busy)
      fail($sformatf("chan_busy still high %0.0f ns on, with every write delivered and every marker returned", limit_ns));
  endtask

  // Traffic

  // a burst of beats and marker-only words that ends with a marker
  task automatic queue_burst(int words, int marker_percent);
    for (int i = 0; i < words; i++) begin
      word_t word;
      word.beat = $urandom_range(99, 0) < 85;
      word.marker = !word.beat || $urandom_range(99, 0) < marker_percent || i == words - 1;
      plan.push_back(word);
    end
  endtask

  // bursts with short gaps, and now and then a wait until the channel is idle
  task automatic traffic(real duration_ns, int idle_percent);
    real deadline;
    deadline = $realtime + duration_ns;
    while ($realtime < deadline) begin
      late_limit = $urandom_range(6, 0);
      gap_percent = $urandom_range(3, 0) * 15;
      queue_burst($urandom_range(24, 1), 20);
      while (plan.size() != 0)
        @(negedge fclk);
      if ($urandom_range(99, 0) < idle_percent)
        wait_idle(2000.0);
      else
        wait_cycles($urandom_range(30, 0));
    end
  endtask

  // rate switch by a CHRATE write
  task automatic set_rate(bit half);
    logic [31:0] unused;
    real deadline;
    reg_access(1'b1, 3'd0, {31'd0, half}, unused);
    deadline = $realtime + 1000.0;
    while (tx_half != half && $realtime < deadline)
      @(negedge fclk);
    if (tx_half != half)
      fail($sformatf("phy_tx_half still %0d 1000 ns after the rate write", tx_half));
  endtask

  // Resets

  // cold reset at power-up with every clock running, 12 lclk_lo cycles long
  task automatic cold_start();
    #1.0;
    fclk_rst_n = 1'b0;
    lclk_rst_n = 1'b0;
    gens.cold_reset(0, rx_valid, rx_ack[31], $realtime);
    remote_clear(0);
    wait_ns(25.0);
    outputs_judged = 1;
    @(negedge fclk);
    fclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    fence.channel_reset(0, $realtime);
    $display("[%0.3f ns] cold reset released", $realtime);
    wait_sync(1, 1000.0);
    while (!in_ready)
      @(negedge fclk);
  endtask

  // Link reset alone in mid-traffic, released at a falling edge of fclk. It is held for at least
  // 14 fclk cycles so that the drain and flush are over. A register read goes in the first cycle
  // after the release and must find LOST set when the flush counted a marker as returned.
  task automatic link_reset(int hold_cycles);
    int syncs;
    logic [31:0] status;
    syncs = sync_count[0];
    last_flush_markers = 0;
    $display("[%0.3f ns] lclk_rst_n asserted: %0d markers outstanding, %0d writes not yet received, %0d words to follow the fall of in_ready",
             $realtime, marker_cycles.size(), fence.writes_pending(0), plan.size());
    gens.side_reset(0, $realtime, 20.0);
    fence.channel_reset(0, $realtime + 16.0 * ((fclk_slow_ns > 0.0) ? fclk_slow_ns : fclk_period_ns));
    link_reset_seen = 1;
    lclk_rst_n = 1'b0;
    wait_cycles(hold_cycles);
    lclk_rst_n = 1'b1;
    reg_access(1'b0, 3'd1, '0, status);
    $display("[%0.3f ns] lclk_rst_n released, CHSTAT 0x%02h", $realtime, status);
    if (last_flush_markers != 0 && !status[CHSTAT_LOST])
      fail($sformatf("CHSTAT.LOST clear after a link reset that flushed %0d markers", last_flush_markers));
    reg_access(1'b1, 3'd1, 32'h1 << CHSTAT_LOST, status);
    wait_sync(syncs + 1, 1000.0);
  endtask

  // A link reset at an fclk cycle's given fraction after its rising edge, width_ns long. chan_busy
  // must rise within a few edges, and the channel must send a SYNC flit.
  task automatic link_pulse(real phase, real width_ns);
    int syncs;
    int edges;
    real period;
    period = (fclk_slow_ns > 0.0) ? fclk_slow_ns : fclk_period_ns;
    syncs = sync_count[0];
    @(posedge fclk);
    #(phase * period);
    $display("[%0.3f ns] lclk_rst_n falls %0.2f of an fclk cycle after its edge, for %0.1f ns", $realtime, phase, width_ns);
    gens.side_reset(0, $realtime, 20.0);
    fence.channel_reset(0, $realtime + 16.0 * period);
    link_reset_seen = 1;
    lclk_rst_n = 1'b0;
    edges = 0;
    fork
      begin
        #(width_ns);
        lclk_rst_n = 1'b1;
      end
      begin
        while (!chan_busy && edges < 8) begin
          @(posedge fclk);
          edges++;
        end
      end
    join
    if (!chan_busy)
      fail($sformatf("chan_busy still low %0d fclk edges after lclk_rst_n fell", edges));
    wait_sync(syncs + 1, 1000.0);
  endtask

  // Runs

  // Returns at period_ns, across a rate switch, then with fclk slower than lclk_hi. A slow fclk
  // sees several lclk edges per cycle, so two or three returns share one cycle, and chan_busy
  // must still cover the cycle in which the last marker comes back.
  task automatic run_busy();
    $display("[%0.3f ns] busy: bursts at %0.4f ns, remote holds each marker %0.0f ns", $realtime, fclk_period_ns,
             remote_delay_ns);
    stray_period_ns = 97.0;
    traffic(1500.0, 40);
    set_rate(1);
    traffic(600.0, 40);
    set_rate(0);
    wait_idle(2000.0);

    remote_delay_ns = 20.0;
    for (int step = 0; step < 15; step++) begin
      fclk_slow_ns = slow_periods_ns[step % 5];
      remote_batch_ns = batch_periods_ns[step % 3];
      $display("[%0.3f ns] fclk slowed to %0.1f ns, remote die answers every %0.0f ns, %0d markers returned so far",
               $realtime, fclk_slow_ns, remote_batch_ns, markers_returned);
      traffic(400.0, 70);
      wait_idle(3000.0);
    end
    fclk_slow_ns = 0.0;
    remote_batch_ns = 0.0;
    remote_delay_ns = 100.0;
    $display("[%0.3f ns] fclk back at %0.4f ns", $realtime, fclk_period_ns);
    traffic(500.0, 40);
    wait_idle(2000.0);
  endtask

  // Link resets alone in mid-traffic, at period_ns and with fclk slowed. The last late_words words
  // go in the cycles after in_ready falls, the last two with markers, so that the drain must take
  // them all.
  task automatic run_reset_lclk();
    real deadline;
    $display("[%0.3f ns] link resets in mid-traffic", $realtime);
    for (int turn = 0; turn < 2; turn++) begin
      fclk_slow_ns = (turn == 0) ? 0.0 : 6.5;
      traffic(400.0, 0);
      queue_burst(200, 5);
      wait_ns(150.0);
      deadline = $realtime + 1000.0;
      while (markers_offered - markers_returned - markers_flushed > MARKERS_IN_FLIGHT - 2 && $realtime < deadline)
        @(negedge fclk);

      // hold the rest for the fall of in_ready
      hold_for_fall = 1;
      plan.delete();
      while (!in_ready)
        @(negedge fclk);
      late_limit = late_words;
      gap_percent = 0;
      for (int i = 0; i < late_words; i++)
        plan.push_back('{beat: 1'b1, marker: i >= late_words - 2});
      #($urandom_range(999, 0) / 1000.0);
      link_reset(14 + $urandom_range(8, 0));
      hold_for_fall = 0;
      traffic(600.0, 40);
      wait_idle(3000.0);
    end
    fclk_slow_ns = 0.0;
  endtask

  // Link resets of an idle channel, so that chan_busy is low when lclk_rst_n falls between fclk
  // edges. Every other reset lasts one cycle of the slowest clock that it reaches. fclk runs at
  // period_ns, then slowed.
  task automatic run_reset_idle();
    $display("[%0.3f ns] link resets while idle", $realtime);
    for (int turn = 0; turn < 2; turn++) begin
      real period;
      fclk_slow_ns = (turn == 0) ? 0.0 : 6.5;
      period = (turn == 0) ? fclk_period_ns : fclk_slow_ns;
      for (int i = 0; i < 8; i++) begin
        wait_idle(3000.0);
        link_pulse(0.1 + 0.1 * i, (i % 2 == 0) ? 14.0 * period : ((period > 2.0) ? period : 2.0));
        queue_burst(12, 20);
        wait_idle(3000.0);
      end
    end
    fclk_slow_ns = 0.0;
  endtask

  task automatic finish_run();
    string errors[$];
    $display("[%0.3f ns] checking registers at a quiet point", $realtime);
    reg_expect(3'd2, 32'(beats_taken), '1, "CHBEATS");
    reg_expect(3'd3, 32'(markers_taken), '1, "CHMARKERS");
    reg_expect(3'd4, 32'(markers_returned + markers_flushed), '1, "CHRETURNS");
    reg_expect(3'd1, 32'h0, 32'h1F, "CHSTAT");

    // markers leave in the order taken and are all returned
    if (!link_reset_seen) begin
      if (marker_epochs[0] != taken_epochs)
        fail($sformatf("link carried %0d marker epochs, not the %0d taken, in order", marker_epochs[0].size(),
                       taken_epochs.size()));
      if (markers_returned != markers_taken)
        fail($sformatf("%0d markers taken, %0d returned", markers_taken, markers_returned));
    end
    if (markers_returned + markers_flushed != markers_taken)
      fail($sformatf("%0d markers taken, %0d returned and %0d flushed", markers_taken, markers_returned, markers_flushed));
    fence.end_check(errors);
    fail_all("end of run: ", errors);

    $display("chan_busy rose at most %0d edges after a marker taken while idle (%0d samples)", rise_most, rise_samples);
    $display("mk_return of 1, 2 and 3: %0d, %0d, %0d cycles", return_counts[1], return_counts[2], return_counts[3]);
    $display("%0d flits, %0d SYNC, %0d writes rebuilt, %0d writes lost", links[0].flits, links[0].syncs, links[0].writes,
             fence.lost_count[0]);
    $display("[%0.3f ns] %0d beats, %0d markers taken, %0d returned, %0d flushed, %0d errors", $realtime, beats_taken,
             markers_taken, markers_returned, markers_flushed, error_count);
    if (test_name == "busy" && rise_samples == 0)
      fail("test setup: no marker taken while the channel was idle");
    if (test_name == "busy" && return_counts[3] == 0)
      fail("test setup: mk_return never reported three markers in one cycle");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Main sequence

  initial begin : main
    int seed;
    real run_limit_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "busy";
    void'($value$plusargs("late_words=%d", late_words));
    void'($value$plusargs("period_ns=%f", fclk_period_ns));
    void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
    void'($value$plusargs("trace_to_ns=%f", trace_to_ns));
    $display("test %s, seed %0d, fclk period %0.4f ns, lclk phase %0.3f ns, %0d words after in_ready falls", test_name,
             seed, fclk_period_ns, lclk_offset_ns[0], late_words);
    init_models();

    run_limit_ns = 40000.0;
    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: run still going at %0.0f ns", run_limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    cold_start();
    case (test_name)
      "busy": run_busy();
      "reset_lclk": run_reset_lclk();
      "reset_idle": run_reset_idle();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
