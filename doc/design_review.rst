Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. A second pass over
the plan added cases 14 to 18. Cases 19 and 20 come from the top's first
sign-off run, and cases 21 to 24 from a review of the changes that followed
it. Case 25 comes from the mutant runs. Cases 26 to 33 come from two
reviews of the top's new clock structure (tile taps, port branches taken
from the tree, scan output gates), and cases 34 to 36 from a review of its
revision for r18 (the east port branch aimed by its latest register, the
east column's sum registers clocked one stage later), each by a reviewer
with only the requirements and the plan. Case 39 comes from the boundary
correlation of r19 and the tile's own timing, not from a reviewer. Cases
40 to 43 come from faults found in the finished design by bench cases
worked from the interface note and the plan, after r21. Cases 44 and 45
come from r22's top sign-off and its flat timing. Each row gives the failing case, its
severity, the fix now in the plan or the interface note, and the bench run
or flow run that covers it. Bench runs are named by their plusargs in the
design file.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A parity bit per ray-bank entry lets stale entries back in. One lane
       at 0, 90 and 10 degrees in three subsets adds residuals of the first
       subset in the third, and so does 88, 90, 92 degrees.
     - high
     - Each lane keeps the interval of entries written in the subset. A
       flush outside it is a plain write, and the residual phase reads and
       writes only inside it.
     - bench ``test=extremes``
   * - 2
     - A 16 x 8 backward multiplier wraps r(b+1) - r(b) when r(b) = -1 and
       r(b+1) = 32,767.
     - high
     - 17 x 8 signed lane multiplier for both passes, and the model at the
       same width.
     - bench ``test=extremes``
   * - 3
     - The shipped fakeram_256x64 model ORs a write into the old word and
       reads X with the enable low, so the clear writes X and a voxel
       falling from 0x0100 to 0x00FF is stored as 0x01FF.
     - high
     - Own models of both macros with a plain write and stated
       enable-low and read-during-write outcomes, their pins checked
       against the kit's LEF and Liberty by the sign-off macro check.
     - bench ``test=extremes`` (falling voxel), sign-off ``macros``
   * - 4
     - Holding the first subset's reciprocals until the first swap
       deadlocks the stream, since the swap waits for samples behind them.
     - high
     - Each buffer is free, full or in use, and reciprocals are written
       only into a free buffer.
     - bench ``test=workload``, ``test=stalls``
   * - 5
     - A START acknowledged just before ``rst_n`` pulses alone restarts the
       run after the reset, and ``presetn`` alone lets a configuration write
       return OKAY while the engine keeps the old value.
     - medium
     - Cross-domain reset copies, a request accepted only after it was seen
       low since the reset, commands and configuration writes answered by
       the ``clk`` side, BUSY set at the START write.
     - bench ``test=clk_reset``, ``test=apb_reset``, ``test=reset_sweep``
   * - 6
     - Without framing, ``rst_n`` in a reciprocal burst leaves the source
       mid-stream, and the next START takes reciprocals as geometry.
     - medium
     - A header beat with a tag and the counts, beats dropped up to the
       tag after START, FRAME_ERROR on a count mismatch.
     - bench ``test=framing``
   * - 7
     - A synchronous reset does not reach flops behind a closed clock
       gate, so ``image_valid`` stays X after reset.
     - medium
     - The clock-gate wrapper forces the gate open during its domain's
       reset, and the minimum reset lengths count the latch cycle.
     - bench runs from random register state; the four-state reset
       simulation (``make reset-sim``: both resets and each alone at the
       top, the tile's RTL), which fails when the gate model ignores reset
   * - 8
     - A 16-bit sample cannot hold a ray sum above 65,535 at the slice
       sum's LSB.
     - medium
     - The sample is in units of 256 slice-sum LSBs, and the rounding of
       the residual is fixed in the plan and the model.
     - bench ``test=extremes``, ``test=full_scale``, ``test=workload``
   * - 9
     - A ``done`` from ``image_ready`` in the same cycle leaves 17 ps of
       its port budget.
     - medium
     - ``done`` is a register, high in the cycle after the last beat is
       taken.
     - bench ``test=workload`` (done cycle), sign-off timing of ``done``
   * - 10
     - One feed point per 50 um bump pitch gives about 4.5 % drop in the
       top against its share.
     - high
     - Bumps modelled as the points under their pads, pitch and straps
       sized from the power, share 0.6 % in the tile and 1.9 % in the top.
     - early IR run on the top floorplan (run r06, 1.81 %); sign-off
       ``ir``: tile 0.43 % (run r09), top 0.84 % at the bump points (run
       r10)
   * - 11
     - A 28 x 16 reciprocal product in one cycle is about 1 ns at SS.
     - medium
     - One three-operand add in cycle 5, the product in cycles 6 and 7,
       rounding and saturation in cycle 8.
     - placed timing of the top at SS (run r04: the residual unit meets)
   * - 12
     - The top's planned units count above its 16,000-cell estimate.
     - medium
     - Depths follow loop latencies, and the first synthesis settles the
       count, which the power estimate then uses.
     - cell counts in runs r02 and r04 (top 28,550)
   * - 13
     - The plan stated the cost of the early SRAM clock backwards.
     - low
     - An early macro clock eases hold into the macro and costs setup on
       the paths into it.
     - the tile's SRAM branch, calibrated 80 ps ahead of the registers
       (run r07); setup slack of the macro input paths in sign-off timing
   * - 14
     - With only eight reciprocal address bits the tile chooses the buffer
       from its own swap state, so subset 1's reciprocals overwrite subset
       0's before subset 0's backward pass.
     - high
     - The top names the buffer in ``recip_addr[8]`` from its
       free/full/in-use state.
     - bench ``test=workload`` (reciprocals differ per subset, no gap)
   * - 15
     - The top's IR check has no power figure for the eight tiles, which
       are abstracts there.
     - high
     - Sign-off counts a hardened block at its own run's power. The first
       full top run must show the tiles' power in its report.
     - sign-off ``power`` at the top counts each tile with the 107.8 mW
       of its own run, 868.7 mW in all, and ``ir`` reads 0.84 % (run r10)
   * - 16
     - ``presetn`` alone in mid-run changes the counts and relaxation
       factor that the engine uses.
     - high
     - START copies the configuration into the ``clk`` domain, and the
       ``clk`` side sends a fresh status after each ``pclk`` reset.
     - bench ``test=apb_reset``
   * - 17
     - The outcome of a header count mismatch was open, and continuing
       with the configured counts hangs the engine or corrupts the next
       slice.
     - medium
     - A mismatch ends the run with FRAME_ERROR, no image and no
       ``done``; the next START drops beats up to the next tag.
     - bench ``test=framing``
   * - 18
     - The idle status sent after a ``clk`` reset can clear the BUSY of a
       START accepted in the same few cycles.
     - medium
     - Each status carries a bit that toggles with every accepted START,
       and only a matching status clears BUSY.
     - bench ``test=reset_sweep``, ``test=apb_reset``
   * - 19
     - ``image_ready``, with 410 ps outside the block, decides the enable of
       the 128 image data registers. Setup misses by 61.6 ps at SS
       (run r10).
     - high
     - Two output slots at the pins. ``image_ready`` reaches only the slot
       flags, the send pointer and ``done``.
     - sign-off setup at SS on the ``image_*`` ports (run r15)
   * - 20
     - The tree builder reaches the spine's ends through long branch wires.
       The ingest input registers arrive up to 150 ps after the registers'
       mean, against 45.5 ps allowed, and hold at the ingest inputs misses
       by 78.5 ps at FF (run r10).
     - high
     - The registers behind the stream pins get a branch of their own from
       the register tree's root net, aligned with the mean.
     - sign-off ``clocks`` port skew and hold at FF (run r15)
   * - 21
     - The interface said that ``rst_n`` stops the ports at once, but the
       reset reaches the units through two synchronizer stages and a reset
       copy, and a beat can still be taken and ``done`` can still pulse up
       to the third edge.
     - medium
     - The interface states that window.
     - bench ``test=clk_reset`` and ``test=reset_sweep``, which judge the
       ports from the fifth edge of ``rst_n``
   * - 22
     - The port branches were aligned at the slow corner only. A branch 18 ps
       late at SS and 46 ps late at FF passes that rule and fails the 45.5 ps
       limit at FF.
     - medium
     - The branch takes the register tree's root net and repeaters, so it
       scales with the tree. The flow logs each branch's offset at every
       corner loaded.
     - flow log FLW-0952, sign-off ``clocks`` at every corner (run r15)
   * - 23
     - The registers next to the port registers (skid slots, decoder, queue
       side) stay on the tree builder's long branches, so the skew from the
       port registers into them comes back as hold on those paths.
     - low
     - None in the plan. Those paths are timed after the tree and repaired
       with hold buffers.
     - sign-off hold at SS and FF (run r15)
   * - 24
     - The interface said that every image output comes from a register,
       but the pins are now driven through the slot multiplexer.
     - low
     - The interface names the multiplexer and its registered select.
     - sign-off output budget on the ``image_*`` ports (run r15)
   * - 25
     - The mutant that holds a lane's write clock gate open (its test
       input stuck at 1) survives every bench run at the top.
     - low
     - None needed, because the gate only saves power. The write address
       and data registers behind it reach the ray bank only in the cycle
       after a load, when the write enable is high, so the extra loads
       reach no lane output and no enabled bank access.
     - ``make lane-equivalence``: a proof on the lane, with the ray bank's
       read word shared between the original and the mutant, that every
       lane output and every enabled bank access agree from any inputs
       after reset (``make lane-equivalence-case`` refutes a shut gate)
   * - 26
     - Every column's partner registers include the decoder's broadcast
       and reciprocal registers, the sequencer's command registers and the
       reset copy, which serve all four columns. The last clock net they
       share is next to the clock pin buffer, so every tap moves up to the
       root and a tile-to-spine path keeps most of r16's 77 ps of OCV.
     - high
     - A column's partners are the registers that no other column shares
       (246 of 501 a column), and the tap is chosen by the clock path it
       leaves common with them, summed over the partners.
     - flow log FLW-0941 and FLW-0943 (run r17)
   * - 27
     - The east column's feed runs the spine's length and even a tap at
       the clock pin buffer arrives 65 ps late at SS. With the register
       tree's roots delayed instead, its tiles share only the pin buffer
       with their partners, so their paths still pay OCV on about 600 ps on
       each side.
     - high
     - Partly fixed. The spine adders that take the column's sums get one
       buffer stage on their clock (about 26 ps at SS and 16 ps at FF),
       against 65 ps of setup on their outputs and 83 ps of hold into
       them in r17. Clocking the partners from the east feed, which would
       make the feed common path, was not done.
     - flow log FLW-0955, sign-off setup at SS on the spine sums of
       column 3 (r17 -7.7 ps, r18 +0.8 ps), flat timing (r18 -12.6 ps)
   * - 28
     - Feed wire does not scale with corner while the tree's cells do, so a
       column aligned at SS arrives late at FF, which costs hold on every
       top-to-tile input of that column.
     - medium
     - Repeaters every 80 um keep each feed mostly cell delay. The flow
       logs each column against its partners at SS and FF: the east column
       was 23 ps late at FF, the others 7 to 12 ps.
     - flow log FLW-0943, sign-off hold at FF (run r17)
   * - 29
     - Paths from registers that serve several columns (``res_data``,
       ``cfg``, ``recip``) are not among any column's partners and get no
       common path beyond the tap.
     - medium
     - The decoder keeps one copy of its configuration and reciprocal
       repeaters for each column, loaded in the same cycle, so the round
       trip is unchanged and each copy counts among its column's partners.
       ``res_data`` still serves every column. The copies' inputs now
       cross the spine instead, and three of those nets were over the slew
       limit after the ECO.
     - sign-off setup at SS (run r19: the reciprocal broadcast no longer
       among the worst paths; r18: -14.2 ps) and slew (run r19: 10 pins,
       worst 371.3 ps at a copy's input)
   * - 30
     - The west port group is aimed 25 ps ahead of the mean with delay
       stages, which give back only about 11 ps at FF for the 25 ps they
       take at SS.
     - medium
     - Kept, because the ingest inputs' hold at FF was the tighter side in
       r16. The ingest window is recorded at both corners.
     - sign-off ingest setup at SS and hold at FF (run r17)
   * - 31
     - Taps and port branches are aimed on placement parasitics only, and
       routed wire moved the r16 west branch by 90 ps.
     - medium
     - Partly fixed: the ECO logs the reference register's offset from the
       mean at both corners (FLW-0966). A routed check of every branch is
       not written.
     - ECO log FLW-0966 (run r17)
   * - 32
     - The tile's insertion figure carries the late derate while the
       partners' mean might not, which would put the tiles 12.6 ps early.
     - none
     - No fault: the top's tree session reads the SDC's 5 % derates, so the
       partners' arrivals carry the same late derate.
     - flow log FLW-0943 against sign-off's clock reports (run r17)
   * - 33
     - The tile's own ``scan_out`` pins are ungated, so the tile's netlist
       has them unknown after reset where its RTL ties them to 0.
     - low
     - The interface note states it. The chip sees only the top's gated
       outputs, and sign-off's equivalence compares the tile with the
       scan outputs left out.
     - sign-off ``equiv`` and ``rtl`` at the tile; ``make reset-sim``
   * - 34
     - The plan gave the ECO's branch re-aim no target, so read literally
       it would add stages to the west branch until its mean reached the
       mean, about 15 ps of hold at FF taken from every ingest input.
     - medium
     - The plan now states the targets that the ECO uses, the same as the
       tree stage's: the west branch by its mean at 25 ps early, the east
       branch by its latest register at 5 ps late, each within 6 ps, and
       delay is only added.
     - ECO log FLW-0969 (run r18)
   * - 35
     - Aiming the east branch by its latest register leaves 50.5 ps for its
       whole spread, and the west branch 20.5 ps below its mean. A branch
       that spreads below its mean as the r17 east branch did above it
       (27 to 32 ps) would put its earliest register past the 45.5 ps limit.
     - medium
     - No change. The earliest and latest register of each branch are read
       from sign-off at SS, TT and FF in the run record.
     - sign-off ``port_skew`` at SS, TT and FF (run r18: 30.2 ps at most;
       east branch -2.9 to +10.7 ps at SS, +12.5 to +25.6 ps at FF, west
       branch down to -30.2 ps at SS)
   * - 36
     - Scan shift at FF: the delayed sum registers and the earlier east
       port registers lose up to 17 ps of hold on their scan paths.
     - low
     - No change. Shift-mode hold is timed by sign-off, and the flow
       repairs hold with the scan enable left free.
     - sign-off hold in mode ``shift`` at FF (run r18: +0.3 ps)
   * - 37
     - Three lane mutants survive every bench run at the top: the reset
       value of the flush stage flag inverted, the reset value of the
       upward step flag inverted, and the backward read request stuck at
       1. A reset in the middle of a pass opens the backward window's clock
       gate, so the window takes a bank word that the original and the
       mutant may hold differently.
     - low
     - None in the design. That word is replaced at the next backward row's
       begin and first steps before any voxel uses it, so the harness now
       follows each lane's window registers and checks the words that a
       backward step uses, not every word the window takes.
     - ``make lane-survivors``: the flush flag and the read request change
       no result that the tile uses, proved. The step flag is undecided
       after 600 s, and ABC's pdr leaves its miter undecided after 5,400 s
       (run r20), so it stays a miss. ``make lane-survivors-case`` refutes a
       lane that loses the read of r[b+1]. By reasoning only, not checked:
       the step flag differs from the original only in a reset and the
       three cycles after it, when the lane's gates are shut unless a reset
       returns one or two cycles after its release. A window then takes a
       different word during that reset, and the harness compares
       ``interpolated`` in every cycle, reset included, which is stricter
       than the tile's use. A 1,800 s pdr trial with resets kept at least
       8 cycles apart was also undecided (r21 record).
   * - 38
     - Three tile mutants outside the lanes survive every bench run at the
       top: the busy term of the stage tokens stuck at 1, which keeps the
       token clock gate and the busy enables of the lanes and the voxel
       pipeline open, reciprocal buffer 1 read in every cycle, and the
       reset value of the active reciprocal buffer inverted. None shows at
       a port, and sign-off's own proof does not finish on the tile.
     - low
     - None in the design. The voxel pipeline takes a reciprocal word only
       at stage 6 of a backward voxel, after a read of the active buffer in
       the same pass, and every backward command sets the active buffer
       before that read. The buffer in use is never written.
     - ``make tile-survivors``: the buffer read and the active buffer reset
       change no result that the tile uses, proved under the rule that the
       buffer in use is not written during its pass. The busy term is
       proved at the control and the reciprocal store and is undecided
       after 240 s in the voxel pipeline and in the lanes, and after 5,400 s
       of ABC's pdr on both miters (run r20), so it stays a miss. ``make
       tile-survivors-case`` refutes a store that loses the reads of
       buffer 0.
   * - 39
     - The tile's timing views, written at an ideal clock edge with one
       clock-to-output arc from the latest path and input checks at an
       ideal data edge, read the tile-to-top sums up to 13.3 ps better than
       flat timing in setup at SS and 8.1 ps better in hold at FF (r19).
       The top's clock edge at a tile pin adds about 12 ps of insertion at
       SS, and the earliest path to an output runs 12.5 ps ahead of the
       latest at FF. Taking the clock edge alone into the views exposed the
       input checks: top-to-tile setup then read up to 28.3 ps better.
     - medium
     - The views are written at the slowest clock-pin edge that the top
       gives at SS (56.0 ps) and the fastest at FF (36.5 ps), take the input
       setup checks at the 80 ps input limit, and the fast view's output
       arcs from the earliest path (plan and integration note). The top
       keeps its tile clock pins in that window, which the boundary
       correlation checks at both corners.
     - ``make boundary-correlation`` (run r20: within 0.3 ps in setup at SS
       and 1.4 ps in hold at FF on the 40 worst paths each way; the input
       checks up to 18.3 ps pessimistic). Run r21, the first top built on
       these views: setup within 0.4 ps, but one tile output's hold path
       23.4 ps better through the fast view (``img_data[77]``) and three
       tile clock pins at up to 58.2 ps at SS, both open
   * - 40
     - A tile's partial sum of one ray was kept in 24 bits on the plan's
       bound of the ray's length through the tile. A lane at (C, S) =
       (4057, 2775), legal at length 0.3, over an image of 65,535 gives a
       tile sum of 16,939,005, and at C = S = 0 a tile's bin collects
       4,096 x 32,768 = 2^27 and the slice sum 2^30. The 24-bit sums
       wrapped, and the image was wrong from beat 5 on.
     - high
     - A bin takes at most one share of each voxel, so the tile sum is kept
       in 28 bits, the slice sum in 31 and D in 32 bits signed (plan,
       section Arithmetic), through the ray banks, the tile port, the spine
       and the residual unit.
     - bench ``test=short_geometry`` (both vectors, bit exact; it fails on
       the 24-bit sums at beat 5)
   * - 41
     - STATUS.BUSY was built from a register that the synchronized clk
       reset clears one pclk edge after CLK_RESET reads 1, so a read in
       that cycle returned 0x5.
     - low
     - BUSY reads 0 whenever CLK_RESET is 1.
     - bench ``test=status_reset`` (20 phases of the reset against pclk;
       it fails on the earlier RTL)
   * - 42
     - A clk reset cleared the command's acknowledge, its accepted flag
       and the START toggle while the pclk side could still see the
       acknowledge high, and the accepted flag feeds six pclk flops, so a
       configuration write could end OKAY without its register changing.
       The status word was cleared the same way under a request that the
       pclk side could still see.
     - medium
     - The acknowledge and the answer change only when a request is taken
       and the status word only with a new request, and a clk reset
       clears neither (crossing entry in the sign-off configuration).
     - bench ``test=config_reset`` (106 points across a RELAX write). The
       race lies in the capture aperture, which a zero-delay bench cannot
       show, so the test passes on the earlier RTL as well.
   * - 43
     - Both shift SDCs held scan_en at 1, so no signed-off mode timed a
       path from it, although it reaches every scan flop and clock gate.
     - medium
     - scan_en is free in shift, with 2 ns outside at the top, where it
       reaches scan_out through the output gates.
     - sign-off timing in shift at both levels
   * - 44
     - The ECO rounds' hold margin of 8 ps was not met everywhere: the
       second round left paths under it, and the third changed only slew.
       One scan connection, from a tile reset copy on the register tree to
       a register on the east port branch 59 ps later, read +1.0 ps in the
       third round's session and -3.5 ps in sign-off at FF (run r22).
     - medium
     - The third round gives each path under the hold margin the next
       slower threshold voltage on a cell of its data path, the launch
       register first, undoing any swap that costs setup under its margin
       or slew over its target (plan, section Clocks, reset and test).
     - run r22e: 80 endpoints, 109 swaps, sign-off hold at FF +4.0 ps
   * - 45
     - Flat timing read each tile under its instance path, and OpenSTA
       dropped the coupling capacitors whose node is a tile port in the
       tile's SPEF, or a tile pin in the top's: 13 of the 15.8 fF of
       ``u_tile[4]/img_data[89]``. It then read three tile image outputs'
       hold at -5.1 to -2.8 ps, and the fast view, written from the tile
       with its whole SPEF, up to 25.7 ps better (run r22).
     - medium
     - Flat timing and the boundary correlation's flat view read copies of
       sign-off's SPEFs in which those capacitors are grounded on their own
       net's node (``scripts/flat_spef.py``), as OpenSTA times every other
       coupling capacitor.
     - ``make flat-timing`` on r22's sign-off files: hold at FF -3.5 ps on
       the one scan connection that sign-off failed, and +26.2 ps at
       ``img_data[89]`` of ``u_tile[4]``
