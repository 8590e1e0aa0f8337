==================================================
Run 010: release 1.1 as an ECO, and its sign-off
==================================================

Release 1.1 resets ``ENABLE`` to 0 and adds the read-only ``REVISION``
register at 0x07. The RTL and testbench changes are the patches in ``eco/``.
``make ECO=1`` synthesizes the patched copy of the RTL with the release
script, compares the register cones of the two synthesized netlists, and
patches the routed release 1.0 database after its post-route repair stage.
The release 1.0 repair and finish stages then run on the result. The figures
below are from commit deded9f, built over the release 1.0 database of
e22c26a, at eight threads.

Cone comparison
===============

The first comparison paired gates by structure. Synthesis had placed its
gates anew across the block, so 5,769 of the 32,614 register, macro and
clock gate inputs differed in structure, most of them in the banks, for a
change that touches two registers. Building the patched RTL like the
earlier run (``-like`` with release 1.0's choices) gave the same netlist.
``flow/eco_diff.py`` therefore compares what the cones compute. Every
register output, macro output and input port takes the same 8,192 random
patterns in both netlists, in groups of different ones density so that
wide address decodes are met. Two inputs changed, against the released
synthesis and against the layout alike:

.. code-block:: text

   register and macro pins compared      32614
   output ports compared                   180
   changed against released synthesis        2
   changed against the layout                2
   layout nets shared, proved exactly       82
   layout nets alike but not proved          5
   cells to add                             23

The changed inputs are the D pins of ``u_config.enable`` and of
``u_config.stat_data[0]``. The new cone of each is copied from the patched
synthesis, down to the nets that the layout already carries.

Patch
=====

The patch stage (``flow/eco_patch.tcl``) adds the cells, moves the two D
pins to the new cones, removes every gate of the old cones that no pin reads
any more, places the new cells at the mean of the drivers of their inputs
and the loads of their output, and legalizes them with every other cell
locked. The ENABLE register keeps its cell, place and scan link. Synthesis
now names it ``u_config.enable$_SDFFE_PP0P_``, the suffix giving the reset
value, and the patch renames it to match. The router's incremental global
and detailed routes took under two seconds. The stage report and the first
lines of the change list are shown below.

.. code-block:: text

   registers changed                     2
   registers renamed                     1
   cells added                          23
   cells removed                        25
   nets routed again                   119
   router violations                     0
   antenna violations                    0

   endpoint u_config.enable$_SDFFE_PP0P_/D
   endpoint u_config.stat_data[0]$_DFFE_PP_/D
   renamed  u_config.enable$_SDFFE_PP1P_ to u_config.enable$_SDFFE_PP0P_
   added    eco_cell_1       AO33x2_ASAP7_75t_L       at 37.908 52.920
   added    eco_cell_2       AO32x1_ASAP7_75t_L       at 14.310 66.150
   ...
   removed  _82608_          INVx1_ASAP7_75t_L
   removed  _62945_          AO32x1_ASAP7_75t_L

The post-route repair stage found nothing under its margins and passed the
database through. No cell was resized or moved. Sign-off's frozen check
counts the rename as one cell removed and one added, which gives 24 added,
26 removed and 151 nets with other wiring. The goals of the ECO's
configuration, set from the patch before its layout run, were at most 40,
40, 20 resized, 0 moved and 200 nets.

Timing, drop and run time
=========================

The table below compares the sign-off figures of release 1.0 (run 009)
with those of the ECO. The slack is the worst of the ``func`` mode at each
corner.

============================== ============ ============
Figure                         Release 1.0  Release 1.1
============================== ============ ============
setup slack, SS                +51.1 ps     +49.0 ps
setup slack, TT                +141.7 ps    +141.5 ps
setup slack, FF                +191.1 ps    +190.2 ps
hold slack, SS                 +13.9 ps     +13.9 ps
hold slack, TT                 +9.7 ps      +9.7 ps
hold slack, FF                 +6.1 ps      +5.4 ps
shift setup slack, SS          +6.57 ns     +6.56 ns
static drop, VDD / VSS         1.53 / 1.79% 1.53 / 1.79%
clock insertion, SS            318.7 ps     318.7 ps
clock skew, SS                 17.1 ps      17.2 ps
hold buffers, share of area    1.65%        1.65%
synthesized cells              49,992       49,774
============================== ============ ============

The worst setup path runs from ``stat_ready`` to the ingress
(``u_ingress.tail_packet[59]``), and the worst hold path is still the
``scan_in[14]`` port path at its zero early budget. Neither passes through
a new cell. The clock report shows the arrivals of the west units' flops
moved by up to 0.2 ps, so the router's rework near the patch also touched
clock and neighbouring wires, which is the likely cause of both shifts. The
frozen check's clock tree item (cells, places and sinks) still passed.
On the patch stage's own extraction, the patched cones have +134.2 ps of
setup at the slow corner and +19.6 ps of hold at the fast corner.

On a clean checkout (run 011), the ECO stages took 35 s from the patched
sources to the finished database, and 55 s with the GDS and the picture.
The release 1.0 flow from synthesis to the finished database took 74 s
(93 s to the picture), so the ECO saves little time here. Its value is that
every other cell, wire and scan link of release 1.0 stays as it was.

What failed on the way
======================

The first patch took a layout net as shared when its 8,192 pattern values
equalled those of the new cone's net. For the reset term of ENABLE's cone it
took ``_65876_``, an OA21 gate whose output equals the reset register's
output in every pattern but not in function. The patched netlist then
dropped the write of ENABLE = 1 in some cases. The patched testbench failed
on that netlist in the registers, training and workload runs
(``sustained streams: TRAINING_UPDATES 0, model 1088``). The equivalence
checker reported a difference at ``u_training.gen_table[2]`` after 26
minutes. Each shared net is now proved equal over every value of its leaves,
and nets with more than 16 leaves are not shared. That brought the patch
from 15 to 23 cells. Every run of the patched testbench then passed on the
ECO netlist, and the equivalence proof against the patched RTL took 28 s.

An earlier proof, with the ENABLE register under its release 1.0 name, had
not ended after 9 minutes and was stopped. The register now takes the name
of the patched synthesis.

A read of the patch stage after this run found that the renamed register
came out FIXED in the final DEF, where release 1.0 has it PLACED, because
the stage restored each cell's status by its old name. Commit 4ac86ba
restores it by the new name. The rebuilt final DEF differs from this run's
in that one line, and the patch, cells, wires and figures are unchanged.
The same commit keeps a two-output gate of an old cone while either output
is read, a case that this patch did not meet.

Testbenches on the netlists
===========================

Each bench ran on a final netlist with the kit's cell models and no delays
(``make netlist-bench``), except the last line, which ran on the RTL. The
results are shown below.

=========================== ===================== =================================
Bench                       Design                Result
=========================== ===================== =================================
release 1.0, reset run      release 1.0           pass
release 1.0, reset run      release 1.1           fail, 104 checks
release 1.1, all 13 runs    release 1.1           pass
release 1.1, reset run      release 1.0 RTL       fail, 103 checks
=========================== ===================== =================================

The first failing lines of the release 1.0 bench on the release 1.1 netlist
are shown below.

.. code-block:: text

   BENCH FAIL edge 282: read of 0x00 returned 0x0, expected 0x1
   BENCH FAIL edge 282: first reset: register 0x00 reads 0x0, reset value 0x1
   BENCH FAIL edge 1073: reset alone: register 0x00 reads 0x0, reset value 0x1

Sign-off
========

``signoff run signoff/burgee_pf_eco.toml --record`` on this layout ended in
``SIGNOFF PASS burgee_pf_eco: 29 passed``. The frozen check passed all seven
items, with the 25 removed gates and the two names of the ENABLE register
under ``except``. Coverage was 99.8% of lines and 97.5% of branches. Mutants
caught 29 of 30 and 20 of 20, and the survivor is the lane's
``issue_pointer`` mutant that release 1.0 lists too. The bench figures were
unchanged at 2000 candidates and 1000 training updates per 1000 cycles.

Not checked
===========

The cone comparison is by simulation. A register whose change shows in
fewer than about one of 8,192 patterns would not be patched. The
equivalence proof of the whole ECO netlist against the patched RTL, and
sign-off's equiv and rtl checks, are what rule that out. No test checks
that ``ENABLE`` at 0 blocks sampler feedback from reset on its own, because
no candidate can be recorded while ``ENABLE`` is 0. The goals were set from
the second patch, after the first patch's layout had been seen. The four
SRAM views are typical only, so slack at their pins is an estimate.
