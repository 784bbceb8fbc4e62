--- a/head/head_control.sv
+++ b/head/head_control.sv
@@ -10,6 +10,7 @@
   output logic [11:0] budget,
   output logic [11:0] window,
   output logic [11:0] length,
+  output logic [11:0] sink,
   output logic        compact_start,
   output logic        read_start,
   output logic [10:0] read_slot,
@@ -34,6 +35,7 @@
   localparam logic [2:0] OP_LENGTH = 3'd2;
   localparam logic [2:0] OP_COMPACT = 3'd3;
   localparam logic [2:0] OP_READ = 3'd4;
+  localparam logic [2:0] OP_SINK = 3'd5;
 
   assign compact_start = cfg_valid && cfg_op == OP_COMPACT;
   assign read_start    = cfg_valid && cfg_op == OP_READ;
@@ -96,6 +98,14 @@
       length <= cfg_data;
   end
 
+  // sink count, with a plain enable so that the tree keeps its gates
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      sink <= '0;
+    else if (cfg_valid && cfg_op == OP_SINK)
+      sink <= cfg_data;
+  end
+
   // the length register holds S in the cycle of the pass done pulse
   assign sts_survivors = length;
 
--- a/head/kvc_head.sv
+++ b/head/kvc_head.sv
@@ -129,6 +129,7 @@
   logic [11:0]  budget;
   logic [11:0]  window;
   logic [11:0]  length;
+  logic [11:0]  sink;
   logic         compact_start;
   logic         read_start;
   logic [10:0]  read_slot;
@@ -152,6 +153,7 @@
     .budget        (budget),
     .window        (window),
     .length        (length),
+    .sink          (sink),
     .compact_start (compact_start),
     .read_start    (read_start),
     .read_slot     (read_slot),
@@ -177,6 +179,7 @@
     .budget          (budget),
     .window          (window),
     .length          (length),
+    .sink            (sink),
     .compact_start   (compact_start),
     .read_start      (read_start),
     .read_slot       (read_slot),
--- a/head/score_histogram.sv
+++ b/head/score_histogram.sv
@@ -9,6 +9,7 @@
   input  logic [WIDTH-1:0]       scan_candidate,
   input  logic [WIDTH-1:0][23:0] scan_score,
   input  logic [11:0]            budget,
+  input  logic [11:0]            sinks,
   input  logic [11:0]            candidates,
   output logic                   ready,
   output logic [24:0]            above_floor,
@@ -33,6 +34,7 @@
   logic [BINS-1:0][11:0]           bin_count;
   logic                            searching;
   logic [5:0]                      search_bin;
+  logic [11:0]                     search_budget;
   logic [11:0]                     needed;
   logic                            found;
   logic [5:0]                      tie_bin;
@@ -124,6 +126,11 @@
     end
   end
 
+  // the budget left after the sinks, settled long before the pass ends
+  always_ff @(posedge clk) begin
+    search_budget <= budget - sinks;
+  end
+
   // threshold search
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -141,7 +148,7 @@
       if (add_last) begin
         searching <= 1'b1;
         search_bin <= 6'(BINS - 1);
-        needed <= budget;
+        needed <= search_budget;
         found <= 1'b0;
       end else if (searching) begin
         search_bin <= search_bin - 6'd1;
--- a/head/score_unit.sv
+++ b/head/score_unit.sv
@@ -10,6 +10,7 @@
   input  logic [11:0]  budget,
   input  logic [11:0]  window,
   input  logic [11:0]  length,
+  input  logic [11:0]  sink,
   input  logic         compact_start,
   input  logic         read_start,
   input  logic [10:0]  read_slot,
@@ -62,6 +63,7 @@
   logic [11:0]                    budget_held;
   logic [11:0]                    length_held;
   logic [11:0]                    candidates_held;
+  logic [11:0]                    sinks_held;
   logic [COMPACT_WIDTH-1:0]       issue_candidate;
   logic                           scan_histogram;
   logic                           scan_pack;
@@ -83,6 +85,13 @@
       slots_below[i] = !room[12] && room[11:0] > 12'(i);
   endfunction
 
+  // aligned groups: a lane is before the limit if its group is, or shares the limit's group and lies below
+  function automatic logic [COMPACT_WIDTH-1:0] lanes_before(input logic [11:0] limit, input logic [10:0] first);
+    for (int i = 0; i < COMPACT_WIDTH; i++)
+      lanes_before[i] = {1'b0, first[10:LANE_BITS]} < limit[11:LANE_BITS]
+                     || ({1'b0, first[10:LANE_BITS]} == limit[11:LANE_BITS] && LANE_BITS'(i) < limit[LANE_BITS-1:0]);
+  endfunction
+
   // score store
   for (genvar b = 0; b < 8; b++) begin : g_bank
     score_bank u_bank (
@@ -152,6 +161,7 @@
     budget_held <= budget;
     length_held <= length;
     candidates_held <= (length > window) ? length - window : 12'd0;
+    sinks_held <= (sink < budget) ? sink : budget;
   end
 
   assign issue_valid = state == HISTOGRAM || state == PACK;
@@ -188,8 +198,8 @@
     end
   end
 
-  // slot classes of the group being read
-  assign issue_candidate = slots_below(candidates_held, issue_slot);
+  // slot classes of the group being read; sinks join the window's sure survivors
+  assign issue_candidate = slots_below(candidates_held, issue_slot) & ~lanes_before(sinks_held, issue_slot);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -233,6 +243,7 @@
     .scan_candidate (scan_candidate),
     .scan_score     (scan_score),
     .budget         (budget_held),
+    .sinks          (sinks_held),
     .candidates     (candidates_held),
     .ready          (thresholds_ready),
     .above_floor    (above_floor),
--- a/top/command_decoder.sv
+++ b/top/command_decoder.sv
@@ -70,6 +70,7 @@
   localparam logic [3:0] OP_LOOKUP     = 4'h9;
   localparam logic [3:0] OP_STATUS     = 4'hA;
   localparam logic [3:0] OP_READ_SCORE = 4'hB;
+  localparam logic [3:0] OP_SET_SINK   = 4'hC;
   localparam logic [3:0] OP_COMPACT_DONE = 4'hE;
   localparam logic [3:0] OP_RELEASE_DONE = 4'hF;
 
@@ -88,6 +89,7 @@
   localparam logic [2:0] HEAD_SET_LENGTH = 3'd2;
   localparam logic [2:0] HEAD_COMPACT    = 3'd3;
   localparam logic [2:0] HEAD_READ_SCORE = 3'd4;
+  localparam logic [2:0] HEAD_SET_SINK   = 3'd5;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -253,7 +255,7 @@
         response_payload <= '0;
         case (opcode)
           OP_NOP, OP_SET_BASE, OP_FREE_PUSH, OP_LOOKUP, OP_READ_SCORE: ;
-          OP_SET_BUDGET, OP_SET_WINDOW, OP_SET_LENGTH: begin
+          OP_SET_BUDGET, OP_SET_WINDOW, OP_SET_LENGTH, OP_SET_SINK: begin
             if (set_value_bad)
               response_status <= ST_BAD_ARG;
           end
@@ -423,6 +425,10 @@
             cfg_send[head] = 1'b1;
             cfg_send_op = HEAD_SET_LENGTH;
           end
+          if (opcode == OP_SET_SINK) begin
+            cfg_send[head] = 1'b1;
+            cfg_send_op = HEAD_SET_SINK;
+          end
         end
       end
       COMPACT_DRAIN: begin
