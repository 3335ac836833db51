module zsic_lane_estimate
  import zsic_pkg::*;
#(
  parameter int PASSES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PASSES-1:0] pass,
  input  logic [LANE_MULS*24-1:0] basis,
  input  logic [LANE_MULS*32-1:0] coef,
  input  logic [31:0] tone_data,
  input  logic tone_apply,
  output logic clean_valid,
  output logic [31:0] clean_data
);

  localparam int PRODUCT_W = 30;
  localparam int SUM_W = 34;

  logic signed [21:0] ii_high [LANE_MULS];
  logic signed [21:0] ii_low [LANE_MULS];
  logic signed [21:0] qq_high [LANE_MULS];
  logic signed [21:0] qq_low [LANE_MULS];
  logic signed [21:0] iq_high [LANE_MULS];
  logic signed [21:0] iq_low [LANE_MULS];
  logic signed [21:0] qi_high [LANE_MULS];
  logic signed [21:0] qi_low [LANE_MULS];
  logic signed [PRODUCT_W-1:0] product_i [LANE_MULS];
  logic signed [PRODUCT_W-1:0] product_q [LANE_MULS];
  logic [PASSES-1:0] partial_pass;
  logic [PASSES-1:0] product_pass;
  logic [PASSES-1:0] sum_pass;
  logic signed [SUM_W-1:0] product_sum_i;
  logic signed [SUM_W-1:0] product_sum_q;
  logic signed [SUM_W-1:0] pass_i;
  logic signed [SUM_W-1:0] pass_q;
  logic signed [SUM_W-1:0] early_i;
  logic signed [SUM_W-1:0] early_q;
  logic signed [SUM_W-1:0] last_i;
  logic signed [SUM_W-1:0] last_q;
  logic [SUM_W-12:0] total_i;
  logic [SUM_W-12:0] total_q;
  logic [31:0] held_data;
  logic held_apply;
  logic signed [SUM_W-1:0] start_i;
  logic signed [SUM_W-1:0] start_q;

  // partial products, one pass of terms per cycle
  for (genvar k = 0; k < LANE_MULS; k++) begin : g_mul
    zsic_lane_partial u_partial (
      .clk(clk),
      .wide(coef[32*k +: 32]),
      .narrow(basis[24*k +: 24]),
      .ii_high(ii_high[k]),
      .ii_low(ii_low[k]),
      .qq_high(qq_high[k]),
      .qq_low(qq_low[k]),
      .iq_high(iq_high[k]),
      .iq_low(iq_low[k]),
      .qi_high(qi_high[k]),
      .qi_low(qi_low[k])
    );

    // re = cI*bI - cQ*bQ, im = cI*bQ + cQ*bI
    always_ff @(posedge clk) begin
      product_i[k] <= (PRODUCT_W'(ii_high[k]) <<< 6) + PRODUCT_W'(ii_low[k]) - (PRODUCT_W'(qq_high[k]) <<< 6) - PRODUCT_W'(qq_low[k]);
      product_q[k] <= (PRODUCT_W'(iq_high[k]) <<< 6) + PRODUCT_W'(iq_low[k]) + (PRODUCT_W'(qi_high[k]) <<< 6) + PRODUCT_W'(qi_low[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_pass <= '0;
      product_pass <= '0;
      sum_pass <= '0;
      clean_valid <= 1'b0;
    end else begin
      partial_pass <= pass;
      product_pass <= partial_pass;
      sum_pass <= product_pass;
      clean_valid <= sum_pass[PASSES-1];
    end
  end

  // The tone is taken a cycle after its first pass. Taken earlier or later, it would not last from
  // the first pass sum to the last when tones arrive every other cycle.
  always_ff @(posedge clk) begin
    if (partial_pass[0]) begin
      held_data <= tone_data;
      held_apply <= tone_apply;
    end
  end

  // y - ((e + 2^10) >>> 11) is computed as (2^11 y + 2^10 - 1 - e) >>> 11
  assign start_i = (SUM_W'($signed(held_data[31:16])) <<< 11) + SUM_W'(1023);
  assign start_q = (SUM_W'($signed(held_data[15:0])) <<< 11) + SUM_W'(1023);

  // sum of one pass, zero for a tone that is not cancelled
  always_comb begin
    product_sum_i = '0;
    product_sum_q = '0;
    for (int k = 0; k < LANE_MULS; k++) begin
      product_sum_i = product_sum_i + SUM_W'(product_i[k]);
      product_sum_q = product_sum_q + SUM_W'(product_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    pass_i <= held_apply ? product_sum_i : '0;
    pass_q <= held_apply ? product_sum_q : '0;
  end

  always_ff @(posedge clk) begin
    if (sum_pass[0]) begin
      early_i <= start_i - pass_i;
      early_q <= start_q - pass_q;
    end
    for (int p = 1; p < PASSES - 1; p++) begin
      if (sum_pass[p]) begin
        early_i <= early_i - pass_i;
        early_q <= early_q - pass_q;
      end
    end
    if (sum_pass[PASSES-1]) begin
      total_i <= last_i[SUM_W-1:11];
      total_q <= last_q[SUM_W-1:11];
    end
  end

  assign last_i = early_i - pass_i;
  assign last_q = early_q - pass_q;

  // the output FIFO registers the saturated tone
  zsic_lane_saturate #(
    .IN_W(SUM_W - 11)
  ) u_saturate_i (
    .value(total_i),
    .result(clean_data[31:16])
  );

  zsic_lane_saturate #(
    .IN_W(SUM_W - 11)
  ) u_saturate_q (
    .value(total_q),
    .result(clean_data[15:0])
  );

endmodule
