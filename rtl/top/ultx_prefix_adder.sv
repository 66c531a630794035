module ultx_prefix_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Sklansky carry tree, log2(WIDTH) levels instead of a ripple chain
  function automatic int tree_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits;

  assign propagate = a ^ b;
  assign generate_bits = a & b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] group_generate;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int SOURCE = ((i >> level) << level) - 1;
      logic propagate_in;
      logic generate_in;

      if (level == 0) begin : g_first
        assign propagate_in = propagate[i];
        assign generate_in = generate_bits[i];
      end else begin : g_later
        assign propagate_in = g_level[level-1].group_propagate[i];
        assign generate_in = g_level[level-1].group_generate[i];
      end

      if (((i >> level) & 1) == 1) begin : g_combine
        logic source_propagate;
        logic source_generate;
        if (level == 0) begin : g_first
          assign source_propagate = propagate[SOURCE];
          assign source_generate = generate_bits[SOURCE];
        end else begin : g_later
          assign source_propagate = g_level[level-1].group_propagate[SOURCE];
          assign source_generate = g_level[level-1].group_generate[SOURCE];
        end
        assign group_propagate[i] = propagate_in & source_propagate;
        assign group_generate[i] = generate_in | (propagate_in & source_generate);
      end else begin : g_keep
        assign group_propagate[i] = propagate_in;
        assign group_generate[i] = generate_in;
      end
    end
  end

  assign sum = propagate ^ {g_level[LEVELS-1].group_generate[WIDTH-2:0], 1'b0};

endmodule
