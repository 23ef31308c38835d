--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -46,8 +46,9 @@
   input  logic [31:0]  stall_slot,
   input  logic [31:0]  stall_buffer,
   input  logic [31:0]  jobs_done,
+  input  logic [31:0]  skipped_jobs,
   output logic [3:0]   error_clear,
-  output logic [6:0]   counter_clear
+  output logic [7:0]   counter_clear
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -58,7 +59,7 @@
   localparam logic [9:0] WORD_STATUS        = 10'd2;
   localparam logic [9:0] WORD_ERROR         = 10'd3;
   localparam logic [9:0] WORD_FIRST_COUNTER = 10'd4;
-  localparam logic [9:0] WORD_LAST_COUNTER  = 10'd10;
+  localparam logic [9:0] WORD_LAST_COUNTER  = 10'd11;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -127,7 +128,7 @@
   // Select register read data
   always_comb begin
     case (latched_word)
-      WORD_ID:     register_data = {16'h5342, 8'h01, 8'(FILL_COLUMNS)};
+      WORD_ID:     register_data = {16'h5342, 8'h02, 8'(FILL_COLUMNS)};
       WORD_BAND_X: register_data = band_x_word;
       WORD_STATUS: register_data = {31'b0, status_busy};
       WORD_ERROR:  register_data = {28'b0, error_bits};
@@ -138,6 +139,7 @@
       10'd8:       register_data = stall_slot;
       10'd9:       register_data = stall_buffer;
       10'd10:      register_data = jobs_done;
+      10'd11:      register_data = skipped_jobs;
       default:     register_data = 32'b0;
     endcase
   end
@@ -154,13 +156,13 @@
       die_req <= 1'b0;
       band_x <= 22'b0;
       error_clear <= 4'b0;
-      counter_clear <= 7'b0;
+      counter_clear <= 8'b0;
       for (int word = 0; word < 4; word++) begin
         staging_q[word] <= 32'b0;
       end
     end else begin
       error_clear <= 4'b0;
-      counter_clear <= 7'b0;
+      counter_clear <= 8'b0;
       case (state_q)
         IDLE: begin
           if (csr_awvalid && csr_wvalid && !(aw_core && core_rst)) begin
--- a/rtl/die_table.sv
+++ b/rtl/die_table.sv
@@ -30,7 +30,8 @@
   output logic [95:0]  out_vertices,
   output logic [15:0]  out_tile,
   output logic [21:0]  out_band,
-  output logic [127:0] out_entry
+  output logic [127:0] out_entry,
+  output logic         job_skipped
 );
 
   logic start_read;
@@ -41,6 +42,7 @@
   logic response_clk;
   logic [1:0] phase;
   logic advance;
+  logic entry_read;
 
   // Move records in the last phase of every four unstalled cycles
   always_ff @(posedge clk) begin
@@ -125,4 +127,15 @@
   // Pass the entry on with the start record
   assign out_entry = ram_rdata;
 
+  // Count a skipped job as its entry is read
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      entry_read <= 1'b0;
+    end else begin
+      entry_read <= start_read;
+    end
+  end
+
+  assign job_skipped = entry_read && ram_rdata[113];
+
 endmodule
--- a/rtl/edge_setup.sv
+++ b/rtl/edge_setup.sv
@@ -11,6 +11,7 @@
   input  logic               in_last,
   input  logic               in_empty,
   input  logic               in_rule,
+  input  logic               in_skip,
   input  logic signed [27:0] in_x0,
   input  logic signed [27:0] in_y0,
   input  logic signed [27:0] in_x1,
@@ -116,7 +117,7 @@
     order_start        <= in_start;
     order_last         <= in_last;
     order_rule         <= in_rule;
-    order_edge         <= !in_empty && (in_y1 != in_y0);
+    order_edge         <= !in_empty && (in_y1 != in_y0) && !in_skip;
     order_dir          <= downward;
     order_xt           <= downward ? in_x0 : in_x1;
     order_yt           <= top_first ? in_y0 : in_y1;
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -13,10 +13,11 @@
   input  logic        conflict_cycle,
   input  logic        slot_wait,
   input  logic        buffer_wait,
+  input  logic        job_skipped,
 
   // Clears from the register block
   input  logic [3:0]  error_clear,
-  input  logic [6:0]  counter_clear,
+  input  logic [7:0]  counter_clear,
 
   // Values
   output logic        status_busy,
@@ -27,7 +28,8 @@
   output logic [31:0] stall_conflict_count,
   output logic [31:0] stall_slot_count,
   output logic [31:0] stall_buffer_count,
-  output logic [31:0] jobs_done_count
+  output logic [31:0] jobs_done_count,
+  output logic [31:0] skipped_jobs_count
 );
 
   logic [3:0] jobs_in_flight_q;
@@ -125,4 +127,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst || counter_clear[7]) begin
+      skipped_jobs_count <= 32'd0;
+    end else if (job_skipped) begin
+      skipped_jobs_count <= skipped_jobs_count + 32'd1;
+    end
+  end
+
 endmodule
--- a/rtl/spinebill_rast.sv
+++ b/rtl/spinebill_rast.sv
@@ -60,7 +60,7 @@
   logic die_ack;
   logic [127:0] die_rdata;
   logic [3:0] error_clear;
-  logic [6:0] counter_clear;
+  logic [7:0] counter_clear;
   logic status_busy;
   logic [3:0] error_bits;
   logic [15:0] drop_table_count;
@@ -70,6 +70,7 @@
   logic [31:0] stall_slot_count;
   logic [31:0] stall_buffer_count;
   logic [31:0] jobs_done_count;
+  logic [31:0] skipped_jobs_count;
 
   // Stall copies
   logic conflict_next;
@@ -106,6 +107,7 @@
   logic [15:0] lookup_tile;
   logic [21:0] lookup_band;
   logic [127:0] lookup_entry;
+  logic job_skipped;
 
   // Transform to setup
   logic panel_valid;
@@ -113,6 +115,7 @@
   logic panel_last;
   logic panel_empty;
   logic panel_rule;
+  logic panel_skip;
   logic signed [27:0] panel_x0;
   logic signed [27:0] panel_y0;
   logic signed [27:0] panel_x1;
@@ -270,6 +273,7 @@
     .stall_slot     (stall_slot_count),
     .stall_buffer   (stall_buffer_count),
     .jobs_done      (jobs_done_count),
+    .skipped_jobs   (skipped_jobs_count),
     .error_clear    (error_clear),
     .counter_clear  (counter_clear)
   );
@@ -287,6 +291,7 @@
     .conflict_cycle       (conflict_cycle),
     .slot_wait            (slot_wait),
     .buffer_wait          (buffer_wait),
+    .job_skipped          (job_skipped),
     .error_clear          (error_clear),
     .counter_clear        (counter_clear),
     .status_busy          (status_busy),
@@ -297,7 +302,8 @@
     .stall_conflict_count (stall_conflict_count),
     .stall_slot_count     (stall_slot_count),
     .stall_buffer_count   (stall_buffer_count),
-    .jobs_done_count      (jobs_done_count)
+    .jobs_done_count      (jobs_done_count),
+    .skipped_jobs_count   (skipped_jobs_count)
   );
 
   // Front stall copies
@@ -368,7 +374,8 @@
     .out_vertices (lookup_vertices),
     .out_tile     (lookup_tile),
     .out_band     (lookup_band),
-    .out_entry    (lookup_entry)
+    .out_entry    (lookup_entry),
+    .job_skipped  (job_skipped)
   );
 
   sram_256x128 u_die_table (
@@ -399,6 +406,7 @@
     .out_last    (panel_last),
     .out_empty   (panel_empty),
     .out_rule    (panel_rule),
+    .out_skip    (panel_skip),
     .out_x0      (panel_x0),
     .out_y0      (panel_y0),
     .out_x1      (panel_x1),
@@ -418,6 +426,7 @@
     .in_last             (panel_last),
     .in_empty            (panel_empty),
     .in_rule             (panel_rule),
+    .in_skip             (panel_skip),
     .in_x0               (panel_x0),
     .in_y0               (panel_y0),
     .in_x1               (panel_x1),
--- a/rtl/transform.sv
+++ b/rtl/transform.sv
@@ -17,6 +17,7 @@
   output logic                out_last,
   output logic                out_empty,
   output logic                out_rule,
+  output logic                out_skip,
   output logic signed [27:0]  out_x0,
   output logic signed [27:0]  out_y0,
   output logic signed [27:0]  out_x1,
@@ -152,6 +153,7 @@
   logic signed [23:0] translation_x;
   logic signed [23:0] translation_y;
   logic               job_rule;
+  logic               job_skip;
 
   clock_gate u_coefficient_gate (
     .clk         (clk),
@@ -168,6 +170,7 @@
     translation_x <= in_entry[87:64];
     translation_y <= in_entry[111:88];
     job_rule      <= in_entry[112];
+    job_skip      <= in_entry[113];
   end
 
   // Input stage
@@ -214,6 +217,7 @@
     out_last  <= input_last;
     out_empty <= input_empty;
     out_rule  <= job_rule;
+    out_skip  <= job_skip;
   end
 
   // Negate band and tile offsets once per job, in time for the first output
