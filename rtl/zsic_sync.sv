module zsic_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // no reset, since the reset synchronizers are built from this wrapper
  // scan insertion leaves sync_first off the chains by its name
  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_last;

  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_last <= sync_first;
  end

  assign q = sync_last;

endmodule
