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

  output logic bt_valid,
  input  logic bt_ready,
  output logic [127:0] bt_data,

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
endmodule
