Release 1.2
===========

Release 1.2 is release 1.1 with the in-order mode added by a functional ECO
on the routed top (specification section "Release 1.2 ECO", run record
"In-order ECO on the routed top"). The bank is that of releases 1.0 and 1.1.

The release run is not complete, so release 1.2 is not signed off. A clean
clone of commit ef8a1f3 with an empty build folder ran ``make signoff`` on 8
threads (88 minutes), with the bank's ``--release`` run beside it on 4
threads. Both levels reached GDS, make rebuilt the top of release 1.1 and
applied the ECO, and both bank runs and the changed top's run completed. The
changed top failed one check, ``record``, so make stopped before power and IR
drop of the top at FF and before ``make checks``, and ``make handoff`` and
``make worst-paths`` then stopped for want of those reports.

The record check failed because the recorded power of the changed top came
from a trial run in the working build whose bank reports had been copied from
another build, so that run counted each bank at its views' power only (5.0 mW
against 222.3 mW). Commit 9fed617 records the release run's value. The rest
of the run on 9fed617, in the same build, was stopped at once: three make
commands started side by side raced on one content stamp, took it as changed
and began to build the bank's floorplan again, which removed the routed
bank. Release 1.2's own run must therefore be repeated on a clean clone of
the final commit.

Verdicts
--------

::

   SIGNOFF PASS shakuhachi_bank-SS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 1998 s
           fail rule/M4.W.3: 760 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   PASS  frozen       10 of 10 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  bench        16 of 16 items passed, 489 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 215 s
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 222.3, recorded as 5.0158 (within 0.1)
   SIGNOFF FAIL shakuhachi_eco (not signed off): 30 passed; failed: record; open: drc; not applicable: antenna, rebuilt

   signoff run signoff/shakuhachi_bank.toml --release
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drc item is the tool row of release 1.1, with the same 760 markers. The
goals include no moved cell, at most the 245 swept cells removed and at most
1,954 cells added, and the die area of release 1.1.

Release 1.1 and 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 run (ef8a1f3)
     - Release 1.1 run (a875933)
   * - Top setup at SS, func
     - +35.2 ps, ``core0_insert_valid`` into ``head_request[2]``
     - +54.4 ps, ``core3_reject_ready`` into the reject queue
   * - Top hold at FF
     - +10.9 ps
     - +14.1 ps
   * - Top shift setup at SS
     - +433.6 ps
     - +489.8 ps
   * - Bank setup at SS, hold at FF
     - +81.3 ps, +11.9 ps
     - +81.3 ps, +11.9 ps
   * - Top IR drop at SS, worse rail
     - 1.96 % (estimate)
     - 1.96 % (estimate)
   * - Top power at SS, workload
     - 222.3 mW (estimate)
     - 222.2 mW (estimate)
   * - Top registers, placed cells
     - 2,152, 16,834
     - 2,116, 16,637
   * - ECO cells added, removed, resized, moved
     - 442, 245, 0, 0 (1,492 nets rerouted)
     - none
   * - Latency, throughput
     - 8 and 7 cycles, 100 % and 100 %
     - the same
   * - Coverage, lines and branches
     - 100 % and 100 % of the patched RTL
     - 100 % and 100 %

Rebuilt release 1.1
-------------------

``make check-bank-release`` against the clean release 1.1 build passed, 7 of
7 files equal, the GDS by a layout XOR. ``make check-top-release`` compared
the top of release 1.1 that make rebuilt before the ECO: both netlists, both
DEFs and the database equal by sha256 and the GDS equal by a layout XOR on all
47 layers. It failed on the four views, which make now writes from the
changed top only; commit 9fed617 takes them out of the comparison. The same
comparison of the working build's rebuilt top, with the views, found all 11
files equal.

Not run in the release run
--------------------------

Power and IR drop of the top at FF, ``check-ir``, ``make checks``, ``make
handoff``, ``make worst-paths`` and ``check-lef-tracks``. In the working
build, on the same layout (the ECO is deterministic, and its figures equal the
release run's), these passed: the scan shift of all 48 chains, the four-state
reset check, the static checks, flat timing (8 of 8 runs), the bench figures
of the changed design, the cell report, the top views (7,536 arcs, none out
of tolerance), the SRAM pin marker check (928 markers, all on SRAM supply
pins) and the hand-off constraint check (12 of 12). The working build's IR
drop at FF and its hand-off summary are not figures of the release, because
its bank reports came from another build. ``make pictures`` ran in the
release run, and ``runs/top_routed.png``, ``top_congestion.png`` and
``top_ir_drop.png`` come from it.
