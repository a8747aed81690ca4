r07: the tile's clock tree
==========================

The first tree came from the stock settings on the stitched tile (four
chains of 1,016 to 1,017 flops). The tree builder put the SRAMs and the
54 clock gates on one macro tree and the registers on another, and the
registers' arrivals spread over 162 ps at the slow corner. The SRAMs landed
at 411 to 484 ps, later than most registers (366 to 469 ps), which is the
wrong way round for their 50 ps hold, and the repair after the tree added
5,752 hold buffers. Setup missed by 149 ps at one clock gate:

.. code-block:: text

   Startpoint: recip_valid (input port clocked by clk)
   Endpoint: u_gate_recip.u_icg (rising clock gating-check end-point clocked by clk)
        545.4  967.4 ^ input external delay
         98.0 1140.4 ^ _45028_/Y (OR2x2_ASAP7_75t_SL)
          2.1 1086.6 ^ u_gate_recip.u_icg/CLK (ICGx1_ASAP7_75t_R)
               -149.0   slack (VIOLATED)

The gate sits at the root of its own branch, 335 ps ahead of the registers'
mean, and its enable came straight from a pin whose budget counts from that
mean. The configuration gate had the same structure. Both gates were
removed: the two wide input registers now load every cycle and are read
only under their registered strobe, which the bench confirms (design and
bench pass, 9,008 cycles a subset).

The SRAMs now have a branch of their own (``flow/sart_tile/post_cts.tcl``).
A single buffer for each row of macros gave 190 to 330 ps of slew on the
ray-bank row, because every clock pin takes 25 fF, so each macro got a leaf
buffer of its own. Delay stages go in at the clock pin until the macros sit
about 80 ps ahead of the registers' mean.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, flow's placement estimate)
     - stock tree
     - SRAM branch, gates removed
   * - Register arrivals
     - 366 to 469 ps
     - mean 356.7 ps
   * - SRAM arrivals
     - 411 to 484 ps
     - mean 279.2 ps (one delay stage)
   * - Setup after repair
     - -99.7 ps, one clock gate
     - +0.46 ps
   * - Hold buffers
     - 5,752
     - 3,245

The remaining hold buffers serve mostly scan paths between flops on
different gated branches, whose arrivals the tree builder balances only
coarsely. Global routing then had no overflow (19 % of the M2 to M6
resources used) and repair left +0.94 ps of setup with 310 more hold
buffers. All figures here are the flow's own and rest on the SRAMs'
typical-only Liberty, so they are estimates.
