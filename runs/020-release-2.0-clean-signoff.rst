=================================================
Run 020: releases 1.0 to 2.0, clean sign-off
=================================================

``make signoff`` was run on a clean checkout of 135b818 beside the locked
limits, with an empty HOME and an empty build folder, at eight threads. It
built and signed off releases 1.0, 1.1, 1.2, 1.3 and 2.0 in turn, each with
the project's clock, cell, view and scan checks (and the spare checks from
release 1.2 on), and then ran ``check-releases``. It took 100 minutes,
while CI (``.ci/run`` on another fresh clone) shared the machine for its
first 22 minutes.

.. code-block:: text

   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN burgee_pf_1_2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN burgee_pf_1_3 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS burgee_pf_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Releases 1.2 and 1.3 are open only on their rows in ``signoff/pending``:
release 1.2's rerouted nets (612 against 600), and release 1.3's frozen
layers and its two cell figures. The frozen check counts 1 cell added and
1 removed for release 1.3 again, so those two rows stay as faults of the
command. Release 2.0 passed its ``record`` check against the row that run
019 wrote.

``check-releases`` found the final DEFs and netlists of releases 1.0 and
1.1 equal to run 013's, release 1.2's to run 015's and release 1.3's to run
016's. Release 2.0's final DEF and netlist are byte-identical to those of
run 019's build, and their hashes were then added to
``eco/released.sha256``, so ``check-releases`` holds release 2.0 as well.

Release 1.0's sign-off gave ``utilisation_pct`` 69.04%, the figure that the
README sets beside release 2.0's 81.37%. The two are not alike, since
sign-off takes the rows' bounding box as the core (run 019).

Not run here: the early sign-off runs, which CI makes on each placed
design, and the DRC deck on the whole die, which sign-off samples.
