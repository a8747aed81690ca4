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

Release 1.0 is **not signed off** at the top. It is the layout of run r18,
the first `make signoff` run as one command, from a clean clone of commit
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
tile is r18's layout, with equal stage stamps). Run r20 added a second ECO
round on r19's top, which repairs on the first round's extracted
parasitics and routes every net again on its kept guides, and rewrote the
tile's timing views at the clock-pin edge that the top delivers. On that
layout sign-off gives **SIGNOFF PASS at both levels** (tile 28 passed, top
29 passed), flat timing passes (setup +1.4 ps at SS, hold +2.3 ps at
FF) and the tile views read within 0.3 ps (setup) and 1.4 ps (hold) of
flat timing at the tile boundary. `signoff run --release` passes at both
levels on that layout too (tile 29, top 30 passed). r20 ran in r19's build folder, not from
an empty one, and its top was built and repaired on the earlier tile views:
at main, `make signoff` rebuilds the top from synthesis on the new views.

Run r21 is that clean run: `make signoff` from a clean clone of 69113e8
with an empty build folder, the first top built and repaired on the new
views. The tile gives SIGNOFF PASS (28 passed). The top passes every check
but one: SIGNOFF FAIL (28 passed; failed: electrical), for one pin at
320.8 ps against the 320 ps slew limit. Its setup is +10.8 ps at SS and its
hold +0.7 ps at FF, and flat timing passes (setup +18.3 ps, hold +0.7 ps).
Every own check passes except the two mutant survivor checks and the
boundary correlation, where the fast tile view reads one tile output's
hold path 23.4 ps better than flat timing (+20.7 ps flat). Main adds a
third ECO round that gives the drivers of pins near the slew limit a
faster threshold voltage without moving a cell or a wire. Run on r21's
database by its make commands and signed off there, it gives SIGNOFF PASS (30 passed), with the worst slew at 313.2 ps and
the slack unchanged. That pair is not one command: the clean `make signoff` at main, with the third
round in the flow, has not been made, so release 1.0 stays r18's layout.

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
signoff` built at commit ff2e6b5 (the release), unless another run is named;
r21's figures come from the clean `make signoff` run at 69113e8 and, where
named, from the third ECO round that main adds, signed off on r21's
database. Every figure through an SRAM rests on its typical-only Liberty
and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Subset length | at most 9,200 cycles | 9,008 cycles, image latency 18,284 cycles, equal to the reference model | bench `test=workload`, r18 |
| Image exact against the reference model | bit exact | every bench run passes on the RTL and on both netlists (gatesim) | r18 |
| Withdrawn macro in netlists, DEF and GDS | none | none at either level | `make check-withdrawn`, `make check-withdrawn-gds`, r18 |
| Tile setup at SS 0.63 V 100 C, 5 % OCV | slack at least 0 | +20.0 ps | r21 (equal in r18) |
| Tile hold at SS, TT and FF | slack at least 0 | +6.4 ps (FF, at a reciprocal input); +15.8 ps between the tile's own registers | r21; the internal figure from OpenSTA on r17's identical tile |
| Top setup at SS | slack at least 0 | +10.8 ps (the sequencer's residual bin into `u_tile[7]`), equal after the third ECO round; the release: -14.2 ps, 1 endpoint | r21; r18 |
| Top hold at SS, TT and FF | slack at least 0 | +0.7 ps (FF, `ingest_valid`), +10.3 ps (TT), +29.7 ps (SS), equal after the third ECO round; the release: +0.3 ps at FF | r21; r18 |
| Top slew, capacitance | within the limits | 0 pins over after the third ECO round (worst 313.2 ps); after the second round 1 pin at 320.8 ps; the release: 2 slew pins | r21; r18 |
| Port budgets: ingest 590 ps, image 410 ps, done 455 ps, APB 4 ns | constrained as specified | constrained and timed, every port register within 45.5 ps of the mean clock arrival (east branch latest +10.7 ps at SS, +25.6 ps at FF; west branch earliest -30.2 ps at SS) | r18 |
| Partition utilization | 54 % | 54.5 % placed, 57.4 % routed with the clock tree and hold buffers | r09, r18 |
| Outline and channels | near 1.6:1, channels at most 10 um | 563.93 x 371.44 um (1.52:1, 209,467 um2 of at most 210,000), tile 131.004 x 158.22 um (20,727 um2 of at most 20,800), channels 9.97 um, spine 45 um | `make check-floorplan-top`, r18 |
| Layers | tile M1 to M6, top M1 to M7 | held by sign-off's routing check at both levels | r18 |
| SLVT share | at most 28 % | tile 8.2 %, top 11.7 %, block 8.65 % after the second ECO round, to which the third adds 7 SLVT cells (release: top 10.6 %, block 8.5 %) | `make slvt-share`, r21 |
| Static IR drop | 0.6 % tile, 1.9 % top | 0.45 % tile; 0.84 % top | r18 |
| Power | estimate 0.6 W | 869.4 mW, the eight tiles counted at the 107.8 mW of their own run (mostly SRAM Liberty power) | r21 |
| Cells | about 208,000 in all | 225,387 logic cells in all (top 28,299 and 8 x 24,636) | r18 |
| SRAMs | 128 planned at eight lanes | 112 (14 a tile at six lanes) | r02 |
| Scan | every flop on a chain of one clock | 4 tile chains, 32 through the tiles and 5 of the top's own; shift simulation passes on both routed netlists; the top's scan outputs read 0 outside shift | `make scan-shift-tile scan-shift-top`, r18 |
| Four-state reset | no control output unknown after reset | passes at the top and on the tile's RTL | `make reset-sim`, r18 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | pass at both levels (tile 28 of 30 and 18 of 20, top 28 of 30 and 19 of 20) | r18, CI |
| Flat timing across both levels | slack at least 0 | func setup +18.3 ps at SS, func hold +0.7 ps at FF, shift hold +0.7 ps at FF, shift setup passes, on the second ECO round's layout; the release: func setup -15.6 ps at SS (4 endpoints) | `make flat-timing`, r21; r18 |
| Tile views against flat timing at the tile boundary | no view more than 2 ps better, 20 worst paths each way | setup at SS within 0.4 ps; hold at FF at most 0.4 ps better on 39 of 40 paths and 23.4 ps better on one tile output (`u_tile[0]/img_data[77]`, +20.7 ps flat), a miss; tile clock pins up to 58.2 ps at SS against the slow view's 56.0 ps, a miss (release views: 13.4 and 8.5 ps) | `make boundary-correlation`, r21; r18 |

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
| `make top-eco` | the two rounds of the timing ECO on the routed top (variants `eco` and `eco2`); sign-off reads the second |
| `make handoff` | both levels' GDS, LEF, Liberty per corner (the top's as a setup view and a hold view, each calibrated at the ports against the routed block), netlists, SPEF and SDC in `build/handoff`, with a manifest; `make handoff-compare` holds the top's slow setup and hold views to the top's sign-off at its ports |
| `make signoff` | both levels from a clean checkout to GDS with the top's ECO, `signoff run` at both levels and every own check; the tile's sign-off and checks run beside the top's flow, the top's checks beside its sign-off. It took 4 h 47 min on this machine with two ECO rounds, the top at 12 threads (run r21), and runs outside CI. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make adopt-stamps` | writes the stage stamps of a build folder whose results predate them, so that current results are not redone |

A stage is redone when the content of its inputs changes, not their dates.
Its stamp in `build/stamps` holds the hashes of those inputs (plan, section
Flow), and a dry run (`make -n`) writes the stamps and lists only the stages
that would run. The tile runs at `TILE_THREADS=8` and the top at
`TOP_THREADS=12`. `NUM_CORES` is refused, so that every run of a level uses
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
(the tile views against flat timing at the tile boundary, and the tile
clock pins against the views' clock edge) and
`handoff-compare` (the top's slow views against the top's sign-off at its
ports). `lane-survivors` holds the three lane mutants that survive the
bench against the lane with the tile control, and `tile-survivors` the
tile's three other survivors against two copies of the tile control and
reciprocal store (each with a `-case` target). Run r21, the clean run:
every own check passes except `lane-survivors` and `tile-survivors`, which
fail, each on one mutant that its proof leaves undecided, and `boundary-correlation`, which fails on one tile output's hold path (pending list). The checks
that read the routed top ran on the second ECO round's layout.
`handoff-compare` was last run in r18.

Sign-off's fault check plants the patches in `faults/`, each a deliberate test
bug in the design's own hazards, and requires the bench or
`make check-withdrawn` to fail on each.

## Open items

- A clean `make signoff` at main. r21's clean run at 69113e8 failed at the
  top on one slew pin only (320.8 ps of 320). The third ECO round that
  main adds mends it on r21's database without moving a cell or a wire,
  and sign-off passes there (run record r21), but the clean run with that
  round in the flow has not been made, and until it passes the release
  stays r18.
- The ingest window. On r21's top hold at FF is +0.7 ps at `ingest_valid`
  (sign-off and flat timing alike), and the worst ingest data inputs read
  +10 ps of setup in the second ECO round's session, the round's setup
  margin, at which its hold repair stopped. Each ingest input pays the
  on-chip variation of its register's whole clock branch against the
  reference register of the port budgets, which shares only the root of
  the tree with it (the clock structure's cost, run records r16 and
  r17). The second round's session read that pin at -4.0 ps, because it
  takes its port budgets from a register 11.4 ps after the mean at SS.
- The tile views are written for tile clock pins between the slowest
  edge at SS (56.0 ps) and the fastest at FF (36.5 ps) that r19's top
  gave. `make boundary-correlation` holds a rebuilt top's tile clock pins
  to that window (added after r20; r20's pins read 46.8 to 56.0 ps at SS
  and 37.8 to 49.2 ps at FF when it was tried on r20's databases). At the
  inputs the views are pessimistic, up to 18.3 ps in setup (checks taken
  at the 80 ps limit) and 4.9 ps in hold (run r20).
- The hand-off views of the release are r18's. `make handoff` at 322c894
  in r21's build folder ran only the third ECO round's stages (the same 7
  swaps) and then built every view of both levels from r21 (29 files in
  the manifest, both abstracts checked), but `make handoff-compare` was not
  run on them, and they are not a release.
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
  case 38). ABC's pdr, run for 5,400 s on each of the three undecided
  miters, left them undecided too (run r20). The two undecided mutants stay
  misses.
- The ray-bank flush spacing that replaces the plan's bypass rests on a
  search of geometries and on the bench's assertion, not on a proof (plan,
  section Subset schedule). No bench run brings two flushes of one entry
  closer than five cycles: with the ray-bank write delayed by one or by two
  cycles, every run still passes, so the bench does not reach the spacing
  that the assertion guards.
