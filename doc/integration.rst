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
the 2:1 layout (``build/ssu/final``, with the parasitics extracted by the
final stage).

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
after routing                   12,595 um2 (62%)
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
SS          322.8 ps               11.6 ps at most         54.7 to 63.0 ps ahead
FF          200.0 ps               7.7 ps at most          39.1 to 47.8 ps ahead
=========== ====================== ======================= =====================

These are the arrivals of ``clk`` at the 2,935 port registers of the final
database in the functional mode, with the extracted parasitics, as the final
stage reports them (``build/ssu/reports/11_final_skew.rpt``). The 26 register
file clock pins are hung ahead of the mean of all 11,686 registers on ``clk``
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
``probe_answer_valid``) leave through an AND with the port enable, which
makes ``rst_n`` to those outputs a combinational path.

Power grid and bumps
--------------------

The grid has VDD and VSS straps evenly interleaved on each layer. The M9
straps, 33 of each rail running the height of the core, are the block's
supply pins.

=========== ============ =============== ======================================
layer       width (um)   pitch per net   use
=========== ============ =============== ======================================
M1, M2      0.018        0.54 um         cell rails
M5          0.12         5.472 um        vertical straps
M6          0.288        5.504 um        horizontal straps
M7          0.544        10.88 um        vertical straps
M8          2.0          6.08 um         horizontal straps
M9          2.0          6.08 um         vertical straps, supply pins
M5 (macro)  0.12         1.248 um        over the macros, joining their M4
                                         rails to M6
M6 (macro)  0.288        2.816 um        over the macros
M7 (macro)  0.544        2.816 um        over the macros, up to M8
=========== ============ =============== ======================================

Pitches are as drawn in the final DEF. The grid script asks for 5.4, 5.4,
10.8, 6, 1.2 and 2.7 um, and the strap positions are snapped to the track
grid. M8 and M9 take the widest straps that the rules allow, 2 um at 1 um
spacing, because only four bumps of each rail feed the block and their
current spreads sideways on these two layers. The macros get their own
denser M6 and M7 straps because a register file draws several times the
current of the logic around it.

The chip owns the bump map, so the drop analysis rests on our assumption,
which the chip must confirm. We take a bump array at a 50 um pitch with VDD
and VSS alternating as a checkerboard, so neighbouring bumps of either rail
are 50 um apart. The block sits on the array with the die's centre between
four sites, which puts the sites at x = 29.22 + 50i and y = 27.11 + 50j um
from the die's lower-left corner, VDD where i + j is even. That gives eight
bumps over the block, four of each rail.

======== ======== ====== ========================
x (um)   y (um)   rail   M9 straps under the pad
======== ======== ====== ========================
29.22    27.11    VDD    4
79.22    77.11    VDD    4
129.22   27.11    VDD    5
179.22   77.11    VDD    4
29.22    77.11    VSS    4
79.22    27.11    VSS    4
129.22   77.11    VSS    4
179.22   27.11    VSS    4
======== ======== ====== ========================

Each bump is taken as a 25 um square pad (half the pitch) that feeds every
M9 strap of its rail under it, at five points 5 um apart along each strap.
That is 85 feed points for VDD and 80 for VSS. A point source would crowd a
bump's whole current into one strap and overstate the drop beside it, so the
pad size sets the drop near each bump. The grid-only estimate writes the
feed points to ``build/ssu/3_ir_sources.toml``, sign-off reads the same
points from ``signoff/ssu.toml``, and the floorplan check fails if any of
them leaves the array. The chip must confirm the array's alignment to the
die and the pad size. If either differs, the sites must be changed in
``flow/scripts/ir_estimate.tcl`` and the drop analysis run again.

The specification allows 3% static drop per rail at 1.25 times the power of
the densest workload, which is 2.4% (15 mV at 0.63 V) at the workload's own
power. That limit covers the block's grid from the bump pads down. Drops at
the chip and block levels add, so the chip's own drop up to the pads must be
budgeted on top of the block's share.

=================== ================= ============= ==============
figure              floorplan         check run     release run
                    estimate
=================== ================= ============= ==============
drop on VDD         1.04% (7.30 mV)   1.36%         1.36% (9.5 mV)
drop on VSS         1.35% (9.47 mV)   1.59%         1.59% (11.1 mV)
power               40 mW at 0.7 V    41.84 mW      41.84 mW
=================== ================= ============= ==============

The floorplan estimate is the grid-only drop run before placement
(``build/ssu/3_ir_estimate.rpt``), with 15 mW of logic spread evenly over
the cells and 1.92 mW on each macro. The check run is sign-off's ``ir`` and
``power`` on the final database, at the densest workload (the dense window
of the testbench's workload run) and the typical corner
(``runs/closure.rst``). Its worst drop is at macro 11 on VSS (11.1 mV) and
at macro 6 on VDD (9.5 mV), against the 2.4% (15 mV) that the workload may
drop. The release run of d5e47ff (``runs/release_1_0.rst``) measured the
same figures on the same DEF. Every figure in
the table is an estimate, because the macro power rests on its typical
model.

The earlier layout, with its old grid and sixteen 16 um pads a rail on a
25 um checkerboard, measured 1.45% on VDD and 1.49% on VSS at sign-off. That
map put four times as many bumps over the block as the 50 um array does, so
those figures do not carry over.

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
database, and copies the LEF, the SDCs and the Liberty views to
``build/ssu/handoff/`` with a first line that names the script that wrote
them. ``make handoff-views`` copies those into ``handoff/``, where they are
committed. Sign-off's ``rebuilt`` check holds every committed view to the
build, so a layout run that changes a view fails until the view is
committed again. The committed views are those of the 2:1 layout.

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

Known limits
------------

* Every figure that involves the register files is an estimate, because
  their only Liberty view is typical.
* The bump array's alignment and the 25 um pad are our assumption until the
  chip confirms them.
* The memory BIST can draw more power than the grid is sized for
  (estimate).
* The GDS holds no layout for the register file, which the chip merges.
* The Liberty model covers the functional mode only.
