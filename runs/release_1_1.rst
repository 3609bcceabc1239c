Release 1.1
===========

Release 1.1 signs off the drop at the worst alignment of the bump array,
with the grid changed for it (``runs/bump_alignment.rst``). The RTL, the
outline, the constraints and the test plan are those of release 1.0.

Run
---

``make -j3 signoff JOBS=15 SIGNOFF_ARGS=--release`` in a fresh clone of
7457c0f, started at 19:08 UTC. Every stage from the RTL to GDS and the
hand-off views, and the own checks, took 20 minutes:

::

    RESET CHECK PASS
    check-gates: 55 items passed in 5 modes
    PASS SLVT 1511 of 80654 cells, 1.9% (35% at most); LVT 4517, RVT 74626
    SCAN SHIFT PASS: 32 chains flushed and measured as listed
    slow: 30 passed, 0 failed
    typical: 30 passed, 0 failed
    fast: 30 passed, 0 failed

The floorplan check passed all 25 items, the two feed point items among
them. The DEF came out byte for byte the same as that of the development
build on which the record run and the sign-off ``ir`` runs of
``runs/bump_alignment.rst`` were made, and ``rebuilt`` found the nine
committed hand-off views equal to the build.

The sign-off command then started at 19:28 with the release bars.
