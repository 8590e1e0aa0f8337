===============================================
Run 007: static drop at the sampler SRAMs
===============================================

Sign-off's power and IR checks (``--only power,ir``) ran on the layout of
run 006. The workload drew 261.6 mW at the typical corner, 244.4 mW of it
in the SRAMs at the power that the requirements give. Both rails passed,
with their worst point at the same SRAM.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 516 s
     drop/VDD  2.4297 % (at most 3), 17 mV at u_sampler.gen_bank[2].u_sram.u_macro (54.295, 63.6)
     drop/VSS  2.6749 % (at most 3), 18.7 mV at u_sampler.gen_bank[2].u_sram.u_macro (54.295, 63.216)

The drop map puts the four worst points of each rail on the four 64x28
sampler SRAMs (14.5 to 18.7 mV on VSS). The training SRAMs follow at 9 mV,
and the worst standard cell, beside the sampler, at 8.6 mV. The 64x28 draws
1 mW on 88 um2, twice the power per area of a 256x34, through M4 rails
under M5 straps that reach the core grid's M6 and M7. Each 64x28 is 6 um
high, just over the 5.12 um pitch of the M6 straps, and at the sampler's
rows two VDD straps cross each macro but only one VSS strap, which is why
VSS drops more.

The sign-off's own drop script was then run again on the DEF of each grid
variant below, each built by the whole flow. The first variant, a macro
grid with its own M6 straps over the 64x28, cut the core's M6 straps over
those macros into short pieces and made the drop worse.

================================================== ========== ==========
Grid                                               VDD        VSS
================================================== ========== ==========
run 006 grid                                       2.43 %     2.67 %
own M6 straps over the 64x28                       3.85 %     3.56 %
M5 straps over the 64x28 at 0.72 um, not 1.44 um   2.26 %     2.46 %
the same, and core M6 at a pitch of 3.20 um        2.18 %     1.95 %
the same, and core M7 at a pitch of 5.12 um        1.51 %     1.77 %
================================================== ========== ==========

The current leaves the SRAM mostly up through M7, whose straps stood at
twice the M6 pitch. The grid now has M7 straps at the M6 pitch and the
denser M5 straps over the 64x28, which halves the drop at the samplers and
keeps both rails well under the 3% limit. The layout still routed with no
violation and no overflow. The sign-off figures of this grid are those of
run 008.
