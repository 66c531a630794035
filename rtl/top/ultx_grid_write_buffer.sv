module ultx_grid_write_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic [11:0] push_index,
  input  logic [31:0] push_data,
  input  logic [12:0] frontier,
  input  logic        pop,
  output logic        full,
  output logic        empty,
  output logic [11:0] head_index,
  output logic        head_ready,
  output logic [31:0] head_data
);

  logic [11:0] entry_index [2];
  logic [31:0] entry_data [2];
  logic [1:0]  entry_ready;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;

  assign full = count == 2'd2;
  assign empty = count == 2'd0;
  assign head_index = entry_index[read_pointer];
  assign head_ready = entry_ready[read_pointer];
  assign head_data = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_index[write_pointer] <= push_index;
      entry_data[write_pointer] <= push_data;
    end
  end

  // may-write flag of each entry, registered to keep the comparison off the
  // macro enables. A flag one cycle behind the frontier is only conservative.
  logic       push_ready;
  logic [1:0] stored_ready;

  assign push_ready = {1'b0, push_index} < frontier;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      stored_ready[e] = {1'b0, entry_index[e]} < frontier;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n) begin
        entry_ready[e] <= 1'b0;
      end else if (push && int'(write_pointer) == e) begin
        entry_ready[e] <= push_ready;
      end else begin
        entry_ready[e] <= stored_ready[e];
      end
    end
  end

endmodule
