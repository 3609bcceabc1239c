Checks at 8 matrix slots
========================

With ``MATRIX_SLOTS`` below 16 the conflict matrix compares the slots in two
passes, and ``ssu_conflict`` builds its ``g_two_pass`` branch: the held copy
of the micro-op, the second-pass kills and the merged live masks. At the
built value of 16 that branch is not elaborated, and until now every check,
in CI and in sign-off, built the design at 16. A fault in it therefore
passed CI. One such fault, at ``rtl/ssu_conflict.sv`` line 309::

    old: cfl_live[s] <= lanes_held[s] & ~kill_total[s];
    new: cfl_live[s] <= lanes_held[s] | ~kill_total[s];

makes every byte that a higher slot does not kill live, in inactive slots
too. At 16 slots no output can show it, since the line is not in the
design. At 8 slots it writes bytes that no store holds.

What was missing
----------------

The bench could not run at 8 slots without a hand edit, because its
reference package held the matrix width as a constant of its own. With both
set to 8 in a scratch copy of fbc8333, eleven runs passed and
``test=ordering`` failed with 27 errors, all in its idle-drain cases::

    ERROR at 744.375 ns (cycle 596): one-line store alone: first line offered in cycle 596, expected from cycle 595 (1 cycles  late)
    ERROR at 1179.375 ns (cycle 944): six stores with l1_ready low: first line offered in cycle 944, expected from cycle 941 (3 cycles  late)
    ERROR at 1821.875 ns (cycle 1458): threshold 2, writes at w-1 and w: first line offered in cycle 1458, expected from cycle 1456 (2 cycles  late)

These cases placed the write of a one-line micro-op at n+7 and its offer at
n+27, which hold for one pass. With two passes the line is written a cycle
later, and micro-ops accepted back to back are written two cycles apart, so
the last of six stores and the second of a pair are offered later by more
than one cycle. The interface gave n+7 and n+27 for 16 slots alone (design
review row E5).

Changes
-------

* The bench's reference package takes ``ssu_pkg::MATRIX_SLOTS``. The
  sign-off command compiles the package for the bench on the RTL and on both
  netlists, so the bench follows the built value.
* The idle-drain cases take the write at n+6+P and the offer at n+26+P,
  where P is the pass count, and the six-store case counts from the first
  acceptance, P cycles a store. At 16 slots the expected cycles are the same
  as before.
* The interface's idle-drain paragraph gives these cycles for either pass
  count.
* ``make ci-matrix8`` writes a copy of ``rtl/ssu_pkg.sv`` that differs in
  ``MATRIX_SLOTS`` alone and a description that lists it in place of the
  original, and runs design, bench, coverage and mutants on it with
  ``signoff/ssu_matrix8.toml``. ``make ci`` starts it beside the checks at
  16. The copy stops with a message when the package has no such line or
  the description does not list the package, and both were seen to fail on
  such a file.

Results
-------

The figures at 8 slots after the change are from the CI dry run of 1462682
(``.ci/run`` from a fresh clone with an empty HOME, 8 min 21 s in all). The
fault's rows are from scratch copies of the same commit with line 309
changed.

=============================================== ================= ==================
item                                            before (fbc8333)  after (1462682)
=============================================== ================= ==================
bench at 8 slots, 12 runs                       11 pass           12 pass
``test=ordering`` at 8 slots                    27 errors         pass
oneline rate at 8 slots                         50%               50%
coverage at 8 slots, lines                      not run           98.5% (845 of 858)
coverage at 8 slots, branches                   not run           98.1% (353 of 360)
mutants at 8 slots                              not run           29 of 30, 20 of 20
the fault, bench at 16 slots                    not run           17 of 17 pass
the fault, bench at 8 slots                     not run           10 of 12 runs fail
=============================================== ================= ==================

The oneline rate of 50% is the rate that two passes allow (a micro-op holds
the conflict stage for two cycles), and the bench checks it against that.
The locked target of 100% is for the built value of 16. Under the fault at
8 slots, ``test=workload`` and ``test=oneline`` pass and the other ten runs
fail at the L1 port, for example ``test=probes``::

    ERROR at 8124.365 ns (cycle 6499): line 0x02979400ca byte 26 = 0xfb matches no store that the line can hold (oldest pending 0x7a)

The draw of mutants at 8 slots holds seven of the first group on
``ssu_conflict``'s logic or the merge's use of its outputs, two of them on
line 309 (a kill bit stuck at 1, and one inverted), and seven control
mutants in ``ssu_conflict``. All are caught but one control mutant, which
was proved equivalent. The one survivor of the draw is the reset value of
the request spacing counter, which survives at 16 slots too.

At 16 slots a whole ``make signoff JOBS=14`` of 1462682 on the development
build (01:43 to 02:29 UTC) gave SIGNOFF PASS, 31 checks, with the same
figures as the release run of 1.4: bench 17 of 17, gatesim 24 of 24, lines
98.4%, branches 97.6%, mutants 29 of 30 and 20 of 20, setup +48.8 ps and
hold +5.7 ps.

Not run
-------

* At 8 slots only design, bench, coverage and mutants run. Synthesis, the
  layout, gate-level simulation and the rest of sign-off are built at 16.
* The bench at 9, 12 and 15 slots passed all 12 runs once, each in a scratch
  copy of the package, and is not part of CI.
