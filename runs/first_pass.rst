First pass to GDS and sign-off at both levels
=============================================

Both levels were built from synthesis to GDS with ``make route-top`` and
signed off whole with ``make signoff-bank`` and ``signoff-top``. Two layouts
were signed off: the first with the tree builder's own skew (layout of
commit bb5dd7e, sign-off configuration of 9327e1c), the second with the skew
bounded at 25 ps at both levels (layout of 88f5735). The record of the
release run from a clean checkout is ``release_candidate``.

First layout, free skew
-----------------------

The bank passed 27 checks. The only failure was the record check, which
asked for the stale pending row of ``runs/signoff.csv`` to be removed.

::

   PASS  slack        36 of 36 items passed, 160 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  drc          3 of 3 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 906 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row shakuhachi*:record: remove the row
   figures: setup_slack_ns=0.090687 hold_slack_ns=0.010765 power_mw=55.943 synth_cells=21583

The top passed 26 checks and failed three: ``mutants`` only on its stale
pending row (the bench of this session catches 28 of 30 and 20 of 20),
``levels`` because the bank's report still carried the record failure, and
``drc`` on rule M4.W.3:

::

   FAIL  drc          3 of 4 items passed, 2207 s
           fail rule/M4.W.3: 760 of 'M4 vertical width may not be an even integer multiple
           of its minimum width' at (36.53, 18.58) in shakuhachi, ... ; stock blocks have none
   PASS  ir           2 of 2 items passed, 638 s
           note: static, with ideal supplies: VDD at the 513 points of power.sources; ...
   figures: setup_slack_ns=0.052288 hold_slack_ns=0.007095 power_mw=229.98

Every M4.W.3 marker lies on a 0.216 x 0.096 um M4 pad of a V4 via of the bank
grid, where it lands on one of the register file's M4 supply pins. The pads
are as tall as the pins that the kit's LEF draws. The register file has no
layout, and at the top the sign-off command does not draw the LEF pins of
this black box inside the hardened bank, so each pad stands alone. Giving
the top's configuration the register file's LEF changed nothing (812
markers on the second layout). The item is pending with a reason that
starts with ``tool:``, and ``scripts/check_macro_pin_markers.py`` stands in.

The top's static IR drop with the bump model of ``flow/bumps.py`` (a 50 um
pitch for each rail, each bump fed along the M9 straps under a 16 um pad)
was 1.98 % on VDD and 2.36 % on VSS, against the top's share of 2.5 %. It
is an estimate, because each bank counts with the 55.94 mW of its own run,
whose SRAMs have only a typical view.

The clock report of ``make checks`` showed why the flat timing of this
layout held only +0.21 ps of hold at SS: the top tree clocked the south
banks' pins 38 ps before the north banks', and the banks' registers ran up
to 59 ps ahead of the spine's.

::

   clock top slow: PASS; clk skew 12.3 ps, registers 351.6 to 363.9 ps,
     bank clock pins 109.6 to 147.8 ps, worst balance -58.9 ps

Second layout, skew bounded at 25 ps
------------------------------------

The tree builder spends skew on timing unless a bound is given. With
``-max_skew 25`` at both levels the bank pins arrive together and the
balance halves. The bank's own insertion delay rises by about 50 ps, and
the bank takes 115 more hold buffers.

.. list-table:: Free skew against the 25 ps bound
   :header-rows: 1

   * - Figure
     - Free skew (bb5dd7e)
     - Bound (88f5735)
   * - Bank tree latency at SS, as the builder reports it
     - 216.6 to 238.4 ps
     - 277.0 to 284.4 ps
   * - Bank hold buffers, tree and global route stages
     - 439 + 176
     - 444 + 287
   * - Bank sign-off setup SS, hold FF
     - +90.7 ps, +10.8 ps
     - +81.3 ps, +11.9 ps
   * - Top bank clock pins at SS
     - 109.6 to 147.8 ps
     - 140.3 to 142.5 ps
   * - Worst bank balance against the spine, SS
     - -58.9 ps
     - -29.0 ps
   * - Top sign-off setup SS, hold FF
     - +52.3 ps, +7.1 ps
     - +48.9 ps, +14.9 ps
   * - Flat timing setup SS, hold SS, hold FF
     - +7.2 ps, +0.2 ps, +0.4 ps
     - +34.1 ps, +25.6 ps, +12.3 ps

The bank passed its whole run on this layout (SIGNOFF PASS, 27 checks). The
top's run on it passed 27 checks and failed ``drc`` (the pending tool item
above) and ``levels``, because the bank had been built again before the top
was signed off, so no bank run had judged that GDS. In the same run the IR
check took no power for the banks, and read 0.39 % and 0.32 %; those figures
are not used. The release run builds and signs off both levels in order.

Timing ECO trial
----------------

The ECO stage (``flow/scripts/eco.tcl``) was tried on the bank of the second
layout, in a build folder of its own, with a hold margin of 20 ps forced on
the command line (``ECO_HOLD_MARGIN=20``):

::

   eco before fast: setup WNS 223.4 TNS 0.0, hold WNS 12.3
   eco: 2114 nets to route again
   eco: routing round 1 leaves 9 nets with violations
   eco: routing round 2 leaves 0 nets with violations
   eco: wrote 6_1_fill.odb

Hold repair inserted 668 buffers. Nine output nets to the bank pins
(``result_age[26]`` to ``[34]``) were left open or tied by the first
routing round and routed clean in the second, after their wires were taken
out. The final report then extracted the database and wrote the GDS again,
and the repaired bank read +21.7 ps of hold at FF and +54.8 ps of setup at
SS. In the flow itself the margins are 0, and on both layouts the stage
found nothing to repair.

What was not checked
--------------------

* The bank's DRC runs on 36 of its 117 windows and the top's on 120 of 600.
  Three seeds were tried on the bank; other windows were not drawn.
* Power and IR drop rest on the SRAM's typical view and on the bank's own
  power figure at the top, so both are estimates.
* Flat timing reads each level's SPEF as extracted alone, with no coupling
  between the top's M7 and the banks' wires.
