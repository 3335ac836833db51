`timescale 1ns / 1ps

module tb_basis;
  import zsic_pkg::*;

  localparam int TX_MAX = 256;
  localparam int BV_MAX = 1024;
  localparam int SV_MAX = 1024;
  localparam int TIMEOUT = 40000;
  localparam int STALL_START = 20;
  localparam int STALL_END = 80;
  localparam int OUTSTANDING_MAX = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic tx_valid = 1'b0;
  logic tx_ready;
  logic [31:0] tx_data = '0;
  logic tx_first = 1'b0;
  logic bt_valid;
  logic bt_ready = 1'b0;
  logic [127:0] bt_data;
  logic bt_first;

  logic bv_valid = 1'b0;
  logic [95:0] bv_data = '0;
  logic [4:0] bv_group = '0;
  logic bv_bank = 1'b0;
  logic bv_accumulate = 1'b0;
  logic bv_slot_first = 1'b0;
  logic bv_slot_last = 1'b0;
  logic bv_credit;

  logic sv_read = 1'b0;
  logic sv_bank = 1'b0;
  logic [8:0] sv_addr = '0;
  logic [63:0] sv_rdata;

  logic [PART_CHAINS-1:0] scan_out;

  logic [171:0] tx_records [TX_MAX];
  logic [159:0] bv_records [BV_MAX];
  logic [95:0] sv_records [SV_MAX];
  int tx_count;
  int bv_count;
  int sv_count;

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  bit in_reset = 1'b1;
  bit reset_before = 1'b0;
  bit second_phase = 1'b0;

  int tx_accepted = 0;
  int bt_received = 0;
  int tx_first_phase = 0;
  bit bt_last_stalled = 1'b0;
  logic [127:0] bt_last_data;

  int tones_sent = 0;
  int flushes_sent = 0;
  int credits = 0;
  int free_holds = 2;
  int flushes_through [BV_MAX];
  bit credit_last = 1'b0;

  int reads_issued = 0;
  int reads_done = 0;
  int read_due [SV_MAX];
  logic [63:0] read_expected [SV_MAX];

  zsic_basis dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_first(tx_first),
    .bt_valid(bt_valid),
    .bt_ready(bt_ready),
    .bt_data(bt_data),
    .bt_first(bt_first),
    .bv_valid(bv_valid),
    .bv_data(bv_data),
    .bv_group(bv_group),
    .bv_bank(bv_bank),
    .bv_accumulate(bv_accumulate),
    .bv_slot_first(bv_slot_first),
    .bv_slot_last(bv_slot_last),
    .bv_credit(bv_credit),
    .sv_read(sv_read),
    .sv_bank(sv_bank),
    .sv_addr(sv_addr),
    .sv_rdata(sv_rdata)
  );

  always #0.5 clk = !clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // vectors
  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $readmemh({cases, "/basis_tx.hex"}, tx_records);
    $readmemh({cases, "/basis_bv.hex"}, bv_records);
    $readmemh({cases, "/basis_sv.hex"}, sv_records);
    tx_count = int'(tx_records[0]);
    bv_count = int'(bv_records[0]);
    sv_count = int'(sv_records[0]);
    flushes_through[0] = 0;
  end

  // every process below drives and samples on the falling edge
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $display("ERROR timeout at cycle %0d: %0d of %0d terms, %0d of %0d tones, %0d of %0d reads",
               cycle, bt_received, tx_count, tones_sent, bv_count, reads_done, sv_count);
      $fatal(1, "tb_basis timed out");
    end
  end

  // the ports are registered and fall one edge into a reset, and the top masks
  // that first edge with its own reset, so only the later edges are checked
  always @(posedge clk) begin
    if (!rst_n && reset_before) begin
      check(!tx_ready, "tx_ready high in reset");
      check(!bt_valid, "bt_valid high in reset");
      check(!bv_credit, "bv_credit high in reset");
    end
    reset_before <= !rst_n;
  end

  // transmit samples
  initial begin
    logic [171:0] record;
    wait (tx_count > 0 && !in_reset);
    @(negedge clk);
    for (int n = 1; n <= tx_count; n++) begin
      record = tx_records[n];
      if (record[168]) begin
        tx_valid = 1'b0;
        tx_first_phase = n - 1;
        wait (second_phase);
        @(negedge clk);
      end
      for (int k = 0; k < int'(record[167:160]); k++) begin
        tx_valid = 1'b0;
        @(negedge clk);
      end
      tx_valid = 1'b1;
      tx_data = record[159:128];
      while (!tx_ready) begin
        @(negedge clk);
      end
      tx_accepted++;
      @(negedge clk);
    end
    tx_valid = 1'b0;
  end

  // basis terms, with random backpressure and one long stall
  always @(negedge clk) begin
    logic ready;
    ready = rst_n && ($urandom_range(0, 9) < 7);
    if (cycle >= STALL_START && cycle < STALL_END) begin
      ready = 1'b0;
    end
    if (cycle == STALL_END) begin
      check(!tx_ready, "tx_ready still high after a long bt_ready stall");
    end
    check(tx_accepted - bt_received <= OUTSTANDING_MAX, "more samples accepted than the terms path can hold");
    if (bt_last_stalled) begin
      check(bt_valid, "bt_valid dropped before the transfer");
      check(bt_data == bt_last_data, "bt_data changed before the transfer");
    end
    bt_ready = ready;
    bt_last_stalled = bt_valid && !ready;
    bt_last_data = bt_data;
    if (bt_valid && ready) begin
      bt_received++;
      check(bt_received <= tx_count, "more terms than samples");
      if (bt_received <= tx_count) begin
        check(bt_data == tx_records[bt_received][127:0],
              $sformatf("term word %0d is %h, expected %h", bt_received, bt_data, tx_records[bt_received][127:0]));
      end
    end
  end

  // broadcast tones, spaced by the tone interval and held back by credits
  initial begin
    logic [159:0] record;
    int last_tone;
    int gap;
    int flushes;
    int reads_required;
    wait (bv_count > 0 && !in_reset);
    @(negedge clk);
    last_tone = cycle - 100;
    for (int n = 1; n <= bv_count; n++) begin
      record = bv_records[n];
      gap = int'(record[119:112]);
      flushes = int'(record[106:105]);
      reads_required = int'(record[135:120]);
      while (cycle < last_tone + TONE_CYCLES + gap || free_holds < flushes || reads_done < reads_required) begin
        @(negedge clk);
      end
      bv_valid = 1'b1;
      bv_data = record[95:0];
      bv_group = record[100:96];
      bv_bank = record[101];
      bv_accumulate = record[102];
      bv_slot_first = record[103];
      bv_slot_last = record[104];
      free_holds -= flushes;
      flushes_sent += flushes;
      flushes_through[n] = flushes_sent;
      tones_sent = n;
      last_tone = cycle;
      @(negedge clk);
      bv_valid = 1'b0;
      bv_data = 'x;
      bv_group = 'x;
      bv_bank = 1'bx;
      bv_accumulate = 1'bx;
      bv_slot_first = 1'bx;
      bv_slot_last = 1'bx;
    end
  end

  // credits
  always @(negedge clk) begin
    if (rst_n && bv_credit) begin
      credits++;
      free_holds++;
      check(!credit_last, "bv_credit high for two cycles");
      check(free_holds <= 2, "more credits than holding registers");
      check(credits <= flushes_sent, "credit without a flush");
    end
    credit_last = bv_credit;
  end

  // solver reads, each checked exactly SV_LATENCY cycles after its request
  initial begin
    logic [95:0] record;
    int after;
    wait (sv_count > 0 && !in_reset);
    @(negedge clk);
    for (int r = 1; r <= sv_count; r++) begin
      record = sv_records[r];
      after = int'(record[95:80]);
      while (tones_sent < after || credits < flushes_through[after]) begin
        sv_read = 1'b0;
        @(negedge clk);
      end
      sv_read = 1'b1;
      sv_bank = record[73];
      sv_addr = record[72:64];
      read_due[reads_issued] = cycle + SV_LATENCY;
      read_expected[reads_issued] = record[63:0];
      reads_issued++;
      @(negedge clk);
    end
    sv_read = 1'b0;
  end

  always @(negedge clk) begin
    if (reads_done < reads_issued && read_due[reads_done] == cycle) begin
      check(sv_rdata == read_expected[reads_done],
            $sformatf("read %0d (bank %0d, address %h) gave %h, expected %h", reads_done + 1,
                      sv_records[reads_done + 1][73], sv_records[reads_done + 1][72:64], sv_rdata,
                      read_expected[reads_done]));
      reads_done++;
    end
  end

  // sequence
  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    wait (tx_first_phase > 0 && bt_received == tx_first_phase);
    wait (tones_sent == bv_count && reads_done == sv_count && credits == flushes_sent);
    check(reads_done > 0 && tones_sent > 0, "no tones or reads were run");

    // reset in the middle of the transmit stream, then check the delayed terms restart from zero
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    tx_accepted = bt_received;
    second_phase = 1'b1;
    wait (bt_received == tx_count);
    repeat (10) @(negedge clk);

    check(bt_received == tx_count, "terms missing");
    $display("basis: %0d tones, %0d flushes, %0d reads, %0d term words", tones_sent, flushes_sent, reads_done,
             bt_received);
    $display("basis: %0d passed, %0d failed", checks - errors, errors);
    if (errors > 0) begin
      $fatal(1, "tb_basis failed");
    end
    $finish;
  end

endmodule
