module ultx_dmrs (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [6:0]  slot,
  input  logic [3:0]  symbol,
  input  logic [15:0] dmrs_id,
  input  logic        n_scid,
  input  logic        step,
  output logic        busy,
  output logic [1:0]  sequence_bits
);

  // Only the low 14 bits of (14 n_s + l + 1)(2 N_ID + 1) reach c_init below
  // 2^31, and 2 N_ID + n_SCID fills bits 16 to 0 without a carry.
  logic [10:0] factor;
  logic [13:0] addend;
  logic [13:0] product;
  logic [3:0]  multiply_count;
  logic        load;
  logic [4:0]  warm_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_count <= '0;
      load <= 1'b0;
      warm_count <= '0;
    end else if (start) begin
      multiply_count <= 4'd11;
      load <= 1'b0;
      warm_count <= '0;
    end else begin
      if (multiply_count != '0) begin
        multiply_count <= multiply_count - 4'd1;
      end
      load <= multiply_count == 4'd1;
      if (load) begin
        warm_count <= 5'd25;
      end else if (warm_count != '0) begin
        warm_count <= warm_count - 5'd1;
      end
    end
  end

  assign busy = multiply_count != '0 || load || warm_count != '0;

  // shift-and-add product, one bit of the symbol factor a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      factor <= 11'(slot) * 11'd14 + 11'(symbol) + 11'd1;
      addend <= {dmrs_id[12:0], 1'b1};
      product <= '0;
    end else if (multiply_count != '0) begin
      factor <= factor >> 1;
      addend <= addend << 1;
      product <= product + (factor[0] ? addend : 14'd0);
    end
  end

  // Gold sequence, 64 steps a cycle for the start offset, then two a step
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_warm;
  logic [30:0] x2_warm;
  logic [30:0] x1_step;
  logic [30:0] x2_step;
  logic [63:0] warm_bits;

  ultx_gold #(.STEPS(64)) u_gold_warm (
    .x1            (x1),
    .x2            (x2),
    .x1_next       (x1_warm),
    .x2_next       (x2_warm),
    .sequence_bits (warm_bits)
  );

  ultx_gold #(.STEPS(2)) u_gold_step (
    .x1            (x1),
    .x2            (x2),
    .x1_next       (x1_step),
    .x2_next       (x2_step),
    .sequence_bits (sequence_bits)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= {product, dmrs_id, n_scid};
    end else if (warm_count != '0) begin
      x1 <= x1_warm;
      x2 <= x2_warm;
    end else if (step) begin
      x1 <= x1_step;
      x2 <= x2_step;
    end
  end

endmodule
