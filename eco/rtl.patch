--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -6,6 +6,8 @@
   input  logic test_mode,
   output logic cfg_clk,
   output logic core_rst,
+  output logic core_rst_early,
+  output logic cfg_low,
   output logic cfg_rst
 );
 
@@ -13,17 +15,25 @@
   logic divider_q;
 
   // Synchronize the core reset
-  reset_sync u_core_reset_sync (
+  // The core takes the reset three stages after the second, so that the
+  // register block sees it early enough to hold its registered readies low
+  // at every cfg_clk edge at which the core is in reset.
+  reset_sync #(
+    .STAGES (5)
+  ) u_core_reset_sync (
     .clk           (core_clk),
     .reset_n_async (core_rst_n),
     .reset         (core_rst),
+    .early_reset   (core_rst_early),
     .released      (core_rst_released)
   );
 
   // Divide by two, also during reset
-  // The divider starts from a known phase in the first cycle after the core
-  // reset, so that the cfg domain leaves its own reset on edges of known
-  // phase.
+  // The divider takes a known phase as the core reset leaves the second
+  // synchronizer stage, so that the cfg domain leaves its own reset on edges
+  // of known phase. A pulse that held that stage for fewer than three cycles
+  // leaves the phase alone, because the longer cfg_clk cycle would then
+  // carry a register access granted before the pulse into the core reset.
   always_ff @(posedge core_clk) begin
     if (core_rst_released) begin
       divider_q <= 1'b0;
@@ -32,6 +42,18 @@
     end
   end
 
+  // Track the cfg_clk phase as data
+  // This flop is high while cfg_clk is low. It is kept inverted against the
+  // divider so that synthesis does not merge the two, because the clock net
+  // must not be used as data.
+  always_ff @(posedge core_clk) begin
+    if (core_rst_released) begin
+      cfg_low <= 1'b1;
+    end else begin
+      cfg_low <= ~cfg_low;
+    end
+  end
+
   // Select core_clk in test mode
   clock_mux u_cfg_clock_mux (
     .clk0    (divider_q),
@@ -45,6 +67,7 @@
     .clk           (cfg_clk),
     .reset_n_async (cfg_rst_n),
     .reset         (cfg_rst),
+    .early_reset   (),
     .released      ()
   );
 
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -4,7 +4,9 @@
 ) (
   input  logic         clk,
   input  logic         rst,
-  input  logic         core_rst,
+  input  logic         core_clk,
+  input  logic         cfg_low,
+  input  logic         core_rst_early,
 
   // AXI4-Lite slave
   input  logic [15:0]  csr_awaddr,
@@ -46,8 +48,9 @@
   input  logic [31:0]  stall_slot,
   input  logic [31:0]  stall_buffer,
   input  logic [31:0]  jobs_done,
+  input  logic [31:0]  skipped_jobs,
   output logic [3:0]   error_clear,
-  output logic [6:0]   counter_clear
+  output logic [7:0]   counter_clear
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -58,7 +61,7 @@
   localparam logic [9:0] WORD_STATUS        = 10'd2;
   localparam logic [9:0] WORD_ERROR         = 10'd3;
   localparam logic [9:0] WORD_FIRST_COUNTER = 10'd4;
-  localparam logic [9:0] WORD_LAST_COUNTER  = 10'd10;
+  localparam logic [9:0] WORD_LAST_COUNTER  = 10'd11;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -84,6 +87,10 @@
   logic is_write_q;
   logic [1:0] response_q;
   logic [31:0] staging_q [4];
+  logic [31:0] core_data;
+  logic [31:0] core_data_q;
+  logic core_rst_view;
+  logic die_ack_view;
   logic [31:0] register_data;
   logic [31:0] strobed_band_x;
   logic [31:0] strobed_staging;
@@ -91,7 +98,6 @@
   logic aw_core;
   logic ar_core;
   logic latched_mapped;
-  logic latched_core;
   logic latched_die;
   logic [9:0] latched_word;
   logic [1:0] latched_die_word;
@@ -109,7 +115,6 @@
   assign ar_core = address_core(csr_araddr);
 
   assign latched_mapped = address_mapped(address_q);
-  assign latched_core = address_core(address_q);
   assign latched_die = address_q[15:12] == 4'h1;
   assign latched_word = address_q[11:2];
   assign latched_die_word = address_q[3:2];
@@ -124,21 +129,43 @@
     end
   end
 
+  // Select core read data
+  always_comb begin
+    case (latched_word)
+      WORD_STATUS: core_data = {31'b0, status_busy};
+      WORD_ERROR:  core_data = {28'b0, error_bits};
+      10'd4:       core_data = {16'b0, drop_table};
+      10'd5:       core_data = {16'b0, drop_active};
+      10'd6:       core_data = {16'b0, discard_beats};
+      10'd7:       core_data = stall_conflict;
+      10'd8:       core_data = stall_slot;
+      10'd9:       core_data = stall_buffer;
+      10'd10:      core_data = jobs_done;
+      10'd11:      core_data = skipped_jobs;
+      default:     core_data = 32'b0;
+    endcase
+  end
+
+  // Sample core state while cfg_clk is high
+  // These core_clk flops load only at the edges between cfg_clk rising edges,
+  // so that a cfg_clk edge takes the same values in simulation as in the
+  // chip. The reset level comes from the second synchronizer stage, so that
+  // core_rst_view is high at a cfg_clk edge exactly when the core is in reset
+  // at the next one.
+  always_ff @(posedge core_clk) begin
+    if (!cfg_low) begin
+      core_rst_view <= core_rst_early;
+      die_ack_view <= die_ack;
+      core_data_q <= core_data;
+    end
+  end
+
   // Select register read data
   always_comb begin
     case (latched_word)
-      WORD_ID:     register_data = {16'h5342, 8'h01, 8'(FILL_COLUMNS)};
+      WORD_ID:     register_data = {16'h5342, 8'h02, 8'(FILL_COLUMNS)};
       WORD_BAND_X: register_data = band_x_word;
-      WORD_STATUS: register_data = {31'b0, status_busy};
-      WORD_ERROR:  register_data = {28'b0, error_bits};
-      10'd4:       register_data = {16'b0, drop_table};
-      10'd5:       register_data = {16'b0, drop_active};
-      10'd6:       register_data = {16'b0, discard_beats};
-      10'd7:       register_data = stall_conflict;
-      10'd8:       register_data = stall_slot;
-      10'd9:       register_data = stall_buffer;
-      10'd10:      register_data = jobs_done;
-      default:     register_data = 32'b0;
+      default:     register_data = core_data_q;
     endcase
   end
 
@@ -154,20 +181,20 @@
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
-          if (csr_awvalid && csr_wvalid && !(aw_core && core_rst)) begin
+          if (csr_awvalid && csr_wvalid && !(aw_core && core_rst_view)) begin
             awready_q <= 1'b1;
             wready_q <= 1'b1;
             state_q <= WRITE_ACCEPT;
-          end else if (csr_arvalid && !(ar_core && core_rst)) begin
+          end else if (csr_arvalid && !(ar_core && core_rst_view)) begin
             arready_q <= 1'b1;
             state_q <= READ_ACCEPT;
           end
@@ -183,10 +210,13 @@
           state_q <= WRITE_EXECUTE;
         end
 
+        // Refuse a die table access that would meet a core reset
+        // core_rst_view high here means that the core is in reset at the next
+        // cfg_clk edge, so die_req is not raised into the reset.
         WRITE_EXECUTE: begin
           response_q <= RESP_OKAY;
           state_q <= WRITE_RESPONSE;
-          if (!latched_mapped || (latched_core && core_rst)) begin
+          if (!latched_mapped || (latched_die && (latched_die_word == 2'd3) && core_rst_view)) begin
             response_q <= RESP_SLVERR;
           end else if (latched_die) begin
             staging_q[latched_die_word] <= strobed_staging;
@@ -217,7 +247,7 @@
           response_q <= RESP_OKAY;
           csr_rdata <= register_data;
           state_q <= READ_RESPONSE;
-          if (!latched_mapped || (latched_core && core_rst)) begin
+          if (!latched_mapped || (latched_die && core_rst_view)) begin
             response_q <= RESP_SLVERR;
             csr_rdata <= 32'b0;
           end else if (latched_die) begin
@@ -228,23 +258,26 @@
           end
         end
 
+        // Take die_rdata with the acknowledge
+        // die_rdata loads once per access, at the edge at which die_ack
+        // rises, and holds until die_req rises again.
         DIE_WAIT: begin
-          if (core_rst) begin
+          if (die_ack_view) begin
             die_req <= 1'b0;
-            response_q <= RESP_SLVERR;
-            csr_rdata <= 32'b0;
+            csr_rdata <= die_rdata[32*latched_die_word +: 32];
             state_q <= DIE_RELEASE;
-          end else if (die_ack) begin
+          end else if (core_rst_view) begin
             die_req <= 1'b0;
-            csr_rdata <= die_rdata[32*latched_die_word +: 32];
+            response_q <= RESP_SLVERR;
+            csr_rdata <= 32'b0;
             state_q <= DIE_RELEASE;
           end
         end
 
         DIE_RELEASE: begin
-          if ((!die_ack || core_rst) && is_write_q) begin
+          if ((!die_ack_view || core_rst_view) && is_write_q) begin
             state_q <= WRITE_RESPONSE;
-          end else if (!die_ack || core_rst) begin
+          end else if (!die_ack_view || core_rst_view) begin
             state_q <= READ_RESPONSE;
           end
         end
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
@@ -202,7 +203,6 @@
   logic [8:0]         multiply_ja;
   logic [9:0]         multiply_count;
   logic [25:0]        multiply_t;
-  logic               multiply_slope_overflow;
   logic               accumulate_clk;
   logic [51:0]        accumulate_sum;
   logic [51:0]        accumulate_carry;
@@ -216,19 +216,18 @@
   );
 
   always_ff @(posedge multiply_clk) begin
-    multiply_start          <= span_start;
-    multiply_last           <= span_last;
-    multiply_rule           <= span_rule;
-    multiply_active         <= span_active;
-    multiply_dir            <= span_dir;
-    multiply_xt             <= span_xt;
-    multiply_dx_negative    <= span_dx_negative;
-    multiply_dx_magnitude   <= span_dx_magnitude;
-    multiply_dy             <= span_dy;
-    multiply_ja             <= span_ja;
-    multiply_count          <= span_count;
-    multiply_t              <= span_t;
-    multiply_slope_overflow <= {10'd0, span_dx_magnitude[25:10]} >= span_dy;
+    multiply_start        <= span_start;
+    multiply_last         <= span_last;
+    multiply_rule         <= span_rule;
+    multiply_active       <= span_active;
+    multiply_dir          <= span_dir;
+    multiply_xt           <= span_xt;
+    multiply_dx_negative  <= span_dx_negative;
+    multiply_dx_magnitude <= span_dx_magnitude;
+    multiply_dy           <= span_dy;
+    multiply_ja           <= span_ja;
+    multiply_count        <= span_count;
+    multiply_t            <= span_t;
   end
 
   clock_gate u_accumulate_gate (
@@ -284,7 +283,7 @@
   assign product = accumulate_sum + accumulate_carry;
 
   // Divide 4096 * |dX| * t by dY for 38 quotient bits and 8192 * |dX| by dY
-  // for 23, one restoring step per cycle over the next ten stages
+  // for 39, one restoring step per cycle over the next ten stages
 
   typedef struct packed {
     logic               start;
@@ -293,7 +292,6 @@
     logic               active;
     logic               dir;
     logic               dx_negative;
-    logic               slope_overflow;
     logic signed [27:0] xt;
     logic [8:0]         ja;
     logic [9:0]         count;
@@ -311,6 +309,9 @@
   logic [22:0]  slope_quotient [10];
   logic [25:0]  slope_next_remainder [10];
   logic [22:0]  slope_next_quotient [10];
+  logic [15:0]  slope_high [10];
+  logic [16:0]  high_next_remainder [4];
+  logic [15:0]  high_next_quotient [4];
 
   for (genvar k = 0; k < 10; k++) begin : g_divide
     logic         side_clk;
@@ -325,8 +326,8 @@
       assign previous_valid        = multiply_valid;
       assign previous_side         = {multiply_start, multiply_last, multiply_rule,
                                       multiply_active, multiply_dir, multiply_dx_negative,
-                                      multiply_slope_overflow, multiply_xt, multiply_ja,
-                                      multiply_count, multiply_dy, multiply_dx_magnitude};
+                                      multiply_xt, multiply_ja, multiply_count,
+                                      multiply_dy, multiply_dx_magnitude};
       assign crossing_in_remainder = product[51:26];
       assign crossing_in_quotient  = {product[25:0], 12'd0};
     end else begin : g_later
@@ -358,17 +359,63 @@
       .next_quotient  (crossing_next_quotient[k])
     );
 
-    // Divide for the slope in the last six stages, 23 steps in all
+    // Divide |dX| / 1024 by dY in the first four stages, 16 steps in all, for
+    // the slope bits from 2^23 up
+    if (k < 4) begin : g_high
+      logic [16:0] high_in_remainder;
+      logic [15:0] high_in_quotient;
+      logic [16:0] high_divisor;
+
+      if (k == 0) begin : g_high_first
+        assign high_in_remainder = 17'd0;
+        assign high_in_quotient  = multiply_dx_magnitude[25:10];
+      end else begin : g_high_later
+        assign high_in_remainder = high_next_remainder[k-1];
+        assign high_in_quotient  = high_next_quotient[k-1];
+      end
+
+      // A dY of 2^17 or more exceeds every 16-bit dividend, as 2^17 - 1 does,
+      // so the divider stays 17 bits wide
+      assign high_divisor = (side.dy[25:17] != 9'd0) ? 17'h1ffff : side.dy[16:0];
+
+      divider #(
+        .DIVISOR_WIDTH  (17),
+        .QUOTIENT_WIDTH (16),
+        .LOAD_PHASE     (3),
+        .LAST_PHASE     (2)
+      ) u_high (
+        .clk            (clk),
+        .rst            (rst),
+        .scan_en        (scan_en),
+        .stall          (stall),
+        .in_valid       (previous_valid),
+        .valid          (divide_valid[k]),
+        .in_remainder   (high_in_remainder),
+        .in_quotient    (high_in_quotient),
+        .divisor        (high_divisor),
+        .remainder      (),
+        .quotient       (),
+        .next_remainder (high_next_remainder[k]),
+        .next_quotient  (high_next_quotient[k])
+      );
+    end
+
+    // Divide for the slope bits below 2^23 in the last six stages, 23 steps
+    // in all, and carry the upper bits beside them
     if (k >= 4) begin : g_slope
       logic [25:0] slope_in_remainder;
       logic [22:0] slope_in_quotient;
+      logic [15:0] high_in;
+      logic [15:0] high;
 
       if (k == 4) begin : g_slope_first
-        assign slope_in_remainder = {10'd0, previous_side.dx[25:10]};
+        assign slope_in_remainder = {9'd0, high_next_remainder[3]};
         assign slope_in_quotient  = {previous_side.dx[9:0], 13'd0};
+        assign high_in            = high_next_quotient[3];
       end else begin : g_slope_later
         assign slope_in_remainder = slope_next_remainder[k-1];
         assign slope_in_quotient  = slope_next_quotient[k-1];
+        assign high_in            = slope_high[k-1];
       end
 
       divider #(
@@ -391,11 +438,18 @@
         .next_remainder (slope_next_remainder[k]),
         .next_quotient  (slope_next_quotient[k])
       );
+
+      always_ff @(posedge side_clk) begin
+        high <= high_in;
+      end
+
+      assign slope_high[k] = high;
     end else begin : g_no_slope
       assign slope_remainder[k]      = 26'd0;
       assign slope_quotient[k]       = 23'd0;
       assign slope_next_remainder[k] = 26'd0;
       assign slope_next_quotient[k]  = 23'd0;
+      assign slope_high[k]           = 16'd0;
     end
 
     clock_gate u_side_gate (
@@ -434,37 +488,23 @@
   logic               origin_rule;
   logic               origin_active;
   logic               origin_dir;
+  logic               origin_rising;
   logic [8:0]         origin_ja;
   logic [9:0]         origin_count;
   logic signed [40:0] origin_xa;
   logic signed [22:0] origin_slope;
-  logic [22:0]        origin_slope_magnitude;
+  logic [38:0]        origin_slope_magnitude;
 
   divide_side_t       quotient_side;
   logic [40:0]        quotient_extended;
   logic               quotient_round;
-  logic [22:0]        truncated;
-  logic               saturated;
-  logic [22:0]        magnitude;
+  logic [38:0]        magnitude;
 
   // Round the quotient toward minus infinity for negative dX
   assign quotient_side     = divide_side[9];
   assign quotient_extended = {3'd0, crossing_quotient[9]};
   assign quotient_round    = quotient_side.dx_negative && (crossing_remainder[9] == 26'd0);
-
-  // Clamp m to [-2^22, 2^22 - 1] as magnitude
-  assign truncated = slope_quotient[9];
-  assign saturated = quotient_side.slope_overflow || truncated[22];
-
-  always_comb begin
-    if (!saturated) begin
-      magnitude = truncated;
-    end else if (quotient_side.dx_negative) begin
-      magnitude = 23'h400000;
-    end else begin
-      magnitude = 23'h3fffff;
-    end
-  end
+  assign magnitude         = {slope_high[9], slope_quotient[9]};
 
   clock_gate u_origin_gate (
     .clk         (clk),
@@ -473,47 +513,51 @@
     .gated_clk   (origin_clk)
   );
 
+  // Keep the low 23 bits of m for the entry. A slope of 2^22 or more crosses
+  // the band in one step, so its run has one sub-scanline and is never
+  // stepped, and its first crossing needs m only modulo 2^22.
   always_ff @(posedge origin_clk) begin
     origin_start           <= quotient_side.start;
     origin_last            <= quotient_side.last;
     origin_rule            <= quotient_side.rule;
     origin_active          <= quotient_side.active;
     origin_dir             <= quotient_side.dir;
+    origin_rising          <= !quotient_side.dx_negative;
     origin_ja              <= quotient_side.ja;
     origin_count           <= quotient_side.count;
     origin_xa              <= (41'(quotient_side.xt) <<< 12)
                             + (quotient_side.dx_negative ? ~quotient_extended : quotient_extended)
                             + 41'(quotient_round);
-    origin_slope           <= quotient_side.dx_negative ? -magnitude : magnitude;
+    origin_slope           <= quotient_side.dx_negative ? -magnitude[22:0] : magnitude[22:0];
     origin_slope_magnitude <= magnitude;
   end
 
   // Divide the distances to the band edges by |m|, quotients saturating at
   // 512. The distances are formed in phase 0 of the origin stage, checked
   // for overflow in phase 1, and divided over nine steps in three stages.
+  // X(k) enters the band at the entry limit and leaves it at the exit limit.
+  // The exit divisions take the whole of |m|, the entry divisions its low 23
+  // bits, which are exact below 2^22.
 
-  logic               rising;
-  logic signed [41:0] left_distance;
-  logic signed [41:0] right_distance;
+  logic signed [41:0] entry_distance;
+  logic signed [41:0] exit_distance;
   logic               distance_clk;
-  logic               origin_left_none;
-  logic               origin_left_far;
-  logic               origin_right_none;
-  logic               origin_right_far;
-  logic [22:0]        origin_left_remainder;
-  logic [22:0]        origin_right_remainder;
+  logic               origin_entry_none;
+  logic               origin_entry_far;
+  logic               origin_exit_none;
+  logic               origin_exit_far;
+  logic [22:0]        origin_entry_remainder;
+  logic [38:0]        origin_exit_remainder;
 
   // For a rising X(k) the first k at or past a limit is floor((limit - 1 - Xa) / m) + 1,
   // for a falling X(k) the first k below it is floor((Xa - limit) / |m|) + 1
-  assign rising = !origin_slope[22];
-
   always_comb begin
-    if (rising) begin
-      left_distance  = LEFT_LIMIT - 42'sd1 - 42'(origin_xa);
-      right_distance = RIGHT_LIMIT - 42'sd1 - 42'(origin_xa);
+    if (origin_rising) begin
+      entry_distance = LEFT_LIMIT - 42'sd1 - 42'(origin_xa);
+      exit_distance  = RIGHT_LIMIT - 42'sd1 - 42'(origin_xa);
     end else begin
-      left_distance  = 42'(origin_xa) - LEFT_LIMIT;
-      right_distance = 42'(origin_xa) - RIGHT_LIMIT;
+      entry_distance = 42'(origin_xa) - RIGHT_LIMIT;
+      exit_distance  = 42'(origin_xa) - LEFT_LIMIT;
     end
   end
 
@@ -527,71 +571,71 @@
   // Set the flags in phase 0 and add the overflow in phase 1
   always_ff @(posedge distance_clk) begin
     if (overflow_phase) begin
-      origin_left_far  <= origin_left_far || (origin_left_remainder >= origin_slope_magnitude);
-      origin_right_far <= origin_right_far || (origin_right_remainder >= origin_slope_magnitude);
+      origin_entry_far <= origin_entry_far || (origin_entry_remainder >= origin_slope_magnitude[22:0]);
+      origin_exit_far  <= origin_exit_remainder >= origin_slope_magnitude;
     end else begin
-      origin_left_none  <= left_distance[41];
-      origin_left_far   <= !left_distance[41] && (left_distance[40:31] != 10'd0);
-      origin_right_none <= right_distance[41];
-      origin_right_far  <= !right_distance[41] && (right_distance[40:31] != 10'd0);
+      origin_entry_none <= entry_distance[41];
+      origin_entry_far  <= !entry_distance[41] && (entry_distance[40:31] != 10'd0);
+      origin_exit_none  <= exit_distance[41];
     end
   end
 
-  logic [22:0] bound_left_next_remainder;
-  logic [8:0]  bound_left_next_quotient;
-  logic [22:0] bound_right_next_remainder;
-  logic [8:0]  bound_right_next_quotient;
-  logic [22:0] origin_left_next_remainder;
-  logic [8:0]  origin_left_next_quotient;
-  logic [22:0] origin_right_next_remainder;
-  logic [8:0]  origin_right_next_quotient;
-  logic [8:0]  left_quotient;
-  logic [8:0]  right_quotient;
+  logic [22:0] bound_entry_next_remainder;
+  logic [8:0]  bound_entry_next_quotient;
+  logic [38:0] bound_exit_next_remainder;
+  logic [8:0]  bound_exit_next_quotient;
+  logic [22:0] origin_entry_next_remainder;
+  logic [8:0]  origin_entry_next_quotient;
+  logic [38:0] origin_exit_next_remainder;
+  logic [8:0]  origin_exit_next_quotient;
+  logic [8:0]  entry_quotient;
+  logic [8:0]  exit_quotient;
+  logic [38:0] exit_remainder;
   logic        bound_valid;
   logic        limit_valid;
-  logic [22:0] bound_slope_magnitude;
-  logic [22:0] limit_slope_magnitude;
+  logic [38:0] bound_slope_magnitude;
+  logic [38:0] limit_slope_magnitude;
 
   divider #(
     .DIVISOR_WIDTH  (23),
     .QUOTIENT_WIDTH (9),
     .LOAD_PHASE     (0),
     .LAST_PHASE     (2)
-  ) u_origin_left (
+  ) u_origin_entry (
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
     .stall          (stall),
     .in_valid       (origin_valid),
     .valid          (origin_valid),
-    .in_remainder   ({1'b0, left_distance[30:9]}),
-    .in_quotient    (left_distance[8:0]),
-    .divisor        (origin_slope_magnitude),
-    .remainder      (origin_left_remainder),
+    .in_remainder   ({1'b0, entry_distance[30:9]}),
+    .in_quotient    (entry_distance[8:0]),
+    .divisor        (origin_slope_magnitude[22:0]),
+    .remainder      (origin_entry_remainder),
     .quotient       (),
-    .next_remainder (origin_left_next_remainder),
-    .next_quotient  (origin_left_next_quotient)
+    .next_remainder (origin_entry_next_remainder),
+    .next_quotient  (origin_entry_next_quotient)
   );
 
   divider #(
-    .DIVISOR_WIDTH  (23),
+    .DIVISOR_WIDTH  (39),
     .QUOTIENT_WIDTH (9),
     .LOAD_PHASE     (0),
     .LAST_PHASE     (2)
-  ) u_origin_right (
+  ) u_origin_exit (
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
     .stall          (stall),
     .in_valid       (origin_valid),
     .valid          (origin_valid),
-    .in_remainder   ({1'b0, right_distance[30:9]}),
-    .in_quotient    (right_distance[8:0]),
+    .in_remainder   ({7'd0, exit_distance[40:9]}),
+    .in_quotient    (exit_distance[8:0]),
     .divisor        (origin_slope_magnitude),
-    .remainder      (origin_right_remainder),
+    .remainder      (origin_exit_remainder),
     .quotient       (),
-    .next_remainder (origin_right_next_remainder),
-    .next_quotient  (origin_right_next_quotient)
+    .next_remainder (origin_exit_next_remainder),
+    .next_quotient  (origin_exit_next_quotient)
   );
 
   divider #(
@@ -599,41 +643,41 @@
     .QUOTIENT_WIDTH (9),
     .LOAD_PHASE     (3),
     .LAST_PHASE     (2)
-  ) u_bound_left (
+  ) u_bound_entry (
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
     .stall          (stall),
     .in_valid       (origin_valid),
     .valid          (bound_valid),
-    .in_remainder   (origin_left_next_remainder),
-    .in_quotient    (origin_left_next_quotient),
-    .divisor        (bound_slope_magnitude),
+    .in_remainder   (origin_entry_next_remainder),
+    .in_quotient    (origin_entry_next_quotient),
+    .divisor        (bound_slope_magnitude[22:0]),
     .remainder      (),
     .quotient       (),
-    .next_remainder (bound_left_next_remainder),
-    .next_quotient  (bound_left_next_quotient)
+    .next_remainder (bound_entry_next_remainder),
+    .next_quotient  (bound_entry_next_quotient)
   );
 
   divider #(
-    .DIVISOR_WIDTH  (23),
+    .DIVISOR_WIDTH  (39),
     .QUOTIENT_WIDTH (9),
     .LOAD_PHASE     (3),
     .LAST_PHASE     (2)
-  ) u_bound_right (
+  ) u_bound_exit (
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
     .stall          (stall),
     .in_valid       (origin_valid),
     .valid          (bound_valid),
-    .in_remainder   (origin_right_next_remainder),
-    .in_quotient    (origin_right_next_quotient),
+    .in_remainder   (origin_exit_next_remainder),
+    .in_quotient    (origin_exit_next_quotient),
     .divisor        (bound_slope_magnitude),
     .remainder      (),
     .quotient       (),
-    .next_remainder (bound_right_next_remainder),
-    .next_quotient  (bound_right_next_quotient)
+    .next_remainder (bound_exit_next_remainder),
+    .next_quotient  (bound_exit_next_quotient)
   );
 
   // The last stage takes two steps and holds the quotient in phases 2 and 3
@@ -642,39 +686,39 @@
     .QUOTIENT_WIDTH (9),
     .LOAD_PHASE     (3),
     .LAST_PHASE     (1)
-  ) u_limit_left (
+  ) u_limit_entry (
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
     .stall          (stall),
     .in_valid       (bound_valid),
     .valid          (limit_valid),
-    .in_remainder   (bound_left_next_remainder),
-    .in_quotient    (bound_left_next_quotient),
-    .divisor        (limit_slope_magnitude),
+    .in_remainder   (bound_entry_next_remainder),
+    .in_quotient    (bound_entry_next_quotient),
+    .divisor        (limit_slope_magnitude[22:0]),
     .remainder      (),
-    .quotient       (left_quotient),
+    .quotient       (entry_quotient),
     .next_remainder (),
     .next_quotient  ()
   );
 
   divider #(
-    .DIVISOR_WIDTH  (23),
+    .DIVISOR_WIDTH  (39),
     .QUOTIENT_WIDTH (9),
     .LOAD_PHASE     (3),
     .LAST_PHASE     (1)
-  ) u_limit_right (
+  ) u_limit_exit (
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
     .stall          (stall),
     .in_valid       (bound_valid),
     .valid          (limit_valid),
-    .in_remainder   (bound_right_next_remainder),
-    .in_quotient    (bound_right_next_quotient),
+    .in_remainder   (bound_exit_next_remainder),
+    .in_quotient    (bound_exit_next_quotient),
     .divisor        (limit_slope_magnitude),
-    .remainder      (),
-    .quotient       (right_quotient),
+    .remainder      (exit_remainder),
+    .quotient       (exit_quotient),
     .next_remainder (),
     .next_quotient  ()
   );
@@ -692,10 +736,10 @@
   logic [9:0]         bound_count;
   logic [21:0]        bound_xa;
   logic signed [22:0] bound_slope;
-  logic               bound_left_none;
-  logic               bound_left_far;
-  logic               bound_right_none;
-  logic               bound_right_far;
+  logic               bound_entry_none;
+  logic               bound_entry_far;
+  logic               bound_exit_none;
+  logic               bound_exit_far;
 
   clock_gate u_bound_gate (
     .clk         (clk),
@@ -710,16 +754,16 @@
     bound_rule            <= origin_rule;
     bound_active          <= origin_active;
     bound_dir             <= origin_dir;
-    bound_rising          <= rising;
+    bound_rising          <= origin_rising;
     bound_ja              <= origin_ja;
     bound_count           <= origin_count;
     bound_xa              <= origin_xa[21:0];
     bound_slope           <= origin_slope;
     bound_slope_magnitude <= origin_slope_magnitude;
-    bound_left_none       <= origin_left_none;
-    bound_left_far        <= origin_left_far;
-    bound_right_none      <= origin_right_none;
-    bound_right_far       <= origin_right_far;
+    bound_entry_none      <= origin_entry_none;
+    bound_entry_far       <= origin_entry_far;
+    bound_exit_none       <= origin_exit_none;
+    bound_exit_far        <= origin_exit_far;
   end
 
   // Carry the record through the limit stage
@@ -731,14 +775,15 @@
   logic               limit_active;
   logic               limit_dir;
   logic               limit_rising;
+  logic               limit_saturated;
   logic [8:0]         limit_ja;
   logic [9:0]         limit_count;
   logic [21:0]        limit_xa;
   logic signed [22:0] limit_slope;
-  logic               limit_left_none;
-  logic               limit_left_far;
-  logic               limit_right_none;
-  logic               limit_right_far;
+  logic               limit_entry_none;
+  logic               limit_entry_far;
+  logic               limit_exit_none;
+  logic               limit_exit_far;
 
   clock_gate u_limit_gate (
     .clk         (clk),
@@ -759,10 +804,11 @@
     limit_xa              <= bound_xa;
     limit_slope           <= bound_slope;
     limit_slope_magnitude <= bound_slope_magnitude;
-    limit_left_none       <= bound_left_none;
-    limit_left_far        <= bound_left_far;
-    limit_right_none      <= bound_right_none;
-    limit_right_far       <= bound_right_far;
+    limit_saturated       <= bound_slope_magnitude[38:22] != 17'd0;
+    limit_entry_none      <= bound_entry_none;
+    limit_entry_far       <= bound_entry_far;
+    limit_exit_none       <= bound_exit_none;
+    limit_exit_far        <= bound_exit_far;
   end
 
   // Find where X(k) crosses the band edges
@@ -779,12 +825,14 @@
   logic [9:0]         cross_count;
   logic [21:0]        cross_xa;
   logic signed [22:0] cross_slope;
-  logic [9:0]         cross_left;
-  logic [9:0]         cross_right;
+  logic [9:0]         cross_entry;
+  logic [9:0]         cross_exit;
+  logic               exit_short;
 
   function automatic logic [9:0] first_past(input logic       none,
                                             input logic       far,
                                             input logic [8:0] quotient,
+                                            input logic       increment,
                                             input logic [9:0] count);
     logic [9:0] position;
 
@@ -794,11 +842,16 @@
     end else if (far) begin
       position = 10'd512;
     end else begin
-      position = {1'b0, quotient} + 10'd1;
+      position = {1'b0, quotient} + 10'(increment);
     end
     return (position > count) ? count : position;
   endfunction
 
+  // A slope of 2^22 or more steps across the whole band, so the entry is at
+  // the exit crossing or one before it. Take the entry from the exit division
+  // then, one step earlier where the exit remainder is below the band width.
+  assign exit_short = exit_remainder < 39'(RIGHT_LIMIT - LEFT_LIMIT);
+
   clock_gate u_cross_gate (
     .clk         (clk),
     .enable      (load && limit_valid),
@@ -817,8 +870,10 @@
     cross_count  <= limit_count;
     cross_xa     <= limit_xa;
     cross_slope  <= limit_slope;
-    cross_left   <= first_past(limit_left_none, limit_left_far, left_quotient, limit_count);
-    cross_right  <= first_past(limit_right_none, limit_right_far, right_quotient, limit_count);
+    cross_entry  <= limit_saturated
+                  ? first_past(limit_entry_none, limit_exit_far, exit_quotient, !exit_short, limit_count)
+                  : first_past(limit_entry_none, limit_entry_far, entry_quotient, 1'b1, limit_count);
+    cross_exit   <= first_past(limit_exit_none, limit_exit_far, exit_quotient, 1'b1, limit_count);
   end
 
   // Split the edge into steps and runs
@@ -855,21 +910,20 @@
   logic               add_at_top;
   logic [4:0]         next_winding;
 
-  // Order the parts by the direction of X(k)
+  // Place the left part by the direction of X(k)
   always_comb begin
     if (cross_rising) begin
       left_begin = 10'd0;
-      left_end   = cross_left;
-      band_begin = cross_left;
-      band_end   = cross_right;
+      left_end   = cross_entry;
     end else begin
-      left_begin = cross_left;
+      left_begin = cross_exit;
       left_end   = cross_count;
-      band_begin = cross_right;
-      band_end   = cross_left;
     end
   end
 
+  assign band_begin  = cross_entry;
+  assign band_end    = cross_exit;
+
   assign has_left    = cross_active && (left_end > left_begin);
   assign has_band    = cross_active && (band_end > band_begin);
   assign add_line    = {1'b0, cross_ja} + left_begin;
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
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,28 +1,35 @@
 // Reset synchronizer
-module reset_sync (
+module reset_sync #(
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic reset_n_async,
   output logic reset,
+  output logic early_reset,
   output logic released
 );
 
-  logic [1:0] stage_q;
-  logic       reset_q;
+  logic [STAGES-1:0] stage_q;
+  logic              reset_q;
 
-  // Shift the pin level through two flops
+  // Shift the pin level through the stages
   always_ff @(posedge clk) begin
-    stage_q <= {stage_q[0], reset_n_async};
+    stage_q <= {stage_q[STAGES-2:0], reset_n_async};
   end
 
-  assign reset = ~stage_q[1];
+  assign reset = ~stage_q[STAGES-1];
 
-  // Flag the first cycle out of reset
+  // Offer the level of the second stage
+  assign early_reset = ~stage_q[1];
+
+  // Flag the first cycle out of reset at the second stage
   // Taken after the second stage, because the first stage may only feed the
-  // second.
+  // second. With more stages, the flag also needs the reset in every later
+  // stage, so that a pulse shorter than the chain raises no flag.
   always_ff @(posedge clk) begin
-    reset_q <= reset;
+    reset_q <= early_reset;
   end
 
-  assign released = reset_q & ~reset;
+  assign released = reset_q & ~early_reset & ((stage_q >> 2) == '0);
 
 endmodule
--- a/rtl/spinebill_rast.sv
+++ b/rtl/spinebill_rast.sv
@@ -49,6 +49,8 @@
   // Clocks and resets
   logic cfg_clk;
   logic core_rst;
+  logic core_rst_early;
+  logic cfg_low;
   logic cfg_rst;
 
   // Register block
@@ -60,7 +62,7 @@
   logic die_ack;
   logic [127:0] die_rdata;
   logic [3:0] error_clear;
-  logic [6:0] counter_clear;
+  logic [7:0] counter_clear;
   logic status_busy;
   logic [3:0] error_bits;
   logic [15:0] drop_table_count;
@@ -70,6 +72,7 @@
   logic [31:0] stall_slot_count;
   logic [31:0] stall_buffer_count;
   logic [31:0] jobs_done_count;
+  logic [31:0] skipped_jobs_count;
 
   // Stall copies
   logic conflict_next;
@@ -106,6 +109,7 @@
   logic [15:0] lookup_tile;
   logic [21:0] lookup_band;
   logic [127:0] lookup_entry;
+  logic job_skipped;
 
   // Transform to setup
   logic panel_valid;
@@ -113,6 +117,7 @@
   logic panel_last;
   logic panel_empty;
   logic panel_rule;
+  logic panel_skip;
   logic signed [27:0] panel_x0;
   logic signed [27:0] panel_y0;
   logic signed [27:0] panel_x1;
@@ -219,13 +224,15 @@
 
   // Clocks and resets
   clock_reset u_clock_reset (
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .cfg_rst_n  (cfg_rst_n),
-    .test_mode  (test_mode),
-    .cfg_clk    (cfg_clk),
-    .core_rst   (core_rst),
-    .cfg_rst    (cfg_rst)
+    .core_clk       (core_clk),
+    .core_rst_n     (core_rst_n),
+    .cfg_rst_n      (cfg_rst_n),
+    .test_mode      (test_mode),
+    .cfg_clk        (cfg_clk),
+    .core_rst       (core_rst),
+    .core_rst_early (core_rst_early),
+    .cfg_low        (cfg_low),
+    .cfg_rst        (cfg_rst)
   );
 
   assign cfg_clk_out = cfg_clk;
@@ -236,7 +243,9 @@
   ) u_csr (
     .clk            (cfg_clk),
     .rst            (cfg_rst),
-    .core_rst       (core_rst),
+    .core_clk       (core_clk),
+    .cfg_low        (cfg_low),
+    .core_rst_early (core_rst_early),
     .csr_awaddr     (csr_awaddr),
     .csr_awvalid    (csr_awvalid),
     .csr_awready    (csr_awready),
@@ -270,6 +279,7 @@
     .stall_slot     (stall_slot_count),
     .stall_buffer   (stall_buffer_count),
     .jobs_done      (jobs_done_count),
+    .skipped_jobs   (skipped_jobs_count),
     .error_clear    (error_clear),
     .counter_clear  (counter_clear)
   );
@@ -287,6 +297,7 @@
     .conflict_cycle       (conflict_cycle),
     .slot_wait            (slot_wait),
     .buffer_wait          (buffer_wait),
+    .job_skipped          (job_skipped),
     .error_clear          (error_clear),
     .counter_clear        (counter_clear),
     .status_busy          (status_busy),
@@ -297,7 +308,8 @@
     .stall_conflict_count (stall_conflict_count),
     .stall_slot_count     (stall_slot_count),
     .stall_buffer_count   (stall_buffer_count),
-    .jobs_done_count      (jobs_done_count)
+    .jobs_done_count      (jobs_done_count),
+    .skipped_jobs_count   (skipped_jobs_count)
   );
 
   // Front stall copies
@@ -368,7 +380,8 @@
     .out_vertices (lookup_vertices),
     .out_tile     (lookup_tile),
     .out_band     (lookup_band),
-    .out_entry    (lookup_entry)
+    .out_entry    (lookup_entry),
+    .job_skipped  (job_skipped)
   );
 
   sram_256x128 u_die_table (
@@ -399,6 +412,7 @@
     .out_last    (panel_last),
     .out_empty   (panel_empty),
     .out_rule    (panel_rule),
+    .out_skip    (panel_skip),
     .out_x0      (panel_x0),
     .out_y0      (panel_y0),
     .out_x1      (panel_x1),
@@ -418,6 +432,7 @@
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
