`timescale 1ns/1ps

module ultx_tb;

  localparam int LANES = 4;
  localparam int MAX_SAMPLES = 140000;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_SYMBOLS = 64;
  localparam int MAX_ENTRIES = 256;
  localparam int PROBE_GAP = 16;
  localparam int DRAIN_TRIALS = 8;
  localparam real SMP_HOLD_NS = 8000.0;
  // 2,034 / 1,808 = 1.125, just above the lowest ratio at which the channels sustain the lanes
  localparam int RATIO_CORE_PS = 1808;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_LATE = 12'h003;
  localparam logic [11:0] ADDR_EARLY = 12'h004;
  localparam logic [11:0] ADDR_UNDERRUN = 12'h005;
  localparam logic [11:0] ADDR_POSITION = 12'h006;
  localparam logic [11:0] ADDR_REVISION = 12'h007;
  localparam logic [11:0] ADDR_LAYERS = 12'h011;
  localparam logic [11:0] END_OF_BLOCK = 12'hFFF;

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

  // case files
  logic [31:0] info [0:3];
  logic [43:0] reg_entries [0:MAX_ENTRIES-1];
  logic [64:0] stream_beats [0:MAX_BEATS-1];
  logic [31:0] symbol_info [0:MAX_SYMBOLS-1];
  logic [31:0] lane0_expected [0:MAX_SAMPLES-1];
  logic [31:0] lane1_expected [0:MAX_SAMPLES-1];
  logic [31:0] lane2_expected [0:MAX_SAMPLES-1];
  logic [31:0] lane3_expected [0:MAX_SAMPLES-1];

  string test_name;
  string case_folder;
  int beat_count;
  int symbol_count;
  int entry_count;
  int block_count;
  int symbol_offset [0:MAX_SYMBOLS-1];
  int symbol_length [0:MAX_SYMBOLS-1];
  bit symbol_zero [0:MAX_SYMBOLS-1];

  real core_period;
  real smp_period;
  real scan_period;

  // only the first failure is printed, since the time step runs on after $finish
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (at %0.3f ns, test %s)", reason, $realtime, test_name);
    end
    failed = 1'b1;
    $finish;
  endtask

  // clocks

  int core_edge;
  int smp_edge;

  initial begin
    string name;
    int core_ps;
    core_clk = 1'b0;
    smp_clk = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end

    // the ratio run slows core_clk to just above the lowest ratio that sustains the lanes
    if ($value$plusargs("test=%s", name) && name == "ratio") begin
      core_period = RATIO_CORE_PS / 1000.0;
    end
    if ($value$plusargs("core_ps=%d", core_ps)) begin
      core_period = core_ps / 1000.0;
    end
    smp_period = 2.034;
    scan_period = 5.0;
    core_edge = 0;
    smp_edge = 0;
  end

  // a pause stretches one low phase of core_clk
  real core_pause_ns = 0.0;
  real core_rise_time = 0.0;

  initial begin
    int total_ps;
    int high_ps;
    #0.001;
    total_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #(high_ps / 1000.0);
      core_edge = core_edge + 1;
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #((total_ps - high_ps) / 1000.0);
      core_clk = 1'b0;
      if (core_pause_ns > 0.0) begin
        #(core_pause_ns);
        core_pause_ns = 0.0;
      end
    end
  end

  initial begin
    #0.001;
    #0.5;
    forever begin
      #(smp_period / 2.0);
      smp_edge = smp_edge + 1;
      smp_clk = 1'b1;
      #(smp_period / 2.0);
      smp_clk = 1'b0;
    end
  end

  // scan_clk runs, but test_mode keeps it off the trees
  initial begin
    #0.001;
    #0.3;
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  task automatic wait_smp(input int edge_number);
    while (smp_edge < edge_number) begin
      @(posedge smp_clk);
    end
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // resets and what the bench expects of the registers

  bit core_judged = 1'b0;
  bit lanes_judged = 1'b0;
  real core_release_time;
  real core_fall_time;
  int lane_grace_until;

  logic [31:0] shadow_model [0:47];
  bit enabled_model;
  bit armed_model;
  bit locked_model;
  logic [4:0] sticky_model;
  bit smp_reset_model;
  int late_model;
  int early_model;
  int underrun_model;

  // expected REVISION fields, which a metal-only ECO's run sets with +metal_revision=N
  int metal_revision = 0;
  int base_revision = 2;

  function automatic logic [31:0] revision_model();
    return {16'h0, 8'(base_revision), 8'(metal_revision)};
  endfunction

  function automatic logic [31:0] shadow_mask(input logic [11:0] address);
    case (address)
      12'h010: return 32'h0000_0003;
      12'h011: return 32'h0000_0007;
      12'h012: return 32'h0000_FFFF;
      12'h013: return 32'h0000_03FF;
      12'h014: return 32'h0001_FFFF;
      12'h015: return 32'h01FF_01FF;
      12'h016: return 32'h0000_3FFF;
      default: return (address >= 12'h020 && address <= 12'h02F) ? 32'hFFFF_FFFF : 32'h0;
    endcase
  endfunction

  function automatic bit is_shadow(input logic [11:0] address);
    return (address >= 12'h010 && address <= 12'h016) || (address >= 12'h020 && address <= 12'h02F);
  endfunction

  function automatic logic [31:0] status_model();
    logic [31:0] value;
    value = 32'h0;
    value[4:0] = sticky_model;
    value[5] = smp_reset_model;
    value[8] = locked_model;
    value[9] = enabled_model;
    return value;
  endfunction

  // value that a read returns, where the bench knows it exactly
  function automatic logic [31:0] register_model(input logic [11:0] address);
    if (is_shadow(address)) begin
      return shadow_model[address - 12'h010];
    end
    case (address)
      ADDR_CTRL: return {31'h0, enabled_model};
      ADDR_COMMIT: return {31'h0, armed_model};
      ADDR_STATUS: return status_model();
      ADDR_LATE: return late_model;
      ADDR_EARLY: return early_model;
      ADDR_UNDERRUN: return underrun_model;
      ADDR_REVISION: return revision_model();
      default: return 32'h0;
    endcase
  endfunction

  task automatic clear_core_model();
    for (int index = 0; index < 48; index++) begin
      shadow_model[index] = 32'h0;
    end
    shadow_model[12'h011 - 12'h010] = 32'h1;
    enabled_model = 1'b0;
    armed_model = 1'b0;
    locked_model = 1'b0;
    sticky_model = 5'h0;
    smp_reset_model = 1'b0;
    late_model = 0;
    early_model = 0;
    underrun_model = 0;
  endtask

  // stream source

  int beat_index;
  bit stream_open;
  bit stream_restart;
  int pause_sixteenths;
  int gap_beat;
  bit gap_released;
  int misframed_beat;
  logic [15:0] stream_lfsr;

  initial begin
    bit taken;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'h0;
    s_axis_tlast = 1'b0;
    beat_index = 0;
    stream_open = 1'b0;
    stream_restart = 1'b0;
    pause_sixteenths = 0;
    gap_beat = -1;
    gap_released = 1'b0;
    misframed_beat = -1;
    stream_lfsr = 16'hACE1;
    forever begin
      @(posedge core_clk);
      taken = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
      if (core_judged && taken) begin
        if (!stream_open) begin
          fail($sformatf("stream beat %0d taken while no data symbol can be written", beat_index));
        end
        if (beat_index >= beat_count) begin
          fail($sformatf("stream beat taken beyond the %0d beats of the case", beat_count));
        end
        beat_index = beat_index + 1;
      end
      #(0.3);
      stream_lfsr = {stream_lfsr[14:0], stream_lfsr[15] ^ stream_lfsr[13] ^ stream_lfsr[12] ^ stream_lfsr[10]};
      if (stream_restart) begin
        stream_restart = 1'b0;
        beat_index = 0;
        drive_beat(beat_index);
      end else if (s_axis_tvalid && !taken) begin
        // a beat on offer stays until it is taken
      end else if (beat_index == gap_beat && !gap_released) begin
        s_axis_tvalid = 1'b0;
      end else if (int'(stream_lfsr[3:0]) < pause_sixteenths) begin
        s_axis_tvalid = 1'b0;
      end else begin
        drive_beat(beat_index);
      end
    end
  end

  // past the last beat the source keeps offering filler, which must never be taken
  task automatic drive_beat(input int index);
    s_axis_tvalid = 1'b1;
    if (index < beat_count) begin
      s_axis_tdata = stream_beats[index][63:0];
      s_axis_tlast = stream_beats[index][64] ^ (index == misframed_beat);
    end else begin
      s_axis_tdata = {stream_lfsr, ~stream_lfsr, stream_lfsr, 16'h5A5A};
      s_axis_tlast = stream_lfsr[0];
    end
  endtask

  // register port host

  bit request_open;
  bit request_read;
  real request_time;
  real request_fall_time;
  int ack_rises;
  real setup_time;

  initial begin
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    request_open = 1'b0;
    request_read = 1'b0;
    request_time = 0.0;
    request_fall_time = 0.0;
    ack_rises = 0;
    setup_time = 0.0;
  end

  task automatic reg_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (reg_ack !== 1'b0) begin
      wait (reg_ack === 1'b0);
    end
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    setup_time = $realtime;
  endtask

  task automatic reg_handshake(output logic [31:0] result, output logic [31:0] expected);
    if ($realtime < setup_time + 1.0) begin
      #(setup_time + 1.0 - $realtime);
    end
    request_read = !reg_wr;
    request_time = $realtime;
    ack_rises = 0;
    request_open = 1'b1;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    result = reg_rdata;
    expected = register_model(reg_addr);
    request_open = 1'b0;
    #(0.3);
    reg_req = 1'b0;
    request_fall_time = $realtime;

    // the block captured address and data, so they may change now
    reg_addr = ~reg_addr;
    reg_wdata = ~reg_wdata;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, output logic [31:0] expected);
    reg_setup(write, address, data);
    reg_handshake(result, expected);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] result);
    logic [31:0] expected;
    reg_access(1'b0, address, 32'h0, result, expected);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] result;
    reg_read(address, result);
    if (result !== value) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, result, value));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input string what);
    logic [31:0] result;
    logic [31:0] expected;
    reg_access(1'b0, address, 32'h0, result, expected);
    if (result !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, result, expected));
    end
  endtask

  task automatic check_revision(input string what);
    logic [31:0] result;
    reg_read(ADDR_REVISION, result);
    if (result[15:8] !== 8'(base_revision)) begin
      fail($sformatf("%s: REVISION base field reads %0d (0x%08h), expected base revision %0d", what, result[15:8], result, base_revision));
    end
    if (result[7:0] !== 8'(metal_revision)) begin
      fail($sformatf("%s: REVISION metal field reads %0d (0x%08h), expected metal revision %0d", what, result[7:0], result, metal_revision));
    end
    if (result[31:16] !== 16'h0) begin
      fail($sformatf("%s: REVISION bits 31:16 read 0x%04h (0x%08h), expected 0", what, result[31:16], result));
    end
  endtask

  // a write updates the model as the block must, and a shadow write while armed is dropped
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic [31:0] expected;
    reg_access(1'b1, address, data, result, expected);
    if (is_shadow(address)) begin
      if (armed_model) begin
        sticky_model[0] = 1'b1;
      end else begin
        shadow_model[address - 12'h010] = data & shadow_mask(address);
      end
    end else if (address == ADDR_CTRL && data[0]) begin
      enabled_model = 1'b1;
    end else if (address == ADDR_COMMIT && data[0]) begin
      armed_model = 1'b1;
    end else if (address == ADDR_STATUS) begin
      sticky_model = sticky_model & ~data[4:0];
    end
  endtask

  // register port and stream monitors, sampled just before each core_clk edge

  logic ack_previous;
  logic [31:0] rdata_previous;

  initial begin
    ack_previous = 1'b0;
    rdata_previous = 32'h0;
    forever begin
      @(posedge core_clk);
      if (core_judged) begin
        check_core_sample();
      end
      ack_previous = reg_ack;
      rdata_previous = reg_rdata;
    end
  end

  task automatic check_core_sample();
    real now;
    real start;
    bit reset_window;
    now = $realtime;
    reset_window = (core_rst_n !== 1'b1) || (now - core_release_time < 4.0 * core_period);

    if (core_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) fail("reg_ack high during a core reset");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high during a core reset");
    end

    start = request_time > core_release_time ? request_time : core_release_time;
    if (reg_req && request_open && core_rst_n === 1'b1 && reg_ack !== 1'b1 && now > start + 7.0 * core_period) begin
      fail($sformatf("no reg_ack within seven core_clk cycles of the request to 0x%03h", reg_addr));
    end
    if (!reg_req && reg_ack === 1'b1 && now > request_fall_time + 4.0 * core_period) begin
      fail("reg_ack still high four core_clk cycles after reg_req fell");
    end

    if (reg_ack === 1'b1 && ack_previous !== 1'b1 && request_read && reg_rdata !== rdata_previous) begin
      fail("reg_rdata changed less than one core_clk cycle before reg_ack rose");
    end
    // in shift mode the register outputs carry the scan chains' contents
    if (reg_rdata !== rdata_previous && !reset_window && test_mode !== 1'b1 && !(request_read && request_open)) begin
      fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h outside a read", rdata_previous, reg_rdata));
    end
  endtask

  always @(posedge reg_ack) begin
    if (core_judged && core_rst_n === 1'b1) begin
      if (reg_req !== 1'b1) begin
        fail("reg_ack rose without a request");
      end
      ack_rises = ack_rises + 1;
      if (ack_rises > 1) begin
        fail("reg_ack rose twice for one request");
      end
    end
  end

  always @(negedge reg_ack) begin
    if (core_judged && core_rst_n === 1'b1 && reg_req === 1'b1) begin
      fail("reg_ack fell while reg_req was still high");
    end
  end

  always @(negedge core_rst_n) begin
    #(0.05);
    if (core_judged) begin
      if (reg_ack !== 1'b0) fail("reg_ack did not fall with the core reset pin");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready did not fall with the core reset pin");
    end
  end

  // strobe source and the schedule of symbols the lanes must send

  localparam int KIND_SYMBOL = 0;
  localparam int KIND_PROBE = 1;

  int pending_edge [$];
  int pending_kind [$];
  int pending_number [$];
  int pending_ident [$];

  int strobe_number;
  bit probe_hit;
  int probe_hit_edge;

  initial begin
    sym_strobe = 1'b0;
    strobe_number = 0;
    probe_hit = 1'b0;
    probe_hit_edge = 0;
  end

  // sampled by the block at count edges from edge_number, with the front end's 0.9 ns input delay
  task automatic strobe_run(input int edge_number, input int count);
    if (smp_edge >= edge_number - 1) begin
      fail($sformatf("bench: strobe for edge %0d asked at edge %0d", edge_number, smp_edge));
    end
    wait_smp(edge_number - 1);
    #(0.9);
    sym_strobe = 1'b1;
    wait_smp(edge_number + count - 1);
    #(0.9);
    sym_strobe = 1'b0;
  endtask

  task automatic strobe_at(input int edge_number);
    strobe_run(edge_number, 1);
  endtask

  task automatic schedule(input int edge_number, input int kind, input int number, input int ident);
    pending_edge.push_back(edge_number + 6);
    pending_kind.push_back(kind);
    pending_number.push_back(number);
    pending_ident.push_back(ident);
  endtask

  // strobe n carries symbol n once the lanes run
  task automatic expect_accepted(input int edge_number);
    schedule(edge_number, KIND_SYMBOL, strobe_number, -1);
    strobe_number = strobe_number + 1;
    locked_model = 1'b1;
  endtask

  task automatic expect_early();
    strobe_number = strobe_number + 1;
    early_model = early_model + 1;
    sticky_model[2] = 1'b1;
    locked_model = 1'b0;
  endtask

  task automatic strobe_accepted(input int edge_number);
    expect_accepted(edge_number);
    strobe_at(edge_number);
  endtask

  task automatic strobe_early(input int edge_number);
    expect_early();
    strobe_at(edge_number);
  endtask

  task automatic expect_empty();
    strobe_number = strobe_number + 1;
    underrun_model = underrun_model + 1;
    sticky_model[3] = 1'b1;
    locked_model = 1'b1;
  endtask

  task automatic strobe_empty(input int edge_number);
    expect_empty();
    strobe_at(edge_number);
  endtask

  // until a symbol is ready a strobe finds nothing and counts nothing, so probe
  task automatic probe(input int ident_low, input real timeout_us, output int accepted_edge);
    int edge_number;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    probe_hit = 1'b0;
    strobe_number = 0;
    while (!probe_hit) begin
      if ($realtime > limit) begin
        fail($sformatf("no strobe accepted within %0.1f us", timeout_us));
      end
      edge_number = smp_edge + PROBE_GAP;
      schedule(edge_number, KIND_PROBE, 0, ident_low);
      strobe_at(edge_number);
      wait_smp(edge_number + 7);
    end
    accepted_edge = probe_hit_edge;
    strobe_number = 1;
    locked_model = 1'b1;
  endtask

  // lane checker, sampling each lane shortly after the smp_clk edge that launches it

  bit tx_active;
  int tx_position;
  int tx_length;
  int tx_number;
  int tx_strobe_edge;
  bit tx_ident;
  bit tx_prefix_check;
  logic [MAX_SYMBOLS-1:0] tx_candidates;
  logic [31:0] prefix_store [0:LANES-1][0:543];
  bit base_known;
  int symbol_base;
  int last_symbol;
  int latency_worst;
  int good_samples [0:LANES-1];
  int measured_samples;
  bit measuring;

  function automatic logic [31:0] expected_sample(input int lane, input int index);
    case (lane)
      0: return lane0_expected[index];
      1: return lane1_expected[index];
      2: return lane2_expected[index];
      default: return lane3_expected[index];
    endcase
  endfunction

  // a symbol whose crossing FIFO runs empty is sent as zeros from that sample on
  int starve_symbol = -1;
  int starve_earliest = 0;
  int starve_latest = 0;
  int starve_cut = -1;

  function automatic logic [31:0] symbol_sample(input int lane, input int symbol, input int position);
    if (symbol_zero[symbol]) return 32'h0;
    if (symbol == starve_symbol && starve_cut >= 0 && position >= starve_cut) return 32'h0;
    return expected_sample(lane, symbol_offset[symbol] + position);
  endfunction

  function automatic int length_of(input int symbol);
    if (symbol >= 0 && symbol < symbol_count) begin
      return symbol_length[symbol];
    end
    return ((symbol % 14) == 0 && ((symbol / 14) % 4) == 0) ? 4640 : 4384;
  endfunction

  function automatic int lowest(input logic [MAX_SYMBOLS-1:0] mask);
    for (int index = 0; index < MAX_SYMBOLS; index++) begin
      if (mask[index]) return index;
    end
    return -1;
  endfunction

  task automatic lanes_reset_event();
    pending_edge.delete();
    pending_kind.delete();
    pending_number.delete();
    pending_ident.delete();
    tx_active = 1'b0;
    lane_grace_until = smp_edge + 8;
  endtask

  initial begin
    tx_active = 1'b0;
    base_known = 1'b1;
    symbol_base = 0;
    last_symbol = -1;
    latency_worst = 0;
    measured_samples = 0;
    measuring = 1'b0;
    lane_grace_until = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      good_samples[lane] = 0;
    end
    forever begin
      @(posedge smp_clk);
      #(0.3);
      if (lanes_judged) begin
        check_lanes(smp_edge);
      end
    end
  end

  always @(negedge smp_clk) begin
    #(0.3);
    if (lanes_judged && fwd_clk !== {LANES{1'b1}}) begin
      fail($sformatf("fwd_clk 0x%0h is not the inverted smp_clk while smp_clk is low", fwd_clk));
    end
  end

  task automatic start_symbol(input int edge_number, input int number, input int ident);
    int symbol;
    if (tx_active) begin
      fail("bench: a symbol was scheduled while another is still being sent");
    end
    tx_active = 1'b1;
    tx_position = 0;
    tx_number = number;
    tx_strobe_edge = edge_number - 6;
    tx_ident = ident >= 0;
    tx_candidates = '0;
    if (tx_ident) begin
      for (int index = ident; index < symbol_count; index++) begin
        if (symbol_length[index] == length_of(ident)) tx_candidates[index] = 1'b1;
      end
      symbol = ident;
    end else begin
      symbol = symbol_base + number;
      if (base_known && symbol < symbol_count) tx_candidates[symbol] = 1'b1;
    end
    tx_prefix_check = tx_candidates == '0;
    tx_length = length_of(symbol);
  endtask

  task automatic check_lanes(input int edge_number);
    bit frame_seen;
    bit in_grace;
    logic [MAX_SYMBOLS-1:0] remaining;
    string which;
    int first;
    int kind;
    int number;
    int ident;

    if (fwd_clk !== {LANES{1'b0}}) begin
      fail($sformatf("fwd_clk 0x%0h is not the inverted smp_clk while smp_clk is high", fwd_clk));
    end

    in_grace = edge_number <= lane_grace_until;
    frame_seen = lane_frame !== {LANES{1'b0}};

    // symbol starts
    while (pending_edge.size() > 0 && pending_edge[0] < edge_number) begin
      fail("bench: a scheduled symbol start was passed");
    end
    if (pending_edge.size() > 0 && pending_edge[0] == edge_number) begin
      kind = pending_kind.pop_front();
      number = pending_number.pop_front();
      ident = pending_ident.pop_front();
      void'(pending_edge.pop_front());
      if (kind == KIND_SYMBOL) begin
        start_symbol(edge_number, number, -1);
      end else if (frame_seen) begin
        probe_hit = 1'b1;
        probe_hit_edge = edge_number - 6;
        if (ident >= 0) begin
          start_symbol(edge_number, 0, ident);
        end else begin
          symbol_base = 0;
          base_known = 1'b1;
          start_symbol(edge_number, 0, -1);
        end
      end
    end

    if (in_grace && !tx_active) begin
      return;
    end

    if (!tx_active) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_data[lane] !== 32'h0 || lane_frame[lane] !== 1'b0) begin
          fail($sformatf("lane %0d sends data 0x%08h frame %b between symbols (last symbol %0d)",
                         lane, lane_data[lane], lane_frame[lane], last_symbol));
        end
      end
      return;
    end

    // frame with the first sample only
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_frame[lane] !== (tx_position == 0)) begin
        fail($sformatf("lane %0d frame is %b at sample %0d of a symbol (strobe at edge %0d)",
                       lane, lane_frame[lane], tx_position, tx_strobe_edge));
      end
    end
    if (tx_position == 0) begin
      if (edge_number - tx_strobe_edge > latency_worst) latency_worst = edge_number - tx_strobe_edge;
    end

    if (tx_prefix_check) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_position < tx_length - 4096) begin
          prefix_store[lane][tx_position] = lane_data[lane];
        end else if (tx_position >= 4096 && lane_data[lane] !== prefix_store[lane][tx_position - 4096]) begin
          fail($sformatf("lane %0d sample %0d differs from prefix sample %0d, so it is no whole symbol",
                         lane, tx_position, tx_position - 4096));
        end
      end
    end else begin
      first = lowest(tx_candidates);
      if (first == starve_symbol && starve_cut < 0 && tx_position >= starve_earliest) begin
        if (lane_data === '0 && !starve_expected_zero(first, tx_position)) starve_cut = tx_position;
      end
      remaining = tx_candidates;
      for (int symbol = 0; symbol < symbol_count; symbol++) begin
        if (tx_candidates[symbol]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_data[lane] !== symbol_sample(lane, symbol, tx_position)) begin
              remaining[symbol] = 1'b0;
            end
          end
        end
      end
      if (remaining == '0) begin
        which = tx_ident ? " (or a later one)" : "";
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_data[lane] !== symbol_sample(lane, first, tx_position)) begin
            fail($sformatf("lane %0d sample %0d of symbol %0d%s is 0x%08h, expected 0x%08h",
                           lane, tx_position, first, which, lane_data[lane], symbol_sample(lane, first, tx_position)));
          end
        end
      end
      tx_candidates = remaining;
      if (measuring && !tx_ident) begin
        for (int lane = 0; lane < LANES; lane++) begin
          good_samples[lane] = good_samples[lane] + 1;
        end
        measured_samples = measured_samples + 1;
      end
    end

    tx_position = tx_position + 1;
    if (tx_position == tx_length) begin
      tx_active = 1'b0;
      if (tx_prefix_check) begin
        base_known = 1'b0;
      end else begin
        first = lowest(tx_candidates);
        if (tx_ident) begin
          symbol_base = first - tx_number;
          base_known = 1'b1;
        end
        if (first == starve_symbol && (starve_cut < 0 || starve_cut > starve_latest)) begin
          fail($sformatf("symbol %0d was sent whole across a core_clk pause that empties the crossing FIFO", first));
        end
        last_symbol = first;
      end
    end
  endtask

  function automatic bit starve_expected_zero(input int symbol, input int position);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_sample(lane, symbol_offset[symbol] + position) !== 32'h0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // the symbol that the lanes are sending now, or -1
  function automatic int current_symbol();
    if (!tx_active || tx_prefix_check) return -1;
    return lowest(tx_candidates);
  endfunction

  // resets

  task automatic core_reset_falls();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    ack_rises = 0;
    clear_core_model();
    stream_open = 1'b0;
    stream_restart = 1'b1;
    base_known = 1'b1;
    symbol_base = 0;
    lanes_reset_event();
  endtask

  // an smp reset that begins while the core side is out of reset stays in STATUS until a core reset
  task automatic smp_reset_falls();
    smp_rst_n = 1'b0;
    locked_model = 1'b0;
    if (core_rst_n === 1'b1) begin
      smp_reset_model = 1'b1;
      base_known = 1'b0;
    end
    lanes_reset_event();
  endtask

  task automatic core_reset_rises();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // both pins together, or one alone, at the minimum length. smp_lag holds smp_rst_n that much
  // longer, as when the radio PLL locks after the SoC's.
  task automatic reset_pulse(input bit core, input bit smp, input real smp_lag = 0.0);
    if (core) core_reset_falls();
    if (smp) smp_reset_falls();
    #(41.0);
    if (core) core_reset_rises();
    if (smp) begin
      if (smp_lag > 0.0) #(smp_lag);
      smp_rst_n = 1'b1;
    end
  endtask

  // both resets together from the start, at the minimum length
  task automatic power_up();
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    #(1.0);
    core_judged = 1'b1;
    reset_pulse(1'b1, 1'b1);
    lanes_judged = 1'b1;
  endtask

  // settings

  int block_start [0:7];

  task automatic write_block(input int block);
    int index;
    index = block_start[block];
    while (reg_entries[index][43:32] != END_OF_BLOCK) begin
      reg_write(reg_entries[index][43:32], reg_entries[index][31:0]);
      index = index + 1;
    end
  endtask

  task automatic check_block_readback(input string what);
    for (int address = 12'h010; address <= 12'h02F; address++) begin
      if (is_shadow(address)) reg_check(address, what);
    end
  endtask

  // block 0, COMMIT, then CTRL, and the swap clears COMMIT at the first slot boundary. a layer
  // count of 0 or of 5 to 7 may stand in for block 0's 1 or 4, with the same lanes.
  task automatic start_traffic(input int layers_written = -1);
    logic [31:0] result;
    int polls;
    write_block(0);
    if (layers_written >= 0) reg_write(ADDR_LAYERS, layers_written);
    check_block_readback("settings read back");
    reg_write(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_COMMIT, "COMMIT after the commit write");
    stream_open = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    polls = 0;
    reg_read(ADDR_COMMIT, result);
    while (result[0]) begin
      polls = polls + 1;
      if (polls > 200) fail("COMMIT still reads 1 long after CTRL.enable");
      reg_read(ADDR_COMMIT, result);
    end
    if (result !== 32'h0) fail($sformatf("COMMIT reads 0x%08h after the swap", result));
    armed_model = 1'b0;
    reg_check(ADDR_CTRL, "CTRL after the enable write");
  endtask

  task automatic load_case(input string name);
    int position;
    int index;
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    case_folder = {case_folder, "/", name};
    $readmemh({case_folder, "/info.hex"}, info);
    beat_count = info[0];
    symbol_count = info[1];
    entry_count = info[2];
    block_count = info[3];
    $readmemh({case_folder, "/regs.hex"}, reg_entries);
    $readmemh({case_folder, "/stream.hex"}, stream_beats);
    $readmemh({case_folder, "/symbols.hex"}, symbol_info);
    $readmemh({case_folder, "/lane0.hex"}, lane0_expected);
    $readmemh({case_folder, "/lane1.hex"}, lane1_expected);
    $readmemh({case_folder, "/lane2.hex"}, lane2_expected);
    $readmemh({case_folder, "/lane3.hex"}, lane3_expected);
    if (symbol_count < 1 || symbol_count > MAX_SYMBOLS || beat_count > MAX_BEATS || entry_count > MAX_ENTRIES) begin
      fail($sformatf("case %s has sizes the bench cannot hold", name));
    end
    position = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      symbol_offset[symbol] = position;
      symbol_length[symbol] = int'(symbol_info[symbol][15:0]);
      symbol_zero[symbol] = 1'b0;
      position = position + symbol_length[symbol];
    end
    if (position > MAX_SAMPLES) fail("bench: lane files too long");
    index = 0;
    for (int block = 0; block < block_count; block++) begin
      block_start[block] = index;
      while (reg_entries[index][43:32] != END_OF_BLOCK) index = index + 1;
      index = index + 1;
    end
  endtask

  function automatic logic [31:0] block_value(input int block, input logic [11:0] address);
    int index;
    index = block_start[block];
    while (reg_entries[index][43:32] != END_OF_BLOCK) begin
      if (reg_entries[index][43:32] == address) return reg_entries[index][31:0];
      index = index + 1;
    end
    return 32'h0;
  endfunction

  // end of run

  task automatic wait_lanes_idle();
    while (tx_active || pending_edge.size() > 0) begin
      @(posedge smp_clk);
    end
    wait_smp(smp_edge + 16);
  endtask

  task automatic final_checks(input int highest_sent, input bit position_upper);
    logic [31:0] result;
    int count;
    wait_lanes_idle();
    reg_check(ADDR_LATE, "LATE_COUNT");
    reg_check(ADDR_EARLY, "EARLY_COUNT");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT");
    reg_check(ADDR_STATUS, "STATUS");
    reg_check(ADDR_CTRL, "CTRL");
    reg_check(ADDR_COMMIT, "COMMIT");

    reg_read(ADDR_POSITION, result);
    count = int'(result[6:0]) * 14 + int'(result[11:8]);
    if ((result & ~32'h0000_0F7F) != 0 || result[11:8] > 13 || result[6:0] > 79) begin
      fail($sformatf("POSITION reads 0x%08h, which is no slot and symbol", result));
    end
    if (count < highest_sent + 1 || (position_upper && count > highest_sent + 5)) begin
      fail($sformatf("POSITION reads slot %0d symbol %0d after symbol %0d left", result[6:0], result[11:8], highest_sent));
    end

    // sticky bits clear by writing 1, counters stay
    reg_write(ADDR_STATUS, 32'h0000_031F);
    reg_check(ADDR_STATUS, "STATUS after clearing");
    reg_check(ADDR_LATE, "LATE_COUNT after clearing STATUS");
    reg_check(ADDR_EARLY, "EARLY_COUNT after clearing STATUS");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT after clearing STATUS");
  endtask

  task automatic pass();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // runs

  // strobes one symbol length apart from the first accepted one
  task automatic run_back_to_back(input int count);
    int edge_number;
    probe(-1, 40.0, edge_number);
    for (int symbol = 1; symbol < count; symbol++) begin
      edge_number = edge_number + length_of(symbol - 1);
      strobe_accepted(edge_number);
    end
  endtask

  task automatic test_symbols(input int count, input int pause, input int misframed, input int layers_written);
    pause_sixteenths = pause;
    misframed_beat = misframed;
    sticky_model[4] = misframed >= 0;
    start_traffic(layers_written);
    measuring = 1'b1;
    run_back_to_back(count);
    wait_lanes_idle();
    measuring = 1'b0;
    final_checks(count - 1, 1'b1);
  endtask

  task automatic test_workload();
    real msps;
    int worst;
    test_symbols(symbol_count, 1, -1, -1);
    worst = good_samples[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (good_samples[lane] < worst) worst = good_samples[lane];
    end
    msps = (measured_samples == 0) ? 0.0 : worst * 1000.0 / (measured_samples * smp_period);
    $display("FIGURE lane_msps %0.2f", msps);
    $display("FIGURE prefix_latency_cycles %0d", latency_worst);
    if (latency_worst != 6) fail($sformatf("prefix latency %0d cycles", latency_worst));
  endtask

  // strobes L - 1, L and L + 1 after the long symbol 0 and after normal symbols. L - 1 puts the
  // strobe's sixth edge on the current symbol's last sample, which must still leave.
  task automatic test_strobes();
    int edge_number;

    // long symbol, then L - 1
    start_traffic();
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0) - 1;
    strobe_early(edge_number);
    edge_number = edge_number + length_of(1);
    strobe_accepted(edge_number);

    // normal symbols, L + 1, L and L - 1
    edge_number = edge_number + length_of(2) + 1;
    strobe_accepted(edge_number);
    edge_number = edge_number + length_of(3);
    strobe_accepted(edge_number);
    edge_number = edge_number + length_of(4) - 1;
    strobe_early(edge_number);
    edge_number = edge_number + length_of(5);
    strobe_accepted(edge_number);

    // strobes one and two edges after an accepted one are early, before any lane shows it busy.
    // the channels then drop two symbols, so the next strobe allows three lengths.
    expect_accepted(edge_number + length_of(6));
    expect_early();
    expect_early();
    strobe_run(edge_number + length_of(6), 3);
    edge_number = edge_number + length_of(6) + 3 * length_of(7);
    strobe_accepted(edge_number);

    // symbol 11 is being dropped and 12 is still far back in the channel. the lanes are unlocked
    // until the empty strobe, which locks them while the readers wait for 13's writer, so 13 is
    // late. the next strobe allows three lengths.
    edge_number = edge_number + length_of(10) - 1;
    strobe_early(edge_number);
    edge_number = edge_number + 800;
    strobe_empty(edge_number);
    symbol_zero[13] = 1'b1;
    late_model = late_model + 1;
    sticky_model[1] = 1'b1;
    edge_number = edge_number + 3 * length_of(13);
    strobe_accepted(edge_number);
    final_checks(13, 1'b1);

    // long symbol, then L
    reset_pulse(1'b1, 1'b0);
    start_traffic();
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    edge_number = edge_number + length_of(1);
    strobe_accepted(edge_number);
    final_checks(2, 1'b1);

    // long symbol, then L + 1
    reset_pulse(1'b1, 1'b0);
    start_traffic();
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0) + 1;
    strobe_accepted(edge_number);
    final_checks(1, 1'b1);

    $display("FIGURE prefix_latency_cycles %0d", latency_worst);
    if (latency_worst != 6) fail($sformatf("prefix latency %0d cycles", latency_worst));
  endtask

  // STATUS.smp_reset stays clear through the power-on orders. an smp reset that begins while the
  // core side runs sets it, and then every lane stays idle and no strobe is counted, whatever
  // STATUS writes come, until a core reset.
  task automatic test_smp_reset();
    int edge_number;
    pause_sixteenths = 0;

    // power-on orders
    reg_check(ADDR_STATUS, "STATUS after both resets together");
    fork
      reset_pulse(1'b1, 1'b1, 300.0);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        #(5.0);
        reg_check(ADDR_STATUS, "STATUS while smp_rst_n is held after core_rst_n");
      end
    join
    reg_check(ADDR_STATUS, "STATUS after smp_rst_n released 300 ns after core_rst_n");
    core_reset_falls();
    #(10.0);
    smp_reset_falls();
    #(41.0);
    smp_rst_n = 1'b1;
    #(10.0);
    core_reset_rises();
    reg_check(ADDR_STATUS, "STATUS after an smp reset inside a core reset");

    // smp_rst_n first, which sets the bit, and then core_rst_n, which clears it
    smp_reset_falls();
    reg_check(ADDR_STATUS, "STATUS while smp_rst_n is asserted before core_rst_n");
    core_reset_falls();
    #(41.0);
    core_reset_rises();
    smp_rst_n = 1'b1;
    reg_check(ADDR_STATUS, "STATUS after smp_rst_n asserted before core_rst_n");

    // an smp reset alone in symbol 1
    start_traffic();
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    wait_smp(edge_number + 1000);
    reset_pulse(1'b0, 1'b1);
    reg_check(ADDR_STATUS, "STATUS after an smp reset alone");

    // strobes that would be early, empty or accepted
    edge_number = smp_edge + 40;
    strobe_at(edge_number);
    strobe_run(edge_number + 100, 2);
    strobe_at(edge_number + length_of(2));
    strobe_at(edge_number + 2 * length_of(2));
    reg_check(ADDR_STATUS, "STATUS after strobes held off by STATUS.smp_reset");
    reg_check(ADDR_EARLY, "EARLY_COUNT after strobes held off by STATUS.smp_reset");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT after strobes held off by STATUS.smp_reset");

    // writing STATUS leaves the bit
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, "STATUS.smp_reset after writing ones to STATUS");
    strobe_at(smp_edge + 40);
    reg_check(ADDR_STATUS, "STATUS after a strobe that follows the STATUS write");

    // a core reset and CTRL, and strobe n carries symbol n again
    reset_pulse(1'b1, 1'b0);
    reg_check(ADDR_STATUS, "STATUS after the core reset");
    start_traffic();
    run_back_to_back(3);
    final_checks(2, 1'b1);
  endtask

  // Back-to-back symbols with core_clk slowed to just above the lowest ratio that sustains them.
  // No slot is armed, because the writer takes 6,336 cycles for every armed symbol and would set
  // the pace. Idle symbols are finished at once and leave the channels to set it.
  task automatic test_ratio();
    int edge_number;
    $display("FIGURE core_smp_ratio %0.4f", smp_period / core_period);
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      symbol_zero[symbol] = 1'b1;
    end
    stream_open = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    run_back_to_back(symbol_count);
    final_checks(symbol_count - 1, 1'b0);
  endtask

  // An early strobe in symbol 1 drops 2, and the stream stops at the first beat of 3. The last
  // samples of 1 leave the IFFT only as words of 3 enter, so the lanes stay locked until no lane is
  // busy, and the readers send 3 as a late symbol meanwhile. 1 must leave whole on every lane.
  task automatic drain_trial(input int trial);
    int edge_number;
    gap_beat = beats_before(3);
    gap_released = 1'b0;
    start_traffic();
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    starve_symbol = -1;

    // the early strobe drops 2, and 3 is late
    strobe_early(edge_number + 100);
    late_model = late_model + 1;
    sticky_model[1] = 1'b1;
    wait_lanes_idle();
    if (beat_index != gap_beat) begin
      fail($sformatf("the writer took %0d beats, not the %0d before the gap", beat_index, gap_beat));
    end
    final_checks(1, 1'b0);
    $display("trial %0d: symbol 1 left whole on every lane", trial);
  endtask

  // A pause moves the next core_clk rise to phase_ps after an smp_clk rise. The pause is set
  // while core_clk is high, because the clock process reads it as core_clk falls. The last
  // register handshake ends first, since its checker counts core_clk periods in time.
  task automatic set_core_phase(input int phase_ps);
    real reference;
    real pause;
    wait_core(8);
    @(posedge smp_clk);
    reference = $realtime;
    @(posedge core_clk);
    #(0.1);
    pause = reference + phase_ps / 1000.0 - (core_rise_time + core_period);
    while (pause < 0.0) pause = pause + core_period;
    while (pause >= core_period) pause = pause - core_period;
    core_pause_ns = pause;
    wait_smp(smp_edge + 4);
  endtask

  // Whether a channel's last word is alone in its input buffer when the FIFO's room returns depends
  // on the phase of core_clk against smp_clk. Every trial starts with both resets at the same
  // smp_clk edge after the phase is set, so that a trial depends on its phase alone, and the
  // phases step evenly through one core_clk period.
  task automatic test_drain();
    int period_ps;
    pause_sixteenths = 0;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    for (int trial = 0; trial < DRAIN_TRIALS; trial++) begin
      set_core_phase(trial * period_ps / DRAIN_TRIALS);
      reset_pulse(1'b1, 1'b1);
      wait_core(2);
      drain_trial(trial);
    end
  endtask

  // shadow writes stepped across slot 1's swap, each read back, with a COMMIT read after every fourth.
  // every write up to the swap is dropped and every later one kept, and an accepted value never
  // reaches the lanes, which still carry block 1.
  task automatic writes_across_swap();
    logic [31:0] result;
    logic [31:0] expected;
    logic [11:0] address;
    logic [31:0] previous;
    logic [31:0] value;
    bit swapped;
    bit commit_clear;
    int dropped;
    int kept;
    int step;
    int polls;

    // the writer takes slot 1's symbol 0 right after symbol 13
    polls = 0;
    reg_read(ADDR_POSITION, result);
    while (result[6:0] == 0 && result[11:8] < 13) begin
      polls = polls + 1;
      if (polls > 20000) fail("POSITION never reached symbol 13 of slot 0");
      #(50.0);
      reg_read(ADDR_POSITION, result);
    end
    if (result[6:0] != 0) fail($sformatf("POSITION reads 0x%08h, past slot 0 before the writes", result));
    reg_expect(ADDR_COMMIT, 32'h1, "COMMIT before slot 1's swap");

    swapped = 1'b0;
    commit_clear = 1'b0;
    dropped = 0;
    kept = 0;
    step = 0;
    while (kept < 4) begin
      if (step > 1500) fail("no shadow write was kept within 1500 writes of slot 1's swap");
      address = 12'h020 + step % 16;
      previous = shadow_model[address - 12'h010];
      value = previous ^ 32'h0155_02AA;
      reg_setup(1'b1, address, value);
      #((step * 29 % 100) * 0.01 * core_period);
      reg_handshake(result, expected);
      reg_read(address, result);
      if (result === value) begin
        swapped = 1'b1;
        kept = kept + 1;
        shadow_model[address - 12'h010] = value;
      end else if (result === previous) begin
        if (swapped || commit_clear) begin
          fail($sformatf("shadow write %0d to 0x%03h dropped after the swap", step, address));
        end
        dropped = dropped + 1;
        sticky_model[0] = 1'b1;
      end else begin
        fail($sformatf("shadow 0x%03h reads 0x%08h after a write of 0x%08h near the swap", address, result, value));
      end
      if (step % 4 == 3) begin
        reg_read(ADDR_COMMIT, result);
        if (result !== 32'h0 && result !== 32'h1) fail($sformatf("COMMIT reads 0x%08h", result));
        if (result[0] && (swapped || commit_clear)) fail("COMMIT reads 1 again after slot 1's swap");
        commit_clear = !result[0];
      end
      step = step + 1;
    end
    armed_model = 1'b0;
    if (dropped == 0) fail("a shadow write made while COMMIT read 1 was kept");
    reg_expect(ADDR_COMMIT, 32'h0, "COMMIT after slot 1's swap");

    reg_read(ADDR_STATUS, result);
    if (result[0] !== 1'b1) fail($sformatf("STATUS 0x%08h after %0d dropped shadow writes", result, dropped));
    reg_write(ADDR_STATUS, 32'h1);
    reg_read(ADDR_STATUS, result);
    if (result[0] !== 1'b0) fail($sformatf("STATUS 0x%08h after clearing shadow_dropped", result));
    $display("- %0d shadow writes dropped before slot 1's swap, %0d kept after it", dropped, kept);
  endtask

  // two armed slots with a stream gap in slot 0, then idle symbols of slot 2
  task automatic test_burst();
    int first_edge;
    int edge_number;
    int release_edge;
    int late_symbol;
    late_symbol = 6;
    gap_beat = beats_before(late_symbol);
    gap_released = 1'b0;
    symbol_zero[late_symbol] = 1'b1;
    pause_sixteenths = 2;
    start_traffic();

    // slot 1's settings once slot 0 has taken block 0
    write_block(1);
    check_block_readback("block 1 read back");
    reg_write(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_COMMIT, "COMMIT armed for slot 1");
    probe(-1, 40.0, first_edge);

    // the readers reach symbol 6 before the lanes start symbol 5, because the crossing FIFO holds
    // only 32 samples, so holding the stream until 20 cycles into symbol 5 makes 6 late. the
    // writer then still has about one symbol time for symbol 7.
    release_edge = first_edge;
    for (int symbol = 0; symbol < late_symbol - 1; symbol++) begin
      release_edge = release_edge + length_of(symbol);
    end
    release_edge = release_edge + 6 + 20;
    fork
      begin
        wait_smp(release_edge);
        if (beat_index != gap_beat) begin
          fail($sformatf("the writer took %0d beats, not the %0d before the gap", beat_index, gap_beat));
        end
        gap_released = 1'b1;
      end
    join_none
    fork
      begin
        edge_number = first_edge;
        for (int symbol = 1; symbol < symbol_count; symbol++) begin
          edge_number = edge_number + length_of(symbol - 1);
          strobe_accepted(edge_number);
        end
      end
      writes_across_swap();
    join
    late_model = 1;
    sticky_model[1] = 1'b1;
    final_checks(symbol_count - 1, 1'b0);
    if (beat_index != beat_count) begin
      fail($sformatf("the slots took %0d of their %0d beats", beat_index, beat_count));
    end
  endtask

  // beats that slot 0 takes before the first bit of a symbol, the beat shared with it included
  function automatic int beats_before(input int symbol);
    int data_before;
    longint bits_per_symbol;
    data_before = 0;
    for (int index = 0; index < symbol; index++) begin
      if (symbol_info[index][19]) data_before = data_before + 1;
    end
    bits_per_symbol = longint'(12) * longint'(block_value(0, 12'h015) >> 16 & 32'h1FF) * layer_count(block_value(0, 12'h011))
                      * (2 * (longint'(block_value(0, 12'h010) & 32'h3) + 1));
    return int'((data_before * bits_per_symbol + 63) / 64);
  endfunction

  // symbol 6 is late as in burst, and the stream returns shortly before the readers reach symbol 7,
  // so 7 turns late while the gearbox holds its first two beats, and 8 must start from a clean
  // buffer. a core_clk pause in symbol 9 then empties every crossing FIFO. last, the stream stops
  // at the first beat of 11 until 11 is due on the lanes, so the readers reach 12 while the writer
  // is still dropping 11, and 12 is late as well.
  task automatic test_stalls();
    int first_edge;
    int edge_number;
    int release_edge;
    int pause_edge;
    int second_release_edge;
    gap_beat = beats_before(6);
    gap_released = 1'b0;
    symbol_zero[6] = 1'b1;
    symbol_zero[7] = 1'b1;
    pause_sixteenths = 2;
    start_traffic();
    probe(-1, 40.0, first_edge);

    // the readers reach symbol 7 about 360 edges before the lanes start 6. from the release the
    // writer needs about 110 edges to drop the rest of 6, and then spends about 340 edges on the
    // 360 subcarriers below the allocation of 7 with two beats held, so the release comes
    // 650 edges before 6 is due.
    release_edge = first_edge + 6 - 650;
    for (int symbol = 0; symbol < 6; symbol++) begin
      release_edge = release_edge + length_of(symbol);
    end

    // the pause outlasts the 32 words of the FIFO, so symbol 9 runs dry within 48 samples of it.
    // what the core side writes after the pause is the rest of 9, which is discarded, so the
    // strobe for 10 comes 200 samples late.
    pause_edge = first_edge + 6 + 2000;
    for (int symbol = 0; symbol < 9; symbol++) begin
      pause_edge = pause_edge + length_of(symbol);
    end
    starve_symbol = 9;
    starve_earliest = 2000;
    starve_latest = 2048;
    starve_cut = -1;

    // the lanes stay locked, so 11 and 12 are sent as zeros. the writer drops both once the stream
    // returns, 100 samples into 11, and then has about 3,700 samples of time to write 13 in about 2,900.
    second_release_edge = first_edge + 200 + 6 + 100;
    for (int symbol = 0; symbol < 11; symbol++) begin
      second_release_edge = second_release_edge + length_of(symbol);
    end
    symbol_zero[11] = 1'b1;
    symbol_zero[12] = 1'b1;

    fork
      begin
        wait_smp(release_edge);
        if (beat_index != gap_beat) begin
          fail($sformatf("the writer took %0d beats, not the %0d before the gap", beat_index, gap_beat));
        end
        gap_beat = beats_before(11);
        gap_released = 1'b0;
        wait_smp(second_release_edge);
        if (beat_index != gap_beat) begin
          fail($sformatf("the writer took %0d beats, not the %0d before the second gap", beat_index, gap_beat));
        end
        gap_released = 1'b1;
      end
      begin
        wait_smp(pause_edge);
        core_pause_ns = 150.0;
      end
      begin
        edge_number = first_edge;
        for (int symbol = 1; symbol < 14; symbol++) begin
          edge_number = edge_number + length_of(symbol - 1);
          if (symbol == 10) edge_number = edge_number + 200;
          strobe_accepted(edge_number);
        end
      end
    join
    late_model = 4;
    sticky_model[1] = 1'b1;
    final_checks(13, 1'b1);
  endtask

  function automatic int layer_count(input logic [31:0] value);
    if (value[2:0] == 0) return 1;
    if (value[2:0] > 4) return 4;
    return int'(value[2:0]);
  endfunction

  // scan_clk runs both trees in shift mode and every fwd_clk stays low. the state is unknown
  // afterwards, so both resets follow.
  task automatic shift_mode();
    bit core_was_judged;
    core_was_judged = core_judged;
    core_judged = 1'b0;
    lanes_judged = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int step = 0; step < 200; step++) begin
      #(0.25);
      if (fwd_clk !== {LANES{1'b0}}) fail($sformatf("fwd_clk 0x%0h in shift mode", fwd_clk));
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    reset_pulse(1'b1, 1'b1);
    core_judged = core_was_judged;
    lanes_judged = 1'b1;
  endtask

  task automatic test_registers();
    logic [31:0] result;
    logic [31:0] expected;
    logic [11:0] unused [0:9];
    logic [11:0] address;
    logic [31:0] value;
    int polls;

    shift_mode();

    // reset values and unused addresses
    for (int address_index = 12'h000; address_index <= 12'h006; address_index++) begin
      reg_check(address_index, "reset value");
    end
    check_revision("after reset");
    check_block_readback("reset value");
    unused = '{12'h008, 12'h00F, 12'h017, 12'h01F, 12'h030, 12'h0FF, 12'h100, 12'h400, 12'h810, 12'hFFF};
    for (int index = 0; index < 10; index++) begin
      reg_expect(unused[index], 32'h0, "unused address");
      reg_write(unused[index], 32'hFFFF_FFFF);
      reg_expect(unused[index], 32'h0, "unused address after a write");
    end

    // read-back with every bit written, unused bits reading 0
    for (int address_index = 12'h010; address_index <= 12'h02F; address_index++) begin
      address = address_index;
      if (is_shadow(address)) begin
        value = (address == ADDR_LAYERS) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF;
        reg_write(address, value);
        reg_check(address, "shadow read-back of ones");
        reg_write(address, 32'h5A5A_A5A3 ^ address);
        reg_check(address, "shadow read-back of a pattern");
      end
    end

    // read-only registers and the ignored CTRL write of 0
    for (int address_index = 12'h003; address_index <= 12'h006; address_index++) begin
      reg_write(address_index, 32'hFFFF_FFFF);
      reg_check(address_index, "read-only register after a write");
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, "STATUS after clearing nothing");
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL, "CTRL after writing 0");

    // every bit of the write differs from the expected value, so any bit it reaches shows
    reg_write(ADDR_REVISION, ~revision_model());
    check_revision($sformatf("after a write of 0x%08h", ~revision_model()));
    for (int address_index = 12'h000; address_index <= 12'h006; address_index++) begin
      reg_check(address_index, "after a REVISION write");
    end
    check_block_readback("after a REVISION write");

    // a core reset during an acknowledged read
    reg_setup(1'b0, ADDR_LAYERS, 32'h0);
    #(1.0);
    reg_req = 1'b1;
    request_read = 1'b1;
    request_time = $realtime;
    ack_rises = 0;
    request_open = 1'b1;
    wait (reg_ack === 1'b1);
    if (reg_rdata !== shadow_model[1]) fail("LAYERS read before the core reset");
    #(0.2);
    ack_rises = 0;
    reset_pulse(1'b1, 1'b0);
    request_time = $realtime;
    wait (reg_ack === 1'b1);
    request_open = 1'b0;
    if (reg_rdata !== 32'h0) fail($sformatf("request held across a core reset reads 0x%08h, not reg_rdata's reset value", reg_rdata));
    #(0.3);
    reg_req = 1'b0;
    request_fall_time = $realtime;
    check_block_readback("reset value after a core reset");

    // shadow writes while armed, then writes at several offsets after CTRL.enable
    for (int offset = 0; offset < 6; offset++) begin
      if (offset > 0) begin
        reset_pulse(1'b1, 1'b0);
        wait_core(1);
      end
      write_block(0);
      reg_write(ADDR_COMMIT, 32'h1);
      reg_check(ADDR_COMMIT, "COMMIT while armed");
      write_block(1);
      reg_check(ADDR_STATUS, "STATUS after dropped writes");
      check_block_readback("shadow after dropped writes");
      reg_write(ADDR_STATUS, 32'h1);
      reg_check(ADDR_STATUS, "STATUS after clearing shadow_dropped");
      reg_write(ADDR_COMMIT, 32'h1);
      reg_check(ADDR_COMMIT, "COMMIT written while armed");
      stream_open = 1'b1;
      reg_write(ADDR_CTRL, 32'h1);
      #(offset * 0.37 * core_period);
      address = 12'h020 + offset;
      value = block_value(1, address);
      reg_access(1'b1, address, value, result, expected);
      reg_read(address, result);
      if (result === value) begin
        reg_expect(ADDR_STATUS, 32'h0000_0200, "STATUS after a shadow write after the swap");
        shadow_model[address - 12'h010] = value;
      end else if (result === shadow_model[address - 12'h010]) begin
        reg_expect(ADDR_STATUS, 32'h0000_0201, "STATUS after a shadow write dropped at the swap");
        reg_write(ADDR_STATUS, 32'h1);
      end else begin
        fail($sformatf("shadow 0x%03h reads 0x%08h after a write at the swap", address, result));
      end
      polls = 0;
      reg_read(ADDR_COMMIT, result);
      while (result[0]) begin
        polls = polls + 1;
        if (polls > 200) fail("COMMIT still reads 1 long after CTRL.enable");
        reg_read(ADDR_COMMIT, result);
      end
      armed_model = 1'b0;
    end

    // the lanes carry block 0
    measuring = 1'b0;
    run_back_to_back(symbol_count);
    final_checks(symbol_count - 1, 1'b1);
  endtask

  // the read that is in flight when a reset hits. a request still high when a core reset ends
  // is acknowledged without a read, so reg_rdata keeps its reset value.
  task automatic read_in_flight(input logic [11:0] address, input string what);
    logic [31:0] result;
    logic [31:0] expected;
    real start;
    start = $realtime;
    reg_access(1'b0, address, 32'h0, result, expected);
    if (core_fall_time > start && core_fall_time < $realtime - 0.3) expected = 32'h0;
    if (result !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, result, expected));
    end
  endtask

  // a read whose request rises in the first core_clk cycle after the reset ends
  task automatic reset_with_first_access(input bit core, input bit smp);
    logic [31:0] result;
    logic [31:0] expected;
    reg_setup(1'b0, ADDR_LAYERS, 32'h0);
    reset_pulse(core, smp);
    #(0.3);
    reg_handshake(result, expected);
    if (result !== expected) fail($sformatf("read after the reset gives 0x%08h, expected 0x%08h", result, expected));
  endtask

  // mid-symbol, preferably while a beat is taken, with a read in flight. a core reset leaves that
  // request to be acknowledged without a read after the release. an smp reset leaves it alone, and
  // a second read starts in the first cycle after the release.
  task automatic reset_mid_traffic(input bit core, input bit smp, input int latest_edge);
    logic [31:0] result;
    logic [31:0] expected;
    while (!(s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) && smp_edge < latest_edge) begin
      @(posedge core_clk);
    end
    #(0.2);
    if (core) begin
      fork
        read_in_flight(ADDR_LAYERS, "read held across the reset");
        begin
          #(1.0 + 1.5 * core_period);
          reset_pulse(core, smp);
        end
      join
    end else begin
      fork
        begin
          read_in_flight(ADDR_LAYERS, "read during an smp reset");
          reg_setup(1'b0, ADDR_LAYERS, 32'h0);
          wait (smp_rst_n === 1'b0);
          wait (smp_rst_n === 1'b1);
          #(0.3);
          reg_handshake(result, expected);
          if (result !== expected) fail($sformatf("read after the smp reset gives 0x%08h", result));
        end
        begin
          #(1.0 + 1.5 * core_period);
          fork
            reset_pulse(core, smp);
            strobe_at(smp_edge + 6);
          join
        end
      join
    end
  endtask

  // after a core reset, alone or with the smp reset, the host starts again and symbol 0 comes first
  task automatic core_reset_trial(input bit smp_too);
    int edge_number;
    pause_sixteenths = 0;
    start_traffic();
    probe(-1, 40.0, edge_number);
    wait_smp(edge_number + 1000);
    if (smp_too) begin
      while (!(s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) && smp_edge < edge_number + length_of(0) - 500) begin
        @(posedge core_clk);
      end
      #(0.2);
      reset_with_first_access(1'b1, 1'b1);
    end else begin
      reset_mid_traffic(1'b1, 1'b0, edge_number + length_of(0) - 500);
    end
    for (int count = 0; count < 3; count++) begin
      strobe_at(smp_edge + 40);
    end
    start_traffic(smp_too ? 7 : 5);
    run_back_to_back(2);
    final_checks(1, 1'b1);
  endtask

  // Both resets, with smp_rst_n held until the writer has had time to finish symbol 0 of the
  // armed slot. The host starts in the first cycle after core_rst_n rises, so CTRL is written
  // while smp_rst_n is low, and strobe n must still carry symbol n.
  task automatic ctrl_in_smp_reset();
    fork
      begin
        core_reset_falls();
        smp_reset_falls();
        #(41.0);
        core_reset_rises();
        wait (enabled_model === 1'b1);
        #(SMP_HOLD_NS);
        smp_rst_n = 1'b1;
      end
      begin
        #(41.0 + core_period);
        start_traffic();
        if (smp_rst_n !== 1'b0) fail("bench: smp_rst_n rose before the traffic was started");
      end
    join
    run_back_to_back(2);
    final_checks(1, 1'b1);
    $display("- CTRL written while smp_rst_n was low: symbols 0 and 1 on every lane");
  endtask

  // The core reset alone, both resets together, and CTRL within both share one run, so that the
  // bench stays within twelve runs. Both pins restart the block in between, as at power-up.
  task automatic test_reset_core();
    core_reset_trial(1'b0);
    reset_pulse(1'b1, 1'b1);
    wait_core(1);
    core_reset_trial(1'b1);
    ctrl_in_smp_reset();
  endtask

  // after an smp reset alone the lanes restart on a whole symbol and then follow in order
  // after an smp reset alone every lane stays idle until a core reset, and after the core reset
  // and CTRL strobe n carries symbol n again
  task automatic test_reset_smp();
    int edge_number;
    pause_sixteenths = 0;
    start_traffic();
    probe(-1, 40.0, edge_number);
    wait_smp(edge_number + 1000);
    reset_mid_traffic(1'b0, 1'b1, edge_number + length_of(0) - 500);
    strobe_at(smp_edge + 40);
    strobe_at(smp_edge + length_of(1));
    reg_check(ADDR_STATUS, "STATUS after an smp reset alone");
    reg_check(ADDR_EARLY, "EARLY_COUNT after strobes held off by STATUS.smp_reset");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT after strobes held off by STATUS.smp_reset");
    reset_with_first_access(1'b1, 1'b0);
    start_traffic();
    run_back_to_back(2);
    final_checks(1, 1'b1);
  endtask

  // resets stepped across a register handshake and across a strobe
  task automatic test_reset_sweep();
    int edge_number;
    int strobe_edge;
    real offset;
    pause_sixteenths = 0;

    // core resets at each half cycle of a read, then smp resets
    for (int step = 0; step < 18; step++) begin
      bit core;
      core = step < 14;
      reg_write(ADDR_LAYERS, 32'h3);
      offset = core ? (step - 1) * 0.5 * core_period : (step - 14) * 0.25 * smp_period;
      fork
        read_in_flight(ADDR_LAYERS, "read with a reset stepped across it");
        begin
          #(1.0 + offset);
          reset_pulse(core, !core);
        end
      join
      reg_check(ADDR_LAYERS, "LAYERS after the reset");
    end

    // smp resets stepped across one smp_clk period around a strobe. each sets STATUS.smp_reset,
    // as the last reads' smp resets did, so a core reset comes first and after each step.
    reg_check(ADDR_STATUS, "STATUS after smp resets across a read");
    reset_pulse(1'b1, 1'b0);
    for (int step = 0; step < 5; step++) begin
      start_traffic();
      probe(-1, 40.0, edge_number);
      strobe_edge = edge_number + 600;
      offset = (step * 0.22 - 0.45) * smp_period;
      fork
        strobe_at(strobe_edge);
        begin
          if (offset < 0.0) begin
            wait_smp(strobe_edge - 1);
            #(smp_period + offset);
          end else begin
            wait_smp(strobe_edge);
            #(offset);
          end
          reset_pulse(1'b0, 1'b1);
        end
      join
      reg_check(ADDR_LAYERS, "read after an smp reset at a strobe");
      strobe_at(smp_edge + 40);
      reg_check(ADDR_EARLY, "EARLY_COUNT after an smp reset at a strobe");
      reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT after an smp reset at a strobe");
      reg_check(ADDR_STATUS, "STATUS after an smp reset at a strobe");
      reset_pulse(1'b1, 1'b0);
    end

    // core resets stepped across one core_clk period around a strobe, the first in traffic
    start_traffic();
    probe(-1, 40.0, edge_number);
    for (int step = 0; step < 4; step++) begin
      strobe_edge = smp_edge + 300;
      offset = (step - 1.5) * 0.25 * core_period;
      fork
        strobe_at(strobe_edge);
        begin
          wait_smp(strobe_edge - 1);
          #(smp_period + offset);
          reset_with_first_access(1'b1, 1'b0);
        end
      join
      for (int probe_count = 0; probe_count < 6; probe_count++) begin
        strobe_at(smp_edge + 40);
      end
    end
    final_checks(-1, 1'b1);
  endtask

  function automatic string symbol_name(input int symbol);
    return $sformatf("symbol %0d (slot %0d, l %0d)", symbol, symbol / 14, symbol % 14);
  endfunction

  // the lowest symbol of the case whose first sample is on every lane now, or -1
  function automatic int symbol_on_lanes();
    bit match;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      match = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_data[lane] !== expected_sample(lane, symbol_offset[symbol])) match = 1'b0;
      end
      if (match) return symbol;
    end
    return -1;
  endfunction

  // The lane checker samples 0.3 ns after each edge. These watchers sample 0.2 ns after it, so
  // that a run's own failure is reported ahead of the checker's sample mismatch.

  task automatic watch_first_sample(input int strobe_edge, input int symbol, input int number);
    int seen;
    wait_smp(strobe_edge + 6);
    #(0.2);
    seen = symbol_on_lanes();
    if (seen != symbol) begin
      fail($sformatf("strobe %0d carries %s, not %s", number, seen < 0 ? "no symbol of the case" : symbol_name(seen),
                     symbol_name(symbol)));
    end
  endtask

  task automatic watch_no_frame(input int strobe_edge, input int length, input string what);
    wait_smp(strobe_edge + 7);
    while (smp_edge < strobe_edge + 6 + length) begin
      #(0.2);
      if (lane_frame !== '0) begin
        fail($sformatf("%s: the strobe %0d edges after the first accepted one started a symbol, so the first carried a symbol shorter than symbol 0 (%0d samples)",
                       what, smp_edge - strobe_edge - 6, length));
      end
      @(posedge smp_clk);
    end
  endtask

  task automatic watch_no_dry(input int strobe_edge, input int symbol);
    int position;
    wait_smp(strobe_edge + 6);
    while (smp_edge < strobe_edge + 6 + length_of(symbol)) begin
      #(0.2);
      position = smp_edge - strobe_edge - 6;
      if (lane_data === '0 && !starve_expected_zero(symbol, position)) begin
        fail($sformatf("%s, whose strobe was accepted, is zero on every lane from sample %0d of %0d",
                       symbol_name(symbol), position, length_of(symbol)));
      end
      @(posedge smp_clk);
    end
  endtask

  // CTRL near a reset's end

  // The slots are idle, so symbols are known by length alone. A strobe 4,400 edges after the
  // first accepted one is early against symbol 0 and starts a symbol after any other.
  task automatic first_strobe_long(input string what);
    int edge_number;
    probe(-1, 60.0, edge_number);
    fork
      watch_no_frame(edge_number, length_of(0), what);
    join_none
    strobe_early(edge_number + 4400);
    wait_lanes_idle();
    reg_check(ADDR_EARLY, {what, ": EARLY_COUNT"});
    reg_check(ADDR_UNDERRUN, {what, ": UNDERRUN_COUNT"});
    $display("- %s: the first accepted strobe carried symbol 0", what);
  endtask

  // A request that rises from 0.8 ns before core_rst_n's release to 2.7 ns after it may be
  // acknowledged without an access. CTRL is then written again, so that the strobes judge only a
  // write that took place.
  task automatic ctrl_near_core_release(input real offset);
    logic [31:0] result;
    logic [31:0] expected;
    string what;
    @(posedge core_clk);
    #(0.2);
    core_reset_falls();
    reg_setup(1'b1, ADDR_CTRL, 32'h1);
    if (offset < 0.0) begin
      #(41.0 + offset);
      fork
        reg_handshake(result, expected);
        begin
          #(-offset);
          core_reset_rises();
        end
      join
    end else begin
      #(41.0);
      core_reset_rises();
      #(offset);
      reg_handshake(result, expected);
    end
    what = $sformatf("CTRL requested %0.1f ns %s core_rst_n rose", offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after");
    reg_read(ADDR_CTRL, result);
    if (result === 32'h0 && offset <= 2.7) begin
      $display("- %s: acknowledged without an access, so CTRL is written again", what);
      reg_write(ADDR_CTRL, 32'h1);
    end else if (result !== 32'h1) begin
      fail($sformatf("%s: CTRL reads 0x%08h after the write", what, result));
    end
    enabled_model = 1'b1;
    first_strobe_long(what);
  endtask

  // both resets together, and smp_rst_n held 200 ns longer
  task automatic ctrl_before_smp_release(input int phase_ps, input real lead);
    logic [31:0] result;
    logic [31:0] expected;
    set_core_phase(phase_ps);
    @(posedge smp_clk);
    #(0.3);
    core_reset_falls();
    smp_reset_falls();
    #(41.0);
    core_reset_rises();
    #(200.0);
    reg_setup(1'b1, ADDR_CTRL, 32'h1);
    #(1.0);
    fork
      reg_handshake(result, expected);
      begin
        #(lead);
        smp_rst_n = 1'b1;
      end
    join
    enabled_model = 1'b1;
    first_strobe_long($sformatf("CTRL requested %0.1f ns before smp_rst_n rose, core_clk phase %0d ps", lead, phase_ps));
  endtask

  task automatic test_ctrl_restart();
    int period_ps;
    pause_sixteenths = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      symbol_zero[symbol] = 1'b1;
    end
    for (int step = 0; step < 5; step++) begin
      ctrl_near_core_release(-0.6 + 0.3 * step);
    end
    ctrl_near_core_release(3.0);
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    for (int phase = 0; phase < 2; phase++) begin
      for (int step = 0; step < 3; step++) begin
        ctrl_before_smp_release(phase * period_ps / 2, 0.5 + step);
      end
    end
  endtask

  // Symbols 0 to 3 back to back, and then, with the lanes idle, 12 strobes two edges apart. The
  // first is accepted and the other 11 are early, so the channels owe 11 skips. The writer takes
  // 6,336 core_clk cycles for each armed symbol, and the strobes resume once POSITION has stood
  // still for 24,000 cycles, when every channel holds its next symbol.
  task automatic test_skip_count();
    logic [31:0] result;
    logic [31:0] previous;
    int edge_number;
    int first_edge;
    int still;
    int polls;
    pause_sixteenths = 0;
    start_traffic();
    write_block(1);
    reg_write(ADDR_COMMIT, 32'h1);
    probe(-1, 40.0, edge_number);
    for (int symbol = 1; symbol < 4; symbol++) begin
      edge_number = edge_number + length_of(symbol - 1);
      strobe_accepted(edge_number);
    end

    // the burst, after symbol 3 has left
    edge_number = edge_number + length_of(3) + 40;
    strobe_accepted(edge_number);
    for (int count = 1; count < 12; count++) begin
      expect_early();
      strobe_at(edge_number + 2 * count);
    end

    // wait for the writer to stop
    still = 0;
    polls = 0;
    previous = '1;
    while (still < 12) begin
      wait_core(2000);
      reg_read(ADDR_POSITION, result);
      still = (result == previous) ? still + 1 : 0;
      previous = result;
      polls = polls + 1;
      if (polls > 100) fail("bench: POSITION still moving 200,000 core_clk cycles after the burst");
    end
    $display("- strobes resume with POSITION at slot %0d symbol %0d", result[6:0], result[11:8]);

    // strobes 16 to 18 one symbol length apart
    edge_number = smp_edge + 40;
    first_edge = edge_number;
    fork
      watch_first_sample(first_edge, 16, 16);
    join_none
    for (int symbol = 16; symbol < 19; symbol++) begin
      strobe_accepted(edge_number);
      edge_number = edge_number + length_of(symbol);
    end
    wait_lanes_idle();
    reg_check(ADDR_EARLY, "EARLY_COUNT");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT");
  endtask

  // After the acknowledge of a LAYERS write the host puts a CTRL write on the bus with reg_req
  // still high, and a core reset comes 2 ns later. reg_req falls 20 ns after the release. The CTRL
  // write was never requested, so CTRL reads 0, and reg_ack rises and falls for the held request.
  task automatic held_request_trial(input real offset);
    logic [31:0] result;
    int cycles;
    real release_time;
    @(posedge core_clk);
    #(offset);
    reg_setup(1'b1, ADDR_LAYERS, 32'h3);
    #(1.5);
    request_read = 1'b0;
    request_time = $realtime;
    ack_rises = 0;
    request_open = 1'b1;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    request_open = 1'b0;
    shadow_model[ADDR_LAYERS - 12'h010] = 32'h3;

    // next access on the bus, then the reset
    reg_wr = 1'b1;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'h1;
    #(2.0);
    core_reset_falls();
    #(41.0);
    core_reset_rises();
    release_time = $realtime;

    // the held request is acknowledged and released
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 20) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (reg_ack !== 1'b1) begin
      fail("no reg_ack within 20 core_clk cycles of the core reset's end for a request held high across it");
    end
    #(release_time + 20.0 - $realtime);
    reg_req = 1'b0;
    request_fall_time = $realtime;
    wait (reg_ack === 1'b0);
    reg_addr = ~reg_addr;
    reg_wdata = ~reg_wdata;

    reg_read(ADDR_CTRL, result);
    if (result !== 32'h0) begin
      fail($sformatf("CTRL reads 0x%08h after a core reset across a held request with a CTRL write on the bus, so a write took place that no request asked for",
                     result));
    end
    reg_check(ADDR_STATUS, "STATUS after the held request");
    reg_check(ADDR_LAYERS, "LAYERS after the held request");
    $display("- reset %0.3f ns after a core_clk edge: reg_ack %0d cycles after the release, CTRL 0", offset, cycles);
  endtask

  task automatic test_held_request();
    for (int step = 0; step < 4; step++) begin
      held_request_trial(0.1 + step * 0.25 * core_period);
    end
  endtask

  // Slot 0 carries 256QAM on four layers over 264 resource blocks with DMRS on symbol 8 only, and
  // the stream offers a beat in one cycle of 16, so symbol 2 is far from written while symbol 0
  // leaves. An early strobe 96 edges after symbol 0's drops symbol 1, and the stream then pauses
  // for 18 us. Symbol 0 must still leave whole.
  task automatic test_early_flush();
    int edge_number;
    pause_sixteenths = 15;
    start_traffic();
    probe(-1, 150.0, edge_number);
    fork
      watch_no_dry(edge_number, 0);
    join_none
    strobe_early(edge_number + 96);
    @(posedge core_clk);
    #(0.5);
    gap_beat = beat_index + (s_axis_tvalid === 1'b1 ? 1 : 0);
    gap_released = 1'b0;
    #(18000.0);
    gap_released = 1'b1;
    wait_lanes_idle();
    reg_check(ADDR_EARLY, "EARLY_COUNT");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT");
    $display("- symbol 0 left whole on every lane, the stream paused at beat %0d", gap_beat);
  endtask


  // A strobe two edges after an empty one meets every lane ready at the edge on which the
  // channels' first words of symbol 3 reach their FIFO heads, 7,689 edges after symbol 1's strobe
  // in this case. The empty strobe's skip reaches the channels only after that decision.
  localparam int SKIP_READY_EDGE = 7689;

  // symbols that a run saw sent as zeros
  int late_seen = 0;

  // a strobe that starts a symbol must carry its own, or zeros if it is late and not right after the skip
  task automatic watch_own_symbol(input int strobe_edge, input int number);
    int seen;
    wait_smp(strobe_edge + 6);
    #(0.2);
    if (lane_frame !== '0) begin
      seen = symbol_on_lanes();
      if (seen != number && lane_data === '0 && number > 4) begin
        late_seen = late_seen + 1;
      end else if (seen != number) begin
        fail($sformatf("strobe %0d starts %s, not %s", number, seen < 0 ? "no symbol of the case" : symbol_name(seen),
                       symbol_name(number)));
      end
    end
  endtask

  task automatic test_skip_then_ready();
    int edge_number;
    int strobe_edge;
    pause_sixteenths = 0;
    start_traffic();
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    strobe_early(edge_number + 100);
    wait_lanes_idle();

    // strobes 3 and 4, then 5 and 6 a length apart, each idle or carrying its own symbol
    lanes_judged = 1'b0;
    strobe_edge = edge_number + SKIP_READY_EDGE - 2;
    for (int number = 3; number < 7; number++) begin
      fork
        watch_own_symbol(strobe_edge, number);
      join_none
      strobe_at(strobe_edge);
      strobe_edge = strobe_edge + (number == 3 ? 2 : length_of(number));
    end
    wait_smp(strobe_edge + 6);
    check_late_seen("strobes 3 to 6");
    $display("- strobes 3 to 6 were idle or carried their own symbols, %0d of them as zeros", late_seen);
  endtask

  // Every lane first shows symbol 3 ready this many edges after strobe 1 in empty_then_ready. The
  // bench may not read the lane flops in the sign-off builds, so the edge is fixed here, and the
  // probe build checks it against them.
  localparam int EMPTY_READY_EDGE = 7689;
  int ready_seen_edge = -1;

  // Strobe n carries symbol n or is idle. With the lanes locked the readers can run ahead of the
  // writer, so symbol n may also be late and sent as zeros, but not on the strobe right after a
  // skip, where the lane heads hold only the symbol that the skip drops. A strobe that starts a
  // symbol is handed to the lane checker, and an idle one is counted as empty.
  task automatic expect_own_or_idle(input int edge_number, input bit late_allowed);
    int number;
    int seen;
    number = strobe_number;
    wait_smp(edge_number + 6);
    #(0.2);
    if (lane_frame === '0) begin
      expect_empty();
      $display("- strobe %0d at edge %0d was empty", number, edge_number);
      return;
    end
    seen = symbol_on_lanes();
    if (seen != symbol_base + number && lane_data === '0 && late_allowed) begin
      symbol_zero[symbol_base + number] = 1'b1;
      late_seen = late_seen + 1;
      expect_accepted(edge_number);
      $display("- strobe %0d at edge %0d carried %s as zeros", number, edge_number, symbol_name(symbol_base + number));
      return;
    end
    if (seen != symbol_base + number) begin
      fail($sformatf("strobe %0d carries %s, not %s", number,
                     lane_data === '0 ? "zeros with the frame bit" : seen < 0 ? "no symbol of the case" : symbol_name(seen),
                     symbol_name(symbol_base + number)));
      return;
    end
    expect_accepted(edge_number);
    $display("- strobe %0d at edge %0d carried %s", number, edge_number, symbol_name(seen));
  endtask

  // Every symbol seen as zeros must count as late. A late symbol that a skip drops also counts, so
  // the register may read more.
  task automatic check_late_seen(input string what);
    logic [31:0] result;
    wait_lanes_idle();
    reg_read(ADDR_LATE, result);
    if (result < late_seen) begin
      fail($sformatf("%s: LATE_COUNT reads %0d, but %0d symbols were sent as zeros", what, result, late_seen));
    end
  endtask

  task automatic finish_own_or_idle();
    check_late_seen("end of run");
    reg_check(ADDR_EARLY, "EARLY_COUNT");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT");
  endtask

  // Symbols 0 to 3 one length apart, then a strobe two edges before the front end's own one. It
  // is early against symbol 3 and drops symbol 4, so the own strobe must carry symbol 5 or be idle.
  // Two symbols may be dropped, so the next strobe allows three lengths.
  task automatic test_early_before_own();
    int edge_number;
    pause_sixteenths = 0;
    start_traffic();
    probe(-1, 40.0, edge_number);
    for (int symbol = 1; symbol < 4; symbol++) begin
      edge_number = edge_number + length_of(symbol - 1);
      strobe_accepted(edge_number);
    end
    edge_number = edge_number + length_of(3);
    strobe_early(edge_number - 2);
    strobe_at(edge_number);
    expect_own_or_idle(edge_number, 1'b0);
    edge_number = edge_number + 3 * length_of(5);
    for (int number = 6; number < 10; number++) begin
      strobe_at(edge_number);
      if (number < 8) begin
        expect_own_or_idle(edge_number, 1'b1);
      end else begin
        expect_accepted(edge_number);
      end
      edge_number = edge_number + length_of(number);
    end
    finish_own_or_idle();
  endtask

  // Symbols 0 and 1, then an early strobe 100 edges into symbol 1, which drops symbol 2. With the
  // lanes idle, strobe 3 comes on the last edge before every lane shows symbol 3 ready, so it is
  // empty and drops symbol 3, and strobe 4 comes on the next edge. Strobe 4 must carry symbol 4
  // or be idle, and the next strobe allows three lengths.
  task automatic test_empty_then_ready();
    int edge_number;
    int ready_edge;
    pause_sixteenths = 0;
    start_traffic();
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    strobe_early(edge_number + 100);
    wait_lanes_idle();
    ready_seen_edge = -1;

    ready_edge = edge_number + EMPTY_READY_EDGE;
    expect_empty();
    strobe_run(ready_edge - 1, 2);
    expect_own_or_idle(ready_edge, 1'b0);
`ifdef ULTX_BENCH_PROBES
    if (ready_seen_edge != ready_edge) begin
      fail($sformatf("bench: every lane first showed ready %0d edges after strobe 1, not %0d",
                     ready_seen_edge - edge_number, EMPTY_READY_EDGE));
    end
`endif
    edge_number = ready_edge + 3 * length_of(4);
    for (int number = 5; number < 9; number++) begin
      strobe_at(edge_number);
      if (number < 7) begin
        expect_own_or_idle(edge_number, 1'b1);
      end else begin
        expect_accepted(edge_number);
      end
      edge_number = edge_number + length_of(number);
    end
    finish_own_or_idle();
  endtask

`ifdef ULTX_BENCH_PROBES
  // first edge after which every lane shows ready
  logic ready_seen_previous;
  always @(negedge smp_clk) begin
    if ((&dut.lane_ready) === 1'b1 && ready_seen_previous !== 1'b1 && ready_seen_edge < 0) ready_seen_edge = smp_edge;
    ready_seen_previous = &dut.lane_ready;
  end

  // lane transmitter events of channel 0 in skip_then_ready
  logic skip_ready_previous;
  bit head_first_reported = 1'b0;
  always @(negedge smp_clk) begin
    if (test_name == "skip_then_ready" && smp_rst_n === 1'b1) begin
      if (dut.u_chan0.u_lane_tx.start === 1'b1) $display("- edge %0d: channel 0 starts a symbol, first word at the head %b", smp_edge, dut.u_chan0.u_lane_tx.first_ready);
      if (dut.u_chan0.u_lane_tx.drop_symbol === 1'b1) $display("- edge %0d: channel 0 drops a symbol", smp_edge);
      if (dut.u_chan0.u_lane_tx.sending === 1'b1 && dut.u_chan0.u_lane_tx.first_ready === 1'b1 && !head_first_reported) begin
        $display("- edge %0d: channel 0 holds a first word at its FIFO head while sending", smp_edge);
        head_first_reported = 1'b1;
      end
      if (dut.u_chan0.u_lane_tx.lane_ready === 1'b1 && skip_ready_previous !== 1'b1) $display("- edge %0d: channel 0 shows ready", smp_edge);
      skip_ready_previous = dut.u_chan0.u_lane_tx.lane_ready;
    end
  end
`endif

`ifdef ULTX_BENCH_FORCE
  // The restart run forces signals inside the channels, which neither the netlists nor the
  // flattened mutant designs keep, so it is built only with ULTX_BENCH_FORCE and stays out of the
  // sign-off benches. Channel 2 is the late one and channel 0 the reference.

  // edges seen inside the channels, sampled between clock edges
  int boundary_edges [$];
  bit boundary_next = 1'b0;
  int write_release_edge;
  int late_write_release_edge;
  int smp_release_edge;
  int late_smp_release_edge;
  int head_edge;
  int ready_edge;
  logic write_previous;
  logic late_write_previous;
  logic smp_previous;
  logic late_smp_previous;
  logic [5:0] gray_previous;
  logic ready_previous;

  // the first sample of a symbol is written at the next core_clk edge
  always @(posedge core_clk) begin
    if (boundary_next) begin
      boundary_edges.push_back(core_edge);
    end
  end

  always @(negedge core_clk) begin
    boundary_next = dut.u_chan0.symbol_start === 1'b1;
    if (dut.u_chan0.write_rst_sync_n === 1'b1 && write_previous !== 1'b1) write_release_edge = core_edge + 1;
    if (dut.u_chan2.write_rst_sync_n === 1'b1 && late_write_previous !== 1'b1) late_write_release_edge = core_edge + 1;
    write_previous = dut.u_chan0.write_rst_sync_n;
    late_write_previous = dut.u_chan2.write_rst_sync_n;
  end

  always @(negedge smp_clk) begin
    if (dut.u_chan0.smp_rst_sync_n === 1'b1 && smp_previous !== 1'b1) smp_release_edge = smp_edge + 1;
    if (dut.u_chan2.smp_rst_sync_n === 1'b1 && late_smp_previous !== 1'b1) late_smp_release_edge = smp_edge + 1;
    if (dut.u_chan0.smp_rst_sync_n !== 1'b1) begin
      head_edge = -1;
      ready_edge = -1;
    end else begin
      if (head_edge < 0 && dut.u_chan0.u_fifo.write_gray_sync !== gray_previous) head_edge = smp_edge;
      if (ready_edge < 0 && dut.u_chan0.lane_ready === 1'b1 && ready_previous !== 1'b1) ready_edge = smp_edge;
    end
    smp_previous = dut.u_chan0.smp_rst_sync_n;
    late_smp_previous = dut.u_chan2.smp_rst_sync_n;
    gray_previous = dut.u_chan0.u_fifo.write_gray_sync;
    ready_previous = dut.u_chan0.lane_ready;
  end

  // read control decisions and the top's own release from the smp_clk reset
  int decision_edges [$];
  int mark_edges [$];
  int top_release_edge;
  logic [1:0] decision_previous;
  logic top_previous;

  always @(negedge core_clk) begin
    if (dut.u_read_control.decision_symbol !== decision_previous) decision_edges.push_back(core_edge);
    if (dut.u_chan0.gin_first === 1'b1 && dut.u_chan0.gin_valid === 1'b0) mark_edges.push_back(core_edge + 1);
    if (dut.smp_reset_core_n === 1'b1 && top_previous !== 1'b1) top_release_edge = core_edge + 1;
    decision_previous = dut.u_read_control.decision_symbol;
    top_previous = dut.smp_reset_core_n;
  end

  // channel 2's write reset leaves the given number of core_clk edges after channel 0's
  task automatic hold_write_reset(input int edges = 1);
    force dut.u_chan2.write_rst_sync_n = 1'b0;
    wait (dut.u_chan0.write_rst_sync_n === 1'b0);
    wait (dut.u_chan0.write_rst_sync_n === 1'b1);
    repeat (edges) @(posedge core_clk);
    #(0.1);
    release dut.u_chan2.write_rst_sync_n;
  endtask

  task automatic hold_smp_reset();
    force dut.u_chan2.smp_rst_sync_n = 1'b0;
    wait (dut.u_chan0.smp_rst_sync_n === 1'b0);
    wait (dut.u_chan0.smp_rst_sync_n === 1'b1);
    @(posedge smp_clk);
    #(0.1);
    release dut.u_chan2.smp_rst_sync_n;
  endtask

  // Both pins fall, core_rst_n rises and traffic starts, and smp_rst_n rises about 7.5 us later,
  // when the writer has finished symbol 0, with channel 2's write side or smp side one edge late. The readers start no symbol until both resets
  // have been released for four edges, so nothing reaches channel 0's output before the release,
  // and the first accepted strobe carries symbol 0 on every lane.
  task automatic restart_trial(input bit smp_side);
    int edge_number;
    string side;

    @(posedge core_clk);
    #(0.2);
    core_reset_falls();
    smp_reset_falls();
    #(41.0 - 0.2);
    @(posedge core_clk);
    #(0.2);
    core_reset_rises();
    start_traffic();
    boundary_edges.delete();
    decision_edges.delete();

    fork
      if (smp_side) hold_smp_reset();
      else hold_write_reset();
      begin
        wait_core(8000);
        if (boundary_edges.size() != 0) fail("a symbol reached channel 0's output while smp_rst_n was held");
        if (decision_edges.size() != 0) fail("the read control decided a symbol while smp_rst_n was held");
        #(0.3);
        smp_rst_n = 1'b1;
      end
    join
    wait_core(8);

    if (!smp_side && late_write_release_edge != write_release_edge + 1) fail("bench: channel 2's write reset was not held one edge");
    if (smp_side && late_smp_release_edge != smp_release_edge + 1) fail("bench: channel 2's smp reset was not held one edge");

    probe(-1, 60.0, edge_number);
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    wait_lanes_idle();
    side = smp_side ? "smp" : "write";
    $display("- smp_rst_n released after core_rst_n and CTRL, %s side of channel 2 one edge late: symbols 0 and 1 on every lane", side);
    reg_check(ADDR_STATUS, "STATUS after the restart");
    reg_check(ADDR_UNDERRUN, "UNDERRUN_COUNT after the restart");
  endtask

  // As above with channel 2's write side ten edges late. The first decision after the top's release
  // from the smp_clk reset must come at least four edges after it, and its mark must reach every
  // channel.
  task automatic restart_skew(output int nearest);
    int edge_number;

    @(posedge core_clk);
    #(0.2);
    core_reset_falls();
    smp_reset_falls();
    #(41.0 - 0.2);
    @(posedge core_clk);
    #(0.2);
    core_reset_rises();
    start_traffic();
    decision_edges.delete();
    mark_edges.delete();

    fork
      hold_write_reset(10);
      begin
        wait_core(8000);
        #(0.3);
        smp_rst_n = 1'b1;
      end
    join
    wait_core(8);
    probe(-1, 60.0, edge_number);
    nearest = 1 << 30;
    foreach (decision_edges[index]) begin
      if (decision_edges[index] - top_release_edge < nearest) nearest = decision_edges[index] - top_release_edge;
    end
    foreach (mark_edges[index]) begin
      if (mark_edges[index] >= top_release_edge) begin
        $display("- write side of channel 2 released ten edges after channel 0, the first decision %0d and the mark at the channels' pins %0d edges after the top's release",
                 nearest, mark_edges[index] - top_release_edge);
        break;
      end
    end
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    wait_lanes_idle();
  endtask

  // a core reset alone with channel 2's write side or smp side one edge late, then strobe n
  // carries symbol n on every lane
  task automatic restart_core(input bit smp_side);
    string side;
    fork
      if (smp_side) hold_smp_reset();
      else hold_write_reset();
      reset_pulse(1'b1, 1'b0);
    join
    start_traffic();
    run_back_to_back(2);
    wait_lanes_idle();
    side = smp_side ? "smp" : "write";
    $display("- core reset with the %s side of channel 2 one edge late: symbols 0 and 1 on every lane", side);
  endtask

  // Channel 2 sees its first FIFO words one smp_clk edge after the others, and the first strobe
  // comes on the edge at which only the other three are ready. It must find no symbol, and the
  // next one must start symbol 0 on every lane.
  task automatic restart_head(input int head_to_ready);
    int edge_number;
    logic [5:0] late_gray;
    force dut.u_chan2.u_fifo.write_gray_sync = 6'd0;
    reset_pulse(1'b1, 1'b0);
    start_traffic();
    while (head_edge < 0) @(posedge smp_clk);
    wait_smp(head_edge + 1);
    #(0.1);
    release dut.u_chan2.u_fifo.write_gray_sync;
    edge_number = head_edge + head_to_ready;
    fork
      strobe_at(edge_number);
      begin
        wait_smp(edge_number);
        #(0.5 * smp_period);
        if (dut.lane_ready !== 4'b1011) begin
          fail($sformatf("bench: the first strobe met lane_ready %b, not channel 2 alone behind", dut.lane_ready));
        end
      end
    join
    probe(-1, 40.0, edge_number);
    edge_number = edge_number + length_of(0);
    strobe_accepted(edge_number);
    wait_lanes_idle();
    $display("- first strobe with channel 2's head flag one edge late: no symbol, then symbols 0 and 1 on every lane");
  endtask

  task automatic test_restart();
    int seen;
    int head_to_ready;
    pause_sixteenths = 0;

    // core resets, which also give the head-to-ready delay of an unforced channel
    restart_core(1'b0);
    head_to_ready = ready_edge - head_edge;
    restart_core(1'b1);
    restart_head(head_to_ready);

    // smp_rst_n released after core_rst_n and CTRL
    restart_trial(1'b0);
    restart_trial(1'b1);

    // channel 2 ten edges behind, and no decision before the restart is armed
    restart_skew(seen);
    if (seen < 4) fail($sformatf("the read control decided a symbol %0d edges after the top's release, before the restart was armed", seen));
    final_checks(-1, 1'b0);
  endtask
`endif

  // main

  initial begin
    real watchdog_us;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'h0;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    core_release_time = 0.0;
    core_fall_time = 0.0;
    clear_core_model();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("metal_revision=%d", metal_revision));
    void'($value$plusargs("base_revision=%d", base_revision));
    if (metal_revision < 0 || metal_revision > 255 || base_revision < 0 || base_revision > 255) begin
      fail($sformatf("bench: revisions %0d and %0d do not fit in 8 bits", base_revision, metal_revision));
    end
    case (test_name)
      "reset_core", "reset_smp", "reset_sweep", "smp_reset": load_case("resets");
      "restart": load_case("restart");
      "ratio": load_case("restart");
      "stalls": load_case("burst");
      "drain": load_case("strobes");
      "ctrl_restart": load_case("restart");
      "skip_count": load_case("burst");
      "held_request": load_case("resets");
      "early_flush": load_case("flush");
      "skip_then_ready": load_case("strobes");
      "early_before_own": load_case("strobes");
      "empty_then_ready": load_case("strobes");
      default: load_case(test_name);
    endcase
    watchdog_us = (test_name == "restart") ? 1000.0 : 400.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
      end
    join_none

    #(0.001);
    power_up();
    wait_core(1);

    case (test_name)
      "workload": test_workload();
      "qpsk": test_symbols(symbol_count, 4, -1, 0);
      "qam16": test_symbols(symbol_count, 4, 2, -1);
      "qam64": test_symbols(symbol_count, 4, -1, -1);
      "strobes": test_strobes();
      "burst": test_burst();
      "stalls": test_stalls();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_smp": test_reset_smp();
      "reset_sweep": test_reset_sweep();
      "smp_reset": test_smp_reset();
      "ratio": test_ratio();
      "drain": test_drain();
      "ctrl_restart": test_ctrl_restart();
      "skip_count": test_skip_count();
      "held_request": test_held_request();
      "early_flush": test_early_flush();
      "skip_then_ready": test_skip_then_ready();
      "early_before_own": test_early_before_own();
      "empty_then_ready": test_empty_then_ready();
`ifdef ULTX_BENCH_FORCE
      "restart": test_restart();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

`ifdef ULTX_BENCH_PROBES
  // slot settings against the gearbox
  // The functional constraints give the gearbox's slot sizes two cycles from the
  // settings, so the gearbox may begin a symbol no sooner than six core_clk edges
  // after the settings change. The probe reads names inside the top, which the
  // flattened mutant designs and the netlists do not keep, so it is built only
  // with ULTX_BENCH_PROBES.
  logic [13:0] settings_previous;
  int settings_age = 6;
  always @(posedge core_clk) begin
    if ({dut.n_rb, dut.layers, dut.modulation} !== settings_previous) begin
      settings_age = 1;
    end else if (settings_age < 6) begin
      settings_age++;
    end
    settings_previous = {dut.n_rb, dut.layers, dut.modulation};
    if (dut.u_frontend.u_gearbox.begin_symbol === 1'b1 && settings_age < 6) begin
      fail($sformatf("gearbox begins a symbol %0d core_clk edges after the slot settings changed", settings_age));
    end
  end
`endif

endmodule
