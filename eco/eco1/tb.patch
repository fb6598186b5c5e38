diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,7 @@
 
 You run every run with ``tb/run_bench.sh``. It builds the bench with Verilator in
 ``build/tb``, runs each run from the repository root with ``+period_ns=8.333`` and closes with
-a line such as ``3 passed, 0 failed``. One run is selected with ``+test=NAME``. Add
+a line such as ``4 passed, 0 failed``. One run is selected with ``+test=NAME``. Add
 ``+verbose`` to print every load and block reset, and ``+cycles=N`` to stop a run early.
 
 Bench models
@@ -22,8 +22,8 @@
    * - File
      - Contents
    * - ``bpf_top_tb.sv``
-     - Clocks, resets, the runs, a watchdog, and the buffer state (W, D, complete flags) as
-       seen from the ports
+     - Clocks, resets, the runs, a watchdog, the buffer state (W, D, complete flags) as
+       seen from the ports, and the count of refused pixels that ``REFUSED_PIXELS`` must hold
    * - ``frame_memory_model.sv``
      - Frame-buffer controller with a memory of 2^20 words, in which a word that was never
        written reads as a poison pattern, read latency from 1 to 40 cycles, random
@@ -49,11 +49,11 @@
 Runs
 ----
 
-All three runs together simulate about 2.1 million ``clk`` cycles (``workload`` 612,037,
-``display`` 1,374,795, ``ring`` 133,336). The ``display`` run takes about two thirds of the
-time, because it must write two whole frames at one pixel per cycle and wait for a display
-frame that is longer than one of them. Sign-off's advice is to keep all runs under 40 s
-together, and the times that sign-off measured are given in Run time below.
+All four runs together simulate about 2.67 million ``clk`` cycles (``workload`` 612,104,
+``display`` 1,374,795, ``ring`` 133,336, ``refused`` 546,059). The ``display`` run takes
+about half of the time, because it must write two whole frames at one pixel per cycle and
+wait for a display frame that is longer than one of them. Sign-off's advice is to keep all
+runs under 40 s together, and the times that sign-off measured are given in Run time below.
 
 .. list-table::
    :header-rows: 1
@@ -69,9 +69,10 @@
        it. T is 8,000 cycles above its reset value so that both slots are full when the
        first resets are pulsed, which gives a pair of back-to-back loads. Checks every write
        of both frames (the second with the residuals of the first), every row word and block
-       reset, no late reset, ``LATE_RESETS`` = 0, and that ``vid_ready`` refuses no pixel
-       while ``fm_wr_ready`` is high in any line after the first of a frame. Prints
-       ``line_stalls``, ``plane_cycles``, ``load_latency`` and ``load_spacing``.
+       reset, no late reset, ``LATE_RESETS`` = 0, ``REFUSED_PIXELS`` = 0 at the end, and that
+       ``vid_ready`` refuses no pixel while ``fm_wr_ready`` is high in any line after the first
+       of a frame. Prints ``line_stalls``, ``plane_cycles``, ``load_latency``, ``load_spacing``
+       and ``refused_pixels``.
      - R9, R11
    * - ``display``
      - A ``mixed`` frame cut at row 20 by an early ``vid_sof``, then a ``mixed`` frame that
@@ -107,6 +108,30 @@
        ``vid_ready`` and ``fm_rd_data_ready`` high three cycles after it rises, and a short
        line must be taken before ``scan_mode`` falls.
      - R6
+   * - ``refused``
+     - A ``mixed`` frame and the first three rows of the next, back to back, with
+       ``fm_wr_ready`` held low in row 0, over the end of row 0, in rows 3, 8, 12 and 20, and
+       over the end of the frame, so that the next ``vid_sof`` also waits for its grant. In row
+       8 the source pauses whenever the input fills, so that ``vid_ready`` is low with no pixel
+       offered. ``REFUSED_PIXELS`` is read after each hold and must equal the bench's count
+       exactly (see Refused pixels below). It is cleared by a write with no counted refusal in
+       its cycle and by one with a pixel refused in every cycle, taken past 255, where it must
+       stay at 0xFF, and read after accesses to 0x07, ``LATE_RESETS`` and the eight addresses
+       one bit away from 0x12, which must not change it. Reads and writes of 0x12 reply with
+       status [2] clear, and of 0x07 and 0x13 with status [2] set. Then 0x12 is read in the
+       first cycle after ``ring_rst_n`` alone, which keeps the count, read and written during a
+       ``clk`` reset alone (status [1] set, byte 2 at 0, status [2] clear, while 0x13 has
+       status [2] set), read from the first cycle after that reset until the node answers (0),
+       read and written with ``rst_n`` at 22 offsets into the access, and written in the first
+       cycle after ``ring_rst_n``. A second clear with a pixel refused in every cycle is made
+       right after a read of 0xFF and must also keep the 1. Last, three short frames are sent
+       back to back: one cut at row 4, column 390 by the next ``vid_sof``, one with
+       ``vid_eol`` at column 631 of row 3, and the first three rows of a third. Writes are held
+       until the cut frame's last pixel and then the pixel before the early ``vid_eol`` is the
+       oldest held, and in row 1 of the third frame. The count is cleared before each of these
+       holds and read after it. Prints ``refused_counted``, ``refused_uncounted``,
+       ``refused_before_error``, ``refused_unsure`` and ``full_without_pixel``.
+     - E3, E5 of the ECO 1 review
 
 Port checks
 -----------
@@ -184,6 +209,44 @@
 requests refused until 260 resets have been late, which adds about 30,000 cycles to the run.
 ``LATE_RESETS`` must then read 0xFF.
 
+Refused pixels
+--------------
+
+The bench numbers the pixels offered at ``vid_*`` from the last ``vid_sof`` pixel taken,
+which is pixel 1. While ``vid_ready`` is low the input holds the two pixels taken last, so in a
+cycle with ``vid_valid`` high and ``vid_ready`` low the oldest pixel held is the one taken
+before the last. The cycle counts when that pixel is pixel 961 to 518,400 of its frame and
+comes before the frame's pixel in error. For a frame without format errors these are the
+refusals of pixels 963 to 518,402. The pixel in error is the first pixel taken whose
+``vid_eol`` does not match its column, or a ``vid_sof`` taken before pixel 518,400 of the
+frame. Refusals with the ``vid_sof`` pixel held for its grant, with a pixel of row 0 or one of
+the first two pixels of row 1 as the oldest, and those after the frame has ended are kept
+apart, and their sum is printed as ``refused_uncounted``. ``refused_before_error`` counts the
+refusals that counted while the pixel in error was already held.
+
+A refusal whose oldest pixel held is the pixel in error counts only in the first cycle that
+the pixel is the oldest. The ports show when that pixel came in but not when the pixel ahead
+of it left, so the bench keeps such a refusal apart as unsure when the pixel after the one in
+error was taken in the cycle before, and counts it as ended otherwise. A read must then lie
+between the count without and with the unsure refusals since the last clear.
+
+``REFUSED_PIXELS`` is read only after 1,000 cycles with no counted refusal, and a read fails
+if a counted refusal comes while it is in flight. Its value then does not depend on the
+``clk`` cycle of the access. The wait is needed because after a hold each partition in turn
+refuses a few more pixels with ``fm_wr_ready`` high.
+
+A clear in a cycle that counts needs the ``clk`` cycle of the access, which the ports do not
+show. The bench does not reach inside the design for it, because sign-off's design check
+forbids that and the netlists of the gate-level runs have no such hierarchy. Instead the
+bench stamps every ``ring_clk`` edge with the ``clk`` cycle count. With writes held until a
+pixel is refused in every cycle, it clears the counter and reads it 25 ``ring_clk`` cycles
+later. When the 30 edges around the first byte of the read carry the same stamps, relative
+to that byte, as those around the first byte of the write, both accesses reach the ``clk``
+side the same number of cycles after their first byte. The read must then return exactly the
+cycles between the two first bytes, which includes the 1 that the clear keeps. Otherwise the
+pair is repeated, at most four times. The two clocks drift slowly against each other, so a
+repeat is rare.
+
 Limits
 ------
 
@@ -197,6 +260,23 @@
 The first line of a frame waits for the first residual reads, so the ``workload`` run counts
 refused pixels from the second line on.
 
+The ``refused`` run cannot provoke a refusal of pixels 961 and 962 of a frame, or of the two
+pixels after its last. The input refuses them only while it holds the last two pixels of a
+line, and under write back-pressure partition 3 stops with column 953 of the line as the
+oldest pixel held at the latest. The holds over the end of row 0 and of row 539 reach pixels
+956 and 518,396, after single writes have been let through, and both counts are printed as 0.
+For the same reason a missing ``vid_eol`` on column 959 and a stray pixel after row 539
+cannot be reached with a refusal, so the format-error holds use a cut at column 390 and an
+early ``vid_eol`` at column 631, where partitions 1 and 2 stop.
+
+No refusal of the ``refused`` run falls in the first cycle in which a pixel in error is the
+oldest held, so the rule that this cycle still counts is not tested. In the design the input
+is a skid station whose ``vid_ready`` is a register, low only while the skid register is
+full. A pixel becomes the oldest in the cycle after the head register loads, which empties the
+skid register, so ``vid_ready`` is high in that cycle. After the cut, the one refusal that the
+bench cannot judge (``refused_unsure`` 1) is the first cycle of the ``vid_sof`` pixel's hold,
+and the read equals the count without it.
+
 Known survivors
 ---------------
 
@@ -270,6 +350,11 @@
        ``prefetcher_start`` proves. The mutant's mask is cleared at the next fetch, as the
        design's is, so nothing else differs.
 
+With ECO 1's patch the top's default draw holds the same four survivors as numbers 2
+(``stage_field``), 11, 94 (``fetch_busy``) and 106 (``slot_read``). The draw has one mutant in
+the refused-pixel logic, ``!vid_ready`` stuck at 0 in ``pixel_refused``, which the
+``refused`` run catches.
+
 Proofs
 ------
 
@@ -441,3 +526,37 @@
 shortened run was also tried with the seeds 2 and 3 and with the pacing limit at 10,000 and
 15,000, and it passed each time. Sign-off builds the bench with its own Verilator options, so
 the build options of ``tb/run_bench.sh`` do not change these figures.
+
+ECO 1's ``refused`` run adds about 546,000 cycles, nearly all of them the whole frame that it
+writes to reach a frame's end. The format-error frames and the clear at 0xFF take 12,246 of
+them. Two rounds of ``signoff run signoff/bpf_top_eco1.toml`` on the patched copy, the first
+with ``--only lock,design,bench,coverage,mutants -j 4`` and the second with ``--only bench
+--record -j 4``, gave these wall times while a long DRC run was on the machine:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Round
+     - ``rtl_simulation_s``
+     - ``display``
+     - ``workload``
+     - ``refused``
+     - ``ring``
+   * - first
+     - 63.2 s
+     - 34.3 s
+     - 14.3 s
+     - 12.1 s
+     - 3.0 s
+   * - second
+     - 50.0 s
+     - 26.6 s
+     - 12.2 s
+     - 8.3 s
+     - 2.7 s
+
+Before the format-error frames, two rounds on a less loaded machine gave 46.5 and 35.7 s in
+all, with 9.9 and 7.0 s for the ``refused`` run. Run one after the other on the same machine,
+the ``refused`` run took 12.9 to 14.7 s of CPU time without the new cases and 12.0 to 15.8 s
+with them, so their cost is within the spread of the machine. The ``refused`` run stays near
+10 s, but on a loaded machine the four runs together pass the advice of 40 s.
diff -ruN a/tb/bpf_top_tb.sv b/tb/bpf_top_tb.sv
--- a/tb/bpf_top_tb.sv
+++ b/tb/bpf_top_tb.sv
@@ -517,6 +517,151 @@
         end
     end
 
+    // Count refusals as REFUSED_PIXELS does
+    // Pixels are numbered from the last vid_sof taken, which is pixel 1. A refusal finds the
+    // input holding the two pixels taken last, so the oldest is two before the refused one.
+    // The refusal counts while that pixel is pixel 961 to 518,400 of its frame and comes
+    // before the frame's pixel in error, and the counter adds it a cycle later.
+    localparam longint FIRST_COUNTED = 963;
+    localparam longint LAST_COUNTED = 518402;
+    localparam longint FRAME_PIXELS = 518400;
+    localparam longint NO_ERROR = 64'h7FFF_FFFF_FFFF_FFFF;
+
+    longint clk_count = 0;
+    longint taken_total = 0;
+    longint taken_at = -1;
+    longint sof_total = 0;
+    longint taken_in_frame = 0;
+    longint error_pixel = NO_ERROR;
+    longint previous_taken = 0;
+    longint previous_error = NO_ERROR;
+    bit     sof_in_error = 0;
+    longint refused_number = 0;
+    longint refused_oldest = 0;
+    longint refused_at = -1;
+    longint refused_since = -1;
+    longint refused_counted = 0;
+    longint counted_since = -1;
+    longint counted_at = -1;
+    longint refused_first_line = 0;
+    longint refused_line_start = 0;
+    longint refused_sof_hold = 0;
+    longint refused_frame_end = 0;
+    longint refused_before_error = 0;
+    longint refused_after_end = 0;
+    longint refused_unsure = 0;
+    longint full_without_pixel = 0;
+
+    // Judge one refusal
+    // When the oldest pixel held is the pixel in error, the refusal counts only in the first
+    // cycle that it is the oldest. The ports show that cycle only when the pixel after it was
+    // taken in the cycle before, and even then the oldest may have been the same pixel, so
+    // such a refusal is kept apart as unsure.
+    task automatic judge_refusal();
+        longint oldest;
+        longint frame_error;
+        bit     error_sof;
+        if (refused_at != clk_count - 1 || refused_number != taken_in_frame + 1)
+            refused_since = clk_count;
+        refused_number = taken_in_frame + 1;
+        refused_oldest = taken_total - 1;
+        refused_at = clk_count;
+
+        // Find the oldest pixel in its own frame
+        oldest = taken_in_frame - 1;
+        frame_error = error_pixel;
+        error_sof = taken_in_frame == 2 && sof_in_error;
+        if (taken_in_frame == 1) begin
+            oldest = previous_taken;
+            frame_error = previous_error;
+        end else if (error_sof) begin
+            oldest = previous_taken + 1;
+            frame_error = previous_error;
+        end
+
+        if (oldest >= frame_error) begin
+            if (oldest == frame_error && taken_at == clk_count - 1)
+                refused_unsure++;
+            else if (error_sof)
+                refused_sof_hold++;
+            else
+                refused_after_end++;
+        end else if (oldest >= FIRST_COUNTED - 2 && oldest <= FRAME_PIXELS) begin
+            if (counted_at != clk_count - 1)
+                counted_since = clk_count;
+            counted_at = clk_count;
+            refused_counted++;
+            if (oldest + 2 > FRAME_PIXELS)
+                refused_frame_end++;
+            if (frame_error != NO_ERROR && oldest + 2 >= frame_error)
+                refused_before_error++;
+        end else if (oldest == 1) begin
+            refused_sof_hold++;
+        end else if (oldest <= 958) begin
+            refused_first_line++;
+        end else if (oldest < FIRST_COUNTED - 2) begin
+            refused_line_start++;
+        end else begin
+            refused_after_end++;
+        end
+    endtask
+
+    // Number a pixel taken and find the pixel in error
+    task automatic note_taken();
+        taken_total++;
+        taken_at = clk_count;
+        if (vid_sof) begin
+            sof_in_error = taken_in_frame > 0 && taken_in_frame < FRAME_PIXELS && error_pixel == NO_ERROR;
+            if (sof_in_error)
+                error_pixel = taken_in_frame + 1;
+            previous_taken = taken_in_frame;
+            previous_error = error_pixel;
+            taken_in_frame = 1;
+            error_pixel = NO_ERROR;
+            sof_total = taken_total;
+        end else begin
+            taken_in_frame++;
+            if (taken_in_frame <= FRAME_PIXELS && error_pixel == NO_ERROR
+                    && vid_eol != (taken_in_frame % 960 == 0))
+                error_pixel = taken_in_frame;
+        end
+    endtask
+
+    always @(posedge clk) begin
+        clk_count++;
+        if (!rst_n) begin
+            taken_in_frame = 0;
+            error_pixel = NO_ERROR;
+            previous_taken = 0;
+            previous_error = NO_ERROR;
+            sof_in_error = 0;
+        end else begin
+            if (vid_valid && !vid_ready && taken_in_frame > 0)
+                judge_refusal();
+            if (!vid_valid && !vid_ready && taken_in_frame + 1 >= FIRST_COUNTED
+                    && taken_in_frame + 1 <= LAST_COUNTED)
+                full_without_pixel++;
+            if (vid_valid && vid_ready)
+                note_taken();
+        end
+    end
+
+    // Stamp every ring_clk edge with the clk count
+    longint ring_edges = 0;
+    longint edge_clock [256];
+    longint packet_edge = 0;
+    logic   ring_in_before = 1'b0;
+
+    always @(ring_clk) begin
+        ring_edges++;
+        edge_clock[ring_edges % 256] = clk_count;
+        if (ring_clk) begin
+            if (ring_in_valid && !ring_in_before)
+                packet_edge = ring_edges;
+            ring_in_before = ring_in_valid;
+        end
+    end
+
     // Registers
     localparam logic [7:0] ID = 8'h00;
     localparam logic [7:0] STATUS = 8'h01;
@@ -529,6 +674,7 @@
     localparam logic [7:0] RESIDUAL_BASE_0 = 8'h0C;
     localparam logic [7:0] FORMAT_ERRORS = 8'h10;
     localparam logic [7:0] LATE_RESETS = 8'h11;
+    localparam logic [7:0] REFUSED_PIXELS = 8'h12;
 
     logic [7:0] register_address [16] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08,
                                           8'h09, 8'h0A, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h11, 8'h07};
@@ -641,6 +787,8 @@
 
     // Run: sustained workload
     task automatic run_workload();
+        logic [7:0] refused;
+        logic [7:0] status;
         watchdog_limit = 800000;
         reset_both();
         check_reset_values();
@@ -663,6 +811,9 @@
         wait_display(1, workload_transition + 12000);
         check_status();
         check_counters();
+        u_ring.read_register(REFUSED_PIXELS, refused, status);
+        if (status != 8'h01 || refused != 8'h00)
+            report($sformatf("REFUSED_PIXELS read %0d status %02h with fm_wr_ready always high", refused, status));
         if (u_dmd.late_resets != 0)
             report($sformatf("%0d late block resets under the stated latency", u_dmd.late_resets));
         if (u_dmd.resets < 15)
@@ -675,6 +826,7 @@
         $display("FIGURE plane_cycles %0d", u_dmd.plane_cycles());
         $display("FIGURE load_latency %0d", u_dmd.latency_peak);
         $display("FIGURE load_spacing %0d", u_dmd.start_spacing);
+        $display("FIGURE refused_pixels %0d", refused);
     endtask
 
     // Pace refills so that block resets run late
@@ -927,7 +1079,7 @@
     int clk_sweep = 120;
     int random_starts = 3;
 
-    logic [7:0] unmapped [6] = '{8'h07, 8'h0B, 8'h0F, 8'h12, 8'h80, 8'hFF};
+    logic [7:0] unmapped [6] = '{8'h07, 8'h0B, 8'h0F, 8'h13, 8'h80, 8'hFF};
 
     // Reply and registers after ring_rst_n during one access
     task automatic ring_reset_step(input int write, input int offset);
@@ -1039,6 +1191,540 @@
         join
     endtask
 
+    function automatic string access_kind(input bit write);
+        if (write)
+            return "write to";
+        return "read of";
+    endfunction
+
+    // Expect one reply
+    task automatic expect_reply(input bit write, input logic [7:0] address, input logic [7:0] value,
+                                input logic [7:0] expected_data, input logic [7:0] expected_status,
+                                input string label);
+        logic [7:0] data;
+        logic [7:0] status;
+        bit timeout;
+        u_ring.access(write, address, value, data, status, timeout);
+        if (timeout || status != expected_status || data != expected_data)
+            report($sformatf("%s %s %02h: reply %02h status %02h, expected %02h status %02h", label,
+                             access_kind(write), address, data, status, expected_data,
+                             expected_status));
+    endtask
+
+    // Track the value that REFUSED_PIXELS must hold
+    longint refused_base = 0;
+    longint unsure_base = 0;
+    bit     refused_full = 0;
+
+    // Restart the expected count from a clear or a reset
+    function automatic void count_from_zero();
+        refused_base = refused_counted;
+        unsure_base = refused_unsure;
+        refused_full = 0;
+    endfunction
+
+    // Give the lowest value, or the highest with every unsure refusal counted
+    function automatic int refused_expected(input bit with_unsure = 0);
+        longint count;
+        count = refused_counted - refused_base;
+        if (with_unsure)
+            count += refused_unsure - unsure_base;
+        if (refused_full || count >= 255)
+            return 255;
+        return int'(count);
+    endfunction
+
+    // Wait until the posedge updates of a clk or ring_clk edge have all been made
+    task automatic settle_clk();
+        @(posedge clk);
+        #1;
+    endtask
+
+    task automatic settle_ring();
+        @(posedge ring_clk);
+        #1;
+    endtask
+
+    // Read REFUSED_PIXELS while no counted refusal can change it
+    task automatic expect_refused(input string label);
+        logic [7:0] data;
+        logic [7:0] status;
+        bit timeout;
+        longint counted_before;
+        int expected;
+        int highest;
+        string range;
+        counted_before = refused_counted + refused_unsure;
+        expected = refused_expected();
+        highest = refused_expected(1);
+        range = highest == expected ? $sformatf("%0d", expected) : $sformatf("%0d to %0d", expected, highest);
+        u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
+        if (refused_counted + refused_unsure != counted_before)
+            report($sformatf("REFUSED_PIXELS %s: a counted refusal came during the read", label));
+        else if (timeout || status != 8'h01 || data < 8'(expected) || data > 8'(highest))
+            report($sformatf("REFUSED_PIXELS %s: read %0d status %02h, expected %s", label, data,
+                             status, range));
+        $display("bench: cycle %0d REFUSED_PIXELS %s: %0d, expected %s", cycle, label, data, range);
+    endtask
+
+    // Clear REFUSED_PIXELS while no counted refusal can change it
+    task automatic clear_refused(input logic [7:0] value);
+        logic [7:0] data;
+        logic [7:0] status;
+        bit timeout;
+        longint counted_before;
+        counted_before = refused_counted + refused_unsure;
+        u_ring.access(1'b1, REFUSED_PIXELS, value, data, status, timeout);
+        if (refused_counted + refused_unsure != counted_before)
+            report("REFUSED_PIXELS: a counted refusal came during a clearing write");
+        else if (timeout || status != 8'h01 || data != value)
+            report($sformatf("clearing write of %02h to REFUSED_PIXELS: reply %02h status %02h", value,
+                             data, status));
+        count_from_zero();
+        $display("bench: cycle %0d REFUSED_PIXELS cleared by a write of %02h", cycle, value);
+    endtask
+
+    // Clear REFUSED_PIXELS in a cycle that counts
+    // The clk cycle of a ring access is not seen at the ports. A read therefore follows the
+    // write at the same order of ring_clk and clk edges, reaches the clk side as many cycles
+    // after its first byte, and must return the clk cycles between the two first bytes.
+    localparam int PHASE_EDGES = 30;
+
+    // With at_full set, the count must read 0xFF just before each clear. Refusals then run
+    // unbroken from that read, so the clear meets 0xFF, and must still keep the 1.
+    task automatic clear_while_refusing(input bit at_full, output longint write_clock);
+        logic [7:0] data;
+        logic [7:0] status;
+        bit timeout;
+        longint full_clock;
+        longint write_edge;
+        longint read_edge;
+        longint read_clock;
+        longint write_order [PHASE_EDGES];
+        bit same_order;
+        string count_before;
+        count_before = at_full ? " at 0xFF" : "";
+        for (int attempt = 0; attempt < 4; attempt++) begin
+            // Read until the count is full
+            full_clock = clk_count;
+            if (at_full) begin
+                do
+                    u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
+                while (!timeout && status == 8'h01 && data != 8'hFF && clk_count - full_clock < 2000);
+                if (timeout || status != 8'h01 || data != 8'hFF)
+                    report($sformatf("REFUSED_PIXELS read %0d status %02h before a clear at 0xFF", data, status));
+                $display("bench: cycle %0d REFUSED_PIXELS at 0xFF under refusals", cycle);
+            end
+
+            repeat (10) settle_ring();
+            u_ring.access(1'b1, REFUSED_PIXELS, 8'hC6, data, status, timeout);
+            write_edge = packet_edge;
+            write_clock = edge_clock[write_edge % 256];
+            if (timeout || status != 8'h01 || data != 8'hC6)
+                report($sformatf("clearing write of C6 to REFUSED_PIXELS under refusals: reply %02h status %02h",
+                                 data, status));
+            for (int index = 0; index < PHASE_EDGES; index++)
+                write_order[index] = edge_clock[(write_edge - 4 + index) % 256] - write_clock;
+
+            // Read from the same edge order
+            while (ring_edges < write_edge + 48)
+                settle_ring();
+            u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
+            read_edge = packet_edge;
+            read_clock = edge_clock[read_edge % 256];
+            same_order = read_edge == write_edge + 50;
+            for (int index = 0; index < PHASE_EDGES; index++)
+                if (edge_clock[(read_edge - 4 + index) % 256] - read_clock != write_order[index])
+                    same_order = 0;
+            if (!same_order) begin
+                $display("bench: cycle %0d clocks drifted between the clear and the read, repeated", cycle);
+                continue;
+            end
+            if (counted_since > (at_full ? full_clock : write_clock) || counted_at != clk_count)
+                report($sformatf("refusals did not last over the clearing write%s and the read", count_before));
+            if (timeout || status != 8'h01 || data != 8'(read_clock - write_clock))
+                report($sformatf("REFUSED_PIXELS read %0d status %02h %0d cycles after a clear%s under refusals",
+                                 data, status, read_clock - write_clock, count_before));
+            $display("bench: cycle %0d REFUSED_PIXELS %0d cycles after a clear%s under refusals: %0d", cycle,
+                     read_clock - write_clock, count_before, data);
+            return;
+        end
+        report("no clearing write and read of REFUSED_PIXELS at the same edge order");
+    endtask
+
+    // Wait for the source to reach a pixel of a frame
+    task automatic wait_pixel(input longint frame, input int row, input int column);
+        while (u_video.sof_accepted < frame
+               || u_video.sof_accepted == frame && (u_video.row < row || u_video.row == row && u_video.column < column))
+            @(posedge clk);
+    endtask
+
+    task automatic hold_writes(input int cycles);
+        u_memory.write_stall_percent = 100;
+        wait_cycles(cycles);
+        u_memory.write_stall_percent = 0;
+    endtask
+
+    // Hold writes until a pixel of a given number or later is refused
+    // While an earlier pixel waits, one write at a time is let through, so that the input
+    // stops as late as it can. The hold also ends once the source has passed that pixel.
+    task automatic hold_writes_until(input longint frame, input longint number);
+        u_memory.write_stall_percent = 100;
+        forever begin
+            settle_clk();
+            if (refused_at == clk_count && refused_number >= number || taken_in_frame >= number
+                    || u_video.sof_accepted > frame)
+                break;
+            if (refused_at == clk_count && clk_count - refused_since >= 16) begin
+                u_memory.write_stall_percent = 0;
+                settle_clk();
+                u_memory.write_stall_percent = 100;
+            end
+        end
+        $display("bench: cycle %0d writes held, last refused pixel %0d", cycle, refused_number);
+    endtask
+
+    // Hold writes until a given pixel or a later one is the oldest that the input holds
+    // Pixels are counted here from the start of the run, across frames. Writes are let through
+    // one at a time as above.
+    task automatic hold_writes_until_oldest(input longint pixel);
+        u_memory.write_stall_percent = 100;
+        forever begin
+            settle_clk();
+            if (refused_at == clk_count && refused_oldest >= pixel || taken_total >= pixel + 2)
+                break;
+            if (refused_at == clk_count && clk_count - refused_since >= 16) begin
+                u_memory.write_stall_percent = 0;
+                settle_clk();
+                u_memory.write_stall_percent = 100;
+            end
+        end
+        $display("bench: cycle %0d writes held, oldest pixel held %0d past the one sought", cycle,
+                 refused_oldest - pixel);
+    endtask
+
+    // Hold writes and pause the source whenever the input fills
+    // The source stops for 20 cycles right after the pixel that fills the input, so that
+    // vid_ready is low with no pixel offered, which does not count.
+    task automatic hold_writes_with_gaps(input int steps);
+        bit ready_before;
+        u_memory.write_stall_percent = 100;
+        repeat (steps) begin
+            ready_before = vid_ready;
+            settle_clk();
+            while (!ready_before || vid_ready) begin
+                if (refused_at == clk_count && clk_count - refused_since >= 16) begin
+                    u_memory.write_stall_percent = 0;
+                    settle_clk();
+                    u_memory.write_stall_percent = 100;
+                end
+                ready_before = vid_ready;
+                settle_clk();
+            end
+            u_video.stall_percent = 100;
+            repeat (20)
+                settle_clk();
+            u_video.stall_percent = 0;
+        end
+        u_memory.write_stall_percent = 0;
+    endtask
+
+    // Wait until no counted refusal has come for 1,000 cycles
+    // After a hold the partitions refuse a few more pixels with fm_wr_ready high, one
+    // partition after the other.
+    task automatic wait_settled();
+        longint start;
+        start = clk_count;
+        do
+            settle_clk();
+        while (clk_count - start < 1000 || clk_count - counted_at < 1000);
+    endtask
+
+    // Addresses one bit away from REFUSED_PIXELS, and LATE_RESETS
+    logic [7:0] neighbour_address [9] = '{8'h13, 8'h10, 8'h16, 8'h1A, 8'h02, 8'h32, 8'h52, 8'h92, 8'h11};
+    logic [7:0] neighbour_value [9] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'hE0, 8'h00, 8'h00, 8'h00, 8'h00};
+    bit         neighbour_mapped [9] = '{0, 1, 0, 0, 1, 0, 0, 0, 1};
+
+    // Access the neighbours and 0x07, none of which may touch the count
+    task automatic check_neighbours();
+        foreach (neighbour_address[index]) begin
+            if (neighbour_mapped[index]) begin
+                expect_reply(1'b1, neighbour_address[index], neighbour_value[index], neighbour_value[index],
+                             8'h01, "register");
+                expect_reply(1'b0, neighbour_address[index], 8'h00, neighbour_value[index], 8'h01, "register");
+            end else begin
+                expect_reply(1'b1, neighbour_address[index], 8'h5A, 8'h00, 8'h05, "unmapped");
+                expect_reply(1'b0, neighbour_address[index], 8'h00, 8'h00, 8'h05, "unmapped");
+            end
+        end
+        expect_reply(1'b1, 8'h07, 8'h5A, 8'h00, 8'h05, "unmapped");
+        expect_reply(1'b0, 8'h07, 8'h00, 8'h00, 8'h05, "unmapped");
+    endtask
+
+    // Reset the ring node alone and access REFUSED_PIXELS in its first cycle out of reset
+    // The node leaves reset at the second ring_clk edge after it samples ring_rst_n high, so
+    // the first byte is driven at the second negedge after the release.
+    task automatic ring_reset_access(input bit write, input logic [7:0] value, input logic [7:0] expected);
+        logic [7:0] data;
+        logic [7:0] status;
+        bit timeout;
+        longint release_edge;
+        @(negedge ring_clk);
+        ring_rst_n = 1'b0;
+        repeat (4) @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+        #1;
+        release_edge = ring_edges;
+        u_ring.flush();
+        @(negedge ring_clk);
+        u_ring.access(write, REFUSED_PIXELS, value, data, status, timeout);
+        if (packet_edge != release_edge + 5)
+            report($sformatf("first byte %0d ring_clk edges after ring_rst_n rose", packet_edge - release_edge));
+        if (timeout || status != 8'h01 || data != expected)
+            report($sformatf("%s REFUSED_PIXELS in the first cycle after ring_rst_n: reply %02h status %02h, expected %02h",
+                             access_kind(write), data, status, expected));
+        $display("bench: cycle %0d %s REFUSED_PIXELS in the first cycle after ring_rst_n", cycle,
+                 access_kind(write));
+    endtask
+
+    // Assert rst_n alone at an offset into an access of REFUSED_PIXELS
+    // The reply is either a normal one or the reset status with byte 2 at 0, and status [2]
+    // stays clear. The access may complete in the first cycle after the reset.
+    task automatic refused_reset_step(input bit write, input int offset);
+        logic [7:0] data;
+        logic [7:0] status;
+        bit timeout;
+        fork
+            u_ring.access(write, REFUSED_PIXELS, 8'h96, data, status, timeout);
+            begin
+                repeat (offset) @(negedge clk);
+                reset_clk(8);
+            end
+        join
+        count_from_zero();
+        if (timeout || !(status == 8'h03 && data == 8'h00 || status == 8'h01 && data == (write ? 8'h96 : 8'h00)))
+            report($sformatf("rst_n %0d cycles into a %s REFUSED_PIXELS: reply %02h status %02h", offset,
+                             access_kind(write), data, status));
+        repeat (12) @(negedge ring_clk);
+        u_ring.read_expect(REFUSED_PIXELS, 8'h00);
+    endtask
+
+    // Run: refused-pixel counter
+    task automatic run_refused();
+        longint first_frame;
+        longint error_frame;
+        longint before_error;
+        longint sof_hold;
+        longint unsure;
+        longint after_end;
+        longint clear_clock;
+        logic [7:0] data;
+        logic [7:0] status;
+        bit timeout;
+        watchdog_limit = 700000;
+        reset_both();
+        check_reset_values();
+        expect_reply(1'b0, REFUSED_PIXELS, 8'h00, 8'h00, 8'h01, "reset value");
+        u_cases.load(0, "mixed_f0_r0", 1);
+        u_memory.latency_min = 8;
+        u_memory.latency_max = 8;
+        first_frame = u_video.sof_accepted + 1;
+
+        // Send one whole frame and the first rows of the next, back to back
+        sending = 1;
+        fork
+            begin
+                send(MIXED, 0, 0, 0);
+                send(MIXED, 1, -1, -1, 2, 959);
+                sending = 0;
+            end
+        join_none
+
+        // Hold writes in row 0, where refusals do not count
+        wait_pixel(first_frame, 0, 200);
+        hold_writes(300);
+        expect_refused("after a hold in row 0");
+
+        // Hold writes over the end of row 0
+        wait_pixel(first_frame, 0, 600);
+        hold_writes_until(first_frame, 961);
+        wait_cycles(100);
+        u_memory.write_stall_percent = 0;
+        wait_settled();
+        expect_refused("after a hold over the end of row 0");
+
+        // Hold writes in row 3
+        wait_pixel(first_frame, 3, 300);
+        hold_writes(300);
+        wait_settled();
+        expect_refused("after a hold in row 3");
+
+        // Check the addresses one bit away and the other counters
+        check_neighbours();
+        expect_refused("after accesses to the neighbouring addresses");
+
+        // Clear with no refusal in its cycle
+        clear_refused(8'h5C);
+        expect_refused("after a clear");
+
+        // Hold writes while the source pauses
+        wait_pixel(first_frame, 8, 100);
+        hold_writes_with_gaps(4);
+        wait_settled();
+        expect_refused("after a hold with gaps in the source");
+
+        // Clear with a refusal in its cycle, then saturate, then clear at 0xFF the same way
+        wait_pixel(first_frame, 12, 100);
+        u_memory.write_stall_percent = 100;
+        do
+            settle_clk();
+        while (counted_at != clk_count || clk_count - counted_since < 50);
+        for (int at_full = 0; at_full < 2; at_full++) begin
+            clear_while_refusing(at_full != 0, clear_clock);
+            repeat (300)
+                settle_clk();
+            u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
+            if (counted_since > clear_clock || counted_at != clk_count)
+                report("refusals did not last from the clear to the end of the next read");
+            if (timeout || status != 8'h01 || data != 8'hFF)
+                report($sformatf("REFUSED_PIXELS read %0d status %02h %0d cycles after a clear under refusals",
+                                 data, status, clk_count - clear_clock));
+            $display("bench: cycle %0d REFUSED_PIXELS %0d cycles after a clear under refusals: %0d", cycle,
+                     clk_count - clear_clock, data);
+        end
+        u_memory.write_stall_percent = 0;
+        refused_full = 1;
+        wait_settled();
+        expect_refused("after more than 255 refusals");
+        wait_pixel(first_frame, 20, 300);
+        hold_writes(300);
+        wait_settled();
+        expect_refused("after more refusals at 255");
+        clear_refused(8'hA3);
+        expect_refused("after a clear at 255");
+
+        // Hold writes over the end of the frame and the next vid_sof's wait for its grant
+        wait_pixel(first_frame, 539, 600);
+        hold_writes_until(first_frame, LAST_COUNTED - 1);
+        wait_cycles(300);
+        u_memory.write_stall_percent = 0;
+        wait_pixel(first_frame + 1, 2, 0);
+        expect_refused("after the end of a frame");
+        while (sending)
+            @(posedge clk);
+
+        // Reset the ring node alone, which keeps the count
+        ring_reset_access(1'b0, 8'h00, 8'(refused_expected()));
+
+        // Reset clk alone with accesses during it
+        fork
+            reset_clk(400);
+            begin
+                repeat (12) @(posedge clk);
+                expect_reply(1'b0, REFUSED_PIXELS, 8'h00, 8'h00, 8'h03, "clk reset");
+                expect_reply(1'b1, REFUSED_PIXELS, 8'h69, 8'h00, 8'h03, "clk reset");
+                expect_reply(1'b0, 8'h13, 8'h00, 8'h00, 8'h07, "clk reset");
+                expect_reply(1'b1, 8'h13, 8'h69, 8'h00, 8'h07, "clk reset");
+            end
+        join
+        count_from_zero();
+        do
+            u_ring.access(1'b0, REFUSED_PIXELS, 8'h00, data, status, timeout);
+        while (!timeout && status == 8'h03);
+        if (timeout || status != 8'h01 || data != 8'h00)
+            report($sformatf("first read of REFUSED_PIXELS after rst_n gave %02h status %02h", data, status));
+        $display("bench: cycle %0d clk reset with accesses done", cycle);
+
+        // Reset clk alone at each offset into an access
+        for (int write = 1; write >= 0; write--)
+            for (int offset = 0; offset < 64; offset += 3)
+                refused_reset_step(write != 0, offset);
+        $display("bench: cycle %0d clk reset sweep done", cycle);
+
+        // Write in the first cycle after a ring reset
+        ring_reset_access(1'b1, 8'h4B, 8'h4B);
+        expect_refused("after a write in the first cycle after ring_rst_n");
+
+        // Send a frame cut by the next vid_sof, then a frame with a line error, then a frame
+        // The cut at row 4, column 390 and the early vid_eol at column 631 of row 3 follow
+        // columns where a hold stops partitions 1 and 2. A hold cannot stop partition 3 at the
+        // end of a line, so the errors there are not used.
+        error_frame = u_video.sof_accepted + 1;
+        sending = 1;
+        fork
+            begin
+                send(MIXED, 2, -1, -1, 4, 390);
+                u_video.short_line_column = 631;
+                send(MIXED, 3, -1, -1, 539, 959, SHORT_LINE, 3);
+                u_video.short_line_column = 958;
+                send(MIXED, 4, -1, -1, 2, 959);
+                sending = 0;
+            end
+        join_none
+
+        // Hold writes until the cut frame's last pixel is the oldest
+        wait_pixel(error_frame, 3, 0);
+        clear_refused(8'h3C);
+        wait_pixel(error_frame, 4, 200);
+        before_error = refused_before_error;
+        sof_hold = refused_sof_hold;
+        unsure = refused_unsure;
+        hold_writes_until_oldest(sof_total + 4 * 960 + 390);
+        wait_cycles(100);
+        u_memory.write_stall_percent = 0;
+        wait_settled();
+        $display("bench: cycle %0d %0d refusals with the truncating vid_sof held, then %0d unsure and %0d in its hold for the grant",
+                 cycle, refused_before_error - before_error, refused_unsure - unsure, refused_sof_hold - sof_hold);
+        if (refused_before_error == before_error)
+            report("no refusal with the truncating vid_sof held");
+        if (refused_sof_hold == sof_hold)
+            report("no refusal in the hold of the truncating vid_sof");
+        expect_refused("after refusals over a truncating vid_sof");
+
+        // Hold writes until the pixel before the early vid_eol is the oldest
+        wait_pixel(error_frame + 1, 2, 0);
+        clear_refused(8'hC3);
+        wait_pixel(error_frame + 1, 3, 450);
+        before_error = refused_before_error;
+        after_end = refused_after_end;
+        hold_writes_until_oldest(sof_total + 3 * 960 + 630);
+        wait_cycles(100);
+        u_memory.write_stall_percent = 0;
+        wait_settled();
+        $display("bench: cycle %0d %0d refusals with the early vid_eol held, %0d after the frame ended", cycle,
+                 refused_before_error - before_error, refused_after_end - after_end);
+        if (refused_before_error == before_error)
+            report("no refusal with the early vid_eol held");
+        expect_refused("after refusals up to a line error");
+
+        // Hold writes in row 1 of the next frame, where refusals count again
+        wait_pixel(error_frame + 2, 1, 0);
+        clear_refused(8'h5A);
+        wait_pixel(error_frame + 2, 1, 300);
+        hold_writes(300);
+        wait_settled();
+        expect_refused("after a hold in the frame after a line error");
+        while (sending)
+            @(posedge clk);
+
+        // Report the refusals and check that each kind was provoked
+        $display("bench: cycle %0d pixels refused: %0d counted, %0d of them at a frame end, %0d with the pixel in error held, %0d in row 0, %0d of the first two of row 1, %0d of a vid_sof held for its grant, %0d after the frame ended, %0d unsure",
+                 cycle, refused_counted, refused_frame_end, refused_before_error, refused_first_line,
+                 refused_line_start, refused_sof_hold, refused_after_end, refused_unsure);
+        $display("FIGURE refused_counted %0d", refused_counted);
+        $display("FIGURE refused_uncounted %0d", refused_first_line + refused_line_start + refused_sof_hold
+                 + refused_after_end);
+        $display("FIGURE refused_before_error %0d", refused_before_error);
+        $display("FIGURE refused_unsure %0d", refused_unsure);
+        $display("FIGURE full_without_pixel %0d", full_without_pixel);
+        if (full_without_pixel == 0)
+            report("vid_ready was never low with no pixel offered");
+        if (refused_first_line == 0)
+            report("no refusal in row 0 provoked");
+        if (refused_sof_hold == 0)
+            report("no vid_sof held for its grant");
+    endtask
+
     // Offer a frame and a ring access from the first cycle after reset
     task automatic first_access_after_reset();
         logic [7:0] data;
@@ -1075,6 +1761,7 @@
             "workload": run_workload();
             "display": run_display();
             "ring": run_ring();
+            "refused": run_refused();
             default: report({"no run named ", test});
         endcase
         finish();
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -6,7 +6,7 @@
 build="$root/build/tb"
 sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
 period_ns=8.333
-runs="workload display ring"
+runs="workload display ring refused"
 
 mkdir -p "$build"
 cd "$root" || exit 1
diff -ruN a/tb/video_source.sv b/tb/video_source.sv
--- a/tb/video_source.sv
+++ b/tb/video_source.sv
@@ -23,6 +23,7 @@
 
     // Settings
     int stall_percent = 0;
+    int short_line_column = WIDTH - 2;
 
     // Progress of the frame being sent
     int     row = 0;
@@ -167,7 +168,7 @@
                                                             column, color, noise);
                 eol = column == WIDTH - 1;
                 if (row == request_flaw_row && request_flaw == SHORT_LINE)
-                    eol = column == WIDTH - 2;
+                    eol = column == short_line_column;
                 if (row == request_flaw_row && request_flaw == LONG_LINE)
                     eol = 1'b0;
                 offer(data, row == 0 && column == 0, eol);
