r09: the tile signs off
=======================

The tile was rebuilt from its floorplan with the fixes of r08 (``make
tile-final`` on 8a6aaf7) and written out as views (``make tile-views``,
each corner in a session of its own, from the routed database and its
SPEF). Detailed routing went from 10,000 markers in the first pass to 0.
``signoff run signoff/sart_tile.toml`` then passed every check but one:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The tile's reset arrives registered from the top, so it has no
synchronizer whose test bypass would read ``test_mode``. The pin stays for
the tile interface and is listed under ``[[allow]]`` with that reason. The
second run:

.. code-block:: text

   SIGNOFF PASS sart_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, routed and extracted)
     - Value
   * - Setup slack, func, SS 0.63 V 100 C
     - +24.2 ps
   * - Hold slack, func, FF
     - +6.2 ps (TT +12.8 ps, SS +21.6 ps)
   * - Shift mode setup, SS
     - +3,669 ps
   * - Clock latency, skew, port skew
     - 313 ps, 61 ps, 29 ps
   * - Power (bench workload, typical)
     - 107.8 mW, of which 97.1 mW is the macros' Liberty power
   * - Static IR drop, fed over the M6 pins
     - 0.43 % (3.0 mV), share 0.6 %
   * - Cells placed, cell area, utilization
     - 32,024, 4,391 um2, 57.3 % of the core
   * - Wire length
     - 210,729 um

Utilization was 54.5 % after placement. The clock tree and its hold buffers
(about 4,000 after the tree stage) bring it to 57.3 %. Every figure through
the SRAMs rests on their typical-only Liberty, and the power and drop rest
on that Liberty's macro power, so those are estimates. The scan-shift
simulation passes on the routed netlist (``make scan-shift-tile
SCAN_NETLIST=6_final.v``: 4 chains of 1,016 to 1,017 flops), and the GDS
holds no withdrawn macro (``make check-withdrawn-gds``).
