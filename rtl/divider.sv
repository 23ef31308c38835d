// Restoring divider stage
module divider #(
  parameter int DIVISOR_WIDTH  = 26,
  parameter int QUOTIENT_WIDTH = 38,
  parameter int LOAD_PHASE     = 3,
  parameter int LAST_PHASE     = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      stall,
  input  logic                      in_valid,
  input  logic                      valid,
  input  logic [DIVISOR_WIDTH-1:0]  in_remainder,
  input  logic [QUOTIENT_WIDTH-1:0] in_quotient,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [DIVISOR_WIDTH-1:0]  remainder,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  next_remainder,
  output logic [QUOTIENT_WIDTH-1:0] next_quotient
);

  // The stage loads a division in LOAD_PHASE and takes one restoring step
  // per cycle after it, up to LAST_PHASE. The step of phase 3 is offered on
  // next_remainder and next_quotient for the following stage to load. The
  // dividend bits still to come shift out at the top of the quotient as
  // quotient bits shift in below. The remainder must start below the
  // divisor, so the caller checks it for overflow.

  localparam int WIDTH  = DIVISOR_WIDTH + QUOTIENT_WIDTH;
  localparam int COPIES = (WIDTH + 31) / 32;

  // Count the phase in one register per 32 loaded bits, so that no load
  // select drives more than 32 multiplexers
  logic [1:0]        phase [COPIES];
  logic [COPIES-1:0] load_select;

  for (genvar c = 0; c < COPIES; c++) begin : g_phase
    always_ff @(posedge clk) begin
      if (rst) begin
        phase[c] <= 2'd0;
      end else if (!stall) begin
        phase[c] <= phase[c] + 2'd1;
      end
    end

    assign load_select[c] = (phase[c] == 2'(LOAD_PHASE));
  end

  // Subtract the divisor from the shifted remainder with a Kogge-Stone
  // carry tree, written out because a plain subtraction maps to a slow
  // ripple chain
  localparam int BITS   = DIVISOR_WIDTH + 1;
  localparam int LEVELS = $clog2(BITS);

  logic [DIVISOR_WIDTH:0] shifted;
  logic [DIVISOR_WIDTH:0] subtrahend;
  logic [BITS-1:0]        generate_bits [LEVELS+1];
  logic [BITS-1:0]        propagate_bits [LEVELS+1];
  logic [BITS:0]          carry;
  logic [DIVISOR_WIDTH:0] difference;
  logic                   quotient_bit;

  assign shifted    = {remainder, quotient[QUOTIENT_WIDTH-1]};
  assign subtrahend = ~{1'b0, divisor};

  // Add the inverted divisor with a carry in of 1
  assign generate_bits[0]  = shifted & subtrahend;
  assign propagate_bits[0] = shifted ^ subtrahend;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < BITS; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        assign generate_bits[level+1][i]  = generate_bits[level][i]
                                          | (propagate_bits[level][i]
                                             & generate_bits[level][i - (1 << level)]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i]
                                          & propagate_bits[level][i - (1 << level)];
      end else begin : g_pass
        assign generate_bits[level+1][i]  = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign carry[0] = 1'b1;

  for (genvar i = 0; i < BITS; i++) begin : g_carry
    assign carry[i+1] = generate_bits[LEVELS][i] | (propagate_bits[LEVELS][i] & carry[0]);
  end

  // A carry out means no borrow, so the divisor fits
  assign difference     = propagate_bits[0] ^ carry[BITS-1:0];
  assign quotient_bit   = carry[BITS];
  assign next_remainder = quotient_bit ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
  assign next_quotient  = {quotient[QUOTIENT_WIDTH-2:0], quotient_bit};

  // Load or step
  logic             stage_clk;
  logic             load;
  logic             step;
  logic [WIDTH-1:0] loaded;
  logic [WIDTH-1:0] stepped;
  logic [WIDTH-1:0] selected;

  assign load    = load_select[0] && in_valid && !stall;
  assign step    = !load_select[0] && (phase[0] <= 2'(LAST_PHASE)) && valid && !stall;
  assign loaded  = {in_remainder, in_quotient};
  assign stepped = {next_remainder, next_quotient};

  for (genvar i = 0; i < WIDTH; i++) begin : g_select
    assign selected[i] = load_select[i / 32] ? loaded[i] : stepped[i];
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load || step),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    {remainder, quotient} <= selected;
  end

endmodule
