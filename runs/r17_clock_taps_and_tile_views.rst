r17: tile views with OCV at their inputs, the top's clock taken from its tree, and a rebuild of both levels
===========================================================================================================

Both levels were rebuilt from an empty build folder on this machine: the
tile at eight threads from the RTL of 504ccb0 with the flow as of commit
d989d9b, and the top at eight threads, from synthesis on the new tile views
to GDS, followed by its ECO. The databases of r16 were not available here,
so r16's figures below come from its record and its logs as committed.

What r16 left and why
---------------------

r16 missed setup at SS by 14.5 ps on five tile sums into the spine and on
the ingest inputs, hold at FF by 3.7 ps on the ingest inputs, and flat
timing by 26.7 ps (setup) and 7.4 ps (hold). Its tree stage logged:

.. code-block:: text

   [INFO FLW-0943] Tile branch: 40 delay stages, tile registers at 764.7 ps (view insertion 275.9 ps), top registers at 774.3 ps.

The tile branch, the register tree and both port branches left the clock
net at the pin buffer, so a path between a tile and the spine paid OCV on
both whole clock paths: 0.05 x (764.7 + 774.3) = 77 ps at SS. The port
branches were fed through 80 um wires with few cells, which scale less with
corner than the gated tree, and the ingest registers sat 108 ps early at SS
and 57 ps late at FF against the budgets' reference.

A second cause sat in the tile's views. ``write_timing_model`` sets the
derates aside, and the top's derates reach a model's delay arcs but not its
setup and hold checks. Timed against the tile's own sign-off at its ports,
the view read the inputs up to 25 ps better in setup and 26 to 41 ps better
in hold. This is the optimism that flat timing found.

What changed
------------

- Tile views (``flow/sart_tile/timing_model.tcl``). After the model is
  written, each input is timed again under sign-off's 5 % derates (10 % on
  the SRAMs) from an input delay of 0, and each check keeps the larger
  figure. At SS 1,100 checks rose, the data inputs' by 14 to 24 ps (median
  20 ps). The view writer also puts the tile's port-register insertion
  beside each model: 264.9 ps at SS, 205.8 ps at TT and 172.4 ps at FF, with
  the late derate. It is taken after the model is written, because a timing
  update before ``write_timing_model`` left the outputs' 5 fF in the
  clock-to-output arcs (15 ps).
- Top clock (``flow/sart/post_cts.tcl``). Each column buffer is fed from a
  tap inside the register tree, chosen by the clock path it leaves common
  with the column's own partner registers, through repeaters every 80 um.
  The port branches are fed from the ungated tree net nearest their roots
  and aimed at sign-off's own mean clock arrival. The plan, section Clocks,
  reset and test, gives the rules, and the design review cases 26 to 33
  the faults found in them.
- ECO (``flow/eco.tcl``). The port budgets count from the register nearest
  the mean at FF among those not early at SS, since one session holds both
  corners and OpenSTA keeps one reference pin a port.
- Scan outputs. Each ``scan_out`` of the top is gated with ``scan_en``.

The tree stage
--------------

The first tree of this run put the east column's tiles 65 ps after their
partners, with the tap at the clock pin buffer: its feed runs 490 um at
about 0.6 ps/um at SS, not the 0.35 ps/um assumed. The register tree's
roots are now delayed when no tap reaches a column in time, and the tree
was built again:

.. code-block:: text

   [INFO FLW-0941] Column 25: 246 of 501 partner registers its own.
   [INFO FLW-0945] 3 delay stages in front of the 1 roots of the register tree.
   [INFO FLW-0943] Column buffer clkbuf_tiles_column25 at corner slow: tap clknet_port, tile pins at 373.3 ps, 246 partner registers at 648.8 ps.
   [INFO FLW-0943] Column buffer clkbuf_tiles_column25 at corner fast: tap clknet_port, tile pins at 260.3 ps, 246 partner registers at 409.4 ps.
   [INFO FLW-0943] Column buffer clkbuf_tiles_column18 at corner slow: tap clknet_0_clk, tile pins at 374.9 ps, 246 partner registers at 650.6 ps.
   [INFO FLW-0943] Column buffer clkbuf_tiles_column11 at corner slow: tap clknet_1_0_0_clk, tile pins at 407.0 ps, 246 partner registers at 676.4 ps.
   [INFO FLW-0943] Column buffer clkbuf_tiles_column4 at corner slow: tap net13342, tile pins at 406.3 ps, 246 partner registers at 664.0 ps.
   [INFO FLW-0952] Port branch west at corner slow: tap delaynet_16_clk, -21.8 ps from sign-off's mean clock arrival (617.0 ps).
   [INFO FLW-0952] Port branch west at corner fast: tap delaynet_16_clk, -14.0 ps from sign-off's mean clock arrival (399.4 ps).
   [INFO FLW-0952] Port branch east at corner slow: tap clknet_tree_delay1, +18.2 ps from sign-off's mean clock arrival (617.0 ps).
   [INFO FLW-0952] Port branch east at corner fast: tap clknet_tree_delay1, +23.5 ps from sign-off's mean clock arrival (399.4 ps).

With the tile's 264.9 ps the tiles' port registers sit within 11 ps of their
partners at SS in every column. At FF the east column is 23 ps late and the
others 7 to 12 ps. The mean register latency fell from 774 ps (r16) to
617 ps at SS. The west port branch now moves by 8 ps between SS and FF
against sign-off's mean, where r16's moved by 165 ps on the routed top.
The three columns west of the east one tap the tree below the clock pin
buffer. The east column still shares only the pin buffer with its
partners (design review case 27).

The tile
--------

The tile's layout is the same as r15's (same inputs, same thread count).
Its sign-off gave SIGNOFF PASS with 30 checks passed, the three planted
faults among them:

.. code-block:: text

   figures: ... power_mw=107.87 period_ns=0.909 setup_slack_ns=0.02002 hold_slack_ns=0.006444 timed_endpoints=18491 ...
   SIGNOFF PASS sart_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The routed top before the ECO
-----------------------------

The top routed with no overflow in global routing and no violation left in
detailed routing. A timing-only sign-off run on it (``signoff run
signoff/sart.toml -D variant=base --only timing``) read:

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.032047 ns (at least 0), u_tile[7]/psum[48] to u_spine_sum.g_column[3].g_slot[2].sum_q[22]$_DFF_P_/D; 7 of 15625 endpoints miss
                 hold/func/FF: -0.023983 ns (at least 0), g_tile_reset[3].u_copy.rst_n_out$_DFF_P_/QN to u_image_out.slot_data[1][2]$_DFFE_PP_/SI; 155 of 15652 endpoints miss
   OPEN  electrical  slew/func/SS: 57 pins over; worst u_tile[3]/recip_data[29] 0.4012 ns (at most 0.08)
                 port_buffers: 37 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  clocks  port_skew/func/SS/clk: 0.066099 ns (at most 0.04545), u_ingest.beat_data[4]$_DFF_P_/CLK at 0.5507, mean 0.6168; 130 of 393 port registers over
   FAIL  exceptions  1 of 18 exceptions match no path in any mode: set_false_path at constraints/sart.func.sdc:116

The setup miss is in the east column (case 27 of the design review): its
tiles share only the clock pin buffer with the spine adders. It is 18 ps
worse than r16's -14.5 ps after its ECO, and this routed top had not had its
ECO yet. The west port branch, aimed 25 ps early on placement parasitics,
sat 66 ps early at SS once routed, past the 45.5 ps limit. The scan output
gates drive their ports directly, and the ``scan_out`` setup exception
matches nothing in sign-off's ``func`` mode, where the gates tie the ports
low.

Fixes, all in the ECO or the SDC, so that the routed top was kept:

- The ECO gives every output port driven by something other than a buffer
  a BUFx2 beside the port (47 ports: the 37 scan outputs and 10 constant
  APB read bits).
- The ECO measures each port branch on the routed SPEF, as sign-off does
  (midway between early and late arrival, against the mean of all
  registers), and adds delay stages in front of its root.
- The ``scan_out`` setup exception is read only in the flow, which leaves
  ``scan_en`` free. The flow's constraints are unchanged by this, so the
  routed top's stage stamps were adopted again rather than rebuilt.

ECO correlation
---------------

The ECO's own session now read the routed top as sign-off did:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO session (FLW-0960, routed)
     - sign-off (``-D variant=base``)
   * - setup at SS
     - -32.0 ps
     - -32.0 ps
   * - hold at FF
     - -22.3 ps
     - -24.0 ps

In r16 the ECO's session read input hold 10.7 ps worse than sign-off, with
one reference register for both corners. It now takes the register nearest
the mean at FF that is not early at SS:

.. code-block:: text

   [INFO FLW-0966] Port budgets of clk count from u_residual.g_line[4].word_q[64]$_DFF_P_/CLK: +0.5 ps from the mean at FF, +6.4 ps at SS.
   [INFO FLW-0966] Port budgets of pclk count from u_apb.frame_error_q$_SDFF_PN0_/CLK: -0.0 ps from the mean at FF, +0.0 ps at SS.
   [INFO FLW-0960] Routed: setup -32.0 ps, hold -22.3 ps, 57 slew, 0 capacitance violations.
   [INFO FLW-0968] 47 output ports given a buffer.
   [INFO FLW-0969] Port branch west: -61.4 ps at SS, -36.5 ps at FF from the mean.
   [INFO FLW-0969] Port branch west: -38.6 ps at SS, -22.4 ps at FF from the mean.
   [INFO FLW-0969] Port branch west: -15.6 ps at SS, -8.4 ps at FF from the mean.
   [INFO FLW-0969] Port branch east: +23.3 ps at SS, +32.4 ps at FF from the mean.
   [INFO FLW-0958] 2 delay stages added in front of the port branch roots.
   [INFO FLW-0960] After port buffers and branch aim: setup -32.0 ps, hold -24.3 ps, 57 slew, 0 capacitance violations.
   [INFO FLW-0962] 141 input paths under the hold margin, 296 buffers added, 75 still short.
   [INFO FLW-0960] After input hold: setup -32.0 ps, hold -22.3 ps, 57 slew, 0 capacitance violations.
   [INFO FLW-0961] 1645 cells new, resized or moved; every signal net rerouted.
   [INFO FLW-0963] 0 signal nets of two pins or more have no route guide after global routing.

The first ECO run was stopped before its reroute once the base run above
had shown the port buffer and port skew failures, and the ECO was run again
with both fixes. After it, the top's exported netlist still had 42 internal
nets named like a port (the nets that the scan output gates and the new
port buffers had moved the ports off), which ``write_verilog`` shorted to
the ports. ``flow/eco_net_names.tcl`` renames them. It now ends the ECO's
script, and for this run it was applied to the ECO's result before the
final stage, after which the ECO's stage stamp was adopted.

The top after the ECO
---------------------

Full sign-off run on the ECO's layout, with ``--record``:

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.012783 ns (at least 0), u_image_out.done$_SDFF_PN0_/QN to u_sequencer.phase[2]$_SDFFE_PN0P_/D; 5 of 15625 endpoints miss, by 0.04758 ns in all
                 hold/func/FF: -0.012701 ns (at least 0), u_image_out.g_entry[6].word_q[91]$_DFF_P_/QN to u_image_out.slot_data[0][91]$_DFFE_PP_/D; 80 of 15652 endpoints miss, by 0.2925 ns in all
   OPEN  electrical  slew/func/SS: 4 pins over; worst u_tile[6]/cfg_lane[3] 0.1432 ns (at most 0.08), place10310/A 0.354 ns (at most 0.32)
   FAIL  clocks  port_skew/func/SS/clk: 0.050354 ns (at most 0.04545), u_image_out.slot_last[1]$_SDFFE_PN0P_/CLK at 0.6621, mean 0.6118; 33 of 393 port registers over
                 port_skew/func/TT/clk: 0.054918 ns (at most 0.04545), u_image_out.slot_full[0]$_SDFFE_PN0P_/CLK at 0.5317, mean 0.4768; 206 of 393 port registers over
                 port_skew/func/FF/clk: 0.053481 ns (at most 0.04545), u_image_out.slot_full[0]$_SDFFE_PN0P_/CLK at 0.4541, mean 0.4007; 187 of 393 port registers over

The run with ``--record`` read the pending list before its clocks row was
added and ended SIGNOFF FAIL on clocks. A second full run on the same
layout, after the row was added, gave the verdict of record:

.. code-block:: text

   SIGNOFF OPEN sart (not signed off): 28 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

The misses sit on the east port branch and in the east column. Three of the
five setup endpoints are the sequencer's phase bits, and the worst path is
launched by ``u_image_out.done`` on that branch at 704.7 ps and captured in
the sequencer at 575.9 ps. The hold misses run from the image entry
registers (363 ps at FF, behind their clock gate) into the branch's output
slots (476 ps). The ECO aimed the branch by its mean, which it read 23 ps
after the mean at SS and 32 ps at FF, while sign-off holds every port
register to 45.5 ps, and the branch's latest registers are 50.4 ps late at
SS, 54.9 ps at TT and 53.5 ps at FF. The
other two setup endpoints are tile sums of the east column into the spine,
at -7.7 ps and -5.3 ps, where r16 missed by 14.5 ps after its ECO and this
top by 32.0 ps before its ECO. The same path class in the west column
(``u_tile[0]`` into column 0) has +47.4 ps.

The ingest window
-----------------

Timed from sign-off's own netlist and parasitics (OpenSTA, ``get_property
slack_max`` at SS and ``slack_min`` at FF on each ingest input, sign-off's
libraries and the func SDC):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup at SS
     - Worst hold at FF
     - Narrowest window (setup + hold on one pin)
   * - r16
     - -4.9 ps (14 inputs under 0)
     - -3.7 ps (15 inputs under 0)
     - under 0
   * - r17
     - +2.5 ps (``ingest_valid``)
     - +9.3 ps (``ingest_data[94]``)
     - +19.4 ps

Non-common clock latency
------------------------

From the clock-expanded paths of sign-off's reports, the clock
reconvergence credit gives the common part (credit = 10 % of the common
latency at 5 % OCV each way):

.. list-table::
   :header-rows: 1

   * - Path class
     - r16
     - r17
   * - tile sum into the spine, east column (SS setup)
     - common: the pin buffer only; about 765 + 774 ps not common (FLW-0943)
     - tile pin at 405.8 ps, capture 565.0 ps, credit 7.0 ps (70 ps
       common); slack -7.7 ps
   * - tile sum into the spine, west column (SS setup)
     - as above
     - tile pin at 407.5 ps, capture 599.1 ps, credit 30.9 ps (309 ps
       common); slack +47.4 ps
   * - worst setup path (SS)
     - 
     - launch 704.7 ps, capture 575.9 ps, credit 10.7 ps (107 ps common)
   * - worst hold path (FF)
     - 
     - launch 362.9 ps, capture 475.6 ps, credit 5.6 ps (56 ps common)

Flat timing
-----------

``make flat-timing`` on both final netlists with sign-off's own SPEF:

.. code-block:: text

   FAIL sart func slow: worst setup slack -18.1 ps, 105 violating endpoints
   ok   sart func slow: worst hold slack 24.4 ps, 0 violating endpoints
   ok   sart func fast: worst setup slack 117.4 ps, 0 violating endpoints
   FAIL sart func fast: worst hold slack -12.7 ps, 79 violating endpoints
   ok   sart shift slow: worst setup slack 4244.6 ps, 0 violating endpoints
   ok   sart shift slow: worst hold slack 33.4 ps, 0 violating endpoints
   ok   sart shift fast: worst setup slack 4561.9 ps, 0 violating endpoints
   FAIL sart shift fast: worst hold slack -5.9 ps, 3 violating endpoints

.. list-table::
   :header-rows: 1

   * - Run
     - func setup at SS
     - func hold at FF
     - Where
   * - r16
     - -26.7 ps, 135 endpoints
     - -7.4 ps
     - reciprocal inputs of the tiles; hold inside ``u_tile[7]``
   * - r17
     - -18.1 ps, 105 endpoints
     - -12.7 ps, 79 endpoints
     - east-column tile sums (-18.1, -15.3 ps), the sequencer from the east
       port branch (-12.8 ps), ingest inputs (to -11.4 ps); hold on the east
       port branch's output slots; no miss inside a tile

The reciprocal inputs and the hold inside a tile no longer miss. The east
column's sums read 10.4 ps worse flat than through the views. The ingest
inputs read up to 13.9 ps worse flat, because in the flat view the port
budgets count from the mean of all registers, the tiles' included.

Hierarchical against flat at the tile boundary
----------------------------------------------

``make boundary-correlation`` times the 20 worst boundary paths each way
through the tile views and flat, on sign-off's own netlists and SPEF. Its
table is runs/r17_boundary_correlation.rst.

.. list-table::
   :header-rows: 1

   * - Class
     - View better than flat by
     - Paths over 2 ps
     - Cause
   * - setup at SS, top to tile
     - -0.4 to 15.9 ps
     - 17 of 20
     - one scalar setup figure per input, taken at an ideal transition
       (the ECO took the worst input slew from 401 ps to under 80 ps, and
       with it the worst difference from 66.1 ps on the routed top before
       the ECO)
   * - setup at SS, tile to top
     - 10.0 to 13.5 ps
     - 20 of 20
     - the views assume an ideal clock edge at the tile's clock pin; the
       top gives 46 to 56 ps, and the tile's first clock buffer is 12 to
       13 ps slower for it
   * - hold at FF, top to tile
     - -8.4 to 4.3 ps
     - 7 of 20
     - as for setup
   * - hold at FF, tile to top
     - 6.6 to 7.7 ps
     - 20 of 20
     - one clock-to-output arc a pin, which holds the latest path (221.9
       ps), where the earliest is 210.4 ps

The inputs' OCV, which made the r16 views read up to 41 ps better in hold,
is now in the views: timed alone with sign-off's derates, the tile gives
exactly the views' input checks. What is left needs the views written with
the clock-pin transition that the top delivers, and separate early and late
clock-to-output arcs, in a next run.

Hand-off views
--------------

``make handoff`` wrote both levels' views into ``build/handoff`` with its
manifest: GDS, LEF (tile pins on M6, top pins on M7, supplies on M6 and M9),
Liberty for SS, TT and FF in one session each, netlists with and without
physical cells, one SPEF a level (the kit's one RC corner) and the SDC of
each mode. The top's views limit every input to 60 ps (the BUFx2 that the
SDC assumes), and its slow view raised 780 input checks under OCV by up to
237 ps (``scan_en``). ``make handoff-compare`` holds the top's slow view to the top's own
sign-off at its ports, and fails: 656 comparisons read better in the view.
At the ingest inputs the view is 0.4 to 5.7 ps better in setup and -0.5 to
4.3 ps in hold, at the image outputs 7.3 to 9.0 ps better in setup and 123
to 194 ps better in hold, and at ``done`` 7.6 ps and 17.5 ps. The output
hold figures come from the one clock-to-output arc a pin, which holds the
latest path, and the setup figures from the ideal clock edge at the view's
clock pin, as at the tile. 74 of the failures are APB write-data bits that
no register reads, which neither view nor sign-off times; the script counts
them as failures, which is a fault of the script.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-tile``, ``scan-shift-top``, ``scan-shift-case``
     - pass: 4 tile chains, 37 top chains through the gated outputs
   * - ``reset-sim``, ``reset-sim-case``
     - pass
   * - ``slvt-share``, ``slvt-share-case``
     - pass: tile 8.2 %, top 10.47 %, block 8.48 %
   * - ``check-withdrawn``, ``check-withdrawn-gds`` and their cases
     - pass
   * - ``check-floorplan-tile``, ``check-floorplan-top``,
       ``floorplan-figures-case``
     - pass
   * - ``lane-equivalence``, ``lane-equivalence-case``
     - pass
   * - ``handoff-compare``
     - FAIL (above)
   * - ``flat-timing``, ``flat-timing-case``
     - FAIL (above); the case fails as it must
   * - ``boundary-correlation``, ``boundary-correlation-case``
     - FAIL (above); the case fails as it must

What was not run
----------------

- ``make signoff`` as one command from a clean checkout. The stages were run
  one by one from an empty build folder; the top's clock stage was run three
  times and its ECO twice, as described above, and the stage stamps of the
  routed top and the ECO were adopted after changes that leave their
  results as they are (the flow-only SDC exception and the renamed nets).
- A second ECO round on sign-off's parasitics, which the east port branch
  and the four slew pins need.
- ``signoff run --release``, since neither the top nor flat timing passes.
