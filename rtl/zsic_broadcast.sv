module zsic_broadcast
  import zsic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tone_valid,
  input  logic [127:0] tone_data,
  input  logic [4:0] tone_group,
  input  logic tone_matched,
  input  logic tone_bank,
  input  logic tone_accumulate,
  input  logic tone_slot_first,
  input  logic tone_slot_last,
  input  logic tone_coef_bank,
  input  logic tone_apply,

  input  logic [116:0] mem_rdata,

  output logic [ANTENNAS-1:0] y_valid,
  output logic [127:0] y_data,
  output logic [5*ANTENNAS-1:0] y_group,
  output logic [ANTENNAS-1:0] y_coef_bank,
  output logic [ANTENNAS-1:0] y_apply,

  output logic bv_valid,
  output logic [95:0] bv_data,
  output logic [4:0] bv_group,
  output logic bv_bank,
  output logic bv_accumulate,
  output logic bv_slot_first,
  output logic bv_slot_last
);

  typedef struct packed {
    logic valid;
    logic matched;
    logic [4:0] group;
    logic bank;
    logic accumulate;
    logic slot_first;
    logic slot_last;
  } tone_flags_t;

  tone_flags_t flags [4];

  logic y_stage_clk;
  logic [127:0] y_stage_data;
  logic [4:0] y_stage_group;
  logic y_stage_coef_bank;
  logic y_stage_apply;
  logic y_stage_valid;
  logic [ANTENNAS-1:0] y_lane_clk;

  logic vector_clk;
  logic [95:0] vector;
  logic bv_stage_clk;
  logic [95:0] bv_stage_data;
  logic bv_out_clk;

  // flags of the admitted tone, one stage per cycle to the history output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        flags[s].valid <= 1'b0;
    end else begin
      flags[0].valid <= tone_valid;
      for (int s = 1; s < 4; s++)
        flags[s].valid <= flags[s-1].valid;
    end
  end

  always_ff @(posedge clk) begin
    flags[0].matched <= tone_matched;
    flags[0].group <= tone_group;
    flags[0].bank <= tone_bank;
    flags[0].accumulate <= tone_accumulate;
    flags[0].slot_first <= tone_slot_first;
    flags[0].slot_last <= tone_slot_last;
    for (int s = 1; s < 4; s++) begin
      flags[s].matched <= flags[s-1].matched;
      flags[s].group <= flags[s-1].group;
      flags[s].bank <= flags[s-1].bank;
      flags[s].accumulate <= flags[s-1].accumulate;
      flags[s].slot_first <= flags[s-1].slot_first;
      flags[s].slot_last <= flags[s-1].slot_last;
    end
  end

  // received tone, first stage
  zsic_clock_gate u_y_stage_gate (
    .clk(clk),
    .enable(tone_valid | !rst_n),
    .test_enable(scan_en),
    .gclk(y_stage_clk)
  );

  always_ff @(posedge y_stage_clk) begin
    y_stage_data <= tone_data;
    y_stage_group <= tone_group;
    y_stage_coef_bank <= tone_coef_bank;
    y_stage_apply <= tone_apply;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      y_stage_valid <= 1'b0;
    else
      y_stage_valid <= tone_valid;
  end

  // received tone, one channel register per lane
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_lane
    zsic_clock_gate u_y_lane_gate (
      .clk(clk),
      .enable(y_stage_valid | !rst_n),
      .test_enable(scan_en),
      .gclk(y_lane_clk[a])
    );

    always_ff @(posedge y_lane_clk[a]) begin
      y_data[32*a +: 32] <= y_stage_data[32*a +: 32];
      y_group[5*a +: 5] <= y_stage_group;
      y_coef_bank[a] <= y_stage_coef_bank;
      y_apply[a] <= y_stage_apply;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        y_valid[a] <= 1'b0;
      else
        y_valid[a] <= y_stage_valid;
    end
  end

  // history output register
  zsic_clock_gate u_vector_gate (
    .clk(clk),
    .enable((flags[1].valid & flags[1].matched) | !rst_n),
    .test_enable(scan_en),
    .gclk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    for (int k = 0; k < 3; k++)
      vector[32*k +: 32] <= mem_rdata[39*k +: 32];
  end

  // broadcast, two channel registers
  zsic_clock_gate u_bv_stage_gate (
    .clk(clk),
    .enable(flags[2].valid | !rst_n),
    .test_enable(scan_en),
    .gclk(bv_stage_clk)
  );

  always_ff @(posedge bv_stage_clk) begin
    bv_stage_data <= flags[2].matched ? vector : 96'd0;
  end

  zsic_clock_gate u_bv_out_gate (
    .clk(clk),
    .enable(flags[3].valid | !rst_n),
    .test_enable(scan_en),
    .gclk(bv_out_clk)
  );

  always_ff @(posedge bv_out_clk) begin
    bv_data <= bv_stage_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bv_valid <= 1'b0;
    else
      bv_valid <= flags[3].valid;
  end

  always_ff @(posedge clk) begin
    bv_group <= flags[3].group;
    bv_bank <= flags[3].bank;
    bv_accumulate <= flags[3].accumulate;
    bv_slot_first <= flags[3].slot_first;
    bv_slot_last <= flags[3].slot_last;
  end

endmodule
