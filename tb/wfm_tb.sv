// Bosten-WFM top-level testbench
`timescale 1ns/1ps
module wfm_tb;
  import wfm_ref_pkg::*;
  import wfm_tb_pkg::*;

  // clocks and resets
  logic fclk = 1'b0;
  logic fclk_rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic [3:0] lclk_hi;
  logic [3:0] lclk_lo;
  logic [3:0] lclk_rst_n = 4'b1111;

  // test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // fabric ingest
  logic wr_valid = 1'b0;
  logic [255:0] wr_data = '0;
  logic [31:0] wr_byte_en = '0;
  logic [47:0] wr_header = '0;
  logic wr_ready;

  // release and ack
  logic rel_valid = 1'b0;
  logic [15:0] rel_data = '0;
  logic rel_ready;
  logic ack_valid;
  logic [63:0] ack_units;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // single slave, so the bus HREADY is the slave's own unless a test holds it low
  logic hready_hold = 1'b0;
  assign hready = hreadyout && !hready_hold;

  // PHY
  logic [255:0] tx_data [CHANNELS];
  logic [3:0] tx_valid;
  logic [3:0] tx_half;
  logic [31:0] rx_ack [CHANNELS];
  logic [3:0] rx_valid;

  bosten_wfm dut (
    .fclk          (fclk),
    .fclk_rst_n    (fclk_rst_n),
    .lclk_hi0      (lclk_hi[0]),
    .lclk_hi1      (lclk_hi[1]),
    .lclk_hi2      (lclk_hi[2]),
    .lclk_hi3      (lclk_hi[3]),
    .lclk_lo0      (lclk_lo[0]),
    .lclk_lo1      (lclk_lo[1]),
    .lclk_lo2      (lclk_lo[2]),
    .lclk_lo3      (lclk_lo[3]),
    .lclk_rst_n0   (lclk_rst_n[0]),
    .lclk_rst_n1   (lclk_rst_n[1]),
    .lclk_rst_n2   (lclk_rst_n[2]),
    .lclk_rst_n3   (lclk_rst_n[3]),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_byte_en    (wr_byte_en),
    .wr_header     (wr_header),
    .wr_ready      (wr_ready),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .ack_valid     (ack_valid),
    .ack_units     (ack_units),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .phy0_tx_data  (tx_data[0]),
    .phy0_tx_valid (tx_valid[0]),
    .phy0_tx_half  (tx_half[0]),
    .phy0_rx_ack   (rx_ack[0]),
    .phy0_rx_valid (rx_valid[0]),
    .phy1_tx_data  (tx_data[1]),
    .phy1_tx_valid (tx_valid[1]),
    .phy1_tx_half  (tx_half[1]),
    .phy1_rx_ack   (rx_ack[1]),
    .phy1_rx_valid (rx_valid[1]),
    .phy2_tx_data  (tx_data[2]),
    .phy2_tx_valid (tx_valid[2]),
    .phy2_tx_half  (tx_half[2]),
    .phy2_rx_ack   (rx_ack[2]),
    .phy2_rx_valid (rx_valid[2]),
    .phy3_tx_data  (tx_data[3]),
    .phy3_tx_valid (tx_valid[3]),
    .phy3_tx_half  (tx_half[3]),
    .phy3_rx_ack   (rx_ack[3]),
    .phy3_rx_valid (rx_valid[3])
  );

  // one PHY and remote die per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_link
    wfm_tb_link #(.CHANNEL(c)) u_link (
      .lclk_hi    (lclk_hi[c]),
      .lclk_lo    (lclk_lo[c]),
      .lclk_rst_n (lclk_rst_n[c]),
      .tx_data    (tx_data[c]),
      .tx_valid   (tx_valid[c]),
      .tx_half    (tx_half[c]),
      .rx_ack     (rx_ack[c]),
      .rx_valid   (rx_valid[c])
    );
  end

  // a link reset armed to start just as the next flit of a channel is driven
  bit [3:0] reset_on_flit = 4'b0000;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_cut
    always @(posedge tx_valid[c]) begin
      if (reset_on_flit[c]) begin
        reset_on_flit[c] = 1'b0;
        assert_link_reset(c);
      end
    end
  end

  // fclk from absolute edge times, so the period holds to the picosecond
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

  // scan_clk runs at 100 MHz but is selected only in test mode
  initial begin : scan_clock_source
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // Fabric monitor

  longint cycle = 0;
  int reset_edges = 0;
  bit reset_port_reported = 0;
  bit write_taken = 0;
  bit release_taken = 0;
  longint count_writes = 0;
  longint count_releases = 0;
  longint count_acks = 0;
  longint count_channel_writes[CHANNELS];
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_valid_cycles = 0;
  longint window_writes = 0;
  bit ack_log_on = 0;
  real ack_times[$];
  longint last_ack_cycle = 0;
  longint ready_fall_cycle = -1;
  longint last_activity_cycle = 0;
  bit ready_before = 0;
  bit stall_reported = 0;
  int held_unit = -1;
  int held_cycles = 0;
  longint ack_cycle_before = -1;
  longint join_cycle_of[UNITS];
  longint join_before_of[UNITS];
  bit join_pending[UNITS];
  int last_release_unit = 0;
  real trace_from_ns = -1.0;
  real trace_to_ns = -1.0;
  longint reset_release_cycle = 0;
  bit gate_enabled = 1;
  int order_base[CHANNELS];
  int order_late_max = 0;
  int order_checks = 0;

  // A marker rides beside the first beat of its channel that is sent once its epoch's writes and
  // the channel's earlier markers have gone, so it follows at most one write accepted after its
  // epoch closed. The bench bounds that close by the next epoch's first release, plus the
  // release input register.
  localparam int ORDER_SLACK_CYCLES = 2;

  task automatic check_marker_order(int epoch, longint next_join);
    int first;
    int last;
    int late;
    if (epoch < 0 || link_reset_seen)
      return;
    for (int c = 0; c < CHANNELS; c++) begin
      if (marker_cover_pos[c].size() <= epoch)
        continue;
      first = (epoch == 0) ? order_base[c] : marker_cover_pos[c][epoch - 1];
      last = marker_cover_pos[c][epoch];
      late = 0;
      for (int i = first; i < last; i++)
        if (fence.writes[fence.received[c][i]].cycle > next_join + ORDER_SLACK_CYCLES)
          late++;
      order_checks++;
      if (late > order_late_max)
        order_late_max = late;
      if (late > 1)
        fail($sformatf("channel %0d: marker of epoch %0d follows %0d writes accepted after cycle %0d, when the next epoch had a release",
                       c, epoch, late, next_join + ORDER_SLACK_CYCLES));
    end
  endtask

  always @(posedge fclk) begin
    real now;
    string errors[$];
    now = $realtime;
    cycle++;

    // check the ports while the reset port is low
    if (!fclk_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    // Judge these ports only outside test mode, because there the chains shift through their registers.
    if (reset_edges >= 2 && !test_mode && (wr_ready || rel_ready || ack_valid || !hreadyout) && !reset_port_reported) begin
      reset_port_reported = 1;
      fail($sformatf("while fclk_rst_n is low: wr_ready %0d, rel_ready %0d, ack_valid %0d, hreadyout %0d (expected 0 0 0 1)",
                     wr_ready, rel_ready, ack_valid, hreadyout));
    end
    if (fclk_rst_n)
      reset_port_reported = 0;

    // acks first, since a release accepted at this edge cannot be in this word
    if (ack_valid && reset_edges < 2 && outputs_judged) begin
      check_marker_order(int'(count_acks) - 1, fence.first_join(ack_units));
      fence.ack(ack_units, now, errors);
      fail_all("", errors);
      count_acks++;
      epochs_retired = count_acks;
      ack_cycle_before = last_ack_cycle;
      last_ack_cycle = cycle;

      // a held release joins the epoch opened by this retire
      for (int u = 0; u < UNITS; u++)
        if (join_pending[u]) begin
          join_cycle_of[u] = cycle;
          join_pending[u] = 0;
          fence.release_joined(u, cycle);
        end
      last_activity_cycle = cycle;
      if (ack_log_on)
        ack_times.push_back(now);
    end
    if (reset_edges == 1)
      fence.fabric_reset(now);

    // writes
    if (wr_valid && wr_ready) begin
      void'(fence.add_write({wr_header, wr_byte_en, wr_data}, cycle, now, errors));
      fail_all("", errors);
      write_taken = 1;
      last_activity_cycle = cycle;
      if (fclk_rst_n) begin
        count_writes++;
        count_channel_writes[channel_of(wr_header)]++;
      end
      if (window_on)
        window_writes++;
    end
    if (window_on) begin
      window_cycles++;
      if (wr_valid)
        window_valid_cycles++;
    end

    // releases; one taken at the first reset edge is dropped with the rest
    if (rel_valid && rel_ready) begin
      release_taken = 1;
      last_activity_cycle = cycle;
      join_before_of[rel_data[5:0]] = join_cycle_of[rel_data[5:0]];
      join_cycle_of[rel_data[5:0]] = cycle;
      join_pending[rel_data[5:0]] = 0;
      last_release_unit = int'(rel_data[5:0]);
      if (fclk_rst_n) begin
        fence.add_release(int'(rel_data[5:0]), cycle, now);
        count_releases++;
      end
    end
    if (rel_valid && !rel_ready && int'(rel_data[5:0]) == held_unit)
      held_cycles++;

    check_readies();
    ready_before = wr_ready;
    if (now >= trace_from_ns && now <= trace_to_ns)
      $display("[%0.3f ns] cycle %0d: wr %0d/%0d rel %0d/%0d unit %0d ack %0d, %0d releases open, AHB %0d %0d %03h %0d ready %0d",
               now, cycle, wr_valid, wr_ready, rel_valid, rel_ready, rel_data[5:0], ack_valid,
               fence.releases_outstanding(), hsel, htrans, haddr, hwrite, hreadyout);
  end

  // wr_ready and rel_ready fall only for a full pool, a held release, reset, or the fclk gate closing
  task automatic check_readies();
    int pending;
    bit resetting;
    bit pool_full;
    bit asleep;
    int unit;
    if (!outputs_judged)
      return;
    pending = 0;
    for (int c = 0; c < CHANNELS; c++)
      pending += fence.writes_pending(c);
    resetting = !fclk_rst_n || (cycle - reset_release_cycle < 40);
    pool_full = pending >= POOL_USABLE - 8 - 2;

    // the gate may close only with no epoch in flight
    if (ready_before && !wr_ready && !resetting && !pool_full) begin
      if (fence.oldest_release_cycle() < cycle - 3 || (!gate_enabled && cycle - gate_change_cycle > 10)) begin
        if (!stall_reported)
          fail($sformatf("wr_ready fell with %0d writes and %0d releases outstanding, gate %s",
                         pending, fence.releases_outstanding(), gate_enabled ? "enabled" : "disabled"));
        stall_reported = 1;
      end else begin
        ready_fall_cycle = cycle;
        if (rel_ready && !rel_valid)
          fail("rel_ready still high when wr_ready fell for the fclk gate closing");
      end
    end
    asleep = ready_fall_cycle > last_activity_cycle;

    if (wr_valid && !wr_ready && !resetting && !pool_full && !asleep && !stall_reported) begin
      stall_reported = 1;
      fail($sformatf("wr_ready low with %0d writes outstanding, outside reset and sleep", pending));
    end

    // A release in the input register is held while an earlier release of its unit is in the open epoch.
    // That epoch closes at the first retire after the earlier release joined it, so allow six cycles
    // after that ack. A release that is itself held joins at the next retire.
    unit = last_release_unit;
    if (rel_valid && !rel_ready && !resetting && !asleep && !stall_reported &&
        ((ack_cycle_before > join_before_of[unit] + 4 && cycle > ack_cycle_before + 6) ||
         (last_ack_cycle > join_before_of[unit] + 4 && cycle > last_ack_cycle + 6))) begin
      stall_reported = 1;
      fail($sformatf("rel_ready low with unit %0d in the input register, whose earlier release (joined in cycle %0d) was closed by the ack in cycle %0d",
                     unit, join_before_of[unit], (ack_cycle_before > join_before_of[unit] + 4) ? ack_cycle_before : last_ack_cycle));
    end
    if (rel_valid && !rel_ready && join_cycle_of[unit] >= last_ack_cycle)
      join_pending[unit] = 1;
  endtask

  // Fabric and release drivers, on the falling edge

  int write_mode = 0;
  int write_percent = 100;
  int write_channel = -1;
  int write_requests = 0;
  int next_write_tag = 0;
  int release_mode = 0;
  real release_period_ns = 8.0;
  real next_release_ns = 0.0;
  int release_units[$];
  int next_unit = 0;
  int armed_offset = 0;
  longint armed_since = 0;
  int armed_unit = 0;
  int armed_channel = 0;
  logic [47:0] recent_headers[$];

  always @(negedge fclk) begin
    bit want;

    // an offer armed to reach the port a set number of cycles after the next ack
    if (armed_offset > 0 && last_ack_cycle > armed_since && cycle == last_ack_cycle + armed_offset - 1) begin
      write_channel = armed_channel;
      write_requests++;
      release_units.push_back(armed_unit);
      armed_offset = 0;
    end

    // writes are held until taken, then replaced
    if (wr_valid && write_taken)
      wr_valid = 1'b0;
    write_taken = 0;
    if (!wr_valid) begin
      case (write_mode)
        1: want = 1;
        2: want = ($urandom_range(99, 0) < write_percent);
        3: want = (write_requests > 0);
        default: want = 0;
      endcase
      if (want) begin
        logic [47:0] header;
        int channel;
        channel = (write_channel < 0) ? int'($urandom_range(3, 0)) : write_channel;
        header = {$urandom(), $urandom()};

        // one write in eight repeats a recent line address, to put writes to one address in flight together
        if (recent_headers.size() != 0 && $urandom_range(7, 0) == 0 && write_channel < 0) begin
          wr_header = recent_headers[$urandom_range(recent_headers.size() - 1, 0)];
        end else begin
          wr_header = header_for_channel(header, channel);
          recent_headers.push_back(wr_header);
          if (recent_headers.size() > 8)
            void'(recent_headers.pop_front());
        end
        wr_byte_en = $urandom();
        for (int w = 0; w < 8; w++)
          wr_data[32 * w +: 32] = $urandom();
        wr_data[31:0] = next_write_tag;
        next_write_tag++;
        wr_valid = 1'b1;
        if (write_mode == 3)
          write_requests--;
      end
    end

    // releases
    if (rel_valid && release_taken)
      rel_valid = 1'b0;
    release_taken = 0;
    if (!rel_valid) begin
      case (release_mode)
        1: want = 1;
        2: want = ($realtime >= next_release_ns);
        default: want = (release_units.size() != 0);
      endcase
      if (want) begin
        int unit;
        if (release_units.size() != 0) begin
          unit = release_units.pop_front();
        end else begin
          unit = next_unit;
          next_unit = (next_unit + 1) % UNITS;
        end
        rel_data = {$urandom_range(1023, 0), 6'(unit)};
        rel_valid = 1'b1;
        if (release_mode == 2)
          next_release_ns += release_period_ns;
      end
    end
  end

  // AHB-Lite master; every task starts and ends at a falling edge of fclk

  longint gate_change_cycle = 0;

  function automatic void note_gate(bit enable);
    if (enable != gate_enabled)
      gate_change_cycle = cycle;
    gate_enabled = enable;
  endfunction

  bit chan_half[CHANNELS];
  real ahb_done_ns = 0.0;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int max_waits);
    int waits;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;

    // address phase
    do
      @(posedge fclk);
    while (!hready);
    @(negedge fclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;

    // data phase
    waits = 0;
    forever begin
      @(posedge fclk);
      if (hreadyout)
        break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("AHB transfer to 0x%03h never completed", address));
        break;
      end
    end
    rdata = hrdata;
    ahb_done_ns = $realtime;
    if (write && address == ADDR_CTRL)
      note_gate(wdata[0]);
    if (hresp)
      fail($sformatf("AHB ERROR response at 0x%03h", address));
    if (max_waits >= 0 && waits > max_waits)
      fail($sformatf("AHB transfer to 0x%03h took %0d wait states", address, waits));
    @(negedge fclk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input int max_waits = 4);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused, max_waits);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input int max_waits = 4);
    ahb_access(1'b0, address, '0, data, max_waits);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name, input int max_waits = 4);
    logic [31:0] data;
    ahb_read(address, data, max_waits);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
  endtask

  // a read whose address phase overlaps the data phase of a write must see that write
  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, input logic [31:0] expected,
                                input logic [31:0] mask, input string name);
    int waits;
    hsel = 1'b1;
    haddr = write_address;
    htrans = 2'b10;
    hwrite = 1'b1;
    do
      @(posedge fclk);
    while (!hready);
    @(negedge fclk);
    hwdata = data;
    haddr = read_address;
    hwrite = 1'b0;
    do
      @(posedge fclk);
    while (!hready);
    if (write_address == ADDR_CTRL)
      note_gate(data[0]);
    @(negedge fclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    forever begin
      @(posedge fclk);
      if (hreadyout)
        break;
      waits++;
      if (waits > 2000)
        break;
    end
    if (waits > 4)
      fail($sformatf("%s: read after write took %0d wait states", name, waits));
    if ((hrdata & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h right after the write, expected 0x%08h", name, hrdata, expected));
    @(negedge fclk);
  endtask

  // SEQ starts a transfer as NONSEQ does
  task automatic ahb_seq_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b11;
    hwrite = 1'b0;
    do
      @(posedge fclk);
    while (!hready);
    @(negedge fclk);
    hsel = 1'b0;
    htrans = 2'b00;
    do
      @(posedge fclk);
    while (!hreadyout);
    data = hrdata;
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    @(negedge fclk);
  endtask

  // an address phase with IDLE, or without hsel, is not a transfer
  task automatic ahb_ignored(input logic [11:0] address, input logic [31:0] data, input bit select,
                             input logic [1:0] trans, input bit bus_ready = 1'b1);
    hready_hold = !bus_ready;
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = 1'b1;
    @(posedge fclk);
    @(negedge fclk);
    hready_hold = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge fclk);
    @(negedge fclk);
  endtask

  // Waits and rate control

  task automatic wait_cycles(int count);
    repeat (count) @(negedge fclk);
  endtask

  task automatic wait_ns(real duration);
    real deadline;
    deadline = $realtime + duration;
    while ($realtime < deadline)
      @(negedge fclk);
  endtask

  // rate switch by register write; the resume check needs traffic waiting
  task automatic set_rate(int channel, bit half, bit check_resume, input int max_waits = 4);
    ahb_write(channel_addr(channel, OFFSET_CHRATE), {31'd0, half}, max_waits);
    chan_half[channel] = half;
    if (check_resume && tx_half[channel] != half && !(inject == "switch_untimed" && channel == 3)) begin
      switch_request_ns[channel] = $realtime;
    end
  endtask

  task automatic wait_rate(int channel, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (tx_half[channel] != chan_half[channel] && $realtime < deadline)
      @(negedge fclk);
    if (tx_half[channel] != chan_half[channel])
      fail($sformatf("channel %0d: phy_tx_half still %0d %0.0f ns after the rate write", channel, tx_half[channel], limit_ns));
  endtask

  task automatic set_rate_all(bit half);
    for (int c = 0; c < CHANNELS; c++)
      set_rate(c, half, 0);
    for (int c = 0; c < CHANNELS; c++)
      wait_rate(c, 1000.0);
    wait_ns(30.0);
    for (int c = 0; c < CHANNELS; c++)
      ahb_expect(channel_addr(c, OFFSET_CHSTAT), {30'd0, 1'b0, half}, 32'h3,
                 $sformatf("CHSTAT%0d after the rate switch", c));
  endtask

  // resets
  bit lost_required[CHANNELS];
  bit lost_known[CHANNELS];
  bit fabric_reset_seen[CHANNELS];
  longint lost_base[CHANNELS];
  bit any_reset = 0;
  int syncs_expected[CHANNELS];

  task automatic assert_fabric_reset();
    $display("[%0.3f ns] fclk_rst_n asserted", $realtime);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!lclk_rst_n[c])
        gens.cold_reset(c, rx_valid[c], rx_ack[c][31], $realtime);
      else
        gens.side_reset(c, $realtime, 20.0);
      lost_known[c] = 0;
      lost_required[c] = 0;
      fabric_reset_seen[c] = 1;
    end
    any_reset = 1;
    for (int c = 0; c < CHANNELS; c++)
      if (lclk_rst_n[c])
        syncs_expected[c]++;
    fclk_rst_n = 1'b0;
  endtask

  task automatic release_fabric_reset();
    fclk_rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      fence.channel_reset(c, $realtime);
      count_channel_writes[c] = 0;
      chan_half[c] = 0;
    end
    count_writes = 0;
    count_releases = 0;
    count_acks = 0;
    epochs_retired = 0;
    link_reset_seen = 0;
    reset_release_cycle = cycle;
    ack_cycle_before = -1;
    gate_enabled = 1;
    for (int u = 0; u < UNITS; u++) begin
      join_cycle_of[u] = -1000;
      join_before_of[u] = -1000;
      join_pending[u] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      marker_epochs[c].delete();
      marker_cover_pos[c].delete();
      order_base[c] = fence.marker_received(c);
    end
    $display("[%0.3f ns] fclk_rst_n released", $realtime);
  endtask

  task automatic assert_link_reset(int channel);
    int markers_on_link;
    markers_on_link = 0;
    foreach (remote_queue[channel][i])
      if (!remote_queue[channel][i].echo)
        markers_on_link++;
    $display("[%0.3f ns] lclk_rst_n%0d asserted: %0d markers awaiting ack, %0d writes not yet received",
             $realtime, channel, markers_on_link, fence.writes_pending(channel));
    if (markers_on_link != 0)
      lost_required[channel] = 1;

    // a channel that provably holds nothing must not report a loss
    lost_known[channel] = lost_known[channel] && markers_on_link == 0 && fence.writes_pending(channel) == 0 &&
                          fence.releases_outstanding() == 0;
    gens.side_reset(channel, $realtime, 20.0);
    if (inject == "gen")
      gens.gen[channel] = !gens.gen[channel];
    fence.channel_reset(channel, $realtime + 16.0 * fclk_period_ns);
    any_reset = 1;
    link_reset_seen = 1;
    syncs_expected[channel]++;
    lclk_rst_n[channel] = 1'b0;
  endtask

  // LOST after a reset must be set where the bench saw a loss, then clears by W1C
  task automatic check_lost(int channel);
    logic [31:0] value;
    bit required;
    required = lost_required[channel] ||
               (!fabric_reset_seen[channel] && fence.lost_count[channel] > lost_base[channel]);
    ahb_read(channel_addr(channel, OFFSET_CHSTAT), value);
    $display("[%0.3f ns] channel %0d: CHSTAT 0x%02h, %0d writes lost so far", $realtime, channel, value,
             fence.lost_count[channel]);
    if (required && !value[CHSTAT_LOST])
      fail($sformatf("channel %0d: CHSTAT.LOST clear after a reset that lost a word or marker", channel));
    if (lost_known[channel] && !required && value[CHSTAT_LOST])
      fail($sformatf("channel %0d: CHSTAT.LOST set with no reset", channel));
    ahb_write(channel_addr(channel, OFFSET_CHSTAT), 32'h1 << CHSTAT_LOST);
    ahb_expect(channel_addr(channel, OFFSET_CHSTAT), 32'h0, 32'h1 << CHSTAT_LOST,
               $sformatf("CHSTAT%0d.LOST after write 1 to clear", channel));
    lost_required[channel] = 0;
    lost_base[channel] = fence.lost_count[channel];
    lost_known[channel] = 1;
    fabric_reset_seen[channel] = 0;
  endtask

  task automatic wait_sync(int channel, int count, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((sync_count[channel] < count || !echo_published[channel]) && $realtime < deadline)
      @(negedge fclk);
    if (sync_count[channel] < count || !echo_published[channel])
      fail($sformatf("channel %0d: no SYNC and echo within %0.0f ns", channel, limit_ns));
  endtask

  // cold start: both sides of every channel in reset together
  task automatic cold_start();
    #1.0;
    fclk_rst_n = 1'b0;
    lclk_rst_n = 4'b0000;
    for (int c = 0; c < CHANNELS; c++) begin
      gens.cold_reset(c, rx_valid[c], rx_ack[c][31], $realtime);
      remote_clear(c);
      lost_known[c] = 1;
      syncs_expected[c] = 1;
    end
    wait_ns(25.0);
    outputs_judged = 1;
    lclk_rst_n = 4'b1111;
    release_fabric_reset();
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, 1, 1000.0);
    wait_ns(40.0);
  endtask

  // reset values of every register
  int epochs_value = 16;

  task automatic check_reset_values();
    logic [31:0] value;
    ahb_expect(ADDR_ID, ID_VALUE, '1, "ID");
    ahb_expect(ADDR_CTRL, CTRL_RESET, '1, "CTRL");
    ahb_expect(ADDR_STATUS, STATUS_RESET, 32'h0000_F31F, "STATUS");
    ahb_read(ADDR_EPOCHS, value);
    epochs_value = int'(value);
    $display("[%0.3f ns] EPOCHS register reads %0d", $realtime, epochs_value);
    if (epochs_value < 8 || epochs_value > 24)
      fail($sformatf("EPOCHS reads %0d, outside 8 to 24", epochs_value));
    ahb_expect(ADDR_WRITES, 32'h0, '1, "WRITES");
    ahb_expect(ADDR_RELEASES, 32'h0, '1, "RELEASES");
    ahb_expect(ADDR_EPOCHS_DONE, 32'h0, '1, "EPOCHS_DONE");
    for (int c = 0; c < CHANNELS; c++) begin
      ahb_expect(channel_addr(c, OFFSET_CHRATE), 32'h0, '1, $sformatf("CHRATE%0d", c));
      ahb_expect(channel_addr(c, OFFSET_CHSTAT), chstat_expected(0, 0, gens.gen[c]), 32'h3F, $sformatf("CHSTAT%0d", c));
      ahb_expect(channel_addr(c, OFFSET_CHBEATS), 32'h0, '1, $sformatf("CHBEATS%0d", c));
      ahb_expect(channel_addr(c, OFFSET_CHMARKERS), 32'h0, '1, $sformatf("CHMARKERS%0d", c));
      ahb_expect(channel_addr(c, OFFSET_CHRETURNS), 32'h0, '1, $sformatf("CHRETURNS%0d", c));
    end
    ahb_write_read(ADDR_CTRL, 32'h0, ADDR_CTRL, 32'h0, '1, "CTRL");
    ahb_ignored(ADDR_CTRL, 32'h1, 1'b1, 2'b00);
    ahb_ignored(ADDR_CTRL, 32'h1, 1'b0, 2'b10);
    ahb_ignored(ADDR_CTRL, 32'h1, 1'b1, 2'b10, 1'b0);
    ahb_expect(ADDR_CTRL, 32'h0, '1, "CTRL after IDLE and unselected writes");
    hsize = 3'b000;
    ahb_write_read(ADDR_CTRL, 32'hFFFF_FF01, ADDR_STATUS, STATUS_RESET, 32'h0000_F31F, "STATUS");
    hsize = 3'b010;
    ahb_expect(ADDR_CTRL, CTRL_RESET, '1, "CTRL after a byte write");
    ahb_write_read(channel_addr(1, OFFSET_CHSTAT), 32'h1 << CHSTAT_LOST, channel_addr(1, OFFSET_CHSTAT),
                   chstat_expected(0, 0, gens.gen[1]), 32'h3F, "CHSTAT1");
    ahb_seq_read(ADDR_ID, ID_VALUE, "ID read with SEQ");
    ahb_expect(12'h01C, 32'h0, '1, "unmapped 0x01C");
    ahb_expect(12'h114, 32'h0, '1, "unmapped 0x114");
    ahb_expect(12'h800, 32'h0, '1, "unmapped 0x800");
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    ahb_expect(12'h01C, 32'h0, '1, "unmapped 0x01C after a write");
  endtask

  // stop traffic and wait until every write and release is settled
  task automatic drain(real limit_ns);
    real deadline;
    int owed;
    write_mode = 0;
    release_mode = 0;
    write_requests = 0;
    release_units.delete();
    deadline = $realtime + limit_ns;
    forever begin
      owed = 0;
      for (int c = 0; c < CHANNELS; c++)
        owed += fence.writes_owed(c);
      if (!wr_valid && !rel_valid && owed == 0 && fence.releases_outstanding() == 0)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("drain: %0d writes and %0d releases still outstanding after %0.0f ns (wr_valid %0d, rel_valid %0d)",
                       owed, fence.releases_outstanding(), limit_ns, wr_valid, rel_valid));
        break;
      end
      wait_ns(10.0);
    end
    $display("[%0.3f ns] drained: %0d writes, %0d releases accepted, %0d ack words", $realtime,
             fence.writes.size(), fence.releases_accepted, fence.ack_words);

    // let late flits and acks settle
    wait_ns(250.0);

    // the fclk root gate must close once nothing is in flight, however many markers went before
    if (gate_enabled) begin
      wait_asleep(1500.0);
      $display("[%0.3f ns] asleep after the drain", $realtime);
    end
  endtask

  // register values at a quiet point
  task automatic check_quiet_registers();
    logic [31:0] value;
    logic [31:0] markers;
    $display("[%0.3f ns] checking registers at a quiet point", $realtime);
    ahb_expect(ADDR_WRITES, 32'(count_writes), '1, "WRITES");
    ahb_expect(ADDR_RELEASES, 32'(count_releases), '1, "RELEASES");
    ahb_expect(ADDR_EPOCHS_DONE, 32'(count_acks), '1, "EPOCHS_DONE");
    ahb_expect(ADDR_STATUS, STATUS_RESET, 32'h0000_F31F, "STATUS");
    // every epoch sends one marker on every channel, so channels without a link reset agree
    if (!link_reset_seen) begin
      for (int c = 1; c < CHANNELS; c++)
        if (marker_epochs[c] != marker_epochs[0])
          fail($sformatf("channel %0d carried marker epochs in another order than channel 0", c));
      if (marker_epochs[0].size() != count_acks)
        fail($sformatf("channel 0 carried %0d markers for %0d retired epochs", marker_epochs[0].size(), count_acks));
    end
    for (int c = 0; c < CHANNELS; c++)
      if (sync_count[c] != syncs_expected[c])
        fail($sformatf("channel %0d sent %0d SYNC flits for %0d resets", c, sync_count[c], syncs_expected[c]));
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] mask;
      ahb_expect(channel_addr(c, OFFSET_CHRATE), {31'd0, chan_half[c]}, '1, $sformatf("CHRATE%0d", c));
      mask = 32'h1B;
      if (gens.known[c])
        mask[CHSTAT_GEN] = 1'b1;
      ahb_expect(channel_addr(c, OFFSET_CHSTAT), chstat_expected(chan_half[c], 0, gens.gen[c]), mask,
                 $sformatf("CHSTAT%0d", c));
      check_lost(c);
      ahb_expect(channel_addr(c, OFFSET_CHBEATS), 32'(count_channel_writes[c]), '1, $sformatf("CHBEATS%0d", c));
      ahb_expect(channel_addr(c, OFFSET_CHMARKERS), 32'(count_acks), '1, $sformatf("CHMARKERS%0d", c));
      ahb_read(channel_addr(c, OFFSET_CHMARKERS), markers);
      ahb_expect(channel_addr(c, OFFSET_CHRETURNS), markers, '1, $sformatf("CHRETURNS%0d", c));
      if (!any_reset && remote_markers[c] != int'(markers))
        fail($sformatf("channel %0d: remote die counted %0d markers, CHMARKERS reads %0d", c, remote_markers[c], markers));
    end
  endtask

  task automatic finish_run();
    string errors[$];
    fence.end_check(errors);
    fail_all("end of run: ", errors);
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: %0d flits, %0d SYNC, %0d markers, %0d writes rebuilt, %0d partial writes cut by a reset, %0d writes lost",
               c, links[c].flits, links[c].syncs, links[c].markers, links[c].writes, links[c].dropped_partials,
               fence.lost_count[c]);
    if (fence.releases_dropped != 0)
      $display("%0d releases dropped by fabric resets", fence.releases_dropped);
    $display("marker order: %0d markers checked, at most %0d writes of a later epoch ahead of one (1 allowed)",
             order_checks, order_late_max);
    $display("[%0.3f ns] %0d writes, %0d releases, %0d ack words, %0d errors", $realtime,
             fence.writes.size(), fence.releases_accepted, fence.ack_words, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // mean time between ack_valid pulses in the window, and the largest epoch count seen in STATUS
  task automatic measure_fences(real window_ns, output real interval_ns, output int max_in_flight);
    logic [31:0] status;
    real deadline;
    ack_times.delete();
    ack_log_on = 1;
    max_in_flight = 0;
    deadline = $realtime + window_ns;
    while ($realtime < deadline) begin
      ahb_read(ADDR_STATUS, status);
      if (int'(status[4:0]) > max_in_flight)
        max_in_flight = int'(status[4:0]);
      wait_cycles(8);
    end
    ack_log_on = 0;
    if (ack_times.size() < 10) begin
      fail($sformatf("only %0d acks in a %0.0f ns window", ack_times.size(), window_ns));
      interval_ns = 1.0e6;
    end else begin
      interval_ns = (ack_times[$] - ack_times[0]) / (ack_times.size() - 1);
    end
  endtask

  // the fclk root gate closing shows as wr_ready falling with nothing offered
  task automatic wait_asleep(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!(ready_fall_cycle > last_activity_cycle && !wr_ready) && $realtime < deadline)
      @(negedge fclk);
    if (!(ready_fall_cycle > last_activity_cycle && !wr_ready))
      fail($sformatf("block did not go to sleep within %0.0f ns of idling (wr_ready never fell)", limit_ns));
  endtask

  // the release goes two cycles after the write, so it covers it
  task automatic offer_write_then_release(int channel, int unit);
    write_mode = 3;
    write_channel = channel;
    write_requests = 1;
    wait_cycles(2);
    release_units.push_back(unit);
    wait_cycles(2);
  endtask

  task automatic wait_delivered(real limit_ns);
    real deadline;
    int owed;
    deadline = $realtime + limit_ns;
    forever begin
      owed = 0;
      for (int c = 0; c < CHANNELS; c++)
        owed += fence.writes_owed(c);
      if (!wr_valid && !rel_valid && owed == 0 && fence.releases_outstanding() == 0)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("%0d writes and %0d releases still open after %0.0f ns", owed, fence.releases_outstanding(), limit_ns));
        break;
      end
      @(negedge fclk);
    end
  endtask

  // the remote die publishes a count of its own choosing, with no new write covered
  task automatic remote_over_ack(int channel, int count);
    ack_item_t item;
    remote_count[channel] = count % ACK_COUNT_MOD;
    item.due_ns = $realtime;
    item.word = ack_word(remote_gen[channel], remote_count[channel]);
    item.covered = fence.covered[channel];
    item.marker = -1;
    item.echo = 0;
    remote_queue[channel].push_back(item);
  endtask

  // Runs

  // every write to channel 0 at half rate fills its FIFO and then the pool
  task automatic pool_full();
    int pending;
    int most_pending;
    bit releases_taken;
    bit ready_seen;
    $display("[%0.3f ns] pool full: every write to channel 0", $realtime);
    write_channel = 0;
    most_pending = 0;
    releases_taken = 0;
    ready_seen = 1;
    repeat (600) begin
      @(posedge fclk);
      pending = 0;
      for (int c = 0; c < CHANNELS; c++)
        pending += fence.writes_pending(c);
      if (pending > most_pending)
        most_pending = pending;

      // the registered ready may lag the pool by a write or two
      if (ready_seen && !wr_ready && pending < POOL_USABLE - 8 - 2)
        fail($sformatf("wr_ready fell with only %0d writes outstanding", pending));
      if (!wr_ready && rel_valid && rel_ready)
        releases_taken = 1;
      ready_seen = wr_ready;
    end
    $display("[%0.3f ns] up to %0d writes outstanding on channel 0", $realtime, most_pending);
    if (most_pending < POOL_USABLE - 8)
      fail($sformatf("pool never filled: at most %0d writes outstanding", most_pending));
    if (!releases_taken)
      fail("no release accepted while the pool was full");
    write_channel = -1;
  endtask

  task automatic run_workload(bit half);
    real ratio;
    if (half)
      set_rate_all(1);
    $display("[%0.3f ns] workload at %s rate: a write every cycle, a release every 8 ns", $realtime, half ? "half" : "full");
    write_mode = 1;
    write_channel = -1;
    release_mode = 2;
    release_period_ns = 8.0;
    next_release_ns = $realtime;
    wait_cycles(400);
    window_cycles = 0;
    window_valid_cycles = 0;
    window_writes = 0;
    window_on = 1;
    for (int part = 0; part < 4; part++) begin
      wait_cycles(750);
      $display("[%0.3f ns] %0d writes accepted in %0d window cycles, %0d ack words so far", $realtime,
               window_writes, window_cycles, fence.ack_words);
    end
    window_on = 0;
    ratio = (window_writes == 0) ? 1.0e6 : real'(window_valid_cycles) / real'(window_writes);
    if (!half) begin
      $display("FIGURE write_cycles_per_write %0.4f", ratio);
    end else begin
      $display("half rate: %0.4f cycles per write", ratio);
      if (ratio > 1.0)
        fail($sformatf("half rate: %0.4f cycles per write, more than 1.0", ratio));
      pool_full();
    end
    drain(3000.0);
    check_quiet_registers();
  endtask

  task automatic run_fences();
    real interval_full;
    real interval_half;
    int in_flight_full;
    int in_flight_half;
    $display("[%0.3f ns] fences: releases offered every cycle, remote holds each marker %0.0f ns", $realtime,
             remote_delay_ns);
    write_mode = 2;
    write_percent = 25;
    release_mode = 1;
    stray_period_ns = 97.0;
    wait_ns(400.0);
    measure_fences(1000.0, interval_full, in_flight_full);
    $display("[%0.3f ns] full rate: %0d acks, release interval %0.3f ns, up to %0d epochs in flight", $realtime,
             ack_times.size(), interval_full, in_flight_full);
    $display("FIGURE release_interval_ns %0.4f", interval_full);
    $display("FIGURE epochs_in_flight %0d", in_flight_full);
    $display("full rate: interval times epochs in flight %0.1f ns (128 ns allowed)", interval_full * in_flight_full);
    if (in_flight_full > epochs_value)
      fail($sformatf("STATUS shows %0d epochs in flight, more than EPOCHS %0d", in_flight_full, epochs_value));
    if (in_flight_full < epochs_value)
      fail($sformatf("epoch table never full at full rate: %0d of %0d", in_flight_full, epochs_value));

    set_rate_all(1);
    wait_ns(300.0);
    measure_fences(1000.0, interval_half, in_flight_half);
    $display("half rate: release interval %0.3f ns, up to %0d epochs in flight, interval times epochs %0.1f ns",
             interval_half, in_flight_half, interval_half * in_flight_half);
    if (in_flight_half > epochs_value)
      fail($sformatf("STATUS shows %0d epochs in flight, more than EPOCHS %0d", in_flight_half, epochs_value));

    // The stated clocks return at most one marker per fclk cycle. A slow fclk and a remote die that
    // answers in batches put two or three returns of one channel into one cycle. Each step changes
    // the fclk period, the batch spacing and the release rate, so that such groups start at every
    // epoch index. A short remote delay fits more epochs into the phase.
    remote_delay_ns = 20.0;
    for (int step = 0; step < 50; step++) begin
      fclk_slow_ns = slow_periods_ns[step % 5];
      remote_batch_ns = batch_periods_ns[step % 3];
      release_mode = (step % 2 == 0) ? 1 : 2;
      release_period_ns = 4.0 + $urandom_range(40, 0);
      next_release_ns = $realtime;
      $display("[%0.3f ns] fclk slowed to %0.1f ns, remote die answers every %0.0f ns", $realtime,
               fclk_slow_ns, remote_batch_ns);
      wait_ns(200.0);
    end
    fclk_slow_ns = 0.0;
    remote_batch_ns = 0.0;
    remote_delay_ns = 100.0;
    release_mode = 1;
    $display("[%0.3f ns] fclk back at %0.4f ns, %0d ack words so far", $realtime, fclk_period_ns, fence.ack_words);
    drain(3000.0);

    // An ack count above the markers sent is limited to them. Counting goes on from the new value,
    // across the wrap of the 16-bit count.
    for (int c = 0; c < CHANNELS; c++)
      remote_over_ack(c, ACK_COUNT_MOD - 3);
    $display("[%0.3f ns] remote die reports count %0d on every channel with no marker outstanding", $realtime,
             ACK_COUNT_MOD - 3);
    wait_ns(100.0);

    // traffic again, so the count wraps
    write_mode = 2;
    release_mode = 1;
    wait_ns(400.0);
    drain(3000.0);
    check_quiet_registers();
  endtask

  task automatic run_latency();
    real limit_half;
    write_mode = 3;
    release_mode = 0;
    for (int rate = 0; rate < 2; rate++) begin
      if (rate == 1)
        set_rate_all(1);
      latency_enable = 1;
      latency_max_ns = 0.0;
      latency_samples = 0;
      for (int i = 0; i < 8; i++) begin
        wait_asleep(1500.0);
        wait_ns(40.0);
        wait_cycles($urandom_range(40, 0));
        write_channel = i % CHANNELS;
        write_requests = 1;
        wait_cycles(2);
        wait_delivered(400.0);
      end
      latency_enable = 0;
      if (latency_samples != 8)
        fail($sformatf("%0d latency samples, expected 8", latency_samples));
      if (rate == 0) begin
        $display("FIGURE write_latency_full_ns %0.4f", latency_max_ns);
      end else begin
        limit_half = 9.0 * fclk_period_ns + 8.0 * 2.0;
        $display("half rate: worst write latency %0.4f ns (limit %0.4f ns)", latency_max_ns, limit_half);
        if (latency_max_ns > limit_half)
          fail($sformatf("half-rate write latency %0.4f ns over %0.4f ns", latency_max_ns, limit_half));
      end
    end
    drain(2000.0);
    check_quiet_registers();
  endtask

  int phase_turns = 8;

  task automatic run_rate_switch();
    $display("[%0.3f ns] rate switches under traffic with markers outstanding", $realtime);
    stray_period_ns = 89.0;
    write_mode = 2;
    write_percent = 60;
    release_mode = 2;
    release_period_ns = 8.0;
    next_release_ns = $realtime;
    wait_ns(300.0);

    // each channel to half rate, one at a time
    for (int c = 0; c < CHANNELS; c++) begin
      // starve channel 0 around its first switch
      if (inject == "switch_idle" && c == 0) begin
        write_mode = 0;
        release_mode = 0;
        wait_ns(200.0);
      end
      set_rate(c, 1, 1);
      wait_rate(c, 400.0);
      if (inject == "switch_idle" && c == 0) begin
        wait_ns(150.0);
        write_mode = 2;
        release_mode = 2;
        next_release_ns = $realtime;
      end
      wait_ns(120.0);
    end

    // back to full rate, two channels at once
    set_rate(0, 0, 1);
    set_rate(2, 0, 1);
    wait_rate(0, 400.0);
    wait_rate(2, 400.0);
    wait_ns(120.0);
    set_rate(1, 0, 1);
    set_rate(3, 0, 1);
    wait_rate(1, 400.0);
    wait_rate(3, 400.0);
    wait_ns(120.0);

    // a quick return trip on channel 0
    set_rate(0, 1, 1);
    wait_rate(0, 400.0);
    set_rate(0, 0, 1);
    wait_rate(0, 400.0);
    wait_ns(100.0);

    // rate writes faster than a switch completes: the last one wins
    for (int c = 0; c < 2; c++) begin
      set_rate(c, 1, 0);
      set_rate(c, 0, 0);
      set_rate(c, 1, 0);
      wait_rate(c, 600.0);
      wait_ns(150.0);
      set_rate(c, 0, 0);
      wait_cycles($urandom_range(12, 0));
      set_rate(c, 1, 0);
      set_rate(c, 0, 0);
      wait_rate(c, 600.0);
      wait_ns(150.0);
    end

    // switches with the rate write at a new point of the lclk cycle each time
    for (int turn = 0; turn < 2 * phase_turns; turn++) begin
      int c;
      c = 2 + turn % 2;
      wait_cycles($urandom_range(7, 0));
      set_rate(c, !chan_half[c], 1);
      wait_rate(c, 400.0);
      wait_ns(20.0 + $urandom_range(40, 0));
    end

    for (int c = 0; c < CHANNELS; c++) begin
      ahb_expect(channel_addr(c, OFFSET_CHSTAT), {30'd0, 1'b0, chan_half[c]}, 32'h3, $sformatf("CHSTAT%0d after the switches", c));
      if (tx_half[c] != chan_half[c])
        fail($sformatf("channel %0d: phy_tx_half %0d after the last rate write asked for %0d", c, tx_half[c], chan_half[c]));
    end

    for (int c = 0; c < CHANNELS; c++)
      if ((c >= 2 && switches_seen[c] != 2 + phase_turns) || (c < 2 && (switches_seen[c] < ((c == 0) ? 6 : 4) || switches_seen[c] % 2 != 0)))
        fail($sformatf("channel %0d: phy_tx_half changed %0d times", c, switches_seen[c]));
    $display("[%0.3f ns] slowest resume after a rate write %0.1f ns", $realtime, resume_max_ns);
    drain(3000.0);
    report_rate_switches();
    check_quiet_registers();
  endtask

  // print and judge the tally of each direction and channel
  task automatic report_rate_switches();
    string direction_names[2] = '{"full to half", "half to full"};
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        switch_tally_t tally;

        // writes still owed after the drain count as lost
        if (switch_direction[c] == d)
          switch_tally[c][d].writes_lost += fence.writes_pending(c);
        tally = switch_tally[c][d];
        $display("[%0.3f ns] channel %0d %s: %0d switches, %0d timed, %0d flits after them, flits lost %0d, reordered %0d, duplicated %0d, writes lost %0d, reordered %0d, duplicated %0d, slowest resume %0d lclk_hi cycles (%0.1f ns), limit 64",
                 $realtime, c, direction_names[d], tally.switches, tally.timed, tally.flits, tally.flits_lost,
                 tally.flits_reordered, tally.flits_duplicated, tally.writes_lost, tally.writes_reordered,
                 tally.writes_duplicated, tally.resume_cycles, tally.resume_ns);
        if (tally.timed == 0)
          fail($sformatf("channel %0d: no timed rate switch from %s", c, direction_names[d]));
        if (tally.flits_lost + tally.flits_reordered + tally.flits_duplicated != 0 ||
            tally.writes_lost + tally.writes_reordered + tally.writes_duplicated != 0)
          fail($sformatf("channel %0d: flits or writes lost, reordered or duplicated after a switch from %s", c,
                         direction_names[d]));
      end
    end
  endtask

  // two releases of one unit while the epoch table is full: two acks
  task automatic same_unit_twice();
    int attempt;
    attempt = 0;
    held_cycles = 0;
    while (held_cycles == 0 && attempt < 4) begin
      int unit;
      unit = 40 + attempt;
      held_unit = unit;
      wait_ns(150.0);
      release_units.push_back(unit);
      release_units.push_back(unit);
      wait_ns(60.0);
      attempt++;
    end
    $display("[%0.3f ns] second release of unit %0d held for %0d cycles", $realtime, held_unit, held_cycles);
    if (held_cycles == 0)
      fail("a second release of a unit already in the open epoch was never held");
    held_unit = -1;
  endtask

  task automatic wait_channel_edge(int channel);
    if (tx_half[channel])
      @(posedge lclk_lo[channel]);
    else
      @(posedge lclk_hi[channel]);
  endtask

  task automatic wait_accepted(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    do
      @(posedge fclk);
    while (!(wr_valid && wr_ready) && $realtime < deadline);
    if (!(wr_valid && wr_ready))
      fail($sformatf("write not accepted within %0.0f ns", limit_ns));
  endtask

  // lclk edges from the acceptance of a lone write to its first flit, from sleep
  task automatic lone_write_edges(int channel, output int edges);
    wait_asleep(1500.0);
    wait_ns(40.0);
    write_mode = 3;
    write_channel = channel;
    write_requests = 1;
    wait_accepted(200.0);
    edges = 0;
    do begin
      wait_channel_edge(channel);
      edges++;
      #0.01;
    end while (!tx_valid[channel] && edges < 200);
    $display("[%0.3f ns] channel %0d: first flit of a lone write %0d lclk edges after its acceptance", $realtime,
             channel, edges);
    wait_delivered(400.0);
  endtask

  // A lone write with no marker behind it is cut off by a link reset after the framer has read it.
  // The reset is asserted in the lclk cycle before the first flit, counted from the acceptance, so
  // that the first flit leaves and the flit that ends the write does not. A miss moves the count by
  // one edge and tries again.
  task automatic lone_write_cut(int channel);
    int edges;
    bit cut;
    $display("[%0.3f ns] channel %0d: link reset with a lone write inside the framer", $realtime, channel);
    if (fence.releases_outstanding() != 0 || fence.writes_pending(channel) != 0)
      fail($sformatf("test setup: channel %0d not quiet before the lone write", channel));
    lone_write_edges(channel, edges);
    cut = 0;
    for (int attempt = 0; attempt < 6 && !cut; attempt++) begin
      int syncs;
      int writes_before;
      int partials_before;
      int unit;
      int id;
      unit = 48 + attempt;
      wait_asleep(1500.0);
      wait_ns(40.0);
      syncs = sync_count[channel];
      writes_before = links[channel].writes;
      partials_before = links[channel].dropped_partials;
      write_mode = 3;
      write_channel = channel;
      write_requests = 1;
      wait_accepted(200.0);
      repeat (edges - 1)
        wait_channel_edge(channel);
      #0.1;
      assert_link_reset(channel);
      wait_ns(20.0);

      // the first cycle after the reset: a release that covers the write
      release_units.push_back(unit);
      @(negedge fclk);
      lclk_rst_n[channel] = 1'b1;
      $display("[%0.3f ns] lclk_rst_n%0d released, release of unit %0d offered", $realtime, channel, unit);
      wait_sync(channel, syncs + 1, 1000.0);

      // the remote die shows where the reset fell
      if (links[channel].writes > writes_before) begin
        $display("[%0.3f ns] channel %0d: the write left whole, so the reset moves one edge earlier", $realtime, channel);
        edges--;
      end else if (links[channel].dropped_partials > partials_before) begin
        $display("[%0.3f ns] channel %0d: first flit of the write left, the rest was cut by the reset", $realtime, channel);
        cut = 1;
      end else begin
        $display("[%0.3f ns] channel %0d: no flit of the write left, so the reset moves one edge later", $realtime, channel);
        edges++;
      end

      // Once the release is acked the write may no longer arrive. If it is still missing, the reset
      // dropped it inside the channel and CHSTAT.LOST must say so.
      id = fence.by_channel[channel][$];
      wait_delivered(1000.0);
      if (!fence.writes[id].received) begin
        $display("[%0.3f ns] channel %0d: release acked, write %0d lost", $realtime, channel, id);
        lost_required[channel] = 1;
      end
      check_lost(channel);
    end
    if (!cut)
      fail($sformatf("test setup: no link reset of channel %0d fell between the first and the last flit of a lone write",
                     channel));
  endtask

  task automatic run_reset_lclk();
    $display("[%0.3f ns] link resets, each channel alone, in mid-traffic", $realtime);
    stray_period_ns = 113.0;
    release_mode = 1;
    write_mode = 2;
    write_percent = 30;
    wait_ns(300.0);
    same_unit_twice();

    set_rate(2, 1, 0);
    wait_rate(2, 400.0);
    write_mode = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      int syncs;
      wait_ns(250.0 + $urandom_range(50, 0));
      #($urandom_range(999, 0) / 1000.0);
      syncs = sync_count[c];
      assert_link_reset(c);
      wait_ns(12.0);
      ahb_expect(channel_addr(c, OFFSET_CHSTAT), 32'h1 << CHSTAT_IN_RESET, 32'h1 << CHSTAT_IN_RESET,
                 $sformatf("CHSTAT%0d in reset", c));
      ahb_expect(ADDR_STATUS, 32'h1000 << c, 32'h0000_F000, "STATUS with one link in reset");
      wait_ns(12.0);

      // the first cycle after the reset: a write and a release are on offer, and a rate write starts
      @(negedge fclk);
      lclk_rst_n[c] = 1'b1;
      $display("[%0.3f ns] lclk_rst_n%0d released", $realtime, c);
      set_rate(c, !chan_half[c], 0, -1);
      ahb_expect(channel_addr(c, OFFSET_CHRATE), {31'd0, chan_half[c]}, '1, $sformatf("CHRATE%0d after the reset", c), -1);

      // the echo comes 100 ns after the SYNC flit, so the channel is still waiting for it here
      wait_ns(40.0);
      if (!echo_published[c])
        ahb_expect(channel_addr(c, OFFSET_CHSTAT), 32'h1 << CHSTAT_SYNC_WAIT, 32'h3 << CHSTAT_IN_RESET,
                   $sformatf("CHSTAT%0d waiting for the SYNC echo", c));
      wait_sync(c, syncs + 1, 1000.0);
      wait_rate(c, 1000.0);
      wait_ns(200.0);
      check_lost(c);
    end

    // a reset pulse of about one lclk cycle is still a whole reset
    begin
      int syncs;
      wait_ns(150.0);
      syncs = sync_count[1];
      #0.3;
      assert_link_reset(1);
      #1.2;
      lclk_rst_n[1] = 1'b1;
      $display("[%0.3f ns] lclk_rst_n1 released after 1.2 ns", $realtime);
      wait_sync(1, syncs + 1, 1000.0);
      wait_ns(200.0);
      check_lost(1);
    end
    drain(4000.0);
    lone_write_cut(2);
    drain(2000.0);
    check_quiet_registers();
  endtask

  task automatic run_reset_fclk();
    int syncs;
    $display("[%0.3f ns] fabric resets in mid-traffic", $realtime);
    write_mode = 1;
    release_mode = 1;
    wait_ns(300.0);

    // an AHB write whose data phase meets the reset is never completed
    hsel = 1'b1;
    haddr = channel_addr(2, OFFSET_CHRATE);
    htrans = 2'b10;
    hwrite = 1'b1;
    do
      @(posedge fclk);
    while (!hready);
    @(negedge fclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h1;
    for (int c = 0; c < CHANNELS; c++)
      $display("[%0.3f ns] channel %0d: %0d acks awaited from the remote die", $realtime, c, remote_queue[c].size());
    assert_fabric_reset();
    while (!hreadyout)
      @(negedge fclk);
    wait_ns(25.0);

    // the first cycle after the reset: write, release and an AHB write to CTRL
    @(negedge fclk);
    release_fabric_reset();
    ahb_write(ADDR_CTRL, 32'h0, -1);
    ahb_expect(ADDR_CTRL, 32'h0, '1, "CTRL written in the first cycle after reset");
    ahb_write(ADDR_CTRL, CTRL_RESET);
    ahb_expect(channel_addr(2, OFFSET_CHRATE), 32'h0, '1, "CHRATE2 after an interrupted write");
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, 2, 1000.0);
    wait_ns(200.0);
    if (tx_half[2])
      fail("channel 2 runs at half rate after an interrupted CHRATE write");
    for (int c = 0; c < CHANNELS; c++)
      check_lost(c);

    // two resets within one round trip: lclk_rst_n1 then fclk_rst_n before the SYNC echo
    wait_ns(200.0);
    syncs = sync_count[1];
    #($urandom_range(999, 0) / 1000.0);
    assert_link_reset(1);
    wait_ns(20.0);
    @(negedge fclk);
    lclk_rst_n[1] = 1'b1;
    while (sync_count[1] == syncs && $realtime < 1.0e9)
      @(negedge fclk);
    wait_ns(20.0);
    if (echo_published[1])
      fail("test setup: the SYNC echo of channel 1 came before the fabric reset");
    assert_fabric_reset();
    wait_ns(20.0);
    @(negedge fclk);
    release_fabric_reset();
    ahb_expect(ADDR_ID, ID_VALUE, '1, "ID read in the first cycle after reset", -1);
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, (c == 1) ? syncs + 2 : 3, 1000.0);
    wait_ns(300.0);

    wait_ns(300.0);
    drain(4000.0);
    reset_in_rate_pause();
    wait_ns(100.0);
    check_quiet_registers();
  endtask

  // fclk_rst_n while channel 0 pauses its clock for a switch from half to full rate

  // Watch channel 0 from the first edge of the new clock, where phy_tx_half falls. The first write
  // after the last reset was fetched on that edge when its first flit leaves on the third edge with
  // the second edge idle.
  task automatic watch_new_clock(output real change_ns, output bit late_first);
    bit second_valid;
    change_ns = -1.0;
    late_first = 0;
    for (int edges = 0; edges < 200 && change_ns < 0.0; edges++) begin
      @(posedge lclk_hi[0]);
      #0.001;
      if (!tx_half[0])
        change_ns = $realtime - 0.001;
    end
    if (change_ns < 0.0)
      return;
    @(posedge lclk_hi[0]);
    #0.001;
    second_valid = tx_valid[0];
    @(posedge lclk_hi[0]);
    #0.001;
    late_first = !second_valid && tx_valid[0] && tx_data[0][255:254] == KIND_DATA &&
                 tx_data[0][246:245] == PHASE_FIRST;
  endtask

  // One step: channel 0 goes to half rate and falls asleep, a rate write starts the switch back,
  // two writes follow after burst_delay cycles and the reset after reset_delay_ns. No release is
  // offered, so no flit may carry a marker.
  task automatic reset_in_rate_pause_step(int burst_delay, real reset_delay_ns, output bit late_fetch);
    int markers_before[CHANNELS];
    int syncs[CHANNELS];
    real fall_ns;
    real change_ns;
    bit late_first;

    // start the writes at the first FIFO entry
    if (count_channel_writes[0] % 64 != 0) begin
      write_mode = 3;
      write_channel = 0;
      write_requests = int'(64 - count_channel_writes[0] % 64);
      while (write_requests != 0)
        @(negedge fclk);
      wait_delivered(1000.0);
    end

    // keep fclk running, so the steps keep their timing
    ahb_write(ADDR_CTRL, 32'h0);
    set_rate(0, 1, 0);
    wait_rate(0, 400.0);
    wait_ns(20.0);
    for (int c = 0; c < CHANNELS; c++) begin
      markers_before[c] = links[c].markers;
      syncs[c] = sync_count[c];
    end

    // switch back, write and reset
    set_rate(0, 0, 0);
    fork
      begin
        wait_cycles(burst_delay);
        write_mode = 3;
        write_channel = 0;
        write_requests = 2;
      end
      begin
        #(reset_delay_ns);
        fall_ns = $realtime;
        assert_fabric_reset();
      end
      watch_new_clock(change_ns, late_first);
    join

    // The fclk side resets the FIFO within three fclk cycles of the fall, so a later fetch meets it.
    late_fetch = late_first && change_ns - fall_ns > 3.0 * fclk_period_ns;
    if (late_fetch)
      $display("[%0.3f ns] channel 0: fclk_rst_n fell %0.3f ns before the first edge of full rate, and the first write left on its third edge",
               $realtime, change_ns - fall_ns);
    else
      $display("[%0.3f ns] channel 0: fclk_rst_n fell %0.3f ns before the first edge of full rate", $realtime,
               change_ns - fall_ns);

    // release and wait for every SYNC
    wait_ns(10.0);
    @(negedge fclk);
    release_fabric_reset();
    for (int c = 0; c < CHANNELS; c++)
      sync_due_ns[c] = $realtime;
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, syncs[c] + 1, 1000.0);
    wait_delivered(1000.0);

    // check that no marker appeared
    for (int c = 0; c < CHANNELS; c++)
      if (links[c].markers != markers_before[c])
        fail($sformatf("channel %0d: %0d markers sent around a fabric reset with no release accepted", c,
                       links[c].markers - markers_before[c]));
  endtask

  // The reset falls in 0.5 ns steps around the pause, and the writes come one cycle apart, so that
  // the first write reaches the FIFO just before the pause in some steps. Flits still leave on the
  // first edges of the new clock, and each must carry exactly a write accepted before the reset.
  task automatic reset_in_rate_pause();
    int syncs[CHANNELS];
    int late_fetches;
    int steps;
    $display("[%0.3f ns] fabric resets while channel 0 pauses for a switch to full rate", $realtime);
    remote_delay_ns = 20.0;

    // start channel 0's FIFO afresh
    for (int c = 0; c < CHANNELS; c++)
      syncs[c] = sync_count[c];
    assert_fabric_reset();
    wait_ns(10.0);
    @(negedge fclk);
    release_fabric_reset();
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, syncs[c] + 1, 1000.0);

    late_fetches = 0;
    steps = 12;
    for (int step = 0; step < steps; step++) begin
      bit late_fetch;
      reset_in_rate_pause_step(6 + step % 2, 15.75 + 0.5 * (step / 2), late_fetch);
      if (late_fetch)
        late_fetches++;
    end
    $display("[%0.3f ns] %0d of %0d steps fetched the first write after the FIFO reset", $realtime, late_fetches, steps);
    if (late_fetches == 0)
      fail("test setup: no fabric reset met the first write in channel 0's FIFO during a rate switch pause");
    remote_delay_ns = 100.0;
  endtask

  // A cold reset returns the rate to full, so phy_tx_half must be low as well as phy_tx_valid.
  // phy_tx_data keeps its last flit, and the fabric and AHB outputs are checked at every fclk edge.
  task automatic check_phy_reset_values();
    $display("[%0.3f ns] checking the PHY outputs 8 lclk_lo cycles into the cold reset", $realtime);
    for (int c = 0; c < CHANNELS; c++)
      if (tx_valid[c] || tx_half[c])
        fail($sformatf("channel %0d: phy_tx_valid %0d, phy_tx_half %0d 8 lclk_lo cycles into a cold reset (expected 0 0)",
                       c, tx_valid[c], tx_half[c]));
  endtask

  // fclk_rst_n and every lclk_rst_n asserted together and held for 25 ns
  task automatic assert_cold_reset();
    for (int c = 0; c < CHANNELS; c++)
      fence.channel_reset(c, $realtime + 16.0 * fclk_period_ns);
    lclk_rst_n = 4'b0000;
    assert_fabric_reset();
    link_reset_seen = 1;
    for (int c = 0; c < CHANNELS; c++)
      syncs_expected[c]++;

    // check the PHY outputs after 8 lclk_lo cycles, then hold the reset
    #16.0;
    check_phy_reset_values();
    wait_ns(9.0);
  endtask

  // A cold reset while every PHY still shows the echo {0, 0} and the word that counts the last
  // marker is held back by the remote. That word arrives only after the new SYNC flits.
  task automatic cold_reset_stale_word();
    int syncs[CHANNELS];
    int markers_before[CHANNELS];
    int shown_before[CHANNELS];
    bit counted;
    bit acked;
    real deadline;
    $display("[%0.3f ns] cold reset with the ack word of a marker still on its way", $realtime);

    // hold the echo of generation 0 on every PHY
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rx_valid[c] || rx_ack[c] !== ack_word(0, 0))
        fail($sformatf("test setup: channel %0d PHY shows %08h, not the echo of generation 0", c, rx_ack[c]));
      ack_hold[c] = 1;
      markers_before[c] = remote_markers[c];
    end

    // send one marker on every channel and let the remote count it
    release_units.push_back(32);
    deadline = $realtime + 1000.0;
    do begin
      @(negedge fclk);
      counted = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (remote_markers[c] == markers_before[c])
          counted = 0;
    end while (!counted && $realtime < deadline);
    if (!counted)
      fail("test setup: a marker did not reach the remote die on every channel");
    for (int c = 0; c < CHANNELS; c++)
      $display("[%0.3f ns] channel %0d: remote counted %0d, PHY still shows %08h", $realtime, c,
               remote_count[c], rx_ack[c]);

    // assert both resets together
    for (int c = 0; c < CHANNELS; c++)
      syncs[c] = sync_count[c];
    assert_cold_reset();

    // the first cycle after the reset: a release whose markers are the first of the new generation
    release_units.push_back(33);
    @(negedge fclk);
    lclk_rst_n = 4'b1111;
    release_fabric_reset();
    for (int c = 0; c < CHANNELS; c++)
      shown_before[c] = remote_markers[c];

    // every channel must still wait for its echo, with the old one on the PHY
    for (int c = 0; c < CHANNELS; c++) begin
      deadline = $realtime + 1000.0;
      while (sync_count[c] == syncs[c] && $realtime < deadline)
        @(negedge fclk);
      if (sync_count[c] == syncs[c])
        fail($sformatf("channel %0d: no SYNC flit after the cold reset", c));
    end
    wait_ns(20.0);
    for (int c = 0; c < CHANNELS; c++)
      ahb_expect(channel_addr(c, OFFSET_CHSTAT), 32'h1 << CHSTAT_SYNC_WAIT, 32'h1 << CHSTAT_SYNC_WAIT,
                 $sformatf("CHSTAT%0d with the old echo on the PHY", c));

    // let the late words through, then the echoes
    for (int c = 0; c < CHANNELS; c++)
      ack_hold[c] = 0;
    $display("[%0.3f ns] late ack words released to the PHY", $realtime);

    // the ack must wait until every remote has shown the count of its own marker
    deadline = $realtime + 2000.0;
    do
      @(posedge fclk);
    while (!(ack_valid && ack_units[33]) && $realtime < deadline);
    acked = ack_valid && ack_units[33];
    if (!acked)
      fail("release after the cold reset never acked");
    for (int c = 0; c < CHANNELS; c++)
      if (acked && marker_shown[c] <= shown_before[c])
        fail($sformatf("channel %0d: release after the cold reset acked before the remote die counted its marker", c));
    $display("[%0.3f ns] release after the cold reset acked", $realtime);
    wait_delivered(1000.0);
  endtask

  // both resets together in mid-traffic, two channels at half rate
  task automatic run_reset_cold();
    int sync_before[CHANNELS];
    int switches_before[CHANNELS];
    cold_reset_stale_word();
    $display("[%0.3f ns] cold reset in mid-traffic", $realtime);
    write_mode = 1;
    release_mode = 1;
    wait_ns(200.0);
    set_rate(1, 1, 0);
    set_rate(3, 1, 0);
    wait_rate(1, 400.0);
    wait_rate(3, 400.0);
    wait_ns(150.0);
    for (int c = 0; c < CHANNELS; c++)
      sync_before[c] = sync_count[c];
    #($urandom_range(999, 0) / 1000.0);
    $display("[%0.3f ns] cold reset: fclk_rst_n and every lclk_rst_n together", $realtime);
    assert_cold_reset();
    @(negedge fclk);
    lclk_rst_n = 4'b1111;
    release_fabric_reset();
    for (int c = 0; c < CHANNELS; c++)
      switches_before[c] = switches_seen[c];
    ahb_expect(channel_addr(3, OFFSET_CHRATE), 32'h0, '1, "CHRATE3 read in the first cycle after a cold reset", -1);
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, sync_before[c] + 1, 1000.0);
    for (int c = 0; c < CHANNELS; c++)
      wait_rate(c, 400.0);
    wait_ns(300.0);

    // check that every channel stayed at full rate, with CHRATE at 0 since the reset
    $display("[%0.3f ns] phy_tx_half changes since the cold reset ended: %0d %0d %0d %0d", $realtime,
             switches_seen[0] - switches_before[0], switches_seen[1] - switches_before[1],
             switches_seen[2] - switches_before[2], switches_seen[3] - switches_before[3]);
    for (int c = 0; c < CHANNELS; c++)
      if (switches_seen[c] != switches_before[c])
        fail($sformatf("channel %0d: phy_tx_half changed %0d times after the cold reset, with no rate write",
                       c, switches_seen[c] - switches_before[c]));
    drain(4000.0);
    check_quiet_registers();
  endtask

  // A link reset whose fall is swept in 0.1 ns steps from the edge at which the readies fall for
  // the fclk root gate, one cycle before the last gated edge, to about three cycles after that
  // edge. A write to the channel and a release are offered in the next cycle. Pulses alternate
  // between 10 ns and one lclk_lo cycle.
  task automatic reset_at_gate_close();
    int steps;
    int delivered;
    $display("[%0.3f ns] link resets as the fclk root gate closes", $realtime);
    remote_delay_ns = 20.0;
    steps = int'($floor(4.0 * fclk_period_ns / 0.1)) + 1;
    delivered = 0;
    offer_write_then_release(0, 24);
    for (int step = 0; step < steps; step++) begin
      int c;
      int syncs;
      int id;
      real offset_ns;
      real width_ns;
      real gate_edge_ns;
      c = step % CHANNELS;
      offset_ns = -fclk_period_ns + 0.1 * step;
      width_ns = (step % 2 == 0) ? 10.0 : 2.0;

      // the readies fall one cycle before the last gated edge
      wait (wr_ready);
      fork
        @(negedge wr_ready);
        #(1500.0);
      join_any
      if (wr_ready) begin
        fail("block did not go to sleep within 1500 ns of the last step");
        break;
      end
      gate_edge_ns = $realtime + fclk_period_ns;

      // reset, then a write and a release in the next cycle
      #(gate_edge_ns + offset_ns - $realtime);
      syncs = sync_count[c];
      $display("[%0.3f ns] channel %0d: lclk_rst_n falls %0.3f ns after the last gated edge, for %0.1f ns", $realtime, c,
               offset_ns, width_ns);
      assert_link_reset(c);
      id = fence.writes.size();
      write_mode = 3;
      write_channel = c;
      write_requests = 1;
      release_units.push_back(25 + step % 8);
      #(width_ns);
      lclk_rst_n[c] = 1'b1;
      wait_sync(c, syncs + 1, 1000.0);
      wait_delivered(1000.0);

      // The release need not cover the write, so wait for the write itself. A channel may lose
      // it only if the partition took it before the reset stopped the channel, and LOST says so.
      begin
        real deadline;
        deadline = $realtime + 500.0;
        while (id < fence.writes.size() && !fence.writes[id].received && $realtime < deadline)
          @(negedge fclk);
      end
      if (id >= fence.writes.size()) begin
        fail($sformatf("channel %0d: write offered after the reset was never accepted", c));
      end else if (fence.writes[id].received) begin
        delivered++;
      end else begin
        $display("[%0.3f ns] channel %0d: write %0d lost", $realtime, c, id);
        lost_required[c] = 1;
      end
      check_lost(c);
    end
    $display("[%0.3f ns] %0d of %0d writes offered after a reset at the gate reached the link", $realtime, delivered,
             steps);
    remote_delay_ns = 100.0;
  endtask

  task automatic run_idle();
    real idle_start;
    int syncs;
    int sync_before[CHANNELS];
    $display("[%0.3f ns] idle: no traffic", $realtime);
    idle_start = $realtime;
    wait_ns(1500.0);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    for (int c = 0; c < CHANNELS; c++)
      if (last_flit_ns[c] > idle_start)
        fail($sformatf("channel %0d: flit sent while idle", c));
    wait_asleep(200.0);

    // with GATE_EN clear the root gate stays open
    ahb_write(ADDR_CTRL, 32'h0);
    offer_write_then_release(-1, 3);
    wait_delivered(1000.0);
    begin
      longint awake_from;
      awake_from = cycle;
      wait_ns(300.0);
      if (ready_fall_cycle > awake_from)
        fail("wr_ready fell while CTRL.GATE_EN was clear");
    end
    ahb_write(ADDR_CTRL, CTRL_RESET);
    wait_asleep(1500.0);

    // each link reset while asleep, channel 3 at half rate, then a write and a release in the first cycle
    set_rate(3, 1, 0);
    wait_rate(3, 400.0);
    wait_asleep(1500.0);
    for (int c = 0; c < CHANNELS; c++) begin
      syncs = sync_count[c];
      #($urandom_range(999, 0) / 1000.0);
      assert_link_reset(c);
      wait_ns(20.0);
      write_mode = 3;
      write_channel = c;
      write_requests = 1;
      release_units.push_back(c);
      @(negedge fclk);
      lclk_rst_n[c] = 1'b1;
      ahb_expect(channel_addr(c, OFFSET_CHRATE), {31'd0, chan_half[c]}, '1, $sformatf("CHRATE%0d read after the reset", c), -1);
      wait_sync(c, syncs + 1, 1000.0);
      wait_delivered(1000.0);
      check_lost(c);
      wait_asleep(1500.0);
    end

    // A link reset pulse that falls between two fclk edges while asleep, with nothing offered. The
    // reset is asserted asynchronously, so it must still wake the block and end in a SYNC flit.
    for (int c = 0; c < CHANNELS; c++) begin
      syncs = sync_count[c];
      @(posedge fclk);
      #(0.15 * fclk_period_ns);
      assert_link_reset(c);
      #(0.5 * fclk_period_ns);
      lclk_rst_n[c] = 1'b1;
      $display("[%0.3f ns] lclk_rst_n%0d released within one fclk cycle", $realtime, c);
      wait_sync(c, syncs + 1, 1000.0);
      check_lost(c);
      wait_asleep(1500.0);
    end

    // a link reset as the first flit of a pair leaves, so the framer still holds the second write
    begin
      syncs = sync_count[2];
      reset_on_flit[2] = 1'b1;
      write_mode = 3;
      write_channel = 2;
      write_requests = 2;
      while (reset_on_flit[2])
        @(negedge fclk);
      wait_ns(20.0);
      @(negedge fclk);
      lclk_rst_n[2] = 1'b1;
      wait_sync(2, syncs + 1, 1000.0);
      offer_write_then_release(2, 5);
      wait_delivered(1000.0);
      $display("[%0.3f ns] channel 2: %0d writes lost in the framer", $realtime, fence.lost_count[2]);
      check_lost(2);
      wait_asleep(1500.0);
    end

    // fabric reset while asleep
    for (int c = 0; c < CHANNELS; c++)
      sync_before[c] = sync_count[c];
    assert_fabric_reset();
    wait_ns(20.0);
    write_channel = -1;
    write_requests = 1;
    release_units.push_back(7);
    @(negedge fclk);
    release_fabric_reset();
    ahb_write(ADDR_CTRL, 32'h0, -1);
    ahb_expect(ADDR_CTRL, 32'h0, '1, "CTRL written in the first cycle after reset");
    ahb_write(ADDR_CTRL, CTRL_RESET);
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, sync_before[c] + 1, 1000.0);
    wait_delivered(1000.0);
    wait_asleep(1500.0);

    // a write and a release offered in the cycle the gate closes, and one cycle either side
    begin
      int delay;
      offer_write_then_release(-1, 9);
      wait_delivered(1000.0);
      wait_asleep(1500.0);
      delay = int'(ready_fall_cycle - last_ack_cycle);
      $display("[%0.3f ns] wr_ready fell %0d cycles after the last ack", $realtime, delay);
      for (int offset = -1; offset <= 1; offset++) begin
        armed_since = cycle;
        armed_offset = (delay + offset < 1) ? 1 : delay + offset;
        armed_unit = 20 + offset;
        armed_channel = offset + 1;
        $display("[%0.3f ns] write and release armed for %0d cycles after the next ack", $realtime, armed_offset);
        offer_write_then_release(-1, 10 + offset);
        wait_delivered(1000.0);
        wait_cycles(delay + 4);
        if (armed_offset != 0)
          fail("armed offer never went out");
        wait_delivered(1000.0);
        wait_asleep(1500.0);
      end
    end
    reset_at_gate_close();
    drain(2000.0);
    check_quiet_registers();
  endtask

  // time a rate write from the end of its AHB transfer to the change of phy_tx_half
  task automatic timed_switch(int channel, bit half, output real taken_ns);
    real change_ns;
    wait_cycles($urandom_range(17, 0));
    set_rate(channel, half, 0);
    change_ns = -1.0;

    // phy_tx_half changes on an edge of the new clock, and every lclk_lo edge is also an lclk_hi edge
    for (int edges = 0; edges < 400 && change_ns < 0.0; edges++) begin
      @(posedge lclk_hi[channel]);
      #0.001;
      if (tx_half[channel] == half)
        change_ns = $realtime - 0.001;
    end
    if (change_ns < 0.0)
      fail($sformatf("channel %0d: phy_tx_half still %0d 400 ns after the rate write", channel, tx_half[channel]));
    taken_ns = change_ns - ahb_done_ns;
  endtask

  // A sleeping channel's lclk root gates are closed, so a rate switch there starts only after the wake has
  // passed the synchronizer and the gate enable register. An awake channel, kept so by a marker whose ack
  // the remote holds back, starts at once. Both are timed on every channel at both rates.
  task automatic run_wake();
    string rate_names[2] = '{"full", "half"};
    real awake_most[CHANNELS][2];
    real asleep_least[CHANNELS][2];
    real taken;
    $display("[%0.3f ns] wake: rate switches on awake and on sleeping channels", $realtime);
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 2; r++) begin
        awake_most[c][r] = 0.0;
        asleep_least[c][r] = 1.0e6;
      end

    for (int c = 0; c < CHANNELS; c++) begin
      for (int turn = 0; turn < 2; turn++) begin
        int markers_before;

        // hold back the ack of one marker to keep the channel awake
        ack_hold[c] = 1;
        markers_before = remote_markers[c];
        release_units.push_back(turn);
        begin
          real deadline;
          deadline = $realtime + 1000.0;
          while (remote_markers[c] == markers_before && $realtime < deadline)
            @(negedge fclk);
          if (remote_markers[c] == markers_before)
            fail($sformatf("test setup: no marker reached the remote die on channel %0d", c));
        end
        for (int r = 0; r < 2; r++) begin
          wait_ns(40.0);
          timed_switch(c, r == 0, taken);
          $display("[%0.3f ns] channel %0d awake: from %s rate in %0.3f ns", $realtime, c, rate_names[r], taken);
          if (taken > awake_most[c][r])
            awake_most[c][r] = taken;
        end
        ack_hold[c] = 0;
        wait_delivered(1000.0);

        // switch again from sleep
        for (int r = 0; r < 2; r++) begin
          wait_asleep(1500.0);
          wait_ns(40.0);
          timed_switch(c, r == 0, taken);
          $display("[%0.3f ns] channel %0d asleep: from %s rate in %0.3f ns", $realtime, c, rate_names[r], taken);
          if (taken < asleep_least[c][r])
            asleep_least[c][r] = taken;
        end
      end
    end

    // A sleeping switch is at least three cycles of the clock in use later than an awake one at the same
    // phase. The samples meet that clock at different phases, which moves each side by up to one cycle, so
    // the fastest sleeping switch must still come a cycle after the slowest awake one.
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 2; r++) begin
        real cycle_ns;
        cycle_ns = (r == 0) ? 1.0 : 2.0;
        $display("[%0.3f ns] channel %0d from %s rate: slowest awake switch %0.3f ns, fastest sleeping switch %0.3f ns",
                 $realtime, c, rate_names[r], awake_most[c][r], asleep_least[c][r]);
        if (asleep_least[c][r] < awake_most[c][r] + cycle_ns)
          fail($sformatf("channel %0d: a rate switch from %s rate starts as soon asleep as awake (%0.3f ns against %0.3f ns), so its lclk root gates stayed open while idle",
                         c, rate_names[r], asleep_least[c][r], awake_most[c][r]));
      end
    drain(2000.0);
    check_quiet_registers();
  endtask

  // Test mode: scan_clk drives every clock tree, so after a cold reset each channel sends its SYNC
  // flit on scan_clk. The PHY model samples on lclk, so it is set aside for this part.
  task automatic run_scan();
    int edges_valid[CHANNELS];
    int syncs_seen[CHANNELS];
    bit scan_gen[CHANNELS];
    $display("[%0.3f ns] test mode: cold reset with scan_clk on every clock tree", $realtime);

    // the remote is quiet here, so the word that the PHY holds sets the generation
    for (int c = 0; c < CHANNELS; c++)
      scan_gen[c] = rx_valid[c] && !rx_ack[c][31];
    outputs_judged = 0;
    fclk_rst_n = 1'b0;
    lclk_rst_n = 4'b0000;
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // shift a few cycles with the resets held, then leave shift
    repeat (8) @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (2) @(negedge scan_clk);
    lclk_rst_n = 4'b1111;
    fclk_rst_n = 1'b1;
    $display("[%0.3f ns] resets released in test mode", $realtime);

    // watch the PHY ports at each scan_clk edge
    for (int c = 0; c < CHANNELS; c++) begin
      edges_valid[c] = 0;
      syncs_seen[c] = 0;
    end
    repeat (120) begin
      @(posedge scan_clk);
      for (int c = 0; c < CHANNELS; c++) begin
        if (tx_half[c])
          fail($sformatf("channel %0d: phy_tx_half high in test mode after a cold reset", c));
        if (tx_valid[c]) begin
          edges_valid[c]++;
          if (tx_data[c][255:254] == KIND_SYNC && tx_data[c][244:240] == 5'd0 && tx_data[c][253] == scan_gen[c] &&
              tx_data[c][15:0] == crc16(tx_data[c][255:16]))
            syncs_seen[c]++;
          else
            fail($sformatf("channel %0d: flit %064h in test mode is not a generation %0d SYNC", c, tx_data[c],
                           scan_gen[c]));
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      $display("[%0.3f ns] channel %0d: %0d scan_clk edges with phy_tx_valid high, %0d SYNC", $realtime, c,
               edges_valid[c], syncs_seen[c]);
      if (edges_valid[c] != 1 || syncs_seen[c] != 1)
        fail($sformatf("channel %0d: %0d SYNC flits on scan_clk in test mode, expected exactly 1", c, syncs_seen[c]));
    end

    // back to the functional clocks under a cold reset, as at power-up
    @(negedge scan_clk);
    fclk_rst_n = 1'b0;
    lclk_rst_n = 4'b0000;
    @(negedge scan_clk);
    test_mode = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      gens.cold_reset(c, rx_valid[c], rx_ack[c][31], $realtime);
      remote_clear(c);
      lost_known[c] = 1;
      syncs_expected[c] = sync_count[c] + 1;
    end
    wait_ns(25.0);
    @(negedge fclk);
    outputs_judged = 1;
    lclk_rst_n = 4'b1111;
    release_fabric_reset();
    $display("[%0.3f ns] test mode left under a cold reset", $realtime);
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, syncs_expected[c], 1000.0);

    // the block then works as usual
    write_mode = 2;
    write_percent = 50;
    release_mode = 2;
    release_period_ns = 8.0;
    next_release_ns = $realtime;
    wait_ns(400.0);
    drain(3000.0);
    check_quiet_registers();
  endtask

  // Resets timed against the SYNC echo

  // falling edge of channel c's lclk_hi nearest to a time
  function automatic real hi_fall_near(int channel, real time_ns);
    real origin;
    origin = lclk_offset_ns[channel] + 0.5;
    return origin + $floor(time_ns - origin + 0.5);
  endfunction

  // the remote hands its held words to the PHY at the falling edge of lclk_hi at echo_ns
  task automatic release_echo(int channel, real echo_ns);
    #(echo_ns - 0.25 - $realtime);
    ack_hold[channel] = 0;
  endtask

  // A reset of one side on every channel, 10 ns long, whose SYNC echoes the remote holds back.
  // Every echo is due once this returns.
  task automatic sync_with_echo_held(bit fabric);
    int syncs[CHANNELS];
    real deadline;
    for (int c = 0; c < CHANNELS; c++) begin
      ack_hold[c] = 1;
      syncs[c] = sync_count[c];
    end
    if (fabric) begin
      assert_fabric_reset();
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        assert_link_reset(c);
    end
    #10.0;
    if (fabric) begin
      release_fabric_reset();
    end else begin
      lclk_rst_n = 4'b1111;
      $display("[%0.3f ns] lclk_rst_n released on every channel", $realtime);
    end
    for (int c = 0; c < CHANNELS; c++)
      sync_due_ns[c] = $realtime;

    // wait for each SYNC flit
    deadline = $realtime + 1000.0;
    for (int c = 0; c < CHANNELS; c++) begin
      while (sync_count[c] == syncs[c] && $realtime < deadline)
        @(negedge fclk);
      if (sync_count[c] == syncs[c])
        fail($sformatf("channel %0d: no SYNC flit after the reset", c));
    end
    wait_ns(remote_delay_ns + 2.0);
  endtask

  // A reset reaches the link side up to one fclk cycle and three cycles of the clock in use after
  // the port falls, and the echo takes one more cycle to be seen. Either generation is right
  // for a reset that falls within that time before the echo.
  task automatic generation_open_near_echo(int channel, real echo_ns, real reset_ns);
    real cycle_ns;
    cycle_ns = chan_half[channel] ? 2.0 : 1.0;
    if (echo_ns - reset_ns < fclk_period_ns + 4.0 * cycle_ns)
      gens.known[channel] = 0;
  endtask

  // lclk_rst_n of one channel offset_ns after its held echo reaches the PHY, 10 ns long
  task automatic link_reset_at_echo(int channel, real offset_ns);
    real echo_ns;
    @(negedge lclk_hi[channel]);
    echo_ns = $realtime + 2.0;
    fork
      release_echo(channel, echo_ns);
    join_none
    #(echo_ns + offset_ns - $realtime);
    $display("[%0.3f ns] channel %0d: lclk_rst_n falls %0.3f ns after the echo", $realtime, channel, offset_ns);
    assert_link_reset(channel);
    generation_open_near_echo(channel, echo_ns, $realtime);
    #10.0;
    lclk_rst_n[channel] = 1'b1;
    sync_due_ns[channel] = $realtime;
  endtask

  // fclk_rst_n offset_ns after channel 0's echo. Each further channel's echo is about 3 ns
  // earlier, so its offset is about 3 ns larger.
  task automatic fabric_reset_at_echo(real offset_ns);
    real echo_ns[CHANNELS];
    real reset_ns;
    @(negedge lclk_hi[0]);
    echo_ns[0] = $realtime + 12.0;
    for (int c = 1; c < CHANNELS; c++)
      echo_ns[c] = hi_fall_near(c, echo_ns[0] - 3.0 * c);
    reset_ns = echo_ns[0] + offset_ns;
    fork
      release_echo(0, echo_ns[0]);
      release_echo(1, echo_ns[1]);
      release_echo(2, echo_ns[2]);
      release_echo(3, echo_ns[3]);
    join_none
    #(reset_ns - $realtime);
    $display("[%0.3f ns] fclk_rst_n falls %0.3f %0.3f %0.3f %0.3f ns after the echoes of channels 0 to 3", $realtime,
             reset_ns - echo_ns[0], reset_ns - echo_ns[1], reset_ns - echo_ns[2], reset_ns - echo_ns[3]);
    assert_fabric_reset();
    for (int c = 0; c < CHANNELS; c++)
      generation_open_near_echo(c, echo_ns[c], reset_ns);
    #10.0;
    release_fabric_reset();
    for (int c = 0; c < CHANNELS; c++)
      sync_due_ns[c] = $realtime;
  endtask

  // Two writes on every channel, offered as the reset ends so that they wait for the echo, then
  // a release behind them once each channel has its SYNC and echo.
  task automatic traffic_after_sync(int syncs[CHANNELS], int unit);
    write_mode = 3;
    for (int c = 0; c < CHANNELS; c++) begin
      write_channel = c;
      write_requests = 2;
      while (write_requests != 0)
        @(negedge fclk);
    end
    for (int c = 0; c < CHANNELS; c++)
      wait_sync(c, syncs[c] + 1, 1000.0);

    // the SYNC flit shows which generation the reset left
    for (int c = 0; c < CHANNELS; c++) begin
      gens.gen[c] = links[c].gen;
      gens.known[c] = 1;
    end
    release_units.push_back(unit);
    wait_delivered(1000.0);
  endtask

  // Link resets swept from the echo's arrival to 3 cycles of the clock in use after it, at both
  // rates, then fclk_rst_n swept from 8 ns before the echo to 4 ns after it, in eighths of a
  // lclk_hi cycle. Every reset must end in a SYNC flit, and data only after its echo.
  task automatic run_reset_echo();
    int syncs[CHANNELS];
    int unit;
    $display("[%0.3f ns] resets as the SYNC echo arrives", $realtime);
    remote_delay_ns = 20.0;
    unit = 0;

    for (int rate = 0; rate < 2; rate++) begin
      real cycle_ns;
      if (rate == 1)
        set_rate_all(1);
      cycle_ns = (rate == 0) ? 1.0 : 2.0;
      $display("[%0.3f ns] link resets at %s rate", $realtime, (rate == 0) ? "full" : "half");
      for (int step = 0; step * CHANNELS < 25; step++) begin
        real offsets[CHANNELS];
        for (int c = 0; c < CHANNELS; c++)
          offsets[c] = ((step * CHANNELS + c) % 25) * cycle_ns / 8.0;
        sync_with_echo_held(0);
        for (int c = 0; c < CHANNELS; c++)
          syncs[c] = sync_count[c];
        fork
          link_reset_at_echo(0, offsets[0]);
          link_reset_at_echo(1, offsets[1]);
          link_reset_at_echo(2, offsets[2]);
          link_reset_at_echo(3, offsets[3]);
        join
        traffic_after_sync(syncs, unit);
        unit = (unit + 1) % UNITS;
      end
    end

    $display("[%0.3f ns] fabric resets", $realtime);
    for (int step = 0; step < 32; step++) begin
      sync_with_echo_held(1);
      for (int c = 0; c < CHANNELS; c++)
        syncs[c] = sync_count[c];
      fabric_reset_at_echo(-8.0 + 0.125 * step);
      traffic_after_sync(syncs, unit);
      unit = (unit + 1) % UNITS;
    end
    remote_delay_ns = 100.0;
    drain(3000.0);
    check_quiet_registers();
  endtask

  // Main sequence

  initial begin : main
    int seed;
    real run_limit_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
    void'($value$plusargs("trace_to_ns=%f", trace_to_ns));
    void'($value$plusargs("period_ns=%f", fclk_period_ns));
    if (test_name == "latency")
      for (int c = 0; c < CHANNELS; c++)
        lclk_offset_ns[c] = 0.05 + $urandom_range(940, 0) / 1000.0;
    $display("test %s, seed %0d, fclk period %0.4f ns, lclk phases %0.3f %0.3f %0.3f %0.3f ns", test_name, seed,
             fclk_period_ns, lclk_offset_ns[0], lclk_offset_ns[1], lclk_offset_ns[2], lclk_offset_ns[3]);
    init_models();
    model_self_test();

    run_limit_ns = 25000.0;
    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: run still going at %0.0f ns", run_limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    cold_start();
    check_reset_values();
    case (test_name)
      "workload": run_workload(0);
      "workload_half": run_workload(1);
      "fences": run_fences();
      "latency": run_latency();
      "rate_switch": run_rate_switch();
      "reset_fclk": run_reset_fclk();
      "reset_lclk": run_reset_lclk();
      "reset_cold": run_reset_cold();
      "idle": run_idle();
      "scan": run_scan();
      "wake": run_wake();
      "reset_echo": run_reset_echo();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Reference model self-test, including one bad flit that must be rejected

  task automatic model_self_test();
    link_receiver receiver;
    link_packer packer;
    link_event_t events[$];
    string errors[$];
    logic [WRITE_W-1:0] first;
    logic [WRITE_W-1:0] second;
    logic [WRITE_W-1:0] third;
    logic [FLIT_W-1:0] flit;

    // check value of CRC-16/CCITT-FALSE over "123456789"
    if (crc16_bits(240'h313233343536373839, 72) != 16'h29B1)
      fail("reference CRC-16 gives the wrong check value");
    if (channel_of(header_for_channel(48'h1234_5678_9ABC, 3)) != 3)
      fail("reference channel hash cannot be steered");

    // a pair, a padded lone write with a marker, a marker-only flit
    first = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
             $urandom(), $urandom(), $urandom()};
    second = ~first;
    third = first ^ {11{32'hA5A5_0F0F}};
    receiver = new();
    packer = new(1);
    receiver.take(packer.sync_flit(), events, errors);
    receiver.take(packer.next(KIND_DATA, 0, 0, PHASE_FIRST, first[223:0]), events, errors);
    receiver.take(packer.next(KIND_DATA, 1, 5, PHASE_MIDDLE, {second[111:0], first[335:224]}), events, errors);
    receiver.take(packer.next(KIND_DATA, 0, 0, PHASE_LAST, second[335:112]), events, errors);
    receiver.take(packer.next(KIND_DATA, 0, 0, PHASE_FIRST, third[223:0]), events, errors);
    receiver.take(packer.next(KIND_DATA, 1, 6, PHASE_PAD, {112'd0, third[335:224]}), events, errors);
    receiver.take(packer.next(KIND_MARKER, 1, 7, PHASE_FIRST, '0), events, errors);
    if (errors.size() != 0)
      fail_all("reference model self-test: ", errors);
    if (events.size() != 7 || events[0].kind != EVENT_SYNC || events[1].write !== first ||
        events[2].kind != EVENT_MARKER || events[2].epoch != 5 || events[3].write !== second ||
        events[4].write !== third || events[5].epoch != 6 || events[6].epoch != 7)
      fail("reference model self-test: wrong events from a good flit sequence");

    // a flipped bit and a skipped sequence number must both be reported
    flit = packer.next(KIND_MARKER, 1, 8, PHASE_FIRST, '0);
    flit[77] = !flit[77];
    receiver.take(flit, events, errors);
    void'(packer.next(KIND_MARKER, 1, 9, PHASE_FIRST, '0));
    receiver.take(packer.next(KIND_MARKER, 1, 10, PHASE_FIRST, '0), events, errors);
    if (errors.size() != 2)
      fail($sformatf("reference model self-test: %0d errors from a bad CRC and a lost flit, expected 2", errors.size()));
    $display("reference model self-test done");
  endtask

endmodule
