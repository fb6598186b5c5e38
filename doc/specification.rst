Bedstraw-BPF specification
==========================

Bedstraw-BPF is the bit-plane formatter and phased-reset loader of a pico-projector DMD
controller. It takes 24-bit RGB video, dithers every pixel to 6 bits per color, run-length
codes the result and writes it to the chip's frame memory. On the display side it reads the
codes back into local SRAM, turns them into bit-planes and loads the 960x540 micromirror array
one 36-row reset block at a time, 160 bits per cycle, pulsing the block's reset when its plane
is due. The design runs at 120 MHz in IHP SG13G2.

The block is one top level (``bpf_top``) around four instances of one hardened partition
(``bpf_partition``). Partition ``u_partition_p`` owns the 240 adjacent columns 240p to
240p + 239, and all four are placed R0. The ports are listed in the Bedstraw-BPF interface.

Data flow
---------

The write path runs once per video frame. Pixels enter ``video_in`` at the top, which routes
each one to the partition that owns its column. Inside the partition three ``diffuser`` lanes
(one per color) dither the pixel, the ``packer`` codes each 40-pixel group, and the write
queue hands the words to ``fm_arbiter`` at the top, which drives ``fm_wr_*``.

The display path runs once per block plane. The ``reset_sequencer`` at the top sends a fetch to
all four partitions. Each ``prefetcher`` requests the block's coded stream through
``fm_arbiter`` and ``fm_rd_*`` and writes the returned groups into an SRAM slot. The sequencer
then sends a load, each ``plane_reader`` streams one 40-bit plane word a cycle, and ``dmd_port``
joins the four slices into ``dmd_data``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Level
     - Unit
     - Function
   * - top
     - ``video_in``
     - Counts columns and rows from ``vid_sof``, checks the 960x540 format, routes each pixel
       to its partition in stream order through registered stations, and holds ``vid_ready``
       low while the partition that owns the next pixel cannot take it.
   * - top
     - ``reset_sequencer``
     - Keeps the buffer state and the plane schedule, times the color fields, and issues
       fetches, loads and block resets.
   * - top
     - ``fm_arbiter``
     - Arbitrates the partitions' read and write requests, forms frame-memory addresses from
       the base registers, and returns read data in order through a tag FIFO on one 128-bit
       bus with a valid bit per partition.
   * - top
     - ``dmd_port``
     - Registers the four 40-bit slices with row address, segment and block select, and
       drives the block resets, ``dmd_color`` and ``dmd_dark``.
   * - top
     - ``register_ring``
     - The ring node on ``ring_clk`` and the configuration and status registers in the
       ``clk`` domain.
   * - partition
     - ``diffuser`` (three)
     - Frame-rate-control dithering of one color to 6 bits.
   * - partition
     - ``packer``
     - Codes each 40-pixel group of one color as a run group or a raw escape.
   * - partition
     - ``fm_interface``
     - Write queue, residual read queue and prefetch read queue, each ``FM_QUEUE_DEPTH``
       entries of 128 bits, and their credits.
   * - partition
     - ``prefetcher``
     - Reads one block's coded stream of one color and writes each group into its slot.
   * - partition
     - ``code_memory``
     - Four ``sram_512x64`` macros used as one 256-bit word. Group g of slot s is at address
       256s + g.
   * - partition
     - ``plane_reader``
     - Reads one slot word a cycle, decodes it and sends one bit of each of its 40 codes.

The SRAM macro ``RM_IHPSG13_1P_512x64_c2_bm_bist`` is used only through ``sram_512x64``,
which ties ``A_DLY`` to 1, the bit mask to all ones and the BIST inputs inactive. Clock gates
are used through ``clock_gate`` (``sg13g2_slgcp_1``), and every crossing of clock or reset
goes through ``synchronizer``, ``reset_synchronizer`` or ``reset_stage``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``scan_shift``
     - Logic
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - everything except the ring node
   * - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - 40 ns
     - the ring node of ``register_ring``

The two clocks meet only in the ring node's four-phase handshake, described in the
Bedstraw-BPF interface, section Register ring.

Resets
------

Both resets are active low. The clock of a domain must run while its reset is asserted.

``rst_n`` is sampled by exactly one ``reset_synchronizer`` in ``bpf_top``, so both its
assertion and its release take effect at ``clk`` edges. Its output is distributed through two
``reset_stage`` registers to every ``clk`` flop. Top logic gets both stages in the top. Each
partition gets one stage in the top and one inside the partition, and the four top stages sit
at equal distance from the synchronizer. The top and all four partitions therefore enter and
leave reset in the same cycle, four cycles after the ``rst_n`` edge is sampled. Control flops
use the distributed reset as an asynchronous clear, and every ready output is a register that
resets to 0, so no port accepts a transfer while the logic behind it is in reset.

``ring_rst_n`` is sampled by its own ``reset_synchronizer`` on ``ring_clk`` and resets the
ring node only.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - All ``clk`` logic returns to its reset state, including the buffer state, the
       schedule and the registers. The ring node keeps running and answers every access
       with the reset status. The frame-buffer controller's channels to this block are reset
       too and drop reads in flight.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Only the ring node is reset. It clears its request, byte counters and reply. The
       registers in the ``clk`` domain keep their values, and an access that the ``clk`` side
       has already seen completes whole. When the node leaves reset is given in the
       Bedstraw-BPF interface, section Register ring.

The minimum of 8 ``clk`` cycles covers the four distribution cycles and keeps the
``clk``-domain ready flag low for longer than one ``ring_clk`` period (40 ns), so the ring
node always sees the reset. The minimum of 4 ``ring_clk`` cycles lets the ``clk`` side see the
ring request fall and drop its acknowledge before the ring node leaves reset, so the node
never starts a new access against a stale acknowledge.

In ``scan_mode`` every ``reset_synchronizer`` and ``reset_stage`` passes its input straight
through, so both resets are controlled directly from their ports.

Frame-buffer controller
-----------------------

The design assumes that the chip's frame-buffer controller returns reads in order, lets a read
see every write accepted before it, returns read data within 40 cycles and resets its channels
to this block with ``rst_n``. These obligations are given exactly in the Bedstraw-BPF
interface, section Frame-memory ports.

Write path
----------

Pixels of a video frame reach each partition in stream order, rows 0 to 539 and the
partition's columns 0 to 239. The partition counts rows and columns itself, and
``frame_start`` sets both to 0.

Diffuser
~~~~~~~~

For each pixel and color, with ``p`` the 8-bit input, ``r`` the 2-bit residual of this pixel
from the last frame (0 when ``frame_residual`` was 0) and ``e`` the 2-bit error of the
previous pixel of the same row and color, the diffuser computes::

    s            = p + r + e          (0 to 261)
    t            = min(s, 255)
    code         = t >> 2             (6 bits)
    rem          = t & 3
    error_out    = (rem + 1) >> 1     (0 to 2, to the next pixel)
    residual_out = rem >> 1           (0 or 1, written back)

The error register feeds the next pixel's adder, so the loop closes in one cycle. At column 0
of a row, ``e`` is 0 in ``u_partition_0`` (strap ``first_partition`` = 1) and ``err_in``
otherwise.

Error between partitions
~~~~~~~~~~~~~~~~~~~~~~~~

After column 239 of row r a partition sets ``err_out`` to that pixel's three errors,
``err_out_parity`` to r[0] and ``err_out_valid`` to 1, and holds them until column 239 of the
next row. A partition with ``first_partition`` = 0 lets the column-0 pixel of row r into its
diffuser only when ``err_in_valid`` = 1 and ``err_in_parity`` = r[0]. Write back-pressure in
one partition therefore cannot let its east neighbour use the error of another row.

``frame_start`` clears ``err_out_valid``. Because the top sends ``frame_start`` only when
every partition has drained, an error left from a truncated frame can never match the parity
of row 0 of the next frame.

Residual words
~~~~~~~~~~~~~~

Residuals are packed 16 pixels a word, 15 words per partition row. Word w of row r holds
columns 16w to 16w + 15, and pixel j of the word (column 16w + j) uses 8 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8j+7 : 8j+6
     - 0
   * - 8j+5 : 8j+4
     - red residual
   * - 8j+3 : 8j+2
     - green residual
   * - 8j+1 : 8j+0
     - blue residual

Residual reads are issued in order from row 0 word 0, as far ahead as the credits allow, from
``frame_start`` with ``frame_residual`` = 1, and never beyond row 539. Residual reads still
outstanding at ``frame_start`` are discarded when their data returns.

Coded groups
~~~~~~~~~~~~

Each color's row is cut into 6 groups of 40 pixels, and code i of group g is column
40g + i. A group with n of at most 10 maximal runs of equal codes is one 128-bit run word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - 0 (run group)
   * - 126 : 124
     - 0
   * - 123 : 120
     - n - 1
   * - 119 : 0
     - run k (0 to 9) at [12k+11 : 12k], value in the upper 6 bits, length (1 to 40) in the
       lower 6 bits. Runs k >= n are 0.

Any other group is a raw escape of two words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 127
     - 1 (raw)
   * - 0
     - 126 : 120
     - 0
   * - 0
     - 119 : 0
     - code i (0 to 19) at [6i+5 : 6i]
   * - 1
     - 127 : 120
     - 0
   * - 1
     - 119 : 0
     - code i (20 to 39) at [6(i-20)+5 : 6(i-20)]

A decoder gives position i the value of run k with start_k <= i < start_k + length_k, where
start_0 = 0 and start_(k+1) = start_k + length_k. Positions past the last run take the last
run's value.

The stream of one (buffer, color, block, partition) holds the groups of the block's 36 rows
in row-major order (group index 6 x (row mod 36) + g, 0 to 215), each group's words in order,
with word numbers counting from 0 at the block start. A stream holds at most 432 words. Writes
of one stream are issued in word order, while the three colors' streams and the residual
stream interleave freely.

Write latency
~~~~~~~~~~~~~

A word passes four registers on its way from a partition to the frame memory. With no other
partition competing and ``fm_wr_ready`` high, a word taken at ``fmw_*`` in cycle c is offered
at ``fm_wr_*`` in cycle c + 4:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - c + 1
     - top write station, next to the partition
   * - c + 2
     - write slice in ``fm_arbiter``
   * - c + 3
     - write stage, after the round robin
   * - c + 4
     - write port station, driving ``fm_wr_*``

The stations and the slice are two-entry skid buffers with registered ready, so the path keeps
a rate of one word per cycle. No requirement bounds the write latency. The video input only
needs the partitions to take one pixel per cycle after the first line of a frame, and the
buffer swap waits until the arbiter reports every station, slice and stage empty.

Frame memory
------------

Addresses count 128-bit words. The top adds the partition number p and the buffer bit to a
base register, with a wrapping 24-bit add:

.. list-table::
   :header-rows: 1

   * - Word
     - Address
   * - coded
     - ``CODED_BASE + {buffer, color[1:0], block[3:0], p[1:0], word[8:0]}`` (18 bits)
   * - residual
     - ``RESIDUAL_BASE + {buffer, p[1:0], row[9:0], word[3:0]}`` (17 bits)

Every stream has its own region of 512 words, against a worst case of 432.

Buffers and swap
~~~~~~~~~~~~~~~~

Two buffers of codes and two of residuals alternate. ``reset_sequencer`` holds the write
buffer W, the display buffer D, one complete flag per buffer and a display-running flag, all
0 after reset. Coded and residual writes go to buffer W, residual reads come from buffer !W,
and prefetch reads come from buffer D.

``video_in`` takes a ``vid_sof`` pixel and the pixel after it into its two-pixel input
register, holds ``vid_ready`` low and asks the sequencer for a grant. The sequencer grants when both of these hold:

* no display frame is running, or the running display frame has just ended;
* every partition reports ``wr_idle``, the arbiter holds no write, and no pixel is in the
  top's stations.

At the grant the sequencer does the following, in this order:

1. If the previous video frame had 540 full rows and no format error, it sets complete[W].
2. If complete[W] is set, it swaps (D becomes W and W becomes !W) and sends
   ``frame_residual`` = 1. Otherwise W is kept and ``frame_residual`` = 0.
3. It clears complete of the new W, because writing of that buffer starts.
4. If complete[D] is set, it starts a display frame from D. This is a new frame after a swap
   and the same buffer again otherwise.

``video_in`` then sends ``frame_start`` with ``frame_residual`` to all four partitions
through stations of equal length and passes the ``vid_sof`` pixel on. Because every write of the
previous frame has been accepted at ``fm_wr_*`` before the swap, the display reads complete
data. When a display frame ends and no ``vid_sof`` is waiting, the next display frame starts
at once from D. Nothing is loaded or reset on the DMD until some buffer is complete.

A frame with a format error is never complete, so the next frame writes the same buffer with
zero residuals. After the first swap D and W always differ, so no read and write of one
frame meet on one address.

Traffic
~~~~~~~

In the worst case a 960-cycle line writes 144 coded words and 60 residual words and reads
60 residual words. A block refill reads at most 4 x 432 = 1,728 words.

Display schedule
----------------

A display frame is three color fields, red, green and blue (colors 0, 1 and 2), and all 15
blocks are in the same field. Two registers set the schedule: the unit length U (16 bits) and
the transition length T (20 bits). The sequencer copies both at every display-frame start, so
a new value takes effect for the next display frame, with every block phased again.

Planes and phases
~~~~~~~~~~~~~~~~~

Plane k (0 to 5) has a weight of 2^k units and starts at S_k = (2^k - 1) U within the
63-unit sequence, with S_6 = 63U. The order is ascending and fixed in hardware, because other
orders put two blocks' loads in one cycle. The phase step is P = 4U + floor(U/5), and block b
(0 to 14) has the phase q_b = b x P.

Field timeline
~~~~~~~~~~~~~~

Time t counts cycles from the field start F.

* During [0, T) the field is in its transition interval. Every block b is loaded with its
  first plane k0(b), the plane with S_k0 <= q_b < S_(k0+1).
* The first reset of block b is due at t = T + b.
* Its later resets are due whenever the rotated position q = q_b + (t - T - b) crosses a
  plane start S_1 to S_5 or the wrap at 63U, for q < q_b + 63U. At each of them the block
  moves to the next plane, modulo 6.
* When q_b is not a plane start, plane k0 is shown in two parts, at the start and at the end,
  with its full weight in total. Block b then has 7 resets in a field. Block 0, whose phase
  is a plane start, has 6. Every reset needs one load, so a field has 104 loads.
* The sequence of block b ends at t = T + b + 63U. The field ends at t = T + 63U + 15, where
  the next field starts, and the display frame ends after the blue field.

``dmd_dark`` is 1 from t = T + 63U of a field until the cycle after block 14's first reset of
the next field, and whenever no display frame is running. The light source is therefore dark
for T + 30 cycles at each color change when no reset is late. ``dmd_color`` gives the color of
the current field and changes at the field start, inside the dark interval.

Loads
~~~~~

Each block has exactly one pending load, which is the plane for its next reset. The sequencer
compares the blocks one a cycle in passes of 16 cycles and decides after each pass. A load
takes part in the choice from the first pass that starts after its block's previous reset, at
most 40 cycles after that reset's ``dmd_reset_valid``. For the first load of a field that is
the last reset of the previous field, and in the first field of a display frame the first loads
take part at once, except that a block whose load of the old frame still streams waits for its
reset. Among the eligible loads whose codes are in a slot, the one with the earliest due time
is issued. If two are due in the same cycle, the lower block goes first. A pick made in the
last 17 cycles of a streaming load is held and requested when that load ends, so a more urgent
load whose block is reset after the pick follows 216 cycles later. Loads are issued one at a
time. The next one can be requested 216 cycles after the previous one, so that its row words
follow the previous load's without a gap.

At a display-frame start, the old frame's loads that are already requested are completed, up to
one whose ``dmd_load_start`` comes in the cycle in which ``dmd_color`` changes, and each block's
reset is pulsed when its load ends and is counted as late, while the old frame's loads that are
not yet requested are dropped with no reset.

A load streams 216 row words (36 rows x 6 segments) in consecutive cycles. Its load latency is
counted from the cycle of the sequencer's request, cycle 0, and the first ``dmd_valid`` comes in
cycle 10, against a limit of 12. At the partition ports ``plane_valid`` follows ``load_valid`` by
8 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - sequencer request (``load_valid`` in ``reset_sequencer``)
   * - 1
     - top load register, ``load_valid`` at the partitions, and ``dmd_load_start``
   * - 2
     - partition input
   * - 3
     - SRAM address
   * - 4
     - SRAM macro output
   * - 5
     - read capture at the SRAM pins
   * - 6, 7
     - two decode stages
   * - 8
     - plane select
   * - 9
     - partition output (``plane_valid``)
   * - 10
     - DMD output (``dmd_valid``)

Block resets
~~~~~~~~~~~~

Block b's reset is pulsed at its due time if its load has ended by then. The sequencer sees the
end of a load two cycles after the load's last row word has left ``dmd_port``, so the reset is
on time only if that word left at least three cycles before the due time. Otherwise it is
pulsed three cycles after the last row word. Such a reset is late and is counted in
``LATE_RESETS``. A late reset moves no later due time.
At most one reset is pulsed in a cycle. When two are ready in the same cycle the lower block
goes first, and the other is not counted as late for that reason.

Slots and refills
~~~~~~~~~~~~~~~~~

Each partition has two slots, 0 and 1, and the sequencer tags each with valid, buffer, color
and block. The wanted blocks are those of the two earliest pending loads, eligible or not. The
sequencer runs one fetch at a time. When a wanted block is in no slot, it fetches that block
into a slot that holds no wanted block and is not being loaded. A slot is refilled only after
its last load has ended. The fetch goes to all four partitions, and the slot is ready when all
four ``fetch_done`` pulses have arrived.

The prefetcher reads its stream from word 0 upward and never past word 511. After 216 groups
it discards any further words it requested, and it reports ``fetch_done`` once the slot is
written and every read of the fetch has returned. During a load the plane reader owns the
SRAMs for all 216 cycles, and prefetch writes wait. The prefetch queue then fills and its
credits stop further reads.

Sizes and margins
-----------------

Refill time
~~~~~~~~~~~

A partition keeps at most ``FM_QUEUE_DEPTH`` reads of one kind outstanding, and a read's credit
returns L cycles after the read is issued. L is the controller's latency of 40 cycles plus 9
register stages of the design, so L = 49:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
   * - 1
     - partition read request (``fmr_req_*``)
   * - 2
     - top read-request station
   * - 3
     - arbiter read stage, which writes the tag
   * - 4
     - read-port station (``fm_rd_req_*``)
   * - 5
     - arbiter return register
   * - 6
     - read-data broadcast to the partitions
   * - 7
     - partition input register
   * - 8
     - prefetch queue
   * - 9
     - credit count

A refill of 432 words takes 432 / ``FM_QUEUE_DEPTH`` credit rounds and the round trip of its
last read, plus up to 216 cycles in which a load blocks the prefetch writes::

    refill = (432 / FM_QUEUE_DEPTH + 1) x 49 + 216

Around the refill and its load the sequencer adds steps of its own. The end of a load is seen
2 cycles after its last row word, which leaves at least 3 cycles before its due time, so the
slot is freed up to 1 cycle before that due time. The fetch of the freed slot starts up to 17
cycles later, the passage of the fetch to the partitions and of the last ``fetch_done`` back
takes 7 cycles, and a ready slot's load is requested up to 33 cycles later. The load's last row
word leaves 225 cycles after the request, 9 more than its 216 words, and must leave 3 cycles
before the due time. These steps add W = 17 + 7 + 33 + 9 + 3 - 1 = 68 cycles.

Transition interval
~~~~~~~~~~~~~~~~~~~

In the transition interval all 15 blocks are refilled and loaded one after the other, and block
14's first reset is due at T + 14, so::

    T + 14 >= 15 x (refill + 216)

The rule counts each load in full after its refill, although a refill overlaps the previous
load, so it covers the sequencer's steps W. At depth 5 this gives T >= 70,705 cycles. The
default T = 72,000 leaves 1,295 cycles.

Unit length
~~~~~~~~~~~

After the transition interval, the due times of any three consecutive loads span at least
3 floor(U/5) - 3 cycles and consecutive loads are at least floor(U/5) - 1 apart. The tightest
span is block 3's reset at plane 4, block 1's at plane 3 and block 0's at plane 2, where the
block offset takes the 3 cycles. A slot released at the end of one load must be refilled and
loaded before the load two places later is due, so::

    3 floor(U/5) - 3 >= refill + 216 + W

At depth 5 this gives U >= 7,980 cycles. With the default U = 9,440 the tightest spans are
5,661 cycles for three loads, against 4,783 needed, and 1,887 cycles between two loads,
against one load of 216. Because 9,440 is a multiple of 5, P = 4.2U = 39,648 exactly and the
15 phases divide the 63U sequence evenly.

Queue depth
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``FM_QUEUE_DEPTH``
     - Refill (cycles)
     - Minimum T
     - Minimum U
     - Shortest display frame
   * - 4
     - 5,557
     - 86,581
     - 9,740
     - 2,100,648 cycles (57.1 Hz)
   * - 5
     - 4,498.6
     - 70,705
     - 7,980
     - 1,720,380 cycles (69.8 Hz)
   * - 8
     - 2,911
     - 46,891
     - 5,330
     - 1,148,088 cycles (104.5 Hz)

The table applies both rules at three depths. With a depth of 4 no choice of U and T reaches
60 Hz, so ``FM_QUEUE_DEPTH`` must be at least 5. Its legal range is 5 to 8. The upper end is
the largest depth that the requirements accept, and it keeps the three queues (3 x ``FM_QUEUE_DEPTH`` x 128 flops) within the partition's size, and at depth
8 the four partitions' refills still use only 0.67 of the read port. The residual stream needs
a depth of only 4 (L / 16 rounded up), because a partition consumes one residual word every 16
pixels.
The depth is 5, the value that came nearest the planned partition size at the first synthesis
(see Size).

Frame rate
~~~~~~~~~~

A field lasts T + 63U + 15 cycles and a display frame three fields. With the defaults that is
3 x (72,000 + 594,720 + 15) = 2,000,205 cycles, or 16.668 ms at 120 MHz (59.99 Hz). This is
205 cycles longer than one sixtieth of a second. The display frame sets the rate at which
``vid_sof`` is accepted, so a source slightly faster than the display waits at each
``vid_sof``, and a source slower than the display sees the displayed frame repeated.

Floorplan
---------

Block
~~~~~

The block is a 3:1 rectangle of about 5,570 x 1,855 um. The four partitions stand in one row
in column order, separated by plain channels of 40 um. A north strip of 175 um holds
``fm_arbiter`` and its stations, with ``register_ring`` at its west end. A south strip of about
135 um holds the stations of ``video_in``, ``reset_sequencer``, ``dmd_port`` and the slice
registers under each partition. The frame-memory ports are on the north edge at the centre,
the DMD port and ``clk`` on the south edge, video at the south end of the west edge, and the
ring at its north end. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Block pins
     - Count
   * - north
     - ``fm_rd_*``, ``fm_wr_*``
     - 310
   * - south
     - ``dmd_*``, ``clk``, ``rst_n``
     - 189
   * - west
     - ``vid_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``, scan
     - 88

At the centre of the north strip the shared read bus and the write and
request buses of two partitions need about 460 wires, on Metal3 and Metal5. The outline is
fixed at RTL freeze from the measured cell area.

Partition
~~~~~~~~~

The partition is about 1,360 x 1,545 um, at 53% utilization counted as standard cells plus
SRAMs over the core area after placement. The four SRAMs stand in two back-to-back pairs,
centred across the width, placed R0 or MX only, with their pin edges facing logic. SRAM 0
faces the south strip of 100 um, SRAMs 1 and 2 face a middle channel of 140 um, and SRAM 3
faces the upper region. A logic column of about 270 um runs on each side of the stack, so
every band between the SRAMs opens into both columns. The SRAMs block Metal1 to Metal4 and
Metal3 is the only horizontal signal layer, so a band can be left only at its two ends.
``plane_reader`` fills the south strip, ``prefetcher`` and ``fm_interface`` the upper region,
and the diffusers and ``packer`` the columns. The middle channel holds only the cells within
35 um of the two SRAM faces (the read capture flops and the ties of the unused SRAM inputs),
because a net from inside it to any other band must go round through a column. Each SRAM's
read capture flops have a clock gate of their own for the same reason.

Note that the plan first stacked the SRAMs at the east side with a closed middle channel of
80 um. That arrangement did not route (see the design review, section Layout review), and
the centred pairs replace it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Partition pins
     - Count
   * - north
     - ``fmw_*``, ``fmr_*``
     - 295
   * - south
     - ``pix_*``, ``wr_idle``, ``frame_start``, ``frame_residual``, ``fetch_*``, ``load_*``,
       ``plane_*``, ``clk``, ``rst_n``, ``first_partition``, scan
     - 98
   * - west
     - ``err_in*``
     - 8
   * - east
     - ``err_out*``
     - 8

``err_in`` and ``err_out`` are at the same height, in the middle channel, so the hop across
a channel is straight and the error path runs across the partition on Metal3.

Power grid
~~~~~~~~~~

The partition grid uses Metal5 and TopMetal1, with Metal5 stripes over the SRAMs' Metal4
supply pins. Its TopMetal1 stripes are its supply pins. The top grid uses TopMetal1 and
TopMetal2 and connects to the partitions from TopMetal2. The static IR-drop limit of 3% per
rail is shared between the levels, because their drops add: 2.0% inside a partition and 1.0%
at the top. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for
more than 50 um (rule TM2.bR), in stripes and rings too.

Routing
~~~~~~~

Partitions route signals on Metal1 to Metal4. The top routes signals on Metal1 to Metal5, and
no top signal crosses a partition. Every net between the north and south strips passes through
a channel, with a buffer at each end of the channel just outside the partition row, and each
partition output drives a buffer in the strip it faces.

Clocking
--------

Each level has one tree per clock. The limits are 5.1 ns of insertion delay to every flop and
SRAM clock pin through both levels and 0.7 ns of skew, at every corner. The DMD PHY and the
frame-buffer controller balance their own trees to the insertion delay measured on the routed
block. ``ring_clk`` has its own small tree at the west end of the top and the same limits.

Partition tree
~~~~~~~~~~~~~~

The partition tree is laid out from the floorplan before it is balanced. The SRAM stack divides
the core into six clock regions: the south strip, the west and east columns beside the stack,
the middle channel, and the west and east halves of the upper region. The clock pin on the
south edge drives a port buffer, and from it:

- the south strip's roots stand beside the port buffer,
- a west trunk runs along the south strip and up the west column to the column roots at the
  channel's height, and an east trunk does the same on the east side,
- the channel's roots hang on the west trunk, through the channel's west mouth, at the middle
  of the channel's south face,
- each half of the upper region has its roots at its own middle, on a trunk from the top of
  its column.

Trunk buffers stand every 400 um. Each region has two roots, one for its ungated registers and
one for its clock gates. Every clock gate drives a clock buffer beside it, so the smallest gate
cell never drives a long wire, and a gate whose registers lie in more than one region, or
spread more than 500 um within one, is copied for each group, with each copy placed among its
own registers. No clock net then crosses the SRAM stack except the trunks in the columns.

The tree builder builds a tree from each root and behind each gate. Gates whose gated branch is
shorter than the reference (the 90th percentile of all branches) get delay stages in front of
them. Every root is then delayed to the latest root: a registers root to its registers' median
arrival, a gates root to that less the reference branch. The SRAM clock pins are taken off the
tree while it is built and then join an ungated net near them whose arrival is 0.15 ns ahead
of the registers' median, with delay stages beside the pin for the rest. Their early skew is
part of the partition's spread below, not an addition to it.

The routed ECO measures the tree again on the extracted wires. Every root is delayed to the
latest root's median, the target, and every gated group that is still more than 0.08 ns
early, or SRAM pin more than 0.08 ns ahead of the target less 0.15 ns, gets delay stages in
front of its gate or pin. Late branches are reported and left.

Delay stages are small buffers (``sg13g2_buf_2``), since each switches every cycle. A stage
that drives more than one load or one farther than 50 um is a full clock buffer. The
partition's wire estimate is fitted to its own extraction, so that a balance reached at the
tree stage holds after routing.

Top tree
~~~~~~~~

The top tree is laid out before it is balanced, so that no buffer joins a clock net after
balancing. The clock port drives a buffer, and from that buffer:

- each partition clock pin gets a trunk of its own, with the same number of buffers for all
  four, and the pins that are reached early get delay stages beside their last trunk buffer,
- the south strip gets a feed buffer beside the port buffer,
- the north strip gets a trunk up the channel nearest to the port, with a buffer at each end of
  the channel.

Each strip is cut into one stretch per partition column, at the middle of each channel. From
the strip's feed a trunk along the strip, with a buffer every 400 um, reaches the middle of
each stretch, where the stretch has two roots, one for its registers and one for its clock
gates.

Before the tree is built, a clock gate whose registers spread wider than 700 um along a strip
is copied, one copy for each stretch, and every gate and copy is placed among its registers.
The tree builder then builds a tree from each root and behind each clock gate, and a clock
net inside one strip that reaches loads more than 400 um from its driver gets clock buffers
along the way. Gates whose
gated branch is shorter than the reference branch (the 90th percentile of all branches) get
delay stages in front of them. Finally each root gets a chain of delay stages, so that the
strips' ungated registers arrive at the partition pins' arrival plus the median clock latency
of the registers inside a partition, and the gates a reference branch earlier. The routed ECO
measures the roots again on the extracted wires. It brings the four partition pins to the
latest with delay stages, adds stages to any root that is early, or to the partition trunks if
a root is late, and pads every gated group that is still more than 0.08 ns early, as in the
partition. The partition's abstract stage writes that median next to its views. No clock net
of the top crosses between the strips except the channel trunk.

Clock budget
~~~~~~~~~~~~

The budget below holds at the slow corner, on late arrivals with the 5% derate. Skew is the
spread of the late arrivals at every flop and SRAM clock pin through both levels. The derate's
own difference between a launch and a capture path is counted in that path's slack, which flat
timing checks. At the fast corner every figure scales with the cell delays, to a little under
half. The measured column comes from release 1.1 (runs partition 16 and top 17, see the run
records), read by ``make clock-sinks`` and flat on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Part
     - Latency
     - Spread
     - Measured
   * - Port buffer and trunk to a partition clock pin
     - about 1.5 ns
     - 0.05 ns between the four pins
     - 1.526 to 1.600 ns (0.074 ns between the four pins)
   * - Partition port buffer and trunks to the region roots
     - 0.2 to 1.2 ns
     - none, roots delayed to the latest
     - not listed by the sink listing; 0.180 to 1.208 ns in trial partition 15b
   * - Partition registers, from the clock pin
     - median L, about 2.7 ns
     - L - 0.25 ns to L + 0.25 ns
     - L = 2.716 ns, L - 0.206 to L + 0.261 ns (3 of 5,136 registers outside L +/- 0.25 ns)
   * - Partition SRAM clock pins, from the clock pin
     - L - 0.15 ns
     - inside L - 0.25 ns to L
     - L - 0.222 to L - 0.137 ns
   * - Top registers, from the port
     - pin arrival + L
     - 0.25 ns either side over all registers
     - 4.090 to 4.613 ns, median 4.235 ns (7 of 5,642 registers outside the median +/- 0.25 ns)
   * - All sinks, flat
     - at most 5.1 ns
     - at most 0.7 ns
     - latest 4.613 ns, skew 0.603 ns (0.270 ns at fast)

Every sink therefore lies within 0.3 ns of the pin arrival plus L, and the four pins within
0.05 ns of each other, so the skew is at most 0.65 ns of the 0.7 ns. The latest sink arrives at
about 1.5 + 2.7 + 0.3 = 4.5 ns, and the routed ECO's balance at each level only adds delay to
early branches, so 0.6 ns is left under the 5.1 ns limit.

Release 1.1 keeps the totals and not every part: its four pins came 0.074 ns apart, three
partition registers (``g_skid[4]`` in the east column) lie up to 0.261 ns after L, and seven of
the top's ungated registers 0.263 to 0.378 ns after their median (five of the reset sequencer
and DMD port in the south strip, two of a write slice in the north strip). The flat
skew of 0.603 ns and the latest sink at 4.613 ns meet the 0.7 ns and 5.1 ns. The partition's
early end is a few ungated upper-region registers at L - 0.206 ns, whose leaves the routed
balance does not pad.

The constraints derate every cell and wire by 5% either way. Where launch and capture share
only the port buffer, as across a partition boundary or between two partitions, the derate
adds about 0.4 ns of skew at slow (5% of each of two 4 ns paths) and 0.2 ns at fast, beyond the
spread above. The port budgets below leave 0.3 ns of margin for it at slow, and flat timing
checks every boundary path with the derate.

Two paths set the spreads. The SRAM read path has 6.5 ns of clock-to-output and 1.5 ns for wire,
setup and variation (see Timing budgets). With the SRAM clocked at the registers' median it
kept 0.64 ns before on-chip variation, and the 5% derate takes about 0.33 ns of it, so the SRAM
is clocked 0.15 ns early and no later than the median. Its capture registers may themselves
sit 0.25 ns early in the spread, which leaves the read path only a few tens of picoseconds, so
the partition's sign-off slack at slow is the check that counts here. Its address and data inputs have more
than 3.5 ns to spare, so the early clock costs them nothing. The boundary between the levels
sets the rest. Every partition port has a minimum delay of 0 in the partition constraints, so
hold across a boundary is closed in flat timing by the skew alone: at the fast corner the
budget allows at most about 0.3 ns between a launching and a capturing register, and the
derate about 0.2 ns more, which the top's pin buffer and wire and a few hold buffers on each
boundary path cover. The top's own input ports count from the mean clock arrival too, which
flat timing may find at a partition register a few tens of picoseconds earlier at fast than
the top's own, so the top's flow repairs input hold against a minimum delay 0.1 ns lower
than sign-off's 0.

The DMD PHY and the frame-buffer controller balance their trees to the block's measured
insertion delay, which the integration notes give. The requirements bound it at 5.1 ns.

Clock gates are inferred per enable group through ``clock_gate`` in both levels. Register
banks of 16 or more flops that load on one enable are gated, and so are the packer's run
registers, whose 12-bit fields load on enables of their own, on ``accept`` (section Power).
Every gate takes its test enable from ``scan_en``.

Power
-----

Power is judged by sign-off's ``power`` check at the typical corner, on the final netlist with
its extracted parasitics and the activity of the testbench's workload run at 8.333 ns. The
block's figure is the top's own logic plus each partition at the figure of the partition's own
run. From release 1.3 the block must take at most 75.0 mW and each partition at most 13.5 mW
on that run, as goals of the two sign-off configurations. The function, the testbench and the
workload do not change for it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown below comes from release 1.2's sign-off runs (partition 17 and top 18e) and is
written by ``scripts/power_breakdown.py`` from their per-instance power and activity. The clock
tree row counts each tree buffer with the switching of the wires and pins that it drives. The
flops row holds their internal power, most of which is spent at the clock pin.

.. list-table:: Release 1.2 (mW)
   :header-rows: 1

   * - Class
     - Partition
     - Top's own logic
     - Block
   * - Clock tree buffers and wires
     - 10.11
     - 14.52
     - 54.94
   * - Clock gates
     - 0.31
     - 0.27
     - 1.49
   * - Flops
     - 4.78
     - 6.92
     - 26.06
   * - Combinational cells
     - 0.69
     - 3.27
     - 6.04
   * - SRAMs (the kit's typical model)
     - 0.03
     - 0
     - 0.11
   * - Leakage
     - 0.01
     - 0.01
     - 0.06
   * - Total
     - 15.93
     - 24.99
     - 88.69

Two thirds of the power is clock, and most of it is spent in the ungated part of each tree.
Of the partition's 5,136 flops, 4,345 sit behind a clock gate, and the gated regions together
take less than 1.5 mW. The ungated region holds 705 tree cells, 791 flops, the four SRAM clock
pins and the clock pins of all 162 gates, and takes 13.46 mW with the clock part of its flops.
At the top, 4,928 of 5,728 flops are gated and the ungated region takes 16.84 mW.

Almost every driving cell of both trees is a ``sg13g2_buf_16`` (1,357 of 1,817 in the
partition, 1,619 of 2,181 at the top), although the mean load of a tree cell is only 52 fF in
the partition and 57 fF at the top. The tree builder takes the kit's largest buffer for every
net. A ``sg13g2_buf_16`` spends 72.7 fJ of internal energy per edge and loads its driver with
17.0 fF, against 36.2 fJ and 8.6 fF for a ``sg13g2_buf_8`` and about 18 fJ and 3.7 fF for a
``sg13g2_buf_4``. The tree's own cells take 8.47 mW of the partition's 10.11 mW of tree power.

By unit, ``packer`` takes 7.7 mW of the partition. Its 360 ``run_field`` flops are ungated,
because each 12-bit field loads on its own enable and banks under 16 flops were left to a load
select. They take 3.17 mW of clock, although every one of their loads falls in a cycle with
``accept`` high (duty 0.25) and their outputs change on 0.4% of the cycles. Each color's
open-run registers (``previous``, ``run_length``, ``run_index``, ``overflow``) also load only
with ``accept``.

Idle stretches, from the workload's duty and toggle rates, are long. Each partition's diffuser
and packer take pixels in runs of about 240 cycles and wait about 720 between them, the plane
reader and the SRAM capture registers are idle for 99.3% of the run, and the frame-memory
stations move single words. The existing gates already stop those units' registers in the
gaps, so the cost that remains is the ungated tree above the gates and the ungated registers.
The SRAM enables are already asserted only on access (``A_MEN`` duty 0.014), and the four
SRAMs take 0.03 mW in the kit's model, so the SRAMs need no change.

Budget
~~~~~~

The savings below are per partition and for the block, from release 1.2's figures. The tree
measure was built and measured alone before the gating was written: trial partition 18a is
release 1.2's partition with its tree sized, routed and read by sign-off's ``power`` check, and
trial top 19a is the top's tree stage with the tree sized, read by ``make trial-power-top``.
The gating saving is an estimate. The two overlap, because the gated flops' leaf buffers are
already smaller once the tree is sized, so the gating row is taken on the sized tree of trial
partition 18a.

.. list-table:: Power budget (mW)
   :header-rows: 1

   * - Measure
     - Partition
     - Block
     - Basis
   * - Release 1.2
     - 15.93
     - 88.69
     - sign-off, partition 17 and top 18e
   * - 1. Tree buffers sized to their loads
     - -2.88
     - -14.2
     - sign-off on trial partition 18a (13.05 mW); top's tree stage 24.12 to 21.44 mW (trial
       top 19a)
   * - 2. Packer run registers gated on ``accept``
     - -1.7
     - -6.8
     - estimate: the 411 flops take 1.90 mW on trial partition 18a, and 0.75 of that and of
       their leaf buffers is saved
   * - Expected
     - 11.4
     - 67.7
     -
   * - Target
     - 13.5
     - 75.0
     -

The tree measure alone meets the partition's target with 0.45 mW to spare and leaves the block
at about 74.5 mW. The gating gives both targets a margin for the rebuilt layouts.

The build of 10e972e (runs partition 20 and top 21) measured 11.17 mW for the partition and
67.24 mW for the block at sign-off, against the expected 11.4 and 67.7 mW, and release 1.3's
release run of 62d969e (runs partition 22 and top 23) measured the same.

Measures
~~~~~~~~

**Tree buffers sized to their loads.** After the tree builder has built the trees and before
any branch is balanced, each tree buffer whose loads all lie within 120 um of it is given the
smallest size that suits its load: ``sg13g2_buf_4`` up to 45 fF and ``sg13g2_buf_8`` up to
100 fF, with the load taken from the placement estimate at the slow corner. Both thresholds
are a fanout of about 12 and keep the buffer's output edge near 100 ps at the slow corner
(the kit's tables give about 95 ps for ``sg13g2_buf_4`` at 45 fF and 98 ps for
``sg13g2_buf_8`` at 100 fF, and about 65 ps at typical). The delay is about 0.21 ns against
0.14 ns for a ``sg13g2_buf_16`` at 45 fF, and 0.19 ns against 0.16 ns at 100 fF. Buffers on
longer wires, the port buffers, the trunks and their repeaters keep the largest size, because
their delay follows the wire. The rule applies to every clock net, ``ring_clk``'s small tree
included.

The balance that follows delays every root to the latest and pads short gated branches, as
before. It does not pad leaves, so buffers of one root's tree that are sized differently move
apart. Trial partition 18a shows how far: at the tree stage its registers spread from
L - 0.224 to L + 0.205 ns (release 1.1: L - 0.214 to L + 0.208 ns) and its SRAM pins from
L - 0.194 to L - 0.142 ns, and after routing sign-off measured 0.480 ns of skew inside the
partition against 0.445 ns, 2.708 ns of latency against 2.594 ns and 73 ps of clock slew at
typical against 58 ps. Its worst clock pin edge at slow was 121 ps at the tree stage. At the
top's tree stage the registers spread from 3.846 to 4.352 ns (3.875 to 4.383 ns before). The
flat skew and insertion are judged on the rebuilt block, and the rule stands only if they
meet 0.7 ns and 5.1 ns.

On the partition the rule sized 675 buffers to ``sg13g2_buf_4`` and 419 to ``sg13g2_buf_8``,
and at the top 1,067 and 133.

**Packer run registers gated on accept.** The ``run_field`` registers of each color and that
color's open-run registers are clocked through one ``clock_gate`` per color with ``accept`` as
its enable, 137 flops behind each gate. ``run_write`` stays as the load select of each field,
and every ``run_write`` already holds ``accept``, so each field holds the same value in every
cycle as before. The open-run registers loaded only under ``accept`` and now load at every
edge of the gated clock. They keep their asynchronous reset, which acts without a clock edge,
and none of the gated registers has a synchronous clear. ``word_count`` is not gated, because
it clears at a group's completion and counts words taken, neither of which needs ``accept``.
The run fields are declared as one packed vector, because each color writes its fields from
its own gated clock, and synthesis left an array with three write clocks as an unmapped
memory.

Every gate takes its test enable from ``scan_en``, so scan shift clocks every flop behind it.
A gate's enable is latched while the clock is low, so a load in the first cycle of ``accept``
takes effect at that cycle's edge, and the edge after its last cycle is blocked, exactly as
the load select alone did. ``accept`` already enables the 40 slot gates of the packer, which
sit at the same place in the tree, so its timing at a gate's enable is met in release 1.2.

Measures not taken
~~~~~~~~~~~~~~~~~~

Gating more registers on their own events (the frame-memory interface's assembly and counters,
the prefetch and plane reader counters, the sequencer's per-block registers, the tag entries
of ``fm_arbiter`` and the ring's configuration) would save an estimated 1.7 mW more per
partition and about 7 mW more at the top. Each adds gated branches to balance against the flat
skew margin of 0.097 ns, and the two measures above meet both targets without them, so they
are left for a later release. A gate at a unit's root would stop the ungated cells that feed
that unit's gates. With the trees sized, the estimate falls below 0.5 mW per partition, so it
is not taken either. The tree builder's dummy loads (0.45 mW per partition) stay, because they
are part of its balance. Clock wires stay on Metal3 and Metal4 in the partition and Metal4
and Metal5 at the top, and their capacitance per length was not measured for other layers.

Timing budgets
--------------

The budgets of the top ports are listed in the Bedstraw-BPF interface. Budgets count from the
mean clock arrival at the registers, after 0.25 ns of setup uncertainty.

SRAM read
~~~~~~~~~

The SRAM clock-to-output is about 6.5 ns at the slow corner in the kit's model (6.42 to 6.56
ns). Read data therefore goes straight into capture flops within a few tens of microns of the
pins, with no logic in between. Of the 8.083 ns period after uncertainty this leaves about
1.5 ns for the wire, the setup time and on-chip variation. The SRAM clock is given 0.15 ns of early skew
to add margin, and never more than 0.25 ns (see Clock budget).

Diffuser loop
~~~~~~~~~~~~~

The pixel-to-pixel error loop is one adder, a saturation and a split in one cycle, from the
error register back to itself.

Error hop
~~~~~~~~~

``err_out`` of partition p is a register that feeds the adder of partition p + 1 directly.
Of the 8.083 ns the driving side takes 3.0 ns (clock-to-output and a buffered run of up to
1.4 mm to the east pin), the channel 0.1 ns, tree skew 0.7 ns, and the receiving side
4.28 ns for the adder, saturation, split and setup. The partition constraints give
``err_out`` an output delay of 5.08 ns and ``err_in`` an input delay of 3.8 ns, so the two
sides and the channel add up to the 8.083 ns exactly. The hop has no margin for on-chip
variation of the two partitions' clock paths, which flat timing across both levels checks.

Partition ports
~~~~~~~~~~~~~~~

Every other signal between the top and a partition is registered on both sides. The top
station is within about 400 um of the pin, so the plan gave the outside 2.0 ns on every
registered partition port: 1.0 ns for clock-to-output and wire, 0.7 ns for skew between the
trees and 0.3 ns of margin. The routed block measured more on several groups (up to 5.08 ns
at ``plane_valid``), so each group's budget is now its measured outside part plus the 0.7 ns
skew budget, between 2.3 and 5.8 ns, as the Bedstraw-BPF partition budgets derive; the
partition's own paths to those ports are short enough to keep at least 0.8 ns under them. Scan ports get half the period outside, because
the chains are fed from the west edge of the block. The minimum delay on every port is 0. One
set of partition constraints serves all four instances, and flat timing across both levels
checks the budgets.

Test
----

Both levels have full scan, with a shift clock of 25 MHz on both clocks. In ``scan_mode`` the
synchronizers and reset stages are bypassed.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock domain
     - Chains
     - Ports
   * - partition
     - ``clk``
     - 4
     - partition ``scan_in[3:0]``, ``scan_out[3:0]``
   * - top
     - ``clk``
     - 2
     - ``scan_in[17:16]``, ``scan_out[17:16]``
   * - top
     - ``ring_clk``
     - 1
     - ``scan_in[18]``, ``scan_out[18]``

Chain p x 4 + k of the block ports is chain k of ``u_partition_p``. Within one clock domain of
a level, chain lengths are within 10% of each other. The ``ring_clk`` domain has about 50
flops against more than 2,000 in the top's ``clk`` domain, so balance across domains is not
required. No chain mixes clocks or ends on the first stage of a synchronizer.

Size
----

The plan's sizes were estimates made before the RTL existed. The table gives the planned size,
corrected to what the RTL measures at ``FM_QUEUE_DEPTH`` = 5 after every change recorded in
section RTL freeze and outlines.

.. list-table::
   :header-rows: 1

   * - Level
     - First plan
     - Corrected plan
     - Main contents
   * - partition
     - 16,000 cells and 4 SRAMs
     - 17,100 cells and 4 SRAMs
     - about 5,100 flops in group buffers, the three queues, slot and decode registers
   * - top
     - 10,000 cells
     - 19,200 cells
     - stations, write slices, schedule state, tag FIFO, DMD registers, ring registers
   * - block
     - 74,000 cells and 16 SRAMs
     - 87,600 cells and 16 SRAMs
     - four partitions and the top

The corrected figures are the synthesized cell counts (with buffers, each partition counted
once in the top) at commit abe9602: 17,063 for the partition and 19,212 for the top. Without
buffers and tie cells the partition had 15,907 cells at ``FM_QUEUE_DEPTH`` = 5, 17,392 at 6,
18,131 at 7 and 19,319 at 8 (commit a954793), so the depth is 5. The top is about twice the
first plan for two reasons. The sequencer keeps a due time, a pending plane and a comparator
for each of the 15 blocks (about 6,900 cells), and the frame-memory arbiter takes each
partition's writes into a two-entry write slice of 144 bits (about 3,100 cells), which the
routed timing called for. The cell limits of the sign-off configuration (32,000 for the
partition and 20,000 for the top) are looser than both, and the top's is within 4%.

RTL freeze and outlines
-----------------------

The RTL is frozen at commit c35de2f, the last change to ``rtl/`` (the pixel buffer's gate
enables and one capture gate per SRAM, both called for by the routed partition). A later RTL
change needs a reason from a report, a review case or a failing test, and is recorded with
that reason in this section.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 5734c75
     - The sequencer keeps its state encoding as written, and its phase and multiply steps
       pick operand A by operand B's select. The fetch slot copy is replaced by ``fetch_slot``.
     - Sign-off's register check on top 7: synthesis recoded the state into 18 one-hot flops
       under the binary names and merged the equal flops, and 1,206 registers could not be
       matched to the RTL.
   * - c068265
     - ``fm_arbiter`` takes each partition's write requests into a two-entry write slice
       (a ``station`` of 144 bits) and arbitrates from the slices. ``write_idle`` counts the
       slices. The write latency grows from three cycles to four (section Write latency). The
       slices add 1,164 flops, and the synthesized top grows from 16,165 to 19,208 cells.
     - Sign-off's timing check on top 8 missed setup by 1.082 ns at slow on 51 endpoints,
       from the write stations' ``out_valid`` across the north strip into the round robin,
       the 128-bit data select and the write-stage gate enable.
   * - b8e1672
     - ``fm_interface`` keeps its residual assembly as a packed vector, and the assembly, the
       held word and the diffuser's ``residual_out`` keep one bit per lane. The residual
       bytes written to frame memory are unchanged.
     - Sign-off's register check on partition 6: synthesis mapped the unpacked assembly as a
       memory of two wide rows, so a netlist name such as ``assembly[1][0]`` stood for another
       RTL bit. 6 registers of ``u_fm_interface`` differed from the RTL and 3 had no
       partner. The upper bit of each written residual is always 0 and took 93 flops.
   * - 4d599d3
     - ``fm_interface`` pops a residual word in the cycle after its fifteenth pixel is taken,
       from a register (``residual_pop``), and serves the sixteenth pixel from a copy
       (``last_residual``).
     - Sign-off's setup check on partition 6: -0.310 ns at slow on 11 endpoints, from
       ``err_in_parity`` through the line-start check and the residual pop into
       ``u_fm_interface/residual_used``.
   * - edc50e6
     - ``video_in`` flags a pixel refused after the frame's first line, and ``register_ring``
       counts it in ``REFUSED_PIXELS`` at 0x12 (section Refused-pixel counter). Release 1.2
       carried it as ECO 1 on the routed top, and release 1.3 takes it into ``rtl/``.
     - The specification's promise of one pixel per cycle after the first line could not be
       measured on a chip.
   * - 441b03d
     - ``packer`` clocks each color's run fields and open-run registers through a gate enabled
       by ``accept``, and declares the run fields as one packed vector (section Power).
     - Release 1.2's power analysis: the 360 ungated run-field flops took 3.17 mW of clock in
       each partition, and every load falls in a cycle with ``accept`` high (duty 0.25).
   * - 3d36421
     - ``register_ring`` holds its reply for three ``ring_clk`` edges after the acknowledge
       (state ``CONFIRM``) and raises the access again when the ``clk`` ready flag falls in
       them (Bedstraw-BPF interface, section Reset of one domain during a ring access).
     - A failing test: a ``clk`` reset that entered after the ``clk``-side access while the
       request was still raised got status 0x01, and the access was lost to the reset. The
       acknowledge and the ready flag fall together and pass synchronizers of equal depth, so
       the node saw the acknowledge with the flag still at 1. ``tb/unit/ring_reset_race_tb.sv``
       fails on the node before the change and passes after it.

The line-start check (``line_ready``) is the only use of ``err_in_parity``. It gates
``sum_advance`` and, through it, ``pixel_load``, which enable the diffuser registers,
``code_valid``, the line-end error capture, the column and row counters, the pixel buffer's
pointers and ``pix_ready``, and the residual read (``residual_read_ready``). Before commit
4d599d3 the residual read also popped the residual queue and counted ``residual_used`` in the
same cycle, about 18 cells behind the input. Only that effect moved. The diffuser still gets
the same residual in every cycle, because the sixteenth pixel of a word is served from
``last_residual`` once the word has left the queue, and ``err_in`` still feeds the adder
directly. A word leaves the queue one cycle after its fifteenth pixel and never after its
sixteenth, so a residual credit returns no later than before and the credit loop L of the
refill time does not grow. On the synthesized netlist with ideal clocks, the worst path from
``err_in_parity`` went from 18 cells and 1.507 ns of slack (into ``residual_used``) to 9 cells
and 2.285 ns (into the diffuser's ``code``). The routed figure will come from the next
partition run.

The outlines are fixed with the freeze, from the cell area measured on the placed partition
(run partition 5 in the run table).

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Derivation
   * - partition die
     - 1,360 x 1,545 um (2,101,200 um2)
     - Placed cells and SRAMs take 1,092,284 um2, which is 53.5% of the 1,340 x 1,525 um
       core inside a 10 um margin. The aspect is 1.14:1.
   * - block die
     - 5,570 x 1,855 um (10,332,350 um2)
     - Four partitions and three 40 um channels give 5,560 um, plus 5 um margins. The
       height is the partition, the 175 um north strip and the 135 um south strip, so the
       block is 3.00:1. The plan's strips of 200 and 110 um left the south strip's Metal3
       and Metal5 short of tracks for the sequencer (see the run record of top 7).

Refused-pixel counter
---------------------

The register ``REFUSED_PIXELS`` at ring address 0x12 counts the pixels that the input refuses
after the first line of a frame. Its function and exact counted cycles are given in the
Bedstraw-BPF interface, sections Registers and Refused pixels. Release 1.2 added it as a
functional ECO on release 1.1's routed top, and from release 1.3 it is part of the RTL and is
built with the rest of the top. The ECO's netlist change, its placement and its sign-off are
described in the Bedstraw-BPF release 1.2 note.

Reason
~~~~~~

Section Write latency promises that the partitions take one pixel per cycle after the first
line of a frame, and the testbench checks it, but a chip has no way to show it. The counter
makes the input time lost after the first line visible over the ring. It counts every
refusal, back-pressure from the frame memory included, so software reads it as a measure and
not as an error flag.

Design
~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``video_in``
     - output ``pixel_refused``, a register reset to 0 by ``rst_n`` that is set in the
       cycle after a counted cycle: ``vid_valid`` high, ``vid_ready`` low, frame state
       ``START`` or ``ACTIVE`` and row count above 0
   * - ``register_ring``
     - input ``pixel_refused``, the 8-bit saturating counter ``refused_pixels`` with the
       clearing rule of the other counters, 0x12 decoded as a mapped address that is not
       read-only, and 0x12 in the read select
   * - ``bpf_top``
     - connects ``pixel_refused``

``video_in`` waits in state ``REQUEST`` from a ``vid_sof`` pixel at its head until the grant,
and clears its column and row counts there. ``START`` is the cycle after the grant and
``ACTIVE`` lasts until the frame's last pixel is passed or a format error is found. The row
count advances when the last pixel of a row is passed to its partition. Both are the RTL's
registers, so the counted cycles of the Bedstraw-BPF interface follow from them, judged at the
start of each cycle.

The event is registered inside ``video_in`` because the input lies at the west end of the
south strip and the register ring at the north strip, as with ``format_error``. The event path
is a register-to-register path in ``clk`` across the block, about 1.4 mm east and 1.7 mm north,
with the full period less the uncertainty. The address decode runs from ``request_address`` in
``ring_clk`` into the clearing write and the read select in ``clk``. It is covered by the
existing ``set_max_delay`` of 8.333 ns between the two clocks, whose reason stands: the address
is held from the request until the acknowledge returns, and the ``clk`` side reads it only
after the synchronized request. The counter's flops are scan flops on an ungated ``clk`` leaf,
since a gated leaf would stop the count.

The testbench's ``refused`` run checks the counter at both levels' bench runs.
