Scatter store unit: interface
=============================

The scatter store unit (``ssu``) takes scatter micro-ops from the vector
sequencer, translates their pages through the DTLB, merges their bytes into
64-byte lines and buffers the lines until the L1 store pipe takes them. Load
probes ask whether an older store to the same bytes is still held in the unit.
This document gives what is seen at the ports and in the ring and wrapper
registers, fully enough to verify the block from it.

All times are in cycles of the clock named. "Edge n" is the rising edge that
ends cycle n. A transfer on a valid/ready pair happens at an edge where both
are high. Every functional input is sampled into a port register at the edge,
and every functional output comes from a port register.

Addresses and ages
------------------

Virtual addresses have 48 bits and physical addresses 44. Pages are 4 KiB, so
a virtual page number (VPN) has 36 bits and a physical page number (PPN) 32. A
line is 64 bytes and a line address is physical address bits 43:6 (38 bits).
A granule is 8 bytes, so a line has eight granules.

Stores and loads share one 8-bit age space (sequence numbers), issued in
program order. The unit keeps the newest age N seen at the ``seq_`` and
``probe_`` ports. The age of a micro-op accepted at edge n, or of a probe
sampled at edge n, counts towards N from cycle n+2.

Ages are compared by their distance behind N in the cycle of the compare. A
store of age ``a`` is ``(N - a) mod 256`` behind, from 0 to 255. A probe of age
``b`` is ``(N - b) mod 256`` behind, taken as a signed 8-bit number, so a probe
ahead of N has a negative distance. A store is older than a probe when it is
old or when its distance is larger than the probe's. In cycle n+1 a micro-op
accepted at edge n is not yet part of N, and its distance is taken as signed
too.

A store becomes old at the end of the first cycle after n+1 in which it is 64
or more behind N, and stays old until the L1 takes its line. This holds for micro-ops in flight as well as for buffered
lines, and a line written from an old micro-op is old from the start. A line
is old when its oldest store is.

For example, take a buffered store of age 0 and a probe of another line with
age 63, which makes N = 63. A probe of age 130 to the store's bytes then has
distance -67, while the store's distance is 63, so the store is older and the
probe replays.

N and the ages that enter at one edge must lie on an arc of at most 127.
Beyond that the unit can take the wrong age as the newest, and a store that
is not yet old can wrap around and look younger than it is.

Sequencer port
--------------

======================= ===== ====== =============================================
port                    dir   bits   meaning
======================= ===== ====== =============================================
``seq_valid``           in    1      a micro-op is offered
``seq_ready``           out   1      the unit accepts a micro-op in this cycle
``seq_base``            in    48     virtual base address
``seq_index``           in    512    16 slots of 32-bit signed index; slot s in bits 32s+31:32s
``seq_data``            in    512    16 slots of 32-bit data; slot s in bits 32s+31:32s
``seq_mask``            in    16     active elements
``seq_width``           in    2      element width: 0 byte, 1 half, 2 word, 3 double
``seq_age``             in    8      sequence number of the micro-op
======================= ===== ====== =============================================

``seq_ready`` comes from a register and does not depend on ``seq_valid`` in
the same cycle. A micro-op is accepted at an edge where ``seq_valid`` and
``seq_ready`` are both high. The sequencer must hold the other ``seq_`` inputs
while ``seq_valid`` is high and ``seq_ready`` is low. Micro-ops must be offered
in age order.

Each index is sign-extended to 48 bits and multiplied by the element size
(1, 2, 4 or 8 bytes) before it is added to the base, modulo 2^48:

* width 0, 1 or 2: element s is slot s. Its address is
  ``base + sext(index[s]) * size``, it is active when ``seq_mask[s]`` is set,
  and it writes the low ``size`` bytes of ``seq_data`` slot s, little-endian.
* width 3 (64-bit elements): element k (0 to 7) is the slot pair 2k and 2k+1.
  Slot 2k has address ``base + sext(index[2k]) * 8`` and slot 2k+1 that
  address plus 4. Both are active when ``seq_mask[k]`` is set. Slot 2k writes
  the low word and slot 2k+1 the high word. ``seq_index`` slots 2k+1 and
  ``seq_mask`` bits 8 to 15 are ignored.

For example, base 0x0000_1000_0000, width 2 and index 0xFFFF_FFFF give
address 0x0000_0FFF_FFFC.

An element whose address is not a multiple of its size is misaligned and
should have trapped upstream. A micro-op with any active misaligned element is
dropped whole at acceptance: it writes nothing, sends no DTLB request, and
adds one to the ``err_dropped`` counter. A micro-op with no active element is
accepted and writes nothing.

Within a micro-op, when two active slots write one byte, the higher slot wins
(the last element in ISA order). Between micro-ops, the later micro-op wins.

Throughput. A micro-op whose active slots touch L distinct lines takes L
cycles of the merge stage. The unit counts L at its second stage from the
virtual line addresses (VPN and address bits 11:6). Two virtual pages that map
to one physical page (synonyms) are counted as two lines, and the merge stage
then idles for the extra cycle. With one-line micro-ops offered back to back,
the L1 taking a line every cycle and no configuration or reset activity, the
unit accepts a micro-op in every cycle (every second cycle with
``MATRIX_SLOTS`` below 16). A micro-op of L lines delays the
micro-ops behind it by L - 1 cycles in all, when the write buffer has room.
Because ``seq_ready`` is decided a cycle ahead, up to two more micro-ops may be
accepted before the delay shows. A dropped or empty micro-op is not kept in
the port registers, so it costs the micro-ops behind it no cycle.

DTLB port
---------

======================= ===== ====== =============================================
port                    dir   bits   meaning
======================= ===== ====== =============================================
``tlb_req_valid``       out   1      a translation request for one micro-op
``tlb_req_mask``        out   16     slots to translate, exactly the active slots (at width 3, both slots of an active element); slot s in bit s
``tlb_req_vpn``         out   576    16 VPNs; slot s in bits 36s+35:36s
``tlb_resp_ppn``        in    512    16 PPNs; slot s in bits 32s+31:32s
======================= ===== ====== =============================================

The DTLB has no ready. When ``tlb_req_valid`` is high in cycle n, the DTLB
drives the answer on ``tlb_resp_ppn`` in cycle n+2, and the unit samples it at
edge n+2. Slots whose ``tlb_req_mask`` bit is clear are not read. Requests may
come in consecutive cycles. A request is sent only for a micro-op that will
write, and at most once for each micro-op. Answers that arrive while the unit
is in reset, or for requests sent before a reset, are ignored.

L1 store port
-------------

======================= ===== ====== =============================================
port                    dir   bits   meaning
======================= ===== ====== =============================================
``l1_valid``            out   1      a line is offered
``l1_ready``            in    1      the L1 accepts a line in this cycle
``l1_line``             out   38     line address (physical address bits 43:6)
``l1_data``             out   512    line data; byte b in bits 8b+7:8b
``l1_mask``             out   64     bytes to write; byte b in bit b
======================= ===== ====== =============================================

A line is transferred at an edge where ``l1_valid`` and ``l1_ready`` are both
high. While ``l1_valid`` is high and ``l1_ready`` low, every ``l1_`` output
holds. ``l1_ready`` acts on the output registers in the same cycle (it is not
registered first), so with ``l1_ready`` high the unit can send a line in every
cycle. A transferred line has at least one mask bit set. Every masked byte
carries the value of the last store, in age order, to that byte among the
stores that the line holds, and no byte is masked that no store in the line
wrote.

Order of lines. Each buffered line belongs to one write-buffer entry, and
entries are sent in the order in which they were allocated. A store that
reaches a line already buffered merges into that line's entry when the
ordering mode allows it (see `Configuration ring`_). So in the ordered mode
(the default), the lines reach the L1 in exactly the order of the first
store of each run of consecutive stores to one line, and each store reaches
the L1 no earlier than every store older than it. In the relaxed mode a store
merges into the newest entry of its line that the drain has not picked, even
when entries of other lines were allocated after it, so a newer store can
reach the L1 ahead of older stores to other lines. Stores to one byte always
reach the L1 in age order.

When lines are sent. An entry waits from the cycle after its line is written
until the drain picks it, and a picked entry is always sent. The drain picks
the oldest waiting entry at an edge where at least ``drain_threshold``
entries wait. Picked entries that the L1 has not yet taken (up to four: one
waiting for its read, and one each in the macro outputs, the line buffer and
the ``l1_`` registers) no longer count, so at threshold 2 a lone second entry
waits even while the first one is still offered. Entries are also picked
regardless of the threshold:

* while fewer than 8 entries are free, or a micro-op waits for free entries;
* once a probe compared after the cycle of the line's write has found an
  older store in the buffer, until that entry has been picked;
* once 16 cycles have passed without a write into the buffer, until it is
  empty (the idle drain);
* while any entry that the drain has not picked is old.

An entry is reserved for each counted line of a micro-op in the cycle of its
DTLB request. It is free again in the cycle after the L1 takes its line, or
in the cycle after its write when the line merges into another entry. The
counted lines that a micro-op does not write (synonyms) are free again one a
cycle after its written lines: for a request in cycle r that writes A of its
L counted lines, in cycles r+5+A to r+4+L with ``MATRIX_SLOTS`` at 16. The
drain picks at edge e when fewer than 8 entries were free in cycle e-1. This
keeps one-line micro-ops at the rate given under Throughput at every
threshold while the L1 takes a line every cycle, and more than 24 entries
wait only while the L1 holds lines back.

Idle drain. When the last write into the buffer is at edge w and the
threshold has not picked the waiting entries, the oldest of them is picked at
edge w+17 and offered on the ``l1_`` pins from cycle w+20, and the others
follow one an edge while the L1 takes them. At threshold 0 or 1 an entry is
picked by the threshold at the edge after its write, so the idle drain finds
nothing to do. A one-line micro-op accepted at edge n with nothing ahead of
it is written at edge n+6+P, where P is the number of matrix passes (1 with
``MATRIX_SLOTS`` at 16, the built value, and 2 below 16). On its own and at a
threshold of 2 or more it is therefore offered from cycle n+26+P, which is
n+27 as built. One-line micro-ops accepted behind it, each as soon as
``seq_ready`` allows, are written P cycles apart.
A write restarts the count of 16. Once the idle drain has started it goes on
until the buffer is empty, also for lines written meanwhile. It ends in the
first cycle in which no entry waits and no picked line is left, and a line
written in exactly that cycle waits for a new count of 16. A core reset stops
it and clears the count. While ``l1_ready`` is low the lines wait in the
unit and the flush keeps running.

Load probe port
---------------

======================== ===== ====== ============================================
port                     dir   bits   meaning
======================== ===== ====== ============================================
``probe_valid``          in    2      probe p is valid in bit p
``probe_line``           in    76     line address; probe p in bits 38p+37:38p
``probe_granule``        in    16     granules read; probe p in bits 8p+7:8p
``probe_age``            in    16     age of the load; probe p in bits 8p+7:8p
``probe_answer_valid``   out   2      answer for probe p is valid
``probe_replay``         out   2      probe p must replay
======================== ===== ====== ============================================

Probes have no ready. A probe sampled at edge n is answered exactly four
cycles later: ``probe_answer_valid[p]`` is high in cycle n+4, with
``probe_replay[p]``. ``probe_replay`` is low whenever the answer is not valid.
Both probes may name the same line.

The probe is compared in cycle n+1 against everything held in that cycle. It
replays when either of these holds:

* a micro-op older than the probe was accepted at or before edge n and has not
  yet written all of its lines into the write buffer (its lines may not be
  known yet; this rule does not look at addresses);
* a buffered line, from its write into the buffer until the L1 has taken it,
  has the probe's line address, shares a granule with the probe, and holds a
  store older than the probe.

Older is meant as in `Addresses and ages`_, so an old micro-op in flight and
an old line count as older than every probe.

A line counts as buffered in the cycle of its write and in every cycle until
the edge at which the L1 takes it, so that no cycle exists in which an
accepted store is invisible to probes. A probe compared in the cycle after the
L1 took the line does not see it. A dropped micro-op is never in flight.

Configuration ring
------------------

======================= ===== ====== =============================================
port                    dir   bits   meaning
======================= ===== ====== =============================================
``ring_clk``            in    1      ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``          in    1      ring reset, active low
``ring_shift``          in    1      shift the ring register
``ring_capture``        in    1      load the ring register from the node
``ring_update``         in    1      write the ring register into the node
``ring_si``             in    1      serial input
``ring_so``             out   1      serial output
======================= ===== ====== =============================================

All ring inputs are sampled on rising edges of ``ring_clk``. At most one of
``ring_shift``, ``ring_capture`` and ``ring_update`` is high in a cycle. The
node holds a 40-bit ring register. On ``ring_shift`` it shifts one place
towards bit 0: bit 39 takes ``ring_si``, and ``ring_so`` shows bit 0 (a
register output). On ``ring_capture`` it loads the fields below. On
``ring_update`` the writable fields are copied into the node's configuration
and sent to the core.

======== ==================== ====== ======= =======================================
bits     field                access reset   meaning
======== ==================== ====== ======= =======================================
5:0      ``drain_threshold``  R/W    16      waiting entries needed for a pick (0 to 32; above 32 reads as written and acts as 32)
6        ``ordering_mode``    R/W    1       1 ordered, 0 relaxed
7        ``clear_errors``     W      0       1 clears both counters at this update; reads 0
23:8     ``err_dropped``      R      0       micro-ops dropped as misaligned, saturating at 65535
39:24    ``err_old``          R      0       entries that became old, saturating at 65535
======== ==================== ====== ======= =======================================

Configuration reaches the core by a request and acknowledge handshake. The core
applies a new configuration within 16 ``ring_clk`` cycles of the update, and
never a mixture of two updates. The counters are counted in the ``clk`` domain
and copied to the node as a whole; a capture shows a copy that is at most 16
``ring_clk`` cycles old and that the counters really held at one moment, so a
read during a burst of errors is never torn. ``clear_errors`` clears the
counters in the core when the update is applied. An entry that turned old,
or a micro-op that was dropped, at an edge before the one that applies the
clear is cleared with the count, and one at that edge or later is counted.

Resets
------

======================= ===== =====================================================
port                    dir   meaning
======================= ===== =====================================================
``clk``                 in    core clock, 800 MHz
``rst_n``               in    core reset, active low, asynchronous
``wrck``                in    wrapper clock, 50 MHz, asynchronous to ``clk``
``wrstn``               in    wrapper reset, active low, asynchronous
======================= ===== =====================================================

Each reset is asserted asynchronously and released through a two-register
synchronizer in its own domain. Each may be asserted alone, at any time.

``rst_n``. ``seq_ready``, ``tlb_req_valid``, ``l1_valid`` and
``probe_answer_valid`` go low as soon as ``rst_n`` falls, with or without a
running ``clk``, and no transfer happens on any port from then on. Buffered
lines, micro-ops in flight, outstanding probes and the error counters are
discarded. A core reset clears N, and the first age to enter after it
becomes N. After ``rst_n`` rises, the core fetches the ring's current
configuration, and ``seq_ready`` rises once it has it, within 64 ``clk``
cycles plus 16 ``ring_clk`` cycles, provided the ring is out of reset. The
first micro-op may then be offered in the first cycle of ``seq_ready``.
Probes sampled from the fifth ``clk`` edge after ``rst_n`` rises are answered
and count towards N. Earlier ones are ignored. A configuration update under
way when ``rst_n`` falls is still completed on the ring side, and the fetch
then brings the node's configuration, so the core always ends with it.

``ring_rst_n``. The ring register and the node's configuration return to their
reset values, and the node sends that configuration to the core as one update,
once ``ring_rst_n`` has risen again. The core keeps running with its previous
configuration until then. The first ring operation may be sampled at the third
``ring_clk`` edge after ``ring_rst_n`` rises. An update that was under way
when ``ring_rst_n`` fell may or may not be applied before the defaults. It is
applied whole if at all, and the defaults always follow as one update. The
error counters in the core are kept, but the node's copy of them is cleared,
so a capture within 16 ``ring_clk`` cycles after ``ring_rst_n`` rises may read
zero counts. The node takes a new copy only from a snapshot that the core has
acknowledged, so after a ring reset the counts read zero until the core clock
has run long enough to answer one. With ``clk`` stopped (while ``rst_n`` is
held low, for example) every capture after a ring reset reads zero counts,
never the counts from before the reset. The bound of 16 cycles holds while
``clk`` runs.

``wrstn``. The wrapper's registers return to their reset values, so the
instruction becomes ``WS_BYPASS`` and the core clock is taken from ``clk``
without any ``wrck`` edge. ``wrstn`` must be asserted at power-up, and may be
held low in mission mode with ``wrck`` stopped. What happens to the core
depends on the instruction that was loaded:

* ``WS_BYPASS``, ``WS_MBIST_STATUS`` or reserved: the core keeps running
  undisturbed.
* ``WS_EXTEST`` or ``WS_INTEST``: the core is in reset until its clock is
  back on ``clk``, and is then released through its own synchronizer as
  after ``rst_n``.
* ``WS_MBIST_RUN`` or ``WS_ISOLATE``: the core, held in reset until then, is
  released as after ``rst_n``.
* ``WP_INTEST``: the isolation ends and nothing is reset.

Leaving ``WP_INTEST`` by an update resets nothing either. Scan leaves the
core, the ring and the macros in arbitrary states, so after ``WP_INTEST``
``rst_n`` and ``ring_rst_n`` must be asserted before functional use. Note
that the control outputs follow the scanned state of their registers from
the end of the isolation until ``rst_n`` falls.

Wrapper
-------

======================= ===== =====================================================
port                    dir   meaning
======================= ===== =====================================================
``wr_select_wir``       in    1 selects the WIR, 0 the data register of the instruction
``wr_shift``            in    shift the selected register
``wr_capture``          in    capture into the selected register
``wr_update``           in    update the WIR from its shift stage while ``wr_select_wir`` is high
``wr_si``               in    serial input
``wr_so``               out   serial output
``scan_en``             in    scan enable of the parallel chains
``scan_in``             in    32 parallel scan inputs
``scan_out``            out   32 parallel scan outputs
======================= ===== =====================================================

Wrapper inputs are sampled on rising edges of ``wrck``, and ``wr_so`` changes
only on falling edges, from a register that ``wrstn`` clears. The next wrapper
of a chain samples it on the following rising edge, so the pair keeps half a
``wrck`` period of margin against clock skew in either direction. At most one of ``wr_shift``, ``wr_capture`` and
``wr_update`` is high in a cycle. Every register shifts towards its bit 0:
the highest bit takes ``wr_si``, and ``wr_so`` shows bit 0 of the selected
register.

The wrapper instruction register (WIR) has a 3-bit shift stage and a 3-bit
update stage. With ``wr_select_wir`` high: ``wr_capture`` loads 3'b001 into
the shift stage, ``wr_shift`` shifts it and ``wr_update`` copies it into the
update stage, which is the current instruction. ``wrstn`` clears both.

====== ==================== ============== ===================================================
code   instruction          data register  effect
====== ==================== ============== ===================================================
0      ``WS_BYPASS``        WBY (1)        functional operation
1      ``WS_EXTEST``        WBR (2935)     serial boundary test of the outside; core clock from ``wrck``, core held in reset
2      ``WS_INTEST``        WBR (2935)     serial boundary test of the core; core clock from ``wrck``, outputs isolated
3      ``WP_INTEST``        WBY (1)        parallel internal scan through ``scan_in`` and ``scan_out``; outputs isolated
4      ``WS_MBIST_RUN``     status (26)    runs the memory BIST; core held in reset, outputs isolated
5      ``WS_MBIST_STATUS``  status (26)    reads the BIST status; functional operation
6      ``WS_ISOLATE``       WBY (1)        core held in reset, outputs isolated
7      reserved             WBY (1)        as ``WS_BYPASS``
====== ==================== ============== ===================================================

Isolated means that ``seq_ready``, ``tlb_req_valid``, ``l1_valid`` and
``probe_answer_valid`` are held low. An instruction takes effect at the edge
of ``wr_update``. ``WS_EXTEST`` and ``WS_INTEST`` clock the core from
``wrck``, and every other instruction from ``clk``. When an update moves
between the two groups, both clocks must keep running from the update edge
until the switch completes, four ``wrck`` cycles later, and the data register
must stay idle (``wr_shift`` and ``wr_capture`` low) for those four cycles.
The first shift or capture cycle thus begins at the fourth rising ``wrck``
edge after the update edge and is sampled at the fifth. The core is held in
reset during the switch.

Data registers, with ``wr_select_wir`` low: ``wr_capture`` loads the register
of the current instruction, and ``wr_shift`` shifts it.

* WBY: one bit; capture loads 0.
* Status: bits 12:0 are done for macros 12 to 0 (bit m for macro m), and bits
  25:13 are pass (bit 13+m for macro m). Capture loads the engine's current
  status. Status is cleared by ``wrstn`` and at the start of each BIST run.
* WBR: the boundary register, made of the port registers of every functional
  port, 2935 cells. Bit 0 is next to ``wr_so``. Counting from the highest bit
  (next to ``wr_si``), the cells follow the port tables above:
  ``seq_valid``, ``seq_base[47:0]``, ``seq_index[511:0]``,
  ``seq_data[511:0]``, ``seq_mask[15:0]``, ``seq_width[1:0]``,
  ``seq_age[7:0]``, ``seq_ready``, ``tlb_req_valid``, ``tlb_req_mask[15:0]``,
  ``tlb_req_vpn[575:0]``, ``tlb_resp_ppn[511:0]``, ``l1_valid``,
  ``l1_line[37:0]``, ``l1_data[511:0]``, ``l1_mask[63:0]``, ``l1_ready``,
  ``probe_valid[1:0]``, ``probe_line[75:0]``, ``probe_granule[15:0]``,
  ``probe_age[15:0]``, ``probe_answer_valid[1:0]``, ``probe_replay[1:0]``.
  Each bus runs from its highest bit down, so WBR bit 2934 is ``seq_valid``
  and WBR bit 0 is ``probe_replay[0]``.

  Under ``WS_EXTEST`` and ``WS_INTEST`` every cell shifts on ``wr_shift`` and
  otherwise holds, with these exceptions on ``wr_capture``: under
  ``WS_EXTEST`` an input cell loads its pin; under ``WS_INTEST`` an output
  cell loads the value that the core would load into it. Under ``WS_EXTEST``
  output pins show their cells, the four control outputs included, but the
  control outputs show theirs only while ``rst_n`` is high, because their
  output AND also takes the synchronized ``rst_n``. ``probe_replay`` passes
  the same AND. Under ``WS_INTEST`` input cells drive the core, and the
  core's other registers are clocked by ``wrck``.

Memory BIST. The BIST runs on ``clk`` at full speed. Loading ``WS_MBIST_RUN``
clears the status and starts a march over all 13 macros at once, through both
ports, with masked writes. Each macro's done bit rises when its march is over,
and its pass bit with it when no read miscompared. The march takes under 2,000
``clk`` cycles. Loading ``WS_MBIST_RUN`` while it is already the instruction
starts nothing and leaves the status as it was, so a new run needs another
instruction loaded in between. Loading another instruction before done is set
aborts the march, and the done bits stay clear until the next start. A pass
bit is valid only with its done bit set. The functional logic is held in reset
and isolated for the whole instruction, so the write buffer is discarded, and
after the instruction ends the core restarts as after ``rst_n``.

Parallel scan. Under ``WP_INTEST``, ``scan_en`` high shifts the 32 chains
from ``scan_in`` to ``scan_out`` on ``clk`` (with ``ring_clk`` pulsed with it
for the ring's registers). The chains, their lengths and order are given in
the test integration notes. ``scan_en`` has no effect under other
instructions.

Where requests meet
-------------------

=================================================== ==================================================================
case                                                outcome
=================================================== ==================================================================
two slots of one micro-op write one byte            the higher slot's byte is stored
two micro-ops write one byte                        the later micro-op's byte reaches the L1 after, or instead of, the earlier one
a micro-op whose slots are synonyms of one line     one line is written; the extra counted line costs one idle merge cycle
a store reaches a line while its entry is picked    a new entry is allocated; the picked entry is sent unchanged
by the drain in the same cycle or earlier
ordered mode, a store to a line buffered before     a new entry is allocated unless the line's entry is the newest one
other lines
a probe in the cycle of the store's acceptance      replay if the store is older (in flight)
a probe while the line is written into the buffer   replay if older and overlapping (in flight or buffered)
a probe in the cycle the L1 takes the line          replay if older and overlapping (compared before the edge)
both probes to one line                             each is answered on its own
``rst_n`` during a transfer                         the transfer does not happen: the control outputs are already low
``rst_n`` with lines buffered                       the lines are discarded
``ring_rst_n`` during an update                     the update is applied whole or not at all; the defaults follow as one update
``rst_n`` during an update                          the core ends with the node's configuration
a probe ahead of the newest age                     every store that is already part of the newest age counts as older
a micro-op waiting while the ages wrap              old once 64 behind the newest age, and older than every probe from then on
``wrstn`` under a functional instruction            no effect on the core
``WS_MBIST_RUN`` with lines buffered                the lines are discarded; the core restarts empty
=================================================== ==================================================================
