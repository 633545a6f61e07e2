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
