Spares, decap and the westmost macro's corner
=============================================

Release 1.2 adds 65 spare modules and fills the row gaps with decap. The
spares stand on a 10 x 5 lattice of 20 um tiles, with two modules in the 15
tiles where the conflict matrix, the merge stage or the tags hold 100
registers or more (design specification, section Spare cells and decap).
Every run below rebuilt the layout from the spare stage on, or from global
placement for the last, with the grid, RTL and constraints of 1.1. We judged
each at global route, and routed only those whose overflow and slack were
worth it.

First trial
-----------

The first trial placed each module at its tile's centre and let detailed
placement legalise it with the other cells before fixing it. Global routing
then overflowed 507 tracks, against 358 in 1.1, and 382 after the repair on
the global routes (275 in 1.1). The congestion map put most of the rise
where 1.1 had its own hot spot, beside the westmost register file's west pin
edge (x 62 to 66 um, y 75 to 101 um), in horizontal tracks:

::

    violation type: Horizontal congestion
        srcs: net:_000837_ net:_007500_ net:_011873_ ...
        comment: capacity:13 usage:17 congestion:4
        bbox = (64.9800, 85.5000) - (65.5500, 86.0700) on Layer -

Two modules stood there, one 4 um in front of that macro's pins and one in
the channel at the next pair's pins. Legalisation had also mixed the
modules' cells with their neighbours', up to 8 um away.

Keep-outs for the modules
-------------------------

The second trial placed each module on free sites of two rows, clear of taps,
and fixed it before legalisation, so that the other cells move round it. It
kept the modules out of the strip in front of every macro's pin edge (10 um,
or up to the facing macro), so the tiles over the macro row got their
modules in the row below it. Overflow fell to 423 (320 after repair). A third
trial also extended the strips 10 um below the macros and kept a 2 um
corridor under the macro row, and gave 439 (321). The rise over 1.1 stayed
in the same place in all three, and the congestion's nets were mostly the
merge logic's own (AO332 and AND2 gates at x 63 to 67 um, y 78 to 85 um), so
the modules' places were not its main cause. We kept the second trial's
keep-outs, which the wires and hold buffers at the pin edges need anyway.

The westmost macro's corner
---------------------------

The westmost register file has no partner, so its pin edge faces the open
standard-cell area, and the merge logic that feeds the macros packs against
that edge and the macro's lower corner, where the macro takes the horizontal
tracks. The fourth trial holds the area within 15 um of that edge and corner
at 75% of the target density during global placement, as the port band is
held. Overflow fell to 210 tracks, 153 after repair, well under 1.1's 358.

=============================== ======== ======== ====== ======
run                             overflow after    setup  hold
                                (tracks) repair   (ps)   (ps)
=============================== ======== ======== ====== ======
1.1, no spares                  358      275      +17.7  +10.7
spares legalised with the rest  507      382      +19.8  +10.5
spares fixed, pin strips        423      320      +38.9  +10.7
strips and corridor widened     439      321      +38.9  +10.7
pin strips and macro corner     210      153      +36.5  +10.0
=============================== ======== ======== ====== ======

Overflow is the global router's count of tracks over the adjusted capacity
after its first routing and after the repair on the global routes; slacks are
the flow's at global route, worst over all modes and both corners. The last
row's run used seven threads, and the release layout was rebuilt with the
flow's eight.

The Liberty view at ``l1_ready``
--------------------------------

The fourth trial, rebuilt with the flow's own thread counts, routed with no
violation and gave +66.2 ps of setup at SS and +8.6 ps of hold at FF in the
flow's extracted timing. A whole sign-off run on it passed every check that
finished but ``crossings`` (below), and we stopped it when the next finding
changed the layout. ``make check-liberty`` then failed one item of 90:

::

    FAIL slow l1_    setup          block   125.95 ps, view   123.64 ps, within 2.00 ps at l1_ready, clk rise

The two timings of the worst ``l1_ready`` path differ only after an AO33x2,
whose output slew is 17.9 ps in the view's timing and 24.9 ps in the
block's. Two other inputs of that gate carry slews of 132 and 194 ps, and
the block's timer gives a gate's output the worst slew of all its inputs,
while the path-based timing behind the view takes the path's own. The
2.3 ps gap built up over the next four stages. In 1.1 the same figure stood
1.76 ps apart. Writing the view with the open timer instead put 21 of the
30 items out, and timing the gate's inputs as switching together moved the
view 3.6 ps past the block the other way, so neither was taken.

The repair on the global routes now keeps 60% of the Liberty slew limit in
hand (128 ps at SS). It buffered 1,450 nets and resized 2,658 cells (0.9%
more area), overflow after repair fell from 153 to 141 tracks, and the view
came to 1.68 ps of the block at ``l1_ready`` and passed all 90 items.

The port band
-------------

The floorplan check on the routed database then failed the port band:

::

    FAIL port band, 17 um deep, at 65.1% (65% at most)

The band was 60.8% placed and 64.3% routed before the slew repair, which put
its share of buffers there too. The specification sizes the band at 65% with
its hold buffers, so the limit holds after routing. Two changes went into the
next run: global placement takes the band at 85% of its target density (it
was 90%), and the spare modules keep out of the band, whose ten modules
(20 um2, 0.6% of the band) move just north of it. The band's cells then lie
within 29 um of a module.

Crossings
---------

The whole run's ``crossings`` check failed on two scan outputs: placement
now ends chains 17 and 23 on ``u_ring.copy_old[10]`` and
``u_ring.node_threshold[0]``, which the listed entry for ring registers into
``scan_out`` did not name. With those names added, ``crossings`` passed 15 of
15 in a run of its own. The stitching by placement picks the chain ends
anew whenever placement changes (the layout with the band at 85% ended
chains 17 to 23 on four other ring registers), but the entry cannot name the
ring as a whole: a bare ``u_ring`` matched no register, and a list of every
scanned ring register failed on the names that end no chain. The entry
therefore names the three registers that end chains in the release layout,
and a new placement may need new names.

The release layout
------------------

Both changes together were tried as well as each one. With the band at 85%
the logic it pushed north went into the westmost macro's corner again, and
global routing overflowed 580 tracks (374 after repair), though the band came
to 62.3%. With the band at 90% and the spares out of it, the overflow was 423
(259 after repair) and the band 64.9%, and that is the release layout. The
first global route thus gives 210 to 580 tracks for small changes of
placement, all in the same corner, and the release's 423 is 65 more than
1.1's 358. After the repair on the global routes it is 259, 16 fewer than
1.1's 275, and detailed routing ends with no violation.

The release layout is built from the floorplan with the flow's own thread
counts, which the release run repeats. The slew repair buffered 1,578 nets
and resized 2,471 cells, and the flow's extracted timing gave +39.1 ps of
setup at SS and +10.0 ps of hold at FF (+30.7 ps at SS). The 15 split tiles
lie over the address stage's conflict columns in the north-west, the
conflict matrix and merge in the centre, and the tags and drain in the east.

=============================== ======== ======== ====== ====== ===========
layout                          overflow after    setup  hold   band routed
                                (tracks) repair   (ps)   (ps)
=============================== ======== ======== ====== ====== ===========
fourth trial, flow's threads    210      153      +66.2  +8.6   64.3%
with the slew repair            210      141      +61.6  +8.6   65.1%
band at 85%, spares out of it   580      374      +33.8  +8.9   62.3%
band at 90%, spares out of it   423      259      +39.1  +10.0  64.9%
=============================== ======== ======== ====== ====== ===========

Slacks here are the flow's extracted ones at SS for setup and FF for hold.

The floorplan check on the routed database passed its 37 items, among them:

::

    PASS starting utilization 52.6% with the spares (52%)
    PASS spares 129.8 um2, 0.64% of the core (1% at most)
    PASS port band, 17 um deep, at 64.9% (65% at most)
    PASS 975 spare cells in 65 modules for 65 lattice points, 0 cells off the module's count, 0 foreign
    PASS 0 spare inputs off the module's tie cell, 0 spare outputs connected
    PASS 0 spare flops without the core clock
    PASS 0 spare flops on a scan chain
    PASS 0 spares within 1.0 um of a macro, in a macro's pin strip, the port band or a blockage
    PASS 0 cells farther than 22 um from a spare module (farthest 20.9 um)
    PASS 0 cells between the macros farther than 31 um from a spare module (farthest 28.1 um)
    PASS 0 cells of the port band farther than 29 um from a spare module (farthest 28.1 um)
    PASS 40712 decap cells, 6168.4 um2 (30.3% of the core), and 926.7 um2 of fillers
    PASS 0 decap or filler cells within 1.0 um of a macro or in a blockage
    PASS chains of 367 to 368 flops (within 2%)

On the routed database the chain trace first stopped on three chains,
because hold repair had put more than eight buffers on some shift paths; the
trace now follows up to 32. The check also read signal wires with a call that
the database has only for unrouted nets, and crashed; routed wires are now
read from the DEF.

``make check-floorplan-faults`` planted nine faults in copies of the placed
and routed databases, and the check failed on each, at the item named (and,
where the fault also moved a module, at the reach items):

::

    spare_missing: FAIL 974 spare cells in 65 modules for 65 lattice points, 1 cells off the module's count, 0 foreign
    spare_untied: FAIL 1 spare inputs off the module's tie cell, 0 spare outputs connected
    spare_on_chain: FAIL 1 spare flops on a scan chain (and the chain items)
    spare_unclocked: FAIL 1 spare flops without the core clock
    spare_far: FAIL 16 cells farther than 22 um from a spare module (farthest 23.5 um)
    spare_in_strip: FAIL 1 spares within 1.0 um of a macro, in a macro's pin strip, the port band or a blockage
    spare_in_band: FAIL 1 spares within 1.0 um of a macro, in a macro's pin strip, the port band or a blockage
    decap_missing: FAIL 0 decap cells, 0.0 um2 (0.0% of the core), and 926.7 um2 of fillers
    decap_in_halo: FAIL 1 decap or filler cells within 1.0 um of a macro or in a blockage

Equivalence with the spares in passed in the equivalence checker for the
placed netlist (88 s, in the CI dry run) and for the routed one (``make
equiv-final``, 67 s), each against the netlist that the floorplan read,
which is itself proved against the RTL.

Decap
-----

The kit's Liberty has no decap cells, so ``make decap-report`` simulates
each of the 15 decap cells from the kit's transistor netlists at TT (0.7 V,
25 C) and SS (0.63 V, 100 C) and totals them over the final DEF:

=========== ====== ========== ============ ============ ============= =============
cells       count  area (um2) C at TT (pF) C at SS (pF) leak TT (nW)  leak SS (nW)
=========== ====== ========== ============ ============ ============= =============
DECAPx10    7,392  2,371.1    39.67        34.41        127.9         152.7
DECAPx6     6,549  1,336.8    21.30        18.51        68.2          81.5
DECAPx4     6,347  925.4      13.93        12.12        44.0          52.5
DECAPx2     11,799 1,032.2    13.40        11.72        40.9          48.8
DECAPx1     8,625  503.0      4.84         4.23         15.0          17.9
all decap   40,712 6,168.4    93.14        80.99        296.0         353.3
=========== ====== ========== ============ ============ ============= =============

Most of the decap is RVT (36,457 cells), as most of the logic is. A decap
cell's transistors have no voltage across their channels, so its only DC
current is gate tunnelling. The model cards give it at about a
two-hundredth of an INVx1's leakage, and it barely rises with temperature
(SS is 1.2 times TT). All the decap together leaks 0.30 uW at TT and
0.35 uW at SS, under a thousandth of a percent of the power figure, so it
changes no power or drop figure. The capacitance, 93 pF at TT, is about
4.6 fF per um2 of core. The model cards hold parameters that the circuit
simulator ignores (``capmod`` among them), and the kit gives no reference
figure to compare with.

CI
--

The CI dry run (``.ci/run`` with an empty HOME on a fresh clone of this
work before the slew repair) took 11 min 47 s, against 25.6 min at 1.1, with every check it ran before.
The early run no longer waits for equivalence and, with ten jobs, took
623 s against 1,286 s. The development build's flow ran beside it for its
first twelve minutes. A second dry run, with the slew repair and
the port band keep-out, passed in 16 min 25 s while the record run's five
constraint audits shared the machine (early run 830 s, mutants 499 s).
The dry run of the committed release, 8bbaf91, with an empty HOME and no
other environment, passed in 8 min 54 s beside the release run's sign-off
(mutants 360 s, constraint audits 436 s).
