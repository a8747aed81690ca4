r20: second ECO round on extracted parasitics, tile views at the delivered clock edge
======================================================================================

Run r20 continues r19's top in r19's clone and build folder. The top's
layout up to the first ECO round (variant ``eco``) is r19's, and the tile's
layout is r18's (its stage stamps are equal). r20 adds a second ECO round
(variant ``eco2``, ``flow/eco_round2.tcl`` at 711efe2), then rewrites the
tile's timing views at 63f25f7 and signs off both levels with ``--record``
at d18709e, which takes the top's slack and slew rows out of the pending
list. A first pair of sign-off runs at 63f25f7 (21:26 to 21:37) was stopped
once the top's run had shown that slack and electrical failed only on
those stale rows. The top was therefore built and repaired on r18's tile views
and signed off on the new ones; ``make`` at 63f25f7 rebuilds the top from
synthesis, since its stages read the views. It is not a run from an empty
build folder. The thread counts are the pinned ones (top 8, tile 8).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Time (UTC)
     - Result
   * - ECO second round (repair, detailed route of every net on kept guides, final report, GDS)
     - 711efe2
     - 20:05 to 21:19
     - routed, 0 route violations
   * - Tile views rewritten (``make tile-views``)
     - 63f25f7
     - 21:21 to 21:25
     - three views
   * - Tile sign-off with ``--record``
     - d18709e
     - 21:38 to 21:55
     - SIGNOFF PASS (28 passed)
   * - Top sign-off with ``--record``, beside the tile's
     - d18709e
     - 21:38 to 22:18
     - SIGNOFF FAIL on ``levels`` only (the tile's run had not yet judged its GDS when the top's read it); every other check passed
   * - Flat timing and boundary correlation
     - d18709e
     - 21:45 to 22:14
     - pass, both cases fail as they must
   * - Top sign-off with ``--record`` again, after the tile's
     - d18709e
     - 22:18 to 23:00
     - SIGNOFF PASS (29 passed)

What changed against r19
------------------------

- A second ECO round on the first round's result (``flow/eco_round2.tcl``,
  plan, section Clocks, reset and test). It repairs on the first round's
  extracted SPEF, whose figures r19 showed within 0.6 ps of sign-off, with
  the tiles' late cell derate raised to 1.09 for the repair, legalizes only
  new and resized cells, and routes every net again in detail on the
  guides that the database keeps. r19's partial reroute of the touched nets
  and their neighbours left 3,976 violations.
- The tile's timing views (``flow/sart_tile/timing_model.tcl``) are written
  at the clock-pin transition that the top delivers, with input setup
  checks at the 80 ps input transition limit and the fast view's
  clock-to-output arcs from the earliest path (below).

The cause of the boundary difference
------------------------------------

r19's correlation read the tile-to-top sums 9.6 to 13.3 ps better through
the slow view than flat, and 6.3 to 8.1 ps better in hold through the fast
view. The tile alone, timed in OpenSTA on its routed database and SPEF with
the views' constraints and no derate, showed both causes:

.. list-table::
   :header-rows: 1

   * - Path
     - Ideal clock edge
     - Clock edge as the top gives it
   * - ``clk`` to ``psum[1]`` at SS, latest
     - 369.9 ps (the slow view's arc at 5 fF: about 370 ps)
     - 382.2 ps at 55 ps (+12.3)
   * - ``clk`` to ``psum[71]`` at FF, latest
     - 218.9 ps (the fast view's arc)
     - 225.0 ps at 49 ps
   * - ``clk`` to ``psum[71]`` at FF, earliest
     - 206.4 ps
     - 212.7 ps at 49 ps

The slow view left out what the top's slower clock edge adds to the tile's
insertion, and the fast view held the latest path, 12.5 ps after the
earliest, where hold wants the earliest. Flat timing of r19 had the
register clocked 265.8 ps after the tile's clock pin at SS (without the
5 % derate), against 254.2 ps at an ideal edge in the tile alone.

Views written at the delivered edge alone (55.4 ps at SS, 49.0 ps at FF)
and with the earliest-path arcs at FF, on r19's database, then read the
tile-to-top setup within 2 ps but top-to-tile setup up to 28.3 ps better
than flat: the input checks, scalars taken at an ideal data edge, had been
offset by the early clock. Taking the setup checks at the 80 ps input limit
brought setup within 1.1 ps. Four tile-to-top hold paths were still 2.7 to
2.9 ps better than flat, all on ``u_tile[1]`` and ``u_tile[5]``, whose clock
pins the top drives at 36.5 and 36.8 ps at FF against 47.6 to 49.0 ps at the
others. With the fast view at 36.5 ps (and the slow one at 55.4 ps) they
read all 40 boundary paths each way within 1.1 ps (setup) and 1.5 ps
(hold) of flat on r19's database. The views as committed take the slowest
edge that r19 gave any tile at SS (56.0 ps) and the fastest at FF
(36.5 ps), with 46.0 ps at TT; on r20's database they read within 0.3 ps
and 1.4 ps (below).

Second ECO round
----------------

The round's session at 711efe2 (message numbers 983 to 985 of that commit
are 992 to 994 from 63f25f7 on):

.. code-block:: text

   [INFO FLW-0960] Routed after the first round: setup -12.2 ps, hold -12.2 ps, 10 slew, 0 capacitance violations.
   [INFO FLW-0960] With the tile output margin: setup -12.2 ps, hold -12.2 ps, 10 slew, 0 capacitance violations.
   [INFO RSZ-0038] Inserted 10 buffers in 16 nets.
   [INFO RSZ-0051] Resized 53 instances: 15 up, 0 up match, 0 down, 38 VT
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   [INFO FLW-0960] After repair: setup 10.1 ps, hold 3.5 ps, 2 slew, 0 capacitance violations.
   [INFO FLW-0985] 0 size steps on the drivers of tile inputs; 0 inputs still above 72 ps:
   [INFO FLW-0960] After tile input slew, SDC derates: setup 10.1 ps, hold 3.5 ps, 2 slew, 0 capacitance violations.
   [INFO FLW-0979] 132 cells new, resized or moved; 40028 nets routed again on their guides.

Hold stopped at 3.5 ps on the ingest input ``beat_data[112]``, whose setup
window leaves no room for more delay. The legalizer moved the 132 cells by
1.0 um at most. The detailed route took 69 minutes at 8 threads (11,477
violations after the first pass, then 1,507, 862, 18, 2 and 0), about the
first round's course (11,650, 1,494, 697, 0). The session did not name the
two slew pins that it left; sign-off found none.

Sign-off
--------

The tile's run at d18709e:

.. code-block:: text

   SIGNOFF PASS sart_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The top's first run at d18709e, with the tile's run beside it, passed every
check but ``levels``, which read the tile's sign-off folder before the
tile's run had judged its GDS:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sart_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.000835 hold_slack_ns=0.00234 ...
   SIGNOFF FAIL sart (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, record

The top's second full run at d18709e, after the tile's run had passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... power_mw=869.12 ... setup_slack_ns=0.000835 hold_slack_ns=0.00234 ...
   SIGNOFF PASS sart: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The first run read the top's power at 6.7 mW, without the tiles' share;
the second counted each tile at the 107.8 mW of its own run, which had
finished by then. ``runs/signoff.csv`` holds the second run's
figures.

``signoff run --release`` at the tile, at d18709e in a folder of its own:

.. code-block:: text

   SIGNOFF PASS sart_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``signoff run --release`` at the top, at d18709e in a folder of its own
(``-j 6``, 23:01 to 00:05):

.. code-block:: text

   SIGNOFF PASS sart: 30 passed; not applicable: lock, frozen, antenna, rebuilt

These release runs are on r20's layout, which is not a release: it did not
come from an empty build folder, and main's flow would rebuild its top.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (first round)
     - r20 (second round)
   * - Top setup at SS (sign-off)
     - -12.2 ps, image reset into a clock gate enable
     - +0.8 ps, ``u_tile[7]`` sum into ``u_spine_sum.g_column[3].g_slot[0].sum_q[23]``
   * - Top hold at FF (sign-off)
     - -11.6 ps, 3 endpoints
     - +2.3 ps, ``u_decoder.sample_data[24]`` into ``g_column[0].recip_data_r[24]``
   * - Top hold at TT and SS (sign-off)
     - 
     - +14.7 ps and +29.3 ps
   * - Slew pins over the limit (sign-off)
     - 10
     - 0
   * - Flat timing, func setup at SS
     - -12.2 ps, 6 endpoints
     - +1.4 ps
   * - Flat timing, func hold at FF
     - -11.6 ps, 3 endpoints
     - +2.3 ps
   * - Flat timing, shift setup at SS and hold at FF
     - pass
     - +4,233.6 ps and +4.3 ps
   * - Boundary correlation, most optimistic path (setup at SS, hold at FF)
     - 15.3 ps and 8.1 ps
     - 0.3 ps and 1.4 ps

Own checks
----------

At d18709e in the same build folder (``make signoff-checks``):

.. code-block:: text

   pass  flat-timing
   pass  flat-timing-case
   pass  boundary-correlation
   pass  boundary-correlation-case
   pass  scan-shift-top
   pass  slvt-share
   pass  slvt-share-case
   pass  check-withdrawn
   pass  check-withdrawn-gds
   pass  floorplan-figures-case
   pass  scan-shift-tile
   pass  scan-shift-case
   pass  reset-sim
   pass  reset-sim-case
   pass  check-withdrawn-case
   pass  check-withdrawn-gds-case
   pass  check-floorplan-tile
   pass  lane-equivalence
   pass  lane-equivalence-case
   FAIL  lane-survivors
   pass  lane-survivors-case
   FAIL  tile-survivors
   pass  tile-survivors-case

``lane-survivors`` fails on ``step_reset_high`` (undecided after 600 s) and
``tile-survivors`` on ``busy_stuck`` (undecided after 240 s in the voxel
pipeline and in the lanes), as in r19. ABC's ``pdr``, run for 5,400 s on
each of the three undecided miters of r19's build (the RTL is unchanged
since), left all three undecided.

``check-floorplan-top`` was run as its script on r19's placed top (the
make target would rebuild the top, whose stage stamps now name the new
views); it read the r18 figures (563.93 x 371.44 um, channels 9.972 um,
spine 45.00 um). SLVT share: top 11.49 %, block 8.61 %.

The views are now pessimistic at the inputs: top-to-tile setup reads up to
18.3 ps worse through the slow view than flat (``u_tile[3]/res_group[1]``),
because each check is taken at the 80 ps input limit where the top gives
30 to 90 ps, and top-to-tile hold up to 4.9 ps worse.

Layout
------

The second round's routed top, drawn by ``flow/picture.tcl`` (tiles as
abstracts) and ``flow/gds_picture.py`` (merged GDS):

.. image:: r20_sart_routed.png

.. image:: r20_sart_gds.png

What was not run
----------------

- A ``make signoff`` from an empty build folder. At 63f25f7 and later the
  top's stages read the new tile views, so such a run rebuilds the top from
  synthesis and aims it at the new insertion figures (278.5 ps at SS,
  177.7 ps at FF, against 264.9 and 172.4 ps in r18's views); r20's top was
  aimed at the old figures.
- ``make handoff`` on r20: its targets depend on the top's stage stamps and
  would rebuild the top. The hand-off views of release 1.0 (r18) stand.
- No own check holds the top's tile clock pins to the views' window (at most
  56.0 ps at SS, at least 36.5 ps at FF); the boundary correlation reads
  its effect on the 40 worst paths each way.
