diff -ru a/rtl/ilrx_burst_plan.sv b/rtl/ilrx_burst_plan.sv
--- a/rtl/ilrx_burst_plan.sv	2026-12-21 17:52:44.205235658 +0000
+++ b/rtl/ilrx_burst_plan.sv	2026-12-21 17:53:48.756244266 +0000
@@ -31,7 +31,6 @@
   input  logic [511:0] data,
   input  logic         closeout_next,
   input  logic [15:0]  pick_first,
-  input  logic [15:0]  pick_second,
 
   output logic [15:0]  next_select [3],
   output logic         p_loss,
@@ -237,7 +236,7 @@
   always_comb begin
     if (closeout_next) begin
       next_select[0] = pick_first;
-      next_select[1] = pick_second;
+      next_select[1] = '0;
       next_select[2] = '0;
     end else begin
       next_select[0] = 16'(1) << a_channel;
@@ -246,7 +245,7 @@
     end
   end
 
-  // during an alignment close-out the two slots carry error ends of the picked channels
+  // during an alignment close-out slot a carries the error end of the picked channel
   always_ff @(posedge clk) begin
     if (clear) begin
       p_loss <= 1'b0;
@@ -257,8 +256,8 @@
     end else if (closeout_next) begin
       p_loss <= 1'b0;
       p_closeout <= 1'b1;
-      role_valid <= {1'b0, pick_second != 16'd0, pick_first != 16'd0};
-      slot_present <= {1'b0, pick_second != 16'd0, pick_first != 16'd0};
+      role_valid <= {2'b00, pick_first != 16'd0};
+      slot_present <= {2'b00, pick_first != 16'd0};
       p_mark <= '0;
     end else begin
       p_loss <= grp_loss;
diff -ru a/rtl/ilrx_burst_tracker.sv b/rtl/ilrx_burst_tracker.sv
--- a/rtl/ilrx_burst_tracker.sv	2026-12-21 17:52:44.205309471 +0000
+++ b/rtl/ilrx_burst_tracker.sv	2026-12-21 17:53:46.558067096 +0000
@@ -35,7 +35,6 @@
   output logic        closeout_busy,
   output logic        closeout_next,
   output logic [15:0] pick_first,
-  output logic [15:0] pick_second,
 
   output logic [2:0]  w_slot,
   output logic [2:0]  w_present,
@@ -467,21 +466,18 @@
     end
   end
 
-  // close-out: two lowest open channels a cycle, picked one cycle ahead and kept out of the next pick
+  // close-out: the lowest open channel a cycle, picked one cycle ahead and kept out of the next pick.
+  // A descriptor queue writes one a cycle, so one close a cycle never makes a queue grow.
   logic [15:0] in_flight;
   logic [15:0] remaining;
-  logic [15:0] remaining_rest;
   logic [15:0] next_first;
-  logic [15:0] next_second;
   logic [15:0] next_maintenance;
   logic        closing_q;
   logic        picked_q;
 
-  assign in_flight = pick_first | pick_second | (p_closeout ? (role_select[0] | role_select[1]) : 16'd0);
+  assign in_flight = pick_first | (p_closeout ? role_select[0] : 16'd0);
   assign remaining = effective_open & ~in_flight;
-  assign remaining_rest = remaining & ~next_first;
   assign next_first = lowest(remaining);
-  assign next_second = lowest(remaining_rest);
   assign closeout_next = picked_q;
   assign closeout_busy = p_loss | closing_q | picked_q | p_closeout;
   assign next_maintenance = lowest(candidates);
@@ -491,17 +487,14 @@
       closing_q <= 1'b0;
       picked_q <= 1'b0;
       pick_first <= '0;
-      pick_second <= '0;
     end else if ((p_loss || closing_q) && remaining != 16'd0) begin
       closing_q <= 1'b1;
       picked_q <= 1'b1;
       pick_first <= next_first;
-      pick_second <= next_second;
     end else begin
       closing_q <= 1'b0;
       picked_q <= 1'b0;
       pick_first <= '0;
-      pick_second <= '0;
     end
   end
 
diff -ru a/rtl/ilrx_write.sv b/rtl/ilrx_write.sv
--- a/rtl/ilrx_write.sv	2026-12-21 17:52:44.206279634 +0000
+++ b/rtl/ilrx_write.sv	2026-12-21 17:53:48.744979091 +0000
@@ -156,7 +156,6 @@
   // c2: each channel of the cycle and the slots it owns
   logic         closeout_next;
   logic [15:0]  pick_first;
-  logic [15:0]  pick_second;
   logic [15:0]  next_select [3];
   logic         p_loss;
   logic         p_closeout;
@@ -220,7 +219,6 @@
     .data          (d_data),
     .closeout_next (closeout_next),
     .pick_first    (pick_first),
-    .pick_second   (pick_second),
     .next_select   (next_select),
     .p_loss        (p_loss),
     .p_closeout    (p_closeout),
@@ -320,7 +318,6 @@
     .closeout_busy (closeout_busy),
     .closeout_next (closeout_next),
     .pick_first    (pick_first),
-    .pick_second   (pick_second),
     .w_slot         (w_slot),
     .w_present      (w_present),
     .w_role         (w_role),
