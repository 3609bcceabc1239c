Scatter store unit: integration notes
=====================================

The scatter store unit (``ssu``) is a flat ASAP7 block that sits against the
vector core's L1 store pipe, one in each core. It runs at 800 MHz in the slow
corner (SS, 0.63 V, 100 C) and holds about 80,000 cells after routing and 13
register file macros. All of its functional ports face the south edge of a
2:1 rectangle, and the clock, reset, ring, wrapper and scan pins sit at the
west end of the north edge. These notes give what the chip needs to place,
connect, time and power the block. Test access is described in the test
integration notes, and the ports themselves in the interface specification.

Unless a figure names another source, it is read from the final database of
release 1.4 (``build/ssu/final``, with the parasitics extracted by the final
stage).

Revisions and views
-------------------

The views under ``handoff/`` belong to release 1.4: the LEF, Liberty at SS,
TT and FF, an SDC for each mode and the spare list. ``make handoff`` builds
them from ``rtl/`` under ``build/ssu/final`` (DEF, GDS, netlist, SPEF and the
views), and ``make handoff-views`` commits the copies. Release 1.4 is laid
out anew. Its outline, pins, pin order, grid and spare lattice are those of
release 1.2, and its cells and wires are not, so a chip that holds the 1.2
or 1.3 layout takes the 1.4 views whole.

Outline
-------

The core was sized from the synthesized area at 52% utilization and has been
fixed since RTL freeze. The die around it is exactly 2:1 on the row grid.

=============================== ===============================================
item                            value
=============================== ===============================================
die                             208.44 x 104.22 um (21,724 um2), 386 rows high
core                            201.636 x 100.98 um, 374 rows of 0.27 um
core position                   3.402 um from the west and east die edges,
                                1.62 um (six rows) from the south and north
cells and macros at the start   10,575 um2 by LEF (51.9% of the core)
after routing                   12,650 um2 (62%)
macros                          13 along the north edge of the core
signal layers                   M1 to M7
power layers                    M8 and M9, power only
=============================== ===============================================

The block's signals use M1 to M7 everywhere and its grid covers the whole
core on M8 and M9, so no chip signal can cross it.

Pins
----

The pins sit on the die edge, at the x of their centres below.

=============================== ===== ======= ==================
group                           pins  edge    x (um)
=============================== ===== ======= ==================
sequencer                       1100  south   3.90 to 79.07
DTLB                            1105  south   79.12 to 154.64
L1 store pipe                   616   south   154.70 to 196.75
load probes                     114   south   196.81 to 204.53
wrapper, ring, scan, clock and  82    north   3.90 to 63.87
reset
=============================== ===== ======= ==================

The south pins stand 68.4 nm apart on average and the north pins 740 nm
apart. On each edge the pins take M3, M5 and M7 in turn from the west end,
so pins on one layer are three places apart. The pin shapes are 18 x 38 nm
on M3, 24 x 84 nm on M5 and 32 x 70 nm on M7.

The order is kept in the pin order file (``flow/pin_order.tcl``), which lists
each edge from west to east and which the floorplan reads. It was written
from the core floorplan so that the bits of one slot, byte or probe stand
together above the logic that handles them. The neighbours' pin order must
match it, and any change goes into that file.

* Sequencer: ``seq_valid``, ``seq_ready``, ``seq_width``, ``seq_age``,
  ``seq_mask`` and ``seq_base``, then for each slot s from 0 to 15 its
  ``seq_index`` bits and then its ``seq_data`` bits.
* DTLB: ``tlb_req_valid`` and ``tlb_req_mask``, then for each slot its
  ``tlb_req_vpn`` bits and then its ``tlb_resp_ppn`` bits.
* L1: ``l1_valid``, ``l1_ready`` and ``l1_line``, then for each byte b
  ``l1_mask[b]`` followed by the eight ``l1_data`` bits of that byte.
* Probes: for each probe p, ``probe_valid[p]``, its ``probe_line``,
  ``probe_granule`` and ``probe_age`` bits, ``probe_answer_valid[p]`` and
  ``probe_replay[p]``. Probe 1 starts at x = 200.70 um.
* North edge: ``wrck``, ``wrstn``, the six other ``wr_`` pins (3.90 to
  9.08 um), the seven ``ring_`` pins (9.81 to 14.29 um), ``scan_en``, the
  pairs ``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 31 (15.76 to
  62.36 um), then ``rst_n`` and ``clk``. The macros start east of them, at
  x = 65.45 um.

Every bus runs from its low bit to its high bit. Note that this is not the
order of the boundary register, which the RTL sets and the interface
specification gives.

Clocks
------

=============== ================ ================================================
clock           frequency        use
=============== ================ ================================================
``clk``         800 MHz          core, port registers and macros, through the test
                (1.25 ns)        clock mux. 100 MHz in scan shift
``ring_clk``    100 MHz (10 ns)  configuration ring. Pulsed in phase with ``clk``
                                 in scan shift
``wrck``        50 MHz (20 ns)   wrapper. Also clocks the core under
                                 ``WS_EXTEST`` and ``WS_INTEST``
=============== ================ ================================================

The three clocks are asynchronous to each other, except ``clk`` and
``ring_clk`` in scan shift. Every crossing passes a synchronizer or a
handshake that holds its data until it is acknowledged. The constraints
bound each crossing to the shorter of the two periods and check no hold
across it. Setup uncertainty is 40 ps and hold uncertainty 8 ps on every
clock, with 5% on-chip variation.

One clock tree drives everything behind the test clock mux. The port
registers get a branch of their own, balanced within 5% of the period of its
mean. The port budgets below are measured from the mean arrival of the clock
at the block's registers, so the chip must balance its clock to the
neighbours against the block's insertion delay, which the Liberty views
carry.

=========== ====================== ======================= =====================
corner      mean at port registers spread from the mean    register file clocks
=========== ====================== ======================= =====================
SS          331.9 ps               20.7 ps at most         66.7 to 77.3 ps ahead
FF          202.9 ps               12.8 ps at most         42.7 to 53.4 ps ahead
=========== ====================== ======================= =====================

These are the arrivals of ``clk`` at the 2,935 port registers of the final
database in the functional mode, with the extracted parasitics, as the final
stage reports them (``build/ssu/reports/11_final_skew.rpt``). The 26 register
file clock pins are hung ahead of the mean of all 11,807 registers on ``clk``
on purpose, to meet their hold time without a buffer on each input. Their
lead is an estimate, since the load of those pins comes from the macro's
typical view.

Resets
------

=============== =========== ===================================================
reset           domain      effect
=============== =========== ===================================================
``rst_n``       core        control outputs low at once, even without a clock.
                            Buffered lines, micro-ops in flight, probes and the
                            error counters are discarded
``ring_rst_n``  ring        ring register and configuration return to their
                            defaults, which reach the core as one update after
                            the release. The core keeps its counters
``wrstn``       wrapper     instruction back to ``WS_BYPASS``, core clock back
                            to ``clk`` without a ``wrck`` edge, BIST status
                            cleared
=============== =========== ===================================================

Each reset is asserted asynchronously and released through a two-register
synchronizer in its own domain, and each may be asserted alone at any time.
They get no port delay. Their paths are bounded to one core clock period,
and no hold check applies from the pins.

At power-up all three resets are asserted while ``clk`` and ``ring_clk``
run. ``wrstn`` is needed because it sets the test clock mux to ``clk`` and
the instruction to ``WS_BYPASS``, and without it the core may get no clock.
The core clock starts a few ``clk`` cycles after ``wrstn`` falls, since the
mux's grant reaches the ``clk`` side through a synchronizer. We then release
``ring_rst_n`` and ``rst_n``. After ``rst_n`` rises the core fetches the
ring's configuration, and ``seq_ready`` rises within 64 ``clk`` plus 16
``ring_clk`` cycles, provided the ring is out of reset by then. So
``ring_rst_n`` should be released no later than ``rst_n``.

In mission mode ``wrstn`` may stay low with ``wrck`` stopped. The other
``wr_`` inputs, ``scan_en`` and ``scan_in`` should then be held low, and
``wr_so`` and ``scan_out`` left unused. After parallel scan the chip must
pulse ``ring_rst_n`` and ``rst_n``, because leaving ``WP_INTEST`` does not
reset the core or the ring.

Port timing
-----------

Every functional port is registered, so the block's side of a port path is
a buffer and a hold gate before a register, or a register, at most an AND
and a buffer after one. The specification's limits give the time outside the
block at the slow corner, and the rest of the 1.25 ns period, less the 40 ps
of setup uncertainty, is the block's.

=================== ============================ ============= ==============
interface           ports                        outside (max) left inside
=================== ============================ ============= ==============
sequencer           ``seq_``                     500 ps        710 ps
L1 store pipe       ``l1_``                      560 ps        650 ps
DTLB                ``tlb_``                     625 ps        585 ps
load probes         ``probe_``                   680 ps        530 ps
ring                ``ring_`` (data)             4 ns (40%)    5.96 ns
wrapper inputs      ``wr_`` inputs               8 ns (40%)    11.96 ns
wrapper output      ``wr_so``                    8 ns (40%)    1.96 ns
scan                ``scan_en``, ``scan_in``,    40% of the
                    ``scan_out``                 core period
=================== ============================ ============= ==============

``wr_so`` leaves a register on the falling edge of ``wrck``, so its path
inside the block starts half a period late. It has the 10 ns to the next
rising edge, less the 8 ns outside and the uncertainty. In return the next
wrapper on the same ``wrck`` keeps half a period against clock skew (see the
test integration notes).

The minimum delay is 0 on every port. Inputs are assumed to be driven by a
BUFx2 and outputs to drive 4 fF. In scan shift and in the serial test mode
the functional ports get 40% of the period of the clock that moves them
(4 ns and 8 ns).

Two ports need care. ``l1_ready`` enables the 615 ``l1_`` output registers
in the same cycle through a buffer tree, so it is the heaviest input. The
four control outputs (``seq_ready``, ``tlb_req_valid``, ``l1_valid`` and
``probe_answer_valid``) and ``probe_replay`` leave through an AND with the
port enable, which makes ``rst_n`` to those outputs a combinational path.

Power grid and bumps
--------------------

The grid has VDD and VSS straps evenly interleaved on each layer. The M9
straps, 33 of each rail running the height of the core, are the block's
supply pins.

=========== ============ =============== ======================================
layer       width (um)   pitch per net   use
=========== ============ =============== ======================================
M1, M2      0.018        0.54 um         cell rails
M5          0.12         2.784 um        vertical straps
M6          0.288        5.504 um        horizontal straps, VDD nearest the
                                         north edge
M7          0.544        5.504 um        vertical straps
M8          2.0          6.08 um         horizontal straps, VDD nearest the
                                         north edge
M9          2.0          6.08 um         vertical straps, supply pins
M5 (macro)  0.12         1.248 um        over the macros, joining their M4
                                         rails to M6
M6 (macro)  0.288        2.816 um        over the macros
M7 (macro)  0.544        2.816 um        over the macros, up to M8
=========== ============ =============== ======================================

Pitches are as drawn in the final DEF. The grid script asks for 2.7, 5.4,
5.4, 6, 1.2 and 2.7 um, and the strap positions are snapped to the track
grid. M8 and M9 take the widest straps that the rules allow, 2 um at 1 um
spacing, and M7 the widest of its width table, 0.544 um, because only four
bumps of each rail feed the block and their current spreads sideways on
these layers. The macros get their own denser M6 and M7 straps because a
register file draws several times the current of the logic around it.

The chip owns the bump map and chooses where the block sits on it. We take
a bump array at a 50 um pitch with VDD and VSS alternating as a
checkerboard, so neighbouring bumps of either rail are 50 um apart, and a
25 um pad (half the pitch) under each bump. A pad feeds every M9 strap of
its rail under it, at points 5 um apart along each strap (five under a whole
pad). A pad that the die's edge cuts feeds only at the points over the die,
and a pad off the die feeds nothing, since the chip's metal around the block
is not part of our model. Both are on the safe side.

Drop over alignment
~~~~~~~~~~~~~~~~~~~

The drop was computed at every alignment of the array over one period, at
5 um steps in x and y with both rail assignments and at 1 um steps near the
worst (``make ir-sweep``, 317 alignments, ``runs/ir_alignment.tsv``). The
analysis runs on the routed database with each cell's power from sign-off's
power run on the densest workload (42.46 mW at the typical corner, with
1.2 mW on each macro). An alignment is named by the position of one site
from the die's lower-left corner, and by whether VDD takes the sites whose
column and row from it add up to an even or an odd number. The worse rail's
drop on the grid analysis, from ``runs/ir_alignment_map.txt`` (``make
ir-sweep`` on release 1.4's layout with the power map of its record run):

::

    VDD on even sites: worse rail's drop (%), x across, y down
       y\x     0     5    10    15    20    25    30    35    40    45
         0  1.10  1.09  1.11  1.34  1.25  1.16  1.09  1.07  1.05  1.09
         5  1.06  1.05  1.07  1.27  1.17  1.09  1.03  1.03  1.02  1.05
        10  1.00  1.00  1.01  1.18  1.08  1.00  0.97  0.97  0.97  1.01
        15  1.35  1.33  1.34  1.94  1.83  1.81  1.72  1.62  1.52  1.41
        20  1.27  1.25  1.26  1.86  1.75  1.72  1.65  1.54  1.44  1.34
        25  1.19  1.18  1.17  1.77  1.66  1.64  1.56  1.46  1.36  1.28
        30  1.12  1.13  1.10  1.70  1.58  1.56  1.49  1.39  1.30  1.23
        35  1.09  1.10  1.07  1.62  1.51  1.48  1.43  1.34  1.25  1.21
        40  1.08  1.08  1.07  1.56  1.46  1.41  1.37  1.29  1.22  1.19
        45  1.06  1.05  1.05  1.49  1.39  1.34  1.31  1.24  1.17  1.17

    VDD on odd sites: worse rail's drop (%), x across, y down
       y\x     0     5    10    15    20    25    30    35    40    45
         0  1.04  1.02  1.03  1.41  1.31  1.26  1.24  1.18  1.12  1.14
         5  1.01  0.98  1.00  1.31  1.22  1.16  1.15  1.09  1.06  1.09
        10  0.98  0.94  0.95  1.20  1.11  1.04  1.04  0.99  1.00  1.03
        15  1.42  1.37  1.39  1.90  1.79  1.69  1.59  1.48  1.48  1.39
        20  1.34  1.30  1.32  1.80  1.69  1.58  1.48  1.38  1.38  1.32
        25  1.26  1.23  1.25  1.71  1.60  1.48  1.38  1.28  1.28  1.24
        30  1.19  1.17  1.20  1.64  1.53  1.42  1.32  1.22  1.22  1.18
        35  1.16  1.14  1.17  1.58  1.47  1.37  1.27  1.18  1.18  1.15
        40  1.15  1.13  1.16  1.51  1.41  1.31  1.22  1.14  1.14  1.13
        45  1.13  1.11  1.14  1.43  1.33  1.24  1.16  1.09  1.08  1.11

The drop jumps between y = 10 and 15 um. With a row of sites at 10 um, the
row at 110 um still feeds the top of the M9 straps. From about 13 um on its
pads feed no strap, and the north edge, where the register files draw most
of the current, is fed from the row at 63 to 70 um alone. The drop is worst
where that row has no site of one rail near the six register files at the
east end, which then draw their current from a bump 80 um to the south. The
worst alignment is a site at (12, 13) um with VDD on the even sites, where
VSS's bumps stand at (62, 13), (162, 13), (12, 63) and (112, 63). Sign-off's
``ir`` measured it on the 1.4 layout, and on the 1.1 layout also the worst
alignment for VDD and our first assumption, the die centred between four
sites:

=================================== =============== =============== ===============
alignment (site, VDD on)            VDD             VSS             source
=================================== =============== =============== ===============
(12, 13), even, worst               1.40% (9.8 mV)  2.28% (16.0 mV) sign-off, 1.4
(12, 13), even                      1.40% (9.8 mV)  2.31% (16.2 mV) sign-off, 1.2
(12, 13), even                      1.52% (10.6 mV) 2.29% (16.0 mV) sign-off, 1.1
(15, 13), odd, worst for VDD in 1.1 2.12% (14.9 mV) 1.52% (10.7 mV) sign-off, 1.1
(29.22, 27.11), even, die centred   1.19% (8.3 mV)  1.63% (11.4 mV) sign-off, 1.1
=================================== =============== =============== ===============

On the 1.4 layout the grid analysis puts VDD's worst at (15, 15) with VDD
on the odd sites, 1.90% (VSS 1.39% there), and the centred alignment at
1.06% and 1.52%.

The specification allows 3% static drop per rail at 1.25 times the power of
the densest workload, which is 2.4% (16.8 mV at the typical corner's 0.7 V,
on which the analysis runs) at the workload's own power. The block holds
that limit at every alignment of the sweep, worst included, so the chip may
place it at any alignment of the array. That limit covers the block's grid
from the bump pads
down. Drops at the chip and block levels add, so the chip's own drop up to
the pads must be budgeted on top of the block's share.

Sign-off's sources in ``signoff/ssu.toml`` are the feed points of the worst
alignment, written by the grid-only estimate (``make ir-estimate``) from the
alignment in ``flow/bumps.tcl``, and the floorplan check compares the two
point by point. ``make ir-sources ALIGNMENT="x y even"`` writes the feed
points of any other alignment. If the chip's pitch, pad or pattern differs,
``flow/bumps.tcl`` must be changed and the sweep run again.

Release 1.0's grid held 2.4% only near the centred alignment. At the worst
one it dropped 2.68% on VDD by sign-off (18.8 mV at a clock buffer in the
top row). Denser M5 and M7 straps and VDD's last M6 and M8 straps moved to
the north edge brought the worst to the figures above
(``runs/bump_alignment.rst``). Every figure in this section is an estimate,
because the macro power rests on its typical model.

Register file macros
--------------------

The write buffer's data sits in 13 ``fakeregfile_32x46`` macros from the ASAP7
platform (two clocks, masked 1R1W, 32 x 46 bits, 6.08 x 16.8 um, pins on one
long edge in M4). They stand flush with the north edge of the core between
x = 65.45 and 205.02 um. The westmost one faces west, and the other twelve
form six mirrored pairs facing each other across channels of about 10 um.

The platform gives the macro only a typical Liberty view, so every timing,
power and drop figure that involves it is an estimate. The constraints
derate the macro's cell delays by 10% each way, twice the on-chip variation
of the other cells. The platform's behavioural model ignores the write mask
and ORs the data into the word, so every simulation of the block, the
chip's included, must use the project's own model
(``sim/fakeregfile_32x46.sv``).

The platform ships no layout for the macro, only its LEF abstract, the
Liberty view and the behavioural model. Our GDS therefore holds
``fakeregfile_32x46`` as an empty cell under each of the 13 instances. The
chip must merge the register file's layout from its memory kit into that
cell before running DRC and LVS on the chip.

The memory BIST runs both clock pins of every macro in every cycle, which
by the typical model is about 56 mW for the clock pins alone. That is above
the power that the grid is sized for (estimate).

Hand-off views
--------------

``make handoff`` writes the views to ``build/ssu/final/`` from the routed
database, and copies the LEF, the spare list, the SDCs and the Liberty views to
``build/ssu/handoff/`` with a first line that names the script that wrote
them. ``make handoff-views`` copies those into ``handoff/``, where they are
committed. Sign-off's ``rebuilt`` check holds every committed view to the
build, so a layout run that changes a view fails until the view is
committed again. The committed views are those of release 1.4.

======================== ======================================== =========================================
view                     file                                     contents
======================== ======================================== =========================================
LEF abstract             ``handoff/ssu.lef``                      outline, pins on M3, M5 and M7, supply
                                                                  pins on M9, obstructions on every layer
Liberty timing model     ``handoff/ssu_slow.lib``,                the functional mode at SS, TT and FF,
                         ``handoff/ssu_typical.lib``,             each corner written in a session of its
                         ``handoff/ssu_fast.lib``                 own
SDC, one per mode        ``handoff/ssu_func.sdc``,                the constraints of each mode as the
                         ``ssu_shift.sdc``, ``ssu_capture.sdc``,  final stage read them
                         ``ssu_bist.sdc``, ``ssu_serial.sdc``
GDS                      ``build/ssu/final/ssu.gds``              the routed block with the cell layouts;
                                                                  the register file is an empty cell
netlist                  ``build/ssu/final/ssu.v``                the final netlist without fill and tap
                                                                  cells
SPEF                     ``build/ssu/final/ssu.spef``             the extracted parasitics of every net
DEF                      ``build/ssu/final/ssu.def``              the routed design, as sign-off reads it
scan chain listing       ``build/ssu/6_scan_chains.tsv``          each chain's flops in shift order, with
                                                                  clock branch and inversion count
spare list               ``handoff/ssu_spares.tsv``               every spare cell with its module, cell,
                                                                  lower-left corner and orientation
======================== ======================================== =========================================

The GDS, netlist, SPEF, DEF and chain listing are not committed and are
delivered from the build of the same layout.

The Liberty model holds the functional mode only. It times each port
against its clock in that mode and includes the block's insertion delay, so
that the chip counts the clock from the block's clock pins. ``wr_so`` is
timed from the falling edge of ``wrck``. The model leaves out the four test
modes (shift, capture, bist and serial), which the chip must time from the
SDC of each mode on the netlist and SPEF. It carries none of the crossings
between ``clk``, ``ring_clk`` and ``wrck``, which are asynchronous and
checked inside the block, and no clock uncertainty. It has no driving cell
on the inputs either, so the chip's own driver is counted once. The model
also has early arcs at ``scan_out[17]``, ``[18]``, ``[22]`` and ``[23]``,
whose chains end at ``ring_clk`` registers and which the block does not
time in the functional mode. They only add pessimism at the chip.

``make check-liberty`` (``flow/scripts/check_liberty.tcl``) holds each view
to the flat block. It times the view alone and then the final netlist with
its SPEF and the kit's libraries of the same corner. For every interface it
takes the port with the worst setup, the worst hold, and the latest and
earliest clock-to-output, and requires the view to give the same figure
within 1% or 2 ps, whichever is larger. It also requires arcs in the view
at every port that the block times. All 30 items pass at SS, TT and FF
(``runs/liberty_check.rst``). Only the first rows of the view's tables (zero
input slew, 4 fF load) are compared, and the insertion delay figures, the
pin capacitances and the test-mode SDCs are held only to the build.

The five modes are func, shift (scan shift at 100 MHz), capture (at-speed
capture at 800 MHz), bist and serial (the core on ``wrck``). The source
constraints (``flow/constraints/ssu.sdc``) pick the mode from the
environment variable ``SIGNOFF_MODE`` or the Tcl variable ``ssu_mode``, and
take func when neither is set.

Metal-only changes
------------------

The base layers carry 65 spare modules of 15 cells each on a lattice over
the standard-cell area (design specification, section Spare cells and decap),
and every row gap holds decap or a filler. ``handoff/ssu_spares.tsv`` lists
each spare with its module, so that a fix can pick the nearest free cells.
Every standard cell lies within 22 um of a module (31 um for the hold
buffers and clock gates between the macros, 29 um for the port band).

A metal-only change keeps every cell, spare, tap, decap and filler where it
is, with its master, and changes only the wiring on M2 to M7 and the vias
V1 to V6. The cells' own M1, the rails and the grid on M5 to M9 stay as they
are. A fix uses a spare like this:

- take the input off the module's tie net (``spare_NN_tie_low``) and join it
  to the new signal, leaving the other inputs tied;
- join the spare's open output to its loads;
- for a flop, rewire ``D`` and ``QN`` only, since its clock already hangs on
  a leaf of the core tree and its scan input and enable stay tied (the new
  register is then not on a scan chain);
- for the clock gate, join ``CLK`` to the nearest leaf of the core tree and
  take ``GCLK`` to the flops that it gates;
- where the new path needs speed, take a nearer module or put a spare
  buffer on the long wire. Swapping a spare to LVT or SLVT changes the
  implant layers and so is not a metal-only change.

The fix's own sign-off configuration holds the base layers with a
``[frozen]`` table that keeps ``base_layers`` (the same cells in the same
places, fill too), ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and
``ports``, with the released routed database as its start, and re-runs
every check of this block. Release 1.3 was such a change on the 1.2 layout
(``signoff/ssu_eco.toml``, ``flow/scripts/eco.tcl``, ``runs/eco_1_3.rst``),
and it showed four things that the next one can use:

* A spare and its tie net are dont_touch, so the stage lifts the flag while
  it moves a pin and sets it again after.
* A counter flop's output is inverted, so a term is cheapest built low-true
  from the inverted outputs.
* The stage finds the registers and the readers of the changed term by
  query, and takes the nearest module with the cells that it needs.
* Routing only the changed nets took seconds on this block, and the whole
  revision with extraction, GDS and views about two minutes.

Every one of the 975 spares of the 1.4 layout is free.

Known limits
------------

* Every figure that involves the register files is an estimate, because
  their only Liberty view is typical.
* The bump array's 50 um checkerboard and the 25 um pad are our assumption
  until the chip confirms them. Its alignment to the block is free.
* The drop over alignment comes from the grid analysis of ``make
  ir-sweep``. Sign-off measured the worst alignment on the 1.4 layout, and
  the worst for VDD and the centred one on the 1.1 layout only.
* The memory BIST can draw more power than the grid is sized for
  (estimate).
* The GDS holds no layout for the register file, which the chip merges.
* The Liberty model covers the functional mode only.
