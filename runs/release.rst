Release 1.5
===========

Release 1.5 is commit 4b9f821. It mends two faults of release 1.4's spine
and implements the top again from its RTL, into which release 1.4's bank
map-out patch is applied unchanged. The bank is release 1.3's. The top keeps
release 1.3's ports, pin shapes, pin order, outline and M8 to M9 grid, and
its cells and wiring below M8 are new. Release 1.4's record is kept as
"Release 1.4" (``release_1_4.rst``).

The faults
----------

A squash named an age that the retire pointer had passed by more than 256.
The merge tested each bank result against the pointer sampled at edge 6,
while the bank had judged it against the sample of edge 3, and three steps
of up to 127 ages can carry the pointer past the 256 at which a distance
wraps. The merge now keeps the samples of edges 4 and 5 (72 flops in all)
and marks a result passed when any of the three later samples has passed
it. The squash run's new test (every core, every bank, steps of 100, 117
and 127 ages at edges 4 to 7) failed before the mend:

::

   BENCH ERROR test squash cycle 5025: bank 0 offender 10 ages ahead, pointer moved by 100 at each of edges 4 to 7: core 0 expected squashes 428, seen 38@5006

An injection arm written as the main reset ended reached a running bank
while ``INJECT_CONTROL`` read it as dropped, because the ring station's
clear of ``armed`` followed its own synchronized view of the reset, which
ends up to two ``ring_clk`` periods after the main domain's. The ring
station now takes no arm while it sees the main domain in reset. The main
reset run's new test (``rst_n`` raised 2.4 ns before the ``ring_clk`` edge
that takes the arm's last byte) failed before the mend:

::

   [2266] main_reset: rst_n rose 2.38 ns before the ring_clk edge that took the arm's last byte, status 1
   BENCH ERROR test main_reset cycle 2398: no corrected error after an arm that the main reset dropped: register 10 expected 0000, seen 0001

Both tests pass after the mends, with the other runs. Sign-off's fault
check plants each old form again (``squash_passed_one_sample``,
``inject_arm_in_main_reset``), and the bench catches both.

Reasoning after the mend found that the arm's other edge, an arm taken just
before the ring side sees a reset begin, stays consistent only when
``rst_n`` is held for 25 ns or more: with a metastable first stage in the
ring's reset synchronizer, such an arm reaches its bank up to 20.9 ns after
``rst_n`` falls, and a 15 ns pulse can have ended the bank's reset by then.
A probe simulation of the mended RTL with both clocks at 200 MHz showed that
case at 15 ns: an arm answered with status 0x81 left bank 0 armed while
``INJECT_CONTROL`` read 0. A second probe, of ``port_buffer`` and
``reject_path`` with ``coreN_reject_ready`` held low, saw 9 inserts taken
with one offered at every edge and 8 when none is offered at the ninth.
Both probes ran on copies outside the repository; their benches are not
committed and were not repeated in the release run. The
interface specification asks for 25 ns where an arm can be written as
``rst_n`` falls and allows no ``ring_clk`` above 200 MHz. This is listed as
a weakness, not mended.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Commit
     - Result
   * - Record run
     - fade9c7
     - ``make signoff-record`` on the working build, the documents of
       4b9f821 aside. Sign-off as below; ``make checks`` then stopped in
       ``check-bench-figures``, which ran the kept testbench (``VERSION``
       0x0101, no map-out run) on the new RTL. 4b9f821 runs it through
       ``make bench``, and ``make checks`` passed on the same build.
   * - Release run
     - 4b9f821
     - Every target returned 0; the sections below.

The release run
---------------

A clean clone of 4b9f821 under the work folder, with an empty build folder
and an empty home folder, ran ``make signoff`` on 8 threads: both levels
from ``rtl/`` to GDS, release 1.3 built from its own commit e36f0a8 (``make
release-start``, with release 1.2's bank from b90d37b inside it), the bank's
whole sign-off at FF and as the variant ``shakuhachi_bank-SS`` at SS (side by
side on 4 threads each), the top's at SS with ``signoff/shakuhachi.toml``,
power and IR drop of the top at FF, and ``make checks``. Beside it, once the
bank's views and the release 1.3 build existed, the bank's sign-off ran with
``--release`` on 4 threads. ``make handoff``, ``make pictures``, ``make
worst-paths`` and ``make window-sweep`` followed on the same build.
``make signoff`` took 56 minutes, of which the top's sign-off took about 18
(drc and mutants side by side, most of it). Every target returned 0.

Verdicts
--------

::

   SIGNOFF PASS shakuhachi_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shakuhachi_bank-SS: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 40 s
   OPEN  drc          3 of 4 items passed, 1062 s
           fail rule/M4.W.3: 668 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1058 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  faults       11 of 11 items passed, 363 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN shakuhachi (not signed off): 31 passed; open: drc; not applicable: antenna, rebuilt

   signoff run signoff/shakuhachi_bank.toml --release
   SIGNOFF PASS shakuhachi_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bank is signed off at both corners and passes the release bars. The top
passes 31 checks and is open on the drc item ``rule/M4.W.3`` alone, which the
pending row names (the row now names that item, not the whole drc check, so
a marker of any other rule would fail the run). The 668 markers are fewer
than release 1.4's 760 because the new top's sampled windows fall elsewhere;
``check-macro-pin-markers`` stands in and passed:

::

   macro pin markers: 668 M4.W.3 markers in sign-off's list, 668 on SRAM supply pins
   macro pin markers: 824 M4.W.3 markers in the window reports, 824 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

The frozen check compared the top with release 1.3's routed top built in the
same run: ports, pins, pin order, outline and the M8, V8 and M9 layers are
equal. ``check-bank-release`` found the bank's DEF, netlists, LEF and views
byte-equal and its GDS XOR-equal to release 1.3's (7 of 7 files). Top mutant
23 and bank mutant 11, undecided in the release 1.4 run, were decided in
this run; top mutant 24 survives as before.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5 (4b9f821)
     - Release 1.4 (8b1eda3)
     - Release 1.3 (e36f0a8)
   * - Top setup at SS
     - +48.4 ps
     - +44.6 ps
     - +54.0 ps
   * - Top hold at FF
     - +13.3 ps
     - +11.2 ps
     - +11.2 ps
   * - Top shift setup at SS
     - +474.8 ps
     - +429.7 ps
     - +482.0 ps
   * - Flat setup at SS, flat hold at FF
     - +26.8, +11.4 ps
     - +38.3, +9.8 ps
     - +53.2, +11.0 ps
   * - Flat shift setup at SS
     - +464.4 ps
     - +416.5 ps
     - +471.5 ps
   * - Top cells: synthesized, placed logic with spares
     - 10,486, 18,256
     - 10,220 (patched RTL), 16,751
     - 9,900, 16,751
   * - Top registers on chains (main, ring)
     - 2,150, 90
     - 2,078, 90
     - 2,066, 86
   * - Top power at SS, FF (estimates)
     - 223.4, 244.4 mW
     - 223.3, 244.3 mW
     - 223.3, 244.3 mW
   * - IR drop of both levels, worse rail, SS and FF
     - 2.15 %, 1.62 %
     - 2.16 %, 1.62 %
     - 2.16 %, 1.62 %
   * - Top clock skew at SS (``clk``, ``ring_clk``)
     - 6.5, 1.9 ps
     - 6.0 ps (``clk``)
     - 6.3 ps (``clk``)
   * - Top spares, used
     - 845 in 20 clusters, 0
     - 845, 202
     - 845, 0

The top's worst setup path at SS runs from ``core2_insert_addr[1]`` to core
2's tail drop flag (``g_insert[2].u_buffer.g_drop.tail_drop``), the
map-out's bank select, with 765 ps of input delay and 248 ps inside, of
which 65 ps are two hold buffers: the pin budget of the core interface
binds it. The
merge's new tests of the pointer samples sit on no worst path. Flat setup
fell to +26.8 ps on core 0's ``squash_age[1]`` output: flat timing reads
the flow's extraction and times the output port against a bank register's
clock, 63 ps earlier than the spine register that launches it, while
sign-off's top times the same path at +81.4 ps. It meets the limit and was
not repaired. The paths with their stages are in
``release_1_5_worst_paths.rst``.

Release 1.4's top under the narrowed row
----------------------------------------

Release 1.4's changed top was built again from 8b1eda3 in a clone of its
own (``make eco``, with this commit's ``signoff/pending`` in place of that
commit's), and sign-off's drc ran on it with ``signoff/shakuhachi_eco.toml``
(``--only drc``). It is open on ``rule/M4.W.3`` alone, under the row
``shakuhachi_eco:drc:rule/M4.W.3``, with the 760 markers of the release 1.4
run:

::

   OPEN  drc          3 of 4 items passed, 820 s
           fail rule/M4.W.3: 760 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: the changed top of release 1.4 ...]
           note: the deck ran on 112 of the die's 560 windows; --seed draws others

Checks, hand-off and sweep
--------------------------

``make checks`` passed: both levels' scan chains traced and shifted (48
chains, 18,276 flops, the spine's chains 307 or 308 flops), four-state
reset simulations, flat timing at SS and FF in both modes (8 of 8 runs),
SLVT share (bank 1.1 %, top 2.9 %, design 1.3 %), utilization and channels
(55.5 % with spares, 10.8 um), clock skew, bench figures (8 and 7 cycles at
every bank, 100 % throughput), the macro pin markers, the cell report
(96,818 synthesized, 120,616 placed logic cells), IR drop of both levels,
the checker's views against the routed top (2,512 arcs a corner, worst
6.0 ps), the footprint, the spare check (every top cell within 23.4 um of a
complete cluster) and the bank against release 1.3. ``make handoff`` wrote
55 files in 4 folders and its constraint check passed 12 sessions. ``make
window-sweep`` swept ``CONTROL`` bits 4 and 8 at SS and FF with 0
failures, bit 8's main-domain register found by its RTL name.

Not done
--------

No timing was repaired by hand: every path meets its limit. The arm race at
the start of a short main reset (above) was reasoned and shown in one
simulation at equal clocks, and is documented, not mended.
