Route with the fixes, and sign-off
==================================

This run rebuilt the same netlist as the first route (66,496 cells after
synthesis, 887 clock gates) from the floorplan on, with the three fixes that
the first sign-off asked for: nets of their own for the macro clock branches
and the scan enable tree, the port band held below its ceiling in global
placement, and the shift-mode treatment of ``scan_en``. ``make final views``
then wrote the DEF, GDS, netlist, SPEF, SDC, LEF and a Liberty view for each
corner, and the whole sign-off ran on it.

Flow
----

================ ======= ====== ======== ==================================== =========
stage            setup   hold   area um2 other                                run time
================ ======= ====== ======== ==================================== =========
7_place (ideal)  +44.7   +14.5  12,274   port band 60.4%                      28 s
8_cts            +41.9   +10.0  12,549   2,426 hold buffers                   9 min 59 s
9_global_route   +32.1   +9.7   n/a      48 tracks over on 48 edges, then 20 3 min 36 s
10_route         n/a     n/a    n/a      0 router violations                  42 s
11_final         +44.8   +9.7   12,608   extracted                            46 s
GDS              n/a     n/a    n/a      257 cells, fakeregfile_32x46 empty   1 min 19 s
views            n/a     n/a    n/a      Liberty, slow and fast               46 s
================ ======= ====== ======== ==================================== =========

Setup is the functional mode at the slow corner; hold is the worst of the
five modes at both corners. Synthesis and the stages up to placement took
about 2 minutes more; the whole run from placement to the views took about 18
minutes on 8 threads, with 22 GB at its peak in the clock tree stage, where
all ten scenes are loaded.

The clock tree of clk had 312.0 to 344.9 ps of latency and 32.9 ps of skew
when built, ring_clk 68.9 to 73.3 ps, and wrck 52.7 to 330.7 ps (its
registers feed the core through the mux in the serial mode, and the tree
builder delayed some of them to save hold buffers). On the extracted design:

::

    func_slow boundary registers: 2935, mean 325.8 ps, 309.8 to 337.1 ps, 16.0 ps from the mean at most
    func_slow register file clock pins: 26, 57.6 to 65.1 ps ahead of the mean register
    func_fast boundary registers: 2935, mean 201.2 ps, 192.2 to 209.1 ps, 9.0 ps from the mean at most
    func_fast register file clock pins: 26, 41.2 to 49.1 ps ahead of the mean register

================ ============= ============ ============= ============
mode             setup slow    hold slow    setup fast    hold fast
================ ============= ============ ============= ============
func             +44.8         +26.6        +331.5        +9.7
shift            +3,770.8      +26.6        +3,856.2      +9.7
capture          +44.8         +26.6        +364.8        +9.7
bist             +44.8         +26.6        +364.8        +9.7
serial           +170.3        +26.6        +372.5        +9.7
================ ============= ============ ============= ============

SLVT cells are 3.8% of the final netlist (LVT 6.7%, RVT 89.6%).

Sign-off
--------

``signoff run signoff/ssu.toml -j 8 --out build/signoff/ssu``:

::

    PASS  placement    4 of 4 items passed, 89 s
    PASS  structure    7 of 7 items passed, 110 s
    FAIL  crossings    4 of 8 items passed, 314 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  macros       7 of 7 items passed, 695 s
    PASS  rtl          7 of 7 items passed, 1077 s
    PASS  parasitics   3 of 3 items passed, 1360 s
    PASS  electrical   31 of 31 items passed, 1363 s
    FAIL  slack        114 of 120 items passed, 1373 s
            fail output_setup/capture/SS: -7.0174 ns (at least 0), u_probe.answer_replay[0]$_DFFE_PP_/QN to wr_so
            fail output_setup/bist/SS: -7.0159 ns (at least 0), u_probe.answer_replay[0]$_DFFE_PP_/QN to wr_so
    PASS  corners      20 of 20 items passed, 1374 s
    PASS  power        5 of 5 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 2074 s
            note: 41791 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 2094 s
    PASS  gatesim      24 of 24 items passed, 2098 s
    PASS  ir           2 of 2 items passed, 2224 s

Power of the densest workload came to 42.2 mW with the macros' 1.2 mW each,
and the static drop to 10.2 mV on VDD (1.45%) and 10.4 mV on VSS (1.49%),
against the 2.4% that the workload may drop; both rest on the macros'
estimates.

The slack failures are a change of the constraints during the run, not of
the layout. The first route's constraints had two bounds for the wrapper's
serial port: one from its inputs to clk and one from clk to ``wr_so``.
Resynthesis under them removed the first kind of path, and the early
sign-off in the landing check then reported that the first bound matched no
path. The bound to ``wr_so`` was removed instead, part way through this run,
so func was timed with it and passed, while capture and bist were timed
without it and failed by the 8 ns outside delay. The constraints now keep the
``wr_so`` bound, which the timer needs in func, capture and bist, and drop the
input bound.

The crossings check fails because ``signoff/ssu.toml`` lists no
``[[crossing]]`` yet: 131 crossings in func, among them the reset
synchronizers, the clock mux handshakes, the ring and BIST handshakes, and
``u_probe.answer_replay[0]`` to ``wr_so``, the same structural path as above.
Listing the crossings and their schemes belongs with the RTL and is not a
layout matter.

The whole run was stopped after 69 minutes. Every check above had ended,
but the constraint audits of the five modes (which feed sdc, constrained,
exceptions and clocks) had written about half of what the same audits write
on the placed design, and were slowing down. With the corrected constraints,
``signoff run --only slack,clocks`` then timed every mode and corner again on
the same database:

::

    FAIL  slack        120 of 122 items passed, 763 s
            fail pending/output_setup/capture/*: nothing fails under the pending row
            ssu:slack:output_setup/capture/*: remove the row
            fail pending/output_setup/bist/*: nothing fails under the pending row
            ssu:slack:output_setup/bist/*: remove the row

All 120 timing items pass; the two failures are the pending rows written
after the whole run, which now cover nothing and must go.

Not checked: sdc, constrained, exceptions and clocks on the routed design,
whose audits did not finish in either run (the early sign-off covers the
first three on the placed design). The port register spread above comes from
the flow's own report on the extracted design, not from sign-off's clocks
check. Figures that involve the register files rest on their typical-only
view and are estimates.
