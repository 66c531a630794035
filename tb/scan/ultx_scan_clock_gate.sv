// The ASAP7 liberty gives its clock gates only as a state table, which the
// generated cell models do not translate, so the latch is written out here.
module ultx_scan_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_latch;

  always_latch begin
    if (!clk) begin
      open_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & open_latch;

endmodule
