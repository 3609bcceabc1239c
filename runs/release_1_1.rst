Release 1.1
===========

Release 1.1 signs off the drop at the worst alignment of the bump array,
with the grid changed for it (``runs/bump_alignment.rst``). The RTL, the
outline, the constraints and the test plan are those of release 1.0.

Run
---

``make -j3 signoff JOBS=15 SIGNOFF_ARGS=--release`` in a fresh clone of
7457c0f, started at 19:08 UTC. Every stage from the RTL to GDS and the
hand-off views, and the own checks, took 20 minutes:

::

    RESET CHECK PASS
    check-gates: 55 items passed in 5 modes
    PASS SLVT 1511 of 80654 cells, 1.9% (35% at most); LVT 4517, RVT 74626
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    slow: 30 passed, 0 failed
    typical: 30 passed, 0 failed
    fast: 30 passed, 0 failed

The floorplan check passed all 25 items, the two feed point items among
them. The DEF came out byte for byte the same as that of the development
build on which the record run and the sign-off ``ir`` runs of
``runs/bump_alignment.rst`` were made, and ``rebuilt`` found the nine
committed hand-off views equal to the build.

The sign-off command then ran with the release bars from 19:28 to 20:50,
81 minutes, 101 minutes in all:

::

    signoff run signoff/ssu.toml -j 15 --release
    PASS  rebuilt      9 of 9 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 660 s
    PASS  lvs          7 of 7 items passed, 783 s
    PASS  slack        120 of 120 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1553 s
    PASS  routing      6 of 6 items passed, 1631 s
    PASS  clocks       52 of 52 items passed, 4865 s
    PASS  sdc          49 of 49 items passed, 4881 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ssu: 30 passed; not applicable: lock, frozen, antenna, levels

The clone stood where no locked limits sit beside the project, so ``lock``
had nothing to compare. ``signoff lock`` in the development checkout
compared ``signoff/ssu.limits.toml`` with them and passed. ``signoff/pending``
is empty. The drop is the one at the worst alignment:

::

    drop/VDD | 1.5211 % (at most 2.4), 10.6 mV at macro_clock_buffer_west (101.682, 101.25)
    drop/VSS | 2.2879 % (at most 2.4), 16 mV at u_wbuf.g_macro[11].u_sram.u_macro (185.83, 93.552)

The DRC deck ran on 47 of the die's 231 windows and left 88,545 markers in
16 rules that stock blocks break too, which it does not judge, against
57,551 in 12 rules in release 1.0. Those rules were not read one by one.

Against release 1.0
-------------------

Both columns are sign-off's, from the release runs, except overflow, which
is the global router's before repair, and the drop at the worst alignment
of 1.0, which comes from the sign-off ``ir`` runs of
``runs/bump_alignment.rst``. Drop and power are estimates, since they rest
on the register files' typical-only view.

=============================================== =============== ===============
figure                                          1.0 (d5e47ff)   1.1 (7457c0f)
=============================================== =============== ===============
drop at the centred alignment, VDD / VSS        1.36% / 1.59%   1.19% / 1.63%
drop at the worst alignment for VDD             2.68%           2.12%
drop at the worst alignment for VSS             2.10%           2.29%
sign-off's alignment                            centred         worst, (12, 13)
power, densest workload at TT                   41.84 mW        42.07 mW
setup slack, SS (func, capture, bist)           +44.8 ps        +44.7 ps
setup slack, SS serial                          +169.7 ps       +149.4 ps
hold slack, FF / SS                             +8.1 / +26.3 ps +9.8 / +31.0 ps
port register skew, SS ``clk``                  12.3 ps         12.1 ps
global-route overflow                           318             358
signal wire length                              701,670 um      691,238 um
cells, routed (check-vt)                        79,996          80,654
SLVT share                                      2.9%            1.9%
DRC markers in stock rules (not judged)         57,551          88,545
=============================================== =============== ===============

VDD's worst alignment is a site at (15, 13) um with VDD on the odd sites on
both grids, and its drop there fell from 2.68% to 2.12%. The worst of both
rails is now VSS's at (12, 13) with VDD on the even sites, 0.11% inside the
limit. Setup at SS
is where 1.0 left it, and hold gained 1.7 ps at FF. The new grid costs 40
tracks of overflow, which the detailed router closed with no violation.
