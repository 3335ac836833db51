`timescale 1ns / 1ps

module fourstate_tb;

  localparam real REF_HALF_NS = 13.0208;
  localparam real REG_HALF_NS = 5.0;
  localparam int TRAFFIC_CYCLES = 3000;

  logic tx_valid = 1'b0;
  logic tx_ready;
  logic [31:0] tx_data = '0;
  logic tx_first = 1'b0;
  logic bt_valid;
  logic bt_ready = 1'b0;
  logic [127:0] bt_data;
  logic bt_first;
  logic pb_valid = 1'b0;
  logic pb_ready;
  logic [95:0] pb_data = '0;
  logic pb_first = 1'b0;
  logic [3:0] pb_symbol = '0;
  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [127:0] rx_data = '0;
  logic [9:0] rx_tone = '0;
  logic rx_first = 1'b0;
  logic [3:0] rx_symbol = '0;
  logic cl_valid;
  logic cl_ready = 1'b0;
  logic [127:0] cl_data;
  logic [9:0] cl_tone;
  logic cl_first;
  logic [3:0] cl_symbol;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic ref_clk = 1'b0;
  logic core_clk_out;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [zsic_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [zsic_pkg::SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 1'b0;

  zsic dut (.*);

  always #(REF_HALF_NS) ref_clk = ~ref_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  // checks
  logic reg_checking = 1'b0;
  logic core_checking = 1'b0;
  logic traffic = 1'b0;
  int samples = 0;
  int unknowns = 0;

  task automatic judge(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("fourstate: %s is %b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge reg_clk) begin
    if (reg_checking)
      judge("csr_ack", csr_ack);
  end

  always @(negedge core_clk_out) begin
    if (core_checking) begin
      judge("tx_ready", tx_ready);
      judge("bt_valid", bt_valid);
      judge("pb_ready", pb_ready);
      judge("rx_ready", rx_ready);
      judge("cl_valid", cl_valid);
    end
  end

  // the forwarded clock is sampled on the register clock, since its own edges can't judge it
  always @(posedge reg_clk) begin
    if (core_checking)
      judge("core_clk_out", core_clk_out);
  end

  // register port
  task automatic csr_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge reg_clk);
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    wait (csr_ack === 1'b1);
    read_data = csr_rdata;
    @(posedge reg_clk);
    csr_req <= 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  logic [31:0] status;

  // streams with random handshakes and known data
  int tone = 0;
  int vector = 0;

  always @(posedge core_clk_out) begin
    if (traffic) begin
      if (!tx_valid || tx_ready) begin
        tx_valid <= ($urandom % 4) != 0;
        tx_data <= $urandom;
        tx_first <= ($urandom % 8) == 0;
      end
      bt_ready <= ($urandom % 3) != 0;
      cl_ready <= ($urandom % 4) != 0;
      if (pb_valid && pb_ready)
        vector <= vector + 1;
      if (!pb_valid || pb_ready) begin
        pb_valid <= vector < 2048 && ($urandom % 3) != 0;
        pb_data <= {$urandom, $urandom, $urandom};
        pb_first <= (vector % 1024) == 0;
        pb_symbol <= 4'(vector / 1024);
      end
      if (rx_valid && rx_ready)
        tone <= tone + 1;
      if (!rx_valid || rx_ready) begin
        rx_valid <= tone < 2048 && ($urandom % 4) != 0;
        rx_data <= {$urandom, $urandom, $urandom, $urandom};
        rx_tone <= 10'(tone);
        rx_first <= (tone % 1024) == 0;
        rx_symbol <= 4'(tone / 1024);
      end
    end
  end

  initial begin
    // both resets at the specification's minimum length, with every clock running
    #(zsic_tb_pkg::REG_RESET_MIN_NS + 20.0);
    reg_rst_n = 1'b1;
    #(zsic_tb_pkg::CORE_RESET_MIN_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_checking = 1'b1;

    // the core domain is judged from PLL lock on, through the end of its reset
    status = '0;
    while (!status[0]) begin
      csr_access(1'b0, zsic_pkg::REG_PLL_STATUS, '0, status);
    end
    core_checking = 1'b1;
    while (status[2]) begin
      csr_access(1'b0, zsic_pkg::REG_PLL_STATUS, '0, status);
    end
    $display("fourstate: core out of reset at %0t ps", $time);

    // outputs are first judged with every input quiet, so that no handshake can clear a state left unknown
    repeat (64) @(posedge core_clk_out);
    traffic = 1'b1;

    csr_access(1'b0, zsic_pkg::REG_ID, '0, status);
    csr_access(1'b1, zsic_pkg::REG_DIAG_LOAD, 32'h200, status);
    csr_access(1'b0, zsic_pkg::REG_STATUS, '0, status);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk_out);
    csr_access(1'b0, zsic_pkg::REG_UNMATCHED, '0, status);

    $display("fourstate: %0d samples, %0d unknown, %0d tones and %0d vectors taken", samples, unknowns,
             tone, vector);
    if (unknowns != 0 || samples == 0)
      $fatal(1, "fourstate: FAIL");
    $display("fourstate: PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "fourstate: FAIL, time-out at %0t ps", $time);
  end

endmodule
