module zsic_basis_cmac
  import zsic_pkg::*;
#(
  localparam int TERM_W = 2 * BASIS_W,
  localparam int SCALED_W = 2 * BASIS_W + 1 - COV_SHIFT
)
(
  input  logic clk,
  input  logic [TERM_W-1:0] a,
  input  logic [TERM_W-1:0] b,
  output logic signed [SCALED_W-1:0] re,
  output logic signed [SCALED_W-1:0] im
);

  localparam int HALF_W = BASIS_W / 2;
  localparam int PART_W = 2 * HALF_W;
  localparam int PRODUCT_W = 2 * BASIS_W + 1;

  // real products, in order aI bI, aQ bQ, aI bQ, aQ bI
  localparam int PRODUCTS = 4;

  logic [BASIS_W-1:0] left [PRODUCTS];
  logic [BASIS_W-1:0] right [PRODUCTS];

  logic signed [PART_W-1:0] part_hh [PRODUCTS];
  logic signed [PART_W-1:0] part_hl [PRODUCTS];
  logic signed [PART_W-1:0] part_lh [PRODUCTS];
  logic [PART_W-1:0] part_ll [PRODUCTS];

  logic signed [PRODUCT_W-1:0] product [PRODUCTS];
  logic signed [PRODUCT_W-1:0] sum_re;
  logic signed [PRODUCT_W-1:0] sum_im;

  assign left[0] = a[TERM_W-1:BASIS_W];
  assign right[0] = b[TERM_W-1:BASIS_W];
  assign left[1] = a[BASIS_W-1:0];
  assign right[1] = b[BASIS_W-1:0];
  assign left[2] = a[TERM_W-1:BASIS_W];
  assign right[2] = b[BASIS_W-1:0];
  assign left[3] = a[BASIS_W-1:0];
  assign right[3] = b[TERM_W-1:BASIS_W];

  // partial products of operand halves
  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    logic signed [HALF_W-1:0] left_high;
    logic signed [HALF_W-1:0] right_high;
    logic signed [HALF_W:0] left_low;
    logic signed [HALF_W:0] right_low;
    logic signed [PART_W:0] cross_hl;
    logic signed [PART_W:0] cross_lh;

    assign left_high = left[k][BASIS_W-1:HALF_W];
    assign right_high = right[k][BASIS_W-1:HALF_W];
    assign left_low = {1'b0, left[k][HALF_W-1:0]};
    assign right_low = {1'b0, right[k][HALF_W-1:0]};
    assign cross_hl = left_high * right_low;
    assign cross_lh = left_low * right_high;

    always_ff @(posedge clk) begin
      part_hh[k] <= left_high * right_high;
      part_hl[k] <= cross_hl[PART_W-1:0];
      part_lh[k] <= cross_lh[PART_W-1:0];
      part_ll[k] <= left[k][HALF_W-1:0] * right[k][HALF_W-1:0];
    end

    assign product[k] = (PRODUCT_W'(part_hh[k]) <<< PART_W)
                      + (PRODUCT_W'(part_hl[k]) <<< HALF_W)
                      + (PRODUCT_W'(part_lh[k]) <<< HALF_W)
                      + PRODUCT_W'(signed'({1'b0, part_ll[k]}));
  end

  // conj(a) b
  assign sum_re = product[0] + product[1];
  assign sum_im = product[2] - product[3];

  always_ff @(posedge clk) begin
    re <= SCALED_W'(sum_re >>> COV_SHIFT);
    im <= SCALED_W'(sum_im >>> COV_SHIFT);
  end

endmodule
