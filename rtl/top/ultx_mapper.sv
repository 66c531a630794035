module ultx_mapper (
  input  logic [1:0] modulation,
  input  logic [7:0] symbol_bits,
  output logic [4:0] level_re,
  output logic [4:0] level_im
);

  // b holds b0, b2, b4 and b6 of one axis (b1, b3, b5 and b7 for Q)
  function automatic logic [4:0] level(logic [1:0] order, logic [3:0] b);
    logic [3:0] inner_64;
    logic [3:0] inner_256;
    logic [3:0] middle_256;
    logic [3:0] magnitude;
    inner_64 = b[2] ? 4'd3 : 4'd1;
    inner_256 = b[3] ? 4'd3 : 4'd1;
    middle_256 = b[2] ? 4'd4 + inner_256 : 4'd4 - inner_256;
    case (order)
      2'd0: begin
        magnitude = 4'd1;
      end
      2'd1: begin
        magnitude = b[1] ? 4'd3 : 4'd1;
      end
      2'd2: begin
        magnitude = b[1] ? 4'd4 + inner_64 : 4'd4 - inner_64;
      end
      default: begin
        magnitude = b[1] ? 4'd8 + middle_256 : 4'd8 - middle_256;
      end
    endcase
    return b[0] ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  assign level_re = level(modulation, {symbol_bits[6], symbol_bits[4], symbol_bits[2], symbol_bits[0]});
  assign level_im = level(modulation, {symbol_bits[7], symbol_bits[5], symbol_bits[3], symbol_bits[1]});

endmodule
