Bank sign-off, first whole run
==============================

The bank was taken through the clock tree, routing, fill and GDS at commit
756b96e (``make route-bank``), and the sign-off command was run on it whole
(``make signoff-bank``). 24 checks passed, and three failed:

::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  bench        15 of 17 items passed
           fail pending/run/test=cases: nothing fails under the pending row ...: remove the row
   FAIL  mutants      0 of 2 items passed
           fail all: 50 % (at least 85), 15 of 30 caught
           fail control: 20 % (at least 70), 4 of 20 caught
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.86443 % (at most 0.5), 6.05 mV at g_way_memory[1].u_sram.u_macro
           fail drop/VSS: 0.853 % (at most 0.5), 5.97 mV at g_way_memory[3].u_sram.u_macro
   figures: setup_slack_ns=0.058625 hold_slack_ns=0.010574 power_mw=55.883 synth_cells=21583

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF
     - +58.6 / +196.7 / +251.7 ps
   * - Hold slack, FF / TT / SS
     - +10.6 / +20.1 / +31.7 ps
   * - Clock latency and skew, SS
     - 203 ps, 19 ps
   * - Die, core
     - 116.64 x 86.40 um, 114.48 x 84.24 um
   * - Utilization (cells, taps and macros over the core)
     - 58.0 %
   * - Power at the workload (estimate: SRAMs by typical view)
     - 55.9 mW, of which 47.3 mW in the SRAMs
   * - Lines and branches covered
     - 100 %, 100 %
   * - Router violations, DRC violations
     - 0, 0

Causes and what follows:

* ``bench``: the two runs listed as pending now pass, after the vectors and
  the generator were fixed, so the rows are stale. They were removed.
* ``mutants``: most survivors sit in the write of the core and quarter flops
  (``bank_entry_state.sv``, line 64) and in the error correction. A wrong
  core or quarter flop only matters when a quarter clear removes a live
  entry of another core or leaves a retired one, and no run puts live
  entries of several cores in one set across a quarter crossing and then
  probes them. The bench needs such a run.
* ``ir``: the drop peaks at the SRAMs. The sign-off command adds the
  specification's 1.2 mW for each SRAM to the 4.7 mW that the SRAM's own
  view gives at this activity, so it takes 5.9 mW a macro, against the
  1.2 mW that the specification states. The grid over the macro columns
  still needs more M5 and M6 straps to meet the bank's share of 0.5 %.
* Utilization is 58.0 % against the 54 % target, because scan, repair and
  the clock tree added about 10 % to the cell area after the outline was
  sized from synthesis. The next outline is to be sized from this run.
