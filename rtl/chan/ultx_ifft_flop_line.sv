module ultx_ifft_flop_line #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] line_in,
  output logic [31:0] line_out
);

  logic [31:0] cells [DEPTH];

  always_ff @(posedge clk) begin
    if (enable) begin
      cells[0] <= line_in;
      for (int i = 1; i < DEPTH; i++) begin
        cells[i] <= cells[i-1];
      end
    end
  end

  assign line_out = cells[DEPTH-1];

endmodule
