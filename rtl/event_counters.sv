// Error bits and event counters
module event_counters (
  input  logic        clk,
  input  logic        rst,

  // Events
  input  logic        job_started,
  input  logic        job_done,
  input  logic [1:0]  drop_half,
  input  logic [1:0]  drop_row,
  input  logic        drop_active,
  input  logic        discard_beat,
  input  logic        conflict_cycle,
  input  logic        slot_wait,
  input  logic        buffer_wait,

  // Clears from the register block
  input  logic [3:0]  error_clear,
  input  logic [6:0]  counter_clear,

  // Values
  output logic        status_busy,
  output logic [3:0]  error_bits,
  output logic [15:0] drop_table_count,
  output logic [15:0] drop_active_count,
  output logic [15:0] discard_count,
  output logic [31:0] stall_conflict_count,
  output logic [31:0] stall_slot_count,
  output logic [31:0] stall_buffer_count,
  output logic [31:0] jobs_done_count
);

  logic [3:0] jobs_in_flight_q;
  logic [3:0] error_set;
  logic [1:0] bank_drop;
  logic [1:0] table_drops;
  logic [16:0] drop_table_sum;

  assign error_set = {discard_beat, drop_active, |drop_row, |drop_half};

  // Count drops of both banks
  assign bank_drop = drop_half | drop_row;
  assign table_drops = {1'b0, bank_drop[0]} + {1'b0, bank_drop[1]};
  assign drop_table_sum = {1'b0, drop_table_count} + {15'b0, table_drops};

  // Count jobs in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_in_flight_q <= 4'd0;
    end else if (job_started && !job_done) begin
      jobs_in_flight_q <= jobs_in_flight_q + 4'd1;
    end else if (job_done && !job_started) begin
      jobs_in_flight_q <= jobs_in_flight_q - 4'd1;
    end
  end

  assign status_busy = jobs_in_flight_q != 4'd0;

  // Hold sticky errors
  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= 4'b0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Count saturating events
  always_ff @(posedge clk) begin
    if (rst || counter_clear[0]) begin
      drop_table_count <= 16'd0;
    end else if (drop_table_sum[16]) begin
      drop_table_count <= 16'hffff;
    end else begin
      drop_table_count <= drop_table_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear[1]) begin
      drop_active_count <= 16'd0;
    end else if (drop_active && (drop_active_count != 16'hffff)) begin
      drop_active_count <= drop_active_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear[2]) begin
      discard_count <= 16'd0;
    end else if (discard_beat && (discard_count != 16'hffff)) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // Count wrapping events
  always_ff @(posedge clk) begin
    if (rst || counter_clear[3]) begin
      stall_conflict_count <= 32'd0;
    end else if (conflict_cycle) begin
      stall_conflict_count <= stall_conflict_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear[4]) begin
      stall_slot_count <= 32'd0;
    end else if (slot_wait) begin
      stall_slot_count <= stall_slot_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear[5]) begin
      stall_buffer_count <= 32'd0;
    end else if (buffer_wait) begin
      stall_buffer_count <= stall_buffer_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear[6]) begin
      jobs_done_count <= 32'd0;
    end else if (job_done) begin
      jobs_done_count <= jobs_done_count + 32'd1;
    end
  end

endmodule
