module zsic_lane_coef
  import zsic_pkg::*;
#(
  parameter int PASSES = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic tone_valid,
  input  logic [4:0] tone_group,
  input  logic tone_coef_bank,
  output logic tone_set,
  output logic tone_loaded,

  input  logic first_pass,
  input  logic first_set,
  input  logic [PASSES-1:0] pass,
  input  logic use_set,
  output logic [LANE_MULS*32-1:0] coef,

  input  logic sv_write,
  input  logic sv_coef_bank,
  input  logic [5:0] sv_addr,
  input  logic [63:0] sv_wdata
);

  logic seen;
  logic [4:0] last_group;
  logic last_bank;
  logic fill_set;
  logic fetch;
  logic second_fetch;
  logic [4:0] second_group;
  logic second_bank;
  logic second_set;
  logic third_fetch;
  logic third_bank;
  logic third_set;
  logic [1:0] loaded;
  logic [1:0] mem_write;
  logic [1:0] mem_read;
  logic [6:0] fetch_addr;
  logic [63:0] mem_rdata [2];
  logic [63:0] fetch_word;
  logic [2*TERMS*32-1:0] coef_set;
  logic [LANE_MULS*32-1:0] next_coef;

  // fetch on a change of group or coefficient bank
  assign fetch = tone_valid & (!seen | tone_group != last_group | tone_coef_bank != last_bank);
  assign tone_set = fill_set ^ fetch;
  assign tone_loaded = loaded[tone_coef_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
      fill_set <= 1'b0;
      second_fetch <= 1'b0;
      third_fetch <= 1'b0;
    end else begin
      if (tone_valid) begin
        seen <= 1'b1;
        fill_set <= tone_set;
      end
      second_fetch <= fetch;
      third_fetch <= second_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      last_group <= tone_group;
      last_bank <= tone_coef_bank;
    end
    second_group <= tone_group;
    second_bank <= tone_coef_bank;
    second_set <= tone_set;
    third_bank <= second_bank;
    third_set <= second_set;
  end

  // word 2g holds c0 and c1, word 2g + 1 holds c2 and c3
  assign fetch_addr = fetch ? {1'b0, tone_group, 1'b0} : {1'b0, second_group, 1'b1};

  for (genvar m = 0; m < 2; m++) begin : g_bank
    assign mem_write[m] = sv_write & (sv_coef_bank == 1'(m));
    assign mem_read[m] = (fetch & (tone_coef_bank == 1'(m))) | (second_fetch & (second_bank == 1'(m)));
  end

  zsic_sram_128x64 u_coef_a (
    .clk(clk),
    .ce(mem_write[0] | mem_read[0]),
    .we(mem_write[0]),
    .addr(mem_write[0] ? {1'b0, sv_addr} : fetch_addr),
    .wdata(sv_wdata),
    .rdata(mem_rdata[0])
  );

  zsic_sram_128x64 u_coef_b (
    .clk(clk),
    .ce(mem_write[1] | mem_read[1]),
    .we(mem_write[1]),
    .addr(mem_write[1] ? {1'b0, sv_addr} : fetch_addr),
    .wdata(sv_wdata),
    .rdata(mem_rdata[1])
  );

  // a bank never written since reset reads as zero coefficients
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 2'b00;
    end else begin
      loaded <= loaded | mem_write;
    end
  end

  // coefficient register sets
  assign fetch_word = second_fetch ? mem_rdata[second_bank] : mem_rdata[third_bank];

  // coefficient k of set s sits at bit 32 * (TERMS * s + k)
  // Each set is written at constant offsets. Yosys turns a write at a variable offset into a
  // part-select with a negative base, which Verilator reads as zero in the emitted netlist.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (second_fetch && second_set == 1'(s)) begin
        coef_set[32*(TERMS*s) +: 32] <= fetch_word[63:32];
        coef_set[32*(TERMS*s+1) +: 32] <= fetch_word[31:0];
      end
      if (third_fetch && third_set == 1'(s)) begin
        coef_set[32*(TERMS*s+2) +: 32] <= fetch_word[63:32];
        coef_set[32*(TERMS*s+3) +: 32] <= fetch_word[31:0];
      end
    end
  end

  // Operands are registered a cycle ahead of their pass. The first pass loads from the set at the
  // head of the pairing FIFO as the vector arrives, the others from the set of the tone in flight.
  always_comb begin
    next_coef = '0;
    if (first_pass) begin
      for (int k = 0; k < LANE_MULS; k++) begin
        next_coef[32*k +: 32] = coef_set[32*(TERMS*first_set+k) +: 32];
      end
    end else begin
      for (int p = 0; p < PASSES - 1; p++) begin
        for (int k = 0; k < LANE_MULS; k++) begin
          if (pass[p] && (p + 1) * LANE_MULS + k < TERMS) begin
            next_coef[32*k +: 32] = next_coef[32*k +: 32] | coef_set[32*(TERMS*use_set+(p+1)*LANE_MULS+k) +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    coef <= next_coef;
  end

endmodule
