==============================================
Run 011: release 1.1 from a clean checkout
==============================================

Commit 6969f7e was cloned into an empty folder beside the locked limits,
with ``build/`` a link to an empty folder and an empty HOME, and ``make
signoff`` ran once. It rebuilt release 1.0 from the RTL to GDS and its
hand-off views, ran the project's checks and the sign-off command on it,
then built the ECO of release 1.1 on that database and did the same for it.
The whole run took 43.5 min on 8 threads and 8 jobs. The verdict lines are
shown below.

.. code-block:: text

   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS burgee_pf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both layouts equalled the recorded ones (runs 009 and 010).
The ECO's patch and final DEF were byte-identical to those of run 010. The
project's checks passed on both layouts: clock report at three corners and
two modes, hold-buffer and SLVT shares, the hand-off view check and
the scan shift through all 16 chains. The ECO's lines were as follows.

.. code-block:: text

   func slow: PASS insertion delay          318.7 ps late, limit 380
   func slow: PASS skew                     17.2 ps over 14929 sinks, limit 60
   func slow: PASS tree pin slew            49.3 ps at clkbuf_leaf_1__16776_/A, 0 of 18729 pins over 60
   PASS hold buffer area         1.65 % of 10181 um2 in 2068 buffers, limit under 7 %
   PASS SLVT share               7.61 % of 59365 cells, limit 28 %
   PASS func constraints         worst slack of burgee_pf_func.sdc (project SDC) ... largest difference 0.0000 ps
   PASS scan shift: 16 chains, two passes of 946 cycles

The release 1.0 flow took 74 s from synthesis to the finished database, and
the ECO stages 35 s from the patched sources to theirs.

The renamed ENABLE register came out FIXED in this run's ECO DEF. Run 012
repeats this run on commit 4ac86ba, which corrects that.
