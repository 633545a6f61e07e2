Configuration window with routed delays
=======================================

A write of ``CONTROL`` reaches the main domain through the configuration
toggle ``u_ring.config_toggle``, clocked by ``ring_clk``, and its two-flop
synchronizer ``u_config.u_toggle_sync`` on ``clk``. The main copy of the
in-order bits, ``u_config.in_order``, takes the held word one edge after the
synchronizer's second stage. The interface specification ("In-order mode")
counts edge w as the first rising edge of ``clk`` after the ``ring_clk`` edge
that takes the last byte of the write, and allows the old value up to an
insert accepted at w + 2, either value at w + 3 and the new value from
w + 4. The late case is the synchronizer taking the toggle at w + 1, so that
the new value is first seen at w + 4. A zero-delay simulation can't show it,
because moving the ``ring_clk`` phase only moves w.

This run simulates the routed top of release 1.2 with its cell and wire
delays and moves the ``ring_clk`` edge that takes the last byte across a
whole period of ``clk`` in 2 ps steps. The result is that the late case
occurs when w is counted at the registers' clock pins, but never when w is
counted at the checker's pins. Counted at the pins, the synchronizer takes
the toggle one edge early instead, and the new value reaches the insert port
at w + 2, which the interface does not allow. ``make window-sweep`` therefore
fails at both corners.


How it was run
--------------

The build was made in an empty build folder from the sources of commit
f65f924 with ``make eco THREADS=4``, and the sweep was run from commit
56bdff4 with::

    make window-sweep THREADS=4

The make include is ``scripts/window_sweep.mk``. For each corner it takes
these steps:

#. ``scripts/window_sweep_sdf.tcl`` reads the kit's Liberty of the corner
   (SS for slow, FF for fast), the bank's view of the same corner, the
   routed netlist ``build/eco/shakuhachi_routed.v``, the functional
   constraints and the routed SPEF of the ECO database, propagates both
   clocks and writes an SDF. Every loaded driver was annotated (0
   unannotated, 10 without a load).
#. ``scripts/window_sweep.py`` finds the four registers in the netlist,
   reads the toggle flop's clock-to-output delay from the SDF, drops the
   banks' cells and the wires to their pins from a copy of the SDF, and
   runs the simulator with timing paths and checks on. The kit's cell models
   are copied to the run folder with their precision raised from 10 ps to
   1 ps, so that the annotated delays are not rounded to more than the step.
#. The testbench ``tb/window_sweep_tb.sv`` instantiates the routed top with
   ``tb/window_sweep_bank.sv`` in place of each bank. That stand-in holds
   every output low, so an insert that reaches a bank is never reported
   full. For each offset the bench resets both domains, sends core 0's
   inserts one a cycle to the four banks in turn, and writes ``CONTROL``
   with bit 4 set (``set``). It then resets again, sets the bit half a
   period away from the swept edge, and clears it at the swept offset
   (``clear``), so that the toggle moves in both directions.
#. The script judges every write and prints the capture edges by offset.

The offset is the time by which the rising edge of ``ring_clk`` at its pin
precedes the chosen rising edge of ``clk`` at its pin. A negative offset
places the ring edge after that clock edge, and w is then the next one. The
sweep ran from -588 ps to +586 ps in steps of 2 ps, 588 offsets and 1,176
writes at each corner, in about 10 s of simulation each.

The run's outputs are in ``build/checks/window-sweep-slow/`` and
``window-sweep-fast/`` (``simulation.log``, ``summary.txt``) with the make
logs ``window-sweep-slow.log`` and ``window-sweep-fast.log``.


Delays of the crossing
----------------------

The simulation measured these delays in every write, the same at every
offset. A separate timing report at SS, read from the same netlist,
constraints and SPEF, gives 175 ps from the toggle's clock pin to the
synchronizer's D pin with the constraints' 5 % late derate (166 ps
simulated), and 361 ps from the ``clk`` pin to the synchronizer's clock pin
with the 5 % early derate (394 ps simulated).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Delay (set / clear)
     - SS
     - FF
   * - ``ring_clk`` pin to the toggle flop's clock pin
     - 150 ps
     - 81 ps
   * - Toggle clock to output (SDF, rise / fall)
     - 84.4 / 85.9 ps
     - 40.8 / 39.7 ps
   * - Toggle clock to output (simulated)
     - 86 / 84 ps
     - 40 / 41 ps
   * - Toggle output to the synchronizer's D pin
     - 80 / 76 ps
     - 36 / 37 ps
   * - ``ring_clk`` pin to the synchronizer's D pin
     - 316 / 310 ps
     - 157 / 159 ps
   * - ``clk`` pin to the synchronizer's clock pin
     - 394 ps
     - 202 ps

The step of 2 ps is well below the toggle's clock-to-output delay at both
corners, which the script checks.


Capture edges
-------------

The table gives the edge at which the synchronizer's first stage took the
new toggle, by offset, with w counted at the pins as the interface counts it.
At every offset outside the unknown band, the new value reached the insert
port exactly three edges after the synchronizer took the toggle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Taken at w (new value from w + 3)
     - Taken at w - 1 (new value from w + 2)
     - Unknown
   * - SS set
     - -588 to -80, +2 to +586 ps
     - -78, -54 to 0 ps
     - -76 to -56 ps
   * - SS clear
     - -588 to -98, +2 to +586 ps
     - -72 to 0 ps
     - -96 to -74 ps
   * - FF set
     - -588 to -46, +2 to +586 ps
     - -30 to 0 ps
     - -44 to -32 ps
   * - FF clear
     - -588 to -52, +2 to +586 ps
     - -36 to 0 ps
     - -50 to -38 ps

With w counted at the registers instead, as the first edge of ``clk`` at the
synchronizer's clock pin after the ``ring_clk`` edge at the toggle flop's
clock pin, the same writes show the late case:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Taken at w + 1 (the late case)
     - Taken at w
   * - SS set
     - -242 to -80 ps (82 offsets)
     - -588 to -244, -78, -54 to +586 ps
   * - SS clear
     - -242 to -98 ps (73 offsets)
     - -588 to -244, -72 to +586 ps
   * - FF set
     - -120 to -46 ps (38 offsets)
     - -588 to -122, -30 to +586 ps
   * - FF clear
     - -120 to -52 ps (35 offsets)
     - -588 to -122, -36 to +586 ps

Some lines of the SS log show each case. ``w_register`` is w at the
registers less w at the pins, the edges are counted from w at the pins,
and ``inserts`` marks each insert accepted from w - 2 to w + 8 as judged by
the old (``o``) or the new value (``n``)::

    offset -244 set w 52039 w_register +0 ... latency 394 meta +0 sync +1 control +2 effect +3 inserts ooooonnnnnn
    offset -242 set w 52341 w_register -1 ... latency 394 meta +0 sync +1 control +2 effect +3 inserts ooooonnnnnn
    offset  -80 set w 76747 w_register -1 ... latency 394 meta +0 sync +1 control +2 effect +3 inserts ooooonnnnnn
    offset  -76 set w 77347 w_register -1 ... latency 394 meta -1x+0 sync +0x+1 control none effect none inserts xxxxxxxxxxx
    offset  -54 set w 80647 w_register -1 ... latency 394 meta -1 sync +0 control +1 effect +2 inserts oooonnnnnnn
    offset    0 set w 88764 w_register -1 ... latency 394 meta -1 sync +0 control +1 effect +2 inserts oooonnnnnnn
    offset    2 set w 89064 w_register +0 ... latency 394 meta +0 sync +1 control +2 effect +3 inserts ooooonnnnnn

The summary of the SS run ends::

    window_sweep: set: late case, taken at w + 1 at the registers, at 82 offsets from -242 to -80 ps
    window_sweep: set: taken at w+0 (pins), new value at the port from w+3
    window_sweep: set: taken at w-1 (pins), new value at the port from w+2
    window_sweep: FAIL, 132 failures

The 132 failures at SS (70 at FF) are the 66 writes (35 at FF) taken at
w - 1, each failing on its capture edge and on its port edge.


Cause
-----

``clk`` reaches the synchronizer 394 ps after its pin at SS, while the
toggle reaches the synchronizer's D pin 310 to 316 ps after the ``ring_clk``
pin. A ``ring_clk`` edge that comes up to 78 to 84 ps after a ``clk`` edge
at the pins, less the synchronizer's setup time, therefore still meets that
edge at the synchronizer, which by the interface's count is w - 1. At FF the
difference is 43 to 45 ps. The cross-domain
constraints bound the toggle's path with ``-ignore_clock_latency``, as is
usual for a synchronizer, so nothing limits this difference of insertion
delays.

For the same reason the late case at the pins, capture at w + 1 with the new
value first at w + 4, can't occur in this layout: it needs the toggle to
reach the synchronizer after the clock edge of w although the ring edge
came before that edge at the pins, and the ring path is shorter than the
main clock's insertion delay at both corners.

The interface's window held when w was counted at the registers, where the
sweep shows both edges and the port edges w + 3 and w + 4. Counted at the
pins, the window must allow either value at w + 2 as well, or the main
clock's insertion delay at the synchronizer must not exceed the ring path
to its D pin. The second would tie the ring's tree to the main tree across
every corner, for a window that software never depends on to the edge, so
the interface specification ("In-order mode") was changed after this run:
it now counts w at the pins and allows either value at w + 2 and w + 3. The
sweep's script judges that window since, and this run, judged against the
old one, is kept as it failed.


Not covered
-----------

* Within the unknown band (22 to 24 ps wide at SS, 14 ps at FF) the
  simulator reported setup and hold violations at the synchronizer's first
  stage (41 at SS and 26 at FF, and none at any other register). The
  four-state models then hold X, which reaches the in-order bits and the
  rejects, so those writes are listed and not judged. A real flop resolves
  to one of the two neighbouring edges.
* Only the slow and fast corners were swept. The SDF holds the delay
  calculator's values, and whether the constraints' derates entered them
  was not checked. The clock nets' wires have zero delay in the SDF, while
  the clock buffers' delays include their loads.
* Only ``CONTROL`` bit 4 (core 0) was written. The other in-order bits and
  the scrub and injection fields cross with the same toggle and
  synchronizer, but their registers after the synchronizer were not
  observed.
* The banks were replaced by a stand-in that accepts every insert, so the
  port judgement covers in-order rejects against accepted inserts only.
* Only the routed top of release 1.2 was swept. Release 1.1 has the same
  ring and synchronizers but no in-order bits, and the script needs them.
* The tests of the script (``tests/test_window_sweep.py``) feed the judge
  logs and SDFs of their own. The simulation step itself is exercised only
  by this run.


Release 1.4: in-order and map-out bits on the changed top
---------------------------------------------------------

Release 1.4 adds the map-out bits (``CONTROL`` bits 11:8). They cross with the
same toggle and synchronizer as the in-order bits, and their main-domain copy
is loaded on the same edge. In the changed top this copy is four spare flops
that keep their spare names, so the sweep takes the flop of each map-out bit
from the change's used-spare list by its function (bank 0's is
``spare_c08_sdfh_2``, "map-out of bank 0 (main domain)"). The interface
specification ("Bank map-out") gives these bits the window of "In-order
mode", which counts w at the pins and allows either value at w + 2 and
w + 3.

The sweep now runs for each bit in ``WINDOW_SWEEP_BITS`` (4 and 8 by
default) at each corner, with the results of each in
``build/checks/window-sweep-bitB-CORNER/``. The bench was extended for the
map-out case:

* For bit 8 + b, core 0 sends every insert to bank b, so that every edge
  around the write has an insert that the bit judges. For bit 4 it sends
  them to the banks in turn, as before.
* Core 1 sends one insert a cycle, each to a bank other than that of core 0's
  insert sent with it, and each must reach its own bank once and never be
  rejected.
* The bank stand-ins count the inserts that reach them by core and age, and
  count any change of their insert inputs within 20 ps of their clock edge.
* Every insert of core 0 must be answered exactly once as the value that
  judged it asks: a reject at cycle 7 and no bank for the value 1, its own
  bank once and no reject for 0. Inserts accepted before w + 2 must follow
  the old value and those from w + 4 the new one. A write passes only with
  no such fault, no fault of core 1's inserts and no input change at a bank
  near its edge.
* After each reset the probe of the main-domain copy must read 0, which
  checks its polarity.


How it was run
~~~~~~~~~~~~~~

The build folder held release 1.3 built from e36f0a8 and the changed top of
release 1.4. ``make eco THREADS=4`` at commit fc3f9ae redid the map-out
stage's map, edit, route and final results (its synthesis was current),
because the stage copies ``tb/``, which holds the sweep's bench, and so saw
its sources change. The sweep then ran from the same commit on the changed
top (``build/eco/shakuhachi_routed.v`` and the eco variant's
``6_final.spef``) with::

    make window-sweep THREADS=4

Both SDF runs reported ``annotation unannotated 0 unloaded 530`` (the
unloaded drivers include the open outputs of the unused spares). The four
sweeps took 40 to 53 s of simulation each and the whole target 3 min 37 s,
with both SDF files made again. Their step lines were the same as those of a
run at the same commit before ``make eco``. Bits 9 to 11 were swept
afterwards with
``make window-sweep WINDOW_SWEEP_BITS="9 10 11" THREADS=4``.


Results
~~~~~~~

Every run passed. Each swept 588 offsets from -588 to +586 ps in both
directions, 1,176 writes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 18 20 20

   * - Bit
     - Corner
     - Writes judged
     - Unknown (not judged)
     - Core 0 inserts checked
     - Result
   * - 4
     - SS
     - 1,149
     - 27
     - 39,178
     - PASS, 0 failures
   * - 8
     - SS
     - 1,149
     - 27
     - 39,178
     - PASS, 0 failures
   * - 4
     - FF
     - 1,161
     - 15
     - 39,580
     - PASS, 0 failures
   * - 8
     - FF
     - 1,161
     - 15
     - 39,580
     - PASS, 0 failures
   * - 9, 10, 11
     - SS
     - 1,149
     - 27
     - 39,178
     - PASS, 0 failures
   * - 9, 10, 11
     - FF
     - 1,161
     - 15
     - 39,580
     - PASS, 0 failures

Core 1 sent as many inserts as core 0 in every judged write, and none was
rejected or lost. No bank stand-in saw an input change near its edge.

The capture edges were the same for every bit at each corner, counted at the
pins:

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Run
     - Taken at w (new value from w + 3)
     - Taken at w - 1 (new value from w + 2)
     - Unknown
   * - SS set
     - -588 to -50, +2 to +586 ps
     - -18 to 0 ps
     - -48 to -20 ps (15 offsets)
   * - SS clear
     - -588 to -60, +2 to +586 ps
     - -34 to 0 ps
     - -58 to -36 ps (12 offsets)
   * - FF set
     - -588 to -32, +2 to +586 ps
     - -14 to 0 ps
     - -30 to -16 ps (8 offsets)
   * - FF clear
     - -588 to -38, +2 to +586 ps
     - -22 to 0 ps
     - -36 to -24 ps (7 offsets)

Counted at the registers, the late case (taken at w + 1, new value at the
port from w + 4) occurred at 76 offsets at SS set (-200 to -50 ps), 71 at SS
clear, 36 at FF set (-102 to -32 ps) and 33 at FF clear. At the port the new
value came exactly three edges after the synchronizer took the toggle in
every judged write, so the inserts kept the interface's window at the pins.

The crossing's delays, read in every write, were the same for every bit:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Delay (set / clear)
     - SS
     - FF
   * - ``ring_clk`` pin to the toggle flop's clock pin
     - 146 ps
     - 83 ps
   * - Toggle clock to output (SDF, rise / fall)
     - 92.4 / 94.2 ps
     - 44.8 / 43.9 ps
   * - Toggle clock to output (simulated)
     - 94 / 92 ps
     - 44 / 45 ps
   * - Toggle output to the synchronizer's D pin
     - 59 / 59 ps
     - 28 / 27 ps
   * - ``ring_clk`` pin to the synchronizer's D pin
     - 299 / 297 ps
     - 155 / 155 ps
   * - ``clk`` pin to the synchronizer's clock pin
     - 348 ps
     - 186 ps

The main clock thus reaches the synchronizer 49 to 51 ps after the toggle at
SS and 31 ps after it at FF, against 78 to 84 ps and 43 to 45 ps in release
1.2's layout. Some lines of the bit 8 run at SS, where ``answers`` and
``others`` count the inserts of cores 0 and 1 and ``wrong`` those not
answered as their judge asks::

    offset -200 set w 58683 w_register -1 ... meta +0 sync +1 control +2 effect +3 inserts ooooonnnnnn answers 34 wrong 0 others 34 wrong 0 races 0
    offset  -48 set w 81547 w_register -1 ... meta -1x+0 sync +0x+1 control none effect none inserts xxxxxxxxxxx answers 27 wrong 2 others 29 wrong 2 races 0
    offset  -18 set w 86055 w_register -1 ... meta -1 sync +0 control +1 effect +2 inserts oooonnnnnnn answers 34 wrong 0 others 34 wrong 0 races 0
    offset    2 set w 89064 w_register +0 ... meta +0 sync +1 control +2 effect +3 inserts ooooonnnnnn answers 34 wrong 0 others 34 wrong 0 races 0

To see that the bench's answer check can fail, bit 8 was also swept by hand
at SS at offsets -100, -50 and 0 ps on a copy of the routed netlist whose
core 0 acceptance flag (``spare_c04_sdfh_1``, "last insert's bank mapped out
at acceptance") had its D pin tied low. Inserts to the mapped-out bank then
lost their reject, and the run failed with 18 failures, such as::

    window_sweep: FAIL offset -100 set: inserts accepted at w+3, w+4, w+5, w+6, w+7, w+8 were not answered exactly once as either value asks
    window_sweep: FAIL offset -100 set: 8 of 34 judged inserts not answered exactly once by a value that the window allows

The tests in ``tests/test_window_sweep.py`` feed the judge map-out logs with
an insert answered twice, a wrong answer outside the shown edges, an early
new value, a rejected insert of core 1, a write with no insert, an input
change at a bank and a log of another bit, and each fails.


Not covered
~~~~~~~~~~~

* The writes in the unknown band are listed and not judged, as in the
  release 1.2 run. The simulator reported timing check failures only at the
  synchronizer's first stage (53 at SS and 29 at FF in each run). In those
  writes the X of the four-state models reached core 1's inserts too, so
  their counts are listed and not judged.
* Only core 0's in-order bit and core 0's inserts to a mapped-out bank were
  judged. A core in in-order mode inserting to a mapped-out bank, entries
  already live in a mapped-out bank, probes and the scrubber were not
  exercised, because the stand-ins hold no entries.
* The stand-ins sample at their clock pins without the bank's own clock
  tree, so the bank pins' setup and hold were not judged, only that no input
  changed within 20 ps of the edge.
* The typical corner was not swept, and whether the constraints' derates
  entered the SDF was not checked, as in the release 1.2 run.
