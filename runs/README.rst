Runs
====

Each run that decided something has a record beside this file. The table
gives the figures of every run at the last stage it reached. Slacks are for
the functional mode at the slow corner, in ps; before the clock tree they are
taken with ideal clocks. Area is that of all cells and macros in um2.

========================= ============= ===== ======= ===== ======== === ======
run                       stage reached WNS   TNS     hold  overflow DRC area
========================= ============= ===== ======= ===== ======== === ======
trial synthesis, 16 slots synthesis     -79   -7,711  n/a   n/a      n/a 10,920
trial synthesis, 8 slots  synthesis     -105  -30,748 n/a   n/a      n/a 11,321
first trial, earlier RTL  placement     +65.2 0       +2.8  0.099    n/a 12,634
first placement           placement     +61.1 0       +27.7 0.100    n/a 12,895
first route               GDS, sign-off +89.0 0       +8.0  46       0   12,655
route with the fixes      GDS, sign-off +44.8 0       +9.7  48       0   12,608
clean checkout, 0e439ad   SIGNOFF PASS  +46.7 0       +7.5  48       0   12,608
2:1 die, bump array       GDS, sign-off +44.8 0       +8.1  318      0   12,595
release 1.0, d5e47ff      SIGNOFF PASS  +44.8 0       +8.1  318      0   12,595
grid for worst alignment  GDS, sign-off +44.7 0       +9.8  358      0   12,650
spares, first trial       global route  +19.8 0       +10.5 507      n/a n/a
spares fixed, pin strips  GDS           +51.0 0       +8.4  423      0   12,756
keep-outs widened         global route  +38.9 0       +10.7 439      n/a n/a
westmost macro corner     GDS           +66.2 0       +8.6  210      0   12,735
slew repair               GDS           +61.6 0       +8.6  210      0   12,855
port band at 85%          GDS           +33.8 0       +8.9  580      0   12,887
release 1.2 layout        GDS           +39.1 0       +10.0 423      0   12,905
record run, 1.2 layout    GDS, sign-off +56.5 0       +8.1  423      0   12,905
release 1.2, 8bbaf91      SIGNOFF PASS  +56.5 0       +8.1  423      0   12,905
1.3 change on 1.2 layout  GDS, sign-off +56.5 0       +9.4  407      0   12,905
record run, 1.3 layout    GDS, sign-off +56.5 0       +9.4  407      0   12,905
release 1.3, e3ebad9      SIGNOFF FAIL  +56.5 0       +9.4  407      0   12,905
release 1.3, de331a1      SIGNOFF PASS  +56.5 0       +9.4  407      0   12,905
1.3 sources laid out anew GDS           +37.9 0       +8.3  202      0   12,886
release 1.4 layout        GDS           +23.9 0       +8.0  551      0   12,785
record run, 1.4 layout    GDS, sign-off +48.8 0       +5.7  551      0   12,785
release 1.4, 05589f8      SIGNOFF PASS  +48.8 0       +5.7  551      0   12,785
bench at 8 slots, 1462682 SIGNOFF PASS  +48.8 0       +5.7  551      0   12,785
========================= ============= ===== ======= ===== ======== === ======

Synthesis slacks count wires by fan-out alone. Synthesis area is by Liberty,
placed area by LEF (the macros are 82.4 um2 in Liberty and 102.1 um2 in
LEF). Before routing, overflow is the global placer's; for a routed run it is
the global router's count of tracks over the adjusted capacity, and DRC is
the detailed router's count of violations. Routed slacks are extracted, and
hold is the worst over all five modes at both corners. The slacks of the
clean checkout, the 2:1 check run, the releases, the record runs and the
1.3 change are sign-off's own, as are those of the grid for the worst
alignment; the others are the flow's. For the 1.3 layout, overflow is that
of a fresh global route of the routed design, since its own routing was
incremental.

Records:

* ``synthesis_trial.rst``: the matrix width at 16 and 8 slots.
* ``first_placement.rst``: floorplan, grid drop estimate, scan chains and the
  first placed slack.
* ``landing_gates.rst``: the landing gates, the faults they were seen to
  find, and early sign-off on the placed DEF.
* ``first_route.rst``: clock tree, register file clocks, routing, GDS and
  the first whole sign-off.
* ``route_signoff.rst``: the route with the fixes that sign-off asked for,
  and its sign-off.
* ``clean_signoff.rst``: ``make signoff`` from a clean checkout after RTL
  freeze, the first whole sign-off to finish, with SIGNOFF PASS.
* ``closure.rst``: the bump array at the specified pitch and the grid sized
  for it, the 2:1 die, the falling-edge ``wr_so``, the check run that
  passed them and the worst paths.
* ``bench_clock_activity.rst``: the bench's checks of ``wr_so`` and of the
  macro clocks, with the mutant run.
* ``liberty_check.rst``: the Liberty views against the flat block.
* ``release_1_0.rst``: the release run of 1.0.
* ``release_1_1.rst``: the release run of 1.1.
* ``bump_alignment.rst``: the drop at every alignment of the bump array,
  the grid for the worst one and sign-off's drop there.
* ``spares_decap.rst``: spare modules and decap, the westmost macro's
  corner, the slew repair for the Liberty view, the port band, and the
  checks' faults.
* ``drc_markers.rst``: the DRC deck's stock-rule markers of 1.0, 1.1 and
  1.2, rule by rule.
* ``release_1_2.rst``: the release run of 1.2.
* ``eco_1_3.rst``: the release 1.3 change in metal on the 1.2 layout, its
  stage, the spares it took, the tests of the review rows and its first
  sign-off.
* ``release_1_3.rst``: the record run and the release runs of 1.3, and the
  comparison with 1.2.
* ``release_1_4.rst``: the four faults of 1.3 and their fixes and tests, why
  1.4 is laid out anew, its record run and release run, and the comparison
  with 1.3.
* ``matrix_8_slots.rst``: the bench, coverage and mutants at 8 matrix
  slots in CI, and the fault in the second pass that they find.

``signoff.csv`` holds the main figures of the record runs of the release
1.4 layout (rows ``ssu``) and of the 1.3 change (rows ``ssu_eco``, kept with
the change's configuration), as ``signoff run --record`` wrote them; the record check holds
later runs to within 2% of them. ``ir_alignment.tsv`` and
``ir_alignment_map.txt`` hold the drop sweep of the current layout and
``ir_alignment_1_0.tsv`` that of release 1.0's, as ``make ir-sweep`` wrote
them.
