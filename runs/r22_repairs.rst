r22: the layout of three RTL repairs and scan_en timed in shift
================================================================

Run r22 is the first layout of the design after three RTL repairs, each
found by a bench case worked from the interface note and the plan, and a
constraint change (design review, cases 40 to 43):

- the tile partial sums, the slice sums and the residual's difference
  widened to 28, 31 and 32 bits, because a short legal geometry vector
  wrapped the 24-bit tile sums (46f7c49);
- STATUS.BUSY read as 0 while CLK_RESET is 1, and the command's answer and
  the status word held through a clk reset until the pclk side has ended
  the handshake (f376e6f);
- ``scan_en`` free in both shift SDCs, so that shift times its setup and
  hold, with 2 ns outside at the top (f376e6f, ad06667).

The build folder started empty in a clean clone. The tile was built to its
views at 46f7c49 (11:31 to 12:24 UTC), whose tile inputs are those of main.
A first ``make signoff SIGNOFF_FLAGS=--record`` at 846cf75, started at
12:25, gave the tile SIGNOFF FAIL on one slew pin and was stopped at the
top's global route. a1add1f adds the tile's slew swaps. Its tile stages and
views were run in the same folder, and ``make signoff
SIGNOFF_FLAGS=--record`` at a1add1f, started at 12:50, rebuilt the top from
synthesis on the new views. The tile ran at 8 threads and the top at 12.

The tile
--------

The tile's sign-off in the first attempt:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 65 s
           fail slew/func/SS: 1 pins over; worst _33472_/A 0.3216 ns (at most 0.32)
   SIGNOFF FAIL sart_tile (not signed off): 27 passed; failed: electrical

The pin is the input of an inverter on the scan connection from
``recip_write_data[12]`` (SDFHx1, LVT) to the next flop's SI. The flow's
repair keeps 20 % of the slew limit on its estimate, and the routed net
came out longer. a1add1f adds a step to the tile's finish stage
(``flow/sart_tile/slew_swap.tcl``): on the tile's own extraction, each
driver of a pin above 304 ps (5 % under the limit) gets the next faster
threshold voltage of the same cell, which moves no cell and no wire.

.. code-block:: text

   [INFO FLW-0991] Slew at _33472_/A: driver recip_write_data[12]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 321.6 to 286.8 ps.
   [INFO FLW-0993] 1 threshold voltage swaps; 1 pins still above 304 ps: input669/A

``input669/A`` is driven by the port, through the SDC's BUFx2 driver, and
sign-off does not read it over the limit. The swapped flop takes a tile
input, so its input check changes and the views were written again, which
rebuilt the top. The tile's sign-off after the swap:

.. code-block:: text

   figures: ... setup_slack_ns=0.026073 hold_slack_ns=0.002588 ...
   SIGNOFF PASS sart_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup is +26.1 ps at SS (r21: +20.0 ps) and hold +2.6 ps at FF at the
reciprocal input ``recip_data[73]`` (r21: +6.4 ps). In shift, the paths
from ``scan_en`` now lead the setup report at SS (+1,867 ps, into the test
enable of a clock gate in the voxel pipeline), and shift hold is +2.6 ps at
FF. The tile counts 24,449 logic cells, 57.4 %
utilization, 0.44 % IR drop and 107.8 mW in sign-off's figures.

The top's flow
--------------

Global routing had no overflow (14.5 % of the resources). The clock tree
aimed the port branches at:

.. code-block:: text

   [INFO FLW-0952] Port branch west at corner slow: tap delaynet_27_clk, mean -28.4 ps and latest -22.1 ps from sign-off's mean clock arrival (605.9 ps).
   [INFO FLW-0952] Port branch east at corner slow: tap clknet_tree_delay1, mean -0.4 ps and latest +8.0 ps from sign-off's mean clock arrival (605.9 ps).
   [INFO FLW-0952] Port branch west at corner fast: tap delaynet_27_clk, mean -18.7 ps and latest -13.5 ps from sign-off's mean clock arrival (396.6 ps).
   [INFO FLW-0952] Port branch east at corner fast: tap clknet_tree_delay1, mean +8.9 ps and latest +16.0 ps from sign-off's mean clock arrival (396.6 ps).

Detailed routing took 54 minutes (13:06 to 14:00). The ECO rounds read:

.. code-block:: text

   eco:  [INFO FLW-0960] Routed: setup -50.3 ps, hold -30.6 ps, 2 slew, 0 capacitance violations.
   eco:  [INFO FLW-0976] Sum leaf clkbuf_sums_delay15: 3 stages; setup into -50.3 -> 15.9 ps, from 146.8 -> 72.8 ps, hold into D 130.7 -> 85.3 ps.
   eco:  [INFO FLW-0977] 12 delay stages added in front of the sum register leaves.
   eco:  [INFO FLW-0960] After sum register skew: setup -0.6 ps, hold -32.0 ps, 2 slew, 0 capacitance violations.
   eco:  [INFO FLW-0962] 152 input paths under the hold margin, 421 buffers added, 98 still short.
   eco:  [INFO FLW-0961] 2022 cells new, resized or moved; every signal net rerouted.
   eco2: [INFO FLW-0960] Routed after the first round: setup -46.5 ps, hold -7.7 ps, 12 slew, 0 capacitance violations.
   eco2: [INFO FLW-0960] After repair: setup 10.1 ps, hold 3.4 ps, 0 slew, 0 capacitance violations.
   eco2: [INFO FLW-0979] 515 cells new, resized or moved; 43629 nets routed again on their guides.

The routed top's worst setup paths end on the spine's sum registers, whose
adders are now four bits wider (28-bit tile sums). The first round's
clock skew on the sum register leaves (r18's structure) took them from
-50.3 to -0.6 ps before its repair. In r21 the routed top read -36.5 ps.
   eco3: [INFO FLW-0960] Routed after the second round: setup 10.7 ps, hold 1.0 ps, 0 slew, 0 capacitance violations.
   eco3: [INFO FLW-0997] 0 threshold voltage swaps; 0 pins still above 304 ps:

Sign-off of the top
-------------------

``signoff run signoff/sart.toml`` on the third round (``eco3``), started
at 16:19 by ``make signoff``:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 155 s
           fail hold/func/FF: -0.003453 ns (at least 0), g_tile_reset[3].u_copy.rst_n_out$_DFF_P_/QN to u_image_out.slot_data[1][20]$_DFFE_PP_/SI; 1 of 17016 endpoints miss, by 0.003453 ns in all
           fail hold/shift/FF: -0.003453 ns (at least 0), g_tile_reset[3].u_copy.rst_n_out$_DFF_P_/QN to u_image_out.slot_data[1][20]$_DFFE_PP_/SI; 1 of 24390 endpoints miss, by 0.003453 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed

Every other check passed (placement, size, structure, bench with 16
items, design, equiv, parasitics, corners, coverage, grid, macros,
exceptions, clocks, constrained, sdc, gatesim, power, mutants, rtl, and
DRC after 2,966 s):

.. code-block:: text

   figures: ... synth_cells=32914 ... power_mw=869.37 period_ns=0.909 setup_slack_ns=0.01073 hold_slack_ns=-0.003453 ...
   SIGNOFF FAIL sart (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, record

The slack check's two items now stand in the pending list.

Setup is +10.7 ps at SS (``u_tile[7]/psum[32]`` into the spine's sum
register ``u_spine_sum.g_column[3].g_slot[1].sum_q[27]``), hold +26.9 ps
at SS, +9.3 ps at TT and -3.5 ps at FF. The one miss is a scan connection
that the stitch by location laid from a tile reset copy on the register
tree (clock at 390.6 ps) to a register on the east port branch (clock at
449.8 ps), so its 57.1 ps of clock-to-output and wire must cover 59.2 ps
of skew and the flop's hold time. The second round's session, on its own extraction, read the design
at +3.4 ps of hold and the third at +1.0 ps, so the path sat under the
rounds' 8 ps hold margin and was not repaired below it.

In shift, the paths from ``scan_en`` are now timed: setup +589.5 ps at SS
into the scan enables of the east image output registers (2 ns outside),
+1,783 ps to ``scan_out[36]`` through its output gate, and hold +33.8 ps at
FF into the ingest registers.

Flat timing and boundary correlation
------------------------------------

``make flat-timing`` and ``make boundary-correlation`` were run by hand in
a clone whose build folder links to r22's, on sign-off's layout and
parasitics, while the top's DRC ran:

.. code-block:: text

   ok   sart func slow: worst setup slack 10.4 ps, 0 violating endpoints
   FAIL sart func fast: worst hold slack -5.1 ps, 4 violating endpoints
   ok   sart shift slow: worst setup slack 589.5 ps, 0 violating endpoints
   FAIL sart shift fast: worst hold slack -5.1 ps, 4 violating endpoints

   u_image_out.g_data[0].data_q[77]$_DFF_P_/D   -5.1 (VIOLATED)   from u_tile[4]/u_image.read_data[77]
   u_image_out.g_data[0].data_q[89]$_DFF_P_/D   -4.9 (VIOLATED)
   u_image_out.slot_data[1][20]$_DFFE_PP_/SI   -3.5 (VIOLATED)
   u_image_out.g_data[0].data_q[91]$_DFF_P_/D   -2.8 (VIOLATED)

   ok   sart slow setup hier: 0 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 0.3 ps
   FAIL sart slow setup hier: tile clock pins 53.1 to 59.3 ps, at most the view's 56.0 ps (u_tile[3]/clk 59.3 ps, u_tile[6]/clk 59.0 ps, u_tile[7]/clk 56.6 ps)
   FAIL sart fast hold hier: u_tile[4]/img_data[77] hierarchical slack 11.1 ps is 16.2 ps better than flat -5.1 ps
   FAIL sart fast hold hier: u_tile[4]/img_data[89] hierarchical slack 20.8 ps is 25.7 ps better than flat -4.9 ps
   FAIL sart fast hold hier: u_tile[4]/img_data[91] hierarchical slack 15.3 ps is 18.1 ps better than flat -2.8 ps
   FAIL sart fast hold hier: 7 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 25.7 ps
   ok   sart fast hold hier: tile clock pins 46.1 to 52.0 ps, at least the view's 36.5 ps

Three of the four flat hold misses are the tile's image outputs, the same
outputs whose hold the fast view read 23.4 ps better than flat timing in
r21. Here all seven paths that the fast view reads more than 2 ps better
are image outputs (``img_data``), by up to 25.7 ps. Sign-off, which reads the tile through its views, passes them, so the
top's repair never saw them. The top's tree again drives three tile clock
pins above the slow view's 56.0 ps at SS, as in r21.

Own checks
----------

The tile's checks pass except ``lane-survivors`` and ``tile-survivors``,
undecided as in r21. Of the top's checks beside its sign-off,
``scan-shift-top``, ``slvt-share`` (top 13.58 %, block 8.67 %),
``check-withdrawn``, ``check-withdrawn-gds`` and ``check-floorplan-top``
pass. ``floorplan-figures-case`` failed for another reason than its own:
its broken-chain case expected the message of a tile with 4,067 scan
flops, and the wider sums give 4,107. a214f1c matches the three whole
chains that the break leaves instead, and the case, run again by hand on
r22's databases, fails as it must on all three bad floorplans.

What is left
------------

- The fast tile view's optimism on the image outputs, and the tile clock
  pins above the slow view's edge (pending row ``boundary_correlation``).
  Until the views are right, the top's hold repair needs the flat
  figures, not the views'.
- The one scan hold miss (pending rows ``sart:slack``), which a hold
  step in the third round, on pins under the margin, would reach.
- The own timing checks that ``make signoff`` runs after the top's
  sign-off had not ended when this record was written; the figures above
  are from the runs by hand. ``runs/signoff.csv`` holds this run's
  ``--record`` figures of both levels.
