Release 1.0
===========

Release 1.0 is commit a125db2. A clean clone of commit ed696fa, with an
empty build folder, ran ``make signoff`` on 8 threads, as a new user would:
both levels to GDS, the bank's whole sign-off at FF and as the variant
``shakuhachi_bank-SS`` at SS (side by side on 4 threads each), the top's at
SS, power and IR drop of the top at FF, and ``make checks``. Beside it, the
bank's sign-off ran with ``--release`` on 4 threads. Building took 5
minutes and ``make signoff`` 71 more.

``make handoff`` then stopped twice on faults of its own scripts (the top's
OPEN verdict, and the name of the bank's SS variant). Both were mended in
commits c6f063e and 0499ccf, and a125db2 marks the top's power and IR drop
as estimates in the hand-off summary. The clone was brought to a125db2 and
``make handoff`` and ``make pictures`` ran again on the same build. The
commits after ed696fa change the hand-off scripts, their tests, the
documents and the records, none of which the layout or the sign-off runs
read, so the build was not redone. Commit 569e05e, after the release,
rewords one line of the notes that the hand-off summary writes.

Verdicts
--------

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shakuhachi_bank-SS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 1623 s
           fail rule/M4.W.3: 812 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           ... [open: tool: rule M4.W.3 flags the 0.216 x 0.096 um M4 pads of the bank grid's V4 vias ...]
   SIGNOFF OPEN shakuhachi (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/shakuhachi_bank.toml --release
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank is signed off, and also passes the release bars. The top is open
on the pending tool row alone, with 812 markers of rule M4.W.3, and the check
that stands in for it passed:

::

   macro pin markers: 1184 M4 supply pin shapes of 8 SRAMs in 4 banks
   macro pin markers: 988 M4.W.3 markers, 988 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

The record check compared every figure with ``runs/signoff.csv`` at all
three whole runs and passed; the figures equal those of the closure run.
Every check of ``make checks`` passed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - Setup at SS, func
     - +81.3 ps
     - +53.7 ps (bank as abstract)
   * - Hold, worst corner (FF)
     - +11.9 ps
     - +13.2 ps (bank as abstract)
   * - Shift setup at SS
     - +4611 ps
     - +446.5 ps
   * - Flat across both levels, setup SS and hold FF
     - +29.4 ps and +8.4 ps (func), +434.8 ps and +8.4 ps (shift)
     -
   * - Power at the workload
     - 58.6 mW at FF, 54.3 mW at SS
     - 242.3 mW at FF, 222.3 mW at SS
   * - Static IR drop, VDD / VSS
     - 0.172 % / 0.160 % at FF, 0.155 % / 0.151 % at SS
     - 0.74 % / 1.22 % at FF, 1.03 % / 1.69 % at SS
   * - Both levels together, worse rail
     - 1.38 % at FF, 1.84 % at SS (limit 3 %)
     -
   * - Clock skew at SS (``check-clock-*``)
     - 12.5 ps
     - 7.0 ps, bank registers within 33.6 ps of the spine's
   * - Clock insertion of ``clk`` at SS and FF
     - 263.0 ps and 140.1 ps
     - 392.0 ps and 209.8 ps
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - Placed logic cells
     - 24,506
     - 16,711
   * - Die
     - 122.256 x 88.56 um (10,827 um2)
     - 294.192 x 192.24 um (56,555 um2)
   * - SLVT share
     - 2.7 %
     - 3.4 % (2.8 % over the design)
   * - Checker views against the routed top
     -
     - 7,536 arcs, worst 6.00 ps, PASS

Power and IR drop rest on the register file's typical view, and the top's
timing on the bank's abstract, so they are estimates. Flat timing reads both
netlists with each bank's SPEF by path.

Hand-off
--------

::

   handoff check: PASS, 45 files in 4 folders
   316M	build/handoff

``build/handoff/results/summary.txt`` repeats the verdicts, slacks, flat
timing, IR drop and power above and marks the estimates. The bank's
folder holds its budgets (706 ps outside every port in func, 5 ns in shift)
and the arrival of ``clk`` at each bank's clock pin in the routed top,
144.7 to 145.8 ps at SS.

Pictures
--------

``make pictures`` wrote ``bank_routed.png``, ``top_routed.png``,
``bank_congestion.png`` (no overflow, 27.6 % of the routing resources) and
``top_ir_drop.png``, which are committed beside this record.

What was not checked
--------------------

* The register file has only a typical view, so every figure through it is
  an estimate.
* Flat timing reads each level's SPEF extracted alone, with no coupling
  between the top's wires and the banks'.
* The DRC deck ran on 36 of the bank's 117 windows and 120 of the top's 600.
* The gate-level scan and reset simulations run without cell delays.
* Three mutants survive, two at the top and one in the bank. The equivalence
  checker reached no answer on them (run record "Mutant proofs").
* The checker's views can't carry the resets' latency-free bound, and the
  hand-off SDCs use the sign-off command's ``at_mean_arrival``.
* Only static IR drop was analysed, with each bank's current drawn at one
  point at the top.
