-- picker pipeline of both pseudo-channels, one rule firing per core cycle

const
  PCS: 2;
  BANKS: 2;
  WINDOW_DEPTH: 2;
  STORE: 4;
  WB_ENTRIES: 2;
  BEATS: 2;

  -- reference timing scaled down, orderings kept
  T_RCD: 2;
  T_RAS: 3;
  T_RP: 1;
  T_RC: 4;
  T_RRD: 2;
  T_WR: 1;
  READ_LATENCY: 3;
  WRITE_LATENCY: 2;
  T_WTR: 1;
  T_RTW: 3;
  T_RFC: 2;
  T_REFI: 16;
  POSTPONE_LIMIT: 2;
  LANE_GAP: 2;
  REFRESH: true;
  WRITE_BUDGET: 3;
  READ_BUDGET: 3;
  LANE_BUDGET: 2;
  DRAIN_BOUND: 40;

  -- false: the pick reads tables that miss the command in the issue register
  LIVE_PICK: true;
  -- false: both pseudo-channels pick against the same tables in one cycle
  PC1_SEES_PC0_PICK: true;
  -- true: a RD picked before its lane went down may not reach the pins
  NO_READ_AFTER_DOWN: false;
  -- true: a read ACT that reaches the pins after its lane went down opens a bank to be precharged
  ABANDON_ACT_AFTER_DOWN: true;
  -- false: a write-buffer entry is freed at its WRA
  WB_FREE_AFTER_READOUT: true;

type
  pc_t: 0..PCS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..WINDOW_DEPTH-1;
  wb_t: scalarset(WB_ENTRIES);
  store_index_t: 0..STORE-1;
  count_t: 0..BEATS;
  age_t: 0..T_RC;
  left_t: 0..WRITE_LATENCY+1+T_WR;
  bus_t: 1..WRITE_LATENCY;

  bank_state_t: enum { B_IDLE, B_OPEN, B_PRECHARGING, B_REFRESHING };

  bank_rec: record
    state: bank_state_t;
    since_act: age_t;
    left: left_t;
    columns: count_t;
    write: boolean;
    entry: entry_t;
    wb: wb_t;
    abandon: boolean;
  end;

  pc_rec: record
    bank: array[bank_t] of bank_rec;
    since_act: 0..T_RRD;
    read_wait: 0..WRITE_LATENCY+1+T_WTR;
    write_wait: 0..T_RTW;
    owed: 0..POSTPONE_LIMIT;
  end;

  -- write beat on its way out of the write buffer
  bus_beat: record
    valid: boolean;
    wb: wb_t;
    owner: boolean;
    last: boolean;
  end;

  -- everything a command updates and the next pick reads
  tables_t: record
    pc: array[pc_t] of pc_rec;
    bus: array[bus_t] of bus_beat;
    read_pc: pc_t;
    read_gap: 0..LANE_GAP+1;
    refi: 0..T_REFI-1;
    wb: array[wb_t] of record
      busy: boolean;
      pending: boolean;
      owner: boolean;
      pc: pc_t;
      bank: bank_t;
    end;
    write_head: array[pc_t] of boolean;
    write_entry: array[pc_t] of wb_t;
    store: array[pc_t] of record
      fill: 0..STORE;
      entry: array[store_index_t] of wb_t;
    end;
    window: array[entry_t] of record
      valid: boolean;
      pc: pc_t;
      bank: bank_t;
      own: boolean;
      wb: wb_t;
      owner: boolean;
      pending: boolean;
      landing: 0..WRITE_LATENCY+1;
      started: boolean;
    end;
  end;

  op_t: enum { NOP, ACT_WRITE, ACT_READ, COLUMN, PRE, REF };

  -- the queue head moves into the store with the command of the same cycle
  command_t: record
    op: op_t;
    bank: bank_t;
    entry: entry_t;
    wb: wb_t;
    fill: boolean;
    fill_entry: wb_t;
  end;

  choice_t: 0..STORE+WINDOW_DEPTH+2*BANKS+1;

var
  live: tables_t;
  issue: array[pc_t] of command_t;
  lane_up: array[pc_t] of boolean;
  writes_left: 0..WRITE_BUDGET;
  reads_left: 0..READ_BUDGET;
  lane_events_left: 0..LANE_BUDGET;
  picked: boolean;
  pick0: command_t;
  quiet: 0..DRAIN_BOUND;

-- choices: NOP, ACT of a held write, ACT of a window entry, column, PRE, REF
function command_of(t: tables_t; p: pc_t; c: choice_t): command_t;
var m: command_t;
begin
  undefine m;
  m.op := NOP;
  m.fill := t.write_head[p] & t.store[p].fill < STORE;
  if m.fill then
    m.fill_entry := t.write_entry[p];
  endif;
  if c = 0 then
    m.op := NOP;
  elsif c <= STORE then
    m.op := ACT_WRITE;
    if c - 1 < t.store[p].fill then
      m.wb := t.store[p].entry[c - 1];
      m.bank := t.wb[m.wb].bank;
    endif;
  elsif c <= STORE + WINDOW_DEPTH then
    m.op := ACT_READ;
    m.entry := c - STORE - 1;
    if t.window[m.entry].valid then
      m.bank := t.window[m.entry].bank;
    endif;
  elsif c <= STORE + WINDOW_DEPTH + BANKS then
    m.op := COLUMN;
    m.bank := c - STORE - WINDOW_DEPTH - 1;
  elsif c <= STORE + WINDOW_DEPTH + 2 * BANKS then
    m.op := PRE;
    m.bank := c - STORE - WINDOW_DEPTH - BANKS - 1;
  else
    m.op := REF;
  endif;
  return m;
end;

-- DRAM command rules between commands at the pins
function legal(t: tables_t; p: pc_t; m: command_t): boolean;
begin
  switch m.op
    case NOP:
      return true;
    case ACT_WRITE, ACT_READ:
      return t.pc[p].bank[m.bank].state = B_IDLE
           & t.pc[p].bank[m.bank].since_act >= T_RC
           & t.pc[p].since_act >= T_RRD;
    case COLUMN:
      if t.pc[p].bank[m.bank].state != B_OPEN then
        return false;
      endif;
      if t.pc[p].bank[m.bank].since_act < T_RCD | t.pc[p].bank[m.bank].columns >= BEATS then
        return false;
      endif;
      if t.pc[p].bank[m.bank].write then
        return t.pc[p].write_wait = 0 & !t.bus[WRITE_LATENCY].valid;
      else
        return t.pc[p].read_wait = 0 & (t.read_gap > LANE_GAP | t.read_pc = p);
      endif;
    case PRE:
      return t.pc[p].bank[m.bank].state = B_OPEN
           & t.pc[p].bank[m.bank].since_act >= T_RAS
           & (t.pc[p].bank[m.bank].write -> t.pc[p].bank[m.bank].left = 0);
    case REF:
      return forall k: bank_t do t.pc[p].bank[k].state = B_IDLE endforall;
  endswitch;
  return false;
end;

-- a read waits while the write-buffer entry it names is pending for its own bundle
function held(t: tables_t; e: entry_t): boolean;
begin
  return t.window[e].own & t.wb[t.window[e].wb].pending & t.wb[t.window[e].wb].owner = t.window[e].owner;
end;

-- picker policy on top of the command rules; any held write may be activated
function wanted(t: tables_t; p: pc_t; m: command_t): boolean;
begin
  switch m.op
    case NOP:
      return true;
    case ACT_WRITE:
      return !isundefined(m.wb) & t.pc[p].owed < POSTPONE_LIMIT;
    case ACT_READ:
      return t.window[m.entry].valid & t.window[m.entry].pc = p & !t.window[m.entry].started
           & !held(t, m.entry) & lane_up[p] & t.pc[p].owed < POSTPONE_LIMIT;
    case COLUMN:
      return t.pc[p].bank[m.bank].state = B_OPEN & !t.pc[p].bank[m.bank].abandon
           & (t.pc[p].bank[m.bank].write | lane_up[p]);
    case PRE:
      return t.pc[p].bank[m.bank].state = B_OPEN & t.pc[p].bank[m.bank].abandon;
    case REF:
      return t.pc[p].owed > 0;
  endswitch;
  return false;
end;

procedure take_from_store(var t: tables_t; p: pc_t; x: wb_t);
var found: boolean;
begin
  found := false;
  for i: store_index_t do
    if i < t.store[p].fill then
      if !found & t.store[p].entry[i] = x then
        found := true;
      endif;
      if found & i + 1 < t.store[p].fill then
        t.store[p].entry[i] := t.store[p].entry[i + 1];
      endif;
    endif;
  end;
  if found then
    t.store[p].fill := t.store[p].fill - 1;
    undefine t.store[p].entry[t.store[p].fill];
  endif;
end;

-- a command at the pins updates the tables
procedure apply(var t: tables_t; p: pc_t; m: command_t);
var k: bank_t; x: wb_t;
begin
  switch m.op
    case NOP:
    case REF:
      for j: bank_t do
        t.pc[p].bank[j].state := B_REFRESHING;
        t.pc[p].bank[j].left := T_RFC;
      end;
      t.pc[p].owed := t.pc[p].owed - 1;
    case ACT_WRITE, ACT_READ:
      k := m.bank;
      t.pc[p].bank[k].state := B_OPEN;
      t.pc[p].bank[k].since_act := 0;
      t.pc[p].bank[k].columns := 0;
      t.pc[p].bank[k].left := 0;
      t.pc[p].bank[k].abandon := false;
      t.pc[p].since_act := 0;
      if m.op = ACT_WRITE then
        t.pc[p].bank[k].write := true;
        t.pc[p].bank[k].wb := m.wb;
        take_from_store(t, p, m.wb);
      else
        assert !t.window[m.entry].pending "read ACT before the WRA of its own write";
        t.pc[p].bank[k].write := false;
        t.pc[p].bank[k].entry := m.entry;
        t.window[m.entry].started := true;
        if ABANDON_ACT_AFTER_DOWN & !lane_up[p] then
          t.pc[p].bank[k].abandon := true;
        endif;
      endif;
    case COLUMN:
      k := m.bank;
      t.pc[p].bank[k].columns := t.pc[p].bank[k].columns + 1;
      if t.pc[p].bank[k].write then
        x := t.pc[p].bank[k].wb;
        t.bus[WRITE_LATENCY].valid := true;
        t.bus[WRITE_LATENCY].wb := x;
        t.bus[WRITE_LATENCY].owner := t.wb[x].owner;
        t.bus[WRITE_LATENCY].last := t.pc[p].bank[k].columns = BEATS;
        t.pc[p].read_wait := WRITE_LATENCY + 1 + T_WTR;
        if t.pc[p].bank[k].columns = BEATS then
          -- WRA: write recovery before the auto-precharge, and the pending bit clears
          t.pc[p].bank[k].left := WRITE_LATENCY + 1 + T_WR;
          t.wb[x].pending := false;
          if !WB_FREE_AFTER_READOUT then
            t.wb[x].busy := false;
          endif;
          for e: entry_t do
            if t.window[e].valid & t.window[e].own & t.window[e].wb = x
               & t.window[e].owner = t.wb[x].owner & t.window[e].pending then
              t.window[e].pending := false;
              t.window[e].landing := WRITE_LATENCY + 1;
            endif;
          end;
        endif;
      else
        assert t.window[t.pc[p].bank[k].entry].landing = 0 "RD before the write data of its bundle reached the DRAM";
        t.pc[p].write_wait := T_RTW;
        t.read_pc := p;
        t.read_gap := 0;
        if t.pc[p].bank[k].columns = BEATS then
          t.window[t.pc[p].bank[k].entry].valid := false;
        endif;
      endif;
    case PRE:
      k := m.bank;
      t.pc[p].bank[k].state := B_PRECHARGING;
      t.pc[p].bank[k].left := T_RP;
      -- a read stopped before its first RD goes back to the window
      if !t.pc[p].bank[k].write & t.pc[p].bank[k].columns = 0 then
        t.window[t.pc[p].bank[k].entry].started := false;
      elsif !t.pc[p].bank[k].write then
        t.window[t.pc[p].bank[k].entry].valid := false;
      endif;
  endswitch;

  -- store update after the take, so the head fills the first free slot
  if m.fill & t.store[p].fill < STORE then
    t.store[p].entry[t.store[p].fill] := m.fill_entry;
    t.store[p].fill := t.store[p].fill + 1;
    if t.write_head[p] & t.write_entry[p] = m.fill_entry then
      t.write_head[p] := false;
    endif;
  endif;
end;

-- one clock edge of every timer
procedure advance(var t: tables_t);
begin
  for p: pc_t do
    for k: bank_t do
      if t.pc[p].bank[k].since_act < T_RC then
        t.pc[p].bank[k].since_act := t.pc[p].bank[k].since_act + 1;
      endif;
      switch t.pc[p].bank[k].state
        case B_OPEN:
          if t.pc[p].bank[k].left > 0 then
            t.pc[p].bank[k].left := t.pc[p].bank[k].left - 1;
          endif;
          if t.pc[p].bank[k].columns = BEATS & t.pc[p].bank[k].left = 0
             & t.pc[p].bank[k].since_act >= T_RAS then
            t.pc[p].bank[k].state := B_PRECHARGING;
            t.pc[p].bank[k].left := T_RP - 1;
          endif;
        case B_PRECHARGING, B_REFRESHING:
          if t.pc[p].bank[k].left > 1 then
            t.pc[p].bank[k].left := t.pc[p].bank[k].left - 1;
          else
            t.pc[p].bank[k].state := B_IDLE;
          endif;
      endswitch;
    end;
    if t.pc[p].since_act < T_RRD then
      t.pc[p].since_act := t.pc[p].since_act + 1;
    endif;
    if t.pc[p].read_wait > 0 then
      t.pc[p].read_wait := t.pc[p].read_wait - 1;
    endif;
    if t.pc[p].write_wait > 0 then
      t.pc[p].write_wait := t.pc[p].write_wait - 1;
    endif;
  end;

  -- the beat leaving the bus was read out of its entry; the last one frees the entry
  if t.bus[1].valid then
    assert t.wb[t.bus[1].wb].busy & t.wb[t.bus[1].wb].owner = t.bus[1].owner
      "write beat read from an entry its bundle no longer holds";
    if t.bus[1].last & WB_FREE_AFTER_READOUT then
      t.wb[t.bus[1].wb].busy := false;
    endif;
  endif;
  for d: bus_t do
    if d < WRITE_LATENCY then
      t.bus[d] := t.bus[d + 1];
    else
      undefine t.bus[d];
      t.bus[d].valid := false;
    endif;
  end;

  for e: entry_t do
    if t.window[e].valid & t.window[e].landing > 0 then
      t.window[e].landing := t.window[e].landing - 1;
    endif;
  end;
  if t.read_gap <= LANE_GAP then
    t.read_gap := t.read_gap + 1;
  endif;
  if !REFRESH then
    t.refi := 0;
  elsif t.refi = T_REFI - 1 then
    t.refi := 0;
    for p: pc_t do
      assert t.pc[p].owed < POSTPONE_LIMIT "more refreshes owed than the postponement limit";
      t.pc[p].owed := t.pc[p].owed + 1;
    end;
  else
    t.refi := t.refi + 1;
  endif;
end;

procedure tidy(var t: tables_t);
begin
  for p: pc_t do
    for k: bank_t do
      if t.pc[p].bank[k].state = B_IDLE then
        undefine t.pc[p].bank[k].columns;
        undefine t.pc[p].bank[k].write;
        undefine t.pc[p].bank[k].entry;
        undefine t.pc[p].bank[k].wb;
        undefine t.pc[p].bank[k].abandon;
        undefine t.pc[p].bank[k].left;
      elsif t.pc[p].bank[k].state != B_OPEN then
        undefine t.pc[p].bank[k].columns;
        undefine t.pc[p].bank[k].write;
        undefine t.pc[p].bank[k].entry;
        undefine t.pc[p].bank[k].wb;
        undefine t.pc[p].bank[k].abandon;
      elsif t.pc[p].bank[k].write then
        undefine t.pc[p].bank[k].entry;
      else
        undefine t.pc[p].bank[k].wb;
      endif;
    end;
    if !t.write_head[p] then
      undefine t.write_entry[p];
    endif;
  end;
  for e: entry_t do
    if !t.window[e].valid then
      undefine t.window[e];
      t.window[e].valid := false;
    elsif !t.window[e].own then
      undefine t.window[e].wb;
      undefine t.window[e].owner;
    endif;
  end;
  -- only whether a tag matches its entry's owner matters, so every owner tag is kept relative to false
  for x: wb_t do
    if !t.wb[x].busy then
      undefine t.wb[x].pc;
      undefine t.wb[x].bank;
      t.wb[x].pending := false;
    endif;
    if t.wb[x].owner then
      t.wb[x].owner := false;
      for e: entry_t do
        if t.window[e].valid & t.window[e].own & t.window[e].wb = x then
          t.window[e].owner := !t.window[e].owner;
        endif;
      end;
      for d: bus_t do
        if t.bus[d].valid & t.bus[d].wb = x then
          t.bus[d].owner := !t.bus[d].owner;
        endif;
      end;
    endif;
  end;
  if t.read_gap > LANE_GAP then
    undefine t.read_pc;
  endif;
end;

function drained(): boolean;
begin
  return forall p: pc_t do
           !live.write_head[p] & live.store[p].fill = 0 & issue[p].op = NOP & !issue[p].fill
           & forall k: bank_t do live.pc[p].bank[k].state = B_IDLE endforall
         endforall
       & forall e: entry_t do !live.window[e].valid endforall
       & forall x: wb_t do !live.wb[x].busy endforall;
end;

-- tables as the pick of pseudo-channel p sees them for the next cycle
function pick_tables(p: pc_t; first: command_t): tables_t;
var t: tables_t;
begin
  t := live;
  if LIVE_PICK then
    for q: pc_t do
      apply(t, q, issue[q]);
    end;
  endif;
  advance(t);
  if p = 1 & PC1_SEES_PC0_PICK then
    apply(t, 0, first);
  endif;
  return t;
end;

function acceptable(t: tables_t; p: pc_t; c: choice_t): boolean;
var m: command_t; other: command_t;
begin
  m := command_of(t, p, c);
  if !(wanted(t, p, m) & legal(t, p, m)) then
    return false;
  endif;
  -- the picker idles only when no command can go
  if m.op = NOP then
    for d: choice_t do
      other := command_of(t, p, d);
      if other.op != NOP & wanted(t, p, other) & legal(t, p, other) then
        return false;
      endif;
    end;
  endif;
  return true;
end;

startstate
begin
  undefine live;
  for p: pc_t do
    for k: bank_t do
      live.pc[p].bank[k].state := B_IDLE;
      live.pc[p].bank[k].since_act := T_RC;
    end;
    live.pc[p].since_act := T_RRD;
    live.pc[p].read_wait := 0;
    live.pc[p].write_wait := 0;
    live.pc[p].owed := 0;
    live.write_head[p] := false;
    live.store[p].fill := 0;
    undefine issue[p];
    issue[p].op := NOP;
    issue[p].fill := false;
    lane_up[p] := true;
  end;
  for d: bus_t do
    live.bus[d].valid := false;
  end;
  for x: wb_t do
    live.wb[x].busy := false;
    live.wb[x].pending := false;
    live.wb[x].owner := false;
  end;
  writes_left := WRITE_BUDGET;
  reads_left := READ_BUDGET;
  lane_events_left := LANE_BUDGET;
  picked := false;
  undefine pick0;
  quiet := 0;
  live.read_gap := LANE_GAP + 1;
  live.refi := 0;
  for e: entry_t do
    live.window[e].valid := false;
  end;
  tidy(live);
end;

-- traffic, between clock edges
-- pseudo-channel 1 uses one bank: tRRD and tFAW need only one pseudo-channel with two
ruleset p: pc_t; k: bank_t; x: wb_t do
  rule "write reaches queue head"
    !picked & !live.write_head[p] & (p = 0 | k = 0) & writes_left > 0 & !live.wb[x].busy
  ==>
  begin
    writes_left := writes_left - 1;
    live.wb[x].busy := true;
    live.wb[x].pending := true;
    live.wb[x].owner := !live.wb[x].owner;
    live.wb[x].pc := p;
    live.wb[x].bank := k;
    live.write_head[p] := true;
    live.write_entry[p] := x;
    tidy(live);
  end;
end;

-- a read whose own write is still pending names its entry and owner; other reads wait for nothing
ruleset e: entry_t; p: pc_t; k: bank_t do
  rule "descriptor enters window"
    !picked & !live.window[e].valid & (p = 0 | k = 0) & reads_left > 0
  ==>
  begin
    reads_left := reads_left - 1;
    live.window[e].valid := true;
    live.window[e].pc := p;
    live.window[e].bank := k;
    live.window[e].own := false;
    live.window[e].pending := false;
    live.window[e].landing := 0;
    live.window[e].started := false;
    tidy(live);
  end;
end;

ruleset e: entry_t; x: wb_t do
  rule "descriptor of a pending write enters window"
    !picked & !live.window[e].valid & reads_left > 0 & live.wb[x].busy & live.wb[x].pending
    & !exists f: entry_t do
        live.window[f].valid & live.window[f].own & live.window[f].wb = x & live.window[f].owner = live.wb[x].owner
      endexists
  ==>
  begin
    reads_left := reads_left - 1;
    live.window[e].valid := true;
    live.window[e].pc := live.wb[x].pc;
    live.window[e].bank := live.wb[x].bank;
    live.window[e].own := true;
    live.window[e].wb := x;
    live.window[e].owner := live.wb[x].owner;
    live.window[e].pending := true;
    live.window[e].landing := WRITE_LATENCY + 1;
    live.window[e].started := false;
    tidy(live);
  end;
end;

ruleset p: pc_t do
  rule "lane down"
    !picked & lane_up[p] & lane_events_left > 0
  ==>
  begin
    lane_events_left := lane_events_left - 1;
    lane_up[p] := false;
    for k: bank_t do
      if live.pc[p].bank[k].state = B_OPEN & !live.pc[p].bank[k].write
         & live.pc[p].bank[k].columns < BEATS then
        live.pc[p].bank[k].abandon := true;
      endif;
    end;
    tidy(live);
  end;

  rule "lane up"
    !picked & !lane_up[p]
  ==>
  begin
    if lane_events_left > 0 then
      lane_events_left := lane_events_left - 1;
    endif;
    lane_up[p] := true;
    tidy(live);
  end;
end;

-- one cycle in two firings: the pick of pseudo-channel 0, then the pick of pseudo-channel 1 and the clock edge
ruleset c0: choice_t do
  rule "pick pseudo-channel 0"
    !picked & acceptable(pick_tables(0, issue[0]), 0, c0)
  ==>
  begin
    pick0 := command_of(pick_tables(0, issue[0]), 0, c0);
    picked := true;
  end;
end;

ruleset c1: choice_t do
  rule "pick pseudo-channel 1 and clock edge"
    picked & acceptable(pick_tables(1, pick0), 1, c1)
  ==>
  var next: array[pc_t] of command_t;
  begin
    next[0] := pick0;
    next[1] := command_of(pick_tables(1, pick0), 1, c1);
    for p: pc_t do
      assert legal(live, p, issue[p]) "command at the pins breaks a DRAM timing rule";
      if NO_READ_AFTER_DOWN & issue[p].op = COLUMN then
        assert live.pc[p].bank[issue[p].bank].write | lane_up[p] "RD at the pins after its lane went down";
      endif;
      apply(live, p, issue[p]);
    end;
    advance(live);
    issue := next;
    picked := false;
    undefine pick0;
    if drained() | writes_left > 0 | reads_left > 0 | !lane_up[0] | !lane_up[1] then
      quiet := 0;
    elsif quiet < DRAIN_BOUND then
      quiet := quiet + 1;
    endif;
    tidy(live);
  end;
end;

invariant "traffic drains once arrivals stop and both lanes are up"
  quiet < DRAIN_BOUND;
