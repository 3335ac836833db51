`timescale 1ns / 1ps

module zsic_smoke_tb;
  import zsic_pkg::*;

  logic tx_valid;
  logic tx_ready;
  logic [31:0] tx_data;
  logic tx_first;
  logic bt_valid;
  logic bt_ready;
  logic [127:0] bt_data;
  logic bt_first;
  logic pb_valid;
  logic pb_ready;
  logic [95:0] pb_data;
  logic pb_first;
  logic [3:0] pb_symbol;
  logic rx_valid;
  logic rx_ready;
  logic [127:0] rx_data;
  logic [9:0] rx_tone;
  logic rx_first;
  logic [3:0] rx_symbol;
  logic cl_valid;
  logic cl_ready;
  logic [127:0] cl_data;
  logic [9:0] cl_tone;
  logic cl_first;
  logic [3:0] cl_symbol;
  logic csr_req;
  logic csr_we;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic ref_clk;
  logic core_clk_out;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic scan_clk;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic test_mode;

  zsic dut (.*);

  // clocks and static inputs
  initial ref_clk = 1'b0;
  always #13.021 ref_clk = !ref_clk;
  initial reg_clk = 1'b0;
  always #5 reg_clk = !reg_clk;
  initial scan_clk = 1'b0;
  always #5 scan_clk = !scan_clk;

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;
  assign csr_req = 1'b0;
  assign csr_we = 1'b0;
  assign csr_addr = 16'd0;
  assign csr_wdata = 32'd0;
  assign tx_valid = 1'b0;
  assign tx_data = 32'd0;
  assign tx_first = 1'b0;
  assign bt_ready = 1'b1;

  wire clk = core_clk_out;

  int symbols = 4;
  int preamble = 8;
  bit corrupt = 1'b0;
  bit stride = 1'b0;
  bit configured = 1'b0;
  int rx_total;
  int backpressure_from;
  int window_first;
  int window_last;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  int failed = 0;

  function automatic logic [127:0] pattern(int seed, int index);
    logic [127:0] word;
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (index * 32'h85EB_CA6B);
    for (int k = 0; k < 4; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      word[32*k +: 32] = state;
    end
    return word;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // basis vectors, one symbol ahead of the received tones
  int pb_count = 0;

  initial begin
    pb_valid = 1'b0;
    pb_data = '0;
    pb_first = 1'b0;
    pb_symbol = 4'd0;
    wait (configured && rst_n);
    @(negedge clk);
    while (pb_count < symbols * TONES) begin
      pb_valid = 1'b1;
      pb_data = pattern(1, pb_count)[95:0];
      pb_first = (pb_count % TONES) == 0;
      pb_symbol = 4'((pb_count / TONES) % SYMBOLS);
      while (!pb_ready)
        @(negedge clk);
      @(negedge clk);
      pb_count++;
    end
    pb_valid = 1'b0;
  end

  // a few unaligned received tones, then whole symbols in ascending order
  int rx_count = 0;
  longint sent_cycle [$];
  logic [127:0] sent_data [$];
  bit sent_apply [$];

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_tone = 10'd0;
    rx_first = 1'b0;
    rx_symbol = 4'd0;
    wait (configured && rst_n);
    @(negedge clk);
    while (rx_count < rx_total) begin
      if (rx_count == preamble) begin
        rx_valid = 1'b0;
        wait (pb_count >= TONES + 64);
        @(negedge clk);
      end
      rx_valid = 1'b1;
      rx_data = pattern(2, rx_count);
      if (rx_count < preamble) begin
        rx_tone = 10'(TONES - preamble + rx_count);
        rx_first = 1'b0;
        rx_symbol = 4'd13;
      end else begin
        rx_tone = 10'((rx_count - preamble) % TONES);
        rx_first = rx_tone == 10'd0;
        if (stride)
          rx_tone = {rx_tone[4:0], rx_tone[9:5]};
        rx_symbol = 4'(((rx_count - preamble) / TONES) % SYMBOLS);
      end
      while (!rx_ready)
        @(negedge clk);
      @(negedge clk);
      rx_count++;
    end
    rx_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      sent_cycle.push_back(cycle);
      sent_data.push_back(rx_data);
    end
    if (dut.tone_valid)
      sent_apply.push_back(dut.tone_apply);
  end

  // backpressure on the last symbol only
  initial begin
    cl_ready = 1'b1;
    wait (configured && rx_count >= backpressure_from);
    while (1) begin
      @(negedge clk);
      cl_ready = ($urandom % 4) != 0;
    end
  end

  // cleaned tones
  int received = 0;
  int latency_max = 0;
  int latency_min = 1000;
  bit head_seen = 1'b0;
  longint window_start = 0;
  longint window_end = 0;

  always @(posedge clk) begin
    if (rst_n && cl_valid && !head_seen && received < backpressure_from) begin
      int latency;
      latency = int'(cycle - sent_cycle[0]);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
    head_seen <= cl_valid && !cl_ready;
    if (cl_valid && cl_ready) begin
      logic [127:0] expected;
      bit applied;
      expected = sent_data.pop_front();
      void'(sent_cycle.pop_front());
      applied = sent_apply.pop_front();
      if (corrupt && received == 100)
        expected[0] = !expected[0];
      if (!applied && cl_data !== expected) begin
        if (errors < 10)
          $display("ERROR: cleaned tone %0d is %h, expected %h", received, cl_data, expected);
        errors++;
      end
      if (received == window_first)
        window_start = cycle;
      if (received == window_last)
        window_end = cycle;
      received++;
    end
  end

  // solves and coefficient switches
  int solves = 0;
  int switches = 0;
  logic coef_bank_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.solver_start)
      solves++;
    if (rst_n && dut.coef_bank != coef_bank_seen)
      switches++;
    coef_bank_seen <= dut.coef_bank;
  end

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // sequence
  initial begin
    real interval;
    int expected_switches;
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("preamble=%d", preamble));
    corrupt = $test$plusargs("corrupt");
    stride = $test$plusargs("stride");
    rx_total = preamble + symbols * TONES;
    backpressure_from = preamble + (symbols - 1) * TONES;
    window_first = preamble + 100;
    window_last = backpressure_from - 100;
    configured = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    fork
      wait (received == rx_total);
      begin
        #(20000.0 + 40.0 * (symbols + 2) * TONES);
        $display("FAIL: time-out with %0d of %0d cleaned tones", received, rx_total);
      end
    join_any
    repeat (20)
      @(posedge clk);
    interval = real'(window_end - window_start) / real'(window_last - window_first);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE tone_interval_cycles %0.3f", interval);
    check(received == rx_total, "every received tone leaves once");
    check(cl_valid == 1'b0, "no cleaned tone left over");
    // stride order runs slower and without the latency bound
    if (!stride) begin
      check(latency_max <= 18, "latency within 18 cycles");
      check(interval <= 3.0, "one tone every three cycles");
    end
    $display("FIGURE solves %0d", solves);
    $display("FIGURE coefficient_switches %0d", switches);
    check(solves == symbols / SYMBOLS, "one solve per whole slot");
    expected_switches = 0;
    for (int k = 1; k <= symbols / SYMBOLS; k++)
      if (k * SYMBOLS + SWITCH_SYMBOL < symbols)
        expected_switches++;
    check(switches == expected_switches, "a switch at the next symbol numbered SWITCH_SYMBOL after each solve");
    check(errors == 0, "cleaned tones equal the received tones while no estimate is applied");
    $display("smoke: %0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule
