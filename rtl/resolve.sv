// Row resolve
module resolve #(
  parameter int FILL_COLUMNS = 64
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       step_resolve,
  input  logic [5:0]                 step_row,
  input  logic                       step_rule,
  input  logic                       step_buffer,
  input  logic [40*FILL_COLUMNS-1:0] counts,
  output logic                       row_write,
  output logic                       row_write_buffer,
  output logic [5:0]                 row_write_row,
  output logic [255:0]               row_write_data
);

  logic [4*FILL_COLUMNS-1:0] dose;
  logic [4*FILL_COLUMNS-1:0] row_dose;
  logic                      row_clk;

  // Count covered samples under the job's rule
  always_comb begin
    for (int c = 0; c < FILL_COLUMNS; c++) begin
      logic [3:0] covered_samples;
      logic [4:0] count;
      covered_samples = 4'd0;
      for (int s = 0; s < 8; s++) begin
        count = counts[40*c + 5*s +: 5];
        if (step_rule ? count[0] : (count != 5'd0)) begin
          covered_samples = covered_samples + 4'd1;
        end
      end
      dose[4*c +: 4] = covered_samples;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (step_resolve),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_dose <= dose;
    row_write_buffer <= step_buffer;
    row_write_row <= step_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write <= 1'b0;
    end else begin
      row_write <= step_resolve;
    end
  end

  assign row_write_data = 256'(row_dose);

endmodule
