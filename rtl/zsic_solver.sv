module zsic_solver
  import zsic_pkg::*;
#(
  parameter int READ_LATENCY = SV_LATENCY + 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic acc_bank,
  input  logic coef_bank,
  input  logic [31:0] diag_load,
  output logic busy,
  output logic done,
  output logic pivot_error,
  output logic bsv_read,
  output logic bsv_bank,
  output logic [8:0] bsv_addr,
  input  logic [63:0] bsv_rdata,
  output logic lsv_read,
  output logic lsv_write,
  output logic lsv_bank,
  output logic lsv_coef_bank,
  output logic [6:0] lsv_addr,
  output logic [ANTENNAS*64-1:0] lsv_wdata,
  input  logic [ANTENNAS*64-1:0] lsv_rdata
);

  localparam int REGS = 48;
  localparam int UPPER_BASE = 4;
  localparam int UPPER_REGS = 12;
  localparam int XREG = 16;
  localparam int TAG_DEPTH = READ_LATENCY + 1;

  localparam logic [1:0] KIND_PEAK = 2'd0;
  localparam logic [1:0] KIND_DIAG = 2'd1;
  localparam logic [1:0] KIND_COV = 2'd2;
  localparam logic [1:0] KIND_XCORR = 2'd3;

  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_COV = 2'd1;
  localparam logic [1:0] LOAD_XCORR = 2'd2;
  localparam logic [1:0] LOAD_FORWARD = 2'd3;

  localparam logic [1:0] MODE_VALUE = 2'd0;
  localparam logic [1:0] MODE_SCALE = 2'd1;
  localparam logic [1:0] MODE_PIVOT = 2'd2;

  // register file map: 0-3 loaded diagonal, 4-15 upper factor, 16-47 right-hand sides
  function automatic logic [5:0] upper_reg(input logic [1:0] row, input logic [1:0] col, input logic part);
    logic [2:0] pair;
    if (row == 2'd0) begin
      pair = 3'(col) - 3'd1;
    end else if (row == 2'd1) begin
      pair = 3'(col) + 3'd1;
    end else begin
      pair = 3'd5;
    end
    return 6'd4 + {2'd0, pair, 1'b0} + 6'(part);
  endfunction

  function automatic logic [5:0] vector_reg(input logic [1:0] antenna, input logic [1:0] term, input logic part);
    return 6'(XREG) + {1'b0, antenna, term, part};
  endfunction

  function automatic logic [3:0] cov_entry(input logic [3:0] index);
    case (index)
      4'd0: return 4'd0;
      4'd1: return 4'd4;
      4'd2: return 4'd7;
      4'd3: return 4'd9;
      4'd4, 4'd5: return 4'd1;
      4'd6, 4'd7: return 4'd2;
      4'd8, 4'd9: return 4'd3;
      4'd10, 4'd11: return 4'd5;
      4'd12, 4'd13: return 4'd6;
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [54:0] value);
    if (value > 55'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -55'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // datapath clock
  logic gclk;
  logic run;

  assign run = busy | start | !rst_n;

  zsic_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // solve parameters
  logic [4:0] group;
  logic acc_bank_q;
  logic coef_bank_q;
  logic [31:0] diag_load_q;

  // read issue
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_PEAK,
    READ_BLOCK,
    READ_COV,
    READ_XCORR,
    READ_DONE
  } read_state_t;

  read_state_t read_state;
  logic [5:0] read_count;
  logic read_issue;
  logic [1:0] read_kind;
  logic [1:0] read_lane;
  logic read_part;
  logic [5:0] read_reg;
  logic read_abort;

  // read tags, in step with the partition latency
  logic [TAG_DEPTH-1:0] tag_valid;
  logic [1:0] tag_kind [TAG_DEPTH];
  logic [1:0] tag_lane [TAG_DEPTH];
  logic tag_part [TAG_DEPTH];
  logic [5:0] tag_reg [TAG_DEPTH];

  // normalizer stages
  logic returned_valid;
  logic [1:0] returned_kind;
  logic [5:0] returned_reg;
  logic signed [31:0] returned;
  logic norm_valid;
  logic [1:0] norm_kind;
  logic [5:0] norm_reg;
  logic signed [34:0] norm_value;
  logic [12:0] cov_round;
  logic [12:0] xcorr_round;
  logic [33:0] diag_addend;
  logic norm_write;
  logic norm_written;
  logic norm_cov_last;
  logic norm_xcorr_last;
  logic signed [33:0] peak;
  logic [2:0] peak_count;
  logic block_ready;
  logic [5:0] cov_shift;
  logic [5:0] xcorr_shift;
  logic cov_ready;
  logic xcorr_ready;
  logic read_empty;

  // operation issue
  typedef enum logic [3:0] {
    OP_IDLE,
    OP_LOAD,
    OP_PIVOT,
    OP_PIVOT_WAIT,
    OP_COLUMN,
    OP_COLUMN_WAIT,
    OP_COLUMN_SCALE,
    OP_COLUMN_SCALE_WAIT,
    OP_BACK,
    OP_BACK_WAIT,
    OP_BACK_SCALE,
    OP_BACK_SCALE_WAIT,
    OP_WRITE,
    OP_FAIL,
    OP_NEXT
  } op_state_t;

  op_state_t op_state;
  logic [1:0] column;
  logic [3:0] item;
  logic [2:0] step;
  logic [3:0] items;
  logic [2:0] steps;
  logic fail;

  logic op_valid;
  logic op_first;
  logic op_last;
  logic op_negate;
  logic [UPPER_REGS+TERMS-1:0] op_a_select;
  logic [REGS-UPPER_BASE-1:0] op_b_select;
  logic [REGS-1:0] op_start_select;
  logic [5:0] op_dest;
  logic [1:0] op_load;
  logic [1:0] op_mode;
  logic [1:0] op_column;
  logic op_out;

  logic issue;
  logic next_first;
  logic next_last;
  logic next_negate;
  logic next_zero;
  logic next_mu;
  logic [5:0] next_a;
  logic [5:0] next_b;
  logic [5:0] next_dest;
  logic [1:0] next_load;
  logic [1:0] next_mode;
  logic next_out;

  // arithmetic pipeline
  logic signed [23:0] regs [REGS];
  logic [22:0] mu [TERMS];
  logic [4:0] exponent [TERMS];
  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [23:0] operand_start;
  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  logic signed [23:0] mul_start;
  logic [51:0] product_sum;
  logic [51:0] product_carry;
  logic [4:0] stage_valid;
  logic stage_first [5];
  logic stage_last [5];
  logic stage_negate [5];
  logic [5:0] stage_dest [5];
  logic [1:0] stage_load [5];
  logic [1:0] stage_mode [5];
  logic [1:0] stage_column [5];
  logic stage_out [5];
  logic [25:0] acc_low;
  logic [1:0] acc_carry;
  logic [25:0] sum_high;
  logic [25:0] carry_high;
  logic [25:0] acc_high;
  logic [25:0] acc_low_q;
  logic signed [51:0] acc;
  logic [25:0] round_bit;
  logic acc_keep;
  logic [4:0] wb_shift;
  logic signed [23:0] wb_shifted;
  logic signed [23:0] wb_value;
  logic signed [23:0] norm_result;
  logic wb_write;
  logic acc_positive;
  logic [REGS-1:0] write_select;
  logic signed [23:0] write_value;
  logic signed [23:0] out_value;
  logic [2*TERMS*2-1:0] out_select;
  logic pipe_empty;

  logic rsqrt_start;
  logic rsqrt_busy;
  logic rsqrt_busy_q;
  logic rsqrt_exponent_valid;
  logic pivot_pending;
  logic [4:0] rsqrt_exponent;
  logic [22:0] rsqrt_mantissa;

  logic write_word;
  logic write_pending;

  // start and group sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      group <= '0;
      acc_bank_q <= 1'b0;
      coef_bank_q <= 1'b0;
      diag_load_q <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        group <= '0;
        acc_bank_q <= acc_bank;
        coef_bank_q <= coef_bank;
        diag_load_q <= diag_load;
      end else if (op_state == OP_NEXT) begin
        group <= group + 5'd1;
        if (group == 5'(GROUPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // read issue
  always_comb begin
    read_issue = 1'b0;
    read_kind = KIND_PEAK;
    read_lane = 2'd0;
    read_part = 1'b0;
    read_reg = read_count;
    case (read_state)
      READ_PEAK: begin
        read_issue = 1'b1;
        read_kind = KIND_PEAK;
      end
      READ_COV: begin
        read_issue = 1'b1;
        read_kind = (read_count < 6'd4) ? KIND_DIAG : KIND_COV;
        read_part = read_count[0] & (read_count >= 6'd4);
      end
      READ_XCORR: begin
        read_issue = 1'b1;
        read_kind = KIND_XCORR;
        read_lane = read_count[2:1];
        read_part = read_count[0];
        read_reg = vector_reg(read_count[2:1], read_count[4:3], read_count[0]);
      end
      default: begin
        read_issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_count <= '0;
      bsv_read <= 1'b0;
      lsv_read <= 1'b0;
    end else begin
      bsv_read <= read_issue && (read_state != READ_XCORR);
      lsv_read <= read_issue && (read_state == READ_XCORR);
      case (read_state)
        READ_IDLE: begin
          read_count <= '0;
          if ((start && !busy) || (op_state == OP_NEXT && group != 5'(GROUPS - 1))) begin
            read_state <= READ_PEAK;
          end
        end
        READ_PEAK: begin
          read_count <= read_count + 6'd1;
          if (read_count == 6'd3) begin
            read_state <= READ_BLOCK;
          end
        end
        READ_BLOCK: begin
          read_count <= '0;
          if (read_abort) begin
            read_state <= READ_DONE;
          end else if (block_ready) begin
            read_state <= READ_COV;
          end
        end
        READ_COV: begin
          read_count <= read_count + 6'd1;
          if (read_count == 6'd15) begin
            read_count <= '0;
            read_state <= READ_XCORR;
          end
        end
        READ_XCORR: begin
          read_count <= read_count + 6'd1;
          if (read_count == 6'd31) begin
            read_state <= READ_DONE;
          end
        end
        default: begin
          if (op_state == OP_NEXT) begin
            read_state <= READ_IDLE;
            if (group != 5'(GROUPS - 1)) begin
              read_state <= READ_PEAK;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    bsv_bank <= acc_bank_q;
    lsv_bank <= acc_bank_q;
    if (start && !busy) begin
      bsv_bank <= acc_bank;
      lsv_bank <= acc_bank;
    end
    if (read_state == READ_COV) begin
      bsv_addr <= {group, cov_entry(read_count[3:0])};
    end else begin
      bsv_addr <= {group, cov_entry(4'(read_count[1:0]))};
    end
    if (read_issue && read_state == READ_XCORR) begin
      lsv_addr <= {group, read_count[4:3]};
    end
    if (write_word) begin
      lsv_addr <= {1'b0, group, write_pending};
    end
    lsv_coef_bank <= coef_bank_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= read_kind;
    tag_lane[0] <= read_lane;
    tag_part[0] <= read_part;
    tag_reg[0] <= read_reg;
    for (int i = 1; i < TAG_DEPTH; i++) begin
      tag_kind[i] <= tag_kind[i-1];
      tag_lane[i] <= tag_lane[i-1];
      tag_part[i] <= tag_part[i-1];
      tag_reg[i] <= tag_reg[i-1];
    end
  end

  // returned word, loaded diagonal

  // returned word, registered before the load is added
  logic last_valid;
  logic [1:0] last_kind;

  assign last_valid = tag_valid[TAG_DEPTH-1];
  assign last_kind = tag_kind[TAG_DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      returned_valid <= last_valid;
      norm_valid <= returned_valid;
    end
  end

  always_ff @(posedge gclk) begin
    returned_kind <= last_kind;
    returned_reg <= tag_reg[TAG_DEPTH-1];
    if (last_kind == KIND_XCORR) begin
      returned <= lsv_rdata[64*tag_lane[TAG_DEPTH-1] + (tag_part[TAG_DEPTH-1] ? 0 : 32) +: 32];
    end else if (tag_part[TAG_DEPTH-1]) begin
      returned <= bsv_rdata[31:0];
    end else begin
      returned <= bsv_rdata[63:32];
    end
  end

  // loaded diagonal
  always_ff @(posedge gclk) begin
    norm_kind <= returned_kind;
    norm_reg <= returned_reg;
    case (returned_kind)
      KIND_PEAK: norm_value <= 35'(returned) + $signed({3'b000, diag_load_q});
      KIND_DIAG: norm_value <= 35'(returned) + $signed({1'b0, diag_addend});
      KIND_COV: norm_value <= 35'(returned) + $signed({22'd0, cov_round});
      default: norm_value <= 35'(returned) + $signed({22'd0, xcorr_round});
    endcase
  end

  // block scale from the largest loaded diagonal
  logic [5:0] peak_msb;

  always_comb begin
    peak_msb = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (peak[i]) begin
        peak_msb = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_count <= '0;
      block_ready <= 1'b0;
      read_abort <= 1'b0;
    end else begin
      if (op_state == OP_NEXT || (start && !busy)) begin
        peak_count <= '0;
        block_ready <= 1'b0;
        read_abort <= 1'b0;
      end else if (norm_valid && norm_kind == KIND_PEAK) begin
        peak_count <= peak_count + 3'd1;
      end else if (peak_count == 3'd4) begin
        peak_count <= 3'd5;
        if (peak <= 34'sd0) begin
          read_abort <= 1'b1;
        end else begin
          block_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (norm_valid && norm_kind == KIND_PEAK) begin
      if (peak_count == 3'd0 || 34'(norm_value) > peak) begin
        peak <= 34'(norm_value);
      end
    end
    if (peak_count == 3'd4) begin
      cov_shift <= 6'd34 - peak_msb;
      xcorr_shift <= 6'd32 - peak_msb;
    end
    diag_addend <= {2'b00, diag_load_q} + {21'd0, cov_round};
  end

  // half a unit of the normalized word, added before the shift
  always_comb begin
    cov_round = (cov_shift <= 6'd12) ? 13'd1 << (6'd12 - cov_shift) : 13'd0;
    xcorr_round = (xcorr_shift <= 6'd12) ? 13'd1 << (6'd12 - xcorr_shift) : 13'd0;
  end

  // value * 2^(t + 13) / 2^13, floored after the rounding constant
  logic [5:0] norm_shift;
  logic signed [55:0] norm_shifted;

  always_ff @(posedge gclk) begin
    norm_shift <= (returned_kind == KIND_XCORR) ? xcorr_shift : cov_shift;
  end

  always_comb begin
    norm_shifted = 56'((69'(norm_value) <<< norm_shift) >>> 13);
    if (&norm_shifted[55:23] || !(|norm_shifted[55:23])) begin
      norm_result = norm_shifted[23:0];
    end else begin
      norm_result = {norm_shifted[55], {23{!norm_shifted[55]}}};
    end
    norm_write = norm_valid && (norm_kind != KIND_PEAK);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_ready <= 1'b0;
      xcorr_ready <= 1'b0;
      norm_written <= 1'b0;
      norm_cov_last <= 1'b0;
      norm_xcorr_last <= 1'b0;
    end else begin
      norm_written <= norm_write && !wb_write;
      norm_cov_last <= norm_write && !wb_write && (norm_reg == 6'd15);
      norm_xcorr_last <= norm_write && !wb_write && (norm_reg == 6'(REGS - 1));
      if (op_state == OP_NEXT || (start && !busy)) begin
        cov_ready <= 1'b0;
        xcorr_ready <= 1'b0;
      end else begin
        if (norm_cov_last) begin
          cov_ready <= 1'b1;
        end
        if (norm_xcorr_last) begin
          xcorr_ready <= 1'b1;
        end
      end
    end
  end

  assign read_empty = !(|tag_valid) && !returned_valid && !norm_valid && !norm_written
                      && (read_state == READ_DONE || read_state == READ_IDLE);

  // phase sizes
  always_comb begin
    items = 4'd1;
    steps = 3'd1;
    case (op_state)
      OP_PIVOT: begin
        steps = (column == 2'd0) ? 3'd1 : {column, 1'b0};
      end
      OP_COLUMN: begin
        items = 4'd8 + {1'b0, 2'd3 - column, 1'b0};
        steps = (column == 2'd0) ? 3'd1 : {column, 1'b0};
      end
      OP_COLUMN_SCALE: begin
        items = 4'd8 + {1'b0, 2'd3 - column, 1'b0};
      end
      OP_BACK: begin
        items = 4'd8;
        steps = (column == 2'd3) ? 3'd1 : {2'd3 - column, 1'b0};
      end
      OP_BACK_SCALE: begin
        items = 4'd8;
      end
      default: begin
        items = 4'd1;
      end
    endcase
  end

  // operation fields for (column, item, step)
  logic [3:0] factor_items;
  logic factor_item;
  logic [1:0] item_row;
  logic [1:0] item_antenna;
  logic item_part;
  logic [1:0] term;
  logic term_part;
  logic [1:0] back_term;

  always_comb begin
    factor_items = {1'b0, 2'd3 - column, 1'b0};
    factor_item = (op_state == OP_COLUMN || op_state == OP_COLUMN_SCALE) && (item < factor_items);
    item_row = column + 2'd1 + 2'(item[3:1]);
    if (op_state == OP_BACK || op_state == OP_BACK_SCALE) begin
      item_antenna = item[2:1];
    end else begin
      item_antenna = 2'((item - factor_items) >> 1);
    end
    item_part = item[0];
    term = 2'(step[2:1]);
    term_part = step[0];
    back_term = column + 2'd1 + 2'(step[2:1]);
  end

  always_comb begin
    issue = 1'b0;
    next_first = (step == 3'd0);
    next_last = (step == steps - 3'd1);
    next_negate = 1'b1;
    next_zero = 1'b0;
    next_mu = 1'b0;
    next_a = upper_reg(term, column, term_part);
    next_b = upper_reg(term, column, term_part);
    next_dest = 6'(column);
    next_load = LOAD_COV;
    next_mode = MODE_VALUE;
    next_out = 1'b0;
    case (op_state)
      OP_PIVOT: begin
        issue = 1'b1;
        next_zero = (column == 2'd0);
        next_mode = MODE_PIVOT;
      end
      OP_COLUMN: begin
        issue = 1'b1;
        next_zero = (column == 2'd0);
        next_negate = !(item_part && term_part);
        if (factor_item) begin
          next_b = upper_reg(term, item_row, item_part ^ term_part);
          next_dest = upper_reg(column, item_row, item_part);
        end else begin
          next_b = vector_reg(item_antenna, term, item_part ^ term_part);
          next_dest = vector_reg(item_antenna, column, item_part);
          next_load = LOAD_XCORR;
        end
      end
      OP_COLUMN_SCALE: begin
        issue = 1'b1;
        next_negate = 1'b0;
        next_mu = 1'b1;
        next_load = LOAD_NONE;
        next_mode = MODE_SCALE;
        if (factor_item) begin
          next_dest = upper_reg(column, item_row, item_part);
        end else begin
          next_dest = vector_reg(item_antenna, column, item_part);
        end
        next_b = next_dest;
      end
      OP_BACK: begin
        issue = 1'b1;
        next_zero = (column == 2'd3);
        next_negate = !(!item_part && term_part);
        next_a = upper_reg(column, back_term, term_part);
        next_b = vector_reg(item_antenna, back_term, item_part ^ term_part);
        next_dest = vector_reg(item_antenna, column, item_part);
        next_load = LOAD_FORWARD;
      end
      OP_BACK_SCALE: begin
        issue = 1'b1;
        next_negate = 1'b0;
        next_mu = 1'b1;
        next_load = LOAD_NONE;
        next_mode = MODE_SCALE;
        next_dest = vector_reg(item_antenna, column, item_part);
        next_b = next_dest;
        next_out = 1'b1;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // operation sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      column <= '0;
      item <= '0;
      step <= '0;
      op_valid <= 1'b0;
      write_word <= 1'b0;
      write_pending <= 1'b0;
      lsv_write <= 1'b0;
      pivot_error <= 1'b0;
    end else begin
      op_valid <= issue;
      write_word <= 1'b0;
      lsv_write <= write_word;
      pivot_error <= 1'b0;

      if (issue) begin
        step <= step + 3'd1;
        if (step == steps - 3'd1) begin
          step <= '0;
          item <= item + 4'd1;
        end
      end

      case (op_state)
        OP_IDLE: begin
          column <= '0;
          item <= '0;
          step <= '0;
          if (start && !busy) begin
            op_state <= OP_LOAD;
          end
        end
        OP_LOAD: begin
          if (read_abort) begin
            op_state <= OP_FAIL;
          end else if (cov_ready) begin
            op_state <= OP_PIVOT;
          end
        end
        OP_PIVOT: begin
          if (step == steps - 3'd1) begin
            op_state <= OP_PIVOT_WAIT;
          end
        end
        OP_PIVOT_WAIT: begin
          item <= '0;
          if (pipe_empty && !rsqrt_start && !pivot_pending) begin
            if (fail) begin
              op_state <= OP_FAIL;
            end else if (column != 2'd0 || xcorr_ready) begin
              op_state <= OP_COLUMN;
            end
          end
        end
        OP_COLUMN: begin
          if (step == steps - 3'd1 && item == items - 4'd1) begin
            op_state <= OP_COLUMN_WAIT;
          end
        end
        OP_COLUMN_WAIT: begin
          item <= '0;
          if (pipe_empty && !rsqrt_busy && !rsqrt_busy_q) begin
            op_state <= OP_COLUMN_SCALE;
          end
        end
        OP_COLUMN_SCALE: begin
          if (item == items - 4'd1) begin
            op_state <= OP_COLUMN_SCALE_WAIT;
          end
        end
        OP_COLUMN_SCALE_WAIT: begin
          item <= '0;
          if (pipe_empty) begin
            if (column == 2'd3) begin
              op_state <= OP_BACK;
            end else begin
              column <= column + 2'd1;
              op_state <= OP_PIVOT;
            end
          end
        end
        OP_BACK: begin
          if (step == steps - 3'd1 && item == items - 4'd1) begin
            op_state <= OP_BACK_WAIT;
          end
        end
        OP_BACK_WAIT: begin
          item <= '0;
          if (pipe_empty) begin
            op_state <= OP_BACK_SCALE;
          end
        end
        OP_BACK_SCALE: begin
          if (item == items - 4'd1) begin
            op_state <= OP_BACK_SCALE_WAIT;
          end
        end
        OP_BACK_SCALE_WAIT: begin
          item <= '0;
          if (pipe_empty) begin
            if (column == 2'd2) begin
              write_word <= 1'b1;
              write_pending <= 1'b1;
              column <= 2'd1;
              op_state <= OP_BACK;
            end else if (column == 2'd0) begin
              write_word <= 1'b1;
              write_pending <= 1'b0;
              op_state <= OP_WRITE;
            end else begin
              column <= column - 2'd1;
              op_state <= OP_BACK;
            end
          end
        end
        OP_WRITE: begin
          if (!write_word) begin
            op_state <= OP_NEXT;
          end
        end
        OP_FAIL: begin
          if (pipe_empty && read_empty && !write_word && !lsv_write) begin
            write_word <= 1'b1;
            write_pending <= !write_pending;
            if (write_pending) begin
              pivot_error <= 1'b1;
              op_state <= OP_NEXT;
            end
          end
        end
        OP_NEXT: begin
          column <= '0;
          item <= '0;
          step <= '0;
          write_pending <= 1'b0;
          if (group == 5'(GROUPS - 1)) begin
            op_state <= OP_IDLE;
          end
          else begin
            op_state <= OP_LOAD;
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // operand selects, decoded here to keep the read multiplexers flat; the fields load in every
  // cycle, since nothing downstream uses them without op_valid
  always_ff @(posedge clk) begin
    op_first <= next_first;
    op_last <= next_last;
    op_negate <= next_negate;
    op_dest <= next_dest;
    op_load <= next_load;
    op_mode <= next_mode;
    op_column <= column;
    op_out <= next_out;
    for (int w = 0; w < UPPER_REGS; w++) begin
      op_a_select[w] <= !next_zero && !next_mu && (next_a == 6'(UPPER_BASE + w));
    end
    for (int c = 0; c < TERMS; c++) begin
      op_a_select[UPPER_REGS + c] <= !next_zero && next_mu && (column == 2'(c));
    end
    for (int w = UPPER_BASE; w < REGS; w++) begin
      op_b_select[w - UPPER_BASE] <= (next_b == 6'(w));
    end
    for (int w = 0; w < REGS; w++) begin
      op_start_select[w] <= next_first && (next_load != LOAD_NONE) && (next_dest == 6'(w));
    end
  end

  // operands and start value
  always_comb begin
    operand_a = '0;
    for (int w = 0; w < UPPER_REGS; w++) begin
      operand_a |= regs[UPPER_BASE + w] & {24{op_a_select[w]}};
    end
    for (int c = 0; c < TERMS; c++) begin
      operand_a |= $signed({1'b0, mu[c]}) & {24{op_a_select[UPPER_REGS + c]}};
    end
    operand_b = '0;
    for (int w = UPPER_BASE; w < REGS; w++) begin
      operand_b |= regs[w] & {24{op_b_select[w - UPPER_BASE]}};
    end
    operand_start = '0;
    for (int w = 0; w < REGS; w++) begin
      operand_start |= regs[w] & {24{op_start_select[w]}};
    end
  end

  always_ff @(posedge gclk) begin
    mul_a <= operand_a;
    mul_b <= operand_b;
    mul_start <= operand_start;
  end

  // start shifts: 23 for cross-correlation, 24 for covariance, 25 for back substitution
  logic [1:0] start_shift;

  always_comb begin
    case (stage_load[0])
      LOAD_COV: start_shift = 2'd1;
      LOAD_FORWARD: start_shift = 2'd2;
      default: start_shift = 2'd0;
    endcase
  end

  zsic_solver_mul u_mul (
    .clk(gclk),
    .a(mul_a),
    .b(mul_b),
    .negate(stage_negate[0]),
    .start(mul_start),
    .start_shift(start_shift),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= op_first;
    stage_last[0] <= op_last;
    stage_negate[0] <= op_negate;
    stage_dest[0] <= op_dest;
    stage_load[0] <= op_load;
    stage_mode[0] <= op_mode;
    stage_column[0] <= op_column;
    stage_out[0] <= op_out;
    for (int i = 1; i < 5; i++) begin
      stage_first[i] <= stage_first[i-1];
      stage_last[i] <= stage_last[i-1];
      stage_negate[i] <= stage_negate[i-1];
      stage_dest[i] <= stage_dest[i-1];
      stage_load[i] <= stage_load[i-1];
      stage_mode[i] <= stage_mode[i-1];
      stage_column[i] <= stage_column[i-1];
      stage_out[i] <= stage_out[i-1];
    end
  end

  // half a unit of the result at the first step, so that the write back only truncates
  always_ff @(posedge gclk) begin
    acc_keep <= !stage_first[0];
    if (!stage_first[0] || stage_mode[0] == MODE_PIVOT) begin
      round_bit <= '0;
    end else if (stage_mode[0] == MODE_SCALE) begin
      round_bit <= 26'd1 << 21;
    end else begin
      round_bit <= 26'd1 << (5'd22 - exponent[stage_column[0]]);
    end
  end

  // accumulate, the upper half one cycle behind the lower
  logic [25:0] acc_feedback;

  assign acc_feedback = (acc_low & {26{acc_keep}}) | round_bit;

  always_ff @(posedge gclk) begin
    {acc_carry, acc_low} <= 28'(acc_feedback) + 28'(product_sum[25:0]) + 28'(product_carry[25:0]);
    sum_high <= product_sum[51:26];
    carry_high <= product_carry[51:26];
    acc_high <= (stage_first[2] ? 26'd0 : acc_high) + sum_high + carry_high + 26'(acc_carry);
    acc_low_q <= acc_low;
  end

  // write back: value = round(acc / 2^(23 - e)), scaled = round(acc / 2^22); the overflow mask
  // marks the accumulator bits above the result, so saturation is found beside the shift
  logic [4:0] wb_shift_next;
  logic [28:0] wb_mask;

  assign wb_shift_next = (stage_mode[2] == MODE_SCALE) ? 5'd22 : 5'd23 - exponent[stage_column[2]];

  always_ff @(posedge gclk) begin
    wb_shift <= wb_shift_next;
    wb_mask <= ~29'd0 << wb_shift_next;
  end

  always_comb begin
    acc = {acc_high, acc_low_q};
    wb_shifted = 24'(acc >>> wb_shift);
    if (|((acc[51:23] ^ {29{acc[51]}}) & wb_mask)) begin
      wb_value = {acc[51], {23{!acc[51]}}};
    end else begin
      wb_value = wb_shifted;
    end
    wb_write = stage_valid[3] && stage_last[3] && (stage_mode[3] != MODE_PIVOT);
    acc_positive = !acc[51] && (|acc);
    rsqrt_start = stage_valid[3] && stage_last[3] && (stage_mode[3] == MODE_PIVOT) && acc_positive;
  end

  // one write port, shared by the normalizer and the write back; the coefficients take their
  // own copy of the value to keep the register file's fan-out off their rounding path
  always_ff @(posedge gclk) begin
    if (wb_write) begin
      write_value <= wb_value;
    end else begin
      write_value <= norm_result;
    end
    out_value <= wb_value;
  end

  // coefficient field {antenna, term bit 0, part} of a back substitution result
  logic [2:0] out_antenna;

  assign out_antenna = stage_dest[3][5:3] - 3'(XREG / 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
      out_select <= '0;
    end else begin
      for (int w = 0; w < REGS; w++) begin
        if (wb_write) begin
          write_select[w] <= (stage_dest[3] == 6'(w));
        end else begin
          write_select[w] <= norm_write && (norm_reg == 6'(w));
        end
      end
      for (int f = 0; f < 2 * TERMS * 2; f++) begin
        out_select[f] <= wb_write && stage_out[3] && (out_antenna == 3'(f / 4)) && (stage_dest[3][1:0] == 2'(f % 4));
      end
    end
  end

  for (genvar w = 0; w < REGS; w++) begin : g_word
    logic word_clk;

    zsic_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[w]),
      .test_enable(scan_en),
      .gclk(word_clk)
    );

    logic signed [23:0] word;

    always_ff @(posedge word_clk) begin
      word <= write_value;
    end

    assign regs[w] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      rsqrt_busy_q <= 1'b0;
      pivot_pending <= 1'b0;
    end else begin
      if (op_state == OP_NEXT || (start && !busy)) begin
        fail <= 1'b0;
      end else if (stage_valid[3] && stage_last[3] && stage_mode[3] == MODE_PIVOT && !acc_positive) begin
        fail <= 1'b1;
      end
      rsqrt_busy_q <= rsqrt_busy;
      if (rsqrt_start) begin
        pivot_pending <= 1'b1;
      end else if (rsqrt_exponent_valid) begin
        pivot_pending <= 1'b0;
      end
    end
  end

  assign pipe_empty = !op_valid && !(|stage_valid) && !(|out_select);

  zsic_solver_rsqrt u_rsqrt (
    .clk(gclk),
    .rst_n(rst_n),
    .start(rsqrt_start),
    .pivot(acc[46:0]),
    .exponent(rsqrt_exponent),
    .exponent_valid(rsqrt_exponent_valid),
    .mantissa(rsqrt_mantissa),
    .busy(rsqrt_busy)
  );

  logic [1:0] pivot_column;

  always_ff @(posedge gclk) begin
    if (rsqrt_start) begin
      pivot_column <= stage_column[3];
    end
    if (rsqrt_exponent_valid) begin
      exponent[pivot_column] <= rsqrt_exponent;
    end
  end

  for (genvar c = 0; c < TERMS; c++) begin : g_mu
    logic mu_clk;

    zsic_clock_gate u_gate (
      .clk(clk),
      .enable(rsqrt_busy_q && !rsqrt_busy && (pivot_column == 2'(c))),
      .test_enable(scan_en),
      .gclk(mu_clk)
    );

    logic [22:0] mu_word;

    always_ff @(posedge mu_clk) begin
      mu_word <= rsqrt_mantissa;
    end

    assign mu[c] = mu_word;
  end

  // coefficients, c0 and c2 in the upper half of a lane word, I above Q
  logic signed [17:0] coef_rounded;
  logic [15:0] coef;
  logic coef_clear;

  assign coef_rounded = 18'((25'(out_value) + 25'sd64) >>> 7);
  assign coef_clear = (op_state == OP_FAIL);
  assign coef = coef_clear ? 16'd0 : saturate16(coef_rounded);

  for (genvar f = 0; f < 2 * TERMS * 2; f++) begin : g_field
    logic field_clk;

    zsic_clock_gate u_gate (
      .clk(clk),
      .enable(out_select[f] | coef_clear),
      .test_enable(scan_en),
      .gclk(field_clk)
    );

    logic [15:0] field;

    always_ff @(posedge field_clk) begin
      field <= coef;
    end

    assign lsv_wdata[64*(f/4) + 16*(3 - f%4) +: 16] = field;
  end

endmodule
