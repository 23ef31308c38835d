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

  // One copy per front unit, so that each drives only its own unit's
  // enables. Each copy is a module of its own, because synthesis merges
  // equal flip-flops within a module even when they are marked keep.
  stall_register u_edge_in_stall (
    .clk           (clk),
    .rst           (rst),
    .conflict_next (conflict_next),
    .stall         (stall_edge_in)
  );

  stall_register u_die_table_stall (
    .clk           (clk),
    .rst           (rst),
    .conflict_next (conflict_next),
    .stall         (stall_die_table)
  );

  stall_register u_transform_stall (
    .clk           (clk),
    .rst           (rst),
    .conflict_next (conflict_next),
    .stall         (stall_transform)
  );

  stall_register u_edge_setup_stall (
    .clk           (clk),
    .rst           (rst),
    .conflict_next (conflict_next),
    .stall         (stall_edge_setup)
  );

endmodule
