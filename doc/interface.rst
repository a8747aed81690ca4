Versailles-SART interface
=========================

Versailles-SART reconstructs one 256 x 128-voxel slice by simultaneous
algebraic reconstruction. Software writes the configuration over APB and
issues START. The ingest block then streams the geometry, the column
reciprocals and the measured samples of every subset, and the engine returns
the image as 4,096 beats of eight voxels, followed by a one-cycle ``done``.
This note gives what is seen at the ports and registers. The arithmetic that
produces the image is defined in the plan (sections Arithmetic and Subset
schedule), and the reference model follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Engine clock, 909 ps. Ingest, image output and ``done`` are timed on it.
   * - ``rst_n``
     - in
     - Active-low reset of the ``clk`` domain, synchronized inside.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - Active-low reset of the ``pclk`` domain, synchronized inside.

Each reset must be held low for at least 16 ``clk`` cycles and at least 4
``pclk`` cycles, with both clocks running. This covers the two-stage reset
synchronizer, the registered reset copy that each unit and each tile
receives, the latch cycle of the clock gates and the synchronizer through
which the other domain sees the reset. The first access after a reset may come in the first cycle
after the reset is released at the pin. It is answered once the
synchronized reset has ended inside, three or four cycles later, so an access
in that window waits (APB) or is not accepted (ingest ready stays low).

A reset of one domain alone does the following.

* ``rst_n`` alone. The engine returns to idle once the reset reaches its
  units through the synchronizer and the unit's reset copy. The ports keep
  their state up to the third rising edge after the first edge that sees
  ``rst_n`` low, so a beat can still be taken and ``done`` can still pulse
  in that window. From the fourth cycle a reconstruction in progress is
  abandoned, ``ingest_ready``, ``image_valid`` and ``done`` are low, the image output queue is emptied and both reciprocal buffers become
  free. The APB side sees the engine in reset (STATUS.CLK_RESET is 1,
  STATUS.BUSY reads 0), ends a pending command or configuration write with
  PSLVERR, and refuses new ones with PSLVERR until the ``clk`` side is out of
  reset. The configuration registers keep their values. FRAME_ERROR and
  CYCLES read 0 once the first status after the reset has arrived.
* ``presetn`` alone. The APB registers return to their reset values and the
  pending APB transfer is lost. A reconstruction in progress continues with
  the configuration it copied at START. After the reset the ``clk`` side
  sends a fresh status, so STATUS.BUSY reads 1 again within 10 ``pclk`` and
  10 ``clk`` cycles of the release of ``presetn`` if the engine is still
  busy, and commands are refused while it is.

Either clock may run slower than rated, at any ratio to the other, and
``pclk`` may stop outside a reset. STATUS catches up once it runs again.

The image memory is not cleared by either reset. It is cleared at the start
of each reconstruction, so no output depends on memory contents at power-up.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
   * - Ingest stream
     - ``ingest_valid``, ``ingest_ready``, ``ingest_data[127:0]``
     - west
     - ``clk``
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - west
     - ``pclk``
   * - Image output
     - ``image_valid``, ``image_ready``, ``image_data[127:0]``,
       ``image_last``
     - east
     - ``clk``
   * - Done
     - ``done``
     - east
     - ``clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[36:0]`` in, ``scan_out[36:0]``
       out
     - west in, east out
     - ``clk`` and ``pclk``

Ingest and image output use valid/ready: a beat moves in a cycle whose
rising edge sees both high. A source holds its beat and valid until the beat
is taken. ``ingest_ready`` comes from a register. The image port's outputs
come from two output slots through one multiplexer whose select is a
register, so no path runs from ``image_ready`` to them. Note that a bit that
is 1 in both slots can glitch when the select changes, which a synchronous
sink does not see.

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1, both clocks run at 100 MHz from the tester and both resets are held
high. ``test_mode`` hands each reset synchronizer's output to its reset pin,
so that the tester controls the resets during capture. Chains 0 to 31 belong
to the tiles (tile t owns chains 4t to 4t+3), chains 32 to 35 to the top's
``clk`` domain and chain 36 to its ``pclk`` domain.

Each ``scan_out`` bit of ``sart`` is its chain's last flop ANDed with
``scan_en``. It reads 0 whenever ``scan_en`` is 0, from the first cycle
after power-up, and carries the chain only in shift. A tile's own
``scan_out`` pins are ungated and carry the last flop of each chain in
every mode, so inside ``sart`` they are unknown until that flop is first
loaded.

APB registers
-------------

Registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` is ignored.
Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5341_01LL
     - [31:16] 0x5341, [15:8] version 1, [7:0] LL = LANES
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] START. Reads return 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] FRAME_ERROR, [2] CLK_RESET
   * - 0x00C
     - SUBSETS
     - RW
     - 1
     - [7:0] subsets per iteration
   * - 0x010
     - ITERATIONS
     - RW
     - 1
     - [7:0] iterations
   * - 0x014
     - RELAX
     - RW
     - 0x80
     - [7:0] relaxation factor, in units of 1/256
   * - 0x018
     - CYCLES
     - RO
     - 0
     - [15:0] cycles of the last completed subset, saturating at 65,535

Reads of ID, STATUS, SUBSETS, ITERATIONS, RELAX and CYCLES complete in the
first access cycle with PSLVERR low. A read of any other offset completes
in the first access cycle and returns 0 with PSLVERR. A write to ID, STATUS, CYCLES or an unmapped offset completes
at once with PSLVERR and changes nothing. A write to CTRL with bit 0 clear
completes at once, OKAY, with no effect. ``apb_prdata`` changes only in the
cycle that completes a read and is 0 after ``presetn``, so it holds the last
value read through writes and idle cycles. It is free while ``presetn`` is
low.

START and writes to SUBSETS, ITERATIONS and RELAX are commands. A command
holds ``apb_pready`` low while it crosses to the ``clk`` side by a four-phase
handshake, and completes with PSLVERR low if the ``clk`` side accepts it or
high if it refuses it. A configuration register takes the written value only
when the write is accepted. Outcomes:

.. list-table::
   :header-rows: 1

   * - Condition at the write
     - START
     - Configuration write
   * - ``clk`` domain in reset (STATUS.CLK_RESET = 1)
     - PSLVERR at once
     - PSLVERR at once
   * - STATUS.BUSY = 1
     - PSLVERR at once
     - PSLVERR at once
   * - SUBSETS or ITERATIONS is 0
     - PSLVERR at once
     - handshake
   * - engine busy on the ``clk`` side only (after ``presetn`` alone)
     - refused, PSLVERR
     - refused, PSLVERR
   * - otherwise
     - accepted
     - accepted
   * - ``rst_n`` asserted during the handshake
     - PSLVERR, or OKAY if the ``clk`` side accepted the command before the
       reset reached it; a START so accepted is abandoned by the reset
     - PSLVERR, or OKAY with the register written if the ``clk`` side
       accepted the write before the reset reached it

An accepted START copies SUBSETS, ITERATIONS and RELAX into the ``clk``
domain, clears FRAME_ERROR as the START write completes and starts a
reconstruction. The engine uses only
these copies until it is idle again. BUSY is set in the first cycle of the
START write, so a second START before the first is answered is refused.

STATUS crosses from ``clk`` to ``pclk`` by a second four-phase handshake,
sent whenever the ``clk`` side's status changes and once after each reset of
either domain. Each status carries a bit that toggles with every accepted
START. STATUS.BUSY is cleared only by a status whose toggle matches the
latest START accepted on the ``pclk`` side, so a status that was on its way
before a START cannot end that START's run. After a reset of either domain
the first status is taken as it is, unless a START is accepted first.
BUSY falls within 10 ``pclk`` and 10 ``clk`` cycles of ``done``. CYCLES is updated by
the same status.

A ``presetn`` pulse in the middle of a START write may let the run start
with the configuration from before or after the reset. Software must not
reset ``pclk`` during a START write.

Ingest stream
-------------

The stream carries 128-bit beats. Fields of several entries fill the beat
from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Part
     - Beats
     - Layout of one beat
   * - Header
     - 1
     - [31:0] tag 0x5341_5254, [39:32] subsets per iteration, [47:40]
       iterations, [127:48] zero
   * - Geometry of subset k
     - ceil(LANES / 4)
     - beat j, slot i (0 to 3) for lane 4j + i: [32i+15:32i] cos,
       [32i+31:32i+16] sin, both signed with 14 fraction bits
   * - Column reciprocals of subset k
     - 2,048
     - beat n covers row y = n / 16, columns x = 16 (n mod 16) to
       16 (n mod 16) + 15; byte i ([8i+7:8i]) is the reciprocal of voxel
       (x + i, y), unsigned, in units of 1/256
   * - Samples of subset k
     - ceil(LANES / 4) x 288
     - beat n = 288 g + b holds bin b of lane group g; slot i for lane
       4g + i: [32i+15:32i] measured sample, [32i+31:32i+16] ray-length
       reciprocal, both unsigned

A reconstruction of S subsets and I iterations uses K = S x I subsets. Its
stream is the header, then the geometry and reciprocals of subset 0, then
for each subset k the samples of k, followed by the geometry and
reciprocals of subset k + 1 unless k is the last. Slots of lanes at or
above LANES are ignored. The geometry must satisfy cos^2 + sin^2 <= 1
(values in units of 2^-14, so C^2 + S^2 <= 2^28); other geometry gives an
undefined image, although the engine still finishes.

While the engine is idle ``ingest_ready`` is low. Once the ``clk`` side has
accepted START, which can be before the write completes, the engine takes
and drops beats until one whose bits [31:0] equal the tag. While it seeks
the tag the engine takes at most one beat every two cycles. That beat is the
header. If its counts differ from the copied SUBSETS and ITERATIONS, the
engine sets FRAME_ERROR and returns to idle without an image or ``done``,
leaving the rest of the stream at the source. After a frame error the source
must drop the rest of that stream before the next START. Data beats can
hold the tag by chance, so a source that stops inside a reconstruction must
be reset with the engine.

After the header, ``ingest_ready`` falls whenever the engine cannot store
the next beat. It waits for a free reciprocal buffer before the first
reciprocal beat of a subset, for the previous geometry to be loaded by the
tiles before a geometry beat, and for room in the sample queue. The source
may pause at any beat, and its gaps only delay the reconstruction. After the
last sample beat of subset K - 1 ``ingest_ready`` stays low until the next
START.

Image output
------------

After the last subset the engine sends the image in slice raster order:
beat n covers row y = n / 32 and columns x = 8 (n mod 32) to
8 (n mod 32) + 7, with voxel (x + i, y) in ``image_data[16i+15:16i]``,
unsigned. ``image_last`` is high with beat 4,095 only, and is meaningful
only with ``image_valid``. With ``image_ready`` high the 4,096 beats leave
in consecutive cycles. ``done`` is high for exactly one cycle, the cycle
after the one whose rising edge takes the last beat. BUSY then falls.

Timing of a reconstruction
--------------------------

When neither stream stalls, a reconstruction keeps the fixed schedule of
the plan (section Subset schedule). The clear takes the 256 cycles after the
header is taken, and subset 0 starts in the next cycle. Each subset then
takes exactly F + R + B cycles, with F = 4,240, B = 4,176 and
R = 288 ceil(LANES / 4) + 16, which is 9,008 at LANES = 6 or 8. The first image
beat is valid 11 cycles after the last subset ends. So if the header is
taken at the rising edge that ends cycle h, the first ``image_valid`` is
high in cycle h + 268 + 9,008 K at LANES = 6. Ingest gaps add cycles only
where the engine waits for a beat, and CYCLES reports the longer subset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - START while busy, or while the ``clk`` domain is in reset
     - Refused with PSLVERR (table above). The run in progress is not
       touched.
   * - Configuration write while busy
     - Refused with PSLVERR. The engine's copy cannot change during a run.
   * - APB access during ``presetn``
     - Not answered (``apb_pready`` low) until the reset has ended.
   * - Ingest beat during ``rst_n`` or while idle
     - Not taken (``ingest_ready`` low).
   * - Reciprocal beat while no buffer is free
     - Held at the source. A buffer is written only while free, so the
       buffer being read is never written.
   * - Geometry beat while the previous geometry is not yet loaded
     - Held at the source.
   * - Ray-bank read and write of one entry in one cycle
     - Does not occur: flushes of one entry are at least three cycles
       apart (plan, section Subset schedule). The memory model returns the
       old word in that case.
   * - ``image_ready`` low
     - The beat is held, and the engine stops reading the image once its
       output queue is full. The image and ``done`` are unchanged, only
       later.
   * - ``rst_n`` during the image output
     - The output stops once the reset has reached the image unit, as
       above, and no ``done`` follows unless the last beat was taken
       before then.
