module ultx_ifft (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic [31:0] in_sample,
  output logic [31:0] out_sample,
  output logic [11:0] out_index,
  output logic        out_primed
);

  // steps from the rotator input to out_sample. The count starts at the first
  // enabled step after reset, whose rotator input is position 0.
  localparam int ROTATOR_LATENCY = 6;
  localparam int TWIDDLE_LATENCY = 3;
  localparam int LATENCY = ROTATOR_LATENCY + 4095 + 12 + 5 * TWIDDLE_LATENCY;

  function automatic int pair_input(int pair);
    int offset;
    offset = ROTATOR_LATENCY;
    for (int t = 1; t < pair; t++) begin
      offset += (t > 1 ? TWIDDLE_LATENCY : 0) + 3 * 4 ** (t - 1) + 2;
    end
    return offset;
  endfunction

  function automatic int start(int lead, int block);
    return ((lead % block) + block) % block;
  endfunction

  // six pairs of butterflies, each but the first behind its twiddle
  logic [31:0] pair_sample [7];

  assign pair_sample[0] = in_sample;

  generate
    for (genvar t = 1; t <= 6; t++) begin : g_pair
      localparam int SPAN = 4 ** (t - 1);
      localparam int FIRST_INPUT = pair_input(t) + (t > 1 ? TWIDDLE_LATENCY : 0);
      localparam int SECOND_INPUT = FIRST_INPUT + SPAN + 1;

      logic [31:0] twiddled;
      logic [31:0] middle;

      if (t > 1) begin : g_twiddle
        ultx_ifft_twiddle #(
          .PAIR  (t),
          .START (start(TWIDDLE_LATENCY - pair_input(t), 4 * SPAN))
        ) u_twiddle (
          .clk          (clk),
          .rst          (rst),
          .advance_next (advance_next),
          .in_sample    (pair_sample[t-1]),
          .out_sample   (twiddled)
        );
      end else begin : g_twiddle
        assign twiddled = pair_sample[t-1];
      end

      ultx_ifft_stage #(
        .DEPTH  (SPAN),
        .SECOND (1'b0),
        .START  (start(-FIRST_INPUT, 2 * SPAN))
      ) u_first (
        .clk          (clk),
        .rst          (rst),
        .advance_next (advance_next),
        .in_sample    (twiddled),
        .out_sample   (middle)
      );

      ultx_ifft_stage #(
        .DEPTH  (2 * SPAN),
        .SECOND (1'b1),
        .START  (start(-SECOND_INPUT, 4 * SPAN))
      ) u_second (
        .clk          (clk),
        .rst          (rst),
        .advance_next (advance_next),
        .in_sample    (middle),
        .out_sample   (pair_sample[t])
      );
    end
  endgenerate

  assign out_sample = pair_sample[6];

  // output position and priming
  // the output position wraps once on garbage before position 0 of the first
  // symbol arrives, because LATENCY lies between 4096 and 8192
  logic advance_q;
  logic wrapped;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_index <= 12'(start(-LATENCY, 4096));
      wrapped <= 1'b0;
      out_primed <= 1'b0;
    end else if (advance_q) begin
      out_index <= out_index + 1'b1;
      if (out_index == 12'd4095) begin
        wrapped <= 1'b1;
        out_primed <= out_primed || wrapped;
      end
    end
  end

endmodule
