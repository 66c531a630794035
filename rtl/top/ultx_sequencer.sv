module ultx_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       commit_armed,
  input  logic       write_finished,
  input  logic       frontend_idle,
  input  logic       readers_started,

  output logic       take,
  output logic       take_armed,
  output logic       swap,
  output logic [1:0] symbol_count,
  output logic [6:0] slot,
  output logic [3:0] symbol_index,
  output logic       armed
);

  logic [6:0] next_slot;
  logic [3:0] next_symbol;
  logic       slot_boundary;

  // a take also waits until every reader has started the current symbol. That
  // keeps the writer within one symbol of the readers, even across idle symbols.
  assign take = enable & write_finished & frontend_idle & readers_started;
  assign slot_boundary = next_symbol == 4'd0;
  assign take_armed = slot_boundary ? commit_armed : armed;
  assign swap = take & slot_boundary & commit_armed;

  // symbol count starts at -1 so that the first symbol taken is symbol 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 2'd3;
      slot <= 7'd0;
      symbol_index <= 4'd0;
      armed <= 1'b0;
      next_slot <= 7'd0;
      next_symbol <= 4'd0;
    end else if (take) begin
      symbol_count <= symbol_count + 2'd1;
      slot <= next_slot;
      symbol_index <= next_symbol;
      armed <= take_armed;
      if (next_symbol == 4'd13) begin
        next_symbol <= 4'd0;
        next_slot <= (next_slot == 7'd79) ? 7'd0 : next_slot + 7'd1;
      end else begin
        next_symbol <= next_symbol + 4'd1;
      end
    end
  end

endmodule
