module ultx_ifft_coefficient #(
  parameter int SIZE = 16,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                      clk,
  input  logic                      enable,
  input  logic [$clog2(SIZE)-1:0]   angle,
  output logic signed [15:0]        cosine,
  output logic signed [15:0]        sine
);

  localparam int ANGLE_BITS = $clog2(SIZE);
  localparam int INDEX_BITS = ANGLE_BITS - 2;

  // fold to the first octant
  logic [INDEX_BITS-1:0] offset;
  logic                  upper;
  logic [INDEX_BITS-1:0] index;
  logic                  exchange;
  logic                  negate_re;
  logic                  negate_im;

  assign offset = angle[INDEX_BITS-1:0];
  assign upper = offset > INDEX_BITS'(SIZE / 8);

  always_ff @(posedge clk) begin
    if (enable) begin
      index <= upper ? -offset : offset;
      exchange <= upper ^ angle[ANGLE_BITS-2];
      negate_re <= angle[ANGLE_BITS-1] ^ angle[ANGLE_BITS-2];
      negate_im <= angle[ANGLE_BITS-1] ^ CONJUGATE;
    end
  end

  // table lookup and sign
  logic [14:0] table_cosine;
  logic [13:0] table_sine;
  logic [14:0] magnitude_re;
  logic [14:0] magnitude_im;

  generate
    if (SIZE == 16) begin : g_table
      ultx_twiddle_16 u_table (.index(index), .cosine(table_cosine), .sine(table_sine));
    end else if (SIZE == 64) begin : g_table
      ultx_twiddle_64 u_table (.index(index), .cosine(table_cosine), .sine(table_sine));
    end else if (SIZE == 128) begin : g_table
      ultx_twiddle_128 u_table (.index(index), .cosine(table_cosine), .sine(table_sine));
    end else if (SIZE == 256) begin : g_table
      ultx_twiddle_256 u_table (.index(index), .cosine(table_cosine), .sine(table_sine));
    end else if (SIZE == 1024) begin : g_table
      ultx_twiddle_1024 u_table (.index(index), .cosine(table_cosine), .sine(table_sine));
    end else begin : g_table
      ultx_twiddle_4096 u_table (.index(index), .cosine(table_cosine), .sine(table_sine));
    end
  endgenerate

  assign magnitude_re = exchange ? {1'b0, table_sine} : table_cosine;
  assign magnitude_im = exchange ? table_cosine : {1'b0, table_sine};

  always_ff @(posedge clk) begin
    if (enable) begin
      cosine <= negate_re ? -$signed({1'b0, magnitude_re}) : $signed({1'b0, magnitude_re});
      sine <= negate_im ? -$signed({1'b0, magnitude_im}) : $signed({1'b0, magnitude_im});
    end
  end

endmodule
