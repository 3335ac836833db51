module zsic_solver_mul (
  input  logic clk,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  input  logic negate,
  input  logic signed [23:0] start,
  input  logic [1:0] start_shift,
  output logic [51:0] sum,
  output logic [51:0] carry
);

  localparam int W = 52;
  localparam int DIGITS = 12;

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] x, input logic [W-1:0] y,
                                              input logic [W-1:0] z);
    logic [W-2:0] majority;
    majority = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);
    return {majority, 1'b0, x ^ y ^ z};
  endfunction

  // radix-4 booth rows, the negation folded into each digit sign
  logic [W-1:0] row [DIGITS + 1];

  logic [24:0] b_extended;

  assign b_extended = {b, 1'b0};

  always_comb begin
    logic [2:0] bits;
    logic single;
    logic double;
    logic minus;
    logic minus_previous;
    logic signed [24:0] multiple;
    minus_previous = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      bits = b_extended[2*i +: 3];
      single = bits[1] ^ bits[0];
      double = (bits == 3'b100) || (bits == 3'b011);
      minus = bits[2] ^ negate;
      if (single) begin
        multiple = 25'(a);
      end else if (double) begin
        multiple = 25'(a) <<< 1;
      end else begin
        multiple = '0;
      end
      row[i] = W'($signed(multiple ^ {25{minus}})) << (2 * i);
      if (i > 0) begin
        row[i][2*i-2] = minus_previous;
      end
      minus_previous = minus;
    end

    // start value, with the last digit's increment below it
    row[DIGITS] = W'(start) << (23 + int'(start_shift));
    row[DIGITS][22] = minus_previous;
  end

  // carry-save tree, 13 rows to 2
  logic [W-1:0] level1 [9];
  logic [W-1:0] level2 [6];
  logic [W-1:0] level3 [4];
  logic [W-1:0] level4 [3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(row[3*i], row[3*i+1], row[3*i+2]);
    end
    level1[8] = row[12];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge clk) begin
    {carry, sum} <= compress(level4[0], level4[1], level4[2]);
  end

endmodule
