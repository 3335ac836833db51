module zsic_csr_port
  import zsic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic csr_req,
  input  logic csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  input  logic core_in_reset,
  input  logic lock,
  input  logic lock_drop,
  output logic pll_enable,
  output logic [6:0] pll_div_int,
  output logic [15:0] pll_div_frac,

  output logic cross_req,
  output logic cross_we,
  output logic [7:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic cross_ack,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic ack_seen;
  logic core_access;
  logic local_write;
  logic lock_lost;
  logic lock_lost_clear;
  logic [31:0] local_value;

  zsic_sync u_ack_sync (
    .clk(clk),
    .d(cross_ack),
    .q(ack_seen)
  );

  // address decode
  assign core_access = csr_addr[15:8] == 8'h00;
  assign local_write = state == PORT_IDLE && csr_req && csr_we && !core_access;
  assign lock_lost_clear = local_write && csr_addr == REG_PLL_STATUS && csr_wdata[1];

  always_comb begin
    local_value = 32'd0;
    if (!csr_we) begin
      case (csr_addr)
        REG_PLL_CTRL: local_value = {17'd0, pll_div_int, 7'd0, pll_enable};
        REG_PLL_FRAC: local_value = {16'd0, pll_div_frac};
        REG_PLL_STATUS: local_value = {29'd0, core_in_reset, lock_lost, lock};
        default: local_value = 32'd0;
      endcase
    end
  end

  // pll registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_enable <= 1'b1;
      pll_div_int <= PLL_DIV_INT_RESET;
      pll_div_frac <= PLL_DIV_FRAC_RESET;
    end else if (local_write) begin
      if (csr_addr == REG_PLL_CTRL) begin
        pll_enable <= csr_wdata[0];
        pll_div_int <= csr_wdata[14:8];
      end
      if (csr_addr == REG_PLL_FRAC) begin
        pll_div_frac <= csr_wdata[15:0];
      end
    end
  end

  // a loss of lock in the cycle of a clear leaves the bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= lock_drop | (lock_lost & ~lock_lost_clear);
    end
  end

  // four-phase port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
      cross_req <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (csr_req) begin
            if (!core_access) begin
              csr_rdata <= local_value;
              csr_ack <= 1'b1;
              state <= PORT_DONE;
            end else if (core_in_reset) begin
              csr_rdata <= 32'd0;
              csr_ack <= 1'b1;
              state <= PORT_DONE;
            end else if (!ack_seen) begin
              cross_req <= 1'b1;
              state <= PORT_CORE;
            end
          end
        end
        PORT_CORE: begin
          if (core_in_reset) begin
            csr_rdata <= 32'd0;
            csr_ack <= 1'b1;
            cross_req <= 1'b0;
            state <= PORT_DONE;
          end else if (ack_seen) begin
            csr_rdata <= cross_rdata;
            csr_ack <= 1'b1;
            cross_req <= 1'b0;
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!csr_req) begin
            csr_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // crossing words change only as a request starts, and are held until the next one
  always_ff @(posedge clk) begin
    if (state == PORT_IDLE && csr_req && core_access && !core_in_reset && !ack_seen) begin
      cross_we <= csr_we;
      cross_addr <= csr_addr[7:0];
      cross_wdata <= csr_wdata;
    end
  end

endmodule
