# Versailles-SART

Versailles-SART is the simultaneous algebraic reconstruction (SART) engine of an
inline CT accelerator. It iterates on one 256 x 128-voxel slice from
parallel-beam sinograms and returns the reconstructed image. It is built in
ASAP7 at 1.1 GHz on the SRAM release that withdraws the 256x128 macro. The top
`sart` holds the stream decoder, subset sequencer, residual unit, image path
and APB registers along a horizontal spine, and eight copies of the hardened
partition `sart_tile` (one 64 x 64-voxel tile each, six view lanes, 14 SRAMs)
stand in two rows beside it.

![Routed top: eight tiles in two rows beside the spine, 563.9 x 371.4 um](runs/sart_routed.png)

The design is **not signed off**. The partition `sart_tile` gives SIGNOFF PASS
on its routed layout (run r09). The top is routed to GDS, and its second full
`signoff run` fails on timing, clock skew and slew, and on the RTL comparison
of the residual unit's product registers, with drc, lvs, routing, IR, power,
crossings, gate-level simulation and the partition's level check passing
(run r10). Every miss stands in
`signoff/pending` with its figure. The RTL is not frozen yet, because the top's
runs call for RTL changes (Open items).

## Targets and results

Figures are from the `signoff` runs unless a run of the project's own script is
named. Every figure through an SRAM rests on its typical-only Liberty and is an
estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Subset length | at most 9,200 cycles | 9,008 cycles, image latency 18,284 cycles, equal to the reference model | bench `test=workload`, r09, r10 |
| Image exact against the reference model | bit exact | 9 of 9 bench runs pass on the RTL | r09, r10 |
| Withdrawn macro in netlists, DEF and GDS | none | none at either level | `make check-withdrawn`, `make check-withdrawn-gds`, r10 |
| Tile setup at SS 0.63 V 100 C, 5 % OCV | slack at least 0 | +24.2 ps | r09 |
| Tile hold at SS, TT and FF | slack at least 0 | +6.2 ps (FF) | r09 |
| Top setup at SS | slack at least 0 | -61.6 ps, 155 endpoints (`image_ready` to the output register) | r10 |
| Top hold at FF | slack at least 0 | -78.5 ps, 132 endpoints (`ingest_data` inputs) | r10 |
| Port budgets: ingest 590 ps, image 410 ps, done 455 ps, APB 4 ns | constrained as specified | constrained and timed; the misses above are on the ingest and image ports | r10 |
| Partition utilization | 54 % | 54.5 % placed, 57.3 % routed with the clock tree and hold buffers | r09 |
| Outline and channels | near 1.6:1, channels at most 10 um | 563.93 x 371.44 um (1.52:1), channels 9.97 um, spine 45 um | `make check-floorplan-top`, r10 |
| Layers | tile M1 to M6, top M1 to M7 | held by sign-off's routing check at both levels | r09, r10 |
| SLVT share | at most 28 % | tile 7.8 %, top 12.1 %, block 8.3 % | `make slvt-share`, r10 |
| Static IR drop | 0.6 % tile, 1.9 % top | 0.43 % tile, 0.84 % top (bumps as the points under their pads) | r09, r10 |
| Power | estimate 0.6 W | 869 mW, of which 863 mW are the eight tiles' own runs (mostly SRAM Liberty power) | r10 |
| Cells | about 208,000 in all | 223,377 logic cells in all (top 27,225 and 8 x 24,519) | r10 |
| SRAMs | 128 planned at eight lanes | 112 (14 a tile at six lanes) | r02 |
| Scan | every flop on a chain of one clock | 4 tile chains, 32 through the tiles and 5 of the top's own; shift simulation passes on both routed netlists | `make scan-shift-tile scan-shift-top`, r10 |
| Four-state reset | no control output unknown after reset | passes at the top and on the tile's RTL | `make reset-sim` |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | pass at both levels | CI |

runs/runs.rst holds every run that decided something, with a record of each.
The hand-off views and the withdrawn views with their replacements are listed in
doc/integration.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the fakeram_256x64 and fakeregfile_128x64 macros |
| `tb/` | top-level testbench `sart_tb`, the reference model of the original architecture, the reset and scan-shift benches |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | technology set-up, the partition and top flows and their hook scripts (floorplan, macros, pins, power grid, scan, clock branches) |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/`, `designs/` | sign-off configuration, limits and pending list, design descriptions |
| `doc/` | the plan, the interface note, the design review and the integration notes |
| `runs/` | run table, run records, layout pictures and sign-off figures |

## Building and testing

The project needs the installed tools: OpenROAD-flow-scripts with OpenROAD
and Yosys, OpenSTA, Icarus Verilog, Verilator, KLayout, and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS from it counts as
signed off.

| Command | What it does |
|---|---|
| `make platform` | the run-time platform copy without the withdrawn macro |
| `make tile-final`, `make tile-views` | the partition to GDS, then its abstract, netlist and one Liberty view per corner |
| `make top-final` | the top to GDS on the tile's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels and every own check; it takes about three hours and runs outside CI |

The test command, which CI runs, is:

    make test

It runs the four-state reset simulation, `signoff` on both levels for the
testbench, coverage and mutants, places the partition and checks it against
the floorplan and scan rules, the withdrawn-macro search and the scan-shift
simulation, and runs `signoff run --early` on both levels.

The project's own checks, each with a `-case` target that must see it fail on
a bad input: `scan-shift-tile`, `scan-shift-top` (`scan-shift-case`),
`reset-sim`, `slvt-share`, `flat-timing`, `check-withdrawn`,
`check-withdrawn-gds`, `check-floorplan-tile`, `check-floorplan-top`
(`floorplan-figures-case`).

## Open items

- The top misses setup by 61.6 ps on `image_ready` into the image output
  register, whose enable now fans out to 128 bits from a port with 410 ps
  outside, and hold by 78.5 ps on the ingest inputs, whose registers sit
  behind clock gates that the tree clocks late. Its clock skew is 171 ps and
  21 clock pins exceed 60 ps of slew. The fixes are RTL changes (ungated input
  registers at the ingest pins, a registered-ready output stage, repeater
  stages for the sequencer's broadcast to the tiles) and a better balanced
  top tree, so the RTL is not frozen.
- Sign-off's RTL comparison reads 260 of the residual unit's partial-product
  registers as differing after synthesis removed 28 of them (low sum bits
  whose carry never reaches the kept product bits). The synthesized netlist
  passes the bench from three random starts, and the final netlist equals it,
  so synthesis looks right, but this is not proved. Removing the dead bits in
  the RTL would settle it.
- Flat timing across both levels (`make flat-timing`, both final netlists with
  their SPEF) reads setup -76.6 ps at SS and hold -69.7 ps at FF in `func`,
  and hold -63.7 ps at FF in `shift`. Its worst paths are the top's own
  `image_ready` and ingest paths above, not paths across the tile boundary.
- The scan outputs carry the last flop of each chain in `func`, which has no
  reset, so they are unknown after reset in a gate-level simulation.
- Mutant survivors that no bench run has caught, each with the likely reason
  (none proved): at the top, a lane's write clock gate held open (its
  registers hold by their own enables) and the reset values of two lane
  pipeline flags (rewritten before use); in the partition, the control's
  `busy` stuck at 1 (a clock-gate enable only), a reciprocal buffer always
  reading, the reset value of the active buffer (BACKWARD names it) and a
  lane's read-ahead strobe stuck at 1.
- The ray-bank flush spacing that replaces the plan's bypass rests on a
  search of geometries and on the bench's assertion, not on a proof (plan,
  section Subset schedule).
