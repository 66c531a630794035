module ultx_replay (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance_next,
  input  logic        replay_next,
  input  logic [31:0] ifft_sample,
  input  logic [11:0] ifft_index,
  input  logic        ifft_primed,
  input  logic        long_prefix,
  output logic [31:0] replay_sample,
  output logic        replay_odd
);

  logic         advance_q;
  logic         replay_q;
  logic [7:0]   words;
  logic         store;
  logic         fetch_first;
  logic         fetch_second;
  logic         refill;
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram_read_data;
  logic [95:0]  gather;
  logic         capture_load;
  logic [127:0] capture;
  logic [127:0] play;
  logic [9:0]   replay_count;
  logic [7:0]   read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
      replay_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
      replay_q <= replay_next;
    end
  end

  // four samples a word, 72 or 136 words a symbol
  assign words = long_prefix ? 8'd136 : 8'd72;

  // Word 0 is read at sample 4093 and moved to the play register at 4095, when
  // word 1 is read. Both are then held before the first replay step.
  assign store = advance_q & ifft_primed & (ifft_index[1:0] == 2'd3) & (ifft_index[11:2] < {2'd0, words});
  assign fetch_first = advance_q & ifft_primed & (ifft_index == 12'd4093);
  assign fetch_second = advance_q & ifft_primed & (ifft_index == 12'd4095);
  assign refill = replay_q & (replay_count[1:0] == 2'd3) & (read_address != words);

  assign ram_enable = store | fetch_first | fetch_second | refill;

  always_comb begin
    if (store) begin
      ram_address = ifft_index[9:2];
    end else if (fetch_first) begin
      ram_address = 8'd0;
    end else begin
      ram_address = read_address;
    end
  end

  ultx_prefix_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (store),
    .address    (ram_address),
    .write_data ({ifft_sample, gather}),
    .read_data  (ram_read_data)
  );

  // store path
  always_ff @(posedge clk) begin
    if (advance_q) begin
      gather <= {ifft_sample, gather[95:32]};
    end
  end

  // read path
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_load <= 1'b0;
    end else begin
      capture_load <= ram_enable & ~store;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture <= ram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= 8'd0;
    end else if (fetch_first) begin
      read_address <= 8'd1;
    end else if (fetch_second | refill) begin
      read_address <= read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_second) begin
      play <= capture;
    end else if (replay_q) begin
      if (replay_count[1:0] == 2'd3) begin
        play <= capture;
      end else begin
        play <= {32'd0, play[127:32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_count <= 10'd0;
    end else if (fetch_second) begin
      replay_count <= 10'd0;
    end else if (replay_q) begin
      replay_count <= replay_count + 10'd1;
    end
  end

  assign replay_sample = play[31:0];
  assign replay_odd = replay_count[0];

endmodule
