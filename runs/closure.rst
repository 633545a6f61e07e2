Closure run
===========

``make signoff-record`` ran on a clean clone of commit 5154243 with an empty
build folder, on 8 threads (the two bank runs side by side on 4 each). It
built both levels to GDS, signed off the bank at FF and, as the variant
``shakuhachi_bank-SS``, at SS, signed off the top at SS with each bank at
its SS power, ran power and IR drop of the top at FF, wrote
``runs/signoff.csv`` and then ran ``make checks``. It took about 75 minutes,
5 of them building. This is the first whole run with the limits of RTL
freeze (outline goals, IR drop shared as 0.3 % and 2.7 %) and the top's
denser M8 and M9 mesh. Commits after 5154243 up to the release add records,
pictures, the mutant proofs and the documents, none of which the layout or
the sign-off runs read.

Verdicts
--------

::

   SIGNOFF PASS shakuhachi_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS shakuhachi_bank-SS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 1997 s
           fail rule/M4.W.3: 812 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           ... [open: tool: rule M4.W.3 flags the 0.216 x 0.096 um M4 pads of the bank grid's V4 vias ...]
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN shakuhachi (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the figures rather than comparing them, as a
recording run does. The top's only open item is still the pending tool row:
812 markers of rule M4.W.3, the same count as in the first release run, and the
check that stands in passed:

::

   macro pin markers: 988 M4.W.3 markers, 988 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

Every check of ``make checks`` passed, ``check-ir`` and
``check-top-views`` among them.

Before and after
----------------

The first release run, of commit 8182ea1, is the run before. It judged power and IR
drop at the typical corner, against the earlier split of 0.5 % and 2.5 %.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release run, 8182ea1
     - Closure run, 5154243
   * - Bank setup at SS, hold at FF
     - +81.3 ps, +11.9 ps
     - +81.3 ps, +11.9 ps
   * - Top setup at SS, hold at FF
     - +48.9 ps, +14.9 ps
     - +53.7 ps, +13.2 ps
   * - Flat setup at SS, hold at FF
     - +34.1 ps, +12.3 ps
     - +29.4 ps, +8.4 ps
   * - Bank power
     - 56.1 mW (TT)
     - 58.6 mW (FF), 54.3 mW (SS)
   * - Checker power
     - 230.6 mW (TT)
     - 222.3 mW (SS), 242.3 mW (FF)
   * - Bank IR drop, worse rail
     - 0.16 % (TT, limit 0.5 %)
     - 0.172 % (FF), 0.155 % (SS), limit 0.3 %
   * - Top IR drop, VDD / VSS
     - 1.99 % / 2.36 % (TT, limit 2.5 %)
     - 1.03 % / 1.69 % (SS), 0.74 % / 1.22 % (FF), limit 2.7 %
   * - Sum of both levels, worse rail
     -
     - 1.84 % (SS), 1.38 % (FF), limit 3 %
   * - Die area, bank and top
     - 10,827 and 56,555 um2, no limit
     - the same, limits 10,850 and 56,600 um2
   * - Top placed logic cells
     - 16,612
     - 16,711
   * - SLVT share, top and whole design
     - 2.6 % and 2.7 %
     - 3.4 % and 2.8 %
   * - Top clock skew at SS (``check-clock-top``)
     - 9.3 ps, worst bank balance -29.0 ps
     - 7.0 ps, worst bank balance -33.6 ps
   * - Top's M4.W.3 markers
     - 812
     - 812

The bank's layout did not change, so its timing repeated. The top was
rebuilt with the new mesh. Its signal routing stays on M1 to M7, but the
flow placed and repaired it anew, which moved the top's slack by a few
picoseconds and added 99 cells. Flat hold at FF fell to +8.4 ps, from the
core port ``core0_insert_addr[6]`` into a top register, with 12.3 ps left
inside the banks. The run record "Static IR drop at both corners" gives the IR figures
with their cause.

Cell counts
-----------

``make cell-report`` counted the routed levels of this run:

::

                                                                         bank       top   checker
   synthesized cells                                                    21583      9889     96221
   placed logic cells (tree, repair, hold and tie cells included)       24506     16711    114735
   tap cells                                                             2353      1932     11344
   decap cells                                                          19636     27555    106099
   filler cells                                                         12833      6200     57532
   physical-only cells                                                  34822     35687    174975
   SRAM macros                                                              8         0        32
   synthesized against the plan of 93000: 96221 (+3.5 %)
   placed logic against the plan of 93000: 114735 (+23.4 %)

The placed figures of the sign-off reports (24,506 and 16,711) are the
placed logic cells. They count no tap cell: the routed netlists hold none,
and the taps are only in the DEF. With ``WAYS`` at 8 the design is 3.5 %
over the planned size at synthesis, so the specification's planned size is
corrected to about 96,000 cells.

Surviving mutants
-----------------

The mutant figures repeated (top 28 of 30 and 20 of 20, bank 29 of 30 and
20 of 20). The three survivors were then given to the equivalence checker
(run record "Mutant proofs"), which reached no answer on any of them, so
they stay listed as survivors with their reasoning.

What was not checked
--------------------

The DRC deck ran on 36 of the bank's 117 windows and 120 of the top's
600. The register file has only a typical view, so power, IR drop and
every path through it are estimates. The mutant proofs ran outside this run.
