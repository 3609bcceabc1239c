Release 1.4
===========

Release 1.4 mends four faults that tests at the ports of release 1.3 found
(the 1.3 RTL is the 1.2 RTL with ``eco/rtl.patch``):

* one-line micro-ops lost the rate of one a cycle at drain thresholds 23 to
  32;
* a multi-line micro-op right behind a one-line micro-op requested a cycle
  late while its credits were free;
* ``clear_errors`` left counts of entries that had turned old before the
  clear;
* the bist mode's constraints held a tie cell's output at 0 against its
  value of 1.

The first three are RTL changes, and one of them moves the block's longest
path, so the block was laid out anew rather than changed in metal.

Layout route
------------

The request decision now waits for the line count: 16 slot keys, 120 key
compares, the repeat mask, a 16-bit population count and a compare with the
credits, all in the cycle before ``tlb_req_valid`` and ``seq_ready``. That
is the path that the design specification expects to be the longest, and on
the new layout it is (below). We judged that a metal fix could not serve it:
the count and compare need some dozens of gates, which spares up to 22 um
away would have put on a path that has 24 to 49 ps to spare when placed
with the rest, and the change adds registers (``held_lines``, the 6-bit
count of old entries) that spare flops, which are off the scan chains, would
have left out of production test. No metal fix was tried. So 1.4 keeps the outline, pins, pin order,
grid, spare lattice, flow and constraints of 1.2 and is built from its RTL
by the same make targets. The 1.3 change's scripts and patches
(``eco/``, ``flow/eco.mk``, ``flow/scripts/eco.tcl``,
``signoff/ssu_eco.toml``) stay in the tree outside the build and CI; they
run at the 1.3 release commit, de331a1. The 1.3 RTL and bench changes are
folded into ``rtl/`` and ``tb/`` (37bc5de).

Faults, fixes and tests
-----------------------

Rate at high thresholds. A line holds its credit from its request through
its wait in the buffer to the cycle after the L1 takes it. Above a threshold
of about 22 the waiting lines and those in flight took all 32 credits, and
the drain's pick for credits started only once a micro-op already waited at
C1, four cycles before a credit came back. ``ssu_agu`` now asks the drain to
pick (``credit_wait``) whenever fewer than 8 credits are free. A pick's
credit reaches the request decision four cycles later and the stream spends
five credits meanwhile, so 6 is the least reserve that holds the rate: with
the reserve at 5 the bench read 98% from threshold 23 up, and at 6 and 7
100%. We took 8 for two credits of margin. At rest at most 24 entries then
wait while the L1 takes lines. ``test=oneline`` now measures the rate at
every threshold from 0 to 32 in both ordering modes, with one and with 16
active slots (120 micro-ops a stream, each to a line of its own, the L1
always ready), and its figure is the lowest of the 132 streams.

Request spacing. A micro-op moving into the request registers went at once
only when its element count fitted the credits or all its slots shared one
line, and otherwise a cycle later on its registered line count. ``ssu_agu``
now decides on the line count itself, registered with the micro-op, so
``held_lines`` no longer needs a count after the register. ``test=multiline``
checks the exact request cycle in nine directed cases (24 to 28 one-line
micro-ops buffered at threshold 32, one to four one-line micro-ops, then a
micro-op of one to nine lines and more elements than free credits) and in
the rest of its run wherever a lower bound shows the credits free.

``err_old`` and ``clear_errors``. ``ssu_wbuf`` queued the entries that turned
old together and sent them as one pulse a cycle, and an applied clear zeroed
the counter but not the queue. The entries that turn old at one edge now
reach the ring's counter as one 6-bit count at the next edge, where an
applied clear takes them too. ``test=ring`` sweeps the edge at which ten
entries turn old together across a ``clear_errors`` update and requires 0
when it is before the clear, 10 when it is after the 16 ``ring_clk`` cycles
that the interface allows, and nothing else in between.

Case analysis. ``hold_register`` in the constraints took every cell named
after a wrapper register and gave every output other than ``Q`` the
register's complement. Synthesis named a tie cell after ``hold_core``, so
the bist SDC held the TIEHI output at 0. It now holds only ``Q`` and ``QN``.
The case analysis lines of the hand-off SDCs, before (1.3 views) and after
(1.4 views):

::

    func, shift, capture:
    < set_case_analysis 1 [get_pins {u_wrapper.hold_core$_DFFE_PN0P__13641/H}]
    bist:
    < set_case_analysis 0 [get_pins {u_wrapper.hold_core$_DFFE_PN0P__13641/H}]
    serial: no change

    case analysis lines   func  shift  capture  bist  serial
    1.3 views               11     10       11    11       6
    1.4 views               10      9       10    10       6

A fresh layout of the 1.3 sources with the old procedure (37bc5de) held two
tie cells in the bist mode, the one above and one named after
``instruction[0]``, at 0 and 1.

The three RTL tests were run on the 1.3 RTL with the 1.4 bench (a scratch
copy of f8dabca with ``rtl/`` of 37bc5de) and on the 1.4 RTL:

=========================== ================================= ==================
test                        1.3 RTL                           1.4 RTL
=========================== ================================= ==================
``test=oneline``            40 errors, figure 56              pass, figure 100
``test=multiline``          30 errors, B a cycle late in 8 of pass
                            9 cases, 22 late in the stream
``test=ring``               9 errors, ``err_old`` read 1 to 9 pass
                            at offsets 0 to 8
=========================== ================================= ==================

Cycles for 120 one-line micro-ops at each threshold, the same in both modes
and both shapes (119 is one a cycle):

=========== ===== ===== ===== ===== ===== ===== =========
threshold   0-22  23    24    25    26    27    28-32
=========== ===== ===== ===== ===== ===== ===== =========
1.3 RTL     119   128   139   152   171   194   209
1.4 RTL     119   119   119   119   119   119   119
=========== ===== ===== ===== ===== ===== ===== =========

With ``MATRIX_SLOTS`` at 8 in a scratch copy (RTL and the bench's constant),
the 1.3 RTL took 236 cycles up to threshold 27 and 272, 308 and 326 at 28,
29 and 30 to 32, and the 1.4 RTL 236 at every threshold, the rate of one in
two cycles. ``test=multiline`` and ``test=ring`` passed there, and
``test=ordering`` failed on its exact idle-drain offers, which the interface
gives for 16 slots only (design review row E5), as it does on the 1.3 RTL.
8 slots is not built.

A review of the change (design review rows F1 to F3) found no fault in the
logic and three in the documents and comments, all mended there.

Layout
------

``make -j3 handoff`` built the 1.4 RTL from synthesis to GDS and the views
in 11 minutes. For comparison the same make on the 1.3 sources
(37bc5de), laid out anew with the same scripts, was run beside it. Flow
figures, functional mode:

=============================== ================= =================
figure                          1.3 sources       1.4
=============================== ================= =================
synthesis cells, registers      66,301, 11,872    66,395, 11,859
setup at SS after routing       +37.9 ps          +23.9 ps
worst setup path                VPN adds          ``seq_ready`` decision
hold at FF after routing        +8.3 ps           +8.0 ps
first global route overflow     202               551
after the repair                109               368
detailed routing violations     0                 0
=============================== ================= =================

The flow's worst path after routing is the request decision into
``u_seq_port.ready_q``, from the port register of a slot index through the
line key, the compares, the count and the credit compare, with the decision
into ``tlb_req_valid`` 5.6 ps behind it. At placement the VPN adds into the
``tlb_req_vpn`` registers were worse by 9 ps. The overflow lies beside the
westmost register file, as in every layout since 1.2, and it has varied
from 202 to 580 with small changes of placement. The own checks passed on
this build: the floorplan check on the placed (34 items) and the routed
design (38, the port band at 63.4% against 65%), the SLVT share (4,897 of
81,238 cells, 6.0%), the scan shift through all 32 chains, the four-state
reset simulation, the Liberty views at SS, TT and FF (30 items each) and
equivalence of the placed and routed netlists with the RTL. The chains are
stitched anew, so the crossing entry of the scan outputs names this
layout's four ring registers at chain ends (``copy_old``, ``down_req``,
``ring_reg``, ``snapshot_req``).

The drop sweep, run again on this layout with the record run's power map
(``make ir-sweep``), found the same worst alignment as on 1.2, a site at
(12, 13) um with VDD on the even sites, at 2.12% on VSS by the grid
analysis (2.14% on 1.2), so sign-off's sources did not change. VDD's worst
is 1.90% at (15, 15) with VDD on the odd sites.

Record run
----------

The record was renewed in a run of its own on the development build of
these files, made by the same make targets as a release run, from 05:44 to
06:34 UTC (50 minutes), beside the test and review work:

::

    signoff run signoff/ssu.toml --record -j 14
    PASS  bench        17 of 17 items passed, 88 s
    PASS  gatesim      24 of 24 items passed, 685 s
    PASS  slack        120 of 120 items passed, 702 s
    PASS  mutants      2 of 2 items passed, 783 s
            note: survivor 21 (all): rtl/ssu_agu.sv:213: bit 0 of a constant inverted in 'if (core_reset) begin', in the logic of u_agu.spacing
    PASS  ir           2 of 2 items passed, 957 s
    PASS  sdc          49 of 49 items passed, 2959 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, antenna, levels, record

    setup/func/SS 0.048798 ns (at least 0), u_seq_port.fields_q[8]$_DFFE_PP_/QN to u_seq_port.ready_q$_DFFE_PP_/D
    hold/func/FF 0.005721 ns (at least 0), scan_in[9] to u_seq_port.fields_q[476]$_DFFE_PP_/SI
    drop/VDD 1.4034 % (at most 2.4), 9.82 mV at u_wbuf.g_macro[4].u_sram.u_macro (112.984, 94.32)
    drop/VSS 2.2796 % (at most 2.4), 16 mV at u_wbuf.g_macro[11].u_sram.u_macro (185.83, 93.552)

The ``rtl`` check noted that 6 of 38,196 compare points rest on 20,000
random cycles rather than a proof, among them ``u_agu.held_lines`` and
``u_wbuf.err_old_count``, the registers that 1.4 adds.

Release run
-----------

``make -j3 signoff JOBS=15 SIGNOFF_ARGS=--release`` in a fresh clone of
05589f8, which stood beside the specification's locked limits so that
``lock`` was judged, ran from 06:35 to 07:31 UTC (56 minutes). Every stage
from the RTL to GDS and the views, and the own checks, took 12 minutes:

::

    RESET CHECK PASS
    check-gates: 55 items passed in 5 modes
    PASS SLVT 4897 of 81238 cells, 6.0% (35% at most); LVT 6850, RVT 69491
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    equiv: the final netlist is equivalent to the RTL
    slow: 30 passed, 0 failed
    typical: 30 passed, 0 failed
    fast: 30 passed, 0 failed

The sign-off command then ran with the release bars for 43 minutes:

::

    signoff run signoff/ssu.toml -j 15 --release
    PASS  rebuilt      10 of 10 items passed, 8 s
    PASS  bench        17 of 17 items passed, 78 s
    PASS  slack        120 of 120 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 682 s
    PASS  mutants      2 of 2 items passed, 759 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  sdc          49 of 49 items passed, 2587 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ssu: 31 passed; not applicable: frozen, antenna, levels

Every figure equalled the record run's. ``rebuilt`` found the committed
views equal to those that the clean build wrote, so the layout rebuilds
exactly from the committed files.

Against 1.3
-----------

The 1.3 column is the sign-off of ``signoff/ssu_eco.toml`` in the 1.3
release run of de331a1, and the 1.4 column that of this release run.

======================================= ================= =================
figure                                  1.3               1.4
======================================= ================= =================
setup at SS (func, capture, bist)       +56.5 ps          +48.8 ps
setup at SS, serial                     +199.8 ps         +155.4 ps
setup at SS, shift                      +1.77 ns          +1.75 ns
hold at FF                              +9.4 ps           +5.7 ps
hold at SS                              +29.7 ps          +15.0 ps
``clk`` skew at the port registers, SS  14.8 ps           22.5 ps
power (estimate)                        42.44 mW          42.46 mW
drop at the worst alignment, VDD / VSS  1.40% / 2.31%     1.40% / 2.28%
sign-off wire                           706,760 um        703,494 um
cells after synthesis (sign-off)        66,288            66,382
routed cells, SLVT share                83,165, 3.7%      81,238, 6.0%
scan chains                             367 and 368       366 and 367
port band, routed                       64.9%             63.4%
DRC stock markers                       90,756            91,482
coverage, lines and branches            98.4%, 97.9%      98.4%, 97.6%
mutants caught                          29 of 30, 19/20   29 of 30, 20/20
======================================= ================= =================

The worst setup path moved to the request decision into ``seq_ready``, as
expected. The worst hold path at FF is a scan input into a port register's
scan input (``scan_in[9]`` to ``u_seq_port.fields_q[476]``), which the hold
repair left 5.7 ps above the 8 ps uncertainty.

Not run or not checked
----------------------

* ``MATRIX_SLOTS`` at 8 was run in the bench only, in a scratch copy, and
  not laid out.
* The 1.3 configuration (``signoff/ssu_eco.toml``) was not run: it belongs
  to the 1.3 layout, and its files run at de331a1.
* The protocol models were not run again. The reserve only adds picks,
  which the pipeline model's threshold of 1 already makes at every chance
  (model notes), and the request decision and the counters are not in them.
* The sign-off drop was measured at the worst alignment of the 1.4 sweep
  only.
