============================================
Run 009: release 1.0 from a clean checkout
============================================

Commit 65af944 was cloned into an empty folder, with ``build/`` a link to an
empty folder, and ``make signoff`` rebuilt the block from the RTL to GDS and
the hand-off views, ran the project's checks and then the whole sign-off.
The whole run took 26.5 min on 8 threads and 8 jobs. Every figure equalled
run 008's, and the record check held them to ``runs/signoff.csv``. The
verdict lines were as follows.

.. code-block:: text

   func slow: PASS insertion delay          318.7 ps late, limit 380
   func slow: PASS skew                     17.1 ps over 14929 sinks, limit 60
   func slow: PASS tree pin slew            49.3 ps at clkbuf_leaf_1__16776_/A, 0 of 18729 pins over 60
   PASS hold buffer area         1.65 % of 10181 um2 in 2068 buffers, limit under 7 %
   PASS SLVT share               7.61 % of 59367 cells, limit 28 %
   PASS func constraints         worst slack of burgee_pf_func.sdc (project SDC) ... largest difference 0.0000 ps
   PASS scan shift: 16 chains, two passes of 946 cycles
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS burgee_pf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood where the locked limits are not beside it, so the lock check
had nothing to compare and was not applicable here. It passed in run 008,
in the project's own checkout, and it runs in every integration run. The
commit was tagged ``v1.0`` in the working checkout only. Tags do not travel
with main, so the release is named by its commit.

The integration steps (``.ci/run``) ran at the same time on another clean
clone of the same commit, with an empty HOME and nothing but the tools' paths
in the environment: 8 passed, 0 failed, in 15.2 min.
