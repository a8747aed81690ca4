r16: transition limit on the tile inputs, the top rebuilt, and its ECO
=====================================================================

The RTL is that of 504ccb0 (the freeze). The tile's layout is that of r15,
whose sign-off (SIGNOFF PASS) stands. The tile's views were written again,
and the top was rebuilt from synthesis on them, at seven threads, followed
by its ECO at fourteen. A run of the fixed ECO on r15's routed top (r16a)
came first.

Why the tile's inputs were limited
----------------------------------

Flat timing on r15 (``make flat-timing``) read setup -47.2 ps at SS from
``u_decoder.recip_data[5]`` into ``u_tile[3]/recip_write_data[5]``. The same
path, timed with the tile's slow view on the same top netlist and SPEF,
passed with +40.9 ps. The view gives the input one scalar setup figure
(-62.3 ps) and one hold figure (90.0 ps), taken at the ideal transition of
the views' SDC. In the flat view 236 ps arrived at the tile's pin, and the
tile's first hold buffer took 217 ps. On the r15 top, 1,607 tile inputs
were above 80 ps at SS, up to 590 ps on data and 2.3 ns on scan inputs,
and nothing limited them: the views carried no transition limit.

``flow/sart_tile/timing_model.tcl`` now gives every input of each view a
``max_transition`` of 80 ps (290 inputs a view). OpenSTA reads it: the r15
top, timed with the new view, shows the 1,607 pins over the limit.

The ECO on r15's routed top (r16a)
----------------------------------

In r15 the ECO's input hold buffers were made before its incremental global
route began, so 68 of their 139 nets had no route guide and stayed open.
The ECO now routes every net globally once the resizer is done (0 overflow,
``FLW-0963``: 0 signal nets without a guide) and clears the buffers'
do-not-touch flag before legalization, so that global_connect reaches them.
On r15's routed top, with margins of 8 ps, it routed with no violation,
and a partial sign-off run (``--only`` grid, routing, lvs, parasitics,
slack, electrical, clocks, power, ir, placement, macros) gave:

.. code-block:: text

   PASS grid, routing, lvs, parasitics, ir, clocks, power, placement, macros
   OPEN  slack   hold/func/FF: -0.004583 ns, u_spine_sum.g_column[2].g_slot[0].sum_q[1] to u_spine_sum.east_sum[1]; 16 of 15652 endpoints miss
   OPEN  electrical  slew/func/SS: 1620 pins over; worst u_tile[7]/scan_in[3] 1.726 ns (at most 0.08)
   figures: ... setup_slack_ns=0.004974 hold_slack_ns=-0.004583

The 1,620 slew misses are the new limit on a top that was built without it.

The rebuilt top
---------------

With the limit, the placement repair found 248 slew violations and added
419 buffers. The clock tree stage logged:

.. code-block:: text

   [INFO FLW-0943] Tile branch: 40 delay stages, tile registers at 764.7 ps (view insertion 275.9 ps), top registers at 774.3 ps.
   [INFO FLW-0952] Port branch west at corner slow: -17.5 ps from the other registers' mean.
   [INFO FLW-0952] Port branch west at corner fast: -8.5 ps from the other registers' mean.
   [INFO FLW-0952] Port branch east at corner slow: +13.9 ps from the other registers' mean.
   [INFO FLW-0952] Port branch east at corner fast: +13.3 ps from the other registers' mean.

It left hold at -21.8 ps after 1,625 hold buffers, all on the ingest
inputs. Global routing had no overflow, setup met the flow's 15 ps margin
and hold was -25.6 ps (TNS -2,119 ps), again on the ingest inputs, which
the resizer could not buffer without breaking setup. The top was routed in
detail with no violation.

The ECO on the rebuilt top
--------------------------

.. code-block:: text

   [INFO FLW-0960] Routed: setup 0.9 ps, hold -29.8 ps, 18 slew, 0 capacitance violations.
   [INFO FLW-0962] 129 input paths under the hold margin, 158 buffers added, 129 still short.
   [INFO FLW-0960] After input hold: setup 0.9 ps, hold -14.4 ps, 18 slew, 0 capacitance violations.
   [INFO RSZ-0038] Inserted 68 buffers in 64 nets.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   [INFO FLW-0961] 673 cells new, resized or moved; every signal net rerouted.
   [INFO FLW-0963] 0 signal nets of two pins or more have no route guide after global routing.

It routed with no violation.

Sign-off on the rebuilt top after its ECO
-----------------------------------------

.. code-block:: text

   OPEN  electrical  slew/func/SS: 2 pins over; worst u_tile[6]/cfg_valid 0.1007 ns (at most 0.08), place11205/A 0.3292 ns (at most 0.32)
   OPEN  slack   setup/func/SS: -0.014494 ns, u_tile[3]/psum[72] to u_spine_sum.g_column[3].g_slot[3].sum_q[21]; 19 of 15625 endpoints miss, by 0.06122 ns in all
                 hold/func/FF: -0.003671 ns, ingest_data[59] to u_ingest.beat_data[59]; 17 of 15652 endpoints miss, by 0.0218 ns in all
   PASS  grid, routing, lvs, parasitics, ir, clocks, power, gatesim, equiv, rtl, structure, crossings, sdc, constrained, exceptions, bench, coverage, mutants

That first run failed only on the pending rows of grid, routing, lvs,
parasitics, ir and record, which nothing failed under any more. With those
rows removed, the run that wrote the top's figures (``--record``) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1800 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sart (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Of the 19 setup misses, 5 are tile sums into the spine and 14 are ingest
inputs (down to -4.9 ps); of the 17 hold misses, 15 are ingest inputs and 2
are skid slots. The ingest inputs have no window left between setup at SS
and hold at FF. The input budgets count from the mean clock arrival at each
corner, taken at a reference register that sign-off picks per corner. On
the routed top before the ECO, timed one corner at a time, the reference
was ``u_residual.res_data_east[20]`` at 784.0 ps at SS and
``u_residual.g_line[1].word_q[45]`` at 446.4 ps at FF, both behind clock
gates, while ``u_ingest.beat_data[88]``, on the ungated west port branch,
was at 675.8 ps at SS and 503.6 ps at FF: 108 ps early at SS and 57 ps late
at FF. A buffer gives 2.2 to 2.5 times as much delay at SS as at FF (BUFx2 at LVT and RVT on this path), so the
ECO's buffers cannot close both. The ECO's own session, with both corners
loaded, takes one reference register for both, and read hold -14.4 ps where
sign-off reads -3.7 ps.

Flat timing and the other checks
--------------------------------

``make signoff-checks`` on these layouts (the ``flat-timing-case`` target
was run again after the record run, since that run emptied the sign-off
folder that the case reads): scan shift through the tile's 4
chains and the top's 37, the four-state reset simulation, the SLVT share,
the withdrawn-macro search and the floorplan checks pass, each with its
failing case. ``make check-floorplan-top`` on the rebuilt placement reports
channels of 9.972 um, a 45 um spine and 6,722 scan flops on 5 own chains
and 32 through the tiles with no problem. Flat timing:

.. code-block:: text

   FAIL sart func slow: worst setup slack -26.7 ps, 135 violating endpoints
   FAIL sart func fast: worst hold slack -7.4 ps, 6 violating endpoints
   FAIL sart shift fast: worst hold slack -7.4 ps, 4 violating endpoints
   ok   sart func slow: 0 unannotated drivers with loads, 0 partly annotated, 4746 without loads

The reciprocal path of r15 now receives 43.6 ps at the tile's pin (236 ps
in r15) and reads -26.7 ps. What is left there is the clock: the tile's
register is clocked at 707.6 ps against 762.0 ps for the top's launching
register. The top's tree aims each tile's clock pin at the top registers'
mean less the view's largest insertion (275.9 ps), and the registers on the
tile's input side arrive earlier than that largest insertion. The worst hold
in flat timing is inside ``u_tile[7]`` (``readout_address[3]``, -7.4 ps at
FF), where the tile alone has +6.4 ps.

Not run
-------

No second ECO round was run on this layout. The tile's sign-off was not run
again, since its layout did not change; only its Liberty views did.
