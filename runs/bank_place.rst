Bank placement
==============

The bank was placed at commit 9a666bb on the floorplan of the
``flow/shakuhachi_bank`` settings (die 116.64 x 86.40 um, eight ways as four
columns of two on the east side, pins on the west edge), with scan flops
swapped after the floorplan and ten chains stitched by location after global
placement (``make place-bank``).

::

   placed slow: setup WNS 127.9 TNS 0.0, hold WNS 16.5
   placed fast: setup WNS 210.6 TNS 0.0, hold WNS 0.9

The floorplan check passed all 21 items (``make check-floorplan``), and the
chains hold 394 or 395 flops each. The equivalence check proved the placed
netlist equal to the RTL with ``scan_en`` held at 0.

Routing of the same floorplan at commit 756b96e (see `bank_signoff`_) shows
whether the pin channels of review finding R7 carry the buses. Global
routing's last congestion report:

::

   Layer         Resource        Demand        Usage (%)
   M2              188287         30771           16.34%
   M3              275363         89120           32.36%
   M4              205693         71025           34.53%
   M5              233758         56025           23.97%
   M6              161904         60340           37.27%
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

M6 carries the most, at 37 %, and no edge is short of tracks. Detailed
routing ended with no violation. The picture ``bank_routed.png`` shows the
cells spread west of the macro columns and into the channels between them.
A congestion map was not drawn; the table above is the router's own
figure.

.. _bank_signoff: bank_signoff.rst
