module zsic_solver_rsqrt (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [46:0] pivot,
  output logic [4:0] exponent,
  output logic exponent_valid,
  output logic [22:0] mantissa,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    SHIFT,
    ROOT,
    DIVIDE
  } state_t;

  state_t state;
  logic [4:0] count;
  logic [47:0] radicand;
  logic [24:0] remainder;
  logic [23:0] root;

  // exponent max(0, (45 - msb) / 2) from the leading one
  logic [5:0] msb;
  logic [4:0] shift;

  always_comb begin
    msb = 6'd0;
    for (int i = 0; i < 47; i++) begin
      if (radicand[i]) begin
        msb = 6'(i);
      end
    end
    shift = (msb >= 6'd45) ? 5'd0 : 5'((6'd45 - msb) >> 1);
  end

  // one root bit per cycle, then one quotient bit of (2^45 - 1) / root; the divide keeps its
  // partial remainder in the root remainder and shifts the quotient into the radicand
  logic [27:0] root_difference;
  logic [25:0] divide_difference;

  assign root_difference = {1'b0, remainder, radicand[47:46]} - {2'b00, root, 2'b01};
  assign divide_difference = {1'b0, remainder[23:0], 1'b1} - {2'b00, root};
  assign mantissa = radicand[22:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= SHIFT;
        end
        SHIFT: begin
          state <= ROOT;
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
  assign exponent_valid = (state == SHIFT);

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          radicand <= {1'b0, pivot};
        end
      end
      SCALE: begin
        exponent <= shift;
      end
      SHIFT: begin
        radicand <= radicand << {exponent, 1'b0};
        remainder <= '0;
        root <= '0;
        count <= 5'd23;
      end
      ROOT: begin
        radicand <= radicand << 2;
        if (root_difference[27:25] == 3'd0) begin
          remainder <= root_difference[24:0];
          root <= {root[22:0], 1'b1};
        end else begin
          remainder <= {remainder[22:0], radicand[47:46]};
          root <= {root[22:0], 1'b0};
        end
        if (count == 5'd0) begin
          remainder <= 25'h3F_FFFF;
          count <= 5'd22;
        end else begin
          count <= count - 5'd1;
        end
      end
      default: begin
        if (divide_difference[25:24] == 2'd0) begin
          remainder <= {1'b0, divide_difference[23:0]};
          radicand <= {radicand[46:0], 1'b1};
        end else begin
          remainder <= {remainder[23:0], 1'b1};
          radicand <= {radicand[46:0], 1'b0};
        end
        count <= count - 5'd1;
      end
    endcase
  end

endmodule
