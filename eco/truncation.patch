Truncation ECO on the frozen RTL

--- a/rtl/lane_packer.sv
+++ b/rtl/lane_packer.sv
@@ -9,6 +9,7 @@
   input  logic        group_last,
   input  logic [19:0] group_bits,
   input  logic [4:0]  group_length,
+  input  logic        stop,
 
   output logic        word_valid,
   output logic [63:0] word_data
@@ -59,8 +60,8 @@
   assign partial_now = segment_end & ~carry & remainder;
   assign partial_later = segment_end & carry & remainder;
 
-  // A later revision gates this one net to stop writes of a plane.
-  assign flush_enable = pending | carry | partial_now;
+  // Write nothing of a stopped plane
+  assign flush_enable = (pending | carry | partial_now) & ~stop;
 
   // Shift by the low three pointer bits
   always_comb begin
--- a/rtl/lane_packer_reference.sv
+++ b/rtl/lane_packer_reference.sv
@@ -9,6 +9,7 @@
   input  logic        group_last,
   input  logic [19:0] group_bits,
   input  logic [4:0]  group_length,
+  input  logic        stop,
 
   output logic        word_valid,
   output logic [63:0] word_data
@@ -54,8 +55,8 @@
   assign partial_now = segment_end & ~full_flush & (sum != 7'd0);
   assign partial_later = segment_end & full_flush & (sum[5:0] != 6'd0);
 
-  // A later revision gates this one net to stop writes of a plane.
-  assign flush_enable = pending | full_flush | partial_now;
+  // Write nothing of a stopped plane
+  assign flush_enable = (pending | full_flush | partial_now) & ~stop;
 
   assign flush_word = pending ? {1'b0, residual} : merged[63:0];
 
--- a/rtl/plane_lane.sv
+++ b/rtl/plane_lane.sv
@@ -19,6 +19,9 @@
   input  logic [31:0]  bc_dge,
   input  logic [31:0]  bc_lge,
 
+  input  logic         stop,
+  output logic         group_open,
+
   output logic         seg_done,
   output logic [13:0]  seg_bits,
   output logic [7:0]   seg_start,
@@ -276,6 +279,8 @@
     group_length <= {1'b0, half_length[0]} + {1'b0, half_length[1]};
   end
 
+  assign group_open = group_valid & ~group_last;
+
   // Packer
   logic        word_valid;
   logic [63:0] word_data;
@@ -289,6 +294,7 @@
       .group_last   (group_last),
       .group_bits   (group_bits),
       .group_length (group_length),
+      .stop         (stop),
       .word_valid   (word_valid),
       .word_data    (word_data)
     );
@@ -301,6 +307,7 @@
       .group_last   (group_last),
       .group_bits   (group_bits),
       .group_length (group_length),
+      .stop         (stop),
       .word_valid   (word_valid),
       .word_data    (word_data)
     );
@@ -310,8 +317,13 @@
   logic [13:0] bit_total;
   logic [13:0] bit_total_next;
   logic        end_delay;
+  logic        count_stop;
 
-  assign bit_total_next = (group_first ? 14'd0 : bit_total) + {9'd0, group_length};
+  // A stopped lane counts no more groups and reports whole words only. The
+  // stop lasts until seg_done, so the next segment's first two groups, which
+  // may already be here, are still counted.
+  assign count_stop = stop & ~end_delay & ~seg_done;
+  assign bit_total_next = (group_first ? 14'd0 : bit_total) + {9'd0, group_length & ~{5{count_stop}}};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -324,7 +336,7 @@
         bit_total <= bit_total_next;
       end
       if (group_valid && group_last) begin
-        seg_bits <= bit_total_next;
+        seg_bits <= {bit_total_next[13:6], bit_total_next[5:0] & ~{6{count_stop}}};
       end
       end_delay <= group_valid & group_last;
       seg_done <= end_delay;
--- a/rtl/spiht_enc.sv
+++ b/rtl/spiht_enc.sv
@@ -124,17 +124,45 @@
   logic [LANES*8-1:0]  lane_read_addr;
   logic [LANES*64-1:0] lane_read_data;
   logic [LANES-1:0]    lane_free_segment;
+  logic [LANES-1:0]    lane_stop;
+
+  // Only lane 0's flag is used, since every lane takes its groups in the same cycle
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [LANES-1:0]    lane_group_open;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  logic [3:0]       full_plane;
+  logic [3:0]       truncation_plane;
 
   logic [11:0]      budget_bytes;
   logic [15:0]      segments_received;
   logic [15:0]      segments_sent;
 
-  // Buffer-full stall, registered once after the OR across lanes
+  // A full lane truncates its segment instead of stalling the input. The stall
+  // flop stays with its input tied low, so that the routed netlist keeps it.
   always_ff @(posedge clk) begin
-    if (core_reset) begin
-      stall <= 1'b0;
-    end else begin
-      stall <= |lane_full;
+    stall <= 1'b0;
+  end
+
+  // Pick the highest full plane
+  always_comb begin
+    full_plane = 4'd0;
+    for (int lane = LANES - 1; lane >= 0; lane--) begin
+      if (lane_full[lane]) begin
+        full_plane = 4'(14 - lane);
+      end
+    end
+  end
+
+  // Raise the truncation plane only while the packers hold a group that is not
+  // the segment's last, so that every stop begins on a group of the segment.
+  // The record takes the plane with seg_done, which also clears it, and 0
+  // means that no plane is stopped.
+  always_ff @(posedge clk) begin
+    if (core_reset || lane_seg_done[0]) begin
+      truncation_plane <= 4'd0;
+    end else if (lane_group_open[0] && full_plane > truncation_plane) begin
+      truncation_plane <= full_plane;
     end
   end
 
@@ -228,6 +256,8 @@
 
   // One lane per plane, lane j codes plane 14 - j
   for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
+    assign lane_stop[lane] = truncation_plane >= 4'(14 - lane);
+
     plane_lane #(
       .PLANE            (14 - lane),
       .REFERENCE_PACKER (REFERENCE_PACKER)
@@ -245,6 +275,8 @@
       .bc_sign      (bc_sign),
       .bc_dge       (bc_dge),
       .bc_lge       (bc_lge),
+      .stop         (lane_stop[lane]),
+      .group_open   (lane_group_open[lane]),
       .seg_done     (lane_seg_done[lane]),
       .seg_bits     (lane_seg_bits[lane*14 +: 14]),
       .seg_start    (lane_seg_start[lane*8 +: 8]),
@@ -271,6 +303,7 @@
     .seg_done        (lane_seg_done[0]),
     .seg_bits        (lane_seg_bits),
     .seg_start       (lane_seg_start),
+    .seg_truncation  (truncation_plane),
     .budget_bytes    (budget_bytes),
     .taken_next      (lane_taken_next),
     .read_en         (lane_read_en),
--- a/rtl/stream_concat.sv
+++ b/rtl/stream_concat.sv
@@ -16,6 +16,7 @@
   input  logic                seg_done,
   input  logic [LANES*14-1:0] seg_bits,
   input  logic [LANES*8-1:0]  seg_start,
+  input  logic [3:0]          seg_truncation,
 
   input  logic [11:0]         budget_bytes,
 
@@ -240,11 +241,8 @@
       plane <= record_top;
     end
 
-    // The truncation field is loaded with 0, so synthesis folds its flops
-    // and the header reads a constant. The ECO revision loads the live plane
-    // here, which adds these flops and the header gates that read them.
     always_ff @(posedge done_clk) begin
-      truncation <= 4'd0;
+      truncation <= seg_truncation;
       bits <= seg_bits;
       start <= seg_start;
     end
