Release 1.0
===========

The release is ``make signoff`` from a clean checkout with the release bars
(``SIGNOFF_ARGS=--release``): every stage from the RTL to GDS, the hand-off
views, the project's own checks and then the whole sign-off, with nothing
open.

First attempt, bf3b1e5
----------------------

``make -j3 signoff JOBS=12 SIGNOFF_ARGS="--release --record"`` in a fresh
clone of bf3b1e5 (started 07:05) built everything in 27 minutes and passed
every own check:

::

    RESET CHECK PASS
    check-gates: 55 items passed in 5 modes
    PASS SLVT 2329 of 79996 cells, 2.9% (35% at most); LVT 4964, RVT 72703
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    slow: 30 passed, 0 failed
    typical: 30 passed, 0 failed
    fast: 30 passed, 0 failed

The DEF, the synthesized netlist and the nine hand-off views came out byte
for byte the same as those of the development build that the check run of
``runs/closure.rst`` and the committed ``handoff/`` came from. The sign-off
command then stopped before running anything:

::

    signoff run signoff/ssu.toml -j 12 --release --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, which still held
those of the previous layout. Most of them lie within the record's 2% of
the new ones, but not the exceptions: the ``clk`` to ``wr_so`` bound is gone,
so there are 8 exceptions in place of 9 and the longest bound is 11.25 ns in
place of 38.5 ns.

Record
------

In the same clone, ``signoff run signoff/ssu.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j
12`` was started to renew every recorded figure from this layout. Its bench,
size, placement, power, slack and routing checks passed, but the machine was
shut down while the last mode's constraint audit ran, so the record was not
written. The build and the record run were repeated on a new machine.

The build of 5682087 (``make -j3 handoff check-floorplan check-vt
reset-check scan-shift check-liberty JOBS=12``, 22 minutes) gave the same
nine hand-off views byte for byte as the committed ones and passed the same
own checks. ``signoff run signoff/ssu.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,clocks
--record -j 15`` on it then took 80 minutes, most of it in the constraint
audits of the five modes, and wrote ``runs/signoff.csv``:

::

    PASS  slack        120 of 120 items passed, 938 s
    PASS  power        5 of 5 items passed, 943 s
    PASS  routing      6 of 6 items passed, 1414 s
    PASS  exceptions   3 of 3 items passed, 4783 s
    PASS  clocks       52 of 52 items passed, 4784 s
    PASS  constrained  40 of 40 items passed, 4784 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

====================== ============ ============
figure                 old record   new record
====================== ============ ============
setup slack            +46.7 ps     +44.8 ps
hold slack             +7.5 ps      +8.1 ps
exceptions             9            8
longest bound          38.5 ns      11.25 ns
die area               21,692.9 um2 21,723.6 um2
cell area              11,197 um2   11,184 um2
wire length            691,203 um   701,670 um
power                  42.16 mW     41.84 mW
====================== ============ ============

Second attempt, 2dcadf2
-----------------------

``make -j3 signoff JOBS=15 SIGNOFF_ARGS=--release`` in a fresh clone of
2dcadf2 took 104 minutes, 22 for the build and own checks and 82 for the
sign-off command. The DEF and both netlists came out byte for byte the same
as the development build's. Every check passed but the record:

::

    PASS  rebuilt      9 of 9 items passed, 15 s
    PASS  slack        120 of 120 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1579 s
    PASS  sdc          49 of 49 items passed, 5010 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL ssu (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The goal ``die_aspect`` (die width over height) is a figure of the
``goals`` check, which the record run had left out. ``signoff run
signoff/ssu.toml --only bench,placement,goals --record -j 6`` added it to
``runs/signoff.csv`` as 2 (goals 6 of 6 passed) and changed no other figure.

Release run, d5e47ff
--------------------

``make -j3 signoff JOBS=15 SIGNOFF_ARGS=--release`` in a fresh clone of
d5e47ff ran from 13:17 to 14:52 UTC, 94 minutes: 18 for the build and own
checks, 77 for the sign-off command. The DEF and netlists were again the
same byte for byte, and every figure equalled the second attempt's (only
the bench's own run time differed). The own checks:

::

    RESET CHECK PASS
    check-gates: 55 items passed in 5 modes
    PASS SLVT 2329 of 79996 cells, 2.9% (35% at most); LVT 4964, RVT 72703
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    slow: 30 passed, 0 failed
    typical: 30 passed, 0 failed
    fast: 30 passed, 0 failed

The sign-off command:

::

    signoff run signoff/ssu.toml -j 15 --release
    PASS  rebuilt      9 of 9 items passed, 22 s
    PASS  gatesim      24 of 24 items passed, 695 s
    PASS  slack        120 of 120 items passed, 1109 s
    PASS  mutants      2 of 2 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  clocks       52 of 52 items passed, 4565 s
    PASS  sdc          49 of 49 items passed, 4573 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ssu: 31 passed; not applicable: frozen, antenna, levels

``frozen`` has nothing to judge, since the block has no ECO configuration,
``antenna`` because the kit has no antenna rules, and ``levels`` because
the block is flat.

======================== ============= ============= =============
slack (ps)               SS            TT            FF
======================== ============= ============= =============
setup, func              +44.8         +296.9        +354.1
setup, capture and bist  +44.8         +301.9        +371.0
setup, serial            +169.7        +301.9        +371.0
setup, shift             +1,762.7      +1,834.2      +1,872.7
hold, func               +26.3         +15.6         +8.1
hold, shift, capture     +26.3         +15.6         +8.6
and bist
hold, serial             +26.3         +15.6         +9.2
======================== ============= ============= =============

Setup is the worst over register, output and gating checks. Port register
skew at SS is 12.3 ps on ``clk`` (62.5 ps allowed), 21.1 ps on ``wrck`` and
0.5 ps on ``ring_clk``. Drop is 1.36% on VDD and 1.59% on VSS with four
bumps a rail and 25 um pads, at 41.84 mW. Drop, power and paths through the
register files rest on their typical-only view and are estimates. Mutants:
29 of 30 and 19 of 20 control. Coverage: 98.4% of lines, 97.9% of
branches. DRC: no violation, with 57,551 markers in the stock rules that
the check does not judge.
