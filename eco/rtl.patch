diff --git a/rtl/smg.sv b/rtl/smg.sv
index 093ac64..c6bbd12 100644
--- a/rtl/smg.sv
+++ b/rtl/smg.sv
@@ -74,12 +74,14 @@ module smg
   logic [127:0] width_blocks;
   logic [127:0] height_blocks;
   logic [255:0] threshold;
+  logic [15:0]  no_skip;
 
   logic         frame_valid;
   logic [3:0]   frame_session;
   logic [3:0]   frame_number;
   logic [1:0]   frame_dest_slot;
   logic         frame_new_geometry;
+  logic         frame_no_skip;
   logic         row_valid;
   logic [3:0]   row_session;
 
@@ -196,11 +198,13 @@ module smg
     .width_blocks      (width_blocks),
     .height_blocks     (height_blocks),
     .threshold         (threshold),
+    .no_skip           (no_skip),
     .frame_valid       (frame_valid),
     .frame_session     (frame_session),
     .frame_number      (frame_number),
     .frame_dest_slot   (frame_dest_slot),
     .frame_new_geometry(frame_new_geometry),
+    .frame_no_skip     (frame_no_skip),
     .row_valid         (row_valid),
     .row_session       (row_session),
     .query_valid       (query_valid),
@@ -268,6 +272,7 @@ module smg
     .frame_valid  (frame_valid),
     .frame_session(frame_session),
     .frame_number (frame_number),
+    .frame_no_skip(frame_no_skip),
     .row_valid    (row_valid),
     .row_session  (row_session),
     .query_valid  (query_valid),
@@ -396,6 +401,7 @@ module smg
     .width_blocks     (width_blocks),
     .height_blocks    (height_blocks),
     .threshold        (threshold),
+    .no_skip          (no_skip),
     .row_error_set    (row_error_set),
     .realigned_set    (realigned_set),
     .bad_event_set    (bad_event_set),
diff --git a/rtl/smg_config.sv b/rtl/smg_config.sv
index 2be25aa..9038391 100644
--- a/rtl/smg_config.sv
+++ b/rtl/smg_config.sv
@@ -8,6 +8,7 @@ module smg_config (
   output logic [127:0] width_blocks,
   output logic [127:0] height_blocks,
   output logic [255:0] threshold,
+  output logic [15:0]  no_skip,
   input  logic [15:0]  row_error_set,
   input  logic         realigned_set,
   input  logic         bad_event_set,
@@ -88,6 +89,7 @@ module smg_config (
         width_blocks[8 * s +: 8] <= 8'd240;
         height_blocks[8 * s +: 8] <= 8'd135;
         threshold[16 * s +: 16] <= 16'd0;
+        no_skip[s] <= 1'b0;
       end
     end else if (session_write) begin
       for (int s = 0; s < 16; s++) begin
@@ -97,6 +99,7 @@ module smg_config (
             3'd1: height_blocks[8 * s +: 8] <= height_clamped;
             3'd2: threshold[16 * s +: 8] <= captured_data;
             3'd3: threshold[16 * s + 8 +: 8] <= captured_data;
+            3'd4: no_skip[s] <= captured_data[0];
             default: ;
           endcase
         end
diff --git a/rtl/smg_damage.sv b/rtl/smg_damage.sv
index 70e24a8..79399b7 100644
--- a/rtl/smg_damage.sv
+++ b/rtl/smg_damage.sv
@@ -15,6 +15,7 @@ module smg_damage #(
   input  logic        frame_valid,
   input  logic [3:0]  frame_session,
   input  logic [3:0]  frame_number,
+  input  logic        frame_no_skip,
   input  logic        row_valid,
   input  logic [3:0]  row_session,
 
@@ -59,6 +60,7 @@ module smg_damage #(
   logic        operation_commit;
   logic [3:0]  operation_session;
   logic [3:0]  operation_frame;
+  logic        operation_no_skip;
   logic [31:0] operation_rect;
 
   logic        started;
@@ -188,6 +190,7 @@ module smg_damage #(
       operation_commit <= 1'b0;
       operation_session <= frame_session;
       operation_frame <= frame_number;
+      operation_no_skip <= frame_no_skip;
     end else if (advance) begin
       operation_start <= 1'b0;
       operation_commit <= delay_commit[EVENT_DELAY-1];
@@ -234,10 +237,11 @@ module smg_damage #(
     if (operation_start) begin
       // A buffer is kept only for the starting frame and the next one. A
       // dropped buffer of a frame still ahead marks that frame, because its
-      // rectangles are lost.
+      // rectangles are lost. A no_skip frame reads no list, so every one of
+      // its blocks is damaged and none is a skip candidate.
       next_started = 1'b1;
       next_current = operation_frame;
-      next_listed = holds_frame && commit[side] && !marks[operation_frame];
+      next_listed = holds_frame && commit[side] && !marks[operation_frame] && !operation_no_skip;
       for (int i = 0; i < 16; i++) begin
         next_marks[i] = marks[i] && 4'(4'(i) - operation_frame) >= 4'd1 && 4'(4'(i) - operation_frame) <= 4'd7;
       end
diff --git a/rtl/smg_stream_in.sv b/rtl/smg_stream_in.sv
index 5859611..1b4ecea 100644
--- a/rtl/smg_stream_in.sv
+++ b/rtl/smg_stream_in.sv
@@ -34,12 +34,14 @@ module smg_stream_in
   input  logic [127:0] width_blocks,
   input  logic [127:0] height_blocks,
   input  logic [255:0] threshold,
+  input  logic [15:0]  no_skip,
 
   output logic         frame_valid,
   output logic [3:0]   frame_session,
   output logic [3:0]   frame_number,
   output logic [1:0]   frame_dest_slot,
   output logic         frame_new_geometry,
+  output logic         frame_no_skip,
   output logic         row_valid,
   output logic [3:0]   row_session,
 
@@ -115,6 +117,7 @@ module smg_stream_in
   logic [1:0]   start_dest_slot;
   logic [7:0]   start_width;
   logic [7:0]   start_height;
+  logic         start_no_skip;
 
   logic         session_started [16];
   logic [3:0]   session_frame [16];
@@ -369,6 +372,7 @@ module smg_stream_in
       start_dest_slot <= head_dest_slot;
       start_width <= width_blocks[8 * head_session +: 8];
       start_height <= height_blocks[8 * head_session +: 8];
+      start_no_skip <= no_skip[head_session];
       context_threshold <= threshold_start;
     end
   end
@@ -418,6 +422,7 @@ module smg_stream_in
       frame_number <= start_frame;
       frame_dest_slot <= start_dest_slot;
       frame_new_geometry <= !started || start_width != current_width || start_height != current_height;
+      frame_no_skip <= start_no_skip;
       row_session <= start_session;
     end
   end
