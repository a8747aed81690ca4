r18: one ``make signoff`` from a clean checkout, release 1.0
=============================================================

Run r18 is the first ``make signoff`` run as one command, from a clean
clone of commit ff2e6b5 with an empty build folder, at the pinned thread
counts (tile 8, top 8), with ``SIGNOFF_FLAGS=--record``. It started at
02:37 UTC and ended at 07:33 UTC (4 h 56 min). The RTL is that of the freeze (504ccb0).
The tile's sign-off and the checks that read only the tile ran beside the
top's flow, and the checks that read the routed top beside the top's
sign-off. The hand-off views were then built with ``make handoff`` in the
same build folder at commit a971672, whose flow stage inputs are
those of ff2e6b5 (make ran no flow stage there).

What changed against r17
------------------------

Two changes to the top's clock tree stage, and the same measures in the
ECO (plan, Clocks, reset and test):

- The east port branch is aimed by its latest register, 5 ps after
  sign-off's mean clock arrival at SS, instead of by its mean at the mean.
- The spine adders that take the east column's tile sums get one buffer
  stage on their clock (useful skew against case 27 of the design review).

The tree stage logged, on placement parasitics:

.. code-block:: text

   [INFO FLW-0955] Sum registers of clkbuf_tiles_column25 at corner slow: 100 registers on 8 leaves, 655.2 ps before the stage, 681.5 ps after.
   [INFO FLW-0955] Sum registers of clkbuf_tiles_column25 at corner fast: 100 registers on 8 leaves, 411.3 ps before the stage, 427.6 ps after.
   [INFO FLW-0952] Port branch west at corner slow: tap delaynet_16_clk, mean -21.2 ps and latest -19.1 ps from sign-off's mean clock arrival (616.4 ps).
   [INFO FLW-0952] Port branch east at corner slow: tap clknet_tree_delay1, mean -6.5 ps and latest +0.8 ps from sign-off's mean clock arrival (616.4 ps).
   [INFO FLW-0952] Port branch west at corner fast: tap delaynet_16_clk, mean -13.7 ps and latest -11.7 ps from sign-off's mean clock arrival (399.0 ps).
   [INFO FLW-0952] Port branch east at corner fast: tap clknet_tree_delay1, mean +8.2 ps and latest +14.6 ps from sign-off's mean clock arrival (399.0 ps).

In r17 the same stage put the east branch's mean 18.2 ps late at SS.

The routed top and its ECO
--------------------------

Global routing had no overflow (13.9 % of the resources used, M7 0.01 %).
The ECO's session read on the routed top:

.. code-block:: text

   [INFO FLW-0960] Routed: setup -17.8 ps, hold -31.6 ps, 39 slew, 0 capacitance violations.
   [INFO FLW-0969] Port branch west: mean -65.9 ps at SS, -40.7 ps at FF, latest -63.2 ps at SS, -38.4 ps at FF from the mean.
   [INFO FLW-0969] Port branch west: mean -20.0 ps at SS, -12.6 ps at FF, latest -17.4 ps at SS, -10.3 ps at FF from the mean.
   [INFO FLW-0969] Port branch east: mean +11.8 ps at SS, +23.8 ps at FF, latest +21.2 ps at SS, +30.8 ps at FF from the mean.
   [INFO FLW-0958] 2 delay stages added in front of the port branch roots.
   [INFO FLW-0962] 139 input paths under the hold margin, 261 buffers added, 54 still short.
   [INFO FLW-0961] 1462 cells new, resized or moved; every signal net rerouted.

r17's ECO session read setup -32.0 ps and hold -22.3 ps at the same point,
and the east branch's mean at +23.3 ps at SS.

The tile
--------

The tile's layout came out with the same figures as r17's (same inputs at
the same thread count, apart from new procedures in the shared clock
arrival file). Its sign-off, beside the top's flow:

.. code-block:: text

   SIGNOFF PASS sart_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` is not applicable in a clone outside the project's own folder;
CI runs it. Hold between the tile's own registers is +15.8 ps at FF
(OpenSTA on r17's tile with sign-off's libraries, SPEF and SDC), so the
+6.4 ps of the tile's figure lies at a reciprocal input, whose budget is the
top's.

The top after its ECO
---------------------

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.014238 ns (at least 0), u_decoder.recip_data[105]$_DFF_P_/QN to u_tile[3]/recip_data[105]; 1 of 15625 endpoints miss, by 0.01424 ns in all
   OPEN  electrical  slew/func/SS: 2 pins over; worst place10310/A 0.3245 ns (at most 0.32), place11280/A 0.3231 ns (at most 0.32)
   FAIL  clocks  pending/*: nothing fails under the pending row sart:clocks: remove the row
   PASS  drc     3 of 3 items passed, 2965 s
   SIGNOFF FAIL sart (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, record

Port skew passes (30.2 ps, limit 45.5 ps), and so does hold at every corner
(+27.3 ps at SS, +15.5 ps at TT, +0.3 ps at FF). The run's verdict is FAIL
only because the pending list, read at the start of the run, still held
r17's port skew row. With the list renewed, a second full sign-off run on
the same layout (``signoff run signoff/sart.toml --out`` a folder of its
own, commit a971672) gave the verdict:

.. code-block:: text

   SIGNOFF OPEN sart (not signed off): 28 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt

The one setup endpoint is a broadcast register of the decoder into the east
column's tile (case 29 of the design review): its clock path shares only
the clock pin buffer with the east column's feed, and its 610 ps of data
path crosses the spine. The two slew pins lie on long wires of the ECO's
reroute.

Figures on the routed top (OpenSTA with sign-off's libraries and SDC on the
ECO's database and SPEF; on r17 the same reading equalled sign-off's
figures exactly), against r17:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - East port branch at SS: earliest, mean, latest from the mean
     - +37.6, +42.7, +50.4 ps
     - -2.9, +2.2, +10.7 ps
   * - East port branch at FF
     - +41.2, +46.5, +53.5 ps
     - +12.5, +17.9, +25.6 ps
   * - West port branch at SS
     - -25.1, -20.6, -17.6 ps
     - -30.2, -25.5, -22.1 ps
   * - East column sums into the spine, setup at SS
     - -7.7 ps
     - +0.8 ps
   * - Sequencer (from ``done``), setup at SS
     - -12.8 ps
     - +53.9 ps
   * - Image output slots, hold at FF
     - -12.7 ps
     - +9.6 ps
   * - ``image_ready``, setup at SS and hold at FF
     - +53.6 ps, -1.8 ps
     - +26.3 ps, +23.9 ps
   * - Ingest inputs, setup at SS and hold at FF
     - +2.1 ps, +10.3 ps
     - +8.9 ps, +11.7 ps

The ECO and the clock nets
--------------------------

The ECO routes every signal net again, the clock nets among them. On r17's
databases the east port branch sat at +24.2 ps (mean, SS) on the routed top
before the ECO and at +42.7 ps after it, and its feed repeaters' nets had
been rerouted with detours (the wire of ``clkbuf_ports_east_feed5`` went
from 106 to 293 segments). That is most of r17's port skew miss and of the
ECO's misjudged branch. In r18 the branch came out of the ECO earlier than
the ECO's session read it (latest +10.7 ps against +21.2 ps at SS), so the
reroute moves a branch either way. A trial ECO on r17's routed top that
keeps the clock nets' wires was started and stopped in detailed routing to
give this run's sign-off its cores, so its effect is not measured.

Own checks
----------

The run's own checks (``make signoff``, commit ff2e6b5):

.. code-block:: text

   pass  scan-shift-tile, scan-shift-case, reset-sim, reset-sim-case, check-withdrawn-case,
         check-withdrawn-gds-case, check-floorplan-tile, lane-equivalence, lane-equivalence-case
   pass  scan-shift-top, slvt-share, slvt-share-case, check-withdrawn, check-withdrawn-gds,
         check-floorplan-top, floorplan-figures-case
   FAIL  flat-timing
   pass  flat-timing-case
   FAIL  boundary-correlation
   pass  boundary-correlation-case
   failed: flat-timing boundary-correlation
   make: *** [Makefile:384: signoff] Error 1

Flat timing in the run counted the port budgets from a mean over every
register of both levels:

.. code-block:: text

   FAIL sart func slow: worst setup slack -15.6 ps, 26 violating endpoints
   ok   sart func fast: worst hold slack 0.2 ps, 0 violating endpoints
   ok   sart shift slow: worst hold slack 32.7 ps, 0 violating endpoints
   ok   sart shift fast: worst hold slack 0.2 ps, 0 violating endpoints

22 of the 26 endpoints were ingest inputs (up to -4.7 ps). Run again on the
same databases at commit 7f64b3c, which takes the reference register that
the top's sign-off names:

.. code-block:: text

   FAIL sart func slow: worst setup slack -15.6 ps, 4 violating endpoints
   u_tile[3]/recip_write_data[105]$_DFF_P_/D                 -15.6 (VIOLATED)
   u_spine_sum.g_column[3].g_slot[1].sum_q[23]$_DFF_P_/D     -12.6 (VIOLATED)
   u_spine_sum.g_column[3].g_slot[2].sum_q[23]$_DFF_P_/D      -5.0 (VIOLATED)
   u_spine_sum.g_column[3].g_slot[1].sum_q[20]$_DFF_P_/D      -3.0 (VIOLATED)

The east column's sums read +0.8 ps in sign-off through the tile's view and
-12.6 ps flat: the view is optimistic there, as the boundary correlation
shows:

.. code-block:: text

   FAIL sart slow setup hier: 34 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 13.4 ps
   FAIL sart fast hold hier: 30 of 40 boundary paths more than 2.0 ps better in the hierarchical view, at most 8.5 ps

r17 read 15.9 ps and 7.7 ps.

Hand-off views
--------------

``make handoff`` in the r18 build folder at commit a971672 rebuilt no flow
stage (its dry run listed only hand-off commands and left every stage stamp
as it was). The top's views were calibrated at the ports:

.. code-block:: text

   calibrate_view: setup moved at 295 ports of sart_slow, by up to 144.17 ps (apb_pready), margin 2 ps
   calibrate_view: hold moved at 306 ports of sart_slow, by up to 221.07 ps (image_data[125]), margin 12 ps
   calibrate_view: setup moved at 306 ports of sart_fast, by up to 93.09 ps (apb_pready), margin 2 ps
   calibrate_view: hold moved at 306 ports of sart_fast, by up to 158.09 ps (image_data[125]), margin 12 ps

``make handoff-compare`` against the top's sign-off of this run passed, and
its case failed as it must:

.. code-block:: text

   compare_top_view: 587 port checks of .../handoff/sart_slow.lib read no better than sign-off, 74 have no path in either
   failed as it must: FAIL compare_top_view: 132 of the comparisons fail; ...

The closest port is 0.95 ps under sign-off, in hold at ``image_data[125]``,
and every setup check is at the 2 ps margin or below. r17's slow view had
failed 582 of these checks. The hold margin of 12 ps was chosen on r17's
databases, so this run is its first test.

What was not run
----------------

- ``signoff run --release``, since the top does not sign off.
- The trial ECO that keeps clock wires (stopped, see above).
- A second ECO round on sign-off's parasitics.
