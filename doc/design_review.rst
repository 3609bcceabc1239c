Scatter store unit: design review
=================================

The architecture plan was reviewed before any design work by reviewers who had
no part in writing it and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show. Rows R1 to R15 come from that
review and rows S1 to S6 from a second reading of the corrected plan. Rows C1
to C5 come from a reading of the first signed-off layout as a hand-off to the
chip, after RTL freeze, and row C6 from a reading of release 1.0's drop
figure against the chip's freedom to place the block on the bump array. Rows
E1 to E5 come from a review of the release 1.3 change (the idle drain from
16 cycles) by a reviewer who saw only the specification and the patch, and
rows F1 to F3 from a review of the release 1.4 RTL change (the request
decision on the line count, the credit reserve and the ``err_old`` count) by
a reviewer who saw only the requirements, the specification and the RTL
change. Each change they caused names its row. Every fix is
carried in the design specification, and no requirement was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16-line micro-op holds the merge stage while one-line micro-ops
       follow. The DTLB has no ready, so a PPN answer lands in a stage that
       is still full and a translation is lost. A full buffer with
       ``l1_ready`` low does the same.
     - serious
     - C1 is the only place a micro-op waits. The request leaves only after
       the previous micro-op's line count has passed and the credits for its
       own lines are reserved, and nothing waits after it.
     - ``test=multiline``, ``test=backpressure``, pipeline model
   * - R2
     - Entry 5 drains a full line and is reused for a 4-byte store to another
       line. Only macro 0 is written, so 60 stale bytes go to the L1 under
       the new address.
     - serious
     - The first write to a granule writes all eight of its valid bits, and
       the drain masks valid bits with the granule bits.
     - ``test=reuse``, ``test=random``
   * - R3
     - A line is stored every cycle. The drain picks and reads its entry in
       the cycle in which the write stage merges a byte into it, and the
       byte is lost when the entry is freed.
     - serious
     - A line never merges into an entry that the drain picks in that cycle
       or has picked before.
     - ``test=reuse``
   * - R4
     - A store merges in one cycle and writes the buffer in the next. A
       younger overlapping probe compared in that next cycle finds neither
       the tag nor a store in flight, and is not replayed.
     - serious
     - P1 compares with the tags and the in-flight state in the same cycle,
       and the write stage counts as in flight.
     - ``test=probes``, pipeline model
   * - R5
     - With ``l1_ready`` registered the drain learns of a drop a cycle late,
       so it loses or repeats a line, or sends only every other cycle.
     - serious
     - ``l1_ready`` from its pin holds the ``l1_`` port registers, and the
       drain reads one line ahead into a second line buffer.
     - ``test=backpressure``, ``test=oneline``
   * - R6
     - An entry of age 250 waits below the threshold while 129 more ages
       pass. A load of age 123 gives (123 - 250) mod 256 = 129 and takes the
       store for younger, so it is not replayed.
     - serious
     - Ages compare within a window of 64. An entry 64 behind the newest age
       sets an old bit, counts as older than every probe and is drained.
     - ``test=probes``, protocol models
   * - R7
     - ``rst_n`` falls just after an edge with ``seq_valid`` and
       ``seq_ready`` high. The sequencer completes the transfer at the next
       edge, where the reset clears C0, and the micro-op is lost. With
       ``clk`` stopped the outputs keep their power-up values.
     - serious
     - The four control outputs pass an AND with the asynchronously
       asserted reset and the isolation control.
     - ``test=resets``, four-state reset simulation
   * - R8
     - Toggle-based crossings. A ring reset after an odd number of updates
       looks like an update of defaults, a core reset picks up the ring's
       values only by chance, and counters changing every core cycle are
       read torn.
     - serious
     - Request and acknowledge handshakes both ways, idle on either reset. A
       configuration fetch after ``rst_n``, the defaults sent as one update
       after a ring reset, and counter snapshots held until acknowledged.
     - ``test=resets``, ``test=ring``
   * - R9
     - BIST starts with five lines buffered. A micro-op merges between march
       steps, and after BIST the buffer drains march patterns as stores.
     - serious
     - The functional logic is held in reset and isolated for the whole BIST
       instruction, so the buffer is discarded. The engine and its status
       have their own reset.
     - ``test=wrapper``, later the gate-level wrapper sequence
   * - R10
     - Scaled from a grid figure for a lower power density, the plan's
       40 mW on 0.018 mm2 gives about 4% drop against its 2.4% target.
     - serious
     - Power budgeted per macro and per running clock pin. Each bump feeds
       the M9 straps under its pad, wide M8 and M9 straps spread the
       current, and a grid-only drop run comes before placement (the pad
       and the bump map as corrected by row C1).
     - grid-only drop run at the floorplan, sign-off ``ir``
   * - R11
     - 2,935 port registers with their gates and buffers need 9.5 to
       10.6 um2 per um of edge, 73 to 82% of a 13 um band, and the skid
       registers beside them push it past 130%.
     - serious
     - A band 16 to 17 um deep at 65% or less, with pipeline and skid
       registers north of it.
     - CI floorplan check, global-route overflow along the south edge
   * - R12
     - At width 64, slot 2k+1 adds 8 times its own index to the base instead
       of taking slot 2k's address plus 4.
     - moderate
     - Slot 2k+1 takes slot 2k's address plus 4 and element k's mask bit,
       and its index is ignored.
     - ``test=malformed``
   * - R13
     - In the serial mode the functional ports have no clock, so about 2,935
       ports are unconstrained.
     - moderate
     - The serial mode times the functional ports against ``wrck`` at 40% of
       its period.
     - sign-off ``sdc`` and ``constrained`` in the serial mode
   * - R14
     - The plan's 9,700 flops and 8,980 um2 leave out the buffer state,
       carried slot data, hold gates, port buffers and hold buffers.
     - moderate
     - Planning figures restated as about 11,600 flops and 10,100 um2, a core
       near 197 x 98 um. Macro clock pins hung about 60 ps early so that
       their hold needs no buffer per input.
     - first full-size synthesis count, early utilization
   * - R15
     - The macro pairs and their channels span about 147 um of the north
       edge, over the middle where the plan put ``clk`` and the test clock
       mux.
     - moderate
     - ``clk``, the test clock mux and the test pins go on the free west part
       of the north edge.
     - CI floorplan check, clock latency report
   * - S1
     - Macro clock gating leaves stale byte-valid bits. An entry is reused
       for bytes 0 to 3 only. Bytes 5 to 7 sit in macro 1, which has no byte
       to write, so its write clock stays off, their valid bits stay 1 and
       the L1 gets mask 0xEF instead of 0x0F.
     - serious
     - A macro's write clock opens whenever any of its data or valid bits
       must be written.
     - ``test=reuse``
   * - S2
     - The drain threshold can hold stores for ever. At threshold 20 with 18
       entries a 16-line micro-op waits for credits that never come. At
       threshold 8 with one store held, a younger load replays for ever.
     - serious
     - The drain is also forced while C1 waits for credits, after a probe
       hit until that entry is sent, and after 16 cycles without a buffer
       write (64 before release 1.3).
     - ``test=ordering``
   * - S3
     - C1 counts a synonym as two lines, and the merge uses one. Each
       synonym loses a credit, and the unit finally hangs.
     - serious
     - The merge stage returns one credit for each counted line that it
       does not need.
     - ``test=multiline``
   * - S4
     - Merging into older entries breaks store order. A flag in line A is
       cleared, data is written to line B, then the flag is set. The last
       store merges into A's entry, which drains before B, so the flag is
       seen set with the old data.
     - serious
     - Ordering modes defined. The ordered mode merges only into the newest
       entry and drains in allocation order.
     - ``test=ordering``
   * - S5
     - A wrapper reset during a serial or BIST instruction switches the core
       clock at once, cutting a clock pulse, and releases the core in an
       unsafe state.
     - serious
     - A glitch-free test clock mux. The core is held in reset until the
       switch is complete and released through the core reset synchronizer.
     - ``test=resets``
   * - S6
     - The plan does not say whether the 32-bit index is signed, so an index
       of 0xFFFF_FFFF could add 4 GiB times the width or subtract one
       element.
     - moderate
     - The index is sign-extended to 48 bits before scaling, as the
       interface specification states.
     - ``test=malformed``
   * - C1
     - The drop figure rests on too many bumps. The sign-off sources held 16
       pads a rail, with a VDD pad in every 25 um row. A bump array at the
       required 50 um pitch, neighbours of either rail 50 um apart, puts
       about 8 bumps over the die, 4 a rail, so the 1.45% and 1.49% measured
       said nothing about the grid as the chip feeds it.
     - serious
     - Sources follow the 50 um checkerboard, with the die's centre between
       four sites and a 25 um pad (half the pitch). M8 and M9 straps widened
       to 2 um at 1 um spacing, and the macros get their own M6 and M7
       straps, both chosen from the grid estimate's current map.
     - grid estimate at the floorplan, sign-off ``ir``; the floorplan check
       holds the sources to the array
   * - C2
     - ``wr_so`` changes on the rising edge of ``wrck``. With the 64 cores'
       wrappers chained on one WRCK, a core whose WRCK arrives later than
       this one's by more than its clock-to-``wr_so`` delay takes the new
       bit, and the serial chain is one bit off.
     - serious
     - ``wr_so`` leaves a register on the falling edge of ``wrck``, reset
       with the wrapper, as IEEE 1500 launches WSO. Bit 0 still comes out
       first.
     - ``test=wrapper`` (``wr_so`` changes only at falling edges, strobed
       on rising edges), gate-level wrapper sequence
   * - C3
     - The outline is not 2:1. The die, which the LEF gives the chip, was
       206.01 x 105.30 um (1.956:1), and only the core inside its margin was
       2:1.
     - moderate
     - The die is 208.44 x 104.22 um, exactly 2:1 on the row grid, with the
       frozen core of 201.64 x 100.98 um at 51.9% inside it.
     - sign-off goals ``die_area_um2`` and ``die_aspect``, floorplan check
   * - C4
     - Two surviving mutants, the read clock gate of macro 1 held open and
       the conflict stage's active mask reloaded every cycle, add clock
       edges and power and change nothing at the ports. The power figure
       rests on this gating, and no test checked it.
     - moderate
     - The testbench counts each macro's read and write clock pulses against
       the reads and writes that the reference model implies, and checks
       that no macro is clocked in an idle window. The active mask's extra
       loads store the value that the mask already holds and reach no port
       or macro pin, so only a reference into the design could see them,
       which the bench rules forbid; that mutant stays a listed survivor.
     - ``mutants`` (the read clock gate caught)
   * - C5
     - No record named the worst paths.
     - minor
     - The sign-off record lists the five worst setup paths at SS in
       ``func`` and the worst hold path at FF, with unit and stage.
     - sign-off record
   * - C6
     - The signed-off drop holds at one alignment of the bump array only,
       the die centred between four sites, which the chip does not promise.
       With a site at (15, 13) um and VDD on the odd sites, VDD's bumps all
       stand west of x = 170 um, and the 1.0 grid drops 2.68% on VDD by
       sign-off (18.8 mV at a clock buffer in the top row), against 2.4%.
     - serious
     - A sweep over every alignment of one period, both rail assignments,
       finds the worst, and sign-off feeds the grid there. M7 straps at
       5.4 um and M5 at 2.7 um a rail, and VDD's last M6 and M8 straps at
       the north edge. The worst alignment, a site at (12, 13) um with VDD
       on the even sites, drops 2.29% on VSS.
     - ``make ir-sweep`` (``runs/ir_alignment.tsv``), sign-off ``ir`` at the
       worst alignment; the floorplan check holds the sources to it

   * - E1
     - Threshold 2, empty buffer, writes at edges w-1 and w. The interface
       said lines go while the buffer holds at least the threshold, so B
       would be picked at w+2 while A is still offered. The RTL counts only
       entries not yet picked, so B waits for the idle pick at w+17.
     - moderate
     - The interface now defines waiting entries and states that picked
       entries no longer count, with this case as its example. The RTL is
       unchanged (it was so in 1.2).
     - ``test=ordering`` and ``test=idle_drain`` (threshold 2, lines
       offered from w+4 and w+20, nothing else up to w+28)
   * - E2
     - Threshold 0 or 1 and one write at edge w. The interface said the
       idle pick comes at w+17 whatever the threshold, but the threshold
       picks at w+1 and the line is offered from w+4.
     - minor
     - The interface says that at threshold 0 or 1 the threshold picks at
       the edge after the write and the idle drain finds nothing.
     - ``test=ordering`` and ``test=idle_drain`` (thresholds 0 and 1, line
       offered from w+4, nothing else up to w+28)
   * - E3
     - Threshold 32, five writes at w-4 to w. The interface said the line
       written at w is picked at w+17; the RTL picks the oldest there and
       the others one an edge, the last at w+21.
     - minor
     - The interface and the specification say the oldest waiting entry is
       picked at w+17 and the rest follow.
     - ``test=ordering`` (idle drain part, four-line micro-op: lines taken
       at n+30 to n+33)
   * - E4
     - The flush finds the buffer empty in cycle c and a line is written in
       cycle c. The specification said a write during the flush leaves with
       the rest; the RTL ends the flush at edge c and the line waits for a
       new count of 16, since the empty test does not see the entry being
       written.
     - minor
     - The specification and the interface state the exception. The RTL is
       unchanged (it was so in 1.2), and the wait stays bounded by the
       count.
     - ``test=ordering`` and ``test=idle_drain`` (the flush ends in cycle
       w+21, the line written at that edge is offered from w+41)
   * - E5
     - ``MATRIX_SLOTS`` at 8, a one-line micro-op with slots 0 and 15: its
       line may be written a cycle later than n+7, so the stated n+27 would
       not hold.
     - minor
     - The interface gives the write at n+6+P and the offer from n+26+P,
       where P is the number of matrix passes (n+7 and n+27 at 16 slots,
       n+8 and n+28 below).
     - ``test=ordering`` at 16 slots and, in ``make ci-matrix8``, at 8
   * - F1
     - Threshold 32, 24 one-line micro-ops buffered and a 25th requested in
       cycle 638, leaving 7 entries free. The reserve picks at edges 639 to
       642, and the L1 takes the first picked line at edge 642. The
       interface counted that entry free in cycle 643, so no rule allowed
       the pick at edge 643, which the RTL makes.
     - minor
     - The interface states the rule as built: the drain picks at edge e
       when fewer than 8 entries were free in cycle e-1.
     - ``test=oneline`` (the reserve's rate at every threshold) and
       ``test=ring`` (24 entries wait at threshold 40, 32 start the
       drain); the exact pick edge is not tested
   * - F2
     - Threshold 32, a micro-op of 16 synonym pages that counts 16 lines and
       writes one, twice. The interface freed an entry only when the L1
       took its line or the line merged, so the second request would
       reserve all 32 entries and a third could never go. The RTL returns
       the extra entries one a cycle.
     - moderate
     - The interface gives the cycles in which a micro-op's unwritten
       counted lines are free again.
     - ``test=multiline`` (synonym groups of 4 to 15 lines) and
       ``test=random`` (no hang, every line checked); the free cycles are
       not checked at the ports
   * - F3
     - The comment on the request decision called it the longest path. At
       placement the VPN adds into ``tlb_req_vpn`` were worse by 9 ps.
     - minor
     - None in the RTL. After routing the decision into ``seq_ready`` is
       sign-off's worst setup path (+48.8 ps at SS), as the comment says,
       and the specification says so only of the routed block.
     - sign-off ``slack`` on the routed 1.4 layout

The covered-by column names where each case is tested. Whether each test
passes is recorded in the runs and the README, not here. Pipeline and protocol
models are run by ``make model``.
