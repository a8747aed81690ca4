Integration notes
=================

Versailles-SART is handed to chip integration as two hardened levels: the
top ``sart``, which instantiates eight copies of the partition
``sart_tile``. The chip carries four ``sart`` engines, so it reads the top
as a macro through the views below. Every view is built by ``make`` from the
repository and the installed tools, and none is committed. The ports,
registers and the stream format are specified in the interface note.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``
with a manifest (``manifest.tsv``) that gives each file's size, SHA-256 and the
database it came from.

.. list-table::
   :header-rows: 1

   * - View
     - ``sart_tile``
     - ``sart``
     - How it is made
   * - GDS
     - ``sart_tile.gds``
     - ``sart.gds``, the tiles merged
     - the flow's GDS stage; the top's is that of its ECO
   * - Abstract
     - ``sart_tile.lef``, pins on M5, VDD and VSS on M6
     - ``sart.lef``, pins on M4, VDD and VSS on M9
     - ``write_abstract_lef`` on the routed database; the supply straps of
       the named layer become pins where the abstract has none
   * - Liberty
     - ``sart_tile_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - setup views ``sart_slow.lib``, ``_fast.lib``, ``_typical.lib``, and
       hold views ``sart_slow_hold.lib``, ``_fast_hold.lib``,
       ``_typical_hold.lib``
     - ``write_timing_model`` in a session that loads one corner only, on
       the routed database with its SPEF and propagated clocks, from an SDC
       without a driving cell; each input's setup and hold are then timed
       again under sign-off's derates and the larger figure is kept. The
       top's model is then timed at every port through a wrapper and
       through the routed block under ``sart.func.sdc``, and moved where
       it reads better, with 2 ps of margin for setup and 12 ps for hold
       (``flow/sart/calibrate_view.tcl``)
   * - Netlist
     - ``sart_tile.v``, ``sart_tile_physical.v``
     - ``sart.v``, ``sart_physical.v``
     - the flow's final netlist without physical cells, and one with every
       cell and the supply connections
   * - SPEF
     - ``sart_tile.spef``
     - ``sart.spef``
     - the flow's extraction; the kit has one set of RC rules, which
       serves every corner
   * - SDC
     - ``sart_tile.func.sdc``, ``.shift.sdc``
     - ``sart.func.sdc``, ``.shift.sdc``
     - the project's constraints by mode, and the flow's final SDC

The other make targets are ``make tile-final`` and ``make tile-views``
(the tile and the views the top is built on), ``make top-final`` (the top
to GDS), ``make top-eco`` (the timing ECO on the routed top, which is the
top that is signed off and handed off) and ``make signoff`` (both levels
from a clean checkout with every sign-off run and check).

The Liberty views read each SRAM through its typical-only Liberty, so every
arc through a macro is an estimate. The same holds for the power figures
below.

A Liberty timing model has one arc from the clock to each output, so one
view cannot hold both the latest path, which setup needs, and the earliest,
which hold needs. The chip must therefore read the top's setup view for max
paths and its hold view for min paths (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``). In the setup view each output arc carries the
block's latest path and each input check the larger of the model's and the
block's own figure under OCV. In the hold view each output arc carries the
earliest path. ``make handoff-compare`` holds both slow views to the top's
sign-off at every port; in run r22e all 586 port checks read no better
than sign-off, the closest 1.64 ps under it in hold at ``image_data[71]``
(r18: 587 checks, closest 0.95 ps).

The tile's views keep one arc a pin and are read only by the top's flow.
How closely they follow flat timing at the tile boundary is given under
Clock below. The top's sign-off and flat timing (``make flat-timing``) are
the figures of record inside ``sart``.

Withdrawn views and their replacements
--------------------------------------

The SRAM release withdraws the 256x128 single-port macro. The technology
set-up (``make platform``) copies the platform to ``build/platform/asap7``
without it, and every level reads only that copy.

.. list-table::
   :header-rows: 1

   * - Withdrawn view
     - Replacement
   * - ``lef/fakeram_256x128.lef``
     - ``lef/fakeram_256x64.lef``, two macros side by side for each
       withdrawn one
   * - ``lib/NLDM/fakeram_256x128.lib``
     - ``lib/NLDM/fakeram_256x64.lib``
   * - ``verilog/fakeram_256x128.v``
     - ``models/fakeram_256x64.sv``, the project's own model (the shipped
       256x64 model ORs writes into the old word)
   * - references in the platform's own files
     - removed from the copy, and the copy is checked to name the macro
       nowhere

The image store and the column-reciprocal buffers keep the original
organization: each 256 x 128-bit bank is a pair of 256x64 macros sharing
address and control, with the bank select on address bit 8, so the address
map and the one-cycle read are unchanged. ``make check-withdrawn`` and
``make check-withdrawn-gds`` search every netlist, DEF and GDS for the
withdrawn name.

Clock
-----

``clk`` and ``pclk`` enter on the west edge. The top's own clock tree
starts at a buffer beside the ``clk`` pin, and the chip's tree must deliver
the edge at that pin no slower than the BUFx2 that the SDC assumes, within the views' max_transition of 60 ps. The insertion
delay at the ``clk`` pin is given by the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of each corner's Liberty view.

.. list-table:: Clock insertion at the ``clk`` pin (run r18)
   :header-rows: 1

   * - Corner
     - ``sart`` registers, mean; range in the Liberty view
     - ``sart_tile`` port registers, mean
   * - SS
     - 618.0 ps (sign-off); Liberty 328.4 to 727.3 ps
     - 264.9 ps
   * - TT
     - 482.2 ps (sign-off); Liberty 258.8 to 578.7 ps
     - 205.8 ps
   * - FF
     - 405.7 ps (sign-off); Liberty 220.7 to 496.0 ps
     - 172.4 ps

The table was not taken again on later runs; the Liberty views that
``make handoff`` writes carry each run's own arcs (r22e: ``min_clock_tree_path``
324.3 ps and ``max_clock_tree_path`` 716.7 ps on the rising edge at SS).

``pclk`` reaches its 75 registers in 54.9 to 59.5 ps at SS (run r17). The port
budgets count from the registers' mean clock arrival, so the chip
balances its tree to the mean at the ``clk`` pin plus the figure above, at
each corner. The tile's figure is the mean latency of its port registers
with sign-off's late derate, which the tile's views write beside each model
(``sart_tile_<corner>.insertion``). The top aims each tile's clock pin at
it.

The tile's views are written for a clock-pin transition of 56.0 ps at SS,
46.0 ps at TT and 36.5 ps at FF, the slowest and fastest edges that r19's
routed top gave its eight tile clock pins (45.7 to 56.0 ps at SS, 36.5 to
49.0 ps at FF), so that each view is pessimistic for the check that its
corner decides. A top that uses the views keeps every tile clock pin at or
below 56.0 ps at SS and at or above 36.5 ps at FF, which ``make
boundary-correlation`` checks on the routed top. The views time each
input's setup check at the 80 ps transition limit and its hold check at an
ideal edge, and the fast view's clock-to-output arcs follow the earliest
path to each output. Written so from the tile of r18, they read every one
of the 40 worst boundary paths each way within 0.3 ps (setup at SS) and
1.4 ps (hold at FF) of flat timing on r20's routed top, where the views
written at an ideal edge read r19's up to 15.3 and 8.1 ps better (``make
boundary-correlation``, runs r19 and r20). At the inputs they are
pessimistic: up to 18.3 ps in setup, taken at the 80 ps limit, and 4.9 ps
in hold (run r20). With the slower edge the tile's port registers read a
mean insertion of 278.5 ps at SS, 214.5 ps at TT and 177.7 ps at FF in
these views, against the table's r18 figures, at which r20's top was
still aimed. On the routed tops of r21 and r22 the tree drove three tile
clock pins at up to 58.2 and 59.3 ps at SS, above the slow view's 56.0 ps,
an open item. Flat timing, which these figures compare with, reads copies
of sign-off's SPEFs in which the coupling capacitors on the tile boundary
are grounded on their own net's node (``scripts/flat_spef.py``): OpenSTA
drops them when it reads a tile's SPEF under its instance path, and
without them flat timing read the tiles' image outputs' hold at FF up to
25.7 ps worse than the fast view on r21's and r22's tops. With them, on
r22e's top, the views read the 40 worst boundary paths each way within
0.3 ps (setup at SS) and 1.4 ps (hold at FF) of flat timing. The fast view
carries each output's net as the pin's capacitance and loads its arc with
it as a lump, which reads the hold of ``img_data[89]`` of ``u_tile[4]``
5.4 ps pessimistic (r22).

Port budgets
------------

The budgets are those of the specification. Each counts from the mean clock
arrival at the top's registers, and the hold budget is 0 at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay outside the block
   * - ``ingest_valid``, ``ingest_data[127:0]``, ``ingest_ready``
     - west
     - ``clk``
     - 590 ps
   * - ``image_ready``, ``image_valid``, ``image_data[127:0]``,
       ``image_last``
     - east
     - ``clk``
     - 410 ps
   * - ``done``
     - east
     - ``clk``
     - 455 ps
   * - APB (``apb_*``)
     - west
     - ``pclk``
     - 4 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - west in, east out
     - ``clk``, ``pclk`` (chain 36)
     - a quarter of the period

Inputs are timed as driven by a BUFx2_ASAP7_75t_R. The top's Liberty views
give each input the largest transition that this cell gives into the
input's own load at that corner as its ``max_transition``. Every input of
the tile's views carries 80 ps.

Power and IR drop
-----------------

The static IR-drop limit of 2.5 % per rail is shared out between the
levels, since their drops add: 0.6 % inside a tile and 1.9 % in the top's
grid down to the tile's pins.

.. list-table::
   :header-rows: 1

   * - Level
     - IR-drop share
     - Measured
     - Power of the workload
   * - ``sart_tile``
     - 0.6 %
     - 0.45 % (r18)
     - 107.9 mW (r18)
   * - ``sart``
     - 1.9 %
     - 0.84 % (r18)
     - 869.5 mW with the eight tiles (r18)

The top's figure holds for the feed that sign-off modelled, which the chip
must give each engine: VDD and VSS bumps each on a 40 um square grid with
16 um pads, the VSS grid offset by 20 um in x and y, the pattern centred on
the die, and each pad meeting the M9 straps beneath it (about 7.9 mA a bump
by the plan's estimate).

The power is that of the bench's sustained workload, with the SRAMs at
3 mW for each 256x64 macro and 2 mW for each ray bank as the specification
assumes. It rests on the typical-only SRAM Liberty and is an estimate.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Alone, it
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running
     - returns the engine to idle; the APB side reads STATUS.CLK_RESET as
       1 and keeps the configuration
   * - ``presetn``
     - ``pclk``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running
     - returns the APB registers to their reset values; the ``clk`` side
       finishes its run on the configuration it copied at START

Both are synchronized inside. No port accepts a transfer while the logic
behind it is in reset. The interface note gives the full behaviour and the
first access after each reset. Inside the top each tile takes a registered
copy of the ``clk`` domain's reset.

Test
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to 31 (tile t, chain j is 4 t + j)
     - ``clk``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 1,016 or 1,017 flops
   * - 32 to 35
     - ``clk``
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 1,660 to 1,665 flops
   * - 36
     - ``pclk``
     - ``scan_in[36]``, ``scan_out[36]``
     - 75 flops

In shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz
and both resets are held high. Every flop inverts, so a chain of odd length
returns its pattern inverted. Each ``scan_out`` of ``sart`` is its chain's
last flop ANDed with ``scan_en``, so it reads 0 in ``func`` from the first
cycle after power-up. Inside the top, the tiles' own ``scan_out`` pins are
ungated and unknown until the last flop of the chain is first loaded.
