// Die table port
module die_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_last,
  input  logic         in_empty,
  input  logic [95:0]  in_vertices,
  input  logic [7:0]   in_die,
  input  logic [15:0]  in_tile,
  input  logic [21:0]  in_band,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,
  input  logic         die_req,
  input  logic         die_write,
  input  logic [7:0]   die_index,
  input  logic [127:0] die_wdata,
  output logic         die_ack,
  output logic [127:0] die_rdata,
  output logic         out_valid,
  output logic         out_start,
  output logic         out_last,
  output logic         out_empty,
  output logic [95:0]  out_vertices,
  output logic [15:0]  out_tile,
  output logic [21:0]  out_band,
  output logic [127:0] out_entry
);

  logic start_read;
  logic held_start;
  logic register_access;
  logic access_pending;
  logic record_clk;
  logic response_clk;
  logic [1:0] phase;
  logic advance;

  // Move records in the last phase of every four unstalled cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else if (!stall) begin
      phase <= phase + 2'd1;
    end
  end

  assign advance = (phase == 2'd3) && !stall;

  // Read the entry as the start record enters this stage
  assign start_read = in_valid && in_start && advance;

  // Keep the entry on the read data for the four cycles of its start record
  assign held_start = out_valid && out_start;

  // Serve the register access once per request
  assign register_access = die_req && !die_ack && !access_pending && !start_read && !held_start;

  // Drive the table port
  always_comb begin
    ram_ce    = start_read || register_access;
    ram_we    = register_access && die_write;
    ram_addr  = start_read ? in_die : die_index;
    ram_wdata = die_wdata;
  end

  // Sequence the four-phase handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      die_ack        <= 1'b0;
    end else begin
      access_pending <= register_access;
      if (access_pending) begin
        die_ack <= 1'b1;
      end else if (!die_req) begin
        die_ack <= 1'b0;
      end
    end
  end

  // Capture the register read data
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_pending),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    die_rdata <= ram_rdata;
  end

  // Output record
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    out_start    <= in_start;
    out_last     <= in_last;
    out_empty    <= in_empty;
    out_vertices <= in_vertices;
    out_tile     <= in_tile;
    out_band     <= in_band;
  end

  // Pass the entry on with the start record
  assign out_entry = ram_rdata;

endmodule
