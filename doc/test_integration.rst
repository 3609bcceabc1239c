Scatter store unit: test integration
====================================

The scatter store unit (``ssu``) is tested through an IEEE 1500-style wrapper
on its own 50 MHz clock ``wrck``. The wrapper holds a 3-bit instruction
register (WIR), a bypass bit (WBY), the boundary register (WBR) and the BIST
status register, and its instruction decides what the core, the core's clock
and the outputs do. Under ``WP_INTEST`` every scan flop shifts through one of
32 parallel chains from ``scan_in`` to ``scan_out`` on ``clk``. Under
``WS_MBIST_RUN`` a march engine tests all 13 register file macros at 800 MHz.
The ports and registers are defined in the interface specification (sections
Resets and Wrapper). These notes tell the test integrator how to drive them.

Instructions
------------

============ ==================== ============ ========== ============================== =====================
code         instruction          register     core clock core                           outputs
============ ==================== ============ ========== ============================== =====================
0            ``WS_BYPASS``        WBY (1)      ``clk``    runs                           functional
1            ``WS_EXTEST``        WBR (2935)   ``wrck``   held in reset                  show their WBR cells
2            ``WS_INTEST``        WBR (2935)   ``wrck``   runs on ``wrck``, fed by WBR   isolated
3            ``WP_INTEST``        WBY (1)      ``clk``    scanned through the chains     isolated
4            ``WS_MBIST_RUN``     status (26)  ``clk``    held in reset, BIST runs       isolated
5            ``WS_MBIST_STATUS``  status (26)  ``clk``    runs                           functional
6            ``WS_ISOLATE``       WBY (1)      ``clk``    held in reset                  isolated
7            reserved             WBY (1)      ``clk``    runs                           functional
============ ==================== ============ ========== ============================== =====================

Isolated means that the four control outputs (``seq_ready``,
``tlb_req_valid``, ``l1_valid`` and ``probe_answer_valid``) are held low. The
data outputs still show their port registers. An instruction acts from the
rising ``wrck`` edge that samples ``wr_update``. When the core leaves a held
state or changes clock, it restarts as after ``rst_n``. It fetches the ring's
configuration and raises ``seq_ready`` within 64 ``clk`` plus 16 ``ring_clk``
cycles, so ``ring_clk`` must run and the ring must be out of reset.

Leaving ``WP_INTEST`` resets nothing. The core reset is asserted by
``rst_n``, by the holding instructions and during a clock switch, and leaving
``WP_INTEST`` is none of these, so the core and the ring keep whatever the
last pattern left in them. After parallel scan the tester must pulse
``ring_rst_n`` and ``rst_n`` before the core is used again.

Serial access
-------------

The wrapper samples its inputs on rising edges of ``wrck``. ``wr_so`` leaves a
register on the falling edge of ``wrck``, half a period after the rising edge
that shifted the register behind it. The tester, or the next core's wrapper
when the wrappers are chained ``wr_so`` to ``wr_si``, strobes it on the next
rising edge. A skew of WRCK between two chained cores of up to half a period,
less the clock-to-output delay, is then safe in either direction. Only one of
``wr_shift``, ``wr_capture`` and ``wr_update`` may be high in a cycle. Every
register shifts towards bit 0, so data goes in and comes out bit 0 first.

``wrstn`` clears the WIR to ``WS_BYPASS`` and hands the core clock to ``clk``
without any ``wrck`` edge. It must be asserted at power-up. In mission mode it
may stay low with ``wrck`` stopped. ``wr_so`` reads 0 while the wrapper is in
reset. When ``wrstn`` is released, the wrapper leaves reset through a
two-register synchronizer, so the first WIR operation goes in the third
``wrck`` cycle after the release.

In the tables below a cycle ends at a rising edge of ``wrck``. The inputs are
those sampled at that edge, and ``wr_so`` is the value strobed at that edge,
which the register took at the falling edge in the middle of the cycle. It
is therefore bit 0 of the selected register as it stood during the cycle,
before the edge shifts it.

Loading an instruction takes five cycles. The new code c goes in bit 0
first, as c0, c1 and c2:

===== ================= ============== ============ ============= ========= =========
cycle ``wr_select_wir`` ``wr_capture`` ``wr_shift`` ``wr_update`` ``wr_si`` ``wr_so``
===== ================= ============== ============ ============= ========= =========
1     1                 1              0            0             x         x
2     1                 0              1            0             c0        1
3     1                 0              1            0             c1        0
4     1                 0              1            0             c2        0
5     1                 0              0            1             x         c0
===== ================= ============== ============ ============= ========= =========

Capture loads 3'b001 into the WIR shift stage, so ``wr_so`` reads 1, 0, 0 in
cycles 2 to 4 whatever the new code is. That checks the serial path. In
cycle 1 it shows bit 0 of whatever the shift stage held before, and in cycle
5 bit 0 of the new code. For ``WS_EXTEST`` (code 1) ``wr_si`` is 1, 0, 0 and
``wr_so`` reads 1 in cycle 5. The instruction takes effect at the edge that
ends cycle 5.

A data register of n bits (``wr_select_wir`` low) is read and written in
n + 1 cycles:

======= ============== ============ ============= ========== ==========
cycle   ``wr_capture`` ``wr_shift`` ``wr_update`` ``wr_si``  ``wr_so``
======= ============== ============ ============= ========== ==========
1       1              0            0             x          x
2       0              1            0             d0         q0
3       0              1            0             d1         q1
...     ...            ...          ...           ...        ...
n + 1   0              1            0             d(n - 1)   q(n - 1)
======= ============== ============ ============= ========== ==========

Here q is the value captured at the end of cycle 1 and d is the new content,
which the register holds after cycle n + 1. n is 1 for the WBY, 26 for the
BIST status and 2935 for the WBR. Idle cycles (``wr_shift`` and
``wr_capture`` low) may be put between the capture and the shift, and
``wr_so`` then shows q0 from the first of them. The WBY captures 0, so q0 is
0, and each bit shifted in comes out one cycle later.

Clock switch
~~~~~~~~~~~~

``WS_EXTEST`` and ``WS_INTEST`` clock the core from ``wrck`` and every other
instruction clocks it from ``clk``. When an update moves between the two
groups, the test clock mux turns the old clock off on its falling edge and
only then turns the new one on. The core is held in reset until the switch
is complete.

The rule is that both ``clk`` and ``wrck`` keep running, and the data
register stays idle (``wr_shift`` and ``wr_capture`` low), for four ``wrck``
cycles after the update edge. The first shift or capture is then sampled at
the fifth edge. The ``clk`` leg turns off about three ``clk`` cycles after the
first ``wrck`` edge that follows the update (23 ns after the update edge), and
the first ``wrck`` pulse reaches the core at the fourth edge, so the rule
leaves one cycle of margin. A shift in the first cycle after the update is
the worst case, because the boundary cells still run on ``clk`` then and
shift several times at 800 MHz. If ``clk`` stops at the
update edge, the switch stalls until it runs again. After the four cycles
``clk`` may be stopped under ``WS_EXTEST``.

The same four cycles apply when the instruction returns to a ``clk``
instruction. The core then restarts as after ``rst_n``.

Boundary register
~~~~~~~~~~~~~~~~~

The WBR is the 2935 port registers, in the order that the interface
specification gives (section Wrapper). Bit 0 (``probe_replay[0]``) is next to
``wr_so`` and comes out first, and bit 2934 (``seq_valid``) is next to
``wr_si``.

=========== ========== =====
interface   WBR bits   cells
=========== ========== =====
sequencer   2934..1835 1100
DTLB        1834..730  1105
L1          729..114   616
probes      113..0     114
=========== ========== =====

A pattern under ``WS_EXTEST`` goes as follows.

1. Load ``WS_EXTEST`` (5 cycles) and wait four cycles for the clock switch.
2. Capture with ``wr_select_wir`` low (1 cycle). Input cells load their pins
   and output cells keep their value.
3. Shift 2935 cycles. ``wr_si`` takes the next pattern, WBR bit 0 first, and
   ``wr_so`` gives the captured values, bit 0 first.
4. Go back to step 2 for the next pattern.

Each pattern takes 2936 cycles (58.7 us). Note that the port registers are
the cells themselves and have no separate update stage, so the output pins
follow their cells during the shift. The neighbours must ignore the outputs
until the shift is over. The four control outputs and ``probe_replay`` show
their cells only while ``rst_n`` is high, because the output AND also takes
the synchronized ``rst_n``.

Under ``WS_INTEST`` the input cells drive the core and a capture loads the
output cells from the core. Every other core register is clocked by every
``wrck`` pulse, the shift cycles included, so the core sees the input cells
change while they shift. INTEST patterns must therefore come from a
simulation of the whole sequence. The core starts from reset after the clock
switch and fetches its configuration as after ``rst_n``.

Parallel scan
-------------

``WP_INTEST`` keeps the core on ``clk``, so no clock switch is needed. After
the update ``wrck`` may stop, since the wrapper registers hold the
instruction as long as ``wrstn`` stays high. With ``scan_en`` high the chains
shift on ``clk`` at 100 MHz, and the tester pulses ``ring_clk`` with the same
waveform for the ring's registers. With ``scan_en`` low the core captures at
speed on ``clk`` (800 MHz). ``scan_en`` acts only under ``WP_INTEST``.

Chains
~~~~~~

The chains are stitched by placement at every layout run, so their
membership and order change from run to run. The scan stitching stage writes
the listing of each run to ``build/ssu/6_scan_chains.tsv``, and the listing
delivered with the hand-off views is the one of the run that produced them.
The figures below are those of the final database of release 1.4's layout.
We traced every chain in its final netlist from ``scan_in[k]`` to
``scan_out[k]`` and found the cells in the listing's order, with the same
polarities.

=================================== ==========================
figure                              final database
=================================== ==========================
scan flops                          11,734
chains                              32
length                              366 (chains 0, 2, 4, 8, 12, 16, 18, 20, 24 and 28), 367 (22 chains)
imbalance                           1 flop, 0.3%
boundary cells in the chains        2,935, in 20 chains
``ring_clk`` cells                  92, at the end of chains 17, 18, 22 and 23
lockup latches                      24
shift cycles per load               367 (3.67 us at 100 MHz)
=================================== ==========================

A chain of 366 takes one pad bit first in each load, and the last of its 367
unload bits is the pad bit of the next load.

===== ======= ========= ===== ========= ============= =========== ===========
chain cells   boundary  core  ring_clk  lockup before ``scan_in`` ``scan_out``
                                        position      x (um)      x (um)
===== ======= ========= ===== ========= ============= =========== ===========
0     366     263       103   0         263           15.76       16.46
1     367     126       241   0         126           17.22       17.96
2     366     42        324   0         42            18.70       19.45
3     367     0         367   0         -             20.17       20.94
4     366     246       120   0         246           21.68       22.43
5     367     30        337   0         30            23.12       23.88
6     367     56        311   0         56            24.64       25.36
7     367     0         367   0         -             26.11       26.84
8     366     341       25    0         341           27.60       28.34
9     367     116       251   0         116           29.05       29.84
10    367     2         365   0         2             30.54       31.31
11    367     0         367   0         -             32.02       32.77
12    366     343       23    0         343           33.52       34.26
13    367     136       231   0         136           35.00       35.72
14    367     29        338   0         29            36.50       37.23
15    367     0         367   0         -             37.98       38.67
16    366     198       168   0         198           39.43       40.19
17    367     48        318   1         48,366        40.91       41.66
18    366     0         324   42        324           42.40       43.15
19    367     0         367   0         -             43.89       44.60
20    366     234       132   0         234           45.39       46.09
21    367     115       252   0         115           46.86       47.57
22    367     0         356   11        356           48.32       49.07
23    367     0         329   38        329           49.81       50.55
24    366     190       176   0         190           51.28       52.05
25    367     106       261   0         106           52.75       53.48
26    367     0         367   0         -             54.22       54.98
27    367     0         367   0         -             55.74       56.46
28    366     207       159   0         207           57.21       57.95
29    367     107       260   0         107           58.70       59.41
30    367     0         367   0         -             60.16       60.88
31    367     0         367   0         -             61.64       62.36
===== ======= ========= ===== ========= ============= =========== ===========

The pin positions are those of the final DEF, along the north edge. Core
cells are the scan flops on ``clk`` other than the port registers.

The listing has one row per scan flop.

=============== ================================================================
column          meaning
=============== ================================================================
``chain``       chain k, from ``scan_in[k]`` to ``scan_out[k]``
``position``    0 next to ``scan_in[k]``, counting towards ``scan_out[k]``
``cell``        netlist instance name, with the brackets escaped
``branch``      clock root and branch, for example ``port:ring_clk:core``
``inversions``  inversions from ``scan_in[k]`` to the cell's QN output, the
                cell included
=============== ================================================================

The core clock's root is the test clock mux's merge gate,
``cell:u_clock_mux.u_merge``. Its flops are split into the ``boundary``
branch (the port registers, which get a clock branch of their own) and the
``core`` branch. Within a chain the flops of one branch stand together, with
the boundary cells first and the ``ring_clk`` cells last, so a chain has at
most two lockup latches.

Lockup latches
~~~~~~~~~~~~~~

A DLLx1 lockup latch sits wherever the branch changes along a chain. It is
clocked by the earlier branch's clock and is transparent while that clock is
low, so it holds the data for the half cycle in which the later branch may
still be sampling. A latch adds no shift cycle and does not invert. It is
not a row of the listing. Its instance is named
``scan_lockup_<chain>_<position>`` and it sits just before the cell at that
position (``scan_lockup_0_259`` in the final database).

Inversions
~~~~~~~~~~

The kit's scan flop (SDFH) has only an inverted output, so every flop in a
chain inverts the shifted data once. Synthesis keeps each register's RTL
value at its D input, and QN carries the complement. Take a cell whose
``inversions`` value is i, in a chain whose last cell has n. A bit applied at
``scan_in[k]`` is stored in the cell inverted when i - 1 is odd, and the
value that the cell holds leaves ``scan_out[k]`` inverted when n - i + 1 is
odd.

The listing counts the inversions at stitching. Repair after stitching puts
buffers and inverter pairs on the scan paths, so the final netlist has more
inversions than the listing counts (397 rather than 367 up to the last cell
of chain 0, for example), but always in pairs. The polarity of every cell,
which is all that the test program needs, is the same in the listing and in
the final netlist.

Take chain 0 of the final database, with n = 367. The cell at position
0 (i = 1) is loaded straight and unloads inverted. The cell at position 1
(i = 2) is loaded inverted and unloads straight. A flush pattern through
chain 0 comes out inverted, while one through chain 11 (n = 368) comes out
as it went in. The test program should take the polarities from the listing
rather than from the position, so that a later change of flop type is
covered.

What is scanned
~~~~~~~~~~~~~~~

Every flop on ``clk`` (through the test clock mux) and on ``ring_clk`` is a
scan flop, with these exceptions, which are kept as plain flops (125 in the
final netlist):

===== =====================================================================
flops registers left out of the chains
===== =====================================================================
98    ``wrck`` domain (WIR, WBY, status and its synchronizers, the ``wr_so``
      register and the clock mux's ``wrck`` side)
8     reset synchronizers (``rst_n``, core release, ``ring_rst_n`` and the
      BIST engine's reset)
12    ring handshake synchronizers
5     clock mux on the ``clk`` side (grant synchronizer, ``clk`` enable and
      switch status)
2     BIST start synchronizer
===== =====================================================================

ATPG must treat these as non-scan cells. Under ``WP_INTEST`` the wrapper
decodes are constant (``clock_sel_wrck`` 0, ``isolate`` 1, ``hold_core`` 0,
``scan_mode`` 1, ``mbist_run`` 0), and with ``rst_n``, ``ring_rst_n`` and
``wrstn`` held high the reset synchronizers hold the core, the ring and the
BIST engine out of reset.

The port registers have two shift paths. The serial WBR path runs through
their functional input in WBR order on ``wrck``, and the scan path runs
through SI in placement order on ``clk``. In parallel scan they are ordinary
chain cells, and in capture the input cells load their pins.

The register file macros are not in the chains. ATPG must treat them as
black boxes, and the memory BIST covers them. The scan enable also opens the
macros' clock gates, and their write enables come from scan flops, so the
macros are written at random during shift and lose their contents.

Shift and capture timing
~~~~~~~~~~~~~~~~~~~~~~~~

The shift mode is timed with ``clk`` and ``ring_clk`` at 10 ns, in phase, and
the ``scan_`` ports with 4 ns (40%) outside the block. The capture mode is
timed with ``clk`` at 1.25 ns and ``ring_clk`` at 10 ns.

``scan_en`` is timed only in the shift mode, so it must change with shift
timing and settle before the first capture pulse. The usual
launch-off-capture sequence works: the last shift at 100 MHz, ``scan_en``
low, then launch and capture pulses on ``clk`` 1.25 ns apart. In the capture
mode ``clk`` and ``ring_clk`` are constrained as asynchronous clocks, with no
hold check between them. A capture procedure should therefore pulse only one
of them, or the pattern set must mask the cells that capture across the two.

Memory BIST
-----------

``ssu_mbist`` drives all 13 macros at once through their BIST port and checks
each macro's read data with its own comparator. The march runs 15 elements
over the 32 words, and each element takes 33 cycles. In each cycle the read
port reads word a while the write port writes word a - 1, so both ports work
in the same cycle and a word is always read before it is overwritten.

======= ===== =========================================================
element order operations
======= ===== =========================================================
M0      up    w0
M1      up    r0, w1
M2      up    r1, w0
M3      down  r0, w1
M4      down  r1, w0
M5      up    r0, w1 through mask A
M6      up    rA, w1 through mask ~A
M7      down  r1, w0 through mask A
M8      down  r~A, w0 through mask ~A
M9      up    r0, wC
M10     up    rC, w~C
M11     up    r~C, wC
M12     down  rC, w~C
M13     down  r~C, wC
M14     up    rC
======= ===== =========================================================

A has ones in the even bit positions of the 46-bit word. C is A on even
addresses and ~A on odd ones, which gives a checkerboard. M0 to M4 are March
C- on a solid background, and M9 to M14 repeat it on the checkerboard. M5 to
M8 write through a mask and read back that the masked-off bits kept their
value, because the write buffer relies on masked writes. The final read of
March C- is the first read of M5. Bit 45 is tested too, although the write
buffer never uses it.

Running it
~~~~~~~~~~

1. Load ``WS_MBIST_RUN`` (5 cycles) with ``clk`` running at 800 MHz. The
   update edge clears the status and starts the march.
2. Wait. The start crosses into ``clk`` through a synchronizer, the 15
   elements take 495 cycles and the engine sets pass and then done four
   cycles after the last one, so done rises about 501 ``clk`` cycles after
   the update edge (0.63 us, or 31.3 ``wrck`` cycles). The status register
   sees it through two more synchronizers, so a capture at the 34th ``wrck``
   cycle after the update or later reads the final status, and an earlier
   one reads zero. We capture in the 40th to leave margin for the phase
   between the clocks.
3. Capture and shift 26 cycles with ``wr_select_wir`` low. ``wr_so`` gives
   bit 0 first.
4. Load the next instruction. The core restarts as after ``rst_n``.

From the WIR capture to the last status bit this takes 71 ``wrck`` cycles
(1.42 us). The testbench's wrapper test reads the status later, after 100
cycles, and checks the done and pass bits of all 13 macros.

====== ============== =========================================
bits   field          meaning
====== ============== =========================================
12:0   done           bit m is set when the march of macro m is over
25:13  pass           bit 13 + m is set when macro m had no miscompare
====== ============== =========================================

Every macro passing reads 0x3FFFFFF. The instruction must stay loaded until
done is set. Loading another instruction earlier stops the march and
leaves done clear. A pass bit is valid only with its done bit set. Loading ``WS_MBIST_RUN`` while it is already the
instruction does not start a new march, so a second run needs another
instruction in between. ``WS_MBIST_STATUS`` reads the same status later
without holding the core, and the status is kept until ``wrstn`` or the
next start. Any lines in the write buffer are lost when the BIST starts.

The BIST runs both clock pins of every macro in every cycle. By the macro's
typical model that is about 56 mW for the clock pins alone, which is above
the power that the grid is sized for (estimate).

Wrapper sequence on the final netlist
-------------------------------------

The exit criterion asks for the wrapper sequence to run on the final netlist
in under 20,000 WRCK cycles. Sign-off's gate-level simulation runs the
testbench's wrapper test (``test=wrapper``) on the final netlist with the
project's model of the register file, and the test prints the count as
``FIGURE wrapper_cycles``. It counts the rising ``wrck`` edges from the
start of the first instruction load to the last status bit.

============================================================== ===========
step                                                           WRCK cycles
============================================================== ===========
load ``WS_BYPASS``                                             7
WBY: capture, 32 shifts                                        36
load ``WS_EXTEST``                                             7
clock switch, with ``clk`` running                             8
WBR: capture the input pins, shift the first pattern in        2,939
WBR: shift the second pattern in and the first out             2,936
``clk`` restarted, still under ``WS_EXTEST``                   8
load ``WS_MBIST_RUN``                                          7
wait for the march                                             100
status: capture, 26 shifts                                     30
total                                                          6,078
============================================================== ===========

The steps take more cycles than the minimum shown earlier, because the
testbench starts each load and each data register access with an idle cycle
and puts idle cycles between a capture and the shift that follows it (one in
an instruction load and two in a data register access). ``clk`` is stopped
while the WBR shifts. The status is read again until done is set, at most
40 times, but the march is over long before the first read.

Along the way the test checks that every WIR capture shifts out 001, that
the WBY captures 0 and passes 31 bits with one cycle of delay, that the
input cells capture their pins and the output pins show their cells under
``WS_EXTEST``, that the first pattern comes out unchanged, and that all 13
macros report done and pass with the same number of clock edges on each.
``wr_so`` must change only on falling edges of ``wrck``.

The count was 6,078 on the signed-off layout (clean-checkout run). The
falling-edge ``wr_so`` does not change it, because ``wr_so`` still shows bit
0 of the register in the same cycle as before, and the testbench still gives
6,078 with the new register (``runs/bench_clock_activity.rst``). On the
final netlist of release 1.1, sign-off's gate simulation printed 6,078 in
all four of its ``test=wrapper`` runs (three random starts and all ones), on
the synthesized netlist too (``runs/release_1_1.rst``).

What the tester holds
---------------------

``wrstn`` is high in every test mode, after its power-up pulse.

===================== ================== ================= ================== ===================================
mode                  ``clk``            ``ring_clk``      ``wrck``           other pins
===================== ================== ================= ================== ===================================
``WS_EXTEST``         runs for the       free              50 MHz             ``rst_n`` high for the control
                      switch, then free                                       outputs, ``scan_en`` free
``WS_INTEST``         runs for the       runs              50 MHz             ``rst_n`` and ``ring_rst_n`` high,
                      switch, then free                                       functional inputs free
``WP_INTEST`` shift   100 MHz            pulsed with       free after the     ``scan_en`` high, ``rst_n`` and
                                         ``clk``           load               ``ring_rst_n`` high
``WP_INTEST`` capture 800 MHz launch     100 MHz, in       free after the     ``scan_en`` low, functional and
                      and capture        captures of its   load               ring inputs at the pattern's values
                                         own
``WS_MBIST_RUN``      800 MHz            free              50 MHz to read     ``rst_n`` free
                                                           the status
===================== ================== ================= ================== ===================================

"Free" means that the pin has no effect in that mode and may be held or
driven. ``rst_n`` and ``ring_rst_n`` must stay high under ``WP_INTEST``
because the core and ring resets come from unscanned synchronizers, and a
low reset would turn every capture into a reset.
