Protocol models
===============

The ordering and replay rules of the write buffer were model-checked in Murphi
before ``ssu_wbuf``, ``ssu_drain`` and ``ssu_probe`` were written. There are
two models. ``model/ssu_messages.m`` treats the units as agents that exchange
messages in any order, and ``model/ssu_pipeline.m`` runs the path from C1 to
L1 acceptance cycle by cycle with its tables. Both are checked with Rumur, and
``make model`` generates the verifiers, compiles them and runs them. It installs
the ``rumur`` package if it is missing and runs outside CI.

Every model is at the smallest size at which requests collide. A check that
fails stops the run with a trace. Each model also has cover points, and a
cover point that is never reached fails the run as well, so a check cannot
pass because its case never happened.

Message model
-------------

The agents are the sequencer, C1 with its credits, the DTLB, the merge stage,
the write buffer, the drain, the L1, the load probes, the ring node and the
core side of the configuration handshake. Every rule can fire at any time, so
every message can arrive late. The write buffer has two entries and the front
starts with two credits. A micro-op counts one or two lines and may be a
synonym pair. Configurations take three values, one of them the default.

Two timing facts are kept, because without them the model reports cases that
cannot happen:

* ``core_reset`` lasts at least as long as the DTLB round trip, so an answer
  to a request sent before the reset arrives while the core is still in reset;
* a ring reset lasts at least the two ``ring_clk`` cycles of its release
  synchronizer (20 ns), which is long enough for the core to see the request
  fall and drop its acknowledge, and for that to cross back.

The model checks:

================================== ==============================================
check                              meaning
================================== ==============================================
unexpected messages                a line with no credit, a line to a full
                                   buffer, a credit returned twice, an L1
                                   transfer with no entry, an answer with no
                                   probe, an old DTLB answer taken as current
credits conserved                  free credits, credits in flight, reserved
                                   lines and held entries add up to the entries
data stable                        the ring never changes the configuration
                                   data while the core can sample it
configuration arrives              once the handshake is quiet the core holds
                                   the ring's configuration and has
                                   ``cfg_valid`` set
liveness                           from every state the credits can all come
                                   back, and the ring's configuration can reach
                                   the core
================================== ==============================================

Pipeline model
--------------

One rule is one rising edge of ``clk``. Between two edges the environment may
present one probe and may flip the ordering mode. The model holds:

* C1, which is also the port register here, with the line count, the spacing
  counter and the credits, and a registered ``seq_ready`` computed a cycle
  ahead;
* one DTLB stage that cannot stall, and a check that a translated micro-op
  never meets a busy merge stage;
* the merge stage, which spends the counted lines in cycles, offers the
  physical lines first and returns one synonym credit in each cycle left over;
* the write stage, which merges into an entry or allocates the next one, in
  the ordered mode only into the newest entry and in the relaxed mode into the
  newest waiting entry of the line, and never into an entry that the drain
  has picked in the same cycle or earlier;
* three entries in allocation order, each with its line, oldest age, old bit,
  granule bit, two byte lanes with valid bits, and a copy of the line once the
  drain has read it;
* the drain, which picks the oldest waiting entry, reads it into the
  read-ahead slot and moves it to the ``l1_`` registers, which hold while
  ``l1_ready`` is low;
* the drain rules: the threshold, a micro-op waiting for credits, a probe that
  found an older store in an entry, two idle cycles without a write (standing
  for the design's 16), and any old entry;
* the probe compare in P1 against the tags and the in-flight set, with the
  newest age and the old bits.

Ages use 8 values with a window of 4 (the design uses 256 and 64). Stores come
in age order, one age after the newest. A probe is either one age behind the
newest age or three ahead of it, which moves the newest age as fast as the
design allows in one cycle at this scale.

The model compares the design against a reference that it keeps alongside.
Every byte written into the buffer gets a version number in age order. When
the L1 takes a line, every masked byte must carry a version newer than the one
the L1 holds and no newer than the last one written. For each store the
reference also knows whether it is truly older than a probe, from a far flag
that is set when the store first falls four ages behind. A probe must replay
when the reference finds an older store to its line anywhere from C1 to the
``l1_`` registers.

================================== ==============================================
check                              meaning
================================== ==============================================
merge into a picked entry          a store never merges into an entry after the
                                   drain picked it
line buffers                       the read-ahead slot and the output registers
                                   each hold at most one line, and the output
                                   registers hold the oldest entry
data                               every byte reaches the L1 with the last
                                   writer's value, no stale valid bit is sent,
                                   and a sent line has a mask bit set
order                              stores to one byte reach the L1 in age order,
                                   and in the ordered mode no entry takes a
                                   store while a younger entry exists
replay                             a probe replays whenever an older store to its
                                   line is held anywhere from C1 to L1 acceptance
credits conserved                  as in the message model, cycle by cycle
no lost micro-op                   a micro-op is never accepted while C1 holds
                                   one that cannot move
progress                           with ``l1_ready`` high and no new micro-op, a
                                   line reaches the L1 within 12 cycles while
                                   the unit holds anything
================================== ==============================================

The progress check replaces Rumur's own liveness property, which did not
finish in 15 minutes on this model. Probes and mode changes are held off while
the progress counter runs, because neither can stop a drain. A two-line
micro-op into an empty buffer reaches the L1 at the tenth edge after its
acceptance (four front cycles, two idle cycles, the read and the output
register), so a bound of 8 fails and 12 passes.

What the models leave out
-------------------------

* The sequencer port register (C0), the second and third DTLB cycles and the
  conflict stage (C5) are pure delays with no stall, so the pipeline model
  has one DTLB stage after C1.
* Thresholds 0 and above 3. A threshold of 0 drains like 1, and above the
  entry count the threshold acts as the entry count.
* Probe ages other than one behind and three ahead of the newest, and the
  second probe port. Both probes are compared alike and each answers on its
  own. With a third probe age (one ahead) the run took 19.1 million states and
  521 s, past the five-minute limit, so it was dropped.
* Micro-ops with no active slot, misaligned micro-ops and the conflict kill
  inside a micro-op. A micro-op has two slots and one of four patterns: one
  byte of line 0, one byte of line 1, one byte of each line, and a synonym pair
  that writes both bytes of line 0.
* Granules. A line of two bytes is one granule, so a probe to the line always
  overlaps.
* The drain rules for picked entries. The pipeline model holds at most two
  picked lines (the read-ahead slot and the ``l1_`` registers), its
  threshold counts them with every other allocated entry, and a probe hit or
  an old entry keeps the drain on until the L1 takes that entry. The design
  counts and forces only entries that the drain has not picked.
* The credit reserve. The model picks for credits only while a micro-op
  waits for them, and the design also picks while fewer than 8 credits are
  free. At threshold 1 the model picks whenever an entry waits, which covers
  every pick that the reserve adds.
* Resets, the wrapper and the BIST in the pipeline model, and the error
  counter snapshot in the message model.
* The relaxed-mode case below needs four entries and is argued by hand.

Runs
----

Both models run with four threads. Times are wall clock on the team's build
machine, and ``make model`` took 2 minutes 56 seconds in all, with the code
generation and compiles.

============ ============ =============== ========= ==============================
model        states       rules fired     time      result
============ ============ =============== ========= ==============================
messages     399,360      3,789,432       5 s       no error, all covers hit
pipeline     6,091,650    39,294,744      161 s     no error, all covers hit
============ ============ =============== ========= ==============================

Findings
--------

Each rule as first written is kept behind a constant at the top of its model
(``FLIGHT_OLD_BIT``, ``DISTANCE_COMPARE`` and ``NEWEST_MERGE`` in the pipeline
model, ``DATA_KEPT`` and ``ACK_KEPT`` in the message model). Setting any of
the other four to false gives its trace within a second. ``NEWEST_MERGE``
needs four entries, as explained below.

Probe far ahead of the newest age
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification (section Addresses and ages) compares a store age
``a`` with a probe age ``b`` as ``(b - a) mod 256`` in 1 to 127. An entry that
is not yet old can be 63 behind the newest age, and a probe can arrive up to
127 ahead of it, so the difference can reach 190 and the store looks younger.
The old bit does not help, because it is updated from the newest age after the
compare.

Trace (8 ages): store A is accepted, store B one age later, and while A is in
the DTLB stage a probe to A's line arrives three ages ahead of B. The
difference is 4, so no replay is answered.

Change: compare both ages by their distance behind the newest age ``N`` of the
compare cycle. The store distance is ``(N - a) mod 256`` and the probe distance
is ``(N - b) mod 256`` taken as a signed number, so a probe ahead of ``N`` is
negative. A store is older than the probe when it is old or its distance is
larger. The store distance is already computed for the old bit.

Bench test: buffer a store to line X at age 0 with the threshold at 32, probe
another line at age 63, and a few cycles later probe line X in the same
granule at age 130. The answer must be replay.

Micro-op aging in flight
~~~~~~~~~~~~~~~~~~~~~~~~

The in-flight rule compares the oldest micro-op's age with no old bit. A
micro-op that waits at C1 for credits while ``l1_ready`` is low can fall 128
or more behind the ages that the probes bring, and then looks younger than a
probe that is truly younger than it. The entry that it later allocates gets no
old bit either, since its age has wrapped.

Trace (8 ages): store A to line X is accepted, then a two-line store B. Two
probes, each three ages ahead of the newest, and a third store move the newest
age eight past A, which reads as zero. A is in the write stage at that point.
A probe to line X one age behind the newest then sees the oldest micro-op as
the youngest and gets no replay.

Change: every micro-op from C1 to the write stage carries an old bit, set like
an entry's, and ``flight_oldest_age`` comes with ``flight_old``. An old
micro-op in flight counts as older than every probe, and an entry allocated
from an old line starts old.

Bench test: hold ``l1_ready`` low, fill all 32 entries, offer a one-line
micro-op to line X at age A so that it waits at C1. Send probes to other lines
at A + 60, A + 120, A + 180 and A + 240 in consecutive cycles, then probe line
X at A + 250. The answer must be replay, and every later probe of X at that
age must replay until the L1 takes line X.

Ring reset during an update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the ring reset also clears the outgoing configuration register, the ring
can change the data while the core still sees the request through its
synchronizer and samples the bus, so the core can apply a mixture of the
update and the defaults.

Trace: a ring update starts and its request crosses to the core. The ring
reset drops the request and clears the data before the core samples.

Change: the outgoing configuration register is not cleared by
``ring_rst_n``. It is loaded only when an update starts. The update under way
may then still reach the core before the defaults, so the specification should
say that the interrupted update may or may not be applied, and that the
defaults always follow as one update.

Bench test: start a ring update that sets the threshold to 5 and the relaxed
mode, assert ``ring_rst_n`` in each ``clk`` cycle from the update until the
core applies it, one run per offset. The core must only ever hold
(16, ordered), (5, relaxed) or the values before the update, and must end
with (16, ordered).

Core reset during an update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``core_reset`` clears the core's acknowledge in the middle of a
handshake, the ring may have seen the acknowledge rise and then fall, and so
ends the handshake. The core, still seeing the old request high through its
synchronizer, takes the old data again and raises its acknowledge. The ring
reads that as the acknowledge of its next update, which the core then never
takes.

Trace: the core takes update 0 and acknowledges, the acknowledge crosses, the
core is reset and released, the ring drops its request and sees the
acknowledge low, then starts update 1 while the core still sees a high
request.

Change: the core's acknowledge register is not cleared by ``core_reset``, so
a handshake under way is always finished. The core then fetches the ring's
configuration as before. This is an exception to the rule that every core
register takes its reset value.

Bench test: start a ring update and a second one with other values as
soon as the ring allows. Assert ``rst_n`` for two ``clk`` cycles at one offset
from the first update to the end of its handshake, one run per offset. The
core must end with the second update's values.

Relaxed merge with two waiting entries of a line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification lets a store in the relaxed mode merge into any
older entry of its line that the drain has not picked. In the ordered mode two
waiting entries of one line can exist (line X, line Y, line X again). If the
mode then changes to relaxed and the next store to X merges into the first X
entry, that entry leaves first and the second one later writes an older byte
over it. Four entries are needed, because three entries at the threshold
already start the drain, so the pipeline model runs with the merge into the
newest waiting entry of the line.

Bench test: threshold 32, ordered mode, store to byte 0 of X (age 1), of Y
(age 2), of X (age 3). Switch to the relaxed mode, store to byte 0 of X (age
4), then drain. The L1 must end with age 4's byte in X.

Decisions
---------

These are choices that the models rest on. The specification should state
each of them.

* An entry stays allocated until the L1 takes its line, and its credit is
  returned then. The probe compare therefore needs only the tags, and a line
  is visible to probes until L1 acceptance.
* The drain reads the next line when the read-ahead slot is empty, the output
  registers are empty, or ``l1_ready`` is high in the same cycle. Without the
  last term the drain sends only every other cycle.
* A merge never targets the entry that the drain picks in the same cycle.
* In the relaxed mode a store merges into the newest waiting entry of its line.
* The first write after allocation sets every valid bit of each granule it
  touches, written or not, and the drain masks the valid bits with the granule
  bits.
* The front starts with as many credits as there are entries, and returns a
  synonym credit in each idle merge cycle.
* ``seq_ready`` is computed from the C1 contents, the spacing counter and the
  credit counter of the next cycle, which are all registers, and is never
  high while C1 holds a micro-op that cannot leave.
