module zsic_lane_partial (
  input  logic clk,
  input  logic [31:0] wide,
  input  logic [23:0] narrow,
  output logic signed [21:0] ii_high,
  output logic signed [21:0] ii_low,
  output logic signed [21:0] qq_high,
  output logic signed [21:0] qq_low,
  output logic signed [21:0] iq_high,
  output logic signed [21:0] iq_low,
  output logic signed [21:0] qi_high,
  output logic signed [21:0] qi_low
);

  logic signed [15:0] wide_i;
  logic signed [15:0] wide_q;
  logic signed [5:0] narrow_i_high;
  logic signed [6:0] narrow_i_low;
  logic signed [5:0] narrow_q_high;
  logic signed [6:0] narrow_q_low;

  assign wide_i = wide[31:16];
  assign wide_q = wide[15:0];
  assign narrow_i_high = narrow[23:18];
  assign narrow_i_low = {1'b0, narrow[17:12]};
  assign narrow_q_high = narrow[11:6];
  assign narrow_q_low = {1'b0, narrow[5:0]};

  // split the 12-bit operand into a signed upper and an unsigned lower half
  always_ff @(posedge clk) begin
    ii_high <= wide_i * narrow_i_high;
    ii_low <= wide_i * narrow_i_low;
    qq_high <= wide_q * narrow_q_high;
    qq_low <= wide_q * narrow_q_low;
    iq_high <= wide_i * narrow_q_high;
    iq_low <= wide_i * narrow_q_low;
    qi_high <= wide_q * narrow_i_high;
    qi_low <= wide_q * narrow_i_low;
  end

endmodule
