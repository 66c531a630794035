module ultx_grid_write_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic [11:0] push_index,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        full,
  output logic        empty,
  output logic [11:0] head_index,
  output logic [31:0] head_data
);

  logic [11:0] entry_index [2];
  logic [31:0] entry_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;

  assign full = count == 2'd2;
  assign empty = count == 2'd0;
  assign head_index = entry_index[read_pointer];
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

endmodule
