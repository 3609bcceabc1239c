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
the new layout it is (below). Built from spare gates, the count and compare
would have needed dozens of cells from modules up to 22 um away on a path
with 24 ps to spare, and the reserve and the counter change add state
(``held_lines``, a 6-bit count) that the spare flops, which are off the scan
chains, would have left untested. So 1.4 keeps the outline, pins, pin order,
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
