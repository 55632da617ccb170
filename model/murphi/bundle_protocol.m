-- bundle life cycle, DRAM bank states and refresh debt of one slice

const
  PCS: 2;
  BANKS: 2;
  BUNDLES: 2;
  WB_ENTRIES: 2;
  ROB_ENTRIES: 2;
  WINDOW_DEPTH: 3;
  STORE: 4;
  SLOTS: 4;
  BUCKETS: 2;
  BEATS: 2;
  LANE_DEPTH: 3;
  POSTPONE_LIMIT: 2;
  PER_BANK_REFRESH: false;
  REFRESH_INTERVALS: true;

  -- protocol rules under check (true is the rule the specification states)
  PENDING_AT_ACCEPT: true;
  HOLD_CHECKS_PENDING: true;
  WB_FREE_AFTER_READOUT: true;
  ROB_FREE_AFTER_BEATS: true;
  LANE_TRACKS_BUNDLE: true;
  ERROR_ENDS_STARTED: true;
  RESET_OWES_LIMIT: true;
  RESET_WAITS_REFRESH: true;

type
  pc_t: scalarset(PCS);
  bank_t: 0..BANKS-1;
  bundle_t: scalarset(BUNDLES);
  queue_index_t: 0..BUNDLES-1;
  store_index_t: 0..STORE-1;
  wb_t: scalarset(WB_ENTRIES);
  rob_t: scalarset(ROB_ENTRIES);
  slot_t: 0..SLOTS-1;
  bucket_t: 0..BUCKETS-1;
  fill_t: 0..BUCKETS;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  owed_t: 0..POSTPONE_LIMIT;
  debt_t: -POSTPONE_LIMIT-BANKS..POSTPONE_LIMIT+1;
  lane_fill_t: 0..LANE_DEPTH;
  lane_index_t: 0..LANE_DEPTH-1;
  bus_fill_t: 0..BEATS;

  value_t: record
    bundle: bundle_t;
    generation: boolean;
  end;

  write_state_t: enum { W_ACCEPTED, W_QUEUED, W_HELD, W_ACTIVATING, W_WRITING, W_WRITTEN };
  read_state_t: enum { R_CALENDAR, R_WINDOW, R_ACTIVATING, R_READING, R_ISSUED, R_GONE };
  phase_t: enum { S_AHEAD, S_DUE, S_PAST };

  bundle_rec: record
    live: boolean;
    generation: boolean;
    pc: pc_t;
    bank: bank_t;
    slot: slot_t;
    bucket: bucket_t;
    phase: phase_t;
    wb: wb_t;
    pending_set: boolean;
    write: write_state_t;
    read: read_state_t;
    rob: rob_t;
    has_rob: boolean;
    ended: boolean;
  end;

  wb_rec: record
    busy: boolean;
    pending: boolean;
    owner_slot: slot_t;
    owner_bucket: bucket_t;
    holder: bundle_t;
    data: value_t;
  end;

  error_t: enum { E_NONE, E_LANE_DOWN, E_LATE };

  rob_rec: record
    busy: boolean;
    holder: bundle_t;
    written: count_t;
    data: array[beat_t] of value_t;
    sent: count_t;
    fault: error_t;
    error_sent: boolean;
    lost: boolean;
  end;

  bank_state_t: enum { B_IDLE, B_ACTIVATING, B_OPEN, B_PRECHARGING, B_REFRESHING };

  bank_rec: record
    state: bank_state_t;
    user: bundle_t;
    for_read: boolean;
    columns: count_t;
    abandon: boolean;
  end;

  lane_beat: record
    rob: rob_t;
    index: beat_t;
    data: value_t;
  end;

  lane_rec: record
    up: boolean;
    fill: lane_fill_t;
    beat: array[lane_index_t] of lane_beat;
    in_flight: array[rob_t] of boolean;
  end;

  bus_beat: record
    bundle: bundle_t;
    wb: wb_t;
    index: beat_t;
  end;

  picker_phase_t: enum { P_RUN, P_WAIT, P_PREA, P_REFRESH };

var
  fetched: 0..2;
  fill: array[slot_t] of fill_t;
  bundle: array[bundle_t] of bundle_rec;
  wb: array[wb_t] of wb_rec;
  rob: array[rob_t] of rob_rec;
  bank: array[pc_t] of array[bank_t] of bank_rec;
  lane: array[pc_t] of lane_rec;
  write_bus: array[pc_t] of record fill: bus_fill_t; beat: array[beat_t] of bus_beat; end;
  write_queue: array[pc_t] of record fill: 0..BUNDLES; entry: array[queue_index_t] of bundle_t; end;
  store: array[pc_t] of record fill: 0..STORE; entry: array[store_index_t] of bundle_t; end;
  dram: array[bundle_t] of array[beat_t] of value_t;
  picker: array[pc_t] of picker_phase_t;
  owed: array[pc_t] of owed_t;
  debt: array[pc_t] of debt_t;
  rotation: array[pc_t] of bank_t;
  in_bundle: boolean;
  current: rob_t;
  reset_used: boolean;

function value_of(b: bundle_t): value_t;
var v: value_t;
begin
  v.bundle := b;
  v.generation := bundle[b].generation;
  return v;
end;

function window_fill(): 0..BUNDLES;
var n: 0..BUNDLES;
begin
  n := 0;
  for b: bundle_t do
    if bundle[b].live & (bundle[b].read = R_WINDOW | bundle[b].read = R_ACTIVATING) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function held(b: bundle_t): boolean;
begin
  if !HOLD_CHECKS_PENDING then
    return false;
  endif;
  return wb[bundle[b].wb].pending
       & wb[bundle[b].wb].owner_slot = bundle[b].slot
       & wb[bundle[b].wb].owner_bucket = bundle[b].bucket;
end;

-- a held write, the queue head or a read in the window needs the bank
function bank_wanted(p: pc_t; k: bank_t): boolean;
begin
  if write_queue[p].fill > 0 then
    if bundle[write_queue[p].entry[0]].bank = k then
      return true;
    endif;
  endif;
  for i: store_index_t do
    if i < store[p].fill then
      if bundle[store[p].entry[i]].bank = k then
        return true;
      endif;
    endif;
  end;
  return exists b: bundle_t do
           bundle[b].live & bundle[b].pc = p & bundle[b].bank = k & bundle[b].read = R_WINDOW
         endexists;
end;

function urgent_bank(p: pc_t; k: bank_t): boolean;
begin
  if owed[p] < POSTPONE_LIMIT then
    return false;
  endif;
  return !PER_BANK_REFRESH | rotation[p] = k;
end;

function beats_on_bus(p: pc_t; b: bundle_t): boolean;
begin
  for i: beat_t do
    if i < write_bus[p].fill & write_bus[p].beat[i].bundle = b then
      return true;
    endif;
  end;
  return false;
end;

function free_rob(): boolean;
begin
  return exists e: rob_t do !rob[e].busy endexists;
end;

-- any copy of a bundle's data still held somewhere
function referenced(b: bundle_t): boolean;
begin
  for e: wb_t do
    if wb[e].busy & !isundefined(wb[e].data.bundle) & wb[e].data.bundle = b then
      return true;
    endif;
  end;
  for e: rob_t do
    if rob[e].busy then
      for i: beat_t do
        if !isundefined(rob[e].data[i].bundle) & rob[e].data[i].bundle = b then
          return true;
        endif;
      end;
    endif;
  end;
  for p: pc_t do
    for i: lane_index_t do
      if i < lane[p].fill & lane[p].beat[i].data.bundle = b then
        return true;
      endif;
    end;
  end;
  for c: bundle_t do
    for i: beat_t do
      if !isundefined(dram[c][i].bundle) & dram[c][i].bundle = b then
        return true;
      endif;
    end;
  end;
  return false;
end;

-- canonical form: fields of idle records are undefined
procedure tidy();
begin
  for b: bundle_t do
    if bundle[b].live & bundle[b].ended & bundle[b].write = W_WRITTEN
       & !beats_on_bus(bundle[b].pc, b) & !bundle[b].has_rob
       & !(wb[bundle[b].wb].busy & wb[bundle[b].wb].holder = b)
       & !(exists k: bank_t do !isundefined(bank[bundle[b].pc][k].user) & bank[bundle[b].pc][k].user = b endexists) then
      bundle[b].live := false;
      for i: beat_t do
        undefine dram[b][i];
      end;
    endif;
    if !bundle[b].live then
      undefine bundle[b].pc;
      undefine bundle[b].bank;
      undefine bundle[b].slot;
      undefine bundle[b].bucket;
      undefine bundle[b].phase;
      undefine bundle[b].wb;
      undefine bundle[b].pending_set;
      undefine bundle[b].write;
      undefine bundle[b].read;
      undefine bundle[b].rob;
      undefine bundle[b].has_rob;
      undefine bundle[b].ended;
    endif;
  end;
  for e: wb_t do
    if !wb[e].busy then
      undefine wb[e].holder;
      undefine wb[e].data;
    endif;
    if !wb[e].pending then
      undefine wb[e].owner_slot;
      undefine wb[e].owner_bucket;
    endif;
  end;
  for b: bundle_t do
    if !bundle[b].live & !referenced(b) then
      bundle[b].generation := false;
    endif;
  end;
  for e: rob_t do
    if !rob[e].busy then
      undefine rob[e];
      rob[e].busy := false;
    endif;
  end;
  for p: pc_t do
    for k: bank_t do
      if bank[p][k].state = B_IDLE | bank[p][k].state = B_PRECHARGING | bank[p][k].state = B_REFRESHING then
        undefine bank[p][k].user;
        undefine bank[p][k].for_read;
        undefine bank[p][k].columns;
        undefine bank[p][k].abandon;
      endif;
    end;
    for i: lane_index_t do
      if i >= lane[p].fill then
        undefine lane[p].beat[i];
      endif;
    end;
    for i: beat_t do
      if i >= write_bus[p].fill then
        undefine write_bus[p].beat[i];
      endif;
    end;
    for i: queue_index_t do
      if i >= write_queue[p].fill then
        undefine write_queue[p].entry[i];
      endif;
    end;
    for i: store_index_t do
      if i >= store[p].fill then
        undefine store[p].entry[i];
      endif;
    end;
  end;
  if !in_bundle then
    undefine current;
  endif;
end;

procedure end_bundle(b: bundle_t);
begin
  assert !bundle[b].ended "bundle ends twice";
  bundle[b].ended := true;
end;

-- refreshes beyond the debt only over-refresh, so the count stops at the pull-in bound
procedure pay_debt(p: pc_t; n: 1..BANKS);
begin
  if debt[p] - n < -POSTPONE_LIMIT - BANKS then
    debt[p] := -POSTPONE_LIMIT - BANKS;
  else
    debt[p] := debt[p] - n;
  endif;
end;

procedure lane_pop(p: pc_t);
begin
  for i: lane_index_t do
    if i + 1 < lane[p].fill then
      lane[p].beat[i] := lane[p].beat[i + 1];
    endif;
  end;
  lane[p].fill := lane[p].fill - 1;
end;

procedure bus_pop(p: pc_t);
begin
  for i: beat_t do
    if i + 1 < write_bus[p].fill then
      write_bus[p].beat[i] := write_bus[p].beat[i + 1];
    endif;
  end;
  write_bus[p].fill := write_bus[p].fill - 1;
end;

startstate
begin
  fetched := 0;
  for s: slot_t do
    fill[s] := 0;
  end;
  for b: bundle_t do
    undefine bundle[b];
    bundle[b].live := false;
    bundle[b].generation := false;
  end;
  for e: wb_t do
    undefine wb[e];
    wb[e].busy := false;
    wb[e].pending := false;
  end;
  for e: rob_t do
    undefine rob[e];
    rob[e].busy := false;
  end;
  for p: pc_t do
    for k: bank_t do
      undefine bank[p][k];
      bank[p][k].state := B_IDLE;
    end;
    undefine lane[p];
    lane[p].up := true;
    lane[p].fill := 0;
    for e: rob_t do
      lane[p].in_flight[e] := false;
    end;
    undefine write_bus[p];
    write_bus[p].fill := 0;
    undefine write_queue[p];
    write_queue[p].fill := 0;
    undefine store[p];
    store[p].fill := 0;
    picker[p] := P_RUN;
    owed[p] := 0;
    debt[p] := 0;
    rotation[p] := 0;
  end;
  undefine dram;
  in_bundle := false;
  undefine current;
  reset_used := false;
end;

-- ingress
ruleset b: bundle_t; p: pc_t; k: bank_t; distance: 0..1 do
  rule "accept"
    !bundle[b].live
    & (exists e: wb_t do !wb[e].busy endexists)
    & fill[distance] < BUCKETS
    & (distance >= fetched | window_fill() < WINDOW_DEPTH)
  ==>
  var s: slot_t; e: wb_t;
  begin
    s := distance;
    for i: wb_t do
      if !wb[i].busy then
        e := i;
      endif;
    end;
    bundle[b].live := true;
    bundle[b].generation := !bundle[b].generation;
    bundle[b].pc := p;
    bundle[b].bank := k;
    bundle[b].slot := s;
    bundle[b].bucket := fill[s];
    bundle[b].phase := (distance = 0 ? S_DUE : S_AHEAD);
    bundle[b].wb := e;
    bundle[b].write := W_ACCEPTED;
    bundle[b].read := (distance < fetched ? R_WINDOW : R_CALENDAR);
    bundle[b].has_rob := false;
    bundle[b].ended := false;
    fill[s] := fill[s] + 1;
    wb[e].busy := true;
    wb[e].holder := b;
    if PENDING_AT_ACCEPT then
      wb[e].pending := true;
      wb[e].owner_slot := s;
      wb[e].owner_bucket := fill[s] - 1;
      bundle[b].pending_set := true;
    else
      bundle[b].pending_set := false;
    endif;
    tidy();
  end;
end;

ruleset b: bundle_t do
  rule "pending set"
    bundle[b].live & !bundle[b].pending_set
  ==>
  begin
    wb[bundle[b].wb].pending := true;
    wb[bundle[b].wb].owner_slot := bundle[b].slot;
    wb[bundle[b].wb].owner_bucket := bundle[b].bucket;
    bundle[b].pending_set := true;
    tidy();
  end;

  rule "beats written to write buffer"
    bundle[b].live & bundle[b].write = W_ACCEPTED & bundle[b].pending_set
  ==>
  var p: pc_t;
  begin
    p := bundle[b].pc;
    wb[bundle[b].wb].data := value_of(b);
    bundle[b].write := W_QUEUED;
    write_queue[p].entry[write_queue[p].fill] := b;
    write_queue[p].fill := write_queue[p].fill + 1;
    tidy();
  end;
end;

-- calendar fetch into the window, one slot at a time
rule "fetch"
  fetched < 2 & window_fill() + BUCKETS <= WINDOW_DEPTH
==>
begin
  for b: bundle_t do
    if bundle[b].live & bundle[b].read = R_CALENDAR & bundle[b].slot = fetched then
      bundle[b].read := R_WINDOW;
    endif;
  end;
  fetched := fetched + 1;
  tidy();
end;

-- slot boundary
rule "slot ends"
  true
==>
begin
  for b: bundle_t do
    if bundle[b].live & bundle[b].phase = S_DUE then
      bundle[b].phase := S_PAST;
      if bundle[b].read = R_CALENDAR | bundle[b].read = R_WINDOW | bundle[b].read = R_ACTIVATING then
        -- window releases LATE; an activation in progress is abandoned
        if !bundle[b].ended then
          end_bundle(b);
        endif;
        if bundle[b].read = R_ACTIVATING then
          bank[bundle[b].pc][bundle[b].bank].abandon := true;
        endif;
        bundle[b].read := R_GONE;
      endif;
      if bundle[b].has_rob then
        if rob[bundle[b].rob].sent = 0 & rob[bundle[b].rob].fault = E_NONE then
          rob[bundle[b].rob].fault := E_LATE;
        endif;
      endif;
    elsif bundle[b].live & bundle[b].phase = S_AHEAD then
      bundle[b].phase := S_DUE;
    endif;
  end;
  -- slots are kept relative to the current one
  for b: bundle_t do
    if bundle[b].live then
      bundle[b].slot := (bundle[b].slot + SLOTS - 1) % SLOTS;
    endif;
  end;
  for e: wb_t do
    if wb[e].pending then
      wb[e].owner_slot := (wb[e].owner_slot + SLOTS - 1) % SLOTS;
    endif;
  end;
  for i: slot_t do
    if i + 1 < SLOTS then
      fill[i] := fill[i + 1];
    else
      fill[i] := 0;
    endif;
  end;
  if fetched > 0 then
    fetched := fetched - 1;
  endif;
  tidy();
end;

-- window entry of a pseudo-channel whose lane is down, at its slot
ruleset b: bundle_t do
  rule "window lane-down release"
    bundle[b].live & bundle[b].phase = S_DUE & bundle[b].read = R_WINDOW
    & !lane[bundle[b].pc].up & !bundle[b].ended
  ==>
  begin
    end_bundle(b);
    bundle[b].read := R_GONE;
    tidy();
  end;
end;

-- picker: writes
-- the queue head moves into the store, kept in arrival order
ruleset p: pc_t do
  rule "store fill"
    write_queue[p].fill > 0 & store[p].fill < STORE
  ==>
  var b: bundle_t;
  begin
    b := write_queue[p].entry[0];
    for i: queue_index_t do
      if i + 1 < write_queue[p].fill then
        write_queue[p].entry[i] := write_queue[p].entry[i + 1];
      endif;
    end;
    write_queue[p].fill := write_queue[p].fill - 1;
    store[p].entry[store[p].fill] := b;
    store[p].fill := store[p].fill + 1;
    bundle[b].write := W_HELD;
    tidy();
  end;
end;

-- any held write whose bank is ready, so writes of one pseudo-channel may go out of queue order
ruleset p: pc_t; i: store_index_t do
  rule "write ACT"
    picker[p] = P_RUN & i < store[p].fill
    & bank[p][bundle[store[p].entry[i]].bank].state = B_IDLE
    & !urgent_bank(p, bundle[store[p].entry[i]].bank)
  ==>
  var b: bundle_t; k: bank_t;
  begin
    b := store[p].entry[i];
    k := bundle[b].bank;
    for j: store_index_t do
      if j >= i & j + 1 < store[p].fill then
        store[p].entry[j] := store[p].entry[j + 1];
      endif;
    end;
    store[p].fill := store[p].fill - 1;
    bank[p][k].state := B_ACTIVATING;
    bank[p][k].user := b;
    bank[p][k].for_read := false;
    bank[p][k].columns := 0;
    bank[p][k].abandon := false;
    bundle[b].write := W_ACTIVATING;
    tidy();
  end;
end;

ruleset p: pc_t; k: bank_t do
  rule "write column"
    picker[p] = P_RUN & bank[p][k].state = B_OPEN & !bank[p][k].for_read
    & bank[p][k].columns < BEATS & write_bus[p].fill < BEATS & lane[p].fill = 0
  ==>
  var b: bundle_t;
  begin
    b := bank[p][k].user;
    write_bus[p].beat[write_bus[p].fill].bundle := b;
    write_bus[p].beat[write_bus[p].fill].wb := bundle[b].wb;
    write_bus[p].beat[write_bus[p].fill].index := bank[p][k].columns;
    write_bus[p].fill := write_bus[p].fill + 1;
    bank[p][k].columns := bank[p][k].columns + 1;
    bundle[b].write := W_WRITING;
    if bank[p][k].columns = BEATS then
      -- WRA: wr_issue_last clears the pending bit
      bundle[b].write := W_WRITTEN;
      wb[bundle[b].wb].pending := false;
      if !WB_FREE_AFTER_READOUT then
        wb[bundle[b].wb].busy := false;
      endif;
    endif;
    tidy();
  end;
end;

-- write beat read out of the write buffer onto phy_wr_
ruleset p: pc_t do
  rule "write beat"
    write_bus[p].fill > 0
  ==>
  var t: bus_beat;
  begin
    t := write_bus[p].beat[0];
    assert !isundefined(wb[t.wb].data.bundle) "write beat read from an empty entry";
    dram[t.bundle][t.index] := wb[t.wb].data;
    if t.index = BEATS - 1 & WB_FREE_AFTER_READOUT then
      wb[t.wb].busy := false;
    endif;
    bus_pop(p);
    tidy();
  end;
end;

-- picker: reads
ruleset b: bundle_t do
  rule "read ACT"
    bundle[b].live & bundle[b].read = R_WINDOW & !held(b)
    & picker[bundle[b].pc] = P_RUN & lane[bundle[b].pc].up
    & bank[bundle[b].pc][bundle[b].bank].state = B_IDLE
    & !urgent_bank(bundle[b].pc, bundle[b].bank)
  ==>
  var p: pc_t; k: bank_t;
  begin
    p := bundle[b].pc;
    k := bundle[b].bank;
    bank[p][k].state := B_ACTIVATING;
    bank[p][k].user := b;
    bank[p][k].for_read := true;
    bank[p][k].columns := 0;
    bank[p][k].abandon := false;
    bundle[b].read := R_ACTIVATING;
    tidy();
  end;
end;

ruleset p: pc_t; k: bank_t do
  rule "read column"
    picker[p] = P_RUN & lane[p].up & bank[p][k].state = B_OPEN & bank[p][k].for_read
    & !bank[p][k].abandon & bank[p][k].columns < BEATS
    & write_bus[p].fill = 0 & lane[p].fill < LANE_DEPTH
    & (bank[p][k].columns > 0 | free_rob())
  ==>
  var b: bundle_t; e: rob_t; i: beat_t;
  begin
    b := bank[p][k].user;
    i := bank[p][k].columns;
    if i = 0 then
      -- first RD takes a reorder entry and frees the window entry
      for j: rob_t do
        if !rob[j].busy then
          e := j;
        endif;
      end;
      rob[e].busy := true;
      rob[e].holder := b;
      rob[e].written := 0;
      rob[e].sent := 0;
      rob[e].fault := E_NONE;
      rob[e].error_sent := false;
      rob[e].lost := false;
      for j: beat_t do
        undefine rob[e].data[j];
      end;
      bundle[b].rob := e;
      bundle[b].has_rob := true;
      bundle[b].read := R_READING;
      if LANE_TRACKS_BUNDLE then
        lane[p].in_flight[e] := true;
      endif;
    else
      e := bundle[b].rob;
    endif;
    assert bundle[b].write = W_WRITTEN "read before its write";
    assert !isundefined(dram[b][i].bundle) & dram[b][i] = value_of(b) "read returns data other than the last write of its bundle";
    lane[p].beat[lane[p].fill].rob := e;
    lane[p].beat[lane[p].fill].index := i;
    lane[p].beat[lane[p].fill].data := dram[b][i];
    lane[p].fill := lane[p].fill + 1;
    bank[p][k].columns := i + 1;
    if i + 1 = BEATS then
      bundle[b].read := R_ISSUED;
    endif;
    tidy();
  end;

  -- bank opened for a read that will not be completed
  rule "explicit PRE"
    bank[p][k].state = B_OPEN & bank[p][k].for_read & bank[p][k].abandon
  ==>
  begin
    bank[p][k].state := B_PRECHARGING;
    tidy();
  end;
end;

-- read beats through the lane into the reorder buffer
ruleset p: pc_t do
  rule "read beat"
    lane[p].up & lane[p].fill > 0
  ==>
  var t: lane_beat;
  begin
    t := lane[p].beat[0];
    lane_pop(p);
    if rob[t.rob].busy then
      rob[t.rob].data[t.index] := t.data;
      if rob[t.rob].written < BEATS then
        rob[t.rob].written := rob[t.rob].written + 1;
      endif;
      if rob[t.rob].written = BEATS then
        lane[p].in_flight[t.rob] := false;
      endif;
    endif;
    tidy();
  end;

  rule "lane down"
    lane[p].up
  ==>
  begin
    lane[p].up := false;
    if !LANE_TRACKS_BUNDLE then
      for i: lane_index_t do
        if i < lane[p].fill then
          lane[p].in_flight[lane[p].beat[i].rob] := true;
        endif;
      end;
    endif;
    for e: rob_t do
      if lane[p].in_flight[e] & rob[e].busy then
        -- err_valid: no more beats will arrive for this entry
        rob[e].lost := true;
        if rob[e].fault = E_NONE & rob[e].sent < BEATS then
          rob[e].fault := E_LANE_DOWN;
        endif;
      endif;
      lane[p].in_flight[e] := false;
    end;
    lane[p].fill := 0;
    for k: bank_t do
      if bank[p][k].state != B_IDLE & bank[p][k].state != B_PRECHARGING & bank[p][k].state != B_REFRESHING
         & bank[p][k].for_read then
        bank[p][k].abandon := true;
        if bundle[bank[p][k].user].read = R_ACTIVATING then
          bundle[bank[p][k].user].read := R_WINDOW;
        elsif bundle[bank[p][k].user].read = R_READING then
          bundle[bank[p][k].user].read := R_ISSUED;
        endif;
      endif;
    end;
    tidy();
  end;

  rule "lane up"
    !lane[p].up
  ==>
  begin
    lane[p].up := true;
    tidy();
  end;
end;

-- release on egress
ruleset e: rob_t do
  rule "release beat"
    rob[e].busy & rob[e].fault = E_NONE & rob[e].sent < rob[e].written
    & (in_bundle ? current = e : (rob[e].sent = 0 & bundle[rob[e].holder].phase = S_DUE))
  ==>
  var b: bundle_t;
  begin
    b := rob[e].holder;
    assert rob[e].data[rob[e].sent] = value_of(b) "released beat is not the data of its bundle";
    assert bundle[b].phase = S_DUE | rob[e].sent > 0 "bundle starts outside its slot";
    rob[e].sent := rob[e].sent + 1;
    in_bundle := true;
    current := e;
    if rob[e].sent = BEATS then
      end_bundle(b);
      in_bundle := false;
      rob[e].busy := false;
      bundle[b].has_rob := false;
    endif;
    tidy();
  end;

  rule "error release"
    rob[e].busy & rob[e].fault != E_NONE & !rob[e].error_sent
    & (rob[e].fault = E_LATE ? bundle[rob[e].holder].phase = S_PAST : bundle[rob[e].holder].phase != S_AHEAD)
    & (in_bundle ? (current = e & ERROR_ENDS_STARTED) : rob[e].sent = 0)
  ==>
  var b: bundle_t;
  begin
    b := rob[e].holder;
    end_bundle(b);
    rob[e].error_sent := true;
    in_bundle := false;
    if !ROB_FREE_AFTER_BEATS then
      rob[e].busy := false;
      bundle[b].has_rob := false;
    endif;
    tidy();
  end;

  rule "reorder entry free"
    rob[e].busy & rob[e].error_sent & (rob[e].written = BEATS | rob[e].lost)
  ==>
  begin
    bundle[rob[e].holder].has_rob := false;
    rob[e].busy := false;
    tidy();
  end;
end;

-- DRAM timing, abstracted to events
ruleset p: pc_t; k: bank_t do
  rule "tRCD elapses"
    bank[p][k].state = B_ACTIVATING
  ==>
  begin
    bank[p][k].state := B_OPEN;
    tidy();
  end;

  rule "auto-precharge starts"
    bank[p][k].state = B_OPEN & !isundefined(bank[p][k].columns) & bank[p][k].columns = BEATS
    & (bank[p][k].for_read | isundefined(bank[p][k].user) | !beats_on_bus(p, bank[p][k].user))
  ==>
  begin
    bank[p][k].state := B_PRECHARGING;
    tidy();
  end;

  rule "tRP elapses"
    bank[p][k].state = B_PRECHARGING
  ==>
  begin
    bank[p][k].state := B_IDLE;
    tidy();
  end;

  rule "tRFC elapses"
    bank[p][k].state = B_REFRESHING
  ==>
  begin
    bank[p][k].state := B_IDLE;
    tidy();
  end;
end;

-- refresh
ruleset p: pc_t do
  -- tREFI is far longer than the drain of one urgent refresh, so no interval ends while the owed count is at its limit
  rule "tREFI elapses"
    REFRESH_INTERVALS & owed[p] < POSTPONE_LIMIT
  ==>
  begin
    owed[p] := owed[p] + 1;
    debt[p] := debt[p] + 1;
    tidy();
  end;

  rule "REFab"
    !PER_BANK_REFRESH & picker[p] = P_RUN & owed[p] > 0
    & forall k: bank_t do bank[p][k].state = B_IDLE endforall
  ==>
  begin
    for k: bank_t do
      bank[p][k].state := B_REFRESHING;
    end;
    owed[p] := owed[p] - 1;
    pay_debt(p, 1);
    tidy();
  end;

  -- a REFpb waits while a held write or a waiting read needs its bank, until the owed count reaches the limit
  rule "REFpb"
    PER_BANK_REFRESH & picker[p] = P_RUN & owed[p] > 0
    & bank[p][rotation[p]].state = B_IDLE
    & (owed[p] = POSTPONE_LIMIT | !bank_wanted(p, rotation[p]))
  ==>
  begin
    bank[p][rotation[p]].state := B_REFRESHING;
    rotation[p] := (rotation[p] + 1) % BANKS;
    owed[p] := owed[p] - 1;
    pay_debt(p, 1);
    tidy();
  end;
end;

-- core reset: the DRAM keeps its banks and its refresh debt
-- One reset per run, so that a state which only a reset could leave still fails the liveness check.
rule "core reset"
  !reset_used
==>
begin
  reset_used := true;
  for b: bundle_t do
    bundle[b].live := false;
    bundle[b].generation := !bundle[b].generation;
  end;
  for e: wb_t do
    wb[e].busy := false;
    wb[e].pending := false;
  end;
  for e: rob_t do
    rob[e].busy := false;
  end;
  for p: pc_t do
    for k: bank_t do
      undefine bank[p][k].user;
      bank[p][k].for_read := false;
      bank[p][k].abandon := false;
    end;
    lane[p].up := false;
    lane[p].fill := 0;
    for e: rob_t do
      lane[p].in_flight[e] := false;
    end;
    write_bus[p].fill := 0;
    write_queue[p].fill := 0;
    store[p].fill := 0;
    picker[p] := P_WAIT;
    owed[p] := (RESET_OWES_LIMIT ? POSTPONE_LIMIT : 0);
    rotation[p] := 0;
  end;
  for s: slot_t do
    fill[s] := 0;
  end;
  fetched := 0;
  in_bundle := false;
  undefine dram;
  tidy();
end;

ruleset p: pc_t do
  rule "reset timers expire"
    picker[p] = P_WAIT
    & forall k: bank_t do
        bank[p][k].state != B_ACTIVATING & bank[p][k].state != B_PRECHARGING
        & (bank[p][k].state != B_REFRESHING | !RESET_WAITS_REFRESH)
      endforall
  ==>
  begin
    picker[p] := P_PREA;
    tidy();
  end;

  rule "reset PREA"
    picker[p] = P_PREA
  ==>
  begin
    for k: bank_t do
      assert bank[p][k].state != B_REFRESHING "PREA during a refresh";
      assert bank[p][k].state != B_ACTIVATING "PREA before tRAS";
      if bank[p][k].state = B_OPEN then
        bank[p][k].state := B_PRECHARGING;
      endif;
    end;
    picker[p] := P_REFRESH;
    tidy();
  end;

  rule "reset REFab"
    picker[p] = P_REFRESH & forall k: bank_t do bank[p][k].state = B_IDLE endforall
  ==>
  begin
    for k: bank_t do
      bank[p][k].state := B_REFRESHING;
    end;
    -- in per-bank mode a REFab stands for one REFpb of every bank
    if PER_BANK_REFRESH then
      pay_debt(p, BANKS);
      owed[p] := (owed[p] > BANKS ? owed[p] - BANKS : 0);
    else
      pay_debt(p, 1);
      owed[p] := (owed[p] > 0 ? owed[p] - 1 : 0);
    endif;
    picker[p] := P_RUN;
    tidy();
  end;
end;

invariant "refresh debt within the postponement limit"
  forall p: pc_t do debt[p] <= POSTPONE_LIMIT endforall;

invariant "read never before its write"
  forall b: bundle_t do
    bundle[b].live & (bundle[b].read = R_ACTIVATING | bundle[b].read = R_READING | bundle[b].read = R_ISSUED)
    -> bundle[b].write = W_WRITTEN
  endforall;

invariant "write-buffer entry held by one bundle"
  forall b: bundle_t do forall c: bundle_t do
    b != c & bundle[b].live & bundle[c].live & bundle[b].write != W_WRITTEN & bundle[c].write != W_WRITTEN
    -> bundle[b].wb != bundle[c].wb
  endforall endforall;

invariant "reorder entry held by one bundle"
  forall b: bundle_t do forall c: bundle_t do
    b != c & bundle[b].live & bundle[c].live & bundle[b].has_rob & bundle[c].has_rob
    -> bundle[b].rob != bundle[c].rob
  endforall endforall;

invariant "bundle in progress is its slot's or was started in it"
  in_bundle -> (bundle[rob[current].holder].phase = S_DUE | rob[current].sent > 0);

liveness "every bundle ends and every resource drains"
  forall b: bundle_t do !bundle[b].live endforall
  & forall p: pc_t do picker[p] = P_RUN endforall;
