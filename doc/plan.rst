Versailles-SART plan
====================

Versailles-SART is the simultaneous algebraic reconstruction engine of an
inline CT accelerator. It iterates on one 256 x 128-voxel slice from
parallel-beam sinograms, and is closed in ASAP7 at 1.1 GHz on the SRAM
release that withdraws the 256x128 single-port macro. The block has two
levels. The partition ``sart_tile`` owns a 64 x 64-voxel tile and is
hardened once and placed eight times. The top ``sart`` adds the partial
sums, forms the residuals, sequences the subsets, streams the image out and
holds the APB registers. The ports and registers are specified in the
interface note.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk``
     - 909 ps at SS, 0.63 V, 100 C with 5 % OCV, hold also at FF; setup
       uncertainty 27 ps, hold 8 ps
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 100 MHz
   * - Ingest, in and out
     - 590 ps of 909
   * - Image output, in and out
     - 410 ps
   * - ``done``
     - 455 ps
   * - APB
     - 4 ns of 10
   * - Subset
     - at most 9,200 cycles
   * - Partition utilization
     - 54 %
   * - Channels between partitions
     - at most 10 um
   * - Layers
     - tile M1 to M6, top M1 to M7, M8 and M9 for power only
   * - SLVT
     - at most 28 % of instances, per level and in all
   * - Static IR drop
     - 2.5 % per rail, shared as 0.6 % in the tile and 1.9 % in the top

Geometry
--------

Voxel (x, y) has x = 0 to 255 and y = 0 to 127. Tile t (0 to 7) covers
columns 64 (t mod 4) to 64 (t mod 4) + 63 and rows 64 (t / 4) to
64 (t / 4) + 63. Tiles 0 to 3 form the north row and 4 to 7 the south row,
each numbered from west to east. Inside a tile, voxel (u, v) is
(x - 64 (t mod 4), y - 64 (t / 4)), and the tile scans its voxels in raster
order, u fastest.

A view has cos c and sin s. The detector has 288 bins with its centre at
bin 143.5, and the slice centre is (127.5, 63.5). The bin position of voxel
(x, y) is t = (x - 127.5) c + (y - 63.5) s + 143.5.

Arithmetic
----------

All arithmetic is integer, so the results do not depend on the order of
the sums, and the reference model is bit exact.

Position. With C and S the geometry words (units of 2^-14), the position in
units of 2^-15 bins is

    P(x, y) = (2x - 255) C + (2y - 127) S + 287 x 2^14

The bin is b = P >> 15 and the weight is f = (P >> 7) mod 256. Along a row P
grows by 2C and from row to row by 2S, so the lanes step it with adders. A
tile's first voxel has P = (128 (t mod 4) - 255) C + (128 (t / 4) - 127) S
+ 287 x 2^14, which is shifts and adds. With C^2 + S^2 <= 2^28 every
voxel lies within 142.5 bins of the centre, so 0 <= b and b + 1 <= 287, and
P fits 24 bits unsigned.

Forward pass. Voxel value v (16 bits unsigned) is split as
hi = (v f) >> 8 and lo = v - hi, and lane l adds lo to bin b and hi to bin
b + 1 of its view. The tile's partial sum of one ray is the sum over the
tile's voxels. A bin takes at most one share of each voxel, and a share is
at most v, so the sum stays below 4,096 x 2^16 = 2^28 for any geometry and
is kept in 28 bits. Short vectors come close to that bound, because they
gather several voxels of a row into one bin. At C = S = 0 every voxel of a
tile splits between bins 143 and 144 with f = 128, and bin 143 of a tile
full of 65,535 collects 4,096 x 32,768 = 2^27.

Residual. For lane l and bin b, the slice sum is the sum of the eight tile
partial sums, below 2^31 (31 bits unsigned). With the measured sample m and
the ray-length reciprocal q, both 16 bits unsigned,

    D = 256 m - (slice sum)                      (32 bits signed)
    r = sat16( floor( (D q + 2^15) / 2^16 ) )

where sat16 clamps to -32,768 and 32,767. The sample is in units of 256
slice-sum LSBs so that a ray sum above 65,535 can still be matched.

Backward pass. For each voxel and lane, with b and f as above and r the
lane's residuals,

    d = r[b+1] - r[b]                            (17 bits signed)
    i = r[b] + floor( (d f) / 2^8 )

The lane multiplier is 17 x 8 so that d never wraps. The tile adds the
LANES values i into a sum s (21 bits signed), and with the voxel's column
reciprocal g and the relaxation factor lambda (8 bits unsigned each)

    delta = floor( (s g lambda + 2^15) / 2^16 )
    v' = min( max( v + delta, 0 ), 65,535 )

The forward pass uses the 17 x 8 multiplier for v f, with v zero-extended.

Subset schedule
---------------

A subset has one view per lane, and each tile runs three phases for it. The
top's sequencer gives every phase a fixed length, so the tiles need no
handshake and the cycle count does not depend on the data.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Content
   * - Forward, F
     - 4,240
     - 64 rows of 66 cycles (64 voxels, two row-end flushes), fill and
       turnaround
   * - Residual, R
     - 288 ceil(LANES / 4) + 16
     - one bin of one lane group per cycle, then the round trip drained
   * - Backward, B
     - 4,176
     - 64 rows of 65 cycles (64 voxels, one row-start read), fill and
       turnaround
   * - Subset at LANES = 6 or 8
     - 9,008
     - limit 9,200
   * - Subset at LANES = 10
     - 9,296
     - over the limit unless the row bubbles are removed

The forward command reaches the tiles two cycles after the phase starts,
and the tile has finished every ray-bank write 4,236 cycles after that
command, which leaves two cycles. The backward pass has the same margin.
A phase starts only when its inputs are there: the forward pass needs the
next geometry, each bin of the residual phase needs its sample beat, and the
backward pass needs a full reciprocal buffer. A wait adds cycles to the
subset, which CYCLES reports.

Forward pass. Each lane keeps a register window of three bins at its
position. A voxel adds lo and hi into the window. When the position leaves
a bin, that bin is complete for the row and is flushed into the ray bank by
read-modify-write, one per cycle at most, since the position moves at most
one bin per voxel. The two bins left at the end of a row are flushed in the
two row-end cycles.

Ray-bank entries hold stale data at the start of each forward pass. A lane
addresses its bank with b mod 128, which never aliases because a tile's
footprint spans at most 64 (\|c\| + \|s\|) + 2 = 93 bins. Each lane keeps the
interval of bins that it has written in the current subset. Row footprints
overlap or touch, so the interval grows at one end at a time and stays
contiguous. A flush outside the interval is a plain write, and one inside
it adds to the entry. A flush reads its entry in one cycle and writes it two
cycles later, so a second flush of the entry must read it at least three
cycles after the first. Within a row each bin is flushed once, and across a
row end the flushes of one entry were at least three cycles apart in a
search of 61,128 geometries and tiles (every tenth of a degree, random
vectors and near-axis cases), so the tile keeps no bypass. The ray-bank
wrapper asserts the spacing in every bench run. This rests on that search
and the bench, not on a proof.

Residual phase. The sequencer issues lane group g = 0 to ceil(LANES / 4) - 1
and, within it, bins 0 to 287, one per cycle. Each tile reads the entry of
the four lanes of the group, sends zero for a lane whose interval does not
hold the bin or that does not exist, and later writes the returned residual
into the same entry, only inside the interval. The backward pass reads only
bins that the forward pass wrote, so no stale entry is ever read, whatever
the angles of earlier subsets were, and the banks need no clear.

Backward pass. Each lane keeps r[b] and r[b+1] in registers and reads the
next bin ahead as its position moves. A row starts with one extra cycle in
which the second residual of the window is read. The voxel pipeline adds the
lanes, multiplies by g and lambda, clips, and writes each image word back
once its eight voxels are done.

The residual round trip
-----------------------

The round trip takes 12 cycles from the ray-bank read address to the entry
written, one less than the 13 allowed. The adder trees lie along the spine,
so only sums of pairs travel its length.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Register
   * - 0
     - tile
     - bin and group input register, which is the ray-bank read address
   * - 1
     - tile
     - ray-bank read data
   * - 2
     - tile
     - masked partial sums, output register at the tile edge
   * - 3
     - spine, each column
     - north tile plus south tile
   * - 4
     - spine
     - column 0 plus 1, column 3 plus 2
   * - 5
     - spine centre
     - 256 m minus the west and east sums, one three-operand add
   * - 6, 7
     - spine centre
     - product D q, partial products then final add
   * - 8
     - spine centre
     - rounding and saturation to 16 bits
   * - 9
     - spine
     - broadcast repeaters, west and east
   * - 10
     - tile
     - residual input register
   * - 11
     - tile
     - ray-bank write address and data
   * - 12
     - tile
     - entry written

The bin index reaches all eight tiles in the same cycle through two
register stages of equal depth, the sequencer's and one spine repeater.
Samples wait in a queue at the spine centre, and the sequencer issues a bin
only when its beat is there, so an ingest stall inserts a bubble and the
round trip needs no flow control.

Sizing
------

The lane count sets the tile's size, and LANES = 6 to 10 are allowed. The
first synthesis of the tile (Yosys in the flow, slow-corner libraries)
counted 32,655 cells at LANES = 8 and 26,210 at LANES = 6. LANES = 10 would
take 9,296 cycles a subset, over the limit. We chose LANES = 6, the count
nearest the 24,000-cell estimate, at the same 9,008 cycles a subset. A
subset then holds six views, so a reconstruction needs a third more subsets
for the same number of views. Both lane groups of the residual phase remain,
the second one half used.

Tile interface
--------------

Every tile pin lies on the spine edge and is registered inside the tile.
Cycle numbers are those of the tile's input registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst_n``
     - in
     - ``rst_n`` is synchronous, a registered copy from the top
   * - ``tile_id[2:0]``
     - in
     - tied at the top
   * - ``cmd_valid``, ``cmd_op[1:0]``, ``cmd_buffer``
     - in
     - CLEAR (0), FORWARD (1) or BACKWARD (2); ``cmd_buffer`` selects the
       reciprocal buffer that BACKWARD reads
   * - ``cfg_valid``, ``cfg_lane[3:0]``, ``cfg_data[31:0]``
     - in
     - lane 0 to LANES - 1: {sin, cos} into the lane's shadow geometry;
       code 15: relaxation factor in [7:0]
   * - ``recip_valid``, ``recip_addr[8:0]``, ``recip_data[127:0]``
     - in
     - reciprocal write: [8] buffer, [7:0] word 4v + u / 16, byte i for
       u mod 16 = i
   * - ``res_rd``, ``res_bin[8:0]``, ``res_group[1:0]``
     - in
     - residual-phase read, cycle 0 of the round trip
   * - ``psum[111:0]``
     - out
     - [28i+27:28i] for lane 4g + i, valid in cycle 2
   * - ``res_valid``, ``res_data[63:0]``
     - in
     - [16i+15:16i] for lane 4g + i, in cycle 10 of the read it answers
   * - ``img_rd``, ``img_addr[8:0]``
     - in
     - image read, word 8v + u / 8
   * - ``img_valid``, ``img_data[127:0]``
     - out
     - 3 cycles after ``img_rd``; voxel u mod 8 = i in [16i+15:16i]
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four chains

CLEAR writes zero into all 512 image words in 256 cycles, both banks at
once. FORWARD copies every lane's shadow geometry into its working
registers and runs the forward pass. BACKWARD runs the backward pass with
the named reciprocal buffer. The top keeps the tiles' commands 256 cycles
apart or more.

Memories
--------

Every memory sits behind a wrapper and keeps one cycle from registered
address to read data, bank select included.

.. list-table::
   :header-rows: 1

   * - Store
     - Per tile
     - Macros
     - Organization
   * - Image
     - 4,096 x 16 bits
     - 4 x fakeram_256x64
     - two banks of 256 words x 128 bits (8 voxels); each bank a pair of
       macros side by side; bank select on address bit 8
   * - Column reciprocals
     - 2 x 4,096 x 8 bits
     - 4 x fakeram_256x64
     - two buffers of 256 words x 128 bits (16 reciprocals); each a pair
       of macros
   * - Ray banks
     - one per lane
     - LANES x fakeregfile_128x64
     - one read and one write port, 64-bit word with write mask; the
       partial sum in [27:0], the residual in [15:0] once written

The original architecture used one fakeram_256x128 for each image bank and
each reciprocal buffer. Each becomes two fakeram_256x64 that share address
and control, the low macro holding bits [63:0] of the word and the high one
bits [127:64]. The word format, the address map and the 2:1 bank select stay
as they were, so the reference model of the original architecture gives the
same subset cycle count and read latencies. The image read path is address
register, macro (218 ps access, typical only), 2:1 select of 128 bits, data
register. At LANES = 6 a tile holds 14 macros and the block 112. The 128
macros of the first estimate followed from eight lanes.

The technology set-up makes a run-time copy of the platform from which the
withdrawn macro's LEF, Liberty and model are removed, and every level reads
only that copy. The shipped models of fakeram_256x64 (which ORs each write
into the old word) and fakeregfile_128x64 (whose ports differ from its LEF)
are replaced by the project's own. In them a write replaces the word, a read
with the enable low keeps the last output, and a read of the word being
written returns the old word.

Reciprocal buffers
------------------

Each buffer is free, full or in use, and both are free at the start of a
reconstruction. The top keeps the state and writes a subset's reciprocals
only into a free buffer, naming it in ``recip_addr[8]``. The buffer becomes
full with its last beat. At the start of each backward pass the full buffer
comes into use, and the one in use before becomes free. The buffer being
read is therefore never written, the first subset's reciprocals never wait
for a swap, and the second subset's reciprocals go to the other buffer
while the first subset still reads its own.

Image output path
-----------------

After the last subset the sequencer issues 4,096 reads in slice raster
order. A read travels east along the spine one register per tile column,
and its data also travels east one register per column, so every tile gives
the same latency and the beats stay in order. The output queue at the east
edge is credit controlled: a read is issued only while the queue has room
for its beat, and its depth of 16 covers the 12-cycle loop. The first beat
leaves the output register 11 cycles after the first read is issued.

The output register is a pair of slots, and the queue fills whichever slot
is empty. ``image_ready`` then reaches only the slot flags, the send
pointer and ``done``, because its 410 ps budget leaves too little of the
cycle for the enable of 128 data registers (-61.6 ps in the first top
sign-off run, r10). A slot that is emptied in one cycle is filled again in
the next, so the pair still passes a beat every cycle, and the pins are
driven through one 2:1 multiplexer from the slots.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - sequencer read issue
   * - 1
     - spine register of column 0
   * - 2 + c
     - image read input register of the tiles in column c
   * - 5 + c
     - tile image output register
   * - 6 to 9
     - spine data registers of columns 0 to 3
   * - 10
     - output queue
   * - 11
     - output slot, at the pins through the slot multiplexer

Top units
---------

* Ingest port at the west pins. The input register and the registered
  ``ingest_ready`` sit at the pins, since about 300 ps of the cycle is left
  inside the block. A two-entry skid buffer absorbs the registered ready.
* Stream decoder. It drops beats until the tag, checks the counts, sends
  geometry to the tiles' shadow registers, reciprocals to one tile at a time
  with its write strobe, and samples to the queue at the spine centre.
* Subset sequencer. It counts iterations and subsets, runs the clear and
  the three phases with their fixed lengths, swaps the reciprocal buffers,
  counts each subset's cycles and runs the image output.
* Residual unit at the spine centre, as in the round-trip table.
* Image output path along the spine to the east edge.
* APB registers in the ``pclk`` domain, with the command and status
  handshakes of the interface note.

Floorplan
---------

The die is 563.9 x 371.4 um (1.52:1), derived from the tile abstract. Two rows of four tiles flank a
horizontal spine about 45 um high that runs from the west edge to the east
edge. Channels between tiles are 10 um, with 5 um at the die edges. Data
enters at the west end of the spine and leaves at its east end, and the
residual unit sits at the spine centre. The south row is the north row
mirrored about the x axis, so every tile faces the spine.

A tile is 131 x 158 um: 7,302 um2 of macros (eight 256x64 macros and six
ray banks) and about 3,800 um2 of placed cells give 54 % utilization. The
outline was 142 um wide for eight lanes and shrank with the lane count. Seen with its spine edge at the bottom,
the ray banks stand in a row along the spine edge in back-to-back pairs
whose pins face narrow channels, the lanes fill the band above them, the
image banks form the next row and the reciprocal banks the row along the
far edge. Macros are R0 or MY only, since their pins are on M4 on one
vertical edge.

Clocks, reset and test
----------------------

``clk`` enters at the west end of the spine. The tree builder's own tree
serves the registers and clock gates of each level, and two branches are
built by script after it.

- SRAM branch (tile). The macros' clock pins are taken off the tree before
  it is built. After it, a delay chain at the clock pin, one buffer for
  each row of macros and one beside each macro drive them. Each pin takes
  25 fF, which is why every macro has its own leaf. Delay stages are added
  until the macros' mean arrival is about 80 ps ahead of the registers'
  mean at the slow corner, so their 50 ps hold needs no buffers (DR-13).
  The lead stays below the macros' 196 ps minimum clock-to-output (218 ps
  less the 10 % derate), so the read paths into registers keep their hold.
  The branch uses the tree's own buffer, so it tracks the registers from
  corner to corner.
- Tile taps (top). OCV acts on every part of two clock paths that they do
  not share. In r16 the tile branch, the register tree and the port
  branches all left the clock net at the pin buffer, so a path between a
  tile and the spine paid 5 % of about 765 ps on one side and 774 ps on the
  other, 77 ps at SS. The tiles' clock pins are taken off the tree before
  it is built. After it, each column of tiles gets one buffer in the spine
  that drives its north and south tile, and that buffer is fed from a tap
  inside the tree. A column's partners are the registers that its tiles
  exchange data with (found from the tiles' pins by fanin and fanout) and
  that no other column shares, such as its spine adders. Registers that
  serve every column, the sequencer's command registers and the reset copy
  among them, would otherwise pull every tap up to the root. The decoder
  keeps one copy of its configuration and reciprocal repeaters for each
  column, each behind a clock gate of its own and loaded in the same cycle,
  so that a copy is placed beside its column and counts among its
  partners. A reciprocal copy loads only for a beat addressed to one of
  its column's two tiles. The tap is the ungated
  tree net that leaves the most clock path common to it and the partners,
  summed over the partners, among those early enough for the feed, the
  buffer and the tile's insertion to follow. The feed has a repeater every
  80 um, the tree's own buffer, so it scales with corner as the tree does.
  Choosing a tap counts 0.6 ps per um of feed at SS, as measured on the
  east column. A column that arrives late takes a tap higher up. If even
  the clock pin buffer is too late, as for the east column, whose feed runs
  the length of the spine, the register tree's roots are delayed a stage
  at a time. Delay stages in front of each column buffer then bring the
  tiles' port registers to the mean of their partners at SS. The tile's
  insertion is the mean clock latency of its port registers (the registers
  behind its data inputs and in front of its outputs) with sign-off's late
  derate, which the tile's view writer puts beside each model
  (``sart_tile_<corner>.insertion``, 264.9 ps at SS). The view's largest
  insertion (275.9 ps without derate) put the tile's input registers about
  24 ps early in r16. Each view is written at the clock-pin edge that
  makes it pessimistic for the check that its corner decides: 56.0 ps at
  SS, the slowest that r19's top gave a tile, and 36.5 ps at FF, the
  fastest (46.0 ps at TT). That edge adds about 12 ps of insertion at SS
  (278.5 ps then). Input setup checks are taken at the inputs' 80 ps
  transition limit and hold checks at an ideal edge, and the fast view's
  clock-to-output arcs follow the earliest path to each output, since
  ``write_timing_model`` gives one arc from the latest (design review,
  case 39).
- Port branches (top). The tree builder reaches the spine's ends through
  long branch wires, which put the ingest input registers up to 150 ps
  after the registers' mean in a trial tree, and the port budgets count
  from that mean. The registers behind the stream pins and ``done`` are
  taken off the tree too, one group for each die edge. After it, each
  group gets leaves of at most 16 registers in pin order and a root buffer,
  fed through repeaters from the ungated tree net that, with its feed,
  arrives closest before sign-off's mean clock arrival at SS
  (``mean_clock_arrival clk``). Delay stages in front of each root close the
  rest, and the offset from sign-off's mean is logged at SS and FF before
  routing. In r16 the branch was fed from the register tree's root through
  80 um wires with few cells, which scale less with corner than the gated
  tree: on the routed top the ingest registers sat 108 ps early at SS and
  57 ps late at FF against the budgets' reference. The tap near the
  registers leaves a feed of tree buffers and short wires, and on the placed
  top the west branch sat 10.5 ps early at SS and 1.8 ps late at FF. The
  west group is aimed by its mean, 25 ps ahead of sign-off's mean, because
  the ingest inputs have an input delay of 0 for hold, and an early clock
  there gives FF hold what it takes from SS setup. The east group is aimed
  by its latest register, 5 ps after the mean at SS. Aimed by its mean in
  r17, it sat 18 ps late at SS on placement parasitics and its latest
  registers 50 to 55 ps late on the routed top, past sign-off's 45.5 ps.
  That lateness also gave the hold misses into the image output slots and
  the setup miss from ``done`` into the sequencer. An earlier branch costs
  the paths into it at SS, which had 53 ps (``image_ready``) and 65 ps (the
  slots' own inputs) in r17.
- Column sum registers (top). A column whose feed can tap only the clock
  pin net, the east one, shares nothing but the pin buffer with the spine
  adders that take its tiles' sums, so OCV acts on both whole clock paths.
  In r17 two of those sums missed setup at SS by 7.7 ps after the ECO,
  while the adders' own outputs had 65 ps at SS and 83 ps of hold into
  them at FF. The adders of such a column (found by fanout from the tiles'
  ``psum`` pins) get one buffer between each of their leaf nets and their
  clock pins, about 26 ps at SS and 16 ps at FF on placement parasitics.
  This is useful skew, not a timing exception.
- Long leaves (top). A few leaf nets of the tree builder reach registers
  over 100 um apart along the spine, and their clock pins see more than
  100 ps of slew. Each leaf whose worst clock pin is over 50 ps at the slow
  corner with placement parasitics is split, one buffer for each group of
  its sinks within 20 um.

The SDC is read again once the tree exists, so that the port budgets count
from the registers' mean clock arrival, and timing is repaired after that.

The last misses of the routed top are repaired by an ECO on the routed
database (``flow/eco.tcl``), with the routed SPEF read before the SDC.
Sign-off times each corner in a session of its own, and its port budgets
count from the register nearest the mean at that corner. The ECO's session
holds both corners, and OpenSTA keeps one reference pin for a port's max and
min delays, so the ECO takes the register nearest the mean at FF among those
not early at SS. On the routed r17 top its session then read setup at SS
exactly as sign-off did (-32.0 ps) and hold at FF 1.7 ps better (-22.3 ps
against -24.0 ps), where r16's read input hold 10.7 ps worse.

The ECO first gives a BUFx2 to every output port that a gate drives (the
scan outputs) and measures each port branch on the routed SPEF as sign-off
does. It adds delay stages in front of a branch root that sits more than
6 ps before its tree-stage target at SS (the west branch's mean at 25 ps
before sign-off's mean, the east branch's latest register at 5 ps after
it), while the branch stays within 20 ps after the mean at FF by the same
measure. It never takes delay out. The column sum registers' single
buffer was sized against a register tree with three delay stages at its
root (r18). With one repeater copy per column the tree of r19 needed one,
the east column's adders came out 32 ps earlier against its tiles' port
registers, and the routed top read setup -37.1 ps at SS from the tiles'
sums into them, with 58.4 ps left on their own outputs. The ECO therefore
measures each leaf of those adders on the routed SPEF and puts BUFx24
stages (about 22 ps at SS and 15 ps at FF each, as measured there) in
front of its buffer while a stage raises the smaller of the setup slack
into the registers and the setup slack from them, and hold into their D
pins stays at or above the 8 ps margin, at most four a leaf. An ingest input has
tens of ps of setup at SS for up to 30 ps of missing hold at FF, and the
resizer's hold buffer (11 ps at FF for 29 ps at SS) is too coarse for that
window. The ECO therefore puts up to four BUFx2 in front of each short input
register and raises each from SLVT to LVT to RVT, a step at a time, while
setup keeps its 8 ps margin. Then the resizer repairs slew, setup and the
remaining hold with the same margins, every signal net is routed globally
again (so that the nets made before the incremental global route get guides
too) and in detail. Last, nets left with a port's name by the scan output
gates and the port buffers are renamed, since ``write_verilog`` would short
them to the port. The branch aim takes each branch by the same measure as the tree stage,
the west one by its mean and the east one by its latest register, because
sign-off holds every port register to 5 % of the period and in r17 the east
branch's latest registers were 50 ps late where its mean was 23 ps late.

A second ECO round (``flow/eco_round2.tcl``) starts from the first round's
result and reads its extracted SPEF, so that it repairs on what sign-off
reads. The first round repairs on global-route parasitics and then routes
every net again on a new global route, and on r19 sign-off read setup
-12.2 ps, hold -11.6 ps and 10 slew pins after it, where the first round's
session had left setup at +8.1 ps and no slew miss. The second round's
session read the same routed database at -12.2 ps setup, -12.2 ps hold and
10 slew pins, within 0.6 ps of sign-off. It repairs slew with a 10 % margin
(the parasitics are extracted), setup with a 10 ps margin and hold with
8 ps. For that repair the tiles' late cell derate is raised from 1.05 to
1.09: r19's boundary correlation read the tile model's clock-to-output arcs
9.6 to 13.3 ps shorter than flat timing at SS on arcs of about 389 ps, and
1.09 adds about 15 ps there, so the top's side of a tile-to-top path keeps
that difference as well as the margin. A tile input that the resizer leaves
above the model's 80 ps limit less the margin gets its driver raised a size
at a time. Only new and resized cells are legalized, and every net, clock
nets included, is routed again in detail on the guides that the database
keeps from the first round's global route; only the nets that the repair
made or changed get new guides. Rerouting only the touched nets and their
neighbours instead left 3,976 route violations between new and kept wires
on r19.

A third round (``flow/eco_round3.tcl``) reads the second round's own
extraction and gives each driver of a pin within 5 % of the 320 ps slew
limit the next faster threshold voltage of the same cell. A swap keeps the
cell's footprint and pins, so no cell moves and no wire changes, and the
round stops if hold ends worse than it began or if more than 100 drivers
need a swap. On r21 the second round's detailed route left one pin at
320.8 ps in sign-off (a 137 um net), which the round's session read
alike, and seven swaps brought it to 313.2 ps. The round then takes every
path still under the 8 ps hold margin and gives a cell of its data path,
the launch register first and the capture register never, the next slower
threshold voltage, until the path meets the margin. A swap is undone when
a path through the cell falls under the setup margin or a pin that it
drives rises above the slew target, and the round stops if more than 200
endpoints are under the margin. On r22 the second round had left one scan
connection at +1.0 ps in its session, which sign-off read at -3.5 ps.

A clock gate is never enabled straight from a tile pin. Its own branch
clocks it ahead of the registers, so such an enable loses that much of the
port budget (149 ps on the reciprocal strobe in the first tree). The tile's
configuration and reciprocal input registers therefore load every cycle
and are read under their registered strobe.

``rst_n`` and ``presetn`` are synchronized in their own domains, and every
flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The top passes a registered reset to each tile. Each
domain also has a synchronized copy of the other domain's reset. The
clock-gate wrapper forces its gate open while its domain's reset is
asserted, so the reset reaches the flops behind every gate. Clock gates are
ICG cells with their test enable on ``scan_en``.

Every flop is on a scan chain of one clock domain, so no chain needs a
lockup latch. Flops become scan flops before placement, and the chains are
stitched by location after global placement. A domain's flops are cut into
horizontal stripes of equal count, one for each chain, and each chain runs
west to east through 4 um columns, up one and down the next. A
synchronizer's first stage is always followed by its own second stage, so
no chain ends on it. ASAP7's scan flop has only QN, so every chain inverts
once a flop. The last flop of a chain has no reset, so at the top each
``scan_out`` port is driven through an AND gate with ``scan_en``. A scan
output then reads 0 outside shift, as the RTL's tie-off does, and is known
from the first cycle after reset.

The shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so that
its change between shift and capture is timed at the tester's clock into
every scan flop and clock gate. At the top ``scan_en`` keeps 2 ns of the
10 ns cycle outside, because it reaches each ``scan_out`` through the AND
gate in the same cycle. The top's other ports keep half the cycle, and the
tile's ports 6 ns, as in the functional mode's 60 %.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Ports
   * - ``sart_tile``
     - 4, about 1,017 flops each
     - ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``sart``, tiles
     - 32 (tile i, chain j is chain 4 i + j)
     - ``clk``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
   * - ``sart``, own
     - 4, about 1,625 flops each
     - ``clk``
     - ``scan_in[35:32]``, ``scan_out[35:32]``
   * - ``sart``, own
     - 1, 75 flops
     - ``pclk``
     - ``scan_in[36]``, ``scan_out[36]``

Power
-----

M8 and M9 carry power only. The tile's grid ends on M6 and the top joins it
with M7 straps. The IR limit of 2.5 % per rail is shared as 0.6 % inside the
tile and 1.9 % in the top. Each 256x64 macro is counted at 3 mW and each ray
bank at 2 mW, which is 320 mW of macros in the block. The block is
estimated at about 0.6 W, so the top is fed at bumps modelled as the points
under their pads, with the bump pitch and strap widths sized from that power
and the top's share.

The sizing runs as follows. At the typical corner's 0.70 V the block draws
about 0.86 A on the 0.209 mm2 die, 4.1 A/mm2 on average and about 4.9 A/mm2
over a tile. The top's share is 1.9 % of 0.70 V, 13.3 mV per rail. M8 and M9
carry 2.0 um straps (their widest) at 6.0 um per rail, and with the 0.40 ohm
a square that sign-off uses for them they act as one sheet of about
1.2 ohm a square. A bump at pitch p per rail feeds I = J p2 and spreads it
with a drop of about (I R / 2 pi) (ln(p / (sqrt(pi) r)) - 1/2), where r is
the radius over which the bump meets the straps. At p = 40 um the bump
carries about 7.9 mA, which gives about 4 mV from a single point (r about
1 um) and under 1 mV from a 16 um pad that meets three straps. The rest of
the share goes to M7, 0.544 um at 2.7 um per rail over the tiles, and the
vias down to the tiles' M6 pins. We chose 40 um per rail with 16 um pads,
the ground array offset by 20 um in both axes.

.. list-table::
   :header-rows: 1

   * - Bumps, per-rail pitch and feed
     - Worst drop, early estimate
   * - 50 um, one point a bump
     - 15.1 mV (2.16 %), over the share
   * - 50 um, 16 um pads
     - 8.9 mV
   * - 40 um, 16 um pads
     - 8.1 mV
   * - 30 um, 16 um pads
     - 6.4 mV

These rows come from the early static analysis on an abstract of the
tile with uniform current, before the tile was placed. On the real
floorplan with the synthesized cell counts (run r06) the chosen grid gave
12.65 mV on VDD (1.81 %) and 11.63 mV on VSS (1.66 %), with 126 bumps per
rail, the worst at the spine's east end. All of them are estimates until sign-off's ``ir`` runs on the routed
top with the tiles' own power.

Flow
----

Each level is built by the flow in stages, from synthesis through the
floorplan, placement, the clock tree, routing and the final report to GDS.
Each stage starts from the database of the stage before, and the top's ECO
adds three stages on its routed database.

A stage is redone when the content of its inputs changes, not their dates.
The inputs of a stage are its committed files (RTL, constraints,
configuration and hook scripts), the settings that make passes to the tools
and the database of the stage before. That database is fixed by the inputs
of its own stage, as long as the tools repeat their results, so the inputs
of stage n are fixed by the files and settings of stages 1 to n. A stamp
for each stage, the sha256 of its own files and settings together with the
stamp of the stage before, therefore changes exactly when the stage's
inputs do, and no database has to be hashed. Make compares each result with
its stamp, and a stamp is rewritten only when its content differs, so a
checkout or a refactor that leaves the files as they were costs no run. The
tile's views and GDS enter the top's stamps by their own hashes, because
the top may read them from another build folder.

A placer or router run at another thread count need not give the same
layout, so each level runs at one count: 8 threads for the tile, as in
r17, and 12 for the top and its ECO rounds from r21 on (8 until r20). In a
clean run the top's flow runs alone once the tile's sign-off and checks
have ended, and its three detailed routes are most of the run's time on a
15-core machine. The count is part of each level's floorplan stamp. Synthesis wrote the same tile database at 3 and at 8 threads, so
its stamp leaves the count out.

A stamp holds the inputs last seen, not those of the result. Reverting an
edit therefore redoes the stage again, even when only a dry run saw the
edit, because dry runs write stamps too. An input edited while its own
stage runs is missed, as it was with dates.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Cells
     - tile 26,210 at LANES = 6 (32,655 at 8), top about 25,600 of its
       own, about 235,000 in all (section Sizing)
   * - Tile pins
     - about 506 signal pins on a 131 um edge, about 900 places on M5 at
       three tracks' pitch
   * - Round trip
     - 12 of 13 cycles
