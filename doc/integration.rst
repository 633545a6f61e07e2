Integration
===========

``shakuhachi`` reaches the chip as one hard block, the assembled top level
with its four ``shakuhachi_bank`` partitions and their 32 register-file
macros (``fakeregfile_64x64``) inside. A processor carries eight of them, one
beside the shared L2 of each four-core cluster, chained on one register ring.
This guide gives what you need to place, power, clock, reset and test the
block, and what you must run again once real memories replace the register
file. The behaviour at the ports is given in the interface specification and
the design in the specification.

Every figure names the run that made it. Most come from the release 1.1
run, a clean checkout of commit a875933 built to GDS and signed off at both
levels (run record "Release 1.1").


Outline and orientation
-----------------------

The die is 272.592 um wide and 192.24 um tall (52,403 um2), and
the core lies 2.16 um inside it on every side. The banks, 122.256 um by
88.56 um each, fill the four quadrants. ``u_bank1`` (north-east) and
``u_bank3`` (south-east) are placed R0, and ``u_bank0`` and ``u_bank2`` on
the west are their MY mirrors. The spine between them is 23.76 um wide, and a
10.8 um channel separates the north and the south bank on each side. How the
outline follows from the bank size is shown in the specification, section
Floorplan.

The layout is fixed in the frame of the block. You may place the block in any
orientation that keeps the kit's layer directions, and the orientation then
decides which edge each pin group faces.

.. list-table:: Orientations
   :header-rows: 1
   :widths: 20 12 68

   * - Orientation
     - Allowed
     - Pin edges
   * - R0
     - yes
     - Probe ports north, core ports south, ring west, test east
   * - MX
     - yes
     - Probe ports south and core ports north. Ring and test stay west and
       east.
   * - MY
     - yes
     - Ring east and test west. Along the north and south edges the pin
       order is reversed, so probe port 0 and core 0 are at the east end.
   * - R180
     - yes
     - Both of the above
   * - R90, R270, MXR90, MYR90
     - no
     - The kit fixes the direction of the gates and of every metal layer, and
       its rules (M4.W.3 among them) depend on that direction.

A mirrored orientation also moves two things that the layout depends on.

* The pins. In the block's frame every pin lies on a kit track: the M4 and
  M5 pins on a 0.048 um pitch at a 0.012 um offset, and the M7 pins on a
  0.064 um pitch at a 0.016 um offset. Mirroring moves them off those
  residues, so the grid on which you place the block depends on its
  orientation, as shown in the table "Placement grid" below.
* The bump positions of section "Power" are given in the block's frame. Your
  bumps must follow the block's orientation, so that each one lies over the
  same M9 straps as in the analysis.

.. list-table:: Placement grid on the kit's tracks (release 1.1 LEF)
   :header-rows: 1
   :widths: 14 50 36

   * - Orientation
     - x of the lower-left corner
     - y of the lower-left corner
   * - R0
     - Multiple of 0.192 um
     - Multiple of 0.048 um
   * - MX
     - Multiple of 0.192 um
     - 0.024 um past a multiple of 0.048 um
   * - MY
     - None. At best the M5 or the M7 pins lie 0.008 um off track.
     - Multiple of 0.048 um
   * - R180
     - None, as for MY
     - 0.024 um past a multiple of 0.048 um

The corner is that of the placed block, in a chip frame whose tracks start
at the origin with the kit's offsets. Every signal pin lands on a track on
these grids. The supply pins, 1.6 um M9 straps that are wider than a track,
are not counted.

The die is 272.592 um wide, which is 5,679 M5 pitches and 4,259.25 M7
pitches, and 192.24 um tall, which is 4,005 M4 pitches. Mirrored about the
y axis, a pin at x moves to 272.592 - x. The M5 pins then lie 0.036 um past
a multiple of 0.048 um from the block's corner, and the M7 pins on a
multiple of 0.064 um. The M5 pins need the corner 0.024 um past a multiple
of 0.048 um, and the M7 pins 0.016 um past a multiple of 0.064 um. The two
pitches share a 0.016 um step. The first set lies 0.008 um past that step
and the second on it, so no x satisfies both. The die width cancels out of
this. For a width W, the M5 pins want the corner at twice their offset less
W, modulo 0.048 um, and the M7 pins at twice theirs less W, modulo 0.064 um.
These differ by 2 x (0.016 - 0.012) = 0.008 um modulo 0.016 um whatever W
is, so a different outline would not help.

Under MY or R180 you can either let your router reach the pins of one layer
0.008 um off track, or move the M7 or the M5 tracks of your chip. The
offsets below put every pin on track, with the other layers at the kit's
offsets.

.. list-table:: Chip track offsets for MY and R180 (release 1.1 LEF)
   :header-rows: 1
   :widths: 40 60

   * - Chip tracks
     - x of the lower-left corner
   * - M7 at 0.024 um
     - 0.024 um past a multiple of 0.192 um
   * - M7 at 0.008 um
     - 0.072 um past a multiple of 0.192 um
   * - M7 at 0.040 um
     - 0.168 um past a multiple of 0.192 um
   * - M7 at 0.056 um
     - 0.120 um past a multiple of 0.192 um
   * - M5 at 0.004 um
     - 0.016 um past a multiple of 0.192 um
   * - M5 at 0.020 um
     - 0.080 um past a multiple of 0.192 um
   * - M5 at 0.036 um
     - 0.144 um past a multiple of 0.192 um

A moved layer moves every track of that layer on your chip, so check any
other block with pins on it. It also leaves R0 and MX copies of this block
off track. No pair of M5 and M7 offsets puts an upright and a mirrored copy
on track together, so on a chip that needs both, one group must be reached
off track. ``make check-lef-tracks`` derives these grids from the delivered
LEF and the kit's track file (run record "LEF pins on the kit's tracks").

You must not route across the block on any layer from M1 to M9, and you must
not move, merge or leave out bumps over the outline without running the
static IR analysis again.


Pins
----

The ports, with their widths, clocks and edges, are listed in the interface
specification, section Ports. They take 632 pins. In the block's frame every
pin group is one row centred on its edge. The north and south rows sit over
the spine, and the west and east rows at the mouths of the channels between
the north and south banks, from where they are routed along the channel to
the spine.

.. list-table:: Pins by edge (R0)
   :header-rows: 1
   :widths: 10 40 8 8 10 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
     - Row
   * - North
     - ``probe0`` to ``probe3``, port 0 at the west end
     - 180
     - M5
     - 0.096 um
     - x = 126.924 to 145.644 um
   * - South
     - ``core0``, ``core1``, ``clk``, ``rst_n``, ``core2``, ``core3``, west
       to east
     - 330
     - M5 (202), M7 (128)
     - 0.096 um on M5, 0.128 um on M7
     - x = 125.584 to 146.960 um
   * - West
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - 24
     - M4
     - 0.384 um
     - 8.8 um, centred at y = 96.12 um
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 98
     - M4
     - 0.096 um
     - 9.3 um, centred at y = 96.12 um

Place the block so that its probe ports face the L2 slice pipelines and its
core ports face the cores, in whichever orientation gives that.


Layers
------

Signals route on M1 to M7 at the top level and on M1 to M6 inside the banks.
M7 is vertical, so top-level wires cross a bank only from north to south.
M8 and M9 carry the supply mesh over the whole outline.

.. list-table:: Layers
   :header-rows: 1
   :widths: 12 12 40 36

   * - Layer
     - Direction
     - Top level
     - Banks
   * - M1, M2
     - V, H
     - Signals, cell rails
     - Signals, cell rails
   * - M3, M4
     - V, H
     - Signals
     - Signals. The register file has its pins on M4 and blocks M1 to M4.
   * - M5, M6
     - V, H
     - Signals, supply straps
     - Signals, supply straps. The bank's supply pins are M6 straps.
   * - M7
     - V
     - Signals, supply straps that join the banks' M6 supplies
     - Not used
   * - M8, M9
     - H, V
     - Supply mesh, a pair of 1.6 um straps (``VDD`` and ``VSS``) every
       5.4 um. The block's supply pins are the M9 straps.
     - Not used
   * - Pad
     - H
     - Free for your bumps
     - Free

No routing layer over the outline is left to you for signals. Only the Pad
layer above M9 is free, and it takes your bumps and their connection to the
M9 straps.


Power
-----

The block has one supply domain with the rails ``VDD`` and ``VSS``, both fed
from bumps over the outline onto the M9 straps. At the workload of the
testbench the whole checker draws an estimated 222.2 mW at SS and 242.1 mW
at FF, and each bank 54.3 mW and 58.6 mW, 47.3 mW of it in its register
files (release 1.1 run).

The IR figures assume the bumps below. Each bump is modelled as the strap
length under its pad rather than as one point, and the analysis takes every
feed point as an ideal supply. Before each top-level sign-off run the bump
map is checked against the routed top's M9 straps.

.. list-table:: Bumps, in the block's frame (R0)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Arrangement
     - Checkerboard on a 25 um step, so each rail has a 50 um pitch along
       rows and columns
   * - Centres
     - x = 22 + 25 i um (i = 0 to 9), y = 21 + 25 j um (j = 0 to 6)
   * - Rails
     - ``VDD`` where i + j is even (35 bumps), ``VSS`` where it is odd (35
       bumps)
   * - Feed
     - Every M9 strap of the bump's rail under its 16 um pad, at points 2 um
       apart along the strap (918 points on ``VDD``, 909 on ``VSS``)

Each rail may drop 3 % in all (specification, section Budgets). Of that,
0.3 % is the bank's and 2.7 % the top level's. The drops of the two levels
add, so the drop of the checker is the sum of the worst drop at each level.
What is left of the 3 % is the margin for everything that the analysis takes
as ideal: your bumps, the package and the supply. Only static drop was
analysed, and every figure is an estimate (see "The register file's
typical-only view").

.. list-table:: Static IR drop per rail, in percent
   :header-rows: 1
   :widths: 10 16 10 10 10 11 11 11 11

   * - Corner
     - Run
     - Bank, worse rail
     - Top ``VDD``
     - Top ``VSS``
     - Checker ``VDD``
     - Checker ``VSS``
     - Left to the chip, ``VDD``
     - Left to the chip, ``VSS``
   * - Limit
     -
     - 0.3
     - 2.7
     - 2.7
     - 3
     - 3
     -
     -
   * - SS
     - release 1.1 run, a875933
     - 0.155
     - 1.91
     - 1.96
     - 2.07
     - 2.11
     - 0.93
     - 0.89
   * - FF
     - release 1.1 run, a875933
     - 0.172
     - 1.38
     - 1.42
     - 1.55
     - 1.58
     - 1.45
     - 1.42


Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 8 26 22 15 15

   * - Clock
     - Edge
     - Frequency
     - Relation
     - Insertion, SS
     - Insertion, FF
   * - ``clk``
     - south
     - 850 MHz (1.176 ns), uncertainty 35 ps setup and 8 ps hold
     - Main clock
     - 381.6 ps
     - 197.7 ps
   * - ``ring_clk``
     - west
     - 200 MHz (5 ns)
     - Asynchronous to ``clk``
     - 152.1 ps
     - 83.1 ps
   * - Scan shift
     - south, west
     - 100 MHz (10 ns) on ``clk`` and ``ring_clk``
     - Two tester clocks with no phase relation
     - as above
     - as above

The insertion delay is the mean arrival of the clock at the registers of the
top level, midway between early and late, counted from the clock pin
(figures ``clock_arrival_clk_func_SS_ns`` and ``_FF_ns`` and their
``ring_clk`` twins in the top's sign-off report of the release 1.1 run).
Inside, the tree's skew is bounded at 25 ps at both levels. In the release
1.1 run the top's skew was 5.5 ps at SS and every bank's registers were
clocked within 41.2 ps of the spine's (``check-clock-top``).

The port budgets of the interface specification, section Ports (765 ps outside
on the core ports, 530 ps on the probe ports, 2.5 ns on the ring ports), count
from the mean clock arrival at the registers and not from the clock pin
(design review, case S3). Your clock tree must therefore take the ``clk`` pin
as a sink with the insertion delay above, so that it reaches the pin earlier
than your own registers by that delay at each corner. A tree that balances to
the pin instead clocks the checker's port registers 381.6 ps late at SS, which
no port budget allows. The same holds for ``ring_clk`` on the links between
checkers (see "Register ring"). Only the lateness of a port register behind
the mean counts against the budgets inside, and in the release 1.1 run the
top's port registers lay within 3.9 ps of the mean at SS.

The two domains cross only through synchronized handshakes inside, so
``clk`` and ``ring_clk`` need no phase relation. The interface specification
gives the checker's behaviour at the rated clocks, at which ``ring_clk`` is
the slower. Do not run ``ring_clk`` above 200 MHz.


Resets
------

``rst_n`` (main domain) and ``ring_rst_n`` (ring domain) are active low and
asynchronous at the pins. Each is synchronized by two flip-flops in its own
domain and in the other one. Hold ``test_mode`` and ``scan_en`` low in
operation, because ``test_mode`` holds both synchronized resets inactive and
``scan_en`` selects the scan path and holds every clock gate open.

In the checker's constraints both reset pins are bounded by one main clock
period (1,176 ps) to the first stages of the four synchronizers in both
modes, by a ``set_max_delay -ignore_clock_latency`` that names those four
data pins, and their hold is cut. Each reset also has an input delay of 0 ps
on its own domain's clock (``rst_n`` on ``clk``, ``ring_rst_n`` on
``ring_clk``). That delay is no port budget, since the bound replaces the
setup check and the hold is cut, but without it OpenSTA lists the four first
stages as unconstrained endpoints. Sign-off gives every reset path the same
slack with and without it (run record "Reset constraints").

A Liberty arc can't carry such a bound, so the checker's timing views give
each reset a plain setup arc on its clocks instead, which is optimistic by
the clock insertion (about 350 ps at SS, run record "Timing views of the
top", section Resets). Bound both resets in your own constraints with an
exception that counts the path from your reset source to the pin.

A main reset clears every entry, so the cores must take part in it (design
review, case S2). The exact edges are given in the interface specification,
section "Main reset alone".

1. Every core stops retiring registered loads before ``rst_n`` is asserted.
2. Requests accepted shortly before the reset may be lost, and a lost insert
   gets no reject. Every ready is low from the cycle in which the
   synchronized reset takes effect.
3. After ``rst_n`` is released, each core receives a squash at its retire
   pointer, at the latest 8 edges after the first edge with ``rst_n`` high.
4. The core takes that squash, which re-executes every load that the reset
   may have lost, and only then resumes retiring.

The configuration and the ring survive a main reset, and the counters are
cleared. Counter reads made while the main domain is in reset are answered at
once with status bit 0 set and data 0.

A ring reset returns every register to its reset value in both domains and
drops the packet in flight, while the main domain keeps running and the
counters keep their values (interface specification, section "Ring reset
alone"). ``CONTROL`` returns to scrubbing enabled with every in-order bit
clear, so rewrite the configuration afterwards. The ring finds the next packet by its first-byte
marker (design review, case S4). After a ring reset the checker discards
bytes until one with ``ring_in_first`` high, and a marked byte abandons any
unfinished packet. Whatever issues requests on the ring must mark byte 0 of
every packet and send again every request whose response did not come back.


Register ring
-------------

The eight checkers of a processor form one daisy chain. Connect
``ring_out_valid``, ``ring_out_first`` and ``ring_out_data`` of each checker
to ``ring_in_valid``, ``ring_in_first`` and ``ring_in_data`` of the next, and
``ring_in_ready`` back to the previous checker's ``ring_out_ready``. Close the
ring through the agent that issues requests. A checker forwards a request
with a nonzero hop count after decreasing it and consumes one whose count is
0, so the checker k places downstream of the agent (k = 0 to 7) is reached
with hop count k and needs no strap pin. Responses pass every later checker
unchanged and return to the agent. The packets and the register map are
given in the interface specification, section "Register ring".

The links are synchronous, so the eight checkers and the agent must take the
same ``ring_clk``. Every ready is driven from flip-flops (interface
specification, section Conventions), so no path runs combinationally through a
checker from one link to the next. Each link is timed against the 2.5 ns that
each checker leaves outside its ring ports, so the wire between two checkers
and the difference of their ``ring_clk`` arrivals must fit in the slack that
the two checkers leave on those ports. A link that is too long can take a
valid/ready register slice that passes ``first`` with the data, because every
byte moves by a handshake.

Release 1.2 reads ``VERSION`` as 0x0101 (releases 1.0 and 1.1 read 0x0100),
so software can tell whether the checker has the in-order mode. ``CONTROL``
bits 7:4 put cores 0 to 3 in that mode (bit 4 + c for core c, reset value 0,
read back like bit 0). While a core's bit is set, the checker rejects every
insert of that core at cycle 7, so the core re-executes each of those loads
in order. Use it to work around a suspected ordering fault of one core in the
field. The rejects are not counted in ``FULL_REJECT`` or ``TIMEOUT_REJECT``.
A write takes effect in the main domain at one of two edges, and the
interface specification (section "In-order mode") gives the window. Hold
``rst_n`` and ``ring_rst_n`` low for at least three periods of the slower
clock (15 ns at the rated clocks), or a short ring reset can clear the bits in
the main domain while ``CONTROL`` still reads them as set.

Release 1.4 reads ``VERSION`` as 0x0102 and adds the bank map-out:
``CONTROL`` bits 11:8 take banks 0 to 3 out of use (bit 8 + b for bank b,
reset value 0, read back as written). While a bank's bit is set, every
insert whose line maps to that bank is rejected at cycle 7, whatever the
core's mode, so the cores execute those loads in order; entries already
live in the bank stay until they retire, still cause squashes and are still
scrubbed, and probes to the bank are unchanged. The rejects count in neither
``FULL_REJECT`` nor ``TIMEOUT_REJECT``. A write takes effect with the window
of the in-order bits (interface specification, section "Bank map-out"). Use
it when a bank's ``UNCORRECTABLE`` counter rises. Release 1.4 was a change
in metal alone on release 1.3's top.

Release 1.5 implements the top again from its RTL, with the map-out and two
mends: a squash names the retire pointer when the pointer has passed the
offender by more than 256 ages since its bank judged it, and an injection
arm written while the ring side sees the main domain in reset is dropped in
both domains (interface specification, sections "Probes and squashes" and
"Main reset alone"). ``VERSION`` stays 0x0102. The top keeps release 1.3's
ports, pin shapes, pin order, outline and M8 to M9 grid, so a chip built on
release 1.3's or 1.4's abstract keeps its floorplan and bumps. The cells,
the wiring below M8, the timing views and the GDS are new, so take all of
them from the hand-off. The bank is release 1.3's.


Scan
----

The block has 48 scan chains, 18,276 flops in all (release 1.5 record run;
release 1.3 had 18,188). Each
domain has its own chains, so none crosses between clocks and none needs a
lockup latch. The chains are stitched after placement, so in the RTL
``scan_out`` is tied to zero and the chains exist only in the netlists.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 22 14 18 24

   * - Chains (``scan_in``, ``scan_out``)
     - Group
     - Clock
     - Flops per chain
     - Run
   * - 0 to 39, bank b at 10b to 10b + 9
     - 10 in each bank, 4,009 flops a bank
     - ``clk``
     - 400 or 401
     - release 1.5 record run
   * - 40 to 46
     - Spine, main domain
     - ``clk``
     - 307 or 308
     - release 1.5 record run
   * - 47
     - Ring domain
     - ``ring_clk``
     - 90
     - release 1.5 record run

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
100 MHz. The scan ports are timed with half the shift period (5 ns) outside,
from the mean clock arrival of the chain's domain. The kit's scan flop has
only an inverting output, so a chain inverts the data once per flop.
``make checks`` traces every chain of the routed netlists and shifts a
pattern through it. In the release 1.5 record run the shift mode had
+474.8 ps of setup slack at SS at the top and +464.4 ps flat across both
levels (release 1.3: +482.0 and +471.5 ps). Spare flops are on no chain (see
"Spare cells"). The
bank's delivered shift constraints leave ``scan_en`` without case analysis
(see "Hand-off").


Spare cells
-----------

Both levels hold clusters of spare cells for a later change in metal alone:
27 clusters in each bank and 20 along the top's spine, each with 31 LVT
gates (inverters, buffers, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2,
XNOR2 and AO22 for multiplexers), 4 scan flops and 7 tie cells. Every
placed logic cell lies within 25 um (Manhattan) of a whole cluster, the
buffers in the top's channels aside. The specification's section "Spare
cells" derives the contents, the count and the spread.

Every spare is named ``spare_<cluster>_<type>_<n>``. Its inputs are tied low
through tie cells of its own cluster, its outputs are open, and it is
placed FIXED. The gates and tie cells are ``dont_touch``. The spare flops
are clocked by their domain's clock through the tree, like the other
registers, and are on no scan chain, so you will see them as clock sinks in
the timing views and the clock reports, but never in a chain. At the top
the ring domain's 4 spare flops are in cluster ``c10``. Each level's
hand-off folder lists its spares in ``LEVEL_spares.txt`` with cell, type,
cluster, lower-left corner, orientation and clock net.

A change in metal alone uses the spares as follows.

1. Pick, from the list, spares of the types that the fix needs in the
   cluster nearest the logic that it changes, and for a register in the
   cluster on the right clock.
2. In a copy of the routed database, disconnect each chosen input from its
   tie net, which keeps its tie cell and its other loads, and connect the
   spare's pins to the logic nets. A spare flop takes a new D, its QN drives
   the logic, and it is stitched by wiring into a chain of its own clock
   (it takes a released flop's SI and SE, and its output becomes that
   flop's SI). Leave the spare's name as it is, so that the base layers
   compare equal.
3. Route only the nets whose pins changed, and hold every other net as it
   is drawn: a router left to reroute also moves neighbours and clock
   trunks. Release 1.4 held the unchanged nets, the clock nets first, as
   special wiring in a scratch session read from the DEF, routed the
   changed nets there and spliced their wiring into the changed DEF. Every
   cell stays where it is.
4. Write the list of used spares (instance, type, cluster, function). The
   spare check reads it: a used spare counts as logic, the remaining spares
   of its cluster must still be tied, open and off the chains, and the
   distance rule is judged on the clusters as the release placed them,
   since a used cluster is no longer complete.
5. Sign the change off with ``[frozen]`` keeping ``base_layers``, which
   allows no cell to be added, removed or moved, and goals that hold
   ``nets_rerouted`` at the number of nets that the change connects.

Release 1.4 used 202 spares of release 1.3's top (record "Release 1.4").
Release 1.5 lays the top out again, so its spares are new and all unused,
as are the banks'.


The register file's typical-only view
-------------------------------------

``fakeregfile_64x64`` has a typical timing view, a LEF and no layout. The
same typical view serves the slow and the fast corner, with a 10 % derate
against 5 % on cells and wires. Everything that rests on it is an estimate.

* Power at both levels, with each bank's power counted at the top from the
  bank run.
* Static IR drop at both levels.
* Every timing path through a register file, such as the read into the read
  data register between edges 2 and 3 (specification, section "Bank
  partition").

Because the register file has no layout, the GDS holds each of the 32
instances as an empty cell, and the top's DRC around their M4 supply pins
is open (see "What is not signed off"). Once your memories replace it, run
again with their views and layout: timing at SS and FF in both modes,
flat across both levels, power and static IR drop at both levels, DRC and
LVS with the memory's layout merged, and the gate-level simulations with
the memory's model.


What is not signed off
----------------------

The bank is signed off. The top is open on one item of the sign-off pending
list (release 1.1 run, 28 checks passed). Rule M4.W.3 marks the 0.216 um
by 0.096 um M4 pads of the bank grid's V4 vias where they land on the
register files' M4 supply pins (760 markers in the 112 windows that the deck
sampled). At the top the sign-off command draws
no LEF pins for the register file inside the hardened bank, and the register
file has no layout, so each pad stands alone. The pads are as tall as the
pins that the kit's LEF draws, and the bank's own runs, where those pins are
drawn, report no such marker. ``make checks`` stands in with
``check-macro-pin-markers``, which found every entry of the window reports
on register-file supply pins. Your DRC with the memory's layout
decides the item.

These weaknesses are not sign-off items. They are listed in the overview
(section "What is closed and what is open") and in the run record "Release
1.1" (section "What was not checked").

* The register file has only a typical view (see above).
* Flat timing reads each level's SPEF as extracted alone, with no coupling
  between the top's M7 and the banks' wires.
* The DRC deck ran on a sample of windows, 36 of the bank's 117 and 112 of
  the top's 560.
* The gate-level scan and reset simulations run without cell delays, so
  shift timing rests on static timing alone.
* Two top mutants and one bank mutant survive, on a clock gate's test pin
  and an idle register-file read enable. The equivalence checker reached no
  answer on whether they change an output (run record "Mutant proofs"), so
  they stay listed with the reasoning that they change none.
* Equivalence was checked with ``scan_en`` low only (release 1.1 run).
* The kit has no antenna rules, so no antenna check was made.


Hand-off
--------

``make handoff`` writes one folder for each level,
``build/handoff/shakuhachi/`` and ``build/handoff/shakuhachi_bank/``, and the
results of both in ``build/handoff/results/``. In the table, LEVEL is the name
of the folder.

.. list-table:: Hand-off
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``LEVEL.gds``
     - Routed layout. The top's includes the banks, and the register files
       are empty cells.
   * - ``LEVEL.lef``
     - Abstract of the routed level
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS, TT and FF
   * - ``LEVEL.v``
     - Routed netlist with the scan chains
   * - ``LEVEL_spares.txt``
     - The level's spare cells, each with its cell, type, cluster, place
       and clock net (see "Spare cells")
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the sign-off extraction. The kit has one set of
       extraction rules, so the corners carry the same wire capacitance
       (18.37 pF at the top in the release 1.1 run).
   * - ``LEVEL_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc`` and ``scan_off.sdc``
     - Functional mode at each corner, the corner's file read first
   * - ``LEVEL_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - Scan shift mode at each corner. The bank's leave ``scan_en`` free.
   * - ``shakuhachi_bank_budgets.csv``,
       ``shakuhachi_bank_clock_latency.csv``
     - In the bank's folder, the delay outside every bank port by mode
       (706 ps in the functional mode) and the arrival of ``clk`` at each
       bank's clock pin in the routed top at SS and FF
   * - ``results/``
     - Flat timing across both levels at SS and FF in both modes, static IR
       drop at SS and FF at both levels, each level's sign-off report and
       the pending list, with a summary that marks the estimates

The constraints stand alone. They source no other file and call no
procedure, so you can read them with the level's netlist, SPEF and Liberty
alone. Each port delay counts from the mean clock arrival at the registers
(see "Clocks"). Sign-off places it there with a procedure of its own, which
picks the register clock pin nearest the mean on the routed level, and
writes the constraints it timed with. The hand-off takes the pin that
sign-off picked at each corner and mode from those constraints and writes it
into the project's SDC as ``-reference_pin``. The pin is a different
register at each corner, so each corner has its own file. Time each corner
with its own file, SPEF and views. The reference pins lie inside the level,
so the files serve timing of the level's netlist, and at the chip level the
timing views carry the same budgets in their arcs.

Each hand-off reads every delivered file in a timer session of its own, with
only the hand-off's files and the kit's Liberty, at SS, TT and FF in both
modes, and compares it twice. Against a session that reads the project's
constraints with sign-off's pins on the same netlist and SPEF, every port
must have the same input and output delays (minimum and maximum, rise and
fall, clock and reference pin), the worst setup and hold slack through every
port must agree within 1 ps, and neither set of constraints may leave an
endpoint unconstrained in the timer's setup check. Against sign-off's own
report, every endpoint that sign-off times must have the same setup and hold
slack within 1 ps, an endpoint that only the delivered files time must not
fail, and every clock gate must pass a rising clock edge.
``make check-handoff-sdc`` runs this check again on an existing hand-off.

The bank's clock gates take ``scan_en`` on their test pins. OpenSTA disables
an arc without a condition whenever a conditional arc between the same pins
has its condition true, and in the kit's clock gate the arc without a
condition is the only one that carries a rising edge. With ``scan_en`` held
at 1, the 760 registers behind the 16 gates therefore get no rising edge in a
plain OpenSTA session, and 1,192 endpoints are unconstrained, while sign-off
times them. The bank's shift files leave ``scan_en`` without case analysis
for this reason, so both inputs of every scan multiplexer and the paths from
``scan_en`` to the scan enable pins are timed at the shift period. On the
release 1.1 build the delivered files then gave every setup and hold slack
of sign-off's report within 0.01 ps (17,202 endpoint checks at each corner,
3,040 of them behind clock gates), and the paths from ``scan_en`` added
8,050 endpoint checks with at least +4,578.7 ps of setup at SS and +18.5 ps
of hold at FF (run record "Registers behind clock gates in shift mode").
The worst setup slack of the bank's shift mode is therefore +4,578.7 ps at
SS in the delivered files, against +4,611.3 ps in sign-off's report. The top
has no clock gates and keeps ``scan_en`` at 1. Left free there, ``scan_en``
would be timed into the scan flops of the ring domain across the 1,176 ps
bound between the two shift clocks, which it misses by 5.1 ns.

The timer's setup check finds nothing at either level with either set of
constraints, in both modes at SS, TT and FF. Before the resets had their
input delay (see "Resets"), it listed both reset pins at the top as missing
one and the first stages of the four synchronizers as unconstrained,
although the bound timed them with the slack that sign-off reports (run
record "Reset constraints").

In the release 1.1 run flat timing across both levels gave +56.8 ps of
setup at SS and +12.3 ps of hold at FF in the functional mode. The bank was signed
off (SIGNOFF PASS) and the top was open on the item above (SIGNOFF OPEN).

The abstract of the checker (``build/handoff/shakuhachi/shakuhachi.lef``)
and timing views (``shakuhachi_slow.lib``, ``shakuhachi_typical.lib`` and
``shakuhachi_fast.lib`` in the same folder) are written from the routed top.
Use them as follows.

* Place the block with the LEF. Its supply pins are the M9 straps.
* Time setup with the slow view (SS, 0.63 V, 100 C) and hold with the fast
  view, the corner of the least hold slack in the release 1.1 run. Check hold
  with the slow view as well, as the sign-off of the checker does at all
  corners. Use the typical view for typical-corner analysis.
* Load one view for each analysis corner. Each view was written in a session
  of its own, because with several corners loaded every view takes the slow
  corner's clock to output.
* The views were written from the functional constraints without their
  derates and input drivers, so the arcs hold neither. Apply your own
  derates, and set the drivers and loads of your design.
* The clock insertion to the port registers is part of the arcs. Give the
  ``clk`` and ``ring_clk`` pins to your clock tree as sinks with that
  insertion (see "Clocks") and add no latency for it.
* Every input and output of the main domain is registered next to its pin,
  so no arc passes through a register file. The slow and fast views were
  still written with the register file's typical view loaded, so the paths
  inside that the views hide rest on it, and you must time the block again
  with your memories' views.
