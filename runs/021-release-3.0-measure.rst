====================================================
Run 021: release 2.0's routed database at 833 ps
====================================================

Release 3.0 is release 2.0 at 833 ps. Before any plan, release 2.0's final
database (run 019's layout, rebuilt byte for byte) was timed at 833 ps
with release 3.0's constraints and its own extracted parasitics, one corner
a session, in the func mode with ``scan_en`` held at 0, as sign-off times
it. The command was ``make RELEASE=3.0 path-classes
MEASURE_BUILD=build/burgee_pf_2_0`` at commit cc70117, which lists every
register with less than 60 ps of setup slack at the slow corner with the
split of its worst path.

Result
======

Setup misses at the slow corner only. Hold does not depend on the period
and reads as in run 019.

======== ============ ============ ============
Corner   Setup        Total        Hold
======== ============ ============ ============
slow     -55.6 ps     -3,748.7 ps  +22.2 ps
typical  +51.7 ps     0            +12.8 ps
fast     +98.3 ps     0            +6.6 ps
======== ============ ============ ============

Of 308 register buses under 60 ps (1,061 endpoints), 25 fail (150
endpoints). They are grouped below by class, each with the split of its
worst path.

=========================== ====== ======= ======== ====== ======= ====== ========
Class                       Under  Failing Worst    Logic  Buffers Wire   Length
=========================== ====== ======= ======== ====== ======= ====== ========
ready inputs                20     9       -55.6 ps 140 ps 132 ps  18 ps  77 um
rest (output multiplexer)   40     2       -20.7 ps 568 ps 51 ps   71 ps  78 um
region read into the lane   138    7       -10.6 ps 336 ps 146 ps  83 ps  155 um
chain step grant loop       85     7       -8.7 ps  592 ps 0 ps    109 ps 113 um
port outputs                1      0       +11.0 ps 22 ps  202 ps  66 ps  91 um
SRAM-launched (bank ways)   24     0       +30.8 ps 380 ps 0 ps    95 ps  126 um
=========================== ====== ======= ======== ====== ======= ====== ========

The worst path of each class:

.. code-block:: text

   ready inputs               stat_ready -> u_ingress.head_packet
   rest                       u_output.pointer -> u_output.cand_data
   region read into the lane  gen_lane[6].u_lane.expand_line -> gen_lane[6].u_lane.u_filter.gen_entry[5].u_gate.u_cell
   chain step grant loop      gen_lane[1].u_lane.request_valid -> gen_lane[1].u_lane.gen_slot[2].remaining
   port outputs               u_output.cand_data -> cand_data
   SRAM-launched              gen_bank[4].u_bank.gen_way[1].u_sram.u_macro/rd_out -> gen_bank[4].u_bank.gen_entry[1].entry_word

Diagnosis
=========

The worst path, ``stat_ready`` into the head packet register, takes five
gates and a buffer for the pop and its enable (about 190 ps), and then three
hold buffers (76 ps) at the register's D pin:

.. code-block:: text

   500.00  834.09 v input external delay
    19.91  861.24 v input6538/Y (BUFx3_ASAP7_75t_SL)
   ...
    42.37 1017.24 v rebuffer8552/Y (BUFx5_ASAP7_75t_SL)
    37.01 1054.24 v _065615_/Y (AO32x1_ASAP7_75t_L)
    24.29 1078.53 v hold12087/Y (BUFx2_ASAP7_75t_L)
    29.47 1108.00 v hold12088/Y (BUFx4_ASAP7_75t_L)
    22.51 1130.52 v hold12931/Y (BUFx2_ASAP7_75t_L)
          1130.56   data arrival time
          1074.99   data required time
           -55.57   slack (VIOLATED)

The hold buffers serve the ``obs_data`` inputs, which reach the same D pin
through the head's load multiplexer from a port with no minimum delay. The
budget counts from the mean clock arrival with the late derate (334.1 ps),
and the register captures at its early arrival (285.6 ps), so the port
path pays 48.5 ps of derate that a path between two registers does not.

``cand_ready`` into the lane queues' entry counts is logic (295 ps over
10 gates); the output multiplexer (17 gates, 568 ps) and the grant loop
(592 ps) are logic too. The region read ends at the filter entries' clock
gates, whose enables are checked at the gates' clock pins, about 100 ps
ahead of the registers behind them, over 155 um of wire from the
expansion register. Buffered wire on paths over 100 um costs 1.27 ps/um
(0.53 ps/um the wire itself) over the listed paths, and 1.21 ps/um over
those longer than 100 um. The SRAM-launched paths keep 30 ps. The review
of the plan (design review, section 9) found a second start that the list
by bus hides, ``cand_ready[0]`` into ``cand_data`` at -9.3 ps.

What followed
=============

The plan of release 3.0 (specification, section 6.2) answers each class:
synthesis at 833 ps, SLVT on the late logic, the ``obs_`` inputs' hold
delay at their port buffers, and the lane groups kept short. The fast and
typical corners and hold need nothing.
