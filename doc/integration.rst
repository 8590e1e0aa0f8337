==============================
Burgee-PF integration notes
==============================

Burgee-PF is placed once in each of the 64 LLC slices. It is a hard block
with its own power grid, clock tree and scan chains. This document gives what
the slice needs to place, connect, time and test it.

1 Placement and pins
====================

The block is a rectangle of 1.2 to 1 with its pins on three edges, as listed
below.

=========== ========================================= ================================
Edge        Pins                                      Neighbour
=========== ========================================= ================================
west        ``clk`` (southernmost), ``obs_*`` (south   slice controller, clock spine tap
            half), ``stat_*`` (north half)
north       ``cand_*``                                LLC request queue
south       ``rst_n`` (west end), ``scan_*`` (west    test and reset distribution
            third)
=========== ========================================= ================================

Signals are routed on M2 to M7 inside the block. M8 and M9 carry the slice's
power, and the block's supply pins are its M8 and M9 straps.

2 Clock and port timing
=======================

The clock enters at ``clk`` from the slice's spine tap at the south-west
corner. The block builds its own tree from that pin to every flop and SRAM
clock pin. The clock report of each release gives the insertion delay and
skew per macro and per flop group at every corner.

The port budgets of the block count from the mean clock arrival at the
block's own registers, not from the ``clk`` pin. The slice must therefore
time its side of each port against a clock that arrives at the block's
registers one insertion delay after the ``clk`` pin. For the status port this
means that the 500 ps output delay starts from the block's register clock,
and the block's insertion delay is not taken out of it.

The port budgets are listed below.

==================================== ========= ==========================
Port                                 Direction Budget outside the block
==================================== ========= ==========================
``obs_valid``, ``obs_data``          in        360 ps
``obs_ready``                        out       360 ps
``stat_valid``, ``stat_data``        out       500 ps
``stat_ready``                       in        500 ps
``cand_valid``, ``cand_data``        out       410 ps
``cand_ready``                       in        410 ps
scan and data ports in scan shift    both      3 ns at 100 MHz
==================================== ========= ==========================

3 Reset
=======

``rst_n`` is asserted asynchronously and must be held low for at least 16
cycles with ``clk`` running. The block closes its ports at the assertion and
clears its SRAMs for 256 cycles after release. ``obs_ready`` rises 260 edges
after the first edge with ``rst_n`` high. The interface document, section 3,
gives the exact sequence.

4 Test
======

The block has 16 scan chains from ``scan_in`` to ``scan_out``, of equal
length within one flop, with ``scan_en`` as the shift enable and the clock
gates' test enable. Scan shift runs at 100 MHz. The reset synchronizer and
the three handshake output registers are cleared asynchronously and are not
in the chains.
