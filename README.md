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

The design is **not signed off**. Release 1.0 is the layout of run r18, the
first `make signoff` run as one command, from a clean clone of commit
ff2e6b5 with an empty build folder. The partition `sart_tile` gives SIGNOFF
PASS there, with its three planted faults caught. The top `sart` passes DRC,
LVS, routing, grid, IR, parasitics, power, port skew, hold at every corner,
the logic and function checks and its two planted faults, and misses two
targets by small margins: setup at SS by 14.2 ps on one endpoint (a
broadcast register into the east column of tiles), and the slew limit on two
pins by up to 4.5 ps. Sign-off on the top in that run ended SIGNOFF FAIL,
because the pending list that it read still held r17's port skew row, under
which nothing failed any more. A second full run on the same layout with the
list renewed gave SIGNOFF OPEN (28 passed; open: slack, electrical). Every
miss stands in `signoff/pending` with its figure and cause.

Since the release, main carries one RTL change with its reason from r18's
sign-off: the decoder keeps one copy of its configuration and reciprocal
repeaters for each tile column. Run r19 built the top again with it (the
tile is r18's layout, with equal stage stamps) and its ECO now aims the
east column's sum registers with delay stages. The release's setup miss is
gone, and sign-off on r19's top reads new, equally small misses that came
with the ECO's reroute: setup -12.2 ps at SS, hold -11.6 ps at FF and 10
slew pins (SIGNOFF OPEN: 27 passed; open: slack, electrical). r19 was not run from an empty build folder,
so release 1.0 stays r18's layout.

The RTL is frozen at commit 504ccb0. A later RTL change needs a reason from
a report, a review or a failing test.

## Release 1.0

| Item | Value |
|---|---|
| Commit of the run | ff2e6b5, `make signoff SIGNOFF_FLAGS=--record` from a clean clone, build folder empty, tile 8 and top 8 threads (run r18) |
| Commit of the release | the commit tagged `v1.0`, whose flow stage inputs are those of ff2e6b5; it adds the view calibration of `make handoff`, the flat-timing reference, the lane survivor proof, the run records and this file |
| `sart_tile` | SIGNOFF PASS (28 passed) |
| `sart` | SIGNOFF FAIL in the run (a stale pending row); SIGNOFF OPEN (28 passed; open: slack, electrical) in a second full run on the same layout with the list renewed |
| Hand-off views | `make handoff` on the r18 build folder at commit a971672, which rebuilt no flow stage: both levels' GDS, LEF, Liberty (the top's with setup and hold views per corner), netlists, SPEF and SDC, listed in `build/handoff/manifest.tsv` |
| `signoff run --release` | not run, because the top does not sign off |
| Open | the top's setup (-14.2 ps) and slew (2 pins) misses, flat timing at SS (-15.6 ps, 4 endpoints), the tile views up to 13.4 ps better than flat timing at the tile boundary, the mutant survivors without a proof |

The top is released from this best routed database, with the misses above
standing open.

## Targets and results

Figures are from the `signoff` runs of r18 on the layouts that `make
signoff` built at commit ff2e6b5, unless a run of the project's own script
is named. Every figure through an SRAM rests on its typical-only Liberty
and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Subset length | at most 9,200 cycles | 9,008 cycles, image latency 18,284 cycles, equal to the reference model | bench `test=workload`, r18 |
| Image exact against the reference model | bit exact | every bench run passes on the RTL and on both netlists (gatesim) | r18 |
| Withdrawn macro in netlists, DEF and GDS | none | none at either level | `make check-withdrawn`, `make check-withdrawn-gds`, r18 |
| Tile setup at SS 0.63 V 100 C, 5 % OCV | slack at least 0 | +20.0 ps | r18 |
| Tile hold at SS, TT and FF | slack at least 0 | +6.4 ps (FF, at a reciprocal input); +15.8 ps between the tile's own registers | r18; the internal figure from OpenSTA on r17's identical tile |
| Top setup at SS | slack at least 0 | -14.2 ps, 1 endpoint, after the ECO | r18 |
| Top hold at SS, TT and FF | slack at least 0 | +0.3 ps (FF), +15.5 ps (TT), +27.3 ps (SS) | r18 |
| Port budgets: ingest 590 ps, image 410 ps, done 455 ps, APB 4 ns | constrained as specified | constrained and timed, every port register within 45.5 ps of the mean clock arrival (east branch latest +10.7 ps at SS, +25.6 ps at FF; west branch earliest -30.2 ps at SS) | r18 |
| Partition utilization | 54 % | 54.5 % placed, 57.4 % routed with the clock tree and hold buffers | r09, r18 |
| Outline and channels | near 1.6:1, channels at most 10 um | 563.93 x 371.44 um (1.52:1, 209,467 um2 of at most 210,000), tile 131.004 x 158.22 um (20,727 um2 of at most 20,800), channels 9.97 um, spine 45 um | `make check-floorplan-top`, r18 |
| Layers | tile M1 to M6, top M1 to M7 | held by sign-off's routing check at both levels | r18 |
| SLVT share | at most 28 % | tile 8.2 %, top 10.6 %, block 8.5 % | `make slvt-share`, r18 |
| Static IR drop | 0.6 % tile, 1.9 % top | 0.45 % tile; 0.84 % top | r18 |
| Power | estimate 0.6 W | 869.5 mW, the eight tiles counted at the 107.9 mW of their own run (mostly SRAM Liberty power) | r18 |
| Cells | about 208,000 in all | 225,387 logic cells in all (top 28,299 and 8 x 24,636) | r18 |
| SRAMs | 128 planned at eight lanes | 112 (14 a tile at six lanes) | r02 |
| Scan | every flop on a chain of one clock | 4 tile chains, 32 through the tiles and 5 of the top's own; shift simulation passes on both routed netlists; the top's scan outputs read 0 outside shift | `make scan-shift-tile scan-shift-top`, r18 |
| Four-state reset | no control output unknown after reset | passes at the top and on the tile's RTL | `make reset-sim`, r18 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | pass at both levels (tile 28 of 30 and 18 of 20, top 28 of 30 and 19 of 20) | r18, CI |
| Flat timing across both levels | slack at least 0 | func setup -15.6 ps at SS (4 endpoints: the broadcast register of the top's setup miss and 3 east-column sums), func and shift hold +0.2 ps at FF, shift setup passes | `make flat-timing`, r18 |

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
| `make handoff` | both levels' GDS, LEF, Liberty per corner (the top's as a setup view and a hold view, each calibrated at the ports against the routed block), netlists, SPEF and SDC in `build/handoff`, with a manifest; `make handoff-compare` holds the top's slow setup and hold views to the top's sign-off at its ports |
| `make signoff` | both levels from a clean checkout to GDS with the top's ECO, `signoff run` at both levels and every own check; the tile's sign-off and checks run beside the top's flow, the top's checks beside its sign-off. It takes about four and a half hours on this machine and runs outside CI (run r18). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
`handoff-compare` (the top's slow views against the top's sign-off at its
ports). `lane-survivors` holds the three lane mutants that survive the
bench against the lane with the tile control, and `tile-survivors` the
tile's three other survivors against two copies of the tile control and
reciprocal store (each with a `-case` target). Run r18: flat timing and the
boundary correlation fail, and every other own check that it ran passes,
the view comparison included. `lane-survivors` and `tile-survivors` fail,
each on one mutant that its proof leaves undecided (run r19).

Sign-off's fault check plants the patches in `faults/`, each a deliberate test
bug in the design's own hazards, and requires the bench or
`make check-withdrawn` to fail on each.

## Open items

- Top setup and hold on main (run r19). The per-column repeater copies
  removed the release's setup miss: the reciprocal broadcast is no longer
  among the worst paths (design review, case 29). After the ECO, sign-off
  reads setup -12.2 ps at SS from the image reset register into the clock
  gate enable of `u_image_out.g_data[0]` and -1.2 ps into
  `u_spine_sum.east_sum[102]`, and hold -11.6 ps at FF on 3 endpoints
  (`u_decoder.recip_valid_q[5]` into `recip_valid[5]`). The ECO's own session
  had left setup at +8.1 ps: all three came with its reroute of every net.
- Slew on main (run r19): 10 pins over the limit at SS, worst 371.3 ps
  against 320 ps at the input of the east column's reciprocal copy
  `u_decoder.g_column[3].recip_data_r[18]`, whose net crosses the spine,
  and 90.1 ps against the tile view's 80 ps at `u_tile[7]/res_group[1]`.
- The ECO routes every signal net again, clock nets included, after it
  repairs on global-route parasitics, so it never sees its own routed
  result. A second round that repairs on the first round's extracted
  parasitics read the r19 top exactly as sign-off did (setup and slew equal,
  hold 0.6 ps off), but routing only the touched nets and their neighbours
  left 3,976 route violations against kept wires, so it was taken out of
  the flow again (run record r19). A second round that reroutes every
  signal net but the clock nets was not tried.
- Flat timing across both levels (`make flat-timing`, run r19): func setup
  -12.2 ps at SS on 6 endpoints (the clock gate enable above, four
  east-column sums into the spine from -9.4 to -0.4 ps, which sign-off
  through the tile views reads above 0, and `east_sum[102]`), func hold
  -11.6 ps at FF on the top-internal path above, shift passes. At the
  release (run r18) it read -15.6 ps at SS on 4 endpoints.
- The tile views still read better than flat timing at the tile boundary
  (`make boundary-correlation`): up to 15.3 ps in setup at SS and 8.1 ps
  in hold at FF, where 2 ps is allowed (run r19; r18: 13.4 and 8.5 ps). The causes are one scalar
  check per input taken at an ideal transition, the ideal clock edge at the
  tile's clock pin (the top gives 46 to 56 ps), and one clock-to-output arc
  that holds the latest path. The tile closes with the clock pin driven by
  BUFx2 in its own sign-off.
- The top's setup and hold views read no better than the top's sign-off at
  any of 587 port checks (`make handoff-compare`, run r18), the closest
  0.95 ps under it in hold at `image_data`. The views' hold margin of 12 ps
  was taken from r17's databases, so r18 is its first test, and one more
  run would show whether 12 ps holds.
- Mutant survivors. Seven mutants survive the bench at the two levels and
  pass both levels' mutant bars. A bench check on internal signals would
  catch the tile's four, but sign-off's design check refuses a bench that
  reaches inside the design, and the mutant runs simulate a flattened copy,
  so such a check could not count. At the top, the write clock gate of
  `u_tile[5].u_lane[3]` held open is proved equivalent (design review,
  case 25). The lane mutants are held by `make lane-survivors`, which runs
  the lane under the tile control with a ray-bank model and compares the
  window words that a backward step uses: `flush_reset_high` and
  `read_ahead_stuck` are proved to change no lane output that the tile
  uses, and `step_reset_high` is undecided after 600 s (design review,
  case 37). The tile's other three are held by `make tile-survivors`:
  the reset value of the active buffer and the idle reads of reciprocal
  buffer 1 are proved to change no result that the tile uses, under the
  rule that the buffer in use is not written during its pass, and the busy
  term stuck at 1 is proved at the control and the reciprocal store but
  undecided after 240 s in the voxel pipeline and the lanes (design review,
  case 38). The two undecided mutants stay misses.
- The ray-bank flush spacing that replaces the plan's bypass rests on a
  search of geometries and on the bench's assertion, not on a proof (plan,
  section Subset schedule). No bench run brings two flushes of one entry
  closer than five cycles: with the ray-bank write delayed by one or by two
  cycles, every run still passes, so the bench does not reach the spacing
  that the assertion guards.
