Release 1.3 change: the idle drain from 16 cycles, in metal
============================================================

Cause
-----

The drain started its idle flush once 64 cycles had passed without a write
into the buffer, so the last stores of a burst waited about 70 cycles for the
L1 when the sequencer went quiet. Release 1.3 starts it after 16. The base
layers of 1.2 are taped out, so the change is made from the spares that they
hold. In ``ssu_drain`` the term was ``idle_cycles[6]``, read by the pick
decision and by the flush register's next state. The patch reads
``idle_cycles[6] || idle_cycles[5] || idle_cycles[4]`` in both places and
leaves the counter, which still stops at 64. Synthesis of the patched RTL
(``make eco-synth``) maps the new term to an AND3 of the three counter flops'
inverted outputs, which feeds the same two readers as bit 6's QN did.

The change stage
----------------

``flow/scripts/eco.tcl`` runs on ``build/ssu/10_route.odb``, which the
unchanged 1.2 scripts rebuild (a clean clone of 8bbaf91 gave a byte-identical
DEF, sha256 0658dd95...). Its steps:

1. find the counter flops by name and their QN nets;
2. sort the inputs on bit 6's net: a scan input, or a gate whose fan-out
   reaches only counter flops, stays; the rest read the term;
3. rank the spare modules of the spare list by distance from the centre of
   the flops and readers, and take the first with a free NAND2, inverter and
   NOR2 (all inputs on its tie net, output open);
4. lift dont_touch on the spare and its tie net while each pin moves, wire
   ``NAND2(QN4, QN5)``, ``INV(QN6)`` and ``NOR2`` of the two, and move the
   readers to the NOR2's output;
5. ``global_route -start_incremental``, destroy the wires of the touched
   nets, ``global_route -end_incremental``, ``detailed_route``.

::

    eco: term sink _083599_/B2 (AO221x1_ASAP7_75t_R) on _004270_
    eco: term sink _068421_/B (AND5x1_ASAP7_75t_R) on _004270_
    eco: kept on bit 6: _080008_/A, u_conflict.cfl_age\[3\]$_DFFE_PP_/SI
    eco: centre of the change at (146.20, 70.88) um
    eco: module spare_50, 11.3 um from the centre: spare_50_nand_0, spare_50_inverter_0, spare_50_nor_0
    eco: wires taken off: _004268_, _004269_, _004270_, spare_50_tie_low
    [INFO DRT-0199]   Number of violations = 0.
    eco: every changed net is routed

The stage takes 17 s, and ``make eco-handoff`` (the stage, extraction and
timing of every mode at both corners, GDS, Liberty at three corners and the
spare list) about 2 min 10 s on 15 cores.

What failed on the way
----------------------

* Register names keep the netlist's escaped brackets, so the first query
  found no counter bit.
* The spares and their tie nets are dont_touch (ODB-0370, ODB-0372): the
  stage now lifts the flag around each pin move.
* The 1.2 bench on the 1.3 RTL failed ``test=resets`` and ``test=ring``,
  whose windows for "no line below the threshold" were 40 cycles, longer
  than the new idle wait. The patched bench moves every such window under 27
  cycles and adds the idle drain test; a thirteenth run broke the bench's
  limit of 12, so the test opens the ordering run.
* A fresh global route of a routed database routes nothing, since every net
  has wires; the overflow script takes the signal wires off in a session
  that saves nothing.

Tests of the review rows
------------------------

The review's rows E1, E2 and E4 got checks in the patched bench's idle
drain test, which opens the ordering run and runs alone as
``+test=idle_drain``. With w the edge of the last write, each check wants
every line new on the ``l1_`` pins in exactly its cycle and no other line
up to a later cycle:

===== ================================================ ==================
row   case                                             lines offered from
===== ================================================ ==================
E1    threshold 2, writes at w-1 and w                 w+4 and w+20
E2    threshold 0, then 1, one write at w              w+4
E4    line written as the flush ends (cycle w+21)      w+20 and w+41
===== ================================================ ==================

Each was seen to fail on a wrong copy of ``ssu_drain`` in a scratch folder,
with the bench of these checks in the simulator:

========================================================= ==============
change to the drain                                       checks failed
========================================================= ==============
the 1.2 term ``idle_cycles[6]``                           E1, E4
threshold compare ``>`` in place of ``>=``                E1, E2 at 1
picked entries count against the threshold                E1
the flush's empty test sees the line being written        E1, E4
threshold 0 turned off                                    E2 at 0
the flush ends a cycle late                               E4
========================================================= ==============

The bench without them passed the second, third, fifth and sixth. The whole bench
passes 17 of 17 items with the same figures (dense window 705 to 3,205 ns,
one-line rate 100%, probe answer 4 cycles, wrapper 6,078 cycles). The new
parts draw on the bench's random stream, so the ordering run's random part
that follows now sends 393 micro-ops against 381.

After the release runs, ``test=resets`` gained a check of a ring reset
while ``rst_n`` holds the core with ``clk`` stopped, at eight points of a
snapshot handshake: every capture must read zero counts. It catches a
mutant that the first release run left alive (``runs/release_1_3.rst``).

Results
-------

Sign-off of ``signoff/ssu_eco.toml`` without the function checks (23 checks,
59 min, ``-j 12``) and the frozen check (``--only frozen,goals``), on the
layout that ``make eco-handoff`` built from the tree of commit f87cad7; the
bench from commit 6d86ccc.

================================== ============== ==============
figure                             1.2            1.3
================================== ============== ==============
spare cells used                   0              3 (spare_50)
cells added, removed, resized      n/a            0, 0, 0
cells moved                        n/a            0
nets rerouted                      n/a            7 (plan 7)
frozen base layers, clock tree     n/a            0 changes
signal wire (router)               706,724 um     706,759 um
vias (router)                      968,094        968,121
overflow, fresh global route       375            407
router violations                  0              0
setup, worst at SS (sign-off)      +56.5 ps       +56.5 ps
hold, worst (sign-off)             +8.1 ps        +9.4 ps
setup through the term at SS       +234.6 ps      +175.0 ps
power at TT, densest workload      42.44 mW       42.44 mW (estimate)
drop at the worst alignment        passes         passes
DRC stock-rule markers             90,753         90,756
================================== ============== ==============

The 1.2 column is release 1.2's run (``runs/release_1_2.rst``) except the
overflow, wire, vias and the slack through the term, which come from the
same development build as 1.3. The flow's own worst slacks per mode and
corner did not move (func SS setup +39.1 ps and hold +30.7 ps, FF hold
+10.0 ps, both builds). The fresh global route is not the flow's own first
route (423 tracks in 1.2): it routes the finished design. The change's
incremental route reported no overflow of its own, and the 32 more tracks of
the fresh route come from a different order of rip-up with three more nets.

Own checks on the 1.3 layout (``make eco-checks``): equivalence of the
patched RTL with its synthesis (14 s) and of that netlist with the routed
one at ``scan_en`` 0 (38 s), the four-state reset check, scan shift through
all 32 chains (29 of 367 and 3 of 368), the floorplan check on the routed
design (3 spares in use, none open or tied), SLVT 3,085 of 83,165 cells
(3.7%), the Liberty views 30 of 30 at SS, TT and FF.

Later runs
----------

The whole sign-off of the configuration, coverage, mutants and the gate
simulation of the patched bench included, passed in the record run and in
the release run, with the same figures as above (``runs/release_1_3.rst``).
