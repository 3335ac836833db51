module zsic_basis_terms
  import zsic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic tx_valid,
  output logic tx_ready,
  input  logic [31:0] tx_data,
  input  logic tx_first,

  output logic bt_valid,
  input  logic bt_ready,
  output logic [127:0] bt_data,
  output logic bt_first
);

  // a sample holds a place from acceptance until its terms leave, and there
  // are two places, the output register and the skid entry
  localparam int PLACES = 2;

  logic accept;
  logic pop;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  logic in_valid;
  logic in_first;
  logic square_first;
  logic magnitude_first;
  logic cube_first;
  logic scaled_first;
  logic result_first;
  logic skid_first;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;

  logic signed [7:0] in_i_high;
  logic [7:0] in_i_low;
  logic signed [7:0] in_q_high;
  logic [7:0] in_q_low;
  logic signed [15:0] square_high_i;
  logic signed [15:0] square_high_q;
  logic signed [16:0] square_cross_i;
  logic signed [16:0] square_cross_q;

  logic square_valid;
  logic signed [15:0] square_i;
  logic signed [15:0] square_q;
  logic [14:0] square_hh_i;
  logic [14:0] square_hh_q;
  logic signed [15:0] square_hl_i;
  logic signed [15:0] square_hl_q;
  logic [15:0] square_ll_i;
  logic [15:0] square_ll_q;

  logic [33:0] power;

  logic magnitude_valid;
  logic signed [15:0] magnitude_i;
  logic signed [15:0] magnitude_q;
  logic [16:0] magnitude;

  logic signed [7:0] magnitude_i_high;
  logic [7:0] magnitude_i_low;
  logic signed [7:0] magnitude_q_high;
  logic [7:0] magnitude_q_low;
  logic [7:0] magnitude_high;
  logic [8:0] magnitude_low;
  logic signed [16:0] cube_hh_full_i;
  logic signed [16:0] cube_hh_full_q;
  logic signed [17:0] cube_hl_full_i;
  logic signed [17:0] cube_hl_full_q;

  logic cube_valid;
  logic signed [15:0] cube_i;
  logic signed [15:0] cube_q;
  logic signed [15:0] cube_hh_i;
  logic signed [15:0] cube_hh_q;
  logic signed [16:0] cube_hl_i;
  logic signed [16:0] cube_hl_q;
  logic [15:0] cube_lh_i;
  logic [15:0] cube_lh_q;
  logic [16:0] cube_ll_i;
  logic [16:0] cube_ll_q;

  logic [33:0] product_i;
  logic [33:0] product_q;

  logic scaled_valid;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic signed [17:0] scaled_cube_i;
  logic signed [17:0] scaled_cube_q;

  logic result_valid;
  logic [63:0] result;

  logic skid_valid;
  logic [63:0] skid;
  logic output_free;
  logic load;
  logic skid_take;

  // input register
  assign accept = tx_valid && tx_ready;
  assign pop = bt_valid && bt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= tx_data[31:16];
    in_q <= tx_data[15:0];
    in_first <= tx_first;
  end

  // admission
  assign occupancy_next = occupancy + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      tx_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      tx_ready <= occupancy_next < 2'(PLACES);
    end
  end

  // squares from byte halves
  assign in_i_high = in_i[15:8];
  assign in_i_low = in_i[7:0];
  assign in_q_high = in_q[15:8];
  assign in_q_low = in_q[7:0];

  assign square_high_i = in_i_high * in_i_high;
  assign square_high_q = in_q_high * in_q_high;
  assign square_cross_i = in_i_high * signed'({1'b0, in_i_low});
  assign square_cross_q = in_q_high * signed'({1'b0, in_q_low});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_i <= in_i;
    square_first <= in_first;
    square_q <= in_q;
    square_hh_i <= square_high_i[14:0];
    square_hh_q <= square_high_q[14:0];
    square_hl_i <= square_cross_i[15:0];
    square_hl_q <= square_cross_q[15:0];
    square_ll_i <= in_i_low * in_i_low;
    square_ll_q <= in_q_low * in_q_low;
  end

  // magnitude squared with rounding
  assign power = (34'(square_hh_i) << 16)
               + (34'(square_hh_q) << 16)
               + (34'(square_hl_i) << 9)
               + (34'(square_hl_q) << 9)
               + 34'(square_ll_i)
               + 34'(square_ll_q)
               + 34'(1 << 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_i <= square_i;
    magnitude_first <= square_first;
    magnitude_q <= square_q;
    magnitude <= power[31:15];
  end

  // cubic products from byte halves
  assign magnitude_i_high = magnitude_i[15:8];
  assign magnitude_i_low = magnitude_i[7:0];
  assign magnitude_q_high = magnitude_q[15:8];
  assign magnitude_q_low = magnitude_q[7:0];
  assign magnitude_high = magnitude[16:9];
  assign magnitude_low = magnitude[8:0];

  assign cube_hh_full_i = magnitude_i_high * signed'({1'b0, magnitude_high});
  assign cube_hh_full_q = magnitude_q_high * signed'({1'b0, magnitude_high});
  assign cube_hl_full_i = magnitude_i_high * signed'({1'b0, magnitude_low});
  assign cube_hl_full_q = magnitude_q_high * signed'({1'b0, magnitude_low});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cube_valid <= 1'b0;
    end else begin
      cube_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    cube_i <= magnitude_i;
    cube_q <= magnitude_q;
    cube_first <= magnitude_first;
    cube_hh_i <= cube_hh_full_i[15:0];
    cube_hh_q <= cube_hh_full_q[15:0];
    cube_hl_i <= cube_hl_full_i[16:0];
    cube_hl_q <= cube_hl_full_q[16:0];
    cube_lh_i <= magnitude_i_low * magnitude_high;
    cube_lh_q <= magnitude_q_low * magnitude_high;
    cube_ll_i <= magnitude_i_low * magnitude_low;
    cube_ll_q <= magnitude_q_low * magnitude_low;
  end

  // cubic sum with rounding
  assign product_i = (34'(cube_hh_i) << 17)
                   + (34'(cube_hl_i) << 8)
                   + (34'(cube_lh_i) << 9)
                   + 34'(cube_ll_i)
                   + 34'(1 << 14);
  assign product_q = (34'(cube_hh_q) << 17)
                   + (34'(cube_hl_q) << 8)
                   + (34'(cube_lh_q) << 9)
                   + 34'(cube_ll_q)
                   + 34'(1 << 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= cube_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_i <= cube_i;
    scaled_q <= cube_q;
    scaled_first <= cube_first;
    scaled_cube_i <= product_i[32:15];
    scaled_cube_q <= product_q[32:15];
  end

  // saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    result[63:48] <= saturate(scaled_cube_i);
    result[47:32] <= saturate(scaled_cube_q);
    result[31:16] <= scaled_i;
    result[15:0] <= scaled_q;
    result_first <= scaled_first;
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // output register and skid entry
  assign output_free = !bt_valid || bt_ready;
  assign load = output_free && (skid_valid || result_valid);
  assign skid_take = result_valid && (skid_valid || !output_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      bt_valid <= load || (bt_valid && !bt_ready);
      skid_valid <= skid_take || (skid_valid && !load);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_take) begin
      skid <= result;
      skid_first <= result_first;
    end
  end

  // the upper half repeats the previous word, which must read zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bt_data[63:0] <= '0;
      bt_first <= 1'b0;
    end else if (load) begin
      bt_data[63:0] <= skid_valid ? skid : result;
      bt_first <= skid_valid ? skid_first : result_first;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bt_data[127:64] <= bt_data[63:0];
    end
  end

endmodule
