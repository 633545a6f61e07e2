Spine of release 1.1
====================

Release 1.1 keeps the bank of release 1.0 and narrows the top's spine from
45.36 um to 23.76 um, which takes the die from 294.192 um x 192.24 um
(56,555 um2) to 272.592 um x 192.24 um (52,403 um2). The width is derived in
the specification, section Floorplan. The tries below ran at the top alone,
eight threads, on the bank of a build of the release 1.0 sources, and each
was judged at placement or global route before the next. The last is commit
75b9f01.

Figures of release 1.0 come from a build of its commit a125db2 made for this
comparison, whose bank, LEF, netlists and views equal those of the release
run.

Tries
-----

The first try at 23.76 um only changed the outline and the pin rows. Placed
at SS it missed by 33.9 ps, from ``core3_squash_ready`` through two slew
buffers (131 ps) to the squash registers of core 3, which the placer had put
in the east channel, 50 um from their pins::

    765.00  765.00 ^ input external delay
     73.93  888.04 ^ load_slew2650/Y (BUFx3_ASAP7_75t_R)
     57.44  945.48 ^ load_slew2651/Y (BUFx2_ASAP7_75t_R)
    ...
            -33.87   slack (VIOLATED)

About 480 um2 of the 1,750 um2 of logic had gone into the channels. Hard
blockages over the channels stopped detailed placement (DPL-0033), because
the channel rows keep their tap and end cells, so the second try put soft
blockages there. The logic then stayed in the spine (+18.7 ps placed), but
in a strip of about 11 um in the middle, at 75 to 95 % density.

The macro placer had left a soft blockage of 6.3 um in front of each bank's
pin edge (MPL-0076, "Created 8 soft blockages around macros"), which at
23.76 um leaves 11 um. The third try drops them after macro placement
(``flow/scripts/top_blockages.tcl``); the rows still stop 1.08 um short of
each bank. The logic then spreads over the spine's width at 40 to 65 %
density, with the probe logic north and the core logic south of a nearly
empty band at the channels.

.. list-table:: Top at placement and global route
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Try 1
     - Try 3
   * - Placed setup at SS (ps)
     - +2.7
     - -33.9
     - +30.8
   * - Placed hold at FF (ps)
     - +13.6
     - +11.6
     - +9.2
   * - Logic outside the spine (um2)
     - 49
     - about 480
     - 17
   * - Global route overflow at the end
     - 0
     -
     - 0
   * - Overflow of the first routes (tracks)
     - 2,432
     -
     - 339
   * - Tightest spot of the global route
     - 98 %
     -
     - 86 %
   * - M3, M5, M7 use at global route
     - 15.5, 15.8, 4.1 %
     -
     - 22.9, 21.9, 4.1 %
   * - Routed setup at SS, the router's own report (ps)
     - +46.9
     -
     - +56.6
   * - Routed hold at FF, the router's own report (ps)
     - +12.6
     -
     - +14.3

Try 3 was clean at global route and was routed with no violations of the
router's rules. ``top_congestion.png`` shows OpenROAD's own global route of
the placed top on M2 to M7, drawn with the congestion target of
``make pictures``: for try 3 on its placed DEF no overflow and 16.3 % of the
resources used, and for the routed top of the release 1.1 run (the picture
committed, ``top_congestion.txt``) no overflow and 17.1 %. The spine reads
60 to 90 % in its middle, around the channels, where the crossbar buses of
all four banks meet.

What the run didn't show
------------------------

Timing at placement uses ideal clocks and estimated wires, and the router's
own figures are not sign-off's. Sign-off of this layout is in the release
1.1 record.
