-- Calabar-ORS ordering messages

const
  DOMAIN_COUNT: 2;
  TAG_COUNT: 3;
  CONTEXT_COUNT: 2;
  CREDIT_MAX: 2;
  LENGTH_SHORT: 1;
  LENGTH_LONG: 3;
  QUANTUM: 2;
  DEFICIT_MAX: QUANTUM + LENGTH_LONG - 1;
  BANK_DEPTH: 2;
  HEAD_DEPTH: 2;
  EVENT_DEPTH: 2;

type
  domain_t: scalarset(DOMAIN_COUNT);
  tag_t: scalarset(TAG_COUNT);
  context_t: scalarset(CONTEXT_COUNT);
  length_t: LENGTH_SHORT..LENGTH_LONG;
  deficit_t: 0..DEFICIT_MAX;
  credit_t: 0..CREDIT_MAX;
  reservation_t: 0..CONTEXT_COUNT;

  -- one domain's half of the state word
  domain_state_t: record
    nonempty: boolean;
    head: tag_t;
    tail: tag_t;
    deficit: deficit_t;
  end;

  commit_outcome_t: enum { COMMIT_KEEP, COMMIT_EMPTY, COMMIT_MOVED };

  -- state bank requests
  state_op_t: enum { STATE_ENQUEUE, STATE_VISIT, STATE_COMMIT, STATE_UPDATE, STATE_FIXUP };

  state_request_t: record
    op: state_op_t;
    domain: domain_t;
    tag: tag_t;
    deficit: deficit_t;
    context: context_t;
  end;

  bank_t: record
    queue: array [0..BANK_DEPTH-1] of state_request_t;
    count: 0..BANK_DEPTH;
    link_busy: boolean;
    link_domain: domain_t;
    link_from: tag_t;
    link_to: tag_t;
    parked: boolean;
    park_domain: domain_t;
    park_context: context_t;
    park_tail0: tag_t;
    park_tail: tag_t;
    decided: boolean;
    outcome: commit_outcome_t;
    decided_deficit: deficit_t;
  end;

  -- head changes and ready events
  head_kind_t: enum { HEAD_ENQUEUE, HEAD_VISIT_END, HEAD_EMPTY };

  head_change_t: record
    kind: head_kind_t;
    domain: domain_t;
    tag: tag_t;
  end;

  event_kind_t: enum { EVENT_SET, EVENT_CLEAR, EVENT_UNMASK };

  ready_event_t: record
    kind: event_kind_t;
    domain: domain_t;
  end;

  -- release engine context
  phase_t: enum { IDLE, START, READ, STEP, WALK, NEXT, COMMIT, MOVED };

  context_state_t: record
    phase: phase_t;
    domain: domain_t;
    head: tag_t;
    tail0: tag_t;
    deficit: deficit_t;
    first: boolean;
    reservation: boolean;
    desc_pending: boolean;
    desc_valid: boolean;
    length: length_t;
    link_pending: boolean;
    link_valid: boolean;
    next: tag_t;
    commit_valid: boolean;
    commit_tail: tag_t;
    released: boolean;
  end;

  -- arrival order kept by the checker
  reference_queue_t: record
    items: array [0..TAG_COUNT-1] of tag_t;
    count: 0..TAG_COUNT;
  end;

var
  -- memories
  word: array [domain_t] of domain_state_t;
  link: array [tag_t] of tag_t;
  desc: array [tag_t] of length_t;
  done: array [tag_t] of boolean;
  waiting: array [tag_t] of boolean;

  -- units
  bank: bank_t;
  heads: array [0..HEAD_DEPTH-1] of head_change_t;
  head_count: 0..HEAD_DEPTH;
  events: array [0..EVENT_DEPTH-1] of ready_event_t;
  event_count: 0..EVENT_DEPTH;
  leaf: array [domain_t] of boolean;
  mask: array [domain_t] of boolean;
  credit: credit_t;
  reserved: reservation_t;
  context: array [context_t] of context_state_t;

  -- checker
  owner: array [tag_t] of domain_t;
  completed: array [tag_t] of boolean;
  expected: array [tag_t] of length_t;
  arrival: array [domain_t] of reference_queue_t;

-- queue helpers

procedure push_request(request: state_request_t);
begin
  assert bank.count < BANK_DEPTH "state bank queue overflow";
  bank.queue[bank.count] := request;
  bank.count := bank.count + 1;
end;

procedure pop_request();
begin
  for i := 0 to BANK_DEPTH - 2 do
    bank.queue[i] := bank.queue[i + 1];
  end;
  undefine bank.queue[BANK_DEPTH - 1];
  bank.count := bank.count - 1;
end;

procedure engine_request(op: state_op_t; c: context_t; t: tag_t; deficit: deficit_t);
var request: state_request_t;
begin
  undefine request;
  request.op := op;
  request.domain := context[c].domain;
  request.context := c;
  request.tag := t;
  if op != STATE_COMMIT then
    request.deficit := deficit;
  end;
  push_request(request);
end;

procedure visit_request(c: context_t);
var request: state_request_t;
begin
  undefine request;
  request.op := STATE_VISIT;
  request.domain := context[c].domain;
  request.context := c;
  push_request(request);
end;

procedure push_head(kind: head_kind_t; d: domain_t; t: tag_t);
begin
  assert head_count < HEAD_DEPTH "head change overflow";
  heads[head_count].kind := kind;
  heads[head_count].domain := d;
  heads[head_count].tag := t;
  head_count := head_count + 1;
end;

procedure pop_head();
begin
  for i := 0 to HEAD_DEPTH - 2 do
    heads[i] := heads[i + 1];
  end;
  undefine heads[HEAD_DEPTH - 1];
  head_count := head_count - 1;
end;

procedure push_event(kind: event_kind_t; d: domain_t);
begin
  assert event_count < EVENT_DEPTH "ready event overflow";
  events[event_count].kind := kind;
  events[event_count].domain := d;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i := 0 to EVENT_DEPTH - 2 do
    events[i] := events[i + 1];
  end;
  undefine events[EVENT_DEPTH - 1];
  event_count := event_count - 1;
end;

-- credit helpers

function credit_available(c: context_t): boolean;
begin
  return context[c].reservation | credit > reserved;
end;

procedure take_credit(c: context_t);
begin
  if context[c].reservation then
    reserved := reserved - 1;
    context[c].reservation := false;
  else
    cover "release beyond the reserved credit" true;
    assert credit > reserved "credit taken without a free credit";
  end;
  credit := credit - 1;
end;

-- add the quantum at the first step
function topped_deficit(c: context_t): deficit_t;
begin
  if context[c].first & context[c].deficit < context[c].length then
    assert context[c].deficit + QUANTUM <= DEFICIT_MAX "deficit bound exceeded";
    return context[c].deficit + QUANTUM;
  end;
  return context[c].deficit;
end;

-- end the visit
procedure finish(c: context_t);
begin
  if context[c].reservation then
    reserved := reserved - 1;
  end;
  undefine context[c];
  context[c].phase := IDLE;
  context[c].desc_pending := false;
  context[c].link_pending := false;
end;

-- check and send a release
procedure release(c: context_t; t: tag_t);
var d: domain_t;
begin
  d := context[c].domain;
  assert !isundefined(owner[t]) "release of a free tag";
  assert owner[t] = d "release by another domain's visit";
  assert arrival[d].count > 0 & arrival[d].items[0] = t "release out of arrival order";
  assert completed[t] & done[t] "release of a tag that is not done";
  assert context[c].length = expected[t] "release carries another descriptor";
  assert !waiting[t] "released tag still waiting";

  for i := 0 to TAG_COUNT - 2 do
    if i + 1 < arrival[d].count then
      arrival[d].items[i] := arrival[d].items[i + 1];
    else
      undefine arrival[d].items[i];
    end;
  end;
  undefine arrival[d].items[TAG_COUNT - 1];
  arrival[d].count := arrival[d].count - 1;
  undefine owner[t];
  completed[t] := false;
  undefine expected[t];
  undefine desc[t];
end;

-- latch the commit decision
procedure decide(c: context_t; outcome: commit_outcome_t; deficit: deficit_t);
begin
  if !bank.parked | bank.decided then
    error "commit decision without a parked commit";
  end;
  if bank.park_context != c then
    error "commit decision for another context's commit";
  end;
  cover "decision waits for the head change queue" head_count = HEAD_DEPTH;
  bank.decided := true;
  bank.outcome := outcome;
  if outcome = COMMIT_KEEP then
    bank.decided_deficit := deficit;
  end;
end;

-- find domains with nothing in flight
function quiet(d: domain_t): boolean;
begin
  for i := 0 to BANK_DEPTH - 1 do
    if i < bank.count then
      if bank.queue[i].domain = d then return false; end;
    end;
  end;
  for i := 0 to HEAD_DEPTH - 1 do
    if i < head_count then
      if heads[i].domain = d then return false; end;
    end;
  end;
  for i := 0 to EVENT_DEPTH - 1 do
    if i < event_count then
      if events[i].domain = d then return false; end;
    end;
  end;
  for c: context_t do
    if context[c].phase != IDLE then
      if context[c].domain = d then return false; end;
    end;
  end;
  if bank.link_busy then
    if bank.link_domain = d then return false; end;
  end;
  if bank.parked then
    if bank.park_domain = d then return false; end;
  end;
  return !mask[d];
end;

-- compare the stored list with arrival order
function list_matches(d: domain_t): boolean;
var t: tag_t;
begin
  if !word[d].nonempty then
    return arrival[d].count = 0;
  end;
  if arrival[d].count = 0 then
    return false;
  end;
  t := word[d].head;
  for i := 0 to TAG_COUNT - 1 do
    if i < arrival[d].count then
      if arrival[d].items[i] != t then return false; end;
      if i = arrival[d].count - 1 then
        return t = word[d].tail;
      end;
      if isundefined(link[t]) then return false; end;
      t := link[t];
    end;
  end;
  return false;
end;

startstate
begin
  for d: domain_t do
    word[d].nonempty := false;
    word[d].deficit := 0;
    undefine word[d].head;
    undefine word[d].tail;
    leaf[d] := false;
    mask[d] := false;
    undefine arrival[d];
    arrival[d].count := 0;
  end;
  for t: tag_t do
    undefine link[t];
    undefine desc[t];
    done[t] := false;
    waiting[t] := false;
    undefine owner[t];
    completed[t] := false;
    undefine expected[t];
  end;
  undefine bank;
  bank.count := 0;
  bank.link_busy := false;
  bank.parked := false;
  bank.decided := false;
  undefine heads;
  head_count := 0;
  undefine events;
  event_count := 0;
  credit := 0;
  reserved := 0;
  for c: context_t do
    undefine context[c];
    context[c].phase := IDLE;
    context[c].desc_pending := false;
    context[c].link_pending := false;
  end;
end;

-- accept an enqueue and clear its tag status
ruleset t: tag_t; d: domain_t do
  rule "enqueue"
    isundefined(owner[t]) & bank.count < BANK_DEPTH
  ==>
  var request: state_request_t;
  begin
    done[t] := false;
    waiting[t] := false;
    undefine link[t];
    undefine desc[t];

    undefine request;
    request.op := STATE_ENQUEUE;
    request.domain := d;
    request.tag := t;
    push_request(request);

    owner[t] := d;
    arrival[d].items[arrival[d].count] := t;
    arrival[d].count := arrival[d].count + 1;
  end;
end;

-- accept a completion
ruleset t: tag_t; long: boolean do
  rule "completion"
    !isundefined(owner[t]) & !completed[t] & event_count < EVENT_DEPTH
  ==>
  var length: length_t;
  begin
    if long then length := LENGTH_LONG; else length := LENGTH_SHORT; end;
    assert !done[t] "completion of a live tag found done";
    done[t] := true;
    desc[t] := length;
    completed[t] := true;
    expected[t] := length;
    if waiting[t] then
      cover "completion of a waiting head" true;
      waiting[t] := false;
      push_event(EVENT_SET, owner[t]);
    end;
  end;
end;

-- return a credit
rule "credit return"
  credit < CREDIT_MAX
==>
begin
  credit := credit + 1;
end;

-- enqueue to an empty domain
rule "bank enqueue empty"
  bank.count > 0 & !bank.parked & !bank.link_busy & head_count < HEAD_DEPTH &
  bank.queue[0].op = STATE_ENQUEUE & !word[bank.queue[0].domain].nonempty
==>
var d: domain_t; t: tag_t;
begin
  d := bank.queue[0].domain;
  t := bank.queue[0].tag;
  word[d].nonempty := true;
  word[d].head := t;
  word[d].tail := t;
  push_head(HEAD_ENQUEUE, d, t);
  pop_request();
end;

-- send the link write of an append
rule "bank enqueue append"
  bank.count > 0 & !bank.parked & !bank.link_busy &
  bank.queue[0].op = STATE_ENQUEUE & word[bank.queue[0].domain].nonempty
==>
var d: domain_t;
begin
  d := bank.queue[0].domain;
  bank.link_busy := true;
  bank.link_domain := d;
  bank.link_from := word[d].tail;
  bank.link_to := bank.queue[0].tag;
  pop_request();
end;

-- accept the link write, then write the tail
rule "link write accepted"
  bank.link_busy
==>
begin
  link[bank.link_from] := bank.link_to;
  word[bank.link_domain].tail := bank.link_to;
  bank.link_busy := false;
  undefine bank.link_domain;
  undefine bank.link_from;
  undefine bank.link_to;
end;

-- serve a visit read
rule "bank visit"
  bank.count > 0 & !bank.parked & !bank.link_busy & bank.queue[0].op = STATE_VISIT
==>
var c: context_t; d: domain_t;
begin
  c := bank.queue[0].context;
  d := bank.queue[0].domain;
  if context[c].phase != READ then
    error "visit response to a context that is not reading";
  end;
  assert word[d].nonempty "visit of an empty domain";
  context[c].head := word[d].head;
  context[c].tail0 := word[d].tail;
  context[c].deficit := word[d].deficit;
  context[c].first := true;
  context[c].phase := STEP;
  pop_request();
end;

-- read and park a commit
rule "bank commit"
  bank.count > 0 & !bank.parked & !bank.link_busy & bank.queue[0].op = STATE_COMMIT
==>
var c: context_t; d: domain_t;
begin
  c := bank.queue[0].context;
  d := bank.queue[0].domain;
  if context[c].phase != COMMIT | context[c].commit_valid then
    error "commit response to a context that is not committing";
  end;
  assert word[d].nonempty "commit of an empty domain";
  context[c].commit_valid := true;
  context[c].commit_tail := word[d].tail;
  bank.parked := true;
  bank.decided := false;
  bank.park_domain := d;
  bank.park_context := c;
  bank.park_tail0 := bank.queue[0].tag;
  bank.park_tail := word[d].tail;
  pop_request();
end;

-- write the parked commit
-- The decision has no ready, so the bank holds it until the head change stream
-- can take the head change, and the word stays parked until then.
rule "bank commit write"
  bank.parked & bank.decided & head_count < HEAD_DEPTH
==>
var d: domain_t;
begin
  d := bank.park_domain;
  switch bank.outcome
  case COMMIT_KEEP:
    cover "commit kept" true;
    word[d].head := bank.park_tail0;
    word[d].deficit := bank.decided_deficit;
    push_head(HEAD_VISIT_END, d, bank.park_tail0);
  case COMMIT_EMPTY:
    cover "commit emptied the list" true;
    assert bank.park_tail = bank.park_tail0 "empty commit after the tail moved";
    word[d].nonempty := false;
    word[d].deficit := 0;
    undefine word[d].head;
    undefine word[d].tail;
    push_head(HEAD_EMPTY, d, bank.park_tail0);
  case COMMIT_MOVED:
    cover "commit found the tail moved" true;
    assert bank.park_tail != bank.park_tail0 "moved commit on an unchanged tail";
    word[d].head := bank.park_tail0;
  endswitch;

  undefine bank.park_domain;
  undefine bank.park_context;
  undefine bank.park_tail0;
  undefine bank.park_tail;
  undefine bank.outcome;
  undefine bank.decided_deficit;
  bank.parked := false;
  bank.decided := false;
end;

-- write an update or fix-up
rule "bank update"
  bank.count > 0 & !bank.parked & !bank.link_busy & head_count < HEAD_DEPTH &
  (bank.queue[0].op = STATE_UPDATE | bank.queue[0].op = STATE_FIXUP)
==>
var d: domain_t;
begin
  d := bank.queue[0].domain;
  assert word[d].nonempty "update of an empty domain";
  word[d].head := bank.queue[0].tag;
  word[d].deficit := bank.queue[0].deficit;
  push_head(HEAD_VISIT_END, d, bank.queue[0].tag);
  pop_request();
end;

-- settle a head change
rule "tag status head change"
  head_count > 0 & event_count < EVENT_DEPTH
==>
var t: tag_t; d: domain_t;
begin
  t := heads[0].tag;
  d := heads[0].domain;
  switch heads[0].kind
  case HEAD_ENQUEUE:
    if done[t] then
      push_event(EVENT_SET, d);
    else
      waiting[t] := true;
    end;
  case HEAD_VISIT_END:
    if done[t] then
      push_event(EVENT_UNMASK, d);
    else
      waiting[t] := true;
      push_event(EVENT_CLEAR, d);
    end;
  case HEAD_EMPTY:
    push_event(EVENT_CLEAR, d);
  endswitch;
  pop_head();
end;

-- apply a ready event
rule "finder event"
  event_count > 0
==>
var d: domain_t;
begin
  d := events[0].domain;
  switch events[0].kind
  case EVENT_SET:
    if leaf[d] then error "set of a domain already ready"; end;
    if mask[d] then error "set of a domain in a visit"; end;
    leaf[d] := true;
  case EVENT_CLEAR:
    if !mask[d] then error "clear of a domain not in a visit"; end;
    leaf[d] := false;
    mask[d] := false;
  case EVENT_UNMASK:
    if !mask[d] then error "unmask of a domain not in a visit"; end;
    if !leaf[d] then error "unmask of a domain that is not ready"; end;
    mask[d] := false;
  endswitch;
  pop_event();
end;

-- pick a ready domain
ruleset d: domain_t; c: context_t do
  rule "finder pick"
    leaf[d] & !mask[d] & credit > reserved & context[c].phase = IDLE
  ==>
  begin
    mask[d] := true;
    reserved := reserved + 1;
    context[c].domain := d;
    context[c].reservation := true;
    context[c].phase := START;
  end;
end;

ruleset c: context_t do

  -- issue the visit read
  rule "context visit read"
    context[c].phase = START & bank.count < BANK_DEPTH
  ==>
  begin
    visit_request(c);
    context[c].phase := READ;
  end;

  -- stop on a head that is not done
  rule "context stop not done"
    context[c].phase = STEP & !done[context[c].head] & bank.count < BANK_DEPTH
  ==>
  begin
    assert !context[c].first "visit started on a head that is not done";
    engine_request(STATE_UPDATE, c, context[c].head, 0);
    finish(c);
  end;

  -- step before the old tail
  rule "context step"
    context[c].phase = STEP & done[context[c].head] & context[c].head != context[c].tail0
  ==>
  begin
    context[c].desc_pending := true;
    context[c].desc_valid := false;
    context[c].link_pending := true;
    context[c].link_valid := false;
    context[c].phase := WALK;
  end;

  -- step on the old tail with its commit
  rule "context step commit"
    context[c].phase = STEP & done[context[c].head] & context[c].head = context[c].tail0 &
    bank.count < BANK_DEPTH
  ==>
  begin
    engine_request(STATE_COMMIT, c, context[c].tail0, 0);
    context[c].desc_pending := true;
    context[c].desc_valid := false;
    context[c].link_pending := false;
    context[c].link_valid := false;
    context[c].commit_valid := false;
    context[c].phase := COMMIT;
  end;

  -- accept the descriptor read
  rule "descriptor read"
    context[c].desc_pending
  ==>
  begin
    context[c].length := desc[context[c].head];
    context[c].desc_pending := false;
    context[c].desc_valid := true;
  end;

  -- accept the link read
  rule "link read"
    context[c].link_pending
  ==>
  begin
    context[c].next := link[context[c].head];
    context[c].link_pending := false;
    context[c].link_valid := true;
  end;

  -- release a head before the old tail
  -- Wait until the link read is accepted, because the released tag can be
  -- enqueued again at once and its link rewritten.
  rule "context release"
    context[c].phase = WALK & context[c].desc_valid & !context[c].link_pending &
    topped_deficit(c) >= context[c].length & credit_available(c)
  ==>
  begin
    context[c].deficit := topped_deficit(c) - context[c].length;
    context[c].first := false;
    take_credit(c);
    release(c, context[c].head);
    context[c].phase := NEXT;
  end;

  -- stop on deficit or credit
  rule "context stop short"
    context[c].phase = WALK & context[c].desc_valid & !context[c].link_pending &
    !(topped_deficit(c) >= context[c].length & credit_available(c)) &
    bank.count < BANK_DEPTH
  ==>
  begin
    cover "visit stops on deficit or credit" true;
    engine_request(STATE_UPDATE, c, context[c].head, topped_deficit(c));
    finish(c);
  end;

  -- move to the next head
  rule "context next"
    context[c].phase = NEXT & context[c].link_valid
  ==>
  begin
    context[c].head := context[c].next;
    undefine context[c].next;
    undefine context[c].length;
    context[c].desc_valid := false;
    context[c].link_valid := false;
    context[c].phase := STEP;
  end;

  -- decide to keep the old tail
  -- Decide only after the commit has been parked, even though the outcome is
  -- known from the descriptor alone.
  rule "context decide keep"
    context[c].phase = COMMIT & context[c].desc_valid & context[c].commit_valid &
    !(topped_deficit(c) >= context[c].length & credit_available(c))
  ==>
  begin
    decide(c, COMMIT_KEEP, topped_deficit(c));
    finish(c);
  end;

  -- decide an empty list and release the old tail
  -- Release the old tail with the decision, because the empty list lets a new
  -- visit of the domain start and release a later tag.
  rule "context decide empty"
    context[c].phase = COMMIT & context[c].desc_valid & context[c].commit_valid &
    topped_deficit(c) >= context[c].length & credit_available(c) &
    context[c].commit_tail = context[c].tail0
  ==>
  begin
    decide(c, COMMIT_EMPTY, 0);
    take_credit(c);
    release(c, context[c].tail0);
    finish(c);
  end;

  -- decide a moved tail
  rule "context decide moved"
    context[c].phase = COMMIT & context[c].desc_valid & context[c].commit_valid &
    topped_deficit(c) >= context[c].length & credit_available(c) &
    context[c].commit_tail != context[c].tail0
  ==>
  begin
    decide(c, COMMIT_MOVED, 0);
    context[c].deficit := topped_deficit(c) - context[c].length;
    context[c].first := false;
    take_credit(c);
    context[c].link_pending := true;
    context[c].released := false;
    context[c].phase := MOVED;
  end;

  -- release the old tail after its link read
  rule "context release moved"
    context[c].phase = MOVED & context[c].link_valid & !context[c].released
  ==>
  begin
    release(c, context[c].tail0);
    context[c].released := true;
  end;

  -- send the fix-up after the release
  rule "context fixup"
    context[c].phase = MOVED & context[c].released & bank.count < BANK_DEPTH
  ==>
  begin
    engine_request(STATE_FIXUP, c, context[c].next, context[c].deficit);
    finish(c);
  end;

end;

-- checks

cover "enqueue held behind a parked commit"
  bank.parked & bank.count > 0 & bank.queue[0].op = STATE_ENQUEUE;

cover "link write waits while a visit runs"
  bank.link_busy & exists c: context_t do context[c].phase != IDLE end;

cover "two visits at once"
  forall c: context_t do context[c].phase != IDLE end;

invariant "reservations within credit"
  reserved <= credit;

invariant "stored lists follow arrival order"
  forall d: domain_t do quiet(d) -> list_matches(d) end;

invariant "idle ready bit matches the head"
  forall d: domain_t do
    quiet(d) -> (leaf[d] = (word[d].nonempty & done[word[d].head]))
  end;

invariant "idle empty domain not ready"
  forall d: domain_t do
    quiet(d) & !word[d].nonempty -> !leaf[d]
  end;

invariant "waiting only on an idle head"
  forall t: tag_t do
    waiting[t] -> (!isundefined(owner[t]) & !done[t])
  end;

invariant "deficit cleared on an empty domain"
  forall d: domain_t do
    !word[d].nonempty -> word[d].deficit = 0
  end;

liveness "every enqueued tag is released"
  forall t: tag_t do isundefined(owner[t]) end;
