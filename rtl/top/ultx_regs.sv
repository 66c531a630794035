module ultx_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_rst_n,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  output logic         enable,
  output logic         commit_armed,
  input  logic         swap,
  input  logic [6:0]   position_slot,
  input  logic [3:0]   position_symbol,

  input  logic         late_event,
  input  logic         framing_event,
  input  logic         strobe_locked,
  input  logic         strobe_early_toggle,
  input  logic         strobe_underrun_toggle,
  output logic         locked,
  output logic         smp_reset_seen,

  output logic [1:0]   modulation,
  output logic [2:0]   layers,
  output logic [15:0]  rnti,
  output logic [9:0]   data_id,
  output logic [15:0]  dmrs_id,
  output logic         n_scid,
  output logic [8:0]   rb_start,
  output logic [8:0]   n_rb,
  output logic [13:0]  dmrs_map,
  output logic [511:0] precoder
);

  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_COMMIT         = 12'h001;
  localparam logic [11:0] ADDR_STATUS         = 12'h002;
  localparam logic [11:0] ADDR_LATE_COUNT     = 12'h003;
  localparam logic [11:0] ADDR_EARLY_COUNT    = 12'h004;
  localparam logic [11:0] ADDR_UNDERRUN_COUNT = 12'h005;
  localparam logic [11:0] ADDR_POSITION       = 12'h006;
  localparam logic [11:0] ADDR_REVISION       = 12'h007;
  localparam logic [11:0] ADDR_MODULATION     = 12'h010;
  localparam logic [11:0] ADDR_LAYERS         = 12'h011;
  localparam logic [11:0] ADDR_RNTI           = 12'h012;
  localparam logic [11:0] ADDR_DATA_ID        = 12'h013;
  localparam logic [11:0] ADDR_DMRS_ID        = 12'h014;
  localparam logic [11:0] ADDR_ALLOC          = 12'h015;
  localparam logic [11:0] ADDR_DMRS_MAP       = 12'h016;
  localparam logic [7:0]  PAGE_PRECODER       = 8'h02;

  // base revision in [15:8], metal revision in [7:0]
  localparam logic [15:0] REVISION_VALUE      = 16'h0200;

  // request handshake
  logic        request_sync;
  logic        request_previous;
  logic        request_rise;
  logic        request_held;
  logic        access;
  logic        read_stage;
  logic        respond;
  logic        acknowledge;
  logic        capture_wr;
  logic [11:0] capture_addr;
  logic [31:0] capture_wdata;
  logic [31:0] read_value;
  logic [31:0] read_mux;

  ultx_sync u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request_sync)
  );

  assign request_rise = request_sync & ~request_previous;

  // The previous value follows the request through a core reset, so a request
  // that is already high when the reset ends is acknowledged without an access,
  // because the host may have put its next access on the bus by then. A request
  // that rises from the release on is still seen rising.
  assign request_held = request_sync & request_previous & ~access & ~read_stage & ~respond;

  always_ff @(posedge clk) begin
    request_previous <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      read_stage <= 1'b0;
      respond <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= request_rise;
      read_stage <= access;
      respond <= read_stage;
      if (respond || request_held) begin
        acknowledge <= 1'b1;
      end else if (!request_previous) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_rise && rst_n) begin
      capture_wr <= reg_wr;
      capture_addr <= reg_addr;
      capture_wdata <= reg_wdata;
    end
  end

  // acknowledge falls with the reset pin
  assign reg_ack = acknowledge & rst_n;

  // write decode
  logic write_access;
  logic write_ctrl;
  logic write_commit;
  logic write_status;
  logic shadow_address;
  logic shadow_write;
  logic shadow_dropped;

  assign write_access = access & capture_wr;
  assign write_ctrl = write_access & (capture_addr == ADDR_CTRL);
  assign write_commit = write_access & (capture_addr == ADDR_COMMIT);
  assign write_status = write_access & (capture_addr == ADDR_STATUS);
  assign shadow_address = ((capture_addr >= ADDR_MODULATION) & (capture_addr <= ADDR_DMRS_MAP)) | (capture_addr[11:4] == PAGE_PRECODER);

  // the swap cycle is always an armed cycle, so one test covers both
  assign shadow_write = write_access & shadow_address & ~commit_armed;
  assign shadow_dropped = write_access & shadow_address & commit_armed;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      commit_armed <= 1'b0;
    end else begin
      if (write_ctrl & capture_wdata[0]) begin
        enable <= 1'b1;
      end
      if (write_commit & capture_wdata[0]) begin
        commit_armed <= 1'b1;
      end else if (swap) begin
        commit_armed <= 1'b0;
      end
    end
  end

  // shadow copy
  logic [1:0]  shadow_modulation;
  logic [2:0]  shadow_layers;
  logic [15:0] shadow_rnti;
  logic [9:0]  shadow_data_id;
  logic [16:0] shadow_dmrs_id;
  logic [8:0]  shadow_rb_start;
  logic [8:0]  shadow_n_rb;
  logic [13:0] shadow_dmrs_map;
  logic [31:0] shadow_precoder [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_modulation <= 2'd0;
      shadow_layers <= 3'd1;
      shadow_rnti <= 16'd0;
      shadow_data_id <= 10'd0;
      shadow_dmrs_id <= 17'd0;
      shadow_rb_start <= 9'd0;
      shadow_n_rb <= 9'd0;
      shadow_dmrs_map <= 14'd0;
      for (int i = 0; i < 16; i++) begin
        shadow_precoder[i] <= 32'd0;
      end
    end else if (shadow_write) begin
      case (capture_addr)
        ADDR_MODULATION: shadow_modulation <= capture_wdata[1:0];
        ADDR_LAYERS:     shadow_layers <= capture_wdata[2:0];
        ADDR_RNTI:       shadow_rnti <= capture_wdata[15:0];
        ADDR_DATA_ID:    shadow_data_id <= capture_wdata[9:0];
        ADDR_DMRS_ID:    shadow_dmrs_id <= capture_wdata[16:0];
        ADDR_ALLOC: begin
          shadow_rb_start <= capture_wdata[8:0];
          shadow_n_rb <= capture_wdata[24:16];
        end
        ADDR_DMRS_MAP:   shadow_dmrs_map <= capture_wdata[13:0];
        default: begin
          if (capture_addr[11:4] == PAGE_PRECODER) begin
            shadow_precoder[capture_addr[3:0]] <= capture_wdata;
          end
        end
      endcase
    end
  end

  // active copy
  logic [2:0]  layers_clamped;
  logic [31:0] active_precoder [16];

  always_comb begin
    if (shadow_layers == 3'd0) begin
      layers_clamped = 3'd1;
    end else if (shadow_layers > 3'd4) begin
      layers_clamped = 3'd4;
    end else begin
      layers_clamped = shadow_layers;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modulation <= 2'd0;
      layers <= 3'd1;
      rnti <= 16'd0;
      data_id <= 10'd0;
      dmrs_id <= 16'd0;
      n_scid <= 1'b0;
      rb_start <= 9'd0;
      n_rb <= 9'd0;
      dmrs_map <= 14'd0;
      for (int i = 0; i < 16; i++) begin
        active_precoder[i] <= 32'd0;
      end
    end else if (swap) begin
      modulation <= shadow_modulation;
      layers <= layers_clamped;
      rnti <= shadow_rnti;
      data_id <= shadow_data_id;
      dmrs_id <= shadow_dmrs_id[15:0];
      n_scid <= shadow_dmrs_id[16];
      rb_start <= shadow_rb_start;
      n_rb <= shadow_n_rb;
      dmrs_map <= shadow_dmrs_map;
      for (int i = 0; i < 16; i++) begin
        active_precoder[i] <= shadow_precoder[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      precoder[i*32 +: 32] = active_precoder[i];
    end
  end

  // strobe events from the smp_clk domain
  logic strobe_early_sync;
  logic strobe_underrun_sync;
  logic strobe_early_previous;
  logic strobe_underrun_previous;
  logic early_event;
  logic underrun_event;

  ultx_sync #(
    .WIDTH (3)
  ) u_strobe_sync (
    .clk (clk),
    .d   ({strobe_underrun_toggle, strobe_early_toggle, strobe_locked}),
    .q   ({strobe_underrun_sync, strobe_early_sync, locked})
  );

  always_ff @(posedge clk) begin
    strobe_early_previous <= strobe_early_sync;
    strobe_underrun_previous <= strobe_underrun_sync;
  end

  // a smp_clk reset clears the toggles, which must not count as events
  assign early_event = (strobe_early_sync ^ strobe_early_previous) & smp_rst_n;
  assign underrun_event = (strobe_underrun_sync ^ strobe_underrun_previous) & smp_rst_n;

  // An smp_clk reset counts only when it begins while the core domain runs. The
  // previous value reads as in reset after a core reset, so a power-on reset or
  // an smp_clk reset released after the core reset sets nothing.
  logic smp_reset_previous;
  logic smp_reset_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_reset_previous <= 1'b0;
    end else begin
      smp_reset_previous <= smp_rst_n;
    end
  end

  assign smp_reset_event = smp_reset_previous & ~smp_rst_n;

  // status and counters
  logic [5:0]  status;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic [15:0] late_count;
  logic [15:0] early_count;
  logic [15:0] underrun_count;

  // smp_reset is cleared by a core reset only
  assign status_set = {smp_reset_event, framing_event, underrun_event, early_event, late_event, shadow_dropped};
  assign status_clear = write_status ? {1'b0, capture_wdata[4:0]} : 6'd0;
  assign smp_reset_seen = status[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 6'd0;
      late_count <= 16'd0;
      early_count <= 16'd0;
      underrun_count <= 16'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (late_event && late_count != 16'hffff) begin
        late_count <= late_count + 16'd1;
      end
      if (early_event && early_count != 16'hffff) begin
        early_count <= early_count + 16'd1;
      end
      if (underrun_event && underrun_count != 16'hffff) begin
        underrun_count <= underrun_count + 16'd1;
      end
    end
  end

  // revision ties
  // One tie cell per bit, so that a metal-only change moves one connection to a
  // tie cell of the other value. Synthesis keeps each instance as its own cell.
  logic [15:0] revision;

  ultx_tie #(.VALUE (REVISION_VALUE[0])) u_revision_bit0 (.out (revision[0]));
  ultx_tie #(.VALUE (REVISION_VALUE[1])) u_revision_bit1 (.out (revision[1]));
  ultx_tie #(.VALUE (REVISION_VALUE[2])) u_revision_bit2 (.out (revision[2]));
  ultx_tie #(.VALUE (REVISION_VALUE[3])) u_revision_bit3 (.out (revision[3]));
  ultx_tie #(.VALUE (REVISION_VALUE[4])) u_revision_bit4 (.out (revision[4]));
  ultx_tie #(.VALUE (REVISION_VALUE[5])) u_revision_bit5 (.out (revision[5]));
  ultx_tie #(.VALUE (REVISION_VALUE[6])) u_revision_bit6 (.out (revision[6]));
  ultx_tie #(.VALUE (REVISION_VALUE[7])) u_revision_bit7 (.out (revision[7]));
  ultx_tie #(.VALUE (REVISION_VALUE[8])) u_revision_bit8 (.out (revision[8]));
  ultx_tie #(.VALUE (REVISION_VALUE[9])) u_revision_bit9 (.out (revision[9]));
  ultx_tie #(.VALUE (REVISION_VALUE[10])) u_revision_bit10 (.out (revision[10]));
  ultx_tie #(.VALUE (REVISION_VALUE[11])) u_revision_bit11 (.out (revision[11]));
  ultx_tie #(.VALUE (REVISION_VALUE[12])) u_revision_bit12 (.out (revision[12]));
  ultx_tie #(.VALUE (REVISION_VALUE[13])) u_revision_bit13 (.out (revision[13]));
  ultx_tie #(.VALUE (REVISION_VALUE[14])) u_revision_bit14 (.out (revision[14]));
  ultx_tie #(.VALUE (REVISION_VALUE[15])) u_revision_bit15 (.out (revision[15]));

  // read path
  always_comb begin
    read_mux = 32'd0;
    case (capture_addr)
      ADDR_CTRL:           read_mux[0] = enable;
      ADDR_COMMIT:         read_mux[0] = commit_armed;
      ADDR_STATUS:         read_mux = {22'd0, enable, locked, 2'd0, status};
      ADDR_LATE_COUNT:     read_mux[15:0] = late_count;
      ADDR_EARLY_COUNT:    read_mux[15:0] = early_count;
      ADDR_UNDERRUN_COUNT: read_mux[15:0] = underrun_count;
      ADDR_POSITION:       read_mux = {20'd0, position_symbol, 1'b0, position_slot};
      ADDR_REVISION:       read_mux[15:0] = revision;
      ADDR_MODULATION:     read_mux[1:0] = shadow_modulation;
      ADDR_LAYERS:         read_mux[2:0] = shadow_layers;
      ADDR_RNTI:           read_mux[15:0] = shadow_rnti;
      ADDR_DATA_ID:        read_mux[9:0] = shadow_data_id;
      ADDR_DMRS_ID:        read_mux[16:0] = shadow_dmrs_id;
      ADDR_ALLOC:          read_mux = {7'd0, shadow_n_rb, 7'd0, shadow_rb_start};
      ADDR_DMRS_MAP:       read_mux[13:0] = shadow_dmrs_map;
      default: begin
        if (capture_addr[11:4] == PAGE_PRECODER) begin
          read_mux = shadow_precoder[capture_addr[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_value <= read_mux;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (read_stage && !capture_wr) begin
      reg_rdata <= read_value;
    end
  end

endmodule
