module zsic_resets (
  input  logic reg_clk,
  input  logic core_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic pll_lock,
  input  logic [23:0] pll_setting,
  output logic [23:0] pll_applied,
  output logic reg_reset_n,
  output logic core_rst_n,
  output logic core_rst_ahead_n,
  output logic core_in_reset,
  output logic lock,
  output logic lock_drop
);

  // hold and lead lengths in reg_clk cycles
  localparam int HOLD_CYCLES = 12;
  localparam int RELEASE_LEAD = 4;
  localparam int APPLY_CYCLES = 3;

  logic core_pin_n;
  logic lock_last;
  logic hold_request;
  logic [3:0] hold_count;
  logic core_run;
  logic core_ready;
  logic setting_change;
  logic [1:0] apply_count;

  // input synchronizers
  zsic_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_reset_n)
  );

  zsic_sync u_core_pin_sync (
    .clk(reg_clk),
    .d(rst_n),
    .q(core_pin_n)
  );

  zsic_sync u_lock_sync (
    .clk(reg_clk),
    .d(pll_lock),
    .q(lock)
  );

  // loss of lock
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      lock_last <= 1'b0;
    end else begin
      lock_last <= lock;
    end
  end

  assign lock_drop = lock_last & ~lock;

  // PLL settings
  // a new enable or divider reaches the PLL only once the core reset has been asserted, so the
  // core never sees its clock stop or change frequency outside reset, even with the clock stopped
  assign setting_change = pll_setting != pll_applied;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      apply_count <= 2'd0;
      pll_applied <= pll_setting;
    end else if (!setting_change) begin
      apply_count <= 2'd0;
    end else if (apply_count == 2'(APPLY_CYCLES - 1)) begin
      apply_count <= 2'd0;
      pll_applied <= pll_setting;
    end else begin
      apply_count <= apply_count + 2'd1;
    end
  end

  // core reset stretch
  // lock is ignored in test mode, where the PLL is bypassed
  assign hold_request = ~core_pin_n | ((~lock | setting_change) & ~test_mode);

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      hold_count <= 4'(HOLD_CYCLES);
      core_run <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (hold_request) begin
        hold_count <= 4'(HOLD_CYCLES);
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      core_run <= ~hold_request & (hold_count <= 4'(RELEASE_LEAD));
      core_ready <= ~hold_request & (hold_count == 4'd0);
    end
  end

  // the register side sees the core in reset for RELEASE_LEAD cycles after core_run rises,
  // so the core has left reset before the next request reaches it
  assign core_in_reset = ~core_ready;

  // core reset synchronizer, then one register more
  // The stream ports' registers take the synchronizer's output, one cycle ahead of the core reset,
  // into their next state, so they close at the edge where the core enters reset without a gate
  // between the reset and the pins.
  zsic_sync u_core_reset_sync (
    .clk(core_clk),
    .d(core_run),
    .q(core_rst_ahead_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_ahead_n;
  end

endmodule
