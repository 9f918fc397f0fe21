const
  NCLUSTER: 2;
  NBANK: 2;
  CLUSTER_REQUESTS: 2;
  REQ_DEPTH: 2;
  RSP_DEPTH: 2;
  AXI: NCLUSTER;
  MAXVERSION: NCLUSTER * CLUSTER_REQUESTS + 2;

  -- broken rules, set true only on a copy
  BROKEN_NO_LOCK: false;
  BROKEN_ARRIVAL_ORDER: false;
  BROKEN_TWO_IN_ARBITRATION: false;

type
  Cluster: 0..NCLUSTER - 1;
  Master: 0..NCLUSTER;
  Bank: 0..NBANK - 1;
  Value: 0..3;
  Version: 0..MAXVERSION;
  Tag: 0..CLUSTER_REQUESTS - 1;
  Count: 0..CLUSTER_REQUESTS;
  Credit: 0..REQ_DEPTH;
  RspCredit: 0..RSP_DEPTH;

  Kind: enum { RD, WR, RMW_RD, RMW_WR };
  Strobe: enum { FULL, LOW };
  AxiMode: enum { FREE, DMA };
  WritePath: enum { W_IDLE, W_ACK_WAIT, W_RMW_WAIT, W_MERGED, W_DONE };
  ReadPath: enum { R_IDLE, R_WAIT, R_DONE };
  Channel: enum { CH_NONE, CH_AW, CH_AR };

  Word: record
    lo: Value;
    hi: Value;
  end;

  -- need and version are ghost fields for the checks, not carried by the design
  Request: record
    kind: Kind;
    bank: Bank;
    data: Word;
    tag: Tag;
    need: Version;
  end;

  Response: record
    kind: Kind;
    data: Word;
    tag: Tag;
    bank: Bank;
    version: Version;
  end;

  RequestQueue: record
    count: 0..REQ_DEPTH;
    entry: array [0..REQ_DEPTH - 1] of Request;
  end;

  ResponseQueue: record
    count: 0..RSP_DEPTH;
    entry: array [0..RSP_DEPTH - 1] of Response;
  end;

  ClusterState: record
    issued: Count;
    answered: Count;
    credits: Credit;
    returning: Credit;
    expect: array [Tag] of Kind;
    rsp: ResponseQueue;
  end;

var
  memory: array [Bank] of Word;
  version: array [Bank] of Version;
  acked: array [Bank] of Version;
  locked: array [Bank] of boolean;
  rmw_version: Version;

  cluster: array [Cluster] of ClusterState;
  xbar_in: array [Master] of RequestQueue;
  rsp_credits: array [Cluster] of RspCredit;
  next_grant: array [Cluster] of Count;

  -- axi master
  mode: AxiMode;
  aw_sent: boolean;
  ar_sent: boolean;
  w_sent: boolean;
  b_taken: boolean;
  r_taken: boolean;
  r_data: Word;
  first_address: Channel;

  -- axi port
  aw_valid: boolean;
  aw_bank: Bank;
  aw_strobe: Strobe;
  ar_valid: boolean;
  ar_bank: Bank;
  ar_need: Version;
  w_valid: boolean;
  w_data: Word;
  write_path: WritePath;
  read_path: ReadPath;
  merged: Word;
  write_version: Version;
  b_valid: boolean;
  r_valid: boolean;
  r_word: Word;

-- queues

procedure push_request(var q: RequestQueue; r: Request);
begin
  if q.count = REQ_DEPTH then
    error "request arrives at a full crossbar input";
  end;
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_request(var q: RequestQueue);
begin
  for i := 0 to REQ_DEPTH - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_response(var q: ResponseQueue; r: Response);
begin
  if q.count = RSP_DEPTH then
    error "response arrives at a full block mover";
  end;
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_response(var q: ResponseQueue);
begin
  for i := 0 to RSP_DEPTH - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- cluster 1 sends one request, which is enough for it to collide
function budget(c: Cluster): Count;
begin
  if c = 0 then return CLUSTER_REQUESTS; else return 1; end;
end;

function max_version(a: Version; b: Version): Version;
begin
  if a > b then return a; else return b; end;
end;

function axi_slot_free(): boolean;
begin
  return xbar_in[AXI].count = 0;
end;

function all_done(): boolean;
begin
  for c: Cluster do
    if cluster[c].answered < budget(c) then return false; end;
  end;
  return b_taken & r_taken;
end;

-- bank grant

procedure grant(m: Master; r: Request);
var
  rsp: Response;
begin
  rsp.kind := r.kind;
  rsp.tag := r.tag;
  rsp.bank := r.bank;

  if m != AXI then
    if r.tag != next_grant[m] then
      error "bank performs a request ahead of an older one of its master";
    end;
    next_grant[m] := next_grant[m] + 1;
  end;

  switch r.kind
  case RD:
    if version[r.bank] < r.need then
      error "read misses a write acknowledged before it was issued";
    end;
    rsp.data := memory[r.bank];
    rsp.version := version[r.bank];

  case WR:
    memory[r.bank] := r.data;
    version[r.bank] := version[r.bank] + 1;
    rsp.version := version[r.bank];
    undefine rsp.data;

  case RMW_RD:
    if !BROKEN_NO_LOCK then
      locked[r.bank] := true;
    end;
    rmw_version := version[r.bank];
    rsp.data := memory[r.bank];
    rsp.version := version[r.bank];

  case RMW_WR:
    if version[r.bank] != rmw_version then
      error "another master wrote the word inside a partial-strobe write";
    end;
    locked[r.bank] := false;
    memory[r.bank] := r.data;
    version[r.bank] := version[r.bank] + 1;
    rsp.version := version[r.bank];
    undefine rsp.data;
    undefine rmw_version;
  end;

  -- route the response
  if m = AXI then
    switch r.kind
    case RD:
      if r_valid then error "read data arrives at a full R buffer"; end;
      r_valid := true;
      r_word := rsp.data;
      read_path := R_DONE;
    case WR, RMW_WR:
      if write_path != W_ACK_WAIT then error "write acknowledgement not expected"; end;
      write_version := rsp.version;
      write_path := W_DONE;
      b_valid := true;
    case RMW_RD:
      if write_path != W_RMW_WAIT then error "merge read data not expected"; end;
      merged.lo := w_data.lo;
      merged.hi := rsp.data.hi;
      write_path := W_MERGED;
    end;
  else
    push_response(cluster[m].rsp, rsp);
    rsp_credits[m] := rsp_credits[m] - 1;
  end;
end;

function can_grant(m: Master; r: Request): boolean;
begin
  if locked[r.bank] & m != AXI then return false; end;
  if m = AXI then
    return r.kind != RD | !r_valid;
  end;
  return rsp_credits[m] > 0;
end;

ruleset m: Master do
  rule "bank grants the oldest request of a master"
    xbar_in[m].count > 0 & can_grant(m, xbar_in[m].entry[0])
  ==>
  var r: Request;
  begin
    r := xbar_in[m].entry[0];
    pop_request(xbar_in[m]);
    if m != AXI then
      cluster[m].returning := cluster[m].returning + 1;
    end;
    grant(m, r);
  end;
end;

-- two requests of one master in arbitration
ruleset m: Cluster do
  rule "bank grants the second request of a master"
    BROKEN_TWO_IN_ARBITRATION & xbar_in[m].count = 2
    & xbar_in[m].entry[0].bank != xbar_in[m].entry[1].bank
    & can_grant(m, xbar_in[m].entry[1])
  ==>
  var r: Request;
  begin
    r := xbar_in[m].entry[1];
    xbar_in[m].count := 1;
    undefine xbar_in[m].entry[1];
    cluster[m].returning := cluster[m].returning + 1;
    grant(m, r);
  end;
end;

-- block movers

ruleset c: Cluster; k: Kind; b: Bank do
  rule "block mover sends a request"
    (k = RD | k = WR) & cluster[c].issued < budget(c) & cluster[c].credits > 0
  ==>
  var r: Request;
  begin
    r.kind := k;
    r.bank := b;
    r.tag := cluster[c].issued;
    r.need := acked[b];
    if k = WR then
      r.data.lo := c + 1;
      r.data.hi := c + 1;
      undefine r.need;
    else
      undefine r.data;
    end;
    cluster[c].expect[r.tag] := k;
    cluster[c].issued := cluster[c].issued + 1;
    cluster[c].credits := cluster[c].credits - 1;
    push_request(xbar_in[c], r);
  end;
end;

ruleset c: Cluster do
  rule "ready returns a request credit"
    cluster[c].returning > 0
  ==>
  begin
    cluster[c].returning := cluster[c].returning - 1;
    cluster[c].credits := cluster[c].credits + 1;
  end;

  rule "block mover takes a response"
    cluster[c].rsp.count > 0
  ==>
  var r: Response;
  begin
    r := cluster[c].rsp.entry[0];
    if cluster[c].answered = cluster[c].issued then
      error "response with no request outstanding";
    end;
    if r.tag != cluster[c].answered then
      error "response out of request order";
    end;
    if r.kind != cluster[c].expect[r.tag] then
      error "response of the wrong kind";
    end;
    if r.kind = WR then
      acked[r.bank] := max_version(acked[r.bank], r.version);
    end;
    undefine cluster[c].expect[r.tag];
    cluster[c].answered := cluster[c].answered + 1;
    pop_response(cluster[c].rsp);
    rsp_credits[c] := rsp_credits[c] + 1;
  end;
end;

-- axi master

ruleset b: Bank; s: Strobe do
  rule "master sends AW"
    !aw_sent
  ==>
  begin
    aw_sent := true;
    aw_valid := true;
    aw_bank := b;
    aw_strobe := s;
    if first_address = CH_NONE then first_address := CH_AW; end;
  end;
end;

ruleset b: Bank do
  rule "master sends AR"
    !ar_sent
  ==>
  begin
    ar_sent := true;
    ar_valid := true;
    ar_bank := b;
    ar_need := acked[b];
    if first_address = CH_NONE then first_address := CH_AR; end;
  end;
end;

-- in DMA mode the write data is the read data of the same master
rule "master sends W"
  !w_sent & (mode = FREE | r_taken)
==>
begin
  w_sent := true;
  w_valid := true;
  if mode = DMA then
    w_data := r_data;
  else
    w_data.lo := 3;
    w_data.hi := 3;
  end;
end;

rule "master takes B"
  b_valid
==>
begin
  b_valid := false;
  b_taken := true;
  acked[aw_bank] := max_version(acked[aw_bank], write_version);
  aw_valid := false;
  w_valid := false;
  undefine aw_bank;
  undefine aw_strobe;
  undefine w_data;
  undefine write_version;
end;

rule "master takes R"
  r_valid
==>
begin
  r_valid := false;
  r_taken := true;
  r_data := r_word;
  ar_valid := false;
  undefine r_word;
  undefine ar_bank;
  undefine ar_need;
end;

-- axi port

function write_may_start(): boolean;
begin
  if BROKEN_ARRIVAL_ORDER then
    return first_address = CH_AW | read_path = R_DONE;
  end;
  return true;
end;

function read_may_start(): boolean;
begin
  if BROKEN_ARRIVAL_ORDER then
    return first_address = CH_AR | write_path = W_DONE;
  end;
  return true;
end;

rule "port enters a write beat"
  aw_valid & w_valid & write_path = W_IDLE & axi_slot_free() & write_may_start()
==>
var r: Request;
begin
  r.bank := aw_bank;
  r.tag := 0;
  undefine r.need;
  if aw_strobe = FULL then
    r.kind := WR;
    r.data := w_data;
    write_path := W_ACK_WAIT;
  else
    r.kind := RMW_RD;
    undefine r.data;
    write_path := W_RMW_WAIT;
  end;
  push_request(xbar_in[AXI], r);
end;

rule "port enters the merged write"
  write_path = W_MERGED & axi_slot_free()
==>
var r: Request;
begin
  r.kind := RMW_WR;
  r.bank := aw_bank;
  r.data := merged;
  r.tag := 0;
  undefine r.need;
  undefine merged;
  write_path := W_ACK_WAIT;
  push_request(xbar_in[AXI], r);
end;

rule "port enters a read beat"
  ar_valid & read_path = R_IDLE & axi_slot_free() & read_may_start()
==>
var r: Request;
begin
  r.kind := RD;
  r.bank := ar_bank;
  r.tag := 0;
  r.need := ar_need;
  undefine r.data;
  read_path := R_WAIT;
  push_request(xbar_in[AXI], r);
end;

-- once every request is answered only this rule is enabled, and a state
-- with no enabled rule is reported as a deadlock
rule "all served"
  all_done()
==>
begin
end;

-- reset

ruleset initial_mode: AxiMode do
  startstate
  begin
    for b: Bank do
      memory[b].lo := 0;
      memory[b].hi := 0;
      version[b] := 0;
      acked[b] := 0;
      locked[b] := false;
    end;
    undefine rmw_version;

    for c: Cluster do
      cluster[c].issued := 0;
      cluster[c].answered := 0;
      cluster[c].credits := REQ_DEPTH;
      cluster[c].returning := 0;
      undefine cluster[c].expect;
      cluster[c].rsp.count := 0;
      undefine cluster[c].rsp.entry;
      rsp_credits[c] := RSP_DEPTH;
      next_grant[c] := 0;
    end;
    for m: Master do
      xbar_in[m].count := 0;
      undefine xbar_in[m].entry;
    end;

    mode := initial_mode;
    aw_sent := false;
    ar_sent := false;
    w_sent := false;
    b_taken := false;
    r_taken := false;
    undefine r_data;
    first_address := CH_NONE;

    aw_valid := false;
    undefine aw_bank;
    undefine aw_strobe;
    ar_valid := false;
    undefine ar_bank;
    undefine ar_need;
    w_valid := false;
    undefine w_data;
    write_path := W_IDLE;
    read_path := R_IDLE;
    undefine merged;
    undefine write_version;
    b_valid := false;
    r_valid := false;
    undefine r_word;
  end;
end;

-- properties

invariant "crossbar input within its credits"
  forall c: Cluster do
    xbar_in[c].count + cluster[c].credits + cluster[c].returning = REQ_DEPTH
  end;

invariant "every request answered exactly once"
  forall c: Cluster do
    cluster[c].answered <= cluster[c].issued
  end;

invariant "lock held only inside a partial-strobe write"
  forall b: Bank do
    locked[b] -> (write_path = W_MERGED | (write_path = W_ACK_WAIT & aw_strobe = LOW))
  end;
