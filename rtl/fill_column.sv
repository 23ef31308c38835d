// Fill column
module fill_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         step_broadcast,
  input  logic [55:0]  step_limit,
  input  logic [7:0]   step_valid,
  input  logic         step_dir,
  input  logic         step_preset,
  input  logic [4:0]   step_winding,
  output logic [39:0]  counts
);

  logic       column_clk;
  logic [7:0] hit;
  logic [4:0] delta;

  // Count a crossing left of this column's sample
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      hit[s] = step_valid[s] && (7'(COLUMN) >= step_limit[7*s +: 7]);
    end
  end

  assign delta = step_dir ? 5'd1 : 5'd31;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (step_broadcast || step_preset),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // Preset at a row start, or add the direction
  always_ff @(posedge column_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (step_preset) begin
        counts[5*s +: 5] <= step_winding;
      end else if (hit[s]) begin
        counts[5*s +: 5] <= counts[5*s +: 5] + delta;
      end
    end
  end

endmodule
