-- Messages between the front, the write buffer, the drain, the DTLB, the L1,
-- the load probes and the configuration ring

-- Rules fire in any order, so every message can be late. A receiver that gets
-- a message its state does not expect stops the run. Resets are the only
-- timing that the model keeps: core_reset lasts at least as long as the DTLB
-- round trip, and a ring reset lasts long enough for the core to see the
-- request fall and for its acknowledge to fall and cross back.

const
  ENTRIES: 2;
  CONFIGS: 3;
  DEFAULT: 0;
  PROBES: 2;

  -- Rule choices. Set both to false to run the rules as first written.
  DATA_KEPT: true;
  ACK_KEPT: true;

type
  count_t: 0..ENTRIES;
  lines_t: 0..2;
  config_t: 0..CONFIGS-1;

  uop_t: record
    valid: boolean;
    lines: lines_t;
    synonym: boolean;
  end;

  request_t: record
    lines: lines_t;
    synonym: boolean;
    epoch: boolean;
  end;

var
  -- core reset and its epoch, which tags requests for the reference only
  core_reset: boolean;
  epoch: boolean;

  -- front
  c1: uop_t;
  credits: count_t;
  tlb_count: 0..2;
  tlb_queue: array[1..2] of request_t;
  tlb_expect: 0..2;
  merge: uop_t;
  merge_left: lines_t;

  -- messages in flight inside the core
  lines_sent: count_t;
  credits_back: count_t;

  -- write buffer and drain
  held: count_t;
  waiting: count_t;
  l1_valid: boolean;

  -- probes
  probes_out: 0..PROBES;
  answers_due: 0..PROBES;

  -- ring side
  ring_reset: boolean;
  ring_config: config_t;
  ring_data: config_t;
  ring_request: boolean;
  ring_pending: boolean;

  -- core side of the handshake
  core_config: config_t;
  config_valid: boolean;
  core_ack: boolean;
  fetch: boolean;

  -- synchronizer outputs
  request_sync: boolean;
  ack_sync: boolean;
  fetch_sync: boolean;


function seq_ready(): boolean;
begin
  return !core_reset & config_valid & !c1.valid;
end;

function reserved(): 0..4 * ENTRIES;
var n: 0..4 * ENTRIES;
begin
  n := 0;
  for i: 1..2 do
    if i <= tlb_count & tlb_queue[i].epoch = epoch then
      n := n + tlb_queue[i].lines;
    end;
  end;
  if merge.valid then
    n := n + merge_left;
  end;
  return n;
end;

procedure clear_core();
begin
  c1.valid := false;
  c1.lines := 0;
  c1.synonym := false;
  credits := ENTRIES;
  tlb_expect := 0;
  merge.valid := false;
  merge.lines := 0;
  merge.synonym := false;
  merge_left := 0;
  lines_sent := 0;
  credits_back := 0;
  held := 0;
  waiting := 0;
  l1_valid := false;
  probes_out := 0;
  answers_due := 0;
  config_valid := false;
  fetch := false;
  if !ACK_KEPT then
    core_ack := false;
  end;
end;


startstate "reset"
begin
  core_reset := false;
  epoch := false;
  tlb_count := 0;
  for i: 1..2 do
    tlb_queue[i].lines := 0;
    tlb_queue[i].synonym := false;
    tlb_queue[i].epoch := false;
  end;
  clear_core();
  core_ack := false;
  core_config := DEFAULT;
  fetch := true;
  ring_reset := false;
  ring_config := DEFAULT;
  ring_data := DEFAULT;
  ring_request := false;
  ring_pending := false;
  request_sync := false;
  ack_sync := false;
  fetch_sync := false;
end;


-- Sequencer and C1

ruleset lines: 1..2 do
ruleset synonym: boolean do
rule "sequencer offers a micro-op"
  seq_ready() & (lines = 2 | !synonym)
==>
begin
  c1.valid := true;
  c1.lines := lines;
  c1.synonym := synonym;
end;
end;
end;

rule "C1 sends the DTLB request"
  !core_reset & c1.valid & credits >= c1.lines & tlb_count < 2
==>
begin
  credits := credits - c1.lines;
  tlb_count := tlb_count + 1;
  tlb_queue[tlb_count].lines := c1.lines;
  tlb_queue[tlb_count].synonym := c1.synonym;
  tlb_queue[tlb_count].epoch := epoch;
  tlb_expect := tlb_expect + 1;
  c1.valid := false;
  c1.lines := 0;
  c1.synonym := false;
end;


-- DTLB answer. The DTLB has no valid, so the unit takes the answer only when
-- its own pipeline expects one, and merge spacing is the pipeline model's job.
rule "DTLB answers"
  tlb_count > 0 & !merge.valid
==>
begin
  if !core_reset & tlb_expect > 0 then
    assert tlb_queue[1].epoch = epoch "answer to a request from before a reset taken as current";
    merge.valid := true;
    merge.lines := tlb_queue[1].lines;
    merge.synonym := tlb_queue[1].synonym;
    merge_left := tlb_queue[1].lines;
    tlb_expect := tlb_expect - 1;
  end;
  tlb_queue[1] := tlb_queue[2];
  tlb_queue[2].lines := 0;
  tlb_queue[2].synonym := false;
  tlb_queue[2].epoch := false;
  tlb_count := tlb_count - 1;
end;


-- Merge stage, one line or one synonym credit at a time

rule "merge sends a line"
  !core_reset & merge.valid & merge_left > 0
==>
begin
  if merge.synonym & merge_left = 1 then
    assert credits_back < ENTRIES "synonym credit with no credit lent";
    credits_back := credits_back + 1;
  else
    assert lines_sent < ENTRIES "merged line with no credit";
    lines_sent := lines_sent + 1;
  end;
  merge_left := merge_left - 1;
  if merge_left = 0 then
    merge.valid := false;
    merge.lines := 0;
    merge.synonym := false;
  end;
end;


-- Write buffer

ruleset merge_into: boolean do
rule "write buffer takes a line"
  !core_reset & lines_sent > 0 & (!merge_into | waiting > 0)
==>
begin
  lines_sent := lines_sent - 1;
  if merge_into then
    assert credits_back < ENTRIES "merge credit with no credit lent";
    credits_back := credits_back + 1;
  else
    assert held < ENTRIES "line offered to a full write buffer";
    held := held + 1;
    waiting := waiting + 1;
  end;
end;
end;

rule "drain offers a line"
  !core_reset & waiting > 0 & !l1_valid
==>
begin
  waiting := waiting - 1;
  l1_valid := true;
end;

rule "L1 takes the line"
  !core_reset & l1_valid
==>
begin
  assert held > 0 "L1 took a line with no entry behind it";
  held := held - 1;
  l1_valid := false;
  assert credits_back < ENTRIES "free credit with no credit lent";
  credits_back := credits_back + 1;
end;

rule "front takes a credit"
  !core_reset & credits_back > 0
==>
begin
  credits_back := credits_back - 1;
  assert credits < ENTRIES "credit returned twice";
  credits := credits + 1;
end;


-- Load probes. An answer comes back for every probe sampled outside reset.

rule "load sends a probe"
  !core_reset & probes_out < PROBES
==>
begin
  probes_out := probes_out + 1;
  answers_due := answers_due + 1;
end;

rule "probe unit answers"
  !core_reset & answers_due > 0
==>
begin
  assert probes_out > 0 "answer with no probe outstanding";
  answers_due := answers_due - 1;
  probes_out := probes_out - 1;
end;


-- Core reset. The outputs drop at once and the core discards its state.

rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  epoch := !epoch;
  clear_core();
end;

rule "core reset released"
  core_reset & tlb_count = 0
==>
begin
  core_reset := false;
  fetch := true;
end;


-- Configuration ring, node side

ruleset value: config_t do
rule "ring update"
  !ring_reset
==>
begin
  ring_config := value;
  ring_pending := true;
end;
end;

rule "ring starts an update"
  !ring_reset & !ring_request & !ack_sync & (ring_pending | fetch_sync)
==>
begin
  assert core_reset | !request_sync | core_ack "ring data changed while the core could sample it";
  ring_data := ring_config;
  ring_request := true;
  ring_pending := false;
end;

rule "ring sees the acknowledge"
  !ring_reset & ring_request & ack_sync
==>
begin
  ring_request := false;
end;

rule "ring reset asserted"
  !ring_reset
==>
begin
  ring_reset := true;
  ring_config := DEFAULT;
  ring_request := false;
  ring_pending := false;
  if !DATA_KEPT then
    assert core_reset | !request_sync | core_ack "ring data changed while the core could sample it";
    ring_data := DEFAULT;
  end;
end;

rule "ring reset released"
  ring_reset & !request_sync & !core_ack & !ack_sync
==>
begin
  ring_reset := false;
  ring_pending := true;
end;


-- Configuration, core side

rule "core takes an update"
  !core_reset & request_sync & !core_ack
==>
begin
  core_config := ring_data;
  config_valid := true;
  fetch := false;
  core_ack := true;
end;

rule "core ends the update"
  !core_reset & !request_sync & core_ack
==>
begin
  core_ack := false;
end;


-- Synchronizers, each with any delay

rule "request crosses"
  request_sync != ring_request
==>
begin
  request_sync := ring_request;
end;

rule "acknowledge crosses"
  ack_sync != core_ack
==>
begin
  ack_sync := core_ack;
end;

rule "fetch crosses"
  fetch_sync != fetch
==>
begin
  fetch_sync := fetch;
end;


-- Checks

invariant "credits conserved"
  core_reset
  | credits + credits_back + lines_sent + reserved() + held = ENTRIES;

invariant "waiting lines are held"
  waiting + (l1_valid ? 1 : 0) <= held;

invariant "quiet handshake leaves the ring's configuration in the core"
  (!ring_reset & !core_reset & !ring_request & !ring_pending & !core_ack
   & !request_sync & !ack_sync & !fetch & !fetch_sync)
  -> (config_valid & core_config = ring_config);

cover "synonym credit" merge.synonym & merge_left = 1;
cover "stale DTLB answer ignored" core_reset & tlb_count > 0;
cover "update pending while another runs" ring_request & ring_pending;
cover "ring reset during an update" ring_reset & request_sync;

liveness "credits come back" core_reset | credits = ENTRIES;
liveness "configuration arrives" config_valid & !ring_pending & !ring_request & core_config = ring_config;
