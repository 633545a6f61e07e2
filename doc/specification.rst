Specification
=============

``shakuhachi`` is the load-ordering checker that sits beside the shared L2 of
a four-core cluster. The cores execute loads out of order and keep sequential
consistency. A core registers every load that completes ahead of an older
memory operation, and the entry lives until the core's retire pointer passes
it. Stores of sibling cores, snoops from other clusters and L2 evictions
probe the checker by line address. A live entry of another core on that line
is a violation, and each such core is told the age of its oldest offender so
that it can squash from there. When the set of an insert is full, the insert
is rejected and the core re-executes that load in order. A probe accepted
after an insert must see it.

The checker is built in ASAP7 for a main clock of 850 MHz. It holds about
115,000 logic cells as placed (96,000 at synthesis) and 32 SRAM macros. The processor carries eight clusters with
one checker each, chained on one register ring.

The ports, registers and every rule that you can observe at them are given
in the interface specification. This document describes how the design meets
them.


Design
------

The checker is a top level with a north-south spine and four bank partitions
of one design, ``shakuhachi_bank`` (instances ``u_bank0`` to ``u_bank3``).

* The four probe ports enter the north end of the spine, one per L2 slice
  pipeline. Each has a two-entry buffer.
* The four core ports enter the south end of the spine. Each core has an
  insert port with a two-entry buffer, a retire pointer, a squash output and
  a reject output.
* A probe crossbar and an insert crossbar in the spine steer each request to
  its bank by address bits 1:0, under the grant rules below.
* Each bank takes one probe and one insert per cycle, holds ``WAYS`` ways of
  64 sets and reports, per core, the oldest live offender of each probe.
* The spine merges the four bank results per core, holds each squash until
  the core takes it and merges the offenders found meanwhile.
* Insert outcomes return from the banks into a delay line per core, which
  presents each reject exactly 7 cycles after its insert was accepted, with a
  reject queue behind it.
* The register ring, on its own clock, holds the configuration and reads the
  error and reject counters of the main domain through synchronizers.

The estimates are 20,000 cells and 8 macros for each bank and 13,000 cells
for the spine.


Address, entry and code
-----------------------

A line address has 40 bits. Bits 1:0 select the bank, bits 7:2 the set and
bits 39:8 form the 32-bit tag.

An entry has 43 bits, ``{tag[31:0], core[1:0], age[8:0]}``. It is stored
under a (50,43) SEC-DED code in bits 49:0 of the 64-bit SRAM word. Bits 63:50
are written as zero and never read. The code is a Hamming code over positions
1 to 49 plus an overall parity bit.

* Code bit p holds Hamming position p, for p from 1 to 49.
* The six check bits are at positions 1, 2, 4, 8, 16 and 32. Each is the
  parity of the positions whose index has that bit set.
* The 43 entry bits fill the other positions in increasing order, starting
  with entry bit 0 at position 3.
* Code bit 0 is the even parity of code bits 49:1.

On a read, a zero syndrome with good overall parity is a clean word. Bad
overall parity with a syndrome of 49 or less is a single-bit error at the
position that the syndrome names (bit 0 for a zero syndrome), and it is
corrected. A nonzero syndrome with good overall parity, or a syndrome above
49, is an uncorrectable error, handled as a double-bit error.

Ages are 9 bits wide and wrap. An entry of core c with age a is live while
``(a - R) mod 512 < 256``, where R is core c's retire pointer. Of two live
ages the older has the smaller distance from R.


Bank partition
--------------

A bank holds ``WAYS`` ways, one ``sram_64x64_1r1w`` macro per way, and each
macro holds one way of all 64 sets. Valid bits are flip-flops. Beside each
valid bit the bank keeps the entry's core and age bits 8:7 in flip-flops, so
that retired entries can be cleared without reading the SRAM.

.. list-table:: Bank ports
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Use
   * - ``probe_valid``, ``probe_set[5:0]``, ``probe_tag[31:0]``,
       ``probe_src[2:0]``
     - in
     - Probe request, captured in B0
   * - ``insert_valid``, ``insert_set[5:0]``, ``insert_tag[31:0]``,
       ``insert_core[1:0]``, ``insert_age[8:0]``
     - in
     - Insert request, captured in B0
   * - ``insert_done``, ``insert_reject``
     - out
     - Insert outcome, registered one edge after B0. One done for each
       insert. Reject means a full set.
   * - ``retire_age[35:0]``
     - in
     - Core c's retire pointer in bits 9c+8:9c, registered at the pins
   * - ``result_valid[3:0]``, ``result_age[35:0]``
     - out
     - Oldest live offender per core, registered five edges after B0
   * - ``scrub_enable``
     - in
     - Level, from ``CONTROL`` bit 0
   * - ``inject_arm``
     - in
     - One-cycle pulse that arms one injection into the next SRAM write
   * - ``inject_bit_a[5:0]``, ``inject_bit_b[5:0]``, ``inject_double``
     - in
     - Code bits to flip. Held stable by the spine.
   * - ``inject_done``
     - out
     - One-cycle pulse when the armed injection has been applied
   * - ``event_corrected``, ``event_uncorrectable``
     - out
     - One-cycle pulses for a read that found at least one corrected
       single-bit error, or at least one double-bit error, in a valid way
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
     - in, out
     - Clock, synchronized main reset and scan

Every bank input and output is registered at the pins. The spine drives the
request inputs from its grant logic in the cycle after the port accepted the
request, so B0 captures them one edge after acceptance.

The stages below count edges from the edge at which the top-level port
accepted the request (edge 0), without contention.

.. list-table:: Probe path
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Probe
   * - 0
     - Probe port register at the north end of the spine
   * - 1
     - B0 at the bank pins
   * - 2
     - SRAM read captured inside the macro. Valid, core and quarter flops of
       the set are copied.
   * - 3
     - Read data register beside the macro pins. The rule-1 bypass is
       applied here.
   * - 4
     - SEC-DED correction register
   * - 5
     - Tag compare, core filter and liveness against the bank's retire
       pointers
   * - 6
     - Per-core oldest select over ``WAYS`` ways, result register at the
       bank pins
   * - 7
     - Per-core merge of the four banks in the spine
   * - 8
     - Squash output register at the south end of the spine (latency 8)

.. list-table:: Insert path
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Insert
   * - 0
     - Insert port register at the south end of the spine
   * - 1
     - B0 at the bank pins
   * - 2
     - Way chosen (the first way of the set whose valid flop is clear), SRAM
       write and valid bit captured, full set decided, outcome registered at
       the bank pins
   * - 3
     - Outcome in the spine
   * - 4
     - Outcome joins the core's delay line at the south end
   * - 7
     - Reject output register (latency 7)

Both requests reach the SRAM on the edge after B0, always. The probe path has
two cycles to spare against its bound of 10. They are spent only where placed
timing shows a need, and every bank then keeps the same latency. The insert
path has none. An insert that waits for its bank can still meet its
presentation at edge 7 because its outcome reaches the delay line at edge 4
without contention, and a stage added to the insert path would shorten the
timeout of rule 4 by one cycle.

The retire pointers reach the bank through two registers: the port register
at the south end of the spine and the register at the bank pins. An
uncontended probe is therefore judged against the pointer that the core
presented at edge 3.

The read data and correction registers of each way are clocked through a
``clock_gate`` enabled by the read enable of their stage. The SRAM clocks are
not gated.


Stalls and bypasses
-------------------

The design has these stalls and bypasses and no others.

1. A probe and an insert that reach B0 of one bank in the same cycle and the
   same set are ordered insert first. The insert's entry and valid bit replace
   the probe's read data for the way that the insert takes.
2. A probe is not granted while an insert to its bank, accepted in an earlier
   cycle than the probe, still waits in the spine. With rule 1 this makes a
   probe accepted after an insert see it. An insert accepted in the same
   cycle as the probe may or may not be seen.
3. Probes to one bank are granted round robin over the four probe ports and
   wait as long as needed. Each port buffer is served in order. The probe
   bound holds without contention only.
4. Inserts to one bank are granted round robin over the four cores. An insert
   that has not been granted by cycle 3 (between edges 3 and 4) is rejected,
   so every insert ends in an accept or a reject within 7 cycles. These
   timeout rejects are counted apart from full-set rejects.
5. When a core's registered retire pointer enters a new quarter of the age
   space (age bits 8:7 differ from the previous cycle), every valid entry of
   that core whose stored quarter is the previous quarter is cleared in that
   cycle. An insert whose age is not live against the same registered pointer
   in the same cycle is not written and is reported done. A write therefore
   never races a quarter clear. The same clear also drops the matching ways
   of every read still in the pipeline (at B0, stage 2 and stage 3), judged
   by the core and quarter flops snapshotted with the read, or by the new
   entry for a way bypassed under rule 1. Without this, a retired entry read
   just before the crossing could look live again at stage 5 once the
   pointer had moved on, because the pointer can move by up to 127 ages a
   cycle. The read at stage 5 is already judged against the new pointer and
   needs no mask. No retired entry can therefore look live again when the
   age wraps.
6. Every probe read and every scrub read clears, at stage 5, the ways that its
   liveness stage found valid but retired. The clear is dropped for a way
   that was written after the read, which the bank tracks by the inserts to
   the same set in the cycles between the read and the clear. The scrubber
   reads one set, round robin, in every cycle in which the bank's read port
   is idle and ``scrub_enable`` is set. These clears only free ways early,
   and correctness does not depend on them.

Rule 5 requires that a retire pointer moves forward by less than 128 ages in
one cycle, so that it never skips a quarter.

A single-bit error in a valid way is corrected and counted. A double-bit
error in a valid way read by a probe or by the scrubber is counted, and the
way is cleared under the guard of rule 6. The result of that read then
reports every core with the age of its retire pointer at stage 5, in place of
any offender, which sends a squash to every core at its retire pointer. An
error injection arms one write of a chosen bank to flip one or two chosen
code bits, and it reports back once it has been applied, so that the
testbench reaches both paths.


Spine
-----

The spine holds the four probe port buffers at its north end and the four
insert port buffers at its south end, the two crossbars with their grant
logic, the per-core merge of bank results, the squash and reject output
registers, the delay lines and reject queues, the retire pointer
distribution, the counters, the register ring and the reset synchronizers.

Each port buffer has two entries. Its ready is registered and is high when
at most one entry will be held after the edge, so a port takes a request
every cycle while its requests are granted at once. Every ready is driven
from flip-flops only, because neither port budget leaves room for a path from
an input pin to an output pin.

Each core's retire pointer is registered at the south port every cycle and
then distributed to the four banks and to that core's merge.

For each core, the merge at edge 7 keeps the oldest of the four bank results
and loads the squash output register at edge 8. While a squash is held, new
offenders are merged into a second register, which is moved to the output
when the squash is taken unless the age taken covers it. Age order is judged
against the core's registered retire pointer. The bank judged each result
against the pointer sampled at edge 3, and by edge 6 the pointer can have
moved by up to 381 ages, past the 256 at which a distance wraps. The merge
therefore keeps the samples of edges 4 and 5 (two registers a core) and
replaces a result with the pointer when any of the three later samples has
passed it. One step moves the pointer by under 128 ages, so each test is
exact.

Each insert outcome enters the core's delay line at edge 4, including the
rejects that rule 4 makes. The delay line presents a reject at edge 7 when
nothing is held in front of it, and otherwise puts it in an 8-entry queue.
``coreN_insert_ready`` falls before the queue could no longer take a reject
for every insert in flight, so no reject is ever dropped (interface
specification, "Inserts and rejects", gives the exact count).

The ring stations run on ``ring_clk`` and reach the main domain only through
the synchronizer wrappers. Configuration crosses as a held word qualified by
a synchronized toggle. Counters are read as a held snapshot behind a request
and an acknowledge. An error injection is armed by a toggle, and the bank's
``inject_done`` sets a fired flag that crosses back. Packets find their
checker by a hop count, so the eight checkers of a processor need no strap
pins. The ring input holds a whole packet (at most 4 bytes) before it
forwards or answers it, so a packet abandoned after a ring reset leaves
nothing behind.


Clocks, resets and test
-----------------------

``clk`` enters at the south end of the spine. ``ring_clk`` is asynchronous to
``clk``. There are two modes, ``func`` and ``shift``. In ``shift`` both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Each bank has its own tree from its ``clk`` pin on the west edge. The SRAM
clock pins hang on the register tree, so a way's macro is clocked with its
read data registers, and the clock gates of the read data and correction
registers are clocked early, so that their gated branches reach the
registers with the rest of the tree. The tree's skew is bounded
at 25 ps. The bank's timing views carry this tree's delay as the clock tree
path of the ``clk`` pin, and the top-level tree treats each bank pin as a
sink with that insertion delay. The top tree is built under the same 25 ps
bound, so a bank's registers are clocked with the spine's and a path from
the spine into a bank sees no more skew than one inside either level.
``make checks`` reports the insertion delay, the skew and this balance at
each level and corner.

The core ports leave about 376 ps inside the checker (see "Budgets"). Their
port delays are counted from the mean clock arrival at the registers, as
sign-off counts them, so the insertion delay of the balanced tree does not
count against that budget. Only the lateness of the output registers behind
the mean does. The core output registers therefore stay on the balanced
tree. An early branch for them would take the same time from the cycle
before them, the reject queue and squash registers, which has the least
setup slack of the top level.

Every flip-flop has a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. Each reset pin feeds a two-flop
``reset_sync`` in its own domain and another in the other domain, and
``test_mode`` holds the synchronized resets inactive. While a domain is in
reset, every ready of its ports is low, including in the cycle in which the
reset takes effect. The main-side copy of the configuration and its change
detector are reset only by the synchronized ring reset, so a main reset
neither loses the configuration nor re-arms an injection that has fired.

Clock gates are instantiated through ``clock_gate``, a wrapper around the
kit's ICG cell, with ``scan_en`` on its test enable.

Each domain has its own scan chains, so no lockup latches are needed.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 10 12 24 24

   * - Group
     - Chains
     - Clock
     - Ports
     - Flops a chain
   * - Each bank, on its spine edge
     - 10
     - ``clk``
     - 0 to 39, bank b at 10b to 10b + 9
     - 400 or 401 (4,009 a bank)
   * - Spine, main domain
     - 7
     - ``clk``
     - 40 to 46
     - 307 or 308 (2,150)
   * - Ring domain
     - 1
     - ``ring_clk``
     - 47
     - 90

A chain holds at most about 500 flops. The counts are those of release 1.5
(2,240 flops of the top's own, 18,276 with the banks'). Its spine has 84 more
main-domain flops than release 1.3's (2,066): the merge's 72 pointer
samples (see "Spine") and the 12 main-domain registers of the bank
map-out. The ring's chain holds the 4 map-out bits more than release 1.3's
86. The 36 registers of the in-order mode are on the chains since release
1.3, and release 1.4's 16 map-out registers were used spare flops stitched
into chains 42 to 45 and 47 (see "Bank map-out").

Spare flops (named ``spare_``, see "Spare cells") are left off the chains,
and the stitch and the scan checks skip that prefix. A spare used by a
metal-only change takes a new D and drives logic from its output. Were it on
a chain, that change would have to keep or rewire its SI and QN in the
chain, and the chains' lengths and the test program would depend on which
spares a release uses.


Floorplan
---------

The outline is 272.592 um wide and 192.24 um tall (52,403 um2), 1.42 times
as wide as tall. The banks sit in the four quadrants, each 122.256 um by
88.56 um at 54 % utilization. ``u_bank1`` (north-east) and ``u_bank3``
(south-east) are placed R0, and ``u_bank0`` (north-west) and ``u_bank2``
(south-west) are their MY mirrors, from one netlist and one abstract. One set
of bank budgets must therefore hold in both orientations. The spine between
them is 23.76 um wide and carries the crossbar buses north to south. A plain
channel of 10.8 um (at most 12 um) separates the north and the south bank on
each side, and 2.16 um of margin surrounds the core. The outline follows as
2 x 122.256 + 23.76 + 2 x 2.16 um by 2 x 88.56 + 10.8 + 2 x 2.16 um.

.. list-table:: Pins
   :header-rows: 1
   :widths: 16 28 56

   * - Edge
     - Ports
     - Placement
   * - North
     - ``probe*`` (180 pins)
     - On M5 every 0.096 um across the north end of the spine (18.72 um)
   * - South
     - ``core*``, ``clk``, ``rst_n`` (330 pins)
     - On M5 every 0.096 um and on M7 every 0.128 um over one span of
       21.38 um across the south end of the spine, 202 and 128 pins
   * - West
     - ``ring*``, ``ring_clk``, ``ring_rst_n`` (24 pins)
     - At the mouth of the west channel, routed along it to the spine
   * - East
     - ``scan_*``, ``test_mode`` (98 pins)
     - At the mouth of the east channel, routed along it to the spine

The pins of the north and south rows stand on every other track of their
layer, so that the V4 and V6 cuts below neighbouring pins keep the kit's
0.034 um spacing, and they skip the tracks of the M5 and M7 supply straps, so
that each net can leave its pin on the pin's own layer.

Spine width
~~~~~~~~~~~

The bank outline has been fixed since release 1.0, and the spine is as wide
as the largest of four needs, rounded up to the 0.432 um grid on which sites
and M5 tracks meet. ``flow/floorplan.py`` computes each need, names the one
that binds and fails if the bank's settings would change.

.. list-table:: Spine needs
   :header-rows: 1
   :widths: 22 12 66

   * - Need
     - Width
     - Basis
   * - Pin rows
     - 23.76 um
     - The south row of 330 pins spans 21.38 um on M5 and M7, with 1.08 um
       to each bank edge. The width is the least on the grid at which both
       rows, centered on the spine, fit.
   * - Vertical routing
     - 19.03 um
     - 665 nets cross the busiest horizontal cut of the spine in the global
       route of release 1.0 (324 on M3, 202 on M5, 139 on M7). They must fit
       in 75 % of the tracks that the global router keeps after its derating
       (74 % of M3 and M5, 68 % of M7), which leaves the rest to the spine's
       own local nets.
   * - Placed logic
     - 21.26 um
     - 2,197.7 um2 of placed logic in release 1.0, at the flow's placement
       density of 0.55 over the spine's 187.92 um height
   * - Supply straps and bumps
     - 5.76 um
     - One pitch of the M7 straps, so that both rails cross every row. The
       M8 and M9 mesh and the bumps, on a 25 um step, cover the whole
       outline, banks included, so they ask nothing more of the spine.

The pin rows bind. Release 1.0 had the core row on M5 alone (31.6 um) and the
probe row at twice the pitch (34.4 um) in a 45.36 um spine, whose logic then
filled a strip about 15 um wide in its middle, the tightest spot of that
global route (98 %).

The macro placer puts a 6.3 um soft blockage in front of each bank's pin
edge. In the narrow spine those two blockages would leave the logic an 11 um
strip, so they are removed, and the rows still stop 1.08 um short of each
bank. Soft blockages over the channels keep the logic in the spine, because
the placer otherwise moves logic that it finds crowded into the nearest free
rows, 50 um away from the core port pins. The logic then spreads over the
spine's width, and the tightest spot of the global route falls to 86 % (run
record "Spine of release 1.1").

Every bank pin (212 pins) is on the bank's west edge in its own frame, which
faces the spine in both orientations. Pins are ordered so that the request
inputs and the result outputs face the spine logic that drives or receives
them.

The ways stand on the bank's outer side as columns of two macros, four
columns at 8 ways, with the macro pins facing the spine. A macro is 8.36 um
by 28 um, has its pins on its left edge on M4 and blocks M1 to M4. Each
column therefore has a channel of about 6 um in front of its pins for the M4
escape, the read data registers, tie cells and hold buffers. The inner
columns' read buses run through these channels to the free rows above and
below the macro pairs. The correction and compare logic lies between the
macros and the bank pins. The probe port registers stand at the north end of
the spine and the core port registers at the south end, each within a few
microns of its pins.

Banks route on M1 to M6 and the top level on M1 to M7. M7 is vertical, so
the top level crosses a bank only north to south, and everything east to west
crosses in a channel. M8 and M9 carry a power mesh over the whole outline,
fed by bumps on a 50 um pitch for each rail, with bumps over the macro
columns. Each bump is modelled as the strap length under it rather than as
one point. Banks bring their supplies out on M6 straps, and the top level
joins them through M7.


Budgets
-------

The main clock period is 1/850 MHz = 1.176 ns, with 35 ps of setup and 8 ps
of hold uncertainty. Timing is signed off at SS, 0.63 V, 100 C, with hold
also at FF.

The cores' retire and flush logic across the L2 spends most of its cycle, so
the core ports get 65 % of the cycle outside, 765 ps in and out. That leaves
1,176 - 765 - 35 = 376 ps between the pin and the port register inside,
against about 150 to 200 ps needed with the registers at the south end of the
spine. The probe ports get 530 ps, which leaves 1,176 - 530 - 35 = 611 ps.
The ring ports get half of the 5 ns ring period, 2.5 ns.

The bank budgets follow from the stage tables. Every bank input and output is
registered at the pins, so the spine takes about 60 % of the cycle (about
705 ps) for the hop to and from a bank pin, and the bank keeps the rest for
the short path between pin and register. Before placement the hop to the
farthest bank is estimated at 520 to 610 ps.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Main clock
     - 1.176 ns, uncertainty 35 ps setup and 8 ps hold
   * - Ring clock
     - 5 ns, asynchronous
   * - Scan shift
     - 10 ns on both clocks
   * - Core port delays
     - 765 ps in and out (376 ps left inside)
   * - Probe port delays
     - 530 ps in and out (611 ps left inside)
   * - Ring port delays
     - 2.5 ns
   * - Reset pins
     - 1.176 ns from ``rst_n`` and ``ring_rst_n`` to the first stages of
       their synchronizers, without clock latency, and no hold requirement
   * - Bank pins
     - about 60 % of the cycle outside the bank, given by the spine
   * - OCV
     - 5 % early and late, 10 % on the SRAM, which has only a typical view
   * - SLVT share
     - at most 35 % of cells, LVT unrestricted
   * - Static IR drop
     - 0.3 % inside a bank and 2.7 % at the top level, 3 % per rail in all,
       at the slow and at the fast corner, with 1.2 mW for each SRAM macro
       above its Liberty power
   * - Latency
     - probe to squash 8 (bound 10), insert to result 7 (bound 7)
   * - Throughput
     - four probes and four inserts per cycle with spread addresses

The SRAM figures come from a typical view only, so every timing and IR
figure that rests on them is an estimate. The SRAM clock to output with its
10 % derate and the setup at the read data register are expected to fit the
stage from edge 2 to edge 3, and correction, compare and the oldest select
are expected to fit one stage each at the slow corner.

The drops of the two levels add, so the 3 % per rail is shared out between
the bank and the top level, at every corner. The plan counted 1.2 mW for
each of the 32 macros (38.4 mW) and an estimated 25 to 35 mW of logic. The
sign-off model counts each macro with its Liberty power plus those 1.2 mW,
about 5.9 mW at the workload, so a bank draws 54.3 mW at SS and 58.6 mW at
FF, 47.3 mW of it in its eight macros, and the whole checker 222 to 242 mW.

The first grid runs, at the typical corner, measured 0.16 % inside the bank
and 2.36 % at the top. The bank's drop is small because each macro's
current is drawn under the bank's own M5 straps. The top's is larger,
because the drop analysis draws each bank's whole current at one point in
the middle of its M6 supply pins, and the drop gathers in the M8 and M9 mesh
around those four points. The share is therefore 0.3 % inside each bank and
2.7 % at the top level. At SS the same macro power at 0.63 V draws more
current than at 0.7 V, so the slow corner is the top's worse one, and the
fast corner is the bank's, whose logic draws most there.

With the first mesh (a pair of 1.6 um M8 and M9 straps every 10.8 um) the
top dropped 2.83 % on VSS at SS. The pairs now stand every 5.4 um. Release
1.1 narrows the outline by 21.6 um, which leaves 35 bumps a rail instead of
39 and 38 for the same current, so the top's drop rises. The drops are as
follows (run records "Static IR drop at both corners" and "Release 1.1").

.. list-table:: Static IR drop, worse rail
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner
     - Bank
     - Top, 1.0
     - Top, 1.1
     - Sum, 1.1
     - Limit
   * - SS
     - 0.155 %
     - 1.69 %
     - 1.96 %
     - 2.11 %
     - 3 %
   * - FF
     - 0.172 %
     - 1.22 %
     - 1.42 %
     - 1.58 %
     - 3 %

The macros draw 189 of the 222 mW at SS (85 %). The static drop is linear
in the currents, and its worst points are where a bank's current is drawn,
so the macros' Liberty power and the 1.2 mW above it account for about
85 % of the drop at both levels. With 1.2 mW for each macro alone, the
top's drop would scale to about a third. Every IR figure rests on the
register file's typical-only view and is an estimate.


Sizing
------

Capacity is ``WAYS`` x 64 sets x 4 banks, 2,048 entries at the planned 8
ways. ``WAYS`` in ``shakuhachi_pkg`` may be set from 6 to 10 after the first
synthesis. It sets the macro count of a bank (one per way), the number of
macro columns (``WAYS`` / 2, rounded up), the width of the read buses and the
depth of the oldest select at stage 6. It is set to the value whose bank
comes nearest the bank's estimate of 20,000 cells, and the outline is then
recomputed from the bank size.

``WAYS`` is 8. Synthesis of the bank before the in-flight quarter clear gave
14,811 cells at 6 ways, 19,836 at 8 and 24,766 at 10, so 8 ways comes
nearest the estimate, and it also gives the specified capacity of 2,048
entries. 7 ways was elaborated but not synthesized. The in-flight quarter
clear of rule 5 then added about 1,200 cells.

.. list-table:: Size after synthesis
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Plan
     - Measured
     - Run
   * - ``WAYS``
     - 8
     - 8
     - first synthesis, 9a666bb
   * - Bank cells
     - 20,000
     - 21,583
     - bank sign-off, 756b96e
   * - Bank outline
     - 100 um x 77 um
     - 122.256 um x 88.56 um
     - RTL freeze
   * - Top-level cells, bank as black box
     - 13,000
     - 9,889
     - synthesis of the frozen RTL
   * - Checker cells at synthesis, four banks and the top
     - about 96,000
     - 96,221
     - the two rows above
   * - Checker logic cells as placed
     - 93,000, corrected to 115,000
     - 114,735
     - release 1.0 build, ``make cell-report``
   * - Outline
     - 250 um x 165 um
     - 294.192 um x 192.24 um at RTL freeze, 272.592 um x 192.24 um from
       release 1.1
     - RTL freeze, release 1.1

The bank came out at about 0.15 um2 of cell area a cell against the 0.114
that the plan's outline implies, so the outline grew. The requirements give
the size as about 93,000 cells as placed. With ``WAYS`` at 8 the checker
synthesizes to 4 x 21,583 + 9,889 = 96,221 cells, and placement and routing
then add the cells in the table below (release 1.0 build, counted by
``make cell-report``), so the checker holds 114,735 logic cells as placed,
23 % over the plan. The planned size is corrected to about 115,000 placed
logic cells rather than the function cut. ``WAYS`` stays 8, because it also
sets the 32 SRAM macros and the capacity of 2,048 entries. The placed count
leaves out 174,975 physical-only cells (taps, decaps and fillers).

.. list-table:: Growth from synthesis to placement, release 1.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Bank
     - Top
     - Checker
   * - Synthesized
     - 21,583
     - 9,889
     - 96,221
   * - Timing and design repair buffers
     - 1,510
     - 5,262
     - 11,302
   * - Hold buffers
     - 731
     - 957
     - 3,881
   * - Tie cells (SRAM inputs held constant)
     - 622
     - 0
     - 2,488
   * - Port buffers
     - 190
     - 529
     - 1,289
   * - Clock tree buffers
     - 173
     - 118
     - 810
   * - Scan buffers
     - 20
     - 7
     - 87
   * - Removed by repair
     - 323
     - 51
     - 1,343
   * - Placed logic
     - 24,506
     - 16,711
     - 114,735

Most of the top's repair buffers (3,692 of 5,262) drive the long crossbar
wires between the port pins and the bank pins for slew. The record of each
run is in ``runs/``.


Model checking
--------------

The ordering and replay rules are checked in two Murphi models with rumur.
Run ``make model`` to check both, and ``make model-faults`` to check that a
copy of a model with one rule switched off fails. The full tables of
results, fault copies and findings are in Protocol models, sections
"Running the models" and "Findings".

Both models have two cores, one bank with one set of two ways, and 3-bit ages
with a live window of 4 and quarters of 2 ages. One model age stands for 64
ages of the checker, so the window, the quarters and the wrap keep their
proportions. Only one core retires in each model, at most one age per step.

The message model (``model/messages.m``) holds inserts, probes, retirement,
insert outcomes, bank results and the squash output and merge registers as
messages, on two lines. The bank writes, judges and clears in single steps.
The squash registers name the retire pointer in place of a retired age, and
a core that takes a squash naming an age it has retired flushes every load
in flight. Every probe is a snoop, so the core filter of a store is checked
only in the pipeline model. The message model leaves out the register
between the core's retire pointer and the checker's copy, error correction,
resets and the ring.

The pipeline model (``model/pipeline.m``) follows one set edge by edge with
the spine's insert and probe slots, the timeout, B0, the read stages, the
liveness stage with its clears, the valid flops, the bank's retire-pointer
registers and the quarter clear. It writes and probes one line, so the tag
compare is not exercised, and it has at most one read of the set in flight.

.. list-table:: Properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Checks that
   * - ``no_live_entry_missed``
     - every written load still in flight stays in the bank, and no live way
       is cleared
   * - ``no_retired_report``
     - no judgement finds a way whose load has retired
   * - ``oldest_reported``
     - a probe finds the oldest written load of each core on its line, and
       every load it found stays covered by a bank result or a presented
       squash until a taken squash flushes it or it retires
   * - ``insert_then_probe_seen``
     - a probe accepted after an insert is judged after the insert is written
   * - ``no_handshake_deadlock``
     - a waiting probe waits only for an insert still in the spine, and the
       verifier finds no deadlock

.. list-table:: Results of ``make model`` at this revision (8 threads, shared host, load average 18 to 23)
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Result
   * - Message model
     - 21,035,426
     - 126 s
     - No error found
   * - Pipeline model
     - 1,096,648
     - 58 s
     - No error found

A younger offender hidden behind an offender that retires before its squash
is taken, or in the cycle before the output register is loaded, is covered
by the core rule of the interface specification, section "Probes and
squashes": a core that takes a squash naming an age it has retired
re-executes every load in flight. The copy of the message model in which the
core ignores such a squash fails. The copy without the substitution in the
merge register still fails, and the copy without the substitution at the
output register passes, so only the first is among the fault copies. The
design keeps both substitutions. The one-cycle lag of the checker's copy of
the pointer is covered by reasoning only.

Some choices were made to keep each model within 300 s: which core retires
in each model, that the message model has no stores, that the other core's
bank results go to the merge at once, that a found load stops being owed
once it retires, and that the pipeline model takes outside insert grants
only while a probe waits. The 255-age bound on retirement while a squash is held, and equal register
stages for the bank's pointer copy and an insert, were reasoned and not
checked.


Verification
------------

The top-level testbench is self-checking and is written from the interface
specification. Its scoreboard uses the Python reference model
(``model/reference.py``), which follows the interface specification at the
ports. The banks are tested where they stand, through the top level. The
testbench allows exactly the freedoms that the interface specification
states, such as the retire-pointer window of 12 cycles and the order of
requests in the same cycle.

Each run is chosen by a ``+test=NAME`` argument, prints ``BENCH PASS`` as its
last line and has a watchdog. The clock period comes from ``+period_ns``
(1.176 ns by default), and ``ring_clk`` runs at 5 ns.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained spread workload. Prints ``FIGURE probe_throughput_pct`` and
       ``FIGURE insert_throughput_pct`` and gives the activity for power.
   * - ``+test=latency``
     - Every bank uncontended. Prints one line for each probe port and bank
       and for each core and bank, then ``FIGURE probe_to_squash_cycles``
       and ``FIGURE insert_to_result_cycles``.
   * - ``+test=ordering``
     - Insert then probe to one line at offsets of 0 to 4 cycles, alone and
       under contention
   * - ``+test=full``
     - Full sets, timeouts and reject back-pressure
   * - ``+test=wrap``
     - Age wrap at full probe load, over 1,024 retirements per core
   * - ``+test=ecc``
     - Single- and double-bit errors through the injection registers
   * - ``+test=squash``
     - Squash back-pressure and merging; offenders that the pointer
       passes by 400 to 508 ages (steps of 100, 117 and 127 at edges 4 to 7)
       at every bank for every core; and the bank's oldest select, with two
       loads of one core on one line in an empty set, whose distances from
       the retire pointer differ in one bit alone (each of bits 0 to 7, about
       170 ages ahead), written younger first so that the younger takes the
       lower way, which wins a tie, at every bank for every core
   * - ``+test=main_reset``
     - Main reset alone in mid-traffic, a transfer in the first cycle
       after it, and an injection arm written as ``rst_n`` rises and after
       the reset
   * - ``+test=ring_reset``
     - Ring reset alone in mid-traffic and mid-packet, a ring access in the
       first cycle after it, and counter reads during a main reset
   * - ``+test=window``
     - Retire pointers moving during contended probes
   * - ``+test=cases``
     - Vectors from the reference model in ``tests/cases/*.mem``
   * - ``+test=in_order``
     - In-order mode, the cases listed below
   * - ``+test=random +seed=1``
     - Random traffic

``+test=in_order`` runs with ``+test=window,cases`` in one run, so that the
list stays at twelve runs. It writes ``CONTROL`` over the ring and judges
each insert by the window that the RTL gives with both clocks at their
registers: the old value up to edge w + 2, either value at w + 3 and the new
value from w + 4. That window is one edge narrower than the interface
specification's, which also allows for the clock trees of the layout (see
the window sweep below). Its cases are:

* Each of bits 4 to 7 set alone and cleared again in mid-traffic, with every
  core inserting in every cycle, the core's retire pointer held and about a
  third of the probes hitting the core's older entries, which must still be
  squashed. Inserts of the core at edges w + 2, w + 3 and w + 4 of each write.
* Rejects in order with ``coreN_reject_ready`` low, through the 8-entry queue,
  with ``coreN_insert_ready`` falling as for any reject.
* A ring reset with ``ring_rst_n`` low for 15 ns, three ``ring_clk`` periods,
  in mid-traffic with two bits set, and inserts at the first edge after it.
* A main reset with two bits set, and an insert and a probe on every port in
  the first cycle after it. The bits still apply.
* ``VERSION`` reads 0x0101, and ``CONTROL`` reads back only bits 0 and 7:4
  (0x0102 and bits 0, 7:4 and 11:8 in the map-out bench below).
* Probes of lines whose inserts were sent back find no entry, and
  ``FULL_REJECT`` plus ``TIMEOUT_REJECT`` of each core equals the bench's count
  of its full-set and timeout rejects after each part.

The bench's patch (``tb/shakuhachi_tb.patch``, applied by ``make
bench-sources`` to a copy of the bench) adds the bank map-out tests, in the
same run as the in-order cases (``+test=in_order,map_out``), so the bench
keeps twelve runs:

* ``VERSION`` 0x0102, and ``CONTROL`` bits 11:8 from reset and read back.
* Each bank mapped out alone and all four together, from every core, with
  in-order mode off and on (one reject for an in-order core's insert to a
  mapped-out bank).
* Writes that land while inserts to the bank are in flight, each insert
  judged by one value and answered exactly once, and random traffic while
  the bits change.
* Entries live in a mapped-out bank that still squash and stop once
  retired, and the scrubber clearing the bank's retired ways.
* A mapped-out insert behind a crowded bank, and rejects with
  ``coreN_reject_ready`` low.
* Map-out rejects within 7 cycles at every bank, probes to mapped-out banks
  within 10, and throughput 100 % with ``CONTROL`` bits 8 to 11 at 0.

The reference model's tests (``tests/test_reference.py``) cover the same mode
case by case, and also an in-order insert beside an insert of another core to
one bank (the in-order one requests no bank, so the other is not contended),
in-order inserts to a set with one free way, which a later insert of another
core takes, and counter saturation.

``make window-sweep`` (outside CI) simulates the routed top with its cell and
wire delays from an SDF of each corner, and moves the ``ring_clk`` edge that
takes the last byte of a ``CONTROL`` write across a whole ``clk`` period in
2 ps steps, below the toggle flop's clock-to-output delay. For each write it
logs the edge at which the synchronizer's first stage takes the toggle and
the edge at which the new value first applies at the insert port, with w
counted at the pins and at the registers' clock pins, and it fails on a
write outside the interface specification's window. Counted at the
registers, it shows the late case (the toggle taken one edge later, the new
value first at w + 4). Counted at the pins, the late case does not occur,
and the toggle can be taken one edge early instead (runs record "Configuration
window with routed delays"). Writes inside the synchronizer's setup and hold
window go unknown in the four-state cell models and are listed, not judged.

``tests/gen_cases.py`` runs the reference model and writes the vectors in
``tests/cases/``. Each file is read with ``$readmemh`` and holds one 128-bit
word per event, sorted by cycle and ended by kind 0xFF. Cycles count from the
first cycle out of reset. In these cases ``coreN_squash_ready`` and
``coreN_reject_ready`` are held high, and every request is accepted in the
cycle in which it is offered.

.. list-table:: Vector word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:120
     - Kind
   * - 119:100
     - Cycle
   * - 99:96
     - Port or core index
   * - 95:56
     - Line address
   * - 55:47
     - Age
   * - 46:44
     - Probe source
   * - 43:0
     - Zero

.. list-table:: Vector kinds
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Event
   * - 0x01
     - Insert offered at that cycle on the core (address, age)
   * - 0x02
     - Probe offered on the probe port (address, source)
   * - 0x03
     - Retire pointer of the core becomes the age from that cycle on
   * - 0x10
     - A squash with the age is expected on the core at the latest at the
       cycle
   * - 0x11
     - A reject with the age is expected on the core exactly at the cycle
   * - 0x12
     - No squash is expected on the core up to the cycle
   * - 0xFF
     - End of the case at the cycle

Sign-off covers the bench, coverage, mutants, equivalence, timing in both
modes, crossings, layout, power and IR drop at each level. At the top it
also plants each fault of ``tests/faults/`` in a copy of the project, and
each must fail a bench run: faults of the in-order and map-out logic, of the
merge's pointer test, of the injection arm's main-reset gate and of the
bank's oldest select. ``make test``, and so CI, runs that check too.
``make checks`` runs the checks that sign-off does not make, on the routed
layouts of both levels.

.. list-table:: Checks of the routed layouts
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it fails on
   * - ``check-scan-bank``, ``check-scan-top``
     - A chain that is broken, miscounted against the stitch log, longer
       than 500 flops, ends on a synchronizer's first stage, or does not
       deliver a shifted pattern with the right polarity
   * - ``check-four-state-bank``, ``check-four-state-top``
     - A control output of the port tables that is X or Z after reset, from
       every flop at X
   * - ``flat-timing``
     - Negative setup or hold slack with both levels linked flat and each
       bank instance's SPEF read by its path, at SS and FF in both modes
   * - ``check-slvt``
     - An SLVT share over 35 % at either level or over the whole design
   * - ``check-utilization``
     - A bank utilization outside 54 % +/- 2 points, a channel over 12 um,
       or a scan chain count that differs from the plan
   * - ``check-clock-bank``, ``check-clock-top``
     - A skew over 60 ps at either level, or a bank's registers over 60 ps
       from the spine's
   * - ``check-bench-figures``
     - A probe to squash latency over 10 cycles or an insert to result
       latency over 7 at any bank, or a throughput under 100 %
   * - ``check-macro-pin-markers``
     - A marker of rule M4.W.3 in the top's sign-off DRC that lies off the
       SRAMs' M4 supply pins
   * - ``check-ir``
     - A sum of the bank's and the top's static IR drop over 3 % on either
       rail at SS or FF, or a drop report that is missing, unread or of
       another corner
   * - ``check-top-views``
     - A port arc of the checker's own timing views that differs from the
       routed top's timing at the same corner by more than 8 ps, or a port
       that stands on one side only
   * - ``cell-report``
     - A routed netlist and DEF of a level that disagree on its logic cells,
       added and removed cells that don't add up to the placed count, or a
       missing section (it reports the counts against the planned size and
       the growth from synthesis by kind)
   * - ``check-spares``
     - A placed logic cell farther than 25 um from a cluster that holds
       every spare type (channel buffers aside), a cluster short of a type,
       an unused spare with an input off its cluster's tie cells, a driven
       output or on a scan chain, or, after a change in metal alone, a used
       spare of the change's list still on a tie cell or driving nothing
   * - ``check-footprint``
     - A bank SRAM whose name, cell, place or orientation differs from
       release 1.3's routed bank, a count of SRAMs other than 8, or a bump
       model that differs from release 1.3's
   * - ``check-handoff-sdc`` (run by ``make handoff``)
     - A delivered SDC that sources a file or calls a procedure, or that,
       read alone, differs from sign-off's constraints in any port's delays,
       in any other constraint, or by more than 1 ps in the worst setup or
       hold slack through any port, at SS, TT or FF in either mode, or any
       endpoint that the timer lists as unconstrained with the delivered or
       with sign-off's constraints
   * - ``check-bank-release``
     - A bank LEF, netlist or view whose sha256 differs from the previous
       release's build, or a GDS whose layout XOR with it is not empty on
       every layer


RTL freeze
----------

The RTL was first frozen at commit bd34ca7. The outline was fixed with it:
294.192 um x 192.24 um for the checker and 122.256 um x 88.56 um for a bank,
which the sign-off limits hold to at most 56,600 um2 and 10,850 um2.
Release 1.1 keeps the bank and narrows the spine, so the checker is
272.592 um x 192.24 um, and the top's own sign-off configuration holds it to
at most 52,600 um2. Release 1.2 changed the RTL only through its ECO's
patches.

The RTL is now frozen at commit c1daa3b, which applies release 1.2's
released in-order patches to ``rtl/`` and ``tb/`` unchanged. The reason for
the change is that released ECO: release 1.3 implements both levels again
from the RTL that release 1.2 shipped, on release 1.2's footprint. A later
RTL change needs a reason from a sign-off report, a review finding or a
failing test, named in its commit. Release 1.4 changed the RTL only through
``eco/rtl.patch``, for the bank map-out of the processor's reliability plan
(see "Bank map-out"). Release 1.5 applies that patch to ``rtl/`` unchanged,
together with two faults mended in the spine, each with the failing test
named in its commit: the merge's test of results that the retire pointer
passed, and the injection arm at the end of a main reset. The top is
implemented again from that RTL on release 1.3's footprint, and the bank is
release 1.3's. Releases 1.3 and 1.4 stay buildable from their commits.


In-order logic
--------------

The in-order mode of the interface specification ("In-order mode") came
into release 1.2 as a functional ECO on the routed top of release 1.1. From
release 1.3 it is part of the RTL, and both levels are implemented again
from it. The bank is not changed by the mode.

The change leaves the reject queue's push logic alone, because its cone
holds the top's tightest path of release 1.1 (``core3_reject_ready`` into the
queue of core 3). An insert accepted while its core's bit is set is not
pushed into the insert port buffer, so it requests no bank. It is marked in
a 7-slot shift register beside the delay line, and that mark sets the
slot's timeout flag at slot 4, so the insert leaves the delay line as a
reject through the unchanged queue logic. The timeout counter leaves out
slots that carry the mark.

.. list-table:: Registers whose next state the mode changes
   :header-rows: 1
   :widths: 45 10 45

   * - Registers
     - Count
     - Change
   * - ``g_insert[c].u_buffer.ready_q``, ``head_valid``, ``tail_valid``,
       ``head_request[3:0]``
     - 28
     - The buffer's push leaves out inserts taken in order
   * - ``g_core[c].u_reject.slot_timeout[4]``
     - 4
     - Also set by the in-order mark of slot 3
   * - ``u_counters.g_counter[12..15].u_counter.value[15:0]``
     - 64
     - ``TIMEOUT_REJECT`` leaves out in-order rejects
   * - ``u_ring.packet[16]``, ``packet[23:20]``
     - 5
     - Response byte 2: ``VERSION`` bit 0 and ``CONTROL`` bits 7:4

.. list-table:: Registers of the mode
   :header-rows: 1
   :widths: 45 10 45

   * - Registers
     - Count
     - Use
   * - ``u_ring.in_order[3:0]``
     - 4
     - ``CONTROL`` bits 7:4 in the ring domain
   * - ``u_config.in_order[3:0]``
     - 4
     - Main domain copy, taken with the configuration word
   * - ``g_core[c].u_reject.slot_in_order[6:0]``
     - 28
     - In-order mark of each delay line slot

In release 1.2 the 36 registers were plain flip-flops off the scan chains,
so that the released chains kept their lengths. From release 1.3 they are
scan flops like every other register and are stitched with the rest (see
"Clocks, resets and test").

Release 1.2 is still built from its own commit, b90d37b, with ``make eco``
there: the patches and the ECO's sign-off configuration, frozen table and
bounds live in that commit. The ECO's general scripts stay in this tree for
a later change (``scripts/eco_patch.py``, which copies the changed
registers' fan-in cones into a routed database and proves every unchanged
register with an SMT solver, ``flow/scripts/eco_function.tcl`` and
``scripts/eco_frozen.py``).


Spare cells
-----------

Both levels carry clusters of spare cells, so that a later release can make
a fix in metal alone, on the base layers of the release before it. The
flow inserts them after global placement and after the scan stitch, in the
same hook (``flow/scripts/spare_cells.tcl``). Every spare, and every tie
cell that holds its inputs, is named ``spare_<cluster>_<type>_<n>``, such as
``spare_c07_nand2_2``. The prefix ``spare_`` is reserved for them, and the
checks find the spares by it.

Contents
~~~~~~~~

A cluster holds enough for a whole fix of about 30 gates and 4 registers,
so that a fix draws on its nearest cluster alone and a larger one on the
next cluster as well. The mix follows the one sample that the project has,
the in-order patch of release 1.2 (built by ``make eco`` at its commit),
whose 330 gates
break down as follows.

.. list-table:: Gates of the release 1.2 patch
   :header-rows: 1
   :widths: 40 12 48

   * - Gate types
     - Gates
     - Built in a metal-only fix from
   * - AO21, AO221, AO32, AO33, AO331, AO332, MAJ
     - 120
     - AOI21, AOI22 and NAND2, with an inverter
   * - OA21, OA211, OA33, OA331, OAI21
     - 39
     - OAI21, OAI22 and NOR2, with an inverter
   * - AND2 to AND5, OR2 to OR5
     - 80
     - NAND2 and NOR2 with an inverter
   * - NAND2, NOR2
     - 31
     - NAND2, NOR2
   * - INV
     - 55
     - INV
   * - XOR2, XNOR2
     - 5
     - XOR2, XNOR2

Scaled to 30 gates, that is about 14 and-or gates, 10 NAND2 and NOR2, 5
inverters and 1 exclusive-or, with 36 registers to 330 gates, or about 4
registers to 30 gates. The and-or and or-and gates are kept even, although
the sample has three times as many of the first, because one sample is
little to go on and each family builds the other with inverters on its
inputs. Buffers are added, which the patch did not need, since a fix wired
to a spare some microns away may need a repeater or a hold delay.

ASAP7 has no multiplexer cell. A 2-input multiplexer is built from AO22 and
one inverter on the select (``Y = A S + B S'``), so each cluster holds two
AO22 for it.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 16 34 10 40

   * - Type
     - Cell
     - Count
     - Use
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 6
     - Inverters, and the inputs of the and-or forms
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 3
     - Repeaters and hold delays
   * - nand2, nor2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 4 each
     - AND and OR with an inverter, wider gates as trees
   * - aoi21, oai21
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 3 each
     - And-or and or-and terms
   * - aoi22, oai22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 2 each
     - Wider terms
   * - xor2, xnor2
     - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - Parity and compare bits
   * - ao22
     - ``AO22x2_ASAP7_75t_L``
     - 2
     - 2-input multiplexers
   * - sdfh
     - ``SDFHx1_ASAP7_75t_R``
     - 4
     - Registers
   * - tielo
     - ``TIELOx1_ASAP7_75t_R``
     - 7
     - Ties, at most 12 inputs each

That is 31 gates, 4 registers and 7 ties, 42 cells and about 4.9 um2. The
gates are LVT at drive x1 or x2, the sizes that synthesis chose for most of
the patch, with the inverter and buffer one size up for a longer wire. LVT
is chosen because a fix usually lands in a cone with little slack, and a
metal-only change can't change a cell's threshold later. The registers are
RVT, as nearly every register of the design is (3,976 of 4,009 in a bank),
so that the tree and the hold margins see the same flop. LVT has no share limit, and the SLVT share is
unchanged.

Every input is tied low through a tie cell of the cluster's own. No spare
needs a particular idle value, and one tie type keeps the tie nets alike.
Every output is left open. The gates, the tie cells and the tie nets are
``dont_touch``, so that the repair steps leave them as placed. The spare
flops are not, because the tree builder stops on a ``dont_touch`` sink
(ODB-0370).

Each spare flop's clock pin is on its domain's clock, so the tree builder
balances it as a sink like any register. A metal-only change then uses a
spare flop by connecting its D and its output alone. A flop whose
clock pin were tied off would need a new connection to a clock leaf, which
adds a sink to that leaf without a new tree and shifts the leaf's arrival.
The cost is the clock pin load and the flop's internal clock power, 108
sinks in a bank and 84 at the top. At the top the first clock, ``clk``,
has 4 spare flops in every cluster, and ``ring_clk`` has 4 more in the
cluster nearest the loads of its port (cluster ``c10``, beside the ring
logic in the middle of the spine).

Count and spread
~~~~~~~~~~~~~~~~

The clusters stand on a grid of 20 um tiles over the core. Each tile that
holds at least 40 placed logic cells gets one cluster, as near the centre
of that logic as a free spot allows. A spot is free when it lies on rows,
clear of the SRAM halos, the placement blockages, the fixed cells (taps)
and the M5 supply straps, whose via stacks drop to the rails. A cluster is
laid out row by row in one gap between two M5 strap pairs (about 3.3 um
wide in a bank and 4 um at the top) and placed FIXED, so the legalizer
moves the placed logic around it and its base layers don't move again.

The grid therefore follows the logic. In a bank, 27 tiles hold enough of
it: five rows of tiles across the logic between the pins and the SRAMs, and
the channels in front of the SRAM columns and the rows above and below
them. Tiles that the SRAMs fill get none. At the top, the spine spans two
tile columns, which gives 20 clusters along its length, two every 20 um.

The distance rule is that every placed logic cell lies within 25 um of the
centre of a cluster that holds every type, counted as the Manhattan
distance from the cell's centre. A cell at the corner of a tile is 20 um
from the tile's centre. The other 5 um allow for a cluster that stands off
the tile's centre, at the centre of its logic or at the nearest free gap.
Tap, fill, decap and tie cells are not logic cells.

The top's ring and test pins stand at the mouths of the channels between
the north and south banks, about 120 um from the spine, and their port
buffers and repeaters stand in the channels, under the soft blockages that
keep the logic out. No cluster is put there. The channel buffer rule leaves
out of the distance rule the buffers and inverters under a placement
blockage: they carry no function, and a change to a port's function is made
in the spine logic behind them, which the rule covers. Any other cell under
a blockage fails the check.

On release 1.2's routed levels, before any spare exists, the same grid
meets the rule in the bank (farthest cell 24.62 um). At the changed top two
gates of the release 1.2 ECO, which its placement put in the west channel,
lie 30.70 and 28.75 um from the nearest cluster, and every other cell lies
within 22.73 um. Release 1.3 implements the top again from the RTL, and its
placement puts no logic in the channels (run record "Spare cells").

Scan, equivalence, timing and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare flops are on no scan chain (see "Clocks, resets and test"). The scan
stitch, the scan shift check and the spare check leave out and look for
the prefix.

A spare reaches no output and no register, so equivalence has nothing to
compare it with and needs no setting for it. The project's equivalence
check of the placed bank passes with the spares in, and sign-off's
``equiv`` and ``rtl`` count the same 4,009 registers of the bank as without
them. Nor does sign-off's ``structure`` check ask for a listing of their
constant outputs. Timing sees the spares' inputs as constants, so a spare
flop is no timed endpoint (17,202 in the bank, as without spares), and the
spare gates' outputs are unloaded. The spares reach timing only through
the clock pins that the tree drives and the room they take from the placed
logic, which places the rest of the logic a little differently. In the
first spare build the bank's setup slack at SS fell to +71.9 ps (+81.3 ps
without spares), on the age check into ``valid_s2``, and its hold slack at
FF was +12.1 ps (+11.9 ps). The bank's timing ECO stage therefore repairs
setup up to a 90 ps margin of the flow's own timing, which took the bank to
+99.2 ps at sign-off with the spares in place.

Power counts the spares like any cell. In the bank at FF the total rose by
0.46 mW to 59.03 mW, 0.38 mW of it in the clock tree, which drives the 108
spare flops, and 0.17 mW in the flops, while leakage stayed at 1.04 mW.
The bank's static IR drop at FF rose from 0.172 % to 0.205 %, within its
0.3 % share. The figures are from the runs of the run record "Spare cells".

Utilization
~~~~~~~~~~~

.. list-table:: Utilization, routed (release 1.3 run)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Without spares
     - With spares
     - Spares
   * - Bank, cells, taps and SRAMs over the core (54 % +/- 2 points)
     - 54.2 %
     - 55.5 %
     - 1,134 cells, 133.1 um2
   * - Top, cells and taps over the rows of the spine and channels
     - 33.8 %
     - 35.4 %
     - 845 cells, 100.1 um2

The bank stays within its 54 % +/- 2 points on release 1.2's outline. The
figures are those of ``make check-spares`` in the release 1.3 run, which
counts the level with and without its spares. Pins, outlines, SRAM places
and the top's supply grid are release 1.2's (sign-off's ``frozen`` check and
``make check-footprint`` in the same run).


Bank map-out
------------

The bank map-out of the interface specification ("Bank map-out",
``CONTROL`` bits 11:8, ``VERSION`` 0x0102) lets the processor's reliability
plan take a bank out of use when its ``UNCORRECTABLE`` counter rises. It
came into release 1.4 as a change in metal alone on the routed top of
release 1.3, without a new base-layer mask set. From release 1.5 it is part
of the RTL, and the top is implemented again from it. The bank is not
changed, and ``make check-bank-release`` compares it with release 1.3's.

Function
~~~~~~~~

.. list-table:: Registers of the map-out
   :header-rows: 1
   :widths: 40 10 14 36

   * - RTL register
     - Count
     - Clock
     - Function
   * - ``u_ring.map_out[3:0]``
     - 4
     - ``ring_clk``
     - ``CONTROL`` bits 11:8, written from the last byte of a ``CONTROL``
       write
   * - ``u_config.map_out[3:0]``
     - 4
     - ``clk``
     - Main domain copy, taken with the configuration word
   * - ``g_insert[c].u_buffer.g_drop.tail_drop``
     - 4
     - ``clk``
     - The tail entry's bank was mapped out when it was accepted
   * - ``g_core[c].u_reject.accept_drop``
     - 4
     - ``clk``
     - The insert accepted at the last edge went to a mapped-out bank

An insert is judged by the main copy at the edge that accepts it, as the
in-order bits are. At that edge its bank exists only on the address pins,
and the push and its ``u_buffer.ready_q`` cone hold the top's worst setup
path, so the map-out leaves them as they are. An insert that goes straight
to the head has its request to a mapped-out bank cleared at that edge, one
that waits in the tail takes its flag with it and has its request cleared
when it moves up. A head without a request is no live head: it holds back
no probe (``waiting_stay``), can't time out and is free again at once. While
it waits in the tail it holds back probes to its bank as any tail entry
does, within the probe bound. ``accept_drop`` marks the insert in the delay
line's in-order slot 1, so it leaves as a reject 7 cycles after acceptance
that no counter counts. Review finding M1 gives the two obvious places that
fail.

Release 1.4 in metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is built from its own commit, 8b1eda3, with ``make eco`` there:
the map-out stage on release 1.3's routed top (commit e36f0a8, built by
``make release-start``), in which every cell of both levels keeps its
master, place and orientation, fill included, and only the wires below M8
change. Its patch (``eco/rtl.patch``), used-spare list, sign-off
configuration (``signoff/shakuhachi_eco.toml``) and scripts stay in this
tree, outside the build and CI, for a later change in metal alone. The rest
of this section describes that change.

Logic in spares
^^^^^^^^^^^^^^^

``scripts/eco_mapout.py`` holds the change as gates of the spare types
alone, on released nets that it finds by their function: each function is
computed from register and port values over biased random patterns and
matched against every net of release 1.3's routed netlist. The request of a
dropped head is cleared through the reset input of the request flop's last
gate (one AND-OR-INVERT last gate takes it into its OR term instead), so the
pins' gates into the ready, valid and request flops keep their released
form. Each address bit is tapped once at its input buffer, and the head's
free, the tail's valid, the map-out bits and the tail flags reach the
request logic through local copies, so that no released net on a critical
path takes a far load. The script then simulates the changed netlist and
proves every register that the moved pins reach equal to the patched RTL's
synthesis with an SMT solver (495 proofs in release 1.4, none undecided),
and sign-off's ``equiv`` compares the whole top again.

.. list-table:: Cells of the change (``eco/used_spares.txt``)
   :header-rows: 1
   :widths: 40 12 48

   * - Type
     - Used
     - Use
   * - inv
     - 76
     - Address and local copies, polarities, true outputs of the flops
   * - aoi22, oai22
     - 32
     - Inverting multiplexers: the pins' bank select, the tail flag and the
       drop of each key
   * - aoi21
     - 27
     - Reset or drop of each request, the live head, read-back
   * - buf
     - 24
     - Local copies and hold delays on the flags
   * - nor2, nand2
     - 19
     - Live head, ring read decode, ``VERSION``, the copy's enables
   * - ao22
     - 8
     - Next state of the ring register and of the main copy
   * - sdfh
     - 16
     - 4 on ``ring_clk`` (cluster ``c10``), 12 on ``clk``

That is 186 gates and 16 registers from clusters ``c02`` to ``c15``. Each
group of gates (a core's pin path, its live head, each of its request keys,
the main copy, the ring register) is bound to the cluster that can take most
of it, nearest the released cells it connects, so that a chain of gates
shares one cluster. The stage writes the list of used spares (instance,
type, cluster, function) into ``build/eco/map``, and ``make
check-used-spares`` compares it with the committed ``eco/used_spares.txt``.
The new registers keep their spare names in the layout, so the qualified
crossing of the map-out bits names ``spare_c10_sdfh_5`` to
``spare_c10_sdfh_8``.

Scan
^^^^

Each used spare flop is stitched by wiring into a chain of its own clock,
ahead of the nearest released flop of that clock: it takes that flop's scan
input and enable, and its output becomes that flop's scan input. The four
ring-domain flops join chain 47 and the twelve main-domain flops join the
spine's chains 42 to 45 (four each on 42 and 45, two each on 43 and 44), so
those chains are longer than release 1.3's by those counts (table "Scan
chains"). ``make check-scan-top`` treats a used spare flop as a register, and
the shift simulation counts them: 48 chains and 18,204 flops, 16 of them
used spare flops, in the release 1.4 run.

Stages
^^^^^^

``make eco`` runs the stage on a copy of release 1.3's routed top:
``eco-map`` (the gates, the proofs and the binding), ``eco-edit`` (the
connectivity edits, with every cell's master and place held), ``eco-route``
and the final results of the top's flow variant ``eco``. The router takes
only the changed nets (378 in release 1.4: 202 new nets, 108 released logic
nets that gain or lose a pin and 68 tie nets): a scratch session from the
DEF holds every other net, the clock nets first, as special wiring, routes
the changed nets and their wiring is spliced into the changed DEF.
``check_rerouted.py`` then shows that no other net, cell or port changed.
``make eco-trial`` times the change at global route on release 1.3's
parasitics before the router runs, including the pin-to-flag and
pin-to-``head_request`` paths of each core.
