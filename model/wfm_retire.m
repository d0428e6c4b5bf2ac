-- Epoch table and retire loop, cycle model

-- One rule firing is one fclk cycle. Every register is computed from its
-- value at the start of the cycle, as the RTL does, so only the stalls and
-- bypasses written here exist.
const
  CHANNELS: 2;
  UNITS: 2;
  EPOCHS: 2;
  RETURN_MAX: 3;

type
  channel_t: 0 .. CHANNELS - 1;
  unit_t: 0 .. UNITS - 1;
  release_t: 0 .. UNITS;
  slot_t: 0 .. EPOCHS - 1;
  in_flight_t: 0 .. EPOCHS;
  return_t: 0 .. RETURN_MAX;
  pending_t: 0 .. EPOCHS + 2;

  -- Ghost life of one marker, kept apart from the table's own bits
  marker_state_t: enum { MARKER_IDLE, MARKER_QUEUED, MARKER_SENT, MARKER_RETURNED };

  epoch_t: record
    units: array [unit_t] of boolean;
    returned: array [channel_t] of boolean;
    marker: array [channel_t] of marker_state_t;
  end;

var
  open_units: array [unit_t] of boolean;
  held_valid: boolean;
  held: unit_t;

  epoch: array [slot_t] of epoch_t;
  head: slot_t;
  in_flight: in_flight_t;

  -- Per channel: marker queue towards dispatch, markers sent and not
  -- returned, and the epoch index of the next marker to return
  queued: array [channel_t] of in_flight_t;
  sent: array [channel_t] of in_flight_t;
  next_return: array [channel_t] of slot_t;

  ack_valid: boolean;
  ack_units: array [unit_t] of boolean;

  pending: array [unit_t] of pending_t;

  -- Ghost: no channel reset from here on, so that the deadlock check
  -- cannot lean on a flush
  flushes_stopped: boolean;

function tail(): slot_t;
begin
  return (head + in_flight) % EPOCHS;
end;

-- Oldest epoch whose ghost marker on the channel is in the given state
function oldest(c: channel_t; state: marker_state_t): slot_t;
begin
  for k: 0 .. EPOCHS - 1 do
    alias e: (head + k) % EPOCHS do
      if k < in_flight & epoch[e].marker[c] = state then
        return e;
      end;
    end;
  end;
  return tail();
end;

procedure clear_epoch(e: slot_t);
begin
  for u: unit_t do
    epoch[e].units[u] := false;
  end;
  for c: channel_t do
    epoch[e].returned[c] := false;
    epoch[e].marker[c] := MARKER_IDLE;
  end;
end;

startstate "after reset"
begin
  for u: unit_t do
    open_units[u] := false;
    ack_units[u] := false;
    pending[u] := 0;
  end;
  held_valid := false;
  undefine held;
  for e: slot_t do
    clear_epoch(e);
  end;
  head := 0;
  in_flight := 0;
  for c: channel_t do
    queued[c] := 0;
    sent[c] := 0;
    next_return[c] := 0;
  end;
  ack_valid := false;
  flushes_stopped := false;
end;

-- Inputs of one cycle: a release offered (UNITS for none), mk_return and
-- mk_flush of each channel, and whether dispatch sends the channel's next
-- marker. A partition never returns more markers than were sent to it, and
-- it sends no increment in the cycle of a flush. Dispatch has stopped by
-- the time of a flush, because in_ready fell at least 8 cycles before it.
ruleset release: release_t;
        return_0: return_t; return_1: return_t;
        flush_0: boolean; flush_1: boolean;
        send_0: boolean; send_1: boolean do
  rule "fclk cycle"
    return_0 <= sent[0] & return_1 <= sent[1]
    & (!flush_0 | (return_0 = 0 & !send_0))
    & (!flush_1 | (return_1 = 0 & !send_1))
    & (!send_0 | queued[0] > 0)
    & (!send_1 | queued[1] > 0)
    & (release = UNITS | !held_valid)
    & (!flushes_stopped | (!flush_0 & !flush_1))
  ==>
  var returns: array [channel_t] of return_t;
  var flush: array [channel_t] of boolean;
  var send: array [channel_t] of boolean;
  var retire: boolean;
  var close: boolean;
  var candidate_valid: boolean;
  var candidate: unit_t;
  var join: boolean;
  var slot: slot_t;
  var old_head: slot_t;
  var old_in_flight: in_flight_t;
  var old_open: array [unit_t] of boolean;
  begin
    returns[0] := return_0;
    returns[1] := return_1;
    flush[0] := flush_0;
    flush[1] := flush_1;
    send[0] := send_0;
    send[1] := send_1;
    old_head := head;
    old_in_flight := in_flight;
    old_open := open_units;

    -- Retire the oldest epoch when all its returned bits are set
    retire := in_flight > 0
      & forall c: channel_t do epoch[head].returned[c] end;
    ack_valid := retire;
    for u: unit_t do
      ack_units[u] := retire & epoch[head].units[u];
    end;
    if retire then
      for c: channel_t do
        assert epoch[head].marker[c] = MARKER_RETURNED
          "ack before the channel returned the epoch's marker";
      end;
      for u: unit_t do
        if epoch[head].units[u] then
          assert pending[u] > 0 "ack without an accepted release";
          pending[u] := pending[u] - 1;
        end;
      end;
    end;

    -- Take the held release first, else the one offered
    candidate_valid := held_valid | release != UNITS;
    if held_valid then
      candidate := held;
    elsif release != UNITS then
      candidate := release;
      pending[candidate] := pending[candidate] + 1;
    end;
    join := false;
    if candidate_valid then
      join := !old_open[candidate];
    end;

    -- Close on the mask and count at the start of the cycle
    close := exists u: unit_t do old_open[u] end & old_in_flight < EPOCHS;
    if close then
      slot := (old_head + old_in_flight) % EPOCHS;
      assert forall u: unit_t do !epoch[slot].units[u] end "epoch table overflow";
      assert forall c: channel_t do epoch[slot].marker[c] = MARKER_IDLE end
        "epoch table overflow";
      for u: unit_t do
        epoch[slot].units[u] := old_open[u];
        open_units[u] := false;
      end;
    end;

    -- Join the open epoch, or hold the release with rel_ready low
    if join then
      open_units[candidate] := true;
      held_valid := false;
      undefine held;
    elsif candidate_valid then
      held_valid := true;
      held := candidate;
    end;

    -- Marker returns and flushes set bits of later epochs in this cycle
    for c: channel_t do
      for k: 1 .. RETURN_MAX do
        if k <= returns[c] then
          alias e: next_return[c] do
            assert e != old_head | !retire "return to the retiring epoch";
            assert !epoch[e].returned[c] "marker returned twice";
            assert e = oldest(c, MARKER_SENT) "marker returned out of order";
            epoch[e].returned[c] := true;
            epoch[e].marker[c] := MARKER_RETURNED;
          end;
          next_return[c] := (next_return[c] + 1) % EPOCHS;
          sent[c] := sent[c] - 1;
        end;
      end;
      if flush[c] then
        for k: 1 .. EPOCHS do
          if k <= sent[c] then
            cover "flush of two markers" k = EPOCHS;
            alias e: next_return[c] do
              assert epoch[e].marker[c] = MARKER_SENT "flush of a marker not sent";
              epoch[e].returned[c] := true;
              epoch[e].marker[c] := MARKER_RETURNED;
            end;
            next_return[c] := (next_return[c] + 1) % EPOCHS;
          end;
        end;
        sent[c] := 0;
      end;
    end;

    -- Dispatch sends the oldest queued marker
    for c: channel_t do
      if send[c] then
        alias e: (next_return[c] + sent[c]) % EPOCHS do
          assert e = oldest(c, MARKER_QUEUED) "marker sent out of order";
          epoch[e].marker[c] := MARKER_SENT;
        end;
        queued[c] := queued[c] - 1;
        sent[c] := sent[c] + 1;
      end;
    end;

    cover "retire and close in one cycle" retire & close;
    cover "release held in the cycle its epoch closes" candidate_valid & !join & close;
    cover "return in the cycle of a retire" retire & (return_0 > 0 | return_1 > 0);

    -- Advance the table
    if retire then
      clear_epoch(old_head);
      head := (old_head + 1) % EPOCHS;
    end;
    if close then
      for c: channel_t do
        epoch[slot].marker[c] := MARKER_QUEUED;
        queued[c] := queued[c] + 1;
      end;
    end;
    in_flight := old_in_flight;
    if close then in_flight := in_flight + 1; end;
    if retire then in_flight := in_flight - 1; end;
  end;
end;

rule "flushes stop"
  !flushes_stopped
==>
begin
  flushes_stopped := true;
end;

-- Checks

invariant "table within EPOCHS"
  in_flight <= EPOCHS
  & forall c: channel_t do queued[c] + sent[c] <= in_flight end;

invariant "every ack carries a unit"
  ack_valid -> exists u: unit_t do ack_units[u] end;

liveness "can drain to idle"
  in_flight = 0
  & !held_valid
  & forall u: unit_t do !open_units[u] & pending[u] = 0 end;
