module zsic_solver_rsqrt (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [46:0] pivot,
  output logic [4:0] exponent,
  output logic [22:0] mantissa,
  output logic busy
);

  typedef enum logic [1:0] {
    IDLE,
    ROOT,
    DIVIDE
  } state_t;

  state_t state;
  logic [4:0] count;
  logic [47:0] radicand;
  logic [24:0] remainder;
  logic [23:0] root;
  logic [23:0] partial;

  // exponent max(0, (45 - msb) / 2) from the leading one
  logic [5:0] msb;
  logic [4:0] shift;

  always_comb begin
    msb = 6'd0;
    for (int i = 0; i < 47; i++) begin
      if (pivot[i]) begin
        msb = 6'(i);
      end
    end
    shift = (msb >= 6'd45) ? 5'd0 : 5'((6'd45 - msb) >> 1);
  end

  // one root bit per cycle, then one quotient bit of (2^45 - 1) / root
  logic [26:0] root_next;
  logic [26:0] root_trial;
  logic [24:0] partial_next;

  always_comb begin
    root_next = {remainder[24:0], radicand[47:46]};
    root_trial = {1'b0, root, 2'b01};
    partial_next = {partial, 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          if (count == 5'd0) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (count == 5'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          exponent <= shift;
        end
        radicand <= {1'b0, pivot} << (2 * shift);
        remainder <= '0;
        root <= '0;
        count <= 5'd23;
      end
      ROOT: begin
        radicand <= radicand << 2;
        if (root_next >= root_trial) begin
          remainder <= 25'(root_next - root_trial);
          root <= {root[22:0], 1'b1};
        end else begin
          remainder <= 25'(root_next);
          root <= {root[22:0], 1'b0};
        end
        partial <= 24'h3F_FFFF;
        if (count == 5'd0) begin
          count <= 5'd22;
        end else begin
          count <= count - 5'd1;
        end
      end
      default: begin
        if (partial_next >= {1'b0, root}) begin
          partial <= 24'(partial_next - {1'b0, root});
          mantissa <= {mantissa[21:0], 1'b1};
        end else begin
          partial <= partial_next[23:0];
          mantissa <= {mantissa[21:0], 1'b0};
        end
        count <= count - 5'd1;
      end
    endcase
  end

endmodule
