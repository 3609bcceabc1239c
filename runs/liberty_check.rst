Liberty views against the flat block
====================================

The block goes to the chip as a Liberty timing model at SS, TT and FF
(``handoff/ssu_slow.lib``, ``ssu_typical.lib``, ``ssu_fast.lib``), written by
``flow/scripts/views.tcl`` from the routed database in the functional mode.
``make check-liberty`` holds each of them to the block itself: in sta,
``flow/scripts/check_liberty.tcl`` times the view alone in a small top, then
the flat final netlist (``build/ssu/final/ssu.v``) with its SPEF and the
kit's libraries of the same corner, under the functional constraints as
``views.tcl`` reads them (propagated clocks, no driving cell on the inputs).
Sign-off times the block with the same timer, so the view is compared with
what sign-off sees.

For each interface the flat block names the port with the worst setup, the
worst hold, the latest and the earliest clock-to-output, and the view must
give the same figure for that port and clock edge within 1% or 2 ps,
whichever is larger. Two more items require arcs in the view at every port
that the block times, on the late and on the early side, so that an arc
lost anywhere is found. The three resets and ``scan_en``, which the
functional mode holds at 0, are in none of the interfaces.

============ =========== ==================================================
prefix       clock       ports
============ =========== ==================================================
``seq_``     clk         sequencer micro-op in, ``seq_ready`` out
``tlb_``     clk         DTLB request out, response in
``l1_``      clk         L1 line out, ``l1_ready`` in
``probe_``   clk         load probes in, answers out
``ring_``    ring_clk    configuration ring
``wr_``      wrck        wrapper serial port
``scan_``    clk         parallel scan ports
============ =========== ==================================================

The three corners run side by side with a thread each, in about 4 minutes.

How latency is counted
----------------------

Both sides count the clock from its port, with the block's insertion delay
inside the figure. In the view a setup arc is the data delay from the port
less the capture clock's insertion delay, plus the register's setup time,
and a clock-to-output arc starts at the edge on the clock pin. Its
``max_clock_tree_path`` and ``min_clock_tree_path`` groups only report the
insertion delay, and the timer adds nothing for them: in the test top the
clock latency at the view's clock pin is 0.

The constraints give each input a delay from the mean clock arrival at a
register (``-reference_pin``), so on the flat side we take the port's own
arrival off the data arrival, take the capture clock's delay from the clock
port, and add the library margin. Setup is then data less capture clock
plus margin, hold is capture clock plus margin less data, and clock-to-output
is the arrival at the output less the time of the launching edge. Clock
uncertainty is left out on both sides, since the view holds none and the
chip adds its own.

The view's setup and hold arcs carry the block's derates (0.95 early, 1.05
late), because a timer never derates a check, but its delay arcs do not,
because the chip's timer derates them as it does every cell. So the flat
side keeps the derates for setup and hold and lifts them for clock-to-output.
With the derates kept, the flat clock-to-output came out 5% above the view
(738.18 against 702.17 ps at ``seq_ready``, SS, on the layout before the 2:1
outline), and within 1 ps once they were lifted.

Results
-------

On the layout of the 2:1 outline, with the views as first committed, 28 of
30 items passed at each corner; the two hold items marked below failed. With
the views written again, each gate input timed alone (next section), all 30
pass at every corner (``make check-liberty``, 3.5 minutes). Figures are in
ps, block first, then the first committed view; the port is the worst one
at SS.

============== ============== ================= ================= =================
interface      check          SS                TT                FF
============== ============== ================= ================= =================
``seq_``       setup          270.36 / 269.96   163.30 / 163.19   104.29 / 104.06
``tlb_``       setup          -42.65 / -42.14   -59.20 / -58.85   -64.78 / -64.31
``l1_``        setup          145.17 / 143.35   80.12 / 79.95     60.65 / 60.39
``probe_``     setup          -39.01 / -40.16   -56.77 / -57.33   -62.94 / -63.51
``ring_``      setup          563.81 / 564.55   366.22 / 366.74   256.77 / 257.20
``wr_``        setup (fall)   -128.76 / -128.32 -103.42 / -103.17 -90.07 / -89.90
``scan_``      setup          53.30 / 53.21     4.43 / 4.46       -23.48 / -23.57
``seq_``       hold           231.98 / 232.04   185.43 / 185.21   160.81 / 160.74
``tlb_``       hold           230.42 / 230.24   185.22 / 185.16   160.89 / 160.89
``l1_``        hold           221.43 / 220.92   178.65 / 178.36   155.17 / 155.05
``probe_``     hold           220.11 / 219.59   178.23 / 177.94   157.04 / 157.02
``ring_``      hold           -5.28 / 9.18 FAIL 0.05 / 10.01 FAIL 2.44 / 9.62 FAIL
``wr_``        hold           -343.94 / -333.39 -215.16 / -208.64 -139.80 / -137.04
                              FAIL              FAIL              FAIL
``scan_``      hold           223.07 / 222.97   180.00 / 179.94   158.06 / 158.09
``seq_``       clock-out max  683.49 / 681.13   493.06 / 491.79   385.77 / 385.53
``tlb_``       clock-out max  703.07 / 703.63   485.49 / 485.61   367.59 / 367.29
``l1_``        clock-out max  666.64 / 664.32   483.98 / 481.98   384.36 / 383.25
``probe_``     clock-out max  621.72 / 619.30   456.89 / 454.50   366.46 / 365.34
``ring_``      clock-out max  476.57 / 477.28   337.08 / 337.43   258.45 / 258.83
``wr_``        clock-out max  443.62 / 444.02   311.02 / 311.15   237.85 / 238.10
``scan_``      clock-out max  729.93 / 730.45   518.18 / 518.31   404.36 / 404.73
``seq_``       clock-out min  549.56 / 549.41   394.54 / 394.38   306.75 / 306.70
``tlb_``       clock-out min  446.83 / 446.74   324.65 / 324.51   256.24 / 256.15
``l1_``        clock-out min  439.86 / 439.79   323.81 / 323.66   258.76 / 258.68
``probe_``     clock-out min  474.37 / 474.12   347.91 / 347.75   276.81 / 276.73
``ring_``      clock-out min  424.07 / 423.88   302.65 / 302.61   233.18 / 233.19
``wr_``        clock-out min  425.20 / 425.08   299.67 / 299.56   230.41 / 230.43
``scan_``      clock-out min  437.72 / 437.58   321.94 / 321.73   256.35 / 256.28
============== ============== ================= ================= =================

The ``wr_`` setup and clock-to-output figures belong to the falling edge of
``wrck``, since ``wr_so`` is now launched by a falling-edge register. Of the
3,013 ports that the block times on the late side and 3,006 on the early
side, every one has arcs in the view. The view has early arcs at
``scan_out[17]``, ``[18]``, ``[22]`` and ``[23]`` as well, which the block
does not time: those chains end at ring registers, and the block declares
hold false from ``ring_clk`` to ``clk``, an exception with ``-to`` that the
model writer leaves out, as it warns. The check lists them without failing,
because they only add pessimism at the chip.

Why two items failed
--------------------

The router's timer times the inputs of a gate that carry one signal as
switching together, and sta, like sign-off, times each input alone. The
views are written by the router, so they carried that effect. On the earlier
layout an AO221x1 on the path from ``seq_mask[11]`` showed it in the
router's delay report ("inputs that switch together: delay 4.212"), which
with the 1.05 derate was exactly the 4.4 ps between the two timers on that
cell. The view session now sources the tool's own setting that times each
input alone (``TIMING_MODEL_SETTINGS``, see ``tools/README.rst``), and the
committed views were written again with it:

======= ============== ======== ============ ================
corner  check          block    view, first  view, each input
                                committed    alone (committed)
======= ============== ======== ============ ================
SS      ``ring_`` hold -5.28    9.18         -5.27
SS      ``wr_`` hold   -343.94  -333.39      -344.02
TT      ``ring_`` hold 0.05     10.01        0.08
TT      ``wr_`` hold   -215.16  -208.64      -215.06
FF      ``ring_`` hold 2.44     9.62         2.45
FF      ``wr_`` hold   -139.80  -137.04      -139.76
======= ============== ======== ============ ================

With the setting, 30 of 30 items pass at each corner. On the earlier layout
the same effect had also moved ``seq_`` and ``ring_`` setup by up to 12 ps
and the earliest ``wr_so`` clock-to-output by 32 ps.

Faults
------

Each fault was planted in a copy of the committed SS view and checked with
``CHECK_MODEL`` pointing at the copy. Both were found, and the run ended
with a non-zero exit:

===================== ============================================= ======================
fault                 how it is made                                new line
===================== ============================================= ======================
arc scaled            late clock-to-output tables of ``seq_ready``  ``seq_`` clock-out max
                      (``cell_rise``, ``cell_fall``) times 1.1
arc removed           the ``setup_rising`` group of                 ``ports arcs_max``
                      ``tlb_resp_ppn[5]``, which is not the
                      worst port of its interface
===================== ============================================= ======================

::

    FAIL slow seq_   clk_to_out_max block   683.49 ps, view   749.25 ps, within 6.83 ps at seq_ready, clk rise
    slow: 27 passed, 3 failed

    FAIL slow ports  arcs_max       3013 timed in the block, 1 of them without arcs in the view (tlb_resp_ppn[5])
    slow: 27 passed, 3 failed

The other two failed lines in each run are the hold items above, since
these faults were run on the first committed view. A missing
view file, a file that is no Liberty, and the slow view given as the fast
one each ended in a single FAIL line and exit 1.

Hand-off files
--------------

The committed copies differ from the build's views only in their first
line, which names the script that wrote them in place of the router's
header. Writing the LEF, the SDCs and the views twice from the same
database gave the same bytes, and ``signoff run --only rebuilt`` passed 9
of 9 against ``build/ssu/handoff/``.

=================== ========== ===============================================
file                size (MB)  written by
=================== ========== ===============================================
``ssu.lef``         1.6        ``final.tcl``
``ssu_MODE.sdc``    1.3 each   ``final.tcl``, one for each of the five modes
``ssu_slow.lib``    8.0        ``views.tcl``
``ssu_typical.lib`` 8.1        ``views.tcl``
``ssu_fast.lib``    8.1        ``views.tcl``
=================== ========== ===============================================

The nine files hold 32.4 MB, 6.4 MB compressed, and each new layout
rewrites most of them.

Not checked
-----------

Only the functional mode is compared, and only at zero input slew and the
constraints' 4 fF load, the first rows of the view's tables. The views'
clock tree insertion figures, their pin capacitances and limits, and the
SDCs of the test modes are held only to the build by ``rebuilt``, not to
the layout. The typical corner reads the kit's TT libraries in
``views.tcl`` and ``check_liberty.tcl`` themselves, since ``common.tcl``
tags only the slow and fast corners, and changing ``common.tcl`` would
restamp every layout stage.
