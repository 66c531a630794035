module ultx_layer_map (
  input  logic [1:0]  modulation,
  input  logic [2:0]  layers,
  input  logic        kind_data,
  input  logic        kind_dmrs,
  input  logic [31:0] re_bits,
  input  logic        k_odd,
  input  logic        k_prime,
  output logic [3:0][4:0] layer_re,
  output logic [3:0][4:0] layer_im
);

  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic [7:0]  symbol_bits;
    logic [4:0]  data_re;
    logic [4:0]  data_im;
    logic        active;
    logic        dmrs_here;
    logic        cover_flip;

    // layer l takes the Q_m bits at l Q_m
    logic [3:0][7:0] bits_by_order;
    assign bits_by_order[0] = 8'(re_bits[2*l +: 2]);
    assign bits_by_order[1] = 8'(re_bits[4*l +: 4]);
    assign bits_by_order[2] = 8'(re_bits[6*l +: 6]);
    assign bits_by_order[3] = re_bits[8*l +: 8];
    assign symbol_bits = bits_by_order[modulation];

    ultx_mapper u_mapper (
      .modulation  (modulation),
      .symbol_bits (symbol_bits),
      .level_re    (data_re),
      .level_im    (data_im)
    );

    assign active = 3'(l) < layers;

    // CDM group l / 2 sits on subcarriers with k mod 2 = l / 2, and odd ports
    // negate k' = 1
    assign dmrs_here = k_odd == (l >= 2);
    assign cover_flip = (l % 2 == 1) && k_prime;

    logic [4:0]  dmrs_re;
    logic [4:0]  dmrs_im;
    assign dmrs_re = (re_bits[0] ^ cover_flip) ? -5'd1 : 5'd1;
    assign dmrs_im = (re_bits[1] ^ cover_flip) ? -5'd1 : 5'd1;

    assign layer_re[l] = !active ? 5'd0 : kind_data ? data_re : (kind_dmrs && dmrs_here) ? dmrs_re : 5'd0;
    assign layer_im[l] = !active ? 5'd0 : kind_data ? data_im : (kind_dmrs && dmrs_here) ? dmrs_im : 5'd0;
  end

endmodule
