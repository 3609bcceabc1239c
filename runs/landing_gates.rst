Landing gates on the placed design
==================================

Every landing must stop on four kinds of fault before any later work is spent
on it: an unconstrained endpoint, a constraint that matches nothing, an
illegal macro and an unconnected supply. ``flow/scripts/check_gates.tcl``
checks all four on ``7_place.odb``, once for each of the five modes, and
``make check-gates`` fails if any mode fails. The check of the floorplan and
scan targets depends on it, so ``make check-floorplan`` runs it too.

The gates read the placed design rather than the global placement, because
the grid check needs every cell on its row. At ``6_scan_stitch`` the grid
check reported 67,805 parts of VDD cut off from the grid and 201 cells lying
over macros, all of them unlegalized cells, which would make the gate fail on
every good landing.

What each gate does
-------------------

============================ ==================================================
gate                         fails when
============================ ==================================================
empty queries                any ``get_*`` of the constraint file returns
                             nothing while it is read, with ``-quiet`` or not
check_setup                  any finding of ``check_setup``, except inputs
                             without a delay that a ``set_max_delay -from`` on
                             the port bounds (the three asynchronous resets)
macros fixed                 a macro is not placed with a fixed status
macros in the core           a macro's box leaves the core area
macros on the grid           an origin off the manufacturing grid or off the
                             site grid across, or a signal pin off the M4
                             tracks
overlaps                     a macro overlaps another macro or a placed cell
supply pins                  a power or ground pin of any instance is not on
                             VDD or VSS
grid                         ``check_power_grid`` fails on VDD or VSS
names                        an instance and a net share a name, which a
                             Verilog netlist cannot hold
============================ ==================================================

The names gate came later, after the first sign-off of a routed design
stopped on such a name (``first_route.rst``); on that placement it reported
525 of them. On the current design all 55 items pass (11 in each of the 5
modes), in about 15 s.

Faults
------

``make check-gates-faults`` builds one faulty copy for each fault under
``build/ssu/gate_faults/`` with ``flow/scripts/gate_faults.tcl``, runs the
gates on it in all five modes, and fails if any fault goes unnoticed. It took
1 min 30 s. Every fault was found:

===================== ============================================ ===============================
fault                 how it is made                               gates that failed
===================== ============================================ ===============================
sdc_unmatched         ``set_load`` on a missing pin of ``u_wbuf``, bist alone: 1 query matching
                      in the bist mode only                        nothing
sdc_unconstrained     the L1 budget dropped from the functional    func, capture, bist: 614
                      modes                                        outputs without a delay,
                                                                   ``l1_ready`` unbounded
macro_off_grid        westmost macro moved 10 nm east and 10 nm    all modes: off the site grid,
                      south                                        pins off the M4 tracks
macro_outside         westmost macro moved 2.016 um north          all modes: outside the core,
                                                                   grid check on VDD
macro_overlap         second macro moved over the first            all modes: one overlap
macro_unfixed         westmost macro set to PLACED                 all modes: not fixed
supply_pin            VDD pin of one INVx2 disconnected            all modes: one supply pin
supply_grid           the VSS rail nearest mid-height removed on   all modes: ``check_power_grid``
                      M1 and M2 with its vias (155 shapes)         on VSS (522 cell pins cut off)
===================== ============================================ ===============================

Two faults first went unnoticed, and the test made us change them, not the
gate. A macro moved by 10 nm north also left the core, since the macros stand
flush with its edge, so the off-grid fault now moves it south. Removing one
M1 rail alone left every cell connected through the M1 enclosures of the
rail's V1 array, which ``check_power_grid`` rightly counts as connected, so
the grid fault now removes the whole rail with its vias.

Early sign-off on the placed DEF
--------------------------------

``signoff run signoff/ssu.toml --early build/ssu/7_place.def -j 4`` on the
current placement (72,295 cells after synthesis, 83,662 placed) gave
SIGNOFF PARTIAL in 18 min 17 s of wall time:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 15 s
    PASS  exceptions   3 of 3 items passed, 1083 s
    PASS  constrained  40 of 40 items passed, 1085 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n, wrstn
    PASS  sdc          49 of 49 items passed, 1095 s

Nearly all of the time goes to timing the five modes at both corners.
