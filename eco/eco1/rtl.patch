diff -ruN a/rtl/bpf_top.sv b/rtl/bpf_top.sv
--- a/rtl/bpf_top.sv
+++ b/rtl/bpf_top.sv
@@ -103,6 +103,7 @@
     logic              frame_ok;
     logic              video_idle;
     logic              format_error;
+    logic              pixel_refused;
     logic              frame_start;
     logic              frame_start_residual;
 
@@ -197,6 +198,7 @@
         .frame_ok            (frame_ok),
         .video_idle          (video_idle),
         .format_error        (format_error),
+        .pixel_refused       (pixel_refused),
         .frame_start         (frame_start),
         .frame_start_residual(frame_start_residual)
     );
@@ -314,7 +316,8 @@
         .residual_base    (residual_base),
         .status           (status),
         .late_reset       (late_reset),
-        .format_error     (format_error)
+        .format_error     (format_error),
+        .pixel_refused    (pixel_refused)
     );
 
     // Register each partition boundary
diff -ruN a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -19,7 +19,8 @@
 
     input  logic [4:0]  status,
     input  logic        late_reset,
-    input  logic        format_error
+    input  logic        format_error,
+    input  logic        pixel_refused
 );
 
     localparam logic [7:0] ID_VALUE = 8'hB7;
@@ -128,7 +129,7 @@
             8'h02, 8'h03, 8'h04, 8'h05, 8'h06,
             8'h08, 8'h09, 8'h0A,
             8'h0C, 8'h0D, 8'h0E,
-            8'h10, 8'h11: begin
+            8'h10, 8'h11, 8'h12: begin
                 address_mapped = 1'b1;
                 address_read_only = 1'b0;
             end
@@ -269,12 +270,15 @@
     logic [7:0] residual_base_2;
     logic [7:0] format_errors;
     logic [7:0] late_resets;
+    logic [7:0] refused_pixels;
     logic       clear_format_errors;
     logic       clear_late_resets;
+    logic       clear_refused_pixels;
 
     assign register_write = access & request_write;
     assign clear_format_errors = register_write && (request_address == 8'h10);
     assign clear_late_resets = register_write && (request_address == 8'h11);
+    assign clear_refused_pixels = register_write && (request_address == 8'h12);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -317,6 +321,7 @@
         if (!rst_n) begin
             format_errors <= 8'd0;
             late_resets <= 8'd0;
+            refused_pixels <= 8'd0;
         end else begin
             if (clear_format_errors) begin
                 format_errors <= {7'd0, format_error};
@@ -329,6 +334,12 @@
             end else if (late_reset && (late_resets != 8'hFF)) begin
                 late_resets <= late_resets + 8'd1;
             end
+
+            if (clear_refused_pixels) begin
+                refused_pixels <= {7'd0, pixel_refused};
+            end else if (pixel_refused && (refused_pixels != 8'hFF)) begin
+                refused_pixels <= refused_pixels + 8'd1;
+            end
         end
     end
 
@@ -352,6 +363,7 @@
             8'h0E: read_value = residual_base_2;
             8'h10: read_value = format_errors;
             8'h11: read_value = late_resets;
+            8'h12: read_value = refused_pixels;
             default: read_value = 8'd0;
         endcase
     end
diff -ruN a/rtl/video_in.sv b/rtl/video_in.sv
--- a/rtl/video_in.sv
+++ b/rtl/video_in.sv
@@ -22,6 +22,7 @@
     output logic        frame_ok,
     output logic        video_idle,
     output logic        format_error,
+    output logic        pixel_refused,
 
     output logic        frame_start,
     output logic        frame_start_residual
@@ -137,6 +138,15 @@
 
     assign sof_request = state == REQUEST;
 
+    // Flag a pixel refused after the frame's first line
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pixel_refused <= 1'b0;
+        end else begin
+            pixel_refused <= vid_valid && !vid_ready && in_frame && (row != 10'd0);
+        end
+    end
+
     // Count columns and rows
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
