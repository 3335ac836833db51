module zsic_lane_saturate #(
  parameter int IN_W = 23
) (
  input  logic [IN_W-1:0] value,
  output logic [15:0] result
);

  logic over;

  assign over = value[IN_W-1:15] != {(IN_W - 15){value[IN_W-1]}};
  assign result = over ? {value[IN_W-1], {15{!value[IN_W-1]}}} : value[15:0];

endmodule
