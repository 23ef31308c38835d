// Clocks and resets
module clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic core_rst,
  output logic cfg_rst
);

  logic core_rst_released;
  logic divider_q;

  // Synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_rst),
    .released      (core_rst_released)
  );

  // Divide by two, also during reset
  // The divider starts from a known phase in the first cycle after the core
  // reset, so that the cfg domain leaves its own reset on edges of known
  // phase.
  always_ff @(posedge core_clk) begin
    if (core_rst_released) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // Select core_clk in test mode
  clock_mux u_cfg_clock_mux (
    .clk0    (divider_q),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (cfg_clk)
  );

  // Synchronize the cfg reset
  reset_sync u_cfg_reset_sync (
    .clk           (cfg_clk),
    .reset_n_async (cfg_rst_n),
    .reset         (cfg_rst),
    .released      ()
  );

endmodule
