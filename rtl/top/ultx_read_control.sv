module ultx_read_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            smp_rst_n,
  input  logic [3:0][1:0] reader_symbol,
  input  logic [3:0]      reader_active,
  input  logic [3:0]      reader_holding,
  input  logic [3:0]      reader_credit,
  input  logic [1:0]      write_symbol,
  input  logic            write_finished,
  input  logic            write_armed,
  input  logic            locked,

  output logic [1:0]      decision_symbol,
  output logic            decision_zero,
  output logic            decision_long,
  output logic            decision_restart,
  output logic            restart_mark,
  output logic            late,
  output logic            write_late,
  output logic            readers_started
);

  // the long prefix recurs every 56 symbols (four slots)
  localparam logic [5:0] LAST_PHASE = 6'd55;

  // one frame of 80 slots, and the most late symbols that can still carry data
  localparam logic [10:0] FRAME_SYMBOLS = 11'd1120;
  localparam logic [10:0] AHEAD_LIMIT = 11'd1148;

  logic [1:0] next_symbol;
  logic [1:0] write_seen;
  logic [10:0] ahead;
  logic       ahead_any;
  logic [5:0] phase;
  logic       issued;
  logic       taken;
  logic       dropped;
  logic       all_on_writer;
  logic       all_on_decision;
  logic       any_waiting;
  logic       arrival;
  logic       decide_issued;
  logic       decide_ahead;
  logic [2:0] released;
  logic       restart_armed;
  logic       restart_pending;
  logic       restart_decided;
  logic       restart_waiting;

  // writer progress
  assign next_symbol = decision_symbol + 2'd1;
  assign issued = ~ahead_any & (write_symbol == next_symbol);
  assign taken = write_symbol != write_seen;
  assign dropped = taken & ahead_any;

  always_comb begin
    all_on_writer = 1'b1;
    all_on_decision = 1'b1;
    any_waiting = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (reader_symbol[n] != write_symbol) begin
        all_on_writer = 1'b0;
      end
      if (reader_symbol[n] != decision_symbol) begin
        all_on_decision = 1'b0;
      end
      if (reader_symbol[n] == decision_symbol && !reader_active[n]) begin
        any_waiting = 1'b1;
      end
    end
  end

  // readers that run ahead are on late symbols, which the writer only drops
  assign readers_started = all_on_writer | ahead_any;

  // first reader at position 0 of the next symbol. No decision is taken while
  // a restart is pending and not yet armed, so that the first symbol decided
  // after a reset always carries the mark, however early CTRL was written.
  assign restart_waiting = restart_pending & ~restart_armed;
  assign arrival = all_on_decision & any_waiting & ~restart_waiting;
  assign decide_issued = arrival & issued & (write_finished | locked);

  // a symbol that the writer has not taken is late while the lanes are locked
  assign decide_ahead = arrival & ~issued & locked;

  // restart after every reset, armed once both resets are 4 cycles released
  always_ff @(posedge clk) begin
    if (!rst_n || !smp_rst_n) begin
      released <= 3'd0;
    end else if (released != 3'd4) begin
      released <= released + 3'd1;
    end
  end

  assign restart_armed = (released == 3'd4) & rst_n & smp_rst_n;

  // one decision for all four readers, which wait for the writer while unlocked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_symbol <= 2'd3;
      decision_zero <= 1'b1;
      decision_long <= 1'b0;
      decision_restart <= 1'b0;
      phase <= LAST_PHASE;
      late <= 1'b0;
    end else begin
      late <= 1'b0;
      if (decide_issued || decide_ahead) begin
        decision_symbol <= next_symbol;
        decision_zero <= decide_ahead | ~write_armed | ~write_finished;
        decision_long <= phase == LAST_PHASE;
        decision_restart <= restart_pending & restart_armed & ~restart_decided;
        phase <= (phase == LAST_PHASE) ? 6'd0 : phase + 6'd1;
        late <= decide_ahead | ~write_finished;
      end
    end
  end

  // The readers of the restart symbol hold at position 0. All four send their
  // mark together once each has a credit, so their first words follow together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      restart_decided <= 1'b0;
      restart_mark <= 1'b0;
    end else begin
      restart_mark <= restart_armed & (&reader_holding) & (&reader_credit) & ~restart_mark;
      if (!smp_rst_n) begin
        restart_pending <= 1'b1;
      end else if (restart_mark) begin
        restart_pending <= 1'b0;
      end
      if (restart_mark) begin
        restart_decided <= 1'b0;
      end else if ((decide_issued || decide_ahead) && restart_pending && restart_armed) begin
        restart_decided <= 1'b1;
      end
    end
  end

  // Symbols decided late that the writer has not taken yet. The writer drops
  // each symbol that it takes while the count is not zero. Past the limit the
  // count falls by one frame instead of making the readers wait. At most 28 of
  // the symbols ahead (the rest of an armed slot and one more slot armed by
  // COMMIT) can take stream data, and every other one is idle and taken in one
  // cycle. A frame leaves the symbol count mod 4, the slot, the symbol index and
  // the long-prefix phase as they are, so the writer still ends on the readers'
  // symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 2'd3;
      ahead <= 11'd0;
      ahead_any <= 1'b0;
    end else begin
      write_seen <= write_symbol;
      if (decide_ahead && !dropped) begin
        ahead <= (ahead == AHEAD_LIMIT) ? AHEAD_LIMIT - FRAME_SYMBOLS + 11'd1 : ahead + 11'd1;
        ahead_any <= 1'b1;
      end else if (dropped && !decide_ahead) begin
        ahead <= ahead - 11'd1;
        ahead_any <= ahead != 11'd1;
      end
    end
  end

  assign write_late = late | ahead_any;

endmodule
