module ultx_rotator (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic [31:0] in_sample,
  input  logic [11:0] in_c,
  input  logic        in_long_cp,
  output logic [31:0] out_sample
);

  logic advance_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  // phase index
  // q = c Ncp mod 4096 is 32 m, with m = 9 c or 17 c mod 128 for Ncp = 288 or 544
  logic [31:0] sample_input;
  logic [6:0]  index_c;
  logic        long_cp;
  logic [6:0]  phase;

  always_ff @(posedge clk) begin
    if (advance_q) begin
      sample_input <= in_sample;
      index_c <= in_c[6:0];
      long_cp <= in_long_cp;
    end
  end

  assign phase = index_c + (long_cp ? {index_c[2:0], 4'b0} : {index_c[3:0], 3'b0});

  // coefficient, with the sample held alongside
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [31:0]        sample_fold;
  logic [31:0]        sample_coefficient;

  ultx_ifft_coefficient #(
    .SIZE      (128),
    .CONJUGATE (1'b1)
  ) u_coefficient (
    .clk    (clk),
    .enable (advance_q),
    .angle  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    if (advance_q) begin
      sample_fold <= sample_input;
      sample_coefficient <= sample_fold;
    end
  end

  ultx_cmul u_multiply (
    .clk        (clk),
    .enable     (advance_q),
    .in_sample  (sample_coefficient),
    .in_cosine  (cosine),
    .in_sine    (sine),
    .out_sample (out_sample)
  );

endmodule
