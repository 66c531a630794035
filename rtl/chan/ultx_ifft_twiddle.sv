module ultx_ifft_twiddle #(
  parameter int PAIR = 2,
  parameter int START = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic [31:0] in_sample,
  output logic [31:0] out_sample
);

  localparam int SIZE = 4 ** PAIR;
  localparam int BITS = 2 * PAIR;
  localparam int SPAN_BITS = BITS - 2;

  logic advance_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // position three steps ahead of the multiplier input
  logic [BITS-1:0] position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= BITS'(START);
    end else if (advance_q) begin
      position <= position + 1'b1;
    end
  end

  // exponent 0, 2i, i or 3i for u = 0 to 3
  logic [SPAN_BITS-1:0] offset;
  logic [BITS-1:0]      exponent;
  logic [BITS-1:0]      angle;

  assign offset = position[SPAN_BITS-1:0];

  always_comb begin
    case (position[BITS-1:BITS-2])
      2'd0: exponent = '0;
      2'd1: exponent = BITS'(offset) << 1;
      2'd2: exponent = BITS'(offset);
      default: exponent = BITS'(offset) + (BITS'(offset) << 1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance_q) begin
      angle <= exponent;
    end
  end

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  ultx_ifft_coefficient #(
    .SIZE      (SIZE),
    .CONJUGATE (1'b0)
  ) u_coefficient (
    .clk    (clk),
    .enable (advance_q),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  ultx_cmul u_multiply (
    .clk        (clk),
    .enable     (advance_q),
    .in_sample  (in_sample),
    .in_cosine  (cosine),
    .in_sine    (sine),
    .out_sample (out_sample)
  );

endmodule
