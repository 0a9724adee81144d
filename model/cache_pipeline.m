-- Cache lookup, refill and staging-write pipeline, one rule firing per clock

const
  LANES: 2;
  MISSES: 2;
  LINES: 3;
  BANKS: 2;
  CREDITS: 1;
  SEQS: 3;

type
  lane_t: 0..LANES-1;
  miss_t: 0..MISSES-1;
  line_t: 0..LINES-1;
  bank_t: 0..BANKS-1;
  way_t: 0..1;
  credit_t: 0..CREDITS;
  seq_t: 0..SEQS-1;
  respond_t: 0..MISSES;
  woken_t: array [lane_t] of boolean;

  -- A lane leaves CHOOSE before the next clock edge
  lane_state_t: enum { IDLE, CHOOSE, LOOKUP, WAIT, DECODE, HOLD };

  lane_rec: record
    state: lane_state_t;
    seq: seq_t;
    line: line_t;
    bank: bank_t;
    first: boolean;
    more: boolean;
    placed: boolean;
  end;

  tag_rec: record
    valid: boolean;
    line: line_t;
  end;

  miss_rec: record
    valid: boolean;
    sent: boolean;
    line: line_t;
    waiters: array [lane_t] of boolean;
    banks: array [lane_t] of bank_t;
  end;

  misses_t: array [miss_t] of miss_rec;

  lookup_rec: record
    valid: boolean;
    lane: lane_t;
    line: line_t;
    bank: bank_t;
  end;

  arrive_rec: record
    valid: boolean;
    tag: miss_t;
    data: line_t;
  end;

  -- Waiters and banks copied from the miss register after the line arrives
  refill_rec: record
    valid: boolean;
    tag: miss_t;
    data: line_t;
    waiters: array [lane_t] of boolean;
    banks: array [lane_t] of bank_t;
  end;

  request_rec: record
    valid: boolean;
    tag: miss_t;
    line: line_t;
  end;

  l2_rec: record
    pending: boolean;
    line: line_t;
  end;

var
  tags: array [way_t] of tag_rec;
  banks: array [way_t] of array [bank_t] of line_t;
  mru: way_t;
  misses: misses_t;
  lookup: lookup_rec;
  arrive: arrive_rec;
  refill: refill_rec;
  request: request_rec;
  credit_in: boolean;
  credits: credit_t;
  l2: array [miss_t] of l2_rec;
  owed: credit_t;
  lanes: array [lane_t] of lane_rec;
  priority: lane_t;
  dispatch_seq: seq_t;
  place_seq: seq_t;

function free_misses(table: misses_t): 0..MISSES;
var count: 0..MISSES;
begin
  count := 0;
  for m: miss_t do
    if !table[m].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function age(s: seq_t): seq_t;
begin
  return (s + SEQS - dispatch_seq) % SEQS;
end;

procedure clear_miss(m: miss_t);
begin
  misses[m].valid := false;
  misses[m].sent := false;
  undefine misses[m].line;
  for i: lane_t do
    misses[m].waiters[i] := false;
    undefine misses[m].banks[i];
  end;
end;

startstate "after the tag clear"
begin
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
    for b: bank_t do
      undefine banks[w][b];
    end;
  end;
  mru := 0;
  for m: miss_t do
    clear_miss(m);
    l2[m].pending := false;
    undefine l2[m].line;
  end;
  lookup.valid := false;
  undefine lookup.lane;
  undefine lookup.line;
  undefine lookup.bank;
  arrive.valid := false;
  undefine arrive.tag;
  undefine arrive.data;
  refill.valid := false;
  undefine refill.tag;
  undefine refill.data;
  for i: lane_t do
    refill.waiters[i] := false;
    undefine refill.banks[i];
  end;
  request.valid := false;
  undefine request.tag;
  undefine request.line;
  credit_in := false;
  credits := 0;
  owed := CREDITS;
  for i: lane_t do
    lanes[i].state := IDLE;
    undefine lanes[i].seq;
    undefine lanes[i].line;
    undefine lanes[i].bank;
    undefine lanes[i].first;
    undefine lanes[i].more;
    undefine lanes[i].placed;
  end;
  priority := 0;
  dispatch_seq := 0;
  place_seq := 0;
end;

-- Deliver one entry to a waiting lane
procedure deliver(i: lane_t; data: line_t; bank: bank_t; var woken: woken_t; old_state: lane_state_t; old_line: line_t; old_bank: bank_t);
begin
  assert old_state = WAIT "entry for a lane that is not waiting";
  assert !woken[i] "lane woken twice";
  assert data = old_line & bank = old_bank "wrong entry data";
  woken[i] := true;
  lanes[i].state := DECODE;
end;

-- Pick the entry a lane reads next, its symbol's own or one parent
ruleset i: lane_t; l: line_t; b: bank_t; more: boolean do
  rule "choose entry"
    lanes[i].state = CHOOSE & (lanes[i].first | !more)
  ==>
  begin
    lanes[i].line := l;
    lanes[i].bank := b;
    if lanes[i].first then
      lanes[i].more := more;
    end;
    lanes[i].state := LOOKUP;
  end;
end;

-- Advance one clock edge with inputs chosen by the L2 and the dispatcher
ruleset respond: respond_t; credit: boolean; dispatch: boolean do
  rule "clock"
    (forall i: lane_t do lanes[i].state != CHOOSE end)
    & (respond = MISSES | l2[respond].pending)
    & (!credit | owed > 0)
  ==>
  var old_tags: array [way_t] of tag_rec;
  var old_banks: array [way_t] of array [bank_t] of line_t;
  var old_misses: misses_t;
  var old_lanes: array [lane_t] of lane_rec;
  var old_lookup: lookup_rec;
  var old_arrive: arrive_rec;
  var old_refill: refill_rec;
  var old_request: request_rec;
  var old_credit_in: boolean;
  var old_credits: credit_t;
  var old_mru: way_t;
  var old_priority: lane_t;
  var old_place_seq: seq_t;
  var woken: woken_t;
  var refill_line: line_t;
  var way: way_t;
  var hit: boolean;
  var hit_way: way_t;
  var done: boolean;
  var granted: boolean;
  var candidate: lane_t;
  var oldest: 0..SEQS;
  var writer: lane_t;
  var writing: boolean;
  var sent: boolean;

  begin
    old_tags := tags;
    old_banks := banks;
    old_misses := misses;
    old_lanes := lanes;
    old_lookup := lookup;
    old_arrive := arrive;
    old_refill := refill;
    old_request := request;
    old_credit_in := credit_in;
    old_credits := credits;
    old_mru := mru;
    old_priority := priority;
    old_place_seq := place_seq;
    for i: lane_t do
      woken[i] := false;
    end;

    -- Write the refill and wake every waiter
    if old_refill.valid then
      assert old_misses[old_refill.tag].valid & old_misses[old_refill.tag].sent "refill for no outstanding miss";
      refill_line := old_misses[old_refill.tag].line;
      assert old_refill.data = refill_line "refill data of another line";
      for i: lane_t do
        if old_refill.waiters[i] then
          deliver(i, old_refill.data, old_refill.banks[i], woken, old_lanes[i].state, old_lanes[i].line, old_lanes[i].bank);
        end;
      end;
      way := 1 - old_mru;
      tags[way].valid := true;
      tags[way].line := refill_line;
      for b: bank_t do
        banks[way][b] := old_refill.data;
      end;
      mru := way;
      clear_miss(old_refill.tag);
    end;

    -- Compare the tags read at the last edge
    if old_lookup.valid then
      hit := false;
      for w: way_t do
        if old_tags[w].valid & old_tags[w].line = old_lookup.line then
          hit := true;
          hit_way := w;
        end;
      end;
      if hit then
        deliver(old_lookup.lane, old_banks[hit_way][old_lookup.bank], old_lookup.bank, woken, old_lanes[old_lookup.lane].state, old_lanes[old_lookup.lane].line, old_lanes[old_lookup.lane].bank);
        if !old_refill.valid then
          mru := hit_way;
        end;
      elsif old_refill.valid & refill_line = old_lookup.line then
        -- Take the line from the refill register, because its tag is written at this edge
        deliver(old_lookup.lane, old_refill.data, old_lookup.bank, woken, old_lanes[old_lookup.lane].state, old_lanes[old_lookup.lane].line, old_lanes[old_lookup.lane].bank);
      else
        done := false;
        for m: miss_t do
          if !done & old_misses[m].valid & old_misses[m].line = old_lookup.line then
            misses[m].waiters[old_lookup.lane] := true;
            misses[m].banks[old_lookup.lane] := old_lookup.bank;
            done := true;
          end;
        end;
        for m: miss_t do
          if !done & !old_misses[m].valid then
            misses[m].valid := true;
            misses[m].sent := false;
            misses[m].line := old_lookup.line;
            misses[m].waiters[old_lookup.lane] := true;
            misses[m].banks[old_lookup.lane] := old_lookup.bank;
            done := true;
          end;
        end;
        assert done "miss with no free miss register";
      end;
    end;

    -- Grant round robin, never in a refill cycle and only with a miss register to spare
    granted := false;
    if !old_refill.valid & free_misses(old_misses) > (old_lookup.valid ? 1 : 0) then
      for k := 0 to LANES-1 do
        candidate := (old_priority + k) % LANES;
        if !granted & old_lanes[candidate].state = LOOKUP then
          granted := true;
          lookup.valid := true;
          lookup.lane := candidate;
          lookup.line := old_lanes[candidate].line;
          lookup.bank := old_lanes[candidate].bank;
          lanes[candidate].state := WAIT;
          priority := (candidate + 1) % LANES;
        end;
      end;
    end;
    if !granted then
      lookup.valid := false;
      undefine lookup.lane;
      undefine lookup.line;
      undefine lookup.bank;
    end;

    -- Send one unsent miss register while a credit is held
    sent := false;
    if old_credits > 0 then
      for m: miss_t do
        if !sent & old_misses[m].valid & !old_misses[m].sent then
          sent := true;
          misses[m].sent := true;
          request.valid := true;
          request.tag := m;
          request.line := old_misses[m].line;
        end;
      end;
    end;
    if !sent then
      request.valid := false;
      undefine request.tag;
      undefine request.line;
    end;
    credits := old_credits - (sent ? 1 : 0) + (old_credit_in ? 1 : 0);

    -- Copy the waiters of an arrived line, with a lookup that joins at this edge
    if old_arrive.valid then
      refill.valid := true;
      refill.tag := old_arrive.tag;
      refill.data := old_arrive.data;
      for i: lane_t do
        refill.waiters[i] := misses[old_arrive.tag].waiters[i];
        if misses[old_arrive.tag].waiters[i] then
          refill.banks[i] := misses[old_arrive.tag].banks[i];
        else
          undefine refill.banks[i];
        end;
      end;
    else
      refill.valid := false;
      undefine refill.tag;
      undefine refill.data;
      for i: lane_t do
        refill.waiters[i] := false;
        undefine refill.banks[i];
      end;
    end;

    -- Answer one request, return one credit and take the request on the port
    if respond < MISSES then
      arrive.valid := true;
      arrive.tag := respond;
      arrive.data := l2[respond].line;
      l2[respond].pending := false;
      undefine l2[respond].line;
    else
      arrive.valid := false;
      undefine arrive.tag;
      undefine arrive.data;
    end;
    credit_in := credit;
    if credit then
      owed := owed - 1;
    end;
    if old_request.valid then
      assert !l2[old_request.tag].pending "tag reused while its request is outstanding";
      l2[old_request.tag].pending := true;
      l2[old_request.tag].line := old_request.line;
      owed := owed + 1;
    end;

    -- Place output offsets one a cycle in symbol order
    for i: lane_t do
      if (old_lanes[i].state = DECODE | old_lanes[i].state = HOLD)
         & old_lanes[i].first & !old_lanes[i].placed & old_lanes[i].seq = old_place_seq then
        lanes[i].placed := true;
        place_seq := (old_place_seq + 1) % SEQS;
      end;
      if old_lanes[i].state = DECODE then
        lanes[i].state := HOLD;
      end;
    end;

    -- Grant one staging write, oldest placed symbol first
    writing := false;
    oldest := SEQS;
    for i: lane_t do
      if old_lanes[i].state = HOLD & old_lanes[i].placed & age(old_lanes[i].seq) < oldest then
        writing := true;
        writer := i;
        oldest := age(old_lanes[i].seq);
      end;
    end;
    if writing then
      if old_lanes[writer].more & old_lanes[writer].first then
        lanes[writer].state := CHOOSE;
        lanes[writer].first := false;
        undefine lanes[writer].line;
        undefine lanes[writer].bank;
      else
        lanes[writer].state := IDLE;
        undefine lanes[writer].seq;
        undefine lanes[writer].line;
        undefine lanes[writer].bank;
        undefine lanes[writer].first;
        undefine lanes[writer].more;
        undefine lanes[writer].placed;
      end;
    end;

    -- Dispatch the next symbol to the lowest idle lane
    if dispatch then
      done := false;
      for i: lane_t do
        if !done & old_lanes[i].state = IDLE then
          done := true;
          lanes[i].state := CHOOSE;
          lanes[i].seq := dispatch_seq;
          lanes[i].first := true;
          lanes[i].placed := false;
          dispatch_seq := (dispatch_seq + 1) % SEQS;
        end;
      end;
    end;
  end;
end;

invariant "no line valid in both ways"
  !(tags[0].valid & tags[1].valid & tags[0].line = tags[1].line);

invariant "one miss register for each line"
  forall m: miss_t do forall n: miss_t do
    (m != n & misses[m].valid & misses[n].valid) -> misses[m].line != misses[n].line
  end end;

invariant "no miss for a line in the tags"
  forall m: miss_t do forall w: way_t do
    (misses[m].valid & tags[w].valid) -> misses[m].line != tags[w].line
  end end;

invariant "banks hold the line of their tag"
  forall w: way_t do forall b: bank_t do
    tags[w].valid -> banks[w][b] = tags[w].line
  end end;

invariant "waiting lane is in the lookup stage or in exactly one miss register"
  forall i: lane_t do
    (lanes[i].state = WAIT) =
      ((lookup.valid & lookup.lane = i)
       | (exists m: miss_t do misses[m].valid & misses[m].waiters[i] end))
  end;

invariant "waiter only in a valid miss register, once"
  forall i: lane_t do forall m: miss_t do forall n: miss_t do
    (misses[m].waiters[i] -> (misses[m].valid & !(lookup.valid & lookup.lane = i)))
    & ((m != n & misses[m].waiters[i]) -> !misses[n].waiters[i])
  end end end;

invariant "valid miss register has a waiter"
  forall m: miss_t do
    misses[m].valid -> exists i: lane_t do misses[m].waiters[i] end
  end;

invariant "refill register holds the waiters of its miss register"
  refill.valid ->
    forall i: lane_t do
      refill.waiters[i] = misses[refill.tag].waiters[i]
      & (refill.waiters[i] -> refill.banks[i] = misses[refill.tag].banks[i])
    end;

invariant "credits conserved"
  credits + owed + (request.valid ? 1 : 0) + (credit_in ? 1 : 0) = CREDITS;

invariant "offsets placed in symbol order"
  forall i: lane_t do
    (lanes[i].state != IDLE & lanes[i].state != CHOOSE & lanes[i].first & !lanes[i].placed)
      -> age(lanes[i].seq) >= age(place_seq)
  end;

liveness "pipeline drains"
  (forall i: lane_t do lanes[i].state = IDLE end)
  & (forall m: miss_t do !misses[m].valid end);
