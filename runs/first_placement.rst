First placement of the full design
==================================

This run took the RTL at ``MATRIX_SLOTS = 16`` through synthesis, floorplan,
power grid, the grid drop estimate, scan swap, global placement, scan
stitching and placement with repair (``make place check-floorplan
ir-estimate``), in 2 min 34 s of wall time on 4 threads (8 for placement).
Timing below is the functional mode at the slow corner, with 5% derates and
40 ps of setup uncertainty, but with ideal clocks and wires estimated from
placement, since no clock tree exists yet.

Floorplan
---------

11,175.4 um2 of cells and macros (LEF sizes) at 52% give a core of
207.31 x 103.68 um (384 rows) inside a die of 211.63 x 108.00 um. The 13
macros stand flush with the north edge from x = 69.88 um eastwards, the odd
one facing west and six mirrored pairs facing each other across 10.07 um
channels; each channel keeps 61 rows of 7.9 um, taps at both ends. The 2,935
wide-interface pins lie 70.3 nm apart on the south edge, alternating over M3,
M5 and M7, and the 82 others 0.81 um apart on the north edge west of the
macros.

The grid-only drop estimate (40 mW at 0.7 V: 15 mW of logic spread evenly
over the rows, 1.92 mW on each macro; 16 bumps a rail, 50 um apart, 16 um
pads on the M9 straps) reads:

::

    net   bumps  worst_mv  worst_pct
    VDD   16     10.99     1.57
    VSS   16     12.81     1.83

Both rails stay under the 2.4% that the workload may drop.

Scan
----

The swap turned 11,747 flops into SDFH scan flops and kept 14 plain ones
(synchronizers on the core clock, clk and ring_clk); the wrck registers stay
plain with their asynchronous resets. Stitching by place gave 32 chains of
367 to 368 flops, 21 lockup latches where a chain passes from the boundary
cells to the core or to ring_clk, and a scan enable tree of 490 leaf and 31
trunk buffers over 11,756 pins (9 of them synthesized clock gates).

Placement
---------

==================================== ============ ============
figure                               first trial  this run
==================================== ============ ============
setup WNS, func, SS (ps)             +65.2        +61.1
setup TNS (ps)                       0            0
hold WNS, func, SS, ideal (ps)       +2.8         +27.7
global placement overflow            0.099        0.100
utilization after repair             58.9%        60.0%
port band (17 um) utilization        56.4%        63.0%
SLVT share of cells                  n/a          1.7%
==================================== ============ ============

The first trial ran an earlier snapshot of the RTL and no port buffers. This
run added a buffer on every port (1,759 inputs, 1,247 outputs), which the
sign-off electrical check asks for; they sit in the port band and raised it
to 63.0%, close to its 65% ceiling.

The worst path runs from the sequencer port registers through the address
adders and the pairwise virtual-line compare into the address stage's
first-of-line flags:

::

    u_seq_port.fields_q[9]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)      45.37
    ...
    u_agu.held_first[11]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)        1118.75
    slack (MET)                                                    61.08

The next ones go from the same port registers into the DTLB request
registers (``u_tlb_port.request_q``) through the 48-bit address adders.
These are the paths that the clock tree and routing will squeeze first.

Checks
------

``check_floorplan.tcl`` passed all 21 items on this database. It was seen to
fail on a copy in which the second macro was turned from MY to R0 and
``seq_valid`` was moved to the north edge: four items failed (mirrored
pairs, 481 cells within 1 um of the turned macro, one pin misplaced, south
pin order) and the script exited with 1.

``signoff run --early`` on the placed DEF of the run before this one (the
RTL has changed a little since) passed every check it runs (lock, taps, sdc
49 of 49, constrained 40 of 40, exceptions) in all five modes, in 20 minutes
on 4 jobs, with the verdict SIGNOFF PARTIAL. Its first try had failed the
``sdc`` check, since the wrapper registers in the DEF carry escaped brackets
(``instruction\[2\]``) that a plain pattern did not find; the constraints
now match both spellings. Before that, ``check_setup`` in the serial mode had
shown five endpoints on the clock mux's clk side without a clock, until clk
was defined in every mode.

Not checked yet: the clock tree and everything after it, hold at the fast
corner, routing congestion beyond the placer's estimate, and equivalence of
the stitched netlist. Every figure that involves the register files rests on
their typical-only view and is an estimate.
