module ultx_ifft_stage #(
  parameter int DEPTH = 1,
  parameter bit SECOND = 1'b0,
  parameter int START = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic [31:0] in_sample,
  output logic [31:0] out_sample
);

  localparam int BITS = $clog2(2 * DEPTH);

  logic advance_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // position of in_sample within its block of 2 DEPTH
  logic [BITS-1:0] position;
  logic            second_half;
  logic            rotate;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= BITS'(START);
    end else if (advance_q) begin
      position <= position + 1'b1;
    end
  end

  assign second_half = position[BITS-1];

  generate
    if (SECOND) begin : g_rotate
      assign rotate = position[BITS-1] & position[BITS-2];
    end else begin : g_rotate
      assign rotate = 1'b0;
    end
  endgenerate

  // butterfly, with b replaced by j b at u = 3 of the second stage
  logic [31:0]        line_in;
  logic [31:0]        line_out;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign a_re = line_out[15:0];
  assign a_im = line_out[31:16];
  assign b_re = in_sample[15:0];
  assign b_im = in_sample[31:16];
  assign operand_re = rotate ? b_im : b_re;
  assign operand_im = rotate ? b_re : b_im;

  assign sum_re = rotate ? a_re - operand_re : a_re + operand_re;
  assign sum_im = a_im + operand_im;
  assign difference_re = rotate ? a_re + operand_re : a_re - operand_re;
  assign difference_im = a_im - operand_im;

  assign line_in = second_half ? {difference_im[16:1], difference_re[16:1]} : in_sample;

  always_ff @(posedge clk) begin
    if (advance_q) begin
      out_sample <= second_half ? {sum_im[16:1], sum_re[16:1]} : line_out;
    end
  end

  // delay line of DEPTH steps
  generate
    if (DEPTH <= 16) begin : g_line
      ultx_ifft_flop_line #(
        .DEPTH (DEPTH)
      ) u_line (
        .clk      (clk),
        .enable   (advance_q),
        .line_in  (line_in),
        .line_out (line_out)
      );
    end else if (DEPTH <= 64) begin : g_line
      ultx_ifft_narrow_line #(
        .DEPTH (DEPTH)
      ) u_line (
        .clk      (clk),
        .rst      (rst),
        .enable   (advance_q),
        .line_in  (line_in),
        .line_out (line_out)
      );
    end else begin : g_line
      ultx_ifft_wide_line #(
        .DEPTH (DEPTH)
      ) u_line (
        .clk      (clk),
        .rst      (rst),
        .enable   (advance_q),
        .line_in  (line_in),
        .line_out (line_out)
      );
    end
  endgenerate

endmodule
