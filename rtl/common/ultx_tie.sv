module ultx_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic out
);

  assign out = VALUE;

endmodule
