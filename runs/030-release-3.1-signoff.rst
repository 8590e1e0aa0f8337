======================================================
Run 030: release 3.1's sign-off with unbuffered D pins
======================================================

The layout of run 029, built again in the working folder from 072d936, was
signed off whole with ``signoff run signoff/burgee_pf_3_1.toml --record``,
after the project's own checks (``make RELEASE=3.1`` views, check-clock,
check-cells, check-views, check-scan, check-spares, check-spares-faults,
check-floorplan, check-cells-fault, equivalence and rtl-equivalence). The
working tree held no change to a flow, constraint or RTL file, and ``make
RELEASE=3.1 final views`` rebuilt nothing before the run. The sign-off ran
15 min at eight jobs, while releases 1.0 to 3.0 were rebuilt beside it.

Result
======

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS burgee_pf_3_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed, the spare check included. The figures against
run 027's layout are below. Setup is at the slow corner, hold at each
corner, and power at the typical corner with the sustained workload's
activity. Insertion, skew and slew are the project's clock check.

=============================== ==================== ====================
Figure                          Run 027              Run 030
=============================== ==================== ====================
setup slack, SS / TT / FF       +36.0 / +109.8 /     +40.1 / +113.9 /
                                +148.0 ps            +150.5 ps
hold slack, SS / TT / FF        +20.0 / +14.6 /      +22.1 / +16.0 /
                                +7.6 ps              +8.7 ps
flow's final setup, SS          +34.7 ps             +32.4 ps
clock insertion, SS late        335.0 ps             336.3 ps
clock insertion, TT / FF        252.6 / 208.3 ps     252.8 / 207.2 ps
clock skew, SS                  13.4 ps              15.3 ps
clock tree pin slew, SS         52.8 ps              53.5 ps
port registers from the mean    6.2 ps               5.2 ps (6.7 at FF)
hold buffers                    1.69% (2,189)        1.71% (2,226)
SLVT share of cells             4.47%                3.46%
packet D pins off the select    16                   0
spare distance, control         12.61 um (listed)    10.88 um
leakage power                   6.33 mW              6.32 mW
total power                     288.7 mW             288.8 mW
static IR drop, VDD / VSS       1.69% / 1.98%        1.69% / 1.98%
cell area                       10,500 um2           10,512 um2
placed cells                    61,499               61,448
wire length                     590,160 um           595,527 um
=============================== ==================== ====================

The closest setup path is ``stat_ready`` into ``u_ingress.tail_packet[70]``
at +40.1 ps, and the closest output path ``cand_data[73]`` at +94.8 ps. The
closest hold path at the fast corner is a bank's entry register into a
lane's scan input (+8.7 ps). The bench passed its 15 runs on the RTL and
its 24 gate-level runs on both netlists, with 2,000 candidates and 1,000
training updates per 1,000 cycles, a worst chain step of 32 cycles and a
worst bank wait of 7. Mutants were caught 29 of 30 with release 2.0's
survivor (lane 5's issue pointer). The view check found every arc of
every corner's model within 1 ps of the flat block. ``make
check-releases`` then held releases 1.0 to 3.0 to their released builds and
release 3.1 to this one.

Flow and sign-off
=================

The flow's final slack (+32.4 ps) is 7.7 ps under sign-off's (+40.1 ps),
and the two name different paths. Timed in the flow's timer at the slow
corner, the lane queue's count path that the flow reads as worst
(``gen_lane[0].u_lane.expand_line`` into ``u_queue.entry_count[1]``) gives
+32.4 ps on the flow's parasitics and +42.3 ps on sign-off's, and the
``stat_ready`` path +39.0 and +42.2 ps. The difference is the extractor:
the router's own gives about 8.5% more capacitance than sign-off's from
the same rules file (run 025). Each of the count path's 23 nets carries 2
to 16% more load in the flow's extraction, and its arrival comes 10.6 ps
later. The router's extraction with sign-off's coupling threshold, search
reach, context depth and resistor limit gave the same slack, so the
difference lies in the extractor and not in its settings. The flow's timer
on sign-off's parasitics reads +41.2 ps, 1.1 ps from sign-off. The goal of about 5 ps is thus missed on this layout, and the
flow's figure is the pessimistic one.

Not checked
===========

The DRC deck ran on a sample of the die's windows, as in every release.
The SRAMs' timing and power are estimates from typical views and the
limits' figures.
