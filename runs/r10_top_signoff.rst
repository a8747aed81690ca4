r10: the top to GDS and its first sign-off run
===============================================

The top was built on the signed-off tile's views (``make top-final`` on the
views of r09) and routed without a marker. Its first full ``signoff run``:

.. code-block:: text

   SIGNOFF FAIL sart (not signed off): 21 passed; failed: gatesim, rtl, structure, crossings, slack, clocks, electrical, levels

The tree
--------

The tree builder's own handling of the tiles failed first. It put the tiles'
clock pins on a macro tree and balanced them with chains of up to 120 delay
buffers (2.7 ns), and the top's registers ended at 3.7 to 4.4 ns. The tiles'
clock pins now leave the tree before it is built and get a branch of their
own (``flow/sart/post_cts.tcl``): a trunk with a repeater every 80 um, one
buffer at each column, the columns padded to the latest, and delay stages in
front of the register tree until the tiles' registers, at their view's
285 ps insertion, meet the top's registers:

.. code-block:: text

   [INFO FLW-0945] Column buffer clkbuf_tiles_column4: tiles at 153.4 ps.
   [INFO FLW-0945] Column buffer clkbuf_tiles_column25: tiles at 397.3 ps.
   [INFO FLW-0944] Before alignment: tile registers at 755.1 ps, top registers at 515.5 ps.
   [INFO FLW-0943] Tile branch: 39 delay stages, tile registers at 760.5 ps (view insertion 284.8 ps), top registers at 751.8 ps.

The trial tree before that also showed one reset flop driving every unit
and clock-gate enable along the 564 um spine (-180 ps at a decoder gate) and
a clock gate enabled from ``image_ready``. Each unit and each tile now gets a
kept registered copy of the reset, and the image output register takes an
enable instead of the gate.

What sign-off found
-------------------

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.061638 ns, image_ready to u_image_out.image_data[24]$_DFFE_PP_/D; 155 of 15359 endpoints miss
                 hold/func/FF: -0.078535 ns, ingest_data[37] to u_ingest.beat_data[37]$_DFF_P_/D; 132 of 15386 endpoints miss
   FAIL  clocks  port_skew/func/SS/clk: 0.065658 ns (at most 0.04545), u_image_out.count[2]$_SDFF_PN0_/CLK
                 slew/func/TT: 164.14 ps (at most 60), u_sequencer.cycles[9]$_SDFFE_PN0P_/CLK; 21 of 6589 pins over
   FAIL  electrical  slew/func/SS: 7 pins over; worst _42799_/Y 0.3672 ns (at most 0.32)
   FAIL  rtl     registers: 260 of 6636 registers' next states differ from the RTL: u_residual.partial_carry[0][10] ...
                 note: 28 registers of the RTL have no partner: u_residual.partial_sum[0][6] ...
   FAIL  gatesim fails from ones: sart_ray_bank.sv:38: Assertion failed (at time 0)
   PASS  ir      0.84 % at the 912 VDD and 888 VSS bump points (share 1.9 %)
   PASS  power   868.7 mW, each sart_tile counted with the 107.8 mW of its own run
   PASS  drc, lvs, routing, equiv, bench, coverage, mutants, constrained, exceptions, sdc

- Setup. ``image_ready`` now decides the enable of all 128 output bits, from a
  port that leaves 410 ps outside. The register-to-pin structure needs a
  registered-ready output stage, which is an RTL change.
- Hold. The ingest input registers sit behind the skid buffer's clock gates,
  which the tree clocks up to 100 ps after the registers' mean, and the input
  delay counts from that mean with a minimum of 0. The tree stage added 1,347
  hold buffers and global routing 343 more, and the resizer still stopped
  short. The registers at the pins should be ungated.
- Clocks. The top's registers spread by 171 ps, and a few leaves of the tree
  on the spine carry too much wire (164 ps of slew at TT).
- RTL comparison. Synthesis removed the low seven sum bits of each of the
  four reciprocal products, whose carry never reaches the kept product
  bits, and the comparison then pairs the carry registers wrongly. The
  synthesized netlist passes the bench from three random starts, bit exact,
  so the synthesis looks right, but nothing proves it.
- Gate-level simulation from all ones. The tiles start outside reset and run
  on whatever the all-ones top drives, so the ray banks' read-after-write
  assertion fired at time 0. It is now armed by the tile's first reset.
- Structure and crossings. The APB inputs that are never read, the
  register-map bits that are always 0 and the APB handshake crossings are
  now listed with their reasons in ``signoff/sart.toml``.

All figures through the SRAMs rest on their typical-only Liberty, and the
power and IR drop on the Liberty's macro power, so those are estimates.

The second run, on the same layout with those entries and the armed
assertion (the tile's own run passing again first):

.. code-block:: text

   SIGNOFF FAIL sart (not signed off): 26 passed; failed: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

It started before ``signoff/pending`` held the four remaining misses, so
its verdict is FAIL and not OPEN. A run of those four checks alone with the
pending list in place ends ``SIGNOFF PARTIAL sart (not signed off): 0
passed; open: rtl, slack, clocks, electrical``. Flat timing on both final netlists with
their SPEF (``make flat-timing``) fails too:

.. code-block:: text

   FAIL sart func slow: worst setup slack -76.6 ps, 174 violating endpoints
   FAIL sart func slow: worst hold slack -44.1 ps, 101 violating endpoints
   FAIL sart func fast: worst hold slack -69.7 ps, 132 violating endpoints
   FAIL sart shift slow: worst hold slack -42.3 ps, 95 violating endpoints
   FAIL sart shift fast: worst hold slack -63.7 ps, 130 violating endpoints

Its worst paths are the top's own ``image_ready`` and ingest paths, so the
tile's timing views did not hide a boundary miss here.
