# Versailles-SART

Versailles-SART is the simultaneous algebraic reconstruction (SART) engine of an
inline CT accelerator. It iterates on one 256 x 128-voxel slice from
parallel-beam sinograms and returns the reconstructed image. It is built in
ASAP7 at 1.1 GHz on the SRAM release that withdraws the 256x128 macro. The top
`sart` holds the stream decoder, subset sequencer, residual unit, image path
and APB registers along a horizontal spine, and eight copies of the hardened
partition `sart_tile` (one 64 x 64-voxel tile each, six view lanes, 14 SRAMs)
stand in two rows beside it.

![Routed top of run r22 from its merged GDS (r22e changes threshold voltages only): eight tiles in two rows beside the spine, 563.9 x 371.4 um](runs/sart_gds.png)

Main is the design of runs r22 and r22e. It carries three RTL repairs and a
constraint change made after release 1.0, each from a bench case worked
from the interface note and the plan (design review, cases 40 to 43). The
tile partial sums, the slice sums and the residual's difference are 28, 31
and 32 bits, since a short legal geometry vector wrapped the 24-bit tile
sums and gave a wrong image. STATUS.BUSY reads 0 while CLK_RESET is 1. The
command's answer and the status word are held through a clk reset until
the pclk side has ended the handshake. ``scan_en`` is free in the shift
mode, which now times its setup and hold at both levels. The tile's finish
stage also gives drivers of pins within 5 % of the slew limit a faster
threshold voltage, for one scan connection that the new tile routed at
321.6 ps.

Run r22 is the layout of this design, from a clean clone with an empty
build folder, and run r22e repeats its top's third ECO round on the same
build folder with a hold step, which gives paths under the hold margin
slower threshold voltages (records in runs/). The tile gives SIGNOFF PASS
(28 passed), with setup +26.1 ps at SS and hold +2.6 ps at FF. The top
gives SIGNOFF PASS (29 passed), with setup +10.7 ps at SS and hold +4.0 ps at FF.
Flat timing across both levels passes, with setup +10.4 ps at SS and hold
+4.0 ps at FF. One own
check fails besides the two mutant-survivor proofs: the top's tree drives
three tile clock pins up to 3.3 ps above the clock edge at which the slow
tile view is written, so the boundary correlation's window check fails
(`signoff/pending`).

Release 1.0 (tag `v1.0`, run r18) predates these repairs: its tile sums
wrap on short geometry vectors, and it is not signed off at the top.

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

Figures are from run r22e, r22's layouts with the top's third ECO round
redone at 3ba2859 (the tile's and the top's flow stages as `make signoff`
built them at a1add1f), unless another run is named. Every figure through an SRAM rests on
its typical-only Liberty and is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Subset length | at most 9,200 cycles | 9,008 cycles, image latency 18,284 cycles, equal to the reference model | bench `test=workload`, r22 |
| Image exact against the reference model | bit exact | every bench run passes on the RTL and on both netlists (gatesim), short geometry vectors included | r22 |
| Withdrawn macro in netlists, DEF and GDS | none | none at either level | `make check-withdrawn`, `make check-withdrawn-gds`, r22 |
| Tile setup at SS 0.63 V 100 C, 5 % OCV | slack at least 0 | +26.1 ps | r22 |
| Tile hold at SS, TT and FF | slack at least 0 | +2.6 ps (FF, at the reciprocal input `recip_data[73]`), +10.1 ps (TT), +25.2 ps (SS) | r22 |
| Top setup at SS | slack at least 0 | +10.7 ps (`u_tile[7]/psum[32]` into a spine sum register) | r22e |
| Top hold at SS, TT and FF | slack at least 0 | +4.0 ps (FF, a scan connection into `u_decoder.g_column[3].recip_data_r[77]`), +10.9 ps (TT), +26.9 ps (SS) | r22e |
| Top slew, capacitance | within the limits | 0 pins over | r22e |
| Port budgets: ingest 590 ps, image 410 ps, done 455 ps, APB 4 ns | constrained as specified | constrained and timed, every port register within 45.5 ps of the mean clock arrival (east branch latest +10.7 ps at SS, +25.6 ps at FF; west branch earliest -30.2 ps at SS) | r18 |
| Partition utilization | 54 % | 54.5 % placed (r09), 57.4 % routed with the clock tree and hold buffers | r22 |
| Outline and channels | near 1.6:1, channels at most 10 um | 563.93 x 371.44 um (1.52:1, 209,467 um2 of at most 210,000), tile 131.004 x 158.22 um (20,727 um2 of at most 20,800), channels 9.97 um, spine 45 um | `make check-floorplan-top`, r18 |
| Layers | tile M1 to M6, top M1 to M7 | held by sign-off's routing check at both levels | r22 |
| SLVT share | at most 28 % | top 13.5 %, block 8.67 % | `make slvt-share`, r22e |
| Static IR drop | 0.6 % tile, 1.9 % top | 0.44 % tile (r22); 0.84 % top (r18), and sign-off's IR check passes on r22's top | r18, r22 |
| Power | estimate 0.6 W | 869.4 mW in all, the eight tiles counted at the 107.8 mW of their own run (mostly SRAM Liberty power) | r22 |
| Cells | about 208,000 in all | 225,387 logic cells in all (top 28,299 and 8 x 24,636) | r18 |
| SRAMs | 128 planned at eight lanes | 112 (14 a tile at six lanes) | r02 |
| Scan | every flop on a chain of one clock | 4 tile chains, 32 through the tiles and 5 of the top's own; shift simulation passes on both routed netlists; `scan_en` timed in shift at both levels | `make scan-shift-tile scan-shift-top`, sign-off, r22 |
| Four-state reset | no control output unknown after reset | passes at the top and on the tile's RTL | `make reset-sim`, r22 |
| Coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | pass at both levels | r22, CI |
| Flat timing across both levels | slack at least 0 | func setup +10.4 ps at SS, hold +4.0 ps at FF; shift setup +590.4 ps, hold +4.0 ps | `make flat-timing`, r22e |
| Tile views against flat timing at the tile boundary | no view more than 2 ps better, 20 worst paths each way | setup at SS within 0.3 ps, hold at FF within 1.4 ps; tile clock pins up to 59.3 ps at SS against the slow view's 56.0 ps, a miss | `make boundary-correlation`, r22e |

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
| `make tile-final`, `make tile-views` | the partition to GDS, with threshold voltage swaps on the drivers of pins near the slew limit in its finish stage, then its abstract, netlist and one Liberty view per corner |
| `make top-final` | the top to GDS on the tile's views |
| `make top-eco` | the three rounds of the timing ECO on the routed top (variants `eco`, `eco2` and `eco3`, the last one threshold voltage swaps only: faster ones on drivers near the slew limit, slower ones on data paths under the hold margin); sign-off reads the third |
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
reciprocal store (each with a `-case` target). Run r22e: every own check
and every `-case` target passes, except `lane-survivors` and
`tile-survivors`, which fail, each on one mutant that its proof leaves
undecided, and `boundary-correlation`, whose window check refuses three
tile clock pins above the slow view's edge (pending list). Flat timing
reads copies of sign-off's SPEFs in which the coupling capacitors on the
tile boundary are grounded (`scripts/flat_spef.py`), because OpenSTA drops
them when it reads a tile's SPEF under its instance path.
`handoff-compare` passes on r22e's hand-off views.

Sign-off's fault check plants the patches in `faults/`, each a deliberate test
bug in the design's own hazards, and requires the bench or
`make check-withdrawn` to fail on each.

## Open items

- The slow tile view's clock edge. The top's tree drove three tile clock
  pins at up to 58.2 and 59.3 ps at SS in r21 and r22, above the 56.0 ps
  at which the slow view is written, so that view reads the tiles'
  insertion up to about 0.6 ps short (mean port-register insertion
  274.6 ps at a 56.0 ps edge, 276.0 ps in a trial view at 64.0 ps); the setup paths across the
  boundary still read within 0.3 ps of flat timing. A view written at a
  slower edge needs a new top, since the views are an input of every top
  stage. At the inputs the views are pessimistic, up to 18.3 ps in setup
  (checks taken at the 80 ps limit) and 4.9 ps in hold (run r20), and at
  the image outputs the fast view's lumped load reads hold 5.4 ps
  pessimistic (r22, `u_tile[4]/img_data[89]`).
- The ingest window. On r21's top hold at FF was +0.7 ps at
  `ingest_valid`; on r22e's, sign-off reads the ingest inputs' setup at
  +17.4 ps and their hold at FF at +9.2 ps, after the third round gave
  their hold buffers slower threshold voltages. Each ingest
  input pays the on-chip variation of its register's whole clock branch
  against the reference register of the port budgets (run records r16
  and r17).
- The top's hand-off views. `make handoff` ran on r22e's build folder (at
  9039366, no flow stage redone); release 1.0's views are r18's. The
  top's setup and hold views read no better than the top's sign-off at
  any of 586 port checks (`make handoff-compare`, run r22e), the closest
  1.64 ps under it in hold at `image_data[71]` (r18: 587 checks, closest
  0.95 ps). The views' hold margin of 12 ps was taken from r17's databases
  and has now held on r18 and r22e.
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
