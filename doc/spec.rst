Scatter store unit: design specification
========================================

The scatter store unit (``ssu``) takes scatter micro-ops from a vector core's
sequencer and turns them into 64-byte line writes for the L1 store pipe. For
each micro-op we compute up to 16 element addresses, translate their pages
through the DTLB, drop the bytes that a higher element overwrites, and merge
the rest into lines with byte masks. The lines wait in a 32-entry write buffer
until the drain sends them to the L1, one line per cycle. Two load probes per
cycle ask whether an older store to their bytes is still held here.

The block is flat, in ASAP7, at 800 MHz in the slow corner (SS, 0.63 V,
100 C), with about 50,000 cells, 13 SRAM macros, full scan, an IEEE
1500-style wrapper and a memory BIST. The interface specification gives all
that is seen at the ports and registers. Here we describe how the unit does
it, and its added rules bind the RTL and the reference model alike.

Pipeline
--------

Cycle Cn is the cycle of a micro-op's stage n. C0 is the cycle in which it is
accepted on the ``seq_`` pins.

====== ================== ====================================================
cycle  unit               work
====== ================== ====================================================
C0     ``ssu_seq_port``   alignment check on the pins, taken into the port
                          registers at the accepting edge
C1     ``ssu_agu``        addresses, width rules, byte masks,
                          virtual same-line compares, line count L, then the
                          credit and spacing check
C2     DTLB               request on the ``tlb_req_`` pins for one cycle
C3     DTLB               slot data and offsets move on in gated registers
C4     ``ssu_tlb_port``   answer on ``tlb_resp_ppn``, taken at the end of C4
C5     ``ssu_conflict``   PPN compares, same-line matrix, byte kill
C6+    ``ssu_merge``      one line per cycle for L cycles
W      ``ssu_wbuf``       tag match, merge or allocate and masked macro write,
                          in the cycle after each merge cycle
====== ================== ====================================================

Each index is sign-extended to 48 bits and shifted left by the width code
before it is added to the base, modulo 2^48. For example, base
0x0000_1000_0000 with 4-byte elements and index 0xFFFF_FFFF gives
0x0000_0FFF_FFFC. At width 3, slot 2k+1 takes slot 2k's address plus 4 and
element k's mask bit. A micro-op with an active misaligned element is dropped
at acceptance and raises ``err_drop_inc``. Like a micro-op with no active
element, it sends no request and is never in flight.

C1 is the only place where a micro-op waits, because the DTLB has no ready and
nothing may wait once a request has left. It has two places, the ``seq_`` port
registers and the request registers (the ``tlb_req_`` port registers and the
first carried stage). A micro-op waits in the request registers with
``tlb_req_valid`` low until its L credits are free and max(L', P) cycles have
passed since the previous request, where L' is the previous micro-op's line
count and P the matrix pass count. The request then goes out for exactly one
cycle, and the credits are taken at the same edge. ``seq_ready`` is
registered. It is set for a cycle when the port registers will be empty then,
or when the request registers will be empty or sending, so that the micro-op
in the port registers can move on at the cycle's end. One-line micro-ops are
thus accepted every cycle while each finds a free credit. The line count
feeds this decision in the cycle it is computed, and on the routed block
this is the longest path.

Credits stand for free write-buffer entries. The front starts with 32 and
spends L on each request. One credit comes back for each entry freed when the
L1 takes its line (``credit_free``), each offered line that merges into an
existing entry (``credit_merge``) and each counted line that the merge stage
does not need (``credit_synonym``). C1 counts lines from the virtual line
address (VPN and bits 11:6), which counts synonyms, two virtual pages of one
physical page, twice. Without the synonym credit each synonym would lose a
credit for good, and the unit would finally hang.

``ssu_conflict`` compares PPN and bits 11:6 of every pair of active slots (120
pairs at 16 slots) and clears from each slot's mask the bytes that a higher
slot on the same line also writes. ``MATRIX_SLOTS`` (8 to 16, default 16) is
the number of slots whose row of compares is built in one cycle. The matrix
then takes P = ceil(16 / ``MATRIX_SLOTS``) passes, and a micro-op holds the
conflict and merge stages for max(L, P) cycles, so at 8 even a one-line
micro-op takes two. Every value in the range must work, and the trial
synthesis chooses one.

Each merge cycle takes the lowest active slot whose line has not been offered
(one whose bytes a higher slot killed counts too), gathers every active slot
on that line, and routes their surviving bytes through the 16-source byte
crossbar into one line and mask. The actual lines go first.
In each remaining counted cycle the stage idles and returns a synonym credit.

Write buffer
------------

Entries are allocated and freed in order, so the buffer is a ring with an
allocation pointer and a drain pointer, and the entry number is the macros'
word address. Each entry keeps in flops its tag (38 bits), its oldest age (8),
an old bit, eight granule bits, a valid bit and a picked bit, set once the
drain starts to read it. An entry stays valid until the L1 takes its line.

In the write stage the offered line is compared with every valid tag. The
candidate is the newest entry that holds the line. The line merges into it
only if the drain has not picked it, in this cycle or before, and in the
ordered mode only if it is also the newest entry of the buffer. Otherwise a
new entry is allocated. Both modes drain in allocation order.

=============== ==========================================================
mode            a line merges into
=============== ==========================================================
ordered (1)     the newest entry, if it holds the line and is not picked
relaxed (0)     the newest entry holding the line, if it is not picked
=============== ==========================================================

The ordered mode keeps every store behind all older stores. Take a flag in
line A cleared, data written to line B and then the flag set. In the relaxed
mode the last store merges into A's entry, which drains before B, so another
core can see the new flag with the old data. Note that the relaxed mode must
also take the newest matching entry. After a stretch in the ordered mode a
line can have two entries, and merging into the older one would let a newer
byte reach the L1 before an older one.

Memories
--------

Data and byte-valid bits are held in 13 ``fakeregfile_32x46`` macros from the
ASAP7 platform (two clocks, masked 1R1W, 32 x 46 bits, 6.08 x 16.8 um, pins on
one long edge in M4), each behind ``ssu_sram_32x46``. Macro k holds byte lanes
5k to 5k+4.

=========== ===============================================================
bits        content of macro k
=========== ===============================================================
8j+7:8j     data of byte 5k+j, for j = 0 to 4
40+j        valid bit of byte 5k+j
45          unused and never written
=========== ===============================================================

Macro 12 holds bytes 60 to 63, so its lane 4 is never written either. A merge
writes its bytes and their valid bits by mask, with no read-modify-write. A
reused entry still holds the last line's valid bits, so the first write to a
granule (its granule bit still clear) writes all eight valid bits of that
granule, 1 for the bytes written and 0 for the others. The drain clears the
valid bits of every granule whose granule bit is clear.

Each macro has its own clock gates for ``wclk`` and ``rclk``. The write clock
opens whenever any of the macro's data or valid bits must be written,
including valid bits that a first granule write clears. For example, an entry
that last held a full line is reused for bytes 0 to 3. Valid bits 4 to 7 must
be cleared, and bytes 5 to 7 sit in macro 1, which has no data byte to write.
If its write clock stayed off, the L1 would get mask 0xEF instead of 0x0F.
The read clock opens when the drain reads an entry with a granule bit set on
one of the macro's lanes, and for the BIST.

The platform's behavioural model ORs the write data into the word and ignores
the mask, so we use our own model with masked writes in every simulation. Its
read data is valid in the cycle after the read and holds until the next read.
The platform has only a typical Liberty view, so every timing or power figure
that rests on the macros is an estimate.

Drain
-----

The drain picks entries at the drain pointer. A picked entry is read, and its
line arrives a cycle later in the ``l1_`` port registers, or in a second line
buffer while those still wait for the L1. Data bytes outside the mask are
driven as zero. ``l1_ready`` from its pin enables the ``l1_`` port registers
in the same cycle (its own port register serves the wrapper only). With the
line read ahead, the drain sends a line every cycle and never loses or
repeats one when ``l1_ready`` drops. While the L1 holds off, up to four
picked entries wait for it: one for its read, and one each in the macro
outputs, the line buffer and the ``l1_`` registers. An entry is freed, and
its credit returned, at the edge where the L1 takes its line.

The drain picks while at least ``drain_threshold`` valid entries are not yet
picked, so the buffer settles at the threshold less one, and a picked entry
is always sent. It also picks regardless of the threshold:

* while fewer than 8 credits are free, or a micro-op waits at C1 for credits
  (both ``credit_wait``);
* after a probe finds an older store in an entry, until that entry has been
  picked;
* once 16 cycles have passed without a write into the buffer, until the
  buffer is empty (the idle drain);
* while any entry that the drain has not picked is old.

These keep every wait finite. With threshold 20, 18 entries and a 16-line
micro-op waiting, nothing would otherwise move again, and with threshold 8
and one store held, a younger load to its bytes would replay for ever.

The reserve of 8 credits keeps one-line micro-ops flowing at every threshold.
A line holds its credit for about five cycles from its request to its write,
then while it waits, and then four cycles from its pick until the cycle after
the L1 takes it. Above a threshold of about 22 the waiting lines and those in
flight take all 32 credits, and a stream would stall at C1. ``credit_wait``
is registered from ``credits_next``, so the drain picks in the cycle in which
fewer than 8 credits are free, and that pick's credit reaches the request
decision four cycles later. A stream of one request a cycle spends five
credits in that time, so 8 leaves three in hand. At most 24 entries then wait
while the L1 takes lines.

The idle drain counts the cycles since the last write into the buffer. The
count is cleared at every write and by a core reset, and stops at 64. The
drain is forced while it stands at 16 or more, and from then on a flush
register keeps it forced until no entry is left unpicked and the read stage,
the macro outputs, the line buffer and the ``l1_`` registers are empty. A write that arrives
while the flush runs restarts the count but does not stop the flush, so the
new line leaves with the rest. The one exception is a line written in the
cycle in which the flush finds the buffer empty, since the empty test does
not see the entry being written: the flush ends, and the new line waits for
a new count of 16. With the last write at edge w and entries still waiting,
the drain picks the oldest at edge w+17, and its line is in the ``l1_``
registers from cycle w+20.

Ages and probes
---------------

Ages are 8-bit. ``ssu_wbuf`` keeps the newest age N in a register, loaded from
``acc_age`` and the probe ages at the end of the cycle in which they are seen
(the first cycle in the port registers, and P1). N is therefore a register
everywhere it is used, and only the micro-op that arrived at the last edge
(``acc_valid``) can be ahead of it.

We compare ages by their distance behind N in the compare cycle. A store age a
is (N - a) mod 256 behind, and a probe age b is (N - b) mod 256 behind, taken
as a signed number. A store is older than the probe when it is old or its
distance is larger. A plain modulo compare fails when a probe comes far ahead
of N. A line 63 behind N and a probe 127 ahead of N are 190 apart, which reads
as the store being the younger one. The micro-op that arrived at the last edge
has a signed distance as well (``flight_fresh``).

The P1 compare must stay near the 600 ps of the modulo compare, so
``ssu_probe`` does not subtract twice in series. With an unsigned store
distance, "larger" is the same as the modulo compare, or the store 128 or
more behind N, or the probe ahead of N. With a signed one, it is the modulo
compare when both distances have the same sign and the probe's sign
otherwise. Each term is one subtract from registers, and ``ssu_wbuf`` hands
over the 128-or-more bit of each entry (``entry_far``) from the subtract it
already does for the old bit.

Every entry and every micro-op from C1 to the write stage has a sticky old
bit, set at an edge where its distance is 64 or more. The micro-op that
arrived at the last edge is not checked, since its distance is not yet
meaningful. Each front stage hands its bit on with the micro-op. The conflict
stage has no bit of its own, so ``ssu_merge`` keeps one for each of its
registers, following their timing. ``flight_oldest_age`` comes with
``flight_old``, and an entry allocated from an old line (``mrg_old``) starts
old. An old entry or micro-op counts as older than every probe. An old entry
is drained at once and adds one to ``err_old``, counted when it turns old or
when it is allocated old. The entries that turn old at one edge are summed
and added at the next edge, where a clear applied at that edge takes them
too. Without the bit in flight, a micro-op that waits at
C1 for credits while ``l1_ready`` is low could fall 256 ages behind and look
younger than the probes.

A probe is taken into the port registers at the end of P0. In P1 both probes
are compared with all 32 tags (line, granule overlap, and age or old bit) and
with the in-flight state. P2 and P3 reduce this to one replay bit per probe,
and the answer registers load at the end of P3, so a probe sampled at edge n
is answered in cycle n+4.

A micro-op is in flight from its acceptance until the cycle in which its last
line sits in the ``mrg_`` registers, that cycle included, and from the next
cycle the line is in the tags. So the write stage counts as in flight and an
accepted store is never hidden from probes. The in-flight check does not look
at addresses. An entry answers until the edge at which the L1 takes its line.
A probe that hits an entry marks it for the forced drain.

Clocks, resets and crossings
----------------------------

``clk`` (1.25 ns) drives the core, the port registers and the macros through
the test clock mux. ``ring_clk`` (10 ns) drives the ring node. ``wrck``
(20 ns) drives the WIR, WBY and BIST status, and the core under ``WS_EXTEST``
and ``WS_INTEST``. ``clk`` enters on the west part of the north edge, and one
tree drives everything behind the mux. The port registers get their own
branch, balanced within 5% of the period (62 ps) of their mean. The macro
clock pins are left out of tree building and hung on the tree about 60 ps
early afterwards, which meets their 50 ps hold without a buffer on each of
the 1,352 macro inputs.

``ssu_clock_mux`` selects ``wrck`` under the two serial instructions and is
glitch-free. Each clock has an enable register that switches on that clock's
falling edge, and an enable rises only after the other has fallen, so no
pulse is clipped when the select changes. ``rst_n`` does not act on the mux.
``wrstn`` alone grants ``clk`` at once. It asynchronously sets the ``clk``
grant and clears the ``wrck`` enable, and the ``wrck`` gate's latch still
holds a high phase that is under way, so that pulse ends normally. The
``clk`` enable (``clk_on``) has no reset. It follows the grant through a
synchronizer on ``clk``, so the ``clk`` leg opens a few ``clk`` cycles after
``wrstn`` falls, with ``wrck`` stopped or not.

``rst_n``, ``ring_rst_n`` and ``wrstn`` are each asserted asynchronously and
released through a two-register synchronizer (``ssu_sync``) in their own
domain. Apart from the synchronizers and the clock mux, the registers on
``clk`` and ``ring_clk`` take a synchronous reset or none, so they map to the
kit's scan flops, which have no reset pin. The core reset synchronizer is
asserted by the ``rst_n`` pin, by ``hold_core`` and by the clock mux while it
is between clocks (``settled`` low), and it releases ``core_reset`` on the
core clock once all three have gone. What that means
for each instruction:

* ``WS_EXTEST``, ``WS_MBIST_RUN`` and ``WS_ISOLATE`` hold the core in reset
  for as long as they are loaded.
* ``WS_INTEST`` resets the core only through the clock switch, on entry and
  again on exit. In between the core runs on ``wrck``.
* ``WP_INTEST`` resets nothing, on entry or on exit.
* The functional instructions reset nothing.

Scan leaves the core, the ring and the macros in arbitrary states, so after
``WP_INTEST`` the tester must assert ``rst_n`` and ``ring_rst_n`` before the
unit is used. A wrapper reset during a serial instruction finishes the
current ``wrck`` pulse, switches back to ``clk`` and only then lets the core
out of reset. Under ``WS_MBIST_RUN`` or ``WS_ISOLATE`` it lets the core out
through its synchronizer as after ``rst_n``, and under ``WP_INTEST`` it only
ends the isolation.

The four control outputs and ``probe_replay`` leave their registers through an
AND with ``port_enable``, which falls as soon as the ``rst_n`` pin falls or
the wrapper isolates, with or without a clock, so no transfer is taken from
that moment. Note that under ``WS_EXTEST`` they show their cells only while
``rst_n`` is high.

Crossings use four-phase request and acknowledge handshakes. A reset drops
the request of its own side but never touches an acknowledge or the data. The
acknowledge follows its request through any reset, so a handshake under way
always finishes, and a reset never creates a transfer or changes data that
the other side may be sampling.

====================== ================ ======================================
crossing               direction        method
====================== ================ ======================================
configuration update   ring to core     handshake, data held in a send
                                        register that no reset changes
configuration fetch    core to ring     request after each core reset, held
                                        until an update arrives
error counter snapshot both             handshake, counters copied on the
                                        request and held until acknowledged
WIR decodes            ``wrck`` to core synchronizers, except ``isolate`` on
                                        the output ANDs
BIST start             ``wrck`` to core synchronizer
BIST done and pass     core to ``wrck`` synchronizers, pass set 2 and done 3
                                        ``clk`` cycles after the last compare
====================== ================ ======================================

A ring reset returns the ring registers to their defaults and, once
released, sends them as one update. The send register is loaded only when an
update starts and has no reset, because the core may still see the request
through its synchronizer and sample the data after the ring reset has dropped
it. So the update under way may or may not be applied, always whole, and the
defaults follow as one update.

The core's acknowledge register has no reset either. If ``core_reset`` cleared
it in the middle of a handshake, the ring could see the acknowledge rise and
fall and start its next update while the core still saw the old request. The
core would then take the old data again and acknowledge, and the ring would
take that for the acknowledge of the new update, which the core never
applies. With the acknowledge kept, the handshake finishes during the reset
without the core applying the data, and after the reset the core fetches the
configuration as usual.
``seq_ready`` waits for the fetched configuration (``cfg_valid``). Done is
delayed so that a capture never sees done before its pass bit, which crosses
separately.

Test
----

Every register on ``clk`` and ``ring_clk`` is a scan flop except the
synchronizers and the clock mux. All ``ssu_sync`` instances stay off the
chains: the reset synchronizers, the ring handshake synchronizers, the mux's
grant and ``settled`` synchronizers and the BIST start synchronizer. The
mux's ``clk_on`` register, on the falling edge of ``clk``, stays a plain flop
too. The first stage of a synchronizer samples another clock domain, so the
value it captures cannot be predicted and must never reach a chain. The mux
and the reset synchronizers must hold still while the chains shift, because
shifting them would switch the core clock or reset the core in the middle
of a pattern. Every register on ``wrck`` (WIR, WBY, BIST status and its
synchronizers, and the mux's ``wrck`` side) holds the test setup and is not
scanned either. Clock gates are ICGx1 with the test enable on
``scan_en``. The 32 parallel chains are balanced within 2% and ordered by
placement, with a DLLx1 lockup latch wherever a chain passes from one clock
branch or domain to another. In the scan modes the tester pulses ``ring_clk``
with ``clk``, so the ring registers shift on their own clock. The chains are
listed in the test integration notes.

The boundary register is the 2935 port registers. Each has a hold path so that
INTEST can apply and EXTEST can observe. Under the serial instructions it
shifts from ``wr_si`` to ``wr_so`` on ``wrck`` through the test clock mux,
and under ``WP_INTEST`` its cells are ordinary chain cells. Whatever register
is selected, ``wr_so`` leaves a register of its own on the falling edge of
``wrck``, so a chained wrapper samples it half a period later. The WIR is 3 bits,
and its decodes change only at ``wr_update`` or ``wrstn``.

==== =================== ============ ===== ======= ===== ===== =====
code instruction         register     clock isolate hold  scan  mbist
                                      sel           core  mode  run
==== =================== ============ ===== ======= ===== ===== =====
0    ``WS_BYPASS``       WBY (1)      0     0       0     0     0
1    ``WS_EXTEST``       WBR (2935)   1     0       1     0     0
2    ``WS_INTEST``       WBR (2935)   1     1       0     0     0
3    ``WP_INTEST``       WBY (1)      0     1       0     1     0
4    ``WS_MBIST_RUN``    status (26)  0     1       1     0     1
5    ``WS_MBIST_STATUS`` status (26)  0     0       0     0     0
6    ``WS_ISOLATE``      WBY (1)      0     1       1     0     0
7    reserved            WBY (1)      0     0       0     0     0
==== =================== ============ ===== ======= ===== ===== =====

``ssu_mbist`` has one march engine and 13 comparators, and runs on ``clk`` at
800 MHz over all 13 macros at once, through both ports. The march has
masked-write steps that check that masked-off bits keep their value, since
the write buffer relies on it. While ``WS_MBIST_RUN`` is loaded the functional
logic is held in reset and isolated, so BIST discards the buffer. The engine
and its status have their own reset.

Timing modes
------------

======= =========================================== ===========================
mode    clocks (ns)                                 case analysis
======= =========================================== ===========================
func    clk 1.25, ring_clk 10, wrck 20              ``WS_BYPASS``, scan_en 0
shift   clk 10, ring_clk 10 in phase, wrck 20       ``WP_INTEST``, scan_en 1
capture clk 1.25, ring_clk 10, wrck 20              ``WP_INTEST``, scan_en 0
bist    clk 1.25, ring_clk 10, wrck 20              ``WS_MBIST_RUN``
serial  wrck 20 through the test mux, ring_clk 10   clock select 1
======= =========================================== ===========================

Case analysis is set on the WIR decodes that a mode fixes and on ``scan_en``.
The clocks are asynchronous to each other, except ``clk`` and ``ring_clk`` in
the shift mode. In the shift and serial modes the functional ports are timed
at 40% of the period of the clock that moves them. Every mode closes setup at
SS and hold at SS and FF, with the specification's uncertainties and 5% OCV.

Floorplan
---------

The outline, which is the die that the LEF gives the chip, is a 2:1 rectangle,
and the core inside it starts at 52% utilization. Both were fixed at RTL
freeze from the measured area. The frozen netlist has 10,577 um2 of cells and
macros by LEF, so the core is 201.636 x 100.98 um (51.9% at the start). The
die is 386 rows high, 208.44 x 104.22 um or 21,724 um2, exactly 2:1, which
leaves 3.40 um beside the core on the east and west and 1.62 um (six rows)
on the north and south. The planning estimate was a core near 197 x 98 um.
Signals use M1 to M7, and M8 and M9 carry only power.

The RTL is frozen. From then on an RTL change needs a reason from a report, a
review or a failing test, and the outline stays as it is unless the change no
longer fits it. The changes since freeze are the falling-edge ``wr_so``
register (design review row C2), the idle drain from 16 cycles (release 1.3,
rows E1 to E5), and in release 1.4 the request decision on the line count,
the credit reserve and the ``err_old`` count (`Pipeline`_, `Drain`_, `Ages
and probes`_, rows F1 onwards). Synthesis of the 1.4 RTL gives 66,395 cells
and 11,859 registers.

Release 1.3 was made in metal from the spares of the 1.2 base layers, with
its RTL and test change as a patch in ``eco/`` and a stage on the routed 1.2
database (``flow/scripts/eco.tcl``, ``flow/eco.mk``,
``signoff/ssu_eco.toml``). Release 1.4 puts the line count into the request
decision, the block's longest path, and adds registers, so it is laid out
anew from the RTL with the same outline, pins, grid, spare lattice and flow
rather than built from spares. The metal-only change's files
stay in the tree outside the build, and they run at the 1.3 release commit.

The 2935 functional pins lie on the south edge, the interfaces running west
to east as sequencer, DTLB, L1 and probes. Inside an interface the pins are
grouped by slot, byte or probe, so that each group stands above the logic
that handles it. The sequencer starts with ``seq_valid``, ``seq_ready``,
``seq_width``, ``seq_age``, ``seq_mask`` and ``seq_base``, and then each slot
in turn gives its ``seq_index`` bits and then its ``seq_data`` bits. The DTLB does the same
with ``tlb_req_valid`` and ``tlb_req_mask`` first and then ``tlb_req_vpn`` and
``tlb_resp_ppn`` slot by slot. The L1 starts with ``l1_valid``, ``l1_ready``
and ``l1_line``, and then each byte gives its ``l1_mask`` bit and its eight
``l1_data`` bits. Each probe's pins stand together. Every bus runs from its
low bit up. The order is kept in ``flow/pin_order.tcl`` and listed in the
integration notes (section Pins). It is not the boundary register order, so
the serial boundary chain meets the interfaces in the same order but runs
back and forth inside each one. The pins use M3, M5 and M7 at about 67 nm a
pin, which gives the spans below. Their port registers, wrapper hold gates
and port buffers sit beneath them in a band 16 to 17 um deep along the edge,
at 65% utilization or less once hold and slew repair have added their
buffers. Global placement takes the band at 85% of its target density, which
leaves room for those buffers. Pipeline and skid registers sit north of the
band.

=========== ====== ================ ==============================================
interface   pins   span (um)        logic above the band
=========== ====== ================ ==============================================
sequencer   1100   0 to 74          AGU and carried pipeline
DTLB        1105   74 to 148        conflict matrix over ``tlb_resp_ppn``, merge
L1          616    148 to 189       write buffer tags and drain
probes      114    189 to 197       probe compare
=========== ====== ================ ==============================================

The 13 macros stand in mirrored pairs along the north edge over the centre and
east, pin edges facing each other across a common channel wide enough for hold
buffers. The westmost macro has no partner, and the merge logic that feeds it
packs against its open pin edge and lower corner, where the macro takes the
horizontal tracks. Global placement therefore holds the area within 15 um of
that edge and corner at 75% of its target density. Without the limit the
first global route overflowed 358 tracks in release 1.1, most of them there,
and 423 to 507 with the spares. With it the overflow is 210 tracks. Six pairs and a single macro take about 147 um from the east corner
(planning estimate). The 82 pins of the clocks, resets, ring, wrapper and scan
use the free west part of the north edge, beside the test clock mux.

Spare cells and decap
---------------------

Once a chip's base layers are taped out, a logic fix can only be made in
metal, from cells that are already placed. The block therefore carries spare
modules on a lattice over the standard-cell area, and fills its row gaps with
decap.

A module holds the cells that a small fix of this design needs. We sized it
from three typical fixes:

- a register bit that gains an enable: a flop, an AND-OR for the hold path
  and a NOR to take the enable against the flop's inverted output (``QN``),
  or the clock gate for a group of bits;
- a compare term that changes: an XOR for the new bit, a NAND or NOR to fold
  it into the term, an OR-AND where a qualifier joins, an inverter for the
  polarity;
- a port value held one more cycle: a flop for the bit and an AND-OR to
  select it, with a buffer where the new wire is long.

=============== ====================== ===== ==============
role            cell                   count area (um2)
=============== ====================== ===== ==============
flop            SDFHx1_ASAP7_75t_R     2     0.729
clock gate      ICGx1_ASAP7_75t_R      1     0.262
inverter        INVx2_ASAP7_75t_R      2     0.117
buffer          BUFx2_ASAP7_75t_R      2     0.146
NAND            NAND2x1_ASAP7_75t_R    2     0.175
NOR             NOR2x1_ASAP7_75t_R     2     0.175
AND-OR          AO21x1_ASAP7_75t_R     1     0.087
OR-AND          OA21x2_ASAP7_75t_R     1     0.102
XOR             XOR2x2_ASAP7_75t_R     1     0.160
tie low         TIELOx1_ASAP7_75t_R    1     0.044
module                                 15    2.00
=============== ====================== ===== ==============

Every cell is RVT, the flavour of most of the logic, for its low leakage. A
fix in metal alone cannot change a spare's threshold flavour, since that is
drawn in the implant layers, so a path that needs speed takes a nearer
module or a spare buffer on its long wire. All inputs are tied low through
the module's own tie cell and all outputs are open. The flops' scan inputs
and enables are tied as well, so no spare is on a scan chain and the chains
keep their 366 and 367 flops.

The lattice divides the core into 10 x 5 tiles of 20.16 x 20.20 um and puts a
module at the centre of each. Where the logic is dense a fix is more likely,
so a tile that holds 100 or more registers of the conflict matrix, the merge
stage or the write buffer tags gets two modules, at a quarter and three
quarters of its width. On the 1.2 placement that splits 15 tiles, over the
address stage's conflict columns in the north-west, the conflict matrix and
merge in the centre and the tags in the east, which gives 65 modules, 975
cells and 129.8 um2, 0.64% of the core. With them the starting utilization is
52.6%, inside the frozen outline's 52 +/- 1%.

Each module stands at the free place nearest its point, measured along x plus
y, where two adjacent rows are free over its 4.27 um footprint. Rows already
stop at the macros' 1.08 um halos, and taps and placement blockages are kept
clear. A module also keeps out of the strip in front of each macro's pin edge
(10 um deep, or up to the facing macro), which the wires into the macro pins
and their hold buffers need, and out of the port band, which must stay at 65%
or less. The tiles over the macro row therefore get their modules in the row
just below it, and those of the port band just north of the band. Every
standard cell then lies within 22 um of a module's centre along x plus y
(half a tile each way, and up to 2 um where a tap or a keep-out moved the
module). The macros' hold buffers and clock gates between the macros lie
within 31 um (18.4 um from the top row down to the modules, up to half a
tile across and 2 um for the move), and the cells of the port band within
29 um (17.4 um up, half a tile across and 1.5 um for the move).

The spare stage runs after the scan chains are stitched and before placement
with repair. It finds the tiles, rows, taps, blockages and pin strips by
query, fixes the modules in place and sets ``dont_touch`` on every spare but
the flops, so that later placement and repair work round them.

The spare flops' clock pins are joined to the core clock behind the test clock
mux, so the tree builder hangs them on leaves of the register tree. A tied
clock would leave 130 unclocked registers, endpoints that the constraint
checks would have to except, and a fix that uses a flop needs a clock
anyway. With the leaf already in place, the fix only rewires ``D`` and
``QN``. The cost is the flops' clock pin power, which the power figures
include: the spare cells draw 0.13 mW at TT on the densest workload. Their
data is tied low, so they never toggle. The spare clock gate's clock is
tied: a fix that uses it joins it to a leaf.

After the global-route repair, and before detailed routing, every row gap
takes decap, the largest cell that fits first (``DECAPx10`` down to
``DECAPx1``), and fillers for the rest, so that the router works round them.
Nothing is placed after that, so the decap takes no room that the tree, hold
repair or the spares need. The kit's Liberty has no entry for the decap
cells, so their capacitance and leakage come from the kit's transistor
netlists in the circuit simulator (``flow/scripts/decap_spice.py``), at the
typical and slow corners. In release 1.2 the rows hold 40,712 decap cells,
6,168 um2 or 30% of the core, with 93 pF at TT (81 pF at SS). Their only DC
current is gate tunnelling, 0.30 uW at TT and 0.35 uW at SS in all, which
sign-off's power figure does not see and which is under a thousandth of a
percent of it.

Power grid and IR drop
----------------------

Supply comes from an array of bumps at a 50 um pitch over the block.
Neighbouring bumps of either rail stand 50 um apart, and VDD and VSS alternate
as a checkerboard, so each rail's bumps are 70.7 um apart on the diagonal and
about four of each rail fall over the block. The chip places the block on the
array, so the drop must hold at every alignment of the array over one period,
with either rail on a given site. A pad partly over the die feeds only the
straps under its part over the die, and a pad off the die feeds nothing. Each
bump feeds the grid at every M9 strap of its rail under its pad, not at one
point, because a point source crowds the whole bump current into one strap
and overstates the drop beside it. The pad size therefore sets the drop near
each bump. The chip owns the bump map, so we take a 25 um square pad, half
the pitch as is usual for such an array, and the integration notes ask for
the pitch, pattern and pad to be confirmed.

Four bumps a rail feed about 42 mW, so the current spreads sideways over
M8 and M9, which carry nothing else. Their straps take the widest metal that
the rules allow, 2 um at 1 um spacing, a 6 um pitch for each rail. M7 straps
at their widest (0.544 um, 5.4 um for each rail), M6 straps, M5 straps at
2.7 um for each rail and the M1 and M2 rails lie below. The grid estimate at
the floorplan showed each register file dropping 4 to 6 mV more than the
logic beside it, because the core's M6 and M7 straps pass over a 6 um macro
only once or not at all. The macros therefore have their own M6 and M7
straps at a 2.7 um pitch for each rail, over the M5 straps that join their
M4 supply rails.

The worst alignment puts one rail's bumps on the south half of the block
only, about 80 um from the register files on the north edge. The M7 and M5
straps are twice as dense as a centred array needed, to carry that current
north beside M9 and to reach the ends of the rows between the macros. The
last M6 and M8 straps at the north edge are VDD's. With VSS's there, VDD's
stood 3 um farther from the macro row and VDD dropped 30% more than VSS
under the same bumps.

The specification allows 3% static drop per rail at 1.25 times the power of
the densest workload (every micro-op touching 16 lines, the drain and both
probes busy every cycle). Drop is linear in current, so at the workload's own
power the target is 3 / 1.25 = 2.4%, or 16.8 mV at the typical corner's
0.7 V, where the analysis runs. A grid-only drop run at the floorplan, with
the estimated current, comes before placement work, and a sweep over the
array's alignment on the routed block finds the alignment at which sign-off
measures the drop.

Sizes and margins
-----------------

All figures in this section are planning estimates.

The pin counts in the floorplan table follow from the interface tables, for
example 1 + 48 + 512 + 512 + 16 + 2 + 8 inputs and one output for the
sequencer. The north edge has 82 pins (clocks and resets 4, ring 7, wrapper 6
and scan 65). On a 197 um edge the 2935 functional pins take 67 nm each. M3,
M5 and M7 have 36, 48 and 64 nm pitches, so with a pin on every second track
the edge has about 6,300 slots, of which the pins use 46%.

================================================ ======
flops                                            count
================================================ ======
port registers (boundary register)               2,935
write buffer state, 32 entries of about 57 bits  1,800
slot data, masks and offsets carried to C5       3,300
merge, probes, ring, wrapper, BIST and control   3,600
total                                            11,600
================================================ ======

With the macros (13 x 102.1 = 1,328 um2) the starting area is about
10,100 um2. At 52% that needs 19,400 um2, and a 2:1 rectangle of that area is
197 x 98.5 um. Hold and repair buffers at the port inputs, in scan shift and
at the macro inputs will bring utilization to about 61 to 69%.

A port register costs about 0.64 to 0.71 um2 with its scan flop (0.36), hold
gate (0.13), port buffer and, for an input, a hold buffer. At 14.9 ports per
um of edge that is 9.5 to 10.6 um2 per um, which at 65% needs 14.6 to 16.3 um
of depth, hence the 16 to 17 um band.

Every functional port is registered, so a port path is only a buffer and a
hold gate before a register, or a register, an AND at most and a buffer after
one. The time left inside is the period less the outside delay and 40 ps of
setup uncertainty.

============ ========== =============
interface    outside    left inside
============ ========== =============
sequencer    500 ps     710 ps
L1           560 ps     650 ps
DTLB         625 ps     585 ps
probes       680 ps     530 ps
ring         4 ns       5.96 ns
wrapper      8 ns       11.96 ns
============ ========== =============

The tightest is the probe input, with about 165 ps of path in 530 ps. The
heaviest is ``l1_ready``, which must enable the 615 ``l1_`` output registers
through a buffer tree. The probe compare (38-bit tags across 32 entries,
qualified by granule and age) takes about 600 ps and the conflict matrix
behind the DTLB port registers about 450 ps, so each fits one cycle. The
macro read into the ``l1_`` port registers takes about 525 ps, an estimate on
the typical model (218 ps clock to output).

Power for the densest workload at the typical corner is an estimate resting
on the macro's typical model. A running macro clock pin costs 1.345 pJ an
edge, 2.15 mW at 800 MHz. A 4-byte store fills one granule, which spans 2.4
macros on average, so a cycle that writes one new line and drains one runs
about 4.8 macro clock pins.

============================================== ======
power                                          mW
============================================== ======
13 macros active, 1.2 mW each                  15.6
4.8 macro clock pins at 2.15 mW                10.2
logic and clock tree                           15
total                                          41
============================================== ======

That is 2.1 W/mm2 over the core, high for the area, so the grid rather than
the cells may set the drop. The BIST can run all 26 macro clock pins, up to
56 mW for the pins alone, above the power that the grid is sized for.

About 11,500 scanned flops give chains of about 360, which 2% holds within 7
flops of each other, and 3.6 us of shift per pattern at 100 MHz. The wrapper
sequence (instruction loads, bypass, a boundary register pattern shifted in
and out, BIST of under 2,000 ``clk`` cycles and a status read) takes about
6,100 WRCK cycles.

Figures printed by the testbench
--------------------------------

``FIGURE oneline_rate_pct`` comes from ``test=oneline``. At every threshold
from 0 to 32 in both ordering modes, it offers 120 one-line micro-ops back to
back, each to a line of its own, with the L1 always ready, once with one
active slot and once with 16 active slots on the line. A stream's rate is 100
times the micro-ops accepted less one, over the cycles from the first
acceptance to the last. The figure is the lowest of the 132 rates and must be
at least 100. ``FIGURE probe_answer_cycles`` is the worst
probe-to-answer latency seen, at most 4, and every run that sends probes
prints it. ``FIGURE wrapper_cycles`` comes from ``test=wrapper`` and counts
the WRCK cycles of the wrapper sequence, which must stay under 20,000. The
workload run (``test=workload``) carries the densest traffic and gives the
activity for power. It must not print ``oneline_rate_pct``, because sign-off
takes a figure from the workload run first.

Unit boundaries
---------------

The RTL is split into three groups that are written side by side: the front
(sequencer port to merge), the back (write buffer, drain, probes and the
macros) and the test and clock infrastructure. Inside a group the module
ports are the group's own choice. The signals that cross between groups are
fixed here. All of them are in the core clock domain (``clk`` after the test
clock mux) unless stated, active high, and registered at their source unless
marked combinational.

Common
~~~~~~

========================== =========================================================
signal                     meaning
========================== =========================================================
``clk``                    core clock after ``ssu_clock_mux``
``core_reset``             synchronous core reset, high for at least two cycles;
                           every core register except the port data registers
                           and the acknowledge and data registers of the ring
                           handshakes takes its reset value at an edge where it
                           is high
``port_enable``            low while the ``rst_n`` pin is low (asserted at once,
                           released through a synchronizer), while the wrapper
                           isolates, and while ``core_reset`` is high outside
                           ``WS_EXTEST``; ANDed onto the four control outputs
                           and ``probe_replay``
========================== =========================================================

Boundary register
~~~~~~~~~~~~~~~~~

Each port module keeps its port registers as a stretch of the WBR, with its
own ``wbr_si`` and ``wbr_so``, in the order that the interface gives. The top
chains ``ssu_seq_port``, ``ssu_tlb_port``, ``ssu_drain`` (the ``l1_`` port)
and ``ssu_probe`` from the wrapper's WBR output to its WBR input. The wrapper
drives, combinationally from its pins and instruction:

========================== =========================================================
signal                     meaning
========================== =========================================================
``wbr_shift``              every cell takes the cell before it (``wbr_si`` first)
``wbr_capture_in``         input cells load their pins
``wbr_capture_out``        output cells load what the core would load into them
``wbr_hold``               a serial boundary instruction is active: cells keep
                           their value unless shifting or capturing
========================== =========================================================

For an input cell the next value is, in priority order: ``wbr_si``-side
neighbour on ``wbr_shift``; its pin on ``wbr_capture_in``; itself on
``wbr_hold``; otherwise its functional next value. An output cell is the
same with ``wbr_capture_out`` and the core's value. ``core_reset`` acts only
in the functional case. A control output register drives its pin through an
AND with ``port_enable``; its WBR cell is the register itself.

Translation to conflict matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within the front, ``ssu_conflict`` and ``ssu_merge`` are written apart from
the first stages. ``ssu_tlb_port`` and the carried pipeline hand over, in the
cycle after the DTLB answer is sampled (C5), these registered signals:

========================== ===== ====================================================
signal                     bits  meaning
========================== ===== ====================================================
``xlt_valid``              1     a translated micro-op is present (one cycle only)
``xlt_age``                8     its age
``xlt_old``                1     its old bit, as of the cycle before
``xlt_lines``              5     lines counted at C1 (1 to 16)
``xlt_active``             16    active slots after the width rules
``xlt_size``               2     bytes a slot writes: 0 one, 1 two, 2 four
``xlt_offset``             96    slot s byte offset in its line (address 5:0)
``xlt_index``              96    slot s address bits 11:6
``xlt_ppn``                512   slot s PPN, straight from the port registers
``xlt_data``               512   slot s data, low bytes first
========================== ===== ====================================================

Two slots are on one line when their PPN and address bits 11:6 are equal.
``xlt_valid`` never rises while the conflict and merge stages are still busy
with an earlier micro-op: the second stage spaces the DTLB requests by the
earlier micro-op's ``xlt_lines`` and by the matrix passes, which are
``(16 + MATRIX_SLOTS - 1) / MATRIX_SLOTS`` cycles. The merge stage spends
exactly ``xlt_lines`` cycles (at least the pass count) on each micro-op,
offers its actual lines in the first of them, and returns one credit for each
counted line that it does not offer (synonyms), on the ``credit_synonym``
signal to the second stage, one a cycle.

Front to back
~~~~~~~~~~~~~

========================== ===== ====================================================
signal                     bits  meaning
========================== ===== ====================================================
``mrg_valid``              1     a merged line is offered to the write buffer
``mrg_line``               38    line address
``mrg_data``               512   line data, byte b in bits 8b+7:8b
``mrg_bytes``              64    bytes written
``mrg_age``                8     age of the micro-op
``acc_valid``              1     a micro-op was accepted at the last edge
``acc_age``                8     its age
``flight_any``             1     some accepted micro-op has lines not yet offered,
                                 counting the cycle in which its last line sits
                                 in the ``mrg_`` registers
``flight_oldest_age``      8     age of the oldest such micro-op
``flight_old``             1     the oldest such micro-op is old
``flight_fresh``           1     the oldest such micro-op was accepted at the last
                                 edge, so its age is not yet in ``newest_age``
``mrg_old``                1     the micro-op of the ``mrg_`` line is old
``credit_wait``            1     fewer than 8 credits are free, or the second stage
                                 waits for write-buffer entries
``err_drop_inc``           1     a micro-op was dropped as misaligned
========================== ===== ====================================================

The write buffer takes one ``mrg_`` line in every cycle; there is no ready.
The front may offer a line only against a credit that it holds: it starts
with 32, takes one for each counted line of a micro-op before the DTLB
request leaves, and gets one back for each counted line that turns out not
to be needed (synonyms) and for each back-to-front return below.

Back to front
~~~~~~~~~~~~~

========================== ===== ====================================================
signal                     bits  meaning
========================== ===== ====================================================
``credit_free``            1     an entry was freed (one credit)
``credit_merge``           1     an offered line merged into an existing entry
                                 (one credit)
``newest_age``             8     newest age N seen in accepted micro-ops and probes
========================== ===== ====================================================

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Driven by ``ssu_ring`` in the ``clk`` domain:

========================== ===== ====================================================
signal                     bits  meaning
========================== ===== ====================================================
``cfg_threshold``          6     drain threshold
``cfg_ordered``            1     ordering mode
``cfg_valid``              1     the core holds a configuration fetched since its
                                 reset; ``seq_ready`` stays low until it rises
``err_old_count``          6     (from the back) entries that turned old or were
                                 allocated old at the last edge
========================== ===== ====================================================

Memory BIST
~~~~~~~~~~~

``ssu_wbuf`` instantiates the 13 ``ssu_sram_32x46`` and passes one BIST port
through to all of them. ``ssu_sram_32x46`` has the functional write and read
ports, the BIST port, ``scan_en`` for its clock gates' test enable, and two
``ssu_clock_gate`` instances that open ``wclk`` only for a write and
``rclk`` only for a read. Read data is valid in the cycle after the read
request and holds until the next read.

========================== ======= ==================================================
signal                     bits    meaning
========================== ======= ==================================================
``bist_sel``               1       the BIST drives every macro's pins
``bist_wr_en``             1       write at ``bist_wr_addr``
``bist_wr_addr``           5
``bist_wr_data``           46      the same pattern to every macro
``bist_wr_mask``           46      bit mask of the write
``bist_rd_en``             1       read at ``bist_rd_addr``
``bist_rd_addr``           5
``bist_rd_data``           598     macro m in bits 46m+45:46m
========================== ======= ==================================================

Wrapper decodes
~~~~~~~~~~~~~~~

``ssu_wrapper`` (on ``wrck``) gives static decodes of its instruction:
``clock_sel_wrck`` (``WS_EXTEST``, ``WS_INTEST``), ``isolate``
(``WS_INTEST``, ``WP_INTEST``, ``WS_MBIST_RUN``, ``WS_ISOLATE``),
``hold_core`` (``WS_EXTEST``, ``WS_MBIST_RUN``, ``WS_ISOLATE``),
``scan_mode`` (``WP_INTEST``) and ``mbist_run``. These change only at
``wr_update`` or ``wrstn``, and are taken into ``clk`` through synchronizers
where they act on ``clk`` logic, except ``isolate``, which acts at once on the
output ANDs.
