// Host register block with the host halves of the clock-domain crossings.
/* verilator lint_off PINCONNECTEMPTY */  // handshake outputs that a crossing does not need stay open
module hca_regs (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               scan_en,

  // ADDRESS PHASE
  input  logic               addr_valid,
  input  logic               addr_write,
  input  logic [4:0]         addr_index,
  output logic               addr_error,
  output logic               addr_wait,
  output logic [31:0]        addr_rdata,

  // DATA PHASE
  input  logic               write_strobe,
  input  logic               wait_active,
  input  logic               data_write,
  input  logic [4:0]         data_index,
  input  logic [31:0]        wdata,
  output logic               wait_done,
  output logic               wait_error,
  output logic [31:0]        wait_rdata,

  // CORE DOMAIN
  output logic               host_ready,    // out of reset, towards the core
  input  logic               core_ready,    // core out of reset
  output hca_pkg::cfg_t      host_cfg,      // held while a commit is pending
  output logic               commit_req,
  input  logic               commit_ack,
  output logic               command_req,
  input  logic               command_ack,
  output logic               access_req,
  input  logic               access_ack,
  output logic               access_write,
  output logic [1:0]         access_sel,
  output logic [8:0]         access_word,
  output logic [31:0]        access_wdata,
  input  logic               access_error,
  input  logic [31:0]        access_rdata,
  output logic               status_req,
  input  logic               status_ack,
  input  logic [15:0]        status_word
);

  // REGISTER MAP
  localparam logic [4:0] ID           = 5'd0;
  localparam logic [4:0] CTRL         = 5'd1;
  localparam logic [4:0] COMMAND      = 5'd2;
  localparam logic [4:0] STATUS       = 5'd3;
  localparam logic [4:0] CAL          = 5'd4;
  localparam logic [4:0] UNWRAP       = 5'd5;
  localparam logic [4:0] FILTER_THR01 = 5'd6;
  localparam logic [4:0] FILTER_THR23 = 5'd7;
  localparam logic [4:0] RAIN         = 5'd8;
  localparam logic [4:0] ZPHI0        = 5'd9;
  localparam logic [4:0] ZPHI1        = 5'd10;
  localparam logic [4:0] UNKNOWN      = 5'd11;
  localparam logic [4:0] QUANT0       = 5'd12;
  localparam logic [4:0] WEIGHT0      = 5'd18;
  localparam logic [4:0] INJECT       = 5'd24;
  localparam logic [4:0] INJECT_MASK0 = 5'd25;
  localparam logic [4:0] TABLE_ADDR   = 5'd28;
  localparam logic [4:0] TABLE_DATA   = 5'd29;
  localparam logic [4:0] LAST_INDEX   = 5'd29;

  localparam logic [31:0] ID_VALUE = 32'h4843_4131;

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      1:                return 32'h0000_0001;
      4, 8, 10:         return 32'h00FF_0FFF;
      5:                return 32'h0000_00FF;
      6, 7:             return 32'h0FFF_0FFF;
      9:                return 32'h00FF_03FF;
      11:               return 32'h0000_07FF;
      12, 13, 14,
      15, 16, 17:       return 32'h000F_FFFF;
      18, 19, 20, 21,
      22, 23, 25, 26,
      27:               return 32'hFFFF_FFFF;
      24:               return 32'h01FF_0001;
      28:               return 32'h0000_31FF;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      5:                return 32'h0000_0080;
      6:                return 32'h0020_0040;
      7:                return 32'h0010_0010;
      8:                return 32'h00E6_0140;
      9:                return 32'h0065_0109;
      10:               return 32'h0024_067A;
      11:               return 32'h0000_0010;
      18, 19, 20,
      21, 22, 23:       return 32'h1111_1111;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic is_config(input logic [4:0] index);
    return index == CTRL || (index >= CAL && index < TABLE_ADDR);
  endfunction

  logic        core_ready_sync;
  logic        core_reset;
  logic [31:0] register_q [32];
  logic        read_bypass;
  logic [31:0] read_mask;
  logic        commit_busy;
  logic        commit_start;
  logic        commit_pending;
  logic        command_busy;
  logic        command_write;
  logic        command_wait;
  logic        table_wait;
  logic        clear_start;
  logic        clear_wanted_q;
  logic        access_busy;
  logic        access_done;
  logic        access_start;
  logic        table_started_q;
  logic        answer_q;
  logic        answer_error_q;
  logic        table_wdata_clock;
  logic        status_done;
  logic [15:0] status_q;

  // RESETS BETWEEN THE DOMAINS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= 1'b1;
    end
  end

  // No hresetn here, so the core's state is known in the first cycle after
  // hresetn rises. The shortest hresetn, three hclk periods, gives the
  // synchronizer the two edges it needs to see a core reset that came with it.
  hca_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  assign core_reset = !core_ready_sync;

  // STORED REGISTERS
  for (genvar i = 0; i < 32; i++) begin : g_register
    if (field_mask(i) != '0) begin : g_stored
      logic        write_hit;
      logic        register_clock;
      logic [31:0] value_q;

      assign write_hit = write_strobe && data_index == 5'(i);

      // The gate also opens while the reset is low, so that a simulation that
      // starts in reset sees a clock edge at every register.
      hca_clock_gate u_clock_gate (
        .clk     (hclk),
        .enable  (write_hit || !hresetn),
        .scan_en (scan_en),
        .gclk    (register_clock)
      );

      always_ff @(posedge register_clock or negedge hresetn) begin
        if (!hresetn) begin
          value_q <= reset_value(i);
        end else begin
          value_q <= wdata & field_mask(i);
        end
      end

      assign register_q[i] = value_q;
    end else begin : g_absent
      assign register_q[i] = '0;
    end
  end

  // COMMIT
  assign command_write = write_strobe && data_index == COMMAND;
  assign commit_start = command_write && wdata[0] && !core_reset;
  assign commit_pending = commit_busy || commit_start;

  hca_cdc_request u_commit (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (core_reset),
    .start (commit_start),
    .ack   (commit_ack),
    .req   (commit_req),
    .busy  (commit_busy),
    .done  ()
  );

  // ADDRESS PHASE DECISIONS
  // A command write while a commit is pending or the core is in reset waits
  // one cycle, because its response depends on the write data.
  always_comb begin
    addr_error = 1'b0;
    addr_wait = 1'b0;

    if (addr_valid) begin
      if (addr_index > LAST_INDEX) begin
        addr_error = 1'b1;
      end else if (addr_write && (addr_index == ID || addr_index == STATUS)) begin
        addr_error = 1'b1;
      end else if (addr_write && is_config(addr_index) && commit_pending) begin
        addr_error = 1'b1;
      end else if (addr_index == TABLE_DATA) begin
        addr_error = core_reset;
        addr_wait = !core_reset;
      end else if (addr_write && addr_index == COMMAND) begin
        addr_wait = commit_pending || core_reset;
      end
    end
  end

  // READ DATA
  // A read right behind a write to the same register takes the write data,
  // which the register stores only at the end of this cycle.
  assign read_bypass = write_strobe && data_index == addr_index;
  assign read_mask = field_mask(32'(addr_index));

  always_comb begin
    case (addr_index)
      ID:      addr_rdata = ID_VALUE;
      STATUS:  addr_rdata = {8'd0, status_q, 6'd0, core_reset, commit_pending};
      default: addr_rdata = read_bypass ? (wdata & read_mask) : register_q[addr_index];
    endcase
  end

  // WAITED TRANSFERS
  assign command_wait = wait_active && data_index == COMMAND;
  assign table_wait = wait_active && data_index == TABLE_DATA;

  always_comb begin
    wait_done = 1'b0;
    wait_error = 1'b0;
    wait_rdata = access_rdata;

    if (command_wait) begin
      wait_done = 1'b1;
      wait_error = wdata[0];
    end else if (table_wait) begin
      if (core_reset) begin
        wait_done = 1'b1;
        wait_error = 1'b1;
      end else if (!table_started_q) begin
        wait_done = access_sel == 2'd3;
        wait_error = 1'b1;
      end else begin
        wait_done = answer_q;
        wait_error = answer_error_q;
      end
    end
  end

  // CLEAR STICKY
  // A clear written while the previous one is still requested merges with it.
  assign clear_start = (command_write && wdata[1]) || (command_wait && !wdata[0] && wdata[1]);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clear_wanted_q <= 1'b0;
    end else if (core_reset) begin
      clear_wanted_q <= 1'b0;
    end else if (clear_start && !command_req) begin
      clear_wanted_q <= 1'b1;
    end else if (!command_busy) begin
      clear_wanted_q <= 1'b0;
    end
  end

  hca_cdc_request u_command (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (core_reset),
    .start (clear_wanted_q),
    .ack   (command_ack),
    .req   (command_req),
    .busy  (command_busy),
    .done  ()
  );

  // TABLE ACCESS
  assign access_start = table_wait && !table_started_q && !core_reset && access_sel != 2'd3 && !access_busy;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      table_started_q <= 1'b0;
    end else if (wait_done || core_reset) begin
      table_started_q <= 1'b0;
    end else if (access_start) begin
      table_started_q <= 1'b1;
    end
  end

  // The answer is registered on the completed handshake, and the read data
  // follows a cycle later into hrdata while the core still holds it.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      answer_q <= 1'b0;
      answer_error_q <= 1'b0;
    end else begin
      answer_q <= access_done && table_wait;
      if (access_done) begin
        answer_error_q <= access_error;
      end
    end
  end

  hca_clock_gate u_table_wdata_gate (
    .clk     (hclk),
    .enable  (access_start),
    .scan_en (scan_en),
    .gclk    (table_wdata_clock)
  );

  always_ff @(posedge table_wdata_clock) begin
    access_wdata <= wdata;
    access_write <= data_write;
  end

  hca_cdc_request u_access (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (core_reset),
    .start (access_start),
    .ack   (access_ack),
    .req   (access_req),
    .busy  (access_busy),
    .done  (access_done)
  );

  assign access_sel = register_q[TABLE_ADDR][13:12];
  assign access_word = register_q[TABLE_ADDR][8:0];

  // STATUS SNAPSHOT
  hca_cdc_request u_status (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (core_reset),
    .start (1'b1),
    .ack   (status_ack),
    .req   (status_req),
    .busy  (),
    .done  (status_done)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_q <= '0;
    end else if (core_reset) begin
      status_q <= '0;
    end else if (status_done) begin
      status_q <= status_word;
    end
  end

  // CONFIGURATION TO THE CORE
  assign host_cfg.run = register_q[CTRL][0];
  assign host_cfg.z_cal = register_q[CAL][11:0];
  assign host_cfg.zdr_cal = register_q[CAL][23:16];
  assign host_cfg.unwrap_rho = register_q[UNWRAP][7:0];
  assign host_cfg.filter_thr[0] = register_q[FILTER_THR01][11:0];
  assign host_cfg.filter_thr[1] = register_q[FILTER_THR01][27:16];
  assign host_cfg.filter_thr[2] = register_q[FILTER_THR23][11:0];
  assign host_cfg.filter_thr[3] = register_q[FILTER_THR23][27:16];
  assign host_cfg.rain_z = register_q[RAIN][11:0];
  assign host_cfg.rain_rho = register_q[RAIN][23:16];
  assign host_cfg.zphi_b = register_q[ZPHI0][9:0];
  assign host_cfg.zphi_alpha = register_q[ZPHI0][23:16];
  assign host_cfg.zphi_ka = register_q[ZPHI1][11:0];
  assign host_cfg.zdr_frac = register_q[ZPHI1][23:16];
  assign host_cfg.unknown_min = register_q[UNKNOWN][10:0];

  for (genvar f = 0; f < 6; f++) begin : g_feature
    assign host_cfg.quant_offset[f] = register_q[QUANT0 + 5'(f)][15:0];
    assign host_cfg.quant_shift[f] = register_q[QUANT0 + 5'(f)][19:16];
    assign host_cfg.weight[f] = register_q[WEIGHT0 + 5'(f)];
  end

  assign host_cfg.inject_en = register_q[INJECT][0];
  assign host_cfg.inject_gate = register_q[INJECT][24:16];

  for (genvar w = 0; w < 3; w++) begin : g_inject_mask
    assign host_cfg.inject_mask[w] = register_q[INJECT_MASK0 + 5'(w)];
  end

endmodule
