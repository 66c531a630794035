module ultx_grid_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [38:0] macro_read;
  logic        read_done;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   ({7'b0, write_data}),
    .rd_out  (macro_read)
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_read[31:0];
    end
  end

endmodule
