module ultx_cmul (
  input  logic               clk,
  input  logic               enable,
  input  logic [31:0]        in_sample,
  input  logic signed [15:0] in_cosine,
  input  logic signed [15:0] in_sine,
  output logic [31:0]        out_sample
);

  localparam int WIDTH = 32;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 1;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [3*DIGITS-1:0] digits_t;

  // the two real parts are formed as c a - s b and c b + s a, each as one
  // carry-save tree of radix-4 booth rows, because the three-product form
  // needs a carry-propagate adder per product and misses the clock.
  function automatic digits_t recode(input logic [15:0] value);
    logic [16:0] window;
    window = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      recode[3*j] = window[2*j+1] ^ window[2*j];
      recode[3*j+1] = (window[2*j+2] & !window[2*j+1] & !window[2*j]) | (!window[2*j+2] & window[2*j+1] & window[2*j]);
      recode[3*j+2] = window[2*j+2];
    end
  endfunction

  // booth digits and samples
  digits_t            digits_cosine;
  digits_t            digits_sine;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;

  always_ff @(posedge clk) begin
    if (enable) begin
      digits_cosine <= recode(in_cosine);
      digits_sine <= recode(in_sine);
      operand_re <= in_sample[15:0];
      operand_im <= in_sample[31:16];
    end
  end

  // partial products
  // rows are sign-extended to the full width and summed modulo 2^32. The
  // carry-in of a negated row goes into a free low bit of the next row.
  function automatic row_t select(input logic signed [15:0] operand, input logic [1:0] digit, input logic negate, input int shift);
    row_t wide;
    row_t chosen;
    wide = row_t'(operand);
    chosen = ({WIDTH{digit[0]}} & wide) | ({WIDTH{digit[1]}} & (wide << 1));
    return (chosen ^ {WIDTH{negate}}) << shift;
  endfunction

  row_t rows_re [ROWS];
  row_t rows_im [ROWS];

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      rows_re[j] = select(operand_re, digits_cosine[3*j +: 2], digits_cosine[3*j+2], 2 * j);
      rows_re[DIGITS+j] = select(operand_im, digits_sine[3*j +: 2], !digits_sine[3*j+2], 2 * j);
      rows_im[j] = select(operand_im, digits_cosine[3*j +: 2], digits_cosine[3*j+2], 2 * j);
      rows_im[DIGITS+j] = select(operand_re, digits_sine[3*j +: 2], digits_sine[3*j+2], 2 * j);
      if (j > 0) begin
        rows_re[j][2*j-2] = digits_cosine[3*j-1];
        rows_re[DIGITS+j][2*j-2] = !digits_sine[3*j-1];
        rows_im[j][2*j-2] = digits_cosine[3*j-1];
        rows_im[DIGITS+j][2*j-2] = digits_sine[3*j-1];
      end
    end
    // last carry-ins of both products at bit 14, rounding constant at bit 13
    rows_re[ROWS-1] = row_t'({digits_cosine[3*DIGITS-1] & !digits_sine[3*DIGITS-1], digits_cosine[3*DIGITS-1] ^ !digits_sine[3*DIGITS-1], 1'b1}) << 13;
    rows_im[ROWS-1] = row_t'({digits_cosine[3*DIGITS-1] & digits_sine[3*DIGITS-1], digits_cosine[3*DIGITS-1] ^ digits_sine[3*DIGITS-1], 1'b1}) << 13;
  end

  // carry-save tree, 17 rows to 2 in six levels
  function automatic logic [2*WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  row_t level_re [ROWS];
  row_t level_im [ROWS];

  always_comb begin
    int count;
    int next;
    for (int r = 0; r < ROWS; r++) begin
      level_re[r] = rows_re[r];
      level_im[r] = rows_im[r];
    end
    count = ROWS;
    for (int step = 0; step < 6; step++) begin
      next = 0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          {level_re[next+1], level_re[next]} = compress(level_re[3*group], level_re[3*group+1], level_re[3*group+2]);
          {level_im[next+1], level_im[next]} = compress(level_im[3*group], level_im[3*group+1], level_im[3*group+2]);
          next += 2;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * (count / 3) && r < count) begin
          level_re[next] = level_re[r];
          level_im[next] = level_im[r];
          next += 1;
        end
      end
      count = next;
    end
  end

  row_t sum_re;
  row_t carry_re;
  row_t sum_im;
  row_t carry_im;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_re <= level_re[0];
      carry_re <= level_re[1];
      sum_im <= level_im[0];
      carry_im <= level_im[1];
    end
  end

  // final sum and saturation
  row_t total_re;
  row_t total_im;

  assign total_re = sum_re + carry_re;
  assign total_im = sum_im + carry_im;

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return {value[17], {15{!value[17]}}};
  endfunction

  always_ff @(posedge clk) begin
    if (enable) begin
      out_sample <= {saturate(total_im[31:14]), saturate(total_re[31:14])};
    end
  end

endmodule
