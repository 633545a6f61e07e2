Runs
====

Each row is one run of the flow or of sign-off on the commit named. Slack is
at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for
hold unless the record says otherwise. Placed figures use ideal clocks and
estimated parasitics. SRAM paths rest on the macro's typical-only view, so
every figure that touches an SRAM is an estimate.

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

.. _first_synthesis: first_synthesis.rst
.. _bank_place: bank_place.rst
.. _top_place: top_place.rst
.. _bank_signoff: bank_signoff.rst
.. _top_route_trial: top_route_trial.rst
.. _bank_grid: bank_grid.rst
