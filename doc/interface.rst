Bedstraw-BPF interface
======================

This document gives what is seen at the ports and registers of ``bpf_top`` and at the ports of
``bpf_partition``. Every output of both levels except ``scan_out`` is a register. A
valid/ready transfer takes place in a cycle in which both signals are high. The function behind the ports is described
in the Bedstraw-BPF specification.

Top ports
---------

The budget is the part of the clock period that the logic outside uses on the far side of the
port, in mode ``func``, counted from the mean clock arrival at the registers. It is the input
or output delay of the constraints, and the minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 42 14

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - main clock, 120 MHz in ``func``, 25 MHz in ``scan_shift``
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
     -
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ring node, active low
     -
   * - ``vid_valid``
     - in
     - 1
     - ``clk``
     - a pixel is offered
     - 3.3 ns
   * - ``vid_ready``
     - out
     - 1
     - ``clk``
     - the pixel is taken
     - 3.3 ns
   * - ``vid_data``
     - in
     - 24
     - ``clk``
     - pixel, red [23:16], green [15:8], blue [7:0]
     - 3.3 ns
   * - ``vid_sof``
     - in
     - 1
     - ``clk``
     - first pixel of a frame
     - 3.3 ns
   * - ``vid_eol``
     - in
     - 1
     - ``clk``
     - last pixel of a line
     - 3.3 ns
   * - ``fm_rd_req_valid``
     - out
     - 1
     - ``clk``
     - read request
     - 3.75 ns
   * - ``fm_rd_req_ready``
     - in
     - 1
     - ``clk``
     - read request taken
     - 3.75 ns
   * - ``fm_rd_req_addr``
     - out
     - 24
     - ``clk``
     - read address in 128-bit words
     - 3.75 ns
   * - ``fm_rd_data_valid``
     - in
     - 1
     - ``clk``
     - read data, in request order
     - 3.75 ns
   * - ``fm_rd_data_ready``
     - out
     - 1
     - ``clk``
     - high whenever the ``clk`` domain is out of reset
     - 3.75 ns
   * - ``fm_rd_data``
     - in
     - 128
     - ``clk``
     - read data
     - 3.75 ns
   * - ``fm_wr_valid``
     - out
     - 1
     - ``clk``
     - write request
     - 3.75 ns
   * - ``fm_wr_ready``
     - in
     - 1
     - ``clk``
     - write taken
     - 3.75 ns
   * - ``fm_wr_addr``
     - out
     - 24
     - ``clk``
     - write address in 128-bit words
     - 3.75 ns
   * - ``fm_wr_data``
     - out
     - 128
     - ``clk``
     - write data
     - 3.75 ns
   * - ``dmd_valid``
     - out
     - 1
     - ``clk``
     - a row word is on ``dmd_data``
     - 3.0 ns
   * - ``dmd_data``
     - out
     - 160
     - ``clk``
     - row word, bit 40p + i is column 240p + 40 x ``dmd_segment`` + i
     - 3.0 ns
   * - ``dmd_row_addr``
     - out
     - 10
     - ``clk``
     - row of the word, 36 x block + group / 6
     - 3.0 ns
   * - ``dmd_segment``
     - out
     - 3
     - ``clk``
     - segment of the row, group mod 6
     - 3.0 ns
   * - ``dmd_block_sel``
     - out
     - 4
     - ``clk``
     - block of the load
     - 3.0 ns
   * - ``dmd_reset_valid``
     - out
     - 1
     - ``clk``
     - one-cycle block reset pulse
     - 3.0 ns
   * - ``dmd_reset_block``
     - out
     - 4
     - ``clk``
     - block to reset, 0 to 14
     - 3.0 ns
   * - ``dmd_load_start``
     - out
     - 1
     - ``clk``
     - one-cycle pulse at the start of a load
     - 3.0 ns
   * - ``dmd_color``
     - out
     - 2
     - ``clk``
     - color of the current field, 0 red, 1 green, 2 blue
     - 3.0 ns
   * - ``dmd_dark``
     - out
     - 1
     - ``clk``
     - the light source must be dark
     - 3.0 ns
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is offered
     - 16 ns
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
     - 16 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte is sent
     - 16 ns
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
     - 16 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the test enable of every clock gate
     - 20 ns, ``scan_shift``
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, bypasses the synchronizers and reset stages
     -
   * - ``scan_in``
     - in
     - 19
     - ``clk``, ``ring_clk``
     - chain inputs, [4p+k] chain k of partition p, [17:16] top ``clk``, [18] top
       ``ring_clk``
     - 20 ns, ``scan_shift``
   * - ``scan_out``
     - out
     - 19
     - ``clk``, ``ring_clk``
     - chain outputs, same order
     - 20 ns, ``scan_shift``

``rst_n`` and ``ring_rst_n`` go only to a ``reset_synchronizer`` and need no budget. In
``func`` you must hold ``scan_en`` and ``scan_mode`` low.

Video input
-----------

A frame is 540 lines of 960 pixels, one pixel per transfer. The first pixel carries
``vid_sof`` = 1 and the last pixel of every line (column 959) carries ``vid_eol`` = 1.

``video_in`` takes a ``vid_sof`` pixel and the pixel after it into its two-pixel input
register, and then holds ``vid_ready`` low until the sequencer grants the new frame. It also holds ``vid_ready`` low while the partition that owns the next pixel
cannot take it. Each of the following is a format error. It adds 1 to ``FORMAT_ERRORS``, and
the input then takes and drops pixels with ``vid_ready`` high until the next ``vid_sof``:

* ``vid_eol`` on a column other than 959;
* no ``vid_eol`` on column 959;
* a pixel after the last pixel of row 539 that is not a ``vid_sof``;
* a ``vid_sof`` before the frame is complete. The truncated frame is the error, and the new
  ``vid_sof`` starts a frame normally.

A stray pixel after the last pixel of a frame does not make that frame incomplete. After a
reset the input drops pixels until the first ``vid_sof`` without counting an error. At the
first grant after a reset no frame has been written, so the buffers do not swap and the first
frame is written with zero residuals.

Refused pixels
~~~~~~~~~~~~~~

After the first line of a frame the input takes one pixel in every cycle unless the partitions
or the frame memory hold it back. ``REFUSED_PIXELS`` counts the cycles in which it refuses a
pixel there, so that software can measure the input time lost on a running chip.

The input holds at most two pixels and passes them to the partitions in order. It passes a
frame's ``vid_sof`` pixel on when the sequencer grants the frame, and it counts the rows of the
pixels that it has passed. A cycle is counted when all of the following hold in it, each judged
on the state at the start of the cycle, before the cycle's transfers:

* ``vid_valid`` is high and ``vid_ready`` is low;
* the input is writing a frame: the frame was granted in an earlier cycle, its last pixel has
  not been passed to a partition, and no format error has ended it;
* at least the 960 pixels of row 0 of the frame have been passed to the partitions.

A format error ends the frame at the end of the cycle in which the pixel in error is the oldest
pixel that the input holds, and that cycle still counts. The pixel in error is the pixel with a
wrong ``vid_eol`` (on a column other than 959, or missing on column 959), or the ``vid_sof``
pixel that arrives before the frame is complete. The hold of that ``vid_sof`` pixel for its own
grant is not counted.

While ``vid_ready`` is low the input holds two pixels. For a frame without format errors the
counted cycles are therefore those that refuse the 963rd to the 518,400th pixel offered,
counting the frame's ``vid_sof`` pixel as the first. The next frame's ``vid_sof`` pixel and the
pixel after it are refused and counted only while the input register is still full with the
frame's last pixels. A refusal of the
first two pixels of row 1 is not counted, nor is the hold of a ``vid_sof`` pixel until its
grant, nor any refusal outside a frame.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - c
     - a counted cycle
   * - c + 1
     - the input's ``pixel_refused`` register is high, and the counter adds 1 at the end of
       the cycle unless it holds 0xFF
   * - c + 2
     - a read returns the new count

A write that clears the counter in cycle c + 1 leaves it at 1, at any count and at 0xFF too. A
write in a later cycle leaves 0. The ``clk``-side access of a ring request falls a few cycles
after its last byte, through the synchronizers, so a clear issued while refusals run may fall
on either side of any one of them. The count saturates at 255 cycles (2.1 us), so read 0xFF as
at least that much lost time, and read and clear the register often if you need longer stalls
measured. ``rst_n`` clears both the counter and ``pixel_refused``.

Back-pressure from the frame memory (``fm_wr_ready`` low) is a legal cause of refusal, so a
count above 0 is not an error in itself. Each count is one cycle of 8.333 ns in which the video
source had to wait. The sustained workload of the testbench, with the frame memory always
ready, reads 0.

Frame-memory ports
------------------

Read and write addresses count 128-bit words and follow the map in the Bedstraw-BPF
specification, section Frame memory. ``fm_rd_data_ready`` is high whenever the ``clk`` domain
is out of reset, because credits reserve space for every read in flight.

The frame-buffer controller must meet these obligations:

* read data returns in the order in which the requests were accepted;
* a write accepted at ``fm_wr_*`` before a read is accepted at ``fm_rd_req_*`` is seen by that
  read;
* read data arrives at most 40 cycles after its request was accepted;
* the controller's channels to this block are reset with ``rst_n`` and drop every read in
  flight, so no data returns after the reset for a request made before it.

DMD port
--------

A load sends 216 row words in consecutive cycles of ``dmd_valid``, groups 0 to 215 of the
block in order. ``dmd_row_addr``, ``dmd_segment`` and ``dmd_block_sel`` are valid only while
``dmd_valid`` is high. ``dmd_load_start`` is a one-cycle pulse one cycle after the sequencer
requests a load, and the load's first ``dmd_valid`` follows exactly 9 cycles after it. The
load latency is counted in the Bedstraw-BPF specification, section Loads. ``dmd_load_start`` carries no block number, so take the
block from ``dmd_block_sel`` while ``dmd_valid`` is high.

``dmd_reset_valid`` is a one-cycle pulse with the block in ``dmd_reset_block``. The reset of
a block comes at least one cycle after the last ``dmd_valid`` of that block's load, and at
most one reset is pulsed in a cycle. ``dmd_reset_*``, ``dmd_color`` and ``dmd_dark`` leave
``dmd_port`` through one register stage, so their timing against each other is the timing of
the schedule.

``dmd_dark`` rises at field time T + 63U and falls in the cycle after block 14's first reset
of the next field is pulsed. If block 14's first reset comes after T + 63U of its field,
``dmd_dark`` stays high. It is high whenever no display frame is running, and from reset
until the first display frame. ``dmd_color`` changes only at a field start, inside the dark
interval. It is 0 after reset and keeps its value while no display frame runs. Until some
frame buffer is complete, no ``dmd_valid`` or ``dmd_reset_valid`` is sent.

Register ring
-------------

The ring carries bytes on ``ring_in_*`` and ``ring_out_*`` in ``ring_clk``. A packet is four
valid bytes, counted by the node, and gaps between the bytes of a packet are allowed. The ring
master must keep at most one packet in flight.

.. list-table:: Request and reply bytes
   :header-rows: 1

   * - Byte
     - Request
     - Reply
   * - 0
     - [7] = 1, [6] = 1 write or 0 read, [5:4] = 0, [3:0] hop count
     - [7] = 0, [6:0] copied from the request
   * - 1
     - register address
     - copied
   * - 2
     - write data, 0 for a read
     - read data, the write data as received for a write, 0 when status [1] or [2] is set
   * - 3
     - 0
     - status

.. list-table:: Reply status
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - 1, access done
   * - 1
     - the ``clk`` domain was in reset during the access
   * - 2
     - unmapped address, or a write to a read-only register
   * - 7:3
     - 0

A request with hop count 0 is taken off the ring. The node performs the access and then sends
the four reply bytes in consecutive cycles. A request with a hop count above 0 is forwarded
with the hop count less 1, and a reply is forwarded unchanged, each byte one cycle after it
arrived. This design is one node.

The node holds the address, write data and write flag in registers that have no reset and load
only when a request is taken. It passes the access to the ``clk`` side through a four-phase
request and acknowledge handshake, with both signals synchronized. The ``clk`` side performs
the access and holds the read data in a register without reset that loads only at the access.
A ready flag of the ``clk`` domain, which is 0 during a ``clk`` reset, is synchronized into
``ring_clk``. After the acknowledge the node holds its reply for three ``ring_clk`` edges and
watches the ready flag, because a ``clk`` reset clears the acknowledge and the flag together
and the flag can reach the node up to three edges after the acknowledge.

The node leaves reset two ``ring_clk`` cycles after ``ring_rst_n`` is sampled high and ignores
bytes until then, so start a packet no earlier than the third ``ring_clk`` cycle with
``ring_rst_n`` high.

Registers
~~~~~~~~~

All registers are 8 bits wide and live in the ``clk`` domain. A ``rst_n`` reset sets them to
their reset values.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 12 36

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xB7
     -
   * - 0x01
     - ``STATUS``
     - RO
     - 0x00
     - [0] complete flag of buffer 0, [1] complete flag of buffer 1, [2] W, [3] D, [4]
       display running, [7:5] 0
   * - 0x02
     - ``UNIT_LENGTH_LO``
     - RW
     - 0xE0
     - U[7:0]
   * - 0x03
     - ``UNIT_LENGTH_HI``
     - RW
     - 0x24
     - U[15:8], U = 9,440 cycles after reset
   * - 0x04
     - ``TRANSITION_0``
     - RW
     - 0x40
     - T[7:0]
   * - 0x05
     - ``TRANSITION_1``
     - RW
     - 0x19
     - T[15:8]
   * - 0x06
     - ``TRANSITION_2``
     - RW
     - 0x01
     - T[19:16] in [3:0], [7:4] read 0, T = 72,000 cycles after reset
   * - 0x08 to 0x0A
     - ``CODED_BASE_0`` to ``_2``
     - RW
     - 0x00, 0x00, 0x00
     - ``CODED_BASE[23:0]``, low byte first
   * - 0x0C to 0x0E
     - ``RESIDUAL_BASE_0`` to ``_2``
     - RW
     - 0x00, 0x00, 0x04
     - ``RESIDUAL_BASE[23:0]``, low byte first
   * - 0x10
     - ``FORMAT_ERRORS``
     - RO, write clears
     - 0x00
     - saturating count of format errors
   * - 0x11
     - ``LATE_RESETS``
     - RO, write clears
     - 0x00
     - saturating count of late block resets
   * - 0x12
     - ``REFUSED_PIXELS``
     - RO, write clears
     - 0x00
     - saturating count of pixels refused after a frame's first line (section Refused
       pixels), from release 1.2

Any other address replies with status [2] set, because the node decodes all eight address
bits. A write to ``ID`` or ``STATUS`` replies with status [2] set and changes nothing. A write
of any data to a counter (``FORMAT_ERRORS``, ``LATE_RESETS`` or ``REFUSED_PIXELS``) clears it,
changes no other register and is not an error. A counter write cut short by ``ring_rst_n`` may
or may not have cleared the counter, and no reply is sent, so repeat it.

Release 1.1 has no ``REFUSED_PIXELS``, and ``ID`` is 0xB7 in both releases. Its node replies to
an access to 0x12 with status [2] set and byte 2 at 0, so check status [2] of a read of 0x12
to tell the releases apart. The schedule registers take effect at the next display-frame start. The base registers
take effect at once, so you should write them before any traffic.

Partition ports
---------------

Every input of ``bpf_partition`` goes into a register first, except ``err_in*``, which feeds
the diffuser adder directly. ``clk`` and ``rst_n`` come from the top, and ``rst_n`` passes
through one ``reset_stage`` inside. The partition budgets are derived in the Bedstraw-BPF
specification, section Timing budgets, and those measured on the routed block in the
Bedstraw-BPF partition budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 44 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - clock
     -
   * - ``rst_n``
     - in
     - 1
     - distributed reset, synchronous to ``clk``
     - 2.4 ns
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - test controls
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, ``scan_out`` tied 0 before scan insertion
     - half the period
   * - ``first_partition``
     - in
     - 1
     - strap, 1 only on ``u_partition_0``, where ``err_in*`` is ignored and the line-start
       error is 0
     - 2.0 ns
   * - ``frame_start``
     - in
     - 1
     - one-cycle pulse that clears the write-side state for a new video frame
     - 2.8 ns
   * - ``frame_residual``
     - in
     - 1
     - taken with ``frame_start``, 1 to read the last frame's residuals, 0 to use zero
       residuals and issue no residual reads
     - 2.8 ns
   * - ``pix_valid``, ``pix_data[23:0]``
     - in
     - 1, 24
     - pixels of the partition's 240 columns in stream order
     - 2.8 ns
   * - ``pix_ready``
     - out
     - 1
     - registered ready, with a 5-entry buffer behind it that absorbs the wait for the west error at each line start
     - 2.9 ns
   * - ``wr_idle``
     - out
     - 1
     - no pixel in the input buffer or pipeline, no complete word waiting and the write queue
       empty (partial groups do not count)
     - 2.4 ns
   * - ``fmw_valid``, ``fmw_kind``, ``fmw_addr[14:0]``, ``fmw_data[127:0]``
     - out
     - 145
     - write request, kind 0 coded with address ``{color, block, word}``, kind 1 residual
       with address ``{0, row, word[3:0]}``
     - 5.1 ns
   * - ``fmw_ready``
     - in
     - 1
     - write taken, registered in the top
     - 2.3 ns
   * - ``fmr_req_valid``, ``fmr_req_kind``, ``fmr_req_addr[15:0]``
     - out
     - 18
     - read request, kind 0 residual with address ``{00, row, word[3:0]}``, kind 1 prefetch
       with address ``{buffer, color, block, word}``
     - 3.1 ns
   * - ``fmr_req_ready``
     - in
     - 1
     - read request taken, registered in the top
     - 4.7 ns
   * - ``fmr_data_valid``, ``fmr_data_kind``, ``fmr_data[127:0]``
     - in
     - 130
     - read data for this partition, always accepted
     - 4.7 ns
   * - ``fetch_valid``, ``fetch_slot``, ``fetch_buffer``, ``fetch_color[1:0]``,
       ``fetch_block[3:0]``
     - in
     - 9
     - one-cycle pulse, fill the slot with the stream of (buffer, color, block)
     - 2.4 ns
   * - ``fetch_done``
     - out
     - 1
     - one-cycle pulse, the slot is written and every read of the fetch has returned
     - 2.4 ns
   * - ``load_valid``, ``load_slot``, ``load_plane[2:0]``
     - in
     - 5
     - one-cycle pulse, stream plane ``load_plane`` of the slot
     - 2.6 ns
   * - ``plane_valid``, ``plane_data[39:0]``
     - out
     - 41
     - 216 consecutive words per load, bit i is bit ``load_plane`` of code i of the group
     - 5.8 ns
   * - ``err_in_valid``, ``err_in_parity``, ``err_in[5:0]``
     - in
     - 8
     - error from the west neighbour, red [5:4], green [3:2], blue [1:0]
     - 3.8 ns
   * - ``err_out_valid``, ``err_out_parity``, ``err_out[5:0]``
     - out
     - 8
     - error to the east neighbour
     - 5.08 ns
``pix_*``, ``fmw_*`` and ``fmr_req_*`` transfer in a cycle in which valid and ready are both
high. ``fmw_valid`` and ``fmr_req_valid`` are high for one cycle per offer, and an offer that
is not taken is made again two cycles later. A partition never has more reads
of one kind outstanding (requested, in flight or queued) than ``FM_QUEUE_DEPTH``, so its read
data is always accepted.

Where requests meet
-------------------

SRAM read and prefetch write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plane reader owns the SRAMs from the acceptance of a load until its last SRAM read, and
the SRAM gives the read priority in every cycle. Prefetch writes wait, the prefetch queue
fills, and its credits stop further prefetch reads. A slot is refilled only after its last load
has ended, so a load never reads a slot that a fetch is writing.

Two loads due together
~~~~~~~~~~~~~~~~~~~~~~

Loads are issued one at a time, the eligible load with codes in a slot and the earliest due
time first. With equal due times the lower block goes first. Either way each load keeps its
216 consecutive row words.

Late load
~~~~~~~~~

If a load has not ended at its block's due time, the reset of that block is pulsed in the
first cycle after the load ends and ``LATE_RESETS`` counts it, saturating at 0xFF. The later
due times of the block are not moved. The next load of the block becomes eligible only after
the late reset.

Two resets ready in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lower block is reset first and the other follows in the next cycle. The second is not
counted as late for that reason.

Ring write and counter update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that clears ``FORMAT_ERRORS``, ``LATE_RESETS`` or ``REFUSED_PIXELS`` in the same cycle
as an increment leaves the counter at 1, and a read in that cycle returns the count without the
increment. ``STATUS`` is read-only, and a read returns its value in the cycle of
the access. A schedule write in the cycle of a display-frame start takes effect at the next
display-frame start. U and T are written one byte per access, so a display frame that starts
between the writes of two bytes uses the new bytes with the old ones. To avoid a mixed value,
write the bytes of U and T within one display frame, and keep every value above the minimums
of the Bedstraw-BPF specification, section Sizes and margins.

Reads and writes of one frame buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coded and residual writes go to buffer W, residual reads to buffer !W and prefetch reads to
buffer D. After the first swap D and W always differ, and before it nothing is displayed. The
buffers swap only after every write of the finished frame has been accepted at ``fm_wr_*``,
so under the controller's write-before-read rule every prefetch read sees the finished frame.
A buffer's complete flag is cleared at the grant that starts writing it. A prefetch read that
waits at ``fm_rd_*`` across a swap is still issued, and its data is not loaded.

Arbitration between partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads and writes have separate arbiters that work independently. Each grants at most one
request per cycle, and only when its output stage can move. A pointer, 0 after reset, names
the partition with the highest priority. The grant goes to the first requesting partition at
or after the pointer, in the order 0, 1, 2, 3, and the pointer then moves to the partition
after the one granted. While a partition has a request waiting, every other partition is
granted at most once before it. The requests of one partition and kind keep their order, so
every stream is written and read in word order. The order between partitions at ``fm_*`` is
otherwise free. Read data returns to the partition and kind of its request through the tag
FIFO, on the shared bus with one valid bit per partition.

Read kinds inside a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a partition has both a residual read and a prefetch read ready to request, the residual
read goes first. Each kind has its own ``FM_QUEUE_DEPTH`` credits, so neither kind can block
the other's data.

A vid_sof during a running display frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``vid_sof`` pixel waits at the head of the input register, and once the pixel after it is
taken ``vid_ready`` stays low until the running display frame ends and every write of the
previous frame has been accepted. The sequencer then grants the frame, and
the next display frame starts at the grant. The display is never switched to another buffer
inside a display frame.

A vid_sof that does not swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the previous video frame is not complete, the grant keeps W, sends ``frame_residual`` = 0,
and starts the next display frame from the same buffer D that was shown before. The DMD keeps
showing the last complete frame with all its planes.

Reset of one domain during a ring access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the ``clk`` domain is in reset when the node takes a request, the node replies at once with
status [1] and [0] set, byte 2 at 0 and no access. Status [2] is set as usual for an unmapped
address or a write to a read-only register. If the ``clk`` domain enters reset at any time
while the request is raised, the reply has status [1] set and byte 2 at 0, and the access
completes whole after the reset ends. The node raises the request again once the acknowledge
has fallen, and the ``clk`` side performs the access after the reset. A reset that enters
within one ``ring_clk`` cycle after the request falls can be answered the same way. The node
sees a ``clk`` reset through the synchronized ready flag, so its start and end reach the node
two or three ``ring_clk`` edges late, and an access in that window is answered as during the
reset. A ``ring_rst_n`` clears the node's request, byte counters and reply, and no reply is
sent for the packet. An access that the ``clk`` side has already seen completes whole, because
its address and data registers have no reset. After either reset the registers hold either the
whole written value or the value they would have without the write, never a mixture.
