Scatter store unit: integration notes
=====================================

The scatter store unit (``ssu``) is a flat ASAP7 block that sits against the
vector core's L1 store pipe, one in each core. It runs at 800 MHz in the slow
corner (SS, 0.63 V, 100 C) and holds about 70,000 cells and 13 register file
macros. All of its functional ports face one long edge of a 2:1 rectangle,
and the clock, reset, ring, wrapper and scan pins sit on the opposite edge.
These notes give what the chip needs to place, connect, time and power the
block. Test access is described in the test integration notes, and the ports
themselves in the interface specification.

Outline
-------

The outline was computed from the synthesized area at 52% utilization and
is fixed since RTL freeze.

=============================== ===============================================
item                            value
=============================== ===============================================
die                             206.01 x 105.30 um (21,693 um2)
core                            201.69 x 100.98 um, 2.16 um inside the die edge
rows                            374 rows of 0.27 um
cells and macros at the start   10,577 um2 by LEF (51.9% of the core)
macros                          13 along the north edge of the core
signal layers                   M1 to M7
power layers                    M8 and M9, power only
=============================== ===============================================

The block's signals use M1 to M7 everywhere and its grid covers the whole
area on M8 and M9, so no chip signal can cross it.

Pins
----

=============================== ===== ======= ==================
group                           pins  edge    x (um)
=============================== ===== ======= ==================
sequencer                       1100  south   2.67 to 77.82
DTLB                            1105  south   77.90 to 153.42
L1 store pipe                   616   south   153.48 to 195.56
load probes                     114   south   195.61 to 203.34
wrapper, ring, scan, clock and  82    north   2.67 to 62.69
reset
=============================== ===== ======= ==================

The south pins stand 68.4 nm apart and the north pins 741 nm apart. On each edge the pins take M3, M5 and M7 in turn from the
west end, so pins on one layer are three places apart. They sit on the die
edge.

The order is kept in the pin-order file (``flow/pin_order.tcl``), which lists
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
  ``probe_replay[p]``.
* North edge: ``wrck``, ``wrstn``, the five other ``wr_`` pins, the seven
  ``ring_`` pins, ``scan_en``, the pairs ``scan_in[k]`` and ``scan_out[k]``
  for k from 0 to 31, then ``rst_n`` and ``clk`` next to the west macro.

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
at the block's registers, so the chip's clock to the neighbours has to be
balanced against the block's insertion delay, which the Liberty views carry.

=========== ====================== ======================= =====================
corner      mean at port registers spread from the mean    register file clocks
=========== ====================== ======================= =====================
SS          325.8 ps               16.0 ps at most         57.6 to 65.1 ps early
FF          201.2 ps               9.0 ps at most          41.2 to 49.1 ps early
=========== ====================== ======================= =====================

These are the 2,935 port registers of the extracted final design in the
functional mode (release run). The register file clock pins are hung ahead of
the mean register on purpose, to meet their hold time without a buffer on
each input.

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
wrapper             ``wr_``                      8 ns (40%)    11.96 ns
scan                ``scan_en``, ``scan_in``,    40% of the
                    ``scan_out``                 core period
=================== ============================ ============= ==============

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
straps are the block's supply pins.

=========== ============ =============== ======================================
layer       width (um)   pitch per net   use
=========== ============ =============== ======================================
M1, M2      0.018        0.54 um         cell rails
M5          0.12         5.4 um          vertical straps
M6          0.288        5.4 um          horizontal straps
M7          0.544        10.8 um         vertical straps
M8          1.6          8.0 um          horizontal straps
M9          1.6          8.0 um          vertical straps, supply pins
M5 (macro)  0.12         1.2 um          over the macros, joining their M4
                                         rails to M6
=========== ============ =============== ======================================

The chip owns the bump map, so the drop analysis rests on our assumption,
which the chip must confirm. Bumps lie on a 25 um grid centred on the die,
alternating VDD and VSS like a checkerboard, so the bumps of one rail stand
50 um apart along each row and column. That puts 16 bumps of each rail over
the block. Each bump is taken as a 16 um square pad that feeds every M9 strap
of its rail beneath it (two straps), at three points 6 um apart along each
strap. The feed points used for sign-off are written to
``build/ssu/3_ir_sources.toml``. If instead the bumps of each rail form a
square array of 50 um pitch, with the other rail in the centres, each rail
has about half as many bumps over the block and the analysis must be run
again.

The specification allows 3% static drop per rail at 1.25 times the power of
the densest workload, which is 2.4% (15 mV at 0.63 V) at the workload's own
power. That limit covers the block's grid from the bump pads down. Drops at
the chip and block levels add, so the chip's own drop up to the pads must be
budgeted on top of the block's share. The grid-only estimate of the first
placement run took 40 mW at 0.7 V (15 mW of logic spread evenly over the
rows and 1.92 mW on each macro).

====== ===== =============== =================
rail   bumps worst drop (mV) share of 0.7 V
====== ===== =============== =================
VDD    16    11.0            1.57%
VSS    16    12.8            1.83%
====== ===== =============== =================

These are estimates, because the macro power rests on its typical model.
On the routed design, the densest workload (the dense window of the
testbench's workload run) takes 42.2 mW at the typical corner with 1.2 mW
for each macro, and the static drop with the bump feed above is 1.45% on VDD
and 1.49% on VSS, against the 2.4% that the workload may drop. Both are
estimates for the same reason.

Register file macros
--------------------

The write buffer's data sits in 13 ``fakeregfile_32x46`` macros from the ASAP7
platform (two clocks, masked 1R1W, 32 x 46 bits, 6.08 x 16.8 um, pins on one
long edge in M4). They stand flush with the north edge, the westmost one
facing west and six mirrored pairs facing each other across channels of
about 10 um.

The platform gives the macro only a typical Liberty view, so every timing,
power and drop figure that involves it is an estimate. The constraints
derate the macro's cell delays by 10% each way, twice the on-chip variation
of the other cells. The platform ships no layout for it either, so it stays
an empty cell in our GDS, with its LEF abstract standing for it. The
platform's behavioural model ignores the write mask and ORs the data into
the word, so every simulation of the block, the chip's included, must use
the project's own model (``sim/fakeregfile_32x46.sv``).

The memory BIST runs both clock pins of every macro in every cycle, which
by the typical model is about 56 mW for the clock pins alone. That is above
the power that the grid is sized for (estimate).

Hand-off views
--------------

``make handoff`` writes the views to ``build/ssu/final/`` from the routed
database, and ``make signoff`` builds them before the sign-off run.

===================== =================================== =========================================
view                  file                                contents
===================== =================================== =========================================
GDS                   ``ssu.gds``                         the routed block with the cell layouts;
                                                          the register file is an empty cell
LEF abstract          ``ssu.lef``                         outline, pins on M3, M5 and M7, supply
                                                          pins on M9, obstructions on every layer
Liberty timing model  ``ssu_slow.lib``, ``ssu_fast.lib``  the functional mode at SS and FF, each
                                                          corner written in a session of its own
netlist               ``ssu.v``                           the final netlist without fill and tap
                                                          cells
SPEF                  ``ssu.spef``                        the extracted parasitics of every net
SDC, one per mode     ``ssu_<mode>.sdc``                  the constraints of each mode as the
                                                          final stage read them
DEF                   ``ssu.def``                         the routed design, as sign-off reads it
scan chain listing    ``build/ssu/6_scan_chains.tsv``     each chain's flops in shift order, with
                                                          clock branch and inversion count
===================== =================================== =========================================

The Liberty views time each port against ``clk`` and include the block's
insertion delay. They carry no driving cell of the inputs, so the chip's own
driver is counted once. The views are not committed, because they change
with every layout run.

The five modes are func, shift (scan shift at 100 MHz), capture (at-speed
capture at 800 MHz), bist and serial (the core on ``wrck``). The source
constraints pick the mode from the Tcl variable ``ssu_mode`` (func when it
is not set).

Known limits
------------

* Every figure that involves the register files is an estimate, because
  their only Liberty view is typical.
* The bump map is our assumption until the chip confirms it.
* The memory BIST can draw more power than the grid is sized for
  (estimate).
* The macro has no layout in the GDS.
* ``wr_so`` shows the last boundary register through gates whose select
  the timer cannot resolve outside the serial instructions, so the
  constraints bound that path from ``clk`` instead of ignoring it.
