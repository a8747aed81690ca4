# Versailles-SART

Versailles-SART is the simultaneous algebraic reconstruction (SART) engine of an
inline CT accelerator. It iterates on one 256 x 128-voxel slice from
parallel-beam sinograms and returns the reconstructed image. It is built in
ASAP7 at 1.1 GHz on the SRAM release that withdraws the 256x128 macro. The top
`sart` holds the stream decoder, subset sequencer, residual unit, image path
and APB registers along a horizontal spine, and eight copies of the hardened
partition `sart_tile` (one 64 x 64-voxel tile each, six view lanes, 14 SRAMs)
stand in two rows beside it.

![Routed top from its merged GDS: eight tiles in two rows beside the spine, 563.9 x 371.4 um](runs/sart_gds.png)

The design is **not signed off**. Both levels were rebuilt from an empty
build folder in run r17. The partition `sart_tile` gives SIGNOFF PASS on its
routed layout, with its three planted faults caught. The top was rebuilt on
tile views that now carry OCV at their inputs, with a clock structure that
feeds each tile column and each port branch from a tap inside the register
tree, and routed to GDS with its timing ECO. On that layout sign-off on the
top passes DRC, LVS, routing, grid, IR (0.84 %), parasitics, power, the
logic and function checks and its two planted faults (27 checks). It misses
setup by 12.8 ps, hold by 12.7 ps, the port skew limit on the east port
branch by up to 9.5 ps and the slew limit on four pins. Every timing miss
lies on the east port branch or in the east column of tiles. Flat timing
across both levels misses setup by 18.1 ps and hold by 12.7 ps, and the tile
views read up to 15.9 ps better than flat timing at the tile boundary. Every miss stands in
`signoff/pending` with its figure, and sign-off on the top ends SIGNOFF OPEN (28
passed; open: slack, clocks, electrical; run r17).

The RTL is frozen at commit 504ccb0. A later RTL change needs a reason from
a report, a review or a failing test.

## Targets and results

Figures are from the `signoff` runs of r17, on layouts that the flow of
commit d989d9b builds, unless a run of the project's own script is named. Every
figure through an SRAM rests on its typical-only Liberty and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Subset length | at most 9,200 cycles | 9,008 cycles, image latency 18,284 cycles, equal to the reference model | bench `test=workload`, r17 |
| Image exact against the reference model | bit exact | every bench run passes on the RTL and on both netlists (gatesim) | r17 |
| Withdrawn macro in netlists, DEF and GDS | none | none at either level | `make check-withdrawn`, `make check-withdrawn-gds`, r17 |
| Tile setup at SS 0.63 V 100 C, 5 % OCV | slack at least 0 | +20.0 ps | r17 |
| Tile hold at SS, TT and FF | slack at least 0 | +6.4 ps (FF) | r17 |
| Top setup at SS | slack at least 0 | -12.8 ps, 5 endpoints, after the ECO | r17 |
| Top hold at FF | slack at least 0 | -12.7 ps, 80 endpoints, after the ECO | r17 |
| Port budgets: ingest 590 ps, image 410 ps, done 455 ps, APB 4 ns | constrained as specified | constrained and timed; the ingest inputs meet setup at SS and hold at FF; the east port branch is up to 54.9 ps after the mean (TT) against sign-off's 45.5 ps | r17 |
| Partition utilization | 54 % | 54.5 % placed, 57.4 % routed with the clock tree and hold buffers | r09, r17 |
| Outline and channels | near 1.6:1, channels at most 10 um | 563.93 x 371.44 um (1.52:1, 209,467 um2 of at most 210,000), tile 131.004 x 158.22 um (20,727 um2 of at most 20,800), channels 9.97 um, spine 45 um | `make check-floorplan-top`, r17 |
| Layers | tile M1 to M6, top M1 to M7 | held by sign-off's routing check at both levels | r17 |
| SLVT share | at most 28 % | tile 8.2 %, top 10.5 %, block 8.5 % | `make slvt-share`, r17 |
| Static IR drop | 0.6 % tile, 1.9 % top | 0.45 % tile; 0.84 % top | r17 |
| Power | estimate 0.6 W | 869.5 mW, the eight tiles counted at the 107.9 mW of their own run (mostly SRAM Liberty power) | r17 |
| Cells | about 208,000 in all | 225,387 logic cells in all (top 28,299 and 8 x 24,636) | r17 |
| SRAMs | 128 planned at eight lanes | 112 (14 a tile at six lanes) | r02 |
| Scan | every flop on a chain of one clock | 4 tile chains, 32 through the tiles and 5 of the top's own; shift simulation passes on both routed netlists; the top's scan outputs read 0 outside shift | `make scan-shift-tile scan-shift-top`, r17 |
| Four-state reset | no control output unknown after reset | passes at the top and on the tile's RTL | `make reset-sim`, r17 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | pass at both levels (tile 28 of 30 and 18 of 20, top 28 of 30 and 19 of 20) | r17, CI |

runs/runs.rst holds every run that decided something, with a record of each.
The hand-off views, the withdrawn views with their replacements and the
figures that chip integration needs are in doc/integration.rst.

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
| `faults/` | deliberate test bugs that sign-off's fault check plants |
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
| `make top-eco` | the timing ECO on the routed top, which sign-off reads |
| `make handoff` | both levels' GDS, LEF, Liberty per corner, netlists, SPEF and SDC in `build/handoff`, with a manifest; `make handoff-compare` holds the top's slow Liberty to the top's sign-off at its ports |
| `make signoff` | both levels from a clean checkout to GDS with the top's ECO, `signoff run` at both levels and every own check; it takes about three hours and runs outside CI, and it has not been run as one command (runs r15 to r17 ran its stages one by one) |
| `make adopt-stamps` | writes the stage stamps of a build folder whose results predate them, so that current results are not redone |

A stage is redone when the content of its inputs changes, not their dates.
Its stamp in `build/stamps` holds the hashes of those inputs (plan, section
Flow), and a dry run (`make -n`) writes the stamps and lists only the stages
that would run. The tile runs at `TILE_THREADS=8` and the top at
`TOP_THREADS=8`. `NUM_CORES` is refused, so that every run of a level uses
the same count.

A build folder whose results were built before the stamps existed is
adopted once with `make adopt-stamps`. It does a dry run of
`ADOPT_TARGETS` (by default `tile-final tile-views top-final top-eco`, and
only the targets that the folder holds should be named), which dates each
missing stamp to the epoch, so that the results present count as built from
the present inputs, and prints what would still run. Stamps that exist are left alone,
so adoption never hides a change that a stamp has recorded. It is safe
only when each result present was built from the present content of its
inputs at the pinned thread counts, for example when a dry run with the
former date rules listed no stage and no input was edited since, and while
no stage runs in that folder. When only a dry run saw an edit that was
then reverted, the results still match their inputs, and under the same
conditions the level's stamps can be removed and adopted again.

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
(`floorplan-figures-case`), `lane-equivalence`, `boundary-correlation`
(the tile views against flat timing at the tile boundary) and
`handoff-compare` (the top's slow view against the top's sign-off at its
ports). Run r17: flat timing, the boundary correlation and the view
comparison fail, every other own check passes.

Sign-off's fault check plants the patches in `faults/`, each a deliberate test
bug in the design's own hazards, and requires the bench or
`make check-withdrawn` to fail on each.

## Open items

- The east port branch of the top (`image_*` and `done` registers) has
  registers 50.4 ps (SS) to 54.9 ps (TT) after the mean clock arrival on the
  routed top, against sign-off's 45.5 ps, although the branch's mean was
  23 ps after the mean in the ECO's session (run r17). It also causes the remaining setup miss
  (-12.8 ps, `done` launched on the branch into the sequencer) and the hold
  misses (-12.7 ps, 80 endpoints into the branch's output slots). The ECO
  re-aims a branch by its mean, and the fix is to aim it by its latest
  register, with an earlier tap, in a second ECO round.
- The east column of tiles shares only the clock pin buffer with its partner
  registers, because no tap inside the tree reaches it in time (design
  review, case 27), and two of its sums into the spine miss setup by up to
  7.7 ps, where the west column's have +47.4 ps with 309 ps of common clock
  path. Registers that serve every column are nobody's partners (case 29).
- Four pins are over their slew limit after the ECO (a tile input at
  143.2 ps against 80 ps, one top pin at 354 ps against 320 ps). The ECO's
  last view rests on global-route parasitics, and a second round on
  sign-off's parasitics that reroutes only the nets it touches was not run.
- The tile views are still optimistic at the boundary
  (`make boundary-correlation`, run r17): up to 15.9 ps in setup at SS and
  7.7 ps in hold at FF against flat timing, where 2 ps is allowed. The
  causes are one scalar check per input taken at an ideal transition, the
  ideal clock edge at the tile's clock pin (the top gives 46 to 56 ps), and
  one clock-to-output arc that holds the latest path. Flat timing
  (`make flat-timing`) misses setup by 18.1 ps at SS (105 endpoints, the east
  column's sums and the ingest inputs, whose budgets in the flat view count
  from a mean that includes the tiles' registers) and hold by 12.7 ps at FF
  on the east port branch; no miss lies inside a tile.
- The top's own Liberty views read better than the top's sign-off at its
  ports (`make handoff-compare`, run r17): up to 10 ps in setup and, at the
  image outputs, 123 to 194 ps in hold, since each output has one
  clock-to-output arc that holds the latest path. The integration note says
  so.
- The tile closes with the clock pin driven by BUFx2 in its own sign-off,
  while the top drives it at 46 to 56 ps, and its hold margin inside is
  6.4 ps, not the 10 ps that flat timing asks for.
- `make signoff` has not been run as one command from a clean checkout. Run
  r17 ran its stages one by one from an empty build folder, with the ECO
  restarted twice (the changes are in the run record).
- Mutant survivors that no bench run has caught. Each changes only clock-gate
  enables, memory pins in idle cycles, reads whose data no output uses or a
  ray-bank write into an entry that is overwritten before it is read, so no
  check at the ports can see it, and only one has a proof. At the top,
  the write clock gate of `u_tile[5].u_lane[3]` held open is proved equivalent
  (design review, case 25). The reset value 1 of `flush_x4` in
  `u_tile[5].u_lane[5]` adds one ray-bank write after each reset, into an
  entry outside the written interval that the next forward pass overwrites
  before any read. The reset value 1 of `up_x2` in `u_tile[5].u_lane[3]`
  reaches only registers whose gates are closed while the lane is idle after
  reset. In the partition, `busy` of the control stuck at 1 (through
  `|stage_valid`) opens the gates of registers that are rewritten before use,
  reciprocal buffer 1 reading in every cycle changes its output only while it
  is written or not yet read in the pass, the reset value 1 of the active
  buffer is replaced by every BACKWARD before its first read, and the
  read-ahead strobe of `u_lane[1]` stuck at 1 in backward mode adds reads and
  one flush at the start of the next forward pass, into an entry outside the
  interval. The proof of the lane (`scripts/lane_equivalence.py`) refutes the
  last one and `flush_x4` as they stand, because both change an enabled bank
  access, and does not decide `up_x2`, so these need the ray bank's contents
  or the tile's commands in the proof.
- The ray-bank flush spacing that replaces the plan's bypass rests on a
  search of geometries and on the bench's assertion, not on a proof (plan,
  section Subset schedule). No bench run brings two flushes of one entry
  closer than five cycles: with the ray-bank write delayed by one or by two
  cycles, every run still passes, so the bench does not reach the spacing
  that the assertion guards.
