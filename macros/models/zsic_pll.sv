`timescale 1ns / 1ps

module zsic_pll (
  input  logic ref_clk,
  input  logic enable,
  input  logic [6:0] div_int,
  input  logic [15:0] div_frac,
  output logic clk_out,
  output logic lock
);

  // reference cycles from enable, or from a divider change, to lock
  localparam int LOCK_CYCLES = 32;

  realtime ref_edge;
  realtime ref_period;
  realtime half_period;
  int settle;
  logic [22:0] setting;
  logic locked;

  initial begin
    ref_edge = 0.0;
    ref_period = 0.0;
    half_period = 0.0;
    settle = 0;
    setting = 23'd0;
    locked = 1'b0;
  end

  // reference period and lock count
  always @(posedge ref_clk) begin
    if (ref_edge > 0.0) begin
      ref_period = $realtime - ref_edge;
    end
    ref_edge = $realtime;

    if (!enable || {div_int, div_frac} != setting) begin
      settle = 0;
      locked = 1'b0;
    end else if (settle < LOCK_CYCLES) begin
      settle = settle + 1;
    end else begin
      locked = 1'b1;
    end
    setting = {div_int, div_frac};
  end

  assign lock = locked & ~zsic_tb_pkg::pll_force_unlock;

  // output clock
  initial begin
    clk_out = 1'b0;
    forever begin
      if (enable && ref_period > 0.0 && {div_int, div_frac} != 23'd0) begin
        half_period = ref_period / (real'(div_int) + real'(div_frac) / 65536.0) / 2.0;
        #(half_period) clk_out = ~clk_out;
      end else begin
        clk_out = 1'b0;
        @(posedge ref_clk or posedge enable);
      end
    end
  end

endmodule
