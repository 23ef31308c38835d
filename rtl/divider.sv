// Iterating divider stage
module divider #(
  parameter int DIVISOR_WIDTH  = 26,
  parameter int QUOTIENT_WIDTH = 38,
  parameter bit LOAD_STEP      = 1'b1
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic                      iterate,
  input  logic [DIVISOR_WIDTH-1:0]  in_remainder,
  input  logic [QUOTIENT_WIDTH-1:0] in_dividend,
  input  logic [DIVISOR_WIDTH-1:0]  in_divisor,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [DIVISOR_WIDTH-1:0]  out_remainder,
  output logic [QUOTIENT_WIDTH-1:0] out_quotient
);

  // The stage holds one division for four cycles. It takes two restoring
  // steps in every cycle where iterate is high and, with LOAD_STEP, in the
  // cycle where it loads from the stage before. The remaining dividend bits
  // shift out at the top of out_quotient as quotient bits shift in below.
  // The remainder must stay below the divisor, so the caller checks the
  // first remainder for overflow.

  logic                      stage_clk;
  logic                      load_step;
  logic [DIVISOR_WIDTH-1:0]  step_remainder;
  logic [QUOTIENT_WIDTH-1:0] step_dividend;
  logic [DIVISOR_WIDTH-1:0]  step_divisor;
  logic [DIVISOR_WIDTH-1:0]  next_remainder;
  logic [QUOTIENT_WIDTH-1:0] next_dividend;

  // Select the operands of this cycle
  assign load_step      = load && LOAD_STEP;
  assign step_remainder = load_step ? in_remainder : out_remainder;
  assign step_dividend  = load_step ? in_dividend : out_quotient;
  assign step_divisor   = load_step ? in_divisor : divisor;

  // Form both quotient bits at once. The second step starts from either the
  // shifted remainder or the first difference, so its two comparisons (with
  // D from the shifted remainder, with 3D from the pair) run beside the first.
  localparam int W = DIVISOR_WIDTH;

  logic [W+1:0] pair;
  logic [W+1:0] first_difference;
  logic [W+2:0] second_difference;
  logic [W+2:0] third_difference;
  logic         first_bit;
  logic         low_bit;
  logic         high_bit;

  assign pair              = {step_remainder, step_dividend[QUOTIENT_WIDTH-1:QUOTIENT_WIDTH-2]};
  assign first_difference  = {1'b0, step_remainder, step_dividend[QUOTIENT_WIDTH-1]}
                           - {2'b0, step_divisor};
  assign second_difference = {1'b0, pair} - {3'b0, step_divisor};
  assign third_difference  = {1'b0, pair} - {3'b0, step_divisor} - {2'b0, step_divisor, 1'b0};
  assign first_bit         = !first_difference[W+1];
  assign low_bit           = !second_difference[W+2];
  assign high_bit          = !third_difference[W+2];

  always_comb begin
    next_dividend = {step_dividend[QUOTIENT_WIDTH-3:0], 2'b00};
    if (first_bit) begin
      next_dividend[1:0] = {1'b1, high_bit};
      next_remainder     = high_bit ? third_difference[W-1:0]
                                    : {first_difference[W-2:0], step_dividend[QUOTIENT_WIDTH-2]};
    end else begin
      next_dividend[1:0] = {1'b0, low_bit};
      next_remainder     = low_bit ? second_difference[W-1:0] : pair[W-1:0];
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load || iterate),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (load && !LOAD_STEP) begin
      out_remainder <= in_remainder;
      out_quotient  <= in_dividend;
    end else begin
      out_remainder <= next_remainder;
      out_quotient  <= next_dividend;
    end
  end

endmodule
