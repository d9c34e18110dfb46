-- Calabar-ORS ordering pipeline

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
  DESC_DEPTH: 2;
  LINK_DEPTH: 1;
  SLOT_COUNT: 3;
  DRAIN_LEVEL: 2;
  HOLD_CYCLES: 1;
  DRAIN_LIMIT: 40;
  LINK_STALL_MAX: 3;

type
  -- Domain d has leaf word d of port 0, and the two domains share one state word.
  domain_t: 0..DOMAIN_COUNT-1;
  tag_t: scalarset(TAG_COUNT);
  context_t: 0..CONTEXT_COUNT-1;
  length_t: LENGTH_SHORT..LENGTH_LONG;
  deficit_t: 0..DEFICIT_MAX;
  credit_t: 0..CREDIT_MAX;
  reservation_t: 0..CONTEXT_COUNT;
  age_t: 0..HOLD_CYCLES;

  domain_state_t: record
    nonempty: boolean;
    head: tag_t;
    tail: tag_t;
    deficit: deficit_t;
  end;

  -- state bank
  state_op_t: enum { STATE_ENQUEUE, STATE_VISIT, STATE_COMMIT, STATE_UPDATE, STATE_FIXUP };

  state_request_t: record
    op: state_op_t;
    domain: domain_t;
    tag: tag_t;
    deficit: deficit_t;
    context: context_t;
  end;

  stage_t: record
    valid: boolean;
    request: state_request_t;
  end;

  commit_outcome_t: enum { COMMIT_KEEP, COMMIT_EMPTY, COMMIT_MOVED };

  park_t: record
    valid: boolean;
    decided: boolean;
    domain: domain_t;
    context: context_t;
    tail0: tag_t;
    tail: tag_t;
    outcome: commit_outcome_t;
    deficit: deficit_t;
  end;

  bank_t: record
    queue: array [0..BANK_DEPTH-1] of state_request_t;
    count: 0..BANK_DEPTH;
    read: stage_t;
    data: stage_t;
    park: park_t;
  end;

  -- descriptor bank
  desc_entry_t: record
    write: boolean;
    tag: tag_t;
    length: length_t;
    context: context_t;
  end;

  desc_bank_t: record
    queue: array [0..DESC_DEPTH-1] of desc_entry_t;
    count: 0..DESC_DEPTH;
    out_valid: boolean;
    out_context: context_t;
    out_length: length_t;
  end;

  -- link bank
  link_write_t: record
    address: tag_t;
    next: tag_t;
  end;

  link_read_t: record
    address: tag_t;
    context: context_t;
    forwarded: boolean;
    next: tag_t;
  end;

  link_bank_t: record
    writes: array [0..LINK_DEPTH-1] of link_write_t;
    write_count: 0..LINK_DEPTH;
    reads: array [0..LINK_DEPTH-1] of link_read_t;
    read_count: 0..LINK_DEPTH;
    out_valid: boolean;
    out_context: context_t;
    out_next: tag_t;
  end;

  -- completion ingress
  completion_t: record
    valid: boolean;
    tag: tag_t;
    length: length_t;
  end;

  -- head changes and ready events
  head_kind_t: enum { HEAD_ENQUEUE, HEAD_VISIT_END, HEAD_EMPTY };

  head_change_t: record
    valid: boolean;
    kind: head_kind_t;
    domain: domain_t;
    tag: tag_t;
  end;

  event_kind_t: enum { EVENT_SET, EVENT_CLEAR, EVENT_UNMASK };

  ready_event_t: record
    kind: event_kind_t;
    domain: domain_t;
  end;

  -- ready finder
  slot_t: record
    valid: boolean;
    toggle: boolean;
    value: boolean;
    age: age_t;
  end;

  pick_t: record
    valid: boolean;
    word: domain_t;
    data: boolean;
  end;

  -- release engine
  phase_t: enum { IDLE, START, READ, WALK, NEXT, PEEK, COMMIT, MOVED, FINAL, DRAIN };
  access_t: enum { NONE, ASK, WAIT, HAVE };

  context_state_t: record
    phase: phase_t;
    domain: domain_t;
    head: tag_t;
    tail0: tag_t;
    deficit: deficit_t;
    first: boolean;
    reservation: boolean;
    desc: access_t;
    length: length_t;
    link: access_t;
    next: tag_t;
    commit: access_t;
    commit_tail: tag_t;
    fixup: boolean;
    ahead: boolean;
    ahead_desc: access_t;
    ahead_link: access_t;
  end;

  reference_queue_t: record
    items: array [0..TAG_COUNT-1] of tag_t;
    count: 0..TAG_COUNT;
  end;

var
  -- memories and tag status
  word: array [domain_t] of domain_state_t;
  link_memory: array [tag_t] of tag_t;
  desc_memory: array [tag_t] of length_t;
  leaf_memory: array [domain_t] of boolean;
  done: array [tag_t] of boolean;
  waiting: array [tag_t] of boolean;

  -- units
  bank: bank_t;
  desc_bank: desc_bank_t;
  link_bank: link_bank_t;
  completion: completion_t;
  lanes: array [0..1] of ready_event_t;
  lane_count: 0..2;
  event_ready: boolean;
  count: array [domain_t] of 0..1;
  mask: array [domain_t] of boolean;
  slots: array [domain_t] of slot_t;
  pick_read: pick_t;
  pick_data: pick_t;
  pointer: domain_t;
  credit: credit_t;
  reserved: reservation_t;
  port_open: boolean;
  context: array [context_t] of context_state_t;

  -- inputs of the current cycle, undefined between cycles
  input_enqueue: boolean;
  input_enqueue_tag: tag_t;
  input_enqueue_domain: domain_t;
  input_completion: boolean;
  input_completion_tag: tag_t;
  input_completion_length: length_t;
  input_credit: boolean;
  input_link_busy: boolean;
  input_port_loser: 0..CONTEXT_COUNT;
  draining: boolean;
  drain_wait: 0..DRAIN_LIMIT;
  link_stall: 0..LINK_STALL_MAX;

  -- checker
  owner: array [tag_t] of domain_t;
  completed: array [tag_t] of boolean;
  expected: array [tag_t] of length_t;
  arrival: array [domain_t] of reference_queue_t;

-- read a leaf bit through the slots
function leaf_bit(d: domain_t): boolean;
begin
  if slots[d].valid then
    if slots[d].toggle then
      return slots[d].value;
    end;
  end;
  return leaf_memory[d];
end;

function slots_in_use(): 0..DOMAIN_COUNT;
var n: 0..DOMAIN_COUNT;
begin
  n := 0;
  for d: domain_t do
    if slots[d].valid then n := n + 1; end;
  end;
  return n;
end;

-- read a link through the write queue
function link_of(t: tag_t): tag_t;
var next: tag_t;
begin
  undefine next;
  if !isundefined(link_memory[t]) then
    next := link_memory[t];
  end;
  for i := 0 to LINK_DEPTH - 1 do
    if i < link_bank.write_count then
      if link_bank.writes[i].address = t then
        next := link_bank.writes[i].next;
      end;
    end;
  end;
  return next;
end;

function link_known(t: tag_t): boolean;
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < link_bank.write_count then
      if link_bank.writes[i].address = t then return true; end;
    end;
  end;
  return !isundefined(link_memory[t]);
end;

-- forget the link of a reused tag
-- Keep it while a read of it still waits, because the later write is held
-- behind that read.
procedure forget_link(t: tag_t);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < link_bank.read_count then
      if link_bank.reads[i].address = t then return; end;
    end;
  end;
  undefine link_memory[t];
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

-- allow a pick while a context is left for it
function pick_allowed(): boolean;
var free: 0..CONTEXT_COUNT;
begin
  free := 0;
  for c: context_t do
    if context[c].phase = IDLE then free := free + 1; end;
  end;
  if pick_read.valid then
    if free = 0 then return false; end;
    free := free - 1;
  end;
  if pick_data.valid then
    if free = 0 then return false; end;
    free := free - 1;
  end;
  return free > 0 & port_open;
end;

-- choose the word of the summary pick
function pick_word(): domain_t;
var w: domain_t;
begin
  for k := 0 to DOMAIN_COUNT - 1 do
    w := (pointer + k) % DOMAIN_COUNT;
    if count[w] > 0 then return w; end;
  end;
  error "pick without a ready word";
end;

function pick_any(): boolean;
begin
  for d: domain_t do
    if count[d] > 0 then return true; end;
  end;
  return false;
end;

procedure idle_context(c: context_t);
begin
  undefine context[c];
  context[c].phase := IDLE;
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
end;

-- set up the next step
procedure step(c: context_t);
begin
  context[c].ahead := false;
  context[c].ahead_desc := NONE;
  context[c].ahead_link := NONE;
  if context[c].head = context[c].tail0 then
    context[c].commit := ASK;
    context[c].desc := ASK;
    context[c].link := NONE;
    context[c].phase := COMMIT;
  else
    context[c].desc := ASK;
    context[c].link := ASK;
    context[c].phase := WALK;
  end;
end;

-- run one clock cycle
procedure cycle();
var
  pick: boolean;
  picked: domain_t;
  take: boolean;
  take_reserved: boolean;
  port_used: boolean;
  drops: reservation_t;
  bank_free: boolean;
  bank_push: boolean;
  bank_request: state_request_t;
  desc_free: boolean;
  desc_push: boolean;
  desc_entry: desc_entry_t;
  read_free: boolean;
  read_push: boolean;
  read_entry: link_read_t;
  write_push: boolean;
  write_entry: link_write_t;
  head: head_change_t;
  port_busy: boolean;
  modify_done: boolean;
  fire: boolean;
  c: context_t;
  d: domain_t;
  t: tag_t;
  eff: deficit_t;
  ok: boolean;
  slot_written: boolean;
  written: domain_t;
  new_words: 0..DOMAIN_COUNT;
  parked_decided: boolean;
  booked: 0..CONTEXT_COUNT + 1;
begin
  -- settle arbitration from registered state
  parked_decided := bank.park.valid & bank.park.decided;
  pick := pick_allowed() & pick_any();
  booked := reserved;
  if pick then
    picked := pick_word();
    -- Count this cycle's pick against a take without a reservation, because
    -- port_open was registered before the pick.
    booked := reserved + 1;
  end;
  take := false;
  take_reserved := false;
  port_used := false;
  drops := 0;
  bank_free := bank.count < BANK_DEPTH & !input_enqueue;
  bank_push := input_enqueue;
  desc_free := desc_bank.count < DESC_DEPTH;
  fire := completion.valid & event_ready & desc_free;
  desc_free := desc_free & !fire;
  desc_push := fire;
  read_free := link_bank.read_count < LINK_DEPTH;
  read_push := false;
  write_push := false;
  head.valid := false;

  if input_enqueue then
    undefine bank_request;
    bank_request.op := STATE_ENQUEUE;
    bank_request.domain := input_enqueue_domain;
    bank_request.tag := input_enqueue_tag;
  end;
  if fire then
    undefine desc_entry;
    desc_entry.write := true;
    desc_entry.tag := completion.tag;
    desc_entry.length := completion.length;
  end;

  -- run the contexts, lower index first
  for k := 0 to CONTEXT_COUNT - 1 do
    c := k;
    switch context[c].phase
    case START:
      if bank_free then
        undefine bank_request;
        bank_request.op := STATE_VISIT;
        bank_request.domain := context[c].domain;
        bank_request.context := c;
        bank_push := true;
        bank_free := false;
        context[c].phase := READ;
      end;

    case WALK:
      -- reads ahead of the next head
      if context[c].ahead_desc = ASK & desc_free then
        undefine desc_entry;
        desc_entry.write := false;
        desc_entry.tag := context[c].next;
        desc_entry.context := c;
        desc_push := true;
        desc_free := false;
        context[c].ahead_desc := WAIT;
      end;
      if context[c].ahead_link = ASK & read_free then
        undefine read_entry;
        read_entry.address := context[c].next;
        read_entry.context := c;
        read_push := true;
        read_free := false;
        context[c].ahead_link := WAIT;
      end;
      if context[c].desc = ASK & desc_free then
        undefine desc_entry;
        desc_entry.write := false;
        desc_entry.tag := context[c].head;
        desc_entry.context := c;
        desc_push := true;
        desc_free := false;
        context[c].desc := WAIT;
      end;
      if context[c].link = ASK & read_free then
        undefine read_entry;
        read_entry.address := context[c].head;
        read_entry.context := c;
        read_push := true;
        read_free := false;
        context[c].link := WAIT;
      end;
      if context[c].desc = HAVE & context[c].link != ASK then
        eff := topped_deficit(c);
        ok := eff >= context[c].length & (context[c].reservation | credit > booked);
        if ok then
          if !take & !port_used & input_port_loser != c then
            cover "release beyond the reserved credit" !context[c].reservation;
            take := true;
            take_reserved := context[c].reservation;
            context[c].reservation := false;
            port_used := true;
            release(c, context[c].head);
            context[c].deficit := eff - context[c].length;
            context[c].first := false;
            if context[c].ahead then
              -- The next head becomes current. Reads ahead still out are
              -- its reads, and a dropped one is asked for again.
              cover "read ahead still out at the release" context[c].ahead_desc = WAIT;
              context[c].head := context[c].next;
              undefine context[c].next;
              undefine context[c].length;
              if context[c].ahead_desc = WAIT then
                context[c].desc := WAIT;
              else
                context[c].desc := ASK;
              end;
              if context[c].ahead_link = WAIT then
                context[c].link := WAIT;
              else
                context[c].link := ASK;
              end;
              context[c].ahead := false;
              context[c].ahead_desc := NONE;
              context[c].ahead_link := NONE;
            else
              context[c].phase := NEXT;
            end;
          elsif !context[c].ahead & context[c].link = HAVE then
            -- the head waits for the port, so read the next step ahead
            cover "release waits for the port" input_port_loser = c;
            if context[c].next != context[c].tail0 then
              if done[context[c].next] then
                cover "step read ahead" true;
                context[c].ahead := true;
                context[c].ahead_desc := ASK;
                context[c].ahead_link := ASK;
              end;
            end;
          end;
        elsif context[c].link = HAVE then
          cover "visit stops on deficit or credit" true;
          context[c].deficit := eff;
          context[c].first := false;
          context[c].fixup := false;
          if context[c].ahead_desc = ASK then context[c].ahead_desc := NONE; end;
          if context[c].ahead_link = ASK then context[c].ahead_link := NONE; end;
          context[c].phase := FINAL;
        end;
      end;

    case NEXT:
      if context[c].link = HAVE then
        context[c].head := context[c].next;
        undefine context[c].next;
        undefine context[c].length;
        context[c].desc := NONE;
        context[c].link := NONE;
        context[c].phase := PEEK;
      end;

    case COMMIT:
      if context[c].commit = ASK & bank_free then
        undefine bank_request;
        bank_request.op := STATE_COMMIT;
        bank_request.domain := context[c].domain;
        bank_request.tag := context[c].tail0;
        bank_request.context := c;
        bank_push := true;
        bank_free := false;
        context[c].commit := WAIT;
      end;
      if context[c].desc = ASK & desc_free then
        undefine desc_entry;
        desc_entry.write := false;
        desc_entry.tag := context[c].tail0;
        desc_entry.context := c;
        desc_push := true;
        desc_free := false;
        context[c].desc := WAIT;
      end;
      if context[c].commit = HAVE & context[c].desc = HAVE then
        if !bank.park.valid | bank.park.decided | bank.park.context != c then
          error "commit decision without a parked commit";
        end;
        eff := topped_deficit(c);
        ok := eff >= context[c].length & (context[c].reservation | credit > booked);
        if !ok then
          bank.park.decided := true;
          bank.park.outcome := COMMIT_KEEP;
          bank.park.deficit := eff;
          if context[c].reservation then drops := drops + 1; end;
          idle_context(c);
        elsif context[c].commit_tail = context[c].tail0 then
          if !take & !port_used then
            bank.park.decided := true;
            bank.park.outcome := COMMIT_EMPTY;
            take := true;
            take_reserved := context[c].reservation;
            port_used := true;
            release(c, context[c].tail0);
            idle_context(c);
          end;
        else
          if !take then
            bank.park.decided := true;
            bank.park.outcome := COMMIT_MOVED;
            take := true;
            take_reserved := context[c].reservation;
            context[c].reservation := false;
            context[c].deficit := eff - context[c].length;
            context[c].first := false;
            context[c].link := ASK;
            context[c].phase := MOVED;
          end;
        end;
      end;

    case MOVED:
      if context[c].link = ASK & read_free then
        undefine read_entry;
        read_entry.address := context[c].tail0;
        read_entry.context := c;
        read_push := true;
        read_free := false;
        context[c].link := WAIT;
      end;
      if context[c].link = HAVE & !port_used then
        port_used := true;
        release(c, context[c].tail0);
        context[c].head := context[c].next;
        undefine context[c].next;
        context[c].fixup := true;
        context[c].phase := FINAL;
      end;

    case FINAL:
      if bank_free then
        undefine bank_request;
        if context[c].fixup then
          bank_request.op := STATE_FIXUP;
        else
          bank_request.op := STATE_UPDATE;
        end;
        bank_request.domain := context[c].domain;
        bank_request.tag := context[c].head;
        bank_request.deficit := context[c].deficit;
        bank_request.context := c;
        bank_push := true;
        bank_free := false;
        if context[c].reservation then drops := drops + 1; end;
        if context[c].ahead_desc = WAIT | context[c].ahead_link = WAIT then
          -- The answers read ahead carry this context's number. With three
          -- tags, all in the list being read ahead, no other release can
          -- take the credit, so this state is not reached.
          context[c].reservation := false;
          context[c].phase := DRAIN;
        else
          idle_context(c);
        end;
      end;

    case DRAIN:
      if context[c].ahead_desc != WAIT & context[c].ahead_link != WAIT then
        idle_context(c);
      end;

    else
    endswitch;
  end;

  -- run the bank logic stage
  port_busy := false;
  modify_done := false;
  if bank.data.valid then
    d := bank.data.request.domain;
    switch bank.data.request.op
    case STATE_VISIT:
      c := bank.data.request.context;
      if context[c].phase != READ then
        error "visit response to a context that is not reading";
      end;
      assert word[d].nonempty "visit of an empty domain";
      context[c].head := word[d].head;
      context[c].tail0 := word[d].tail;
      context[c].deficit := word[d].deficit;
      cover "visit starts with a kept deficit" word[d].deficit > 0;
      context[c].first := true;
      assert done[word[d].head] "visit started on a head that is not done";
      step(c);
      modify_done := true;

    case STATE_COMMIT:
      c := bank.data.request.context;
      t := bank.data.request.tag;
      if context[c].phase != COMMIT | context[c].commit != WAIT then
        error "commit response to a context that is not committing";
      end;
      assert word[d].nonempty "commit of an empty domain";
      assert !bank.park.valid "second parked commit on one word";
      context[c].commit := HAVE;
      context[c].commit_tail := word[d].tail;
      bank.park.valid := true;
      bank.park.decided := false;
      bank.park.domain := d;
      bank.park.context := c;
      bank.park.tail0 := t;
      bank.park.tail := word[d].tail;
      modify_done := true;

    case STATE_ENQUEUE:
      t := bank.data.request.tag;
      if !word[d].nonempty then
        if event_ready then
          word[d].nonempty := true;
          word[d].head := t;
          word[d].tail := t;
          head.valid := true;
          head.kind := HEAD_ENQUEUE;
          head.domain := d;
          head.tag := t;
          port_busy := true;
          modify_done := true;
        end;
      elsif link_bank.write_count = LINK_DEPTH then
        cover "enqueue waits for the link queue" true;
      else
        -- write the tail when the link write is accepted
        write_push := true;
        write_entry.address := word[d].tail;
        write_entry.next := t;
        word[d].tail := t;
        port_busy := true;
        modify_done := true;
      end;

    case STATE_UPDATE, STATE_FIXUP:
      t := bank.data.request.tag;
      if event_ready then
        assert word[d].nonempty "update of an empty domain";
        word[d].head := t;
        word[d].deficit := bank.data.request.deficit;
        head.valid := true;
        head.kind := HEAD_VISIT_END;
        head.domain := d;
        head.tag := t;
        port_busy := true;
        modify_done := true;
      end;
    endswitch;
  end;

  -- write the parked commit in a free port cycle
  -- The decision arrived without a ready, so it waits in the park register
  -- until the port and the head change stream are free.
  if !port_busy & parked_decided &
     (bank.park.outcome = COMMIT_MOVED | (event_ready & !head.valid)) then
    d := bank.park.domain;
    switch bank.park.outcome
    case COMMIT_KEEP:
      cover "commit kept" true;
      word[d].head := bank.park.tail0;
      word[d].deficit := bank.park.deficit;
      head.valid := true;
      head.kind := HEAD_VISIT_END;
      head.domain := d;
      head.tag := bank.park.tail0;
    case COMMIT_EMPTY:
      cover "commit emptied the list" true;
      assert bank.park.tail = bank.park.tail0 "empty commit after the tail moved";
      word[d].nonempty := false;
      word[d].deficit := 0;
      undefine word[d].head;
      undefine word[d].tail;
      head.valid := true;
      head.kind := HEAD_EMPTY;
      head.domain := d;
      head.tag := bank.park.tail0;
    case COMMIT_MOVED:
      cover "commit found the tail moved" true;
      assert bank.park.tail != bank.park.tail0 "moved commit on an unchanged tail";
      word[d].head := bank.park.tail0;
    endswitch;
    undefine bank.park;
    bank.park.valid := false;
    port_busy := true;
  end;

  -- advance the bank pipeline
  if modify_done then
    undefine bank.data;
    bank.data.valid := false;
  end;
  if !bank.data.valid then
    bank.data := bank.read;
    undefine bank.read;
    bank.read.valid := false;
  end;

  -- issue the next request
  -- Hold it while a commit to the word is in the pipeline or parked, so that
  -- the park never meets a later request of its word in the pipeline.
  if !port_busy & !bank.read.valid & bank.count > 0 & !bank.park.valid &
     !(bank.data.valid & bank.data.request.op = STATE_COMMIT) then
    bank.read.valid := true;
    bank.read.request := bank.queue[0];
    for i := 0 to BANK_DEPTH - 2 do
      bank.queue[i] := bank.queue[i + 1];
    end;
    undefine bank.queue[BANK_DEPTH - 1];
    bank.count := bank.count - 1;
  end;

  -- queue one request
  if bank_push then
    assert bank.count < BANK_DEPTH "state bank queue overflow";
    bank.queue[bank.count] := bank_request;
    bank.count := bank.count + 1;
  end;

  -- return descriptor read data
  if desc_bank.out_valid then
    c := desc_bank.out_context;
    ok := false;
    if context[c].phase = WALK | context[c].phase = FINAL | context[c].phase = DRAIN then
      ok := context[c].ahead_desc = WAIT;
    end;
    if ok then
      -- an answer read ahead before its head is current is dropped
      cover "descriptor read ahead dropped" true;
      context[c].ahead_desc := NONE;
    else
      if (context[c].phase != WALK & context[c].phase != COMMIT) | context[c].desc != WAIT then
        error "descriptor response to a context that is not reading";
      end;
      context[c].length := desc_bank.out_length;
      context[c].desc := HAVE;
    end;
    undefine desc_bank.out_context;
    undefine desc_bank.out_length;
    desc_bank.out_valid := false;
  end;

  -- serve the descriptor queue
  if desc_bank.count > 0 then
    if desc_bank.queue[0].write then
      desc_memory[desc_bank.queue[0].tag] := desc_bank.queue[0].length;
    else
      desc_bank.out_valid := true;
      desc_bank.out_context := desc_bank.queue[0].context;
      desc_bank.out_length := desc_memory[desc_bank.queue[0].tag];
    end;
    for i := 0 to DESC_DEPTH - 2 do
      desc_bank.queue[i] := desc_bank.queue[i + 1];
    end;
    undefine desc_bank.queue[DESC_DEPTH - 1];
    desc_bank.count := desc_bank.count - 1;
  end;
  if desc_push then
    desc_bank.queue[desc_bank.count] := desc_entry;
    desc_bank.count := desc_bank.count + 1;
  end;

  -- return link read data
  if link_bank.out_valid then
    c := link_bank.out_context;
    ok := false;
    if context[c].phase = WALK | context[c].phase = FINAL | context[c].phase = DRAIN then
      ok := context[c].ahead_link = WAIT;
    end;
    if ok then
      cover "link read ahead dropped" true;
      context[c].ahead_link := NONE;
    else
      if (context[c].phase != WALK & context[c].phase != NEXT & context[c].phase != MOVED &
          context[c].phase != FINAL) | context[c].link != WAIT then
        error "link response to a context that is not reading";
      end;
      context[c].next := link_bank.out_next;
      context[c].link := HAVE;
    end;
    undefine link_bank.out_context;
    undefine link_bank.out_next;
    link_bank.out_valid := false;
  end;

  -- serve the link read port
  undefine t;
  if link_bank.read_count > 0 then
    t := link_bank.reads[0].address;
    link_bank.out_valid := true;
    link_bank.out_context := link_bank.reads[0].context;
    if link_bank.reads[0].forwarded then
      link_bank.out_next := link_bank.reads[0].next;
    else
      link_bank.out_next := link_memory[t];
    end;
    for i := 0 to LINK_DEPTH - 1 do
      if i + 1 < LINK_DEPTH then
        link_bank.reads[i] := link_bank.reads[i + 1];
      else
        undefine link_bank.reads[i];
      end;
    end;
    link_bank.read_count := link_bank.read_count - 1;
  end;

  -- serve the link write port behind older reads
  if input_link_busy then
    link_stall := link_stall + 1;
  else
    link_stall := 0;
  end;
  if link_bank.write_count > 0 & !input_link_busy then
    ok := true;
    if !isundefined(t) then
      if t = link_bank.writes[0].address then ok := false; end;
    end;
    for i := 0 to LINK_DEPTH - 1 do
      if i < link_bank.read_count then
        if !link_bank.reads[i].forwarded & link_bank.reads[i].address = link_bank.writes[0].address then
          ok := false;
        end;
      end;
    end;
    if ok then
      link_memory[link_bank.writes[0].address] := link_bank.writes[0].next;
      for i := 0 to LINK_DEPTH - 1 do
        if i + 1 < LINK_DEPTH then
          link_bank.writes[i] := link_bank.writes[i + 1];
        else
          undefine link_bank.writes[i];
        end;
      end;
      link_bank.write_count := link_bank.write_count - 1;
    end;
  end;

  -- queue the link write, then the read
  if write_push then
    link_bank.writes[link_bank.write_count] := write_entry;
    link_bank.write_count := link_bank.write_count + 1;
  end;
  if read_push then
    read_entry.forwarded := false;
    for i := 0 to LINK_DEPTH - 1 do
      if i < link_bank.write_count then
        if link_bank.writes[i].address = read_entry.address then
          cover "link read answered from a queued write" true;
          read_entry.forwarded := true;
          read_entry.next := link_bank.writes[i].next;
        end;
      end;
    end;
    link_bank.reads[link_bank.read_count] := read_entry;
    link_bank.read_count := link_bank.read_count + 1;
  end;

  -- pick the domain from the leaf read
  if pick_data.valid then
    d := pick_data.word;
    ok := pick_data.data;
    if slots[d].valid then
      if slots[d].toggle then ok := slots[d].value; end;
    end;
    if !ok | mask[d] then
      error "leaf pick found no ready domain";
    end;
    mask[d] := true;
    c := 0;
    while context[c].phase != IDLE do c := c + 1; end;
    context[c].phase := START;
    context[c].domain := d;
    context[c].reservation := true;
  end;

  -- write one slot, none with a leaf read in flight
  slot_written := false;
  for k := 0 to DOMAIN_COUNT - 1 do
    d := k;
    if slots[d].valid & !slot_written &
       (slots[d].age >= HOLD_CYCLES | slots_in_use() >= DRAIN_LEVEL) &
       !(pick_read.valid & pick_read.word = d) & !(pick & picked = d) then
      slot_written := true;
      written := d;
    end;
  end;
  for k := 0 to DOMAIN_COUNT - 1 do
    d := k;
    if slot_written then
      if slots[d].valid & slots[d].age > slots[written].age &
         !(pick_read.valid & pick_read.word = d) & !(pick & picked = d) then
        written := d;
      end;
    end;
  end;
  if slot_written then
    cover "slot written early by the drain level" slots[written].age < HOLD_CYCLES;
    cover "slot write with a cancelled set and clear" !slots[written].toggle;
    if slots[written].toggle then
      leaf_memory[written] := slots[written].value;
    end;
    undefine slots[written];
    slots[written].valid := false;
  end;

  -- age the slots
  for k := 0 to DOMAIN_COUNT - 1 do
    d := k;
    if slots[d].valid & slots[d].age < HOLD_CYCLES then
      slots[d].age := slots[d].age + 1;
    end;
  end;

  -- apply last cycle's events
  for i := 0 to 1 do
    if i < lane_count then
      d := lanes[i].domain;
      ok := leaf_bit(d);
      switch lanes[i].kind
      case EVENT_SET:
        if ok then error "set of a domain already ready"; end;
        if mask[d] then error "set of a domain in a visit"; end;
        count[d] := count[d] + 1;
      case EVENT_CLEAR:
        if !mask[d] then error "clear of a domain not in a visit"; end;
        if !ok then error "clear of a domain that is not ready"; end;
        mask[d] := false;
      case EVENT_UNMASK:
        if !mask[d] then error "unmask of a domain not in a visit"; end;
        if !ok then error "unmask of a domain that is not ready"; end;
        mask[d] := false;
        count[d] := count[d] + 1;
      endswitch;
      if lanes[i].kind != EVENT_UNMASK then
        if !slots[d].valid then
          assert slots_in_use() < SLOT_COUNT "pending slot overflow";
          slots[d].valid := true;
          slots[d].toggle := false;
          slots[d].age := 0;
        end;
        slots[d].toggle := !slots[d].toggle;
        slots[d].value := lanes[i].kind = EVENT_SET;
      end;
    end;
  end;
  undefine lanes;
  lane_count := 0;

  -- make the summary pick and leaf read
  undefine pick_data;
  pick_data.valid := false;
  if pick_read.valid then
    pick_data := pick_read;
  end;
  undefine pick_read;
  pick_read.valid := false;
  if pick then
    pick_read.valid := true;
    pick_read.word := picked;
    pick_read.data := leaf_memory[picked];
    count[picked] := count[picked] - 1;
    pointer := (picked + 1) % DOMAIN_COUNT;
  end;

  -- fire the completion stage
  if fire then
    t := completion.tag;
    if head.valid then
      cover "completion and head change of one tag in one cycle" head.tag = t;
    end;
    done[t] := true;
    if waiting[t] then
      waiting[t] := false;
      lanes[lane_count].kind := EVENT_SET;
      lanes[lane_count].domain := owner[t];
      lane_count := lane_count + 1;
    end;
    undefine completion;
    completion.valid := false;
  end;
  if input_completion then
    assert !completion.valid "completion taken while the stage is full";
    completion.valid := true;
    completion.tag := input_completion_tag;
    completion.length := input_completion_length;
    completed[input_completion_tag] := true;
    expected[input_completion_tag] := input_completion_length;
  end;

  -- settle the head change after the completion
  if head.valid then
    t := head.tag;
    switch head.kind
    case HEAD_ENQUEUE:
      if done[t] then
        lanes[lane_count].kind := EVENT_SET;
        lanes[lane_count].domain := head.domain;
        lane_count := lane_count + 1;
      else
        waiting[t] := true;
      end;
    case HEAD_VISIT_END:
      if done[t] then
        lanes[lane_count].kind := EVENT_UNMASK;
      else
        waiting[t] := true;
        lanes[lane_count].kind := EVENT_CLEAR;
      end;
      lanes[lane_count].domain := head.domain;
      lane_count := lane_count + 1;
    case HEAD_EMPTY:
      lanes[lane_count].kind := EVENT_CLEAR;
      lanes[lane_count].domain := head.domain;
      lane_count := lane_count + 1;
    endswitch;
  end;

  -- clear the tag status of the enqueue
  if input_enqueue then
    t := input_enqueue_tag;
    done[t] := false;
    waiting[t] := false;
    forget_link(t);
    undefine desc_memory[t];
    owner[t] := input_enqueue_domain;
    arrival[input_enqueue_domain].items[arrival[input_enqueue_domain].count] := t;
    arrival[input_enqueue_domain].count := arrival[input_enqueue_domain].count + 1;
  end;

  -- answer the peeks
  -- Each of the two peek ports takes one tag parity. The model has neither
  -- parity nor the other contexts of the design, so the input may hold one
  -- context's peek for a cycle, as if its port were taken.
  for k := 0 to CONTEXT_COUNT - 1 do
    c := k;
    if context[c].phase = PEEK then
      if input_port_loser = c then
        cover "peek waits for its port" true;
      elsif done[context[c].head] then
        step(c);
      else
        context[c].deficit := 0;
        context[c].fixup := false;
        context[c].phase := FINAL;
      end;
    end;
  end;

  -- register event_ready
  new_words := 0;
  for i := 0 to 1 do
    if i < lane_count then
      if !slots[lanes[i].domain].valid then
        if i = 0 | lanes[0].domain != lanes[i].domain then
          new_words := new_words + 1;
        end;
      end;
    end;
  end;
  event_ready := slots_in_use() + new_words + 2 <= SLOT_COUNT;

  -- update the credit counters
  if take then
    if take_reserved then
      reserved := reserved - 1;
    end;
    assert credit > 0 "credit taken at zero";
    credit := credit - 1;
  end;
  if input_credit & credit < CREDIT_MAX then
    credit := credit + 1;
  end;
  if pick then
    reserved := reserved + 1;
  end;
  reserved := reserved - drops;
  port_open := credit > reserved;
end;

-- find domains with nothing in flight
function quiet(d: domain_t): boolean;
begin
  for i := 0 to BANK_DEPTH - 1 do
    if i < bank.count then
      if bank.queue[i].domain = d then return false; end;
    end;
  end;
  if bank.read.valid then
    if bank.read.request.domain = d then return false; end;
  end;
  if bank.data.valid then
    if bank.data.request.domain = d then return false; end;
  end;
  if bank.park.valid then
    if bank.park.domain = d then return false; end;
  end;
  for i := 0 to 1 do
    if i < lane_count then
      if lanes[i].domain = d then return false; end;
    end;
  end;
  for c: context_t do
    if context[c].phase != IDLE then
      if context[c].domain = d then return false; end;
    end;
  end;
  if pick_read.valid then
    if pick_read.word = d then return false; end;
  end;
  if pick_data.valid then
    if pick_data.word = d then return false; end;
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
      if !link_known(t) then return false; end;
      t := link_of(t);
    end;
  end;
  return false;
end;

function picks_in_flight(d: domain_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if pick_read.valid then
    if pick_read.word = d then n := n + 1; end;
  end;
  if pick_data.valid then
    if pick_data.word = d then n := n + 1; end;
  end;
  return n;
end;

function ready_unmasked(d: domain_t): 0..1;
begin
  if leaf_bit(d) & !mask[d] then return 1; end;
  return 0;
end;

startstate
begin
  for d: domain_t do
    word[d].nonempty := false;
    word[d].deficit := 0;
    undefine word[d].head;
    undefine word[d].tail;
    leaf_memory[d] := false;
    count[d] := 0;
    mask[d] := false;
    undefine slots[d];
    slots[d].valid := false;
    undefine arrival[d];
    arrival[d].count := 0;
  end;
  for t: tag_t do
    undefine link_memory[t];
    undefine desc_memory[t];
    done[t] := false;
    waiting[t] := false;
    undefine owner[t];
    completed[t] := false;
    undefine expected[t];
  end;
  undefine bank;
  bank.count := 0;
  bank.read.valid := false;
  bank.data.valid := false;
  bank.park.valid := false;
  undefine desc_bank;
  desc_bank.count := 0;
  desc_bank.out_valid := false;
  undefine link_bank;
  link_bank.write_count := 0;
  link_bank.read_count := 0;
  link_bank.out_valid := false;
  undefine completion;
  completion.valid := false;
  undefine lanes;
  lane_count := 0;
  event_ready := true;
  undefine pick_read;
  pick_read.valid := false;
  undefine pick_data;
  pick_data.valid := false;
  pointer := 0;
  credit := 0;
  reserved := 0;
  port_open := false;
  for c: context_t do
    idle_context(c);
  end;
  undefine input_enqueue;
  undefine input_enqueue_tag;
  undefine input_enqueue_domain;
  undefine input_completion;
  undefine input_completion_tag;
  undefine input_completion_length;
  undefine input_credit;
  undefine input_link_busy;
  draining := false;
  link_stall := 0;
  undefine drain_wait;
end;

-- drive the ports
function enqueue_ready(): boolean;
begin
  return bank.count < BANK_DEPTH;
end;

function completion_ready(): boolean;
begin
  return !completion.valid | (event_ready & desc_bank.count < DESC_DEPTH);
end;

function may_complete(t: tag_t): boolean;
begin
  return !isundefined(owner[t]) & !completed[t];
end;

function length_of(long: boolean): length_t;
begin
  if long then return LENGTH_LONG; end;
  return LENGTH_SHORT;
end;

procedure run(credit_return: boolean; link_busy: boolean; port_loser: 0..CONTEXT_COUNT);
begin
  input_credit := credit_return;
  input_link_busy := link_busy;
  input_port_loser := port_loser;
  cycle();
  undefine input_enqueue;
  undefine input_enqueue_tag;
  undefine input_enqueue_domain;
  undefine input_completion;
  undefine input_completion_tag;
  undefine input_completion_length;
  undefine input_credit;
  undefine input_link_busy;
  undefine input_port_loser;
end;

-- skip inputs that change nothing
function useful(credit_return: boolean; link_busy: boolean; port_loser: 0..CONTEXT_COUNT): boolean;
begin
  if draining then return false; end;
  -- Only a context that can reach PEEK in this cycle waits for a peek
  -- port, and only one whose head could leave now, with a next step to
  -- read ahead or reads ahead out, waits for the release port.
  if port_loser < CONTEXT_COUNT then
    if context[port_loser].phase = WALK then
      if context[port_loser].desc != HAVE | context[port_loser].link != HAVE then
        return false;
      end;
      if !context[port_loser].ahead & context[port_loser].next = context[port_loser].tail0 then
        return false;
      end;
    elsif context[port_loser].phase != PEEK &
          !(context[port_loser].phase = NEXT & context[port_loser].link = HAVE) then
      return false;
    end;
  end;
  if credit_return & credit = CREDIT_MAX then return false; end;
  if link_busy & (link_bank.write_count = 0 | link_stall = LINK_STALL_MAX | credit_return) then
    return false;
  end;
  return true;
end;

function all_free(): boolean;
begin
  for t: tag_t do
    if !isundefined(owner[t]) then return false; end;
  end;
  return true;
end;

-- run a cycle with its inputs
-- A cycle takes an enqueue or a completion, and a credit. In a cycle without
-- inputs another state bank can hold the link write port, up to
-- LINK_STALL_MAX cycles in a row. A context about to peek can find its
-- peek port taken, or one about to release its head the release port, as
-- if another context of the design had it, and port_loser names it.
ruleset credit_return: boolean; link_busy: boolean; port_loser: 0..CONTEXT_COUNT do

  rule "cycle"
    useful(credit_return, link_busy, port_loser)
  ==>
  begin
    input_enqueue := false;
    input_completion := false;
    run(credit_return, link_busy, port_loser);
  end;

  ruleset t: tag_t; d: domain_t do
    rule "cycle with enqueue"
      useful(credit_return, link_busy, port_loser) & !link_busy &
      isundefined(owner[t]) & enqueue_ready()
    ==>
    begin
      input_enqueue := true;
      input_enqueue_tag := t;
      input_enqueue_domain := d;
      input_completion := false;
      run(credit_return, link_busy, port_loser);
    end;
  end;

  ruleset t: tag_t; long: boolean do
    rule "cycle with completion"
      useful(credit_return, link_busy, port_loser) & !link_busy &
      may_complete(t) & completion_ready()
    ==>
    begin
      input_enqueue := false;
      input_completion := true;
      input_completion_tag := t;
      input_completion_length := length_of(long);
      run(credit_return, link_busy, port_loser);
    end;
  end;

end;

-- count open and uncompleted tags
function progress(): 0..2 * TAG_COUNT;
var n: 0..2 * TAG_COUNT;
begin
  n := 0;
  for t: tag_t do
    if !isundefined(owner[t]) then
      n := n + 1;
      if !completed[t] then n := n + 1; end;
    end;
  end;
  return n;
end;

-- drain the block
-- From any state the drain stops enqueues, completes the oldest open tag and
-- returns a credit in every cycle, and must release or complete a tag within
-- DRAIN_LIMIT cycles.
rule "drain cycle"
  !all_free()
==>
var found: boolean; t: tag_t; before: 0..2 * TAG_COUNT;
begin
  if !draining then
    draining := true;
    drain_wait := 0;
  end;
  before := progress();
  input_enqueue := false;
  input_completion := false;
  if completion_ready() then
    found := false;
    for d: domain_t do
      for i := 0 to TAG_COUNT - 1 do
        if !found & i < arrival[d].count then
          t := arrival[d].items[i];
          if !completed[t] then
            found := true;
            input_completion := true;
            input_completion_tag := t;
            input_completion_length := LENGTH_SHORT;
          end;
        end;
      end;
    end;
  end;
  run(credit < CREDIT_MAX, false, CONTEXT_COUNT);

  -- check drain progress
  if progress() != before | all_free() then
    drain_wait := 0;
  else
    assert drain_wait + 1 < DRAIN_LIMIT "drain makes no progress";
    drain_wait := drain_wait + 1;
  end;
end;

-- checks

cover "events held back" !event_ready;

cover "parked commit holds a later request" bank.park.valid & bank.count > 0;

cover "two visits at once"
  context[0].phase != IDLE & context[1].phase != IDLE;

invariant "reservations within credit"
  reserved <= credit;

invariant "finder count equals ready unmasked domains"
  forall d: domain_t do
    count[d] + picks_in_flight(d) = ready_unmasked(d)
  end;

function idle_consistent(d: domain_t): boolean;
begin
  if !quiet(d) then return true; end;
  if !list_matches(d) then return false; end;
  if word[d].nonempty then
    return leaf_bit(d) = done[word[d].head];
  end;
  return !leaf_bit(d);
end;

invariant "idle domain matches its list and its leaf bit"
  forall d: domain_t do idle_consistent(d) end;

invariant "waiting only on a live tag that is not done"
  forall t: tag_t do
    waiting[t] -> (!isundefined(owner[t]) & !done[t])
  end;

invariant "deficit cleared on an empty domain"
  forall d: domain_t do
    !word[d].nonempty -> word[d].deficit = 0
  end;


