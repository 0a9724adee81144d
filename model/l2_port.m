-- Cache miss and refill messages on the L2 port

const
  REQUESTERS: 2;
  MISSES: 2;
  LINES: 3;
  CREDITS: 2;

type
  requester_t: 0..REQUESTERS-1;
  miss_t: 0..MISSES-1;
  line_t: 0..LINES-1;
  credit_t: 0..CREDITS;

  phase_t: enum { IDLE, WAITING, WOKEN };

  requester_rec: record
    phase: phase_t;
    line: line_t;
    live: boolean;
    data: line_t;
    failed: boolean;
  end;

  miss_rec: record
    valid: boolean;
    sent: boolean;
    line: line_t;
    waiters: array [requester_t] of boolean;
  end;

  -- Track each tag from its request to its response
  slot_state_t: enum { FREE, REQUESTED, ANSWERED };

  slot_rec: record
    state: slot_state_t;
    line: line_t;
    failed: boolean;
    operation: boolean;
  end;

var
  requesters: array [requester_t] of requester_rec;
  misses: array [miss_t] of miss_rec;
  present: array [line_t] of boolean;
  slots: array [miss_t] of slot_rec;
  credits: credit_t;
  credits_owed: credit_t;
  active: boolean;
  ended: boolean;
  operation: boolean;
  status_error: boolean;

function cache_idle(): boolean;
begin
  for m: miss_t do
    if misses[m].valid then
      return false;
    end;
  end;
  return true;
end;

function matching_miss(l: line_t): boolean;
begin
  for m: miss_t do
    if misses[m].valid & misses[m].line = l then
      return true;
    end;
  end;
  return false;
end;

function free_miss(): boolean;
begin
  for m: miss_t do
    if !misses[m].valid then
      return true;
    end;
  end;
  return false;
end;

procedure clear_miss(m: miss_t);
begin
  misses[m].valid := false;
  misses[m].sent := false;
  undefine misses[m].line;
  for r: requester_t do
    misses[m].waiters[r] := false;
  end;
end;

procedure clear_slot(m: miss_t);
begin
  slots[m].state := FREE;
  undefine slots[m].line;
  undefine slots[m].failed;
  undefine slots[m].operation;
end;

startstate "reset"
begin
  for r: requester_t do
    requesters[r].phase := IDLE;
    undefine requesters[r].line;
    requesters[r].live := false;
    undefine requesters[r].data;
    undefine requesters[r].failed;
  end;
  for m: miss_t do
    clear_miss(m);
    clear_slot(m);
  end;
  for l: line_t do
    present[l] := false;
  end;
  credits := 0;
  credits_owed := CREDITS;
  active := false;
  ended := false;
  operation := false;
  status_error := false;
end;

-- Start an operation, with or without the tag clear
ruleset keep: boolean do
  rule "start operation"
    !active
  ==>
  begin
    if !keep then
      assert cache_idle() "tag clear while a miss is outstanding";
      for l: line_t do
        present[l] := false;
      end;
    end;
    for r: requester_t do
      requesters[r].live := true;
    end;
    active := true;
    ended := false;
    status_error := false;
  end;
end;

-- Look up a line, stalling while every register is busy
ruleset r: requester_t; l: line_t do
  rule "lookup"
    active & !ended & requesters[r].phase = IDLE
    & (present[l] | matching_miss(l) | free_miss())
  ==>
  var done: boolean;
  begin
    requesters[r].line := l;
    if present[l] then
      requesters[r].phase := WOKEN;
      requesters[r].data := l;
      requesters[r].failed := false;
    else
      requesters[r].phase := WAITING;
      done := false;
      for m: miss_t do
        if !done & misses[m].valid & misses[m].line = l then
          misses[m].waiters[r] := true;
          done := true;
        end;
      end;
      for m: miss_t do
        if !done & !misses[m].valid then
          for n: miss_t do
            assert !(misses[n].valid & misses[n].line = l) "second request for a line";
          end;
          misses[m].valid := true;
          misses[m].sent := false;
          misses[m].line := l;
          misses[m].waiters[r] := true;
          done := true;
        end;
      end;
      assert done "lookup found no miss register";
    end;
  end;
end;

-- Send a request while a credit is held
ruleset m: miss_t do
  rule "send request"
    misses[m].valid & !misses[m].sent & credits > 0
  ==>
  begin
    assert slots[m].state = FREE "tag reused while its request is outstanding";
    credits := credits - 1;
    misses[m].sent := true;
    slots[m].state := REQUESTED;
    slots[m].line := misses[m].line;
    slots[m].operation := operation;
    assert credits_owed < CREDITS "more requests at the L2 than credits";
    credits_owed := credits_owed + 1;
  end;
end;

-- Return credits in any order against the responses
rule "return credit"
  credits_owed > 0
==>
begin
  assert credits < CREDITS "credit count above its limit";
  credits_owed := credits_owed - 1;
  credits := credits + 1;
end;

-- Answer an outstanding request, possibly with an error
ruleset m: miss_t; failed: boolean do
  rule "answer"
    slots[m].state = REQUESTED
  ==>
  begin
    slots[m].state := ANSWERED;
    slots[m].failed := failed;
  end;
end;

-- Wake every waiter once and install the line unless it failed
ruleset m: miss_t do
  rule "refill"
    slots[m].state = ANSWERED
  ==>
  var l: line_t;
  var woken: 0..REQUESTERS;
  begin
    assert misses[m].valid & misses[m].sent "response for no outstanding request";
    assert misses[m].line = slots[m].line "response does not match its request";
    assert slots[m].operation = operation "response outlived its operation";
    l := slots[m].line;
    woken := 0;
    for r: requester_t do
      if misses[m].waiters[r] then
        assert requesters[r].phase = WAITING "wakeup for a requester that is not waiting";
        assert requesters[r].line = l "wakeup with another line";
        requesters[r].phase := WOKEN;
        requesters[r].failed := slots[m].failed;
        if slots[m].failed then
          undefine requesters[r].data;
          if requesters[r].live then
            status_error := true;
            ended := true;
          end;
        else
          requesters[r].data := l;
        end;
        woken := woken + 1;
      end;
    end;
    assert woken > 0 "miss register without a waiter";
    if !slots[m].failed then
      present[l] := true;
    end;
    clear_miss(m);
    clear_slot(m);
  end;
end;

-- Evict a line for a refill of another line in its set
ruleset l: line_t do
  rule "evict"
    present[l]
  ==>
  begin
    present[l] := false;
  end;
end;

-- Take the entry, or drop it when the symbol was cancelled
ruleset r: requester_t do
  rule "consume"
    requesters[r].phase = WOKEN
  ==>
  begin
    if !requesters[r].failed then
      assert requesters[r].data = requesters[r].line "wrong line data";
    end;
    requesters[r].phase := IDLE;
    undefine requesters[r].line;
    undefine requesters[r].data;
    undefine requesters[r].failed;
  end;
end;

-- End the engine (done, target full or interrupted)
rule "end engine"
  active & !ended
==>
begin
  ended := true;
end;

-- Cancel a requester after the stop point
ruleset r: requester_t do
  rule "cancel"
    active & ended & requesters[r].live
  ==>
  begin
    requesters[r].live := false;
  end;
end;

-- Send the record once every miss of the operation has returned
rule "record"
  active & ended & cache_idle()
  & forall r: requester_t do requesters[r].phase = IDLE end
==>
begin
  for m: miss_t do
    assert slots[m].state = FREE "record with a request still outstanding";
  end;
  active := false;
  ended := false;
  operation := !operation;
  status_error := false;
  for r: requester_t do
    requesters[r].live := false;
  end;
end;

invariant "one miss register for each line"
  forall m: miss_t do forall n: miss_t do
    (m != n & misses[m].valid & misses[n].valid) -> misses[m].line != misses[n].line
  end end;

invariant "no miss for a line that is present"
  forall m: miss_t do
    misses[m].valid -> !present[misses[m].line]
  end;

invariant "credits conserved"
  credits + credits_owed = CREDITS;

liveness "every miss returns"
  cache_idle() & forall r: requester_t do requesters[r].phase != WAITING end;
