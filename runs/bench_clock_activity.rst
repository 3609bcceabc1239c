Bench: falling-edge wr_so and macro clock activity
==================================================

Two changes to the design needed the testbench to follow. ``wr_so`` now
leaves a register on the falling edge of ``wrck``, and the power figure of the
block rests on the clock gates of the 13 register files, which until now no
test could see. Before this work two mutants that only add clock edges
survived sign-off's mutant runs, and ``test=wrapper`` failed on the new
``wr_so``.

Wrapper serial output
---------------------

The bench used to read ``wr_so`` a quarter period after the rising edge of
``wrck``. With the falling-edge register it then sees the previous bit, and
``test=wrapper`` stopped on it:

::

    ERROR at 226.025 ns (cycle 181): WIR capture shifted out 011, expected 001
    ERROR at 986.025 ns (cycle 789): WBY bit 2 shifted out 0, expected 1

The bench now strobes ``wr_so`` in the time step of each rising edge, before
the design sees the edge, which is where the next wrapper of a chain takes it.
A serial step therefore returns the bit that the previous step's shift moves
out, and the WIR load, bypass, boundary register and status reads index their
results one step later. The bit order at the pins has not changed, and the
wrapper sequence still takes 6,078 ``wrck`` cycles (``FIGURE
wrapper_cycles``), well under the 20,000 allowed.

A new monitor fails the run when ``wr_so`` changes anywhere but at a falling
edge. The one exception is while ``wrstn`` is low, because the register is
cleared asynchronously. With the previous wrapper (combinational ``wr_so``)
the data still comes out right, and the monitor alone stops
``test=wrapper`` and ``test=resets``:

::

    ERROR at 161.025 ns (cycle 129): wr_so changed to 1 away from a falling wrck edge (wrck 1)

The scan shift test drives its inputs on falling edges, the same edge on
which ``wr_so`` now changes, so it too takes ``wr_so`` just before the
following rising edge. On a copy of the synthesized netlist that already has
the falling-edge register, the old strobe read ``010`` for the WIR capture
and the new one reads ``001``. ``tests/reset_tb.sv`` does not look at
``wr_so`` and is unchanged, and ``make reset-check`` passes.

Macro clock counts
------------------

``sim/fakeregfile_32x46.sv`` now counts the rising edges of ``rclk`` and
``wclk`` of each macro into ``macro_clock_pkg``. A macro finds its number k
in its instance path, in the ``g_macro[k]`` block of the RTL or in the escaped
flat name of a netlist (``\u_wbuf.g_macro[1].u_sram.u_macro``). The bench
fails if the 13 numbers are not found exactly once each. It reads the counts
only at its strobe, 10 ps before a ``clk`` edge, so a count is never read
while some macros have seen an edge and others not.

The reference model works out each macro's clocks from the lines that the L1
takes. The stores whose bytes a line carries (or overwrote within it) are the
stores merged into that entry, in acceptance order. For each of them we open
the write clock of every macro that holds one of its bytes, and of every
macro that holds a byte of a granule the entry did not hold yet, because a
first granule write rewrites all eight valid bits. When the line leaves, the
read clock of every macro with a byte in the entry's granules opens once.

===================== ==================================================== ================================
check                 compared                                             when
===================== ==================================================== ================================
clock counts          rclk and wclk edges of each macro against the        every drain, from the last
                      reference model                                      drain or restart of the core
idle                  no edge on any macro clock                           20 cycles after each drain
BIST                  equal and non-zero rclk and wclk counts on all 13    a BIST started from an idle
                      macros                                               core, once done is read
===================== ==================================================== ================================

A reset, a test instruction or a BIST makes the count unknown, so the
comparison waits until the core is running again from empty, and a BIST
started with lines in the buffer is not compared. Every run must compare at
least one window, and ``test=wrapper`` must compare the BIST that follows
EXTEST. On the RTL all 12 runs pass and took 6.8 s together. Each run
compared between 2,541 and 31,467 read clock edges (``test=ordering`` and
``test=malformed``), and the BIST gave 448 read and 448 write edges on every
macro.

We tried the checks by hand on scratch copies of the RTL first:

============================================= ================================
change                                        runs failing (of 12)
============================================= ================================
read clock gate of macro 1 held open          12
write clock gate of macro 7 held open         12
write clocks also opened for granules that    5 (backpressure, ordering,
the entry already holds                       random, reuse, ring)
``cfl_active`` loaded in every cycle          0
============================================= ================================

The third change leaves the write mask as it was, so nothing new is
written, and it was seen only as one to three extra write edges on some
macros:

::

    ERROR at 4723.125 ns (cycle 3779): macro 11: 39 write clock edges since the last drain, the lines taken imply 38

Mutants
-------

``signoff run signoff/ssu.toml --only mutants`` drew the same mutants as the
run before this work, but for one control mutant whose line in the wrapper
went with the falling-edge register. Both it and its replacement are caught.
Mutant 14, the read clock gate of macro 1 held open, is now caught (sign-off
names ``test=reuse``, the first run to fail):

::

    ERROR at 983.125 ns (cycle 787): macro 1: 20 read and 0 write clock edges in 20 idle cycles
    ERROR at 983.125 ns (cycle 787): macro 1: 699 read clock edges since the last drain, the lines taken imply 96

=========== ================== ==================
draw        before             after
=========== ================== ==================
all         28 of 30 (93.3%)   29 of 30 (96.7%)
control     19 of 20 (95%)     19 of 20 (95%)
=========== ================== ==================

Two mutants survive.

Mutant 21 inverts bit 0 of the reset value of the spacing counter in
``ssu_agu``, so the counter leaves reset at 1 instead of 0. It counts down in
every cycle, so it is back at 0 one cycle after the reset ends. No micro-op
can reach C1 that early, since ``seq_ready`` waits for the configuration
fetch, and the mutant was a survivor before this work as well.

Mutant 103 loads ``cfl_active`` in every cycle instead of only when
``xlt_valid`` is high. No check within the bench's rules can see it. The
merge stage reads ``cfl_active`` only in the cycle when ``cfl_valid`` is high,
and both versions load it at the edge before that cycle from the same
``xlt_active``. ``xlt_active`` changes only at the edges where ``xlt_valid``
rises, so the register even holds the same value in both versions, except
after a reset that catches a micro-op just before the conflict stage. Even
then nothing reads it, so no port and no macro pin changes. What the mutant
adds is the clock power of 16 flops, which the bench cannot measure. Reading
the register would need a reference into the design, which the rules forbid,
and the scan chains that could shift it out exist only in the netlist. The
hand run above with the same change passed all 12 runs.

Coverage is 98.4% of lines (817 of 830) and 97.9% of branches (333 of 340),
against 812 of 825 and 331 of 338 in the last run before. The same seven
branches are open, and the two new branches of the falling-edge register are
covered.

Not yet run
-----------

Sign-off's gatesim could not run, because both netlists are being rebuilt.
In the simulator we ran all 12 runs on a copy of the synthesized netlist
that already has the falling-edge ``wr_so``, and they passed, with the macro
numbers found from the escaped names. On the last final netlist, which still
has the combinational ``wr_so``, the clock counts of ``test=workload``,
``test=reuse`` and ``test=ordering`` passed and ``test=wrapper`` failed only
on the ``wr_so`` monitor, as it should. The scan shift test compiles, but
its chains were not measured, since the chain listing belongs to the
netlist being rebuilt.
