-- Store buffer pipeline, cycle by cycle, from C1 to L1 acceptance

-- Every rule "clock" is one rising edge of clk. A probe and a mode change are
-- inputs that the environment sets between two edges, at most one probe a
-- cycle. Empty stages hold canonical values to keep the state count down.

const
  ENTRIES: 3;
  LINES: 2;
  BYTES: 2;
  VLINES: 3;
  AGES: 8;
  WINDOW: 4;
  IDLE_LIMIT: 2;
  STALL_LIMIT: 12;
  PATTERNS: 4;
  MAX_VERSION: ENTRIES + 1;
  GARBAGE: MAX_VERSION + 1;

  -- Rule choices. Set all three to false to run the rules as first written.
  FLIGHT_OLD_BIT: true;
  DISTANCE_COMPARE: true;
  NEWEST_MERGE: true;

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..ENTRIES;
  count_t: 0..ENTRIES;
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  vline_t: 0..VLINES-1;
  lines_t: 0..VLINES;
  age_t: 0..AGES-1;
  diff_t: -AGES..AGES;
  version_t: 0..GARBAGE;
  bytes_t: array[byte_t] of boolean;

  uop_t: record
    valid: boolean;
    age: age_t;
    writes: array[vline_t] of bytes_t;
    old: boolean;
    far: boolean;
  end;

  line_write_t: record
    valid: boolean;
    line: line_t;
    bytes: bytes_t;
    age: age_t;
    old: boolean;
    far: boolean;
  end;

  state_t: enum { FREE, HELD, AHEAD, OUT };

  lane_t: record
    valid: boolean;
    data: version_t;
  end;

  entry_rec_t: record
    state: state_t;
    line: line_t;
    age: age_t;
    old: boolean;
    far: boolean;
    forced: boolean;
    jumped: boolean;
    lane: array[byte_t] of lane_t;
    copy_valid: bytes_t;
    copy: array[byte_t] of version_t;
  end;

var
  -- front
  seq_ready: boolean;
  c1: uop_t;
  gap: lines_t;
  credits: count_t;
  credit_wait: boolean;
  dtlb: uop_t;
  mrg: uop_t;
  mrg_cycle: lines_t;
  wr: line_write_t;

  -- back
  buf: array[entry_t] of entry_rec_t;
  ret_free: boolean;
  ret_merge: boolean;
  ret_synonym: boolean;
  idle: 0..IDLE_LIMIT;
  idle_drain: boolean;

  -- ages and configuration
  newest: age_t;
  threshold: 1..ENTRIES;
  ordered: boolean;
  probed: boolean;

  -- cycles with l1_ready high, no new micro-op and no line sent while the
  -- unit holds something
  stall: 0..STALL_LIMIT;

  -- reference: versions of each byte not yet at the L1, counted from the
  -- value that the L1 holds
  issued: array[line_t] of array[byte_t] of 0..MAX_VERSION;


-- Micro-op patterns

-- Two slots. Virtual line 2 maps to physical line 0, so pattern 4 is a
-- synonym pair that counts two lines and writes one.
procedure set_pattern(var u: uop_t; p: 1..PATTERNS);
begin
  for v: vline_t do
    for b: byte_t do
      u.writes[v][b] := false;
    end;
  end;
  switch p
    case 1: u.writes[0][0] := true;
    case 2: u.writes[1][0] := true;
    case 3: u.writes[0][0] := true; u.writes[1][1] := true;
    case 4: u.writes[0][0] := true; u.writes[2][1] := true;
  end;
end;

procedure clear_uop(var u: uop_t);
begin
  u.valid := false;
  u.age := 0;
  u.old := false;
  u.far := false;
  for v: vline_t do
    for b: byte_t do
      u.writes[v][b] := false;
    end;
  end;
end;

procedure clear_write(var w: line_write_t);
begin
  w.valid := false;
  w.line := 0;
  w.age := 0;
  w.old := false;
  w.far := false;
  for b: byte_t do
    w.bytes[b] := false;
  end;
end;

-- Keeps the lane valid bits, since the macros are not cleared when an entry
-- is freed.
procedure clear_entry(var e: entry_rec_t);
begin
  e.state := FREE;
  e.line := 0;
  e.age := 0;
  e.old := false;
  e.far := false;
  e.forced := false;
  e.jumped := false;
  for b: byte_t do
    e.lane[b].data := GARBAGE;
    e.copy_valid[b] := false;
    e.copy[b] := 0;
  end;
end;


-- Lines of a micro-op

function counted_lines(u: uop_t): lines_t;
var n: lines_t;
begin
  n := 0;
  for v: vline_t do
    if exists b: byte_t do u.writes[v][b] endexists then
      n := n + 1;
    end;
  end;
  return n;
end;

function writes_byte(u: uop_t; l: line_t; b: byte_t): boolean;
begin
  if l = 0 then
    return u.writes[0][b] | u.writes[2][b];
  end;
  return u.writes[1][b];
end;

function writes_line(u: uop_t; l: line_t): boolean;
begin
  return exists b: byte_t do writes_byte(u, l, b) endexists;
end;

function actual_lines(u: uop_t): lines_t;
var n: lines_t;
begin
  n := 0;
  for l: line_t do
    if writes_line(u, l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function nth_line(u: uop_t; i: lines_t): line_t;
var n: lines_t;
begin
  n := 0;
  for l: line_t do
    if writes_line(u, l) then
      if n = i then
        return l;
      end;
      n := n + 1;
    end;
  end;
  error "merge stage asked for a line that the micro-op does not have";
  return 0;
end;


-- Ages

function distance(a: age_t): age_t;
begin
  return (newest - a + AGES) % AGES;
end;

-- The design's compare of a store age against a probe age. The distance
-- compare measures both from the newest age, and a probe ahead of the
-- newest age gets a negative distance.
function older_than_probe(a: age_t; p: age_t): boolean;
var d: diff_t;
var q: diff_t;
begin
  if DISTANCE_COMPARE then
    d := distance(a);
    q := distance(p);
    if q >= AGES / 2 then
      q := q - AGES;
    end;
    return d > q;
  else
    d := (p - a + AGES) % AGES;
    return d >= 1 & d < AGES / 2;
  end;
end;

-- Reference order. A store that is not far is less than WINDOW behind the
-- newest age, and the probe is rel ahead of the newest age.
function truly_older(far: boolean; a: age_t; rel: diff_t): boolean;
begin
  return far | distance(a) > -rel;
end;

procedure age_uop(var u: uop_t);
begin
  if u.valid & distance(u.age) >= WINDOW then
    u.old := true;
    u.far := true;
  end;
end;

-- Every compare is a difference of ages, so all ages are turned to put the
-- newest at 0. With the old bits in use an old holder's age is never read.
procedure rebase_age(var a: age_t; old: boolean);
begin
  if old & FLIGHT_OLD_BIT & DISTANCE_COMPARE then
    a := 0;
  else
    a := (a - newest + AGES) % AGES;
  end;
end;

procedure rebase_all();
begin
  if c1.valid then rebase_age(c1.age, c1.old); end;
  if dtlb.valid then rebase_age(dtlb.age, dtlb.old); end;
  if mrg.valid then rebase_age(mrg.age, mrg.old); end;
  if wr.valid then rebase_age(wr.age, wr.old); end;
  for e: entry_t do
    if buf[e].state != FREE then
      rebase_age(buf[e].age, buf[e].old);
    end;
  end;
  newest := 0;
end;


-- Buffer and credit sums

function buffer_empty(): boolean;
begin
  return forall e: entry_t do buf[e].state = FREE endforall;
end;

function front_empty(): boolean;
begin
  return !c1.valid & !dtlb.valid & !mrg.valid & !wr.valid;
end;

function held_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if buf[e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function returning_credits(): count_t;
begin
  return (ret_free ? 1 : 0) + (ret_merge ? 1 : 0) + (ret_synonym ? 1 : 0);
end;

-- Credits taken at C1 for lines that are not yet in the buffer
function reserved_credits(): 0..3 * VLINES;
var n: 0..3 * VLINES;
begin
  n := 0;
  if dtlb.valid then
    n := n + counted_lines(dtlb);
  end;
  if mrg.valid then
    n := n + counted_lines(mrg) - mrg_cycle;
  end;
  if wr.valid then
    n := n + 1;
  end;
  return n;
end;

-- Places that hold version v of a byte. A merge that overwrites the only
-- copy of the newest version reuses its number, which keeps versions few.
function copies(l: line_t; b: byte_t; v: version_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if buf[e].state != FREE & buf[e].line = l then
      if buf[e].lane[b].data = v | (buf[e].copy_valid[b] & buf[e].copy[b] = v) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Rebase one byte after the L1 took version v of it. Copies that the L1
-- has now overtaken become version 0, which must never reach the L1.
procedure delivered(l: line_t; b: byte_t; v: version_t);
begin
  issued[l][b] := issued[l][b] - v;
  for e: entry_t do
    if buf[e].state != FREE & buf[e].line = l then
      if buf[e].lane[b].data != GARBAGE then
        if buf[e].lane[b].data > v then
          buf[e].lane[b].data := buf[e].lane[b].data - v;
        else
          buf[e].lane[b].data := 0;
        end;
      end;
      if buf[e].copy_valid[b] then
        if buf[e].copy[b] > v then
          buf[e].copy[b] := buf[e].copy[b] - v;
        else
          buf[e].copy[b] := 0;
        end;
      end;
    end;
  end;
end;


-- Reset

ruleset start_threshold: 1..ENTRIES do
ruleset start_ordered: boolean do
startstate "reset"
begin
  seq_ready := true;
  clear_uop(c1);
  gap := 0;
  credits := ENTRIES;
  credit_wait := false;
  clear_uop(dtlb);
  clear_uop(mrg);
  mrg_cycle := 0;
  clear_write(wr);
  for e: entry_t do
    clear_entry(buf[e]);
    for b: byte_t do
      buf[e].lane[b].valid := false;
    end;
  end;
  ret_free := false;
  ret_merge := false;
  ret_synonym := false;
  idle := 0;
  idle_drain := false;
  newest := 0;
  threshold := start_threshold;
  ordered := start_ordered;
  probed := false;
  stall := 0;
  for l: line_t do
    for b: byte_t do
      issued[l][b] := 0;
    end;
  end;
end;
end;
end;


-- Clock edge

ruleset op: 0..PATTERNS do
ruleset l1_ready: boolean do
rule "clock"
  op = 0 | seq_ready
==>
var
  taken: boolean;
  has_ahead: boolean;
  has_out: boolean;
  drain_on: boolean;
  can_read: boolean;
  pick: boolean;
  head: slot_t;
  target: slot_t;
  last: slot_t;
  slot: slot_t;
  merged: boolean;
  wrote: boolean;
  v: version_t;
  lines: lines_t;
  c1_moves: boolean;
  synonym: boolean;
  mrg_done: boolean;
  next_wr: line_write_t;
  old_entry: entry_rec_t;
begin
  -- drain decision
  taken := l1_ready & buf[0].state = OUT;
  has_ahead := exists e: entry_t do buf[e].state = AHEAD endexists;
  has_out := exists e: entry_t do buf[e].state = OUT endexists;
  drain_on := held_entries() >= threshold
            | credit_wait
            | idle_drain
            | (exists e: entry_t do buf[e].forced endexists)
            | (exists e: entry_t do buf[e].state != FREE & buf[e].old endexists);

  -- The read-ahead slot must be free after this edge, so l1_ready acts on
  -- the read within the cycle. Without it the drain sends every other cycle.
  can_read := !has_ahead | !has_out | taken;

  head := ENTRIES;
  for e: entry_t do
    if head = ENTRIES & buf[e].state = HELD then
      head := e;
    end;
  end;
  pick := drain_on & can_read & head < ENTRIES;

  -- write stage target, never the entry picked now or before
  target := ENTRIES;
  if wr.valid then
    if ordered then
      last := ENTRIES;
      for e: entry_t do
        if buf[e].state != FREE then
          last := e;
        end;
      end;
      if last < ENTRIES then
        if buf[last].state = HELD & buf[last].line = wr.line
           & !(pick & last = head) then
          target := last;
        end;
      end;
    else
      for e: entry_t do
        if buf[e].state = HELD & buf[e].line = wr.line & !(pick & e = head) then
          if NEWEST_MERGE | target = ENTRIES then
            target := e;
          end;
        end;
      end;
    end;
  end;

  -- L1 takes the output registers
  if taken then
    assert exists b: byte_t do buf[0].copy_valid[b] endexists "line sent with an empty mask";
    assert !buf[0].jumped "ordered mode sent a store ahead of an older store";
    for b: byte_t do
      if buf[0].copy_valid[b] then
        v := buf[0].copy[b];
        assert v >= 1 & v <= issued[buf[0].line][b] "L1 got a stale or reordered byte";
        delivered(buf[0].line, b, v);
      end;
    end;
    old_entry := buf[0];
    for e: entry_t do
      if e < ENTRIES - 1 then
        buf[e] := buf[e + 1];
      end;
    end;
    buf[ENTRIES - 1] := old_entry;
    clear_entry(buf[ENTRIES - 1]);
    if head < ENTRIES then
      head := head - 1;
    end;
    if target < ENTRIES then
      target := target - 1;
    end;
  end;

  -- read-ahead slot to output registers
  for e: entry_t do
    if buf[e].state = AHEAD & (!has_out | taken) then
      buf[e].state := OUT;
    end;
  end;

  -- drain reads the head into the read-ahead slot
  if pick then
    assert !(exists e: entry_t do buf[e].state = AHEAD endexists) "read-ahead slot overwritten";
    buf[head].state := AHEAD;
    for b: byte_t do
      buf[head].copy_valid[b] := buf[head].lane[b].valid;
      if buf[head].lane[b].valid then
        buf[head].copy[b] := buf[head].lane[b].data;
      end;
      buf[head].lane[b].data := GARBAGE;
    end;
  end;

  -- write stage into the buffer
  merged := false;
  wrote := wr.valid;
  if wr.valid then
    if target < ENTRIES then
      assert buf[target].state = HELD "store merged into an entry that the drain picked";
      merged := true;
      if ordered & exists e: entry_t do e > target & buf[e].state != FREE endexists then
        buf[target].jumped := true;
      end;
    else
      slot := ENTRIES;
      for e: entry_t do
        if slot = ENTRIES & buf[e].state = FREE then
          slot := e;
        end;
      end;
      assert slot < ENTRIES "line offered with no free entry";
      target := slot;
      buf[target].state := HELD;
      buf[target].line := wr.line;
      buf[target].age := wr.age;
      buf[target].old := FLIGHT_OLD_BIT & wr.old;
      buf[target].far := wr.far;

      -- First write to the granule sets all of its valid bits.
      for b: byte_t do
        buf[target].lane[b].valid := false;
      end;
    end;
    for b: byte_t do
      if wr.bytes[b] then
        if !(merged & buf[target].lane[b].data = issued[wr.line][b]
             & copies(wr.line, b, issued[wr.line][b]) = 1) then
          assert issued[wr.line][b] < MAX_VERSION "more versions of a byte than the model holds";
          issued[wr.line][b] := issued[wr.line][b] + 1;
        end;
        buf[target].lane[b].valid := true;
        buf[target].lane[b].data := issued[wr.line][b];
      end;
    end;
  end;

  -- merge stage, one line a cycle, then a credit for each synonym
  clear_write(next_wr);
  synonym := false;
  mrg_done := true;
  if mrg.valid then
    if mrg_cycle < actual_lines(mrg) then
      next_wr.valid := true;
      next_wr.line := nth_line(mrg, mrg_cycle);
      for b: byte_t do
        next_wr.bytes[b] := writes_byte(mrg, next_wr.line, b);
      end;
      next_wr.age := mrg.age;
      next_wr.old := mrg.old;
      next_wr.far := mrg.far;
    else
      synonym := true;
    end;
    mrg_done := mrg_cycle + 1 = counted_lines(mrg);
    if mrg_done then
      clear_uop(mrg);
      mrg_cycle := 0;
    else
      mrg_cycle := mrg_cycle + 1;
    end;
  end;
  wr := next_wr;

  -- DTLB answer, which cannot wait
  if dtlb.valid then
    assert mrg_done "translated micro-op reached a busy merge stage";
    mrg := dtlb;
    mrg_cycle := 0;
    clear_uop(dtlb);
  end;

  -- C1 spacing and credits
  c1_moves := false;
  if c1.valid then
    lines := counted_lines(c1);
    if gap = 0 & credits >= lines then
      c1_moves := true;
      dtlb := c1;
      credits := credits - lines;
      gap := lines - 1;
      clear_uop(c1);
    end;
  end;
  if !c1_moves & gap > 0 then
    gap := gap - 1;
  end;

  credits := credits + returning_credits();
  ret_free := taken;
  ret_merge := merged;
  ret_synonym := synonym;

  -- sequencer port
  if op > 0 then
    assert !c1.valid "micro-op accepted while C1 still holds another";
    newest := (newest + 1) % AGES;
    c1.valid := true;
    c1.age := newest;
    c1.old := false;
    c1.far := false;
    set_pattern(c1, op);
  end;

  -- registered stall outputs
  lines := counted_lines(c1);
  credit_wait := c1.valid & lines > credits;
  seq_ready := !c1.valid | (gap = 0 & credits >= lines);

  -- idle timer
  if buffer_empty() then
    idle := 0;
    idle_drain := false;
  elsif wrote then
    idle := 0;
  elsif idle < IDLE_LIMIT then
    idle := idle + 1;
  end;
  if idle = IDLE_LIMIT then
    idle_drain := true;
  end;

  -- old bits
  age_uop(c1);
  age_uop(dtlb);
  age_uop(mrg);
  if wr.valid & distance(wr.age) >= WINDOW then
    wr.old := true;
    wr.far := true;
  end;
  for e: entry_t do
    if buf[e].state != FREE & distance(buf[e].age) >= WINDOW then
      buf[e].old := true;
      buf[e].far := true;
    end;
  end;

  -- progress
  if l1_ready & op = 0 & !taken & !(front_empty() & buffer_empty()) then
    assert stall < STALL_LIMIT "unit stuck with l1_ready high and no new traffic";
    stall := stall + 1;
  else
    stall := 0;
  end;

  rebase_all();
  probed := false;
end;
end;
end;


-- Load probe, compared against the state of its P1 cycle

ruleset probe_line: line_t do
ruleset probe_ahead: boolean do
rule "probe"
  !probed & stall = 0
==>
var
  rel: diff_t;
  p: age_t;
  replay: boolean;
  found: boolean;
  oldest_age: age_t;
  oldest_old: boolean;
  must: boolean;
begin
  -- A load just older than the newest store, or one far ahead of it
  rel := (probe_ahead ? 3 : -1);
  p := (newest + rel + AGES) % AGES;

  -- in-flight set, oldest first
  found := true;
  oldest_age := 0;
  oldest_old := false;
  if wr.valid then
    oldest_age := wr.age;
    oldest_old := wr.old;
  elsif mrg.valid then
    oldest_age := mrg.age;
    oldest_old := mrg.old;
  elsif dtlb.valid then
    oldest_age := dtlb.age;
    oldest_old := dtlb.old;
  elsif c1.valid then
    oldest_age := c1.age;
    oldest_old := c1.old;
  else
    found := false;
  end;
  replay := found & ((FLIGHT_OLD_BIT & oldest_old) | older_than_probe(oldest_age, p));

  -- tags
  for e: entry_t do
    if buf[e].state != FREE & buf[e].line = probe_line
       & (buf[e].old | older_than_probe(buf[e].age, p)) then
      replay := true;
      buf[e].forced := true;
    end;
  end;

  -- reference answer
  must := false;
  if wr.valid & wr.line = probe_line & truly_older(wr.far, wr.age, rel) then
    must := true;
  end;
  if mrg.valid & truly_older(mrg.far, mrg.age, rel) then
    for i: lines_t do
      if i >= mrg_cycle & i < actual_lines(mrg) then
        if nth_line(mrg, i) = probe_line then
          must := true;
        end;
      end;
    end;
  end;
  if dtlb.valid & writes_line(dtlb, probe_line) & truly_older(dtlb.far, dtlb.age, rel) then
    must := true;
  end;
  if c1.valid & writes_line(c1, probe_line) & truly_older(c1.far, c1.age, rel) then
    must := true;
  end;
  for e: entry_t do
    if buf[e].state != FREE & buf[e].line = probe_line & truly_older(buf[e].far, buf[e].age, rel) then
      must := true;
      cover "older store found in the output registers" buf[e].state = OUT;
    end;
  end;

  assert !must | replay "probe missed an older store";
  cover "older store found while its micro-op is far behind" must & (c1.far | dtlb.far | mrg.far);
  cover "probe replays on the in-flight rule alone" replay & buffer_empty();

  if rel > 0 then
    newest := p;
    rebase_all();
  end;
  probed := true;
end;
end;
end;


rule "ordering mode update"
  stall = 0
==>
begin
  ordered := !ordered;
end;


-- Checks

invariant "credits conserved"
  credits + returning_credits() + reserved_credits() + held_entries() = ENTRIES;

invariant "one line in each line buffer"
  forall e: entry_t do forall f: entry_t do
    e = f | (!(buf[e].state = AHEAD & buf[f].state = AHEAD) & !(buf[e].state = OUT & buf[f].state = OUT))
  endforall endforall;

invariant "output registers hold the oldest entry"
  forall e: entry_t do buf[e].state = OUT -> e = 0 endforall;

invariant "entries kept in allocation order"
  forall e: entry_t do e = 0 | buf[e].state = FREE | buf[e - 1].state != FREE endforall;

invariant "every byte reached the L1"
  (front_empty() & buffer_empty())
  -> forall l: line_t do forall b: byte_t do issued[l][b] = 0 endforall endforall;

cover "store merged into an existing entry" ret_merge;
cover "synonym credit returned" ret_synonym;
cover "micro-op waits for credits" credit_wait;
cover "entry old" exists e: entry_t do buf[e].state = HELD & buf[e].old endexists;
cover "two waiting entries of one line" exists e: entry_t do exists f: entry_t do
  e < f & buf[e].state = HELD & buf[f].state = HELD & buf[e].line = buf[f].line endexists endexists;
cover "stale valid bit in a free entry" exists e: entry_t do
  buf[e].state = FREE & exists b: byte_t do buf[e].lane[b].valid endexists endexists;
cover "output held by the L1" exists e: entry_t do buf[e].state = OUT endexists
  & exists e: entry_t do buf[e].state = AHEAD endexists;
