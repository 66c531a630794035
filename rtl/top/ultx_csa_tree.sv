module ultx_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int LEVELS = 1,
  parameter int ROWS_OUT = ROWS
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // rows left after each level, three rows becoming two
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int i = 0; i < levels; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = COUNT / 3;
    localparam int NEXT = COUNT - TRIPLES;

    logic [COUNT-1:0][WIDTH-1:0] current;
    logic [NEXT-1:0][WIDTH-1:0]  reduced;

    for (genvar r = 0; r < COUNT; r++) begin : g_take
      if (level == 0) begin : g_first
        assign current[r] = rows_in[r];
      end else begin : g_later
        assign current[r] = g_level[level-1].reduced[r];
      end
    end

    for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] half;
      logic [WIDTH-2:0] carry;
      assign a = current[3*t];
      assign b = current[3*t+1];
      assign c = current[3*t+2];
      assign half = a ^ b;
      assign carry = (half[WIDTH-2:0] & c[WIDTH-2:0]) | (~half[WIDTH-2:0] & a[WIDTH-2:0]);
      assign reduced[2*t] = half ^ c;
      assign reduced[2*t+1] = {carry, 1'b0};
    end

    for (genvar r = 2 * TRIPLES; r < NEXT; r++) begin : g_pass
      assign reduced[r] = current[r+TRIPLES];
    end
  end

  for (genvar r = 0; r < ROWS_OUT; r++) begin : g_output
    assign rows_out[r] = g_level[LEVELS-1].reduced[r];
  end

endmodule
