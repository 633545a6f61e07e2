Map-out change on release 1.3's routed top (working build)
==========================================================

These runs were made in the working build, not on a clean clone, and are not
the release 1.4 record: the release run of a release commit has not been
made. The map, trial, route and partial sign-off below ran on the build of
commit 8f34733 (``make eco-map eco-trial eco``, then ``signoff run -j 8
signoff/shakuhachi_eco.toml -D build=build --only`` with the 17 checks
listed). Release 1.3 was built from e36f0a8 by ``make release-start``.

Trial at global route
---------------------

``make eco-trial``: the released parasitics of release 1.3 for every
unchanged net, the changed nets estimated from global route.

::

   trial released core 0 pins to head_request: setup 77.8, hold 17.8
   trial released core 0 pins to spare flops: setup none, hold none
   trial released core 1 pins to head_request: setup 72.0, hold 33.4
   trial released core 1 pins to spare flops: setup none, hold none
   trial released core 2 pins to head_request: setup 77.9, hold 23.5
   trial released core 2 pins to spare flops: setup none, hold none
   trial released core 3 pins to head_request: setup 103.5, hold 34.5
   trial released core 3 pins to spare flops: setup none, hold none
   trial released slow: setup WNS 46.8 TNS 0.0, hold WNS 33.2
   trial released fast: setup WNS 202.9 TNS 0.0, hold WNS 13.5
   trial changed core 0 pins to head_request: setup 75.4, hold 22.0
   trial changed core 0 pins to spare flops: setup 93.9, hold 15.7
   trial changed core 1 pins to head_request: setup 71.8, hold 38.3
   trial changed core 1 pins to spare flops: setup 111.1, hold 19.9
   trial changed core 2 pins to head_request: setup 56.7, hold 26.7
   trial changed core 2 pins to spare flops: setup 92.9, hold 25.2
   trial changed core 3 pins to head_request: setup 80.6, hold 45.6
   trial changed core 3 pins to spare flops: setup 65.3, hold 27.8
   trial changed slow: setup WNS 46.8 TNS 0.0, hold WNS 30.7
   trial changed fast: setup WNS 202.9 TNS 0.0, hold WNS 13.5

Route of the changed nets
-------------------------

::

   changed_nets 378
   routed_nets 375
   unrouted_nets 0
   drc_after_detailed_route 0
   drc_held_wires_against_obstructions 753
   router_seconds 1.9
   drc_routed_database 0
   antenna_check skipped, since no layer of the technology LEF has an antenna rule
   PASS components: 41413 components with the same master, place and orientation
   PASS ports: 634 ports as in the start
   PASS via definitions: 11 shared definitions alike
   PASS special nets: 2 special nets with the same wiring and pins
   nets_rerouted 378
   PASS unlisted nets: 16661 unlisted nets with the same wiring
   PASS connections: only listed nets have other pins or options
   PASS listed nets present: 378 listed nets in the result
   PASS listed nets routed: every listed net with two pins or more has wiring
   PASS listed nets joined: 375 listed nets join all their pins

Partial sign-off of the changed top
-----------------------------------

Lock, bench, mutants, coverage, gatesim, rtl, power, IR, drc, faults,
levels, goals and record were not run here.

::

   signoff 1.6d: shakuhachi_eco (block, asap7); logs in /var/cache/shakuhachi/work_build/signoff-eco-layout
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  frozen       8 of 8 items passed, 51 s
   PASS  macros       7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  electrical   13 of 13 items passed, 67 s
   PASS  slack        36 of 36 items passed, 67 s
   PASS  corners      11 of 11 items passed, 67 s
   PASS  crossings    8 of 8 items passed, 68 s
   PASS  routing      6 of 6 items passed, 154 s
   PASS  constrained  19 of 19 items passed, 218 s
   PASS  clocks       16 of 16 items passed, 218 s
   PASS  exceptions   3 of 3 items passed, 218 s
   PASS  sdc          21 of 21 items passed, 219 s
   figures: synth_cells=10220 die_area_um2=52403 core_area_um2=50414 cell_area_um2=2239.1 wire_length_um=1.3587e+05 period_ns=1.176 setup_slack_ns=0.044554 hold_slack_ns=0.011247 timed_endpoints=10190 exceptions=16 excepted_endpoints=276 max_delays_ns=1.176
   SIGNOFF PARTIAL shakuhachi_eco (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, rtl, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Setup at SS is +44.6 ps against release 1.3's +54.0 ps (release record).
The worst path is the same one, ``core1_insert_valid`` into
``g_insert[1].u_buffer.ready_q``, with the same gates and wires; its nets'
capacitance rose (``_16908_`` 6.97 to 8.01 fF, ``_17668_`` 6.75 to 8.56 fF in
sign-off's extraction) by coupling to the change's new wires beside them.
Tried: tapping each address bit once and giving the head's free, the tail's
valid and the flags local copies (from +33.5 ps in the first build to +40.1
and +44.6 ps). Not tried: keeping new wires off that cone. Hold at FF is
+11.2 ps, as in release 1.3. ``make check-eco-clocks`` on an earlier build
moved clock sinks by up to 1.9 ps, also by coupling, with the clock wiring
unchanged.

The layout picture of the used spares in this build's place,
``top_eco_spares.png``, came from an earlier build with 189 used spares and
was removed; the release 1.4 run drew ``top_spares.png``, which marks the 202
used spares of the release (record "Release 1.4").
