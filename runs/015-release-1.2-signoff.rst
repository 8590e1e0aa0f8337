==================================================
Run 015: three releases from a clean checkout
==================================================

Commit 338339e was cloned into an empty folder beside the locked limits,
with ``build/`` a link to an empty folder and an empty HOME, and ``make
signoff`` ran once in 72.9 min on 8 threads and 8 jobs. It built release 1.0
from the RTL, release 1.1 on its database and release 1.2 on release 1.1's,
ran the project's checks on each layout and the sign-off command on each
configuration, and then compared the final DEFs and netlists of releases
1.0 and 1.1 with those of run 013. The commits after 338339e change the
records and the README only.

.. code-block:: text

   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 937 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1174 s
   OPEN  goals        7 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN burgee_pf_1_2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   build/burgee_pf/final.def: OK
   build/burgee_pf/final.v: OK
   build/burgee_pf_eco/final.def: OK
   build/burgee_pf_eco/final.v: OK

The open item is the goal on rerouted nets (612 against 600), listed in
``signoff/pending`` with its cause (run 014). Every other check of release
1.2 passed, and its figures equal run 014's: setup +50.5 ps at the slow
corner, hold +5.8 ps at the fast corner, 10,295 um2 of cells, IR drop 1.53%
of VDD and 1.79% of VSS. Its final DEF is byte-identical to the one built
for run 014. The project's checks of the release 1.2 layout gave:

.. code-block:: text

   func slow: PASS insertion delay          318.6 ps late, limit 380
   func slow: PASS skew                     17.2 ps over 14929 sinks, limit 60
   PASS hold buffer area         1.63 % of 10295 um2 in 2068 buffers, limit under 7 %
   PASS SLVT share               7.50 % of 60260 cells, limit 28 %
   scan trace: 134 spare scan flops, in no chain
   PASS scan shift: 16 chains, two passes of 946 cycles
   PASS groups                   67 groups, as planned (871 cells)
   PASS distance                 control 12.18 um, bound 14; other 23.97 um, bound 26; 0 of 14881 registers over
   PASS fault group caught at groups
   PASS fault untied caught at tied
   PASS fault loaded caught at outputs
   PASS fault revision caught at revision

CI was not run again on 338339e. It passed on fd3066b (run 014), and the
commits since then change documents and records only.
