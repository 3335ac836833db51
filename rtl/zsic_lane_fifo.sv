module zsic_lane_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int STORE = DEPTH - 1;
  localparam int PTR_W = (STORE > 2) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [WIDTH-1:0] store [STORE];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [COUNT_W-1:0] count;
  logic head_free;
  logic store_empty;
  logic store_pop;
  logic store_push;

  assign head_free = !out_valid | out_ready;
  assign store_empty = count == '0;
  assign store_pop = head_free & !store_empty;
  assign store_push = in_valid & !(head_free & store_empty);

  // head register drives the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= !store_empty | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      out_data <= store[read_ptr];
    end else if (head_free & in_valid) begin
      out_data <= in_data;
    end
  end

  // The ring slot is written on every input, so the write enables do not wait for out_ready. A
  // word that went straight to the head is overwritten later because write_ptr does not move.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      store[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (store_pop) begin
        read_ptr <= (read_ptr == PTR_W'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (store_push) begin
        write_ptr <= (write_ptr == PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      count <= count + COUNT_W'(store_push) - COUNT_W'(store_pop);
    end
  end

endmodule
