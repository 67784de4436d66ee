diff --git a/rtl/top/rcn_egress_arbiter.sv b/rtl/top/rcn_egress_arbiter.sv
--- a/rtl/top/rcn_egress_arbiter.sv
+++ b/rtl/top/rcn_egress_arbiter.sv
@@ -24,6 +24,7 @@
 );
 
   localparam int COLUMNS = SLICES / 2;
+  localparam logic [3:0] STARVED = 4'd15;
 
   logic                                 offer_valid;
   logic [SLICES-1:0][1:0]               offer;
@@ -31,6 +32,11 @@
   logic [SLICES-1:0][1:0]               remaining;
   logic [SLICES-1:0][1:0]               eligible;
   logic [SLICES-1:0]                    request;
+  logic [SLICES-1:0]                    first_class;
+  logic [SLICES-1:0]                    contender;
+  logic                                 second_waiting;
+  logic                                 favour_first;
+  logic [3:0]                           starvation;
   logic [SLICES-1:0]                    above_last;
   logic [SLICES-1:0]                    above_offer;
   logic [SLICES-1:0]                    pointer;
@@ -60,8 +66,18 @@
     assign eligible[s][0] = remaining[s][0] && !(remaining[s][1] && entry_older[s]);
     assign eligible[s][1] = remaining[s][1] && !(remaining[s][0] && !entry_older[s]);
     assign request[s] = |eligible[s];
+
+    // fence and pass flushes (cause bit 1) go first
+    assign first_class[s] = (eligible[s][0] && entry_cause[s][0][1]) || (eligible[s][1] && entry_cause[s][1][1]);
+    assign contender[s] = favour_first ? first_class[s] : request[s];
   end
 
+  // class of the next offer
+  // Every cycle in which a timeout or eviction flush waits counts. At the bound the classes are dropped and
+  // the round robin serves every slice alike, until no such flush waits.
+  assign second_waiting = |(request & ~first_class);
+  assign favour_first = (|first_class) && (starvation != STARVED);
+
   // round robin over the requesting slices, starting above the last winner
   // Slice j goes before slice s when both lie on the same side of the last winner and j is lower, or
   // when only j lies above it, so each grant is a single AND-NOR of the requests.
@@ -81,7 +97,7 @@
       end
     end
 
-    assign grant[s] = request[s] && !(|(request & ahead));
+    assign grant[s] = contender[s] && !(|(contender & ahead));
     assign next_offer[s] = eligible[s] & {2{grant[s]}};
   end
 
@@ -96,10 +112,16 @@
     if (!rst_n) begin
       offer_valid <= 1'b0;
       above_last <= '0;
+      starvation <= '0;
     end else begin
       if (load_offer) begin
         offer_valid <= |request;
       end
+      if (!second_waiting) begin
+        starvation <= '0;
+      end else if (starvation != STARVED) begin
+        starvation <= starvation + 4'd1;
+      end
       if (fire) begin
         above_last <= above_offer;
       end
