Drop at every alignment of the bump array
=========================================

Release 1.0 signed off a drop of 1.36% on VDD and 1.59% on VSS with the die
centred between four sites of the 50 um bump array. The chip places the
block on the array, so that alignment was our choice, not a bound. This
record covers the sweep over every alignment, the grid change that the worst
one needed and the sign-off runs at the worst alignments (design review row
C6).

Sweep
-----

``make ir-sweep`` runs the drop analysis on the routed database, with each
instance's power taken from sign-off's power run (its instance table) and
1.2 mW added to each macro, as sign-off does. It covers one period of the
array in x and y at 5 um steps with both assignments of the checkerboard
(VDD on a site's even or odd diagonal), 200 alignments with the signed-off
one and release 1.0's, and then 1 um steps within 4 um of the two worst. A pad partly over the die feeds only the
straps under its part over the die, at the 5 um points that fall there, and
a pad wholly off the die feeds nothing. The chip's metal beyond the block is
not modelled, so this errs on the high side. Each analysis takes about 6 s
on 2 threads, and the sweep takes about 5 minutes in six sessions side by
side.

The sweep stops on a power map from another layout: with release 1.0's map
on the 1.1 database it ended with ``ir_sweep: FILLER_0_10 of the power map
is not in the database``, and a failed session fails ``make ir-sweep``.

A first sweep let a sliver of a pad (0.1 um over a strap's end) feed at its
middle, which gave a full feed point for almost no pad and a 1.2% step
between two alignments 1 um apart. A pad now feeds only at those of its five
points that stand over a strap.

Release 1.0's grid
------------------

On the 1.0 layout, with the power map of its record run (41.84 mW), the
sweep put the worst alignment at a site (15, 13) um from the die's
lower-left corner with VDD on the odd sites. VDD's bumps then stand at
(15, 63), (115, 63), (65, 13) and (165, 13), none of them near the
north-east, where six register files draw most of the current. Sign-off's
``ir`` at the worst alignment of each rail and at the centred one, each with
its own ``--out``:

============================ ===================== ===================== =======
alignment (site, VDD on)     VDD est. / sign-off   VSS est. / sign-off   verdict
============================ ===================== ===================== =======
(15, 13), odd                2.55% / 2.68%         1.66% / 1.64%         fail
(15, 15), even               1.57% / 1.64%         1.94% / 2.10%         pass
(29.22, 27.11), even (1.0)   1.21% / 1.36%         1.48% / 1.59%         pass
============================ ===================== ===================== =======

::

    fail drop/VDD: 2.6787 % (at most 2.4), 18.8 mV at macro_clock_buffer_east (168.426, 101.25)

The drop map at the worst alignment showed where the 18 mV came from. Along
x = 168 um it rose from 2 mV over the bump at (165, 13) to 14 mV at the
macro row and 18 mV in the top row, so most of it was the climb north on
the straps. Halving the M8 and M9 resistance in the estimate took 5.3 mV
off, a quarter took 8.3 mV, which leaves about 7 mV below M8. M8 and M9 are
already 2 um wide at 1 um spacing, the widest the rules allow, and M7 is at
0.544 um, the widest in its width table. The top row added 3.5 mV of its
own: the worst pins were a clock buffer and a clock gate at the end of a
row beside macro 9's halo, fed along the M2 rail from a VDD M5 strap 3 um
away, with VDD's last M6 and M8 straps 3 um farther from the north edge than
VSS's. Under the same bumps VDD dropped 30% more than VSS.

Grid candidates
---------------

Each candidate grid was drawn over the 1.0 placement and analyzed with the
same power map at the worst alignment of each rail and the centred one, and
from the second row on also at the two worst sites with the other rail
assignment. These were working runs, not part of the flow. Worst of the
alignments analyzed:

======================================================== ======= =======
grid                                                     VDD     VSS
======================================================== ======= =======
release 1.0                                              2.55%   1.94%
M7 straps at 5.4 um a rail (from 10.8)                   2.38%   1.88%
M6 and M8 start with VDD                                 2.42%   2.13%
both of the above                                        2.27%   2.02%
both, and M5 straps at 2.7 um a rail (from 5.4)          2.01%   2.00%
M7 and M5 denser, M6 and M8 as in 1.0                    2.09%   1.86%
chosen grid with the macros' M6 at 5.4 um (from 2.7)     2.06%   2.31%
======================================================== ======= =======

We took the fifth row, the lowest worst case. Denser M7 carries part of the
current north beside M9, and M7 had routing to spare (39.5% used, 2 tracks
of overflow). Denser M5 halves the distance from a row end beside a macro
to the nearest strap of each rail. Starting M6 and M8 with VDD gives the
north edge VDD's last strap in place of VSS's and evens out the two rails.
Thinning the macros' M6,
which would have given M6 tracks back, raised VSS at macro 11 by 0.3% and
was dropped. The bump count, pitch and pad were not changed.

Rebuilt layout
--------------

The flow from the grid onwards took 18 minutes (4 threads, 8 for
placement). Detailed routing ended with 0 violations.

=========================== ============ ============
figure                      1.0          1.1
=========================== ============ ============
global-route overflow       318          358
after repair                265          275
flow setup slack, SS func   +44.8 ps     +27.4 ps
flow hold slack, FF         +8.1 ps      +10.6 ps
SLVT share                  2.9%         1.9%
=========================== ============ ============

Overflow rose by 40 tracks, 18 of them on M4 and 8 on M6. The doubled M5
straps put twice as many M2 to M5 via stacks into M3 and M4, and most of
the overflow stands where the westmost macro's pins leave westward (x = 60
to 80 um, y = 70 to 104 um). We kept the change because the grid without
the M5 straps misses the limit at the worst alignment, and the detailed
router closed the overflow.

On this layout sign-off's power run gave 42.07 mW, and the sweep put the
worst alignment at a site (12, 13) um with VDD on the even sites, where
VSS's bumps miss the north-east macros. The worst of each rail:

============================ ===================== ===================== =======
alignment (site, VDD on)     VDD est. / sign-off   VSS est. / sign-off   verdict
============================ ===================== ===================== =======
(12, 13), even (worst)       1.47% / 1.52%         2.12% / 2.29%         pass
(12, 14), even               1.46% / 1.49%         2.10% / 2.25%         pass
(15, 13), odd (VDD's worst)  2.03% / 2.12%         1.43% / 1.52%         pass
(29.22, 27.11), even (1.0)   1.16% / 1.19%         1.53% / 1.63%         pass
============================ ===================== ===================== =======

::

    PASS  ir           2 of 2 items passed, 1259 s
    1.5211 % (at most 2.4), 10.6 mV at macro_clock_buffer_west (101.682, 101.25)
    2.2879 % (at most 2.4), 16 mV at u_wbuf.g_macro[11].u_sram.u_macro (185.83, 93.552)

On both layouts sign-off ranks these alignments as the sweep does and reads
3% to 12% above the estimate, so the sweep serves to find the worst
alignment and sign-off gives its figure. ``signoff/ssu.toml`` now feeds the
grid at (12, 13) with VDD on the even sites, and the floorplan check
compares its feed points with those of the array at that alignment, point
by point. On release 1.0's sources it fails:

::

    FAIL 85 VDD feed points for 5 pads of the 50 um array at (12.00, 13.00) um, VDD on even sites: 85 missing, 85 off it
    FAIL 80 VSS feed points for 4 pads of the 50 um array at (12.00, 13.00) um, VDD on even sites: 80 missing, 80 off it
    check_floorplan: 2 failed

The grid-only estimate at the floorplan (``make ir-estimate``, logic spread
evenly) gives 1.14% on VDD and 1.92% on VSS at the worst alignment.

Record run
----------

``signoff run signoff/ssu.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,clocks,goals
--record -j 15`` on the rebuilt layout took 70 minutes, passed all ten
checks (slack 120 of 120, clocks 52 of 52) and renewed ``runs/signoff.csv``:

=================== ============ ============
figure              1.0          1.1
=================== ============ ============
setup slack, SS     +44.8 ps     +44.7 ps
hold slack          +8.1 ps      +9.8 ps
power               41.84 mW     42.07 mW
cell area           11,184 um2   11,239 um2
wire length         701,670 um   691,238 um
=================== ============ ============

The worst setup path at SS is still in the write buffer's age logic
(``u_wbuf.newest_age[3]`` to ``u_wbuf.old_pending[6]``), and the worst hold
path at FF is a scan shift between two AGU registers. The port registers
on ``clk`` arrive within 12.1 ps of their mean at SS. The sweep was run
again with this run's power map, which is the same file byte for byte, and
gives the committed ``runs/ir_alignment.tsv``.

Every drop and power figure here rests on the register files' typical-only
view and is an estimate.
