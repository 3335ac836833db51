module SDFHx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  // a nonblocking update, so that no flop changes before every clock buffer has switched
  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
