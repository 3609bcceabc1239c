First clock tree, route and sign-off
====================================

This run took the design from placement to GDS for the first time, with the
new stages ``8_cts``, ``9_global_route``, ``10_route`` and ``11_final`` and
the GDS merge, and then ran the whole sign-off on it. The RTL had just gained
clock gates behind the test clock mux, so synthesis gave 66,516 cells with
887 clock gates, against 72,295 cells and 37 gates in the first placement.
Every stage after placement times all five modes at the slow and the fast
corner in one session (ten scenes), and repairs hold in all of them. In the
shift mode the flow leaves ``scan_en`` free, because the timer passes no
clock through a clock gate whose test enable is held at 1, and the registers
behind the 887 gates would otherwise get no hold repair there. Sign-off holds
it at 1 and times them all.

Constraint fault from the new netlist
-------------------------------------

The first placement of the new netlist read a setup slack of -6,929 ps in
the functional mode:

::

    Startpoint: u_probe.answer_replay[0]$_DFFE_PP_ (clocked by clk)
    Endpoint: wr_so (output port clocked by wrck)
    1250.00 1250.00   max_delay
    -8000.00 -6750.00   output external delay
            -6929.40   slack (VIOLATED)

The same happened from ``wr_select_wir`` into ``u_seq_port.valid_q``. Outside
the serial instructions these paths cannot carry data, but synthesis merged
the instruction decode into AO and OA gates where case analysis no longer
resolves it, so the timer saw a crossing from wrck to clk. The crossing's
bound of 1,250 ps was then counted from the port's 8 ns outside delay. The
constraints now give these port paths the crossing's bound on top of the
port's own 40% of the wrck period, in every mode but serial. With that, the
placement met timing in all modes (+39.5 ps in func at the slow corner).

Register file clocks
--------------------

The macro clock gates drive 25 fF pins. An ICGx4 beside the pin still takes
77 ps at the slow corner, so hanging the gate on the leaf of the tree puts
the macro pins about 75 ps after the registers, where 60 ps before was
planned. Two other ways were tried on the earlier netlist first:

================================= ============================== ==============
macro clock                       lead over the mean register    hold buffers
================================= ============================== ==============
gate on a tree net near by        taps 48 to 80 um away           3,749
one branch buffer for all 26      33 to 60 ps (slow corner)       2,309
================================= ============================== ==============

The first picked upper tree nets far from the gates, and on a later netlist
it even picked a net ahead of the test clock mux, which would clock the
macros from clk in the serial mode. Taps are now limited to nets that carry
wrck in the serial mode, which is true only behind the mux. The flow uses two
branch buffers, one for each half of the macro row, fed from the tree net
whose arrival brings the macro pins 60 ps ahead. On this run that was the
mux output itself, and the macro pins led the mean register by 55.6 to
72.6 ps at the slow corner and 38.0 to 54.7 ps at the fast one after the
tree.

Results by stage
----------------

Slacks are in ps, with the clock tree propagated from ``8_cts`` on. Setup is
the functional mode at the slow corner, hold the worst of all ten scenes.

================ ======= ====== ======== =============================== =========
stage            setup   hold   area um2 other                           run time
================ ======= ====== ======== =============================== =========
7_place (ideal)  +39.5   +10.8  12,256   port band 65.1%                 30 s
8_cts            +33.3   +10.0  12,572   2,902 hold buffers              9 min 24 s
9_global_route   +50.3   +9.6   n/a      46 tracks over on 46 edges      3 min 25 s
10_route         n/a     n/a    n/a      0 router violations             48 s
11_final         +89.0   +8.0   12,655   extracted                       58 s
GDS              n/a     n/a    n/a      fakeregfile_32x46 left empty    1 min 51 s
================ ======= ====== ======== =============================== =========

The global route overflow is against the capacity after the 25% layer
adjustment; the router reported that every such edge still had free tracks,
and 0.2% of the die was above 100%. Detailed routing ended with no violation
after seven iterations.

Extracted timing at the end of the flow:

========= ============= ============ ============= ============
mode      setup slow    hold slow    setup fast    hold fast
========= ============= ============ ============= ============
func      +89.0         +24.0        +323.4        +8.0
shift     +3,379.6      +24.0        +3,685.7      +8.0
capture   +89.0         +24.0        +362.6        +8.0
bist      +89.0         +24.0        +362.6        +8.0
serial    +139.3        +24.0        +362.6        +8.0
========= ============= ============ ============= ============

The clock tree of clk had 316.8 to 348.6 ps of latency and 31.8 ps of skew
when built. On the extracted design the port registers were 18.7 ps from
their mean at most at the slow corner (mean 327.4 ps) and 8.4 ps at the fast
corner (mean 201.6 ps), inside the 30 ps that sign-off allows.

Sign-off
--------

``signoff run signoff/ssu.toml -j 8`` ran on this database. Timing passed in
every mode and corner (slack 120 of 120, electrical 31 of 31, corners 20 of
20), and so did placement, grid, macros, routing, DRC and LVS:

::

    PASS  slack        120 of 120 items passed, 1331 s
    PASS  drc          3 of 3 items passed, 1736 s
            note: 43251 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 1780 s
    PASS  lvs          7 of 7 items passed, 597 s
    FAIL  parasitics   0 of 3 items passed, 1320 s
            fail SS: 346 of 83957 loaded nets have no or partial parasitics (unrouted or open?):
            macro_clock_east, macro_clock_west, scan_enable_leaf_1, ...
    ERROR rtl          0 of 1 items passed, 47 s
            error run: yosys exited with 1: ... ERROR: Cannot add cell `\macro_clock_east' because
            a signal with the same name was already created

Every check that reads the netlist (rtl, structure, crossings, equiv, power,
ir, gatesim) stopped there, and the parasitics check missed the same nets.
The macro clock branch buffers, and the scan enable buffers from the scan
stitch, had been given the names of the nets they drive, which Verilog cannot
hold. The nets now carry names of their own, and the landing gates fail on
any name shared by an instance and a net (they found 525 on this placement).

Fixes after this run
--------------------

* Nets of the macro clock branches and of the scan enable tree renamed.
* The port band came out at 65.1% against its 65% ceiling after placement,
  since the new clock gates and adders settled in it. Global placement now
  takes the band at 90% of its target density through a partial blockage
  that is removed once placed, which brought the band to 60.4% and setup at
  placement to +44.7 ps.

Not checked here: the sign-off checks that read the netlist, power and IR
drop, which all wait for the renamed nets. Every figure that involves the
register files rests on their typical-only view and is an estimate.
