module ultx_frontend #(
  parameter int M = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    modulation,
  input  logic [2:0]    layers,
  input  logic [15:0]   rnti,
  input  logic [9:0]    data_id,
  input  logic [15:0]   dmrs_id,
  input  logic          n_scid,
  input  logic [8:0]    rb_start,
  input  logic [8:0]    n_rb,
  input  logic [13:0]   dmrs_map,
  input  logic [511:0]  precoder,
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic          cmd_dmrs,
  input  logic          cmd_slot_start,
  input  logic [6:0]    cmd_slot,
  input  logic [3:0]    cmd_symbol,
  input  logic          drop,
  input  logic [63:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [11:0]   out_c,
  output logic [127:0]  out_y,
  output logic          out_last,
  output logic          framing_error
);

  localparam logic [11:0] LAST_K = 12'd3167;
  localparam logic [11:0] FIRST_C = 12'd464;
  localparam logic [11:0] LAST_C = 12'd3631;

  // command state
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    DISCARD
  } state_t;

  state_t     state;
  logic       accept;
  logic       command_dmrs;
  logic       command_slot_start;
  logic [6:0] command_slot;
  logic [3:0] command_symbol;
  logic       dropped;
  logic [2:0] setup_count;
  logic       setup_done;
  logic       scrambler_busy;
  logic       dmrs_busy;
  logic       discard_done;
  logic       last_out;

  assign accept = cmd_valid && cmd_ready;
  assign cmd_ready = state == IDLE;
  // Setup lasts at least six cycles, so the gearbox's slot sizes, which are
  // registered in steps from the settings, have settled when the symbol begins.
  assign setup_done = state == SETUP && setup_count == 3'd5 && !scrambler_busy && !dmrs_busy;
  assign last_out = out_valid && out_ready && out_last;

  always_ff @(posedge clk) begin
    if (accept) begin
      command_dmrs <= cmd_dmrs;
      command_slot_start <= cmd_slot_start;
      command_slot <= cmd_slot;
      command_symbol <= cmd_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      dropped <= 1'b0;
      setup_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETUP;
            dropped <= 1'b0;
            setup_count <= '0;
          end
        end
        SETUP: begin
          if (setup_count != 3'd5) begin
            setup_count <= setup_count + 3'd1;
          end
          if (drop) begin
            dropped <= 1'b1;
          end
          if (setup_done && (dropped || drop)) begin
            state <= DISCARD;
          end else if (setup_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (drop) begin
            state <= DISCARD;
          end else if (last_out) begin
            state <= IDLE;
          end
        end
        default: begin
          if (command_dmrs || discard_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // scrambler and DMRS sequence start in the first setup cycle
  logic setup_first;
  logic [63:0] mask;
  logic beat_taken;
  logic dmrs_step;
  logic [1:0] dmrs_bits;

  assign setup_first = state == SETUP && setup_count == 3'd0;

  ultx_scrambler u_scrambler (
    .clk     (clk),
    .rst     (rst),
    .start   (setup_first && command_slot_start),
    .rnti    (rnti),
    .data_id (data_id),
    .advance (beat_taken),
    .busy    (scrambler_busy),
    .mask    (mask)
  );

  ultx_dmrs u_dmrs (
    .clk           (clk),
    .rst           (rst),
    .start         (setup_first && command_dmrs),
    .slot          (command_slot),
    .symbol        (command_symbol),
    .dmrs_id       (dmrs_id),
    .n_scid        (n_scid),
    .step          (dmrs_step),
    .busy          (dmrs_busy),
    .sequence_bits (dmrs_bits)
  );

  // stream and bit gearbox
  logic        consume;
  logic        window_ready;
  logic [31:0] window;

  ultx_gearbox u_gearbox (
    .clk           (clk),
    .rst           (rst),
    .modulation    (modulation),
    .layers        (layers),
    .n_rb          (n_rb),
    .dmrs_map      (dmrs_map),
    .begin_symbol  (setup_done),
    .slot_start    (command_slot_start),
    .data_symbol   (!command_dmrs),
    .fetch_enable  ((state == RUN || state == DISCARD) && !command_dmrs),
    .discard       (state == DISCARD && !command_dmrs),
    .discard_done  (discard_done),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .mask          (mask),
    .beat_taken    (beat_taken),
    .consume       (consume),
    .window_ready  (window_ready),
    .window        (window),
    .framing_error (framing_error)
  );

  // subcarrier generator, one k every two cycles at most
  logic [11:0] alloc_first;
  logic [11:0] alloc_end;
  logic [11:0] k;
  logic        k_pending;
  logic        in_alloc;
  logic        need_bits;
  logic        load_re;
  logic        re_valid;
  logic        re_data;
  logic        re_dmrs;
  logic [31:0] re_bits;
  logic        re_odd;
  logic        re_prime;

  always_ff @(posedge clk) begin
    alloc_first <= 12'(rb_start) * 12'd12;
    alloc_end <= 12'(10'(rb_start) + 10'(n_rb)) * 12'd12;
  end

  // Registered from k, which never moves in two cycles running, so the flag
  // matches k whenever a subcarrier can be loaded.
  always_ff @(posedge clk) begin
    in_alloc <= k >= alloc_first && k < alloc_end;
  end

  assign need_bits = in_alloc && !command_dmrs;
  assign load_re = state == RUN && !drop && k_pending && !re_valid && (!need_bits || window_ready);
  assign consume = load_re && need_bits;
  assign dmrs_step = load_re && command_dmrs && k[0];

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      k <= '0;
    end else if (load_re) begin
      k <= k + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k_pending <= 1'b0;
    end else if (state == SETUP) begin
      k_pending <= 1'b1;
    end else if (load_re && k == LAST_K) begin
      k_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_re) begin
      re_data <= need_bits;
      re_dmrs <= in_alloc && command_dmrs;
      re_bits <= command_dmrs ? {30'd0, dmrs_bits} : window;
      re_odd <= k[0];
      re_prime <= k[1];
    end
  end

  // precoder tokens, phase 0 then phase 1 of each subcarrier
  logic advance;
  logic phase_pending;
  logic token_valid;
  logic token_phase;
  logic flush;

  assign advance = !out_valid || out_ready;
  assign flush = drop || state != RUN;
  assign token_valid = phase_pending || re_valid;
  assign token_phase = phase_pending;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      re_valid <= 1'b0;
    end else if (load_re) begin
      re_valid <= 1'b1;
    end else if (advance && !phase_pending) begin
      re_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      phase_pending <= 1'b0;
    end else if (advance) begin
      phase_pending <= !phase_pending && re_valid;
    end
  end

  logic [3:0][4:0] layer_re;
  logic [3:0][4:0] layer_im;

  ultx_layer_map u_layer_map (
    .modulation (modulation),
    .layers     (layers),
    .kind_data  (re_data),
    .kind_dmrs  (re_dmrs),
    .re_bits    (re_bits),
    .k_odd      (re_odd),
    .k_prime    (re_prime),
    .layer_re   (layer_re),
    .layer_im   (layer_im)
  );

  ultx_precoder #(.M(M)) u_precoder (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .flush       (flush),
    .token_valid (token_valid),
    .token_phase (token_phase),
    .modulation  (modulation),
    .symbol_dmrs (command_dmrs),
    .layer_re    (layer_re),
    .layer_im    (layer_im),
    .precoder    (precoder),
    .y_valid     (out_valid),
    .y           (out_y)
  );

  // output index
  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      out_c <= FIRST_C;
    end else if (out_valid && out_ready) begin
      out_c <= out_c + 12'd1;
    end
  end

  assign out_last = out_c == LAST_C;

endmodule
