diff --git a/rtl/common/rcn_pkg.sv b/rtl/common/rcn_pkg.sv
--- a/rtl/common/rcn_pkg.sv
+++ b/rtl/common/rcn_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [1:0] CAUSE_EVICT = 2'd0;
   localparam logic [1:0] CAUSE_TIMEOUT = 2'd1;
   localparam logic [1:0] CAUSE_FENCE = 2'd2;
+  localparam logic [1:0] CAUSE_PASS = 2'd3;
 
   // scan chains
   localparam int SLICE_CHAINS = 4;
diff --git a/rtl/slice/rcn_allocator.sv b/rtl/slice/rcn_allocator.sv
--- a/rtl/slice/rcn_allocator.sv
+++ b/rtl/slice/rcn_allocator.sv
@@ -16,6 +16,7 @@
   input  logic [ADDR_W-1:0]             alloc_addr,
   input  logic                          skid_displaced,
   input  logic [2:0]                    request_opcode,
+  input  logic                          request_spare,
   input  logic                          miss_go,
   input  logic                          conflict_go,
   input  logic [HOT_ENTRIES-1:0]        alloc_entry,
@@ -60,6 +61,7 @@
   output logic [1:0]                    lookup_way,
   output logic                          lookup_fill,
   output logic                          lookup_takeover,
+  output logic                          lookup_pass,
   output logic [SET_W-1:0]              lookup_set,
   input  logic                          takeover_valid,
   input  logic [1:0]                    takeover_way,
@@ -192,6 +194,7 @@
   // stage L
   logic                 l_valid;
   logic                 l_marked;
+  logic                 l_spare;
   logic [ADDR_W-1:0]    l_addr;
   logic [2:0]           l_opcode;
   logic [H-1:0]         l_entry;
@@ -240,6 +243,7 @@
   // reservations
   logic [2:0]           flush_claims;
   logic                 flush_room;
+  logic                 miss_room;
   logic                 fill_room;
   logic                 port_busy;
   logic                 port_extra;
@@ -253,14 +257,19 @@
 
   // reservations: one per miss in L and F, and a flush from a hot entry or the sweeper in this cycle,
   // checked against the queues' valid bits, which fill from the bottom
+  // A spare-bit miss can flush a bank copy and its own entry in stage F, so it needs the room that a sweeper
+  // bank read needs and holds two entries in stage L. In stage F its own flush counts as a hot-entry flush,
+  // since it is not the lookup's self flush.
   assign port_busy = hot_flush_now || sweep_data_valid;
   assign port_extra = (hot_flush_now && !(f_valid && f_self)) || sweep_data_valid;
-  assign flush_claims = 3'(l_valid) + 3'(f_valid) + 3'(port_extra) + 3'(timeout_pick);
+  assign flush_claims = 3'(l_valid) + 3'(l_spare) + 3'(f_valid) + 3'(port_extra) + 3'(timeout_pick);
   assign flush_room = fits(8'(flush_queued), FLUSH_DEPTH, flush_claims);
   assign conflict_permit = flush_room && !port_busy;
   assign sweep_bank_room = fits(8'(flush_queued), FLUSH_DEPTH, flush_claims + 3'd1);
+  assign miss_room = request_spare ? sweep_bank_room : flush_room;
   assign flush_permit = fits(8'(flush_queued), FLUSH_DEPTH,
-                             flush_claims + 3'(miss_go) + 3'(conflict_go) + 3'(sweep_bank_go));
+                             flush_claims + 3'(miss_go) + 3'(miss_go && request_spare) + 3'(conflict_go)
+                             + 3'(sweep_bank_go));
 
   // a fill that merges in this cycle counts as free, and a miss always lets it merge
   assign fill_room = fits(8'(fq_valid >> 1), FILL_DEPTH, 3'(l_valid) + 3'(f_valid && f_action == ACT_FILL));
@@ -300,7 +309,7 @@
   assign set_interlock = (|pending_invalidate)
                       || (sweep_eval_valid && sweep_eval_fence && sweep_eval_set == head_set)
                       || (sweep_busy && sweep_busy_set == head_set);
-  assign miss_permit = flush_room && fill_room && (entry_free || !wb_full) && !set_interlock && !(|wb_sector_hit);
+  assign miss_permit = miss_room && fill_room && (entry_free || !wb_full) && !set_interlock && !(|wb_sector_hit);
 
 
   // interlocks seen by the sweeper
@@ -430,7 +439,7 @@
   end
 
   assign l_hit = |tag_hit;
-  assign l_hit_same = way_opcode[hit_way] == l_opcode;
+  assign l_hit_same = (way_opcode[hit_way] == l_opcode) && !l_spare;
   assign l_unswept = fence_open && ({1'b0, l_set} >= fence_progress);
 
   always_comb begin
@@ -447,6 +456,8 @@
         l_action = ACT_FLUSH_BANK;
         l_cause = l_hit_same ? CAUSE_FENCE : CAUSE_EVICT;
       end
+    end else if (l_spare) begin
+      lookup_keep = 1'b0;
     end else if (|way_invalid) begin
       chosen_way = invalid_way;
     end else if (|way_candidate) begin
@@ -468,12 +479,14 @@
   assign lookup_entry = l_entry;
   assign lookup_way = chosen_way;
   assign lookup_fill = l_action == ACT_FILL;
+  assign lookup_pass = l_spare;
 
   // pipeline registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       l_valid <= 1'b0;
       l_marked <= 1'b0;
+      l_spare <= 1'b0;
       f_valid <= 1'b0;
       f_marked <= 1'b0;
       f_action <= ACT_NONE;
@@ -481,6 +494,7 @@
     end else begin
       l_valid <= miss_go;
       l_marked <= miss_go && request_marked;
+      l_spare <= miss_go && request_spare;
       f_valid <= l_valid;
       f_marked <= l_marked;
       f_action <= l_valid ? l_action : ACT_NONE;
diff --git a/rtl/slice/rcn_flush_queue.sv b/rtl/slice/rcn_flush_queue.sv
--- a/rtl/slice/rcn_flush_queue.sv
+++ b/rtl/slice/rcn_flush_queue.sv
@@ -28,6 +28,7 @@
   output logic [LANES-1:0]    egress_mask,
   output logic [DATA_W-1:0]   egress_data,
   output logic [CAUSE_W-1:0]  egress_cause,
+  output logic                egress_spare,
 
   output logic [DEPTH-1:0]    queued,
   output logic [2:0]          occupancy,
@@ -42,6 +43,7 @@
   logic [FLUSH_W-1:0]   second;
   logic [FLUSH_W-1:0]   slot [SLOTS];
   logic [FLUSH_W-1:0]   head;
+  logic [CAUSE_W-1:0]   head_cause;
   logic                 head_valid;
   logic [POINTER_W-1:0] read_pointer;
   logic [POINTER_W-1:0] write_pointer;
@@ -123,6 +125,13 @@
     end
   end
 
+  // a passed request leaves with the spare bit, from a flop of its own beside the head's cause
+  assign head_cause = (count != '0) ? slot[read_pointer][CAUSE_W-1:0] : (first_valid ? first_cause : second_cause);
+
+  always_ff @(posedge head_clk) begin
+    egress_spare <= head_cause == CAUSE_PASS;
+  end
+
   assign egress_valid = head_valid;
   assign {egress_addr, egress_opcode, egress_mask, egress_data, egress_cause} = head;
 
diff --git a/rtl/slice/rcn_hot_table.sv b/rtl/slice/rcn_hot_table.sv
--- a/rtl/slice/rcn_hot_table.sv
+++ b/rtl/slice/rcn_hot_table.sv
@@ -10,16 +10,13 @@
   input  logic                           request_valid,
   input  logic [LANES-1:0]               request_valid_lanes,
   input  logic [ADDR_W-1:0]              request_addr,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // the spare bit reaches stage M for change order 1
   input  logic [OPCODE_W-1:0]            request_opcode,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [LANES-1:0]               request_mask,
   input  logic [DATA_W-1:0]              request_data,
   input  logic [ADDR_W-1:0]              port_addr,
   input  logic [ADDR_W-1:0]              skid_addr,
-  input  logic [2:0]                     port_opcode,
-  input  logic [2:0]                     skid_opcode,
+  input  logic [OPCODE_W-1:0]            port_opcode,
+  input  logic [OPCODE_W-1:0]            skid_opcode,
   input  logic                           head_load,
   input  logic                           head_from_skid,
   input  logic                           skid_from_port,
@@ -61,6 +58,7 @@
   input  logic [1:0]                     lookup_way,
   input  logic                           lookup_fill,
   input  logic                           lookup_takeover,
+  input  logic                           lookup_pass,
   input  logic [SET_W-1:0]               lookup_set,
   output logic                           takeover_valid,
   output logic [1:0]                     takeover_way,
@@ -139,7 +137,8 @@
   logic [H-1:0][ADDR_W-1:0] entry_addr;
   logic [H-1:0]        equal_next;
   logic [2:0]          opcode_next [H];
-  logic [2:0]          request_opcode_next;
+  logic [OPCODE_W-1:0] request_opcode_next;
+  logic [H-1:0]        leaving;
   logic [H-1:0]        same_next;
   logic [H-1:0]        merge_select [LANES];
   logic [H-1:0]        fill_select [LANES];
@@ -151,6 +150,7 @@
   logic                hit_same;
   logic                busy_target;
   logic                forced;
+  logic                spare;
   logic [H-1:0]        free;
   logic [H-1:0]        movable;
   logic [H-1:0]        lru;
@@ -158,6 +158,7 @@
   logic                any_free;
   logic [H-1:0]        merge_entry;
   logic [H-1:0]        conflict_entry;
+  logic [H-1:0]        vacate;
   logic [H-1:0]        alloc_go;
   logic [H-1:0]        fill_go;
   logic [H-1:0]        touch;
@@ -208,17 +209,19 @@
   for (genvar k = 0; k < H; k++) begin : g_ahead
     assign skid_next[k] = alloc_go[k] ? head_skid_equal : skid_equal[k];
     assign opcode_next[k] = (alloc_go[k] || conflict_entry[k]) ? request_opcode[2:0] : opcode[k];
-    assign same_next[k] = opcode_next[k] == request_opcode_next;
+    assign same_next[k] = (opcode_next[k] == request_opcode_next[2:0]) && !request_opcode_next[3];
     assign entry_addr[k] = addr[k];
   end
 
-  assign request_opcode_next = !head_load ? request_opcode[2:0] : (head_from_skid ? skid_opcode : port_opcode);
+  assign request_opcode_next = !head_load ? request_opcode : (head_from_skid ? skid_opcode : port_opcode);
 
   // the match from the head or the skid entry, and the qualifiers of each registered vector
+  // An entry opened by a spare-bit request is held like a leaving one, so that nothing merges into it.
   assign kept_equal = !head_load ? address_equal : (head_from_skid ? skid_next : '0);
-  assign live_keep = valid_next & ~flush_next;
-  assign held_keep = flushing_next | flush_next;
-  assign merge_keep = valid_next & ~flush_next & same_next;
+  assign leaving = flush_next | (alloc_go & {H{spare}});
+  assign live_keep = valid_next & ~leaving;
+  assign held_keep = flushing_next | leaving;
+  assign merge_keep = valid_next & ~leaving & same_next;
 
   // 0: address_equal, 1: live_equal, 2: held_equal, 3: merge selects, 4: skid_equal
   assign match_other[0] = kept_equal;
@@ -309,14 +312,18 @@
   assign alloc_entry = any_free ? first_free : lru;
 
   // stage M decision
+  // A spare-bit request never has the same opcode, so a hit is a conflict. It flushes the entry and leaves
+  // it empty instead of taking it, stays in stage M until the entry's way is invalidated, and then misses.
+  assign spare = request_opcode[3];
   assign held = hold || flush_claim;
   assign merge_go = hit_same && !forced && !held;
   assign conflict_go = hit && !hit_same && !busy_target && conflict_permit && !forced && !held;
   assign miss_go = request_valid && !hit && !(|blocked) && miss_permit && (|alloc_entry) && !forced && !held;
-  assign request_take = merge_go || conflict_go || miss_go;
+  assign request_take = merge_go || (conflict_go && !spare) || miss_go;
 
   assign merge_entry = merge_go ? match : '0;
-  assign conflict_entry = conflict_go ? match : '0;
+  assign conflict_entry = (conflict_go && !spare) ? match : '0;
+  assign vacate = (conflict_go && spare) ? match : '0;
   assign alloc_go = miss_go ? alloc_entry : '0;
   assign fill_take = fill_valid && (forced || !hit_same || held);
   assign fill_go = fill_take ? fill_entry : '0;
@@ -431,10 +438,10 @@
   assign pick_valid = |(pick & valid & ~flush_now);
 
   // when every way of the set is held, the lookup takes over the least recently used entry of the set,
-  // leaving out the entry that stage M displaces in the same cycle
+  // leaving out the entry that stage M displaces or vacates in the same cycle
   for (genvar k = 0; k < H; k++) begin : g_takeover
     assign takeover_candidate[k] = valid[k] && way_known[k] && !flush_now[k] && !lookup[k] && !fill_pending[k]
-                                && !alloc_go[k] && (addr[k][SET_W-1:0] == lookup_set);
+                                && !alloc_go[k] && !vacate[k] && (addr[k][SET_W-1:0] == lookup_set);
     always_comb begin
       takeover_pick[k] = takeover_candidate[k];
       for (int j = 0; j < H; j++) begin
@@ -458,12 +465,13 @@
 
   // a lookup flushes the entry that it takes over, or its own entry when it found no way at all,
   // ahead of the pick, and either entry leaves without an invalidation
-  assign lookup_flush = lookup_valid && (lookup_takeover || !lookup_keep);
+  // A spare-bit request's own entry leaves after its lookup too, and invalidates the way if it kept one.
+  assign lookup_flush = lookup_valid && (lookup_takeover || !lookup_keep || lookup_pass);
 
   always_comb begin
     if (lookup_flush) begin
       flush_next = lookup_takeover ? takeover_pick : lookup_entry;
-      flush_next_cause = CAUSE_EVICT;
+      flush_next_cause = lookup_pass ? CAUSE_PASS : CAUSE_EVICT;
     end else begin
       flush_next = pick_live;
       flush_next_cause = |(pick_live & marked) ? CAUSE_FENCE : CAUSE_TIMEOUT;
@@ -481,9 +489,10 @@
   end
 
   // entry state
-  assign valid_next = (valid & ~flush_now) | alloc_go;
+  // an entry outside stage L always holds its way, so a vacated one waits for its invalidation
+  assign valid_next = (valid & ~flush_now & ~vacate) | alloc_go;
   assign flushing_next = (flushing & ~(invalidate_grant ? invalidate_pick : '0))
-                       | (flush_now & way_known & {H{!flush_now_release}});
+                       | (flush_now & way_known & {H{!flush_now_release}}) | vacate;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -505,7 +514,7 @@
       flushing <= flushing_next;
       flush_now <= flush_next;
       flush_now_cause <= flush_next_cause;
-      flush_now_release <= lookup_flush;
+      flush_now_release <= lookup_flush && !lookup_pass;
       if (!(|pick_live) || !lookup_flush) begin
         pick <= new_pick;
       end
diff --git a/rtl/slice/rcn_ingress.sv b/rtl/slice/rcn_ingress.sv
--- a/rtl/slice/rcn_ingress.sv
+++ b/rtl/slice/rcn_ingress.sv
@@ -24,7 +24,7 @@
   output logic [DATA_W-1:0]   request_data,
   output logic                marked_held,
   output logic [ADDR_W-1:0]   skid_addr,
-  output logic [2:0]          skid_opcode,
+  output logic [OPCODE_W-1:0] skid_opcode,
   output logic                head_load,
   output logic                head_from_skid,
   output logic                skid_from_port,
@@ -155,6 +155,6 @@
   assign {request_addr, request_opcode, request_mask, request_data} = head;
   assign marked_held = head_marked || skid_marked;
   assign skid_addr = skid[REQUEST_W-1 -: ADDR_W];
-  assign skid_opcode = skid[REQUEST_W-ADDR_W-2 -: 3];
+  assign skid_opcode = skid[REQUEST_W-ADDR_W-1 -: OPCODE_W];
 
 endmodule
diff --git a/rtl/slice/rcn_slice.sv b/rtl/slice/rcn_slice.sv
--- a/rtl/slice/rcn_slice.sv
+++ b/rtl/slice/rcn_slice.sv
@@ -54,7 +54,7 @@
   logic                       request_take;
   logic                       marked_held;
   logic [ADDR_W-1:0]          skid_addr;
-  logic [2:0]                 skid_opcode;
+  logic [OPCODE_W-1:0]        skid_opcode;
   logic                       conflict_go;
   logic                       head_load;
   logic                       head_from_skid;
@@ -103,6 +103,7 @@
   logic [1:0]                 lookup_way;
   logic                       lookup_fill;
   logic                       lookup_takeover;
+  logic                       lookup_pass;
   logic [SET_W-1:0]           lookup_set;
   logic                       takeover_valid;
   logic [1:0]                 takeover_way;
@@ -179,6 +180,7 @@
   logic [2:0]                 flush_occupancy;
   logic                       handover;
   logic [2:0]                 egress_operation;
+  logic                       egress_spare;
 
   // macros
   logic                       tag_read_enable;
@@ -266,7 +268,7 @@
     .request_data     (request_data),
     .port_addr        (ingress_addr),
     .skid_addr        (skid_addr),
-    .port_opcode      (ingress_opcode[2:0]),
+    .port_opcode      (ingress_opcode),
     .skid_opcode      (skid_opcode),
     .head_load        (head_load),
     .head_from_skid   (head_from_skid),
@@ -306,6 +308,7 @@
     .lookup_way       (lookup_way),
     .lookup_fill      (lookup_fill),
     .lookup_takeover  (lookup_takeover),
+    .lookup_pass      (lookup_pass),
     .lookup_set       (lookup_set),
     .takeover_valid   (takeover_valid),
     .takeover_way     (takeover_way),
@@ -346,6 +349,7 @@
     .alloc_addr            (alloc_addr),
     .skid_displaced        (skid_displaced),
     .request_opcode        (request_opcode[2:0]),
+    .request_spare         (request_opcode[3]),
     .miss_go               (miss_go),
     .conflict_go           (conflict_go),
     .alloc_entry           (alloc_entry),
@@ -382,6 +386,7 @@
     .lookup_way            (lookup_way),
     .lookup_fill           (lookup_fill),
     .lookup_takeover       (lookup_takeover),
+    .lookup_pass           (lookup_pass),
     .lookup_set            (lookup_set),
     .takeover_valid        (takeover_valid),
     .takeover_way          (takeover_way),
@@ -528,12 +533,13 @@
     .egress_mask   (egress_mask),
     .egress_data   (egress_data),
     .egress_cause  (egress_cause),
+    .egress_spare  (egress_spare),
     .queued        (flush_queued),
     .occupancy     (flush_occupancy),
     .handover      (handover)
   );
 
-  assign egress_opcode = {1'b0, egress_operation};
+  assign egress_opcode = {egress_spare, egress_operation};
 
   rcn_tag_store u_tag_store (
     .clk          (clk),
