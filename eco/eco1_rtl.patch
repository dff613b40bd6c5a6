diff -ru a/rtl/ilrx_burst_tracker.sv b/rtl/ilrx_burst_tracker.sv
--- a/rtl/ilrx_burst_tracker.sv	2026-12-21 17:52:44.205309471 +0000
+++ b/rtl/ilrx_burst_tracker.sv	2026-12-21 18:16:38.537003927 +0000
@@ -467,21 +467,19 @@
     end
   end
 
-  // close-out: two lowest open channels a cycle, picked one cycle ahead and kept out of the next pick
+  // close-out: the lowest open channel a cycle, picked one cycle ahead and kept out of the next pick.
+  // A descriptor queue writes one a cycle, so one close a cycle never makes a queue grow. The second
+  // pick stays at 0, and its registers are kept so that the layout keeps its cells and wires.
   logic [15:0] in_flight;
   logic [15:0] remaining;
-  logic [15:0] remaining_rest;
   logic [15:0] next_first;
-  logic [15:0] next_second;
   logic [15:0] next_maintenance;
   logic        closing_q;
   logic        picked_q;
 
   assign in_flight = pick_first | pick_second | (p_closeout ? (role_select[0] | role_select[1]) : 16'd0);
   assign remaining = effective_open & ~in_flight;
-  assign remaining_rest = remaining & ~next_first;
   assign next_first = lowest(remaining);
-  assign next_second = lowest(remaining_rest);
   assign closeout_next = picked_q;
   assign closeout_busy = p_loss | closing_q | picked_q | p_closeout;
   assign next_maintenance = lowest(candidates);
@@ -496,7 +494,7 @@
       closing_q <= 1'b1;
       picked_q <= 1'b1;
       pick_first <= next_first;
-      pick_second <= next_second;
+      pick_second <= '0;
     end else begin
       closing_q <= 1'b0;
       picked_q <= 1'b0;
