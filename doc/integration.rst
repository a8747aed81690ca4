Integration notes
=================

Versailles-SART is handed to chip integration as two levels: the top
``sart``, which instantiates eight copies of the hardened partition
``sart_tile``. Every view below is built by ``make`` from the repository and
the installed tools, and none is committed. The ports, registers and the
stream format are specified in the interface note.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``sart_tile``
     - ``sart``
   * - GDS
     - ``build/sart_tile/results/asap7/sart_tile/base/6_final.gds``
     - ``build/sart/results/asap7/sart/eco/6_final.gds`` (tiles merged)
   * - Abstract (LEF)
     - ``sart_tile.lef`` beside the tile's results
     - not written: the top is the last level of this block
   * - Liberty
     - ``sart_tile_slow.lib``, ``sart_tile_fast.lib``, ``sart_tile_typical.lib``
     - not written
   * - Netlist
     - ``6_final.v`` and ``sart_tile.v``
     - ``6_final.v`` beside the GDS
   * - SPEF
     - ``6_final.spef``
     - ``6_final.spef`` beside the GDS
   * - SDC
     - ``constraints/sart_tile.func.sdc``, ``constraints/sart_tile.shift.sdc``
     - ``constraints/sart.func.sdc``, ``constraints/sart.shift.sdc``

``make tile-final`` and ``make tile-views`` build the tile and its views,
``make top-final`` the top and ``make top-eco`` the top after its
timing ECO on the routed database, which is the top that is handed off,
and ``make signoff`` both levels with every
sign-off run and check. Each Liberty view is written from the routed tile
and its SPEF in a session that loads one corner only, from an SDC without
a driving cell on the clock port, so the fast view carries the fast
clock-to-output and no port driver is counted into the arcs.

The views give each input one setup and one hold figure, taken at an ideal
transition. Each input of the views therefore carries a ``max_transition``
of 80 ps, which the top's repair and its sign-off hold it to. Without it,
the r15 top drove 1,607 tile inputs above 80 ps (up to 590 ps on data and
2.3 ns on scan inputs), and flat timing read 47 ps of setup lost inside a
tile where 236 ps arrived, on paths that the views passed with 41 ps to
spare. Flat timing (``make flat-timing``) is the check that the views hold
for the design as built.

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

Clock and reset at the top
--------------------------

The tile's clock pin takes the insertion delay that its slow view gives
(285 ps in the routed view) and must be clocked that much ahead of the
registers that talk to it. The top does this with its own tile branch in
the spine. The tile's ``rst_n`` is synchronous and must come from a
register of the ``clk`` domain, one for each tile.

Test
----

The tile has four scan chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, on
``clk``. The top brings tile i's chain j to its chain 4 i + j and adds its
own chains 32 to 35 on ``clk`` and 36 on ``pclk``. Every flop inverts, so a
chain of odd length returns the pattern inverted. In ``func`` the scan
outputs carry the last flop of each chain, which has no reset, so they are
not defined after reset.
