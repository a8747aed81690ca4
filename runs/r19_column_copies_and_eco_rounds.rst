r19: per-column repeater copies, sum register skew and a second ECO round
=========================================================================

Run r19 rebuilt the top from synthesis after the decoder's configuration
and reciprocal repeaters became one copy per tile column (commit f7bfb7c,
with the column count as a parameter at 9e8ca16), and then ran its ECO in
two rounds. It ran as ``make signoff SIGNOFF_FLAGS=--record`` in one clone
at the pinned thread counts (tile 8, top 8), restarted three times at later
commits as the causes below were found. The build folder started as a copy
of r18's with the top's results and stamps removed, so the tile's stages
were not redone (their content stamps equal r18's) and the tile is r18's
layout. It is therefore not a run from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Time (UTC)
     - Result
   * - Top synthesis to route
     - 9e8ca16
     - 09:19 to 10:36
     - routed, 0 DRC
   * - ECO, first trial
     - 9e8ca16
     - 10:37 to 10:58
     - stopped: setup -37.1 ps into the east column's sum registers
   * - ECO first round with the sum register skew
     - cdcf682
     - 14:48 to 16:06
     - sign-off (stopped before DRC): setup -12.2 ps, hold -11.6 ps, 10 slew pins
   * - ECO second round (taken out again at ad84e0a)
     - 494ef7d
     - 16:36 to 18:07
     - 3,976 detailed-route violations left, not signed off
   * - Sign-off of the first round's database, flat timing and boundary correlation
     - ad84e0a, then 88c8bb1 with ``--record``
     - 18:00 to 19:12
     - SIGNOFF FAIL (stale pending list and record), then SIGNOFF OPEN (27 passed; open: slack, electrical)

What changed against r18
------------------------

- The decoder keeps one copy of its configuration and reciprocal repeaters
  for each tile column, behind a clock gate of its own and loaded in the
  same cycle (design review, case 29). r18's setup miss of -14.2 ps at SS
  was the single copy's output crossing the spine into the east column.
- The ECO's slew margin is 35 % (r18: 20 %), since sign-off read r18's two
  long spine nets at least 27 % above the ECO's global-route estimate.
- The ECO aims the east column's sum registers by delay stages in front of
  their leaf buffers (new in this run, below).
- A second ECO round repairs the first round's result on its extracted
  parasitics and routes only the nets that it touches (new in this run,
  below).

The clock tree stage
--------------------

Each column now owns 419 of its 501 partner registers (r18: 246), and the
tree needed one delay stage at the root of the register tree (r18: three):

.. code-block:: text

   [INFO FLW-0945] 1 delay stages in front of the 1 roots of the register tree.
   [INFO FLW-0943] Column buffer clkbuf_tiles_column25 at corner slow: tap clknet_port, tile pins at 373.3 ps, 419 partner registers at 633.8 ps.
   [INFO FLW-0955] Sum registers of clkbuf_tiles_column25 at corner slow: 100 registers on 8 leaves, 623.5 ps before the stage, 649.3 ps after.

In r18 the same sum registers came out at 681.5 ps after their stage, with
the east tile pins also at 373.3 ps. The one buffer that the tree stage
puts in front of them was sized against r18's tree, so in r19 they sat
32 ps earlier against the tiles whose sums they take. Global routing had no
overflow (13.9 % of the resources used) and detailed routing ended with 0
violations after 56 minutes.

First ECO trial and the sum register skew
-----------------------------------------

The first ECO session read on the routed top:

.. code-block:: text

   [INFO FLW-0960] Routed: setup -37.1 ps, hold -23.8 ps, 13 slew, 0 capacitance violations.

OpenSTA with sign-off's libraries, SDC and the routed SPEF put the worst
setup on ``u_spine_sum.g_column[3].g_slot[2].sum_q[23]`` (-37.15 ps at SS),
12 endpoints of the east column's sums under 0, with +58.4 ps on the same
registers' outputs into ``east_sum`` and +11.4 ps of hold at FF into their
scan inputs. The reciprocal broadcast of r18's miss was no longer among the
worst paths. The ECO was stopped, and a step was added to it: delay stages
(BUFx24) in front of each sum leaf buffer while a stage raises the smaller of
setup into and setup from its registers and leaves hold into their D pins
above the 8 ps margin. Its first run:

.. code-block:: text

   [INFO FLW-0976] Sum leaf clkbuf_sums_delay3: 2 stages; setup into -37.1 -> 6.4 ps, from 63.3 -> 14.7 ps, hold into D 111.1 -> 80.8 ps.
   [INFO FLW-0976] Sum leaf clkbuf_sums_delay5: 2 stages; setup into -23.9 -> 19.7 ps, from 291.8 -> 243.2 ps, hold into D 123.5 -> 93.2 ps.
   [INFO FLW-0977] 10 delay stages added in front of the sum register leaves.
   [INFO FLW-0960] After sum register skew: setup 6.4 ps, hold -23.8 ps, 13 slew, 0 capacitance violations.

Six of the eight leaves took one or two stages (about 22 ps at SS and 15 ps
at FF each), and a third stage on ``clkbuf_sums_delay3`` was taken out again
because it left setup from the registers at -10.1 ps.

First ECO round
---------------

.. code-block:: text

   [INFO FLW-0969] Port branch east: mean -0.2 ps at SS, +16.5 ps at FF, latest +15.5 ps at SS, +30.3 ps at FF from the mean.
   [INFO FLW-0962] 149 input paths under the hold margin, 314 buffers added, 47 still short.
   [INFO FLW-0961] 1875 cells new, resized or moved; every signal net rerouted.
   [INFO FLW-0960] After repair, global-route parasitics: setup -58.8 ps, hold -8.3 ps, 2 slew, 0 capacitance violations.

The resizer's own last setup pass ended at +8.05 ps and its hold pass at
+5.7 ps (RSZ-0064), both before the reroute. Sign-off on the result, stopped
before DRC, IR and LVS to start the second round:

.. code-block:: text

   fail setup/func/SS: -0.012166 ns (at least 0), u_image_reset.rst_n_out$_DFF_P_/QN to u_image_out.g_data[0].u_gate.u_icg/ENA; 2 of 16669 endpoints miss, by 0.01332 ns in all
   fail hold/func/FF: -0.011604 ns (at least 0), u_decoder.recip_valid_q[5]$_SDFF_PN0_/QN to u_decoder.recip_valid[5]$_SDFF_PN0_/D; 3 of 16696 endpoints miss, by 0.01537 ns in all
   fail slew/func/SS: 10 pins over; worst u_decoder.g_column[3].recip_data_r[18]$_DFF_P_/D 0.3713 ns (at most 0.32), _46608_/A2 0.371 ns (at most 0.32)

Every other check that ran passed (placement, size, structure, crossings,
design, equiv, bench, parasitics, corners, coverage, grid, macros,
constrained, clocks, exceptions, gatesim, sdc, power, mutants, rtl). The
three misses are new:

- The setup miss is a clock gate enable from the image domain's reset
  register, clocked at 629 ps at SS, into a gate clocked at 370 ps, over
  580 ps of repeaters across the spine.
- The hold miss is a one-gate path into ``recip_valid[5]``, whose clock
  arrives 100 ps after its source's through a leaf split buffer.
- The slew pins are the long nets into the east column's reciprocal
  copies, which the per-column copies made.

The first round repairs on global-route parasitics and then routes every
net again, so none of these was in its view: its session had left setup at
+8.1 ps and no slew miss.

Second ECO round
----------------

The second round reads the first round's result with its extracted SPEF,
takes the port budgets' reference registers as the first round does, and
read the same database as sign-off did:

.. code-block:: text

   [INFO FLW-0960] Routed after the first round: setup -12.2 ps, hold -12.2 ps, 10 slew, 0 capacitance violations.
   [INFO FLW-0960] After repair: setup 8.3 ps, hold 3.5 ps, 2 slew, 0 capacitance violations.
   [INFO FLW-0979] 148 cells new, resized or moved, 5045 cells beside them; 6782 nets routed again, 281 of them on the changed cells.

Setup and slew equal sign-off's figures, and hold is 0.6 ps worse. Its
first trial rerouted only the 281 nets on the changed cells and stopped
after eight minutes of detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_image_out.g_entry\[6\].word_q\[26\]$_DFF_P_/SE does not have access point

The round then also routed again the signal nets of every cell within 2 um
of a changed cell, and the same pin stopped the router again. With the
router's output captured, the round removed that register's five nets,
its clock net among them, and started the route again, which then passed
that point.

The route then ran its 64 iterations: the violations fell from 12,702 after
the first to 3,991 after the fourth and stayed at 3,976 from the fifth to the
last, whose iterations took no time (mostly shorts and end-of-line keep-outs
on M2 to M4). The router could not move them, so they lie against wires that
it kept. The result was not signed off, and the second round was taken out
of the flow again at ad84e0a: sign-off reads the first round, as in r18.
Repairing on extracted parasitics did correlate (setup and slew equal to
sign-off's, hold 0.6 ps off), so the round's repair is sound and its reroute
is not. A reroute of every signal net with the clock nets kept was not
tried: it takes about an hour of detailed routing on this top.

Sign-off of the first round
---------------------------

Sign-off on the first round's database (``signoff run signoff/sart.toml
-D variant=eco`` at ad84e0a, a full run in a folder of its own):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 198 s
   FAIL  slack        27 of 30 items passed, 200 s
   PASS  routing      6 of 6 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 2047 s
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 6338.7, recorded as 6159.7 (within 123)
           fail synth_cells: 30712, recorded as 29697 (within 594)
           fail timed_endpoints: 33704, recorded as 31616 (within 632)
   SIGNOFF FAIL sart (not signed off): 27 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt

Every other check passed, LVS, IR, grid, power, port skew (clocks) and the
planted faults among them. The record check fails because the column copies
add 1,015 cells and 2,088 timed endpoints against the figures recorded from
r18, and the slack and slew misses had no pending row when the run started.
With the pending list renewed (88c8bb1), a second full run with
``--record``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 96 s
   OPEN  slack        27 of 30 items passed, 98 s
   PASS  drc          3 of 3 items passed, 1819 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sart (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, record

runs/signoff.csv holds that run's figures for the top and the tile's from
its run beside the second round (the same as r18's but for 0.07 mW of
power).

Figures on the first round's database, against r18:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - Setup at SS (sign-off)
     - -14.2 ps, 1 endpoint (reciprocal broadcast into ``u_tile[3]``)
     - -12.2 ps, 2 endpoints (image reset into a clock gate enable, ``east_sum[102]``)
   * - Hold at FF (sign-off)
     - +0.3 ps
     - -11.6 ps, 3 endpoints (``recip_valid[5]``)
   * - Slew pins over the limit at SS (sign-off)
     - 2, worst 324.5 ps
     - 10, worst 371.3 ps
   * - Flat timing, func setup at SS
     - -15.6 ps, 4 endpoints
     - -12.2 ps, 6 endpoints
   * - Flat timing, func hold at FF
     - +0.2 ps
     - -11.6 ps, 3 endpoints
   * - Boundary correlation, setup at SS and hold at FF
     - 13.4 ps and 8.5 ps better in the views
     - 15.3 ps and 8.1 ps better in the views
   * - Cells of the top (synthesis, sign-off's count)
     - 29,697
     - 30,712
   * - Power of the workload
     - 869.5 mW
     - 869.1 mW

Flat timing and the boundary correlation were run with ``make
signoff-checks`` at ad84e0a on that sign-off's parasitics:

.. code-block:: text

   FAIL sart func slow: worst setup slack -12.2 ps, 6 violating endpoints
   FAIL sart func fast: worst hold slack -11.6 ps, 3 violating endpoints
   ok   sart shift slow: worst setup slack 4230.7 ps, 0 violating endpoints
   FAIL sart slow setup hier: 37 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 15.3 ps
   FAIL sart fast hold hier: 33 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 8.1 ps

The flat setup endpoints are the clock gate enable (-12.2 ps), four
east-column sums (-9.4, -6.1, -3.8 and -0.4 ps, which sign-off through the
tile views reads above 0) and ``east_sum[102]`` (-1.2 ps). The sum register
skew narrowed the sums' flat miss from r18's -12.6 ps, and the views'
optimism there remains.

Layout
------

The first round's routed top, drawn by ``make top-picture`` and ``make
top-gds-picture`` at ad84e0a (tiles as abstracts in the first, merged in
the second):

.. image:: r19_sart_routed.png

.. image:: r19_sart_gds.png

Own checks
----------

.. code-block:: text

   pass  scan-shift-tile, scan-shift-case, reset-sim, reset-sim-case, check-withdrawn-case,
         check-withdrawn-gds-case, check-floorplan-tile, lane-equivalence, lane-equivalence-case,
         lane-survivors-case, tile-survivors-case
   FAIL  lane-survivors: step_reset_high undecided after 600 s (the other two proved)
   FAIL  tile-survivors: busy_stuck undecided after 240 s in the voxel pipeline and the lanes (the other two proved)
   pass  scan-shift-top, slvt-share, slvt-share-case, check-withdrawn, check-withdrawn-gds,
         check-floorplan-top, floorplan-figures-case
   FAIL  flat-timing
   pass  flat-timing-case
   FAIL  boundary-correlation
   pass  boundary-correlation-case

The tile's checks ran at 494ef7d beside the second round, the top's at
cdcf682 on the first round's database, and the timing checks at ad84e0a.

What was not run
----------------

- ``make handoff`` and ``make handoff-compare`` on r19's top: the hand-off
  views of record are release 1.0's, from r18.
- ``signoff run --release``, since the top does not sign off.
- A second ECO round that reroutes every signal net but the clock nets, and
  a tree stage that aims the sum registers against the tiles' port
  registers instead of the ECO's skew step.
- A clean ``make signoff`` from an empty build folder at the commit of this
  record.
