// PHY and remote die of one link channel
`timescale 1ns/1ps
module wfm_tb_link #(
  parameter int CHANNEL = 0
) (
  output logic         lclk_hi,
  output logic         lclk_lo,
  input  logic         lclk_rst_n,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_half,
  output logic [31:0]  rx_ack,
  output logic         rx_valid
);
  import wfm_ref_pkg::*;
  import wfm_tb_pkg::*;

  real hi_edge_ns = -10.0;
  real hi_edge_prev_ns = -10.0;
  real lo_edge_ns = -10.0;
  real lo_edge_prev_ns = -10.0;
  real valid_fall_ns = -10.0;
  real valid_rise_ns = -10.0;
  int edges_in_reset = 0;
  bit resume_pending = 0;
  real resume_from_ns = 0.0;
  real resume_limit_ns = 0.0;
  bit waiting_first_after_sync = 0;
  bit repeat_done = 0;

  // Both clocks come from one time base, so lclk_lo rises with every second lclk_hi edge.
  initial begin : clock_source
    real start_ns;
    longint step;
    lclk_hi = 1'b0;
    lclk_lo = 1'b0;
    wait (bench_ready);
    start_ns = lclk_offset_ns[CHANNEL];
    step = 0;
    forever begin
      #(start_ns + 0.5 * step - $realtime);
      lclk_hi = !lclk_hi;
      if (step % 2 == 0)
        lclk_lo = !lclk_lo;
      step++;
    end
  end

  // lclk_hi rising edges after one time, up to and including another
  function automatic int hi_cycles(real from_ns, real to_ns);
    real origin;
    origin = lclk_offset_ns[CHANNEL];
    return int'($floor(to_ns - origin + 0.001)) - int'($floor(from_ns - origin + 0.001));
  endfunction

  // capture a flit on the clock that phy_tx_half selects
  task automatic capture(real launch_ns);
    logic [255:0] flit;
    link_event_t events[$];
    string errors[$];
    real now;
    int misses_before[6];
    now = $realtime;

    // check the port is quiet in reset
    if (!lclk_rst_n)
      edges_in_reset++;
    else
      edges_in_reset = 0;
    if (edges_in_reset > 4 && tx_valid)
      fail($sformatf("channel %0d: phy_tx_valid high while lclk_rst_n is low", CHANNEL));

    if (!tx_valid)
      return;
    flit = tx_data;
    if (inject == "crc" && flits_taken[CHANNEL] == 40 && CHANNEL == 1)
      flit[100] = !flit[100];
    if (inject == "drop" && flits_taken[CHANNEL] == 40 && CHANNEL == 2) begin
      flits_taken[CHANNEL]++;
      return;
    end
    flits_taken[CHANNEL]++;
    last_flit_ns[CHANNEL] = now;

    // traffic again after a rate switch
    if (resume_pending) begin
      real gap;
      int cycles;
      gap = launch_ns - resume_from_ns;
      cycles = hi_cycles(resume_from_ns, launch_ns);
      resume_pending = 0;
      if (gap > resume_max_ns)
        resume_max_ns = gap;
      $display("[%0.3f ns] channel %0d: traffic resumed %0.1f ns (%0d lclk_hi cycles) after the rate write", now, CHANNEL,
               gap, cycles);
      if (gap > resume_limit_ns)
        fail($sformatf("channel %0d: traffic resumed %0.1f ns after the rate write, limit %0.1f ns",
                       CHANNEL, gap, resume_limit_ns));
      if (cycles > 64)
        fail($sformatf("channel %0d: traffic resumed %0d lclk_hi cycles after the rate write, limit 64", CHANNEL, cycles));
      if (switch_direction[CHANNEL] >= 0) begin
        int d;
        d = switch_direction[CHANNEL];
        switch_tally[CHANNEL][d].timed++;
        if (cycles > switch_tally[CHANNEL][d].resume_cycles)
          switch_tally[CHANNEL][d].resume_cycles = cycles;
        if (gap > switch_tally[CHANNEL][d].resume_ns)
          switch_tally[CHANNEL][d].resume_ns = gap;
      end
    end

    // note the scoreboard's misses so far
    misses_before = '{links[CHANNEL].flits_skipped, links[CHANNEL].flits_disordered, links[CHANNEL].flits_repeated,
                      fence.lost_count[CHANNEL], fence.reorder_count[CHANNEL], fence.duplicate_count[CHANNEL]};

    // first flit after a reset that the test marked
    if (sync_due_ns[CHANNEL] >= 0.0 && launch_ns > sync_due_ns[CHANNEL]) begin
      sync_due_ns[CHANNEL] = -1.0;
      if (flit[255:254] != KIND_SYNC || flit[244:240] != 5'd0)
        fail($sformatf("channel %0d: first flit after the reset is of kind %0d with sequence %0d, not a SYNC with sequence 0",
                       CHANNEL, flit[255:254], flit[244:240]));
    end

    // Non-SYNC flits wait for the echo. A reset that starts before the channel has taken the
    // last echo keeps the generation, so the count-0 word of that generation that the PHY
    // still holds is an echo of the new SYNC flit as well.
    if (flit[255:254] != KIND_SYNC && !echo_published[CHANNEL] &&
        !(rx_valid && rx_ack == ack_word(links[CHANNEL].gen, 0)))
      fail($sformatf("channel %0d: flit of kind %0d sent before the SYNC echo", CHANNEL, flit[255:254]));
    if (flit[255:254] != KIND_SYNC && waiting_first_after_sync) begin
      waiting_first_after_sync = 0;
      gens.echo_seen(CHANNEL);
    end

    links[CHANNEL].take(flit, events, errors);

    // take the last flit of a write twice after a switch, which leaves the writes themselves intact
    if (inject == "switch_repeat" && CHANNEL == 1 && switch_direction[CHANNEL] == 0 && !repeat_done &&
        flit[255:254] == KIND_DATA && flit[246:245] == PHASE_LAST && !flit[252]) begin
      repeat_done = 1;
      flits_taken[CHANNEL]++;
      links[CHANNEL].take(flit, events, errors);
    end
    fail_all($sformatf("channel %0d flit %0d: ", CHANNEL, flits_taken[CHANNEL] - 1), errors);

    foreach (events[i]) begin
      ack_item_t item;
      case (events[i].kind)
        EVENT_SYNC: begin
          sync_count[CHANNEL]++;
          $display("[%0.3f ns] channel %0d: SYNC generation %0d", now, CHANNEL, events[i].gen);
          gens.cold_settled(CHANNEL, held_change_ns[CHANNEL]);
          if (gens.known[CHANNEL] && events[i].gen != gens.gen[CHANNEL])
            fail($sformatf("channel %0d: SYNC generation %0d, expected %0d", CHANNEL, events[i].gen, gens.gen[CHANNEL]));
          remote_gen[CHANNEL] = events[i].gen;
          remote_count[CHANNEL] = 0;
          echo_published[CHANNEL] = 0;
          waiting_first_after_sync = 1;
          fence.sync_received(CHANNEL);
          item.due_ns = launch_ns + remote_delay_ns;
          item.word = ack_word(events[i].gen, 0);
          item.covered = -1;
          item.marker = -1;
          item.echo = 1;
          remote_queue[CHANNEL].push_back(item);
        end
        EVENT_WRITE: begin
          int id;
          id = int'(events[i].write[31:0]);
          fence.receive_write(CHANNEL, events[i].write, errors);
          fail_all("", errors);
          if (latency_enable && id < fence.writes.size()) begin
            real latency;
            latency = launch_ns - fence.writes[id].accepted_ns;
            latency_samples++;
            if (latency > latency_max_ns)
              latency_max_ns = latency;
            $display("[%0.3f ns] channel %0d: write %0d latency %0.3f ns", now, CHANNEL, id, latency);
          end
        end
        default: begin
          // markers in flight on one channel belong to distinct epochs, so their indices differ
          if (!link_reset_seen) begin
            int in_flight;
            in_flight = marker_epochs[CHANNEL].size() - int'(epochs_retired);
            for (int k = marker_epochs[CHANNEL].size() - in_flight; k < marker_epochs[CHANNEL].size(); k++)
              if (k >= 0 && marker_epochs[CHANNEL][k] == events[i].epoch)
                fail($sformatf("channel %0d: marker epoch %0d sent while an earlier marker of epoch %0d is still in flight",
                               CHANNEL, events[i].epoch, events[i].epoch));
          end
          marker_epochs[CHANNEL].push_back(events[i].epoch);
          marker_cover_pos[CHANNEL].push_back(fence.marker_received(CHANNEL));
          remote_markers[CHANNEL]++;
          remote_count[CHANNEL] = (remote_count[CHANNEL] + 1) % ACK_COUNT_MOD;
          item.due_ns = launch_ns + remote_delay_ns;
          item.word = ack_word(remote_gen[CHANNEL], remote_count[CHANNEL]);
          item.covered = fence.marker_received(CHANNEL);
          item.marker = remote_markers[CHANNEL];
          item.echo = 0;
          remote_queue[CHANNEL].push_back(item);
        end
      endcase
    end

    // charge this flit and its misses to the last rate switch
    if (switch_direction[CHANNEL] >= 0) begin
      int d;
      d = switch_direction[CHANNEL];
      switch_tally[CHANNEL][d].flits++;
      switch_tally[CHANNEL][d].flits_lost += links[CHANNEL].flits_skipped - misses_before[0];
      switch_tally[CHANNEL][d].flits_reordered += links[CHANNEL].flits_disordered - misses_before[1];
      switch_tally[CHANNEL][d].flits_duplicated += links[CHANNEL].flits_repeated - misses_before[2];
      switch_tally[CHANNEL][d].writes_lost += fence.lost_count[CHANNEL] - misses_before[3];
      switch_tally[CHANNEL][d].writes_reordered += fence.reorder_count[CHANNEL] - misses_before[4];
      switch_tally[CHANNEL][d].writes_duplicated += fence.duplicate_count[CHANNEL] - misses_before[5];
    end
  endtask

  always @(posedge lclk_hi) begin
    if (outputs_judged && !tx_half)
      capture(hi_edge_ns);
    hi_edge_prev_ns = hi_edge_ns;
    hi_edge_ns = $realtime;
  end

  always @(posedge lclk_lo) begin
    if (outputs_judged && tx_half)
      capture(lo_edge_ns);
    lo_edge_prev_ns = lo_edge_ns;
    lo_edge_ns = $realtime;
  end

  // check phy_tx_half changes only with phy_tx_valid low around it
  bit valid_seen = 0;
  bit half_seen = 0;

  always @(tx_valid) begin
    if (tx_valid && !valid_seen)
      valid_rise_ns = $realtime;
    if (!tx_valid && valid_seen)
      valid_fall_ns = $realtime;
    valid_seen = tx_valid;
  end

  always @(tx_half) begin
    real change_ns;
    real old_edge_ns;
    if (tx_half != half_seen && !outputs_judged)
      half_seen = tx_half;
    if (outputs_judged && tx_half != half_seen) begin
      half_seen = tx_half;
      change_ns = $realtime;
      if (tx_half)
        old_edge_ns = (hi_edge_ns >= change_ns) ? hi_edge_prev_ns : hi_edge_ns;
      else
        old_edge_ns = (lo_edge_ns >= change_ns) ? lo_edge_prev_ns : lo_edge_ns;
      switches_seen[CHANNEL]++;
      switch_direction[CHANNEL] = tx_half ? 0 : 1;
      switch_tally[CHANNEL][switch_direction[CHANNEL]].switches++;
      $display("[%0.3f ns] channel %0d: phy_tx_half now %0d", change_ns, CHANNEL, tx_half);
      if ((tx_half ? lo_edge_ns : hi_edge_ns) != change_ns)
        fail($sformatf("channel %0d: phy_tx_half changed at %0.3f ns, not on an edge of the new clock", CHANNEL, change_ns));
      if (valid_rise_ns > valid_fall_ns && valid_rise_ns <= old_edge_ns)
        fail($sformatf("channel %0d: phy_tx_valid high on the last edge of the old clock before phy_tx_half changed", CHANNEL));
      if (valid_fall_ns > old_edge_ns + 0.001)
        fail($sformatf("channel %0d: phy_tx_valid fell after the last edge of the old clock", CHANNEL));
      #0.001;
      if (tx_valid)
        fail($sformatf("channel %0d: phy_tx_valid high on the first edge of the new clock", CHANNEL));
      if (switch_request_ns[CHANNEL] >= 0.0) begin
        resume_pending = 1;
        resume_from_ns = switch_request_ns[CHANNEL];
        resume_limit_ns = 64.0 * (tx_half ? 1.0 : 2.0) + 10.0;
        switch_request_ns[CHANNEL] = -1.0;
      end
    end
  end

  // hand ack words to the PHY half way through an lclk_hi cycle, clear of every rising edge
  initial begin : remote_ack
    real published_ns;
    real batch_gap_ns;
    real stray_ns;
    int stray_edges;
    logic [31:0] latest;
    rx_ack = '0;
    rx_valid = 1'b0;
    published_ns = -100.0;
    batch_gap_ns = 0.0;
    stray_ns = 0.0;
    stray_edges = 0;
    latest = '0;
    wait (bench_ready);
    forever begin
      @(negedge lclk_hi);

      // a test may keep the word that the PHY shows
      if (ack_hold[CHANNEL])
        continue;

      // now and then the PHY shows a word of the other generation for 2 ns, which must be ignored
      if (stray_edges > 0) begin
        stray_edges--;
        if (stray_edges == 0)
          rx_ack = latest;
        continue;
      end
      if (stray_period_ns > 0.0 && rx_valid && $realtime >= stray_ns + stray_period_ns) begin
        stray_ns = $realtime;
        rx_ack = {!latest[31], 15'd0, 16'($urandom())};
        stray_edges = 2;
        continue;
      end
      if (remote_batch_ns > 0.0 && $realtime < published_ns + batch_gap_ns)
        continue;
      // vary the batch spacing, so batches hold different numbers of markers
      if (remote_queue[CHANNEL].size() != 0 && remote_queue[CHANNEL][0].due_ns <= $realtime) begin
        published_ns = $realtime;
        if (remote_batch_ns > 0.0)
          batch_gap_ns = remote_batch_ns * $urandom_range(170, 30) / 100.0;
      end
      while (remote_queue[CHANNEL].size() != 0 && remote_queue[CHANNEL][0].due_ns <= $realtime) begin
        ack_item_t item;
        item = remote_queue[CHANNEL].pop_front();
        rx_ack = item.word;
        latest = item.word;
        rx_valid = 1'b1;
        if (item.marker > marker_shown[CHANNEL])
          marker_shown[CHANNEL] = item.marker;
        if (item.echo) begin
          echo_published[CHANNEL] = 1;
          gens.echo_published(CHANNEL, $realtime);
        end else if (inject != "late_cover") begin
          fence.marker_published(CHANNEL, item.covered);
        end
      end
    end
  end

  // last change of the held generation or valid
  always @(rx_ack[31] or rx_valid)
    held_change_ns[CHANNEL] = $realtime;

endmodule
