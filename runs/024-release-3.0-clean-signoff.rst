==================================================
Run 024: releases 1.0 to 3.0 from a clean checkout
==================================================

``make signoff`` ran on a clean checkout of 934ef19 beside the locked
limits, with an empty HOME and an empty build folder. It built releases
1.0 to 3.0 in turn, ran the project's checks and the sign-off command on
each, and then ``check-releases``. It took 138.8 min at eight threads,
while CI ran on a clone of the same commit for its first 34 min.

Result
======

.. code-block:: text

   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN burgee_pf_1_2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN burgee_pf_1_3 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_3_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/burgee_pf_3_0/final.def: OK
   build/burgee_pf_3_0/final.v: OK

Releases 1.2 and 1.3 are open only on their rows of ``signoff/pending``.
Release 3.0's record check compared its figures with those that run 023
wrote (setup +12.4 ps, hold +8.8 ps) and passed, and ``check-releases``
found every release's final DEF and netlist equal to its released build,
release 3.0's to run 023's.

Every project check passed but release 3.0's view check, which failed as
listed (``release_3_0/check-views/setup-arcs`` in ``signoff/pending``):

.. code-block:: text

   FAIL ss setup arcs  ... worst cand_ready[1] -9.48 ps (flat 73.67, model 64.18)
   FAIL tt setup arcs  ... worst cand_ready[1] -4.56 ps (flat 46.22, model 41.66)
   FAIL ff setup arcs  ... worst cand_ready[1] -2.24 ps (flat 31.05, model 28.81)

So ``make signoff`` ends with an error, on that row alone.

CI
==

``.ci/run`` on a clone of 934ef19 with no HOME passed 43 steps, 0 failed,
in 34.3 min while this run shared the machine, and in 28.9 min on a fresh
clone alone after it.
