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
========================= ============= ===== ======= ===== ======== === ======

Synthesis slacks count wires by fan-out alone. Synthesis area is by Liberty,
placed area by LEF (the macros are 82.4 um2 in Liberty and 102.1 um2 in
LEF). Overflow is the global placer's; no run has been routed yet.

Records:

* ``synthesis_trial.rst``: the matrix width at 16 and 8 slots.
* ``first_placement.rst``: floorplan, grid drop estimate, scan chains and the
  first placed slack.
