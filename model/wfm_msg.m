-- Fence ordering, message model

-- Channel 0 carries the whole partition protocol. Channel IDEAL sends its
-- pool list straight onto the link, and its marker returns as soon as the
-- remote takes it, with no FIFO, lclk reset, generation or ack word.
const
  CHANNELS: 2;
  IDEAL: 1;
  UNITS: 2;
  EPOCHS: 2;
  WRITES_MAX: 1;
  LIST_DEPTH: 3;
  PIPE_DEPTH: 1;
  FIFO_DEPTH: 2;
  LINK_DEPTH: 1;
  COUNT_MOD: 3;

type
  channel_t: 0 .. CHANNELS - 1;
  unit_t: scalarset(UNITS);
  slot_t: 0 .. EPOCHS - 1;
  in_flight_t: 0 .. EPOCHS;
  count_t: 0 .. COUNT_MOD - 1;
  outstanding_t: 0 .. EPOCHS;

  -- Ghost: the epochs whose ack must wait for a write
  waiters_t: record
    open: boolean;
    slot: array [slot_t] of boolean;
  end;

  -- Pool list entry, a write or a queued marker
  item_t: record
    is_marker: boolean;
    slot: slot_t;
    waiters: waiters_t;
  end;

  list_t: record
    count: 0 .. LIST_DEPTH;
    entry: array [0 .. LIST_DEPTH - 1] of item_t;
  end;

  -- Partition input word, also the FIFO word
  word_t: record
    beat: boolean;
    waiters: waiters_t;
    marker: boolean;
  end;

  pipe_t: record
    count: 0 .. PIPE_DEPTH;
    entry: array [0 .. PIPE_DEPTH - 1] of word_t;
  end;

  fifo_t: record
    count: 0 .. FIFO_DEPTH;
    entry: array [0 .. FIFO_DEPTH - 1] of word_t;
  end;

  flit_kind_t: enum { FLIT_DATA, FLIT_MARKER, FLIT_SYNC };

  -- Flit on the link. The live and waiters fields are ghosts, and live is
  -- cleared once the top no longer waits for the marker.
  flit_t: record
    kind: flit_kind_t;
    gen: boolean;
    marker: boolean;
    live: boolean;
    waiters: waiters_t;
  end;

  link_t: record
    count: 0 .. LINK_DEPTH;
    entry: array [0 .. LINK_DEPTH - 1] of flit_t;
  end;

  marker_state_t: enum { MARKER_IDLE, MARKER_QUEUED, MARKER_SENT, MARKER_RETURNED };

  -- RESET_LCLK: lclk side in reset, fclk side not told yet
  -- RESET_DRAIN: fclk side told, in_ready low, words still arriving
  reset_state_t: enum { RESET_NONE, RESET_LCLK, RESET_DRAIN };

  epoch_t: record
    units: array [unit_t] of boolean;
    marker: array [channel_t] of marker_state_t;
  end;

  channel_state_t: record
    list: list_t;
    pipe: pipe_t;
    next_return: slot_t;

    fifo: fifo_t;
    reset: reset_state_t;

    gen: boolean;
    sync_due: boolean;
    echo_pending: boolean;
    last_count: count_t;
    unacked: outstanding_t;
    stepping: outstanding_t;
    crossing: outstanding_t;

    link: link_t;
    remote_gen: boolean;
    remote_count: count_t;
    rx_valid: boolean;
    rx_gen: boolean;
    rx_count: count_t;
  end;

var
  channel: array [channel_t] of channel_state_t;
  epoch: array [slot_t] of epoch_t;
  head: slot_t;
  in_flight: in_flight_t;
  open_units: array [unit_t] of boolean;
  waiting: array [unit_t] of boolean;

  -- Ghost: no write, release or reset arrives from here on
  inputs_stopped: boolean;

-- Counter arithmetic

function plus_one(value: count_t): count_t;
begin
  return (value + 1) % COUNT_MOD;
end;

function distance(low: count_t; high: count_t): count_t;
begin
  return (high + COUNT_MOD - low) % COUNT_MOD;
end;

function tail(): slot_t;
begin
  return (head + in_flight) % EPOCHS;
end;

-- Queue procedures

procedure clear_waiters(var waiters: waiters_t);
begin
  waiters.open := false;
  for slot: slot_t do
    waiters.slot[slot] := false;
  end;
end;

procedure list_pop(var list: list_t);
begin
  for i: 0 .. LIST_DEPTH - 1 do
    if i + 1 < list.count then
      list.entry[i] := list.entry[i + 1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

procedure pipe_pop(var pipe: pipe_t);
begin
  for i: 0 .. PIPE_DEPTH - 1 do
    if i + 1 < pipe.count then
      pipe.entry[i] := pipe.entry[i + 1];
    end;
  end;
  pipe.count := pipe.count - 1;
  undefine pipe.entry[pipe.count];
end;

procedure fifo_pop(var fifo: fifo_t);
begin
  for i: 0 .. FIFO_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure link_pop(var link: link_t);
begin
  for i: 0 .. LINK_DEPTH - 1 do
    if i + 1 < link.count then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.entry[link.count];
end;

procedure link_push(var link: link_t; flit: flit_t);
begin
  link.entry[link.count] := flit;
  link.count := link.count + 1;
end;

-- Census of writes and markers

function channel_writes(c: channel_t): 0 .. 16;
var total: 0 .. 16;
begin
  total := 0;
  alias ch: channel[c] do
    for i: 0 .. LIST_DEPTH - 1 do
      if i < ch.list.count then
        if !ch.list.entry[i].is_marker then total := total + 1; end;
      end;
    end;
    for i: 0 .. PIPE_DEPTH - 1 do
      if i < ch.pipe.count then
        if ch.pipe.entry[i].beat then total := total + 1; end;
      end;
    end;
    for i: 0 .. FIFO_DEPTH - 1 do
      if i < ch.fifo.count then
        if ch.fifo.entry[i].beat then total := total + 1; end;
      end;
    end;
    for i: 0 .. LINK_DEPTH - 1 do
      if i < ch.link.count then
        if ch.link.entry[i].kind = FLIT_DATA then total := total + 1; end;
      end;
    end;
  end;
  return total;
end;

function fifo_writes(c: channel_t): boolean;
begin
  for i: 0 .. FIFO_DEPTH - 1 do
    if i < channel[c].fifo.count then
      if channel[c].fifo.entry[i].beat then return true; end;
    end;
  end;
  return false;
end;

function word_markers(c: channel_t): 0 .. 8;
var total: 0 .. 8;
begin
  total := 0;
  alias ch: channel[c] do
    for i: 0 .. PIPE_DEPTH - 1 do
      if i < ch.pipe.count then
        if ch.pipe.entry[i].marker then total := total + 1; end;
      end;
    end;
    for i: 0 .. FIFO_DEPTH - 1 do
      if i < ch.fifo.count then
        if ch.fifo.entry[i].marker then total := total + 1; end;
      end;
    end;
  end;
  return total;
end;

function markers_on_way(c: channel_t): 0 .. 8;
var total: 0 .. 8;
begin
  total := word_markers(c);
  alias ch: channel[c] do
    for i: 0 .. LINK_DEPTH - 1 do
      if i < ch.link.count then
        if ch.link.entry[i].marker then
          if ch.link.entry[i].live then total := total + 1; end;
        end;
      end;
    end;
  end;
  return total;
end;

function markers_sent(c: channel_t): 0 .. EPOCHS;
var total: 0 .. EPOCHS;
begin
  total := 0;
  for e: slot_t do
    if epoch[e].marker[c] = MARKER_SENT then total := total + 1; end;
  end;
  return total;
end;

function oldest_sent(c: channel_t): slot_t;
begin
  for k: 0 .. EPOCHS - 1 do
    alias e: (head + k) % EPOCHS do
      if k < in_flight & epoch[e].marker[c] = MARKER_SENT then
        return e;
      end;
    end;
  end;
  return tail();
end;

function idle(): boolean;
begin
  if in_flight > 0 | exists u: unit_t do waiting[u] end then
    return false;
  end;
  for c: channel_t do
    alias ch: channel[c] do
      if ch.list.count > 0 | ch.pipe.count > 0 | ch.fifo.count > 0
         | ch.link.count > 0 | ch.reset != RESET_NONE
         | ch.sync_due | ch.echo_pending
         | ch.unacked + ch.stepping + ch.crossing > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Ghost tags on every write between ingest and the remote

procedure tag_open_writes();
begin
  for c: channel_t do
    alias ch: channel[c] do
      for i: 0 .. LIST_DEPTH - 1 do
        if i < ch.list.count then
          if !ch.list.entry[i].is_marker then ch.list.entry[i].waiters.open := true; end;
        end;
      end;
      for i: 0 .. PIPE_DEPTH - 1 do
        if i < ch.pipe.count then
          if ch.pipe.entry[i].beat then ch.pipe.entry[i].waiters.open := true; end;
        end;
      end;
      for i: 0 .. FIFO_DEPTH - 1 do
        if i < ch.fifo.count then
          if ch.fifo.entry[i].beat then ch.fifo.entry[i].waiters.open := true; end;
        end;
      end;
      for i: 0 .. LINK_DEPTH - 1 do
        if i < ch.link.count then
          if ch.link.entry[i].kind = FLIT_DATA then ch.link.entry[i].waiters.open := true; end;
        end;
      end;
    end;
  end;
end;

procedure settle(var waiters: waiters_t; slot: slot_t);
begin
  if waiters.open then
    waiters.slot[slot] := true;
    waiters.open := false;
  end;
end;

procedure settle_open_writes(slot: slot_t);
begin
  for c: channel_t do
    alias ch: channel[c] do
      for i: 0 .. LIST_DEPTH - 1 do
        if i < ch.list.count then
          if !ch.list.entry[i].is_marker then settle(ch.list.entry[i].waiters, slot); end;
        end;
      end;
      for i: 0 .. PIPE_DEPTH - 1 do
        if i < ch.pipe.count then
          if ch.pipe.entry[i].beat then settle(ch.pipe.entry[i].waiters, slot); end;
        end;
      end;
      for i: 0 .. FIFO_DEPTH - 1 do
        if i < ch.fifo.count then
          if ch.fifo.entry[i].beat then settle(ch.fifo.entry[i].waiters, slot); end;
        end;
      end;
      for i: 0 .. LINK_DEPTH - 1 do
        if i < ch.link.count then
          if ch.link.entry[i].kind = FLIT_DATA then settle(ch.link.entry[i].waiters, slot); end;
        end;
      end;
    end;
  end;
end;

function writes_waiting(slot: slot_t): boolean;
begin
  for c: channel_t do
    alias ch: channel[c] do
      for i: 0 .. LIST_DEPTH - 1 do
        if i < ch.list.count then
          if !ch.list.entry[i].is_marker then
            if ch.list.entry[i].waiters.slot[slot] then return true; end;
          end;
        end;
      end;
      for i: 0 .. PIPE_DEPTH - 1 do
        if i < ch.pipe.count then
          if ch.pipe.entry[i].beat then
            if ch.pipe.entry[i].waiters.slot[slot] then return true; end;
          end;
        end;
      end;
      for i: 0 .. FIFO_DEPTH - 1 do
        if i < ch.fifo.count then
          if ch.fifo.entry[i].beat then
            if ch.fifo.entry[i].waiters.slot[slot] then return true; end;
          end;
        end;
      end;
      for i: 0 .. LINK_DEPTH - 1 do
        if i < ch.link.count then
          if ch.link.entry[i].kind = FLIT_DATA then
            if ch.link.entry[i].waiters.slot[slot] then return true; end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Epoch table and channel reset pieces

procedure clear_epoch(e: slot_t);
begin
  for u: unit_t do
    epoch[e].units[u] := false;
  end;
  for c: channel_t do
    epoch[e].marker[c] := MARKER_IDLE;
  end;
end;

-- Flip the generation unless a SYNC echo is still awaited
procedure enter_lclk_reset(c: channel_t);
begin
  alias ch: channel[c] do
    if c != IDEAL then
      if !ch.echo_pending then
        ch.gen := !ch.gen;
      end;
      ch.echo_pending := true;
    end;
  end;
end;

-- Reset both sides of the crossings together and leave reset
procedure restart_crossings(c: channel_t);
begin
  alias ch: channel[c] do
    ch.fifo.count := 0;
    undefine ch.fifo.entry;
    ch.unacked := 0;
    ch.stepping := 0;
    ch.crossing := 0;
    if c != IDEAL then
      ch.last_count := 0;
      ch.sync_due := true;
    end;
    ch.reset := RESET_NONE;
  end;
end;

procedure mark_link_stale(c: channel_t; drop_waiters: boolean);
begin
  alias ch: channel[c] do
    for i: 0 .. LINK_DEPTH - 1 do
      if i < ch.link.count then
        if ch.link.entry[i].marker then
          ch.link.entry[i].live := false;
        end;
        if drop_waiters & ch.link.entry[i].kind = FLIT_DATA then
          clear_waiters(ch.link.entry[i].waiters);
        end;
      end;
    end;
  end;
end;

-- Set the returned bit of the next epoch on the channel
procedure return_marker(c: channel_t);
begin
  alias ch: channel[c] do
    alias e: ch.next_return do
      assert epoch[e].marker[c] = MARKER_SENT "marker return with none outstanding";
      assert e = oldest_sent(c) "marker returned out of order";
      assert markers_on_way(c) < markers_sent(c) "marker returned before it reached the remote";
      epoch[e].marker[c] := MARKER_RETURNED;
    end;
    ch.next_return := (ch.next_return + 1) % EPOCHS;
  end;
end;

-- Reset the whole fclk domain; each channel's lclk side follows
procedure fclk_reset();
begin
  for e: slot_t do
    clear_epoch(e);
  end;
  head := 0;
  in_flight := 0;
  for u: unit_t do
    open_units[u] := false;
    waiting[u] := false;
  end;

  for c: channel_t do
    alias ch: channel[c] do
      if ch.reset = RESET_NONE then
        enter_lclk_reset(c);
      end;
      ch.list.count := 0;
      undefine ch.list.entry;
      ch.pipe.count := 0;
      undefine ch.pipe.entry;
      ch.next_return := 0;
      mark_link_stale(c, true);
      restart_crossings(c);
    end;
  end;
end;

startstate "cold start"
begin
  inputs_stopped := false;
  for e: slot_t do
    clear_epoch(e);
  end;
  head := 0;
  in_flight := 0;
  for u: unit_t do
    open_units[u] := false;
    waiting[u] := false;
  end;

  for c: channel_t do
    alias ch: channel[c] do
      ch.list.count := 0;
      undefine ch.list.entry;
      ch.pipe.count := 0;
      undefine ch.pipe.entry;
      ch.next_return := 0;
      ch.fifo.count := 0;
      undefine ch.fifo.entry;
      ch.reset := RESET_NONE;
      ch.unacked := 0;
      ch.stepping := 0;
      ch.crossing := 0;
      ch.link.count := 0;
      undefine ch.link.entry;
      if c = IDEAL then
        undefine ch.gen;
        ch.sync_due := false;
        ch.echo_pending := false;
        undefine ch.last_count;
        undefine ch.remote_gen;
        undefine ch.remote_count;
        undefine ch.rx_valid;
      else
        ch.gen := false;
        ch.sync_due := true;
        ch.echo_pending := true;
        ch.last_count := 0;
        ch.remote_gen := false;
        ch.remote_count := 0;
        ch.rx_valid := false;
      end;
      undefine ch.rx_gen;
      undefine ch.rx_count;
    end;
  end;
end;

-- Release collector

-- A unit sends its next release only after the ack of the last one. Two
-- releases of one unit in flight, and the held release, are covered by
-- the retire model.
ruleset u: unit_t do
  rule "release accepted"
    !inputs_stopped & !waiting[u]
  ==>
  begin
    assert !open_units[u] "unit already in the open epoch";
    open_units[u] := true;
    waiting[u] := true;
    tag_open_writes();
  end;
end;

rule "epoch closes"
  exists u: unit_t do open_units[u] end & in_flight < EPOCHS
==>
var slot: slot_t;
begin
  slot := tail();
  assert forall c: channel_t do epoch[slot].marker[c] = MARKER_IDLE end
    "epoch table overflow";
  for u: unit_t do
    epoch[slot].units[u] := open_units[u];
    open_units[u] := false;
  end;
  settle_open_writes(slot);
  for c: channel_t do
    alias ch: channel[c] do
      assert ch.list.count < LIST_DEPTH "pool list overflow";
      ch.list.entry[ch.list.count].is_marker := true;
      ch.list.entry[ch.list.count].slot := slot;
      ch.list.count := ch.list.count + 1;
      epoch[slot].marker[c] := MARKER_QUEUED;
    end;
  end;
  in_flight := in_flight + 1;
end;

-- Retire and ack

rule "oldest epoch retires"
  in_flight > 0
  & forall c: channel_t do epoch[head].marker[c] = MARKER_RETURNED end
==>
begin
  assert !writes_waiting(head) "release acked before a covered write reached the remote";
  for u: unit_t do
    if epoch[head].units[u] then
      assert waiting[u] "ack without an accepted release";
      waiting[u] := false;
    end;
  end;
  clear_epoch(head);
  head := (head + 1) % EPOCHS;
  in_flight := in_flight - 1;
end;

ruleset c: channel_t do

  -- Ingest and dispatch

  rule "write accepted"
    !inputs_stopped
    & channel_writes(c) < WRITES_MAX
    & channel[c].list.count < LIST_DEPTH
  ==>
  begin
    alias ch: channel[c] do
      ch.list.entry[ch.list.count].is_marker := false;
      clear_waiters(ch.list.entry[ch.list.count].waiters);
      ch.list.count := ch.list.count + 1;
    end;
  end;

  -- Credit is exact here: the partition's in_ready threshold leaves room
  -- for every word in the dispatch pipeline.
  rule "dispatch write"
    c != IDEAL
    & channel[c].reset != RESET_DRAIN
    & channel[c].fifo.count + channel[c].pipe.count < FIFO_DEPTH
    & channel[c].pipe.count < PIPE_DEPTH
    & channel[c].list.count > 0
    & !channel[c].list.entry[0].is_marker
  ==>
  var word: word_t;
  begin
    alias ch: channel[c] do
      word.beat := true;
      word.waiters := ch.list.entry[0].waiters;
      word.marker := false;
      list_pop(ch.list);
      ch.pipe.entry[ch.pipe.count] := word;
      ch.pipe.count := ch.pipe.count + 1;
    end;
  end;

  rule "dispatch write with marker"
    c != IDEAL
    & channel[c].reset != RESET_DRAIN
    & channel[c].fifo.count + channel[c].pipe.count < FIFO_DEPTH
    & channel[c].pipe.count < PIPE_DEPTH
    & channel[c].list.count > 1
    & !channel[c].list.entry[0].is_marker
    & channel[c].list.entry[1].is_marker
  ==>
  var word: word_t;
  begin
    alias ch: channel[c] do
      word.beat := true;
      word.waiters := ch.list.entry[0].waiters;
      word.marker := true;
      alias e: ch.list.entry[1].slot do
        assert epoch[e].marker[c] = MARKER_QUEUED "marker dispatched twice";
        epoch[e].marker[c] := MARKER_SENT;
      end;
      list_pop(ch.list);
      list_pop(ch.list);
      ch.pipe.entry[ch.pipe.count] := word;
      ch.pipe.count := ch.pipe.count + 1;
    end;
  end;

  rule "dispatch marker only"
    c != IDEAL
    & channel[c].reset != RESET_DRAIN
    & channel[c].fifo.count + channel[c].pipe.count < FIFO_DEPTH
    & channel[c].pipe.count < PIPE_DEPTH
    & channel[c].list.count > 0
    & channel[c].list.entry[0].is_marker
  ==>
  var word: word_t;
  begin
    alias ch: channel[c] do
      word.beat := false;
      word.marker := true;
      alias e: ch.list.entry[0].slot do
        assert epoch[e].marker[c] = MARKER_QUEUED "marker dispatched twice";
        epoch[e].marker[c] := MARKER_SENT;
      end;
      list_pop(ch.list);
      ch.pipe.entry[ch.pipe.count] := word;
      ch.pipe.count := ch.pipe.count + 1;
    end;
  end;

  rule "word enters the FIFO"
    channel[c].pipe.count > 0
  ==>
  begin
    alias ch: channel[c] do
      assert ch.fifo.count < FIFO_DEPTH "word arrived without credit";
      ch.fifo.entry[ch.fifo.count] := ch.pipe.entry[0];
      ch.fifo.count := ch.fifo.count + 1;
      pipe_pop(ch.pipe);
    end;
  end;

  -- Framer

  rule "framer sends SYNC"
    c != IDEAL
    & channel[c].reset = RESET_NONE
    & channel[c].sync_due
    & channel[c].link.count < LINK_DEPTH
  ==>
  var flit: flit_t;
  begin
    alias ch: channel[c] do
      flit.kind := FLIT_SYNC;
      flit.gen := ch.gen;
      flit.marker := false;
      link_push(ch.link, flit);
      ch.sync_due := false;
    end;
  end;

  -- The read pointer moves only once the flit that ends a word has left
  -- the port, so a word inside the framer still counts as held by the FIFO
  -- when the channel resets.
  rule "framer sends a flit"
    channel[c].reset = RESET_NONE
    & !channel[c].sync_due
    & !channel[c].echo_pending
    & channel[c].fifo.count > 0
    & channel[c].link.count < LINK_DEPTH
  ==>
  var flit: flit_t;
  begin
    alias ch: channel[c] do
      alias word: ch.fifo.entry[0] do
        if word.beat then
          flit.kind := FLIT_DATA;
          flit.waiters := word.waiters;
        else
          flit.kind := FLIT_MARKER;
        end;
        if c != IDEAL then
          flit.gen := ch.gen;
        end;
        flit.marker := word.marker;
        if word.marker then
          flit.live := true;
          ch.unacked := ch.unacked + 1;
        end;
      end;
      link_push(ch.link, flit);
      fifo_pop(ch.fifo);
    end;
  end;

  -- Remote die

  rule "remote takes a flit"
    channel[c].link.count > 0
  ==>
  var returned: boolean;
  begin
    returned := false;
    alias ch: channel[c] do
      alias flit: ch.link.entry[0] do
        if c = IDEAL then
          if flit.marker then
            returned := flit.live;
          end;
        elsif flit.kind = FLIT_SYNC then
          ch.remote_gen := flit.gen;
          ch.remote_count := 0;
        elsif flit.marker then
          cover "old generation marker reaches the remote" flit.gen != ch.gen;
          ch.remote_count := plus_one(ch.remote_count);
        end;
      end;
      link_pop(ch.link);
      if returned then
        ch.unacked := ch.unacked - 1;
        return_marker(c);
      end;
    end;
  end;

  -- The PHY holds the latest word, so one snapshot of the remote stands
  -- for any number of answers, late or missed.
  rule "remote answers"
    c != IDEAL
    & !(channel[c].rx_valid
        & channel[c].rx_gen = channel[c].remote_gen
        & channel[c].rx_count = channel[c].remote_count)
  ==>
  begin
    alias ch: channel[c] do
      ch.rx_valid := true;
      ch.rx_gen := ch.remote_gen;
      ch.rx_count := ch.remote_count;
    end;
  end;

  -- Ack receive

  rule "echo seen"
    c != IDEAL
    & channel[c].reset = RESET_NONE
    & channel[c].echo_pending
    & !channel[c].sync_due
    & channel[c].rx_valid
    & channel[c].rx_gen = channel[c].gen
    & channel[c].rx_count = 0
  ==>
  begin
    alias ch: channel[c] do
      cover "echo taken while old flits are on the link" ch.link.count > 0;
      ch.echo_pending := false;
      ch.last_count := 0;
    end;
  end;

  rule "ack word taken"
    c != IDEAL
    & channel[c].reset = RESET_NONE
    & !channel[c].echo_pending
    & channel[c].rx_valid
    & channel[c].rx_gen = channel[c].gen
    & channel[c].rx_count != channel[c].last_count
  ==>
  var fresh: count_t;
  begin
    alias ch: channel[c] do
      -- The clamp to the markers sent must never act on a good link
      fresh := distance(ch.last_count, ch.rx_count);
      assert fresh <= ch.unacked "ack word counts a marker that was never sent";
      ch.unacked := ch.unacked - fresh;
      ch.stepping := ch.stepping + fresh;
      ch.last_count := ch.rx_count;
    end;
  end;

  rule "acked counter steps"
    c != IDEAL
    & channel[c].reset = RESET_NONE
    & channel[c].stepping > 0
  ==>
  begin
    channel[c].stepping := channel[c].stepping - 1;
    channel[c].crossing := channel[c].crossing + 1;
  end;

  -- Gray crossing to fclk and mk_return

  rule "marker returned"
    channel[c].reset != RESET_DRAIN
    & channel[c].crossing > 0
  ==>
  begin
    cover "marker returned during the reset handshake" channel[c].reset = RESET_LCLK;
    channel[c].crossing := channel[c].crossing - 1;
    return_marker(c);
  end;

  -- Channel reset, lclk_rst_n alone

  rule "lclk reset asserted"
    c != IDEAL
    & !inputs_stopped
    & channel[c].reset = RESET_NONE
  ==>
  begin
    enter_lclk_reset(c);
    channel[c].reset := RESET_LCLK;
  end;

  rule "reset request reaches fclk"
    channel[c].reset = RESET_LCLK
  ==>
  begin
    channel[c].reset := RESET_DRAIN;
  end;

  rule "drain done, crossings reset"
    channel[c].reset = RESET_DRAIN
    & channel[c].pipe.count = 0
  ==>
  var first_queued: slot_t;
  var lost: boolean;
  begin
    alias ch: channel[c] do
      -- CHSTAT.LOST is sticky, so each reset is checked on its own and the
      -- model keeps no copy of the bit
      lost := ch.fifo.count > 0 | markers_sent(c) > 0;
      assert !fifo_writes(c) | lost "write dropped without CHSTAT.LOST";
      cover "write dropped by a channel reset" fifo_writes(c);
      cover "marker flushed from the link" ch.unacked > 0;

      -- Flush every marker sent and not returned
      first_queued := tail();
      for k: 0 .. EPOCHS - 1 do
        alias e: (head + in_flight + EPOCHS - 1 - k) % EPOCHS do
          if k < in_flight & epoch[e].marker[c] = MARKER_QUEUED then
            first_queued := e;
          end;
        end;
      end;
      for e: slot_t do
        if epoch[e].marker[c] = MARKER_SENT then
          epoch[e].marker[c] := MARKER_RETURNED;
        end;
      end;
      ch.next_return := first_queued;

      -- Writes still on the link lose their ordering guarantee here, which
      -- CHSTAT.LOST records
      mark_link_stale(c, lost);
      restart_crossings(c);
    end;
  end;

  -- A cold reset takes the inverse of the generation that the PHY holds,
  -- not a fixed 0, because old flits of that generation may still be on
  -- the link and their count would pass for the SYNC echo.
  rule "fclk and lclk reset together"
    c != IDEAL
    & !inputs_stopped
  ==>
  begin
    fclk_reset();
    alias ch: channel[c] do
      if ch.rx_valid then
        ch.gen := !ch.rx_gen;
      else
        ch.gen := false;
      end;
    end;
  end;

end;

rule "fclk reset alone"
  !inputs_stopped
==>
begin
  fclk_reset();
end;

-- Ideal channel

procedure ideal_send(with_write: boolean; with_marker: boolean);
var flit: flit_t;
begin
  alias ch: channel[IDEAL] do
    if with_write then
      flit.kind := FLIT_DATA;
      flit.waiters := ch.list.entry[0].waiters;
      list_pop(ch.list);
    else
      flit.kind := FLIT_MARKER;
    end;
    flit.marker := with_marker;
    if with_marker then
      alias e: ch.list.entry[0].slot do
        assert epoch[e].marker[IDEAL] = MARKER_QUEUED "marker dispatched twice";
        epoch[e].marker[IDEAL] := MARKER_SENT;
      end;
      list_pop(ch.list);
      flit.live := true;
      ch.unacked := ch.unacked + 1;
    end;
    link_push(ch.link, flit);
  end;
end;

rule "ideal channel sends a write"
  channel[IDEAL].link.count < LINK_DEPTH
  & channel[IDEAL].list.count > 0
  & !channel[IDEAL].list.entry[0].is_marker
==>
begin
  ideal_send(true, false);
end;

rule "ideal channel sends a write with marker"
  channel[IDEAL].link.count < LINK_DEPTH
  & channel[IDEAL].list.count > 1
  & !channel[IDEAL].list.entry[0].is_marker
  & channel[IDEAL].list.entry[1].is_marker
==>
begin
  ideal_send(true, true);
end;

rule "ideal channel sends a marker"
  channel[IDEAL].link.count < LINK_DEPTH
  & channel[IDEAL].list.count > 0
  & channel[IDEAL].list.entry[0].is_marker
==>
begin
  ideal_send(false, true);
end;

-- Checks

cover "all epochs in flight" in_flight = EPOCHS;

invariant "marker count conserved"
  forall c: channel_t do
    channel[c].reset = RESET_NONE
    ->
    markers_sent(c)
    = word_markers(c) + channel[c].unacked + channel[c].stepping + channel[c].crossing
  end;

invariant "FIFO credit"
  forall c: channel_t do
    channel[c].fifo.count + channel[c].pipe.count <= FIFO_DEPTH
  end;

-- Deadlock check. Once the inputs stop, every state must move on until
-- the block is idle, and only then may the inputs resume. Every internal
-- rule moves a write, marker or count forward, so there is no loop short
-- of idle, and rumur's deadlock detection proves that idle is reachable
-- from every state without a reset.

rule "inputs stop"
  !inputs_stopped
==>
begin
  inputs_stopped := true;
end;

rule "inputs resume"
  inputs_stopped & idle()
==>
begin
  inputs_stopped := false;
end;
