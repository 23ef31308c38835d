// Front stall copies
module stall_control (
  input  logic clk,
  input  logic rst,
  input  logic conflict_next,
  output logic stall_edge_in,
  output logic stall_die_table,
  output logic stall_transform,
  output logic stall_edge_setup
);

  // One copy per front unit, so that each drives only its own region's
  // enables; keep stops synthesis from merging the copies.
  (* keep *) logic edge_in_stall_q;
  (* keep *) logic die_table_stall_q;
  (* keep *) logic transform_stall_q;
  (* keep *) logic edge_setup_stall_q;

  // Register the conflict flag
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_in_stall_q <= 1'b0;
      die_table_stall_q <= 1'b0;
      transform_stall_q <= 1'b0;
      edge_setup_stall_q <= 1'b0;
    end else begin
      edge_in_stall_q <= conflict_next;
      die_table_stall_q <= conflict_next;
      transform_stall_q <= conflict_next;
      edge_setup_stall_q <= conflict_next;
    end
  end

  assign stall_edge_in = edge_in_stall_q;
  assign stall_die_table = die_table_stall_q;
  assign stall_transform = transform_stall_q;
  assign stall_edge_setup = edge_setup_stall_q;

endmodule
