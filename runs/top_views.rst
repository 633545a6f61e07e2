Timing views of the top
=======================

The chip places eight checkers, so it takes the routed top as a block, as the
top takes the bank. You get a LEF abstract of the top and one Liberty view at
each corner, written from the routed top (``6_final``) by ``make
abstract-top``. ``make check-top-views`` then compares each view, port by
port, with the routed top's own timing at the same corner. All figures below
come from the routed top of commit fa69482 with the lock's new limits, copied
with the bank's views into a build folder of its own before the run.

Writing the views
-----------------

``abstract-top`` runs the flow's ``views-slow``, ``views-typical`` and
``views-fast`` steps one after the other, each in a session of its own, so
that the fast view keeps the fast clock-to-output. Each session reads that
corner's cell libraries, the bank's view of the same corner and the register
file's typical view, then the routed database, ``constraints/shakuhachi_views.sdc``
and the top's SPEF, with the clocks propagated.

The views SDC is the functional mode without derates and input drivers. The
chip applies its own derates to the checker's arcs, and a driving cell would
be counted into every arc. Clocks, case analysis, loads, port budgets and
exceptions stay as in the functional mode, so every port keeps its clock.
The top's flow settings list no typical libraries, so ``scripts/top_views.mk``
passes them to the typical step.

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Content
   * - ``shakuhachi.lef``
     - 108 kB
     - 294.192 x 192.24 um block, 634 pins (630 data ports, ``clk``,
       ``ring_clk``, ``VDD``, ``VSS``)
   * - ``shakuhachi_slow.lib``
     - 1.8 MB
     - 485 setup, 481 hold and 294 clock-to-output groups
   * - ``shakuhachi_typical.lib``
     - 1.8 MB
     - the same groups at the typical corner
   * - ``shakuhachi_fast.lib``
     - 1.8 MB
     - the same groups at the fast corner

Both clocks are clock pins of every view, each with its tree's insertion
delay, minimum period and pulse width. The three sessions took 23 s together.

How the views are compared
--------------------------

``scripts/compare_views.tcl`` times the routed netlist with its SPEF at one
corner, with that corner's cell libraries, the bank's view of the same corner
and the register file's typical view, and reads the same views SDC. A view's
arcs hold no clock uncertainty and count from the clock port, so the session
then takes the uncertainty off, sets every port delay to 0 on one clock at a
time, and reports for each port, clock and edge:

- for an input, setup as the clock period less the worst setup slack, and
  hold as the worst hold slack negated, both against registers of that clock,
- for an output, the latest and the earliest arrival after that clock's edge.

Both sides are taken at an input and clock slew of 40 ps, which lies on every
table's grid, and at the 10 fF load of the SDC. ``scripts/compare_views.py``
reads each view with linear interpolation of its tables, as the timer does,
and fails on a port or arc that stands on one side only, on any line of the
report it cannot parse, on a missing report, log or exit status, and on a
difference over the tolerance.

Tolerance
---------

The tolerance is 8 ps. It is the hold uncertainty that the top keeps on each
clock, the smallest margin that the next level holds against the checker's
arcs, so a view that is wrong by more would use up all of it. It lies well
below the 25 ps that a driving cell counted into every arc gives, and below
the 30 ps shift of the test case, and above the largest difference this run
found (6.24 ps).

Results
-------

``make check-top-views`` judged 2,512 arcs over 629 ports at each corner and
passed::

   slow: 2512 arcs judged, worst |view - top| 6.24, mean -0.29
   typical: 2512 arcs judged, worst |view - top| 3.96, mean -0.25
   fast: 2512 arcs judged, worst |view - top| 2.86, mean -0.22
   verdict: PASS, 7536 arcs judged, 0 problems

The worst ports of each corner (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Check
     - View
     - Top
     - View - top
   * - slow
     - ``core0_reject_ready``
     - hold, rise
     - 225.79
     - 219.55
     - +6.24
   * - slow
     - ``core0_reject_age[2]``
     - clock to output, early, rise
     - 576.23
     - 581.04
     - -4.81
   * - typical
     - ``core0_reject_ready``
     - hold, rise
     - 166.67
     - 162.71
     - +3.96
   * - typical
     - ``core0_reject_age[2]``
     - clock to output, early, rise
     - 400.65
     - 403.81
     - -3.15
   * - fast
     - ``core0_reject_ready``
     - hold, rise
     - 131.42
     - 128.56
     - +2.86
   * - fast
     - ``core1_retire_age[0]``
     - setup, rise
     - -101.79
     - -99.06
     - -2.73

By kind, the views read hold at most 6.24 ps higher than the top and never
more than 0.01 ps lower, setup up to 2.73 ps lower, and the latest
clock-to-output up to 4.37 ps lower. Hold errs to the safe side. Setup and
the latest clock-to-output err by those amounts to the optimistic side, and
the earliest clock-to-output (up to 4.81 ps lower) to the safe side. Their
cause was not traced. The largest output differences sit on outputs whose
last buffer drives a wire of about 5 ps to the pin.

The whole table is ``build/checks/top_views/table.txt``.

The closure run (commit 5154243, empty build folder, the top rebuilt with
its denser M8 and M9 mesh) wrote the views again and repeated the check as
part of ``make checks``::

   slow: 2512 arcs judged, worst |view - top| 6.00, mean -0.27
   typical: 2512 arcs judged, worst |view - top| 4.01, mean -0.24
   fast: 2512 arcs judged, worst |view - top| 3.31, mean -0.22
   verdict: PASS, 7536 arcs judged, 0 problems

Its worst arc at slow is the hold of ``core1_reject_ready`` (+6.00 ps), and
at typical and fast the earliest clock to output of ``core2_squash_age[4]``
and ``scan_out[27]`` (-4.01 and -3.31 ps).

Resets
------

``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency``,
which no Liberty arc can carry. The views give them a plain setup check
against each clock instead, with the clock insertion subtracted:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - View setup on ``clk`` (ps)
     - Top, path and setup (ps)
   * - slow
     - ``rst_n``, rise
     - -161.24
     - 186.49
   * - typical
     - ``rst_n``, rise
     - -121.12
     - 129.67
   * - fast
     - ``rst_n``, rise
     - -94.83
     - 98.51

Against the views SDC's bound, the view is optimistic by the clock
insertion, 348 ps at the slow corner. The chip must bound both resets with an
exception of its own that counts this path. Both ports are listed in
``scripts/top_views.mk`` and shown, not judged. Their figures against
``ring_clk`` in the summary (about 4,000 ps) are the period less a slack that
counts against the 1,176 ps bound, and compare nothing.

What was not compared
---------------------

- The clock pins' insertion delay, minimum period and pulse width groups
  (8 in each view).
- ``test_mode``, which is held at 0 and has no arc on either side.
- Other slews and loads than 40 ps and 10 fF. The tables were read at one
  point each.
- The LEF abstract, apart from its pin list. No placement or routing at a
  next level used it.
- Paths that cross between ``clk`` and ``ring_clk`` inside the top. The model
  writer leaves out exceptions with ``-to``, and the comparison times each
  port on one clock at a time, so no crossing bound is checked here.
- The bank's own views, which were taken as they were. The top was routed
  against bank views written earlier than the copy used here, and whether
  these are the same was not checked.
