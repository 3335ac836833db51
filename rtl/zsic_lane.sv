module zsic_lane
  import zsic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic y_valid,
  input  logic [31:0] y_data,
  input  logic [4:0] y_group,
  input  logic y_coef_bank,
  input  logic y_apply,

  input  logic bv_valid,
  input  logic [95:0] bv_data,
  input  logic [4:0] bv_group,
  input  logic bv_bank,
  input  logic bv_accumulate,
  input  logic bv_slot_first,
  input  logic bv_slot_last,
  output logic bv_credit,

  output logic cl_valid,
  input  logic cl_ready,
  output logic [31:0] cl_data,

  input  logic sv_read,
  input  logic sv_write,
  input  logic sv_bank,
  input  logic sv_coef_bank,
  input  logic [6:0] sv_addr,
  input  logic [63:0] sv_wdata,
  output logic [63:0] sv_rdata
);
endmodule
