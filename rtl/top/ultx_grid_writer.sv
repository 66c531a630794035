module ultx_grid_writer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              take,
  input  logic              take_armed,
  input  logic [1:0]        symbol_count,
  input  logic [6:0]        slot,
  input  logic [3:0]        symbol_index,
  input  logic [13:0]       dmrs_map,
  input  logic              late,
  output logic              finished,

  input  logic [3:0][1:0]   reader_symbol,
  input  logic [3:0]        reader_active,
  input  logic [3:0][11:0]  reader_position,

  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic              cmd_dmrs,
  output logic              cmd_slot_start,
  output logic [6:0]        cmd_slot,
  output logic [3:0]        cmd_symbol,
  output logic              drop,
  input  logic              out_valid,
  output logic              out_ready,
  input  logic [11:0]       out_c,
  input  logic [127:0]      out_y,
  input  logic              out_last,

  output logic [3:0]        write_valid,
  output logic [3:0][11:0]  write_address,
  output logic [3:0][31:0]  write_data,
  input  logic [3:0]        write_grant
);

  typedef enum logic [2:0] {
    FINISHED,
    COMMAND,
    RUN,
    DRAIN,
    DROP
  } state_t;

  state_t state;
  logic   drop_pending;
  logic   accept;
  logic   flush;
  logic   all_empty;
  logic   any_full;

  assign cmd_valid = state == COMMAND;
  assign cmd_dmrs = dmrs_map[symbol_index];
  assign cmd_slot_start = symbol_index == 4'd0;
  assign cmd_slot = slot;
  assign cmd_symbol = symbol_index;
  assign finished = state == FINISHED;

  assign out_ready = ((state == RUN) & ~any_full) | (state == DROP);
  assign accept = out_valid & out_ready & (state == RUN);
  assign flush = late & ((state == RUN) | (state == DRAIN));

  // command and drop sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FINISHED;
      drop_pending <= 1'b0;
      drop <= 1'b0;
    end else begin
      drop <= 1'b0;
      case (state)
        FINISHED: begin
          drop_pending <= 1'b0;
          if (take && take_armed) begin
            state <= COMMAND;
          end
        end
        COMMAND: begin
          if (late) begin
            drop_pending <= 1'b1;
          end
          if (cmd_ready) begin
            if (late || drop_pending) begin
              state <= DROP;
              drop <= 1'b1;
            end else begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (late) begin
            state <= DROP;
            drop <= 1'b1;
          end else if (accept && out_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (late || all_empty) begin
            state <= FINISHED;
          end
        end
        DROP: begin
          // the front end is checked from the cycle after the drop pulse
          if (!drop && cmd_ready) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // frontier of free words for the current symbol. A reader is on the writer's
  // symbol or on the one before, and only an active reader on the one before
  // holds the writer back.
  logic [3:0][12:0] free;
  logic [1:0][12:0] pair_min;
  logic [12:0]      frontier;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (reader_active[n] && reader_symbol[n] != symbol_count) begin
        free[n] = {1'b0, reader_position[n]};
      end else begin
        free[n] = 13'd4096;
      end
    end
  end

  // The minimum is taken over two register stages, and the buffers register
  // their comparison with it, so a write decision is up to three cycles behind
  // the readers. That only holds writes back, since readers move forward. The
  // first write of a symbol comes at least eight cycles after its take (the
  // front end's setup alone lasts six), when the frontier already belongs to the
  // new symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_min <= '0;
      frontier <= 13'd0;
    end else begin
      pair_min[0] <= (free[1] < free[0]) ? free[1] : free[0];
      pair_min[1] <= (free[3] < free[2]) ? free[3] : free[2];
      frontier <= (pair_min[1] < pair_min[0]) ? pair_min[1] : pair_min[0];
    end
  end

  // two words for each antenna
  logic [3:0]       full;
  logic [3:0]       empty;
  logic [3:0][11:0] head_index;
  logic [3:0]       head_ready;
  logic [3:0][31:0] head_data;
  logic [3:0]       pop;
  logic             writing;

  assign any_full = |full;
  assign all_empty = &empty;
  assign writing = (state == RUN) | (state == DRAIN);

  for (genvar n = 0; n < 4; n++) begin : g_antenna
    ultx_grid_write_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (flush),
      .push       (accept),
      .push_index (out_c),
      .push_data  (out_y[32*n +: 32]),
      .frontier   (frontier),
      .pop        (pop[n]),
      .full       (full[n]),
      .empty      (empty[n]),
      .head_index (head_index[n]),
      .head_ready (head_ready[n]),
      .head_data  (head_data[n])
    );

    assign write_valid[n] = writing & ~empty[n] & head_ready[n];
    assign pop[n] = write_valid[n] & write_grant[n];
    assign write_data[n] = head_data[n];

    // odd symbols store c at bitrev12(c)
    always_comb begin
      for (int b = 0; b < 12; b++) begin
        write_address[n][b] = symbol_count[0] ? head_index[n][11-b] : head_index[n][b];
      end
    end
  end

endmodule
