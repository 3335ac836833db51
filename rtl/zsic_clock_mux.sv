module zsic_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // the kit has no mux cell, so an and-or cell is instantiated to keep one named clock pin
  // for the constraints and the tree root. select is static and needs no glitch-free switch.
  INVx2_ASAP7_75t_R u_select (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk)
  );

endmodule
