module ultx_fifo_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [33:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [33:0] read_data
);

  logic [45:0] macro_read_data;

  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({12'd0, write_data}),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[33:0];

endmodule
