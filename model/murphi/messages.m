-- SIZES
const
  LANES : 2;
  SLOTS : 2;               -- slots per lane, 1 or 2
  FLOWS : 3;
  CHUNKS : 2;              -- segment buffer chunks per lane
  SEGMENTS : 4;            -- LANES * CHUNKS
  PORT_DEPTH : 4;          -- store queue per lane port
  EVENT_DEPTH : 4;
  STAGE_DEPTH : 2;

  -- 0 for the protocol as specified, otherwise one deliberate fault
  --   1: restore issued while the same slot still saves the flow
  --   2: scheduler drops a flow from its active record at seg_done, not at seg_saved
  --   3: no keep, the staged segment restores while the slot still scans its flow
  --   4: new-flow bit ignored when the slot saves the flow
  FAULT : 0;

-- TYPES
type
  lane_t : scalarset(LANES);
  slot_t : scalarset(SLOTS);
  flow_t : scalarset(FLOWS);
  older_t : 0..SEGMENTS;         -- unfinished older segments of the same flow

  segment_t : record
    flow : flow_t;
    new : boolean;
    older : older_t;
  end;

  context_t : enum { CTX_KEEP, CTX_AFTER_SAVE, CTX_RESTORING, CTX_PRESENT };

  staged_t : record
    valid : boolean;
    segment : segment_t;
    context : context_t;
    initial : boolean;
    current : boolean;
  end;

  scanning_t : record
    valid : boolean;
    segment : segment_t;
    current : boolean;
  end;

  saving_t : record
    valid : boolean;
    flow : flow_t;
  end;

  lane_slot_t : record
    scanning : scanning_t;
    staged : staged_t;
    saving : saving_t;
  end;

  request_t : record
    write : boolean;
    slot : slot_t;
    flow : flow_t;
    current : boolean;
  end;

  response_t : record
    write : boolean;
    slot : slot_t;
    flow : flow_t;
    current : boolean;
  end;

  -- seg_release rides with seg_done, since the chunk has been read out by the time the segment ends
  event_kind_t : enum { EV_PROMOTE, EV_DONE, EV_SAVED };

  event_t : record
    kind : event_kind_t;
    slot : slot_t;
    save : boolean;
  end;

  stage_t : record
    slot : slot_t;
    segment : segment_t;
  end;

  waiting_t : record
    lane : lane_t;
    segment : segment_t;
  end;

  place_t : record
    valid : boolean;
    flow : flow_t;
  end;

  record_slot_t : record
    scanning : place_t;
    staged : place_t;
    saving : place_t;
  end;

-- STATE
var
  -- dispatcher and scheduler
  waiting : array [0..SEGMENTS-1] of waiting_t;
  waiting_count : 0..SEGMENTS;
  chunks_used : array [lane_t] of 0..CHUNKS;
  records : array [lane_t] of array [slot_t] of record_slot_t;

  -- scheduler to lane
  stages : array [lane_t] of array [0..STAGE_DEPTH-1] of stage_t;
  stage_count : array [lane_t] of 0..STAGE_DEPTH;

  -- lane to scheduler
  events : array [lane_t] of array [0..EVENT_DEPTH-1] of event_t;
  event_count : array [lane_t] of 0..EVENT_DEPTH;

  -- lanes
  slots : array [lane_t] of array [slot_t] of lane_slot_t;

  -- lane to store and back
  requests : array [lane_t] of array [0..PORT_DEPTH-1] of request_t;
  request_count : array [lane_t] of 0..PORT_DEPTH;
  responses : array [lane_t] of array [0..PORT_DEPTH-1] of response_t;
  response_count : array [lane_t] of 0..PORT_DEPTH;

  -- store bank, as the currency of each stored context
  bank : array [flow_t] of boolean;

-- HELPERS
-- The scheduler reads its events every cycle, so a lane that would fill the queue holds its step instead.
function event_room(l : lane_t; n : 0..1) : boolean;
begin
  return event_count[l] + n <= EVENT_DEPTH;
end;

function outstanding(l : lane_t) : 0..2*PORT_DEPTH;
begin
  return request_count[l] + response_count[l];
end;

function active_elsewhere(f : flow_t; l : lane_t; s : slot_t) : boolean;
begin
  for k : lane_t do
    for t : slot_t do
      if !(k = l & t = s) then
        alias r : records[k][t] do
          if (r.scanning.valid & r.scanning.flow = f)
           | (r.staged.valid & r.staged.flow = f)
           | (r.saving.valid & r.saving.flow = f) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function held_by(f : flow_t; l : lane_t; s : slot_t) : boolean;
begin
  alias p : slots[l][s] do
    return (p.scanning.valid & p.scanning.segment.flow = f)
         | (p.staged.valid & p.staged.segment.flow = f & p.staged.context != CTX_KEEP)
         | (p.saving.valid & p.saving.flow = f);
  end;
end;

function save_in_flight(f : flow_t) : boolean;
begin
  for l : lane_t do
    for s : slot_t do
      if slots[l][s].saving.valid & slots[l][s].saving.flow = f then
        return true;
      end;
    end;
  end;
  return false;
end;

function restore_in_flight(f : flow_t) : boolean;
begin
  for l : lane_t do
    for s : slot_t do
      alias g : slots[l][s].staged do
        if g.valid & g.segment.flow = f & g.context = CTX_RESTORING then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure send_request(l : lane_t; write : boolean; s : slot_t; f : flow_t);
begin
  assert request_count[l] < PORT_DEPTH "port queue overflow";
  alias q : requests[l][request_count[l]] do
    q.write := write;
    q.slot := s;
    q.flow := f;
    if write then
      q.current := true;
    else
      undefine q.current;
    end;
  end;
  request_count[l] := request_count[l] + 1;
  assert outstanding(l) <= PORT_DEPTH "more than four requests outstanding";
end;

procedure send_event(l : lane_t; k : event_kind_t; s : slot_t; save : boolean);
begin
  assert event_count[l] < EVENT_DEPTH "event queue overflow";
  alias e : events[l][event_count[l]] do
    e.kind := k;
    e.slot := s;
    if k = EV_DONE then
      e.save := save;
    else
      undefine e.save;
    end;
  end;
  event_count[l] := event_count[l] + 1;
end;

procedure issue_restore(l : lane_t; s : slot_t);
begin
  alias g : slots[l][s].staged do
    g.context := CTX_RESTORING;
    send_request(l, false, s, g.segment.flow);
  end;
end;

-- A segment of f ended or a new flow f started, so every other copy of its context is out of date.
procedure supersede(f : flow_t);
begin
  bank[f] := false;
  for l : lane_t do
    for i : 0..PORT_DEPTH-1 do
      if i < request_count[l] & requests[l][i].write & requests[l][i].flow = f then
        requests[l][i].current := false;
      end;
      if i < response_count[l] & !responses[l][i].write & responses[l][i].flow = f then
        responses[l][i].current := false;
      end;
    end;
    for s : slot_t do
      alias p : slots[l][s] do
        if p.staged.valid & p.staged.segment.flow = f & !isundefined(p.staged.current) then
          p.staged.current := false;
        end;
        if p.scanning.valid & p.scanning.segment.flow = f then
          p.scanning.current := false;
        end;
      end;
    end;
  end;
end;

procedure clear_place(var p : place_t);
begin
  p.valid := false;
  undefine p.flow;
end;

-- DISPATCH
-- Any lane with a free chunk stands in for the most-free round robin.
function dispatch_allowed(f : flow_t; l : lane_t) : boolean;
begin
  if chunks_used[l] = CHUNKS | waiting_count = SEGMENTS then
    return false;
  end;
  for k : lane_t do
    for t : slot_t do
      alias r : records[k][t] do
        if k != l & chunks_used[k] < CHUNKS
         & ((r.scanning.valid & r.scanning.flow = f) | (r.staged.valid & r.staged.flow = f)) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function unfinished(f : flow_t) : older_t;
var count : older_t;
begin
  count := 0;
  for i : 0..SEGMENTS-1 do
    if i < waiting_count & waiting[i].segment.flow = f then
      count := count + 1;
    end;
  end;
  for k : lane_t do
    for i : 0..STAGE_DEPTH-1 do
      if i < stage_count[k] & stages[k][i].segment.flow = f then
        count := count + 1;
      end;
    end;
    for t : slot_t do
      alias p : slots[k][t] do
        if p.scanning.valid & p.scanning.segment.flow = f then
          count := count + 1;
        end;
        if p.staged.valid & p.staged.segment.flow = f then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

ruleset f : flow_t; new : boolean; l : lane_t do
  rule "segment arrives"
    dispatch_allowed(f, l)
  ==>
  begin
    alias w : waiting[waiting_count] do
      w.lane := l;
      w.segment.flow := f;
      w.segment.new := new;
      w.segment.older := unfinished(f);
    end;
    waiting_count := waiting_count + 1;
    chunks_used[l] := chunks_used[l] + 1;
  end;
end;

-- SCHEDULER
-- oldest waiting segment of lane l that may be staged to slot s, SEGMENTS for none
function stage_pick(l : lane_t; s : slot_t) : 0..SEGMENTS;
var eligible : boolean;
begin
  if records[l][s].staged.valid | stage_count[l] = STAGE_DEPTH then
    return SEGMENTS;
  end;
  for i : 0..SEGMENTS-1 do
    if i < waiting_count & waiting[i].lane = l then
      eligible := !active_elsewhere(waiting[i].segment.flow, l, s);
      for j : 0..SEGMENTS-1 do
        if j < i & waiting[j].segment.flow = waiting[i].segment.flow then
          eligible := false;
        end;
      end;
      if eligible then
        return i;
      end;
    end;
  end;
  return SEGMENTS;
end;

ruleset l : lane_t; s : slot_t do
  rule "stage"
    stage_pick(l, s) != SEGMENTS
  ==>
  var pick : 0..SEGMENTS-1;
  begin
    pick := stage_pick(l, s);
    records[l][s].staged.valid := true;
    records[l][s].staged.flow := waiting[pick].segment.flow;
    alias c : stages[l][stage_count[l]] do
      c.slot := s;
      c.segment := waiting[pick].segment;
    end;
    stage_count[l] := stage_count[l] + 1;

    for i : 0..SEGMENTS-2 do
      if i >= pick & i + 1 < waiting_count then
        waiting[i] := waiting[i + 1];
      end;
    end;
    waiting_count := waiting_count - 1;
    undefine waiting[waiting_count];
  end;
end;

ruleset l : lane_t do
  rule "scheduler takes event"
    event_count[l] > 0
  ==>
  begin
    alias e : events[l][0] do
      alias r : records[l][e.slot] do
        switch e.kind
        case EV_PROMOTE:
          if !r.staged.valid | r.scanning.valid then
            error "seg_promote not expected";
          end;
          r.scanning := r.staged;
          clear_place(r.staged);
        case EV_DONE:
          if !r.scanning.valid then
            error "seg_done not expected";
          end;
          if e.save then
            if r.saving.valid then
              error "seg_done_save while the slot still saves";
            end;
            r.saving := r.scanning;
            if FAULT = 2 then
              clear_place(r.saving);
            end;
          end;
          clear_place(r.scanning);
          assert chunks_used[l] > 0 "release without a used chunk";
          chunks_used[l] := chunks_used[l] - 1;
        case EV_SAVED:
          if !r.saving.valid & FAULT != 2 then
            error "seg_saved not expected";
          end;
          clear_place(r.saving);
        end;
      end;
    end;

    for i : 0..EVENT_DEPTH-2 do
      if i + 1 < event_count[l] then
        events[l][i] := events[l][i + 1];
      end;
    end;
    event_count[l] := event_count[l] - 1;
    undefine events[l][event_count[l]];
  end;
end;

-- LANE
ruleset l : lane_t do
  rule "lane takes stage"
    stage_count[l] > 0
  ==>
  var s : slot_t;
  var f : flow_t;
  begin
    s := stages[l][0].slot;
    f := stages[l][0].segment.flow;
    alias p : slots[l][s] do
      if p.staged.valid then
        error "stage to a slot whose staged place is full";
      end;
      p.staged.valid := true;
      p.staged.segment := stages[l][0].segment;
      undefine p.staged.current;
      p.staged.initial := false;

      -- context fetch, in order of precedence
      if p.staged.segment.new & !(FAULT = 4 & p.saving.valid & p.saving.flow = f) then
        p.staged.context := CTX_PRESENT;
        p.staged.initial := true;
        p.staged.current := true;
      elsif p.scanning.valid & p.scanning.segment.flow = f & FAULT != 3 then
        p.staged.context := CTX_KEEP;
      elsif p.saving.valid & p.saving.flow = f & FAULT != 1 then
        p.staged.context := CTX_AFTER_SAVE;
      else
        issue_restore(l, s);
      end;
    end;

    for i : 0..STAGE_DEPTH-2 do
      if i + 1 < stage_count[l] then
        stages[l][i] := stages[l][i + 1];
      end;
    end;
    stage_count[l] := stage_count[l] - 1;
    undefine stages[l][stage_count[l]];
  end;

  ruleset s : slot_t do
    rule "segment ends"
      event_room(l, 1) & slots[l][s].scanning.valid
      & (slots[l][s].staged.valid & slots[l][s].staged.context = CTX_KEEP
         | !slots[l][s].saving.valid)
    ==>
    var f : flow_t;
    begin
      alias p : slots[l][s] do
        f := p.scanning.segment.flow;
        supersede(f);

        -- this segment no longer counts as older for the rest of its flow
        for i : 0..SEGMENTS-1 do
          if i < waiting_count & waiting[i].segment.flow = f then
            waiting[i].segment.older := waiting[i].segment.older - 1;
          end;
        end;
        for k : lane_t do
          for i : 0..STAGE_DEPTH-1 do
            if i < stage_count[k] & stages[k][i].segment.flow = f then
              stages[k][i].segment.older := stages[k][i].segment.older - 1;
            end;
          end;
          for t : slot_t do
            alias g : slots[k][t].staged do
              if g.valid & g.segment.flow = f then
                g.segment.older := g.segment.older - 1;
              end;
            end;
          end;
        end;

        if p.staged.valid & p.staged.context = CTX_KEEP then
          p.staged.context := CTX_PRESENT;
          p.staged.current := true;
          send_event(l, EV_DONE, s, false);
        else
          p.saving.valid := true;
          p.saving.flow := f;
          send_request(l, true, s, f);
          send_event(l, EV_DONE, s, true);
        end;

        p.scanning.valid := false;
        undefine p.scanning.segment;
        undefine p.scanning.current;
      end;
    end;

    rule "staged segment starts"
      event_room(l, 1) & !slots[l][s].scanning.valid
      & slots[l][s].staged.valid & slots[l][s].staged.context = CTX_PRESENT
    ==>
    var f : flow_t;
    begin
      alias p : slots[l][s] do
        f := p.staged.segment.flow;
        if p.staged.segment.older != 0 then
          error "segment scanned before an older segment of its flow ended";
        end;
        if p.staged.segment.new then
          if !p.staged.initial then
            error "new flow did not start from the initial context";
          end;
          supersede(f);
        elsif !p.staged.current then
          error "segment started from a stale context";
        end;

        p.scanning.valid := true;
        p.scanning.segment := p.staged.segment;
        p.scanning.current := true;
        p.staged.valid := false;
        undefine p.staged.segment;
        undefine p.staged.context;
        undefine p.staged.current;
        undefine p.staged.initial;
        send_event(l, EV_PROMOTE, s, false);
      end;
    end;
  end;

  rule "lane takes response"
    event_room(l, 1) & response_count[l] > 0
  ==>
  begin
    alias r : responses[l][0] do
      alias p : slots[l][r.slot] do
        if r.write then
          if !p.saving.valid | p.saving.flow != r.flow then
            error "save acknowledgment not expected";
          end;
          p.saving.valid := false;
          undefine p.saving.flow;
          send_event(l, EV_SAVED, r.slot, false);
          if p.staged.valid & p.staged.context = CTX_AFTER_SAVE then
            issue_restore(l, r.slot);
          end;
        else
          if !p.staged.valid | p.staged.context != CTX_RESTORING | p.staged.segment.flow != r.flow then
            error "restore response not expected";
          end;
          p.staged.context := CTX_PRESENT;
          p.staged.current := r.current;
        end;
      end;
    end;

    for i : 0..PORT_DEPTH-2 do
      if i + 1 < response_count[l] then
        responses[l][i] := responses[l][i + 1];
      end;
    end;
    response_count[l] := response_count[l] - 1;
    undefine responses[l][response_count[l]];
  end;
end;

-- STORE
-- One bank for every flow, so each access contends with every port.
ruleset l : lane_t do
  rule "bank serves port"
    request_count[l] > 0
  ==>
  begin
    alias q : requests[l][0] do
      if q.write then
        bank[q.flow] := q.current;
      elsif !bank[q.flow] then
        error "restore does not return the last save";
      end;
      alias a : responses[l][response_count[l]] do
        a.write := q.write;
        a.slot := q.slot;
        a.flow := q.flow;
        if q.write then
          undefine a.current;
        else
          a.current := bank[q.flow];
        end;
      end;
      response_count[l] := response_count[l] + 1;
    end;

    for i : 0..PORT_DEPTH-2 do
      if i + 1 < request_count[l] then
        requests[l][i] := requests[l][i + 1];
      end;
    end;
    request_count[l] := request_count[l] - 1;
    undefine requests[l][request_count[l]];
  end;
end;

-- INITIAL STATE
startstate
begin
  undefine waiting;
  waiting_count := 0;
  undefine stages;
  undefine events;
  undefine requests;
  undefine responses;
  for l : lane_t do
    chunks_used[l] := 0;
    stage_count[l] := 0;
    event_count[l] := 0;
    request_count[l] := 0;
    response_count[l] := 0;
    for s : slot_t do
      clear_place(records[l][s].scanning);
      clear_place(records[l][s].staged);
      clear_place(records[l][s].saving);
      undefine slots[l][s];
      slots[l][s].scanning.valid := false;
      slots[l][s].staged.valid := false;
      slots[l][s].saving.valid := false;
    end;
  end;
  for f : flow_t do
    bank[f] := true;
  end;
end;

-- PROPERTIES
invariant "ownership: one slot holds a flow"
  forall f : flow_t do
    forall l : lane_t do
      forall s : slot_t do
        held_by(f, l, s) ->
          forall k : lane_t do
            forall t : slot_t do
              (k = l & t = s) | !held_by(f, k, t)
            end
          end
      end
    end
  end;

invariant "ownership: no restore of a flow while its save is outstanding"
  forall f : flow_t do
    !(save_in_flight(f) & restore_in_flight(f))
  end;

invariant "port queue never overflows"
  forall l : lane_t do
    outstanding(l) <= PORT_DEPTH
  end;

liveness "every waiting segment is scanned once traffic stops"
  waiting_count = 0
  & forall l : lane_t do
      stage_count[l] = 0 & event_count[l] = 0
      & request_count[l] = 0 & response_count[l] = 0 & chunks_used[l] = 0
      & forall s : slot_t do
          !slots[l][s].scanning.valid & !slots[l][s].staged.valid & !slots[l][s].saving.valid
        end
    end;
