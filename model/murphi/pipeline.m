-- tags are kept relative to V, so V itself is not part of the state. An
-- advance of V subtracts one from every stored tag instead. Queued tags are
-- kept as true offsets for the span check, and the hardware sees them
-- modulo TAGS. The last-tag table holds the 5-bit hardware value only.

#ifndef DEPTH_VALUE
#define DEPTH_VALUE 1
#endif
#ifndef SRAM_DEPTH_VALUE
#define SRAM_DEPTH_VALUE (CAPACITY_VALUE - DEPTH_VALUE)
#endif
#ifndef CAPACITY_VALUE
#define CAPACITY_VALUE 4
#endif
#ifndef REFILL_STAGES_VALUE
#define REFILL_STAGES_VALUE 3
#endif
#ifndef TRAFFIC_BANKS_VALUE
#define TRAFFIC_BANKS_VALUE 2
#endif
#ifndef CREDITS_VALUE
#define CREDITS_VALUE 1
#endif
#ifndef SPAN_VALUE
#define SPAN_VALUE (HALF - 1)
#endif
#ifndef BELOW_VALUE
#define BELOW_VALUE (LEAD + H + 1)
#endif
#ifndef BUDGET_VALUE
#define BUDGET_VALUE 3
#endif
#ifndef SECOND_INCREMENT_VALUE
#define SECOND_INCREMENT_VALUE 1
#endif
#ifndef SECOND_BUDGET_VALUE
#define SECOND_BUDGET_VALUE 2
#endif

const
  SOURCES: 2;
  BANKS: 2;
  ROWS: 2;
  DEPTH: DEPTH_VALUE;
  SRAM_DEPTH: SRAM_DEPTH_VALUE;
  CAPACITY: CAPACITY_VALUE;
  REFILL_STAGES: REFILL_STAGES_VALUE;
  TRAFFIC_BANKS: TRAFFIC_BANKS_VALUE;
  CREDITS: CREDITS_VALUE;

  TAGS: 32;
  HALF: 16;
  LEAD: 3;
  H: 2;
  SWEEP: 4;
  SPAN: SPAN_VALUE;
  BELOW: BELOW_VALUE;
  V_PRESCALE: 0;
  PROGRESS: 16;
  BUDGET: BUDGET_VALUE;
  SECOND_BUDGET: SECOND_BUDGET_VALUE;
  SECOND_INCREMENT: SECOND_INCREMENT_VALUE;

  T_ACT: 5;
  T_RD_PRE: 1;
  T_WR_PRE: 3;
  T_RD_RD: 0;
  T_RD_WR: 2;
  T_WR_RD: 2;
  T_WR_WR: 1;
  T_BURST: 1;
  TIMER_MAX: 5;

type
  source_t: 0..SOURCES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  slot_t: 0..DEPTH-1;
  stage_t: 0..REFILL_STAGES-1;
  sram_index_t: 0..SRAM_DEPTH-1;
  buffer_index_t: 0..CREDITS-1;
  wide_t: -128..128;
  tag_t: -3 * HALF..2 * HALF;
  hw_tag_t: 0..TAGS-1;
  spec_last_t: -1..2 * HALF;
  older_t: 0..CAPACITY;
  timer_t: 0..TIMER_MAX;
  count_t: 0..CAPACITY;

  entry_t: record
    source: source_t;
    row: row_t;
    write: boolean;
    tag: tag_t;
    older: older_t;
  end;

  request_t: record
    valid: boolean;
    source: source_t;
    bank: bank_t;
    row: row_t;
    write: boolean;
    older: older_t;
  end;

  tagged_t: record
    valid: boolean;
    bank: bank_t;
    entry: entry_t;
  end;

  slot_rec: record
    reserved: boolean;
    hit: boolean;
    fresh: boolean;
    entry: entry_t;
  end;

  refill_rec: record
    valid: boolean;
    entry: entry_t;
  end;

  command_t: record
    valid: boolean;
    bank: bank_t;
    miss: boolean;
    write: boolean;
    source: source_t;
  end;

  queue_t: record
    count: count_t;
    window_count: 0..DEPTH;
    window: array [slot_t] of slot_rec;
    sram_count: 0..SRAM_DEPTH;
    sram: array [0..SRAM_DEPTH-1] of entry_t;
    staged: boolean;
    staging: entry_t;
    refill: array [stage_t] of refill_rec;
    row_open: boolean;
    open_row: row_t;
    act: timer_t;
    pre: timer_t;
    rd: timer_t;
    wr: timer_t;
    gap_act: timer_t;
    gap_pre: timer_t;
    gap_rd: timer_t;
    gap_wr: timer_t;
    issued: boolean;
    waiting: boolean;
    kept: boolean;
    kept_tag: tag_t;
    offer_valid: boolean;
    offer: slot_t;
  end;

  state_t: record
    budget: array [source_t] of 0..BUDGET;
    west: request_t;
    tagged: tagged_t;
    last: array [source_t] of hw_tag_t;
    spec_last: array [source_t] of spec_last_t;
    sweep: source_t;
    prescale: 0..V_PRESCALE;
    queue: array [bank_t] of queue_t;
    credit: 0..CREDITS;
    mux: command_t;
    buffer_count: 0..CREDITS;
    buffer: array [0..CREDITS-1] of command_t;
    pulse: command_t;
  end;

var
  s: state_t;

-- arithmetic

function wrap(x: wide_t): hw_tag_t;
begin
  return ((x % TAGS) + TAGS) % TAGS;
end;

function lower(a: wide_t; b: wide_t): boolean;
begin
  return wrap(a - b) >= HALF;
end;

function far_below(tag: wide_t; v: wide_t; limit: wide_t): boolean;
begin
  return lower(tag, v) & wrap(v - tag) > limit;
end;

function increment(source: source_t): wide_t;
begin
  if source = 0 then
    return 1;
  else
    return SECOND_INCREMENT;
  endif;
end;

function extra(source: source_t): wide_t;
begin
  return source * T_BURST;
end;

function dec(x: timer_t): timer_t;
begin
  if x = 0 then
    return 0;
  else
    return x - 1;
  endif;
end;

function is_hit(var q: queue_t; row: row_t): boolean;
begin
  return q.row_open & q.open_row = row;
end;

-- reference rule

function departing(var st: state_t; b: bank_t): boolean;
begin
  return st.pulse.valid & st.pulse.bank = b;
end;

function waiting_now(var st: state_t; b: bank_t): boolean;
begin
  return st.queue[b].waiting & !departing(st, b);
end;

function credit_free(var st: state_t): boolean;
begin
  return st.credit > 0 | st.pulse.valid;
end;

function blocked_in_window(var st: state_t; b: bank_t; i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i then
      if !st.queue[b].window[j].reserved
         & st.queue[b].window[j].entry.source = st.queue[b].window[i].entry.source then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function stale_miss(var st: state_t; b: bank_t; j: slot_t; v: wide_t): boolean;
begin
  return !st.queue[b].window[j].reserved & !st.queue[b].window[j].hit
#ifndef STALE_MISS_EVEN_BLOCKED
         & !blocked_in_window(st, b, j)
#endif
         & far_below(st.queue[b].window[j].entry.tag, v, H);
end;

function spec_starving(var st: state_t; b: bank_t): boolean;
begin
  for j: slot_t do
    if j < st.queue[b].window_count then
      if stale_miss(st, b, j, 0) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function spec_eligible(var st: state_t; b: bank_t; i: slot_t): boolean;
var
  e: entry_t;
  hit: boolean;
begin
  if i >= st.queue[b].window_count then
    return false;
  endif;
  if st.queue[b].window[i].reserved | st.queue[b].window[i].fresh then
    return false;
  endif;
  if st.queue[b].issued | waiting_now(st, b) then
    return false;
  endif;
  if blocked_in_window(st, b, i) then
    return false;
  endif;
  e := st.queue[b].window[i].entry;
  hit := is_hit(st.queue[b], e.row);
  if hit then
    if e.write & st.queue[b].wr != 0 then
      return false;
    endif;
    if !e.write & st.queue[b].rd != 0 then
      return false;
    endif;
    if spec_starving(st, b) then
      return false;
    endif;
  else
    if st.queue[b].act != 0 then
      return false;
    endif;
    if st.queue[b].row_open & st.queue[b].pre != 0 then
      return false;
    endif;
  endif;
  return true;
end;

-- offers for the next cycle, from registered state only

-- a refill that lands at the next edge already counts as a stale miss.

function offer_starving(var st: state_t; b: bank_t; v_next: wide_t): boolean;
var
  arriving: refill_rec;
  blocked: boolean;
begin
  for j: slot_t do
    if j < st.queue[b].window_count then
      if stale_miss(st, b, j, v_next) then
        return true;
      endif;
    endif;
  endfor;
#ifndef OFFER_IGNORES_ARRIVING_REFILL
  arriving := st.queue[b].refill[REFILL_STAGES - 1];
  if arriving.valid then
    blocked := false;
    for j: slot_t do
      if j < st.queue[b].window_count then
        if !st.queue[b].window[j].reserved & st.queue[b].window[j].entry.source = arriving.entry.source then
          blocked := true;
        endif;
      endif;
    endfor;
#ifdef STALE_MISS_EVEN_BLOCKED
    blocked := false;
#endif
    if !is_hit(st.queue[b], arriving.entry.row) & !blocked & far_below(arriving.entry.tag, v_next, H) then
      return true;
    endif;
  endif;
#endif
  return false;
end;

function offer_eligible(var st: state_t; b: bank_t; i: slot_t; v_next: wide_t): boolean;
var
  e: entry_t;
  act: timer_t;
  pre: timer_t;
  rd: timer_t;
  wr: timer_t;
begin
  if st.queue[b].window[i].reserved | blocked_in_window(st, b, i) then
    return false;
  endif;
#ifdef OFFER_BY_TAG
  return true;
#endif

  e := st.queue[b].window[i].entry;
  act := st.queue[b].act;
  pre := st.queue[b].pre;
  rd := st.queue[b].rd;
  wr := st.queue[b].wr;
#ifdef NO_TIMER_HOLD
  if true then
#else
  if !st.queue[b].waiting | departing(st, b) then
#endif
    act := dec(act);
    pre := dec(pre);
    rd := dec(rd);
    wr := dec(wr);
  endif;

  if st.queue[b].window[i].hit then
    if e.write & wr != 0 then
      return false;
    endif;
    if !e.write & rd != 0 then
      return false;
    endif;
    if offer_starving(st, b, v_next) then
      return false;
    endif;
  else
    if act != 0 then
      return false;
    endif;
    if st.queue[b].row_open & pre != 0 then
      return false;
    endif;
  endif;
  return true;
end;

-- queue helpers

procedure window_remove(var q: queue_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < q.window_count - 1 then
      q.window[j] := q.window[j + 1];
    endif;
  endfor;
  undefine q.window[q.window_count - 1];
  q.window_count := q.window_count - 1;
end;

procedure window_append(var q: queue_t; reserved: boolean; e: entry_t; hit: boolean);
begin
  assert q.window_count < DEPTH "window overrun";
  q.window[q.window_count].reserved := reserved;
  if reserved then
    undefine q.window[q.window_count].hit;
    undefine q.window[q.window_count].fresh;
    undefine q.window[q.window_count].entry;
  else
    q.window[q.window_count].hit := hit;
    q.window[q.window_count].fresh := true;
    q.window[q.window_count].entry := e;
  endif;
  q.window_count := q.window_count + 1;
end;

procedure window_land(var q: queue_t; e: entry_t; hit: boolean);
var
  done: boolean;
begin
  done := false;
  for j: slot_t do
    if j < q.window_count then
      if !done & q.window[j].reserved then
        q.window[j].reserved := false;
        q.window[j].hit := hit;
        q.window[j].fresh := true;
        q.window[j].entry := e;
        done := true;
      endif;
    endif;
  endfor;
  assert done "refill lands without a reserved slot";
end;

procedure sram_push(var q: queue_t; e: entry_t);
begin
  assert q.sram_count < SRAM_DEPTH "SRAM queue overflow";
  q.sram[q.sram_count] := e;
  q.sram_count := q.sram_count + 1;
end;

procedure sram_pop(var q: queue_t; var e: entry_t);
begin
  e := q.sram[0];
  for j: sram_index_t do
    if j < q.sram_count - 1 then
      q.sram[j] := q.sram[j + 1];
    endif;
  endfor;
  undefine q.sram[q.sram_count - 1];
  q.sram_count := q.sram_count - 1;
end;

function refills_in_flight(var q: queue_t): boolean;
begin
  for k: stage_t do
    if q.refill[k].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function in_flight(var q: queue_t): 0..REFILL_STAGES;
var
  n: 0..REFILL_STAGES;
begin
  n := 0;
  for k: stage_t do
    if q.refill[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- every stored tag moves one step down when V advances

procedure shift_tags(var st: state_t);
begin
  for b: bank_t do
    for j: slot_t do
      if j < st.queue[b].window_count then
        if !st.queue[b].window[j].reserved then
          st.queue[b].window[j].entry.tag := st.queue[b].window[j].entry.tag - 1;
        endif;
      endif;
    endfor;
    for j: sram_index_t do
      if j < st.queue[b].sram_count then
        st.queue[b].sram[j].tag := st.queue[b].sram[j].tag - 1;
      endif;
    endfor;
    if st.queue[b].staged then
      st.queue[b].staging.tag := st.queue[b].staging.tag - 1;
    endif;
    if st.queue[b].kept then
      st.queue[b].kept_tag := st.queue[b].kept_tag - 1;
    endif;
    for k: stage_t do
      if st.queue[b].refill[k].valid then
        st.queue[b].refill[k].entry.tag := st.queue[b].refill[k].entry.tag - 1;
      endif;
    endfor;
  endfor;
  if st.tagged.valid then
    st.tagged.entry.tag := st.tagged.entry.tag - 1;
  endif;
  for x: source_t do
    st.last[x] := wrap(st.last[x] - 1);
    if st.spec_last[x] > -1 then
      st.spec_last[x] := st.spec_last[x] - 1;
    endif;
  endfor;
end;

-- a pick makes every younger request of the same source and bank one step older

procedure age(var st: state_t; source: source_t; bank: bank_t);
begin
  if st.west.valid & st.west.source = source & st.west.bank = bank then
    st.west.older := st.west.older - 1;
  endif;
  if st.tagged.valid & st.tagged.bank = bank & st.tagged.entry.source = source then
    st.tagged.entry.older := st.tagged.entry.older - 1;
  endif;
  for j: slot_t do
    if j < st.queue[bank].window_count then
      if !st.queue[bank].window[j].reserved & st.queue[bank].window[j].entry.source = source then
        st.queue[bank].window[j].entry.older := st.queue[bank].window[j].entry.older - 1;
      endif;
    endif;
  endfor;
  for j: sram_index_t do
    if j < st.queue[bank].sram_count then
      if st.queue[bank].sram[j].source = source then
        st.queue[bank].sram[j].older := st.queue[bank].sram[j].older - 1;
      endif;
    endif;
  endfor;
  if st.queue[bank].staged & st.queue[bank].staging.source = source then
    st.queue[bank].staging.older := st.queue[bank].staging.older - 1;
  endif;
  for k: stage_t do
    if st.queue[bank].refill[k].valid & st.queue[bank].refill[k].entry.source = source then
      st.queue[bank].refill[k].entry.older := st.queue[bank].refill[k].entry.older - 1;
    endif;
  endfor;
end;

function live(var st: state_t; source: source_t; bank: bank_t): older_t;
var
  n: older_t;
begin
  n := 0;
  if st.tagged.valid & st.tagged.bank = bank & st.tagged.entry.source = source then
    n := n + 1;
  endif;
  for j: slot_t do
    if j < st.queue[bank].window_count then
      if !st.queue[bank].window[j].reserved & st.queue[bank].window[j].entry.source = source then
        n := n + 1;
      endif;
    endif;
  endfor;
  for j: sram_index_t do
    if j < st.queue[bank].sram_count then
      if st.queue[bank].sram[j].source = source then
        n := n + 1;
      endif;
    endif;
  endfor;
  if st.queue[bank].staged & st.queue[bank].staging.source = source then
    n := n + 1;
  endif;
  for k: stage_t do
    if st.queue[bank].refill[k].valid & st.queue[bank].refill[k].entry.source = source then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function bank_live(var st: state_t; bank: bank_t): wide_t;
var
  n: wide_t;
begin
  n := 0;
  for x: source_t do
    n := n + live(st, x, bank);
  endfor;
  return n;
end;

-- one clock cycle

procedure cycle(var s: state_t; send: boolean; source: source_t; bank: bank_t; row: row_t; write: boolean; ready: boolean);
var
  c: state_t;
  e: entry_t;
  picked: entry_t;
  candidate: array [bank_t] of boolean;
  hw_valid: boolean;
  hw_bank: bank_t;
  spec_valid: boolean;
  spec_bank: bank_t;
  spec_slot: slot_t;
  win_bank: bank_t;
  win_slot: slot_t;
  win_hit: boolean;
  g: wide_t;
  counting: boolean;
  v_hold: boolean;
  advance: boolean;
  v_next: wide_t;
  found: boolean;
  best: slot_t;
  head: command_t;
  enqueue: boolean;
  bypass: boolean;
  want_refill: boolean;
  read_refill: boolean;
  landing: refill_rec;
  keep: boolean;
  loaded: array [bank_t] of boolean;
  moves: boolean;
  table: hw_tag_t;
  hw_max: hw_tag_t;
  hw_sum: hw_tag_t;
  hw_finish: hw_tag_t;
  spec_finish: wide_t;
  p: source_t;
begin
  c := s;

  -- virtual time
  v_hold := false;
  for b: bank_t do
    for j: slot_t do
      if j < c.queue[b].window_count then
        if !c.queue[b].window[j].reserved & far_below(c.queue[b].window[j].entry.tag, 0, H) then
          v_hold := true;
        endif;
      endif;
    endfor;
    if c.queue[b].kept then
      if far_below(c.queue[b].kept_tag, 0, H) then
        v_hold := true;
      endif;
    endif;
  endfor;
#ifdef NO_V_HOLD
  v_hold := false;
#endif
  advance := c.prescale = V_PRESCALE & !v_hold;
  if advance then
    v_next := 1;
  else
    v_next := 0;
  endif;
  if c.prescale = V_PRESCALE then
    s.prescale := 0;
  else
    s.prescale := c.prescale + 1;
  endif;

  -- pick among the registered offers
  hw_valid := false;
  undefine hw_bank;
  for b: bank_t do
#ifdef CREDIT_WITHOUT_PULSE
    candidate[b] := c.queue[b].offer_valid & c.credit > 0;
#else
    candidate[b] := c.queue[b].offer_valid & credit_free(c);
#endif
#ifdef BANK_FREE_WITHOUT_PULSE
    candidate[b] := candidate[b] & !c.queue[b].waiting;
#else
    candidate[b] := candidate[b] & !waiting_now(c, b);
#endif
#ifndef NO_ISSUED_FLAG
    candidate[b] := candidate[b] & !c.queue[b].issued;
#endif
#ifdef OFFER_BY_TAG
    candidate[b] := candidate[b] & spec_eligible(c, b, c.queue[b].offer);
#endif
    if candidate[b] then
      assert c.queue[b].offer < c.queue[b].window_count & !c.queue[b].window[c.queue[b].offer].reserved
        "offer points at no live entry";
      if !hw_valid then
        hw_valid := true;
        hw_bank := b;
      elsif lower(c.queue[b].window[c.queue[b].offer].entry.tag,
                  c.queue[hw_bank].window[c.queue[hw_bank].offer].entry.tag) then
        hw_bank := b;
      endif;
    endif;
  endfor;

  -- reference pick
  spec_valid := false;
  undefine spec_bank;
  undefine spec_slot;
  if credit_free(c) then
    for b: bank_t do
      for i: slot_t do
        if spec_eligible(c, b, i) then
          if !spec_valid then
            spec_valid := true;
            spec_bank := b;
            spec_slot := i;
          elsif lower(c.queue[b].window[i].entry.tag,
                      c.queue[spec_bank].window[spec_slot].entry.tag) then
            spec_bank := b;
            spec_slot := i;
          endif;
        endif;
      endfor;
    endfor;
  endif;
  assert hw_valid = spec_valid "pick differs from the lowest eligible rule (issue or not)";
  if hw_valid then
    assert hw_bank = spec_bank & c.queue[hw_bank].offer = spec_slot
      "pick differs from the lowest eligible rule (winner)";
  endif;

  -- issue
  if hw_valid then
    win_bank := hw_bank;
    win_slot := c.queue[hw_bank].offer;
    picked := c.queue[win_bank].window[win_slot].entry;
    win_hit := is_hit(c.queue[win_bank], picked.row);
    assert picked.older = 0 "order per source and bank broken";
    assert c.queue[win_bank].window[win_slot].hit = win_hit "stale row-hit bit at the pick";
  else
    undefine win_bank;
    undefine win_slot;
    undefine picked;
    win_hit := false;
    keep := false;
  endif;

  -- bank timers, rows and flags
  for b: bank_t do
    counting := !c.queue[b].waiting | (c.pulse.valid & c.pulse.bank = b);
#ifdef NO_TIMER_HOLD
    counting := true;
#endif
    if counting then
      s.queue[b].act := dec(c.queue[b].act);
      s.queue[b].pre := dec(c.queue[b].pre);
      s.queue[b].rd := dec(c.queue[b].rd);
      s.queue[b].wr := dec(c.queue[b].wr);
    endif;
    s.queue[b].gap_act := dec(c.queue[b].gap_act);
    s.queue[b].gap_pre := dec(c.queue[b].gap_pre);
    s.queue[b].gap_rd := dec(c.queue[b].gap_rd);
    s.queue[b].gap_wr := dec(c.queue[b].gap_wr);
    s.queue[b].issued := hw_valid & b = win_bank;
    if c.pulse.valid & c.pulse.bank = b then
      s.queue[b].waiting := false;
    endif;
  endfor;
  if hw_valid then
    g := extra(picked.source);
    if !win_hit then
      s.queue[win_bank].act := T_ACT;
    endif;
    if picked.write then
      s.queue[win_bank].pre := T_WR_PRE + g;
      s.queue[win_bank].rd := T_WR_RD + g;
      s.queue[win_bank].wr := T_WR_WR + g;
    else
      s.queue[win_bank].pre := T_RD_PRE + g;
      s.queue[win_bank].rd := T_RD_RD + g;
      s.queue[win_bank].wr := T_RD_WR + g;
    endif;
    s.queue[win_bank].row_open := true;
    s.queue[win_bank].open_row := picked.row;
    s.queue[win_bank].waiting := true;
    s.queue[win_bank].count := c.queue[win_bank].count - 1;
    window_remove(s.queue[win_bank], win_slot);
#ifdef NO_HOLD_AFTER_ISSUE
    keep := false;
#else
    keep := true;
#endif
    for j: slot_t do
      if j < s.queue[win_bank].window_count then
        if !s.queue[win_bank].window[j].reserved then
          keep := false;
        endif;
      endif;
    endfor;
    for j: slot_t do
      if j < s.queue[win_bank].window_count then
        if !s.queue[win_bank].window[j].reserved then
          s.queue[win_bank].window[j].hit := s.queue[win_bank].window[j].entry.row = picked.row;
        endif;
      endif;
    endfor;
  endif;

  -- east side: departure pulse, transfer, buffer entry
  s.credit := c.credit;
  if c.pulse.valid then
    assert c.queue[c.pulse.bank].waiting "departure pulse for a bank with no command waiting";
    assert c.credit < CREDITS "departure pulse with every credit free";
    s.credit := s.credit + 1;
  endif;
  if hw_valid then
    s.credit := s.credit - 1;
  endif;
  undefine s.pulse;
  s.pulse.valid := false;
  if c.buffer_count > 0 & ready then
    head := c.buffer[0];
    if head.miss then
      assert c.queue[head.bank].gap_act <= 1 & c.queue[head.bank].gap_pre <= 1
        "row miss closer than its reload to the previous command of the bank";
    elsif head.write then
      assert c.queue[head.bank].gap_wr <= 1 "row-hit write closer than its reload";
    else
      assert c.queue[head.bank].gap_rd <= 1 "row-hit read closer than its reload";
    endif;
    g := extra(head.source);
    if head.miss then
      s.queue[head.bank].gap_act := T_ACT;
    endif;
    if head.write then
      s.queue[head.bank].gap_pre := T_WR_PRE + g;
      s.queue[head.bank].gap_rd := T_WR_RD + g;
      s.queue[head.bank].gap_wr := T_WR_WR + g;
    else
      s.queue[head.bank].gap_pre := T_RD_PRE + g;
      s.queue[head.bank].gap_rd := T_RD_RD + g;
      s.queue[head.bank].gap_wr := T_RD_WR + g;
    endif;
    s.pulse := head;
    for j: buffer_index_t do
      if j < c.buffer_count - 1 then
        s.buffer[j] := c.buffer[j + 1];
      endif;
    endfor;
    undefine s.buffer[c.buffer_count - 1];
    s.buffer_count := c.buffer_count - 1;
  endif;
  if c.mux.valid then
    assert s.buffer_count < CREDITS "east buffer overrun";
    s.buffer[s.buffer_count] := c.mux;
    s.buffer_count := s.buffer_count + 1;
  endif;
  undefine s.mux;
  s.mux.valid := false;
  if hw_valid then
    s.mux.valid := true;
    s.mux.bank := win_bank;
    s.mux.miss := !win_hit;
    s.mux.write := picked.write;
    s.mux.source := picked.source;
  endif;

  -- per-bank offers for the next cycle
  for b: bank_t do
    found := false;
    undefine best;
    for i: slot_t do
      if i < c.queue[b].window_count then
        if offer_eligible(c, b, i, v_next) then
          if !found then
            found := true;
            best := i;
          elsif lower(c.queue[b].window[i].entry.tag, c.queue[b].window[best].entry.tag) then
            best := i;
          endif;
        endif;
      endif;
    endfor;
    s.queue[b].offer_valid := found;
    if found then
      s.queue[b].offer := best;
    else
      undefine s.queue[b].offer;
    endif;
  endfor;

  -- enqueue, refill and staging per bank
  for b: bank_t do
    for j: slot_t do
      if j < s.queue[b].window_count then
        if !s.queue[b].window[j].reserved then
          s.queue[b].window[j].fresh := false;
        endif;
      endif;
    endfor;

    landing := c.queue[b].refill[REFILL_STAGES - 1];
    loaded[b] := false;
    for k: stage_t do
      if k >= 1 then
        s.queue[b].refill[k] := c.queue[b].refill[k - 1];
      endif;
    endfor;
    undefine s.queue[b].refill[0];
    s.queue[b].refill[0].valid := false;
    if landing.valid then
      loaded[b] := true;
#if defined(NO_RESERVATION)
      window_append(s.queue[b], false, landing.entry, is_hit(s.queue[b], landing.entry.row));
#elif defined(STALE_HIT)
      window_land(s.queue[b], landing.entry, is_hit(c.queue[b], landing.entry.row));
#else
      window_land(s.queue[b], landing.entry, is_hit(s.queue[b], landing.entry.row));
#endif
    endif;

    enqueue := c.tagged.valid & c.tagged.bank = b;
    bypass := enqueue & c.queue[b].window_count < DEPTH & c.queue[b].sram_count = 0;
#ifdef NO_RESERVATION
    want_refill := c.queue[b].sram_count > 0 & c.queue[b].window_count + in_flight(c.queue[b]) < DEPTH;
#else
    want_refill := c.queue[b].sram_count > 0 & c.queue[b].window_count < DEPTH;
    bypass := bypass & !c.queue[b].staged;
#ifndef BYPASS_IGNORES_REFILL
    bypass := bypass & !refills_in_flight(c.queue[b]);
#endif
#endif
    read_refill := false;

    if bypass then
      loaded[b] := true;
      assert !far_below(c.tagged.entry.tag, v_next, H) "bypass arrives more than H below V";
#ifdef STALE_HIT
      window_append(s.queue[b], false, c.tagged.entry, is_hit(c.queue[b], c.tagged.entry.row));
#else
      window_append(s.queue[b], false, c.tagged.entry, is_hit(s.queue[b], c.tagged.entry.row));
#endif
    elsif enqueue then
      if c.queue[b].staged then
#ifdef REFILL_FIRST
        if want_refill then
          read_refill := true;
        else
          sram_push(s.queue[b], c.queue[b].staging);
        endif;
#else
        sram_push(s.queue[b], c.queue[b].staging);
#endif
        s.queue[b].staging := c.tagged.entry;
      elsif want_refill then
        read_refill := true;
        s.queue[b].staged := true;
        s.queue[b].staging := c.tagged.entry;
      else
        sram_push(s.queue[b], c.tagged.entry);
      endif;
    else
      if want_refill then
        read_refill := true;
      elsif c.queue[b].staged then
        sram_push(s.queue[b], c.queue[b].staging);
        s.queue[b].staged := false;
        undefine s.queue[b].staging;
      endif;
    endif;

    if loaded[b] then
      s.queue[b].kept := false;
      undefine s.queue[b].kept_tag;
    endif;

    if read_refill then
      sram_pop(s.queue[b], e);
      s.queue[b].refill[0].valid := true;
      s.queue[b].refill[0].entry := e;
      undefine e;
#ifndef NO_RESERVATION
      window_append(s.queue[b], true, e, false);
#endif
    endif;
  endfor;

  -- tag unit
  moves := c.west.valid & c.queue[c.west.bank].count < CAPACITY;
  undefine s.tagged;
  s.tagged.valid := false;
  if moves then
    p := c.west.source;
    table := c.last[p];
#ifndef NO_TABLE_BYPASS
    if c.tagged.valid & c.tagged.entry.source = p then
      table := wrap(c.tagged.entry.tag);
    endif;
#endif
    if lower(table, 0) then
      hw_max := 0;
    else
      hw_max := table;
    endif;
    hw_sum := wrap(hw_max + increment(p) * (extra(p) + 1));
#ifdef NO_LEAD_LIMIT
    hw_finish := hw_sum;
#else
    if lower(hw_sum, LEAD) then
      hw_finish := hw_sum;
    else
      hw_finish := LEAD;
    endif;
#endif
    if c.spec_last[p] > 0 then
      spec_finish := c.spec_last[p] + increment(p) * (extra(p) + 1);
    else
      spec_finish := increment(p) * (extra(p) + 1);
    endif;
#ifndef NO_LEAD_LIMIT
    if spec_finish > LEAD then
      spec_finish := LEAD;
    endif;
#endif
    assert wrap(spec_finish) = hw_finish "finish tag differs from the formula";
    s.spec_last[p] := spec_finish;
    s.tagged.valid := true;
    s.tagged.bank := c.west.bank;
    s.tagged.entry.source := p;
    s.tagged.entry.row := c.west.row;
    s.tagged.entry.write := c.west.write;
    s.tagged.entry.tag := spec_finish;
    s.tagged.entry.older := c.west.older;
    s.queue[c.west.bank].count := s.queue[c.west.bank].count + 1;
  endif;

  -- an issued entry that leaves its window empty stays in the V test until the next one arrives
  if keep then
    if !loaded[win_bank] & s.queue[win_bank].count > 0 then
      s.queue[win_bank].kept := true;
      s.queue[win_bank].kept_tag := picked.tag;
    endif;
  endif;

  -- table write and sweep
  if c.tagged.valid then
    s.last[c.tagged.entry.source] := wrap(c.tagged.entry.tag);
  endif;
  p := c.sweep;
#if defined(SWEEP_WINS)
  if far_below(c.last[p], 0, SWEEP) then
    s.last[p] := wrap(-SWEEP);
  endif;
#elif !defined(NO_SWEEP)
  if !(c.tagged.valid & c.tagged.entry.source = p) & far_below(c.last[p], 0, SWEEP) then
    s.last[p] := wrap(-SWEEP);
  endif;
#endif
  s.sweep := (p + 1) % SOURCES;

  -- input register
  if moves | !c.west.valid then
    undefine s.west;
    s.west.valid := false;
  endif;
  if hw_valid then
    age(s, picked.source, win_bank);
  endif;
  if send then
    s.budget[source] := c.budget[source] - 1;
    s.west.valid := true;
    s.west.source := source;
    s.west.bank := bank;
    s.west.row := row;
    s.west.write := write;
    s.west.older := live(s, source, bank);
  endif;

  if advance then
    shift_tags(s);
  endif;
end;

-- source 0 reads and source 1 writes. Each source uses its own row in
-- every bank, or both use row 0 with ONE_ROW, or source 0 alternates
-- between the rows with ALTERNATE_ROWS.

ruleset send: boolean; source: source_t; bank: bank_t; ready: boolean do
  rule "cycle"
    (!send | ((!s.west.valid | s.queue[s.west.bank].count < CAPACITY) & s.budget[source] > 0 & bank < TRAFFIC_BANKS))
    & (send | (source = 0 & bank = 0))
    & (ready | s.buffer_count > 0)
  ==>
  begin
#if defined(ONE_ROW)
    cycle(s, send, source, bank, 0, source = 1, ready);
#elif defined(ALTERNATE_ROWS)
    cycle(s, send, source, bank, (source = 0 ? s.budget[0] % 2 : 1), source = 1, ready);
#else
    cycle(s, send, source, bank, source, source = 1, ready);
#endif
  end;
end;

startstate "reset"
begin
  undefine s;
  s.west.valid := false;
  s.tagged.valid := false;
  for x: source_t do
    if x = 0 then
      s.budget[x] := BUDGET;
    else
      s.budget[x] := SECOND_BUDGET;
    endif;
    s.last[x] := 0;
    s.spec_last[x] := 0;
  endfor;
  s.sweep := 0;
  s.prescale := 0;
  for b: bank_t do
    s.queue[b].count := 0;
    s.queue[b].window_count := 0;
    s.queue[b].sram_count := 0;
    s.queue[b].staged := false;
    for k: stage_t do
      s.queue[b].refill[k].valid := false;
    endfor;
    s.queue[b].row_open := false;
    s.queue[b].act := 0;
    s.queue[b].pre := 0;
    s.queue[b].rd := 0;
    s.queue[b].wr := 0;
    s.queue[b].gap_act := 0;
    s.queue[b].gap_pre := 0;
    s.queue[b].gap_rd := 0;
    s.queue[b].gap_wr := 0;
    s.queue[b].issued := false;
    s.queue[b].kept := false;
    s.queue[b].waiting := false;
    s.queue[b].offer_valid := false;
  endfor;
  s.credit := CREDITS;
  s.mux.valid := false;
  s.buffer_count := 0;
  s.pulse.valid := false;
end;

-- checks on every state

function span_ok(var st: state_t; limit: wide_t): boolean;
var
  low: wide_t;
  high: wide_t;
  any: boolean;
  t: wide_t;
begin
  low := 0;
  high := 0;
  any := false;
  for b: bank_t do
    for j: slot_t do
      if j < st.queue[b].window_count then
        if !st.queue[b].window[j].reserved then
          t := st.queue[b].window[j].entry.tag;
          if !any | t < low then low := t; endif;
          if !any | t > high then high := t; endif;
          any := true;
        endif;
      endif;
    endfor;
    for j: sram_index_t do
      if j < st.queue[b].sram_count then
        t := st.queue[b].sram[j].tag;
        if !any | t < low then low := t; endif;
        if !any | t > high then high := t; endif;
        any := true;
      endif;
    endfor;
    if st.queue[b].staged then
      t := st.queue[b].staging.tag;
      if !any | t < low then low := t; endif;
      if !any | t > high then high := t; endif;
      any := true;
    endif;
    for k: stage_t do
      if st.queue[b].refill[k].valid then
        t := st.queue[b].refill[k].entry.tag;
        if !any | t < low then low := t; endif;
        if !any | t > high then high := t; endif;
        any := true;
      endif;
    endfor;
  endfor;
  if st.tagged.valid then
    t := st.tagged.entry.tag;
    if !any | t < low then low := t; endif;
    if !any | t > high then high := t; endif;
    any := true;
  endif;
  return !any | (high - low <= limit & low >= -BELOW & low > -HALF & high < HALF);
end;

invariant "span of live tags within SPAN, below half the tag space"
  span_ok(s, SPAN);

invariant "request count per bank"
  forall b: bank_t do s.queue[b].count = bank_live(s, b) end;

#ifndef NO_RESERVATION
invariant "one reserved window slot per refill in flight"
  forall b: bank_t do
    (exists j: slot_t do j < s.queue[b].window_count & s.queue[b].window[j].reserved end)
    = refills_in_flight(s.queue[b])
  end;
#endif

invariant "staging register only behind the SRAM queue or a refill"
  forall b: bank_t do
    s.queue[b].staged -> (s.queue[b].sram_count > 0 | refills_in_flight(s.queue[b]))
  end;

invariant "row-hit bits match the open row"
  forall b: bank_t do forall j: slot_t do
    (j < s.queue[b].window_count & !s.queue[b].window[j].reserved)
    -> s.queue[b].window[j].hit = is_hit(s.queue[b], s.queue[b].window[j].entry.row)
  end end;

invariant "credits"
  s.credit + s.buffer_count + (s.mux.valid ? 1 : 0) + (s.pulse.valid ? 1 : 0) = CREDITS;

invariant "waiting flag matches the east side"
  forall b: bank_t do
    s.queue[b].waiting =
      ((s.mux.valid & s.mux.bank = b) | (s.pulse.valid & s.pulse.bank = b)
       | exists j: 0..CREDITS-1 do j < s.buffer_count & s.buffer[j].bank = b end)
  end;

-- deadlock check. Liveness is proved too slowly at this size, so a
-- potential is used instead: the stages that live requests still have to
-- pass. With no new requests and cmd_ready high it can only fall, and it
-- must fall within PROGRESS cycles of every state. Each state on that path
-- is itself reachable and checked, so every state drains.

function potential(var st: state_t): wide_t;
var
  n: wide_t;
begin
  n := 0;
  if st.west.valid then n := n + 10; endif;
  if st.tagged.valid then n := n + 9; endif;
  for b: bank_t do
    if st.queue[b].staged then n := n + 8; endif;
    n := n + 7 * st.queue[b].sram_count;
    for k: stage_t do
      if st.queue[b].refill[k].valid then n := n + 6 - k; endif;
    endfor;
    for j: slot_t do
      if j < st.queue[b].window_count then
        if !st.queue[b].window[j].reserved then n := n + 4; endif;
      endif;
    endfor;
  endfor;
  if st.mux.valid then n := n + 3; endif;
  n := n + 2 * st.buffer_count;
  if st.pulse.valid then n := n + 1; endif;
  return n;
end;

function progresses(var st: state_t): boolean;
var
  future: state_t;
  start: wide_t;
begin
  start := potential(st);
  if start = 0 then
    return true;
  endif;
  future := st;
  for n: 1..PROGRESS do
    cycle(future, false, 0, 0, 0, false, true);
    if potential(future) < start then
      return true;
    endif;
  endfor;
  return false;
end;

invariant "progress with cmd_ready high and no new requests"
  progresses(s);
