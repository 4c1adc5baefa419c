const
  SRQ_COUNT: 2;
  LANE_COUNT: 2;
  SLOT_COUNT: 4;
  BANK_COUNT: 4;
  INDEX_RANGE: 8;
  QUEUE_DEPTH: 4;
  MAX_POSTED: 5;
  MAX_POSTED_OTHER: 1;
  MAX_DRAIN_CYCLES: 60;

type
  srq_t: 0..SRQ_COUNT - 1;
  lane_t: 0..LANE_COUNT - 1;
  entry_t: 0..QUEUE_DEPTH - 1;
  choice_t: 0..2;
  index_t: 0..INDEX_RANGE - 1;
  slot_t: 0..SLOT_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  offset_t: 0..SLOT_COUNT;
  posted_t: 0..MAX_POSTED;
  beat_count_t: 1..2;

  owner_t: enum { FREE, FETCHING, WRITTEN, LANDED, GRANTED };

  srq_state_t: record
    ci: index_t;
    posted: posted_t;
    fi_off: offset_t;
    li_off: offset_t;
    outstanding: boolean;
  end;

  pick_t: record
    valid: boolean;
    srq: srq_t;
  end;

  offer_t: record
    valid: boolean;
    srq: srq_t;
    first: index_t;
    count: 1..SLOT_COUNT;
  end;

  accept_t: record
    valid: boolean;
    srq: srq_t;
    count: offset_t;
  end;

  burst_t: record
    valid: boolean;
    next: index_t;
    remaining: offset_t;
  end;

  beat_t: record
    valid: boolean;
    srq: srq_t;
    first: index_t;
    count: beat_count_t;
    last: boolean;
  end;

  read_t: record
    valid: boolean;
    srq: srq_t;
    index: index_t;
  end;

  chip_t: record
    -- index file
    srq: array[srq_t] of srq_state_t;
    next_pick: srq_t;
    pick: pick_t;
    context: pick_t;
    offer: offer_t;
    grant: array[lane_t] of read_t;

    -- refill engine, where the burst of SRQ s holds tag s
    offered: offer_t;
    accept: accept_t;
    burst: array[srq_t] of burst_t;
    written: beat_t;
    land: beat_t;

    -- lanes and store
    queue: array[lane_t] of array[entry_t] of read_t;
    ahead: array[lane_t] of boolean;
    store: array[srq_t] of array[slot_t] of index_t;

    -- functions of the registers above, kept to make the guards cheap
    may_send: array[lane_t] of boolean;
    readable: array[lane_t] of array[choice_t] of boolean;
    bank: array[lane_t] of array[choice_t] of bank_t;
    holds: array[srq_t] of array[bank_t] of boolean;
    may_post: array[srq_t] of boolean;
  end;

var
  chip: chip_t;

  -- host and checker state
  host_pi: array[srq_t] of index_t;
  owner: array[srq_t] of array[slot_t] of owner_t;

function distance(older: index_t; newer: index_t): index_t;
begin
  return (newer + INDEX_RANGE - older) % INDEX_RANGE;
end;

function advance(index: index_t; count: 0..INDEX_RANGE): index_t;
begin
  return (index + count) % INDEX_RANGE;
end;

function bank_of(s: srq_t; index: index_t): bank_t;
begin
  return (index % SLOT_COUNT + s) % BANK_COUNT;
end;

-- a cut burst could only end on an even index when one slot is left and CI is odd
function need_refill(s: srq_t): boolean;
begin
  return !chip.srq[s].outstanding
       & chip.srq[s].posted != chip.srq[s].fi_off & chip.srq[s].fi_off < SLOT_COUNT
       & !(chip.srq[s].fi_off = SLOT_COUNT - 1 & chip.srq[s].ci % 2 = 1
           & chip.srq[s].posted - chip.srq[s].fi_off > 1);
end;

-- length of the burst offered at FI, ending on an odd index when it is cut
function offer_count(s: srq_t): offset_t;
var
  first: index_t;
  count: 0..MAX_POSTED;
begin
  first := advance(chip.srq[s].ci, chip.srq[s].fi_off);
  count := chip.srq[s].posted - chip.srq[s].fi_off;
  if SLOT_COUNT - chip.srq[s].fi_off < count then
    count := SLOT_COUNT - chip.srq[s].fi_off;
  end;
  if SLOT_COUNT - first % SLOT_COUNT < count then
    count := SLOT_COUNT - first % SLOT_COUNT;
  end;
  if count < chip.srq[s].posted - chip.srq[s].fi_off & (first + count - 1) % 2 = 0 then
    count := count - 1;
  end;
  return count;
end;

-- the burst must end before the slot of each unread grant; unread grants are
-- this cycle's grant inputs and the bank queues
function trimmed_count(s: srq_t; first: index_t; count: offset_t): offset_t;
var
  limit: offset_t;
  room: offset_t;
begin
  limit := count;
  for k: lane_t do
    if chip.grant[k].valid then
      if chip.grant[k].srq = s then
        room := (chip.grant[k].index + INDEX_RANGE - first) % SLOT_COUNT;
        if room < limit then
          limit := room;
        end;
      end;
    end;
    for j: entry_t do
      if chip.queue[k][j].valid then
        if chip.queue[k][j].srq = s then
          room := (chip.queue[k][j].index + INDEX_RANGE - first) % SLOT_COUNT;
          if room < limit then
            limit := room;
          end;
        end;
      end;
    end;
  end;
  if limit < count & limit > 0 & (first + limit - 1) % 2 = 0 then
    limit := limit - 1;
  end;
  return limit;
end;

function beat_count(s: srq_t): beat_count_t;
begin
  if chip.burst[s].next % 2 = 1 | chip.burst[s].remaining = 1 then
    return 1;
  end;
  return 2;
end;

function queue_length(k: lane_t): 0..QUEUE_DEPTH;
var
  length: 0..QUEUE_DEPTH;
begin
  length := 0;
  for j: entry_t do
    if chip.queue[k][j].valid then
      length := length + 1;
    end;
  end;
  return length;
end;

function pipeline_empty(): boolean;
begin
  return !chip.pick.valid & !chip.context.valid & !chip.offer.valid & !chip.offered.valid
       & !chip.accept.valid
       & !chip.written.valid & !chip.land.valid
       & forall s: srq_t do !chip.burst[s].valid endforall
       & forall k: lane_t do !chip.grant[k].valid & !chip.queue[k][0].valid endforall;
end;

function delivered(): boolean;
begin
  return pipeline_empty() & forall s: srq_t do chip.srq[s].ci = host_pi[s] endforall;
end;

-- a lane reads when it can: a candidate is left unread only when its RAM is
-- written or read by the other lane
function blocked(k: lane_t; choice: choice_t; other: choice_t; beat: 0..SRQ_COUNT): boolean;
begin
  return beat != SRQ_COUNT & chip.holds[beat][chip.bank[k][choice]]
       | other != 0 & chip.readable[1 - k][other] & chip.bank[1 - k][other] = chip.bank[k][choice];
end;

function may_read(k: lane_t; choice: choice_t; other: choice_t; beat: 0..SRQ_COUNT): boolean;
begin
  if choice != 0 then
    return chip.readable[k][choice] & !blocked(k, choice, other, beat);
  end;
  for c := 1 to 2 do
    if chip.readable[k][c] then
      if !blocked(k, c, other, beat) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure derive();
var
  entry: read_t;
begin
  for k: lane_t do
    chip.may_send[k] := queue_length(k) + (chip.grant[k].valid ? 1 : 0) < QUEUE_DEPTH;
    chip.readable[k][0] := false;
    undefine chip.bank[k][0];
    for choice := 1 to 2 do
      entry := chip.queue[k][choice - 1];
      chip.readable[k][choice] := entry.valid & (choice = 1 | !chip.ahead[k]);
      if chip.readable[k][choice] then
        chip.bank[k][choice] := bank_of(entry.srq, entry.index);
      else
        undefine chip.bank[k][choice];
      end;
    end;
  end;
  for s: srq_t do
    for b: bank_t do
      chip.holds[s][b] := false;
    end;
    if chip.burst[s].valid then
      chip.holds[s][bank_of(s, chip.burst[s].next)] := true;
      if beat_count(s) = 2 then
        chip.holds[s][bank_of(s, advance(chip.burst[s].next, 1))] := true;
      end;
    end;
    chip.may_post[s] := distance(chip.srq[s].ci, host_pi[s]) < (s = 0 ? MAX_POSTED : MAX_POSTED_OTHER);
  end;
end;

-- once the host stops, the inputs follow one policy: requests that will be
-- served, the oldest readable entry, the lowest SRQ's beat
function drain_request(k: lane_t): 0..SRQ_COUNT;
var
  rank: 0..1;
begin
  for s: srq_t do
    rank := 0;
    if k = 1 then
      if drain_request(0) = s then
        rank := 1;
      end;
    end;
    if chip.may_send[k] & chip.srq[s].li_off > rank then
      return s;
    end;
  end;
  return SRQ_COUNT;
end;

function drain_beat(): 0..SRQ_COUNT;
begin
  for s: srq_t do
    if chip.burst[s].valid then
      return s;
    end;
  end;
  return SRQ_COUNT;
end;

function drain_read(k: lane_t): choice_t;
begin
  for choice := 1 to 2 do
    if k = 0 then
      if may_read(0, choice, 0, drain_beat()) then
        return choice;
      end;
    elsif may_read(1, choice, drain_read(0), drain_beat()) then
      return choice;
    end;
  end;
  return 0;
end;

procedure clear_read(var entry: read_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure rotate(var index: index_t);
begin
  index := (index + SLOT_COUNT) % INDEX_RANGE;
end;

procedure rotate_beat(s: srq_t; var beat: beat_t);
begin
  if beat.valid then
    if beat.srq = s then
      rotate(beat.first);
    end;
  end;
end;

procedure rotate_read(s: srq_t; var entry: read_t);
begin
  if entry.valid then
    if entry.srq = s then
      rotate(entry.index);
    end;
  end;
end;

-- every index of an SRQ moves down by 4 when its CI reaches 4, which keeps CI
-- in 0..3; no slot, bank or check depends on the upper index bit
procedure normalize(s: srq_t);
begin
  if chip.srq[s].ci >= SLOT_COUNT then
    chip.srq[s].ci := chip.srq[s].ci - SLOT_COUNT;
    rotate(host_pi[s]);
    if chip.offer.valid then
      if chip.offer.srq = s then
        rotate(chip.offer.first);
      end;
    end;
    if chip.offered.valid then
      if chip.offered.srq = s then
        rotate(chip.offered.first);
      end;
    end;
    if chip.burst[s].valid then
      rotate(chip.burst[s].next);
    end;
    rotate_beat(s, chip.written);
    rotate_beat(s, chip.land);
    for k: lane_t do
      rotate_read(s, chip.grant[k]);
      for j: entry_t do
        rotate_read(s, chip.queue[k][j]);
      end;
    end;
    for p: slot_t do
      if !isundefined(chip.store[s][p]) then
        rotate(chip.store[s][p]);
      end;
    end;
  end;
end;

procedure clock(request0: 0..SRQ_COUNT; request1: 0..SRQ_COUNT; read0: choice_t; read1: choice_t;
                bell: 0..SRQ_COUNT; ring: 0..1; beat: 0..SRQ_COUNT);
var
  choice: array[lane_t] of choice_t;
  requested: array[lane_t] of 0..SRQ_COUNT;
  accept: accept_t;
  land: beat_t;
  entry: read_t;
  queue: array[entry_t] of read_t;
  s: srq_t;
  p: slot_t;
  rank: 0..LANE_COUNT;
  granted: array[srq_t] of 0..LANE_COUNT;
  picked: 0..SRQ_COUNT;
  withdrawn: 0..SRQ_COUNT;
  count: offset_t;
  tail: 0..QUEUE_DEPTH;
begin
  choice[0] := read0;
  choice[1] := read1;
  requested[0] := request0;
  requested[1] := request1;
  accept := chip.accept;
  land := chip.land;

  -- refill engine answers the offer registered at its pins
  undefine chip.accept;
  chip.accept.valid := false;
  if chip.offered.valid then
    s := chip.offered.srq;
    assert !chip.burst[s].valid "offer for an SRQ with a burst outstanding";
    count := trimmed_count(s, chip.offered.first, chip.offered.count);
    if count > 0 then
      for i := 0 to SLOT_COUNT - 1 do
        if i < count then
          p := advance(chip.offered.first, i) % SLOT_COUNT;
          assert owner[s][p] = FREE "burst overwrites a slot still in use";
          owner[s][p] := FETCHING;
        end;
      end;
      chip.burst[s].valid := true;
      chip.burst[s].next := chip.offered.first;
      chip.burst[s].remaining := count;
    end;
    chip.accept.valid := true;
    chip.accept.srq := s;
    chip.accept.count := count;
  end;
  chip.offered := chip.offer;

  -- bank reads: the RAM samples the address at this edge
  for k: lane_t do
    if choice[k] != 0 then
      entry := chip.queue[k][choice[k] - 1];
      s := entry.srq;
      p := entry.index % SLOT_COUNT;
      assert owner[s][p] = GRANTED "read of a slot that is not granted";
      assert !isundefined(chip.store[s][p]) "read of a slot never written";
      assert chip.store[s][p] = entry.index "read returns the wrong WQE";
      owner[s][p] := FREE;
      undefine chip.store[s][p];
      chip.ahead[k] := choice[k] = 2;
    end;
  end;

  -- bank queues: reads leave, grants from the index file enter
  for k: lane_t do
    tail := 0;
    for j: entry_t do
      clear_read(queue[j]);
    end;
    for j: entry_t do
      if chip.queue[k][j].valid & j + 1 != choice[k] then
        queue[tail] := chip.queue[k][j];
        tail := tail + 1;
      end;
    end;
    if chip.grant[k].valid then
      assert tail < QUEUE_DEPTH "grant with a full bank queue";
      queue[tail] := chip.grant[k];
    end;
    chip.queue[k] := queue;
  end;

  -- refill write from the bank write register at this edge, landing message
  -- one cycle later
  chip.land := chip.written;
  clear_beat(chip.written);
  if beat != SRQ_COUNT then
    count := beat_count(beat);
    for i := 0 to 1 do
      if i < count then
        p := advance(chip.burst[beat].next, i) % SLOT_COUNT;
        assert owner[beat][p] = FETCHING "beat writes a slot that is not being fetched";
        owner[beat][p] := WRITTEN;
        chip.store[beat][p] := advance(chip.burst[beat].next, i);
      end;
    end;
    chip.written.valid := true;
    chip.written.srq := beat;
    chip.written.first := chip.burst[beat].next;
    chip.written.count := count;
    chip.written.last := chip.burst[beat].remaining = count;
    chip.burst[beat].next := advance(chip.burst[beat].next, count);
    chip.burst[beat].remaining := chip.burst[beat].remaining - count;
    if chip.burst[beat].remaining = 0 then
      undefine chip.burst[beat];
      chip.burst[beat].valid := false;
    end;
  end;

  -- offer register: the count comes from this cycle's registers, and an offer
  -- whose count has fallen to 0 is withdrawn
  withdrawn := SRQ_COUNT;
  undefine chip.offer;
  chip.offer.valid := false;
  if chip.context.valid then
    s := chip.context.srq;
    if offer_count(s) = 0 then
      withdrawn := s;
    else
      chip.offer.valid := true;
      chip.offer.srq := s;
      chip.offer.first := advance(chip.srq[s].ci, chip.srq[s].fi_off);
      chip.offer.count := offer_count(s);
    end;
  end;

  -- context RAM read: a ring access takes the port and holds the pick a cycle
  undefine chip.context;
  chip.context.valid := false;
  if chip.pick.valid & ring = 0 then
    chip.context := chip.pick;
    undefine chip.pick;
    chip.pick.valid := false;
  end;

  -- round-robin pick while the pick register is free
  picked := SRQ_COUNT;
  if !chip.pick.valid then
    if need_refill(chip.next_pick) then
      picked := chip.next_pick;
    elsif need_refill(1 - chip.next_pick) then
      picked := 1 - chip.next_pick;
    end;
    if picked != SRQ_COUNT then
      chip.pick.valid := true;
      chip.pick.srq := picked;
      chip.next_pick := 1 - picked;
    end;
  end;

  -- grants in lane order, consecutive indices on one SRQ
  for u: srq_t do
    granted[u] := 0;
  end;
  for k: lane_t do
    clear_read(chip.grant[k]);
    if requested[k] != SRQ_COUNT then
      s := requested[k];
      rank := 0;
      for m: lane_t do
        if m < k & requested[m] = s then
          rank := rank + 1;
        end;
      end;
      chip.grant[k].valid := true;
      chip.grant[k].srq := s;
      chip.grant[k].index := advance(chip.srq[s].ci, rank);
      p := chip.grant[k].index % SLOT_COUNT;
      assert owner[s][p] = LANDED "grant of a WQE that has not landed";
      owner[s][p] := GRANTED;
      granted[s] := granted[s] + 1;
    end;
  end;

  -- index file registers: grants, doorbell, answer, landing and pick together
  for u: srq_t do
    chip.srq[u].ci := advance(chip.srq[u].ci, granted[u]);
    chip.srq[u].posted := chip.srq[u].posted - granted[u];
    chip.srq[u].fi_off := chip.srq[u].fi_off - granted[u];
    chip.srq[u].li_off := chip.srq[u].li_off - granted[u];

    if bell = u then
      host_pi[u] := advance(host_pi[u], 1);
      assert distance(chip.srq[u].ci, host_pi[u]) >= chip.srq[u].posted "doorbell moves PI back";
      chip.srq[u].posted := distance(chip.srq[u].ci, host_pi[u]);
    end;

    if accept.valid then
      if accept.srq = u then
        assert chip.srq[u].outstanding "answer for an SRQ with no offer";
        if accept.count = 0 then
          chip.srq[u].outstanding := false;
        else
          chip.srq[u].fi_off := chip.srq[u].fi_off + accept.count;
        end;
      end;
    end;

    if land.valid then
      if land.srq = u then
        assert chip.srq[u].outstanding "landing for an SRQ with no burst";
        assert land.first = advance(chip.srq[u].ci, chip.srq[u].li_off) "landing out of order";
        for i := 0 to 1 do
          if i < land.count then
            p := advance(land.first, i) % SLOT_COUNT;
            assert owner[u][p] = WRITTEN "LI passes a slot that was not written";
            owner[u][p] := LANDED;
          end;
        end;
        chip.srq[u].li_off := chip.srq[u].li_off + land.count;
        assert chip.srq[u].li_off <= chip.srq[u].fi_off "landing beyond FI";
        if land.last then
          chip.srq[u].outstanding := false;
        end;
      end;
    end;

    if withdrawn = u then
      chip.srq[u].outstanding := false;
    end;
    if picked = u then
      chip.srq[u].outstanding := true;
    end;
  end;

  for u: srq_t do
    normalize(u);
  end;
  derive();
end;

-- One firing is one cycle, and its parameters are that cycle's inputs. The L2
-- register, the doorbell register and the bank write register are inputs
-- themselves, and the address request and the two stages between the AXI pins
-- and the bank write register are part of the host's latency. This lets the
-- model do more than the design but nothing less. L2's room in the bank queue
-- is checked against the queue and grant of its own cycle, which is weaker
-- than the design's rule, and requests that would be refused are not sent.
--
-- request, bell and beat: an SRQ, or SRQ_COUNT for none
-- read: 0 none, 1 oldest entry, 2 second oldest

ruleset request0: 0..SRQ_COUNT; request1: 0..SRQ_COUNT; read0: choice_t; read1: choice_t;
        bell: 0..SRQ_COUNT; ring: 0..1; beat: 0..SRQ_COUNT do
  rule "cycle"
    -- a lane sends only while its queue and grant in flight leave room
    (request0 = SRQ_COUNT | chip.may_send[0] & chip.srq[request0].li_off > 0)
    & (request1 = SRQ_COUNT
       | chip.may_send[1] & chip.srq[request1].li_off > (request0 = request1 ? 1 : 0))

    -- one read for each bank, none from a RAM that a refill write holds
    & (beat = SRQ_COUNT | chip.burst[beat].valid)
    & may_read(0, read0, read1, beat) & may_read(1, read1, read0, beat)

    & (bell = SRQ_COUNT | chip.may_post[bell])
    & (ring = 0 | chip.pick.valid)
  ==>
  begin
    clock(request0, request1, read0, read1, bell, ring, beat);
  end;
end;

-- reaching the end with the host stopped and the inputs following the drain
-- policy shows that every posted WQE is deliverable
rule "host stops and the block drains"
  true
==>
var
  cycles: 0..MAX_DRAIN_CYCLES;
begin
  cycles := 0;
  while !delivered() & cycles < MAX_DRAIN_CYCLES do
    clock(drain_request(0), drain_request(1), drain_read(0), drain_read(1), SRQ_COUNT, 0, drain_beat());
    cycles := cycles + 1;
  end;
  assert delivered() "posted WQEs are never delivered";
end;

startstate
begin
  undefine chip;
  for s: srq_t do
    chip.srq[s].ci := 0;
    chip.srq[s].posted := 0;
    chip.srq[s].fi_off := 0;
    chip.srq[s].li_off := 0;
    chip.srq[s].outstanding := false;
    chip.burst[s].valid := false;
    host_pi[s] := 0;
    for p: slot_t do
      owner[s][p] := FREE;
    end;
  end;
  chip.next_pick := 0;
  chip.pick.valid := false;
  chip.context.valid := false;
  chip.offer.valid := false;
  chip.offered.valid := false;
  chip.accept.valid := false;
  chip.written.valid := false;
  chip.land.valid := false;
  for k: lane_t do
    chip.grant[k].valid := false;
    chip.ahead[k] := false;
    for j: entry_t do
      chip.queue[k][j].valid := false;
    end;
  end;
  derive();
end;

invariant "no doorbell lost"
  forall s: srq_t do
    advance(chip.srq[s].ci, chip.srq[s].posted) = host_pi[s]
  endforall;

invariant "indices in order"
  forall s: srq_t do
    chip.srq[s].li_off <= chip.srq[s].fi_off & chip.srq[s].fi_off <= chip.srq[s].posted
  endforall;
