module zsic
  import zsic_pkg::*;
(
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [31:0] tx_data,

  output logic bt_valid,
  input  logic bt_ready,
  output logic [127:0] bt_data,

  input  logic pb_valid,
  output logic pb_ready,
  input  logic [95:0] pb_data,
  input  logic pb_first,
  input  logic [3:0] pb_symbol,

  input  logic rx_valid,
  output logic rx_ready,
  input  logic [127:0] rx_data,
  input  logic [9:0] rx_tone,
  input  logic rx_first,
  input  logic [3:0] rx_symbol,

  output logic cl_valid,
  input  logic cl_ready,
  output logic [127:0] cl_data,

  input  logic csr_req,
  input  logic csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  input  logic ref_clk,
  output logic core_clk_out,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic scan_clk,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic test_mode
);
endmodule
