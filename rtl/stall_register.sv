// Stall flag copy
(* keep_hierarchy *)
module stall_register (
  input  logic clk,
  input  logic rst,
  input  logic conflict_next,
  output logic stall
);

  // Register the conflict flag
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= conflict_next;
    end
  end

endmodule
