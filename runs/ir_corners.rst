Static IR drop at both corners
==============================

Power and static IR drop had been run at the typical corner only, the
sign-off command's default. The 3 % per rail holds at every corner, shared
as 0.3 % inside a bank and 2.7 % at the top. This record covers the runs at
SS (0.63 V, 100 C) and FF (0.77 V, 0 C) at both levels and the change to the
top's grid that followed.

How the corners are run
-----------------------

The corner of ``[power]`` is a variable of each level's sign-off
configuration. The sign-off command takes a hardened block's power at the
top from the block's own run, and only from a whole run on the same GDS, so
the bank is signed off twice: at FF, its worse corner, and as the variant
``shakuhachi_bank-SS`` at SS, with figures of its own in the record file.
The top is signed off at SS, its worse corner, with each bank at its SS
run's power, and runs power and IR drop alone at FF with each bank at its FF
run's power. ``make check-ir`` then adds the two levels' drops for each rail
and corner against 3 %.

First runs
----------

Bank and top of commit fa69482, the top with its first mesh: a pair of
1.6 um M8 and M9 straps every 10.8 um, and the bump model of 50 um pitch for
each rail.

::

   shakuhachi_bank SS  drop/VDD 0.15508 % (at most 0.3), 0.977 mV at g_way_memory[0].u_sram.u_macro
   shakuhachi_bank FF  drop/VDD 0.17247 % (at most 0.3), 1.33 mV at clkbuf_5_16__f_clk
   shakuhachi      SS  drop/VSS 2.8251 % (at most 2.7), 17.8 mV at u_bank1 (230.904, 146.34)
   shakuhachi      FF  drop/VSS 2.0391 % (at most 2.7), 15.7 mV at u_bank1 (230.904, 146.34)

The bank passes at both corners. The top misses its share at SS on VSS.
Each bank draws 54.3 mW at SS and 58.6 mW at FF, 47.3 mW of it in its eight
register files (their Liberty power plus 1.2 mW each), and the top's own
logic draws 5.0 and 8.0 mW. The same power at 0.63 V is more current than at
0.7 V, which makes SS the top's worse corner.

Cause
-----

The voltage map (``ir/VSS.voltage.csv``) puts every top-level cell within
4.4 mV of its rail at the typical corner, and the four worst points at the
middle of the banks, where the analysis draws each bank's whole current
(about 86 mA at SS) from its M6 supply pins. The segment currents
(``ir/VSS.current.csv``) show where that current goes: along the bank's M6
pins to the M6-M7 vias of the two nearest M7 straps, up to M8 and along M8
to the M9 straps under the bumps. The largest currents near ``u_bank1``
were 4.4 mA in one 5.3 um M8 segment and 8.9 mA at most in any M8 segment,
8.5 mA in M9. At 0.4 ohm a square, the sign-off model's figure for M9,
5 mA along 5 um of a 1.6 um strap drops about 6 mV, so the mesh, not the
vias, holds most of the drop.

Fix
---

M8 and M9 carry only supplies at the top, so each gets twice the straps: a
pair every 5.4 um instead of every 10.8 um, still 1.6 um wide (M8 allows
2 um at most) and 1.0 um apart. Each bump pad of 16 um now covers twice the
straps, so the bump model has 1,026 VDD and 990 VSS feed points against 513
and 495. The M7 straps over the banks and their vias to the banks' M6 pins
stay as they were. Signal routing is on M1 to M7 and does not change.

.. list-table:: Top-level drop, same bank GDS and bank power
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - VDD, 10.8 um pitch
     - VSS, 10.8 um pitch
     - VDD, 5.4 um pitch
     - VSS, 5.4 um pitch
   * - SS
     - 2.38 %
     - 2.83 %
     - 1.03 %
     - 1.69 %
   * - FF
     - 1.72 %
     - 2.04 %
     - 0.74 %
     - 1.22 %

Both columns come from trial builds of the top on the bank of commit
fa69482, the first before and the second after the change of commit
6ef5ec4, each with power and IR drop run alone at each corner. The closure
run of commit 5154243, from an empty build folder, gave the same figures
to the last digit (``make check-ir``)::

   corner  rail          shakuhachi   shakuhachi_bank      sum   limit  verdict
   FF      VDD               0.742%            0.172%   0.915%   3.00%  pass
   FF      VSS               1.219%            0.160%   1.379%   3.00%  pass
   SS      VDD               1.028%            0.155%   1.183%   3.00%  pass
   SS      VSS               1.689%            0.151%   1.840%   3.00%  pass
   ir_budget: PASS

The pictures show the drop at SS before and after the change, VDD on the
left and VSS on the right, on a scale from blue (0) through green and
yellow to red (2.7 %), with white above it. The top's cells are drawn where
they stand, and each bank's square is the point where its whole current is
drawn. ``make pictures`` writes the second from the top's whole sign-off
run; both here were drawn by ``scripts/ir_picture.py`` from the voltage maps
of the trial at 10.8 um and of the closure run.

.. image:: top_ir_drop_first_mesh.png

.. image:: top_ir_drop.png

Share of the register files
---------------------------

The register files draw 189 of the 222 mW at SS (85 %). The static drop is
linear in the currents and is worst where a bank's current is drawn, so the
register files' Liberty power and the 1.2 mW above it account for about
85 % of the drop at both levels, and with 1.2 mW for each macro alone the
top's drop would scale to about a third. This is worked from the power
split and was not run. Every figure here rests on the register file's
typical-only view and is an estimate.

Not checked
-----------

The drop analysis is static and draws each hardened block's current at one
point, so it says nothing of dynamic drop or of how the current spreads
inside a bank at the top. Current density is not judged, since the kit's
LEF has no limits.
