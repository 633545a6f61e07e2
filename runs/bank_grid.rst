Bank grid and outline
=====================

The bank's grid and outline were changed at commit 854df6f after the first
whole sign-off run (`bank_signoff`_). The bank was routed again in a build
folder of its own and sign-off was run on it with only its placement,
macros, grid, routing, power, ir, slack and drc checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 756b96e (whole run)
     - 854df6f (partial run)
   * - IR drop VDD / VSS
     - 0.864 % / 0.853 %
     - 0.209 % / 0.140 %
   * - Worst SRAM drop
     - 6.05 mV
     - 0.88 mV
   * - Utilization
     - 58.0 %
     - 54.3 %
   * - Setup slack SS
     - +58.6 ps
     - +78.2 ps
   * - Hold slack FF
     - +10.6 ps
     - +12.4 ps
   * - Power
     - 55.88 mW
     - 56.15 mW

The drop came from the SRAMs' M4 supply bars, the two-cut vias from M5 and
the M6 path. Wider M5 pairs over each SRAM and M6 pairs between the old ones
over the SRAM rows fix it, and the pin channels get no new straps. The
outline allows for a growth of 6.8 % from synthesis to routing: bank
122.256 x 88.56 um, top 294.192 x 192.24 um. On this outline the main build
placed the bank at +82.2 ps and the top at +5.2 ps (slow setup, ideal
clocks). The router still flags 4 M4 spacing markers between stacked SRAMs'
blocked areas, as before, and sign-off's routing check passes. Equivalence,
LVS, gate simulation and the bench were not run on this layout.

.. _bank_signoff: bank_signoff.rst
