module zsic_lane_xcorr
  import zsic_pkg::*;
#(
  parameter int PASSES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [PASSES-1:0] pass,
  input  logic [LANE_MULS*24-1:0] basis,
  input  logic [31:0] tone_data,
  input  logic [4:0] tone_group,
  input  logic tone_bank,
  input  logic tone_accumulate,
  input  logic tone_slot_first,
  input  logic tone_slot_last,
  output logic credit,

  input  logic sv_read,
  input  logic sv_bank,
  input  logic [6:0] sv_addr,
  output logic [63:0] sv_rdata
);

  localparam int PRODUCT_W = 29 - XCORR_SHIFT;

  logic live;
  logic [5:0] live_target;
  logic group_change;
  logic flush_before;
  logic live_after;
  logic flush_after;
  logic restart;
  logic [5:0] after_target;
  logic held_restart;
  logic held_after;

  logic [PASSES-1:0] stage1_pass;
  logic stage1_accumulate;
  logic stage1_restart;
  logic stage1_before;
  logic stage1_after;
  logic stage1_clear;
  logic stage1_clear_bank;
  logic [5:0] stage1_target;
  logic [PASSES-1:0] stage2_pass;
  logic stage2_accumulate;
  logic stage2_restart;
  logic stage2_before;
  logic stage2_after;
  logic stage2_clear;
  logic stage2_clear_bank;
  logic [5:0] stage2_target;

  logic product_clk;
  logic signed [21:0] ii_high [LANE_MULS];
  logic signed [21:0] ii_low [LANE_MULS];
  logic signed [21:0] qq_high [LANE_MULS];
  logic signed [21:0] qq_low [LANE_MULS];
  logic signed [21:0] iq_high [LANE_MULS];
  logic signed [21:0] iq_low [LANE_MULS];
  logic signed [21:0] qi_high [LANE_MULS];
  logic signed [21:0] qi_low [LANE_MULS];
  logic signed [28:0] sum_i [LANE_MULS];
  logic signed [28:0] sum_q [LANE_MULS];
  logic signed [PRODUCT_W-1:0] product_i [LANE_MULS];
  logic signed [PRODUCT_W-1:0] product_q [LANE_MULS];

  logic [PASSES-1:0] acc_clk;
  logic [TERMS-1:0][63:0] acc;

  logic capture_after;
  logic [5:0] capture_after_target;
  logic capture;
  logic [5:0] capture_target;
  logic [1:0] written [GROUPS];

  logic [1:0] hold_clk;
  logic [TERMS*64-1:0] hold_data [2];
  logic [5:0] hold_target [2];
  logic [1:0] hold_add;
  logic hold_write_ptr;
  logic hold_read_ptr;
  logic [TERMS*64-1:0] flush_data;
  logic [5:0] flush_target;
  logic [1:0] hold_count;
  logic active;
  logic [3:0] step;
  logic last_step;
  logic [1:0] step_word;
  logic [63:0] read_data;
  logic flush_read;
  logic flush_write;
  logic [1:0] mem_solver;
  logic [1:0] mem_flush;
  logic [1:0] mem_write;
  logic [6:0] flush_addr;
  logic [63:0] flush_wdata;
  logic [63:0] mem_rdata [2];
  logic sv_read_done;
  logic sv_bank_done;

  // flush decision, made as the tone enters its first pass
  assign group_change = {tone_bank, tone_group} != live_target;
  assign flush_before = live & (tone_slot_first | (tone_accumulate & group_change));
  assign live_after = tone_accumulate | (live & !flush_before);
  assign flush_after = tone_slot_last & live_after;
  assign restart = tone_accumulate & (!live | flush_before);
  assign after_target = tone_accumulate ? {tone_bank, tone_group} : live_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (pass[0]) begin
      live <= live_after & !flush_after;
    end
  end

  always_ff @(posedge clk) begin
    if (pass[0]) begin
      live_target <= after_target;
      held_restart <= restart;
      held_after <= flush_after;
    end
  end

  // control travelling beside the products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_pass <= '0;
      stage2_pass <= '0;
    end else begin
      stage1_pass <= pass;
      stage2_pass <= stage1_pass;
    end
  end

  always_ff @(posedge clk) begin
    stage1_accumulate <= tone_accumulate;
    stage1_restart <= pass[0] ? restart : held_restart;
    stage1_before <= pass[0] & flush_before;
    stage1_after <= pass[PASSES-1] & held_after;
    stage1_clear <= pass[0] & tone_slot_first;
    stage1_clear_bank <= tone_bank;
    stage1_target <= live_target;
    stage2_accumulate <= stage1_accumulate;
    stage2_restart <= stage1_restart;
    stage2_before <= stage1_before;
    stage2_after <= stage1_after;
    stage2_clear <= stage1_clear;
    stage2_clear_bank <= stage1_clear_bank;
    stage2_target <= stage1_target;
  end

  // conj(b) y products, gated while no pass is in flight
  zsic_clock_gate u_gate_product (
    .clk(clk),
    .enable((|pass) | (|stage1_pass) | !rst_n),
    .test_enable(scan_en),
    .gclk(product_clk)
  );

  for (genvar k = 0; k < LANE_MULS; k++) begin : g_mul
    zsic_lane_partial u_partial (
      .clk(product_clk),
      .wide(tone_data),
      .narrow(basis[24*k +: 24]),
      .ii_high(ii_high[k]),
      .ii_low(ii_low[k]),
      .qq_high(qq_high[k]),
      .qq_low(qq_low[k]),
      .iq_high(iq_high[k]),
      .iq_low(iq_low[k]),
      .qi_high(qi_high[k]),
      .qi_low(qi_low[k])
    );

    // re = bI*yI + bQ*yQ, im = bI*yQ - bQ*yI
    assign sum_i[k] = (29'(ii_high[k]) <<< 6) + 29'(ii_low[k]) + (29'(qq_high[k]) <<< 6) + 29'(qq_low[k]);
    assign sum_q[k] = (29'(qi_high[k]) <<< 6) + 29'(qi_low[k]) - (29'(iq_high[k]) <<< 6) - 29'(iq_low[k]);

    always_ff @(posedge product_clk) begin
      product_i[k] <= PRODUCT_W'(sum_i[k] >>> XCORR_SHIFT);
      product_q[k] <= PRODUCT_W'(sum_q[k] >>> XCORR_SHIFT);
    end
  end

  // accumulators, one clock gate per pass
  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    zsic_clock_gate u_gate_acc (
      .clk(clk),
      .enable((stage2_pass[p] & stage2_accumulate) | !rst_n),
      .test_enable(scan_en),
      .gclk(acc_clk[p])
    );

    for (genvar k = 0; k < LANE_MULS; k++) begin : g_term
      if (p * LANE_MULS + k < TERMS) begin : g_used
        logic [63:0] sum;

        always_ff @(posedge acc_clk[p]) begin
          if (stage2_restart) begin
            sum[63:32] <= ACC_W'(product_i[k]);
            sum[31:0] <= ACC_W'(product_q[k]);
          end else begin
            sum[63:32] <= sum[63:32] + ACC_W'(product_i[k]);
            sum[31:0] <= sum[31:0] + ACC_W'(product_q[k]);
          end
        end

        assign acc[p * LANE_MULS + k] = sum;
      end
    end
  end

  // captures into the holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_after <= 1'b0;
    end else begin
      capture_after <= stage2_pass[PASSES-1] & stage2_after;
    end
  end

  always_ff @(posedge clk) begin
    capture_after_target <= stage2_target;
  end

  assign capture = (stage2_pass[0] & stage2_before) | capture_after;
  assign capture_target = capture_after ? capture_after_target : stage2_target;

  // The first flush of a group in a slot writes instead of adding. A capture in the cycle of a
  // slot's first tone still belongs to the slot before, so it reads its bit before the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        written[g] <= 2'b00;
      end
    end else begin
      if (capture) begin
        written[capture_target[4:0]][capture_target[5]] <= 1'b1;
      end
      if (stage2_pass[0] & stage2_clear) begin
        for (int g = 0; g < GROUPS; g++) begin
          written[g][stage2_clear_bank] <= 1'b0;
        end
      end
    end
  end

  // holding registers, loaded only through their clock gates
  for (genvar e = 0; e < 2; e++) begin : g_hold
    zsic_clock_gate u_gate_hold (
      .clk(clk),
      .enable((capture & (hold_write_ptr == 1'(e))) | !rst_n),
      .test_enable(scan_en),
      .gclk(hold_clk[e])
    );

    logic [TERMS*64-1:0] data;
    logic [5:0] target;
    logic add;

    always_ff @(posedge hold_clk[e]) begin
      data <= acc;
      target <= capture_target;
      add <= written[capture_target[4:0]][capture_target[5]];
    end

    assign hold_data[e] = data;
    assign hold_target[e] = target;
    assign hold_add[e] = add;
  end

  // admission reserves a holding register for every flush, so a capture always finds one free
  always_ff @(posedge clk) begin
    if (rst_n && capture)
      holding_free : assert (hold_count != 2'd2);
  end

  // Read-modify-write of words 4g to 4g + 3: word i is read in step 2i and written in step 2i + 3,
  // so reads and writes never share a cycle on the single port.
  assign active = hold_count != 2'd0;
  assign last_step = active & (step == 4'd9);
  assign step_word = step[2:1] - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write_ptr <= 1'b0;
      hold_read_ptr <= 1'b0;
      hold_count <= 2'd0;
      step <= 4'd0;
      credit <= 1'b0;
    end else begin
      if (capture) begin
        hold_write_ptr <= !hold_write_ptr;
      end
      if (last_step) begin
        step <= 4'd0;
        hold_read_ptr <= !hold_read_ptr;
      end else if (active) begin
        step <= step + 4'd1;
      end
      hold_count <= hold_count + 2'(capture) - 2'(last_step);
      credit <= last_step;
    end
  end

  assign flush_data = hold_data[hold_read_ptr];
  assign flush_target = hold_target[hold_read_ptr];

  always_ff @(posedge clk) begin
    if (active & step[0]) begin
      read_data <= hold_add[hold_read_ptr] ? mem_rdata[flush_target[5]] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (active & !step[0]) begin
      flush_wdata[63:32] <= flush_data[64*step_word+32 +: 32] + read_data[63:32];
      flush_wdata[31:0] <= flush_data[64*step_word +: 32] + read_data[31:0];
    end
  end

  assign flush_read = active & !step[0] & (step <= 4'd6) & hold_add[hold_read_ptr];
  assign flush_write = active & step[0] & (step >= 4'd3);
  assign flush_addr = {flush_target[4:0], flush_write ? step_word : step[2:1]};

  // The solver reads only the bank that is not being accumulated, so its access never meets a flush.
  for (genvar m = 0; m < 2; m++) begin : g_bank
    assign mem_solver[m] = sv_read & (sv_bank == 1'(m));
    assign mem_flush[m] = (flush_read | flush_write) & (flush_target[5] == 1'(m));
    assign mem_write[m] = flush_write & (flush_target[5] == 1'(m));
  end

  zsic_sram_128x64 u_xcorr_a (
    .clk(clk),
    .ce(mem_solver[0] | mem_flush[0]),
    .we(mem_write[0]),
    .addr(mem_solver[0] ? sv_addr : flush_addr),
    .wdata(flush_wdata),
    .rdata(mem_rdata[0])
  );

  zsic_sram_128x64 u_xcorr_b (
    .clk(clk),
    .ce(mem_solver[1] | mem_flush[1]),
    .we(mem_write[1]),
    .addr(mem_solver[1] ? sv_addr : flush_addr),
    .wdata(flush_wdata),
    .rdata(mem_rdata[1])
  );

  // solver read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_read_done <= 1'b0;
    end else begin
      sv_read_done <= sv_read;
    end
  end

  always_ff @(posedge clk) begin
    sv_bank_done <= sv_bank;
    if (sv_read_done) begin
      sv_rdata <= mem_rdata[sv_bank_done];
    end
  end

endmodule
