module ultx_ifft_wide_line #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [31:0] line_in,
  output logic [31:0] line_out
);

  // a word is written in the step after its last sample arrives and read
  // READ_LEAD steps before its first sample is due. The capture register is
  // only certain two steps after the read, so the samples due after that are
  // copied to the hold register then.
  localparam bit TWO_PORT = DEPTH == 128;
  localparam int SAMPLES = DEPTH >= 1024 ? 4 : 2;
  localparam int READ_LEAD = (TWO_PORT || SAMPLES == 4) ? 2 : 3;
  localparam int HOLD = READ_LEAD - 1;
  localparam int DIRECT = SAMPLES - HOLD;
  localparam int WORDS = DEPTH / SAMPLES;
  localparam int WIDTH = 32 * SAMPLES;
  localparam int PHASE_BITS = $clog2(SAMPLES);
  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int READ_PHASE = (2 * SAMPLES - READ_LEAD) % SAMPLES;
  localparam int HOLD_PHASE = (READ_PHASE + 2) % SAMPLES;

  logic [PHASE_BITS-1:0]   phase;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    write_step;
  logic                    read_step;
  logic                    hold_step;

  assign write_step = phase == PHASE_BITS'(0);
  assign read_step = phase == PHASE_BITS'(READ_PHASE);
  assign hold_step = phase == PHASE_BITS'(HOLD_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      write_address <= ADDRESS_BITS'(WORDS - 1);
      read_address <= ADDRESS_BITS'((READ_PHASE + READ_LEAD) / SAMPLES);
    end else if (enable) begin
      phase <= phase + 1'b1;
      if (write_step) begin
        write_address <= write_address + 1'b1;
      end
      if (read_step) begin
        read_address <= read_address + 1'b1;
      end
    end
  end

  // write buffer
  logic [31:0]      buffer [SAMPLES];
  logic [WIDTH-1:0] write_data;

  always_ff @(posedge clk) begin
    if (enable) begin
      buffer[phase] <= line_in;
    end
  end

  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      write_data[32*j +: 32] = buffer[j];
    end
  end

  // macros
  logic             write_access;
  logic             read_access;
  logic [WIDTH-1:0] read_data;
  logic             read_q;

  assign write_access = enable && write_step;
  assign read_access = enable && read_step;

  generate
    if (DEPTH == 128) begin : g_macro
      ultx_delay_ram_64x64 u_ram (
        .clk           (clk),
        .write_enable  (write_access),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_access),
        .read_address  (read_address),
        .read_data     (read_data)
      );
    end else if (DEPTH == 256) begin : g_macro
      ultx_delay_ram_128x64 u_ram (
        .clk        (clk),
        .enable     (write_access || read_access),
        .write      (write_step),
        .address    (write_step ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end else if (DEPTH == 512) begin : g_macro
      ultx_delay_ram_256x64 u_ram (
        .clk        (clk),
        .enable     (write_access || read_access),
        .write      (write_step),
        .address    (write_step ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end else if (DEPTH == 1024) begin : g_macro
      ultx_delay_ram_256x128 u_ram (
        .clk        (clk),
        .enable     (write_access || read_access),
        .write      (write_step),
        .address    (write_step ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end else begin : g_macro
      // words 0 to 255 in the first macro and 256 to 511 in the second
      logic [7:0]       address;
      logic             upper;
      logic             upper_q;
      logic [WIDTH-1:0] lower_data;
      logic [WIDTH-1:0] upper_data;

      assign address = write_step ? write_address[7:0] : read_address[7:0];
      assign upper = write_step ? write_address[8] : read_address[8];

      ultx_delay_ram_256x128 u_ram_lower (
        .clk        (clk),
        .enable     ((write_access || read_access) && !upper),
        .write      (write_step),
        .address    (address),
        .write_data (write_data),
        .read_data  (lower_data)
      );

      ultx_delay_ram_256x128 u_ram_upper (
        .clk        (clk),
        .enable     ((write_access || read_access) && upper),
        .write      (write_step),
        .address    (address),
        .write_data (write_data),
        .read_data  (upper_data)
      );

      always_ff @(posedge clk) begin
        if (read_access) begin
          upper_q <= upper;
        end
      end

      assign read_data = upper_q ? upper_data : lower_data;
    end
  endgenerate

  // capture and hold
  logic [WIDTH-1:0] capture;
  logic [31:0]      hold [HOLD];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      capture <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && hold_step) begin
      for (int k = 0; k < HOLD; k++) begin
        hold[k] <= capture[32*(DIRECT+k) +: 32];
      end
    end
  end

  logic [31:0] due [SAMPLES];

  generate
    for (genvar j = 0; j < SAMPLES; j++) begin : g_due
      if (j < DIRECT) begin : g_direct
        assign due[j] = capture[32*j +: 32];
      end else begin : g_hold
        assign due[j] = hold[j-DIRECT];
      end
    end
  endgenerate

  assign line_out = due[phase];

endmodule
