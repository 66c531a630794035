module ultx_gearbox (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  modulation,
  input  logic [2:0]  layers,
  input  logic [8:0]  n_rb,
  input  logic [13:0] dmrs_map,
  input  logic        begin_symbol,
  input  logic        slot_start,
  input  logic        data_symbol,
  input  logic        fetch_enable,
  input  logic        discard,
  output logic        discard_done,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic [63:0] mask,
  output logic        beat_taken,
  input  logic        consume,
  output logic        window_ready,
  output logic [31:0] window,
  output logic        framing_error
);

  // slot sizes, settled a few cycles after the settings
  logic [3:0]  bits_per_symbol;
  logic [5:0]  bits_per_re;
  logic [16:0] symbol_bits;
  logic [3:0]  data_symbols;
  logic [20:0] slot_bits;
  logic [18:0] slot_bits_low;
  logic [18:0] slot_bits_high;
  logic [3:0]  dmrs_symbols;

  assign bits_per_symbol = {1'b0, modulation, 1'b0} + 4'd2;

  always_comb begin
    dmrs_symbols = '0;
    for (int l = 0; l < 14; l++) begin
      dmrs_symbols = dmrs_symbols + 4'(dmrs_map[l]);
    end
  end

  always_ff @(posedge clk) begin
    bits_per_re <= 6'(layers) * 6'(bits_per_symbol);
    symbol_bits <= 17'(12'(n_rb) * 12'd12) * 17'(bits_per_re);
    data_symbols <= 4'd14 - dmrs_symbols;
    slot_bits_low <= 19'(symbol_bits) * 19'(data_symbols[1:0]);
    slot_bits_high <= 19'(symbol_bits) * 19'(data_symbols[3:2]);
    slot_bits <= 21'(slot_bits_low) + {slot_bits_high, 2'b00};
  end

  // Bits of the current symbol not yet fetched. It goes negative when a
  // fetched beat reaches into the next symbol.
  logic signed [17:0] unfetched;
  logic signed [17:0] unfetched_next;
  logic signed [21:0] slot_unfetched;
  logic               taken;
  logic               expected_last;

  assign taken = s_axis_tvalid && s_axis_tready;
  assign beat_taken = taken;
  assign expected_last = slot_unfetched <= 22'sd64;

  // The start-of-symbol sum depends on registers only, so the late begin
  // pulse just selects it. No beat is taken in that cycle.
  logic signed [17:0] unfetched_begin;

  assign unfetched_begin = (slot_start ? 18'sd0 : unfetched) + (data_symbol ? 18'(symbol_bits) : 18'sd0);
  assign unfetched_next = begin_symbol ? unfetched_begin : taken ? unfetched - 18'sd64 : unfetched;

  always_ff @(posedge clk) begin
    if (rst) begin
      unfetched <= '0;
    end else begin
      unfetched <= unfetched_next;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_symbol && slot_start) begin
      slot_unfetched <= 22'(slot_bits);
    end else if (taken) begin
      slot_unfetched <= slot_unfetched - 22'sd64;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= taken && s_axis_tlast != expected_last;
    end
  end

  // drop sequence, two stop cycles and a trim cycle before the discarding
  // fetches. The second stop cycle lets a beat taken in the first reach the
  // buffer before the trim.
  logic [1:0] discard_phase;
  logic       discard_trim;
  logic       discard_fetch;

  always_ff @(posedge clk) begin
    if (rst || !discard) begin
      discard_phase <= '0;
    end else if (discard_phase != 2'd3) begin
      discard_phase <= discard_phase + 2'd1;
    end
  end

  assign discard_trim = discard && discard_phase == 2'd2;
  assign discard_fetch = discard && discard_phase == 2'd3;
  assign discard_done = discard_fetch && unfetched <= 0;

  // Input stage. A taken beat is counted at once but reaches the buffer one
  // cycle later, which keeps s_axis_tvalid off the buffer and offset logic.
  // The beat is scrambled here with the mask of its own take.
  logic        stage_push;
  logic        stage_final;
  logic        stage_keep;
  logic [5:0]  stage_offset;
  logic [63:0] stage_beat;
  logic        final_beat;

  assign final_beat = discard_fetch && taken && unfetched <= 18'sd64;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_push <= 1'b0;
      stage_final <= 1'b0;
    end else begin
      stage_push <= taken && !discard_fetch;
      stage_final <= final_beat;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= s_axis_tdata ^ mask;
    stage_keep <= unfetched != 18'sd64;
    stage_offset <= unfetched[5:0];
  end

  // two-beat buffer read at a dibit offset
  logic [63:0] head;
  logic [63:0] tail;
  logic        head_valid;
  logic        tail_valid;
  logic [5:0]  offset;
  logic [5:0]  offset_next;
  logic [6:0]  offset_advanced;
  logic        pop;
  logic        push;
  logic [1:0]  held;
  logic [6:0]  leftover;

  assign pop = consume && offset_advanced[6];
  assign push = stage_push;
  assign leftover = 7'(-unfetched);

  always_ff @(posedge clk) begin
    if (rst || (begin_symbol && slot_start)) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (discard_trim) begin
      if (unfetched > 0 || leftover == '0) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else if (leftover <= 7'd64 && tail_valid) begin
        head <= tail;
        tail_valid <= 1'b0;
      end
    end else if (stage_final) begin
      head <= stage_beat;
      head_valid <= stage_keep;
    end else begin
      if (pop && push) begin
        if (tail_valid) begin
          head <= tail;
          tail <= stage_beat;
        end else begin
          head <= stage_beat;
        end
      end else if (pop) begin
        head <= tail;
        head_valid <= tail_valid;
        tail_valid <= 1'b0;
      end else if (push) begin
        if (head_valid) begin
          tail <= stage_beat;
          tail_valid <= 1'b1;
        end else begin
          head <= stage_beat;
          head_valid <= 1'b1;
        end
      end
    end
  end

  // offset plus one take is registered beside the offset, to keep the adder
  // out of the take decision
  assign offset_next = (rst || (begin_symbol && slot_start)) ? 6'd0 : discard_trim ? unfetched[5:0] : stage_final ? stage_offset : consume ? offset_advanced[5:0] : offset;

  always_ff @(posedge clk) begin
    offset <= offset_next;
    offset_advanced <= {1'b0, offset_next} + {1'b0, bits_per_re};
  end

  // Beats held after this cycle, the staged one included. A beat taken next
  // cycle is staged for a cycle, so it must fit without a pop.
  always_comb begin
    held = 2'(head_valid) + 2'(tail_valid);
    if (push) begin
      held = held + 2'd1;
    end
    if (pop) begin
      held = held - 2'd1;
    end
  end

  // unfetched_next > 0 from the registered count, since no beat is taken in
  // the cycle that begins a symbol
  logic more_bits;
  logic room;

  assign more_bits = taken ? unfetched > 18'sd64 : unfetched > 18'sd0;
  assign room = taken ? held == 2'd0 : held < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= fetch_enable && more_bits && !(discard && discard_phase < 2'd2) && (discard || room);
    end
  end

  assign window_ready = head_valid && (tail_valid || offset_advanced <= 7'd64);

  // right shift of {tail, head}, largest step first to keep the muxes narrow
  logic [93:0]  pair;
  logic [61:0]  shift_32;
  logic [45:0]  shift_16;
  logic [37:0]  shift_8;
  logic [33:0]  shift_4;

  assign pair = {tail[29:0], head};
  assign shift_32 = offset[5] ? pair[93:32] : pair[61:0];
  assign shift_16 = offset[4] ? shift_32[61:16] : shift_32[45:0];
  assign shift_8 = offset[3] ? shift_16[45:8] : shift_16[37:0];
  assign shift_4 = offset[2] ? shift_8[37:4] : shift_8[33:0];
  assign window = offset[1] ? shift_4[33:2] : shift_4[31:0];

endmodule
