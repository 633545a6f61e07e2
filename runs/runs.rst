Runs
====

Each row is one run of the flow or of sign-off on the commit named. Slack is
at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for
hold unless the record says otherwise. Placed figures use ideal clocks and
estimated parasitics. SRAM paths rest on the macro's typical-only view, so
every figure that touches an SRAM is an estimate.

The pictures ``bank_routed.png``, ``top_routed.png``, ``bank_spares.png``,
``top_spares.png``, ``bank_congestion.png`` (with its overflow table
``bank_congestion.txt``), ``top_congestion.png`` (with ``top_congestion.txt``)
and ``top_ir_drop.png`` (the top's static IR drop at SS) were drawn by ``make
pictures`` in the release 1.5 run of 4b9f821, and ``top_ir_drop_first_mesh.png``
in the IR runs of release 1.0. ``signoff.csv`` holds the figures of release
1.5's record run, which the release 1.5 run repeated within the record
check's 2 %, and those of release 1.4's changed top (``shakuhachi_eco``)
from a run of 3455548.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 13 8 8 8 10 6 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `first_synthesis`_
     - 9a666bb
     - both
     - synthesis
     - met
     - 0
     -
     -
     -
     - bank 19,544 cells, top 10,389 cells
   * - `bank_place`_
     - 9a666bb
     - bank
     - global and detailed placement
     - +127.9
     - 0
     - +16.5 (slow), +0.9 (fast)
     -
     -
     - 21,441 cells
   * - `top_place`_
     - 9a666bb
     - top
     - placement
     - -194.7
     - -4334.2
     - +28.9 (slow), +11.7 (fast)
     -
     -
     - 12,503 cells
   * - `top_place`_
     - bd34ca7
     - top
     - placement
     - +52.7
     - 0
     - +36.8 (slow), +15.4 (fast)
     -
     -
     - 11,956 cells
   * - `bank_signoff`_
     - 756b96e
     - bank
     - GDS, whole sign-off
     - +58.6
     - 0
     - +10.6
     - 0
     - 0
     - die 116.64 x 86.40 um, 24,227 placed cells, 58.0 %
   * - `top_route_trial`_
     - 0858306
     - top
     - routed, no sign-off
     - -504.7
     - -46802.8
     - -20.0
     - 0
     - 0 (router)
     - 282.96 x 187.92 um
   * - `bank_grid`_
     - 854df6f
     - bank
     - routed, partial sign-off
     - +78.2
     - 0
     - +12.4
     - 0
     - 0
     - die 122.256 x 88.56 um, 54.3 %
   * - `first_pass`_ (free skew)
     - bb5dd7e
     - bank
     - GDS, whole sign-off
     - +90.7
     - 0
     - +10.8
     - 0
     - 0
     - die 122.256 x 88.56 um, 54.1 %; only the stale record row failed
   * - `first_pass`_ (free skew)
     - bb5dd7e
     - top
     - GDS, whole sign-off
     - +52.3
     - 0
     - +7.1
     - 0
     - 760 M4.W.3
     - die 294.192 x 192.24 um; IR 1.98 % VDD, 2.36 % VSS
   * - `first_pass`_ (skew bound)
     - 88f5735
     - bank
     - GDS, whole sign-off
     - +81.3
     - 0
     - +11.9
     - 0
     - 0
     - SIGNOFF PASS
   * - `first_pass`_ (skew bound)
     - 88f5735
     - top
     - GDS, whole sign-off
     - +48.9
     - 0
     - +14.9
     - 0
     - 812 M4.W.3
     - levels failed on a rebuilt bank; IR not used
   * - `first_pass`_ (ECO trial)
     - 003da2e
     - bank
     - ECO on the routed bank, 20 ps hold margin
     - +54.8
     - 0
     - +21.7
     - 0
     - 0 (router)
     - 668 hold buffers, 2,114 nets routed again
   * - `release_candidate`_
     - 8182ea1
     - bank
     - clean checkout, GDS, whole sign-off
     - +81.3
     - 0
     - +11.9
     - 0
     - 0
     - SIGNOFF PASS; 24,506 placed cells, 54.2 %
   * - `release_candidate`_
     - 8182ea1
     - top
     - clean checkout, GDS, whole sign-off, own checks
     - +48.9
     - 0
     - +14.9
     - 0
     - 812 M4.W.3 (pending, tool)
     - SIGNOFF OPEN; flat +34.1 / +12.3 ps; IR 1.99 % / 2.36 %

   * - `ir_corners`_ (trial)
     - fa69482
     - top
     - power and IR drop at SS and FF, first mesh (10.8 um)
     -
     -
     -
     -
     -
     - IR VSS 2.83 % at SS over 2.7 %
   * - `ir_corners`_ (trial)
     - 6ef5ec4
     - top
     - power and IR drop at SS and FF, mesh at 5.4 um
     -
     -
     -
     -
     -
     - IR 1.03 % / 1.69 % at SS, 0.74 % / 1.22 % at FF
   * - `closure`_
     - 5154243
     - bank
     - clean checkout, GDS, whole sign-off at FF and at SS
     - +81.3
     - 0
     - +11.9
     - 0
     - 0
     - SIGNOFF PASS at both; IR 0.172 % (FF)
   * - `closure`_
     - 5154243
     - top
     - clean checkout, GDS, whole sign-off at SS, IR at FF, own checks
     - +53.7
     - 0
     - +13.2
     - 0
     - 812 M4.W.3 (pending, tool)
     - SIGNOFF OPEN; flat +29.4 / +8.4 ps; IR 1.69 % (SS)

   * - `release`_
     - ed696fa, released as a125db2
     - bank
     - clean checkout, GDS, whole sign-off at FF and SS, and with the release bars
     - +81.3
     - 0
     - +11.9
     - 0
     - 0
     - SIGNOFF PASS at all three; record compared
   * - `release`_
     - ed696fa, released as a125db2
     - top
     - clean checkout, GDS, whole sign-off at SS, IR at FF, own checks, hand-off
     - +53.7
     - 0
     - +13.2
     - 0
     - 812 M4.W.3 (pending, tool)
     - SIGNOFF OPEN, 29 passed; record compared; hand-off complete
   * - `spine`_
     - 75b9f01
     - top
     - placement, global route, routing
     - +56.6 (router)
     - 0
     - +14.3 (router)
     - 0
     - 0 (router)
     - die 272.592 x 192.24 um, 52,403 um2
   * - `release_1_1`_
     - a875933
     - both
     - clean checkout, GDS, whole sign-off at SS, IR at FF, own checks, hand-off
     - bank +81.3, top +54.4
     - 0
     - +11.9, +14.1
     - 0
     - 760 M4.W.3 (pending, tool)
     - bank SIGNOFF PASS, top SIGNOFF OPEN, 29 passed each; die 52,403 um2

   * - `eco`_ A
     - before 6a4b62a (stage without repair)
     - top
     - ECO patch, placement, global and detailed route, no repair
     - -474.2 (plain session)
     - -58.7 ns
     - not judged
     - 46, cleared
     - 0 (router)
     - 366 cells added, 245 removed, no released cell moved
   * - `eco`_ D
     - 2661929
     - top
     - ECO with repair of new cells only; sign-off equiv, frozen, electrical, parasitics, slack
     - +35.2
     - 0
     - +10.9
     - 0
     - 0 (router); 760 M4.W.3 in the drc run
     - 442 cells added, 245 removed, 0 moved, 1,492 nets rerouted
   * - `eco`_ E
     - experiment on a copy
     - top
     - ECO with a 100 ps repair margin
     - -49.0 (plain session)
     - -0.45 ns
     - +7.1 (plain session)
     - 0
     - not run
     - margin left at 60 ps
   * - `shift_gated_registers`_
     - release 1.1 build
     - bank
     - hand-off shift constraints in a plain timing session
     - +4578.7 (shift)
     - 0
     - +13.4 (shift, gated)
     - n/a
     - n/a
     - 1,192 untimed endpoints before, 0 after
   * - `lef_tracks`_
     - release 1.1 build
     - both
     - LEF pins against the kit's tracks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - MY and R180 of the top have no grid
   * - `release_1_2`_
     - ef8a1f3
     - both
     - clean checkout, GDS, ECO, sign-off of the bank (FF, SS, release) and of the changed top at SS; stopped there
     - bank +81.3, top +35.2
     - 0
     - +11.9, +10.9
     - 0
     - 760 M4.W.3 (pending, tool)
     - bank SIGNOFF PASS 29; changed top SIGNOFF FAIL on record only (recorded power from a trial run), open drc; run not complete
   * - `release_1_2`_
     - 0e3eb29, 0a93eec
     - both
     - clean checkout, make signoff complete; make handoff stopped on its own scripts (pending row key, report name)
     - bank +81.3, top +35.2
     - 0
     - +11.9, +10.9
     - 0
     - 760 M4.W.3 (pending, tool)
     - the same verdicts and figures as the release run of b90d37b
   * - `release_1_2`_
     - b90d37b
     - both
     - release run: clean checkout, make signoff, bank --release, handoff, pictures, worst paths, LEF tracks, release 1.1 comparisons
     - bank +81.3, top +35.2, flat +41.9
     - 0
     - +11.9, +10.9, flat +11.6
     - 0
     - 760 M4.W.3 (pending, tool)
     - bank SIGNOFF PASS 29 (FF, SS, release); changed top SIGNOFF OPEN, 31 passed, open drc only

   * - `release_1_3`_
     - c1daa3b
     - top
     - make test on the folded RTL, then sign-off's faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lock, design, bench 16 of 16, coverage, mutants 29 of 30 and 20 of 20, faults 4 of 4; CI on a clean clone passed in 573 s
   * - `footprint`_
     - 0eb4c30
     - both
     - release 1.2 built from b90d37b (242 s), sign-off's frozen check against it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 7 of 7 kept; the bank's check refused, its layout being release 1.2's own
   * - `window_sweep`_
     - 56bdff4
     - top
     - gate-level sweep with routed delays, release 1.2's changed top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL on the window as then written: 66 writes at SS and 35 at FF taken one edge early at the pins
   * - `spare_cells`_
     - 3f1425e
     - both
     - spares at both levels on release 1.1's logic, to GDS, bank sign-off
     - bank +71.9, top +60.2
     - 0
     - +12.1, +13.7
     - 0
     - top 812 M4.W.3 (pending, tool)
     - bank 27 checks passed (lock and record failed); utilization 55.5 % bank
   * - `reset_constraints`_
     - 1652e3e
     - top
     - plain timing sessions of the delivered constraints, SS, TT, FF, both modes
     - unchanged
     - 0
     - unchanged
     - n/a
     - n/a
     - 4 unconstrained endpoints in each session before, none after
   * - `release_1_3`_
     - 145d680
     - both
     - folded RTL with spares to GDS, sign-off's slack alone
     - bank +71.9, top +80.7
     - 0
     - +12.1, +13.1
     - 0
     - n/a
     - bank below release 1.2 by 9.4 ps
   * - `release_1_3`_
     - 358548a
     - both
     - the same with the bank's ECO setup margin of 90 ps, slack alone
     - bank +99.2, top +54.0
     - 0
     - +12.1, +11.2
     - 0
     - n/a
     - 80 bank cells resized, 192 nets rerouted, no routing violation
   * - `release_1_3`_
     - 358548a
     - both
     - make signoff-record: renewal of signoff.csv; make checks stopped in flat timing on the spares' open outputs
     - bank +99.2, top +54.0
     - 0
     - +12.1, +11.2
     - 0
     - 760 M4.W.3 (pending, tool)
     - bank SIGNOFF PASS 29 (FF, SS); top SIGNOFF OPEN, 30 passed, open drc only
   * - `release_1_3`_
     - e36f0a8
     - both
     - release run: clean checkout, make signoff, bank --release, handoff, pictures, worst paths, window sweep, LEF tracks
     - bank +99.2, top +54.0, flat +53.2
     - 0
     - +12.1, +11.2, flat +11.0
     - 0
     - 760 M4.W.3 (pending, tool)
     - bank SIGNOFF PASS 30 (FF, SS, release); top SIGNOFF OPEN, 31 passed, open drc only

   * - `eco_mapout`_
     - 8f34733
     - top
     - map-out stage in the working build: trial at global route, route of the changed nets, partial sign-off (17 checks)
     - top +44.6 (trial +46.8)
     - 0
     - +11.2 (trial +13.5)
     - 0
     - n/a
     - 202 spares, 378 nets rerouted; SIGNOFF PARTIAL, 17 passed
   * - `release_1_4`_
     - 9c30f55
     - both
     - release run: stopped in the bank's frozen check (start equal to the final) and the window sweep of bit 8
     - bank +99.2, top +44.6
     - 0
     - +12.1, +11.2
     - 0
     - 760 M4.W.3
     - bank SIGNOFF FAIL (frozen); top FAIL (drc, record)
   * - `release_1_4`_
     - 3455548
     - both
     - release run: everything but the changed top's record and its drc row name; then ``--record`` of the changed top's figures
     - bank +99.2, top +44.6, flat +38.3
     - 0
     - +12.1, +11.2, flat +9.8
     - 0
     - 760 M4.W.3
     - bank SIGNOFF PASS 30 (FF, SS, release); top FAIL (drc, record)
   * - `release_1_4`_
     - 8b1eda3
     - both
     - release run: clean checkout, make signoff, bank --release, checks, handoff, pictures, worst paths, window sweep
     - bank +99.2, top +44.6, flat +38.3
     - 0
     - +12.1, +11.2, flat +9.8
     - 0
     - 760 M4.W.3 (pending, tool)
     - bank SIGNOFF PASS 30 (FF, SS, release); changed top SIGNOFF OPEN, 31 passed, open drc only
   * - `release_1_5`_
     - fade9c7
     - both
     - record run: top laid out again from the mended RTL, ``make signoff-record``; checks stopped in the bench figures (kept testbench), then passed
     - bank +99.2, top +48.4, flat +26.8
     - 0
     - +12.1, +13.3, flat +11.4
     - 0
     - 668 M4.W.3 (pending, tool)
     - bank SIGNOFF PASS 29 (FF, SS, --record); top SIGNOFF OPEN, 30 passed, open drc rule/M4.W.3 only
   * - `release_1_5`_
     - 4b9f821
     - both
     - release run: clean checkout, make signoff, bank --release, checks, handoff, pictures, worst paths, window sweep
     - bank +99.2, top +48.4, flat +26.8
     - 0
     - +12.1, +13.3, flat +11.4
     - 0
     - 668 M4.W.3 (pending, tool, rule/M4.W.3 alone)
     - bank SIGNOFF PASS 30 (FF, SS, release); top SIGNOFF OPEN, 31 passed, open drc rule/M4.W.3 only

.. _release_1_5: release.rst
.. _release_1_4: release_1_4.rst
.. _eco_mapout: eco_mapout.rst
.. _release_1_3: release_1_3.rst
.. _footprint: footprint.rst
.. _window_sweep: window_sweep.rst
.. _spare_cells: spare_cells.rst
.. _reset_constraints: reset_constraints.rst
.. _spine: spine.rst
.. _release_1_1: release_1_1.rst
.. _eco: eco.rst
.. _shift_gated_registers: shift_gated_registers.rst
.. _lef_tracks: lef_tracks.rst
.. _release_1_2: release_1_2.rst
.. _first_synthesis: first_synthesis.rst
.. _bank_place: bank_place.rst
.. _top_place: top_place.rst
.. _bank_signoff: bank_signoff.rst
.. _top_route_trial: top_route_trial.rst
.. _bank_grid: bank_grid.rst
.. _first_pass: first_pass.rst
.. _release_candidate: release_candidate.rst
.. _release: release_1_0.rst
.. _ir_corners: ir_corners.rst
.. _closure: closure.rst
