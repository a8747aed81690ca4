r08: the tile's first route and its sign-off pre-run
=====================================================

The tile of r07 was routed to GDS (``make tile-final``). Global routing had
no overflow, and detailed routing went from 7,854 markers after the first
pass to 4 after the third, where it stayed until the router's last
iteration. The four markers sit where the image row met the reciprocal row:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_image.u_bank0.u_high net:u_recip.buffer_data\[192\]
       bbox = (21.3300, 116.2080) - (21.3540, 116.2560) on Layer M4

The reciprocal macros have M4 pins on their bottom edge, and the two rows
abutted, so each pin stood within the spacing of the image macro's
obstruction. No routing can clear that, so the rows are now 1.08 um apart
(``flow/sart_tile/macro_place.tcl``).

A full ``signoff run`` on a copy of this layout showed what else the next
run must carry:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.001913 ns, residual_group[1]$_DFF_P_/QN to u_lane[5].u_unit.u_bank.u_macro/ren_in
                      hold/func/FF: -0.012331 ns, recip_data[98] to recip_write_data[98]$_DFF_P_/D; 3 of 9017 endpoints miss
   FAIL  electrical   slew/func/SS: _33411_/A 0.3569 ns (at most 0.32)
                      port_buffers: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   ERROR rtl          final.v:100925: Cannot add cell `\clk_sram_delay0' because a signal with the same name was already created
   PASS  drc, grid, macros, placement, clocks, constrained, sdc, coverage, mutants

- Sign-off's extraction read hold 22 ps worse at FF than the flow's
  estimate, on a pin input whose gate had just been removed, and setup 2 ps
  worse on an SRAM input. The flow now repairs with 15 ps of setup and
  20 ps of hold in hand, and 20 % of slew and capacitance.
- The scan outputs came straight from the last flop's QN, because port
  buffering runs before the chains exist. The stitch now puts a buffer on
  every scan port.
- The SRAM branch named a buffer and its output net alike, which Verilog
  does not allow, so every check that reads the final netlist stopped.
  Branch cells are now ``clkbuf_*`` and their nets ``clknet_*``.

The first try at the larger hold margin (25 ps) ran the resizer out of
buffers (RSZ-0060 after 6,273). Most hold paths were scan steps between
flops on different gated branches, so the stitch now keeps the flops of one
clock gate together in each chain. With that and a 20 ps margin, the tree
stage added 4,060 hold buffers and left setup at +15.7 ps. All figures
through the SRAMs rest on their typical-only Liberty and are estimates.
