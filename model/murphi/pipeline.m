-- SIZES
const
  LANES : 2;
  SLOTS : 2;
  FLOWS : 2;
  BANKS : 1;               -- flow f lives in bank f mod BANKS
  CHUNKS : 2;
  SEGMENTS : 4;            -- LANES * CHUNKS
  PORT_DEPTH : 4;
  LONGEST : 2;             -- segment length in slot steps
  ARRIVALS : FLOWS * 2 * LANES * LONGEST;   -- the last arrival value is a cycle without a segment

  -- 0 for the protocol as specified, otherwise one deliberate fault
  --   1: restore issued while the same slot still saves the flow
  --   2: scheduler applies seg_done before seg_saved of the same slot and cycle
  --   3: slot ends a segment with a save while its previous save is outstanding
  FAULT : 0;

-- TYPES
type
  lane_t : 0..LANES-1;
  slot_t : 0..SLOTS-1;
  flow_t : 0..FLOWS-1;
  bank_t : 0..BANKS-1;
  older_t : 0..SEGMENTS;
  length_t : 1..LONGEST;
  count_t : 0..PORT_DEPTH;

  segment_t : record
    flow : flow_t;
    new : boolean;
    length : length_t;
    older : older_t;       -- unfinished older segments of the same flow
  end;

  context_t : enum { CTX_KEEP, CTX_AFTER_SAVE, CTX_TO_RESTORE, CTX_RESTORING, CTX_PRESENT };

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
    left : 0..LONGEST;
    current : boolean;
  end;

  saving_t : record
    valid : boolean;
    flow : flow_t;
    issued : boolean;
    current : boolean;     -- save data until issued
  end;

  lane_slot_t : record
    scanning : scanning_t;
    staged : staged_t;
    saving : saving_t;
  end;

  request_t : record
    valid : boolean;
    write : boolean;
    slot : slot_t;
    flow : flow_t;
    current : boolean;     -- save data, or restored data on the way back
  end;

  queue_t : record
    entries : array [0..PORT_DEPTH-1] of request_t;
    count : count_t;
  end;

  access_t : record
    valid : boolean;
    port : lane_t;
    request : request_t;
  end;

  event_t : record
    promote : boolean;
    done : boolean;
    save : boolean;
    saved : boolean;
  end;

  stage_t : record
    valid : boolean;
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
  phase : slot_t;          -- slot that steps in this cycle

  -- dispatcher and scheduler
  waiting : array [0..SEGMENTS-1] of waiting_t;
  waiting_count : 0..SEGMENTS;
  chunks_used : array [lane_t] of 0..CHUNKS;
  records : array [lane_t] of array [slot_t] of record_slot_t;
  stage_reg : array [lane_t] of stage_t;
  event_reg : array [lane_t] of array [slot_t] of event_t;

  -- lanes
  slots : array [lane_t] of array [slot_t] of lane_slot_t;
  request_out : array [lane_t] of request_t;
  response_in : array [lane_t] of request_t;

  -- store
  queues : array [lane_t] of queue_t;
  bank_stage : array [bank_t] of access_t;
  response_out : array [lane_t] of request_t;
  last_grant : array [bank_t] of lane_t;
  bank : array [flow_t] of boolean;    -- stored context is the current one

-- HELPERS
function bank_of(f : flow_t) : bank_t;
begin
  return f % BANKS;
end;

function outstanding(l : lane_t) : 0..2*PORT_DEPTH+4;
var n : 0..2*PORT_DEPTH+4;
begin
  n := queues[l].count;
  if request_out[l].valid then n := n + 1; end;
  if response_out[l].valid then n := n + 1; end;
  if response_in[l].valid then n := n + 1; end;
  for b : bank_t do
    if bank_stage[b].valid & bank_stage[b].port = l then n := n + 1; end;
  end;
  return n;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_place(var p : place_t);
begin
  p.valid := false;
  undefine p.flow;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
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

function save_in_flight(f : flow_t) : boolean;
begin
  for l : lane_t do
    for s : slot_t do
      if slots[l][s].saving.valid & slots[l][s].saving.flow = f & slots[l][s].saving.issued then
        return true;
      end;
    end;
  end;
  return false;
end;

function unfinished(f : flow_t) : older_t;
var n : older_t;
begin
  n := 0;
  for i : 0..SEGMENTS-1 do
    if i < waiting_count & waiting[i].segment.flow = f then n := n + 1; end;
  end;
  for l : lane_t do
    if stage_reg[l].valid & stage_reg[l].segment.flow = f then n := n + 1; end;
    for s : slot_t do
      alias p : slots[l][s] do
        if p.scanning.valid & p.scanning.segment.flow = f then n := n + 1; end;
        if p.staged.valid & p.staged.segment.flow = f then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- A segment of f ended or a new flow f started, so every other copy of its context is out of date.
procedure mark_stale(var r : request_t; f : flow_t);
begin
  if r.valid & r.flow = f & !isundefined(r.current) then
    r.current := false;
  end;
end;

procedure supersede(f : flow_t);
begin
  bank[f] := false;
  for b : bank_t do
    if bank_stage[b].valid then
      mark_stale(bank_stage[b].request, f);
    end;
  end;
  for l : lane_t do
    mark_stale(request_out[l], f);
    mark_stale(response_out[l], f);
    mark_stale(response_in[l], f);
    for i : 0..PORT_DEPTH-1 do
      mark_stale(queues[l].entries[i], f);
    end;
    for s : slot_t do
      alias p : slots[l][s] do
        if p.staged.valid & p.staged.segment.flow = f & !isundefined(p.staged.current) then
          p.staged.current := false;
        end;
        if p.scanning.valid & p.scanning.segment.flow = f then
          p.scanning.current := false;
        end;
        if p.saving.valid & p.saving.flow = f & !p.saving.issued then
          p.saving.current := false;
        end;
      end;
    end;
  end;
end;

procedure segment_finished(f : flow_t);
begin
  for i : 0..SEGMENTS-1 do
    if i < waiting_count & waiting[i].segment.flow = f then
      waiting[i].segment.older := waiting[i].segment.older - 1;
    end;
  end;
  for l : lane_t do
    if stage_reg[l].valid & stage_reg[l].segment.flow = f then
      stage_reg[l].segment.older := stage_reg[l].segment.older - 1;
    end;
    for s : slot_t do
      alias g : slots[l][s].staged do
        if g.valid & g.segment.flow = f then
          g.segment.older := g.segment.older - 1;
        end;
      end;
    end;
  end;
end;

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

function stage_pick(l : lane_t; s : slot_t) : 0..SEGMENTS;
var eligible : boolean;
begin
  if records[l][s].staged.valid then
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

-- PIPELINE STEPS
-- Steps run from the back of the pipeline to the front, so each one reads its input register before it is refilled.

procedure lane_takes_response(l : lane_t);
begin
  alias r : response_in[l] do
    if r.valid then
      alias p : slots[l][r.slot] do
        if r.write then
          if !p.saving.valid | !p.saving.issued | p.saving.flow != r.flow then
            error "save acknowledgment not expected";
          end;
          undefine p.saving;
          p.saving.valid := false;
          event_reg[l][r.slot].saved := true;
          if p.staged.valid & p.staged.context = CTX_AFTER_SAVE then
            p.staged.context := CTX_TO_RESTORE;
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
  end;
  response_in[l] := response_out[l];
  clear_request(response_out[l]);
end;

procedure bank_returns(b : bank_t);
begin
  alias a : bank_stage[b] do
    if a.valid then
      assert !response_out[a.port].valid "two responses for one port in a cycle";
      response_out[a.port] := a.request;
      if a.request.write then
        undefine response_out[a.port].current;
      end;
    end;
  end;
  undefine bank_stage[b];
  bank_stage[b].valid := false;
end;

procedure bank_arbitrates(b : bank_t);
var want : array [lane_t] of boolean;
var winner : lane_t;
var any : boolean;
begin
  any := false;
  for l : lane_t do
    want[l] := queues[l].count > 0 & bank_of(queues[l].entries[0].flow) = b;
    any := any | want[l];
  end;
  if any then
    -- two ports, so the port after the last grant goes first
    if want[1 - last_grant[b]] then
      winner := 1 - last_grant[b];
    else
      winner := last_grant[b];
    end;
    last_grant[b] := winner;

    alias q : queues[winner] do
      alias r : q.entries[0] do
        if r.write then
          bank[r.flow] := r.current;
        elsif !bank[r.flow] then
          error "restore does not return the last save";
        end;
        bank_stage[b].valid := true;
        bank_stage[b].port := winner;
        bank_stage[b].request := r;
        if !r.write then
          bank_stage[b].request.current := bank[r.flow];
        end;
      end;
      for i : 0..PORT_DEPTH-2 do
        q.entries[i] := q.entries[i + 1];
      end;
      clear_request(q.entries[PORT_DEPTH-1]);
      q.count := q.count - 1;
    end;
  end;
end;

procedure store_takes_request(l : lane_t);
begin
  if request_out[l].valid then
    if queues[l].count = PORT_DEPTH then
      error "port queue overflow";
    end;
    queues[l].entries[queues[l].count] := request_out[l];
    queues[l].count := queues[l].count + 1;
  end;
  clear_request(request_out[l]);
end;

procedure scheduler_takes_events(l : lane_t);
begin
  for s : slot_t do
    alias e : event_reg[l][s] do
      alias r : records[l][s] do
        -- seg_saved first, so a save that ends in the same cycle as the next one starts is kept
        if e.saved & FAULT != 2 then
          if !r.saving.valid then
            error "seg_saved not expected";
          end;
          clear_place(r.saving);
        end;
        if e.done then
          if !r.scanning.valid then
            error "seg_done not expected";
          end;
          if e.save then
            if r.saving.valid & FAULT != 2 then
              error "seg_done_save while the slot still saves";
            end;
            r.saving := r.scanning;
          end;
          clear_place(r.scanning);
          chunks_used[l] := chunks_used[l] - 1;
        end;
        if e.saved & FAULT = 2 then
          clear_place(r.saving);
        end;
        if e.promote then
          if !r.staged.valid | r.scanning.valid then
            error "seg_promote not expected";
          end;
          r.scanning := r.staged;
          clear_place(r.staged);
        end;
      end;
      e.promote := false;
      e.done := false;
      e.save := false;
      e.saved := false;
    end;
  end;
end;

procedure lane_takes_stage(l : lane_t);
var f : flow_t;
begin
  alias c : stage_reg[l] do
    if c.valid then
      f := c.segment.flow;
      alias p : slots[l][c.slot] do
        if p.staged.valid then
          error "stage to a slot whose staged place is full";
        end;
        p.staged.valid := true;
        p.staged.segment := c.segment;
        p.staged.initial := false;
        undefine p.staged.current;
        if c.segment.new then
          p.staged.context := CTX_PRESENT;
          p.staged.initial := true;
          p.staged.current := true;
        elsif p.scanning.valid & p.scanning.segment.flow = f then
          p.staged.context := CTX_KEEP;
        elsif p.saving.valid & p.saving.flow = f & FAULT != 1 then
          p.staged.context := CTX_AFTER_SAVE;
        else
          p.staged.context := CTX_TO_RESTORE;
        end;
      end;
    end;
  end;
  clear_stage(stage_reg[l]);
end;

procedure scheduler_stages(l : lane_t);
var pick : 0..SEGMENTS;
var done : boolean;
begin
  -- one stage command a lane and cycle, slot A first
  done := false;
  for s : slot_t do
    if !done then
      pick := stage_pick(l, s);
      if pick != SEGMENTS then
        done := true;
        records[l][s].staged.valid := true;
        records[l][s].staged.flow := waiting[pick].segment.flow;
        stage_reg[l].valid := true;
        stage_reg[l].slot := s;
        stage_reg[l].segment := waiting[pick].segment;
        for i : 0..SEGMENTS-2 do
          if i >= pick & i + 1 < waiting_count then
            waiting[i] := waiting[i + 1];
          end;
        end;
        waiting_count := waiting_count - 1;
        undefine waiting[waiting_count];
      end;
    end;
  end;
end;

procedure slot_steps(l : lane_t; s : slot_t);
var f : flow_t;
begin
  alias p : slots[l][s] do
    -- scan one step
    if p.scanning.valid & p.scanning.left > 0 then
      p.scanning.left := p.scanning.left - 1;

    -- end the segment; a save waits for the previous acknowledgment
    elsif p.scanning.valid
        & (p.staged.valid & p.staged.context = CTX_KEEP | !p.saving.valid | FAULT = 3) then
      f := p.scanning.segment.flow;
      supersede(f);
      segment_finished(f);
      event_reg[l][s].done := true;
      if p.staged.valid & p.staged.context = CTX_KEEP then
        p.staged.context := CTX_PRESENT;
        p.staged.current := true;
      else
        p.saving.valid := true;
        p.saving.flow := f;
        p.saving.issued := false;
        p.saving.current := true;
        event_reg[l][s].save := true;
      end;
      undefine p.scanning;
      p.scanning.valid := false;
    end;

    -- start the staged segment once its context is present
    if !p.scanning.valid & p.staged.valid & p.staged.context = CTX_PRESENT then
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
      p.scanning.left := p.staged.segment.length - 1;
      p.scanning.current := true;
      undefine p.staged;
      p.staged.valid := false;
      event_reg[l][s].promote := true;
    end;
  end;
end;

procedure lane_issues(l : lane_t);
var sent : boolean;
begin
  -- one request a cycle: saves first, then restores, slot A before slot B
  sent := false;
  for s : slot_t do
    alias p : slots[l][s] do
      if !sent & p.saving.valid & !p.saving.issued then
        request_out[l].valid := true;
        request_out[l].write := true;
        request_out[l].slot := s;
        request_out[l].flow := p.saving.flow;
        request_out[l].current := p.saving.current;
        p.saving.issued := true;
        undefine p.saving.current;
        sent := true;
      end;
    end;
  end;
  for s : slot_t do
    alias p : slots[l][s] do
      if !sent & p.staged.valid & p.staged.context = CTX_TO_RESTORE then
        request_out[l].valid := true;
        request_out[l].write := false;
        request_out[l].slot := s;
        request_out[l].flow := p.staged.segment.flow;
        p.staged.context := CTX_RESTORING;
        sent := true;
      end;
    end;
  end;
  if outstanding(l) > PORT_DEPTH then
    error "more than four requests outstanding";
  end;
end;

-- CYCLE
ruleset arrival : 0..ARRIVALS do
  rule "cycle"
    arrival = ARRIVALS
    | dispatch_allowed(arrival % FLOWS, (arrival / (FLOWS * 2)) % LANES)
  ==>
  var f : flow_t;
  var l : lane_t;
  begin
    for k : lane_t do
      scheduler_takes_events(k);
    end;
    for k : lane_t do
      lane_takes_response(k);
    end;
    for b : bank_t do
      bank_returns(b);
    end;
    for b : bank_t do
      bank_arbitrates(b);
    end;
    for k : lane_t do
      store_takes_request(k);
      lane_takes_stage(k);
      scheduler_stages(k);
      slot_steps(k, phase);
      lane_issues(k);
    end;

    if arrival != ARRIVALS then
      f := arrival % FLOWS;
      l := (arrival / (FLOWS * 2)) % LANES;
      alias w : waiting[waiting_count] do
        w.lane := l;
        w.segment.flow := f;
        w.segment.new := (arrival / FLOWS) % 2 = 1;
        w.segment.length := arrival / (FLOWS * 2 * LANES) + 1;
        w.segment.older := unfinished(f);
      end;
      waiting_count := waiting_count + 1;
      chunks_used[l] := chunks_used[l] + 1;
    end;

    phase := 1 - phase;
  end;
end;

-- INITIAL STATE
startstate
begin
  phase := 0;
  undefine waiting;
  waiting_count := 0;
  for l : lane_t do
    chunks_used[l] := 0;
    clear_stage(stage_reg[l]);
    clear_request(request_out[l]);
    clear_request(response_in[l]);
    clear_request(response_out[l]);
    queues[l].count := 0;
    for i : 0..PORT_DEPTH-1 do
      clear_request(queues[l].entries[i]);
    end;
    for s : slot_t do
      clear_place(records[l][s].scanning);
      clear_place(records[l][s].staged);
      clear_place(records[l][s].saving);
      event_reg[l][s].promote := false;
      event_reg[l][s].done := false;
      event_reg[l][s].save := false;
      event_reg[l][s].saved := false;
      undefine slots[l][s];
      slots[l][s].scanning.valid := false;
      slots[l][s].staged.valid := false;
      slots[l][s].saving.valid := false;
    end;
  end;
  for b : bank_t do
    undefine bank_stage[b];
    bank_stage[b].valid := false;
    last_grant[b] := 0;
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
      !stage_reg[l].valid & chunks_used[l] = 0 & outstanding(l) = 0
      & forall s : slot_t do
          !slots[l][s].scanning.valid & !slots[l][s].staged.valid & !slots[l][s].saving.valid
        end
    end;
