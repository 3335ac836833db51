package zsic_tb_pkg;

  logic pll_force_unlock = 1'b0;

endpackage

module control_tb;

  import zsic_pkg::*;

  localparam realtime REF_HALF = 13.021;
  localparam realtime REG_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;

  // pin reset length, and the shortest core reset that the pins or a loss of lock may cause
  localparam realtime PIN_RESET_NS = 20.0;
  localparam realtime CORE_RESET_MIN_NS = 90.0;

  localparam int ACCESS_TIMEOUT = 400;
  // disturbance offsets from the request, in ns: from before the request to after the acknowledge
  localparam int SWEEP_FIRST = -40;
  localparam int SWEEP_LAST = 60;

  logic ref_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = 16'd0;
  logic [31:0] csr_wdata = 32'd0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic core_clk;
  logic core_rst_n;
  logic cancel_enable;
  logic solve_enable;
  logic [31:0] diag_load;
  logic order_event = 1'b0;
  logic pivot_event = 1'b0;
  logic unmatched_event = 1'b0;
  logic solved_event = 1'b0;
  logic coef_bank = 1'b0;
  logic solving = 1'b0;
  logic slot_open = 1'b0;

  logic port_clk;
  int errors = 0;
  int executions = 0;
  int transfers = 0;
  bit access_open = 1'b0;
  bit core_reset_seen = 1'b0;
  int core_reset_cycles = 0;
  int shortest_core_reset = 1000000;
  realtime core_reset_start = 0.0;
  realtime shortest_core_reset_ns = 1.0e9;
  int reg_reset_cycles = 0;

  always #(REF_HALF) ref_clk = ~ref_clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  assign port_clk = test_mode ? scan_clk : reg_clk;

  zsic_control dut (
    .ref_clk(ref_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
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

  task automatic fail(input string what);
    $display("BENCH FAIL at %0t: %s", $time, what);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // core accesses, counted where the core side performs them
  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_csr_core.state == 2'd2) begin
      executions++;
      if (!access_open) begin
        fail("core access with no request open");
      end
    end
  end

  // core reset lengths in core cycles
  // the synchronizer shows its power-up state for two core_clk edges, so counting starts after four
  int core_edges = 0;
  always @(posedge core_clk) begin
    if (core_edges < 4) begin
      core_edges++;
    end else if (!core_rst_n) begin
      if (core_reset_cycles == 0) begin
        core_reset_start = $realtime;
      end
      core_reset_seen = 1'b1;
      core_reset_cycles++;
    end else if (core_reset_cycles != 0) begin
      if (core_reset_cycles < shortest_core_reset) begin
        shortest_core_reset = core_reset_cycles;
      end
      if ($realtime - core_reset_start < shortest_core_reset_ns) begin
        shortest_core_reset_ns = $realtime - core_reset_start;
      end
      core_reset_cycles = 0;
    end
  end

  // port protocol, sampled away from the edges
  // the port runs for two cycles after reg_rst_n falls, while the master is already in reset
  logic ack_last = 1'b0;
  logic req_last = 1'b0;
  always @(negedge port_clk) begin
    if (!dut.reg_reset_n) begin
      reg_reset_cycles++;
    end else if (reg_rst_n) begin
      if (csr_ack && !ack_last && !req_last) begin
        fail("csr_ack rose with csr_req low");
      end
      if (!csr_ack && ack_last && req_last) begin
        fail("csr_ack fell while csr_req was high");
      end
    end
    ack_last = csr_ack;
    req_last = csr_req;
  end

  // one four-phase transfer; abandoned when reg_rst_n falls
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int performed, output bit abandoned);
    int start;
    int cycles;
    abandoned = 1'b0;
    rdata = 32'd0;
    csr_req <= 1'b1;
    csr_we <= we;
    csr_addr <= addr;
    csr_wdata <= wdata;
    access_open = 1'b1;
    start = executions;
    cycles = 0;
    forever begin
      @(posedge port_clk);
      #1;
      if (!reg_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (csr_ack) begin
        break;
      end
      cycles++;
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("no acknowledge for address %h", addr));
        break;
      end
    end
    rdata = csr_rdata;
    csr_req <= 1'b0;
    if (!abandoned) begin
      transfers++;
      cycles = 0;
      while (csr_ack && reg_rst_n && cycles <= ACCESS_TIMEOUT) begin
        @(posedge port_clk);
        #1;
        cycles++;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        fail("csr_ack stuck high");
      end
    end
    performed = executions - start;
    access_open = abandoned;
    if (performed > 1) begin
      fail($sformatf("address %h performed %0d times", addr, performed));
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int performed;
    bit abandoned;
    access(1'b1, addr, wdata, rdata, performed, abandoned);
    if (addr[15:8] == 8'h00 && performed != 1) begin
      fail($sformatf("write to %h performed %0d times", addr, performed));
    end
  endtask

  task automatic check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    int performed;
    bit abandoned;
    access(1'b0, addr, 32'd0, rdata, performed, abandoned);
    if (rdata !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", addr, rdata, expected));
    end
    if (addr[15:8] == 8'h00 && performed != 1) begin
      fail($sformatf("read of %h performed %0d times", addr, performed));
    end
  endtask

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while (dut.core_in_reset && cycles < 100000) begin
      @(posedge port_clk);
      #1;
      cycles++;
    end
    if (cycles >= 100000) begin
      fail("core never left reset");
    end
  endtask

  task automatic pulse(ref logic line, input int cycles);
    @(posedge core_clk);
    #0.1;
    line = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    line = 1'b0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(PIN_RESET_NS);
    #3.7;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_ready();
    @(posedge port_clk);
    #1;
  endtask

  // register values after reset, and plain reads and writes in both domains
  task automatic test_registers();
    check(REG_ID, ID_VALUE);
    check(REG_CONTROL, 32'h3);
    check(REG_DIAG_LOAD, DIAG_LOAD_RESET);
    check(REG_STATUS, 32'h0);
    check(REG_UNMATCHED, 32'h0);
    check(REG_PIVOT_ERRORS, 32'h0);
    check(REG_SLOTS_SOLVED, 32'h0);
    check(REG_PLL_CTRL, 32'h0000_1A01);
    check(REG_PLL_FRAC, 32'h0000_0AAB);
    check(REG_PLL_STATUS, 32'h1);
    check(16'h001C, 32'h0);
    check(16'h0002, 32'h0);
    check(16'h010C, 32'h0);
    check(16'h8004, 32'h0);
    if (!cancel_enable || !solve_enable || diag_load != DIAG_LOAD_RESET) begin
      fail("control outputs differ from their reset values");
    end

    write(REG_CONTROL, 32'hFFFF_FFFE);
    check(REG_CONTROL, 32'h2);
    if (cancel_enable || !solve_enable) begin
      fail("CONTROL write did not reach cancel_enable and solve_enable");
    end
    write(REG_CONTROL, 32'h1);
    check(REG_CONTROL, 32'h1);
    write(REG_DIAG_LOAD, 32'hDEAD_BEEF);
    check(REG_DIAG_LOAD, 32'hDEAD_BEEF);
    if (diag_load != 32'hDEAD_BEEF || !cancel_enable || solve_enable) begin
      fail("DIAG_LOAD write did not reach diag_load");
    end
    write(REG_ID, 32'h0);
    check(REG_ID, ID_VALUE);
    write(16'h001C, 32'hFFFF_FFFF);
    check(16'h001C, 32'h0);
    write(REG_CONTROL, 32'h3);

    write(REG_PLL_CTRL, 32'h0000_1A01);
    write(REG_PLL_FRAC, 32'h0000_0AAB);
    write(16'h010C, 32'hFFFF_FFFF);
    check(REG_PLL_CTRL, 32'h0000_1A01);
    check(REG_PLL_FRAC, 32'h0000_0AAB);
    check(REG_PLL_STATUS, 32'h1);
    if (core_reset_seen) begin
      fail("rewriting the PLL defaults reset the core");
    end
  endtask

  // core clock period from the default dividers
  task automatic test_period();
    realtime first;
    realtime last;
    @(posedge core_clk);
    first = $realtime;
    repeat (1000) @(posedge core_clk);
    last = $realtime;
    if ((last - first) / 1000.0 < 0.999 || (last - first) / 1000.0 > 1.001) begin
      fail($sformatf("core clock period %f ns", (last - first) / 1000.0));
    end
  endtask

  // sticky flags, counters and status levels
  task automatic test_events();
    pulse(order_event, 1);
    pulse(pivot_event, 1);
    pulse(unmatched_event, 3);
    pulse(solved_event, 2);
    pulse(pivot_event, 1);
    coef_bank = 1'b1;
    solving = 1'b1;
    slot_open = 1'b1;
    repeat (4) @(posedge core_clk);
    check(REG_STATUS, 32'h1F);
    check(REG_UNMATCHED, 32'd3);
    check(REG_PIVOT_ERRORS, 32'd2);
    check(REG_SLOTS_SOLVED, 32'd2);
    write(REG_STATUS, 32'h1);
    check(REG_STATUS, 32'h1E);
    write(REG_STATUS, 32'h2);
    check(REG_STATUS, 32'h1C);
    coef_bank = 1'b0;
    solving = 1'b0;
    slot_open = 1'b0;
    repeat (4) @(posedge core_clk);
    check(REG_STATUS, 32'h0);
    write(REG_UNMATCHED, 32'h0);
    write(REG_PIVOT_ERRORS, 32'h1234);
    write(REG_SLOTS_SOLVED, 32'hFFFF);
    check(REG_UNMATCHED, 32'd0);
    check(REG_PIVOT_ERRORS, 32'd0);
    check(REG_SLOTS_SOLVED, 32'd0);

    // saturation and wrap
    pulse(unmatched_event, 65540);
    pulse(solved_event, 65538);
    check(REG_UNMATCHED, 32'h0000_FFFF);
    check(REG_SLOTS_SOLVED, 32'd2);
    write(REG_UNMATCHED, 32'h0);
    write(REG_SLOTS_SOLVED, 32'h0);
  endtask

  // an event in the cycle in which a write clears its register
  task automatic clear_with_event(input logic [15:0] addr, input logic [31:0] wdata, ref logic line);
    fork
      begin
        while (!(dut.u_csr_core.state == 2'd1 && dut.u_csr_core.request)) begin
          @(posedge core_clk);
          #0.1;
        end
        line = 1'b1;
        @(posedge core_clk);
        #0.1;
        line = 1'b0;
      end
      write(addr, wdata);
    join
  endtask

  task automatic test_collisions();
    pulse(order_event, 1);
    clear_with_event(REG_STATUS, 32'h1, order_event);
    check(REG_STATUS, 32'h1);
    write(REG_STATUS, 32'h1);
    check(REG_STATUS, 32'h0);
    pulse(unmatched_event, 5);
    clear_with_event(REG_UNMATCHED, 32'h0, unmatched_event);
    check(REG_UNMATCHED, 32'd1);
    pulse(pivot_event, 5);
    clear_with_event(REG_PIVOT_ERRORS, 32'h0, pivot_event);
    check(REG_PIVOT_ERRORS, 32'd1);
    check(REG_STATUS, 32'h2);
    pulse(solved_event, 5);
    clear_with_event(REG_SLOTS_SOLVED, 32'h0, solved_event);
    check(REG_SLOTS_SOLVED, 32'd1);
    write(REG_STATUS, 32'h3);
    write(REG_UNMATCHED, 32'h0);
    write(REG_PIVOT_ERRORS, 32'h0);
    write(REG_SLOTS_SOLVED, 32'h0);
    check(REG_STATUS, 32'h0);
  endtask

  // a disturbance at each offset from the request of one core access
  typedef enum int {
    CORE_PIN,
    LOCK_SHORT,
    LOCK_LONG,
    REG_PIN,
    BOTH_PINS
  } disturbance_t;

  task automatic disturb(input disturbance_t kind);
    case (kind)
      CORE_PIN: begin
        rst_n = 1'b0;
        #(PIN_RESET_NS);
        rst_n = 1'b1;
      end
      LOCK_SHORT: begin
        zsic_tb_pkg::pll_force_unlock = 1'b1;
        #3;
        zsic_tb_pkg::pll_force_unlock = 1'b0;
      end
      LOCK_LONG: begin
        zsic_tb_pkg::pll_force_unlock = 1'b1;
        #12;
        zsic_tb_pkg::pll_force_unlock = 1'b0;
      end
      REG_PIN: begin
        reg_rst_n = 1'b0;
        #(PIN_RESET_NS);
        reg_rst_n = 1'b1;
      end
      default: begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(PIN_RESET_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic sweep(input disturbance_t kind);
    logic [31:0] pattern;
    logic [31:0] update;
    logic [31:0] rdata;
    logic [31:0] expected;
    int performed;
    bit abandoned;
    bit we;
    bit reg_reset;
    int offset;
    int seen_resets;
    int executions_start;
    int access_delay;
    int cut_short;
    reg_reset = kind == REG_PIN || kind == BOTH_PINS;
    seen_resets = 0;
    cut_short = 0;
    for (int step = 0; step < 2 * (SWEEP_LAST - SWEEP_FIRST + 1); step++) begin
      offset = SWEEP_FIRST + step / 2;
      we = step[0];
      pattern = 32'hA500_0000 | step;
      update = 32'h5A00_0000 | step;
      write(REG_DIAG_LOAD, pattern);
      @(posedge port_clk);
      #1;
      core_reset_seen = 1'b0;
      reg_reset_cycles = 0;
      executions_start = executions;

      // the request stays on its clock grid, and the disturbance moves around it in 1 ns steps
      access_delay = offset < 0 ? (-offset + 9) / 10 * 10 : 0;
      fork
        begin
          #(access_delay + offset);
          disturb(kind);
        end
        begin
          #(access_delay);
          access(we, REG_DIAG_LOAD, update, rdata, performed, abandoned);
        end
      join

      if (abandoned && !reg_reset) begin
        fail("access abandoned without a register reset");
      end
      if (!we && !abandoned) begin
        if (core_reset_seen ? rdata != pattern && rdata != 32'd0 : rdata != pattern) begin
          fail($sformatf("offset %0d: read gave %h with pattern %h", offset, rdata, pattern));
        end
      end
      // first access after a register reset, in the cycle after reg_rst_n rises
      if (reg_reset) begin
        check(REG_PLL_CTRL, 32'h0000_1A01);
      end

      // a loss of lock reaches the reset view through the lock synchronizer, so the bench
      // waits for that before it looks for the end of the core reset
      repeat (4) @(posedge port_clk);
      #1;
      access_open = 1'b0;
      performed = executions - executions_start;
      if (performed > 1 || !core_reset_seen && performed != 1) begin
        fail($sformatf("offset %0d: performed %0d times", offset, performed));
      end
      if (kind != LOCK_SHORT && !core_reset_seen) begin
        fail($sformatf("offset %0d: no core reset", offset));
      end
      seen_resets += core_reset_seen;
      cut_short += performed == 0;

      wait_core_ready();
      if (core_reset_seen) begin
        expected = DIAG_LOAD_RESET;
      end else begin
        expected = we ? update : pattern;
      end
      check(REG_DIAG_LOAD, expected);
      check(REG_PLL_STATUS, {30'd0, (kind == LOCK_SHORT || kind == LOCK_LONG) && core_reset_seen, 1'b1});
      write(REG_PLL_STATUS, 32'h2);
    end
    $display("sweep %s: %0d accesses, %0d with a core reset, %0d not performed", kind.name(),
             2 * (SWEEP_LAST - SWEEP_FIRST + 1), seen_resets, cut_short);
  endtask

  // test mode runs both domains on scan_clk and ignores lock
  task automatic test_scan_clock();
    realtime first;
    test_mode = 1'b1;
    power_up();
    write(REG_PLL_CTRL, 32'h0000_1A00);
    repeat (200) @(posedge scan_clk);
    #1;
    check(REG_PLL_STATUS, 32'h2);
    @(posedge core_clk);
    first = $realtime;
    repeat (10) @(posedge core_clk);
    if ($realtime - first != 10.0 * SCAN_PERIOD) begin
      fail("core_clk does not follow scan_clk in test mode");
    end
    #1;
    check(REG_ID, ID_VALUE);
    write(REG_DIAG_LOAD, 32'h0000_1234);
    check(REG_DIAG_LOAD, 32'h0000_1234);
    write(REG_PLL_CTRL, 32'h0000_1A01);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    power_up();

    if (test == "all" || test == "registers") begin
      core_reset_seen = 1'b0;
      test_registers();
      test_period();
      test_events();
      test_collisions();
    end
    if (test == "all" || test == "resets") begin
      sweep(CORE_PIN);
      sweep(LOCK_SHORT);
      sweep(LOCK_LONG);
      sweep(REG_PIN);
      sweep(BOTH_PINS);
    end
    if (test == "scan") begin
      test_scan_clock();
    end

    if (shortest_core_reset_ns < CORE_RESET_MIN_NS) begin
      fail($sformatf("shortest core reset %0.1f ns", shortest_core_reset_ns));
    end
    $display("FIGURE transfers %0d", transfers);
    $display("FIGURE shortest_core_reset_cycles %0d", shortest_core_reset);
    $display("FIGURE shortest_core_reset_ns %0.1f", shortest_core_reset_ns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
