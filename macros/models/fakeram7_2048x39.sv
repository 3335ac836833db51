module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic we_in,
  input  logic [38:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [38:0] mem [2048];

  // a write replaces the word and reads the old contents, and the output is unknown
  // after a cycle without an access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
