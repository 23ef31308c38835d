// Fill array
module fill_array #(
  parameter int FILL_COLUMNS = 64
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       step_broadcast,
  input  logic [55:0]                step_limit,
  input  logic [7:0]                 step_valid,
  input  logic                       step_dir,
  input  logic                       step_preset,
  input  logic [4:0]                 step_winding,
  output logic [40*FILL_COLUMNS-1:0] counts
);

  for (genvar c = 0; c < FILL_COLUMNS; c++) begin : g_column
    fill_column #(
      .COLUMN (c)
    ) u_column (
      .clk            (clk),
      .scan_en        (scan_en),
      .step_broadcast (step_broadcast),
      .step_limit     (step_limit),
      .step_valid     (step_valid),
      .step_dir       (step_dir),
      .step_preset    (step_preset),
      .step_winding   (step_winding),
      .counts         (counts[40*c +: 40])
    );
  end

endmodule
