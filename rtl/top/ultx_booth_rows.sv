module ultx_booth_rows #(
  parameter int SIZE = 16,
  parameter int DIGITS = 3,
  parameter int WIDTH = 24
) (
  input  logic [SIZE-1:0]             multiplicand,
  input  logic [DIGITS-1:0]           digit_one,
  input  logic [DIGITS-1:0]           digit_two,
  input  logic [DIGITS-1:0]           digit_negative,
  output logic [DIGITS:0][WIDTH-1:0]  rows
);

  // Each row carries its sign bit inverted. The -2^(SIZE+2k) that this leaves
  // out is added once for all rows as a constant by the user.
  logic [DIGITS-1:0][SIZE:0] selected;
  logic [DIGITS-1:0][SIZE:0] signed_row;

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign selected[k] = digit_one[k] ? {multiplicand[SIZE-1], multiplicand} : digit_two[k] ? {multiplicand, 1'b0} : '0;
    assign signed_row[k] = selected[k] ^ {(SIZE+1){digit_negative[k]}};

    if (k == 0) begin : g_first
      assign rows[k] = WIDTH'({~signed_row[k][SIZE], signed_row[k][SIZE-1:0]});
    end else begin : g_next
      // the previous row's +1 fills the free bit under this row
      assign rows[k] = WIDTH'({~signed_row[k][SIZE], signed_row[k][SIZE-1:0], 1'b0, digit_negative[k-1]}) << (2 * k - 2);
    end
  end

  assign rows[DIGITS] = WIDTH'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2);

endmodule
