module zsic_solver_mul (
  input  logic clk,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  output logic signed [47:0] product
);

  // byte products, the top byte of each operand signed
  logic signed [16:0] part [3][3];
  logic signed [31:0] row [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        logic signed [8:0] a_byte;
        logic signed [8:0] b_byte;
        a_byte = (i == 2) ? {a[23], a[23:16]} : {1'b0, a[8*i +: 8]};
        b_byte = (j == 2) ? {b[23], b[23:16]} : {1'b0, b[8*j +: 8]};
        part[i][j] <= 17'(a_byte * b_byte);
      end
    end
  end

  // rows of equal a byte
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      row[i] <= 32'(part[i][0]) + (32'(part[i][1]) <<< 8) + (32'(part[i][2]) <<< 16);
    end
  end

  always_ff @(posedge clk) begin
    product <= 48'(row[0]) + (48'(row[1]) <<< 8) + (48'(row[2]) <<< 16);
  end

endmodule
