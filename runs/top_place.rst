Top-level placement
===================

The top was placed with the bank's abstract and timing views from the placed
bank (``make place-top``). The four banks stand in their quadrants, the west
pair mirrored, and the spine's cells between them (``top_placed.png``).

Run at 9a666bb
--------------

::

   placed slow: setup WNS -194.7 TNS -4334.2, hold WNS 28.9
   Startpoint: core0_insert_addr[1] (input port clocked by clk)
   Endpoint: u_insert_crossbar.last[3]$_DFFE_PP_
    765.00  765.00 v input external delay
   ...
   1305.86   data arrival time
   -194.69   slack (VIOLATED)

Every failing path ran from a ``coreN_insert_addr`` pin through the insert
crossbar's arbitration into its round-robin pointer. The crossbar computed
the next cycle's grant from the buffer entries as they would stand after the
edge, so the incoming request took part in it, with only 340 ps left after
the core interface's 765 ps input delay and the uncertainty.

Fix: each port buffer head now registers a one-hot bank request built from
the address decode alone, and both crossbars grant round robin within the
cycle from those flops, so B0 still captures on edge 1. The reject and
squash outputs select between their ready-high and ready-low next states
just before the flops. The bench's latency and ordering runs gave the same
figures before and after (probe to squash 8 cycles, insert to result 7).

Run at bd34ca7
--------------

::

   placed slow: setup WNS 52.7 TNS 0.0, hold WNS 36.8
   placed fast: setup WNS 192.0 TNS 0.0, hold WNS 15.4
   Startpoint: core3_squash_ready (input port clocked by clk)
   Endpoint: g_core[3].u_squash.squash_age[1]$_DFFE_PP_
     52.68   slack (MET)

.. list-table::
   :header-rows: 1

   * - Commit
     - Setup WNS (ps)
     - TNS (ps)
     - Hold, slow (ps)
     - Cells
     - SLVT share
   * - 9a666bb
     - -194.7
     - -4334.2
     - 28.9
     - 12,503
     - 4.6 %
   * - bd34ca7
     - +52.7
     - 0
     - 36.8
     - 11,956
     - 2.9 %

The worst path is now the squash output's ready select. Open points that
this run shows:

* The spine's cells are packed into a strip about 12 um wide in the middle
  of the 45 um spine, because the banks' placement halos keep cells away
  from their edges. This has not hurt timing here, but it will crowd routing
  at the top.
* The bank views ask only 105 to 150 ps of setup at the bank's inputs, so
  the flow never held the spine to its planned share of about 470 ps on the
  paths into the bank pins, and some arrive at up to 890 ps. Flat timing
  with both levels will show these paths, and the top's constraints need a
  bound on them.
* The clock is ideal here, so the core output budget with the clock
  insertion delay (review case S3) is not judged yet.
