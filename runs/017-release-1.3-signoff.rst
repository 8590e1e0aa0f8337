=====================================================
Run 017: make signoff on a clean checkout, 1.0 to 1.3
=====================================================

``make signoff`` was run on a clean checkout of 321f572 beside the locked
limits, with an empty HOME, to rebuild and sign off releases 1.0 to 1.3 and
hold the released layouts by their hashes.

The run stopped at release 1.2's synthesis with no space left on the disk,
which old build folders of earlier runs had filled. Releases 1.0 and 1.1 had
been signed off by then. The old folders were removed, and the rest of the
recipe was run in the same checkout, in the recipe's order: release 1.2's
layout sign-off from a fresh build folder, release 1.3's, and
``check-releases``. Release 1.3's sign-off run then failed its design, rtl
and equivalence checks, because none of its layout stages reads the
synthesized netlist, so the patched sources and the equivalence reference
had never been made in the clean checkout. The working checkout had them
from earlier targets, and CI makes them in its function step. Commit
0a42a4e makes ``signoff-layout`` build the synthesized netlist, and release
1.3's layout sign-off was run again at that commit. The later commits up to
0a42a4e change documents, records and comments only, and release 1.3's
final DEF and netlist came out byte-identical to those of run 016.

The results are listed below.

======== ============================================================== ====================
Release  Verdict                                                        Time
======== ============================================================== ====================
1.0      ``SIGNOFF PASS burgee_pf: 29 passed``                          47.5 min with 1.1
1.1      ``SIGNOFF PASS burgee_pf_eco: 30 passed``                      (with 1.0)
1.2      ``SIGNOFF OPEN burgee_pf_1_2: 29 passed; open: goals``         30.9 min
1.3      ``SIGNOFF OPEN burgee_pf_1_3: 28 passed; open: frozen, goals`` about 33 min
======== ============================================================== ====================

Every project check of the four layouts passed (clock, cells, views, scan
shift, and the spare check with its faults for releases 1.2 and 1.3), and
``check-releases`` found the final DEFs and netlists of releases 1.0 and
1.1 equal to run 013's and release 1.2's equal to run 015's. Release 1.3's
open items are those of run 016, all in ``signoff/pending``: the frozen
layer items M1, V3, M4, V4, M5, V5 and M6, and the goals on cells added
and removed, which count REVISION bit 0's tie cells. Its record check
passed against the row that run 016 wrote.

``.ci/run`` on a fresh clone of 321f572 with no HOME passed 29 steps in
29.7 min, while this run shared the machine, and on a fresh clone of
0a42a4e in 24.9 min alone.
