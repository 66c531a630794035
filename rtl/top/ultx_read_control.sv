module ultx_read_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][1:0] reader_symbol,
  input  logic [3:0]      reader_active,
  input  logic [1:0]      write_symbol,
  input  logic            write_finished,
  input  logic            write_armed,
  input  logic            write_long,
  input  logic            locked,

  output logic [1:0]      decision_symbol,
  output logic            decision_zero,
  output logic            decision_long,
  output logic            late,
  output logic            readers_started
);

  logic [1:0] next_symbol;
  logic       issued;
  logic       all_on_decision;
  logic       any_waiting;
  logic       arrival;

  assign next_symbol = decision_symbol + 2'd1;
  assign issued = write_symbol == next_symbol;

  always_comb begin
    readers_started = 1'b1;
    all_on_decision = 1'b1;
    any_waiting = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (reader_symbol[n] != write_symbol) begin
        readers_started = 1'b0;
      end
      if (reader_symbol[n] != decision_symbol) begin
        all_on_decision = 1'b0;
      end
      if (reader_symbol[n] == decision_symbol && !reader_active[n]) begin
        any_waiting = 1'b1;
      end
    end
  end

  // first reader at position 0 of a symbol that the sequencer has issued
  assign arrival = issued & all_on_decision & any_waiting;

  // one decision for all four readers, which wait for the writer while unlocked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_symbol <= 2'd3;
      decision_zero <= 1'b1;
      decision_long <= 1'b0;
      late <= 1'b0;
    end else begin
      late <= 1'b0;
      if (arrival && (write_finished || locked)) begin
        decision_symbol <= next_symbol;
        decision_zero <= ~write_armed | ~write_finished;
        decision_long <= write_long;
        late <= ~write_finished;
      end
    end
  end

endmodule
