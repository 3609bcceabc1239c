Whole sign-off from a clean checkout
====================================

This run is ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 0e439ad, with an empty build folder: synthesis, every layout stage,
the hand-off views, the project's own checks and then the whole sign-off
command. It is the first whole sign-off that ran to its end, and the first
since RTL freeze.

Changes before the run
----------------------

* Synthesis had read an 8 ns miss from the last boundary register to
  ``wr_so`` and from the wrapper's serial inputs into the core. The
  synthesis-only clock behind the test clock mux did not have the bounds
  that the sign-off constraints give ``clk`` on these paths. With the two
  bounds added, synthesis reports the period met with 7 ps to spare by its
  own estimate. The netlist came out unchanged (66,496 cells, byte for byte
  the same), so the earlier runs stand as the baseline.
* The Liberty views are written from the constraints without the inputs'
  driving cell, one corner a session as before. The views came out
  identical to those written with it, so the model writer of our
  place-and-route tool does not count the driver into its arcs.
* The outline is fixed at RTL freeze (core 201.69 x 100.98 um, die
  206.01 x 105.30 um), the values that the 52% rule gave for this netlist.
* The sign-off's patience is 8: its constraint audits trace each port of
  the routed design alone, about 0.5 to 0.9 s a port, and never finished in
  the two earlier whole runs.
* ``make signoff`` builds the hand-off views first, and the scan shift run
  now waits for the final netlist. Under ``make -j3`` it had started before
  the layout existed and failed on a missing file.

Flow
----

The flow took 22 minutes from synthesis to the views on 8 threads for
placement and 4 elsewhere. The final DEF is identical to that of the route
with the fixes, since netlist, floorplan and scripts gave the same input to
every stage, so the layout figures of that record hold: setup +44.8 ps in
func at SS, hold +9.7 ps at FF in every mode, 0 router violations, 12,608
um2, 62% utilization, 79,997 cells after routing.

The own checks passed in the same run:

::

    RESET CHECK PASS
    PASS SLVT 3018 of 79997 cells, 3.8% (35% at most); LVT 5309, RVT 71670
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    PASS chains of 367 to 368 flops (within 2%)
    PASS port band, 17 um deep, at 60.4% (65% at most)

Sign-off
--------

``signoff run signoff/ssu.toml -j 8 --record`` gave SIGNOFF PASS after
2 hours 16 minutes, 28 checks passed and none failed:

::

    PASS  placement    4 of 4 items passed, 80 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  bench        17 of 17 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  macros       7 of 7 items passed, 792 s
    PASS  crossings    16 of 16 items passed, 926 s
    PASS  rtl          7 of 7 items passed, 1029 s
    PASS  parasitics   3 of 3 items passed, 1385 s
    PASS  electrical   31 of 31 items passed, 1388 s
    PASS  slack        120 of 120 items passed, 1397 s
    PASS  corners      20 of 20 items passed, 1397 s
    PASS  power        5 of 5 items passed, 1540 s
    PASS  ir           2 of 2 items passed, 1851 s
    PASS  gatesim      24 of 24 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 1911 s
    PASS  routing      6 of 6 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2343 s
    PASS  exceptions   3 of 3 items passed, 8129 s
    PASS  clocks       52 of 52 items passed, 8131 s
    PASS  constrained  40 of 40 items passed, 8132 s
    PASS  sdc          49 of 49 items passed, 8146 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    SIGNOFF PASS ssu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Not applicable, with the command's reasons: lock (the clone stood outside
the project's own folder, so it found no locked copy to compare; in the
project's folder ``signoff run --only lock`` passes 2 of 2 at the same
limits), frozen (no ECO), antenna (the kit has no antenna rules), rebuilt
(no view is committed), levels (the block is flat), record (this run wrote
``runs/signoff.csv`` and so compared nothing).

Sign-off's own figures, with the flow's for comparison where they differ:

================================ ============================ ===============
figure                           sign-off                     flow
================================ ============================ ===============
setup slack, worst mode, SS      +46.7 ps (func, capture,     +44.8 ps
                                 bist)
hold slack, worst mode, FF       +7.5 ps (all but serial)     +9.7 ps
setup slack, serial, SS          +175.9 ps                    +170.3 ps
setup slack, shift, SS           +3,771.5 ps                  +3,770.8 ps
port register skew, clk, SS      15.2 ps of 62.5              16.0 ps
clock slew at TT                 27.2 ps of 60                n/a
clock latency, clk, SS           323.9 ps                     325.8 ps
power, densest workload, TT      42.16 mW (estimate)          n/a
static drop VDD, VSS             1.45%, 1.49% of 2.4%         n/a
                                 (estimate)
DRC violations                   0 (41,791 markers in 12      0 router
                                 stock rules, not judged)     violations
utilization                      61.9%                        62%
================================ ============================ ===============

The constraint audits (sdc, constrained, exceptions and the port parts of
clocks) took most of the time. They trace each port alone on the routed
design with its parasitics, about 0.5 s for each ``-from`` query, before and
after the exceptions, and the command ran three modes at once and then the
other two, each for about 65 minutes. The early sign-off in CI traces the
bits of each bus together and takes a few minutes.

Notes that the command printed and that matter for the hand-off:

* equiv and rtl compare with ``scan_en`` at 0 and do not compare
  ``scan_out``; the scan shift run above covers the chains. rtl rests 7 of
  38,232 compare points (``u_wbuf.old_pending``) on 20,000 random cycles
  rather than a proof.
* crossings lists three crossings as other, with a reason, and does not
  verify them: ``u_ring.snapshot_req`` to ``scan_out``, ``wrstn``, and the
  last boundary register to ``wr_so``.
* The DRC deck ran on 47 of the die's 231 windows, drawn by the command.
* Everything that involves the register files (their paths, power and
  drop) rests on their typical-only view and is an estimate.

Mutants
-------

28 of 30 and 19 of 20 were caught. The three survivors were analysed, and
no port-level test can catch them, so none was added:

* the read clock gate of macro 1 held open. The macro reads only while
  its read enable is high, and that enable is also the gate's, so an open
  gate adds clock edges and power and nothing else;
* the reset value of the request spacing counter, 1 in place of 0. The
  counter reaches 0 in the first cycle after reset, long before
  ``seq_ready`` rises, which waits for the ring fetch;
* the conflict stage's active mask reloaded every cycle. Its input is a
  register that loads only one cycle ahead of each translated micro-op, so
  every extra load writes the value that the mask already holds.

Second run, after the change to the RTL checks
----------------------------------------------

Commit 57f3fee changed only the simulation checks in ``ssu`` and
``ssu_agu``, which had fired from a random start, and the synthesized
netlist stayed byte for byte the same. ``make -j3 signoff`` then ran again
from a fresh clone, this time inside the project's folder so that the lock
is compared, and without ``--record`` so that the record check compares with
``runs/signoff.csv``. The flow gave the same DEF as the first run, and the
own checks passed again. By the time this record was written the sign-off
had passed 23 checks, lock among them, and had failed none:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 97 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  bench        17 of 17 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 581 s
    PASS  equiv        6 of 6 items passed, 790 s
    PASS  lvs          7 of 7 items passed, 805 s
    PASS  crossings    16 of 16 items passed, 1067 s
    PASS  rtl          7 of 7 items passed, 1139 s
    PASS  macros       7 of 7 items passed, 1601 s
    PASS  power        5 of 5 items passed, 1951 s
    PASS  parasitics   3 of 3 items passed, 1984 s
    PASS  electrical   31 of 31 items passed, 1987 s
    PASS  slack        120 of 120 items passed, 1997 s
    PASS  corners      20 of 20 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 2150 s
    PASS  routing      6 of 6 items passed, 2156 s
    PASS  gatesim      24 of 24 items passed, 2210 s
    PASS  ir           2 of 2 items passed, 2276 s
    PASS  mutants      2 of 2 items passed, 2527 s

It ended after 2 hours 37 minutes:

::

    PASS  exceptions   3 of 3 items passed, 9388 s
    PASS  clocks       52 of 52 items passed, 9391 s
    PASS  constrained  40 of 40 items passed, 9393 s
    PASS  sdc          49 of 49 items passed, 9412 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 15 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

So commit 57f3fee is signed off too, with the lock compared and every figure
within 2% of ``runs/signoff.csv``.
