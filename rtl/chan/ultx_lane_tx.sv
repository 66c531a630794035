module ultx_lane_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        sym_strobe,
  input  logic        sym_skip,
  input  logic        head_valid,
  input  logic [33:0] head_word,
  input  logic [5:0]  read_level,
  output logic        pop,
  output logic [31:0] lane_data,
  output logic        lane_frame,
  output logic        lane_busy,
  output logic        lane_ready,
  output logic        drop_toggle
);

  logic        strobe_q;
  logic        skip_q;
  logic [1:0]  start_delay;
  logic        start;
  logic        waiting;
  logic [12:0] remaining;
  logic        sending;
  logic        starved;
  logic        dropping;
  logic [15:0] drop_count;
  logic        head_first;
  logic        first_ready;
  logic        send_word;
  logic        drop_symbol;
  logic        busy_next;
  logic        ready_next;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_q <= 1'b0;
      skip_q <= 1'b0;
    end else begin
      strobe_q <= sym_strobe;
      skip_q <= sym_skip;
    end
  end

  // The strobe reaches the pin register on E + 2. The first sample is in the
  // lane register at E + 5, and the top's lane port puts it on the pins at E + 6.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= 2'd0;
    end else begin
      start_delay <= {start_delay[0], strobe_q};
    end
  end

  assign start = start_delay[1];
  assign waiting = strobe_q | (|start_delay);
  assign sending = remaining != 13'd0;
  assign head_first = head_word[32];
  assign first_ready = head_valid & head_first;

  // word selection
  always_comb begin
    send_word = 1'b0;
    drop_symbol = 1'b0;
    pop = 1'b0;
    if (start) begin
      send_word = first_ready;
      pop = first_ready;
    end else if (sending) begin
      send_word = ~starved & head_valid & ~head_first;
      pop = head_valid & ~head_first;
    end else if (~waiting) begin
      drop_symbol = ~dropping & first_ready & (drop_count != 16'd0);
      pop = (head_valid & ~head_first) | drop_symbol;
    end
  end

  // symbol state
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 13'd0;
      starved <= 1'b0;
    end else if (start) begin
      remaining <= (first_ready & head_word[33]) ? 13'd4639 : 13'd4383;
      starved <= ~first_ready;
    end else if (sending) begin
      remaining <= remaining - 13'd1;
      starved <= ~send_word;
    end
  end

  // dropped symbols
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      drop_count <= 16'd0;
      drop_toggle <= 1'b0;
    end else begin
      if (drop_symbol) begin
        dropping <= 1'b1;
        drop_toggle <= ~drop_toggle;
      end else if (~sending & ~waiting & first_ready) begin
        dropping <= 1'b0;
      end
      if (skip_q & ~drop_symbol & (drop_count != 16'hffff)) begin
        drop_count <= drop_count + 16'd1;
      end else if (drop_symbol & ~skip_q) begin
        drop_count <= drop_count - 16'd1;
      end
    end
  end

  // lane register, one edge ahead of the lane port
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_data <= 32'd0;
      lane_frame <= 1'b0;
    end else begin
      lane_data <= send_word ? head_word[31:0] : 32'd0;
      lane_frame <= start;
    end
  end

  // A symbol with r samples still to load leaves the top's pins after E + 5 when
  // r exceeds five. The next first word can follow it when the FIFO side holds
  // more than r words.
  assign busy_next = waiting | (remaining > 13'd5);

  always_comb begin
    if (sending) begin
      ready_next = ~starved & ({7'd0, read_level} > remaining);
    end else begin
      ready_next = first_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      lane_busy <= busy_next;
      lane_ready <= ~busy_next & ready_next & ~dropping & ~skip_q & (drop_count == 16'd0);
    end
  end

endmodule
