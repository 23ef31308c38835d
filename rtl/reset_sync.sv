// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset,
  output logic released
);

  logic [1:0] stage_q;
  logic       reset_q;

  // Shift the pin level through two flops
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], reset_n_async};
  end

  assign reset = ~stage_q[1];

  // Flag the first cycle out of reset
  // Taken after the second stage, because the first stage may only feed the
  // second.
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign released = reset_q & ~reset;

endmodule
