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
  logic norm_valid;
  logic [1:0] norm_kind;
  logic [5:0] norm_reg;
  logic signed [33:0] norm_value;
  logic shift_valid;
  logic [5:0] shift_reg;
  logic signed [67:0] shift_value;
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
  logic op_zero;
  logic op_mu;
  logic [5:0] op_a;
  logic [5:0] op_b;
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
  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  logic signed [47:0] product;
  logic [4:0] stage_valid;
  logic stage_first [5];
  logic stage_last [5];
  logic stage_negate [5];
  logic [5:0] stage_dest [5];
  logic [1:0] stage_load [5];
  logic [1:0] stage_mode [5];
  logic [1:0] stage_column [5];
  logic stage_out [5];
  logic signed [51:0] acc;
  logic signed [51:0] load_value;
  logic signed [51:0] addend;
  logic wb_valid;
  logic [4:0] wb_shift;
  logic signed [51:0] wb_shifted;
  logic signed [51:0] wb_rounded;
  logic signed [23:0] wb_value;
  logic wb_write;
  logic out_valid;
  logic [5:0] out_reg;
  logic signed [23:0] out_value;
  logic pipe_empty;

  logic rsqrt_start;
  logic rsqrt_started;
  logic rsqrt_busy;
  logic rsqrt_busy_q;
  logic [4:0] rsqrt_exponent;
  logic [22:0] rsqrt_mantissa;

  logic [ANTENNAS*64-1:0] wdata;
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
  logic last_valid;
  logic [1:0] last_kind;
  logic signed [31:0] returned;

  assign last_valid = tag_valid[TAG_DEPTH-1];
  assign last_kind = tag_kind[TAG_DEPTH-1];

  always_comb begin
    if (last_kind == KIND_XCORR) begin
      returned = lsv_rdata[64*tag_lane[TAG_DEPTH-1] + (tag_part[TAG_DEPTH-1] ? 0 : 32) +: 32];
    end else if (tag_part[TAG_DEPTH-1]) begin
      returned = bsv_rdata[31:0];
    end else begin
      returned = bsv_rdata[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      norm_valid <= last_valid;
      shift_valid <= norm_valid && (norm_kind != KIND_PEAK);
    end
  end

  always_ff @(posedge gclk) begin
    norm_kind <= last_kind;
    norm_reg <= tag_reg[TAG_DEPTH-1];
    if (last_kind == KIND_PEAK || last_kind == KIND_DIAG) begin
      norm_value <= 34'(returned) + $signed({2'b00, diag_load_q});
    end else begin
      norm_value <= 34'(returned);
    end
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
      if (peak_count == 3'd0 || norm_value > peak) begin
        peak <= norm_value;
      end
    end
    if (peak_count == 3'd4) begin
      cov_shift <= 6'd34 - peak_msb;
      xcorr_shift <= 6'd32 - peak_msb;
    end
  end

  // value * 2^scale rounded half up, as (value << (scale + 13) + 2^12) >> 13
  always_ff @(posedge gclk) begin
    shift_reg <= norm_reg;
    if (norm_kind == KIND_XCORR) begin
      shift_value <= 68'(norm_value) <<< xcorr_shift;
    end else begin
      shift_value <= 68'(norm_value) <<< cov_shift;
    end
  end

  logic signed [54:0] norm_rounded;
  logic norm_write;

  assign norm_rounded = 55'((shift_value + 68'sd4096) >>> 13);
  assign norm_write = shift_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_ready <= 1'b0;
      xcorr_ready <= 1'b0;
    end else begin
      if (op_state == OP_NEXT || (start && !busy)) begin
        cov_ready <= 1'b0;
        xcorr_ready <= 1'b0;
      end else if (norm_write) begin
        if (shift_reg == 6'd15) begin
          cov_ready <= 1'b1;
        end
        if (shift_reg == 6'(REGS - 1)) begin
          xcorr_ready <= 1'b1;
        end
      end
    end
  end

  assign read_empty = !(|tag_valid) && !norm_valid && !shift_valid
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
          if (pipe_empty && !rsqrt_start) begin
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
          op_state <= (group == 5'(GROUPS - 1)) ? OP_IDLE : OP_LOAD;
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_first <= next_first;
      op_last <= next_last;
      op_negate <= next_negate;
      op_zero <= next_zero;
      op_mu <= next_mu;
      op_a <= next_a;
      op_b <= next_b;
      op_dest <= next_dest;
      op_load <= next_load;
      op_mode <= next_mode;
      op_column <= column;
      op_out <= next_out;
    end
  end

  // operands
  always_ff @(posedge gclk) begin
    if (op_zero) begin
      mul_a <= '0;
    end else if (op_mu) begin
      mul_a <= $signed({1'b0, mu[op_column]});
    end else begin
      mul_a <= regs[op_a];
    end
    mul_b <= regs[op_b];
  end

  zsic_solver_mul u_mul (
    .clk(gclk),
    .a(mul_a),
    .b(mul_b),
    .product(product)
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

  // accumulate; the start value is read here because no write can reach it before the sum ends
  always_comb begin
    case (stage_load[3])
      LOAD_COV: load_value = 52'(regs[stage_dest[3]]) <<< 24;
      LOAD_XCORR: load_value = 52'(regs[stage_dest[3]]) <<< 23;
      LOAD_FORWARD: load_value = 52'(regs[stage_dest[3]]) <<< 25;
      default: load_value = '0;
    endcase
    addend = stage_negate[3] ? -52'(product) : 52'(product);
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      acc <= (stage_first[3] ? load_value : acc) + addend;
    end
  end

  // write back: value = round(acc / 2^(23 - e)), scaled = round(acc / 2^22)
  always_comb begin
    wb_valid = stage_valid[4] && stage_last[4];
    wb_shift = (stage_mode[4] == MODE_SCALE) ? 5'd21 : 5'd22 - exponent[stage_column[4]];
    wb_shifted = acc >>> wb_shift;
    wb_rounded = (wb_shifted + 52'sd1) >>> 1;
    wb_value = saturate24(55'(wb_rounded));
    wb_write = wb_valid && (stage_mode[4] != MODE_PIVOT);
    rsqrt_start = wb_valid && (stage_mode[4] == MODE_PIVOT) && (acc > 52'sd0);
  end

  always_ff @(posedge gclk) begin
    if (wb_write) begin
      regs[stage_dest[4]] <= wb_value;
    end else if (norm_write) begin
      regs[shift_reg] <= saturate24(norm_rounded);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      out_valid <= 1'b0;
      rsqrt_started <= 1'b0;
      rsqrt_busy_q <= 1'b0;
    end else begin
      if (op_state == OP_NEXT || (start && !busy)) begin
        fail <= 1'b0;
      end else if (wb_valid && stage_mode[4] == MODE_PIVOT && !rsqrt_start) begin
        fail <= 1'b1;
      end
      out_valid <= wb_valid && stage_out[4];
      rsqrt_started <= rsqrt_start;
      rsqrt_busy_q <= rsqrt_busy;
    end
  end

  assign pipe_empty = !op_valid && !(|stage_valid) && !out_valid;

  zsic_solver_rsqrt u_rsqrt (
    .clk(gclk),
    .rst_n(rst_n),
    .start(rsqrt_start),
    .pivot(acc[46:0]),
    .exponent(rsqrt_exponent),
    .mantissa(rsqrt_mantissa),
    .busy(rsqrt_busy)
  );

  logic [1:0] pivot_column;

  always_ff @(posedge gclk) begin
    if (rsqrt_start) begin
      pivot_column <= stage_column[4];
    end
    if (rsqrt_started) begin
      exponent[pivot_column] <= rsqrt_exponent;
    end
    if (rsqrt_busy_q && !rsqrt_busy) begin
      mu[pivot_column] <= rsqrt_mantissa;
    end
  end

  // coefficients, c0 and c2 in the upper half of a lane word, I above Q
  always_ff @(posedge gclk) begin
    out_reg <= stage_dest[4];
    out_value <= wb_value;
  end

  logic signed [17:0] coef_rounded;
  logic [1:0] out_antenna;
  logic out_even;
  logic out_part;

  assign coef_rounded = 18'((25'(out_value) + 25'sd64) >>> 7);
  assign out_antenna = 2'((out_reg - 6'(XREG)) >> 3);
  assign out_even = !out_reg[1];
  assign out_part = out_reg[0];

  always_ff @(posedge gclk) begin
    if (op_state == OP_FAIL) begin
      wdata <= '0;
    end else if (out_valid) begin
      wdata[64*out_antenna + (out_even ? 32 : 0) + (out_part ? 0 : 16) +: 16] <= saturate16(coef_rounded);
    end
  end

  assign lsv_wdata = wdata;

endmodule
