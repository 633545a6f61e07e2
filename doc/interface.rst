Interface
=========

The checker ``shakuhachi`` watches the loads that each of four cores completes
ahead of older memory operations. A core registers such a load with an insert
(line address and load age). Stores of the other cores, snoops and L2
evictions arrive as probes by line address. When a probe hits a live entry of
another core, that core receives a squash carrying the age of its oldest
offender, and it re-executes from that load. When the set of an insert is
full, the insert is rejected and the core re-executes that load in order.
Configuration and error counters are reached over a register ring.

This document gives what you can see at the ports and registers. It is
written for the integrator who connects the checker and for the testbench
that checks it.


Conventions
-----------

Every probe, insert, squash, reject and ring transfer uses valid and ready. A
transfer takes place on a rising edge of its clock at which valid and ready
are both high. The sender must hold valid high and its payload unchanged
until the transfer, and the checker does the same on its outputs. Every ready
of the checker is driven from flip-flops and never depends on the valid of
the same cycle.

Cycles are counted in rising edges of ``clk`` from the edge at which a
request is accepted (edge 0). An output given "at cycle n" is driven from
edge n onwards, so with its ready high it is taken at edge n + 1. The retire
pointer "sampled at edge n" is the value on ``coreN_retire_age`` at that
edge.


Ports
-----

In the tables, N is 0 to 3. Every input and output of the main clock domain
is registered next to its pin.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - Main clock, 850 MHz (1.176 ns), at the spine
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Main reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - Ring clock, 200 MHz, asynchronous to ``clk``. The checker is
       specified with ``ring_clk`` at most 200 MHz and ``clk`` at 850 MHz,
       so ``ring_clk`` is the slower. Do not run ``ring_clk`` faster.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - Ring reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - both
     - east
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - both
     - east
     - Holds both synchronized resets inactive
   * - ``scan_in``
     - in
     - 48
     - see below
     - east
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 48
     - see below
     - east
     - Scan chain outputs

Chains 0 to 39 are the bank chains (``u_bank0`` uses 0 to 9, ``u_bank1``
10 to 19, ``u_bank2`` 20 to 29, ``u_bank3`` 30 to 39), chains 40 to 46 are
the spine chains of the main domain, all on ``clk``, and chain 47 is the ring
domain chain on ``ring_clk``. In scan shift both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` high. The chains are stitched after placement,
so in the RTL ``scan_out`` is tied to zero.

.. list-table:: Probe ports (L2 slice side, ``clk``, north edge)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Use
   * - ``probeN_valid``
     - in
     - 1
     - Probe offered
   * - ``probeN_ready``
     - out
     - 1
     - Probe port can take a probe
   * - ``probeN_addr``
     - in
     - 40
     - Line address
   * - ``probeN_src``
     - in
     - 3
     - Source: 0 to 3 store from core 0 to 3, 4 snoop, 5 eviction,
       6 and 7 treated as snoop

.. list-table:: Core ports (``clk``, south edge)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Use
   * - ``coreN_insert_valid``
     - in
     - 1
     - Insert offered
   * - ``coreN_insert_ready``
     - out
     - 1
     - Insert port can take an insert
   * - ``coreN_insert_addr``
     - in
     - 40
     - Line address of the load
   * - ``coreN_insert_age``
     - in
     - 9
     - Age of the load
   * - ``coreN_retire_age``
     - in
     - 9
     - Retire pointer: the oldest age not yet retired, sampled every edge
   * - ``coreN_squash_valid``
     - out
     - 1
     - Squash presented
   * - ``coreN_squash_ready``
     - in
     - 1
     - Core takes the squash
   * - ``coreN_squash_age``
     - out
     - 9
     - Age to squash from (that load and every younger one)
   * - ``coreN_reject_valid``
     - out
     - 1
     - Reject presented
   * - ``coreN_reject_ready``
     - in
     - 1
     - Core takes the reject
   * - ``coreN_reject_age``
     - out
     - 9
     - Age of the rejected insert

.. list-table:: Register ring (``ring_clk``, west edge)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Use
   * - ``ring_in_valid``
     - in
     - 1
     - Byte offered by the previous checker on the ring
   * - ``ring_in_ready``
     - out
     - 1
     - Ring input can take a byte
   * - ``ring_in_first``
     - in
     - 1
     - The byte is byte 0 of a packet
   * - ``ring_in_data``
     - in
     - 8
     - Byte
   * - ``ring_out_valid``
     - out
     - 1
     - Byte offered to the next checker
   * - ``ring_out_ready``
     - in
     - 1
     - Next checker takes the byte
   * - ``ring_out_first``
     - out
     - 1
     - The byte is byte 0 of a packet
   * - ``ring_out_data``
     - out
     - 8
     - Byte

The external delays that the checker is built for are 765 ps on the core
ports (in and out), 530 ps on the probe ports and 2.5 ns on the ring ports.


Addresses, ages and entries
---------------------------

Probes and inserts carry a 40-bit line address. Bits 1:0 choose the bank,
bits 7:2 the set within the bank and bits 39:8 are the tag, so two requests
meet on one line only when all 40 bits are equal, and they meet on one bank
when bits 1:0 are equal.

Ages are 9 bits wide and wrap. The checker holds an entry of core c with age
a as live while ``(a - R) mod 512 < 256``, where R is core c's retire pointer,
the oldest age that the core has not retired (an entry with a = R is live).
Of two live ages the older is the one with the smaller distance
``(a - R) mod 512``. Every core must meet these rules:

* Its retire pointer only moves forward, by less than 128 ages in one cycle.
* While its ``coreN_squash_valid`` is high and the squash has not been taken,
  its retire pointer moves forward by fewer than 256 ages in all, because the
  age shown would otherwise look live again.
* The age of every insert it makes lies within the 256 ages from its retire
  pointer on.
* It does not retire a load before the outcome of that load's insert is
  known (see "Inserts and rejects").

An insert whose age is already retired when it reaches its bank is not
written and is not rejected, because there is nothing left to check for that
load.

A bank holds ``WAYS`` ways of 64 sets (8 ways, 2,048 entries in the checker).
Each way of a set can hold one entry of any core, and a set is full when all
its ways are valid. A way stays valid after its entry retires until it is
cleared. The latest clear is set by the quarters of the age space (age bits
8:7). A retired way is free for every insert accepted 3 or more cycles after
its core's retire pointer is first sampled in the quarter after the one that
holds the entry's age. Probe reads of the set and the scrubber can clear
retired ways earlier, and when they do is not specified.


Probes and squashes
-------------------

A probe with source N (0 to 3) ignores the entries of core N, because a
core's own store does not violate its own loads. Every other source checks
the entries of all four cores. For each core, a probe finds the oldest live
entry on its line, and that age is sent to the core as a squash. A core with
no such entry receives nothing from that probe.

An uncontended probe accepted at edge 0 gives its squash at cycle 8. The
specification bounds this at 10 cycles for every bank without contention. A
probe that waits for its bank (see "Requests that meet") gives its squash
later by the time it waited.

Each core has a squash output register and a merge register behind it.

* While ``coreN_squash_valid`` is high and ``coreN_squash_ready`` is low, the
  age shown stays the same. New offenders for that core are merged into the
  merge register, which keeps the oldest.
* On the edge that takes a squash, the merge register is moved to the output
  unless the age just taken covers it, that is, unless the age taken is the
  same as or older than the merged age.
* A new offender whose squash would be presented from edge n is merged when
  a squash is held in the cycle before edge n, including one taken at edge
  n. When the squash is taken at edge n, the offender is merged and moved to
  the output with the merge register, unless the age taken covers it. With
  no squash held in that cycle, it is presented from edge n, whatever ages
  were taken before, because it comes from a new probe.

Age order in the merge, and the cover rule on the edge that takes a squash,
are judged against the retire pointer sampled at the edge before (edge n - 1
for a squash taken at edge n). An offender whose age the core has already
retired when it reaches the merge is replaced by the retire pointer, as the
next paragraph states, so it never hides a live age.

An offender that was live when its probe was judged can retire before its
squash is presented, while a younger live offender of the same core was
merged behind it or hidden by it in the bank's select. To avoid losing the
younger one, a squash whose age has been passed by the retire pointer when it
is loaded into the output register names the retire pointer instead (the
value sampled at the edge before the squash is presented). The same holds for
the age kept in the merge register. Such a squash covers every live entry of
the core. It is given only for a core that had an offender reported, so it
never appears without a probe that hit the core, apart from the squash after
a main reset.

A core that takes a squash naming an age it has already retired must treat
it as a squash at its retire pointer, and re-execute every load in flight.
The named load may have retired while the squash was shown, or in the cycle
before, and a younger offender that the bank's select hid behind it is then
reported by nothing else. Such a squash is rare, because it needs a load to
retire after a probe found it live.


Inserts and rejects
-------------------

An insert accepted at edge 0 is either written into its set or rejected. It
is rejected when its set is full when it reaches the bank, or when it has not
been granted its bank by the cycle starting at edge 3 (a timeout).
The two causes are counted apart, but look the same at the port.

Every accepted insert takes a slot in its core's 7-cycle delay line. A reject
is presented at exactly cycle 7 when no earlier reject is held at that edge,
which is always the case while ``coreN_reject_ready`` is held high.
Otherwise it is presented after the rejects ahead of it have been taken.
Rejects are presented in the order in which their inserts were accepted, and
each carries the age of its insert.

While ``coreN_reject_ready`` is low, rejects wait in an 8-entry queue behind
the reject output register. ``coreN_reject_valid`` stays high until the
output register and the queue are both empty. ``coreN_insert_ready`` falls
before they could no longer take a reject for every insert in flight, so a
reject is never lost. Apart from the port buffer, it is low only while they
have room for at most one reject beyond those. With ``coreN_reject_ready``
held low from an empty queue and an insert offered in every cycle, the
checker takes exactly 9 inserts, one for the output register and 8 for the
queue. The ready is made from the count at the edge before, so if the core
offers no insert at the edge that would take the ninth, it falls after 8. With
``coreN_reject_ready`` held high, only the port buffer limits
``coreN_insert_ready``.

A core may take an insert accepted at edge 0 as accepted only when, at cycle
7 or later, ``coreN_reject_valid`` is low or presents the reject of an insert
accepted after it. Until then the core must keep the load open. Because
rejects come in acceptance order, a core that keeps its accepted inserts in
that order can match each reject to the oldest open insert with the same age.

In-order mode
~~~~~~~~~~~~~

``CONTROL`` bit 4 + c puts core c in in-order mode (release 1.2 and later,
``VERSION`` 0x0101). While the main domain's copy of the bit is 1, every insert
accepted from core c is rejected. Such an insert requests no bank and writes
no entry, but it takes its slot in the core's delay line, and its reject is
presented like any other: at cycle 7 with ``coreN_reject_ready`` high, in
acceptance order, with its own age, through the same 8-entry queue. The rules
of ``coreN_insert_ready`` are unchanged. The core then re-executes each of
these loads in order, which is how you work around a suspected ordering
fault of one core in the field.

The rule that an insert whose age is already retired is neither written nor
rejected applies only at the bank, so an insert taken in order is rejected
even when its age is retired.

In-order rejects are not counted. ``FULL_REJECT`` and ``TIMEOUT_REJECT`` count
only the inserts that reached a full set or timed out, so you must use the
bits that you wrote to tell how many inserts were sent back in order. Probes
are not affected, and the entries that the core wrote before the bit was set
stay live until they retire and still cause squashes.

A write of ``CONTROL`` reaches the main domain through the configuration
toggle, whose two-flop synchronizer takes it at one of two edges. Let edge w
be the first rising edge of ``clk`` at the checker's pin after the
``ring_clk`` edge at its pin that takes the last byte of the write. For an
insert of core c:

* accepted at edge w + 1 or earlier, the old value of the bit applies;
* accepted at edge w + 2 or w + 3, either value may apply;
* accepted at edge w + 4 or later, the new value applies.

The window is three edges wide at the pins, although the synchronizer takes
the toggle at one of two edges, because the ``clk`` tree reaches the
synchronizer later than the ``ring_clk`` tree and the toggle flop reach its
input. In the routed layout of release 1.2 this difference was 78 to 84 ps
at SS and 43 to 45 ps at FF, so a write whose ``ring_clk`` edge comes
shortly before a ``clk`` edge at the pins is taken one edge early.

In each case the insert is judged once, by one value, at the edge that
accepts it, so across a change in either direction no insert is lost or
answered twice. An insert accepted under the old value of 0 completes as
usual, and one accepted under the new value of 1 is rejected at cycle 7.

Bank map-out
~~~~~~~~~~~~

``CONTROL`` bit 8 + b maps out bank b (release 1.4 and later, ``VERSION``
0x0102). The bits reset to 0 and read back as written. While the main
domain's copy of bit 8 + b is 1, every insert accepted from any core whose
line lies in bank b (address bits 1:0 equal to b) is rejected. Such an
insert requests no bank and writes no entry, and its reject is presented
like an in-order reject: at cycle 7 with ``coreN_reject_ready`` high, in
acceptance order, with its own age, through the same 8-entry queue. The
rules of ``coreN_insert_ready`` are unchanged, and inserts to the other banks
are not affected. The cores then re-execute these loads in order. Such an
insert never reaches its bank, so it is rejected even when its age is
already retired.

An insert to bank b is judged by bit 8 + b at the edge that accepts it, in
the same window after a ``CONTROL`` write as an insert of a core whose
in-order bit changes (see "In-order mode"). Each insert is judged once, by
one value, so a change in either direction loses no insert and answers none
twice.

Map-out rejects are not counted, like in-order rejects, so you must use the
bits that you wrote to tell how many inserts were sent back. A bank that is
mapped out keeps working for everything but new inserts: its live entries
stay live until they retire and still cause squashes, probes to it are
handled as before, and the scrubber still reads its sets and clears its
retired ways. "Requests that meet" gives the outcome where a map-out meets
other requests.


Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Uncontended
     - Bound
   * - Probe accepted to squash presented
     - 8 cycles
     - 10 cycles, no contention
   * - Insert accepted to reject presented, or to acceptance
     - 7 cycles
     - exactly 7 cycles, with ``coreN_reject_ready`` high
   * - Insert to a mapped-out bank accepted to reject presented
     - 7 cycles
     - exactly 7 cycles, with ``coreN_reject_ready`` high

Both bounds hold at every bank, whether it is mapped out or not.

Each probe and insert port has a two-entry buffer. Its ready is high when at
most one entry will be held after the edge, so every port can take a request
every cycle. Each bank takes one probe and one insert per cycle. The checker
therefore sustains four probes and four inserts per cycle when, in every
cycle, the four probes go to four different banks, the four inserts go to
four different banks, ``coreN_squash_ready`` and ``coreN_reject_ready``
are high, and no bank is mapped out (``CONTROL`` bits 11:8 at 0).


Requests that meet
------------------

The outcome where requests meet on one line, one bank or one output is given
below. Where the table says the order is free, the testbench must accept
either outcome.

.. list-table:: Insert and probe to one line
   :header-rows: 1
   :widths: 40 60

   * - Probe accepted, relative to the insert
     - Outcome
   * - 1 to 4 cycles later, or more
     - The probe sees the insert. It is reported if the insert is not
       rejected, its core is not excluded by the source, and it is live
       against the retire pointer that judges the probe.
   * - In the same cycle
     - Free: the probe may or may not see the insert.
   * - Earlier
     - Free, because the probe can wait for its bank while the insert is
       written.

The rules by which a bank takes requests are:

* A probe is not granted while an insert to its bank, accepted in an earlier
  cycle than the probe, still waits in the spine.
* Probes to one bank are granted round robin over the four probe ports and
  wait as long as needed. Each probe port serves its own probes in order.
* Inserts to one bank are granted round robin over the four cores. An insert
  not granted in the cycle starting at edge 3 is rejected.
* A probe and an insert that reach one set in the same cycle are ordered
  insert first.

Which of two probes to one bank, or two inserts to one bank, is granted first
is free. Two inserts to one set never take the same way. When only one way is
free, the insert granted first takes it and the other is rejected.

Two probes that find offenders of one core are merged as in "Probes and
squashes", so the core sees the oldest, and the order in which their results
reach the merge is free.

.. list-table:: Map-out and other requests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A ``CONTROL`` write changes bit 8 + b while inserts to bank b are in
       flight
     - Each insert is judged once, by one value of the bit, at the edge that
       accepts it, in the window of "Bank map-out". One judged by 0 is
       written or rejected as usual, even when the bit is 1 by the time it
       is granted. One judged by 1 is rejected at cycle 7, even when the bit
       is 0 again by then. Every insert is answered exactly once.
   * - A core in in-order mode inserts to a mapped-out bank
     - One reject, at cycle 7.
   * - Entries already live in a bank when it is mapped out
     - They stay live until they retire and still cause squashes. The
       scrubber still reads the bank and clears them once retired.
   * - A probe to a mapped-out bank
     - Unchanged. It finds the bank's live entries, waits for the bank and
       for earlier inserts to it as before, and keeps the bound of 10 cycles.
   * - A map-out reject
     - Counted in no counter, like an in-order reject. ``FULL_REJECT`` and
       ``TIMEOUT_REJECT`` count only the inserts that reached a full set or
       timed out.


Retire-pointer window
---------------------

A probe is judged against the retire pointers that its bank holds when the
probe reaches the liveness stage, not against the pointers at its acceptance.
Each retire pointer is sampled at the south port and registered again at the
bank's pins, and the probe is judged in the stage that ends at edge 5. Without
contention the pointer used is therefore the one sampled at edge 3 after the
probe was accepted at edge 0. A probe that waits w cycles for its bank is
judged against the pointer sampled at edge 3 + w.

The longest wait comes from the rules in "Requests that meet" and the
two-entry port buffers:

* Inserts accepted before the probe are granted or rejected at the latest in
  the cycle starting at edge 2, so the probe can be granted from the cycle
  starting at edge 3.
* A probe at the head of its port buffer waits for at most three grants to
  the other probe ports, so it is granted by the cycle starting at edge 6.
* A probe accepted behind an older probe of its port waits for that probe
  first. The older probe was accepted at edge -1 at the latest and is
  therefore granted by the cycle starting at edge 5. After it, at most three
  grants to the other ports precede the probe, which is granted by the cycle
  starting at edge 9.

The wait w is thus at most 9 cycles, and the longest window is 12 cycles. For
a probe accepted at edge 0:

* An entry already retired against the pointer sampled at edge 3 is never
  reported.
* An entry still live against the pointer sampled at edge 12 is reported,
  by its own age or by an older age of its core.
* An entry that retires in between may or may not be reported. Without
  contention the pointer sampled at edge 3 decides exactly.


Special cases
-------------

Error correction
~~~~~~~~~~~~~~~~

Each entry is stored with a (50,43) SEC-DED code. A read (by a probe or by the
scrubber) checks the ways whose valid bit is set. A single-bit error is
corrected and counted, and the probe is judged on the corrected entry. The
error stays in the SRAM, so it is counted again at every read of its set
until the way is cleared or written. Clear ``CONTROL`` bit 0 to stop the
scrubber if you need exact counts.

A double-bit error is counted and the way is cleared. The read then reports a
squash to every core at the retire pointer that judged the read, in place of
any offender that it found. For a squash presented from edge n, that pointer
was sampled at edge n - 5 or earlier. The core handles it like any squash,
so one that names an age it has already retired squashes every load in
flight. A syndrome that
names no bit of the code word is handled as a double-bit error.

The scrubber reads one set, round robin, in each cycle in which a bank's read
port is idle and ``CONTROL`` bit 0 is set. It clears retired ways and reports
nothing except double-bit errors.

Error injection
~~~~~~~~~~~~~~~

Write ``INJECT_BITS`` with the code bits to flip, 0 to 49 (an index of 50 to
63 flips a bit that is never read), then write ``INJECT_CONTROL`` with bit 0
set, bit 1 for a double-bit error and bits 5:4 for the bank. The next insert
written into that bank is stored with bit A flipped, and with bit B flipped
too for a double-bit error (with A equal to B it gets a single-bit error). An
insert to that bank accepted 5 or more edges of ``clk`` after the ``ring_clk``
edge that takes the last byte of the arming write can take the injection, and
whether an earlier one takes it is free. Rejected inserts and inserts not
written do not use the injection. When it has been applied, ``INJECT_CONTROL``
bit 0 reads 0 and bit 8 reads 1. The bank takes the bits when the injection is
armed, so a later write of ``INJECT_BITS`` applies to the next arm. Do not arm
again before an armed injection has fired, because whether the second arm
replaces the first is free.

Main reset alone
~~~~~~~~~~~~~~~~

A main reset clears every valid bit, the port buffers, the delay lines and
reject queues, the squashes and rejects held, the counters and an armed
injection that has not fired (``INJECT_CONTROL`` bit 0 then reads 0 and bit 8
keeps its value). It keeps the configuration, including the in-order and
map-out bits of ``CONTROL`` in both domains, so an insert accepted in the
first cycle after the reset is judged by them. The ring keeps working
throughout.

An arm whose write is answered with status bit 0 set is dropped, so
``INJECT_CONTROL`` bit 0 reads 0 and no insert takes it. The ring side sees
``rst_n`` through its own two-flop synchronizer on ``ring_clk``. An arm whose
last byte is taken in the ``ring_clk`` cycle before the ring side sees the
reset end can be dropped although its answer has status 0, so
``INJECT_CONTROL`` bit 0 tells whether it stands.

``rst_n`` is synchronized by two flip-flops. Let edge k be the first rising
edge of ``clk`` at which ``rst_n`` is low, and edge m the first at which it is
high again.

* Every ready of the main domain (``probeN_ready``, ``coreN_insert_ready``)
  is low from edge k + 1, which includes the first cycle in which the
  synchronized reset acts. ``coreN_squash_valid`` and ``coreN_reject_valid``
  are low from edge k + 2 at the latest.
* The readies rise at one of the edges m + 1 to m + 3. A request offered in
  the first cycle with ready high is handled normally.
* Every core then receives a squash whose age is its retire pointer, from
  edge m + 8 at the latest.
* Requests accepted shortly before the reset may be lost, and a core gets no
  reject for a lost insert.

Because entries are lost, every core must stop retiring registered loads
before ``rst_n`` is asserted and resume only after it has taken the squash
that follows the reset. That squash then re-executes every load that the
reset may have lost.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset returns every register to its reset value, in the ring domain
and in the main domain, and drops the packet in flight. The main domain keeps
running, and the counters keep their values.

* With edges k and m counted on ``ring_clk`` for ``ring_rst_n`` as above,
  ``ring_in_ready`` and ``ring_out_valid`` are low from edge k + 1, which
  includes the first cycle in which the synchronized reset acts.
  ``ring_in_ready`` rises at one of the edges m + 1 to m + 3.
* After the reset the ring input discards bytes until one with
  ``ring_in_first`` high. A packet whose first byte is offered in the first
  cycle with ``ring_in_ready`` high is handled normally.
* A packet that was partly sent on ``ring_out`` when the reset came is left
  unfinished, and the next checker abandons it at the next marked byte.
* An injection already passed to a bank before the ring reset may still be
  applied to a write. Bit 8 of ``INJECT_CONTROL`` stays 0 until the next arm.
* ``CONTROL`` returns to scrubbing enabled and every in-order and map-out bit
  to 0 in the main domain within 5 edges of ``clk`` after ``ring_rst_n``
  falls. An insert accepted later, including one in the first cycle after
  the reset, is handled as usual.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` and ``ring_rst_n`` are asserted together, as at power-up, the
checker does what each reset does alone, so the configuration returns to its
reset values and every core receives the squash at its retire pointer after
the main reset.

Minimum reset pulse
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` are each sampled by both clocks, without an
asynchronous path, so each must stay low for at least three periods of the
slower of the two clocks (15 ns at the rated clocks). A shorter pulse can be
seen by one domain's synchronizer and missed by the other's. A ``ring_rst_n``
pulse shorter than a ``ring_clk`` period, for example, can clear the main
domain's copy of ``CONTROL`` while the ring domain keeps its own, so that
``CONTROL`` reads an in-order or map-out bit as set while the checker acts
as if it were clear. An injection arm whose last byte is taken up to three
``ring_clk`` periods after ``rst_n`` falls can reach its bank after the main
domain's reset has ended when ``rst_n`` is low for less than 25 ns, and the
bank then keeps an arm that ``INJECT_CONTROL`` reads as dropped. Hold
``rst_n`` low for at least 25 ns where an arm can be written as it falls.


Register ring
-------------

The eight checkers of a processor sit on one ring. A packet is a sequence of
bytes, and byte 0 has ``ring_in_first`` (or ``ring_out_first``) high. Every
byte after byte 0 has it low.

.. list-table:: Request packet
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Header. Bit 7 is 0, bits 6:0 are the hop count.
   * - 1
     - Bit 7 is 1 for a write and 0 for a read, bits 6:0 are the register
       address.
   * - 2
     - Write only: data bits 7:0.
   * - 3
     - Write only: data bits 15:8.

A read request has 2 bytes and a write request has 4. A checker that receives
a request with a hop count other than 0 forwards it with the hop count
decreased by one. A request with hop count 0 is for this checker, which
consumes it and sends a 4-byte response.

.. list-table:: Response packet
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - ``0x80`` OR status. Status bit 0: the main domain is in reset and a
       counter reads as 0. Status bit 1: no such register.
   * - 1
     - Byte 1 of the request
   * - 2
     - Data bits 7:0 (the value read, or the data of the write request)
   * - 3
     - Data bits 15:8

Responses (byte 0 bit 7 set) pass through every checker unchanged. A checker
receives a packet whole before it forwards or answers it, so a packet that is
abandoned is neither forwarded nor answered. A byte with the first marker
abandons any unfinished packet and starts a new one. A byte without the
marker where byte 0 is expected is discarded. Forwarded packets and responses
leave on ``ring_out`` whole and never interleaved, and their order is free.
With ``ring_out_ready`` high, the last byte of a response leaves within 32
cycles of ``ring_clk`` after the last byte of its request.

Status bit 0 is set in every response made while the ring side sees the main
domain in reset. A counter read then completes at once with data 0. A read
whose request ends within 8 cycles of ``ring_clk`` of either edge of
``rst_n`` may see the main domain in reset or out of it. A write to a
read-only register is ignored and answered with status 0. An address that is
not in the map is answered with status bit 1 and data 0, and a write to it is
ignored.

.. list-table:: Register map (16-bit registers)
   :header-rows: 1
   :widths: 12 22 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``VERSION``
     - read
     - 0x0102
     - Version of the checker (0x0100 in releases 1.0 and 1.1, 0x0101 in
       releases 1.2 and 1.3)
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0001
     - Bit 0: scrubber enabled. Bits 7:4: in-order mode of cores 0 to 3
       (bit 4 + c for core c), see "In-order mode". Bits 11:8: map-out of
       banks 0 to 3 (bit 8 + b for bank b), see "Bank map-out". Other bits
       read 0.
   * - 0x02
     - ``INJECT_BITS``
     - read, write
     - 0x0000
     - Bits 5:0: code bit A. Bits 13:8: code bit B. Other bits read 0.
   * - 0x03
     - ``INJECT_CONTROL``
     - read, write
     - 0x0000
     - Write: bit 0 arms one injection, bit 1 double-bit error, bits 5:4
       bank. A write with bit 0 clear arms nothing and leaves an armed
       injection with the bits and bank that it was armed with. Read: bit 0
       armed and not yet fired, bits 1 and 5:4 as last written, bit 8 fired
       since the last arm. Other bits read 0.
   * - 0x10 + b
     - ``CORRECTED`` bank b
     - read
     - 0
     - Reads of bank b that found at least one corrected single-bit error
   * - 0x14 + b
     - ``UNCORRECTABLE`` bank b
     - read
     - 0
     - Reads of bank b that found at least one double-bit error
   * - 0x18 + c
     - ``FULL_REJECT`` core c
     - read
     - 0
     - Inserts of core c rejected because the set was full
   * - 0x1C + c
     - ``TIMEOUT_REJECT`` core c
     - read
     - 0
     - Inserts of core c rejected because they waited too long for their bank

The counters are 16 bits wide, saturate at 0xFFFF and are cleared by the main
reset. A read returns a snapshot taken between the request and the response.
A write to ``CONTROL``, ``INJECT_BITS`` or ``INJECT_CONTROL`` takes effect in
the main domain within 5 edges of ``clk`` after the ``ring_clk`` edge that
takes the last byte of its request.
