module zsic_basis_flush
  import zsic_pkg::*;
#(
  localparam int GROUP_W = $clog2(GROUPS),
  localparam int WORD_W = 2 * ACC_W
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [ENTRIES-1:0][WORD_W-1:0] sums,
  input  logic copy,
  input  logic [GROUP_W-1:0] copy_group,
  input  logic copy_bank,
  input  logic copy_write,

  output logic ram_bank,
  output logic ram_ce,
  output logic ram_we,
  output logic [7:0] ram_addr,
  output logic [1:0][WORD_W-1:0] ram_wdata,
  input  logic [3:0][WORD_W-1:0] ram_rdata,

  output logic release_hold
);

  localparam int WORDS = ENTRIES / 2;

  // each macro is single-ported and a word is written three cycles after its
  // read, so the five reads go in bursts at steps 0 to 2 and 6 to 7, and the
  // last write falls in step 10
  localparam int LAST_STEP = 10;

  logic [1:0] hold_full;
  logic fill;
  logic serve;
  logic [GROUP_W-1:0] hold_group [2];
  logic hold_bank [2];
  logic hold_write [2];
  logic [ENTRIES-1:0][WORD_W-1:0] hold [2];
  logic [1:0] hold_clk;

  logic engine_clk;
  logic busy;
  logic [3:0] step;
  logic [7:0] base;
  logic bank;
  logic write_mode;
  logic read_step;
  logic [2:0] read_word;

  logic read_valid;
  logic [2:0] read_index;
  logic add_valid;
  logic [2:0] add_index;
  logic [1:0][WORD_W-1:0] read_data;
  logic store_valid;
  logic [2:0] store_index;
  logic [1:0][WORD_W-1:0] store_data;

  logic [1:0][WORD_W-1:0] hold_entry;

  // holding registers
  for (genvar h = 0; h < 2; h++) begin : g_hold
    zsic_clock_gate u_hold_gate (
      .clk(clk),
      .enable((copy && fill == 1'(h)) || !rst_n),
      .test_enable(scan_en),
      .gclk(hold_clk[h])
    );

    logic [ENTRIES-1:0][WORD_W-1:0] entries;

    always_ff @(posedge hold_clk[h]) begin
      entries <= sums;
    end

    assign hold[h] = entries;
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      hold_group[fill] <= copy_group;
      hold_bank[fill] <= copy_bank;
      hold_write[fill] <= copy_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= '0;
      fill <= 1'b0;
      serve <= 1'b0;
    end else begin
      if (copy) begin
        hold_full[fill] <= 1'b1;
        fill <= !fill;
      end
      if (release_hold) begin
        hold_full[serve] <= 1'b0;
        serve <= !serve;
      end
    end
  end

  // admission reserves a holding register for every flush, so a copy always finds one free
  always_ff @(posedge clk) begin
    if (rst_n && copy)
      holding_free : assert (!hold_full[fill]);
  end

  // read-modify-write sequencer
  zsic_clock_gate u_engine_gate (
    .clk(clk),
    .enable(busy || hold_full[serve] || !rst_n),
    .test_enable(scan_en),
    .gclk(engine_clk)
  );

  assign read_step = busy && (step < 4'd3 || step == 4'd6 || step == 4'd7);
  assign read_word = step < 4'd3 ? step[2:0] : 3'(step - 4'd3);
  assign release_hold = busy && step == 4'(LAST_STEP);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      if (!busy && hold_full[serve]) begin
        busy <= 1'b1;
        step <= '0;
      end else if (release_hold) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 4'd1;
      end
      read_valid <= read_step;
      add_valid <= read_valid;
      store_valid <= add_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!busy) begin
      base <= 8'(hold_group[serve]) * 8'(WORDS);
      bank <= hold_bank[serve];
      write_mode <= hold_write[serve];
    end
  end

  // read data and holding entry registers, sum and write data register
  always_ff @(posedge engine_clk) begin
    read_index <= read_word;
    add_index <= read_index;
    store_index <= add_index;
    read_data[0] <= ram_rdata[{bank, 1'b0}];
    read_data[1] <= ram_rdata[{bank, 1'b1}];
  end

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic [ACC_W-1:0] sum_re;
    logic [ACC_W-1:0] sum_im;

    always_ff @(posedge engine_clk) begin
      hold_entry[k] <= hold[serve][k * WORDS + 32'(read_index)];
    end

    assign sum_re = read_data[k][WORD_W-1:ACC_W] + hold_entry[k][WORD_W-1:ACC_W];
    assign sum_im = read_data[k][ACC_W-1:0] + hold_entry[k][ACC_W-1:0];

    always_ff @(posedge engine_clk) begin
      if (write_mode) begin
        store_data[k] <= hold_entry[k];
      end else begin
        store_data[k] <= {sum_re, sum_im};
      end
    end
  end

  // macro requests of the bank being flushed
  assign ram_bank = bank;
  assign ram_ce = store_valid || (read_step && !write_mode);
  assign ram_we = store_valid;
  assign ram_addr = base + 8'(store_valid ? store_index : read_word);
  assign ram_wdata = store_data;

endmodule
