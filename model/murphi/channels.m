-- the pick is left open: in every cycle any entry that the ordering rules
-- allow may issue, or none. Tags and timers are not modelled here.

#ifndef DEPTH_VALUE
#define DEPTH_VALUE 1
#endif
#ifndef SOURCES_VALUE
#define SOURCES_VALUE 2
#endif
#ifndef BANKS_VALUE
#define BANKS_VALUE 2
#endif
#ifndef CAPACITY_VALUE
#define CAPACITY_VALUE 2
#endif
#ifndef EAST_DEPTH_VALUE
#define EAST_DEPTH_VALUE 4
#endif
#ifndef REQUESTS_VALUE
#define REQUESTS_VALUE 2
#endif
#ifndef CONFIGS_VALUE
#define CONFIGS_VALUE 2
#endif

const
  SOURCES: SOURCES_VALUE;
  BANKS: BANKS_VALUE;
  CAPACITY: CAPACITY_VALUE;
  DEPTH: DEPTH_VALUE;
  CREDITS: 4;
  EAST_DEPTH: EAST_DEPTH_VALUE;
  REQUESTS: REQUESTS_VALUE;
  CONFIGS: CONFIGS_VALUE;
  PROGRESS: 8;

type
  source_t: 0..SOURCES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..CAPACITY-1;
  east_index_t: 0..EAST_DEPTH-1;
  live_t: 0..CAPACITY+4;
  wide_t: -1..255;
  word_index_t: 0..SOURCES * BANKS + 6;
  pick_index_t: 0..BANKS * CAPACITY;

  -- INC of source 0 and STS_CTRL stand for the register file
  address_t: enum { INC, STS_CTRL };
  kind_t: enum { READ, WRITE, CONFIG_WRITE, CONFIG_READ };

  word_t: record
    valid: boolean;
    kind: kind_t;
    source: source_t;
    bank: bank_t;
    address: address_t;
    data: boolean;
    older: live_t;
  end;

  entry_t: record
    source: source_t;
    older: live_t;
  end;

  command_t: record
    valid: boolean;
    source: source_t;
    bank: bank_t;
    ahead: 0..EAST_DEPTH;
  end;

  status_t: record
    valid: boolean;
    readback: boolean;
    address: address_t;
    data: boolean;
    expect: boolean;
    flags: array [bank_t] of boolean;
  end;

  state_t: record
    offer: word_t;
    ready: boolean;
    head: word_t;
    tagged: word_t;
    count: array [bank_t] of 0..CAPACITY;
    queue: array [bank_t] of array [slot_t] of entry_t;
    waiting: array [bank_t] of boolean;
    credit: 0..CREDITS;
    mux: command_t;
    east_count: 0..EAST_DEPTH;
    east: array [east_index_t] of command_t;
    pulse: command_t;
    register: array [address_t] of boolean;
    last_sent: array [bank_t] of boolean;
    status: status_t;

    requests: array [source_t] of 0..REQUESTS;
    configs: 0..CONFIGS;
    view: array [address_t] of boolean;
    outstanding: array [source_t] of array [bank_t] of live_t;
    reads: 0..CONFIGS;
    received_flags: array [bank_t] of boolean;
  end;

var
  s: state_t;

-- helpers

function same_request(var w: word_t; source: source_t; bank: bank_t): boolean;
begin
  return w.valid & (w.kind = READ | w.kind = WRITE) & w.source = source & w.bank = bank;
end;

function queued(var st: state_t; bank: bank_t): 0..CAPACITY;
begin
  if st.tagged.valid & (st.tagged.kind = READ | st.tagged.kind = WRITE) & st.tagged.bank = bank then
    return st.count[bank] - 1;
  else
    return st.count[bank];
  endif;
end;

function live(var st: state_t; source: source_t; bank: bank_t): live_t;
var
  n: live_t;
begin
  n := 0;
  if same_request(st.head, source, bank) then n := n + 1; endif;
  if same_request(st.tagged, source, bank) then n := n + 1; endif;
  for j: slot_t do
    if j < queued(st, bank) then
      if st.queue[bank][j].source = source then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function flag(var st: state_t; b: bank_t): boolean;
begin
  return st.count[b] = CAPACITY;
end;

function flags_changed(var st: state_t): boolean;
begin
  for b: bank_t do
    if flag(st, b) != st.last_sent[b] then
      return true;
    endif;
  endfor;
  return false;
end;

-- a word taken now must leave the input register at the next edge, or
-- ready falls for a cycle. A request may not leave if its bank is full, or
-- one short while the head goes to it. A read may find the status busy.

function can_leave(var st: state_t; w: word_t; head_request: boolean; head_bank: bank_t): boolean;
begin
  switch w.kind
  case CONFIG_WRITE:
    return true;
  case CONFIG_READ:
    return false;
  else
#ifdef READY_IGNORES_ONE_SHORT
    return st.count[w.bank] < CAPACITY;
#else
    return st.count[w.bank] < CAPACITY - 1
           | (st.count[w.bank] = CAPACITY - 1 & !(head_request & head_bank = w.bank));
#endif
  endswitch;
end;

procedure age_word(var w: word_t; source: source_t; bank: bank_t);
begin
  if same_request(w, source, bank) then
    w.older := w.older - 1;
  endif;
end;

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

function pickable(var st: state_t; b: bank_t; i: slot_t): boolean;
begin
  if st.credit = 0 | st.waiting[b] | i >= DEPTH | i >= queued(st, b) then
    return false;
  endif;
  for j: slot_t do
    if j < i then
      if st.queue[b][j].source = st.queue[b][i].source then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- one clock cycle

procedure cycle(var s: state_t; pick: boolean; pick_bank: bank_t; pick_slot: slot_t;
                send: boolean; word: word_t; command_ready: boolean; status_ready: boolean);
var
  c: state_t;
  head: command_t;
  e: entry_t;
  moves: boolean;
  accept: boolean;
  loading: boolean;
  n: 0..EAST_DEPTH;
begin
  c := s;

  -- departure pulse
  if c.pulse.valid then
    assert c.waiting[c.pulse.bank] "departure pulse for a bank with no command waiting";
    assert c.credit < CREDITS "departure pulse with every credit free";
    s.credit := s.credit + 1;
    s.waiting[c.pulse.bank] := false;
  endif;
  undefine s.pulse;
  s.pulse.valid := false;

  -- command channel
  if c.east_count > 0 & command_ready then
    head := c.east[0];
    assert s.outstanding[head.source][head.bank] > 0 "command with no request outstanding";
    assert head.ahead = 0 "commands of one source and bank out of order on the channel";
    s.outstanding[head.source][head.bank] := s.outstanding[head.source][head.bank] - 1;
    for j: east_index_t do
      if j < c.east_count - 1 then
        s.east[j] := c.east[j + 1];
        if s.east[j].source = head.source & s.east[j].bank = head.bank then
          s.east[j].ahead := s.east[j].ahead - 1;
        endif;
      endif;
    endfor;
    undefine s.east[c.east_count - 1];
    s.east_count := c.east_count - 1;
    if s.mux.valid & s.mux.source = head.source & s.mux.bank = head.bank then
      s.mux.ahead := s.mux.ahead - 1;
    endif;
#ifdef PULSE_WITHOUT_BANK
    s.pulse.valid := true;
    s.pulse.source := head.source;
    s.pulse.bank := 0;
    for b: bank_t do
      if c.waiting[b] then
        s.pulse.bank := b;
      endif;
    endfor;
    s.pulse.ahead := 0;
#else
    s.pulse := head;
#endif
  endif;
  if c.mux.valid then
    assert s.east_count < EAST_DEPTH "east buffer overrun";
    s.east[s.east_count] := s.mux;
    s.east_count := s.east_count + 1;
  endif;
  undefine s.mux;
  s.mux.valid := false;

  -- pick
  if pick then
    assert pickable(c, pick_bank, pick_slot) "pick outside the rules";
    e := c.queue[pick_bank][pick_slot];
    assert e.older = 0 "order per source and bank broken at the pick";
    for j: slot_t do
      if j >= pick_slot & j < queued(c, pick_bank) - 1 then
        s.queue[pick_bank][j] := c.queue[pick_bank][j + 1];
      endif;
    endfor;
    undefine s.queue[pick_bank][queued(c, pick_bank) - 1];
    for j: slot_t do
      if j < queued(c, pick_bank) - 1 then
        if s.queue[pick_bank][j].source = e.source then
          s.queue[pick_bank][j].older := s.queue[pick_bank][j].older - 1;
        endif;
      endif;
    endfor;
    age_word(s.offer, e.source, pick_bank);
    age_word(s.head, e.source, pick_bank);
    age_word(s.tagged, e.source, pick_bank);
    s.count[pick_bank] := c.count[pick_bank] - 1;
    s.credit := s.credit - 1;
    s.waiting[pick_bank] := true;
    n := 0;
    for j: east_index_t do
      if j < s.east_count then
        if s.east[j].source = e.source & s.east[j].bank = pick_bank then n := n + 1; endif;
      endif;
    endfor;
    s.mux.valid := true;
    s.mux.source := e.source;
    s.mux.bank := pick_bank;
    s.mux.ahead := n;
  endif;

  -- status channel
  if c.status.valid & status_ready then
    if c.status.readback then
      assert c.reads > 0 "read-back with no configuration read outstanding";
      assert c.status.data = c.status.expect "read-back out of channel order";
      s.reads := c.reads - 1;
    else
      assert exists b: bank_t do c.status.flags[b] != c.received_flags[b] end
        "queue-full word equal to the previous one";
      for b: bank_t do
        s.received_flags[b] := c.status.flags[b];
      endfor;
    endif;
    undefine s.status;
    s.status.valid := false;
  endif;

  -- input register dispatch
  moves := false;
  loading := false;
  if c.head.valid then
    switch c.head.kind
    case READ, WRITE:
      moves := c.count[c.head.bank] < CAPACITY;
    case CONFIG_WRITE:
      moves := true;
#ifndef CONFIG_AT_ACCEPT
      s.register[c.head.address] := c.head.data;
#endif
    case CONFIG_READ:
#ifdef READ_IGNORES_BUSY
      moves := true;
      assert !c.status.valid | status_ready "status register overrun: word lost";
#else
      moves := !c.status.valid;
#endif
      if moves then
        loading := true;
        undefine s.status;
        s.status.valid := true;
        s.status.readback := true;
        s.status.address := c.head.address;
        s.status.data := c.register[c.head.address];
        s.status.expect := c.head.data;
      endif;
    endswitch;
  endif;

  -- queue-full word
  if !c.status.valid & !loading & c.register[STS_CTRL] & flags_changed(c) then
    undefine s.status;
    s.status.valid := true;
    s.status.readback := false;
    for b: bank_t do
      s.status.flags[b] := flag(c, b);
      s.last_sent[b] := flag(c, b);
    endfor;
  endif;

  -- tag stage and enqueue
  if c.tagged.valid then
    assert c.register[INC] = c.tagged.data "request tagged with a configuration out of channel order";
    n := queued(c, c.tagged.bank);
    if pick & pick_bank = c.tagged.bank then
      n := n - 1;
    endif;
    s.queue[c.tagged.bank][n].source := c.tagged.source;
    s.queue[c.tagged.bank][n].older := s.tagged.older;
  endif;
  clear_word(s.tagged);
  if moves & (c.head.kind = READ | c.head.kind = WRITE) then
    s.tagged := s.head;
    s.count[c.head.bank] := s.count[c.head.bank] + 1;
  endif;

  -- input register, with ready from a register
  accept := c.offer.valid & c.ready;
  if accept then
    assert !c.head.valid | moves "input register overrun: word lost";
#ifdef CONFIG_AT_ACCEPT
    if c.offer.kind = CONFIG_WRITE then
      s.register[c.offer.address] := c.offer.data;
    endif;
#endif
    s.head := s.offer;
    s.ready := can_leave(c, c.offer, moves & (c.head.kind = READ | c.head.kind = WRITE), c.head.bank);
  else
    if moves | !c.head.valid then
      clear_word(s.head);
    endif;
    s.ready := !(c.head.valid & !moves);
  endif;

  -- new word on the request channel
  if accept then
    clear_word(s.offer);
  endif;
  if send then
    s.offer := word;
    s.offer.valid := true;
    switch word.kind
    case READ, WRITE:
      s.requests[word.source] := s.requests[word.source] - 1;
      s.offer.data := s.view[INC];
      s.offer.older := live(s, word.source, word.bank);
      s.outstanding[word.source][word.bank] := s.outstanding[word.source][word.bank] + 1;
      undefine s.offer.address;
    case CONFIG_WRITE:
      s.configs := s.configs - 1;
      s.view[word.address] := word.data;
      undefine s.offer.source;
      undefine s.offer.bank;
      undefine s.offer.older;
    case CONFIG_READ:
      s.configs := s.configs - 1;
      s.reads := s.reads + 1;
      s.offer.data := s.view[word.address];
      undefine s.offer.source;
      undefine s.offer.bank;
      undefine s.offer.older;
    endswitch;
  endif;
end;

-- environment and pick choices

function offer_free(var st: state_t): boolean;
begin
  return !st.offer.valid | st.ready;
end;

-- word 0 sends nothing, then come the requests (source, bank), the
-- configuration writes (address, data) and the configuration reads.
-- Pick 0 picks nothing, then come the queue slots of each bank.

function decode(w: word_index_t): word_t;
var
  word: word_t;
  k: word_index_t;
begin
  undefine word;
  word.valid := w > 0;
  if w = 0 then
    return word;
  endif;
  if w <= SOURCES * BANKS then
    k := w - 1;
    word.source := k / BANKS;
    word.bank := k % BANKS;
    if word.source = SOURCES - 1 then
      word.kind := WRITE;
    else
      word.kind := READ;
    endif;
    return word;
  endif;
  k := w - 1 - SOURCES * BANKS;
  if k < 4 then
    word.kind := CONFIG_WRITE;
    word.data := k % 2 = 1;
    k := k / 2;
  else
    word.kind := CONFIG_READ;
    k := k - 4;
  endif;
  if k = 0 then
    word.address := INC;
  else
    word.address := STS_CTRL;
  endif;
  return word;
end;

function may_send(var st: state_t; w: word_index_t): boolean;
begin
  if w = 0 then
    return true;
  endif;
  if !offer_free(st) then
    return false;
  endif;
  if w <= SOURCES * BANKS then
#ifdef BANKS_IN_TURN
    if (w - 1) % BANKS != (REQUESTS - st.requests[(w - 1) / BANKS]) % BANKS then
      return false;
    endif;
#endif
    return st.requests[(w - 1) / BANKS] > 0;
  endif;
  return st.configs > 0;
end;

ruleset w: word_index_t; p: pick_index_t; command_ready: boolean; status_ready: boolean do
  rule "cycle"
    may_send(s, w)
    & (p > 0 -> pickable(s, (p - 1) / CAPACITY, (p - 1) % CAPACITY))
    & (command_ready | s.east_count > 0)
    & (status_ready | s.status.valid)
  ==>
  begin
    if p > 0 then
      cycle(s, true, (p - 1) / CAPACITY, (p - 1) % CAPACITY, w > 0, decode(w), command_ready, status_ready);
    else
      cycle(s, false, 0, 0, w > 0, decode(w), command_ready, status_ready);
    endif;
  end;
end;

startstate "reset"
begin
  undefine s;
  clear_word(s.offer);
  s.ready := true;
  clear_word(s.head);
  clear_word(s.tagged);
  for b: bank_t do
    s.count[b] := 0;
    s.waiting[b] := false;
    s.last_sent[b] := false;
    s.received_flags[b] := false;
    for x: source_t do
      s.outstanding[x][b] := 0;
    endfor;
  endfor;
  s.credit := CREDITS;
  s.mux.valid := false;
  s.east_count := 0;
  s.pulse.valid := false;
  s.register[INC] := false;
  s.register[STS_CTRL] := true;
  s.view[INC] := false;
  s.view[STS_CTRL] := true;
  s.status.valid := false;
  for x: source_t do
    s.requests[x] := REQUESTS;
  endfor;
  s.configs := CONFIGS;
  s.reads := 0;
end;

-- checks on every state

function on_east_side(var st: state_t; source: source_t; bank: bank_t): live_t;
var
  n: live_t;
begin
  n := 0;
  if st.mux.valid & st.mux.source = source & st.mux.bank = bank then n := n + 1; endif;
  for j: east_index_t do
    if j < st.east_count then
      if st.east[j].source = source & st.east[j].bank = bank then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "no request lost or duplicated"
  forall x: source_t do forall b: bank_t do
    s.outstanding[x][b] = live(s, x, b) + on_east_side(s, x, b)
                          + (same_request(s.offer, x, b) ? 1 : 0)
  end end;

invariant "credits"
  s.credit + s.east_count + (s.mux.valid ? 1 : 0) + (s.pulse.valid ? 1 : 0) = CREDITS;

invariant "one command per bank between pick and departure"
  forall b: bank_t do
    s.waiting[b] =
      ((s.mux.valid & s.mux.bank = b) | (s.pulse.valid & s.pulse.bank = b)
       | exists j: east_index_t do j < s.east_count & s.east[j].bank = b end)
  end;

invariant "configuration reads outstanding"
  s.reads = (s.offer.valid & s.offer.kind = CONFIG_READ ? 1 : 0)
            + (s.head.valid & s.head.kind = CONFIG_READ ? 1 : 0)
            + (s.status.valid & s.status.readback ? 1 : 0);

-- deadlock check as in the pipeline model: with no new words, cmd_ready and
-- sts_ready high and the first allowed entry picked, the potential must fall
-- within PROGRESS cycles.

function potential(var st: state_t): wide_t;
var
  n: wide_t;
begin
  n := 0;
  if st.offer.valid then n := n + 8; endif;
  if st.head.valid then n := n + 6; endif;
  if st.tagged.valid then n := n + 5; endif;
  for b: bank_t do
    n := n + 4 * queued(st, b);
  endfor;
  if st.mux.valid then n := n + 3; endif;
  n := n + 2 * st.east_count;
  if st.pulse.valid then n := n + 1; endif;
  if st.status.valid then n := n + 1; endif;
  if st.register[STS_CTRL] & flags_changed(st) then n := n + 1; endif;
  return n;
end;

function progresses(var st: state_t): boolean;
var
  future: state_t;
  start: wide_t;
  word: word_t;
  found: boolean;
  pick_bank: bank_t;
  pick_slot: slot_t;
begin
  start := potential(st);
  if start = 0 then
    return true;
  endif;
  undefine word;
  future := st;
  for n: 1..PROGRESS do
    found := false;
    undefine pick_bank;
    undefine pick_slot;
    for b: bank_t do
      for i: slot_t do
        if !found & pickable(future, b, i) then
          found := true;
          pick_bank := b;
          pick_slot := i;
        endif;
      endfor;
    endfor;
    if found then
      cycle(future, true, pick_bank, pick_slot, false, word, true, true);
    else
      cycle(future, false, 0, 0, false, word, true, true);
    endif;
    if potential(future) < start then
      return true;
    endif;
  endfor;
  return false;
end;

invariant "progress with cmd_ready and sts_ready high and no new words"
  progresses(s);
