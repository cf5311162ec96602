-- Flow-table access pipeline, one rule firing per core cycle

-- The smallest size at which requests collide: two flow IDs, and three
-- resequencer read-modify-writes, two segmenter ones and two SPI accesses,
-- each client presenting one request at a time.  Sequence fields count modulo
-- 4, which is enough to see a lost or repeated increment.

-- As designed, each client starts a read-modify-write only after its previous
-- write-back has been granted (RESEQ_WINDOW 1, no forwarding).  A pipelined
-- resequencer (RESEQ_WINDOW 3) needs USE_FORWARD and RETAIN 2.
const
  ADDRS: 2;
  SEQ_MOD: 4;
  CFG_VALUES: 2;
  LATENCY: 3;             -- grant to read data, as the SRAM wrapper gives it
  RETAIN: 2;              -- cycles a granted resequencer write stays forwardable
  RESEQ_OPS: 3;
  RESEQ_WINDOW: 1;        -- resequencer read-modify-writes in flight at once
  SEG_OPS: 2;
  SPI_OPS: 2;
  USE_MASK: true;         -- false: whole-word writes, the DR-04 fault
  USE_FORWARD: false;     -- same-address forwarding in the resequencer
  SEG_WAIT_MAX: 2 * RESEQ_OPS;
  SPI_WAIT_MAX: 2 * RESEQ_OPS + 2 * SEG_OPS;

type
  addr_t: 0..ADDRS-1;
  seq_t: 0..SEQ_MOD-1;
  cfg_t: 0..CFG_VALUES-1;
  client_t: enum { SEG, RESEQ, SPI };
  phase_t: enum { WAITING, READ_REQ, READ_WAIT, WRITE_REQ, RETIRE, DONE };
  op_index_t: 0..RESEQ_OPS-1;
  stage_index_t: 1..LATENCY;

  word_t: record
    cfg: cfg_t;           -- release offset and egress queue, bits 26:0
    tx: seq_t;            -- next transmit sequence, bits 39:32
    rx: seq_t;            -- expected receive sequence, bits 47:40
  end;

  rmw_t: record
    phase: phase_t;
    addr: addr_t;
    base: word_t;         -- word as read, used only for unmasked writes
    value: seq_t;
    expect: seq_t;
    age: 0..RETAIN;
  end;

  spi_t: record
    phase: phase_t;
    write: boolean;
    addr: addr_t;
    value: cfg_t;
  end;

  stage_t: record
    valid: boolean;
    client: client_t;
    op: op_index_t;
    data: word_t;
  end;

var
  ram: array [addr_t] of word_t;
  pipe: array [stage_index_t] of stage_t;
  reseq: array [op_index_t] of rmw_t;
  seg: rmw_t;
  seg_started: 0..SEG_OPS;
  spi: spi_t;
  spi_started: 0..SPI_OPS;
  seg_wait: 0..SEG_WAIT_MAX + 1;
  spi_wait: 0..SPI_WAIT_MAX + 1;

  -- reference values: every update applied at once, in program order
  ghost_rx: array [addr_t] of seq_t;
  ghost_tx: array [addr_t] of seq_t;
  ghost_cfg: array [addr_t] of cfg_t;

function in_flight(phase: phase_t): boolean;
begin
  return phase = READ_REQ | phase = READ_WAIT | phase = WRITE_REQ;
end;

function reseq_busy(): 0..RESEQ_OPS;
var n: 0..RESEQ_OPS;
begin
  n := 0;
  for k: op_index_t do
    if reseq[k].phase != WAITING & reseq[k].phase != DONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function reseq_started(): 0..RESEQ_OPS;
var n: 0..RESEQ_OPS;
begin
  n := 0;
  for k: op_index_t do
    if reseq[k].phase != WAITING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- oldest resequencer operation with a request to present, or -1
function reseq_request(): -1..RESEQ_OPS-1;
begin
  for k: op_index_t do
    if reseq[k].phase = READ_REQ | reseq[k].phase = WRITE_REQ then
      return k;
    end;
  end;
  return -1;
end;

-- youngest older operation on the same address whose new value is known
function forward_source(k: op_index_t): -1..RESEQ_OPS-1;
var found: -1..RESEQ_OPS-1;
begin
  found := -1;
  for j: op_index_t do
    if j < k then
      if reseq[j].phase = WRITE_REQ | reseq[j].phase = RETIRE then
        if reseq[j].addr = reseq[k].addr then
          found := j;
        end;
      end;
    end;
  end;
  return found;
end;

function all_done(): boolean;
begin
  for k: op_index_t do
    if reseq[k].phase != DONE then
      return false;
    end;
  end;
  for s: stage_index_t do
    if pipe[s].valid then
      return false;
    end;
  end;
  return seg_started = SEG_OPS & seg.phase = DONE
       & spi_started = SPI_OPS & spi.phase = DONE;
end;

procedure clear_stage(s: stage_index_t);
begin
  pipe[s].valid := false;
  undefine pipe[s].client;
  undefine pipe[s].op;
  undefine pipe[s].data;
end;

procedure retire_rmw(var r: rmw_t);
begin
  r.phase := DONE;
  undefine r.addr;
  undefine r.base;
  undefine r.value;
  undefine r.expect;
  undefine r.age;
end;

procedure start_rmw(var r: rmw_t; a: addr_t; e: seq_t);
begin
  r.phase := READ_REQ;
  r.addr := a;
  r.expect := e;
end;

procedure reset_all();
begin
  for a: addr_t do
    ram[a].cfg := 0;
    ram[a].tx := 0;
    ram[a].rx := 0;
    ghost_rx[a] := 0;
    ghost_tx[a] := 0;
    ghost_cfg[a] := 0;
  end;
  for s: stage_index_t do
    clear_stage(s);
  end;
  for k: op_index_t do
    undefine reseq[k];
    reseq[k].phase := WAITING;
  end;
  undefine seg;
  seg.phase := DONE;
  seg_started := 0;
  undefine spi;
  spi.phase := DONE;
  spi_started := 0;
  seg_wait := 0;
  spi_wait := 0;
end;

startstate "reset"
  reset_all();
end;

-- Starting again once every operation has finished keeps the state graph
-- free of end states, so the stuttering check finds any real deadlock.
rule "restart"
  all_done()
==>
begin
  reset_all();
end;

-- One core cycle.  The choices are what each client starts in this cycle:
-- 0 nothing, else an operation on address (choice - 1) mod ADDRS; for SPI
-- choices up to ADDRS are reads, the others writes.  An SPI write always
-- changes the field, since a write of the value already held can't be seen.
ruleset reseq_choice: 0..ADDRS; seg_choice: 0..ADDRS; spi_choice: 0..2 * ADDRS do
rule "core cycle"
  !all_done()
==>
var
  granted: boolean;
  requester: -1..RESEQ_OPS-1;
  new_read: stage_t;
  out: stage_t;
  source: -1..RESEQ_OPS-1;
  base: seq_t;
  next_index: 0..RESEQ_OPS;
  seg_presented: boolean;
  spi_presented: boolean;
begin
  undefine new_read;
  new_read.valid := false;
  granted := false;
  requester := reseq_request();
  seg_presented := seg.phase = READ_REQ | seg.phase = WRITE_REQ;
  spi_presented := spi.phase = READ_REQ | spi.phase = WRITE_REQ;

  -- arbitration: resequencer, then segmenter, then SPI
  if requester >= 0 then
    granted := true;
    if reseq[requester].phase = WRITE_REQ then
      if USE_MASK then
        ram[reseq[requester].addr].rx := reseq[requester].value;
      else
        ram[reseq[requester].addr] := reseq[requester].base;
        ram[reseq[requester].addr].rx := reseq[requester].value;
      end;
      if USE_FORWARD then
        reseq[requester].phase := RETIRE;
        reseq[requester].age := 0;
      else
        retire_rmw(reseq[requester]);
      end;
    else
      new_read.valid := true;
      new_read.client := RESEQ;
      new_read.op := requester;
      new_read.data := ram[reseq[requester].addr];
      reseq[requester].phase := READ_WAIT;
    end;
  end;

  if seg_presented then
    if granted then
      cover "segmenter waits" true;
      seg_wait := seg_wait + 1;
    else
      granted := true;
      seg_wait := 0;
      if seg.phase = WRITE_REQ then
        if USE_MASK then
          ram[seg.addr].tx := seg.value;
        else
          ram[seg.addr] := seg.base;
          ram[seg.addr].tx := seg.value;
        end;
        retire_rmw(seg);
      else
        new_read.valid := true;
        new_read.client := SEG;
        undefine new_read.op;
        new_read.data := ram[seg.addr];
        seg.phase := READ_WAIT;
      end;
    end;
  end;

  if spi_presented then
    if granted then
      cover "SPI waits" true;
      spi_wait := spi_wait + 1;
    else
      granted := true;
      spi_wait := 0;
      if spi.write then
        ram[spi.addr].cfg := spi.value;
        ghost_cfg[spi.addr] := spi.value;
        spi.phase := DONE;
        undefine spi.write;
        undefine spi.addr;
        undefine spi.value;
      else
        new_read.valid := true;
        new_read.client := SPI;
        undefine new_read.op;
        new_read.data := ram[spi.addr];
        spi.phase := READ_WAIT;
      end;
    end;
  end;

  -- read data leaving the pipeline, then the pipeline advances
  out := pipe[LATENCY];
  for s := LATENCY to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[1] := new_read;

  if out.valid then
    switch out.client
    case RESEQ:
      base := out.data.rx;
      if USE_FORWARD then
        source := forward_source(out.op);
        if source >= 0 then
          base := reseq[source].value;
        end;
      end;
      reseq[out.op].value := (base + 1) % SEQ_MOD;
      assert reseq[out.op].value = reseq[out.op].expect "resequencer read misses an earlier update";
      if !USE_MASK then
        reseq[out.op].base := out.data;
      end;
      reseq[out.op].phase := WRITE_REQ;
    case SEG:
      seg.value := (out.data.tx + 1) % SEQ_MOD;
      assert seg.value = seg.expect "segmenter read misses an earlier update";
      if !USE_MASK then
        seg.base := out.data;
      end;
      seg.phase := WRITE_REQ;
    case SPI:
      assert out.data.cfg = ghost_cfg[spi.addr] "SPI read misses the latest write";
      spi.phase := DONE;
      undefine spi.write;
      undefine spi.addr;
      undefine spi.value;
    end;
  end;

  -- forwarding entries age out after the write's grant
  for k: op_index_t do
    if reseq[k].phase = RETIRE then
      if reseq[k].age = RETAIN then
        retire_rmw(reseq[k]);
      else
        reseq[k].age := reseq[k].age + 1;
      end;
    end;
  end;

  -- new operations start presenting in the next cycle
  if reseq_choice > 0 & reseq_started() < RESEQ_OPS & reseq_busy() < RESEQ_WINDOW then
    next_index := reseq_started();
    ghost_rx[reseq_choice - 1] := (ghost_rx[reseq_choice - 1] + 1) % SEQ_MOD;
    start_rmw(reseq[next_index], reseq_choice - 1, ghost_rx[reseq_choice - 1]);
  end;

  if seg_choice > 0 & seg_started < SEG_OPS & seg.phase = DONE then
    seg_started := seg_started + 1;
    ghost_tx[seg_choice - 1] := (ghost_tx[seg_choice - 1] + 1) % SEQ_MOD;
    start_rmw(seg, seg_choice - 1, ghost_tx[seg_choice - 1]);
  end;

  if spi_choice > 0 & spi_started < SPI_OPS & spi.phase = DONE then
    spi_started := spi_started + 1;
    if spi_choice <= ADDRS then
      spi.phase := READ_REQ;
      spi.write := false;
      spi.addr := spi_choice - 1;
    else
      spi.phase := WRITE_REQ;
      spi.write := true;
      spi.addr := spi_choice - ADDRS - 1;
      spi.value := CFG_VALUES - 1 - ghost_cfg[spi.addr];
    end;
  end;
end;
end;

-- no update lost: once no read-modify-write of a field is in flight, the
-- table holds every update made to it
invariant "resequencer update lost"
  forall a: addr_t do
    (exists k: op_index_t do
       in_flight(reseq[k].phase) & reseq[k].addr = a
     end)
    | ram[a].rx = ghost_rx[a]
  end;

invariant "segmenter update lost"
  forall a: addr_t do
    (in_flight(seg.phase) & seg.addr = a) | ram[a].tx = ghost_tx[a]
  end;

invariant "SPI write lost"
  forall a: addr_t do
    ram[a].cfg = ghost_cfg[a]
  end;

-- a lower-priority request waits only while higher ones are served
cover "three clients on one address"
  exists a: addr_t do
    (exists k: op_index_t do
       in_flight(reseq[k].phase) & reseq[k].addr = a
     end)
    & in_flight(seg.phase) & seg.addr = a
    & spi.phase = WRITE_REQ & spi.addr = a
  end;

invariant "segmenter starved"
  seg_wait <= SEG_WAIT_MAX;

invariant "SPI starved"
  spi_wait <= SPI_WAIT_MAX;
