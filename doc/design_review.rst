Design review
=============

The plan was reviewed against the requirements before any design work.
Findings R1 to R9 come from the plan review and S1 to S4 from a second review
of the plan. P1 to P5 come from a reading of the plan of release 1.1 (a
narrower spine and hand-off constraints that stand alone) before its work
began. E1 to E4 come from a review of the plan of release 1.2, the in-order
mode and the ECO that adds it. Each fix is part of the specification or the
interface specification, except those of E1 and E4, which are in the ECO's
sign-off configuration. F1 to F8 come from a reading of the plan of release
1.3 (the in-order mode in the RTL, spare cells at both levels, release 1.2's
footprint kept) before its work began, and F9 from the window sweep that F6
called for. M1 to M5 come from a reading of the plan of release 1.4 (the bank
map-out as a metal-only change in release 1.3's spare cells) before its work
began. Bench runs are named by their ``+test`` argument, model
properties by name and layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full probe load the scrubber never runs, every way fills, and a
       retired entry looks live again once its core's pointer wraps.
     - serious
     - Quarter clear per core (rule 5), no write of a retired insert, and
       clears by every probe read (rule 6).
     - ``+test=wrap``, ``no_retired_report``
   * - R2
     - A full-set and a timeout reject of one core meet in one register, or a
       reject is lost while reject_ready is low, and the core takes silence
       as acceptance.
     - serious
     - Delay line with presentation at exactly 7 cycles in acceptance order,
       8-entry reject queue, insert_ready held low while it could overflow.
     - ``+test=full``, ``no_handshake_deadlock``
   * - R3
     - The insert path was counted one cycle short, so a waiting insert
       reaches the core at cycle 8, and an extra stage lets a probe one cycle
       later miss the write.
     - serious
     - Corrected stage table, exact timeout at cycle 3, no spare cycle on the
       insert path, both requests at the SRAM one edge after B0.
     - ``+test=latency`` (``insert_to_result_cycles``), ``+test=ordering``,
       ``insert_then_probe_seen``
   * - R4
     - A one-entry port with a registered ready takes a request every other
       cycle.
     - serious
     - Two-entry port buffers whose ready means at most one entry held.
     - ``+test=workload`` (throughput figures)
   * - R5
     - A main reset wipes registered loads without telling the cores, and a
       handshake in the first cycle of reset is accepted and lost.
     - serious
     - Squash to every core at its retire pointer after the reset, and every
       ready low from the first cycle of reset.
     - ``+test=main_reset``
   * - R6
     - A reset of one domain leaves stale configuration, re-arms a fired
       injection, hangs a counter read or lets a packet in during reset.
     - serious
     - Resets synchronized into both domains, main-side configuration reset
       by the ring reset only, one-shot injection, immediate counter reply
       with a status bit, ring valid/ready both ways.
     - ``+test=ring_reset``, ``+test=main_reset``, sign-off crossing check
   * - R7
     - The inner SRAM columns face the back of another macro and their buses
       fill M6.
     - serious
     - A 6 um pin channel in front of every macro column, buses through the
       channels to the free rows.
     - ``bank_place`` (global route overflow and congestion map)
   * - R8
     - Under contention a probe is judged against a later retire pointer
       than without it.
     - minor
     - Window defined as at most 12 cycles, allowed exactly by the
       testbench.
     - ``+test=window``
   * - R9
     - The IR split ignores a power density of about 1.5 to 1.8 W/mm2.
     - minor
     - Bumps modelled as strap lengths and placed over the macro columns,
       grid sized from the first grid run.
     - Sign-off IR-drop check at both levels
   * - S1
     - A core takes a queued reject of an earlier insert for the acceptance
       of a later one.
     - serious
     - Accepted only when, at cycle 7 or later, reject_valid is low or shows
       a later insert's reject. reject_valid stays high until the queue is
       empty.
     - ``+test=full``
   * - S2
     - The squash after a main reset misses loads that retire during the
       reset.
     - serious
     - Cores stop retiring registered loads before main reset and resume
       only after taking the post-reset squash.
     - ``+test=main_reset``
   * - S3
     - The core output budget leaves out the clock insertion delay.
     - serious
     - Port delays count from the mean clock arrival at the registers, so
       only the output registers' lateness behind the mean counts against
       the 376 ps. The core output registers stay on the balanced tree,
       because an early branch would take the same time from the reject
       and squash registers before them, which hold the top's least setup
       slack.
     - Sign-off port timing of the routed top (``top_signoff``)
   * - S4
     - After a ring reset in mid-packet the ring cannot find the next
       header.
     - serious
     - First-byte marker on both ring ports. After reset bytes are dropped
       until a marked byte, and a marked byte abandons an unfinished packet.
     - ``+test=ring_reset``
   * - M1
     - A retired entry read just before its core's pointer enters the next
       quarter is judged live at stage 5 once the pointer has moved on.
     - serious
     - The quarter clear also drops the matching ways of reads still in the
       pipeline, by the core and quarter snapshotted with the read.
     - ``no_retired_report`` (``make model-faults``: ``RULE5_READS``),
       ``counterexamples.mem`` in ``+test=cases``
   * - M2
     - A younger offender is lost behind an older one that retires before
       its squash is taken, in the bank's select or in the merge register.
     - serious
     - A retired age in the merge or output register is replaced by the
       retire pointer, and a core treats a squash naming a retired age as a
       squash at its retire pointer.
     - ``oldest_reported`` (``SUBSTITUTE_MERGED``, core rule off),
       ``+test=squash``, ``+test=random``
   * - M3
     - A squash age held while the core retires more than half the age space
       looks live again and hides a live offender.
     - minor
     - The merge register is judged again every cycle, and a core moves its
       pointer by fewer than 256 ages while a squash is shown.
     - ``oldest_reported`` (to 192 ages), reasoning beyond
   * - B1
     - A bank result whose age the pointer passes between the bank's
       judgement and the spine's merge hides a younger offender.
     - serious
     - The merge loads the retire pointer whenever a bank result has been
       passed.
     - ``+test=random`` with seeds 4, 5 and 14 (not in the bench's list)
   * - P1
     - The floorplan script solves the bank from the spine, the channel and
       an aspect ratio, so any change of the spine would change the bank.
     - serious
     - The script reads the bank's outline of release 1.0, never writes the
       bank's settings and fails if they would differ. Only the top is
       solved.
     - ``tests/test_floorplan_script.py``, ``make check-bank-release`` in
       the release 1.1 record
   * - P2
     - At the pitches of release 1.0 the south pin row (31.6 um) and the
       north row (34.4 um) are wider than the spine that the target allows.
     - serious
     - Probe row on M5 every 0.096 um, core row on M5 and M7 over one span,
       each pin on every other track and clear of the straps' tracks.
     - Floorplan check (``north pin sites``, ``south pin sites``) on the
       routed top, ``tests/static_checks/top_bad_pins.def``
   * - P3
     - A spine sized for one need alone can be too narrow for another.
     - serious
     - The spine is the widest of the pin rows, the vertical routing at the
       busiest cut of the 1.0 global route, the placed logic at the flow's
       density and the M7 straps. The script names the need that binds.
     - Specification, section Floorplan, and the global route of the
       release 1.1 top (run record "Spine of release 1.1")
   * - P4
     - A check of stand-alone constraints that compares only the block's
       worst slack passes an SDC that drops a probe input delay, since those
       paths have hundreds of picoseconds to spare.
     - serious
     - The check compares every port's delays and the worst slack from each
       input and to each output, within 1 ps, at each corner and mode.
     - ``tests/test_handoff_sdc.py`` (a dropped probe delay)
   * - P5
     - A GDS written again carries a new time stamp, so its checksum can't
       show that the bank is unchanged.
     - serious
     - The bank's GDS is compared with release 1.0's by a layout XOR of
       every layer, its LEF and netlists by checksum.
     - ``tests/test_compare_bank_release.py``, ``make check-bank-release``
   * - E1
     - The ``[frozen]`` exceptions as first planned fail both ways. Fillers
       are not compared, so an exception entry for them matches no change
       and fails. The gates of release 1.1 that drive nothing once a changed
       register's cone is copied in (for example those ahead of
       ``queue_tail[1]`` of core 3) are removed cells that no entry names.
     - serious
     - No entry for fill, decap and tap cells. The swept gates are listed by
       name from the list that the ECO script writes.
     - The ECO's sign-off (``frozen`` check and goals)
   * - E2
     - A new value of the in-order bits can't take effect at one fixed edge,
       because the configuration toggle's synchronizer takes it at one of
       two edges.
     - minor
     - A window in the interface specification: the old value up to edge
       w + 2, either value at w + 3 and the new value from w + 4.
     - Window cases of ``+test=in_order``
   * - E3
     - A ``ring_rst_n`` pulse shorter than a ``ring_clk`` period can clear
       the main domain's copy of the configuration and leave the ring
       domain's, so an in-order bit reads as set while it acts as clear.
     - minor
     - Minimum low time of three ``ring_clk`` periods in the interface
       specification.
     - Ring reset case of ``+test=in_order``, with ``ring_rst_n`` low for
       three ``ring_clk`` periods
   * - E4
     - The mutant draw seldom reaches the few dozen new lines of the ECO.
     - minor
     - ``[[fault]]`` entries in the ECO's sign-off configuration: the
       in-order bit never set, the delay line slot's in-order mark lost, a
       ring reset that leaves the main domain's copy set, and in-order
       rejects counted as timeouts.
     - ``faults`` check of the ECO's sign-off
   * - F1
     - The commit that folds the patches into ``rtl/`` and ``tb/`` breaks CI
       and ``make signoff``: ``make eco-sources`` applies the patches again
       to a patched copy, ``patch`` skips every hunk and exits 1, and the
       frozen table's check, the bench figures and the hand-off still point
       at the ECO's build.
     - serious
     - The fold commit takes the ECO's patches, configuration, design file,
       frozen table and make targets off the tree, and points sign-off, the
       checks and the hand-off at the base top.
     - CI on a clean clone of the fold commit, and ``make -n signoff checks
       handoff``, which names no target of the ECO's build
   * - F2
     - The folded top's configuration lacks what the ECO's had: a
       thirteenth bench run fails the design check (twelve at most), and the
       crossing from ``u_ring.in_order`` into ``u_config.in_order`` is not
       listed.
     - serious
     - The top's design file takes the ECO's run list (``window`` and
       ``cases`` in one run), the qualified crossing lists
       ``u_ring.in_order``, and the four faults move into the top's
       configuration, rebased onto the RTL.
     - CI's design and bench checks, and sign-off's ``crossings`` and
       ``faults``
   * - F3
     - Spare scan flip-flops collide with the scan stitch and the scan
       checks: they are stitched if inserted before it, and counted as flops
       off a chain if inserted after it.
     - serious
     - Spares are inserted after the stitch in the same hook, and the stitch
       and the scan checks skip their name prefix.
     - The scan check's test with an unstitched spare flip-flop, and
       ``check-scan-bank`` and ``check-scan-top`` on the routed levels
   * - F4
     - The top's distance rule can't pass with clusters kept out of the
       channels, because the ring and test pins' port buffers stand about
       120 um from the spine.
     - serious
     - The specification's section on spare cells states how the channel
       mouths are treated.
     - The spare check's distance rule on release 1.2's top before spares,
       and on release 1.3
   * - F5
     - A false path on the reset ports would remove the one-cycle bound that
       sign-off times and the integration notes promise.
     - serious
     - The bound's maximum delay names the reset synchronizers' first
       stages as endpoints, so a plain timing session leaves none
       unconstrained.
     - ``check-handoff-sdc`` in both modes at three corners, and its test
       with a copy of the constraints without the endpoints
   * - F6
     - A ``ring_clk`` phase in a zero-delay simulation can't show the
       window's late case, because it only moves edge w.
     - minor
     - A gate-level sweep with cell delays, or the case stays listed with
       that cause.
     - The window sweep (``make window-sweep``) and its run record, which
       found F9
   * - F7
     - A rebuild of release 1.2 by ``make route-top`` gives release 1.1's
       top, and the footprint comparison left out the supply grid.
     - minor
     - The start is built by release 1.2's own ``make eco`` at its commit,
       and the top's comparison includes M8, V8 and M9.
     - The ``frozen`` reports' start and layer items
   * - F8
     - "Holds or improves" had no tolerance.
     - minor
     - A slack more than 5 ps below release 1.2's, or an IR drop more than
       0.05 points above it, is reported with its path or cause.
     - The release record's table of release 1.2 against 1.3
   * - F9
     - Counted at the pins, the configuration window of the interface
       specification (old value up to w + 2) does not hold in the layout:
       ``clk`` reaches the toggle's synchronizer 78 to 84 ps (SS) later than
       the toggle arrives from the ``ring_clk`` pin, so a write whose ring
       edge comes shortly before a ``clk`` edge is taken one edge early and
       an insert at w + 2 gets the new value.
     - serious
     - The interface specification counts w at the pins and allows either
       value at w + 2 and w + 3. No RTL or layout change.
     - ``make window-sweep`` at SS and FF on the routed top, judged against
       the new window, and ``tests/test_window_sweep.py``
   * - M1
     - Both obvious places for the map-out decision fail. A bank select from
       the address pins in series with the push lands on the
       ``coreN_insert_valid`` to ``u_buffer.ready_q`` cone (+54.0 ps in
       release 1.3) with spare cells' wires. A decision from a registered
       address lets the bank take the insert, holds back probes through
       ``waiting_stay`` and moves the window one edge later than the in-order
       bits'.
     - serious
     - The flag is formed at acceptance from the pin address and the main
       copy. A new head of a mapped-out bank has its request cleared through
       the reset input of the request flop's last gate, a tail entry carries
       its flag, and a head without a request is no live head, so it pops at
       once. The push and the pins' gates into the ready, valid and request
       flops stay as they are (specification, "Bank map-out").
     - ``make eco-trial`` on release 1.3's database at global route
       (pin-to-flag and pin-to-``head_request`` slack), and the window sweep
       on a map-out bit
   * - M2
     - The spare check's distance rule counts only complete clusters, so a
       correct change that empties the nearest clusters of AO22, AOI22 and
       OAI22 fails ``make checks``.
     - serious
     - The check judges the distance rule on the clusters as placed in
       release 1.3 and reports, for each type, the farthest logic cell from
       a free spare of that type on the changed top.
     - ``make check-spares`` with the used-spare list, and
       ``tests/test_check_spares.py``. Release 1.4 run: rule met on release
       1.3's clusters; 12 clusters have no spare left of some type
   * - M3
     - A router left to reroute moves neighbours and clock trunks, which the
       top's +11.2 ps hold margin can't afford with three spare buffers a
       cluster for repair.
     - serious
     - Only the changed nets are routed, in a scratch session that holds
       every other net as special wiring, and their wiring is spliced into
       the changed DEF.
     - Sign-off's goal ``nets_rerouted`` bounded by the changed nets,
       ``check_rerouted.py`` in ``make eco``, and ``make check-eco-clocks``
       (latency and skew of both clocks against release 1.3 at SS and FF).
       Release 1.4 run: 378 nets rerouted of at most 378, every clock figure
       within 2 ps
   * - M4
     - Crossing entries by RTL name match nothing in the changed netlist,
       whose new registers keep their spare names.
     - minor
     - The qualified crossing of the map-out bits names the used ring-domain
       spare flops from the used-spare list, with their function.
     - Sign-off's ``crossings`` on the changed top
   * - M5
     - The in-order faults without the ECO's build step patch ``rtl/`` while
       the bench reads the patched copy, so no fault fails.
     - minor
     - Every fault of the changed top's configuration runs the ECO's source
       build, and ``make check-eco-faults`` shows that ``eco/rtl.patch``
       applies after each fault's patch.
     - Sign-off's ``faults`` on the changed top, ``make check-eco-faults``
