module ultx_strobe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       strobe_in,
  input  logic       halt,
  input  logic [3:0] lane_busy,
  input  logic [3:0] lane_ready,

  output logic [3:0] channel_strobe,
  output logic [3:0] channel_skip,
  output logic       locked,
  output logic       early_toggle,
  output logic       underrun_toggle
);

  logic strobe_sampled;
  logic accepted_once;
  logic early;
  logic accept;
  logic empty;
  logic underrun;
  logic skip;
  logic accepted_late;
  logic starting;
  logic skip_late;
  logic skipping;
  logic unlock_pending;

  // edge E samples the pin, and a halt after an smp_clk reset alone drops the strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_sampled <= 1'b0;
    end else begin
      strobe_sampled <= strobe_in & ~halt;
    end
  end

  // a channel's busy flop shows an accepted strobe only from edge E + 3, so
  // the two strobes after an accepted one count as early here
  assign starting = channel_strobe[0] | accepted_late;

  // a skip reaches the lane flops only from edge E + 3 as well, so a strobe on
  // either edge in flight is empty, whatever lane_ready shows
  assign skipping = channel_skip[0] | skip_late;

  // decision in the cycle after E, from the lane flops
  assign early = strobe_sampled & ((|lane_busy) | starting);
  assign accept = strobe_sampled & ~(|lane_busy) & ~starting & ~skipping & (&lane_ready);
  assign empty = strobe_sampled & ~(|lane_busy) & ~starting & (skipping | ~(&lane_ready));
  assign underrun = empty & accepted_once;
  assign skip = early | underrun;

  // edge E + 1, one flop for each channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_strobe <= 4'd0;
      accepted_late <= 1'b0;
      channel_skip <= 4'd0;
      skip_late <= 1'b0;
      locked <= 1'b0;
      unlock_pending <= 1'b0;
      accepted_once <= 1'b0;
      early_toggle <= 1'b0;
      underrun_toggle <= 1'b0;
    end else begin
      channel_strobe <= {4{accept}};
      accepted_late <= channel_strobe[0];
      channel_skip <= {4{skip}};
      skip_late <= channel_skip[0];
      // An empty strobe after the first acceptance locks the lanes, so the
      // readers never wait for the writer through a stream pause. An early
      // strobe unlocks them only once no lane is busy, because the IFFT lets
      // the tail of the symbol on the lanes out only as later symbols enter.
      if (accept || underrun) begin
        locked <= 1'b1;
        unlock_pending <= 1'b0;
      end else if (early) begin
        unlock_pending <= 1'b1;
      end else if (unlock_pending && !(|lane_busy) && !starting) begin
        locked <= 1'b0;
        unlock_pending <= 1'b0;
      end
      if (accept) begin
        accepted_once <= 1'b1;
      end
      early_toggle <= early_toggle ^ early;
      underrun_toggle <= underrun_toggle ^ underrun;
    end
  end

endmodule
