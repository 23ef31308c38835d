// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset,
  output logic releasing
);

  logic [1:0] stage_q;

  // Shift the pin level through two flops
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], reset_n_async};
  end

  assign reset = ~stage_q[1];

  // Flag the last cycle in reset
  assign releasing = ~stage_q[1] & stage_q[0];

endmodule
