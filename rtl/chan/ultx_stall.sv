module ultx_stall (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_incoming,
  input  logic        words_one,
  input  logic        words_two,
  input  logic        fifo_room,
  input  logic        discard,
  input  logic [11:0] ifft_index,
  input  logic        ifft_primed,
  input  logic        long_prefix,
  output logic        advance_next,
  output logic        replay_next
);

  logic       advance_q;
  logic       last_q;
  logic       last_next;
  logic       replaying_q;
  logic [9:0] replay_left_q;
  logic       word_ready;
  logic       room;

  // A decision made now moves the pipeline one edge after the next. The word
  // count and the IFFT index are therefore taken one step ahead of the registers.
  assign word_ready = words_two | ((words_one | word_incoming) & ~advance_q) | (words_one & word_incoming);

  // The FIFO does not hold the IFFT while discarding. The lane side drains it
  // meanwhile, and it is nearly empty when writing resumes.
  assign room = fifo_room | discard;

  assign replay_next = room & replaying_q;
  assign advance_next = room & ~replaying_q & word_ready;

  // the next advance takes sample 4095
  always_comb begin
    case ({advance_q, advance_next})
      2'b00: last_next = ifft_index == 12'd4095;
      2'b11: last_next = ifft_index == 12'd4093;
      default: last_next = ifft_index == 12'd4094;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
      last_q <= last_next & ifft_primed;
    end
  end

  // replay length
  always_ff @(posedge clk) begin
    if (rst) begin
      replaying_q <= 1'b0;
      replay_left_q <= 10'd0;
    end else if (advance_next & last_q) begin
      replaying_q <= 1'b1;
      replay_left_q <= long_prefix ? 10'd543 : 10'd287;
    end else if (replay_next) begin
      replaying_q <= replay_left_q != 10'd0;
      replay_left_q <= replay_left_q - 10'd1;
    end
  end

endmodule
