module ultx_clock_forward (
  input  logic clk,
  input  logic hold_low,
  output logic clk_fwd
);

  // inverted copy of the lane clock, held low in shift mode
  assign clk_fwd = ~(clk | hold_low);

endmodule
