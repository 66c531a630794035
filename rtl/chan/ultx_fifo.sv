module ultx_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [33:0] write_data,
  output logic        write_room,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        pop,
  output logic        head_valid,
  output logic [33:0] head_word,
  output logic [5:0]  read_level
);

  logic [5:0]  write_binary;
  logic [5:0]  write_binary_next;
  logic [5:0]  write_gray;
  logic [5:0]  read_gray_sync;
  logic [5:0]  read_seen;
  logic [5:0]  write_count;
  logic [5:0]  read_binary;
  logic [5:0]  read_binary_next;
  logic [5:0]  read_gray;
  logic [5:0]  write_gray_sync;
  logic [5:0]  write_seen;
  logic [5:0]  stored;
  logic        read_enable;
  logic        in_flight;
  logic        skid_valid;
  logic [33:0] skid_word;
  logic [33:0] ram_read_data;
  logic [1:0]  held;
  logic [1:0]  held_next;

  ultx_fifo_ram u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_binary[4:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_binary[4:0]),
    .read_data     (ram_read_data)
  );

  // write pointer
  assign write_binary_next = write_binary + 6'd1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= 6'd0;
      write_gray <= 6'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  ultx_sync #(.WIDTH(6)) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_ff @(posedge write_clk) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      read_seen[bit_index] <= ^(read_gray_sync >> bit_index);
    end
  end

  // The stall decision reaches the FIFO four writes later. Holding the IFFT from
  // 28 words on keeps the FIFO at 31 words at most.
  assign write_count = write_binary - read_seen;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_room <= 1'b1;
    end else begin
      write_room <= write_count < 6'd28;
    end
  end

  // read pointer
  assign read_binary_next = read_binary + 6'd1;

  ultx_sync #(.WIDTH(6)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_ff @(posedge read_clk) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_seen[bit_index] <= ^(write_gray_sync >> bit_index);
    end
  end

  assign stored = write_seen - read_binary;

  // head and skid registers take the macro output
  assign held = {1'b0, head_valid} + {1'b0, skid_valid};
  assign held_next = held - {1'b0, pop} + {1'b0, in_flight};
  assign read_enable = ~read_rst & (stored != 6'd0) & (held_next < 2'd2);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= 6'd0;
      read_gray <= 6'd0;
      in_flight <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      in_flight <= read_enable;
      head_valid <= held_next != 2'd0;
      skid_valid <= held_next == 2'd2;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop & skid_valid) begin
      head_word <= skid_word;
    end else if (in_flight & (~head_valid | pop)) begin
      head_word <= ram_read_data;
    end
    if (in_flight & head_valid & (pop == skid_valid)) begin
      skid_word <= ram_read_data;
    end
  end

  assign read_level = stored + {4'd0, held} + {5'd0, in_flight};

endmodule
