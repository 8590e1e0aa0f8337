==================================================
Run 013: release 1.1 testbench, ENABLE in flight
==================================================

Two behaviours of ``ENABLE`` in release 1.1 had no testbench run (review
items V3 and the sampler feedback of section 5.1 of the interface). Commit
ad8028a adds both to the testbench patch in ``eco/``. The RTL, the layout
scripts and release 1.0's testbench are unchanged.

The chains run trains nine chains of ten and starts them one at a time at
``DEGREE`` 10. For each chain a write of 0 and a write of 1 to ``ENABLE`` are
accepted on consecutive edges, at E+34 to E+42 for the nine chains, so that
``ENABLE`` is 0 for one cycle at a different place in step 4. A chain that
is ready to issue while ``ENABLE`` is 0 ends, and without contention a chain
is ready for one cycle of each step, so exactly one pulse may end its chain
at four candidates. The other eight must give all ten candidates at the
exact step timing. The training run leaves one sampler record of class 22,
sends a prefetch hit and an unused eviction of the recorded line with
``ENABLE`` at 0, and expects no feedback match, ``USEFUL[22]`` at 8 and the
record still in place, which an unused eviction after the write of 1 then
finds (``USEFUL[22]`` at 7).

Results
=======

The runs below were made in the four-state simulator (``make ECO=1
eco-bench`` and ``make ECO=1 netlist-bench``), on the patched RTL, on the
release 1.1 final netlist and on two RTL mutants.

============================ ========================== ======================================
Run                          Design                     Result
============================ ========================== ======================================
all 13 runs                  release 1.1 RTL            pass
chains and training          release 1.1 final netlist  pass
training                     RTL mutant 1               fail, 12 checks
chains                       RTL mutant 1               pass, not aimed at by this run
chains                       RTL mutant 2               fail, 7 checks
training                     RTL mutant 2               pass, not aimed at by this run
============================ ========================== ======================================

Mutant 1 deletes the ``enable`` term of the sampler's feedback request, and
the training run then counts a useful match with ``ENABLE`` at 0 and reads
``USEFUL[22]`` as 9. Mutant 2 clears a slot's busy flag whenever ``ENABLE``
is 0 and lets only a busy slot become ready again, so that a chain ends at
any zero cycle of its step, one reading of the text that review item V3
corrected. Three of its nine pulses ended
the chain at four candidates and the other six at five. A first form of
mutant 2 that only cleared the busy flag passed the chains and training
runs, because the next hash still sets the slot ready and the chain goes
on. The mutants were made in scratch copies and are not committed.

On every netlist and RTL run of the patched testbench the pulse accepted at
E+37 (``ENABLE`` at 0 from edge E+38) ended the chain at lookup 4, as in the
lines below.

.. code-block:: text

   NOTE an ENABLE pulse accepted at E+37 ends the chain at lookup 4
   NOTE checked: 160 exact reads, 1 bounded reads, 627 candidates in chain order (116 timed), 0 against the metadata
   BENCH PASS

The first version of the chains test trained its nine sequences from
consecutive lines, two of which met on bank 4 set 209 15 cycles apart. The
model then stopped predicting chains and the task stopped on a null chain.
The sequences now take lines whose sets do not repeat within twelve
insertions.

Sign-off
========

Commit ad8028a was cloned into an empty folder beside the locked limits,
with ``build/`` a link to an empty folder and an empty HOME, and ``make
signoff`` ran once in 50.7 min on 8 threads and 8 jobs.

.. code-block:: text

   SIGNOFF PASS burgee_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        15 of 15 items passed, 299 s
   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  frozen       7 of 7 items passed, 262 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS burgee_pf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench and gate-level lines above are the ECO configuration's, which ran
the extended runs on the patched RTL and on both ECO netlists. Both final
DEFs and netlists were byte-identical to those of run 012, and every figure
equalled it: setup +49.0 ps at the slow corner and hold +5.4 ps at the fast
corner for release 1.1, +51.1 and +6.1 ps for release 1.0.

After the sign-off the tail of the pulse task was replaced by a call to
``restart``, which ends, checks and resets in the same way and also clears
the list of recently used metadata sets, and the pulse edges are computed
once. No check changed. The 13 runs on the patched RTL, the chains and
training runs on the release 1.1 final netlist, both mutants (same results
as above) and the sign-off command's lock, design, bench and gate-level
groups of the ECO configuration were run again on that commit and passed.
The whole ``make signoff`` was not repeated for it.

Not checked
===========

Feedback cannot be shown gated from reset itself, because no sampler record
exists before ``ENABLE`` is first set, so a feedback packet then has nothing
to match in either case. The pulse position that ends a chain was measured
without contention only. Coverage and mutants of the sign-off command still
judge release 1.0's testbench, as before.
