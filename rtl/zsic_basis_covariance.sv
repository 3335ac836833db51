module zsic_basis_covariance
  import zsic_pkg::*;
#(
  localparam int GROUP_W = $clog2(GROUPS)
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bv_valid,
  input  logic [TERMS*2*BASIS_W-1:0] bv_data,
  input  logic [GROUP_W-1:0] bv_group,
  input  logic bv_bank,
  input  logic bv_accumulate,
  input  logic bv_slot_first,
  input  logic bv_slot_last,

  output logic [ENTRIES-1:0][2*ACC_W-1:0] sums,
  output logic copy,
  output logic [GROUP_W-1:0] copy_group,
  output logic copy_bank,
  output logic copy_write
);

  localparam int TERM_W = 2 * BASIS_W;
  localparam int SCALED_W = 2 * BASIS_W + 1 - COV_SHIFT;
  localparam int PHASE_W = $clog2(TONE_CYCLES);

  // operand register and the two multiplier stages
  localparam int DEPTH = 3;

  function automatic int entry_row(input int entry);
    case (entry)
      0, 1, 2, 3: return 0;
      4, 5, 6: return 1;
      7, 8: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int entry_col(input int entry);
    case (entry)
      0: return 0;
      1, 4: return 1;
      2, 5, 7: return 2;
      default: return 3;
    endcase
  endfunction

  logic tone_valid;
  logic [GROUP_W-1:0] tone_group;
  logic tone_bank;
  logic tone_accumulate;
  logic tone_slot_first;
  logic tone_slot_last;
  logic [TERMS*TERM_W-1:0] tone_data;
  logic vector_clk;

  logic dirty;
  logic [GROUP_W-1:0] sum_group;
  logic sum_bank;
  logic [2*GROUPS-1:0] written;
  logic [2*GROUPS-1:0] written_next;

  logic change;
  logic flush_before;
  logic keep;
  logic after_dirty;
  logic [GROUP_W-1:0] after_group;
  logic after_bank;
  logic flush_after;
  logic write_before;
  logic write_after;

  logic phase_active;
  logic [PHASE_W-1:0] phase;
  logic phase_used;
  logic phase_fresh;
  logic [TONE_CYCLES-1:0] after_delay;
  logic [GROUP_W-1:0] after_group_q;
  logic after_bank_q;
  logic write_after_q;

  logic mac_valid;
  logic mac_fresh;
  logic [PHASE_W-1:0] mac_phase;
  logic [TONE_CYCLES-1:0] mac_enable;
  logic mac_copy;
  logic [GROUP_W-1:0] mac_copy_group;
  logic mac_copy_bank;
  logic mac_copy_write;

  logic [DEPTH-1:0][TONE_CYCLES-1:0] enable_pipe;
  logic [DEPTH-1:0] fresh_pipe;
  logic [DEPTH-1:0] copy_pipe;
  logic [DEPTH-1:0][GROUP_W-1:0] copy_group_pipe;
  logic [DEPTH-1:0] copy_bank_pipe;
  logic [DEPTH-1:0] copy_write_pipe;

  logic [CMACS-1:0][TERM_W-1:0] operand_a;
  logic [CMACS-1:0][TERM_W-1:0] operand_b;
  logic [CMACS-1:0][TERM_W-1:0] operand_a_q;
  logic [CMACS-1:0][TERM_W-1:0] operand_b_q;
  logic signed [SCALED_W-1:0] product_re [CMACS];
  logic signed [SCALED_W-1:0] product_im [CMACS];

  logic [TONE_CYCLES-1:0] sum_clk;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= bv_valid;
    end
  end

  always_ff @(posedge clk) begin
    tone_group <= bv_group;
    tone_bank <= bv_bank;
    tone_accumulate <= bv_accumulate;
    tone_slot_first <= bv_slot_first;
    tone_slot_last <= bv_slot_last;
  end

  // the vector must stay for every phase of the tone
  zsic_clock_gate u_vector_gate (
    .clk(clk),
    .enable(bv_valid || !rst_n),
    .test_enable(scan_en),
    .gclk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    tone_data <= bv_data;
  end

  // flush decisions
  assign change = tone_group != sum_group || tone_bank != sum_bank;
  assign flush_before = tone_valid && dirty && (tone_slot_first || (tone_accumulate && change));
  assign keep = dirty && !flush_before;
  assign after_dirty = tone_accumulate || keep;
  assign after_group = tone_accumulate ? tone_group : sum_group;
  assign after_bank = tone_accumulate ? tone_bank : sum_bank;
  assign flush_after = tone_valid && tone_slot_last && after_dirty;
  assign write_before = !written[{sum_bank, sum_group}];

  // a flush before the tone is marked ahead of the slot clear, and a flush
  // after it sees the clear
  always_comb begin
    written_next = written;
    if (flush_before) begin
      written_next[{sum_bank, sum_group}] = 1'b1;
    end
    if (tone_valid && tone_slot_first) begin
      written_next[tone_bank * GROUPS +: GROUPS] = '0;
    end
    write_after = !written_next[{after_bank, after_group}];
    if (flush_after) begin
      written_next[{after_bank, after_group}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b0;
      sum_group <= '0;
      sum_bank <= 1'b0;
      written <= '0;
    end else if (tone_valid) begin
      dirty <= after_dirty && !flush_after;
      sum_group <= after_group;
      sum_bank <= after_bank;
      written <= written_next;
    end
  end

  // phases of a tone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      phase <= '0;
    end else if (tone_valid) begin
      phase_active <= 1'b1;
      phase <= PHASE_W'(1);
    end else if (phase_active && phase == PHASE_W'(TONE_CYCLES - 1)) begin
      phase_active <= 1'b0;
    end else if (phase_active) begin
      phase <= phase + PHASE_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      phase_used <= tone_accumulate;
      phase_fresh <= !keep;
    end
  end

  // the flush after a tone copies once its last phase has been added
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_delay <= '0;
    end else begin
      after_delay <= {after_delay[TONE_CYCLES-2:0], flush_after};
    end
  end

  always_ff @(posedge clk) begin
    if (flush_after) begin
      after_group_q <= after_group;
      after_bank_q <= after_bank;
      write_after_q <= write_after;
    end
  end

  // multiplier slot controls
  assign mac_phase = tone_valid ? '0 : phase;
  assign mac_valid = tone_valid ? tone_accumulate : phase_active && phase_used;
  assign mac_fresh = tone_valid ? !keep : phase_fresh;
  assign mac_copy = flush_before || after_delay[TONE_CYCLES-1];
  assign mac_copy_group = flush_before ? sum_group : after_group_q;
  assign mac_copy_bank = flush_before ? sum_bank : after_bank_q;
  assign mac_copy_write = flush_before ? write_before : write_after_q;

  for (genvar p = 0; p < TONE_CYCLES; p++) begin : g_enable
    assign mac_enable[p] = mac_valid && mac_phase == PHASE_W'(p);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DEPTH; d++) begin
        enable_pipe[d] <= '0;
        copy_pipe[d] <= 1'b0;
      end
    end else begin
      enable_pipe[0] <= mac_enable;
      copy_pipe[0] <= mac_copy;
      for (int d = 1; d < DEPTH; d++) begin
        enable_pipe[d] <= enable_pipe[d-1];
        copy_pipe[d] <= copy_pipe[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fresh_pipe[0] <= mac_fresh;
    copy_group_pipe[0] <= mac_copy_group;
    copy_bank_pipe[0] <= mac_copy_bank;
    copy_write_pipe[0] <= mac_copy_write;
    for (int d = 1; d < DEPTH; d++) begin
      fresh_pipe[d] <= fresh_pipe[d-1];
      copy_group_pipe[d] <= copy_group_pipe[d-1];
      copy_bank_pipe[d] <= copy_bank_pipe[d-1];
      copy_write_pipe[d] <= copy_write_pipe[d-1];
    end
  end

  // operands and multipliers, entry p * CMACS + m on multiplier m in phase p
  for (genvar m = 0; m < CMACS; m++) begin : g_mac
    always_comb begin
      operand_a[m] = '0;
      operand_b[m] = '0;
      for (int p = 0; p < TONE_CYCLES; p++) begin
        if (mac_phase == PHASE_W'(p) && p * CMACS + m < ENTRIES) begin
          operand_a[m] = tone_data[TERM_W * entry_row(p * CMACS + m) +: TERM_W];
          operand_b[m] = tone_data[TERM_W * entry_col(p * CMACS + m) +: TERM_W];
        end
      end
    end

    always_ff @(posedge clk) begin
      operand_a_q[m] <= operand_a[m];
      operand_b_q[m] <= operand_b[m];
    end

    zsic_basis_cmac u_cmac (
      .clk(clk),
      .a(operand_a_q[m]),
      .b(operand_b_q[m]),
      .re(product_re[m]),
      .im(product_im[m])
    );
  end

  // accumulators, one clock gate per phase
  for (genvar p = 0; p < TONE_CYCLES; p++) begin : g_phase
    zsic_clock_gate u_sum_gate (
      .clk(clk),
      .enable(enable_pipe[DEPTH-1][p] || !rst_n),
      .test_enable(scan_en),
      .gclk(sum_clk[p])
    );
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int MAC = e % CMACS;
    localparam int PHASE = e / CMACS;

    logic signed [ACC_W-1:0] sum_re;
    logic signed [ACC_W-1:0] sum_im;

    always_ff @(posedge sum_clk[PHASE]) begin
      if (fresh_pipe[DEPTH-1]) begin
        sum_re <= ACC_W'(product_re[MAC]);
        sum_im <= ACC_W'(product_im[MAC]);
      end else begin
        sum_re <= sum_re + ACC_W'(product_re[MAC]);
        sum_im <= sum_im + ACC_W'(product_im[MAC]);
      end
    end

    assign sums[e] = {sum_re, sum_im};
  end

  assign copy = copy_pipe[DEPTH-1];
  assign copy_group = copy_group_pipe[DEPTH-1];
  assign copy_bank = copy_bank_pipe[DEPTH-1];
  assign copy_write = copy_write_pipe[DEPTH-1];

endmodule
