-- deliberately broken: the refill engine accepts every burst untrimmed
const
  SRQ_COUNT: 2;
  LANE_COUNT: 2;
  SLOT_COUNT: 4;
  INDEX_RANGE: 8;
  MAX_POSTED: 3;
  QUEUE_DEPTH: 1;
  MAX_DRAIN_STEPS: 100;

type
  srq_t: scalarset(SRQ_COUNT);
  lane_t: scalarset(LANE_COUNT);
  index_t: 0..INDEX_RANGE - 1;
  slot_t: 0..SLOT_COUNT - 1;
  offset_t: 0..SLOT_COUNT;
  posted_t: 0..MAX_POSTED;
  entry_t: 0..QUEUE_DEPTH - 1;
  beat_count_t: 1..2;

  mode_t: enum { RUN, DRAIN, ASLEEP };
  owner_t: enum { FREE, FETCHING, LANDED, GRANTED };

  srq_state_t: record
    ci: index_t;
    posted: posted_t;
    fi_off: offset_t;
    li_off: offset_t;
    enable: boolean;
    failed: boolean;
    outstanding: boolean;
    disabling: boolean;
  end;

  wqe_t: record
    junk: boolean;
    index: index_t;
  end;

  offer_t: record
    valid: boolean;
    first: index_t;
    count: 1..SLOT_COUNT;
  end;

  burst_t: record
    active: boolean;
    next: index_t;
    remaining: offset_t;
  end;

  read_t: record
    valid: boolean;
    srq: srq_t;
    index: index_t;
  end;

var
  -- index file
  srq: array[srq_t] of srq_state_t;
  lane_enable: boolean;
  mode: mode_t;
  doorbell: record valid: boolean; srq: srq_t; pi: index_t; end;

  -- offers from index file to refill engine
  offer: array[srq_t] of offer_t;

  -- refill engine and store
  burst: array[srq_t] of burst_t;
  store: array[srq_t] of array[slot_t] of wqe_t;

  -- lane bank queues
  queue: array[lane_t] of array[entry_t] of read_t;

  -- host, software and checker state
  host_pi: array[srq_t] of index_t;
  contexts_valid: boolean;
  owner: array[srq_t] of array[slot_t] of owner_t;

function distance(older: index_t; newer: index_t): index_t;
begin
  return (newer + INDEX_RANGE - older) % INDEX_RANGE;
end;

function advance(index: index_t; count: 0..INDEX_RANGE): index_t;
begin
  return (index + count) % INDEX_RANGE;
end;

function fetch_index(s: srq_t): index_t;
begin
  return advance(srq[s].ci, srq[s].fi_off);
end;

function landed_index(s: srq_t): index_t;
begin
  return advance(srq[s].ci, srq[s].li_off);
end;

-- a cut burst could only end on an even index when one slot is left and CI is odd
function need_refill(s: srq_t): boolean;
begin
  return srq[s].enable & !srq[s].failed & !srq[s].outstanding & !srq[s].disabling
       & lane_enable & srq[s].posted != srq[s].fi_off & srq[s].fi_off < SLOT_COUNT
       & !(srq[s].fi_off = SLOT_COUNT - 1 & srq[s].ci % 2 = 1
           & srq[s].posted - srq[s].fi_off > 1);
end;

-- length of the burst offered at FI, ending on an odd index when it is cut
function offer_count(s: srq_t): offset_t;
var
  first: index_t;
  count: 0..MAX_POSTED;
begin
  first := fetch_index(s);
  count := srq[s].posted - srq[s].fi_off;
  if SLOT_COUNT - srq[s].fi_off < count then
    count := SLOT_COUNT - srq[s].fi_off;
  end;
  if SLOT_COUNT - first % SLOT_COUNT < count then
    count := SLOT_COUNT - first % SLOT_COUNT;
  end;
  if count < srq[s].posted - srq[s].fi_off & (first + count - 1) % 2 = 0 then
    count := count - 1;
  end;
  return count;
end;

function room_before(first: index_t; index: index_t): offset_t;
begin
  return (index + INDEX_RANGE - first) % SLOT_COUNT;
end;

-- the burst must end before the slot of each unread grant
function trimmed_count(s: srq_t; first: index_t; count: offset_t): offset_t;
var
  limit: offset_t;
begin
  limit := count;
  for k: lane_t do
    for j: entry_t do
      if queue[k][j].valid then
        if queue[k][j].srq = s & room_before(first, queue[k][j].index) < limit then
          limit := room_before(first, queue[k][j].index);
        end;
      end;
    end;
  end;
  if limit < count & limit > 0 & (first + limit - 1) % 2 = 0 then
    limit := limit - 1;
  end;
  return limit;
end;

function partition_idle(): boolean;
begin
  return forall s: srq_t do
           !offer[s].valid & !burst[s].active & !srq[s].outstanding
         endforall
       & forall k: lane_t do !queue[k][0].valid endforall;
end;

-- one SRQ at a time is stopped, disabled or being disabled
function all_running(): boolean;
begin
  return forall s: srq_t do srq[s].enable & !srq[s].disabling & !srq[s].failed endforall;
end;

-- guards

function can_pick(s: srq_t): boolean;
begin
  return mode = RUN & need_refill(s);
end;

function can_grant(k: lane_t; s: srq_t): boolean;
begin
  return mode = RUN & lane_enable & !queue[k][QUEUE_DEPTH - 1].valid
       & srq[s].enable & !srq[s].failed & srq[s].li_off > 0;
end;

function can_finish_disable(s: srq_t): boolean;
begin
  return srq[s].disabling & !srq[s].outstanding;
end;

function can_enable(s: srq_t): boolean;
begin
  return !srq[s].enable & !srq[s].disabling;
end;

function can_clear_error(s: srq_t): boolean;
begin
  return srq[s].failed & !srq[s].outstanding;
end;

procedure clear_offer(s: srq_t);
begin
  undefine offer[s];
  offer[s].valid := false;
end;

procedure clear_burst(s: srq_t);
begin
  undefine burst[s];
  burst[s].active := false;
end;

procedure clear_read(k: lane_t; j: entry_t);
begin
  undefine queue[k][j];
  queue[k][j].valid := false;
end;

procedure free_slot(s: srq_t; p: slot_t);
begin
  owner[s][p] := FREE;
  undefine store[s][p];
end;

-- landed WQEs are dropped when FI = LI = CI is forced
procedure restart_at_ci(s: srq_t);
begin
  for p: slot_t do
    assert owner[s][p] != FETCHING "restart with a burst outstanding";
    if owner[s][p] = LANDED then
      free_slot(s, p);
    end;
  end;
  srq[s].fi_off := 0;
  srq[s].li_off := 0;
  srq[s].outstanding := false;
end;

procedure rotate(var index: index_t);
begin
  index := (index + SLOT_COUNT) % INDEX_RANGE;
end;

-- every index of an SRQ moves down by 4 when its CI reaches 4, which keeps CI
-- in 0..3; no slot, beat or check depends on the upper index bit
procedure normalize(s: srq_t);
begin
  if srq[s].ci >= SLOT_COUNT then
    srq[s].ci := srq[s].ci - SLOT_COUNT;
    rotate(host_pi[s]);
    if doorbell.valid then
      if doorbell.srq = s then
        rotate(doorbell.pi);
      end;
    end;
    if offer[s].valid then
      rotate(offer[s].first);
    end;
    if burst[s].active then
      rotate(burst[s].next);
    end;
    for p: slot_t do
      if !isundefined(store[s][p].index) then
        rotate(store[s][p].index);
      end;
    end;
    for k: lane_t do
      for j: entry_t do
        if queue[k][j].valid then
          if queue[k][j].srq = s then
            rotate(queue[k][j].index);
          end;
        end;
      end;
    end;
  end;
end;

procedure lose_store();
begin
  for s: srq_t do
    for p: slot_t do
      if owner[s][p] != FREE then
        undefine store[s][p];
        store[s][p].junk := true;
      end;
    end;
  end;
end;

-- doorbell

procedure take_doorbell();
var
  s: srq_t;
  posted: index_t;
begin
  s := doorbell.srq;
  posted := distance(srq[s].ci, doorbell.pi);
  assert posted <= MAX_POSTED & posted >= srq[s].posted "doorbell moves PI behind CI or back";
  srq[s].posted := posted;
  undefine doorbell;
  doorbell.valid := false;
end;

-- refill pick, acceptance and landing

procedure pick(s: srq_t);
begin
  assert contexts_valid "refill picked with a destroyed context";
  assert !offer[s].valid "second offer for one SRQ";
  assert offer_count(s) > 0 "offer of no WQE";
  offer[s].valid := true;
  offer[s].first := fetch_index(s);
  offer[s].count := offer_count(s);
  srq[s].outstanding := true;
end;

-- the index file takes the answer one cycle later, long before any beat
procedure answer(s: srq_t);
var
  first: index_t;
  count: offset_t;
  p: slot_t;
begin
  assert mode != ASLEEP "offer reaches a partition that is off";
  assert !burst[s].active "offer for an SRQ with a burst outstanding";
  first := offer[s].first;
  count := offer[s].count;
  clear_offer(s);

  if count > 0 then
    assert distance(srq[s].ci, first) + count <= srq[s].posted "burst fetches past PI";
    for i := 0 to SLOT_COUNT - 1 do
      if i < count then
        p := (first + i) % SLOT_COUNT;
        assert owner[s][p] = FREE "burst overwrites a slot still in use";
        owner[s][p] := FETCHING;
      end;
    end;
    burst[s].active := true;
    burst[s].next := first;
    burst[s].remaining := count;
  end;

  assert srq[s].outstanding "answer for an SRQ with no offer";
  assert first = fetch_index(s) "answer for an offer at another FI";
  if count = 0 then
    srq[s].outstanding := false;
  else
    srq[s].fi_off := srq[s].fi_off + count;
  end;
end;

-- the beat is written to the store before LI moves
procedure land(s: srq_t);
var
  count: beat_count_t;
  p: slot_t;
begin
  assert mode != ASLEEP "beat reaches a partition that is off";
  if burst[s].next % 2 = 1 | burst[s].remaining = 1 then
    count := 1;
  else
    count := 2;
  end;

  assert srq[s].outstanding "landing for an SRQ with no burst";
  assert burst[s].next = landed_index(s) "landing out of order within a burst";
  assert srq[s].li_off + count <= srq[s].fi_off "landing beyond FI";
  for i := 0 to 1 do
    if i < count then
      p := (burst[s].next + i) % SLOT_COUNT;
      assert owner[s][p] = FETCHING "beat writes a slot that is not being fetched";
      owner[s][p] := LANDED;
      store[s][p].junk := false;
      store[s][p].index := advance(burst[s].next, i);
    end;
  end;
  srq[s].li_off := srq[s].li_off + count;

  burst[s].next := advance(burst[s].next, count);
  burst[s].remaining := burst[s].remaining - count;
  if burst[s].remaining = 0 then
    clear_burst(s);
    srq[s].outstanding := false;
  end;
end;

-- the rest of a failed burst is discarded, and FI returns to LI
procedure fail(s: srq_t);
var
  p: slot_t;
begin
  assert mode != ASLEEP "beat reaches a partition that is off";
  assert srq[s].outstanding "landing for an SRQ with no burst";
  clear_burst(s);
  for i := 0 to SLOT_COUNT - 1 do
    if i >= srq[s].li_off & i < srq[s].fi_off then
      p := (srq[s].ci + i) % SLOT_COUNT;
      assert owner[s][p] = FETCHING "failed burst left a slot written";
      free_slot(s, p);
    end;
  end;
  srq[s].fi_off := srq[s].li_off;
  srq[s].failed := true;
  srq[s].outstanding := false;
end;

-- grant and read

procedure grant(k: lane_t; s: srq_t);
var
  p: slot_t;
  j: entry_t;
begin
  p := srq[s].ci % SLOT_COUNT;
  assert owner[s][p] = LANDED "grant of a WQE that has not landed";
  owner[s][p] := GRANTED;

  j := 0;
  while queue[k][j].valid do
    j := j + 1;
  end;
  queue[k][j].valid := true;
  queue[k][j].srq := s;
  queue[k][j].index := srq[s].ci;

  srq[s].ci := advance(srq[s].ci, 1);
  srq[s].posted := srq[s].posted - 1;
  srq[s].fi_off := srq[s].fi_off - 1;
  srq[s].li_off := srq[s].li_off - 1;
  normalize(s);
end;

procedure read(k: lane_t; j: entry_t);
var
  s: srq_t;
  p: slot_t;
begin
  assert mode != ASLEEP "read in a partition that is off";
  s := queue[k][j].srq;
  p := queue[k][j].index % SLOT_COUNT;
  assert owner[s][p] = GRANTED "read of a slot that is not granted";
  assert !store[s][p].junk & store[s][p].index = queue[k][j].index "read returns the wrong WQE";
  free_slot(s, p);

  for i: entry_t do
    if i >= j & i < QUEUE_DEPTH - 1 then
      queue[k][i] := queue[k][i + 1];
    end;
  end;
  clear_read(k, QUEUE_DEPTH - 1);
end;

-- sleep, wake, memory BIST and software recovery

procedure acknowledge_sleep();
begin
  lose_store();
  mode := ASLEEP;
end;

procedure wake();
begin
  for s: srq_t do
    restart_at_ci(s);
  end;
  mode := RUN;
end;

procedure end_bist();
begin
  lose_store();
  for s: srq_t do
    restart_at_ci(s);
  end;
  lane_enable := false;
  contexts_valid := false;
  mode := RUN;
end;

procedure reload_configuration();
begin
  contexts_valid := true;
  lane_enable := true;
end;

procedure finish_disable(s: srq_t);
begin
  srq[s].enable := false;
  srq[s].disabling := false;
end;

procedure clear_error(s: srq_t);
begin
  srq[s].failed := false;
  srq[s].fi_off := srq[s].li_off;
end;

-- once the host stops, every step is the first that can be taken in this
-- order; reaching the end this way shows that every posted WQE is deliverable
procedure drain_step(var taken: boolean);
begin
  taken := true;
  if doorbell.valid then
    take_doorbell();
    return;
  end;
  for s: srq_t do
    if offer[s].valid then
      answer(s);
      return;
    end;
  end;
  for k: lane_t do
    if queue[k][0].valid then
      read(k, 0);
      return;
    end;
  end;
  for s: srq_t do
    if burst[s].active then
      land(s);
      return;
    end;
  end;
  if mode = DRAIN & partition_idle() then
    acknowledge_sleep();
    return;
  end;
  if mode = ASLEEP then
    wake();
    return;
  end;
  if mode = RUN & !lane_enable then
    reload_configuration();
    return;
  end;
  for s: srq_t do
    if can_finish_disable(s) then
      finish_disable(s);
      return;
    end;
    if can_enable(s) then
      srq[s].enable := true;
      return;
    end;
    if can_clear_error(s) then
      clear_error(s);
      return;
    end;
  end;
  for k: lane_t do
    for s: srq_t do
      if can_grant(k, s) then
        grant(k, s);
        return;
      end;
    end;
  end;
  for s: srq_t do
    if can_pick(s) then
      pick(s);
      return;
    end;
  end;
  taken := false;
end;

-- host posts WQEs and rings

ruleset s: srq_t; added: 1..2 do
  rule "host posts and rings"
    !doorbell.valid & srq[s].enable & !srq[s].disabling
    & distance(srq[s].ci, host_pi[s]) + added <= MAX_POSTED
  ==>
  begin
    host_pi[s] := advance(host_pi[s], added);
    doorbell.valid := true;
    doorbell.srq := s;
    doorbell.pi := host_pi[s];
  end;
end;

rule "index file takes doorbell"
  doorbell.valid
==>
begin
  take_doorbell();
end;

ruleset s: srq_t do
  rule "index file picks"
    can_pick(s)
  ==>
  begin
    pick(s);
  end;

  rule "refill engine answers offer"
    offer[s].valid
  ==>
  begin
    answer(s);
  end;

  rule "beat lands"
    burst[s].active
  ==>
  begin
    land(s);
  end;

  rule "beat fails"
    burst[s].active & all_running()
  ==>
  begin
    fail(s);
  end;
end;

ruleset k: lane_t; s: srq_t do
  rule "lane is granted"
    can_grant(k, s)
  ==>
  begin
    grant(k, s);
  end;
end;

ruleset k: lane_t; j: entry_t do
  rule "lane reads store"
    queue[k][j].valid
  ==>
  begin
    read(k, j);
  end;
end;

-- BIST clears LANE_ENABLE when it starts; nothing reads it while the
-- partition drains, so one drain serves both and the choice is made at its end
rule "sleep or BIST request"
  mode = RUN
==>
begin
  mode := DRAIN;
end;

rule "sleep acknowledge"
  mode = DRAIN & partition_idle()
==>
begin
  acknowledge_sleep();
end;

rule "wake"
  mode = ASLEEP
==>
begin
  wake();
end;

rule "BIST end"
  mode = DRAIN & partition_idle()
==>
begin
  end_bist();
end;

rule "configuration reload and lane enable"
  mode = RUN & !lane_enable
==>
begin
  reload_configuration();
end;

ruleset s: srq_t do
  rule "disable request"
    srq[s].enable & !srq[s].disabling & all_running()
  ==>
  begin
    srq[s].disabling := true;
  end;

  rule "disable takes effect"
    can_finish_disable(s)
  ==>
  begin
    finish_disable(s);
  end;

  rule "enable"
    can_enable(s)
  ==>
  begin
    srq[s].enable := true;
  end;

  rule "error clear"
    can_clear_error(s)
  ==>
  begin
    clear_error(s);
  end;
end;

-- a write of SRQ_INDEX moves the SRQ to a new host ring
ruleset s: srq_t; ci: slot_t do
  rule "index write"
    !srq[s].enable & !srq[s].disabling & !(doorbell.valid & doorbell.srq = s)
  ==>
  begin
    restart_at_ci(s);
    srq[s].ci := ci;
    srq[s].posted := 0;
    srq[s].failed := false;
    host_pi[s] := ci;
  end;
end;

rule "host stops and the block drains"
  true
==>
var
  taken: boolean;
  steps: 0..MAX_DRAIN_STEPS;
begin
  taken := true;
  steps := 0;
  while taken & steps < MAX_DRAIN_STEPS do
    drain_step(taken);
    steps := steps + 1;
  end;
  assert mode = RUN
       & forall s: srq_t do srq[s].ci = host_pi[s] endforall
       & forall k: lane_t do !queue[k][0].valid endforall "posted WQEs are never delivered";
end;

startstate
begin
  for s: srq_t do
    srq[s].ci := 0;
    srq[s].posted := 0;
    srq[s].fi_off := 0;
    srq[s].li_off := 0;
    srq[s].enable := true;
    srq[s].failed := false;
    srq[s].outstanding := false;
    srq[s].disabling := false;
    clear_offer(s);
    clear_burst(s);
    for p: slot_t do
      free_slot(s, p);
    end;
    host_pi[s] := 0;
  end;
  for k: lane_t do
    for j: entry_t do
      clear_read(k, j);
    end;
  end;
  undefine doorbell;
  doorbell.valid := false;
  lane_enable := true;
  contexts_valid := true;
  mode := RUN;
end;

invariant "no doorbell lost"
  forall s: srq_t do
    (doorbell.valid & doorbell.srq = s) | advance(srq[s].ci, srq[s].posted) = host_pi[s]
  endforall;

invariant "indices in order"
  forall s: srq_t do
    srq[s].li_off <= srq[s].fi_off & srq[s].fi_off <= srq[s].posted
  endforall;
