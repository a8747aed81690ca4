r22e: hold swaps in the third ECO round, and flat timing's boundary parasitics
==============================================================================

Run r22e takes r22's build folder (record r22) and runs the top's third ECO
round again with a hold step (3ba2859), then sign-off at both levels and
every own check. The tile, the top's flow and the first two ECO rounds are
r22's: their stamps were unchanged, and ``make signoff
SIGNOFF_FLAGS=--record`` at 3ba2859 redid only the third round
(18:10 to 18:14 UTC), the tile's sign-off and the checks. The top ran at 12
threads.

The third round
---------------

r22's top failed sign-off on one scan connection at FF, -3.5 ps from
``g_tile_reset[3].u_copy.rst_n_out`` to the SI of
``u_image_out.slot_data[1][20]``, which the third round's session, on the
second round's own extraction, read at +1.0 ps, under the 8 ps margin,
and left. The round now gives every path under the hold margin the next
slower threshold voltage on a cell of its data path, the launch register
first, and undoes a swap that leaves a path through the cell under the
setup margin or a driven pin above the slew target:

.. code-block:: text

   [INFO FLW-0960] Routed after the second round: setup 10.7 ps, hold 1.0 ps, 0 slew, 0 capacitance violations.
   [INFO FLW-0997] 0 threshold voltage swaps; 0 pins still above 304 ps:
   [INFO FLW-0934] Hold at u_image_out.slot_data[1][20]$_DFFE_PP_/SI: g_tile_reset[3].u_copy.rst_n_out$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 17.6 ps, setup through it 368.4 ps.
   [INFO FLW-0935] 80 endpoints under the hold margin, 109 threshold voltage swaps, 2 still under it: {u_ingest.beat_data[126]$_DFF_P_/D} {u_ingest.beat_data[127]$_DFF_P_/D}
   [INFO FLW-0960] After hold swaps: setup 10.5 ps, hold 7.4 ps, 0 slew, 0 capacitance violations.

Most swaps are launch registers of the image output path and the scan
connections into it (SDFHx1 from LVT to RVT); the ingest inputs' hold
buffers went from SLVT to LVT or RVT until their setup came near the
10 ps margin. The first trial of the step took the path's pins back
through the launch clock's tree and swapped clock buffers. It was stopped
before it wrote a database, and 3ba2859 starts the data path at the
startpoint.

Sign-off
--------

The tile's sign-off again gave SIGNOFF PASS (28 passed), setup +26.1 ps and
hold +2.6 ps, as in r22. The top's, run by ``make signoff`` with r22's
pending list, failed only because two pending rows had nothing under them:

.. code-block:: text

   FAIL  slack        30 of 32 items passed, 166 s
           fail pending/hold/func/FF: nothing fails under the pending row sart:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row sart:slack:hold/shift/FF: remove the row
   PASS  drc          3 of 3 items passed, 3297 s
   SIGNOFF FAIL sart (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, record

9039366 removes the two rows, and ``signoff run signoff/sart.toml --out
/var/cache/r22e-signoff-top -j 8 --record`` on the same layout then gave:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 321 s
   PASS  drc          3 of 3 items passed, 3029 s
   SIGNOFF PASS sart: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Sign-off in the clone lists ``lock`` as not applicable; ``signoff run
--only lock`` from the main checkout passes at both levels (2 of 2 items
each).

The top's setup is +10.7 ps at SS (``u_tile[7]/psum[32]`` into the spine
sum register ``u_spine_sum.g_column[3].g_slot[1].sum_q[27]``), as in
r22; the ingest inputs' setup fell from +21.4 to +17.4 ps with their
slower hold buffers. Hold is +4.0 ps at FF, on the scan connection from
``u_image_out.g_entry[11].word_q[81]`` to the SI of
``u_decoder.g_column[3].recip_data_r[77]``, +10.9 ps at TT and +26.9 ps at
SS. The SLVT share is 13.52 % at the top and 8.67 % over the block.

Flat timing's boundary parasitics
---------------------------------

On r22, flat timing read three tile image outputs' hold at FF at -5.1 to
-2.8 ps, and the fast tile view read them up to 25.7 ps better. The path
from ``u_tile[4]/u_image.read_data[89]`` shows why. In flat timing the
tile's output buffer ``output992`` drove 3.7 fF, as a pi model of 0.98 and
2.73 fF behind 1.27 kOhm, while the tile's own SPEF gives the net 15.8 fF,
13 fF of it coupling capacitors at the port's node, to ``img_data[88]``
(7.1 fF) and another net (5.9 fF). Read under its instance path
(``read_spef -path``), a coupling capacitor whose node is a tile port, or
in the top's SPEF a pin of a tile, loses that node, and OpenSTA drops it,
while the grounded capacitors on the same node are kept. The fast view,
written from the tile with its whole SPEF, carries the 15.8 fF as the
output pin's capacitance and times its arc at the 17.3 fF total, within
0.6 ps of the tile alone (232.2 against 232.8 ps at FF before the top's
derate).

``scripts/flat_spef.py`` (9785ddc) writes copies of sign-off's SPEFs in
which each coupling capacitor on the boundary is a grounded capacitor on
its own net's node, as OpenSTA times every other coupling capacitor:
1,184 in the tile's SPEF and 10,712 in the top's. On r22's sign-off files,
flat hold at FF was then -3.5 ps on one endpoint, the scan connection that
sign-off failed, and the path above read +26.2 ps flat against +20.8 ps
through the view: the view's lumped load on the buffer is pessimistic
there by 5.4 ps.

``make signoff``'s timing checks, on r22e's sign-off files:

.. code-block:: text

   ok   sart func slow: worst setup slack 10.4 ps, 0 violating endpoints
   ok   sart func fast: worst hold slack 4.0 ps, 0 violating endpoints
   ok   sart shift slow: worst setup slack 590.4 ps, 0 violating endpoints
   ok   sart shift fast: worst hold slack 4.0 ps, 0 violating endpoints

   ok   sart slow setup hier: 0 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 0.3 ps
   FAIL sart slow setup hier: tile clock pins 53.1 to 59.3 ps, at most the view's 56.0 ps (u_tile[3]/clk 59.3 ps, u_tile[6]/clk 59.0 ps, u_tile[7]/clk 56.6 ps)
   ok   sart fast hold hier: 0 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 1.4 ps
   ok   sart fast hold hier: tile clock pins 46.1 to 52.0 ps, at least the view's 36.5 ps

Flat timing passes: its worst hold equals sign-off's, and its worst setup
is 0.3 ps under sign-off's. The boundary
correlation passes at FF, within 1.4 ps on the 40 worst hold paths, and
fails at SS only because three tile clock pins exceed the slow view's
56.0 ps clock edge, by up to 3.3 ps (pending row ``boundary_correlation``).
The setup paths across the boundary still read within 0.3 ps of flat.

Hand-off views
--------------

``make handoff``, ``make handoff-compare`` and ``make handoff-compare-case``
ran in r22's clone at 9039366 on r22e's build folder; the dry run listed
no flow stage. The top's views were calibrated at the ports:

.. code-block:: text

   calibrate_view: setup moved at 298 ports of sart_slow, by up to 161.32 ps (apb_pready), margin 2 ps
   calibrate_view: hold moved at 306 ports of sart_slow, by up to 207.23 ps (image_data[71]), margin 12 ps
   compare_top_view: 586 port checks of .../handoff/sart_slow.lib read no better than sign-off, 74 have no path in either
   failed as it must: FAIL compare_top_view: 132 of the comparisons fail; ...

The closest port is 1.64 ps under sign-off, in hold at ``image_data[71]``
(r18: 0.95 ps at ``image_data[125]``), so the 12 ps hold margin held a
second time.

Own checks
----------

Every own check passes except ``lane-survivors`` and ``tile-survivors``
(one mutant each undecided, as since r20) and ``boundary-correlation``
(the clock pin window above). Each ``-case`` target passes.

What is left
------------

- The slow view's clock edge: a view written at a slower edge needs a top
  built on it, since the view is an input of every top stage.
- The survivors and the other items of the pending list.
- ``signoff run --release`` was not run: the pending list still holds
  open items.
