module tb_solver;
  import zsic_pkg::*;

  localparam int READ_LATENCY = SV_LATENCY + 2;
  localparam int SOLVES = 2;
  localparam int VECTORS = SOLVES * GROUPS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic acc_bank = 1'b0;
  logic coef_bank = 1'b0;
  logic [31:0] diag_load = '0;
  logic busy;
  logic done;
  logic pivot_error;
  logic bsv_read;
  logic bsv_bank;
  logic [8:0] bsv_addr;
  logic [63:0] bsv_rdata;
  logic lsv_read;
  logic lsv_write;
  logic lsv_bank;
  logic lsv_coef_bank;
  logic [6:0] lsv_addr;
  logic [ANTENNAS*64-1:0] lsv_wdata;
  logic [ANTENNAS*64-1:0] lsv_rdata;

  zsic_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .acc_bank(acc_bank),
    .coef_bank(coef_bank),
    .diag_load(diag_load),
    .busy(busy),
    .done(done),
    .pivot_error(pivot_error),
    .bsv_read(bsv_read),
    .bsv_bank(bsv_bank),
    .bsv_addr(bsv_addr),
    .bsv_rdata(bsv_rdata),
    .lsv_read(lsv_read),
    .lsv_write(lsv_write),
    .lsv_bank(lsv_bank),
    .lsv_coef_bank(lsv_coef_bank),
    .lsv_addr(lsv_addr),
    .lsv_wdata(lsv_wdata),
    .lsv_rdata(lsv_rdata)
  );

  always #0.5 clk = !clk;

  logic [63:0] cov_mem [VECTORS*ENTRIES];
  logic [255:0] xcorr_mem [VECTORS*TERMS];
  logic [255:0] coef_mem [VECTORS*2];
  logic error_mem [VECTORS];
  logic [31:0] load_mem [SOLVES];

  int passed = 0;
  int failed = 0;
  int solve_index = 0;
  int cycle = 0;
  int group_start [GROUPS];
  int group_writes [GROUPS];
  int pivot_count = 0;
  int worst_cycles = 0;
  int last_group = -1;
  logic read_bank = 1'b0;
  logic write_bank = 1'b0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL solve %0d cycle %0d: %s", solve_index, cycle, what);
    end
  endtask

  // partition ports, the banks of solve s hold vector set s
  logic [READ_LATENCY-1:0] bsv_pending;
  logic [READ_LATENCY-1:0] lsv_pending;
  logic [63:0] bsv_data [READ_LATENCY];
  logic [255:0] lsv_data [READ_LATENCY];

  always_ff @(posedge clk) begin
    int base;
    base = (bsv_bank ? GROUPS : 0) + int'(bsv_addr[8:4]);
    bsv_pending <= {bsv_pending[READ_LATENCY-2:0], bsv_read};
    bsv_data[0] <= (bsv_addr[3:0] < ENTRIES) ? cov_mem[base*ENTRIES + int'(bsv_addr[3:0])] : {2{$urandom}};
    base = (lsv_bank ? GROUPS : 0) + int'(lsv_addr[6:2]);
    lsv_pending <= {lsv_pending[READ_LATENCY-2:0], lsv_read};
    lsv_data[0] <= xcorr_mem[base*TERMS + int'(lsv_addr[1:0])];
    for (int i = 1; i < READ_LATENCY; i++) begin
      bsv_data[i] <= bsv_data[i-1];
      lsv_data[i] <= lsv_data[i-1];
    end
  end

  // data is valid only in the cycle it is due
  always_comb begin
    bsv_rdata = bsv_pending[READ_LATENCY-1] ? bsv_data[READ_LATENCY-1] : {$urandom, $urandom};
    lsv_rdata = lsv_pending[READ_LATENCY-1] ? lsv_data[READ_LATENCY-1]
                                            : {8{$urandom}};
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && busy) begin
      if (bsv_read && int'(bsv_addr[8:4]) != last_group) begin
        last_group <= int'(bsv_addr[8:4]);
        group_start[bsv_addr[8:4]] <= cycle;
        if (last_group >= 0) begin
          if (cycle - group_start[last_group] > worst_cycles) begin
            worst_cycles <= cycle - group_start[last_group];
          end
          check(cycle - group_start[last_group] <= SOLVE_GROUP_CYCLES, "group over its cycle budget");
        end
      end
      if (bsv_read) begin
        check(bsv_bank == read_bank, "covariance read from the wrong bank");
      end
      if (lsv_read) begin
        check(lsv_bank == read_bank && !lsv_write, "cross-correlation read from the wrong bank");
      end
    end
    if (lsv_write) begin
      int vector;
      vector = solve_index * GROUPS + int'(lsv_addr[5:1]);
      group_writes[lsv_addr[5:1]] <= group_writes[lsv_addr[5:1]] + 1;
      check(!lsv_addr[6] && lsv_coef_bank == write_bank, "write address or coefficient bank");
      check(lsv_wdata == coef_mem[vector*2 + int'(lsv_addr[0])],
            $sformatf("group %0d word %0d: %h, expected %h", lsv_addr[5:1], lsv_addr[0], lsv_wdata,
                      coef_mem[vector*2 + int'(lsv_addr[0])]));
    end
    if (pivot_error) begin
      pivot_count <= pivot_count + 1;
    end
  end

  initial begin
    string cases;
    int expected_errors;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $readmemh({cases, "/solver_cov.hex"}, cov_mem);
    $readmemh({cases, "/solver_xcorr.hex"}, xcorr_mem);
    $readmemh({cases, "/solver_coef.hex"}, coef_mem);
    $readmemh({cases, "/solver_error.hex"}, error_mem);
    $readmemh({cases, "/solver_load.hex"}, load_mem);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int s = 0; s < SOLVES; s++) begin
      int started;
      solve_index = s;
      expected_errors = 0;
      for (int g = 0; g < GROUPS; g++) begin
        expected_errors += int'(error_mem[s*GROUPS + g]);
        group_writes[g] = 0;
      end
      pivot_count = 0;
      last_group = -1;
      @(posedge clk);
      start <= 1'b1;
      acc_bank <= s[0];
      coef_bank <= !s[0];
      read_bank <= s[0];
      write_bank <= !s[0];
      diag_load <= load_mem[s];
      @(posedge clk);
      start <= 1'b0;
      acc_bank <= !s[0];
      coef_bank <= s[0];
      diag_load <= 32'hDEAD_BEEF;
      started = cycle;
      while (!done) begin
        @(posedge clk);
        if (cycle - started > GROUPS * SOLVE_GROUP_CYCLES + 100) begin
          break;
        end
      end
      check(done, "done within the budget");
      if (last_group >= 0 && cycle - group_start[last_group] > worst_cycles) begin
        worst_cycles = cycle - group_start[last_group];
      end
      check(cycle - group_start[GROUPS-1] <= SOLVE_GROUP_CYCLES, "last group over its cycle budget");
      @(posedge clk);
      check(!busy && !done, "done is one cycle and busy falls");
      check(pivot_count == expected_errors, $sformatf("%0d pivot errors, expected %0d", pivot_count, expected_errors));
      for (int g = 0; g < GROUPS; g++) begin
        check(group_writes[g] == 2, $sformatf("group %0d written %0d times", g, group_writes[g]));
      end
      $display("solve %0d: %0d cycles, %0d pivot errors", s, cycle - started, pivot_count);
    end

    $display("FIGURE solver_group_cycles %0d", worst_cycles);
    $display("solver: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
