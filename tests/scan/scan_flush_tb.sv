`timescale 1ns / 1ps

module scan_flush_tb #(
  parameter int CHAINS = 2,
  parameter int PATTERN = 48
) ();

  logic clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [PATTERN];

  scan_flush_dut u_dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Every line gives scan_out after the number of rising edges that it names, and scan_in is
  // driven right after it for the next edge, so a chain of L stages shows scan_in of cycle n in
  // cycle n + L.
  task automatic step(input int cycle, input logic [CHAINS-1:0] value);
    $display("sample %0d %b", cycle, scan_out);
    scan_in = value;
    #5 clock = 1'b1;
    #5 clock = 1'b0;
  endtask

  int cap;
  int cycle;
  int known;
  int start;
  string file;

  initial begin
    if (!$value$plusargs("pattern=%s", file) || !$value$plusargs("cap=%d", cap)) begin
      $display("error: +pattern and +cap are required");
      $finish;
    end
    $readmemb(file, pattern);
    clock = 1'b0;
    scan_in = '0;
    #5;

    // flush zeros until every output has been known for a few cycles
    cycle = 0;
    known = 0;
    while (known < 4 && cycle < cap) begin
      known = $isunknown(scan_out) ? 0 : known + 1;
      step(cycle, '0);
      cycle++;
    end
    if (known < 4) begin
      $display("end %0d flush", cycle);
      $finish;
    end

    // A chain is as long as the cycles that its output took to become known, so the pattern
    // has arrived everywhere once the flush time has passed again.
    start = cycle;
    $display("start %0d", start);
    while (cycle < 2 * start + PATTERN + 4) begin
      step(cycle, cycle - start < PATTERN ? pattern[cycle - start] : '0);
      cycle++;
    end
    $display("sample %0d %b", cycle, scan_out);
    $display("end %0d done", cycle);
    $finish;
  end

endmodule
