=====================================================
Run 028: release 3.1 on a clean checkout of d5afe74
=====================================================

A fresh clone of d5afe74 beside the locked limits, with an empty HOME and
its own empty build folder, ran ``make RELEASE=3.1 signoff-layout`` (the
whole flow from synthesis, the views, the project's checks and the whole
sign-off command), then built the final layouts of releases 1.0 to 3.0 and
ran ``make check-releases``. It took 27.5 min at eight threads and eight
jobs. The whole ``make signoff``, which signs off releases 1.0 to 3.0 as
well, was not run in this run; run 024 gives their verdicts.

Result
======

.. code-block:: text

   SIGNOFF PASS burgee_pf_3_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/burgee_pf_3_0/final.def: OK
   build/burgee_pf_3_1/final.def: OK
   build/burgee_pf_3_1/final.v: OK

The clean build of release 3.1 is byte-identical to run 026's and 027's,
and its figures are run 027's (setup +36.0 ps, hold +7.6 ps, 288.7 mW,
590,160 um). The record check, which run 027 wrote, passed with the other
28. Every release from 1.0 to 3.1 matched its line in
``eco/released.sha256``.

The project's checks passed but the spare check, which failed on its
listed distance (``u_output.record_valid[1]``, 12.61 um against 12 um), so
``signoff-layout`` ended with an error there. The view check passed at
every corner, the cell check with names and lists in agreement, the name
check's fault copy failed on both faults, and the spare check's five fault
copies were caught.

Not checked
===========

The sign-off runs of releases 1.0 to 3.0 and the check of release 3.0's
views were not repeated.
