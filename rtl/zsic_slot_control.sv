module zsic_slot_control
  import zsic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic next_first,
  input  logic [3:0] next_symbol,
  input  logic tone_present,
  input  logic tone_first,
  input  logic [3:0] tone_symbol,
  input  logic tone_matched,
  input  logic tone_symbol_end,
  input  logic tone_valid,
  output logic tone_hold,
  output logic tone_accumulate,
  output logic tone_bank,
  output logic tone_slot_first,
  output logic tone_slot_last,
  output logic tone_coef_bank,
  output logic tone_apply,

  input  logic cancel_enable,
  input  logic solve_enable,
  input  logic slot_flushed,
  input  logic solver_busy,
  input  logic solver_done,
  output logic solver_start,
  output logic solver_acc_bank,
  output logic solver_coef_bank,

  output logic coef_bank,
  output logic solving,
  output logic slot_open
);

  logic slot_bank;
  logic next_slot_bank;
  logic [3:0] expected_symbol;
  logic slot_matched;
  logic [1:0] bank_locked;
  logic [1:0] coef_valid;
  logic solve_pending;
  logic solve_running;
  logic pending_bank;
  logic running_bank;
  logic running_coef_bank;
  logic switch_armed;

  logic opens;
  logic in_sequence;
  logic last_symbol;
  logic switch_symbol;
  logic continues;
  logic open_after;
  logic matched_after;
  logic switch_due;
  logic switches;
  logic solvable;
  logic launch;

  // flags of the waiting tone, a cycle ahead
  always_ff @(posedge clk) begin
    opens <= next_first & (next_symbol == 4'd0);
    in_sequence <= !next_first | (next_symbol == expected_symbol);
    last_symbol <= next_symbol == 4'(SYMBOLS - 1);
    switch_symbol <= next_first & (next_symbol >= 4'(SWITCH_SYMBOL));
  end

  // slot sequence for the waiting tone
  assign continues = slot_open & in_sequence;
  assign open_after = opens | continues;
  assign tone_bank = opens ? next_slot_bank : slot_bank;
  assign tone_slot_first = opens;
  assign tone_slot_last = open_after & last_symbol & tone_symbol_end;
  assign tone_accumulate = open_after & tone_matched;
  assign matched_after = tone_matched | (slot_matched & !opens);

  // coefficient bank switch
  assign switch_due = switch_armed & switch_symbol;
  assign switches = switch_due & !solve_pending & !solve_running;
  assign tone_coef_bank = coef_bank ^ switches;
  assign tone_apply = cancel_enable & tone_matched & coef_valid[tone_coef_bank];

  // a new slot waits for the solve that still reads its bank, and a switch waits for its solve
  assign tone_hold = tone_present & ((opens & bank_locked[next_slot_bank]) | (switch_due & (solve_pending | solve_running)));

  assign solvable = tone_valid & tone_slot_last & matched_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_bank <= 1'b0;
      next_slot_bank <= 1'b0;
      expected_symbol <= 4'd0;
      slot_matched <= 1'b0;
      coef_bank <= 1'b0;
      switch_armed <= 1'b0;
    end else begin
      if (tone_valid) begin
        slot_open <= open_after & !tone_slot_last;
        slot_matched <= matched_after;
        if (tone_first)
          expected_symbol <= tone_symbol + 4'd1;
        if (opens) begin
          slot_bank <= next_slot_bank;
          next_slot_bank <= !next_slot_bank;
        end
        if (switches) begin
          coef_bank <= !coef_bank;
          switch_armed <= 1'b0;
        end
      end

      if (solvable)
        switch_armed <= 1'b1;
      else if (solve_pending && slot_flushed && !solver_busy && !solve_enable)
        switch_armed <= 1'b0;
    end
  end

  // solve sequencing
  assign launch = solve_pending & slot_flushed & !solver_busy;
  assign solver_start = launch & solve_enable;
  assign solver_acc_bank = pending_bank;
  assign solver_coef_bank = !coef_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_pending <= 1'b0;
      solve_running <= 1'b0;
      pending_bank <= 1'b0;
      running_bank <= 1'b0;
      running_coef_bank <= 1'b0;
      bank_locked <= 2'b00;
      coef_valid <= 2'b00;
    end else begin
      if (solvable) begin
        solve_pending <= 1'b1;
        pending_bank <= slot_bank;
        bank_locked[slot_bank] <= 1'b1;
      end else if (launch) begin
        solve_pending <= 1'b0;
        running_bank <= pending_bank;
        running_coef_bank <= !coef_bank;
        if (!solve_enable)
          bank_locked[pending_bank] <= 1'b0;
      end

      if (solver_done && solve_running) begin
        bank_locked[running_bank] <= 1'b0;
        coef_valid[running_coef_bank] <= 1'b1;
      end

      if (launch)
        solve_running <= solve_enable;
      else if (solver_done)
        solve_running <= 1'b0;
    end
  end

  assign solving = solve_pending | solve_running;

endmodule
