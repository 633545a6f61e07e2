Checks on bad inputs
====================

Each check that the project writes was run once on an input made to fail
it. Where a committed test repeats this, the table names it. The others were
run by hand on a scratch copy, and nothing in CI repeats them.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Bad input and result
     - Repeated by
   * - ``scripts/check_floorplan.py``
     - A bank DEF with a mirrored macro, a macro off the site grid, a
       narrow pin channel, a macro without halo and 25 % utilization fails
       9 items; a top DEF with pins on wrong edges fails 6. Both exit 1.
     - ``tests/test_check_floorplan.py``, in ``make test``
   * - ``tests/test_reference.py``
     - A copy of the reference model with the liveness rule inverted fails
       5 known cases; the generator refuses a case that breaks the core's
       rules; a probe word with the source in the age field is caught.
     - ``tests/test_reference.py``, in ``make test``
   * - Murphi models
     - Ten copies, each with one rule switched off, fail the property named
       in ``model/README.rst``.
     - ``make model-faults`` (outside CI)
   * - ``flow/scripts/check_placed.tcl``
     - A placed bank with one SRAM supply pin taken off its net, and one
       with a macro moved outside the core, each stop the flow with
       FLW-0930.
     - by hand, scratch copy
   * - Equivalence of the placed bank (``make equivalence``)
     - A placed netlist with one gate changed ends with exit 1, not proved.
     - by hand, scratch copy
   * - ``flow/scripts/scan_stitch.tcl`` and ``scan_replace.tcl``
     - A wrong chain list stops the stitch, and a design without the
       scan-enable port stops the swap.
     - by hand, scratch copy
   * - Testbench
     - A copy of the RTL without the merge fix of commit bd34ca7 fails
       ``+test=random`` on 18 of the seeds 1 to 20, among them 4, 5 and 14.
       Sign-off's mutant check measures the rest.
     - sign-off ``mutants``, in ``make test``
   * - ``scripts/scan_shift.py``
     - Small netlists with a broken chain, a miscounted chain, a wrong
       polarity, X at a scan output behind a closed clock gate, a scan enable
       tied low, a chain ending on a synchronizer's first stage, an unparsed
       line and a missing netlist each fail. On a copy of the routed bank, one
       cut SI connection gave "chain 5 broken" and one tied SE gave X at
       ``scan_out[0]`` (by hand).
     - ``tests/test_scan_shift.py``, in ``make test``
   * - ``scripts/four_state.py``
     - A ready flop without a reset that stays X, X data under a high valid,
       a missing netlist, a simulator that exits with an error, and a port
       table that disagrees with the netlist each fail.
     - ``tests/test_four_state.py``, in ``make test``
   * - ``scripts/slvt_share.py``, ``check_floorplan.py``, ``clock_check.py``
     - A netlist at 40 % SLVT, a 12.8 um channel, an unstitched ring chain, a
       bank at 57 %, 80 ps of skew, a bank 100 ps out of balance, a report
       without its clock section, a truncated report and a limit without a
       reason each fail. ``clock_report.tcl`` on a missing database exits 1
       (by hand).
     - ``tests/test_static_checks.py`` and ``tests/test_check_floorplan.py``,
       in ``make test``
   * - ``scripts/flat_timing.py``
     - A run with an over-tight uncertainty (setup -16.26 ps), a top SPEF that
       annotates one net (16,654 drivers without parasitics), a missing bank
       SPEF, a truncated report, an unparsed line, a time-out and an error in
       the log each fail.
     - ``tests/test_flat_timing.py``, in ``make test``
   * - ``scripts/bench_figures.py``
     - Logs with bank 3 missing, bank 1 at 8 cycles insert to result, a log cut
       short, a missing run, an unparsed figure and a missing folder each fail.
     - ``tests/test_bench_figures.py``, in ``make test``
   * - ``flow/bumps.py --check``
     - Checked against a bump file written with a 30 um bump step, it exits
       with "does not match the straps" (by hand).
     - by hand, scratch copy
