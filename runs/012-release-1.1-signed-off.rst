===============================================
Run 012: release 1.1 signed off, commit 4ac86ba
===============================================

Commit 4ac86ba, which keeps the renamed ENABLE register's placement status
(run 010), was cloned into an empty folder beside the locked limits, with
``build/`` a link to an empty folder and an empty HOME, and ``make signoff``
ran once, as in run 011. It took 46.3 min on 8 threads and 8 jobs. The
verdict lines are shown below.

.. code-block:: text

   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed, so every main figure lay within 2% of
``runs/signoff.csv``: setup +51.1 and +49.0 ps, hold +6.1 and +5.4 ps at the
fast corner, for release 1.0 and release 1.1. The frozen check gave 24 cells
added, 26 removed, none resized or moved and 151 nets rewired, as in run 010.
The ECO's final DEF was byte-identical to the one rebuilt in the working
checkout after the fix. The project's checks passed on both layouts, with
the ECO's clock insertion at 318.7 ps and skew at 17.2 ps (slow corner),
hold buffers at 1.65% of the cell area, SLVT at 7.61% and the scan shift
through all 16 chains.

The release 1.0 flow took 84 s from synthesis to the finished database, and
the ECO stages 42 s from the patched sources to theirs.
