`timescale 1ns / 1ps

module ultx_top_scan_tb;

  logic        scan_clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic [3:0]  fwd_clk;
  logic        s_axis_tready;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [31:0] lane_data [4];
  logic [3:0]  lane_frame;

  ultx_scan_recorder #(
    .CHAINS   (20),
    .FORWARDS (4)
  ) u_recorder (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .fwd_clk  (fwd_clk)
  );

  // functional clocks stopped, so only scan_clk moves the trees
  ultx_top u_top (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .smp_clk       (1'b0),
    .smp_rst_n     (1'b1),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .reg_req       (1'b0),
    .reg_wr        (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .sym_strobe    (1'b0),
    .lane0_data    (lane_data[0]),
    .lane0_frame   (lane_frame[0]),
    .fwd_clk0      (fwd_clk[0]),
    .lane1_data    (lane_data[1]),
    .lane1_frame   (lane_frame[1]),
    .fwd_clk1      (fwd_clk[1]),
    .lane2_data    (lane_data[2]),
    .lane2_frame   (lane_frame[2]),
    .fwd_clk2      (fwd_clk[2]),
    .lane3_data    (lane_data[3]),
    .lane3_frame   (lane_frame[3]),
    .fwd_clk3      (fwd_clk[3])
  );

endmodule
