// Scan flop models for zero-delay simulation
`timescale 1ns/1ps

// The kit's scan flops change QN in the same time step as the clock edge.
// Behind a zero-delay clock tree, a flop on a deeper branch could then
// capture its neighbour's new value, so these models change QN 100 ps after
// the edge. Icarus also runs them more than twice as fast.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= #0.1 ~(SE ? SI : D);
endmodule
