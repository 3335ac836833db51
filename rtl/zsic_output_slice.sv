module zsic_output_slice #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_ahead_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic take;
  logic give;
  logic head_valid_next;
  logic spare_valid_next;

  assign take = in_valid & in_ready;
  assign give = out_valid & out_ready;

  // occupancy after this cycle
  always_comb begin
    head_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (give) begin
      head_valid_next = spare_valid | take;
      spare_valid_next = spare_valid & take;
    end else if (take) begin
      head_valid_next = 1'b1;
      spare_valid_next = out_valid;
    end
  end

  // in_ready is registered, so it must promise room for a word that arrives while nothing leaves.
  // out_valid is the port's valid: rst_ahead_n, the core reset one cycle ahead, clears it at the
  // edge where the core enters reset, with no gate between the reset and the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next & rst_ahead_n;
      spare_valid <= spare_valid_next;
      in_ready <= !(head_valid_next & spare_valid_next);
    end
  end

  // head and spare words
  always_ff @(posedge clk) begin
    if (give && spare_valid) begin
      out_data <= spare_data;
    end else if (give || (take && !out_valid)) begin
      out_data <= in_data;
    end
    if (take && (give ? spare_valid : out_valid)) begin
      spare_data <= in_data;
    end
  end

endmodule
