module zsic_csr_core
  import zsic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cross_req,
  input  logic cross_we,
  input  logic [7:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic cross_ack,
  output logic [31:0] cross_rdata,

  output logic cancel_enable,
  output logic solve_enable,
  output logic [31:0] diag_load,

  input  logic order_event,
  input  logic pivot_event,
  input  logic unmatched_event,
  input  logic solved_event,
  input  logic coef_bank,
  input  logic solving,
  input  logic slot_open
);

  typedef enum logic [1:0] {
    CORE_DRAIN,
    CORE_IDLE,
    CORE_ACCESS
  } core_state_t;

  core_state_t state;
  logic request;
  logic access_we;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic write;
  logic [31:0] read_value;

  logic order_seen;
  logic pivot_seen;
  logic unmatched_seen;
  logic solved_seen;
  logic coef_bank_seen;
  logic solving_seen;
  logic slot_open_seen;

  logic order_flag;
  logic pivot_flag;
  logic [15:0] unmatched_count;
  logic [15:0] pivot_count;
  logic [15:0] solved_count;

  zsic_sync u_request_sync (
    .clk(clk),
    .d(cross_req),
    .q(request)
  );

  // request handshake
  // after reset the request must be seen low before an access starts, so that a request
  // left high by an access that the reset cut short is not taken a second time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_DRAIN;
      cross_ack <= 1'b0;
    end else begin
      case (state)
        CORE_DRAIN: begin
          if (!request) begin
            cross_ack <= 1'b0;
            state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request) begin
            state <= CORE_ACCESS;
          end
        end
        default: begin
          cross_ack <= 1'b1;
          state <= CORE_DRAIN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_IDLE && request) begin
      access_we <= cross_we;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  assign write = state == CORE_ACCESS && access_we;

  // event and status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_seen <= 1'b0;
      pivot_seen <= 1'b0;
      unmatched_seen <= 1'b0;
      solved_seen <= 1'b0;
      coef_bank_seen <= 1'b0;
      solving_seen <= 1'b0;
      slot_open_seen <= 1'b0;
    end else begin
      order_seen <= order_event;
      pivot_seen <= pivot_event;
      unmatched_seen <= unmatched_event;
      solved_seen <= solved_event;
      coef_bank_seen <= coef_bank;
      solving_seen <= solving;
      slot_open_seen <= slot_open;
    end
  end

  // control and diagonal load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_enable <= 1'b1;
      solve_enable <= 1'b1;
      diag_load <= DIAG_LOAD_RESET;
    end else if (write) begin
      if (access_addr == REG_CONTROL[7:0]) begin
        cancel_enable <= access_wdata[0];
        solve_enable <= access_wdata[1];
      end
      if (access_addr == REG_DIAG_LOAD[7:0]) begin
        diag_load <= access_wdata;
      end
    end
  end

  // sticky flags and counters
  // an event in the cycle of a clear is kept, so the flag stays set or the count becomes one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_flag <= 1'b0;
      pivot_flag <= 1'b0;
      unmatched_count <= 16'd0;
      pivot_count <= 16'd0;
      solved_count <= 16'd0;
    end else begin
      order_flag <= order_seen | (order_flag & ~(write && access_addr == REG_STATUS[7:0] && access_wdata[0]));
      pivot_flag <= pivot_seen | (pivot_flag & ~(write && access_addr == REG_STATUS[7:0] && access_wdata[1]));

      if (write && access_addr == REG_UNMATCHED[7:0]) begin
        unmatched_count <= {15'd0, unmatched_seen};
      end else if (unmatched_seen && unmatched_count != 16'hFFFF) begin
        unmatched_count <= unmatched_count + 16'd1;
      end

      if (write && access_addr == REG_PIVOT_ERRORS[7:0]) begin
        pivot_count <= {15'd0, pivot_seen};
      end else if (pivot_seen && pivot_count != 16'hFFFF) begin
        pivot_count <= pivot_count + 16'd1;
      end

      if (write && access_addr == REG_SLOTS_SOLVED[7:0]) begin
        solved_count <= {15'd0, solved_seen};
      end else if (solved_seen) begin
        solved_count <= solved_count + 16'd1;
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (!access_we) begin
      case (access_addr)
        REG_ID[7:0]: read_value = ID_VALUE;
        REG_CONTROL[7:0]: read_value = {30'd0, solve_enable, cancel_enable};
        REG_DIAG_LOAD[7:0]: read_value = diag_load;
        REG_STATUS[7:0]: read_value = {27'd0, slot_open_seen, solving_seen, coef_bank_seen, pivot_flag, order_flag};
        REG_UNMATCHED[7:0]: read_value = {16'd0, unmatched_count};
        REG_PIVOT_ERRORS[7:0]: read_value = {16'd0, pivot_count};
        REG_SLOTS_SOLVED[7:0]: read_value = {16'd0, solved_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_ACCESS) begin
      cross_rdata <= read_value;
    end
  end

endmodule
