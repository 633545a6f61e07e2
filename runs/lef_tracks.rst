LEF pins on the kit's tracks
============================

The integration guide said that under MY and R180 the top's M5 and M7 south
pins can't both land on the kit's tracks. ``scripts/check_lef_tracks.py``
as of commit 42a11b4 was run on the delivered LEFs of the release 1.1
hand-off (built from commit a875933), with the kit's track file for pitches and offsets and the kit's
technology LEF for layer directions. The check finds, for each orientation,
every position of the block's lower-left corner that puts the centre line of
every signal pin on its layer's track. Supply pins are left out. The
commands were::

    make -f Makefile -f scripts/lef_tracks.mk check-lef-tracks BUILD=<release 1.1 build>
    make -f Makefile -f scripts/lef_tracks.mk check-lef-tracks BUILD=<release 1.1 build> \
      LEF_TRACKS_REQUIRE_TOP="R0 MX MY R180"
    python3 scripts/check_lef_tracks.py <top LEF> --tracks <kit track file> \
      --tech-lef <kit technology LEF> --with-supply
    for m5 in $(seq 0 4 44) ; do for m7 in $(seq 0 4 60) ; do
      python3 scripts/check_lef_tracks.py <top LEF> --layer M4:H:0.048:0.012 \
        --layer M5:V:0.048:$(printf 0.%03d $m5) --layer M7:V:0.064:$(printf 0.%03d $m7) | tail -1
    done ; done
    python3 tests/test_check_lef_tracks.py

The first passed (top R0 and MX required, bank R0 and MY required). In the
second the script exited 1 and make stopped, as it should, because no grid
exists for MY or R180. The tests gave 16 passed, 0 failed.

Cause
-----

The top's signal pins lie on their tracks in the block's frame::

    lef tracks: 632 pins, 632 shapes: M4 122, M5 382, M7 128
    layer  dir  pitch  offset  tech LEF pitch/offset  extent/pitch  extent mod pitch
    M4     H    0.048  0.012   0.048/0.003            4005          0.000 (height)
    M5     V    0.048  0.012   0.048/0.0              5679          0.000 (width)
    M7     V    0.064  0.016   0.064/-                4259.25       0.016 (width)

Under MY a pin at x moves to 272.592 - x. The M5 pins move from 0.012 to
0.036 modulo 0.048 um and the M7 pins from 0.016 to 0.000 modulo 0.064 um::

    MY
      x: M5 382 pin shapes, centre mod 0.048: 382 at 0.036; on track for X = 0.024 + k * 0.048 um
      x: M7 128 pin shapes, centre mod 0.064: 128 at 0.000; on track for X = 0.016 + k * 0.064 um
      x: no grid puts every pin on track
      x: with the other layers on their tracks, the M7 pins lie 0.008 um off theirs at best
      x: an M7 track offset of 0.024 um would give X = 0.024 + k * 0.192 um

The M5 set lies 0.008 um past a multiple of 0.016 um (the two pitches'
common step), and the M7 set on one. The die width is not the cause. The M5
pins need X = 2 x 0.012 - W and the M7 pins X = 2 x 0.016 - W, each modulo
its pitch, which differ by 0.008 um modulo 0.016 um for any W. A test copy
of the mixed-row sample widened to 9.6 um (150 M7 pitches) fails the same
way. The tech LEF's own M4 and M5 offsets (0.003 and 0 um) are not those of
the track file, which the flow uses. The pin positions in R0 match the track
file.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Orientation
     - Guide before this run
     - Check on the release 1.1 LEF
   * - R0
     - x on a multiple of 0.192 um, y of 0.048 um
     - X = 0.000 + k x 0.192 um, Y = 0.000 + k x 0.048 um
   * - MX
     - x on a multiple of 0.192 um, y 0.024 um past a multiple of 0.048 um
     - X = 0.000 + k x 0.192 um, Y = 0.024 + k x 0.048 um
   * - MY
     - No x, M7 pins 0.008 um off with M5 on track
     - No X, the M5 or the M7 pins 0.008 um off at best. Y = 0.000 + k x
       0.048 um
   * - R180
     - As MY
     - No X, as MY. Y = 0.024 + k x 0.048 um

With the chip's M5 tracks at the kit's 0.012 um, an M7 offset of 0.008,
0.024, 0.040 or 0.056 um gives MY and R180 a grid (X = 0.072, 0.024, 0.168
or 0.120 um past a multiple of 0.192 um). With M7 at the kit's 0.016 um, an
M5 offset of 0.004, 0.020 or 0.036 um does (X = 0.016, 0.080 or 0.144 um
past a multiple of 0.192 um). A sweep of the check over every M5 offset from
0 to 0.044 um and every M7 offset from 0 to 0.060 um, both on a 0.004 um
step, gave 48 pairs with a grid for R0 and MX only, 48 with a grid for MY
and R180 only, and 96 with none. No pair served both.

The bank's 212 signal pins are all on M4 and have a grid in every
orientation, Y = 0.000 + k x 0.048 um in R0 and MY and 0.024 um past a
multiple of 0.048 um in MX and R180. Its supply pins (23 M6 straps each) are
left out. The top places its banks at y = 2.16 and 101.52 um, which are 45
and 2,115 multiples of 0.048 um. That was worked by hand and not checked by
the script.

Not checked
-----------

With the supply pins included the top has no grid in any orientation,
because its 1.6 um M9 straps lie at two residues modulo the 0.080 um M9
pitch. The straps are reached through bumps and not along tracks, so they
are left out by default. The check reads the LEF abstract only. It does not
compare it with the GDS or the routed DEF, and it tests each pin's centre
line, not its width, its access from above or its via enclosure. The chip
frame is assumed to start its tracks at its origin, as the kit's track file
does for a die whose corner is at the origin. The offset sweep covers only
the 0.004 um step, and the claim for other offsets rests on the arithmetic
above. The test of the kit's own files fails when the kit is missing.
