module zsic_cleaned_marks #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_mark,
  input  logic pop,
  output logic [WIDTH-1:0] head_mark
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [1:0] push_q;
  logic [1:0][WIDTH-1:0] mark_q;
  logic [DEPTH-1:0][WIDTH-1:0] marks;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // two register stages from admission, since a tone takes far longer to reach the lanes' output
  always_ff @(posedge clk) begin
    if (!rst_n)
      push_q <= 2'b00;
    else
      push_q <= {push_q[0], push};
  end

  always_ff @(posedge clk) begin
    mark_q[0] <= push_mark;
    mark_q[1] <= mark_q[0];
  end

  // mark store
  always_ff @(posedge clk) begin
    if (push_q[1])
      marks[write_pointer] <= mark_q[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push_q[1])
        write_pointer <= write_pointer + POINTER_W'(1);
      if (pop)
        read_pointer <= read_pointer + POINTER_W'(1);
    end
  end

  assign head_mark = marks[read_pointer];

endmodule
