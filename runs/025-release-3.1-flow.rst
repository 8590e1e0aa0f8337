==================================================
Run 025: release 3.1's flow on release 3.0's RTL
==================================================

Release 3.1's flow change (commit 36146d0) was built once with release
3.0's RTL, to measure it apart from the RTL change: ``make RELEASE=3.1
R31_PATCHES= final`` in a folder of its own, eight threads. Behind the
tree the flow times the func mode with ``scan_en`` held at 0, repairs hold
in the shift mode's constraints and then in func's, takes the port budgets
again on the present parasitics, pads the observation inputs to 14 ps of
hold and tops the pads up on the global routes ahead of that stage's
repair. The same commit, built as release 3.0, gave release 3.0's final DEF
and netlist byte for byte (``eco/released.sha256``).

This build placed the flow change before the review of section 10 of the
design review had read it. It was a measurement, and no layout of release
3.1's RTL was placed before that review.

Result
======

The figures of each stage are below against release 3.0's (run 022). The
flow's slack is now sign-off's func mode, and the stage reports add the
shift mode's hold.

=============================== ================== ==================
Figure                          Release 3.0        3.1 flow, 3.0 RTL
=============================== ================== ==================
worst slack after tree repair   -52.9 ps           -5.5 ps
port hold pads, tree stage      228                303
hold buffers, tree stage        1,453              1,647
worst slack, global route       -28.7 ps           +13.9 ps
total negative slack, GR        -616.8 ps          0
pads added on the global routes none               0
hold buffers, routing stage     908                794
post-route ECO cells            194                none needed
worst slack, final (flow)       -10.3 ps           +29.1 ps
hold, final, slow / fast        +24.0 / +8.9 ps    +25.6 / +9.3 ps
shift hold, final, slow / fast  not reported       +25.6 / +9.3 ps
buffers at packet D pins        10 head, 64 tail   1 tail
hold buffers (cell check)       2.01%              1.89% (2,433)
SLVT share                      8.81%              2.40%
=============================== ================== ==================

``signoff run signoff/burgee_pf_3_1.toml --only slack,electrical`` on this
build read setup +37.7 ps at the slow corner and hold +7.9 ps at the fast
one, with every item passed. Its closest setup path is launched by a bank
way SRAM (``gen_bank[3].u_bank.gen_way[0].u_sram.u_macro`` into
``entry_word[15]``), then ``stat_ready`` into ``u_ingress.tail_packet[68]``
(+41.1 ps). The flow's closest was a statistics counter's carry
(``u_config.gen_counter[2].value``, +29.1 ps).

Release 3.0's routing stage, run again on its tree-stage database up to
its hold repair, showed where the unlisted ``holdN`` cells come from:
``repair_timing -setup`` mended 12 hold ends with 16 cells named
``holdN``, 3 of them at tail packet D pins, before the stage's own hold
repair. Release 3.1's stages therefore list every new cell so named.

The cell check passed, with every cell named as a hold buffer in a hold
list and every listed cell so named. On a copy of the final layout in
which ``rebuffer1`` was renamed ``hold_rebuffer1`` it failed on the names,
as ``make check-cells-fault`` requires.

Flow against sign-off
=====================

The flow read +29.1 ps where sign-off read +37.7 ps. Both time the same
constraints with ``scan_en`` at 0, so the 8.6 ps lie in the parasitics.
Sign-off extracts the DEF with OpenROAD's extractor, and the flow with the
router's own, from the same rules file. The router's gives 8.5% more
capacitance in all (103.2 pF, of which 32.2 pF coupling, against 95.1 pF
with 49.6 pF coupling) and 1.7% less resistance. Timed in the flow's
session with sign-off's SPEF, the SRAM path read +37.5 ps (sign-off
+37.7 ps) and the counter path +37.4 ps, so the flow is pessimistic by
about 7 to 8 ps on the routed block. A plain extraction written as SPEF
and read back in the flow's session gave the flow's figure again, so the
difference is the extractor's and not its timing mode.

Not checked
===========

The TT corner and the electrical limits were read only from sign-off's
slack and electrical groups. The placement noise of run 018 was not
measured again.
