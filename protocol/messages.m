-- cache and L2 hub messages, two slices, both lines homed in slice 0

const
  PORT_COUNT: 2;
  SLICE_COUNT: 2;
  WAY_COUNT: 2;
  LINE_COUNT: 2;
  BEAT_COUNT: 2;
  HUB_ENTRIES: 2;
  EVENT_BUDGET: 2;

type
  port_t: scalarset(PORT_COUNT);
  line_t: scalarset(LINE_COUNT);
  beat_t: scalarset(BEAT_COUNT);
  entry_t: scalarset(HUB_ENTRIES);
  slice_t: 0..SLICE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  queue_count_t: 0..PORT_COUNT;
  budget_t: 0..EVENT_BUDGET;
  core_state_t: enum { IDLE, WANT, QUEUED };

  way_state_t: record
    valid: boolean;
    line: line_t;
  end;

  miss_t: record
    open: boolean;
    line: line_t;
    way: way_t;
    mask: array [beat_t] of boolean;
    dropped: boolean;
    requested: boolean;
    entry: entry_t;
    foreign: boolean;
  end;

  request_t: record
    line: line_t;
    port: port_t;
    orphan: boolean;
  end;

  slice_state_t: record
    enabled: boolean;
    ways: array [way_t] of way_state_t;
    victim: way_t;
    miss: array [port_t] of miss_t;
    queue: array [0..PORT_COUNT-1] of request_t;
    queue_count: queue_count_t;
  end;

  hub_entry_t: record
    full: boolean;
    line: line_t;
    slice: slice_t;
    sent: array [beat_t] of boolean;
    stale: boolean;
    duplicated: boolean;
  end;

  core_t: record
    state: core_state_t;
    line: line_t;
    slice: slice_t;
  end;

var
  slices: array [slice_t] of slice_state_t;
  hub: array [entry_t] of hub_entry_t;
  cores: array [port_t] of core_t;
  events_left: budget_t;

-- idle fields

procedure tidy();
begin
  for s: slice_t do
    for w: way_t do
      if !slices[s].ways[w].valid &
         !exists p: port_t do slices[s].miss[p].open & slices[s].miss[p].way = w endexists then
        undefine slices[s].ways[w].line;
      endif;
    endfor;
    for p: port_t do
      if !slices[s].miss[p].open then
        undefine slices[s].miss[p].line;
        undefine slices[s].miss[p].way;
        undefine slices[s].miss[p].mask;
        undefine slices[s].miss[p].dropped;
        undefine slices[s].miss[p].requested;
        undefine slices[s].miss[p].entry;
        undefine slices[s].miss[p].foreign;
      endif;
    endfor;
    for i: 0..PORT_COUNT-1 do
      if i >= slices[s].queue_count then
        undefine slices[s].queue[i];
      endif;
    endfor;
  endfor;
  for e: entry_t do
    if !hub[e].full then
      undefine hub[e].line;
      undefine hub[e].slice;
      undefine hub[e].sent;
      undefine hub[e].stale;
      undefine hub[e].duplicated;
    endif;
  endfor;
  for p: port_t do
    if cores[p].state = IDLE then
      undefine cores[p].line;
    endif;
    if cores[p].state != QUEUED then
      undefine cores[p].slice;
    endif;
  endfor;
end;

procedure reset_cache();
begin
  for s: slice_t do
    slices[s].enabled := true;
    for w: way_t do
      slices[s].ways[w].valid := false;
    endfor;
    slices[s].victim := 0;
    for p: port_t do
      slices[s].miss[p].open := false;
    endfor;
    slices[s].queue_count := 0;
  endfor;
end;

-- slice map, home slice 0 for every line

function serving_slice(): slice_t;
begin
  if slices[0].enabled then
    return 0;
  endif;
  return 1;
end;

function line_open(s: slice_t; l: line_t): boolean;
begin
  return exists p: port_t do slices[s].miss[p].open & slices[s].miss[p].line = l endexists;
end;

function victim_busy(s: slice_t; w: way_t): boolean;
begin
  return exists p: port_t do
    slices[s].miss[p].open & !slices[s].miss[p].dropped & slices[s].miss[p].way = w
  endexists;
end;

function tag_match(s: slice_t; l: line_t): boolean;
begin
  return exists w: way_t do slices[s].ways[w].valid & slices[s].ways[w].line = l endexists;
end;

function beat_taken(l: line_t; b: beat_t): boolean;
begin
  return exists s: slice_t do exists p: port_t do
    slices[s].miss[p].open & slices[s].miss[p].line = l & !slices[s].miss[p].mask[b]
  endexists endexists;
end;

procedure clear_and_drop();
begin
  for s: slice_t do
    for w: way_t do
      slices[s].ways[w].valid := false;
    endfor;
    for p: port_t do
      if slices[s].miss[p].open then
        slices[s].miss[p].dropped := true;
      endif;
    endfor;
  endfor;
end;

procedure send_beat(e: entry_t; b: beat_t);
var
  l: line_t;
  complete: boolean;
begin
  l := hub[e].line;
  hub[e].sent[b] := true;
  if forall x: beat_t do hub[e].sent[x] endforall then
    hub[e].full := false;
  endif;

  -- every slice compares the beat with its own registers
  for s: slice_t do
    for p: port_t do
      if slices[s].miss[p].open & slices[s].miss[p].line = l & !slices[s].miss[p].mask[b] then
        slices[s].miss[p].mask[b] := true;

        -- a register fed by another request sees its own beats repeated
        if !slices[s].miss[p].requested | hub[e].stale | slices[s].miss[p].entry != e then
          slices[s].miss[p].foreign := true;
          for x: entry_t do
            if hub[x].full & hub[x].slice = s & hub[x].line = l then
              hub[x].duplicated := true;
            endif;
          endfor;
        endif;

        complete := forall x: beat_t do slices[s].miss[p].mask[x] endforall;
        if complete then
          if !slices[s].miss[p].dropped then
            slices[s].ways[slices[s].miss[p].way].valid := true;
          endif;
          slices[s].miss[p].open := false;

          -- its request may not have left yet
          for i: 0..PORT_COUNT-1 do
            if i < slices[s].queue_count then
              if slices[s].queue[i].port = p then
                slices[s].queue[i].orphan := true;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endfor;
end;

startstate
begin
  reset_cache();
  for e: entry_t do
    hub[e].full := false;
  endfor;
  for p: port_t do
    cores[p].state := IDLE;
  endfor;
  events_left := EVENT_BUDGET;
  tidy();
end;

-- cores

ruleset p: port_t; l: line_t do
  rule "core picks a line"
    cores[p].state = IDLE
  ==>
  begin
    cores[p].state := WANT;
    cores[p].line := l;
    tidy();
  end;
end;

ruleset p: port_t do
  rule "fetch transfer and slice map"
    cores[p].state = WANT
  ==>
  begin
    cores[p].state := QUEUED;
    cores[p].slice := serving_slice();
  end;
end;

ruleset p: port_t do
  rule "lookup"
    cores[p].state = QUEUED
  ==>
  var
    s: slice_t;
    l: line_t;
    w: way_t;
  begin
    s := cores[p].slice;
    l := cores[p].line;

    if slices[s].enabled & tag_match(s, l) then
      cores[p].state := IDLE;
    else
      cores[p].state := WANT;
      -- a request can outlive its register, so a full queue refuses the miss
      if slices[s].enabled & !slices[s].miss[p].open & !line_open(s, l) &
         !victim_busy(s, slices[s].victim) & slices[s].queue_count < PORT_COUNT then
        w := slices[s].victim;
        slices[s].ways[w].valid := false;
        slices[s].ways[w].line := l;
        slices[s].victim := (w + 1) % WAY_COUNT;
        slices[s].miss[p].open := true;
        slices[s].miss[p].line := l;
        slices[s].miss[p].way := w;
        for b: beat_t do
          slices[s].miss[p].mask[b] := false;
        endfor;
        slices[s].miss[p].dropped := false;
        slices[s].miss[p].requested := false;
        slices[s].miss[p].foreign := false;
        assert slices[s].queue_count < PORT_COUNT "request queue overflow";
        slices[s].queue[slices[s].queue_count].line := l;
        slices[s].queue[slices[s].queue_count].port := p;
        slices[s].queue[slices[s].queue_count].orphan := false;
        slices[s].queue_count := slices[s].queue_count + 1;
      endif;
    endif;
    tidy();
  end;
end;

-- L2 requests, any slice order covers the round robin

ruleset s: slice_t; e: entry_t do
  rule "hub takes a request"
    slices[s].queue_count > 0 & !hub[e].full
  ==>
  var
    l: line_t;
    p: port_t;
    own: boolean;
  begin
    l := slices[s].queue[0].line;
    p := slices[s].queue[0].port;
    own := !slices[s].queue[0].orphan;
    if slices[s].queue_count > 1 then
      slices[s].queue[0] := slices[s].queue[1];
    endif;
    slices[s].queue_count := slices[s].queue_count - 1;

    for x: entry_t do
      assert !(hub[x].full & hub[x].slice = s & hub[x].line = l & !hub[x].stale & !hub[x].duplicated)
        "R2: line requested twice while its fill is open";
    endfor;

    -- stale or foreign beats can close a register before its own request leaves
    if own then
      assert slices[s].miss[p].open & slices[s].miss[p].line = l & !slices[s].miss[p].requested
        "request does not match its register";
      slices[s].miss[p].requested := true;
      slices[s].miss[p].entry := e;
    endif;

    hub[e].full := true;
    hub[e].line := l;
    hub[e].slice := s;
    for b: beat_t do
      hub[e].sent[b] := false;
    endfor;
    hub[e].stale := false;
    if own then
      hub[e].duplicated := slices[s].miss[p].foreign;
    else
      hub[e].duplicated := true;
    endif;
    tidy();
  end;
end;

-- refill beats in any order, interleaved

ruleset e: entry_t; b: beat_t do
  rule "refill beat taken"
    hub[e].full & !hub[e].sent[b] & beat_taken(hub[e].line, b)
  ==>
  begin
    send_beat(e, b);
    tidy();
  end;
end;

ruleset e: entry_t; b: beat_t do
  rule "refill beat discarded"
    hub[e].full & !hub[e].sent[b] & !beat_taken(hub[e].line, b)
  ==>
  begin
    assert hub[e].stale | hub[e].duplicated "message: beat that no state expects";
    send_beat(e, b);
    tidy();
  end;
end;

-- configuration packets on the same channel, a budget of packets and resets
-- keeps the run short

rule "invalidate-all packet"
  events_left > 0
==>
begin
  events_left := events_left - 1;
  clear_and_drop();
  tidy();
end;

ruleset s: slice_t do
  rule "enable packet disables a slice"
    slices[0].enabled & slices[1].enabled & events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    clear_and_drop();
    slices[s].enabled := false;
    tidy();
  end;
end;

rule "enable packet enables every slice"
  !(slices[0].enabled & slices[1].enabled) & events_left > 0
==>
begin
  events_left := events_left - 1;
  clear_and_drop();
  for s: slice_t do
    slices[s].enabled := true;
  endfor;
  tidy();
end;

-- reset that the hub does not see

rule "cache reset"
  events_left > 0
==>
begin
  events_left := events_left - 1;
  reset_cache();
  for p: port_t do
    if cores[p].state = QUEUED then
      cores[p].state := WANT;
    endif;
  endfor;
  for e: entry_t do
    if hub[e].full then
      hub[e].stale := true;
    endif;
  endfor;
  tidy();
end;

-- properties

invariant "data: one copy of a line in a slice"
  forall s: slice_t do forall v: way_t do forall w: way_t do
    (v != w & (slices[s].ways[v].valid | victim_busy(s, v)) & (slices[s].ways[w].valid | victim_busy(s, w)))
      -> slices[s].ways[v].line != slices[s].ways[w].line
  endforall endforall endforall;

invariant "a disabled slice holds no valid line"
  forall s: slice_t do forall w: way_t do
    !slices[s].enabled -> !slices[s].ways[w].valid
  endforall endforall;

cover "stray or repeated beat discarded"
  exists e: entry_t do exists b: beat_t do
    hub[e].full & !hub[e].sent[b] & !beat_taken(hub[e].line, b)
  endexists endexists;

liveness "deadlock: every request can complete and every fill can close"
  (forall p: port_t do cores[p].state = IDLE endforall) &
  (forall s: slice_t do forall p: port_t do !slices[s].miss[p].open endforall endforall) &
  (forall e: entry_t do !hub[e].full endforall);
