Release 1.2
===========

Release 1.2 adds spare modules and decap to the base layers, with the three
flow changes that came with them (``runs/spares_decap.rst``). The RTL, the
outline, the pins, the grid and the constraints are those of release 1.1.

Record run
----------

The record was renewed in a run of its own on a development build of these
files, made by the same make targets and thread counts as a release run,
before they were committed. It ran from 01:40 to 02:52 UTC (72 minutes):

::

    signoff run signoff/ssu.toml --only bench,size,placement,routing,power,ir,slack,electrical,constrained,exceptions,sdc,clocks,crossings,goals -j 15 --record
    PASS  placement    4 of 4 items passed, 62 s
    PASS  bench        17 of 17 items passed, 100 s
    FAIL  crossings    10 of 15 items passed, 231 s
    PASS  power        5 of 5 items passed, 778 s
    PASS  slack        120 of 120 items passed, 784 s
    PASS  routing      6 of 6 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  clocks       52 of 52 items passed, 4302 s
    PASS  sdc          49 of 49 items passed, 4311 s
    SIGNOFF FAIL ssu (not signed off): 13 passed; failed: crossings; not applicable: record; ...

``crossings`` failed because the entry for the ring registers that end scan
chains still named those of an earlier layout. With the entry naming this
layout's three, ``crossings`` passed 15 of 15 in a run of its own
(``--only crossings``, 255 s). The drop, at the worst alignment of the 1.2
sweep, which stayed at a site at (12, 13) um with VDD on the even sites:

::

    drop/VDD | 1.3966 % (at most 2.4), 9.78 mV at u_wbuf.g_macro[4].u_sram.u_macro (112.984, 94.32)
    drop/VSS | 2.3084 % (at most 2.4), 16.2 mV at u_wbuf.g_macro[11].u_sram.u_macro (185.83, 93.552)

The own checks on the same build passed: the floorplan check on the placed
(33 items) and the routed design (37), the nine planted faults, the Liberty
views at SS, TT and FF (30 items each), the SLVT share (3,085 of 83,165
cells, 3.7%), the scan shift through all 32 chains, the four-state reset
simulation, and equivalence of the placed and the routed netlists with the
RTL in the equivalence checker. A whole sign-off run on the layout before
the slew repair and the port band keep-out passed ``equiv``, ``rtl``,
``gatesim``, ``structure``, ``lvs``, ``drc`` and ``rebuilt`` as well; those
checks were not repeated on this layout before the release run.

Release run
-----------

``make -j3 signoff JOBS=15 SIGNOFF_ARGS=--release`` in a fresh clone of
8bbaf91, started at 04:35 UTC. Every stage from the RTL to GDS and the
hand-off views, and the own checks, took 10 minutes:

::

    RESET CHECK PASS
    check-gates: 55 items passed in 5 modes
    PASS SLVT 3085 of 83165 cells, 3.7% (35% at most); LVT 6616, RVT 73464
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    equiv: the final netlist is equivalent to the RTL
    slow: 30 passed, 0 failed
    typical: 30 passed, 0 failed
    fast: 30 passed, 0 failed

The sign-off command then ran with the release bars from 04:45 to 05:25,
40 minutes, 50 minutes in all:

::

    signoff run signoff/ssu.toml -j 15 --release
    PASS  rebuilt      10 of 10 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  crossings    15 of 15 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 341 s
    PASS  slack        120 of 120 items passed, 450 s
    PASS  gatesim      24 of 24 items passed, 527 s
    PASS  drc          3 of 3 items passed, 673 s
    PASS  routing      6 of 6 items passed, 732 s
    PASS  ir           2 of 2 items passed, 906 s
    PASS  clocks       52 of 52 items passed, 2365 s
    PASS  sdc          49 of 49 items passed, 2374 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ssu: 30 passed; not applicable: lock, frozen, antenna, levels

The record check held every recorded figure, so the layout that the record
run measured and the released one agree to within its 2%. A development
build of 8bbaf91, made beside the release run, gave a DEF byte for byte the
same as the release run's. An earlier release run of the same files, made
before they were committed, gave the same verdict and figures, but its
commit did not land, and the run was repeated from 8bbaf91.

The clone stood where no locked limits sit beside the project, so ``lock``
had nothing to compare. ``signoff lock`` in the development checkout
compared ``signoff/ssu.limits.toml`` with them and passed. The drop at the
worst alignment:

::

    drop/VDD | 1.3966 % (at most 2.4), 9.78 mV at u_wbuf.g_macro[4].u_sram.u_macro (112.984, 94.32)
    drop/VSS | 2.3084 % (at most 2.4), 16.2 mV at u_wbuf.g_macro[11].u_sram.u_macro (185.83, 93.552)

The CI dry run (``.ci/run`` with an empty HOME and no other environment on
a fresh clone of 8bbaf91) passed in 8 min 54 s, beside this run's
sign-off.

Against release 1.1
-------------------

Both columns come from the release runs (the 1.2 figures equal those of
its record run), by sign-off unless the row names another source. Overflow is the
global router's, before and after the repair on the global routes. Drop,
power and leakage are estimates, since they rest on the register files'
typical-only view, whose 1.68 mW of leakage is the same at both corners.

=============================================== ================ ================
figure                                          1.1 (7457c0f)    1.2 (8bbaf91)
=============================================== ================ ================
cells, routed (check-vt)                        80,654           83,165
spare modules and cells                         none             65 and 975
decap cells and area (check-floorplan)          none             40,712, 6,168 um2
decap capacitance at TT / SS (decap-report)     none             93.1 / 81.0 pF
starting utilization (check-floorplan)          51.9%            52.6%
routed utilization                              62.1%            63.4%
cell area                                       11,239 um2       11,494 um2
global-route overflow, first / after repair     358 / 275        423 / 259
setup slack, SS (func, capture, bist)           +44.7 ps         +56.5 ps
setup slack, SS serial                          +149.4 ps        +199.8 ps
hold slack, FF / SS                             +9.8 / +31.0 ps  +8.1 / +29.6 ps
port register skew, SS ``clk``                  12.1 ps          14.8 ps
power, densest workload at TT                   42.07 mW         42.44 mW
leakage at TT (sign-off power)                  1.73 mW          1.74 mW
leakage at TT / SS (leakage-report)             1.727 / 2.081 mW 1.736 / 2.143 mW
decap leakage at TT / SS (decap-report)         none             0.30 / 0.35 uW
drop at the worst alignment, VDD / VSS          1.52% / 2.29%    1.40% / 2.31%
signal wire length                              691,238 um       706,724 um
SLVT share (check-vt)                           1.9%             3.7%
DRC markers in stock rules (not judged)         88,545           90,753
=============================================== ================ ================

The spare cells take 130 um2 and draw 0.13 mW at TT (the power check's
instance table), mostly in their flops' clock pins, a third of the power's
rise. The slew repair added 1,590 buffers, which is most of the rise in
cells, and the SLVT share rose from 1.9% to 3.7% (3,085 cells).
Setup at SS gained 12 ps and hold at FF lost 1.7 ps, still 8.1 ps clear.
The VSS drop at the worst alignment rose by 0.02 points with the power, and
is 0.09 points inside the limit. Of the leakage, 1.68 mW is the register
files' typical figure at both corners; the cells' own leakage is 0.06 mW at
TT and 0.47 mW at SS.
