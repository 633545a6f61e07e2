Top-level route, first trial
============================

The top was taken through the clock tree and routing at commit 0858306
(``make route-top``, in a build folder of its own), on the outline of that
commit and with the bank's views written from the placed bank. Detailed
routing ended with no violation. Timing of the routed top, read with the
flow's extracted parasitics:

::

   routed slow: setup WNS -504.7 TNS -46802.8, hold WNS 18.8
   routed fast: setup WNS 1.7 TNS 0.0, hold WNS -20.0

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
        909.20  909.20   clock network delay (propagated)
        588.00 1497.20 v input external delay
               1694.95   data arrival time
        576.44 1752.44   clock network delay (propagated)
       -290.59 1426.85   library setup time
               -268.10   slack (VIOLATED)

After the clock tree the flow's repair reported 100 hold endpoints left at
its buffer limit and took back a setup repair that cost hold. The run is a
trial and decided the work that follows:

* The top's registers are clocked about 900 ps after the clock pin, and the
  banks' clock pins about 580 ps. The stock tree balances the spine's flops
  against the bank pins without the bank's own insertion delay, because the
  views come from the placed bank, which has no tree. The bank's views must
  be written from the routed bank, and the top's tree built from the
  latencies they give.
* ``scan_en`` reaches every scan flop of the top and the banks. Left free in
  the flow constraints, it is timed as a functional input with the port
  budget, which it can't meet across the die, and its buffer tree is part
  of the worst paths of both groups. The flow constraints need a budget for
  it as a slow static input in the functional mode.
* Every port delay counts from the mean clock arrival at the port
  registers, so a 900 ps insertion delay moves every budget with it. The
  core output registers on an early branch (review case S3) and a shallow
  trunk are needed before the top's port timing can be judged.

Sign-off was not run on this layout.
