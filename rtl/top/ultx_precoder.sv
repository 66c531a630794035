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
  localparam int PRODUCTS = 8;
  localparam int SUM_WIDTH = 24;
  localparam int SUM_ROWS = 4 * PRODUCTS + 1;
  localparam int SUM_LEVELS = 5;
  localparam int SCALED_WIDTH = 40;
  localparam int SCALE_ROWS = 11;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int i = 0; i < levels; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(SUM_ROWS, SUM_LEVELS);

  function automatic int levels_to_two(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // sign corrections of the Booth rows, and the rounding term of the scaling
  function automatic logic [SUM_WIDTH-1:0] sum_bias();
    longint bias;
    bias = 0;
    for (int k = 0; k < 3; k++) begin
      bias = bias - PRODUCTS * (64'sd1 <<< (16 + 2 * k));
    end
    return bias[SUM_WIDTH-1:0];
  endfunction

  function automatic logic [SCALED_WIDTH-1:0] scale_bias();
    longint bias;
    bias = 64'sd32768;
    for (int k = 0; k < 9; k++) begin
      bias = bias - (64'sd1 <<< (SUM_WIDTH + 2 * k));
    end
    return bias[SCALED_WIDTH-1:0];
  endfunction

  localparam logic [SUM_WIDTH-1:0] SUM_BIAS = sum_bias();
  localparam logic [SCALED_WIDTH-1:0] SCALE_BIAS = scale_bias();

  // Scale of the symbol, round(65536 / normalization), as registered Booth
  // digits. It changes only when a command starts, with the pipeline empty.
  logic [17:0] scale;
  logic [8:0]  scale_one;
  logic [8:0]  scale_two;
  logic [8:0]  scale_negative;

  always_comb begin
    case (modulation)
      2'd0: scale = 18'd46341;
      2'd1: scale = 18'd20724;
      2'd2: scale = 18'd10112;
      default: scale = 18'd5026;
    endcase
    if (symbol_dmrs) begin
      scale = 18'd65536;
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_scale_digit
    logic [2:0] window;
    if (k == 0) begin : g_low
      assign window = {scale[1:0], 1'b0};
    end else begin : g_high
      assign window = scale[2*k+1:2*k-1];
    end
    always_ff @(posedge clk) begin
      scale_one[k] <= window[1] ^ window[0];
      scale_two[k] <= (window == 3'b011) || (window == 3'b100);
      scale_negative[k] <= window[2];
    end
  end

  // radix-4 Booth digits of the eight layer levels
  logic [7:0][4:0] value;
  logic [7:0][2:0] encode_one;
  logic [7:0][2:0] encode_two;
  logic [7:0][2:0] encode_negative;

  for (genvar v = 0; v < 4; v++) begin : g_value
    assign value[v] = layer_re[v];
    assign value[v+4] = layer_im[v];
  end

  for (genvar v = 0; v < 8; v++) begin : g_encode
    logic [5:0] extended;
    assign extended = {value[v][4], value[v]};
    for (genvar k = 0; k < 3; k++) begin : g_digit
      logic [2:0] window;
      if (k == 0) begin : g_low
        assign window = {extended[1:0], 1'b0};
      end else begin : g_high
        assign window = extended[2*k+1:2*k-1];
      end
      assign encode_one[v][k] = window[1] ^ window[0];
      assign encode_two[v][k] = (window == 3'b011) || (window == 3'b100);
      assign encode_negative[v][k] = window[2];
    end
  end

  // stage 1: level digits, kept for both phases of a subcarrier, and the
  // weights of the phase's antennas
  logic valid_1;
  logic phase_1;
  logic [7:0][2:0] digit_one;
  logic [7:0][2:0] digit_two;
  logic [7:0][2:0] digit_negative;
  logic [ANTENNAS-1:0][3:0][31:0] weight;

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
      digit_one <= encode_one;
      digit_two <= encode_two;
      digit_negative <= encode_negative;
    end
  end

  // The weights are registered by phase, because a phase select in stage 2
  // would drive several hundred multiplexers ahead of the compressor tree.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_weight
    for (genvar l = 0; l < 4; l++) begin : g_layer
      always_ff @(posedge clk) begin
        if (advance) begin
          weight[a][l] <= token_phase ? precoder[(4*(a+ANTENNAS)+l)*32 +: 32] : precoder[(4*a+l)*32 +: 32];
        end
      end
    end
  end

  // stage 2: coefficient by level products and the first compressor levels
  logic valid_2;
  logic phase_2;
  logic [AXES-1:0][MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] sum_rows;
  logic [AXES-1:0][MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] sum_rows_next;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    logic [PRODUCTS-1:0][3:0][SUM_WIDTH-1:0] products_re;
    logic [PRODUCTS-1:0][3:0][SUM_WIDTH-1:0] products_im;
    logic [SUM_ROWS-1:0][SUM_WIDTH-1:0] rows_re;
    logic [SUM_ROWS-1:0][SUM_WIDTH-1:0] rows_im;

    for (genvar l = 0; l < 4; l++) begin : g_layer
      // re takes W_re x_re - W_im x_im, the minus folded into the digit signs
      ultx_booth_rows #(.SIZE(16), .DIGITS(3), .WIDTH(SUM_WIDTH)) u_re_re (
        .multiplicand   (weight[a][l][15:0]),
        .digit_one      (digit_one[l]),
        .digit_two      (digit_two[l]),
        .digit_negative (digit_negative[l]),
        .rows           (products_re[2*l])
      );

      ultx_booth_rows #(.SIZE(16), .DIGITS(3), .WIDTH(SUM_WIDTH)) u_re_im (
        .multiplicand   (weight[a][l][31:16]),
        .digit_one      (digit_one[l+4]),
        .digit_two      (digit_two[l+4]),
        .digit_negative (~digit_negative[l+4]),
        .rows           (products_re[2*l+1])
      );

      ultx_booth_rows #(.SIZE(16), .DIGITS(3), .WIDTH(SUM_WIDTH)) u_im_re (
        .multiplicand   (weight[a][l][15:0]),
        .digit_one      (digit_one[l+4]),
        .digit_two      (digit_two[l+4]),
        .digit_negative (digit_negative[l+4]),
        .rows           (products_im[2*l])
      );

      ultx_booth_rows #(.SIZE(16), .DIGITS(3), .WIDTH(SUM_WIDTH)) u_im_im (
        .multiplicand   (weight[a][l][31:16]),
        .digit_one      (digit_one[l]),
        .digit_two      (digit_two[l]),
        .digit_negative (digit_negative[l]),
        .rows           (products_im[2*l+1])
      );
    end

    // rows of equal weight go into the same compressors
    for (genvar k = 0; k < 4; k++) begin : g_weight
      for (genvar j = 0; j < PRODUCTS; j++) begin : g_product
        assign rows_re[PRODUCTS*k+j] = products_re[j][k];
        assign rows_im[PRODUCTS*k+j] = products_im[j][k];
      end
    end

    assign rows_re[SUM_ROWS-1] = SUM_BIAS;
    assign rows_im[SUM_ROWS-1] = SUM_BIAS;

    ultx_csa_tree #(
      .ROWS     (SUM_ROWS),
      .WIDTH    (SUM_WIDTH),
      .LEVELS   (SUM_LEVELS),
      .ROWS_OUT (MIDDLE_ROWS)
    ) u_tree_re (
      .rows_in  (rows_re),
      .rows_out (sum_rows_next[2*a])
    );

    ultx_csa_tree #(
      .ROWS     (SUM_ROWS),
      .WIDTH    (SUM_WIDTH),
      .LEVELS   (SUM_LEVELS),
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

  // stage 3: last compressor levels and the exact sums
  logic valid_3;
  logic phase_3;
  logic [AXES-1:0][SUM_WIDTH-1:0] sum;
  logic [AXES-1:0][SUM_WIDTH-1:0] sum_next;

  for (genvar n = 0; n < AXES; n++) begin : g_sum
    logic [1:0][SUM_WIDTH-1:0] pair;

    ultx_csa_tree #(
      .ROWS     (MIDDLE_ROWS),
      .WIDTH    (SUM_WIDTH),
      .LEVELS   (levels_to_two(MIDDLE_ROWS)),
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
  logic [AXES-1:0][1:0][SCALED_WIDTH-1:0] scaled_rows;
  logic [AXES-1:0][1:0][SCALED_WIDTH-1:0] scaled_rows_next;

  for (genvar n = 0; n < AXES; n++) begin : g_scale
    logic [SCALE_ROWS-1:0][SCALED_WIDTH-1:0] rows;

    ultx_booth_rows #(.SIZE(SUM_WIDTH), .DIGITS(9), .WIDTH(SCALED_WIDTH)) u_rows (
      .multiplicand   (sum[n]),
      .digit_one      (scale_one),
      .digit_two      (scale_two),
      .digit_negative (scale_negative),
      .rows           (rows[9:0])
    );

    assign rows[10] = SCALE_BIAS;

    ultx_csa_tree #(
      .ROWS     (SCALE_ROWS),
      .WIDTH    (SCALED_WIDTH),
      .LEVELS   (levels_to_two(SCALE_ROWS)),
      .ROWS_OUT (2)
    ) u_tree (
      .rows_in  (rows),
      .rows_out (scaled_rows_next[n])
    );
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
    end
  end

  // stage 5: final sums and the rounding shift
  logic valid_5;
  logic phase_5;
  logic [AXES-1:0][SCALED_WIDTH-17:0] shifted;
  logic [AXES-1:0][SCALED_WIDTH-17:0] shifted_next;

  for (genvar n = 0; n < AXES; n++) begin : g_shift
    logic [SCALED_WIDTH-1:0] scaled;

    ultx_prefix_adder #(.WIDTH(SCALED_WIDTH)) u_adder (
      .a   (scaled_rows[n][0]),
      .b   (scaled_rows[n][1]),
      .sum (scaled)
    );

    assign shifted_next[n] = scaled[SCALED_WIDTH-1:16];
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_5 <= 1'b0;
    end else if (advance) begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_5 <= phase_4;
      shifted <= shifted_next;
    end
  end

  // saturation into the output register
  logic [AXES-1:0][15:0] result;

  for (genvar n = 0; n < AXES; n++) begin : g_result
    logic [SCALED_WIDTH-17:0] value;
    assign value = shifted[n];
    assign result[n] = (value[SCALED_WIDTH-17:15] == '0 || value[SCALED_WIDTH-17:15] == '1) ? value[15:0] : {value[SCALED_WIDTH-17], {15{~value[SCALED_WIDTH-17]}}};
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      y_valid <= 1'b0;
    end else if (advance) begin
      y_valid <= valid_5 && phase_5;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_5 && !phase_5) begin
      y[63:0] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_5 && phase_5) begin
      y[127:64] <= result;
    end
  end

endmodule
