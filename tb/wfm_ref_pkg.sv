// Bosten-WFM reference model
`timescale 1ns/1ps
package wfm_ref_pkg;

  // sizes
  localparam int CHANNELS = 4;
  localparam int UNITS = 64;
  localparam int WRITE_W = 336;
  localparam int FLIT_W = 256;
  localparam int PAYLOAD_W = 224;
  localparam int SPLIT_W = 112;
  localparam int SEQ_MOD = 32;
  localparam int ACK_COUNT_MOD = 65536;
  localparam int POOL_USABLE = 252;

  // flit kinds and phases
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_SYNC = 2'd3;
  localparam logic [1:0] PHASE_FIRST = 2'd0;
  localparam logic [1:0] PHASE_MIDDLE = 2'd1;
  localparam logic [1:0] PHASE_LAST = 2'd2;
  localparam logic [1:0] PHASE_PAD = 2'd3;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EPOCHS = 12'h00C;
  localparam logic [11:0] ADDR_WRITES = 12'h010;
  localparam logic [11:0] ADDR_RELEASES = 12'h014;
  localparam logic [11:0] ADDR_EPOCHS_DONE = 12'h018;
  localparam int OFFSET_CHRATE = 'h0;
  localparam int OFFSET_CHSTAT = 'h4;
  localparam int OFFSET_CHBEATS = 'h8;
  localparam int OFFSET_CHMARKERS = 'hC;
  localparam int OFFSET_CHRETURNS = 'h10;
  localparam logic [31:0] ID_VALUE = 32'h5746_4D01;
  localparam logic [31:0] CTRL_RESET = 32'h1;
  localparam logic [31:0] STATUS_RESET = 32'h100;

  // CHSTAT bits
  localparam int CHSTAT_HALF = 0;
  localparam int CHSTAT_SWITCHING = 1;
  localparam int CHSTAT_LOST = 2;
  localparam int CHSTAT_IN_RESET = 3;
  localparam int CHSTAT_SYNC_WAIT = 4;
  localparam int CHSTAT_GEN = 5;

  function automatic logic [11:0] channel_addr(int channel, int offset);
    return 12'(32'h100 + 32'h20 * channel + offset);
  endfunction

  // Channel of a write: XOR fold of the line address, two bits at a time
  function automatic int channel_of(logic [47:0] header);
    logic [1:0] fold;
    fold = '0;
    for (int b = 6; b < 48; b += 2)
      fold ^= header[b +: 2];
    return int'(fold);
  endfunction

  // Force a header onto a channel by adjusting its lowest line-address bits
  function automatic logic [47:0] header_for_channel(logic [47:0] header, int channel);
    logic [1:0] fold;
    fold = 2'(channel_of(header));
    header[7:6] = header[7:6] ^ fold ^ 2'(channel);
    return header;
  endfunction

  // CRC-16/CCITT, poly 0x1021, init 0xFFFF, MSB first, no reflection, no final XOR
  function automatic logic [15:0] crc16_bits(logic [239:0] bits, int length);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = length - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(logic [239:0] body);
    return crc16_bits(body, 240);
  endfunction

  // Flit packing
  function automatic logic [FLIT_W-1:0] pack_flit(logic [1:0] kind, bit gen, bit marker, int epoch,
                                                  logic [1:0] phase, int seq, logic [PAYLOAD_W-1:0] payload);
    logic [239:0] body;
    body = {kind, gen, marker, 5'(epoch), phase, 5'(seq), payload};
    return {body, crc16(body)};
  endfunction

  // Ack word from the remote die
  function automatic logic [31:0] ack_word(bit gen, int count);
    return {gen, 15'd0, 16'(count)};
  endfunction

  // Link decoding
  typedef enum int {
    EVENT_WRITE,
    EVENT_MARKER,
    EVENT_SYNC
  } link_event_kind_e;

  typedef struct {
    link_event_kind_e kind;
    logic [WRITE_W-1:0] write;
    int epoch;
    bit gen;
  } link_event_t;

  // Receiving end of one channel: checks every flit and rebuilds writes and markers in link order
  class link_receiver;
    bit synced;
    bit gen;
    int next_seq;
    int pair_state;
    logic [WRITE_W-1:0] first_write;
    logic [SPLIT_W-1:0] second_low;
    int flits;
    int syncs;
    int markers;
    int writes;
    int dropped_partials;
    int flits_skipped;
    int flits_disordered;
    int flits_repeated;

    function new();
      synced = 0;
      gen = 0;
      next_seq = 0;
      pair_state = 0;
      flits = 0;
      syncs = 0;
      markers = 0;
      writes = 0;
      dropped_partials = 0;
      flits_skipped = 0;
      flits_disordered = 0;
      flits_repeated = 0;
    endfunction

    function void push_write(logic [WRITE_W-1:0] write, ref link_event_t events[$]);
      link_event_t item;
      item.kind = EVENT_WRITE;
      item.write = write;
      item.epoch = 0;
      item.gen = gen;
      events.push_back(item);
      writes++;
    endfunction

    function void take(logic [FLIT_W-1:0] flit, ref link_event_t events[$], ref string errors[$]);
      logic [1:0] kind;
      bit flit_gen;
      bit marker;
      int epoch;
      logic [1:0] phase;
      int seq;
      logic [PAYLOAD_W-1:0] payload;
      link_event_t item;

      kind = flit[255:254];
      flit_gen = flit[253];
      marker = flit[252];
      epoch = int'(flit[251:247]);
      phase = flit[246:245];
      seq = int'(flit[244:240]);
      payload = flit[239:16];
      flits++;

      // check fields common to every kind
      if (flit[15:0] != crc16(flit[255:16]))
        errors.push_back($sformatf("CRC %04h, expected %04h", flit[15:0], crc16(flit[255:16])));
      if (!marker && epoch != 0)
        errors.push_back($sformatf("epoch field %0d without the marker flag", epoch));
      if (kind == 2'd0) begin
        errors.push_back("flit of kind 0 sent");
        return;
      end

      // SYNC restarts the sequence and the pair
      if (kind == KIND_SYNC) begin
        if (seq != 0)
          errors.push_back($sformatf("SYNC flit with sequence %0d", seq));
        if (marker || phase != 0 || payload != '0)
          errors.push_back("SYNC flit with a non-zero marker, phase or payload");
        if (pair_state != 0)
          dropped_partials++;
        pair_state = 0;
        synced = 1;
        gen = flit_gen;
        next_seq = 1;
        syncs++;
        item.kind = EVENT_SYNC;
        item.write = '0;
        item.epoch = 0;
        item.gen = flit_gen;
        events.push_back(item);
        return;
      end

      if (!synced)
        errors.push_back("flit sent before any SYNC flit");
      if (flit_gen != gen)
        errors.push_back($sformatf("flit generation %0d, SYNC gave %0d", flit_gen, gen));
      if (seq != next_seq) begin
        int ahead;
        errors.push_back($sformatf("sequence %0d, expected %0d", seq, next_seq));

        // sort the break: the last number again, a jump ahead, or an earlier flit
        ahead = (seq - next_seq + SEQ_MOD) % SEQ_MOD;
        if (ahead == SEQ_MOD - 1)
          flits_repeated++;
        else if (ahead < SEQ_MOD / 2)
          flits_skipped += ahead;
        else
          flits_disordered++;
      end
      next_seq = (seq + 1) % SEQ_MOD;

      // marker-only flit
      if (kind == KIND_MARKER) begin
        if (!marker)
          errors.push_back("marker-only flit without the marker flag");
        if (pair_state != 0)
          errors.push_back("marker-only flit inside a pair of writes");
        if (marker) begin
          item.kind = EVENT_MARKER;
          item.write = '0;
          item.epoch = epoch;
          item.gen = gen;
          events.push_back(item);
          markers++;
        end
        return;
      end

      // data flit
      case (pair_state)
        0: begin
          if (phase != PHASE_FIRST) begin
            errors.push_back($sformatf("data flit phase %0d where a pair starts", phase));
          end else begin
            first_write = '0;
            first_write[PAYLOAD_W-1:0] = payload;
            pair_state = 1;
          end
          if (marker)
            errors.push_back("marker flag on the first flit of a pair, where no write ends");
        end
        1: begin
          if (phase == PHASE_MIDDLE || phase == PHASE_PAD) begin
            first_write[WRITE_W-1:PAYLOAD_W] = payload[SPLIT_W-1:0];
            push_write(first_write, events);
            if (phase == PHASE_MIDDLE) begin
              second_low = payload[PAYLOAD_W-1:SPLIT_W];
              pair_state = 2;
            end else begin
              if (payload[PAYLOAD_W-1:SPLIT_W] != '0)
                errors.push_back("padded middle flit with non-zero padding");
              pair_state = 0;
            end
          end else begin
            errors.push_back($sformatf("data flit phase %0d after a first flit", phase));
            pair_state = 0;
          end
        end
        default: begin
          if (phase == PHASE_LAST) begin
            push_write({payload, second_low}, events);
          end else begin
            errors.push_back($sformatf("data flit phase %0d after a middle flit", phase));
          end
          pair_state = 0;
        end
      endcase
      // the remote die counts every marker flag, even a misplaced one
      if (marker) begin
        item.kind = EVENT_MARKER;
        item.write = '0;
        item.epoch = epoch;
        item.gen = gen;
        events.push_back(item);
        markers++;
      end
    endfunction
  endclass

  // Pack a sequence of writes and markers the way the framer must, for the self-test
  class link_packer;
    bit gen;
    int seq;
    function new(bit start_gen);
      gen = start_gen;
      seq = 0;
    endfunction
    function logic [FLIT_W-1:0] sync_flit();
      seq = 1;
      return pack_flit(KIND_SYNC, gen, 0, 0, PHASE_FIRST, 0, '0);
    endfunction
    function logic [FLIT_W-1:0] next(logic [1:0] kind, bit marker, int epoch, logic [1:0] phase,
                                     logic [PAYLOAD_W-1:0] payload);
      logic [FLIT_W-1:0] flit;
      flit = pack_flit(kind, gen, marker, epoch, phase, seq, payload);
      seq = (seq + 1) % SEQ_MOD;
      return flit;
    endfunction
  endclass

  // Write and release bookkeeping, and the fence rule
  typedef struct {
    int channel;
    longint cycle;
    real accepted_ns;
    logic [WRITE_W-1:0] bits;
    bit received;
    bit acked;
    bit must_be_lost;
    bit lost;
  } write_record_t;

  typedef struct {
    int unit;
    longint cycle;
    longint joined;
    real accepted_ns;
  } release_record_t;

  class fence_model;
    write_record_t writes[$];
    int by_channel[CHANNELS][$];
    int check_index[CHANNELS];
    int expected[CHANNELS][$];
    int received[CHANNELS][$];
    int covered[CHANNELS];
    real loss_deadline[CHANNELS];
    bit loss_window[CHANNELS];
    int lost_count[CHANNELS];
    int reorder_count[CHANNELS];
    int duplicate_count[CHANNELS];
    release_record_t releases[UNITS][$];
    longint releases_accepted;
    longint releases_acked;
    longint releases_dropped;
    longint ack_words;

    function new();
      for (int c = 0; c < CHANNELS; c++) begin
        check_index[c] = 0;
        covered[c] = 0;
        loss_deadline[c] = -1.0;
        loss_window[c] = 0;
        lost_count[c] = 0;
        reorder_count[c] = 0;
        duplicate_count[c] = 0;
      end
      releases_accepted = 0;
      releases_acked = 0;
      releases_dropped = 0;
      ack_words = 0;
    endfunction

    // a write accepted at the fabric port; the bench keeps its index in data bits 31:0
    function int add_write(logic [WRITE_W-1:0] bits, longint cycle, real now, ref string errors[$]);
      write_record_t record;
      int id;
      id = writes.size();
      if (int'(bits[31:0]) != id)
        errors.push_back($sformatf("write accepted out of offer order: tag %0d, expected %0d", bits[31:0], id));
      record.channel = channel_of(bits[WRITE_W-1:WRITE_W-48]);
      record.cycle = cycle;
      record.accepted_ns = now;
      record.bits = bits;
      record.received = 0;
      record.acked = 0;
      record.must_be_lost = 0;
      record.lost = 0;
      writes.push_back(record);
      by_channel[record.channel].push_back(id);
      expected[record.channel].push_back(id);
      return id;
    endfunction

    function void add_release(int unit, longint cycle, real now);
      release_record_t record;
      record.unit = unit;
      record.cycle = cycle;
      record.joined = cycle;
      record.accepted_ns = now;
      releases[unit].push_back(record);
      releases_accepted++;
    endfunction

    // a held release joined the open epoch later than it was accepted
    function void release_joined(int unit, longint cycle);
      if (releases[unit].size() != 0)
        releases[unit][releases[unit].size() - 1].joined = cycle;
    endfunction

    // earliest join among the releases that the next ack word of these units retires
    function longint first_join(logic [UNITS-1:0] units);
      longint first;
      first = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int u = 0; u < UNITS; u++)
        if (units[u] && releases[u].size() != 0 && releases[u][0].joined < first)
          first = releases[u][0].joined;
      return first;
    endfunction

    // a reset of one side of channel c began; writes accepted before the deadline may be lost
    function void channel_reset(int channel, real deadline);
      if (deadline > loss_deadline[channel])
        loss_deadline[channel] = deadline;
    endfunction

    // fclk_rst_n drops every release in flight; no ack may follow for them
    function void fabric_reset(real deadline);
      for (int u = 0; u < UNITS; u++) begin
        releases_dropped += releases[u].size();
        releases[u].delete();
      end
      for (int c = 0; c < CHANNELS; c++)
        channel_reset(c, deadline);
    endfunction

    function void sync_received(int channel);
      loss_window[channel] = 1;
    endfunction

    // a write rebuilt by the remote die
    function void receive_write(int channel, logic [WRITE_W-1:0] bits, ref string errors[$]);
      int id;
      int position;
      id = int'(bits[31:0]);
      if (id < 0 || id >= writes.size() || writes[id].channel != channel) begin
        errors.push_back($sformatf("channel %0d: unknown write with tag %0d", channel, id));
        return;
      end
      if (writes[id].received) begin
        errors.push_back($sformatf("channel %0d: write %0d received twice", channel, id));
        duplicate_count[channel]++;
        return;
      end
      position = -1;
      foreach (expected[channel][i]) begin
        if (expected[channel][i] == id) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        errors.push_back($sformatf("channel %0d: write %0d arrived after later writes", channel, id));
        reorder_count[channel]++;
        return;
      end

      // writes skipped over are lost, which only a reset of this channel allows
      if (position > 0) begin
        if (!loss_window[channel])
          errors.push_back($sformatf("channel %0d: write %0d arrived ahead of %0d earlier writes (first %0d)",
                                     channel, id, position, expected[channel][0]));
        for (int i = 0; i < position; i++) begin
          int skipped;
          skipped = expected[channel][i];
          if (writes[skipped].accepted_ns >= loss_deadline[channel])
            errors.push_back($sformatf("channel %0d: write %0d lost, accepted at %0.3f ns after the last reset allowed it",
                                       channel, skipped, writes[skipped].accepted_ns));
          writes[skipped].lost = 1;
          lost_count[channel]++;
        end
      end
      for (int i = 0; i <= position; i++)
        void'(expected[channel].pop_front());

      if (writes[id].bits !== bits)
        errors.push_back($sformatf("channel %0d: write %0d data differs", channel, id));
      if (writes[id].must_be_lost)
        errors.push_back($sformatf("channel %0d: write %0d delivered after a release covering it was acked", channel, id));
      writes[id].received = 1;
      received[channel].push_back(id);
      loss_window[channel] = 0;
    endfunction

    // a marker reached the remote die: it covers every write received so far
    function int marker_received(int channel);
      return received[channel].size();
    endfunction

    // the ack word for a marker was handed to the PHY
    function void marker_published(int channel, int upto);
      for (int i = covered[channel]; i < upto; i++)
        writes[received[channel][i]].acked = 1;
      if (upto > covered[channel])
        covered[channel] = upto;
    endfunction

    // check one release against every write accepted in an earlier cycle
    function void check_release(release_record_t release_item, real now, ref string errors[$]);
      for (int c = 0; c < CHANNELS; c++) begin
        int i;
        bit failed;
        i = check_index[c];
        failed = 0;
        while (i < by_channel[c].size()) begin
          int id;
          id = by_channel[c][i];
          if (writes[id].cycle >= release_item.cycle)
            break;
          if (!writes[id].acked) begin
            if (writes[id].accepted_ns < loss_deadline[c]) begin
              if (!writes[id].received)
                writes[id].must_be_lost = 1;
            end else begin
              errors.push_back($sformatf("release of unit %0d (cycle %0d) acked at %0.3f ns before write %0d on channel %0d (cycle %0d) was acknowledged by the remote die",
                                         release_item.unit, release_item.cycle, now, id, c, writes[id].cycle));
              failed = 1;
              break;
            end
          end
          i++;
        end
        if (!failed)
          check_index[c] = i;
      end
    endfunction

    // one ack_valid pulse
    function void ack(logic [UNITS-1:0] units, real now, ref string errors[$]);
      ack_words++;
      if (units == '0)
        errors.push_back("ack_valid with an empty unit mask");
      for (int u = 0; u < UNITS; u++) begin
        if (units[u]) begin
          if (releases[u].size() == 0) begin
            errors.push_back($sformatf("ack for unit %0d with no release outstanding", u));
          end else begin
            check_release(releases[u].pop_front(), now, errors);
            releases_acked++;
          end
        end
      end
    endfunction

    function longint oldest_release_cycle();
      longint oldest;
      oldest = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int u = 0; u < UNITS; u++)
        if (releases[u].size() != 0 && releases[u][0].cycle < oldest)
          oldest = releases[u][0].cycle;
      return oldest;
    endfunction

    function int releases_outstanding();
      int total;
      total = 0;
      for (int u = 0; u < UNITS; u++)
        total += releases[u].size();
      return total;
    endfunction

    // writes not yet received that no reset allows to be lost
    function int writes_owed(int channel);
      int total;
      total = 0;
      foreach (expected[channel][i])
        if (writes[expected[channel][i]].accepted_ns >= loss_deadline[channel])
          total++;
      return total;
    endfunction

    function int writes_pending(int channel);
      return expected[channel].size();
    endfunction

    function void end_check(ref string errors[$]);
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (expected[c][i]) begin
          int id;
          id = expected[c][i];
          if (writes[id].accepted_ns < loss_deadline[c]) begin
            writes[id].lost = 1;
            lost_count[c]++;
          end else begin
            errors.push_back($sformatf("channel %0d: write %0d (cycle %0d) never delivered", c, id, writes[id].cycle));
          end
        end
        expected[c].delete();
      end
      for (int u = 0; u < UNITS; u++)
        foreach (releases[u][i])
          errors.push_back($sformatf("release of unit %0d (cycle %0d) never acked", u, releases[u][i].cycle));
    endfunction
  endclass

  // Flit generation of each channel
  class generation_model;
    bit gen[CHANNELS];
    bit known[CHANNELS];
    bit echo_pending[CHANNELS];
    real echo_published_ns[CHANNELS];
    real cold_ns[CHANNELS];

    function new();
      for (int c = 0; c < CHANNELS; c++) begin
        gen[c] = 0;
        known[c] = 0;
        echo_pending[c] = 0;
        echo_published_ns[c] = -1.0;
        cold_ns[c] = -1.0;
      end
    endfunction

    // A cold reset loads the inverse of the generation that the PHY holds, or 0 while it shows no word.
    function void cold_reset(int channel, bit held_valid, bit held_gen, real now);
      gen[channel] = held_valid && !held_gen;
      known[channel] = 1;
      echo_pending[channel] = 1;
      echo_published_ns[channel] = -1.0;
      cold_ns[channel] = now;
    endfunction

    // A held word that changed after the cold reset leaves the generation of the SYNC flit unknown.
    function void cold_settled(int channel, real change_ns);
      if (cold_ns[channel] >= 0.0 && change_ns >= cold_ns[channel])
        known[channel] = 0;
      cold_ns[channel] = -1.0;
    endfunction

    // start of a reset of one side; the flip is skipped while the SYNC echo is pending
    function void side_reset(int channel, real now, real settle_ns);
      if (echo_pending[channel] && echo_published_ns[channel] >= 0.0) begin
        if (now >= echo_published_ns[channel] + settle_ns)
          echo_pending[channel] = 0;
        else if (now > echo_published_ns[channel])
          known[channel] = 0;
      end
      if (!echo_pending[channel])
        gen[channel] = !gen[channel];
      echo_pending[channel] = 1;
      echo_published_ns[channel] = -1.0;
    endfunction

    function void echo_published(int channel, real now);
      if (echo_pending[channel] && echo_published_ns[channel] < 0.0)
        echo_published_ns[channel] = now;
    endfunction

    function void echo_seen(int channel);
      echo_pending[channel] = 0;
    endfunction
  endclass

  // CHSTAT at a quiet point
  function automatic logic [31:0] chstat_expected(bit half, bit lost, bit gen);
    logic [31:0] value;
    value = '0;
    value[CHSTAT_HALF] = half;
    value[CHSTAT_LOST] = lost;
    value[CHSTAT_GEN] = gen;
    return value;
  endfunction

endpackage
