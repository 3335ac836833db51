module zsic
  import zsic_pkg::*;
(
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [31:0] tx_data,
  input  logic tx_first,

  output logic bt_valid,
  input  logic bt_ready,
  output logic [127:0] bt_data,
  output logic bt_first,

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
  output logic [9:0] cl_tone,
  output logic cl_first,
  output logic [3:0] cl_symbol,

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

  logic core_clk;
  logic core_rst_n;
  logic core_rst_ahead_n;
  logic cancel_enable;
  logic solve_enable;
  logic [31:0] diag_load;
  logic order_event;
  logic unmatched_event;
  logic coef_bank;
  logic solving;
  logic slot_open;

  logic [1:0] phase;
  logic [1:0] bank_filling;
  logic [1:0] bank_full;
  logic [7:0] bank_tag;
  logic read_valid;
  logic read_bank;
  logic [9:0] read_tone;
  logic symbol_start;
  logic [3:0] symbol_number;
  logic [32:0] mem_addr;
  logic [2:0] mem_ce;
  logic [2:0] mem_we;
  logic [95:0] mem_wdata;
  logic [116:0] mem_rdata;

  logic next_first;
  logic [3:0] next_symbol;
  logic tone_present;
  logic tone_first;
  logic tone_matched;
  logic tone_symbol_end;
  logic tone_hold;
  logic tone_accumulate;
  logic tone_bank;
  logic tone_slot_first;
  logic tone_slot_last;
  logic tone_coef_bank;
  logic tone_apply;
  logic tone_valid;
  logic [127:0] tone_data;
  logic [4:0] tone_group;
  logic slot_flushed;

  logic [ANTENNAS-1:0] y_valid;
  logic [127:0] y_data;
  logic [5*ANTENNAS-1:0] y_group;
  logic [ANTENNAS-1:0] y_coef_bank;
  logic [ANTENNAS-1:0] y_apply;
  logic [4:0] bv_valid;
  logic [479:0] bv_data;
  logic [24:0] bv_group;
  logic [4:0] bv_bank;
  logic [4:0] bv_accumulate;
  logic [4:0] bv_slot_first;
  logic [4:0] bv_slot_last;
  logic [4:0] bv_credit;

  logic solver_start;
  logic solver_acc_bank;
  logic solver_coef_bank;
  logic solver_busy;
  logic solver_done;
  logic solver_pivot_error;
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
  logic basis_sv_read;
  logic basis_sv_bank;
  logic [8:0] basis_sv_addr;
  logic [63:0] basis_sv_rdata;
  logic [ANTENNAS-1:0] lane_sv_read;
  logic [ANTENNAS-1:0] lane_sv_write;
  logic [ANTENNAS-1:0] lane_sv_bank;
  logic [ANTENNAS-1:0] lane_sv_coef_bank;
  logic [7*ANTENNAS-1:0] lane_sv_addr;
  logic [ANTENNAS*64-1:0] lane_sv_wdata;
  logic [ANTENNAS*64-1:0] lane_sv_rdata;

  logic basis_tx_valid;
  logic basis_tx_ready;
  logic [31:0] basis_tx_data;
  logic basis_tx_first;
  logic basis_bt_valid;
  logic basis_bt_ready;
  logic [127:0] basis_bt_data;
  logic basis_bt_first;
  logic terms_valid;

  logic history_pb_valid;
  logic history_pb_ready;
  logic [95:0] history_pb_data;
  logic history_pb_first;
  logic [3:0] history_pb_symbol;
  logic pb_ahead_free;
  logic pb_ahead_paced;

  logic admission_rx_valid;
  logic admission_rx_ready;
  logic [127:0] admission_rx_data;
  logic [9:0] admission_rx_tone;
  logic admission_rx_first;
  logic [3:0] admission_rx_symbol;
  logic rx_ahead;

  logic [ANTENNAS-1:0] lane_cl_valid;
  logic lane_cl_ready;
  logic lane_cl_pop;
  logic [14:0] tone_mark;
  logic [14:0] cleaned_mark;
  logic [127:0] lane_cl_data;
  logic cleaned_valid;

  // clocks, resets and registers
  zsic_control u_control (
    .ref_clk(ref_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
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
    .core_rst_ahead_n(core_rst_ahead_n),
    .cancel_enable(cancel_enable),
    .solve_enable(solve_enable),
    .diag_load(diag_load),
    .order_event(order_event),
    .pivot_event(solver_pivot_error),
    .unmatched_event(unmatched_event),
    .solved_event(solver_done),
    .coef_bank(coef_bank),
    .solving(solving),
    .slot_open(slot_open)
  );

  assign core_clk_out = core_clk;

  // the top's own chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:5*PART_CHAINS] = '0;

  // pin registers of the input streams
  // rx_ and pb_ are paced by their units a cycle ahead, so a word passes straight through in
  // normal operation, and one entry is all that rx_ can use
  zsic_input_slice #(
    .WIDTH(143),
    .ENTRIES(1)
  ) u_rx_slice (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_ahead_n(core_rst_ahead_n),
    .in_valid(rx_valid),
    .in_ready(rx_ready),
    .in_data({rx_first, rx_symbol, rx_tone, rx_data}),
    .ready_if_free(1'b0),
    .ready_if_empty(rx_ahead),
    .out_valid(admission_rx_valid),
    .out_ready(admission_rx_ready),
    .out_data({admission_rx_first, admission_rx_symbol, admission_rx_tone, admission_rx_data})
  );

  zsic_input_slice #(
    .WIDTH(101),
    .ENTRIES(2)
  ) u_pb_slice (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_ahead_n(core_rst_ahead_n),
    .in_valid(pb_valid),
    .in_ready(pb_ready),
    .in_data({pb_first, pb_symbol, pb_data}),
    .ready_if_free(pb_ahead_free),
    .ready_if_empty(pb_ahead_paced),
    .out_valid(history_pb_valid),
    .out_ready(history_pb_ready),
    .out_data({history_pb_first, history_pb_symbol, history_pb_data})
  );

  zsic_input_slice #(
    .WIDTH(33),
    .ENTRIES(2)
  ) u_tx_slice (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_ahead_n(core_rst_ahead_n),
    .in_valid(tx_valid),
    .in_ready(tx_ready),
    .in_data({tx_first, tx_data}),
    .ready_if_free(1'b1),
    .ready_if_empty(1'b0),
    .out_valid(basis_tx_valid),
    .out_ready(basis_tx_ready),
    .out_data({basis_tx_first, basis_tx_data})
  );

  // received tones and admission
  zsic_admission u_admission (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .rx_valid(admission_rx_valid),
    .rx_ready(admission_rx_ready),
    .rx_ahead(rx_ahead),
    .rx_data(admission_rx_data),
    .rx_tone(admission_rx_tone),
    .rx_first(admission_rx_first),
    .rx_symbol(admission_rx_symbol),
    .bank_filling(bank_filling),
    .bank_full(bank_full),
    .bank_tag(bank_tag),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_tone(read_tone),
    .symbol_start(symbol_start),
    .symbol_number(symbol_number),
    .next_first(next_first),
    .next_symbol(next_symbol),
    .tone_present(tone_present),
    .tone_first(tone_first),
    .tone_matched(tone_matched),
    .tone_symbol_end(tone_symbol_end),
    .tone_hold(tone_hold),
    .tone_accumulate(tone_accumulate),
    .tone_bank(tone_bank),
    .tone_slot_first(tone_slot_first),
    .tone_slot_last(tone_slot_last),
    .bv_credit(bv_credit),
    .cl_pop(lane_cl_pop),
    .slot_flushed(slot_flushed),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_group(tone_group),
    .tone_mark(tone_mark),
    .order_event(order_event),
    .unmatched_event(unmatched_event)
  );

  zsic_slot_control u_slot_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .next_first(next_first),
    .next_symbol(next_symbol),
    .tone_present(tone_present),
    .tone_first(tone_first),
    .tone_symbol(symbol_number),
    .tone_matched(tone_matched),
    .tone_symbol_end(tone_symbol_end),
    .tone_valid(tone_valid),
    .tone_hold(tone_hold),
    .tone_accumulate(tone_accumulate),
    .tone_bank(tone_bank),
    .tone_slot_first(tone_slot_first),
    .tone_slot_last(tone_slot_last),
    .tone_coef_bank(tone_coef_bank),
    .tone_apply(tone_apply),
    .cancel_enable(cancel_enable),
    .solve_enable(solve_enable),
    .slot_flushed(slot_flushed),
    .solver_busy(solver_busy),
    .solver_done(solver_done),
    .solver_start(solver_start),
    .solver_acc_bank(solver_acc_bank),
    .solver_coef_bank(solver_coef_bank),
    .coef_bank(coef_bank),
    .solving(solving),
    .slot_open(slot_open)
  );

  // basis vector history
  zsic_history u_history (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .pb_valid(history_pb_valid),
    .pb_ready(history_pb_ready),
    .pb_ahead_free(pb_ahead_free),
    .pb_ahead_paced(pb_ahead_paced),
    .pb_data(history_pb_data),
    .pb_first(history_pb_first),
    .pb_symbol(history_pb_symbol),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_tone(read_tone),
    .symbol_start(symbol_start),
    .symbol_number(symbol_number),
    .bank_filling(bank_filling),
    .bank_full(bank_full),
    .bank_tag(bank_tag),
    .mem_addr(mem_addr),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_wdata(mem_wdata)
  );

  zsic_sram_2048x39 u_hist0 (
    .clk(core_clk),
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[10:0]),
    .wdata({7'd0, mem_wdata[31:0]}),
    .rdata(mem_rdata[38:0])
  );

  zsic_sram_2048x39 u_hist1 (
    .clk(core_clk),
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[21:11]),
    .wdata({7'd0, mem_wdata[63:32]}),
    .rdata(mem_rdata[77:39])
  );

  zsic_sram_2048x39 u_hist2 (
    .clk(core_clk),
    .ce(mem_ce[2]),
    .we(mem_we[2]),
    .addr(mem_addr[32:22]),
    .wdata({7'd0, mem_wdata[95:64]}),
    .rdata(mem_rdata[116:78])
  );

  // lane tones and broadcast vectors
  zsic_broadcast u_broadcast (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_group(tone_group),
    .tone_matched(tone_matched),
    .tone_bank(tone_bank),
    .tone_accumulate(tone_accumulate),
    .tone_slot_first(tone_slot_first),
    .tone_slot_last(tone_slot_last),
    .tone_coef_bank(tone_coef_bank),
    .tone_apply(tone_apply),
    .mem_rdata(mem_rdata),
    .y_valid(y_valid),
    .y_data(y_data),
    .y_group(y_group),
    .y_coef_bank(y_coef_bank),
    .y_apply(y_apply),
    .bv_valid(bv_valid),
    .bv_data(bv_data),
    .bv_group(bv_group),
    .bv_bank(bv_bank),
    .bv_accumulate(bv_accumulate),
    .bv_slot_first(bv_slot_first),
    .bv_slot_last(bv_slot_last)
  );

  // solver and its partition port registers
  zsic_solver #(
    .READ_LATENCY(SV_LATENCY + 2)
  ) u_solver (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(solver_start),
    .acc_bank(solver_acc_bank),
    .coef_bank(solver_coef_bank),
    .diag_load(diag_load),
    .busy(solver_busy),
    .done(solver_done),
    .pivot_error(solver_pivot_error),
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

  zsic_solver_link u_solver_link (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .lsv_rdata(lsv_rdata),
    .basis_read(basis_sv_read),
    .basis_bank(basis_sv_bank),
    .basis_addr(basis_sv_addr),
    .basis_rdata(basis_sv_rdata),
    .lane_read(lane_sv_read),
    .lane_write(lane_sv_write),
    .lane_bank(lane_sv_bank),
    .lane_coef_bank(lane_sv_coef_bank),
    .lane_addr(lane_sv_addr),
    .lane_wdata(lane_sv_wdata),
    .lane_rdata(lane_sv_rdata)
  );

  // partitions
  zsic_basis u_basis (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .tx_valid(basis_tx_valid),
    .tx_ready(basis_tx_ready),
    .tx_data(basis_tx_data),
    .tx_first(basis_tx_first),
    .bt_valid(basis_bt_valid),
    .bt_ready(basis_bt_ready),
    .bt_data(basis_bt_data),
    .bt_first(basis_bt_first),
    .bv_valid(bv_valid[0]),
    .bv_data(bv_data[95:0]),
    .bv_group(bv_group[4:0]),
    .bv_bank(bv_bank[0]),
    .bv_accumulate(bv_accumulate[0]),
    .bv_slot_first(bv_slot_first[0]),
    .bv_slot_last(bv_slot_last[0]),
    .bv_credit(bv_credit[0]),
    .sv_read(basis_sv_read),
    .sv_bank(basis_sv_bank),
    .sv_addr(basis_sv_addr),
    .sv_rdata(basis_sv_rdata)
  );

  // basis terms leave from a register bank at the west edge
  zsic_output_slice #(
    .WIDTH(129)
  ) u_bt_slice (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_ahead_n(core_rst_ahead_n),
    .in_valid(basis_bt_valid),
    .in_ready(basis_bt_ready),
    .in_data({basis_bt_first, basis_bt_data}),
    .out_valid(terms_valid),
    .out_ready(bt_ready),
    .out_data({bt_first, bt_data})
  );

  assign bt_valid = terms_valid;

  zsic_lane u_lane0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .y_valid(y_valid[0]),
    .y_data(y_data[31:0]),
    .y_group(y_group[4:0]),
    .y_coef_bank(y_coef_bank[0]),
    .y_apply(y_apply[0]),
    .bv_valid(bv_valid[1]),
    .bv_data(bv_data[191:96]),
    .bv_group(bv_group[9:5]),
    .bv_bank(bv_bank[1]),
    .bv_accumulate(bv_accumulate[1]),
    .bv_slot_first(bv_slot_first[1]),
    .bv_slot_last(bv_slot_last[1]),
    .bv_credit(bv_credit[1]),
    .cl_valid(lane_cl_valid[0]),
    .cl_ready(lane_cl_ready),
    .cl_data(lane_cl_data[31:0]),
    .sv_read(lane_sv_read[0]),
    .sv_write(lane_sv_write[0]),
    .sv_bank(lane_sv_bank[0]),
    .sv_coef_bank(lane_sv_coef_bank[0]),
    .sv_addr(lane_sv_addr[6:0]),
    .sv_wdata(lane_sv_wdata[63:0]),
    .sv_rdata(lane_sv_rdata[63:0])
  );

  zsic_lane u_lane1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .y_valid(y_valid[1]),
    .y_data(y_data[63:32]),
    .y_group(y_group[9:5]),
    .y_coef_bank(y_coef_bank[1]),
    .y_apply(y_apply[1]),
    .bv_valid(bv_valid[2]),
    .bv_data(bv_data[287:192]),
    .bv_group(bv_group[14:10]),
    .bv_bank(bv_bank[2]),
    .bv_accumulate(bv_accumulate[2]),
    .bv_slot_first(bv_slot_first[2]),
    .bv_slot_last(bv_slot_last[2]),
    .bv_credit(bv_credit[2]),
    .cl_valid(lane_cl_valid[1]),
    .cl_ready(lane_cl_ready),
    .cl_data(lane_cl_data[63:32]),
    .sv_read(lane_sv_read[1]),
    .sv_write(lane_sv_write[1]),
    .sv_bank(lane_sv_bank[1]),
    .sv_coef_bank(lane_sv_coef_bank[1]),
    .sv_addr(lane_sv_addr[13:7]),
    .sv_wdata(lane_sv_wdata[127:64]),
    .sv_rdata(lane_sv_rdata[127:64])
  );

  zsic_lane u_lane2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .y_valid(y_valid[2]),
    .y_data(y_data[95:64]),
    .y_group(y_group[14:10]),
    .y_coef_bank(y_coef_bank[2]),
    .y_apply(y_apply[2]),
    .bv_valid(bv_valid[3]),
    .bv_data(bv_data[383:288]),
    .bv_group(bv_group[19:15]),
    .bv_bank(bv_bank[3]),
    .bv_accumulate(bv_accumulate[3]),
    .bv_slot_first(bv_slot_first[3]),
    .bv_slot_last(bv_slot_last[3]),
    .bv_credit(bv_credit[3]),
    .cl_valid(lane_cl_valid[2]),
    .cl_ready(lane_cl_ready),
    .cl_data(lane_cl_data[95:64]),
    .sv_read(lane_sv_read[2]),
    .sv_write(lane_sv_write[2]),
    .sv_bank(lane_sv_bank[2]),
    .sv_coef_bank(lane_sv_coef_bank[2]),
    .sv_addr(lane_sv_addr[20:14]),
    .sv_wdata(lane_sv_wdata[191:128]),
    .sv_rdata(lane_sv_rdata[191:128])
  );

  zsic_lane u_lane3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .y_valid(y_valid[3]),
    .y_data(y_data[127:96]),
    .y_group(y_group[19:15]),
    .y_coef_bank(y_coef_bank[3]),
    .y_apply(y_apply[3]),
    .bv_valid(bv_valid[4]),
    .bv_data(bv_data[479:384]),
    .bv_group(bv_group[24:20]),
    .bv_bank(bv_bank[4]),
    .bv_accumulate(bv_accumulate[4]),
    .bv_slot_first(bv_slot_first[4]),
    .bv_slot_last(bv_slot_last[4]),
    .bv_credit(bv_credit[4]),
    .cl_valid(lane_cl_valid[3]),
    .cl_ready(lane_cl_ready),
    .cl_data(lane_cl_data[127:96]),
    .sv_read(lane_sv_read[3]),
    .sv_write(lane_sv_write[3]),
    .sv_bank(lane_sv_bank[3]),
    .sv_coef_bank(lane_sv_coef_bank[3]),
    .sv_addr(lane_sv_addr[27:21]),
    .sv_wdata(lane_sv_wdata[255:192]),
    .sv_rdata(lane_sv_rdata[255:192])
  );

  // cleaned tones
  // The lanes pop into a two-entry buffer at the south edge whose ready is registered, so
  // cl_ready from the port reaches only that buffer and never the north lanes.
  assign lane_cl_pop = (&lane_cl_valid) & lane_cl_ready;

  // tone index and symbol marks of the tones in flight, in admission order
  zsic_cleaned_marks u_marks (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .push(tone_valid),
    .push_mark(tone_mark),
    .pop(lane_cl_pop),
    .head_mark(cleaned_mark)
  );

  zsic_output_slice #(
    .WIDTH(143)
  ) u_cleaned (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_ahead_n(core_rst_ahead_n),
    .in_valid(&lane_cl_valid),
    .in_ready(lane_cl_ready),
    .in_data({cleaned_mark, lane_cl_data}),
    .out_valid(cleaned_valid),
    .out_ready(cl_ready),
    .out_data({cl_symbol, cl_first, cl_tone, cl_data})
  );

  assign cl_valid = cleaned_valid;

endmodule
