module zsic_parent (reg_clk,
    ref_clk,
    rst_n,
    reg_rst_n);
  input reg_clk;
  input ref_clk;
  input rst_n;
  input reg_rst_n;

  wire core_clk;
  wire tx_valid;
  wire tx_ready;
  wire tx_ready_q;
  wire bt_valid;
  wire bt_valid_q;
  wire bt_ready;
  wire pb_valid;
  wire pb_ready;
  wire pb_ready_q;
  wire rx_valid;
  wire rx_ready;
  wire rx_ready_q;
  wire [127:0] rx_data;
  wire cl_valid;
  wire cl_valid_q;
  wire cl_ready;
  wire [127:0] cl_data;
  wire cl_data_q;
  wire csr_req;
  wire csr_ack;
  wire csr_ack_q;
  wire [31:0] csr_rdata;
  wire csr_rdata_q;

  // the parent's core registers run on the forwarded clock

  // west edge
  DFFHQNx1_ASAP7_75t_R tx_valid_reg (.CLK(core_clk),
    .D(tx_ready_q),
    .QN(tx_valid));
  DFFHQNx1_ASAP7_75t_R tx_ready_reg (.CLK(core_clk),
    .D(tx_ready),
    .QN(tx_ready_q));
  DFFHQNx1_ASAP7_75t_R bt_valid_reg (.CLK(core_clk),
    .D(bt_valid),
    .QN(bt_valid_q));
  DFFHQNx1_ASAP7_75t_R bt_ready_reg (.CLK(core_clk),
    .D(bt_valid_q),
    .QN(bt_ready));
  DFFHQNx1_ASAP7_75t_R pb_valid_reg (.CLK(core_clk),
    .D(pb_ready_q),
    .QN(pb_valid));
  DFFHQNx1_ASAP7_75t_R pb_ready_reg (.CLK(core_clk),
    .D(pb_ready),
    .QN(pb_ready_q));

  // north edge
  DFFHQNx1_ASAP7_75t_R rx_valid_reg (.CLK(core_clk),
    .D(rx_ready_q),
    .QN(rx_valid));
  DFFHQNx1_ASAP7_75t_R rx_data_reg (.CLK(core_clk),
    .D(rx_ready_q),
    .QN(rx_data[0]));
  DFFHQNx1_ASAP7_75t_R rx_ready_reg (.CLK(core_clk),
    .D(rx_ready),
    .QN(rx_ready_q));

  // south edge
  DFFHQNx1_ASAP7_75t_R cl_valid_reg (.CLK(core_clk),
    .D(cl_valid),
    .QN(cl_valid_q));
  DFFHQNx1_ASAP7_75t_R cl_data_reg (.CLK(core_clk),
    .D(cl_data[0]),
    .QN(cl_data_q));
  DFFHQNx1_ASAP7_75t_R cl_ready_reg (.CLK(core_clk),
    .D(cl_valid_q),
    .QN(cl_ready));

  // east edge, register clock
  DFFHQNx1_ASAP7_75t_R csr_req_reg (.CLK(reg_clk),
    .D(csr_ack_q),
    .QN(csr_req));
  DFFHQNx1_ASAP7_75t_R csr_ack_reg (.CLK(reg_clk),
    .D(csr_ack),
    .QN(csr_ack_q));
  DFFHQNx1_ASAP7_75t_R csr_rdata_reg (.CLK(reg_clk),
    .D(csr_rdata[0]),
    .QN(csr_rdata_q));

  // every port of the block is named, and the unused ones are left open
  zsic u_zsic (.tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(),
    .tx_first(),
    .bt_valid(bt_valid),
    .bt_ready(bt_ready),
    .bt_data(),
    .bt_first(),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready),
    .pb_data(),
    .pb_first(),
    .pb_symbol(),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_tone(),
    .rx_first(),
    .rx_symbol(),
    .cl_valid(cl_valid),
    .cl_ready(cl_ready),
    .cl_data(cl_data),
    .cl_tone(),
    .cl_first(),
    .cl_symbol(),
    .csr_req(csr_req),
    .csr_we(),
    .csr_addr(),
    .csr_wdata(),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .ref_clk(ref_clk),
    .core_clk_out(core_clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_clk(),
    .scan_en(),
    .test_mode(),
    .scan_in(),
    .scan_out());
endmodule
