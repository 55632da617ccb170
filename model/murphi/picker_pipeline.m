-- picker pipeline of both pseudo-channels, one rule firing per core cycle

const
  PCS: 2;
  BANKS: 2;
  WINDOW_DEPTH: 2;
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

type
  pc_t: 0..PCS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..WINDOW_DEPTH-1;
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
    abandon: boolean;
  end;

  pc_rec: record
    bank: array[bank_t] of bank_rec;
    since_act: 0..T_RRD;
    read_wait: 0..WRITE_LATENCY+1+T_WTR;
    write_wait: 0..T_RTW;
    owed: 0..POSTPONE_LIMIT;
  end;

  -- everything a command updates and the next pick reads
  tables_t: record
    pc: array[pc_t] of pc_rec;
    bus: array[bus_t] of boolean;
    read_pc: pc_t;
    read_gap: 0..LANE_GAP+1;
    refi: 0..T_REFI-1;
    write_head: array[pc_t] of boolean;
    write_bank: array[pc_t] of bank_t;
    window: array[entry_t] of record
      valid: boolean;
      pc: pc_t;
      bank: bank_t;
      pending: boolean;
      landing: 0..WRITE_LATENCY+1;
      started: boolean;
    end;
  end;

  op_t: enum { NOP, ACT_WRITE, ACT_READ, COLUMN, PRE, REF };

  command_t: record
    op: op_t;
    bank: bank_t;
    entry: entry_t;
  end;

  choice_t: 0..8;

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

function command_of(t: tables_t; p: pc_t; c: choice_t): command_t;
var m: command_t;
begin
  undefine m;
  m.op := NOP;
  switch c
    case 0:
      m.op := NOP;
    case 1:
      m.op := ACT_WRITE;
      if t.write_head[p] then
        m.bank := t.write_bank[p];
      endif;
    case 2, 3:
      if c - 2 < WINDOW_DEPTH then
        m.op := ACT_READ;
        m.entry := c - 2;
        if t.window[c - 2].valid then
          m.bank := t.window[c - 2].bank;
        endif;
      endif;
    case 4, 5:
      m.op := COLUMN;
      m.bank := c - 4;
    case 6, 7:
      m.op := PRE;
      m.bank := c - 6;
    case 8:
      m.op := REF;
  endswitch;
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
        return t.pc[p].write_wait = 0 & !t.bus[WRITE_LATENCY];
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

-- picker policy on top of the command rules
function wanted(t: tables_t; p: pc_t; m: command_t): boolean;
begin
  switch m.op
    case NOP:
      return true;
    case ACT_WRITE:
      return t.write_head[p] & t.pc[p].owed < POSTPONE_LIMIT;
    case ACT_READ:
      return t.window[m.entry].valid & t.window[m.entry].pc = p & !t.window[m.entry].started
           & !t.window[m.entry].pending & lane_up[p] & t.pc[p].owed < POSTPONE_LIMIT;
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

-- a command at the pins updates the tables
procedure apply(var t: tables_t; p: pc_t; m: command_t);
var k: bank_t;
begin
  if m.op = NOP then
    return;
  endif;
  if m.op = REF then
    for j: bank_t do
      t.pc[p].bank[j].state := B_REFRESHING;
      t.pc[p].bank[j].left := T_RFC;
    end;
    t.pc[p].owed := t.pc[p].owed - 1;
    return;
  endif;
  k := m.bank;
  switch m.op
    case ACT_WRITE, ACT_READ:
      t.pc[p].bank[k].state := B_OPEN;
      t.pc[p].bank[k].since_act := 0;
      t.pc[p].bank[k].columns := 0;
      t.pc[p].bank[k].left := 0;
      t.pc[p].bank[k].abandon := false;
      t.pc[p].since_act := 0;
      if m.op = ACT_WRITE then
        t.pc[p].bank[k].write := true;
        t.write_head[p] := false;
        undefine t.write_bank[p];
      else
        t.pc[p].bank[k].write := false;
        t.pc[p].bank[k].entry := m.entry;
        t.window[m.entry].started := true;
        if ABANDON_ACT_AFTER_DOWN & !lane_up[p] then
          t.pc[p].bank[k].abandon := true;
        endif;
      endif;
    case COLUMN:
      t.pc[p].bank[k].columns := t.pc[p].bank[k].columns + 1;
      if t.pc[p].bank[k].write then
        t.bus[WRITE_LATENCY] := true;
        t.pc[p].read_wait := WRITE_LATENCY + 1 + T_WTR;
        if t.pc[p].bank[k].columns = BEATS then
          -- WRA: write recovery before the auto-precharge
          t.pc[p].bank[k].left := WRITE_LATENCY + 1 + T_WR;
          for e: entry_t do
            if t.window[e].valid & t.window[e].pc = p & t.window[e].bank = k & t.window[e].pending then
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
      t.pc[p].bank[k].state := B_PRECHARGING;
      t.pc[p].bank[k].left := T_RP;
      -- a read stopped before its first RD goes back to the window
      if !t.pc[p].bank[k].write & t.pc[p].bank[k].columns = 0 then
        t.window[t.pc[p].bank[k].entry].started := false;
      elsif !t.pc[p].bank[k].write then
        t.window[t.pc[p].bank[k].entry].valid := false;
      endif;
  endswitch;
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
  for d: bus_t do
    if d < WRITE_LATENCY then
      t.bus[d] := t.bus[d + 1];
    else
      t.bus[d] := false;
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
        undefine t.pc[p].bank[k].abandon;
        undefine t.pc[p].bank[k].left;
      elsif t.pc[p].bank[k].state != B_OPEN then
        undefine t.pc[p].bank[k].columns;
        undefine t.pc[p].bank[k].write;
        undefine t.pc[p].bank[k].entry;
        undefine t.pc[p].bank[k].abandon;
      elsif t.pc[p].bank[k].write then
        undefine t.pc[p].bank[k].entry;
      endif;
    end;
    if !t.write_head[p] then
      undefine t.write_bank[p];
    endif;
  end;
  for e: entry_t do
    if !t.window[e].valid then
      undefine t.window[e];
      t.window[e].valid := false;
    endif;
  end;
  if t.read_gap > LANE_GAP then
    undefine t.read_pc;
  endif;
end;

function drained(): boolean;
begin
  return forall p: pc_t do
           !live.write_head[p] & issue[p].op = NOP
           & forall k: bank_t do live.pc[p].bank[k].state = B_IDLE endforall
         endforall
       & forall e: entry_t do !live.window[e].valid endforall;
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
    undefine issue[p];
    issue[p].op := NOP;
    lane_up[p] := true;
  end;
  for d: bus_t do
    live.bus[d] := false;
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
ruleset p: pc_t; k: bank_t do
  rule "write reaches queue head"
    !picked & !live.write_head[p] & (p = 0 | k = 0) & writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    live.write_head[p] := true;
    live.write_bank[p] := k;
    tidy(live);
  end;
end;

ruleset e: entry_t; p: pc_t; k: bank_t; own_write: boolean do
  rule "descriptor enters window"
    !picked & !live.window[e].valid & (p = 0 | k = 0) & reads_left > 0
    & (own_write -> (live.write_head[p] & live.write_bank[p] = k))
  ==>
  begin
    reads_left := reads_left - 1;
    live.window[e].valid := true;
    live.window[e].pc := p;
    live.window[e].bank := k;
    live.window[e].pending := own_write;
    live.window[e].landing := (own_write ? WRITE_LATENCY + 1 : 0);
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
