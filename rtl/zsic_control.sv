module zsic_control
  import zsic_pkg::*;
(
  input  logic ref_clk,
  input  logic reg_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic csr_req,
  input  logic csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,
  output logic core_clk,
  output logic core_rst_n,
  output logic core_rst_ahead_n,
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

  logic pll_clk;
  logic pll_lock;
  logic pll_enable;
  logic [6:0] pll_div_int;
  logic [15:0] pll_div_frac;
  logic setting_enable;
  logic [6:0] setting_div_int;
  logic [15:0] setting_div_frac;
  logic register_clk;
  logic reg_reset_n;
  logic core_in_reset;
  logic lock;
  logic lock_drop;
  logic cross_req;
  logic cross_we;
  logic [7:0] cross_addr;
  logic [31:0] cross_wdata;
  logic cross_ack;
  logic [31:0] cross_rdata;

  // clocks
  zsic_pll u_pll (
    .ref_clk(ref_clk),
    .enable(pll_enable),
    .div_int(pll_div_int),
    .div_frac(pll_div_frac),
    .clk_out(pll_clk),
    .lock(pll_lock)
  );

  zsic_clock_mux u_core_clock_mux (
    .clk0(pll_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk(core_clk)
  );

  zsic_clock_mux u_reg_clock_mux (
    .clk0(reg_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk(register_clk)
  );

  // resets and lock
  zsic_resets u_resets (
    .reg_clk(register_clk),
    .core_clk(core_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .pll_lock(pll_lock),
    .pll_setting({setting_enable, setting_div_int, setting_div_frac}),
    .pll_applied({pll_enable, pll_div_int, pll_div_frac}),
    .reg_reset_n(reg_reset_n),
    .core_rst_n(core_rst_n),
    .core_rst_ahead_n(core_rst_ahead_n),
    .core_in_reset(core_in_reset),
    .lock(lock),
    .lock_drop(lock_drop)
  );

  // register port
  zsic_csr_port u_csr_port (
    .clk(register_clk),
    .rst_n(reg_reset_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .core_in_reset(core_in_reset),
    .lock(lock),
    .lock_drop(lock_drop),
    .pll_enable(setting_enable),
    .pll_div_int(setting_div_int),
    .pll_div_frac(setting_div_frac),
    .cross_req(cross_req),
    .cross_we(cross_we),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata)
  );

  zsic_csr_core u_csr_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cross_req(cross_req),
    .cross_we(cross_we),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .cancel_enable(cancel_enable),
    .solve_enable(solve_enable),
    .diag_load(diag_load),
    .order_event(order_event),
    .pivot_event(pivot_event),
    .unmatched_event(unmatched_event),
    .solved_event(solved_event),
    .coef_bank(coef_bank),
    .solving(solving),
    .slot_open(slot_open)
  );

endmodule
