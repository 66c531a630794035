module ultx_scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] rnti,
  input  logic [9:0]  data_id,
  input  logic        advance,
  output logic        busy,
  output logic [63:0] mask
);

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [4:0]  warm_count;

  ultx_gold #(.STEPS(64)) u_gold (
    .x1            (x1),
    .x2            (x2),
    .x1_next       (x1_next),
    .x2_next       (x2_next),
    .sequence_bits (mask)
  );

  // 25 steps of 64 bits make up the 1600-bit start offset
  always_ff @(posedge clk) begin
    if (rst) begin
      warm_count <= '0;
    end else if (start) begin
      warm_count <= 5'd25;
    end else if (busy) begin
      warm_count <= warm_count - 5'd1;
    end
  end

  assign busy = warm_count != '0;

  always_ff @(posedge clk) begin
    if (start) begin
      x1 <= 31'd1;
      x2 <= {rnti, 5'd0, data_id};
    end else if (busy || advance) begin
      x1 <= x1_next;
      x2 <= x2_next;
    end
  end

endmodule
