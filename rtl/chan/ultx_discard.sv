module ultx_discard (
  input  logic clk,
  input  logic rst,
  input  logic drop_toggle,
  input  logic symbol_start,
  output logic discard
);

  logic toggle_seen;
  logic request;

  // drop requests from the lane side arrive as a toggle
  always_ff @(posedge clk) begin
    toggle_seen <= drop_toggle;
  end

  assign request = drop_toggle ^ toggle_seen;

  // writing resumes at sample 0 of the next symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b1;
    end else if (request) begin
      discard <= 1'b1;
    end else if (symbol_start) begin
      discard <= 1'b0;
    end
  end

endmodule
