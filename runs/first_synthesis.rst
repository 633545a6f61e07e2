First synthesis
===============

Both levels were synthesized at full size at commit 9a666bb with the clock of
1.176 ns, all three Vt flavors and the scan-less flops that the scan step
swaps later (``make synth-bank synth-top``). The bank is synthesized alone,
and the top with the bank as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - SLVT share
     - Estimate
   * - ``shakuhachi_bank``
     - 19,544 (8 of them SRAMs)
     - 3,945
     - 3.4 %
     - 20,000 and 8 SRAMs
   * - ``shakuhachi`` (bank as black box)
     - 10,389 (4 of them banks)
     - 2,116
     - 2.6 %
     - 13,000

The entry flops and their logic take about 14,100 of the bank's cells. The
core and quarter flops of rule 5, with the quarter clear, cost about 11,600
of those, far more than the 3,000 cells that the plan gave them.

Ways per set
------------

The bank RTL was also synthesized with other ``WAYS`` values by the same
script before the in-flight quarter clear was added: 6 ways gave 14,811
cells, 8 ways 19,836 and 10 ways 24,766. ``WAYS`` stays at 8, the value
nearest the bank's estimate of 20,000 cells among those run, which also
gives the specified capacity of 2,048 entries. 7 ways was checked for
elaboration only. The in-flight quarter clear then raised the bank to 21,583
cells at commit 756b96e.
