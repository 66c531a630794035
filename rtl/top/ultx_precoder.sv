module ultx_precoder #(
  parameter int M = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  input  logic             flush,
  input  logic             token_valid,
  input  logic             token_phase,
  input  logic [1:0]       modulation,
  input  logic             symbol_dmrs,
  input  logic [3:0][4:0]  layer_re,
  input  logic [3:0][4:0]  layer_im,
  input  logic [511:0]     precoder,
  output logic             y_valid,
  output logic [127:0]     y
);

  // Each phase takes M / 4 antennas and there are two phases, so only
  // M = 8 covers all four antennas.
  localparam int ANTENNAS = M / 4;
  localparam int AXES = 2 * ANTENNAS;
  localparam int SUM_WIDTH = 23;
  localparam int SUM_ROWS = 17;
  localparam int MIDDLE_ROWS = 3;
  localparam int SCALED_WIDTH = 36;
  localparam int SCALE_ROWS = 8;

  // Scale rows. Each option adds the sum, negated or not, shifted left, for
  // the modes in its mask (QPSK, 16QAM, 64QAM, 256QAM, DMRS from bit 0), and
  // the options of each mode add up to its scale.
  localparam int OPTIONS = 15;
  // tables are flat vectors, first entry in the top bits, read by the
  // functions below
  localparam logic [4*OPTIONS-1:0] OPTION_ROWS = {
    4'd0, 4'd0, 4'd1, 4'd1, 4'd2, 4'd2, 4'd2, 4'd3, 4'd4, 4'd4, 4'd5, 4'd5, 4'd5, 4'd6, 4'd6
  };
  localparam logic [5*OPTIONS-1:0] OPTION_SHIFTS = {
    5'd0, 5'd1, 5'd2, 5'd5, 5'd4, 5'd7, 5'd16, 5'd8, 5'd10, 5'd11, 5'd12, 5'd12, 5'd13, 5'd14, 5'd14
  };
  localparam logic [OPTIONS-1:0] OPTION_NEGATIVES = 15'b000011000010010;
  localparam logic [5*OPTIONS-1:0] OPTION_MASKS = {
    5'b00001, 5'b01000, 5'b00011, 5'b01000, 5'b00010, 5'b01100, 5'b10001, 5'b00011,
    5'b01001, 5'b00100, 5'b00001, 5'b01010, 5'b00100, 5'b00001, 5'b00010
  };

  // The levels never exceed the range of the symbol's modulation, so the sum
  // of a mode fits its width and every scaled sum fits SCALED_WIDTH.
  localparam logic [24:0] MODE_WIDTHS = {5'd20, 5'd21, 5'd22, 5'd23, 5'd20};

  function automatic int option_row(int option);
    return int'(OPTION_ROWS[4*(OPTIONS-1-option) +: 4]);
  endfunction

  function automatic int option_shift(int option);
    return int'(OPTION_SHIFTS[5*(OPTIONS-1-option) +: 5]);
  endfunction

  function automatic bit option_negative(int option);
    return OPTION_NEGATIVES[OPTIONS-1-option];
  endfunction

  function automatic logic [4:0] option_modes(int option);
    return OPTION_MASKS[5*(OPTIONS-1-option) +: 5];
  endfunction

  function automatic bit option_in_mode(int option, int mode);
    return OPTION_MASKS[5*(OPTIONS-1-option) + mode];
  endfunction

  function automatic int mode_width(int mode);
    return int'(MODE_WIDTHS[5*(4-mode) +: 5]);
  endfunction

  function automatic int option_width(int option);
    int width;
    width = 0;
    for (int m = 0; m < 5; m++) begin
      if (option_in_mode(option, m) && mode_width(m) > width) begin
        width = mode_width(m);
      end
    end
    return width;
  endfunction

  // sign corrections of the digit rows
  localparam logic [SUM_WIDTH-1:0] SUM_BIAS = SUM_WIDTH'(-60 * (1 << 16));

  // sign corrections of the scale rows and the rounding term, by mode
  function automatic logic [SCALED_WIDTH-1:0] scale_bias(int mode);
    longint bias;
    bias = 64'sd32768;
    for (int o = 0; o < OPTIONS; o++) begin
      if (option_in_mode(o, mode)) begin
        bias = bias - (64'sd1 <<< (option_shift(o) + option_width(o) - 1));
        if (option_negative(o)) begin
          bias = bias + (64'sd1 <<< option_shift(o));
        end
      end
    end
    return bias[SCALED_WIDTH-1:0];
  endfunction

  // mode of the symbol, constant while a symbol is in the pipeline
  logic [4:0]         mode;
  logic [OPTIONS-1:0] option_enable;

  always_ff @(posedge clk) begin
    mode <= symbol_dmrs ? 5'b10000 : 5'(4'b0001 << modulation);
  end

  for (genvar o = 0; o < OPTIONS; o++) begin : g_option
    assign option_enable[o] = |(mode & option_modes(o));
  end

  // Level a is odd with |a| <= 15, so a = sum of d_i 2^i over i = 0 to 3
  // with every d_i = +1 or -1, and digit i is +1 where bit i of (a + 15) / 2
  // is set. A zero level is even, which bit 0 shows.
  logic [3:0][3:0] digits_re;
  logic [3:0][3:0] digits_im;
  logic [3:0]      layer_zero;

  for (genvar l = 0; l < 4; l++) begin : g_level
    assign digits_re[l] = {~layer_re[l][4], layer_re[l][3:1]};
    assign digits_im[l] = {~layer_im[l][4], layer_im[l][3:1]};
    assign layer_zero[l] = !layer_re[l][0];
  end

  // stage 1: digits, kept for both phases of a subcarrier, and the pair sums
  // of the phase's coefficients
  logic valid_1;
  logic phase_1;
  logic [3:0][3:0] digit_re;
  logic [3:0][3:0] digit_im;
  logic [3:0]      zero_held;
  logic [3:0]      zero;
  logic [ANTENNAS-1:0][3:0][16:0] pair_sum;
  logic [ANTENNAS-1:0][3:0][16:0] pair_difference;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_1 <= token_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && token_valid && !token_phase) begin
      digit_re <= digits_re;
      digit_im <= digits_im;
      zero_held <= layer_zero;
    end
  end

  assign zero = token_phase ? zero_held : layer_zero;

  // A zero layer clears its pair sums, so all its rows add up to zero.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_pair
    for (genvar l = 0; l < 4; l++) begin : g_layer
      logic [31:0] weight;
      logic [16:0] weight_re;
      logic [16:0] weight_im;
      assign weight = token_phase ? precoder[(4*(a+ANTENNAS)+l)*32 +: 32] : precoder[(4*a+l)*32 +: 32];
      assign weight_re = {weight[15], weight[15:0]};
      assign weight_im = {weight[31], weight[31:16]};

      always_ff @(posedge clk) begin
        if (advance && zero[l]) begin
          pair_sum[a][l] <= '0;
          pair_difference[a][l] <= '0;
        end else if (advance) begin
          pair_sum[a][l] <= weight_re + weight_im;
          pair_difference[a][l] <= weight_re - weight_im;
        end
      end
    end
  end

  // stage 2: digit rows and the first compressor levels
  //   re row i = d_re (W_re - W_im) where d_re = d_im, else d_re (W_re + W_im)
  //   im row i = d_im (W_re + W_im) where d_re = d_im, else d_im (W_re - W_im)
  logic valid_2;
  logic phase_2;
  logic [3:0][3:0] same;
  logic [3:0][3:0] negative_re;
  logic [3:0][3:0] negative_im;
  logic [2:0]      top_corrections_re;
  logic [2:0]      top_corrections_im;
  logic [AXES-1:0][MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] sum_rows;
  logic [AXES-1:0][MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] sum_rows_next;

  assign same = ~(digit_re ^ digit_im);
  assign negative_re = ~digit_re;
  assign negative_im = ~digit_im;

  // the +1 of each negated digit 3 row has no free bit below a later row
  assign top_corrections_re = 3'(negative_re[0][3]) + 3'(negative_re[1][3]) + 3'(negative_re[2][3]) + 3'(negative_re[3][3]);
  assign top_corrections_im = 3'(negative_im[0][3]) + 3'(negative_im[1][3]) + 3'(negative_im[2][3]) + 3'(negative_im[3][3]);

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    logic [SUM_ROWS-1:0][SUM_WIDTH-1:0] rows_re;
    logic [SUM_ROWS-1:0][SUM_WIDTH-1:0] rows_im;

    for (genvar l = 0; l < 4; l++) begin : g_layer
      for (genvar i = 0; i < 4; i++) begin : g_digit
        logic [16:0] value_re;
        logic [16:0] value_im;
        assign value_re = (same[l][i] ? pair_difference[a][l] : pair_sum[a][l]) ^ {17{negative_re[l][i]}};
        assign value_im = (same[l][i] ? pair_sum[a][l] : pair_difference[a][l]) ^ {17{negative_im[l][i]}};

        // Each row carries its sign bit inverted, and the +1 of the negated
        // row below fills the free bit under it.
        if (i == 0) begin : g_first
          assign rows_re[4*l+i] = SUM_WIDTH'({~value_re[16], value_re[15:0]});
          assign rows_im[4*l+i] = SUM_WIDTH'({~value_im[16], value_im[15:0]});
        end else begin : g_next
          assign rows_re[4*l+i] = SUM_WIDTH'({~value_re[16], value_re[15:0], negative_re[l][i-1]}) << (i - 1);
          assign rows_im[4*l+i] = SUM_WIDTH'({~value_im[16], value_im[15:0], negative_im[l][i-1]}) << (i - 1);
        end
      end
    end

    assign rows_re[SUM_ROWS-1] = SUM_BIAS | (SUM_WIDTH'(top_corrections_re) << 3);
    assign rows_im[SUM_ROWS-1] = SUM_BIAS | (SUM_WIDTH'(top_corrections_im) << 3);

    ultx_csa_tree #(
      .ROWS     (SUM_ROWS),
      .WIDTH    (SUM_WIDTH),
      .LEVELS   (5),
      .ROWS_OUT (MIDDLE_ROWS)
    ) u_tree_re (
      .rows_in  (rows_re),
      .rows_out (sum_rows_next[2*a])
    );

    ultx_csa_tree #(
      .ROWS     (SUM_ROWS),
      .WIDTH    (SUM_WIDTH),
      .LEVELS   (5),
      .ROWS_OUT (MIDDLE_ROWS)
    ) u_tree_im (
      .rows_in  (rows_im),
      .rows_out (sum_rows_next[2*a+1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_2 <= phase_1;
      sum_rows <= sum_rows_next;
    end
  end

  // stage 3: last compressor level and the exact sums
  logic valid_3;
  logic phase_3;
  logic [AXES-1:0][SUM_WIDTH-1:0] sum;
  logic [AXES-1:0][SUM_WIDTH-1:0] sum_next;

  for (genvar n = 0; n < AXES; n++) begin : g_sum
    logic [1:0][SUM_WIDTH-1:0] pair;

    ultx_csa_tree #(
      .ROWS     (MIDDLE_ROWS),
      .WIDTH    (SUM_WIDTH),
      .LEVELS   (1),
      .ROWS_OUT (2)
    ) u_tree (
      .rows_in  (sum_rows[n]),
      .rows_out (pair)
    );

    ultx_prefix_adder #(.WIDTH(SUM_WIDTH)) u_adder (
      .a   (pair[0]),
      .b   (pair[1]),
      .sum (sum_next[n])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_3 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_3 <= phase_2;
      sum <= sum_next;
    end
  end

  // stage 4: sums times the scale, to two rows for each axis
  logic valid_4;
  logic phase_4;
  logic [SCALED_WIDTH-1:0] bias;
  logic [AXES-1:0][1:0][SCALED_WIDTH-17:0] scaled_rows;
  logic [AXES-1:0][1:0][SCALED_WIDTH-17:0] scaled_rows_next;
  logic [AXES-1:0] low_carry;
  logic [AXES-1:0] low_carry_next;

  always_comb begin
    bias = '0;
    for (int m = 0; m < 5; m++) begin
      if (mode[m]) begin
        bias = bias | scale_bias(m);
      end
    end
  end

  for (genvar n = 0; n < AXES; n++) begin : g_scale
    logic [SCALE_ROWS-1:0][SCALED_WIDTH-1:0] rows;
    logic [SCALE_ROWS-2:0][SCALED_WIDTH-1:0] option_rows;
    logic [OPTIONS-1:0][SCALED_WIDTH-1:0] option_terms;
    logic [1:0][SCALED_WIDTH-1:0] pair;
    logic [16:0] low_sum;

    for (genvar o = 0; o < OPTIONS; o++) begin : g_option
      localparam int WIDTH = option_width(o);
      logic [WIDTH-1:0] value;
      assign value = sum[n][WIDTH-1:0] ^ {WIDTH{option_negative(o)}};
      assign option_terms[o] = option_enable[o] ? SCALED_WIDTH'({~value[WIDTH-1], value[WIDTH-2:0]}) << option_shift(o) : '0;
    end

    always_comb begin
      option_rows = '0;
      for (int o = 0; o < OPTIONS; o++) begin
        option_rows[option_row(o)] = option_rows[option_row(o)] | option_terms[o];
      end
    end

    assign rows = {bias, option_rows};

    ultx_csa_tree #(
      .ROWS     (SCALE_ROWS),
      .WIDTH    (SCALED_WIDTH),
      .LEVELS   (4),
      .ROWS_OUT (2)
    ) u_tree (
      .rows_in  (rows),
      .rows_out (pair)
    );

    // only the carry of the low half reaches the result
    ultx_prefix_adder #(.WIDTH(17)) u_low (
      .a   ({1'b0, pair[0][15:0]}),
      .b   ({1'b0, pair[1][15:0]}),
      .sum (low_sum)
    );

    assign low_carry_next[n] = low_sum[16];
    assign scaled_rows_next[n][0] = pair[0][SCALED_WIDTH-1:16];
    assign scaled_rows_next[n][1] = pair[1][SCALED_WIDTH-1:16];
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_4 <= 1'b0;
    end else if (advance) begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_4 <= phase_3;
      scaled_rows <= scaled_rows_next;
      low_carry <= low_carry_next;
    end
  end

  // final sums, rounding shift and saturation into the output register
  logic [AXES-1:0][15:0] result;

  for (genvar n = 0; n < AXES; n++) begin : g_result
    logic [SCALED_WIDTH-16:0] scaled;
    logic [SCALED_WIDTH-17:0] value;

    // the forced 1 under the rows turns the low carry into a carry in
    ultx_prefix_adder #(.WIDTH(SCALED_WIDTH-15)) u_adder (
      .a   ({scaled_rows[n][0], 1'b1}),
      .b   ({scaled_rows[n][1], low_carry[n]}),
      .sum (scaled)
    );

    assign value = scaled[SCALED_WIDTH-16:1];
    assign result[n] = (value[SCALED_WIDTH-17:15] == '0 || value[SCALED_WIDTH-17:15] == '1) ? value[15:0] : {value[SCALED_WIDTH-17], {15{~value[SCALED_WIDTH-17]}}};
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      y_valid <= 1'b0;
    end else if (advance) begin
      y_valid <= valid_4 && phase_4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_4 && !phase_4) begin
      y[32*ANTENNAS-1:0] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_4 && phase_4) begin
      y[127:32*ANTENNAS] <= result;
    end
  end

endmodule
