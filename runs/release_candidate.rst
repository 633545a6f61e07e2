First release run from a clean checkout
=======================================

This run came before release 1.0, whose record is "Release 1.0". A clean clone
of commit 8182ea1, with an empty build folder, was built to
GDS at both levels with ``make route-top`` and then signed off with
``make signoff`` on 8 threads. The clone was built at d45b14a and brought to
8182ea1 before sign-off; the two commits differ only in the pending list, the
Makefile's check targets and a new check script, none of which the layout
reads. Building took 5 minutes and sign-off with the own checks 52 minutes.

Verdicts
--------

::

   SIGNOFF PASS shakuhachi_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record
   OPEN  drc          3 of 4 items passed, 1971 s
           fail rule/M4.W.3: 812 of 'M4 vertical width may not be an even integer multiple of
           its minimum width' ... [open: tool: rule M4.W.3 flags the 0.216 x 0.096 um M4 pads ...]
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN shakuhachi (not signed off): 28 passed; open: drc; not applicable: frozen,
     antenna, rebuilt, faults, record

The bank is signed off. The top is open on one item, the M4.W.3 markers on
the SRAM supply pins, which ``runs/first_pass.rst`` explains. The check that
stands in for it passed:

::

   macro pin markers: 988 M4.W.3 markers, 988 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

The check reads every entry of the window reports (988, of which 966 are
distinct), where the command counts 812 markers; how the command merges
entries was not looked into.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - Setup slack, SS func
     - +81.3 ps
     - +48.9 ps
   * - Hold slack, FF func (worst of all corners)
     - +11.9 ps
     - +14.9 ps
   * - Setup slack, SS shift
     - +4611 ps
     - +433 ps
   * - Clock latency, skew and port skew (SS)
     - 263, 15.9, 4.9 ps
     - 382, 9.1, 6.1 ps
   * - Cells at synthesis, placed cells
     - 21,583, 24,506
     - 9,889, 16,612
   * - Die
     - 122.256 x 88.56 um (10,827 um2)
     - 294.192 x 192.24 um (56,555 um2)
   * - Utilization (cells, taps and macros over the core)
     - 54.2 %
     - (banks as macros)
   * - Power at the workload, estimate
     - 56.1 mW, 47.3 mW of it in the SRAMs
     - 230.6 mW with the four banks
   * - Static IR drop, estimate
     - 0.16 % (block pins on M6)
     - 1.99 % VDD, 2.36 % VSS (bumps)
   * - Lines, branches covered
     - 100 %, 100 %
     - 100 %, 100 %
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 812 (pending, tool)

Worst paths from the sign-off timing reports (func mode):

::

   bank SS setup  +81.3 ps  rst_n -> probe_valid_b0$_SDFF_PP0_/D
   bank FF hold   +11.9 ps  tag_s3[13]$_DFF_P_/QN -> tag_s3[28]$_DFF_P_/SI
   top  SS setup  +48.9 ps  core1_reject_ready -> g_core[1].u_reject.queue_tail[0]$_DFF_P_/D
   top  SS setup  +57.0 ps  core0_insert_valid -> g_insert[0].u_buffer.head_request[0]$_DFF_P_/D
   top  FF hold   +14.9 ps  g_insert[1].u_buffer.tail_data[35]$_DFFE_PP_/QN -> ...tail_data[31]/SI
   top  SS hold   +35.3 ps  core3_squash_ready -> g_core[3].u_squash.held_valid$_DFF_P_/D

The worst core output is ``core1_squash_age[5]`` at +88.1 ps (SS), with the
output registers on the balanced tree (review case S3).

Own checks
----------

``make checks`` ran after the sign-off of both levels:

::

   scan shift, bank: 10 chains of 400 and 401 flops, 4,009 in all
   scan shift, top: 48 chains, 18,152 flops (40 through the banks, 7 on clk, 1 on ring_clk)
   four-state reset: every control output 0 or 1 at both levels
   slvt share: PASS (bank 2.7 %, top 2.6 %, design 2.7 %)
   floorplan: bank 54.2 %, channels 10.8 um west and east, spine 45.36 um
   clock bank slow: clk skew 12.5 ps, registers 278.4 to 289.2 ps, SRAM clock pins 283.0 to 286.9 ps
   clock top slow: clk skew 9.3 ps, bank clock pins 140.3 to 142.5 ps, worst balance -29.0 ps
   bench figures: probe to squash 8 cycles and insert to result 7 at every bank, 100 % and 100 %

.. list-table:: Flat timing, both levels linked with each bank's SPEF (ps)
   :header-rows: 1

   * - Corner, mode
     - Setup flat
     - Setup on views
     - Hold flat
     - Hold on views
   * - SS func
     - +34.1
     - +37.0
     - +25.6
     - +36.6
   * - SS shift
     - +420.2
     - +420.2
     - +25.6
     - +36.6
   * - FF func
     - +191.0
     - +191.3
     - +12.3
     - +15.4
   * - FF shift
     - +814.5
     - +814.5
     - +12.3
     - +15.4

Flat hold reads up to 11 ps less than the top on the bank's views. At SS the
worst flat paths are the top's port paths: linked flat, the mean clock
arrival that the port delays count from takes in the bank registers too,
and it falls on a bank register (``u_bank3/bypass_ways_s2[6]``), whose
early arrival and reconvergence credit differ from the top register that
the views run uses. Paths into a bank also read 11 to 17 ps worse flat,
because the views carry the bank's internal delays without the 5 % derate.

What was not checked
--------------------

* The DRC deck ran on 36 of the bank's 117 windows and 120 of the top's
  600.
* Flat timing reads each level's SPEF as extracted alone, with no coupling
  between the top's M7 and the banks' wires.
* The SRAMs have only a typical view, so power, IR drop and every path
  through an SRAM are estimates.
* The scan and four-state simulations run without cell delays; shift
  timing rests on static timing.
