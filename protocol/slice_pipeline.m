-- one slice with one set, cycle by cycle

const
  PORT_COUNT: 2;
  WAY_COUNT: 2;
  LINE_COUNT: 2;
  BEAT_COUNT: 2;
  HUB_ENTRIES: 2;
  MAX_VERSION: 1;

type
  port_t: scalarset(PORT_COUNT);
  line_t: scalarset(LINE_COUNT);
  beat_t: scalarset(BEAT_COUNT);
  entry_t: scalarset(HUB_ENTRIES);
  way_t: 0..WAY_COUNT-1;
  version_t: 0..MAX_VERSION;
  alloc_count_t: 0..1;
  input_t: enum { NO_INPUT, BEAT_INPUT, PACKET_INPUT };

  chunk_t: record
    line: line_t;
    version: version_t;
  end;

  way_state_t: record
    valid: boolean;
    line: line_t;
    data: array [beat_t] of chunk_t;
  end;

  miss_t: record
    open: boolean;
    line: line_t;
    way: way_t;
    mask: array [beat_t] of boolean;
    dropped: boolean;
  end;

  lookup_t: record
    full: boolean;
    port: port_t;
    line: line_t;
  end;

  result_t: record
    full: boolean;
    port: port_t;
    line: line_t;
    tag_hit: boolean;
    conflict: boolean;
  end;

  refill_t: record
    kind: input_t;
    line: line_t;
    beat: beat_t;
    version: version_t;
    snapshot: array [line_t] of version_t;
  end;

  hub_entry_t: record
    full: boolean;
    line: line_t;
    sent: array [beat_t] of boolean;
  end;

  core_t: record
    want: boolean;
    in_flight: boolean;
    line: line_t;
    allocations: alloc_count_t;
  end;

var
  ways: array [way_t] of way_state_t;
  victim: way_t;
  miss: array [port_t] of miss_t;
  lookup: lookup_t;
  result: result_t;
  refill: refill_t;
  hub: array [entry_t] of hub_entry_t;
  memory: array [line_t] of version_t;
  oldest_allowed: array [line_t] of version_t;
  cores: array [port_t] of core_t;
  beat_acted: boolean;

-- idle fields

procedure tidy();
begin
  beat_acted := false;
  for w: way_t do
    if !ways[w].valid then
      if !exists p: port_t do miss[p].open & miss[p].way = w endexists then
        undefine ways[w].line;
        undefine ways[w].data;
      endif;
    endif;
  endfor;
  for p: port_t do
    if !miss[p].open then
      undefine miss[p].line;
      undefine miss[p].way;
      undefine miss[p].mask;
      undefine miss[p].dropped;
    endif;
    if !cores[p].want then
      undefine cores[p].line;
      undefine cores[p].allocations;
    endif;
  endfor;
  if !lookup.full then
    undefine lookup.port;
    undefine lookup.line;
  endif;
  if !result.full then
    undefine result.port;
    undefine result.line;
    undefine result.tag_hit;
    undefine result.conflict;
  endif;
  if refill.kind != BEAT_INPUT then
    undefine refill.line;
    undefine refill.beat;
    undefine refill.version;
  endif;
  if refill.kind != PACKET_INPUT then
    undefine refill.snapshot;
  endif;
  for e: entry_t do
    if !hub[e].full then
      undefine hub[e].line;
      undefine hub[e].sent;
    endif;
  endfor;
end;

function line_open(l: line_t): boolean;
begin
  return exists p: port_t do miss[p].open & miss[p].line = l endexists;
end;

function victim_busy(w: way_t): boolean;
begin
  return exists p: port_t do miss[p].open & !miss[p].dropped & miss[p].way = w endexists;
end;

function tag_match(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = l endexists;
end;

function fill_writes(): boolean;
begin
  return refill.kind = BEAT_INPUT &
         exists p: port_t do
           miss[p].open & miss[p].line = refill.line & !miss[p].dropped & !miss[p].mask[refill.beat]
         endexists;
end;

procedure check_hit_data(l: line_t);
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = l then
      for b: beat_t do
        assert ways[w].data[b].line = l "data: hit returns another line";
        assert ways[w].data[b].version >= oldest_allowed[l] "data: hit returns data older than the last invalidate-all";
      endfor;
    endif;
  endfor;
end;

-- cycle g + 3

function opens_fill(): boolean;
begin
  -- a fill conflict opens nothing, because the fill that conflicts can close
  -- the same line on that edge
  return !result.tag_hit & !result.conflict & !miss[result.port].open &
         !line_open(result.line) & !victim_busy(victim);
end;

procedure request_line(l: line_t);
begin
  for e: entry_t do
    assert !hub[e].full | hub[e].line != l "R2: line requested twice while its fill is open";
  endfor;
  for e: entry_t do
    if !hub[e].full then
      hub[e].full := true;
      hub[e].line := l;
      for b: beat_t do
        hub[e].sent[b] := false;
      endfor;
      return;
    endif;
  endfor;
  assert false "hub overflow";
end;

procedure answer(opens: boolean);
var
  p: port_t;
  w: way_t;
begin
  p := result.port;
  cores[p].in_flight := false;
  if result.tag_hit & !result.conflict then
    cores[p].want := false;
  endif;
  if !opens then
    return;
  endif;

  w := victim;
  ways[w].valid := false;
  ways[w].line := result.line;
  victim := (victim + 1) % WAY_COUNT;
  miss[p].open := true;
  miss[p].line := result.line;
  miss[p].way := w;
  for b: beat_t do
    miss[p].mask[b] := false;
  endfor;
  miss[p].dropped := false;
  request_line(result.line);

  assert cores[p].allocations = 0 "progress: one request opened a second fill";
  cores[p].allocations := 1;
end;

-- cycle f + 1

procedure act_beat();
var
  complete: boolean;
begin
  for p: port_t do
    if miss[p].open & miss[p].line = refill.line & !miss[p].mask[refill.beat] then
      if !miss[p].dropped then
        ways[miss[p].way].data[refill.beat].line := refill.line;
        ways[miss[p].way].data[refill.beat].version := refill.version;
      endif;
      miss[p].mask[refill.beat] := true;
      beat_acted := true;
      complete := forall b: beat_t do miss[p].mask[b] endforall;
      if complete then
        if !miss[p].dropped then
          ways[miss[p].way].valid := true;
        endif;
        miss[p].open := false;
      endif;
      return;
    endif;
  endfor;
  assert false "message: beat matches no open register";
end;

-- cycle p + 1

procedure act_packet();
begin
  assert !beat_acted "order: packet acts on the edge of an earlier beat";
  for w: way_t do
    ways[w].valid := false;
  endfor;
  for p: port_t do
    if miss[p].open then
      miss[p].dropped := true;
    endif;
    if cores[p].want then
      cores[p].allocations := 0;
    endif;
  endfor;
  for l: line_t do
    oldest_allowed[l] := refill.snapshot[l];
  endfor;
end;

-- clock edge, before this cycle's inputs are registered

procedure edge();
var
  writes: boolean;
  opens: boolean;
  next_result: result_t;
begin
  beat_acted := false;
  writes := fill_writes();
  next_result.full := lookup.full;
  if lookup.full then
    next_result.port := lookup.port;
    next_result.line := lookup.line;
    next_result.tag_hit := tag_match(lookup.line);
    next_result.conflict := writes;
    if next_result.tag_hit & !writes then
      check_hit_data(lookup.line);
    endif;
  endif;

  opens := result.full & opens_fill();

  -- beat, allocation, then packet so that its clear wins
  if refill.kind = BEAT_INPUT then
    act_beat();
  endif;
  if result.full then
    answer(opens);
  endif;
  if refill.kind = PACKET_INPUT then
    act_packet();
  endif;

  result := next_result;
  lookup.full := false;
  refill.kind := NO_INPUT;
end;

-- inputs of this cycle

procedure send_beat(e: entry_t; b: beat_t);
begin
  refill.kind := BEAT_INPUT;
  refill.line := hub[e].line;
  refill.beat := b;
  refill.version := memory[hub[e].line];
  hub[e].sent[b] := true;
  if forall x: beat_t do hub[e].sent[x] endforall then
    hub[e].full := false;
  endif;
end;

procedure send_packet();
begin
  refill.kind := PACKET_INPUT;
  for l: line_t do
    refill.snapshot[l] := memory[l];
  endfor;
end;

procedure issue(p: port_t);
begin
  lookup.full := true;
  lookup.port := p;
  lookup.line := cores[p].line;
  cores[p].in_flight := true;
end;

function can_issue(p: port_t): boolean;
begin
  return cores[p].want & !cores[p].in_flight;
end;

function can_send(e: entry_t; b: beat_t): boolean;
begin
  return hub[e].full & !hub[e].sent[b];
end;

startstate
begin
  for w: way_t do
    ways[w].valid := false;
  endfor;
  victim := 0;
  for p: port_t do
    miss[p].open := false;
    cores[p].want := false;
    cores[p].in_flight := false;
  endfor;
  lookup.full := false;
  result.full := false;
  refill.kind := NO_INPUT;
  beat_acted := false;
  for e: entry_t do
    hub[e].full := false;
  endfor;
  for l: line_t do
    memory[l] := 0;
    oldest_allowed[l] := 0;
  endfor;
  tidy();
end;

-- cores and memory

ruleset p: port_t; l: line_t do
  rule "core picks a line"
    !cores[p].want
  ==>
  begin
    cores[p].want := true;
    cores[p].line := l;
    cores[p].allocations := 0;
    tidy();
  end;
end;

-- the L2 announces every change with a later invalidate-all packet
ruleset l: line_t do
  rule "memory changes a line"
    memory[l] < MAX_VERSION
  ==>
  begin
    memory[l] := memory[l] + 1;
  end;
end;

-- clock, one rule for each mix of inputs

rule "clock"
  true
==>
begin
  edge();
  tidy();
end;

ruleset p: port_t do
  rule "clock, fetch"
    can_issue(p)
  ==>
  begin
    edge();
    issue(p);
    tidy();
  end;
end;

ruleset e: entry_t; b: beat_t do
  rule "clock, beat"
    can_send(e, b)
  ==>
  begin
    edge();
    send_beat(e, b);
    tidy();
  end;
end;

ruleset p: port_t; e: entry_t; b: beat_t do
  rule "clock, fetch and beat"
    can_issue(p) & can_send(e, b)
  ==>
  begin
    edge();
    issue(p);
    send_beat(e, b);
    tidy();
  end;
end;

rule "clock, packet"
  true
==>
begin
  edge();
  send_packet();
  tidy();
end;

ruleset p: port_t do
  rule "clock, fetch and packet"
    can_issue(p)
  ==>
  begin
    edge();
    issue(p);
    send_packet();
    tidy();
  end;
end;

-- properties

invariant "data: one copy of a line in the set"
  forall v: way_t do forall w: way_t do
    (v != w & (ways[v].valid | victim_busy(v)) & (ways[w].valid | victim_busy(w)))
      -> ways[v].line != ways[w].line
  endforall endforall;

liveness "deadlock: every request can complete and every fill can close"
  forall p: port_t do !cores[p].want & !miss[p].open endforall;
