Spare cells
===========

Both levels were built with spare clusters for a later change in metal
alone (the specification's "Spare cells" section). The flow in these runs
is that of release 1.1, so the top is release 1.1's logic with spares, not
the changed top of release 1.2. All runs are of a build folder of their own on
4 threads, with the scripts of commit f2e079c to 1705d8d for the layout
(``flow/scripts/spare_cells.tcl`` has changed since 1705d8d only in its
comments and one unused line, and plans the same clusters on release 1.2's
bank).

Distance rule before any spare
------------------------------

The rule was first run on release 1.2's routed levels from its release
build, with the clusters that the flow would plan in them (``make
spare-plan-release SPARE_RELEASE_BUILD=...``, which runs the spare script
in plan-only mode on the routed DEF and the check against that plan). The
bank meets it, with the farthest cells in the channel between the first and
second SRAM columns:

::

   plan: 27 clusters from .../bank_plan.txt, taken as complete; ties, outputs and chains are not judged without spares
   farthest logic cells from a complete cluster (Manhattan, um), 23882 under the rule:
       24.62  _33605_ (INVx3_ASAP7_75t_R) at (82.32, 40.36), nearest c16
       24.54  rebuffer470 (INVx4_ASAP7_75t_R) at (81.65, 40.91), nearest c09
       24.19  rebuffer2625 (INVx1_ASAP7_75t_R) at (82.92, 39.28), nearest c09
   PASS distance rule: 23882 of 23882 logic cells within 25 um of one of 27 complete clusters, farthest 24.62 um

The changed top fails it on two gates of the release 1.2 ECO, which the
ECO's placement put in the west channel beside the spine, under the
channel's soft blockage:

::

   FAIL channel cells: 467 buffers and inverters under 2 placement blockages, and 2 other cells such as eco_286
   plan: 20 clusters from .../top_plan.txt, taken as complete; ties, outputs and chains are not judged without spares
   farthest logic cells from a complete cluster (Manhattan, um), 16367 under the rule:
       30.70  eco_324 (AND5x1_ASAP7_75t_R) at (113.45, 100.84), nearest c08
       28.75  eco_286 (AND2x2_ASAP7_75t_R) at (115.40, 100.84), nearest c08
       22.73  load_slew6650 (BUFx6f_ASAP7_75t_L) at (125.87, 144.58), nearest c14
       22.57  load_slew6651 (BUFx3_ASAP7_75t_L) at (125.77, 144.85), nearest c14
   channel buffers left out of the rule: 467 buffers and inverters under 2 placement blockages, farthest 140.37 um (load_slew4022)
   FAIL distance rule: 16365 of 16367 logic cells within 25 um of one of 20 complete clusters, farthest 30.70 um; 2 beyond, such as eco_324 at 30.70 um

Release 1.1's top as the release 1.2 run rebuilt it, before the ECO, meets
the rule (farthest cell 22.73 um, 464 channel buffers left out), with the
same plan run and ``SPARE_RELEASE_TOP_DEF`` set to that build's
``shakuhachi/shakuhachi_routed.def``.

The first version of the rule left out the port buffers of the ring and
test ports alone. On this top it found 300 more cells beyond the distance,
all repeaters (``rebuffer*``, ``load_slew*``) along the channels, up to
127.66 um from the spine's clusters. The rule therefore leaves out every
buffer and inverter under a placement blockage, and fails on any other cell
there, which is what it found on the two ECO gates. The spare build starts
from release 1.1's logic and has no gate in the channels.

Layout
------

``make route-top`` placed 1,134 spares in 27 clusters in the bank and 845
in 20 clusters at the top, 108 and 84 of them flops (the top's ``ring_clk``
flops in cluster ``c10``):

::

   [INFO FLW-0921] scan: 4009 flops on 10 chains
   [INFO FLW-0932] spares: 959 rows, 2361 obstacles, 90 strap segments, 23150 logic cells
   [INFO FLW-0937] spares: 27 clusters planned on a 20.0 um grid, plan in .../shakuhachi_bank/spares/plan.txt
   [INFO FLW-0939] spares: 1134 cells in 27 clusters, 108 of them flops, ties with at most 12 loads
   [INFO FLW-0940] spares: 89 logic cells under blockages get no cluster
   [INFO FLW-0932] spares: 696 rows, 1588 obstacles, 124 strap segments, 11618 logic cells
   [INFO FLW-0939] spares: 845 cells in 20 clusters, 84 of them flops, ties with at most 12 loads

The first version of the script connected no spare flop's clock pin: the
loop that tied the inputs skipped every pin whose type was not signal, the
clock pin among them. The spare check found it on a scratch insertion into
the routed bank of release 1.2 (``FAIL spare flop clocks: 108 open``), and
commit 83a8b8f connects the clock pin first. The build that had started
with that version was stopped after its bank placement. A second ``make route-top`` (after
the blockage rule of 1705d8d changed the script's stamp) gave routed DEFs of
both levels equal to the first, line for line.

The routed DEFs of both levels hold the same PINS and SPECIALNETS sections,
die area, rows and macro places as release 1.1's levels that the release
1.2 run rebuilt (compared section by section by sha256), so pins, outlines,
SRAM places and both power grids are unchanged. ``scripts/spare_list.py``
wrote the lists of 1,134 and 845 spares from them, and the hand-off check's
spare list test accepts both.

The pictures ``bank_spares.png`` and ``top_spares.png`` mark each cluster
(``make pictures``, which draws them with the others).

Checks with spares
------------------

``make check-spares`` (the top's DEF given as the routed top of this build,
``SPARE_TOP_DEF=build/shakuhachi/shakuhachi_routed.def``):

::

   PASS distance rule: 23831 of 23831 logic cells within 25 um of one of 27 complete clusters, farthest 24.76 um
   PASS spare inputs tied: every input of 1134 spares on a tie cell of its own cluster
   PASS spare outputs open: no spare output drives a net
   PASS spares off the scan chains: no SCANCHAINS in the DEF, every spare flop's SI on a tie of its cluster and its output open
   PASS channel cells: 349 buffers and inverters under 2 placement blockages
   PASS distance rule: 15647 of 15647 logic cells within 25 um of one of 20 complete clusters, farthest 23.58 um
   PASS spare inputs tied: every input of 845 spares on a tie cell of its own cluster

The bank's farthest cell is 0.24 um inside the limit, in the same channel
between SRAM columns as before. ``make check-scan-bank`` and
``make check-scan-top SIGNOFF_TOP_BUILD=build/shakuhachi`` passed, with
every chain traced and shifted:

::

   shakuhachi_bank: 108 spare flops named spare_* left off the chains
   PASS shakuhachi_bank flops covered: 4009 of 4009 scan flops on a chain
   shakuhachi: 84 spare flops named spare_* left off the chains
   PASS shakuhachi flops covered: 2116 of 2116 scan flops on a chain
   PASS shift through every chain: 48 chains, 100 pattern bits each after the flush

With the top of this build named for the checks (``SIGNOFF_TOP_BUILD=build/shakuhachi
SIGNOFF_TOP_VARIANT=base SIGNOFF_TOP_SYNTH=build/shakuhachi/synth/netlist.v``),
``make static-checks``, ``check-four-state-bank``, ``check-four-state-top``
and ``cell-report`` passed. The clock check counts the spare flops as
registers (4,117 in the bank, 108 of them spares; 86 on the top's
``ring_clk``, 4 of them spares), and the tree balances them with the rest:

::

   clock bank slow: PASS; clk skew 15.5 ps, registers 242.6 to 257.8 ps, SRAM clock pins 242.2 to 250.9 ps
   clock top slow: PASS; clk skew 5.1 ps, registers 370.5 to 375.6 ps, bank clock pins 134.8 to 135.8 ps, worst balance -28.4 ps; ring_clk skew 1.4 ps, registers 146.0 to 147.4 ps

In release 1.2's run the bank's skew at SS was 12.5 ps. The cell report
has no row of its own for spares: it counts the spare gates and flops among
"other added cells" and their ties among "tie cells", and the checker's
placed logic cells rise to 119,197. The SLVT share is 1.0 % in the bank and
2.7 % at the top.

``make check-floorplan`` passed 21 of 21 on the placed bank (54.6 % at
placement). ``make equivalence`` proved the placed bank, spares included,
equal to the RTL (``Verdict: EQUIVALENT (exit 0)``); its log names no spare.

Sign-off of the bank, ``signoff run -j 4 signoff/shakuhachi_bank.toml -D
build=build --only equiv,rtl,timing,design``, passed every check it ran
(design, equiv, rtl, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions). ``equiv`` and ``rtl`` count 4,009 registers, as
without spares, and the spares add no timed endpoint (17,202 both).

.. list-table:: Bank figures, without and with spares
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 release run
     - Spare build
   * - Setup slack, SS
     - +81.3 ps
     - +71.9 ps
   * - Hold slack, FF
     - +11.9 ps
     - +12.1 ps
   * - Clock skew, SS
     - 15.9 ps
     - 14.1 ps
   * - Clock latency, SS
     - 263.0 ps
     - 230.3 ps
   * - Utilization, routed
     - 54.2 %
     - 55.5 % (spares 133.1 um2)

Sign-off of the top with spares, ``signoff run -j 4 signoff/shakuhachi.toml
-D build=build --only equiv,timing`` (the configuration of release 1.1's
top, which reads this build's top), passed every check it ran. Its timed
endpoints are release 1.1's 9,982.

.. list-table:: Top figures, without and with spares
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (runs/signoff.csv)
     - Spare build
   * - Setup slack, SS
     - +54.4 ps
     - +60.2 ps
   * - Hold slack, FF
     - +14.1 ps
     - +13.7 ps
   * - Shift setup slack, SS
     - +489.8 ps
     - +494.8 ps
   * - Cells and taps over the rows of the spine and channels
     - 34.7 % (release 1.2's rebuilt 1.1 top)
     - 35.1 %, of which spares 1.6 points

Power of the bank at FF, ``signoff run ... --only structure,power --out
build/signoff_spares_bank_power``: 59.03 mW against 58.57 mW in the release
1.2 run, clock tree +0.38 mW, flops +0.17 mW, leakage 1.04 mW in both.
``structure`` passed with no entry for the spares.

A whole sign-off run of the bank with spares, ``signoff run -j 4
signoff/shakuhachi_bank.toml -D build=build --out
build/signoff_spares_bank_full``, passed 27 checks, DRC (0 violations in
the 36 sampled windows), LVS, routing, IR drop, gate-level simulation,
crossings, bench, coverage and mutants among them, and failed two:

::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 6 locked files are missing or changed: tb/shakuhachi_tb.sv
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 3815.5, recorded as 3680.8 (within 73.6)
   SIGNOFF FAIL shakuhachi_bank (not signed off): 27 passed; failed: lock, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails because the spares add 133 um2 of cells, 3.7 % of
the recorded cell area against its 2 %. ``runs/signoff.csv`` is not renewed
here, since it also holds the changed top, which can't yet be built with
spares. The bank's static IR drop at FF is 0.205 % with spares (0.172 %
without), within its 0.3 % share.

The layout checks of the top with spares, ``signoff run -j 4
signoff/shakuhachi.toml -D build=build --only
placement,grid,structure,routing,lvs,drc,crossings,macros --out
build/signoff_spares_top_layout``, passed placement, structure, grid,
crossings, macros, routing and LVS, and left DRC open on the tool item of
the pending list alone, rule M4.W.3 on the register files' supply pins:

::

   fail rule/M4.W.3: 812 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   note: the deck ran on 112 of the die's 560 windows; --seed draws others
   SIGNOFF PARTIAL shakuhachi (not signed off): 7 passed; open: drc; not run: ...

Release 1.1's runs had 760 such markers in their 112 windows. The marker
check of ``make checks``, run by hand on this DRC
(``scripts/check_macro_pin_markers.py`` with this build's DEFs), finds
every one of them on an SRAM supply pin:

::

   macro pin markers: 998 M4.W.3 markers, 998 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

Not run or not passed
---------------------

``make early`` stopped on its first run, the bank's: sign-off's ``lock``
check fails, because ``tb/shakuhachi_tb.sv`` differs from the locked copy.
The commits of these runs leave ``tb/`` as at f65f924. The locked
testbench had become release 1.2's patched one, which the RTL freeze at
c1daa3b took into ``tb/``, and the lock passes from then on. The other early checks of the placed bank passed (placement,
exceptions, constrained, sdc; 17,202 timed endpoints), and the top's early
run, started by hand with the same command, failed on the same lock item and
passed exceptions, constrained and sdc. The top's early run reads the
synthesized netlist, which holds no spare.

Not run: the whole sign-off of the top, the top's power and IR drop, flat
timing, ``check-bench-figures``, ``check-ir`` and ``check-top-views`` (all
of which read sign-off reports or the changed top's views), the hand-off
(which needs a sign-off run), and ``check-bank-release`` (the bank now
differs from release 1.1's by design).

``make eco``, the functional ECO of release 1.2, stops on the top with
spares in its patch script, which takes the spare flops for released
registers that the new netlist lost:

::

   eco_patch: registers of the release missing in the new netlist: ['spare_c00_sdfh_1', 'spare_c00_sdfh_2', ...

The patch script needs the spare prefix rule too before a functional ECO
can start from a layout with spares. It is unchanged here, so the changed
top, which sign-off, the checks and the hand-off judge, can't yet be built
with spares.
