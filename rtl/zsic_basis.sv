module zsic_basis
  import zsic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic tx_valid,
  output logic tx_ready,
  input  logic [31:0] tx_data,
  input  logic tx_first,

  output logic bt_valid,
  input  logic bt_ready,
  output logic [127:0] bt_data,
  output logic bt_first,

  input  logic bv_valid,
  input  logic [95:0] bv_data,
  input  logic [4:0] bv_group,
  input  logic bv_bank,
  input  logic bv_accumulate,
  input  logic bv_slot_first,
  input  logic bv_slot_last,
  output logic bv_credit,

  input  logic sv_read,
  input  logic sv_bank,
  input  logic [8:0] sv_addr,
  output logic [63:0] sv_rdata
);

  localparam int GROUP_W = $clog2(GROUPS);
  localparam int WORD_W = 2 * ACC_W;
  localparam int WORDS = ENTRIES / 2;

  logic [ENTRIES-1:0][WORD_W-1:0] sums;
  logic copy;
  logic [GROUP_W-1:0] copy_group;
  logic copy_bank;
  logic copy_write;

  logic flush_bank;
  logic flush_ce;
  logic flush_we;
  logic [7:0] flush_addr;
  logic [1:0][WORD_W-1:0] flush_wdata;
  logic release_hold;

  logic read_q;
  logic read_bank_q;
  logic [8:0] read_addr_q;
  logic [GROUP_W-1:0] read_group;
  logic [3:0] read_entry;
  logic read_upper;
  logic [3:0] read_index;
  logic [7:0] read_word;
  logic [1:0] read_select;

  logic [3:0] ram_ce;
  logic [3:0] ram_we;
  logic [3:0][7:0] ram_addr;
  logic [3:0][WORD_W-1:0] ram_wdata;
  logic [3:0][WORD_W-1:0] ram_rdata;

  assign scan_out = '0;

  // term formation
  zsic_basis_terms u_terms (
    .clk(clk),
    .rst_n(rst_n),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_first(tx_first),
    .bt_valid(bt_valid),
    .bt_ready(bt_ready),
    .bt_data(bt_data),
    .bt_first(bt_first)
  );

  // covariance accumulation
  zsic_basis_covariance u_covariance (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bv_valid(bv_valid),
    .bv_data(bv_data),
    .bv_group(bv_group),
    .bv_bank(bv_bank),
    .bv_accumulate(bv_accumulate),
    .bv_slot_first(bv_slot_first),
    .bv_slot_last(bv_slot_last),
    .sums(sums),
    .copy(copy),
    .copy_group(copy_group),
    .copy_bank(copy_bank),
    .copy_write(copy_write)
  );

  // flush into the bank
  zsic_basis_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sums(sums),
    .copy(copy),
    .copy_group(copy_group),
    .copy_bank(copy_bank),
    .copy_write(copy_write),
    .ram_bank(flush_bank),
    .ram_ce(flush_ce),
    .ram_we(flush_we),
    .ram_addr(flush_addr),
    .ram_wdata(flush_wdata),
    .ram_rdata(ram_rdata),
    .release_hold(release_hold)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bv_credit <= 1'b0;
    end else begin
      bv_credit <= release_hold;
    end
  end

  // solver read pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= sv_read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= sv_bank;
    read_addr_q <= sv_addr;
  end

  // entry e of group g is word 5g + e mod 5 of macro e / 5
  assign read_group = read_addr_q[8:4];
  assign read_entry = read_addr_q[3:0];
  assign read_upper = read_entry >= 4'(WORDS);
  assign read_index = read_upper ? read_entry - 4'(WORDS) : read_entry;
  assign read_word = 8'(read_group) * 8'(WORDS) + 8'(read_index);

  always_ff @(posedge clk) begin
    read_select <= {read_bank_q, read_upper};
    sv_rdata <= ram_rdata[read_select];
  end

  // macro ports, the flush bank and the solver bank are never the same
  for (genvar k = 0; k < 4; k++) begin : g_port
    logic flush_here;
    logic read_here;

    assign flush_here = flush_ce && flush_bank == 1'(k / 2);
    assign read_here = read_q && read_bank_q == 1'(k / 2) && read_upper == 1'(k % 2);
    assign ram_ce[k] = flush_here || read_here;
    assign ram_we[k] = flush_here && flush_we;
    assign ram_addr[k] = flush_here ? flush_addr : read_word;
    assign ram_wdata[k] = flush_wdata[k % 2];
  end

  // memories
  zsic_sram_256x64 u_bank0_ram0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  zsic_sram_256x64 u_bank0_ram1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  zsic_sram_256x64 u_bank1_ram0 (
    .clk(clk),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[2]),
    .wdata(ram_wdata[2]),
    .rdata(ram_rdata[2])
  );

  zsic_sram_256x64 u_bank1_ram1 (
    .clk(clk),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[3]),
    .wdata(ram_wdata[3]),
    .rdata(ram_rdata[3])
  );

endmodule
