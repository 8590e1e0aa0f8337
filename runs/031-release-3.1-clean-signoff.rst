==================================================
Run 031: releases 1.0 to 3.1 from a clean checkout
==================================================

``make signoff`` ran on a clean checkout of 91b6d37 beside the locked
limits, with an empty HOME and an empty build folder. It built releases
1.0 to 3.1 in turn, ran the project's checks and the sign-off command on
each, and then ``check-releases``. It took 141 min at eight threads, while
CI ran on a clone of 59bfeb7 for its first 27 min. The commits after
91b6d37 change documents, run records and the text of
``signoff/pending`` only.

Result
======

.. code-block:: text

   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN burgee_pf_1_2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN burgee_pf_1_3 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_3_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_3_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/burgee_pf_3_1/final.def: OK
   build/burgee_pf_3_1/final.v: OK

Releases 1.2 and 1.3 are open only on their rows of ``signoff/pending``.
Release 1.3's counts of cells added and removed, listed as a fault of the
command, read 1 and 1 again. The record checks of releases 3.0 and 3.1
compared their figures with those of runs 023 and 030 and passed, and
``check-releases`` found every release's final DEF and netlist equal to
its released build, release 3.1's to run 030's.

Every project check passed but release 3.0's view check, which failed as
listed (``release_3_0/check-views/setup-arcs`` in ``signoff/pending``):

.. code-block:: text

   FAIL ss setup arcs  ... worst cand_ready[1] -9.48 ps (flat 73.67, model 64.18)
   FAIL tt setup arcs  ... worst cand_ready[1] -4.56 ps (flat 46.22, model 41.66)
   FAIL ff setup arcs  ... worst cand_ready[1] -2.24 ps (flat 31.05, model 28.81)

So ``make signoff`` ends with an error, on that row alone. Release 3.1's
view check passed at every corner, its spare check passed (control
registers within 10.88 um of a spare, bound 12 um), its cell check found
no packet D pin behind a buffer, and the cell check's faulty copy failed
on all three faults. The spare checks' faulty copies failed as they must
for releases 1.2 to 3.1.

CI
==

``.ci/run`` on a clone of 59bfeb7 with no HOME passed 49 steps, 0 failed,
in 27.0 min while this run shared the machine.
