r21: ``make signoff`` from a clean checkout on the new tile views, and a third ECO round
=========================================================================================

Run r21 is ``make signoff SIGNOFF_FLAGS=--record`` as one command, from a
clean clone of commit 69113e8 with an empty build folder. It is the first
top built, aimed and repaired on the tile views written at the delivered
clock edge (63f25f7, run r20). The tile ran at 8 threads and the top at
12 (69113e8 raised the top from 8, since its flow runs alone once the
tile's checks end). It started at 00:36 UTC and ended at 05:23 UTC (4 h 47 min; r18 with one ECO round: 4 h 56 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Note
   * - tile, synthesis to GDS and views
     - 00:36 to 01:26
     - placed database byte for byte equal to r18's
   * - top, synthesis to GDS
     - 01:26 to 02:40
     - detailed route 47 min 52 s at 12 threads (r18: 63 min at 8)
   * - ECO first round
     - 02:40 to 03:30
     - detailed route of every signal net, 46 min
   * - ECO second round
     - 03:31 to 04:23
     - detailed route on kept guides, 48 min (r20: 69 min at 8 threads)
   * - top sign-off, own checks
     - 04:23 to 05:23
     - the tile's sign-off and checks ran beside the top's flow; the top's sign-off ended at 04:58

The tile
--------

The tile's stages had the same inputs and thread count as r18's, and its
placed database came out identical. Its sign-off, beside the top's flow:

.. code-block:: text

   figures: ... setup_slack_ns=0.02002 hold_slack_ns=0.006444 ...
   SIGNOFF PASS sart_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The top's flow
--------------

The clock tree stage aimed the port branches as in r18:

.. code-block:: text

   [INFO FLW-0952] Port branch west at corner slow: tap clknet_0_clk, mean -20.7 ps and latest -16.7 ps from sign-off's mean clock arrival (625.4 ps).
   [INFO FLW-0952] Port branch east at corner slow: tap clknet_tree_delay1, mean -8.3 ps and latest +6.1 ps from sign-off's mean clock arrival (625.4 ps).
   [INFO FLW-0952] Port branch west at corner fast: tap clknet_0_clk, mean -8.3 ps and latest -4.7 ps from sign-off's mean clock arrival (409.5 ps).
   [INFO FLW-0952] Port branch east at corner fast: tap clknet_tree_delay1, mean +6.9 ps and latest +20.0 ps from sign-off's mean clock arrival (409.5 ps).

Global routing had no overflow (13.9 % of the resources, M7 0.00 %). The
two ECO rounds' sessions read:

.. code-block:: text

   eco:  [INFO FLW-0960] Routed: setup -36.5 ps, hold -30.1 ps, 4 slew, 0 capacitance violations.
   eco:  [INFO FLW-0962] 146 input paths under the hold margin, 298 buffers added, 129 still short.
   eco:  [INFO FLW-0961] 1723 cells new, resized or moved; every signal net rerouted.
   eco2: [INFO FLW-0960] Routed after the first round: setup -35.4 ps, hold -8.5 ps, 2 slew, 0 capacitance violations.
   eco2: [INFO FLW-0960] After repair: setup 10.0 ps, hold -4.0 ps, 0 slew, 0 capacitance violations.
   eco2: [INFO FLW-0979] 346 cells new, resized or moved; 41331 nets routed again on their guides.

The second round's hold repair stopped at ``u_ingest.beat_valid`` (-4.0 ps
in its session), where more delay would have taken setup under its 10 ps
margin: the worst setup endpoints after the repair are ingest data inputs
at exactly +10.0 ps. The session reads the port budgets from a register
11.4 ps after the mean at SS, so that it never reads input setup better
than sign-off, and sign-off read the same pin at +0.7 ps.

Sign-off of the top
-------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 86 s
           fail slew/func/SS: 1 pins over; worst place10428/A 0.3208 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place10428/A 0.3208 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 88 s
   SIGNOFF FAIL sart (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, record

Setup is +10.8 ps at SS (``u_sequencer.res_bin[2]`` into ``u_tile[7]``),
hold +0.7 ps at FF (``ingest_valid`` into ``u_ingest.beat_valid``), +10.3
ps at TT and +29.7 ps at SS. The one slew pin is the far end of a 137 um
net from ``place10429`` (BUFx5, LVT), whose driver puts out 65.9 ps. The
second round had read no pin above 288 ps (its 10 % margin) on the first
round's parasitics, and its detailed route then placed the net's wire
anew.

Own checks
----------

.. code-block:: text

   pass  scan-shift-tile, scan-shift-case, reset-sim, reset-sim-case, check-withdrawn-case,
         check-withdrawn-gds-case, check-floorplan-tile, lane-equivalence, lane-equivalence-case
   FAIL  lane-survivors
   pass  lane-survivors-case
   FAIL  tile-survivors
   pass  tile-survivors-case
   pass  scan-shift-top, slvt-share, slvt-share-case, check-withdrawn, check-withdrawn-gds,
         check-floorplan-top, floorplan-figures-case
   pass  flat-timing, flat-timing-case
   FAIL  boundary-correlation
   pass  boundary-correlation-case

Flat timing (both netlists with their SPEF, sign-off's libraries):

.. code-block:: text

   ok   sart func slow: worst setup slack 18.3 ps, 0 violating endpoints
   ok   sart func fast: worst hold slack 0.7 ps, 0 violating endpoints
   ok   sart shift slow: worst hold slack 32.2 ps, 0 violating endpoints
   ok   sart shift fast: worst hold slack 0.7 ps, 0 violating endpoints

Setup reads 7.5 ps better flat than through the views, as the views'
input checks at the 80 ps limit lead one to expect, and hold at FF is the
same ``ingest_valid`` path at +0.7 ps. The scan shift passes through all
37 chains of the top and all 4 of the tile, and the SLVT share is 8.2 %
(tile), 11.7 % (top) and 8.65 % (block).

The two survivor checks fail as in r20: ``step_reset_high`` in the lane
harness and ``busy_stuck`` in the voxel pipeline and lane harnesses are
undecided (pending list). A trial of ABC's pdr for 1,800 s on the lane
miter, with the environment narrowed so that a reset cannot return within
8 cycles of its release, was also undecided. By reasoning, which no check
has confirmed: the step flag differs from the original only during a
reset and in the three cycles after it, when the lane's gates are shut
unless a reset returns one or two cycles after its release. The window
then takes a different word during that reset, and the harness compares
``interpolated`` in every cycle, reset included.

Boundary correlation
--------------------

.. code-block:: text

   ok   sart slow setup hier: 0 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 0.4 ps
   FAIL sart fast hold hier: u_tile[0]/img_data[77] hierarchical slack 44.1 ps is 23.4 ps better than flat 20.7 ps
   FAIL sart fast hold hier: 1 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 23.4 ps

The other 39 hold paths read at most 0.4 ps better through the fast view.
On the failing one, from the tile's image read data register
``u_image.read_data[77]`` into ``u_image_out.g_data[0].data_q[77]``, the
data reaches the capture register at 487.6 ps through the view and at
464.2 ps flat. The view's arc puts the pin at 227.4 ps after the tile's
clock pin, and the top's wire and cells from the pin to the capture add
45.6 ps. Flat, the tile's output buffer switches at 205.4 ps after the
clock pin, and its wire to the pin together with the top's part add
44.2 ps. The path was not among r20's 20 worst, so
r20's correlation did not read it. Its flat hold is +20.7 ps, and flat
timing passes. A lead, not a proven cause: the tile's output buffer for
that pin (``output1003``) sits 71 um from the pin on the bottom edge, and
OpenSTA on the tile alone (FF, 36.5 ps at the clock pin, 6.3 fF on the
pin) reads 26.9 ps on that wire, which the model carries inside its arc,
where the flat run reads the buffer's output and the stitched net. The
pending list holds the miss.

The boundary correlation at 69113e8 did not yet hold the tile clock pins
to the views' window (9130507 added that). Its hierarchical runs, repeated
on r21's databases with the script of 9130507:

.. code-block:: text

   FAIL sart slow setup hier: tile clock pins 53.3 to 58.2 ps, at most the view's 56.0 ps (u_tile[1]/clk 58.2 ps, u_tile[4]/clk 56.1 ps, u_tile[5]/clk 57.3 ps)
   ok   sart fast hold hier: tile clock pins 46.1 to 50.8 ps, at least the view's 36.5 ps

So the rebuilt top drives three tile clock pins more slowly at SS than
the slow view was written for. Setup at SS through the views still reads
within 0.4 ps of flat on the 40 worst boundary paths.

Third ECO round
---------------

The slew miss is 0.8 ps on a net that the second round's extraction reads
as sign-off does. A driver of the same footprint with a faster threshold
voltage mends it without moving a cell or a wire, so 6da95a0 adds a third
round (``flow/eco_round3.tcl``, variant ``eco3``) that gives each driver
of a pin within 5 % of the limit the next faster threshold voltage, on the
second round's extraction, and stops if hold gets worse. Sign-off now
reads that variant.

It was run on r21's second round by the commands of its make rule, from a
clone of 6da95a0 whose build folder is r21's (make ran no stage; the
stage stamps of every earlier step are r21's), and signed off there with
``signoff run signoff/sart.toml --out`` a folder of its own:

.. code-block:: text

   [INFO FLW-0960] Routed after the second round: setup 8.2 ps, hold -3.5 ps, 1 slew, 0 capacitance violations.
   [INFO FLW-0996] Slew at place10428/A: driver place10429 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, 313.2 ps.
   [INFO FLW-0997] 7 threshold voltage swaps; 5 pins still above 304 ps: place10428/A place10623/A place10484/A place10668/A place10665/A
   [INFO FLW-0960] After threshold voltage swaps: setup 8.2 ps, hold -3.5 ps, 0 slew, 0 capacitance violations.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        30 of 30 items passed, 166 s
   SIGNOFF PASS sart: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Slack is unchanged (setup +10.8 ps at SS, hold +0.7 ps at FF) and the
worst slew is 313.2 ps at ``place10428/A``. A first trial of the round
scaled the slews, which OpenSTA gives in the SDC's ps, by 1e12 once more
and so swapped every driver that it met; it was stopped after two minutes,
its folders removed, and the comparison fixed (6da95a0).

Pictures
--------

``runs/r21_sart_routed.png`` (flow/picture.tcl) and ``runs/r21_sart_gds.png``
(flow/gds_picture.py, from the merged GDS) show the third round's top; the
commands of ``make top-picture`` and ``make top-gds-picture`` made them.
``runs/signoff.csv`` is the one that r21's ``--record`` wrote, with the
second round's top.

Not run
-------

- The clean ``make signoff`` at 6da95a0, with the third round in the flow.
  r21 gives the verdicts of a clean run up to the second round. The third
  round and its sign-off were run on r21's database outside make's
  dependency check, so the pair is not one command.
- Flat timing, the boundary correlation and the checks on the routed top
  were run on the second round's layout only. The third round changes the
  threshold voltage of seven buffers and no wire.
- ``make handoff-compare`` and ``signoff run --release``. ``make handoff``
  ran afterwards at 322c894 in the same build folder (6 min 21 s): make
  ran only the third round's three stages, which gave the same 7 swaps,
  and then wrote every view of both levels (29 files in the manifest; both
  abstracts passed ``flow/check_abstract.sh``). The release's views stay
  those of r18.
