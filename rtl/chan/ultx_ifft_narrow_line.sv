module ultx_ifft_narrow_line #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [31:0] line_in,
  output logic [31:0] line_out
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // addresses and step parity
  // the write lags the input by one step and the read leads the output by two,
  // so the two ports are always three words apart
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= ADDRESS_BITS'(DEPTH - 1);
      read_address <= ADDRESS_BITS'(2);
      parity <= 1'b0;
    end else if (enable) begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
      parity <= !parity;
    end
  end

  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (enable) begin
      write_data <= line_in;
    end
  end

  // macro
  logic [31:0] read_data;

  generate
    if (DEPTH == 32) begin : g_macro
      logic [45:0] word;

      ultx_delay_ram_32x46 u_ram (
        .clk           (clk),
        .write_enable  (enable),
        .write_address (write_address),
        .write_data    ({14'b0, write_data}),
        .read_enable   (enable),
        .read_address  (read_address),
        .read_data     (word)
      );

      assign read_data = word[31:0];
    end else begin : g_macro
      logic [63:0] word;

      ultx_delay_ram_64x64 u_ram (
        .clk           (clk),
        .write_enable  (enable),
        .write_address (write_address),
        .write_data    ({32'b0, write_data}),
        .read_enable   (enable),
        .read_address  (read_address),
        .read_data     (word)
      );

      assign read_data = word[31:0];
    end
  endgenerate

  // capture
  // a read every step can be captured during a stall, so two capture registers
  // alternate and the output takes the one filled two steps earlier
  logic        read_q;
  logic        capture_select;
  logic [31:0] capture [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= enable;
    end
  end

  always_ff @(posedge clk) begin
    capture_select <= parity;
    if (read_q) begin
      capture[capture_select] <= read_data;
    end
  end

  assign line_out = capture[parity];

endmodule
