module zsic_input_slice #(
  parameter int WIDTH = 32,
  parameter int ENTRIES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_ahead_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic ready_if_free,
  input  logic ready_if_empty,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int INDEX_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_W = $clog2(ENTRIES + 2);

  logic ready_q;
  logic taken;
  logic give;
  logic [COUNT_W-1:0] held;
  logic [COUNT_W-1:0] held_next;
  logic [COUNT_W-1:0] worst_next;
  logic [INDEX_W-1:0] last_index;
  logic [INDEX_W-1:0] load_index;
  logic [INDEX_W-1:0] read_index;
  logic [ENTRIES-1:0][WIDTH-1:0] entry;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // the port's valid reaches this register and nothing else, and the port's ready is a register:
  // rst_ahead_n is the core reset one cycle ahead, so ready_q falls at the edge where the core
  // enters reset and stays low until a cycle after it leaves
  assign in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      taken <= 1'b0;
    else
      taken <= in_valid & ready_q;
  end

  // entries
  // every cycle with ready_q high loads the next free entry, valid or not, and taken tells one
  // cycle later whether that entry holds a word, which keeps in_valid off the load enables
  assign load_index = taken ? advance(last_index) : last_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++)
      if (ready_q && load_index == INDEX_W'(k))
        entry[k] <= in_data;
  end

  assign out_valid = (held != '0) | taken;
  assign out_data = entry[read_index];
  assign give = out_valid & out_ready;

  // occupancy
  // held leaves out the word taken in the last cycle, and worst_next counts one that may
  // arrive in this cycle, so the registered ready never promises an entry twice
  assign held_next = held + COUNT_W'(taken) - COUNT_W'(give);
  assign worst_next = held_next + COUNT_W'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      last_index <= '0;
      read_index <= '0;
      ready_q <= 1'b0;
    end else begin
      held <= held_next;
      last_index <= load_index;
      if (give)
        read_index <= advance(read_index);
      ready_q <= rst_ahead_n &
                 ((ready_if_free & (worst_next < COUNT_W'(ENTRIES))) | (ready_if_empty & (worst_next == '0)));
    end
  end

endmodule
