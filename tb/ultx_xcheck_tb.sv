`timescale 1ns/1ps

module ultx_xcheck_tb;

  localparam int LANES = 4;
  localparam realtime RESET_NS = 41.0;
  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 20000;
  localparam int ACK_TIMEOUT = 20;
  localparam int REPORT_LIMIT = 12;

  localparam logic [11:0] ADDR_COMMIT = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_REVISION = 12'h007;

  // pins
  logic core_clk;
  logic smp_clk;
  logic scan_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;

  logic reg_req;
  logic reg_wr;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;

  logic sym_strobe;
  wire [LANES-1:0][31:0] lane_data;
  wire [LANES-1:0] lane_frame;
  wire [LANES-1:0] fwd_clk;

  ultx_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .sym_strobe    (sym_strobe),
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

  // the core half periods alternate 470 and 471 ps to keep 941 ps exact
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.470 core_clk = 1'b1;
      #0.471 core_clk = 1'b0;
    end
  end

  initial begin
    smp_clk = 1'b0;
    forever begin
      #1.017 smp_clk = ~smp_clk;
    end
  end

  // error log
  int errors = 0;
  int samples = 0;
  logic checking = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%t  %s", $realtime, message);
    end
  endtask

  // ready and acknowledge in reset
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (s_axis_tready !== 1'b0) begin
        report($sformatf("s_axis_tready is %b in reset", s_axis_tready));
      end
      if (reg_ack !== 1'b0) begin
        report($sformatf("reg_ack is %b in reset", reg_ack));
      end
    end
  end

  // core side outputs and forwarded clocks, sampled in both smp_clk phases
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(s_axis_tready)) begin
        report($sformatf("s_axis_tready is %b", s_axis_tready));
      end
      if ($isunknown(reg_ack)) begin
        report($sformatf("reg_ack is %b", reg_ack));
      end
      for (int n = 0; n < LANES; n++) begin
        if ($isunknown(fwd_clk[n])) begin
          report($sformatf("fwd_clk%0d is %b", n, fwd_clk[n]));
        end
      end
    end
  end

  // no strobe is sent, so every lane stays idle
  always @(negedge smp_clk) begin
    if (checking) begin
      for (int n = 0; n < LANES; n++) begin
        if (lane_frame[n] !== 1'b0) begin
          report($sformatf("lane%0d_frame is %b while idle", n, lane_frame[n]));
        end
        if (lane_data[n] !== 32'd0) begin
          report($sformatf("lane%0d_data is %h while idle", n, lane_data[n]));
        end
      end
    end
  end

  // four-phase register access
  task automatic register_access(
    input  logic        write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] value
  );
    int cycles;

    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    #1.5;
    reg_req = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
      @(reg_ack or negedge core_clk);
      if (!core_clk) begin
        cycles++;
      end
    end
    value = reg_rdata;
    if (reg_ack !== 1'b1) begin
      report($sformatf("no reg_ack within %0d cycles of reg_req at 0x%03h", ACK_TIMEOUT, address));
    end else if ($isunknown(reg_rdata)) begin
      report($sformatf("reg_rdata is %h when reg_ack rises at 0x%03h", reg_rdata, address));
    end

    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      report($sformatf("reg_ack still %b %0d cycles after reg_req fell", reg_ack, ACK_TIMEOUT));
    end
  endtask

  logic [31:0] read_value;

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // functional mode with idle inputs
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    s_axis_tdata = 64'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    sym_strobe = 1'b0;

    // both resets at the minimum length
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) begin
      @(posedge core_clk);
    end
    checking = 1'b1;
    $display("%t  checking outputs", $realtime);

    // one write and three reads
    repeat (100) begin
      @(posedge core_clk);
    end
    register_access(1'b1, ADDR_COMMIT, 32'd1, read_value);
    register_access(1'b0, ADDR_COMMIT, 32'd0, read_value);
    if (read_value !== 32'd1) begin
      report($sformatf("COMMIT reads %h after a write of 1", read_value));
    end
    register_access(1'b0, ADDR_STATUS, 32'd0, read_value);
    if (read_value !== 32'd0) begin
      report($sformatf("STATUS reads %h without traffic", read_value));
    end

    // only unknown bits of REVISION count here, since its value changes with the metal revision
    register_access(1'b0, ADDR_REVISION, 32'd0, read_value);

    repeat (CHECK_CYCLES) begin
      @(posedge core_clk);
    end
    checking = 1'b0;

    if (errors == 0 && samples > 0) begin
      $display("XCHECK PASS  %0d cycles checked", samples);
    end else if (errors == 1) begin
      $display("XCHECK FAIL  1 error");
    end else begin
      $display("XCHECK FAIL  %0d errors", errors);
    end
    $finish;
  end

endmodule
