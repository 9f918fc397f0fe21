const
  LANES: 2;
  BANKS: 2;
  ROWS: 2;
  WORDS: BANKS * ROWS;
  OPS: 3;
  MAX_BEATS: 2;
  MOVER_WAIT: 4;
  LAST_VALUE: 14;

  -- broken rules, set true only on a copy
  BROKEN_RETURN_UNDER_STALL: false;
  BROKEN_COMPARE_MOVER_ONLY: false;

type
  Lane: 0..LANES - 1;
  Bank: 0..BANKS - 1;
  Row: 0..ROWS - 1;
  Address: 0..WORDS - 1;
  Beats: 1..MAX_BEATS;
  BeatCount: 0..MAX_BEATS;
  SharedWord: 0..MAX_BEATS - 1;
  OpId: 0..OPS - 1;
  OpCount: 0..OPS;
  -- 0 is an unknown macro output, 1 to 4 the reset local words, 5 to 8 the
  -- reset shared words, 9 up the stores
  Value: 0..LAST_VALUE;
  Kind: enum { LOAD, STORE, MOVE_OUT, MOVE_IN };

  Op: record
    valid: boolean;
    kind: Kind;
    id: OpId;
    address: array [Lane] of Address;
    expect: array [Lane] of Value;
    remaining: array [Lane] of boolean;
    row: Row;
    beats: Beats;
  end;

  Mover: record
    busy: boolean;
    kind: Kind;
    row: Row;
    beats: Beats;
    beat: BeatCount;
    wait: 0..MOVER_WAIT;
    acks: BeatCount;
    requested: boolean;
    buffered: boolean;
    buffer: array [Bank] of Value;
  end;

var
  q: Op;
  i_stage: Op;
  r_stage: Op;
  e1: Op;
  e2: Op;
  e3: Op;
  w: Op;

  local: array [Address] of Value;
  dout: array [Bank] of Value;
  ret: array [Lane] of Value;
  granted: array [Lane] of boolean;
  granted_bank: array [Lane] of Bank;
  shared: array [SharedWord] of array [Bank] of Value;
  mover: Mover;

  -- reference, in program order
  issued: OpCount;
  retired: OpCount;
  finished: boolean;
  ref_local: array [Address] of Value;
  ref_shared: array [SharedWord] of array [Bank] of Value;

function bank_of(a: Address): Bank;
begin
  return a % BANKS;
end;

function row_of(a: Address): Row;
begin
  return a / BANKS;
end;

function store_value(id: OpId; l: Lane): Value;
begin
  return 9 + LANES * id + l;
end;

function is_lane_op(o: Op): boolean;
begin
  return o.valid & (o.kind = LOAD | o.kind = STORE);
end;

function is_move(o: Op): boolean;
begin
  return o.valid & (o.kind = MOVE_OUT | o.kind = MOVE_IN);
end;

function in_range(a: Address; row: Row; beats: Beats): boolean;
begin
  for k := 0 to MAX_BEATS - 1 do
    if k < beats & (row + k) % ROWS = row_of(a) then return true; end;
  end;
  return false;
end;

function any_remaining(o: Op): boolean;
begin
  return is_lane_op(o) & exists l: Lane do o.remaining[l] end;
end;

procedure empty(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

-- reference model

procedure reference(var o: Op);
var
  word: Address;
begin
  switch o.kind
  case LOAD:
    for l: Lane do o.expect[l] := ref_local[o.address[l]]; end;
  case STORE:
    for l: Lane do ref_local[o.address[l]] := store_value(o.id, l); end;
  case MOVE_OUT:
    for k := 0 to MAX_BEATS - 1 do
      if k < o.beats then
        for b: Bank do
          word := ((o.row + k) % ROWS) * BANKS + b;
          ref_shared[k][b] := ref_local[word];
        end;
      end;
    end;
  case MOVE_IN:
    for k := 0 to MAX_BEATS - 1 do
      if k < o.beats then
        for b: Bank do
          word := ((o.row + k) % ROWS) * BANKS + b;
          ref_local[word] := ref_shared[k][b];
        end;
      end;
    end;
  end;
end;

-- clock cycle

procedure cycle(arrival: Op; ack: boolean);
var
  lanes_request: boolean;
  mover_wants: boolean;
  mover_takes: boolean;
  mover_was_busy: boolean;
  bank_used: array [Bank] of boolean;
  new_dout: array [Bank] of Value;
  new_ret: array [Lane] of Value;
  new_granted: array [Lane] of boolean;
  stall: boolean;
  hold: boolean;
  word: Address;
  next: Op;
begin
  -- write back
  if w.valid then
    if w.id != retired then error "operations retire out of order"; end;
    if w.kind = LOAD then
      for l: Lane do
        if ret[l] != w.expect[l] then
          error "load returns a value other than the last older write to its word";
        end;
      end;
    end;
    retired := retired + 1;
  end;

  -- return registers
  for l: Lane do
    new_ret[l] := ret[l];
    if BROKEN_RETURN_UNDER_STALL then
      if e3.valid & e3.kind = LOAD then
        new_ret[l] := dout[bank_of(e3.address[l])];
      end;
    elsif granted[l] then
      new_ret[l] := dout[granted_bank[l]];
    end;
  end;

  -- bank arbitration
  lanes_request := any_remaining(e2);
  mover_wants := mover.busy
    & ((mover.kind = MOVE_OUT & mover.beat < mover.beats) | (mover.kind = MOVE_IN & mover.buffered));
  mover_takes := mover_wants & (!lanes_request | mover.wait = MOVER_WAIT);
  if mover_wants & !mover_takes then
    mover.wait := mover.wait + 1;
  elsif mover_takes then
    mover.wait := 0;
  end;

  for b: Bank do
    bank_used[b] := false;
    new_dout[b] := 0;
  end;
  for l: Lane do
    new_granted[l] := false;
  end;

  -- lowest lane first, one lane a bank
  if lanes_request & !mover_takes then
    for l: Lane do
      word := e2.address[l];
      if e2.remaining[l] & !bank_used[bank_of(word)] then
        bank_used[bank_of(word)] := true;
        e2.remaining[l] := false;
        new_dout[bank_of(word)] := local[word];
        if e2.kind = STORE then
          local[word] := store_value(e2.id, l);
        else
          new_granted[l] := true;
          granted_bank[l] := bank_of(word);
        end;
      end;
    end;
  end;

  -- block mover bank cycle, one word in every bank
  if mover_takes then
    for b: Bank do
      word := ((mover.row + mover.beat) % ROWS) * BANKS + b;
      new_dout[b] := local[word];
      if mover.kind = MOVE_OUT then
        shared[mover.beat][b] := local[word];
      else
        local[word] := mover.buffer[b];
      end;
    end;
    if mover.kind = MOVE_OUT then
      mover.acks := mover.acks + 1;
    else
      mover.buffered := false;
      undefine mover.buffer;
      if mover.beat + 1 < mover.beats then mover.requested := true; end;
    end;
    mover.beat := mover.beat + 1;
  end;

  -- shared memory response
  if ack & mover.busy then
    if mover.kind = MOVE_OUT & mover.acks > 0 then
      mover.acks := mover.acks - 1;
    elsif mover.kind = MOVE_IN & mover.requested then
      mover.requested := false;
      mover.buffered := true;
      for b: Bank do mover.buffer[b] := shared[mover.beat][b]; end;
    end;
  end;

  -- stall of I to E2, and the range hold of E1
  mover_was_busy := mover.busy;
  stall := any_remaining(e2) | (is_move(e2) & mover_was_busy);
  hold := false;
  if is_lane_op(e1) then
    for l: Lane do
      if mover_was_busy & in_range(e1.address[l], mover.row, mover.beats) then hold := true; end;
      if !BROKEN_COMPARE_MOVER_ONLY & is_move(e2) & in_range(e1.address[l], e2.row, e2.beats) then
        hold := true;
      end;
    end;
  end;

  -- move completes
  if mover.busy & mover.beat = mover.beats & mover.acks = 0 & !mover.buffered & !mover.requested then
    undefine mover;
    mover.busy := false;
  end;

  -- move starts in E2
  if is_move(e2) & !mover_was_busy then
    mover.busy := true;
    mover.kind := e2.kind;
    mover.row := e2.row;
    mover.beats := e2.beats;
    mover.beat := 0;
    mover.wait := 0;
    mover.acks := 0;
    mover.requested := e2.kind = MOVE_IN;
    mover.buffered := false;
    undefine mover.buffer;
  end;

  -- pipeline
  w := e3;
  if stall then
    empty(e3);
  elsif hold then
    e3 := e2;
    empty(e2);
  else
    e3 := e2;
    e2 := e1;
    if is_lane_op(e2) then
      for l: Lane do e2.remaining[l] := true; end;
    end;
    e1 := r_stage;
    r_stage := i_stage;
    i_stage := q;
    empty(q);
  end;
  if !q.valid & arrival.valid then
    q := arrival;
    q.id := issued;
    reference(q);
    issued := issued + 1;
  end;

  -- registers of this cycle
  for b: Bank do dout[b] := new_dout[b]; end;
  for l: Lane do
    ret[l] := new_ret[l];
    granted[l] := new_granted[l];
    if !granted[l] then undefine granted_bank[l]; end;
  end;
end;

function pipeline_empty(): boolean;
begin
  return !q.valid & !i_stage.valid & !r_stage.valid & !e1.valid & !e2.valid
    & !e3.valid & !w.valid & !mover.busy;
end;

-- every rule is one clock cycle
-- cycles without a new operation
ruleset ack: boolean do
  rule "cycle"
    !pipeline_empty() | issued < OPS
  ==>
  var none: Op;
  begin
    empty(none);
    cycle(none, ack);
  end;
end;

-- load and store arrive
ruleset kind: Kind; a0: Address; a1: Address; ack: boolean do
  rule "cycle with a load or store"
    (kind = LOAD | kind = STORE) & issued < OPS
  ==>
  var o: Op;
  begin
    empty(o);
    o.valid := true;
    o.kind := kind;
    o.address[0] := a0;
    o.address[1] := a1;
    cycle(o, ack);
  end;
end;

-- block move arrives, always from shared word 0
ruleset kind: Kind; row: Row; beats: Beats; ack: boolean do
  rule "cycle with a block move"
    (kind = MOVE_OUT | kind = MOVE_IN) & issued < OPS
  ==>
  var o: Op;
  begin
    empty(o);
    o.valid := true;
    o.kind := kind;
    o.row := row;
    o.beats := beats;
    cycle(o, ack);
  end;
end;

-- the end state flips a flag so that the stuttering check does not take it
-- for a deadlock
rule "all retired"
  pipeline_empty() & issued = OPS
==>
begin
  finished := !finished;
end;

startstate
begin
  empty(q);
  empty(i_stage);
  empty(r_stage);
  empty(e1);
  empty(e2);
  empty(e3);
  empty(w);
  for a: Address do
    local[a] := a + 1;
    ref_local[a] := a + 1;
  end;
  for k: SharedWord do
    for b: Bank do
      shared[k][b] := 5 + BANKS * k + b;
      ref_shared[k][b] := 5 + BANKS * k + b;
    end;
  end;
  for b: Bank do dout[b] := 0; end;
  for l: Lane do
    ret[l] := 0;
    granted[l] := false;
    undefine granted_bank[l];
  end;
  undefine mover;
  mover.busy := false;
  issued := 0;
  retired := 0;
  finished := false;
end;

invariant "memories match the reference once every operation has retired"
  (pipeline_empty() & issued = OPS)
  -> (forall a: Address do local[a] = ref_local[a] end
      & forall k: SharedWord do forall b: Bank do shared[k][b] = ref_shared[k][b] end end);

invariant "mover waits at most four cycles"
  mover.busy -> mover.wait <= MOVER_WAIT;
