module ultx_gold #(
  parameter int STEPS = 64
) (
  input  logic [30:0]      x1,
  input  logic [30:0]      x2,
  output logic [30:0]      x1_next,
  output logic [30:0]      x2_next,
  output logic [STEPS-1:0] sequence_bits
);

  // bit i of x1 and x2 holds x(n + i)
  logic [STEPS+30:0] run1;
  logic [STEPS+30:0] run2;

  always_comb begin
    run1 = '0;
    run2 = '0;
    run1[30:0] = x1;
    run2[30:0] = x2;
    for (int n = 0; n < STEPS; n++) begin
      run1[n+31] = run1[n+3] ^ run1[n];
      run2[n+31] = run2[n+3] ^ run2[n+2] ^ run2[n+1] ^ run2[n];
    end
  end

  assign sequence_bits = run1[STEPS-1:0] ^ run2[STEPS-1:0];
  assign x1_next = run1[STEPS+30:STEPS];
  assign x2_next = run2[STEPS+30:STEPS];

endmodule
