Closure: bump array, 2:1 die and the falling-edge wr_so
========================================================

After the clean-checkout sign-off of 0e439ad a reading of the design as a
hand-off to the chip found five faults (design review rows C1 to C5). Three
of them changed what had been signed off: the power grid's feed, the outline
and one wrapper register. This record covers the changes and the check run
that decided the design was ready for the release run
(``runs/release_1_0.rst``).

Bump array and grid (C1)
------------------------

The drop sources had held 16 pads a rail, a VDD pad in every 25 um row. A
bump array at the specification's 50 um pitch, with neighbouring bumps of
either rail 50 um apart in a checkerboard, puts eight bumps over the die.
We centre the die between four sites, so the sites are at x = 29.22 + 50i,
y = 27.11 + 50j um, VDD where i + j is even, and take a 25 um pad (half the
pitch). Each bump feeds the M9 straps of its rail under the pad at five
points 5 um apart along each strap (85 points for VDD, 80 for VSS).

The grid-only estimate at the floorplan (``make ir-estimate``, 15 mW of
logic spread over the rows and 1.92 mW a macro at 0.7 V) led each change:

================================================ ========== ==========
grid, on the new bump map                        VDD        VSS
================================================ ========== ==========
as signed off (M8, M9 1.6 um at 8 um a rail)     2.00%      2.80%
M8, M9 2.0 um at 1.0 um spacing (6 um a rail)    1.49%      2.23%
macros with their own M6 and M7 straps           1.04%      1.35%
================================================ ========== ==========

With the first grid the worst points were the macros, 4 to 6 mV below the
logic beside them (VSS 15.6 mV at macro 11, its neighbours 3 to 9 mV). Wider
M8 and M9, which carry nothing else, took a fifth to a quarter off the
drop. The macros' excess was in their own connection: the core's M7
straps, 10.8 um apart for each rail, cross a 6.08 um macro once or not at
all, and its M6 straps carry the current sideways to them. M6 and M7 straps
at 2.7 um for each rail in the macro grid took it away. The bump count was
not changed.

The floorplan check now holds every feed point in signoff/ssu.toml to a
pad of the array, with the rail of its site. On the old 16-pad map it fails:

::

    FAIL 96 VDD feed points under 4 bumps of the 50 um array, 86 off it
    FAIL 96 VSS feed points under 4 bumps of the 50 um array, 85 off it
    check_floorplan: 2 failed

Die (C3) and wr_so (C2)
-----------------------

The die is 386 rows high, 208.44 x 104.22 um, exactly 2:1 and 21,724 um2.
The core keeps its frozen size less one site (201.636 x 100.98 um, 51.9% at
the start), so that both side margins are whole sites (3.402 um), with six
rows above and below.

``wr_so`` leaves a falling-edge register on ``wrck``, reset with the
wrapper. The RTL change gave a new netlist: 66,477 cells and 11,872
registers against 66,496 and 11,871, with synthesis's own estimate of the
worst slack at -715 ps against -884 ps. The ``clk`` to ``wr_so`` port bound
went, and synthesis now bounds its core clock to ``wrck`` as the layout
constraints bound ``clk``. Under case analysis the last boundary register
no longer reaches the ``wr_so`` register outside the serial instructions,
so the crossings check found nothing for that entry and it went too. The
scan outputs' crossing entry names the ring registers that end chains in
the new stitching.

Flow and check run
------------------

The flow took 37 minutes from synthesis to GDS (4 threads, 8 for
placement), with the own checks passing:

::

    PASS die 208.440 x 104.220 um is 2:1
    PASS 85 VDD feed points under 4 bumps of the 50 um array, 0 off it
    PASS 80 VSS feed points under 4 bumps of the 50 um array, 0 off it
    PASS port band, 17 um deep, at 59.7% (65% at most)
    PASS chains of 367 to 368 flops (within 2%)
    PASS SLVT 2329 of 79996 cells, 2.9% (35% at most); LVT 4964, RVT 72703

Global routing ended with 318 tracks over capacity on about 300 gcell edges,
against 19 before, since the macros' M6 and M7 straps take tracks over the
macro row. Detailed routing then ended with no violation.

``signoff run --only`` with every check except the function checks and the
constraint audits (``-j 10``, 40 minutes) passed all it ran but two. The
crossings check failed on the two entries above, which were then mended
(``--only crossings`` then passed 15 of 15); goals failed only for want of
the bench's figures, which that selection did not run.

=============================== ====================== =====================
figure                          clean run of 0e439ad   this check run
=============================== ====================== =====================
setup, func at SS               +46.7 ps               +44.8 ps
hold at FF (worst mode)         +7.5 ps                +8.1 ps
hold at SS                      +26.5 ps               +26.3 ps
drop VDD / VSS (estimate)       1.45% / 1.49%, 16 pads 1.36% / 1.59%, 4 pads
power at TT (estimate)          42.16 mW               41.84 mW
die                             206.01 x 105.30 um     208.44 x 104.22 um
die area                        21,693 um2             21,724 um2
utilization at start, routed    51.9%, 61.9%           51.9%, 61.9%
DRC, router violations          0, 0                   0, 0
=============================== ====================== =====================

The worst drop is at macro 11 for VSS (11.1 mV at 185.8, 93.6 um) and at
macro 6 for VDD (9.5 mV), against the 2.4% (15 mV at 0.63 V) that the
workload may drop. Drop and power rest on the register file's typical-only
view and are estimates.

Worst paths (C5)
----------------

The five worst setup endpoints at SS in ``func`` (sign-off's slack of the
check run; cells counted on the path in the flow's own timing of the same
database, buffers included) all run from the sequencer port registers
through the address stage:

======================================== ============================== ======= =====
start (C0, ``ssu_seq_port``)             end                            slack   cells
======================================== ============================== ======= =====
``fields_q[9]`` (base bit)               ``u_agu.held_first[4]`` (C1)   +44.8   29
``fields_q[8]``                          ``u_agu.held_first[14]`` (C1)  +55.8   31
``fields_q[1050]`` (index)               ``u_agu.held_first[6]`` (C1)   +56.3   23
``fields_q[8]``                          ``u_tlb_port.request_q[431]``  +57.4   29
``fields_q[9]``                          ``u_tlb_port.request_q[63]``   +59.8   31
======================================== ============================== ======= =====

Each is the 48-bit scaled add of C1 and what follows it in the same cycle:
the line compare of every slot pair that picks each line's first slot
(``held_first``) and the VPN into the ``tlb_req`` port registers. The worst
hold endpoint at FF is a sequencer input, ``seq_index[416]`` into
``u_seq_port.fields_q[954]``, at +8.1 ps, where the port's minimum input
delay of 0 meets the port register through its hold buffer.

At the next speed grade C1 would change first. Its add and its line
compares would go into two cycles, with the add registered and the compares
and the line count in the next cycle. The stall decision would then come a
cycle later, so ``seq_ready`` would have to be computed two cycles ahead.
The DTLB request can leave a cycle later without touching the fixed round
trip.

Release run
-----------

The release run of d5e47ff (``runs/release_1_0.rst``) rebuilt this layout
from a clean checkout with the same DEF and netlists, and its whole sign-off
gave the figures of the check run's column above, with the constraint audits,
port skew and the function checks included.
