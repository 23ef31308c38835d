// Behavioural model of the kit's inverter
module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
