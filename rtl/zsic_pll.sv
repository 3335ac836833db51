(* blackbox *)
module zsic_pll (
  input  logic ref_clk,
  input  logic enable,
  input  logic [6:0] div_int,
  input  logic [15:0] div_frac,
  output logic clk_out,
  output logic lock
);
endmodule
