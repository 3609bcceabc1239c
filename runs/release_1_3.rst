Release 1.3
===========

Release 1.3 starts the write buffer's idle drain after 16 cycles without a
write instead of 64. It is a metal-only change on the routed 1.2 database,
made by a stage of the flow from three spare gates that the 1.2 base layers
hold (``runs/eco_1_3.rst``). The 1.2 RTL, scripts and layout are unchanged,
and the change to the RTL and the bench is the pair of patches in ``eco/``.

Record run
----------

The record of the 1.3 configuration was renewed in a run of its own on a
development build of commit 7b89d0c, made by the same make targets as a
release run, from 16:03 to 16:41 UTC (38 minutes). The 1.2 rows of
``runs/signoff.csv`` stay as release 1.2 wrote them.

::

    signoff run signoff/ssu_eco.toml --record -j 14
    PASS  frozen       6 of 6 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  sdc          49 of 49 items passed, 2259 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ssu_eco: 31 passed; not applicable: antenna, levels, record

Release runs
------------

The clones stood beside the specification's locked limits, as the
development checkout does, so ``lock`` was judged in the runs themselves.

The first release run, ``make -j3 signoff JOBS=15 SIGNOFF_ARGS=--release``
in a fresh clone of e3ebad9, ran from 17:01 to 18:26 UTC (85 minutes). 1.2
signed off, and 1.3 failed one check:

::

    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    FAIL  faults       0 of 1 items passed, 5 s
            fail reset_output_unmasked: the command exited with 0 and did not print 'RESET CHECK FAIL'
    SIGNOFF FAIL ssu_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The planted fault's command made the patched copy and ran the reset check in
one make. Under ``make signoff``'s parallel make the sign-off command passes
the job server on, so the check ran on the copy before the faulted RTL was
patched into it, and passed. The record run had called the command from a
plain shell and caught the fault. ``signoff run --only faults`` with
``MAKEFLAGS=-j3`` failed in the same way, and passed once the command ran
the two steps as two makes (de331a1). The configuration changed nothing
else.

The second release run, the same command in a fresh clone of de331a1, ran
from 18:50 to 20:20 UTC (90 minutes). Every stage from the RTL to
GDS of 1.2, the change on it, the hand-off views of both revisions and the
own checks on both took 13 minutes:

::

    RESET CHECK PASS
    check-gates: 55 items passed in 5 modes
    PASS SLVT 3085 of 83165 cells, 3.7% (35% at most); LVT 6616, RVT 73464
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    equiv: the final netlist is equivalent to the RTL
    eco: module spare_50, 11.3 um from the centre: spare_50_nand_0, spare_50_inverter_0, spare_50_nor_0
    eco: every changed net is routed
    before: 370 gcell edges exceed the adjusted capacity by 375 tracks; all have free tracks.
    after: 401 gcell edges exceed the adjusted capacity by 407 tracks; all have free tracks.
    spare_list: 975 cells, 3 used, 907 free, 65 tie cells
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    RESET CHECK PASS
    equiv: the final netlist is equivalent to the RTL

The two sign-offs then ran side by side with the release bars, 8 and 7
jobs, in 76 minutes:

::

    signoff run signoff/ssu.toml -j 8 --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 1295 s
    PASS  mutants      2 of 2 items passed, 1587 s
    PASS  sdc          49 of 49 items passed, 4416 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/ssu_eco.toml -j 7 --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 8 s
    PASS  frozen       6 of 6 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 1456 s
    PASS  sdc          49 of 49 items passed, 4565 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ssu_eco: 32 passed; not applicable: antenna, levels

The 1.2 DEF was byte for byte the released one (sha256 0658dd95...), and
the 1.3 DEF the same as the development build's (sha256 812a68c8...). The
floorplan check passed on the placed 1.2 design (34 items) and on both
routed designs (38 each), the Liberty check 30 of 30 at SS, TT and FF for
both, and equivalence of the patched RTL with its synthesis and of that
with the 1.3 routed netlist. The record check held every recorded figure of
both configurations.

The CI dry run (``.ci/run`` with an empty HOME and no other environment on
a fresh clone) passed in 11 min 38 s for e3ebad9, beside the first release
run's sign-off, and in 7 min 26 s for de331a1, beside the second run's
build.

Against release 1.2
-------------------

Both columns come from the same release run, the first and the second alike
(the second gave every figure of the first), by sign-off unless the row
names another source, since the 1.2 layout that the run rebuilt is byte for
byte the released one. Power and drop are estimates, since they rest on the
register files' typical-only view.

=============================================== ================= =================
figure                                          1.2               1.3
=============================================== ================= =================
spare cells used (spare list)                   0 of 975          3 of 975
cells added, removed, resized, moved (frozen)   n/a               0, 0, 0, 0
nets rerouted (goals)                           n/a               7 (at most 7)
base layers, clock tree, pins, outline (frozen) n/a               0 changes
synthesized cells                               66,464            66,288
signal wire (sign-off)                          706,724 um        706,760 um
overflow, fresh global route (eco_overflow)     375               407
router violations                               0                 0
setup, SS: func, capture, bist                  +56.5 ps          +56.5 ps
setup, SS: serial / shift                       +199.8 / +1767 ps +199.8 / +1767 ps
setup, TT: func / capture, bist, serial         +314.9 / +320.3   +314.9 / +320.3
setup, FF: func, capture, bist / serial         +374.1 / +381.4   +375.8 / +381.4
setup, FF: shift                                +1859 ps          +1859 ps
hold, SS: every mode                            +29.6 ps          +29.7 ps
hold, TT: func / other modes                    +20.3 / +20.4     +20.3 / +20.4
hold, FF: func, shift, capture, bist            +8.1 ps           +9.4 ps
hold, FF: serial                                +9.4 ps           +9.4 ps
port register skew, SS ``clk``                  14.8 ps           14.8 ps
power, densest workload at TT                   42.44 mW          42.44 mW
drop at the worst alignment, VDD                1.40%, 9.78 mV    1.40%, 9.78 mV
drop at the worst alignment, VSS                2.31%, 16.2 mV    2.31%, 16.2 mV
DRC markers in stock rules (not judged)         90,753            90,756
coverage, lines and branches                    98.4%, 97.9%      98.4%, 97.9%
mutants, all and control                        29/30, 19/20      29/30, 19/20
ECO stage run time (make, file times)           n/a               18 s, 15 s
=============================================== ================= =================

The three spares of ``spare_50`` now drive the new term, and the flow's
worst paths did not move, so setup is unchanged at SS and TT. The fast
corner's worst hold path in four modes, which runs between two scan flops of
the merge stage far from the change, rose from +8.1 to +9.4 ps, and its
setup from +374.1 to +375.8 ps. The new wires and gates add 36 um of wire,
three DRC markers in the stock rules and no measurable power. The
synthesized cell count is that of the patched RTL, which equivalence
compares with the change; the layout holds the 1.2 cells.

What failed or went unchecked
-----------------------------

* The first release run failed ``faults`` on 1.3, as above.
* Whether sign-off proves a drawn mutant equivalent within its time varies
  from run to run under load, and the draw goes on past each proved one. In
  the record run and in the 1.2 part of the first release run the control
  draw left mutant 103 (the conflict stage's active mask reloaded every
  cycle) as its survivor, as in 1.2. In the 1.3 part of the first release
  run, and in both parts of the second, mutant 103 was proved equivalent, so
  the draw went on to mutant 110, which survived: the ring's copy of the
  dropped count taken while the snapshot request waits for its acknowledge,
  instead of once acknowledged. The copy then changes a ring cycle or two
  earlier than it should, with the value that the core holds, and the bench
  did not see that. The interface notes did not say either, since they bound
  a capture's age from above only. They now state what the RTL does in 1.2
  and 1.3: the node copies the counters only from an acknowledged snapshot,
  so with ``clk`` stopped a ring reset leaves zero counts in every capture.
  A check of that case, stopping ``clk`` under ``rst_n`` at eight points of
  a snapshot handshake, was added to ``test=resets`` in the patched bench
  after the release commit. On a copy of the 1.3 RTL with this mutation the
  bench failed ``test=resets`` with 5 errors (at the five points where the
  acknowledge was low), and on the 1.3 RTL it passes 17 of 17 items with the
  same figures, and sign-off's gate simulation of the patched bench passed
  24 of 24 (``--only gatesim``). The release runs did not hold this check,
  and the 1.2 bench, frozen as released, does not have it.
* The drop sweep over bump alignments was not repeated on the 1.3 layout,
  whose grid and cells are those of 1.2; sign-off measured the drop at the
  1.2 sweep's worst alignment.
