module hca_tb;

  import hca_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int ITERATIONS = hca_pkg::FILTER_ITERATIONS_DEFAULT;
  localparam int LATENCY_LIMIT = 128;
  localparam int GAP_LIMIT = 16;
  localparam int STALL_LIMIT = 0;
  localparam int STATUS_DELAY = 16;
  localparam int COMMIT_LIMIT = 16;
  localparam int TABLE_LIMIT = 24;
  localparam real RESET_MIN_NS = 60.0;

  // CELL AND STOP RUNS
  localparam int CELL_FRONT = 20;
  localparam int CELL_BEYOND = 30;
  localparam int CELLS = 7;
  localparam int RUN_Z_CAL = -800;
  localparam int STOP_Z_CAL = -704;

  // REGISTER MAP (word index)
  localparam int R_ID = 0;
  localparam int R_CTRL = 1;
  localparam int R_COMMAND = 2;
  localparam int R_STATUS = 3;
  localparam int R_CAL = 4;
  localparam int R_UNWRAP = 5;
  localparam int R_THR01 = 6;
  localparam int R_THR23 = 7;
  localparam int R_RAIN = 8;
  localparam int R_ZPHI0 = 9;
  localparam int R_ZPHI1 = 10;
  localparam int R_UNKNOWN = 11;
  localparam int R_QUANT = 12;
  localparam int R_WEIGHT = 18;
  localparam int R_INJECT = 24;
  localparam int R_MASK = 25;
  localparam int R_TABLE_ADDR = 28;
  localparam int R_TABLE_DATA = 29;
  localparam int REG_COUNT = 30;
  localparam logic [31:0] ID_VALUE = 32'h48434131;

  // STATUS BITS
  localparam int S_PENDING = 0;
  localparam int S_CORE_RESET = 1;
  localparam int S_CONFIGURED = 8;
  localparam int S_RUNNING = 9;
  localparam int S_IDLE = 10;
  localparam int S_BANK = 11;
  localparam int S_ECC = 12;
  localparam logic [31:0] STATUS_USED = 32'h00FF1F03;

  // TRANSFER RESULTS
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  // SINK PATTERNS
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_NEVER = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_BURSTS = 3;
  localparam int SINK_BOUNDARY = 4;

  // GATE PROFILES
  localparam int PROFILE_WEATHER = 0;
  localparam int PROFILE_RANDOM = 1;
  localparam int PROFILE_MIXED = 2;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [95:0] est_data = '0;
  logic        est_last = 1'b0;
  logic        fmt_valid;
  logic        fmt_ready = 1'b0;
  logic [79:0] fmt_data;
  logic        fmt_last;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready;
  logic [13:0] haddr = '0;
  logic [2:0]  hsize = '0;
  logic [1:0]  htrans = '0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        hready_hold = 1'b0;  // another slave stretching its data phase


  // PIN DRIVERS
  // Every input reaches the design through a process of this module, 1 ps after the
  // bench changes it. Verilator 5.046 does not re-evaluate the design's combinational
  // logic after a write from a class method, so the bench's tasks never drive pins directly.
  logic         pin_rst_core_n = '0;
  logic         pin_hresetn = '0;
  logic         pin_est_valid = '0;
  logic [95:0]  pin_est_data = '0;
  logic         pin_est_last = '0;
  logic         pin_fmt_ready = '0;
  logic         pin_hsel = '0;
  logic         pin_hwrite = '0;
  logic [13:0]  pin_haddr = '0;
  logic [2:0]   pin_hsize = '0;
  logic [1:0]   pin_htrans = '0;
  logic [31:0]  pin_hwdata = '0;
  logic         pin_test_mode = '0;
  logic         pin_scan_en = '0;
  logic [7:0]   pin_scan_in = '0;
  logic        pin_hready = '0;

  assign hready = pin_hready;

  always @(rst_core_n) #0.001 pin_rst_core_n = rst_core_n;
  always @(hresetn) #0.001 pin_hresetn = hresetn;
  always @(est_valid) #0.001 pin_est_valid = est_valid;
  always @(est_data) #0.001 pin_est_data = est_data;
  always @(est_last) #0.001 pin_est_last = est_last;
  always @(fmt_ready) #0.001 pin_fmt_ready = fmt_ready;
  always @(hsel) #0.001 pin_hsel = hsel;
  always @(hwrite) #0.001 pin_hwrite = hwrite;
  always @(hready_hold or hreadyout) #0.001 pin_hready = hready_hold ? 1'b0 : hreadyout;
  // An hreadyout that powers up high never changes, so the pin is also sampled once at the start.
  initial #0.001 pin_hready = hready_hold ? 1'b0 : hreadyout;
  always @(haddr) #0.001 pin_haddr = haddr;
  always @(hsize) #0.001 pin_hsize = hsize;
  always @(htrans) #0.001 pin_htrans = htrans;
  always @(hwdata) #0.001 pin_hwdata = hwdata;
  always @(test_mode) #0.001 pin_test_mode = test_mode;
  always @(scan_en) #0.001 pin_scan_en = scan_en;
  always @(scan_in) #0.001 pin_scan_in = scan_in;

  hca dut (
    .clk_core   (clk_core),
    .rst_core_n (pin_rst_core_n),
    .hclk       (hclk),
    .hresetn    (pin_hresetn),
    .est_valid  (pin_est_valid),
    .est_ready  (est_ready),
    .est_data   (pin_est_data),
    .est_last   (pin_est_last),
    .fmt_valid  (fmt_valid),
    .fmt_ready  (pin_fmt_ready),
    .fmt_data   (fmt_data),
    .fmt_last   (fmt_last),
    .hsel       (pin_hsel),
    .hwrite     (pin_hwrite),
    .hready     (pin_hready),
    .haddr      (pin_haddr),
    .hsize      (pin_hsize),
    .htrans     (pin_htrans),
    .hwdata     (pin_hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (pin_test_mode),
    .scan_en    (pin_scan_en),
    .scan_in    (pin_scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  real core_period = 12.5;
  real host_period = 20.0;
  real host_phase = 3.1;     // keeps hclk edges at least 0.6 ns from clk_core edges

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(host_phase);
    forever #(host_period / 2.0) hclk = ~hclk;
  end

  function automatic real edge_distance(real t, real half, real phase);
    real m;
    m = t - phase;
    m = m - half * $floor(m / half);
    return (m < half - m) ? m : half - m;
  endfunction

  // RANDOM NUMBERS
  longint unsigned rng = 64'h2545F4914F6CDD1D;

  function automatic int unsigned rnd();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return 32'((rng * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function automatic real uniform();
    return (real'(rnd()) + 0.5) / 4294967296.0;
  endfunction

  function automatic real normal();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
  endfunction

  // MISSES AND END OF RUN
  int      misses = 0;
  longint  core_cycle = 0;
  longint  host_cycle = 0;
  string   test_name = "workload";
  bit      ending = 1'b0;
  bit      trace_host = 1'b0;
  bit      quiet_bus = 1'b0;      // no other master's cycles between transfers
  int      miss_limit = 40;
  real     watchdog_ns = 4.0e6;

  function automatic void miss(string text);
    misses++;
    if (misses <= miss_limit)
      $display("BENCH FAIL at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%s: %s", test_name, text);
  endfunction

  function automatic void end_run();
    ending = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d misses in %s", misses, test_name);
    $finish;
  endfunction

  initial
    forever begin
      #1000;
      if ($realtime > watchdog_ns && !ending) begin
        miss($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        end_run();
      end
    end

  always @(posedge clk_core)
    if (misses > miss_limit && !ending) begin
      $display("%s: stopping after %0d misses", test_name, misses);
      end_run();
    end

  // HOST REGISTER MIRROR
  logic [31:0] host_reg [REG_COUNT];

  function automatic logic [31:0] reg_mask(int index);
    case (index)
      R_CTRL: return 32'h0000_0001;
      R_CAL, R_RAIN, R_ZPHI1: return 32'h00FF_0FFF;
      R_UNWRAP: return 32'h0000_00FF;
      R_THR01, R_THR23: return 32'h0FFF_0FFF;
      R_ZPHI0: return 32'h00FF_03FF;
      R_UNKNOWN: return 32'h0000_07FF;
      R_INJECT: return 32'h01FF_0001;
      R_TABLE_ADDR: return 32'h0000_31FF;
      default: begin
        if (index >= R_QUANT && index < R_QUANT + 6)
          return 32'h000F_FFFF;
        if (index >= R_WEIGHT && index < R_WEIGHT + 6)
          return 32'hFFFF_FFFF;
        if (index >= R_MASK && index < R_MASK + 3)
          return 32'hFFFF_FFFF;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(int index);
    case (index)
      R_UNWRAP: return 32'd128;
      R_THR01: return 32'd64 | (32'd32 << 16);
      R_THR23: return 32'd16 | (32'd16 << 16);
      R_RAIN: return 32'd320 | (32'd230 << 16);
      R_ZPHI0: return 32'd265 | (32'd101 << 16);
      R_ZPHI1: return 32'd1658 | (32'd36 << 16);
      R_UNKNOWN: return 32'd16;
      default: begin
        if (index >= R_WEIGHT && index < R_WEIGHT + 6)
          return 32'h1111_1111;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic bit is_config(int index);
    return index == R_CTRL || (index >= R_CAL && index <= R_MASK + 2);
  endfunction

  function automatic bit is_plain_rw(int index);
    return is_config(index) || index == R_TABLE_ADDR;
  endfunction

  function automatic void host_reg_reset();
    for (int i = 0; i < REG_COUNT; i++)
      host_reg[i] = reg_reset(i);
  endfunction

  function automatic int signed_field(logic [31:0] value, int width);
    int shift;
    shift = 32 - width;
    return int'($signed(value << shift)) >>> shift;
  endfunction

  function automatic model_cfg_t cfg_from_regs();
    model_cfg_t c;
    c.run = host_reg[R_CTRL][0];
    c.z_cal = signed_field(32'(host_reg[R_CAL][11:0]), 12);
    c.zdr_cal = signed_field(32'(host_reg[R_CAL][23:16]), 8);
    c.unwrap_rho = int'(host_reg[R_UNWRAP][7:0]);
    c.filter_thr[0] = int'(host_reg[R_THR01][11:0]);
    c.filter_thr[1] = int'(host_reg[R_THR01][27:16]);
    c.filter_thr[2] = int'(host_reg[R_THR23][11:0]);
    c.filter_thr[3] = int'(host_reg[R_THR23][27:16]);
    c.rain_z = signed_field(32'(host_reg[R_RAIN][11:0]), 12);
    c.rain_rho = int'(host_reg[R_RAIN][23:16]);
    c.zphi_b = int'(host_reg[R_ZPHI0][9:0]);
    c.zphi_alpha = int'(host_reg[R_ZPHI0][23:16]);
    c.zphi_ka = int'(host_reg[R_ZPHI1][11:0]);
    c.zdr_frac = int'(host_reg[R_ZPHI1][23:16]);
    c.unknown_min = int'(host_reg[R_UNKNOWN][10:0]);
    for (int f = 0; f < 6; f++) begin
      c.quant_offset[f] = signed_field(32'(host_reg[R_QUANT + f][15:0]), 16);
      c.quant_shift[f] = int'(host_reg[R_QUANT + f][19:16]);
      c.weight[f] = host_reg[R_WEIGHT + f];
    end
    c.inject_en = host_reg[R_INJECT][0];
    c.inject_gate = int'(host_reg[R_INJECT][24:16]);
    for (int w = 0; w < 3; w++)
      c.inject_mask[w] = host_reg[R_MASK + w];
    return c;
  endfunction

  function automatic string cfg_difference(model_cfg_t a, model_cfg_t b);
    string text;
    text = "";
    if (a.run != b.run) text = {text, " run"};
    if (a.z_cal != b.z_cal || a.zdr_cal != b.zdr_cal) text = {text, " cal"};
    if (a.unwrap_rho != b.unwrap_rho) text = {text, " unwrap_rho"};
    for (int k = 0; k < 4; k++)
      if (a.filter_thr[k] != b.filter_thr[k]) text = {text, $sformatf(" filter_thr[%0d]", k)};
    if (a.rain_z != b.rain_z || a.rain_rho != b.rain_rho) text = {text, " rain"};
    if (a.zphi_b != b.zphi_b || a.zphi_alpha != b.zphi_alpha) text = {text, " zphi0"};
    if (a.zphi_ka != b.zphi_ka || a.zdr_frac != b.zdr_frac) text = {text, " zphi1"};
    if (a.unknown_min != b.unknown_min) text = {text, " unknown_min"};
    for (int f = 0; f < 6; f++) begin
      if (a.quant_offset[f] != b.quant_offset[f] || a.quant_shift[f] != b.quant_shift[f])
        text = {text, $sformatf(" quant[%0d]", f)};
      if (a.weight[f] != b.weight[f])
        text = {text, $sformatf(" weight[%0d]", f)};
    end
    if (a.inject_en != b.inject_en || a.inject_gate != b.inject_gate) text = {text, " inject"};
    for (int w = 0; w < 3; w++)
      if (a.inject_mask[w] != b.inject_mask[w]) text = {text, $sformatf(" inject_mask[%0d]", w)};
    return text;
  endfunction

  // CONFIGURATION TRACKING
  model_cfg_t cfg_list[$];
  int         cfg_known = -1;      // bank that the next ray surely takes
  int         cfg_pending = -1;    // commit requested and not yet seen complete
  int         cfg_floor = 0;       // no later ray may use an older commit
  bit         expected_bank = 1'b0;
  bit         bank_known = 1'b0;
  int         core_resets = 0;
  int         host_resets = 0;

  // MEMBERSHIP TABLES
  hca_model   model;
  bit         table_unknown [3][512];

  // RAYS AND EXPECTED RECORDS
  class option_c;
    int cfg;
    bit [79:0] records[$];
    bit ok = 1'b1;
    int bad = -1;
  endclass

  class ray_c;
    int serial;
    int number;
    int length;
    bit [95:0] gates[$];
    option_c options[$];
    bit [79:0] got[$];
    bit got_last[$];
    longint first_in;
    longint last_in;
    longint first_out;
    int allowance;
    bit measured;
    bit ended;
  endclass

  ray_c    cur_ray;
  ray_c    out_rays[$];
  int      rays_started = 0;
  int      rays_done = 0;
  int      rays_checked = 0;
  longint  records_checked = 0;
  int      rays_ambiguous = 0;
  int      previous_length = 0;       // of the last ray since the core reset
  bit      keep_rays = 1'b0;
  ray_c    kept_rays[$];              // rays that matched the model, while keep_rays is set

  // PERFORMANCE
  bit      perf_on = 1'b0;
  int      perf_prev_len = 0;
  int      perf_prev_allow = 0;
  int      wait_run = 0;
  int      gap_max = 0;
  int      latency_max = 0;
  int      stall_cycles = 0;
  int      window_gap = 0;
  int      window_latency = 0;
  int      window_stall = 0;
  int      window_rays = 0;
  longint  fmt_low_cycle = 0;

  // ZPHI PROFILE CHECKS
  bit      zphi_probe = 1'b0;
  int      zphi_corner_rays = 0;
  int      pia_rays = 0;
  int      pia_cell_rays = 0;
  int      pia_before_worst = 0;   // per mille of PIAT
  bit      pia_strict = 1'b0;

  // ECC STICKY TRACKING
  localparam int STICKY_UNKNOWN = 2;
  int      sticky_expect = 0;
  int      corrected_records = 0;
  int      uncorrectable_records = 0;
  longint  last_corrected_cycle = 0;

  function automatic string record_text(bit [79:0] r);
    return $sformatf("class %0d gate %0d Zc %0d Zdrc %0d rho %0d KDP %0d PIA %0d conf %0d corr %0d unc %0d rain %0d ray %0d",
                     r[3:0], r[12:4], $signed(r[24:13]), $signed(r[34:25]), r[42:35], $signed(r[54:43]),
                     r[66:55], r[74:67], r[75], r[76], r[77], r[79:78]);
  endfunction

  function automatic string record_difference(bit [79:0] e, bit [79:0] g);
    string text;
    text = "";
    if (e[3:0] != g[3:0]) text = {text, $sformatf(" class %0d/%0d", e[3:0], g[3:0])};
    if (e[12:4] != g[12:4]) text = {text, $sformatf(" gate %0d/%0d", e[12:4], g[12:4])};
    if (e[24:13] != g[24:13]) text = {text, $sformatf(" Zc %0d/%0d", $signed(e[24:13]), $signed(g[24:13]))};
    if (e[34:25] != g[34:25]) text = {text, $sformatf(" Zdrc %0d/%0d", $signed(e[34:25]), $signed(g[34:25]))};
    if (e[42:35] != g[42:35]) text = {text, $sformatf(" rho %0d/%0d", e[42:35], g[42:35])};
    if (e[54:43] != g[54:43]) text = {text, $sformatf(" KDP %0d/%0d", $signed(e[54:43]), $signed(g[54:43]))};
    if (e[66:55] != g[66:55]) text = {text, $sformatf(" PIA %0d/%0d", e[66:55], g[66:55])};
    if (e[74:67] != g[74:67]) text = {text, $sformatf(" conf %0d/%0d", e[74:67], g[74:67])};
    if (e[75] != g[75]) text = {text, $sformatf(" corr %0d/%0d", e[75], g[75])};
    if (e[76] != g[76]) text = {text, $sformatf(" unc %0d/%0d", e[76], g[76])};
    if (e[77] != g[77]) text = {text, $sformatf(" rain %0d/%0d", e[77], g[77])};
    if (e[79:78] != g[79:78]) text = {text, $sformatf(" ray %0d/%0d", e[79:78], g[79:78])};
    return text;
  endfunction

  function automatic void start_ray();
    ray_c r;
    r = new;
    r.serial = rays_started;
    r.number = rays_started % 4;
    r.first_in = core_cycle;
    r.measured = perf_on;
    rays_started++;
    if (cfg_known >= 0 && cfg_list[cfg_known].run)
      r.options.push_back(option_for(cfg_known));
    if (cfg_pending >= 0 && cfg_list[cfg_pending].run)
      r.options.push_back(option_for(cfg_pending));
    if (r.options.size() == 0)
      miss($sformatf("ray %0d started with no committed configuration whose RUN is set (known %0d, pending %0d)",
                     r.serial, cfg_known, cfg_pending));
    if (r.options.size() > 1)
      rays_ambiguous++;
    if (perf_on && perf_prev_len > 0) begin
      if (wait_run > GAP_LIMIT + perf_prev_allow)
        miss($sformatf("gap before ray %0d is %0d cycles, limit %0d", r.serial, wait_run, GAP_LIMIT + perf_prev_allow));
      if (wait_run > window_gap)
        window_gap = wait_run;
    end
    wait_run = 0;
    cur_ray = r;
    out_rays.push_back(r);
  endfunction

  function automatic option_c option_for(int cfg);
    option_c o;
    o = new;
    o.cfg = cfg;
    return o;
  endfunction

  function automatic void end_ray();
    ray_c r;
    r = cur_ray;
    r.length = r.gates.size();
    r.last_in = core_cycle;
    r.ended = 1'b1;
    previous_length = r.length;
    r.allowance = 0;
    if (perf_on && perf_prev_len > r.length)
      r.allowance = perf_prev_len - r.length;
    r.measured = r.measured && perf_on;
    if (perf_on) begin
      perf_prev_len = r.length;
      perf_prev_allow = r.allowance;
      window_rays++;
    end
    foreach (r.options[k]) begin
      model.process_ray(cfg_list[r.options[k].cfg], r.gates, r.number, ITERATIONS, r.options[k].records);
      if (r.options[k].records.size() != r.length)
        miss($sformatf("model gave %0d records for ray %0d of %0d gates", r.options[k].records.size(), r.serial, r.length));
    end
    cur_ray = null;
  endfunction

  function automatic void accept_gate(logic [95:0] data, logic last);
    if (cur_ray == null)
      start_ray();
    cur_ray.gates.push_back(data);
    if (last || cur_ray.gates.size() == 512)
      end_ray();
  endfunction

  function automatic void take_record(logic [79:0] data, logic last);
    ray_c r;
    int index;
    if (out_rays.size() == 0) begin
      miss($sformatf("record with no ray in flight: %s", record_text(data)));
      return;
    end
    r = out_rays[0];
    if (!r.ended) begin
      miss($sformatf("record of ray %0d before its last gate was accepted: %s", r.serial, record_text(data)));
      return;
    end
    index = r.got.size();
    if (index == 0) begin
      r.first_out = core_cycle;
      if (r.measured && perf_on && fmt_low_cycle < r.first_in) begin
        int latency;
        latency = int'(r.first_out - r.last_in);
        if (latency > LATENCY_LIMIT + r.allowance)
          miss($sformatf("latency of ray %0d (%0d gates) is %0d cycles, limit %0d",
                         r.serial, r.length, latency, LATENCY_LIMIT + r.allowance));
        if (latency > window_latency)
          window_latency = latency;
      end
    end
    r.got.push_back(data);
    r.got_last.push_back(last);
    if (data[75])
      corrected_records++;
    if (data[76])
      uncorrectable_records++;
    if (data[75] && sticky_expect != STICKY_UNKNOWN)
      sticky_expect = 1;
    foreach (r.options[k])
      if (r.options[k].ok && (r.options[k].records[index] !== data || last != (index == r.length - 1))) begin
        r.options[k].ok = 1'b0;
        r.options[k].bad = index;
      end
    records_checked++;
    if (r.got.size() == r.length)
      finish_ray(r);
  endfunction

  function automatic void finish_ray(ray_c r);
    int chosen;
    int shown;
    void'(out_rays.pop_front());
    rays_done++;
    rays_checked++;
    chosen = -1;
    foreach (r.options[k])
      if (r.options[k].ok && r.options[k].cfg >= cfg_floor && (chosen < 0 || r.options[k].cfg < r.options[chosen].cfg))
        chosen = k;
    if (chosen < 0) begin
      foreach (r.options[k])
        if (r.options[k].ok)
          miss($sformatf("ray %0d matches only commit %0d, older than commit %0d taken by an earlier ray",
                         r.serial, r.options[k].cfg, cfg_floor));
      if (r.options.size() > 0 && !r.options[0].ok) begin
        option_c o;
        o = r.options[r.options.size() - 1];
        miss($sformatf("ray %0d (number %0d, %0d gates, commit %0d, %0d candidate banks) differs from the model from output %0d (gate %0d)",
                       r.serial, r.number, r.length, o.cfg, r.options.size(), o.bad, r.length - 1 - o.bad));
        shown = 0;
        for (int i = o.bad; i < r.length && shown < 4; i++)
          if (o.records[i] !== r.got[i] || r.got_last[i] != (i == r.length - 1)) begin
            $display("  output %0d expected %s", i, record_text(o.records[i]));
            $display("  output %0d got      %s", i, record_text(r.got[i]));
            $display("  output %0d fields (expected/got):%s%s", i, record_difference(o.records[i], r.got[i]),
                     r.got_last[i] != (i == r.length - 1) ? " fmt_last" : "");
            shown++;
          end
      end
      return;
    end
    cfg_floor = r.options[chosen].cfg;
    if (keep_rays)
      kept_rays.push_back(r);
    check_pia(r, cfg_list[r.options[chosen].cfg]);
    if (zphi_probe)
      probe_zphi(r, cfg_list[r.options[chosen].cfg]);
  endfunction

  // PIAT does not depend on ZPHI_B, so the model under ZPHI_B = 265 gives it as
  // the PIA of a far gate beyond the rain. A ray counts when it has rain, a
  // PIAT above 0 and PIAT * ZPHI_B below 64, so that CM and ATT are 0.
  function automatic void probe_zphi(ray_c r, model_cfg_t c);
    model_cfg_t shadow;
    bit [79:0] records[$];
    int piat;
    shadow = c;
    shadow.zphi_b = 265;
    model.process_ray(shadow, r.gates, r.number, ITERATIONS, records);
    if (records.size() == 0 || records[0][77])
      return;
    piat = int'(records[0][66:55]);
    if (piat > 0 && piat * c.zphi_b < 64)
      zphi_corner_rays++;
  endfunction

  // PIA along the ray, checked on the output itself: zero without rain, never
  // falling with range, equal to the full PIA beyond the last rain gate and
  // close to zero near_pia the first one.
  function automatic void check_pia(ray_c r, model_cfg_t c);
    int pia [];
    bit rain [];
    int first_rain;
    int last_rain;
    int full;
    int near_pia;
    real ka;
    if (c.inject_en && c.inject_gate < r.length)
      return;
    pia = new[r.length];
    rain = new[r.length];
    for (int i = 0; i < r.length; i++) begin
      if (r.got[i][76])
        return;
      pia[r.length - 1 - i] = int'(r.got[i][66:55]);
      rain[r.length - 1 - i] = r.got[i][77];
    end
    pia_rays++;
    first_rain = -1;
    last_rain = -1;
    for (int g = 0; g < r.length; g++)
      if (rain[g]) begin
        if (first_rain < 0)
          first_rain = g;
        last_rain = g;
      end
    if (first_rain < 0) begin
      for (int g = 0; g < r.length; g++)
        if (pia[g] != 0) begin
          miss($sformatf("ray %0d has no rain gate but PIA %0d at gate %0d", r.serial, pia[g], g));
          return;
        end
      return;
    end
    full = pia[r.length - 1];
    for (int g = 1; g < r.length; g++)
      if (pia[g] < pia[g - 1]) begin
        miss($sformatf("ray %0d: PIA falls from %0d to %0d at gate %0d", r.serial, pia[g - 1], pia[g], g));
        return;
      end
    for (int g = last_rain + 1; g < r.length; g++)
      if (pia[g] != full) begin
        miss($sformatf("ray %0d: PIA %0d at gate %0d beyond the last rain gate %0d, full PIA %0d",
                       r.serial, pia[g], g, last_rain, full));
        return;
      end
    ka = 256.0 * $ln(69.49 * 340.2 / real'(c.zphi_b > 0 ? c.zphi_b : 1)) / $ln(2.0);
    if (!pia_strict || first_rain == 0 || last_rain - first_rain < 30 || full == 0 ||
        c.zphi_ka < int'(ka) - 2 || c.zphi_ka > int'(ka) + 2)
      return;
    pia_cell_rays++;
    near_pia = pia[first_rain - 1];
    if (near_pia * 1000 / full > pia_before_worst)
      pia_before_worst = near_pia * 1000 / full;
    if (near_pia > full / 8 + 4)
      miss($sformatf("ray %0d: PIA %0d before the rain cell (gates %0d to %0d), full PIA %0d",
                     r.serial, near_pia, first_rain, last_rain, full));
  endfunction

  // ESTIMATOR DRIVER
  typedef struct {
    bit [95:0] data;
    bit        last;
    int        idle;
  } feed_t;

  feed_t   feed[$];
  bit      offer_taken = 1'b0;
  bit      traffic_on = 1'b0;
  int      traffic_min = 1;
  int      traffic_max = 64;
  int      traffic_profile = PROFILE_MIXED;
  int      traffic_idle_max = 0;
  int      traffic_gap_percent = 0;

  always @(negedge clk_core) begin
    if (offer_taken) begin
      offer_taken = 1'b0;
      est_valid = 1'b0;
      if (feed.size() > 0)
        void'(feed.pop_front());
    end
    if (!est_valid) begin
      if (feed.size() > 0 && feed[0].idle > 0)
        feed[0].idle--;
      else if (feed.size() > 0) begin
        est_valid = 1'b1;
        est_data = feed[0].data;
        est_last = feed[0].last;
      end
      if (!est_valid) begin
        est_data = {rnd(), rnd(), rnd()};
        est_last = rnd() % 2 == 0;
      end
    end
    fmt_ready = sink_next();
  end

  always @(negedge clk_core)
    if (traffic_on && feed.size() < 520)
      add_ray(pick(traffic_min, traffic_max), traffic_profile, pick(0, traffic_idle_max), traffic_gap_percent, 1'b1);

  // GATE PROFILES
  function automatic bit [95:0] gate_word(int g, real z_dbz, real zdr_db, real rho, real phidp_deg,
                                          real z_cal_db = -50.0);
    real power_db;
    real ph;
    real pv;
    real magnitude;
    real angle;
    int  re;
    int  im;
    power_db = z_dbz - 20.0 * $log10(real'(g + 1)) - z_cal_db;
    ph = $pow(10.0, power_db / 10.0);
    pv = ph / $pow(10.0, zdr_db / 10.0);
    if (ph < 1.0) ph = 1.0;
    if (pv < 1.0) pv = 1.0;
    if (ph > 16777215.0) ph = 16777215.0;
    if (pv > 16777215.0) pv = 16777215.0;
    if (rho > 1.0) rho = 1.0;
    if (rho < 0.0) rho = 0.0;
    magnitude = rho * $sqrt(ph * pv);
    if (magnitude > 8388607.0) magnitude = 8388607.0;
    angle = phidp_deg * 3.141592653589793 / 180.0;
    re = int'(magnitude * $cos(angle));
    im = int'(magnitude * $sin(angle));
    return {24'(im), 24'(re), 24'(int'(pv)), 24'(int'(ph))};
  endfunction

  real     span_low = 15.0;    // PhiDP rise across the cell, degrees
  real     span_high = 70.0;
  bit      cell_first = 1'b0;  // rain cell from gate 0, no clutter

  function automatic void make_weather(int length, ref bit [95:0] gates[$]);
    real offset;
    real span;
    real peak;
    real floor_db;
    real light;
    int  centre;
    int  width;
    int  clutter;
    offset = 360.0 * uniform();
    span = span_low + (span_high - span_low) * uniform();
    peak = 35.0 + 20.0 * uniform();
    floor_db = -5.0 + 10.0 * uniform();
    light = chance(50) ? 10.0 + 8.0 * uniform() : -100.0;
    centre = length * pick(30, 70) / 100;
    width = length > 100 ? pick(18, 45) : (length > 8 ? length / 6 + 1 : 1);
    clutter = length > 40 ? pick(0, 30) : 0;
    if (cell_first) begin
      centre = pick(0, 4);
      width = pick(8, 24);
      clutter = 0;
    end
    for (int g = 0; g < length; g++) begin
      real x;
      real cell_dbz;
      real rise;
      real z;
      real zdr;
      real rho;
      real phi;
      bit [95:0] word;
      x = real'(g - centre) / real'(width);
      cell_dbz = peak * $exp(-x * x);
      rise = 1.0 / (1.0 + $exp(-2.4 * x));
      phi = offset + span * rise;
      if (g < clutter) begin
        z = 45.0 + 9.0 * normal();
        zdr = 2.5 * normal();
        rho = 0.45 + 0.45 * uniform();
        phi = phi + 40.0 * normal();
      end else if (cell_dbz > 15.0) begin
        z = cell_dbz + 0.8 * normal();
        zdr = 0.2 + 0.07 * (z - 20.0) + 0.25 * normal();
        rho = 0.985 + 0.006 * normal();
        phi = phi + 1.5 * normal();
      end else if (light > 0.0) begin
        z = light + 1.5 * normal();
        zdr = 0.3 + 0.3 * normal();
        rho = 0.95 + 0.02 * normal();
        phi = phi + 4.0 * normal();
      end else begin
        z = floor_db + 3.0 * normal();
        zdr = 3.0 * normal();
        rho = 0.2 + 0.6 * uniform();
        phi = 360.0 * uniform();
      end
      word = gate_word(g, z, zdr, rho, phi);
      if (chance(1))
        word[23:0] = '0;
      else if (chance(1))
        word[47:24] = '0;
      gates.push_back(word);
    end
  endfunction

  function automatic bit [95:0] random_gate();
    bit [95:0] word;
    word = {rnd(), rnd(), rnd()};
    case (pick(0, 9))
      0: word[23:0] = '0;
      1: word[47:24] = '1;
      2: word[95:48] = '0;
      3: word[95:72] = '0;
      4: word[71:48] = 24'h800000;
      5: word[95:72] = 24'h800000;
      6: word[23:0] = 24'd1;
      default: ;
    endcase
    return word;
  endfunction

  function automatic void make_gates(int length, int profile, ref bit [95:0] gates[$]);
    gates.delete();
    if (profile == PROFILE_WEATHER || (profile == PROFILE_MIXED && chance(70)))
      make_weather(length, gates);
    else
      for (int g = 0; g < length; g++)
        gates.push_back(random_gate());
  endfunction

  function automatic void add_ray(int length, int profile, int idle_before, int gap_percent, bit mark_last,
                                  int pause_at = -1, int pause_length = 0);
    bit [95:0] gates[$];
    feed_t entry;
    make_gates(length, profile, gates);
    for (int g = 0; g < length; g++) begin
      entry.data = gates[g];
      entry.last = mark_last && g == length - 1;
      entry.idle = g == 0 ? idle_before : (gap_percent > 0 && chance(gap_percent) ? pick(1, 4) : 0);
      if (g == pause_at)
        entry.idle = pause_length;
      feed.push_back(entry);
    end
  endfunction

  // FORMATTER SINK
  int      sink_mode = SINK_ALWAYS;
  int      sink_percent = 100;
  int      sink_low_max = 8;
  int      sink_high_max = 8;
  int      sink_left = 0;
  bit      sink_state = 1'b1;

  function automatic bit sink_next();
    case (sink_mode)
      SINK_ALWAYS: return 1'b1;
      SINK_NEVER: return 1'b0;
      SINK_RANDOM: return chance(sink_percent);
      SINK_BURSTS: begin
        if (sink_left == 0) begin
          sink_state = !sink_state;
          sink_left = sink_state ? pick(1, sink_high_max) : pick(1, sink_low_max);
        end
        sink_left--;
        return sink_state;
      end
      default: begin
        if (sink_left > 0) begin
          sink_left--;
          return 1'b0;
        end
        if (fmt_valid && fmt_last && chance(60)) begin
          sink_left = pick(1, sink_low_max);
          return 1'b0;
        end
        return chance(sink_percent);
      end
    endcase
  endfunction

  // GATES IN FLIGHT
  // The unit is empty when every accepted gate has left as a record. The time
  // at which it was last seen empty bounds what STATUS.IDLE may show.
  longint      gates_in = 0;
  longint      records_out = 0;
  real         empty_ns = 0.0;
  int          idle_checked = 0;

  // SHIFT MODE
  // While shifting, and until the resets that follow it, the ports carry no
  // function, so the protocol checks stand down.
  bit          shifting = 1'b0;
  bit          chains_seen = 1'b0;

  always @(posedge clk_core or posedge hclk)
    if (scan_en && scan_out !== 8'h00)
      chains_seen = 1'b1;

  // CORE-SIDE MONITOR
  bit          settled = 1'b0;
  longint      stuck_cycles = 0;
  bit          expect_stop = 1'b0;

  // WRITE-STAGE HOLDS
  // Inside a ray, est_ready falls only while a ray's gate 0 waits at the write stage
  // for its half. Slots of a ray still entering move only with accepted gates, so the
  // ray's own gate 0 reaches the write stage after the same number of its gates,
  // wherever the input paused. The rule is checked on rays that enter with every
  // earlier gate 0 already written: the unit was empty, or the ray before was longer
  // than the forward pass.
  localparam int FORWARD_LATENCY = 28 + 13 * ITERATIONS;   // input to write stage, in cycles and in gates
  bit          ray_alone = 1'b0;
  bit          ready_before = 1'b0;
  int          holds_checked = 0;

  final note($sformatf("%0d falls of est_ready checked against the write stage", holds_checked));

  function automatic void check_hold();
    holds_checked++;
    if (cur_ray.gates.size() != FORWARD_LATENCY + 1)
      miss($sformatf("est_ready fell inside ray %0d after its gate %0d, expected only after gate %0d",
                     cur_ray.serial, cur_ray.gates.size() - 1, FORWARD_LATENCY));
  endfunction

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (!fmt_ready)
      fmt_low_cycle = core_cycle;
    if (!rst_core_n || shifting)
      ray_alone = 1'b0;
    else if (ready_before && !est_ready && cur_ray != null && ray_alone)
      check_hold();
    ready_before = rst_core_n && est_ready;
    if (rst_core_n) begin
      if (est_valid && !est_ready) begin
        if (cur_ray == null)
          wait_run++;
        else if (perf_on)
          window_stall++;
        stuck_cycles++;
        if (stuck_cycles == 30000 && !expect_stop && !shifting)
          miss("est_ready low for 30000 cycles while a gate is offered");
      end else
        stuck_cycles = 0;
      if (est_valid && est_ready) begin
        offer_taken = 1'b1;
        if (cur_ray == null)
          ray_alone = gates_in == records_out || previous_length > FORWARD_LATENCY;
        gates_in++;
        accept_gate(est_data, est_last);
      end
      if (fmt_valid && fmt_ready && fmt_data[75])
        last_corrected_cycle = core_cycle;
      if (fmt_valid && fmt_ready) begin
        records_out++;
        take_record(fmt_data, fmt_last);
      end
    end
    if (!rst_core_n || gates_in == records_out)
      empty_ns = $realtime;
  end

  // PORT PROTOCOLS
  // A netlist that starts from random flop values is judged only once the
  // reset has met a clock edge.
  core_reset_quiet: assert property (@(posedge clk_core) !rst_core_n && core_cycle > 2 |-> !est_ready && !fmt_valid)
    else miss("est_ready or fmt_valid high while rst_core_n is low");

  record_held: assert property (@(posedge clk_core) disable iff (!rst_core_n || shifting)
                                fmt_valid && !fmt_ready |=> fmt_valid && $stable(fmt_data) && $stable(fmt_last))
    else miss("record withdrawn or changed before it was taken");

  last_at_gate_zero: assert property (@(posedge clk_core) disable iff (!rst_core_n || shifting)
                                      fmt_valid |-> fmt_last == (fmt_data[12:4] == 9'd0))
    else miss($sformatf("fmt_last %0d with gate index %0d", fmt_last, fmt_data[12:4]));

  core_known: assert property (@(posedge clk_core) disable iff (!rst_core_n || !settled || shifting)
                               !$isunknown({est_ready, fmt_valid}) && (!fmt_valid || !$isunknown({fmt_data, fmt_last})))
    else miss("unknown est_ready, fmt_valid or offered record after reset");

  host_known: assert property (@(posedge hclk) disable iff (!hresetn || !host_settled || shifting)
                               !$isunknown({hreadyout, hresp}))
    else miss("hreadyout or hresp unknown after reset");

  error_second_cycle: assert property (@(posedge hclk) disable iff (!hresetn || shifting)
                                       hresp && !hreadyout |=> hresp && hreadyout)
    else miss("first ERROR cycle not followed by the second");

  error_first_cycle: assert property (@(posedge hclk) disable iff (!hresetn || shifting)
                                      hresp && hreadyout |-> $past(hresp && !hreadyout))
    else miss("ERROR response without its first cycle");

  always @(negedge rst_core_n)
    if (settled) begin
      core_reset_event();
      #1;
      if (!rst_core_n && (est_ready !== 1'b0 || fmt_valid !== 1'b0))
        miss("est_ready or fmt_valid still high 1 ns after rst_core_n fell");
    end

  function automatic void core_reset_event();
    core_resets++;
    out_rays.delete();
    cur_ray = null;
    feed.delete();
    est_valid = 1'b0;
    offer_taken = 1'b0;
    rays_started = 0;
    rays_done = 0;
    gates_in = 0;
    records_out = 0;
    cfg_known = -1;
    cfg_pending = -1;
    cfg_floor = cfg_list.size();
    perf_prev_len = 0;
    previous_length = 0;
    wait_run = 0;
    sticky_expect = 0;
  endfunction

  // AHB MASTER
  event        address_taken;
  bit          data_phase = 1'b0;
  bit          host_settled = 1'b0;

  longint      host_release_cycle = 0;

  always @(posedge hresetn)
    host_release_cycle = host_cycle;

  always @(negedge hresetn) begin
    hsel = 1'b0;
    htrans = 2'b00;
    if (settled)
      host_reset_event();
  end

  function automatic void host_reset_event();
    host_resets++;
    host_reg_reset();
  endfunction

  always @(hreadyout or hresp or hrdata)
    if (trace_host)
      $display("%0.3f ns change: hreadyout %0d hresp %0d hrdata %08h", $realtime, hreadyout, hresp, hrdata);

  always @(negedge hclk)
    if (trace_host)
      $display("%0.1f ns mid-cycle: hsel %0d htrans %0d haddr %03h hwrite %0d hsize %0d | hreadyout %0d hresp %0d hrdata %08h",
               $realtime, hsel, htrans, haddr, hwrite, hsize, hreadyout, hresp, hrdata);

  // A slave answers OKAY with no wait state outside a data phase.
  always @(posedge hclk) begin
    host_cycle = host_cycle + 1;
    if (trace_host)
      $display("%0.1f ns hclk %0d: hresetn %0d hsel %0d htrans %0d haddr %03h hwrite %0d hsize %0d hready %0d hwdata %08h | hreadyout %0d hresp %0d hrdata %08h",
               $realtime, host_cycle, hresetn, hsel, htrans, haddr, hwrite, hsize, hready, hwdata, hreadyout, hresp, hrdata);
    if (!hresetn)
      data_phase = 1'b0;
    else begin
      if (data_phase) begin
        if (hreadyout)
          data_phase = 1'b0;
      end else if (host_settled && !shifting && (!hreadyout || hresp))
        miss($sformatf("slave answers hreadyout %0d hresp %0d outside a data phase", hreadyout, hresp));
      if (hready && hsel && htrans[1])
        data_phase = 1'b1;
    end
  end

  function automatic string result_name(int result);
    case (result)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "aborted by hresetn";
      default: return "timeout";
    endcase
  endfunction

  // TABLES
  localparam int CENTRE [8][6] = '{
    '{150,  64, 179, 32, 48, 113},
    '{ 70, 160, 128, 32, 32, 150},
    '{ 90,  69, 247, 32,  8,  10},
    '{130,  88, 250, 34, 12,  15},
    '{156, 112, 247, 40, 16,  20},
    '{176,  80, 235, 38, 24,  30},
    '{136,  72, 247, 32, 16,  15},
    '{140, 104, 224, 32, 16,  20}
  };
  localparam int WIDTH [6] = '{30, 24, 20, 8, 20, 40};

  function automatic logic [31:0] membership_word(int table_index, int word);
    logic [31:0] value;
    int feature;
    int q;
    feature = 2 * table_index + word / 256;
    q = word % 256;
    for (int c = 0; c < 8; c++) begin
      int distance;
      int m;
      distance = q > CENTRE[c][feature] ? q - CENTRE[c][feature] : CENTRE[c][feature] - q;
      m = 15 - 15 * distance / WIDTH[feature] + pick(-1, 1);
      if (m < 0) m = 0;
      if (m > 15) m = 15;
      value[4 * c +: 4] = 4'(m);
    end
    return value;
  endfunction

  // CONFIGURATION VALUES
  function automatic logic [31:0] default_value(int index);
    case (index)
      R_CTRL: return 32'd1;
      R_CAL: return {20'd0, 12'(-800)};
      R_UNKNOWN: return 32'd40;
      R_QUANT + 0: return {12'd0, 4'd3, 16'(-480)};
      R_QUANT + 1: return {12'd0, 4'd0, 16'(-64)};
      R_QUANT + 2: return 32'd0;
      R_QUANT + 3: return {12'd0, 4'd1, 16'(-64)};
      R_QUANT + 4: return {12'd0, 4'd1, 16'd0};
      R_QUANT + 5: return {12'd0, 4'd1, 16'd0};
      R_WEIGHT + 0: return 32'h4333_4222;
      R_WEIGHT + 1: return 32'h3442_3312;
      R_WEIGHT + 2: return 32'h2222_4443;
      R_WEIGHT + 3: return 32'h2343_1211;
      R_WEIGHT + 4: return 32'h1111_1124;
      R_WEIGHT + 5: return 32'h1111_1123;
      default: return reg_reset(index);
    endcase
  endfunction

  function automatic logic [31:0] random_value(int index);
    logic [31:0] value;
    int f;
    if (chance(15))
      return rnd() & reg_mask(index);
    case (index)
      R_CTRL: value = 32'd1;
      R_CAL: value = {8'd0, 8'(pick(-16, 16)), 4'd0, 12'(-800 + pick(-64, 64))};
      R_UNWRAP: value = 32'(pick(64, 250));
      R_THR01, R_THR23: value = {4'd0, 12'(pick(0, 300)), 4'd0, 12'(pick(0, 300))};
      R_RAIN: value = {8'd0, 8'(pick(200, 250)), 4'd0, 12'(pick(200, 450))};
      R_ZPHI0: value = {8'd0, 8'(pick(40, 200)), 6'd0, 10'(pick(200, 340))};
      R_ZPHI1: value = {8'd0, 8'(pick(0, 255)), 4'd0, 12'(pick(1200, 2000))};
      R_UNKNOWN: value = 32'(pick(0, 300));
      R_INJECT: value = chance(25) ? {7'd0, 9'(pick(0, 40)), 15'd0, 1'b1} : 32'd0;
      R_MASK, R_MASK + 1, R_MASK + 2: value = chance(50) ? 32'd1 << pick(0, 31) : 32'd0;
      default: begin
        if (index >= R_QUANT && index < R_QUANT + 6) begin
          f = index - R_QUANT;
          value = default_value(index);
          value[15:0] = value[15:0] + 16'(pick(-48, 48));
          value[19:16] = 4'(int'(value[19:16]) + pick(0, 1));
        end else
          value = rnd();
      end
    endcase
    return value & reg_mask(index);
  endfunction

  // PERFORMANCE WINDOWS
  function automatic void perf_start();
    perf_on = 1'b1;
    perf_prev_len = 0;
    perf_prev_allow = 0;
    wait_run = 0;
    window_gap = 0;
    window_latency = 0;
    window_stall = 0;
    window_rays = 0;
  endfunction

  function automatic void perf_stop(string what);
    perf_on = 1'b0;
    if (window_stall > STALL_LIMIT)
      miss($sformatf("%s: est_ready low inside rays for %0d cycles while est_valid was high", what, window_stall));
    if (window_gap > gap_max) gap_max = window_gap;
    if (window_latency > latency_max) latency_max = window_latency;
    stall_cycles += window_stall;
    note($sformatf("%s: %0d rays, latency max %0d, gap max %0d, stall %0d",
                   what, window_rays, window_latency, window_gap, window_stall));
  endfunction

  // CROSSING OPERATIONS
  localparam int OP_TABLE_WRITE = 0;
  localparam int OP_TABLE_READ = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_CLEAR = 3;
  localparam int KIND_CORE = 0;
  localparam int KIND_HOST = 1;
  localparam int KIND_BOTH = 2;

  int op_result;
  int op_table;
  int op_word;
  logic [31:0] op_data;

  // The tasks are methods of one class, because Verilator inlines module
  // tasks at every call and the bench would then take too long to compile.
  class bench_c;

    // CLOCKS
    // Asynchronous resets are moved off the clock edges, so that no flop sees
    // a reset edge and a clock edge in the same time step.
    task clear_of_edges();
      while (edge_distance($realtime, core_period / 2.0, 0.0) < 0.4 ||
             edge_distance($realtime, host_period / 2.0, host_phase) < 0.4)
        #0.25;
    endtask

    // AHB MASTER
    task ahb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                      output logic [31:0] rdata, output int result, output int waits,
                      input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
      rdata = '0;
      result = OKAY;
      waits = 0;
      @(negedge hclk);
      hsel = 1'b1;
      htrans = trans;
      haddr = address;
      hwrite = write;
      hsize = size;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          result = ABORTED;
          return;
        end
        if (hready)
          break;
        waits++;
        if (waits > 300) begin
          miss("AHB address phase never taken");
          result = TIMEOUT;
          return;
        end
      end
      ->address_taken;
      @(negedge hclk);
      hwdata = write ? wdata : (quiet_bus ? 32'h0 : rnd());
      if (quiet_bus) begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 14'h0;
      end else begin
        hsel = rnd() % 4 == 0;
        htrans = hsel ? 2'b00 : 2'(rnd());
        haddr = 14'(rnd());
        hwrite = rnd() % 2 == 0;
        hsize = 3'(rnd());
      end
      waits = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          result = ABORTED;
          return;
        end
        if (hreadyout)
          break;
        if (!hresp)
          waits++;
        if (waits > 300) begin
          miss($sformatf("AHB data phase at 0x%03h never ends", address));
          result = TIMEOUT;
          return;
        end
      end
      rdata = hrdata;
      result = hresp ? ERROR : OKAY;
      if (result == OKAY && !write && $isunknown(hrdata))
        miss($sformatf("unknown read data from 0x%03h", address));
    endtask

    task reg_write(int index, logic [31:0] data, int wanted, output int result);
      logic [31:0] rdata;
      int waits;
      ahb_transfer(1'b1, 14'(index * 4), data, rdata, result, waits);
      if (wanted >= 0 && result != wanted)
        miss($sformatf("write of 0x%08h to 0x%03h: %s, expected %s", data, index * 4, result_name(result), result_name(wanted)));
      if (result == OKAY && waits > (index == R_COMMAND ? 1 : 0))
        miss($sformatf("write to 0x%03h took %0d wait states", index * 4, waits));
      if (result == OKAY && is_plain_rw(index))
        host_reg[index] = data & reg_mask(index);
    endtask

    task set_reg(int index, logic [31:0] data);
      int result;
      reg_write(index, data, OKAY, result);
    endtask

    task reg_read(int index, output logic [31:0] data, input int wanted = OKAY);
      int result;
      int waits;
      ahb_transfer(1'b0, 14'(index * 4), 32'h0, data, result, waits);
      if (wanted >= 0 && result != wanted)
        miss($sformatf("read of 0x%03h: %s, expected %s", index * 4, result_name(result), result_name(wanted)));
      if (result == OKAY && waits != 0)
        miss($sformatf("read of 0x%03h took %0d wait states", index * 4, waits));
    endtask

    task reg_check(int index);
      logic [31:0] data;
      reg_read(index, data);
      if (data !== host_reg[index])
        miss($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", index * 4, data, host_reg[index]));
    endtask

    task check_all_registers();
      for (int i = 0; i < REG_COUNT - 1; i++)
        if (is_plain_rw(i))
          reg_check(i);
    endtask

    // IDLE may read 1 only if the unit was empty at some time in the last
    // STATUS_DELAY hclk cycles, with margin for the registers at both ends.
    task status_read(output logic [31:0] status);
      real busy_ns;
      reg_read(R_STATUS, status);
      busy_ns = $realtime - empty_ns;
      if (!shifting && !status[S_CORE_RESET] && busy_ns > (STATUS_DELAY + 2) * host_period + 4.0 * core_period) begin
        idle_checked++;
        if (status[S_IDLE])
          miss($sformatf("STATUS.IDLE reads 1 with gates in flight for the last %0.1f ns (%0d accepted, %0d left)",
                         busy_ns, gates_in, records_out));
      end
      if ((status & ~STATUS_USED) != 0)
        miss($sformatf("STATUS 0x%08h has reserved bits set", status));
      if (status[S_CORE_RESET] && status[23:8] != 0)
        miss($sformatf("STATUS 0x%08h shows core bits while the core is in reset", status));
    endtask

    task hclk_wait(int cycles);
      repeat (cycles) @(posedge hclk);
    endtask

    // COMMIT
    // The commit is treated as possibly taken from the moment it is written,
    // because an hresetn in mid-transfer leaves its outcome to ACTIVE_BANK.
    task commit_start(int wanted, bit clear, output int result);
      int id;
      int previous;
      int resets;
      cfg_list.push_back(cfg_from_regs());
      id = cfg_list.size() - 1;
      previous = cfg_pending;
      resets = core_resets;
      if (wanted != ERROR)
        cfg_pending = id;
      reg_write(R_COMMAND, {30'd0, clear, 1'b1}, wanted, result);
      if (core_resets != resets)
        cfg_pending = -1;
      else if (result == OKAY) begin
        cfg_pending = id;
        if (clear)
          sticky_expect = (out_rays.size() == 0 && cur_ray == null) ? 0 : STICKY_UNKNOWN;
      end else if (result == ERROR || result == TIMEOUT)
        cfg_pending = previous;
    endtask

    // Polls COMMIT_PENDING and returns the hclk cycles it took, or -1 when a
    // reset ended the wait.
    task commit_wait(int limit, output int cycles);
      logic [31:0] status;
      longint start;
      int resets;
      start = host_cycle;
      resets = core_resets + host_resets;
      cycles = -1;
      forever begin
        reg_read(R_STATUS, status, -1);
        if (core_resets + host_resets != resets)
          return;
        if (!status[S_PENDING])
          break;
        if (host_cycle - start > longint'(limit)) begin
          miss($sformatf("COMMIT_PENDING still set after %0d hclk cycles", host_cycle - start));
          return;
        end
      end
      cycles = int'(host_cycle - start);
      cfg_known = cfg_pending;
      cfg_pending = -1;
      expected_bank = !expected_bank;
    endtask

    task check_committed();
      logic [31:0] status;
      hclk_wait(STATUS_DELAY + 2);
      status_read(status);
      if (!status[S_CONFIGURED])
        miss("CONFIGURED is 0 after a commit");
      if (bank_known && status[S_BANK] != expected_bank)
        miss($sformatf("ACTIVE_BANK is %0d after a commit, expected %0d", status[S_BANK], expected_bank));
      if (cfg_known >= 0 && status[S_RUNNING] != cfg_list[cfg_known].run)
        miss($sformatf("RUNNING is %0d, committed RUN %0d", status[S_RUNNING], cfg_list[cfg_known].run));
      expected_bank = status[S_BANK];
      bank_known = 1'b1;
    endtask

    task commit(int limit = 4000);
      int result;
      int cycles;
      commit_start(OKAY, 1'b0, result);
      if (result != OKAY)
        return;
      commit_wait(limit, cycles);
      if (cycles >= 0)
        check_committed();
    endtask

    // TABLES
    // An access that met gates in flight over its whole length must be refused.
    task table_data_access(bit write, int table_index, int word, logic [31:0] data, int wanted,
                           output logic [31:0] rdata, output int result);
      int waits;
      real start_ns;
      start_ns = $realtime;
      ahb_transfer(write, 14'(R_TABLE_DATA * 4), data, rdata, result, waits);
      if (result == OKAY && empty_ns < start_ns && !shifting)
        miss($sformatf("table %0d word %0d %s taken while gates were in flight (%0d accepted, %0d left)",
                       table_index, word, write ? "write" : "read", gates_in, records_out));
      if (wanted >= 0 && result != wanted)
        miss($sformatf("table %0d word %0d %s: %s, expected %s", table_index, word, write ? "write" : "read",
                       result_name(result), result_name(wanted)));
      if (result != OKAY || table_index > 2)
        return;
      if (waits > TABLE_LIMIT)
        miss($sformatf("table access held hreadyout low for %0d hclk cycles", waits));
      if (write) begin
        model.table_mem[table_index][word] = data;
        table_unknown[table_index][word] = 1'b0;
      end else if (!table_unknown[table_index][word] && rdata !== model.table_mem[table_index][word])
        miss($sformatf("table %0d word %0d reads 0x%08h, expected 0x%08h", table_index, word, rdata,
                       model.table_mem[table_index][word]));
    endtask

    task table_access(bit write, int table_index, int word, logic [31:0] data, int wanted,
                      output logic [31:0] rdata, output int result);
      set_reg(R_TABLE_ADDR, (32'(table_index) << 12) | 32'(word));
      table_data_access(write, table_index, word, data, wanted, rdata, result);
    endtask

    task table_write(int table_index, int word, logic [31:0] data);
      logic [31:0] rdata;
      int result;
      table_access(1'b1, table_index, word, data, OKAY, rdata, result);
    endtask

    task table_read_check(int table_index, int word);
      logic [31:0] rdata;
      int result;
      table_access(1'b0, table_index, word, 32'h0, OKAY, rdata, result);
    endtask

    task load_tables();
      for (int t = 0; t < 3; t++)
        for (int w = 0; w < 512; w++)
          table_write(t, w, membership_word(t, w));
    endtask

    task repair_tables();
      for (int t = 0; t < 3; t++)
        for (int w = 0; w < 512; w++)
          if (table_unknown[t][w])
            table_write(t, w, membership_word(t, w));
    endtask

    // CONFIGURATION VALUES
    task program_defaults(bit run = 1'b1);
      for (int i = R_CTRL; i <= R_MASK + 2; i++)
        if (is_config(i))
          set_reg(i, i == R_CTRL ? 32'(run) : default_value(i));
    endtask

    task program_random(bit run = 1'b1);
      for (int i = R_CTRL; i <= R_MASK + 2; i++)
        if (is_config(i))
          set_reg(i, i == R_CTRL ? 32'(run) : random_value(i));
    endtask

    // RESETS
    task core_reset_assert();
      clear_of_edges();
      rst_core_n = 1'b0;
    endtask

    task core_reset_release();
      clear_of_edges();
      rst_core_n = 1'b1;
    endtask

    task host_reset_assert(bit on_edge);
      if (on_edge)
        @(negedge hclk);
      else
        clear_of_edges();
      hresetn = 1'b0;
    endtask

    // hresetn is released on a falling hclk edge, that is synchronously to the
    // rising edge that follows.
    task host_reset_release_after(real start, real length);
      while ($realtime < start + length)
        @(negedge hclk);
      hresetn = 1'b1;
    endtask

    // Returns on the falling hclk edge near_pia the one that releases hresetn, so
    // that a transfer started now has its address phase in the first cycle.
    task before_release(real start, real length);
      @(negedge hclk);
      while ($realtime + host_period < start + length)
        @(negedge hclk);
    endtask

    // Waits until the host sees the core out of reset, then until the status
    // snapshot is fresh, and checks the state a core reset leaves.
    task wait_core_ready(bit check_state = 1'b1);
      logic [31:0] status;
      longint start;
      start = host_cycle;
      forever begin
        status_read(status);
        if (!status[S_CORE_RESET])
          break;
        if (host_cycle - start > 64) begin
          miss("STATUS.CORE_RESET still set 64 hclk cycles after rst_core_n rose");
          break;
        end
      end
      hclk_wait(STATUS_DELAY + 2);
      status_read(status);
      if (check_state) begin
        if (status[S_CONFIGURED] || status[S_RUNNING] || !status[S_IDLE] || status[S_ECC] || status[23:16] != 0 ||
            status[S_PENDING])
          miss($sformatf("STATUS 0x%08h after a core reset: expected not configured, idle, no ECC, ray count 0", status));
      end
      expected_bank = status[S_BANK];
      bank_known = 1'b1;
    endtask

    task resolve_bank_after_host_reset();
      logic [31:0] first;
      logic [31:0] second;
      hclk_wait(STATUS_DELAY + 24);
      status_read(first);
      hclk_wait(STATUS_DELAY + 4);
      status_read(second);
      if (first[S_BANK] != second[S_BANK])
        miss("ACTIVE_BANK still changing 40 hclk cycles after hresetn rose");
      if (first[S_PENDING])
        miss("COMMIT_PENDING set after hresetn");
      if (cfg_pending >= 0) begin
        if (second[S_BANK] != expected_bank) begin
          cfg_known = cfg_pending;
          expected_bank = second[S_BANK];
        end
        cfg_pending = -1;
      end else if (bank_known && cfg_known >= 0 && second[S_BANK] != expected_bank)
        miss($sformatf("ACTIVE_BANK changed to %0d across hresetn with no commit pending", second[S_BANK]));
    endtask

    // DRAIN AND QUIET CHECKS
    task drain(int limit = 60000);
      int cycles;
      cycles = 0;
      while (feed.size() > 0 || est_valid || cur_ray != null || out_rays.size() > 0) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > limit) begin
          miss($sformatf("traffic not drained after %0d cycles: %0d gates to offer, %0d rays expected",
                         limit, feed.size(), out_rays.size()));
          return;
        end
      end
    endtask

    task check_quiet(string where);
      logic [31:0] status;
      drain();
      hclk_wait(STATUS_DELAY + 4);
      status_read(status);
      if (status[S_PENDING] || status[S_CORE_RESET])
        miss($sformatf("%s: STATUS 0x%08h shows a pending commit or core reset", where, status));
      if (!status[S_IDLE])
        miss($sformatf("%s: STATUS.IDLE is 0 with no gate in flight", where));
      if (cfg_known >= 0 && (!status[S_CONFIGURED] || status[S_RUNNING] != cfg_list[cfg_known].run))
        miss($sformatf("%s: STATUS 0x%08h, CONFIGURED or RUNNING wrong", where, status));
      if (bank_known && status[S_BANK] != expected_bank)
        miss($sformatf("%s: ACTIVE_BANK %0d, expected %0d", where, status[S_BANK], expected_bank));
      if (status[23:16] != 8'(rays_done))
        miss($sformatf("%s: RAY_COUNT %0d, expected %0d", where, status[23:16], rays_done % 256));
      if (sticky_expect != STICKY_UNKNOWN && status[S_ECC] != sticky_expect[0])
        miss($sformatf("%s: ECC_CORRECTED %0d, expected %0d", where, status[S_ECC], sticky_expect));
    endtask

    task clear_sticky();
      int result;
      reg_write(R_COMMAND, 32'd2, OKAY, result);
      if (result == OKAY)
        sticky_expect = (out_rays.size() == 0 && cur_ray == null) ? 0 : STICKY_UNKNOWN;
    endtask

    // PERFORMANCE WINDOWS
    task send_rays(int count, int length, int profile, int idle_before = 0, int gap_percent = 0);
      for (int i = 0; i < count; i++)
        add_ray(length, profile, idle_before, gap_percent, 1'b1);
    endtask

    // BRING-UP
    task bring_up(bit load = 1'b1, bit run = 1'b1);
      model_cfg_t reset_cfg;
      host_reg_reset();
      hresetn = 1'b0;
      rst_core_n = 1'b0;
      repeat (4) @(negedge hclk);
      hresetn = 1'b1;
      #7.3;
      core_reset_release();
      settled = 1'b1;
      repeat (3) @(posedge hclk);
      host_settled = 1'b1;
      reset_cfg = model_cfg_reset();
      if (cfg_difference(reset_cfg, cfg_from_regs()) != "")
        miss($sformatf("model reset configuration differs from the register reset values in:%s",
                       cfg_difference(reset_cfg, cfg_from_regs())));
      check_all_registers();
      wait_core_ready();
      if (load)
        load_tables();
      program_defaults(run);
      commit();
    endtask

    // WORKLOAD
    task test_workload();
      real start_ns;
      bring_up();
      pia_strict = 1'b1;
      sink_mode = SINK_ALWAYS;
      repeat (20) @(posedge clk_core);
      start_ns = $realtime;
      perf_start();
      send_rays(8, 512, PROFILE_WEATHER);
      drain();
      perf_stop("workload");
      $display("FIGURE workload_start_ns %0d", longint'(start_ns));
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      $display("FIGURE ray_latency_cycles %0d", latency_max);
      $display("FIGURE ray_gap_cycles %0d", gap_max);
      $display("FIGURE ray_stall_cycles %0d", stall_cycles);
      if (pia_cell_rays < 6)
        miss($sformatf("only %0d rays had a rain cell for the PIA check", pia_cell_rays));
      note($sformatf("PIA checked on %0d rays, %0d with a wide rain cell, worst PIA before the cell %0d per mille of the full PIA",
                     pia_rays, pia_cell_rays, pia_before_worst));
      check_quiet("workload");
    endtask

    // LENGTHS
    task sweep(int count, int length, int profile, string what, int gap_percent = 0);
      perf_start();
      send_rays(count, length, profile, 0, gap_percent);
      drain();
      perf_stop(what);
    endtask

    // A ray of one to four gates can stand in a single stage with every other
    // stage empty, so STATUS is polled back to back while such rays pass.
    task idle_polls(int count);
      logic [31:0] status;
      bit polling;
      int checks_before;
      checks_before = idle_checked;
      polling = 1'b1;
      fork
        begin
          for (int i = 0; i < count; i++)
            add_ray(pick(1, 4), PROFILE_MIXED, pick(90, 160), 0, 1'b1);
          drain();
          polling = 1'b0;
        end
        while (polling)
          status_read(status);
      join
      note($sformatf("%0d STATUS reads with gates in flight across the whole status delay", idle_checked - checks_before));
      if (idle_checked - checks_before < count * 4)
        miss($sformatf("only %0d STATUS reads fell inside short rays", idle_checked - checks_before));
    endtask

    task test_lengths();
      feed_t entry;
      bit [95:0] gates[$];
      bring_up();
      sink_mode = SINK_ALWAYS;

      // equal lengths
      sweep(48, 1, PROFILE_MIXED, "rays of 1 gate");
      sweep(32, 2, PROFILE_MIXED, "rays of 2 gates");
      sweep(4, 511, PROFILE_WEATHER, "rays of 511 gates");
      perf_start();
      for (int i = 0; i < 4; i++)
        add_ray(512, PROFILE_WEATHER, 0, 0, i % 2 == 0);
      add_ray(16, PROFILE_WEATHER, 0, 0, 1'b1);
      drain();
      perf_stop("rays of 512 gates, every other without est_last");

      // a 600-gate stream ends a ray at its 512th gate
      make_gates(600, PROFILE_WEATHER, gates);
      foreach (gates[g]) begin
        entry.data = gates[g];
        entry.last = g == 599;
        entry.idle = 0;
        feed.push_back(entry);
      end
      drain();

      // single rays followed by idle input
      sweep(1, 1, PROFILE_MIXED, "single ray of 1 gate");
      sweep(1, 37, PROFILE_WEATHER, "single ray of 37 gates");
      sweep(1, 512, PROFILE_WEATHER, "single ray of 512 gates");
      idle_polls(40);

      // est_valid gaps inside rays
      sweep(16, 64, PROFILE_MIXED, "rays of 64 gates with est_valid gaps", 30);
      sweep(6, 300, PROFILE_WEATHER, "rays of 300 gates with est_valid gaps", 10);

      // One pause at each of the first gates, so that every slot up to the
      // second phase filter holds the first gate of a waiting ray once. Gate 0
      // is rain, so that a gate taken twice would move the ZPHI constants.
      perf_start();
      cell_first = 1'b1;
      for (int p = 1; p <= 64; p++)
        add_ray(72, PROFILE_WEATHER, 0, 0, 1'b1, p, 1 + p % 5);
      for (int p = 20; p <= 44; p++) begin
        add_ray(pick(1, 3), PROFILE_MIXED, 0, 0, 1'b1);
        add_ray(60, PROFILE_WEATHER, pick(0, 40), 0, 1'b1, p, pick(1, 8));
      end
      drain();
      cell_first = 1'b0;
      perf_stop("rays with rain from gate 0 and one pause at each of gates 1 to 64");

      // a long ray followed by shorter ones
      perf_start();
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      send_rays(6, 1, PROFILE_MIXED);
      drain();
      perf_stop("512 gates, then 6 rays of 1 gate");
      perf_start();
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      send_rays(4, 100, PROFILE_WEATHER);
      drain();
      perf_stop("512 gates, then 4 rays of 100 gates");
      perf_start();
      add_ray(300, PROFILE_WEATHER, 0, 0, 1'b1);
      send_rays(5, 37, PROFILE_MIXED);
      drain();
      perf_stop("300 gates, then 5 rays of 37 gates");
      perf_start();
      add_ray(200, PROFILE_WEATHER, 0, 0, 1'b1);
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      send_rays(3, 2, PROFILE_MIXED);
      drain();
      perf_stop("200 gates, 512 gates, then 3 rays of 2 gates");
      check_quiet("lengths");
    endtask

    // BACK-PRESSURE
    task test_backpressure();
      int started;
      int holds_before;
      bring_up();

      // random ready, random lengths and est_valid gaps
      sink_mode = SINK_RANDOM;
      sink_percent = 50;
      for (int i = 0; i < 12; i++)
        add_ray(pick(1, 512), PROFILE_MIXED, pick(0, 3), 5, 1'b1);
      drain();
      check_quiet("random fmt_ready");

      // low at every ray boundary
      sink_mode = SINK_BOUNDARY;
      sink_percent = 90;
      sink_low_max = 40;
      for (int i = 0; i < 24; i++)
        add_ray(pick(1, 48), PROFILE_MIXED, 0, 0, 1'b1);
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      for (int i = 0; i < 8; i++)
        add_ray(pick(1, 8), PROFILE_MIXED, 0, 0, 1'b1);
      drain();

      // bursts
      sink_mode = SINK_BURSTS;
      sink_low_max = 60;
      sink_high_max = 30;
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      send_rays(6, 3, PROFILE_MIXED);
      add_ray(400, PROFILE_WEATHER, 0, 0, 1'b1);
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      drain();

      // long stops with both halves full and the forward pass held
      sink_mode = SINK_NEVER;
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      add_ray(300, PROFILE_WEATHER, 0, 0, 1'b1);
      add_ray(512, PROFILE_WEATHER, 0, 0, 1'b1);
      expect_stop = 1'b1;
      repeat (3000) @(posedge clk_core);
      if (feed.size() == 0)
        miss("the unit took three rays while no record was taken");
      sink_mode = SINK_BURSTS;
      sink_low_max = 400;
      sink_high_max = 200;
      drain();
      sink_mode = SINK_ALWAYS;
      expect_stop = 1'b0;

      // holds after a pause inside the ray
      // The output stops as every third ray starts, so that ray's gate 0 waits at
      // the write stage, and its pause leaves that gate 0 in each slot of the
      // first phase filter in turn.
      holds_before = holds_checked;
      for (int p = 17; p <= 34; p++) begin
        started = rays_started;
        add_ray(64, PROFILE_WEATHER, 0, 0, 1'b1);
        add_ray(60, PROFILE_WEATHER, 0, 0, 1'b1);
        add_ray(64, PROFILE_WEATHER, 0, 0, 1'b1, p, 1 + p % 3);
        wait (rays_started == started + 3);
        sink_mode = SINK_NEVER;
        repeat (100) @(posedge clk_core);
        sink_mode = SINK_ALWAYS;
        drain();
      end
      if (holds_checked - holds_before < 18)
        miss($sformatf("only %0d of 18 rays with a pause were held at the write stage", holds_checked - holds_before));
      check_quiet("back-pressure");
    endtask

    // COMMITS UNDER TRAFFIC
    task test_commit();
      int result;
      int cycles;
      logic [31:0] value;
      bring_up();
      sink_mode = SINK_ALWAYS;

      // commits under back-to-back rays of equal length
      traffic_profile = PROFILE_MIXED;
      traffic_min = 24;
      traffic_max = 24;
      traffic_on = 1'b1;
      repeat (200) @(posedge clk_core);
      perf_start();
      for (int i = 0; i < 14; i++) begin
        program_random(1'b1);
        commit_start(OKAY, 1'b0, result);
        commit_wait(20000, cycles);
        hclk_wait(pick(0, 60));
      end
      perf_stop("commits under rays of 24 gates");

      // a second commit waits for the rays of the bank it needs
      hclk_wait(400);
      sink_mode = SINK_NEVER;
      expect_stop = 1'b1;
      repeat (300) @(posedge clk_core);
      program_random(1'b1);
      commit_start(OKAY, 1'b0, result);
      commit_wait(20000, cycles);
      program_random(1'b1);
      commit_start(OKAY, 1'b0, result);
      hclk_wait(200);
      status_read(value);
      if (!value[S_PENDING])
        miss("a commit completed while rays of the bank it needs had not left");
      reg_write(R_CAL, 32'h0000_0123, ERROR, result);
      reg_write(R_CTRL, 32'h0, ERROR, result);
      reg_write(R_WEIGHT + 2, 32'h0, ERROR, result);
      reg_write(R_COMMAND, 32'd1, ERROR, result);
      reg_write(R_TABLE_ADDR, 32'h0000_1005, OKAY, result);
      check_all_registers();
      sink_mode = SINK_BURSTS;
      sink_low_max = 50;
      sink_high_max = 50;
      commit_wait(20000, cycles);
      expect_stop = 1'b0;

      // stop and restart
      sink_mode = SINK_ALWAYS;
      traffic_min = 1;
      traffic_max = 80;
      traffic_gap_percent = 10;
      program_random(1'b0);
      commit_start(OKAY, 1'b0, result);
      commit_wait(20000, cycles);
      expect_stop = 1'b1;
      for (int wait_cycles = 0; out_rays.size() != 0 || cur_ray != null; wait_cycles++) begin
        @(posedge clk_core);
        if (wait_cycles == 20000) begin
          miss($sformatf("rays still in flight 20000 cycles after RUN was cleared: %0d rays expected, ray entering %0d",
                         out_rays.size(), cur_ray != null));
          break;
        end
      end
      repeat (200) @(posedge clk_core);
      if (out_rays.size() != 0 || cur_ray != null)
        miss("a ray started while the active configuration has RUN clear");
      status_read(value);
      if (value[S_RUNNING] || !value[S_IDLE])
        miss($sformatf("STATUS 0x%08h with RUN clear and no ray in flight", value));
      program_random(1'b1);
      commit_start(OKAY, 1'b0, result);
      commit_wait(20000, cycles);
      expect_stop = 1'b0;

      // commits under rays of random length and random ready
      sink_mode = SINK_RANDOM;
      sink_percent = 70;
      for (int i = 0; i < 10; i++) begin
        program_random(chance(85));
        commit_start(OKAY, 1'b0, result);
        commit_wait(20000, cycles);
        hclk_wait(pick(0, 200));
      end
      program_defaults();
      commit_start(OKAY, 1'b0, result);
      commit_wait(20000, cycles);
      traffic_on = 1'b0;
      sink_mode = SINK_ALWAYS;
      check_quiet("commits");

      // A ray of one to three gates can stand in a single stage, so commits
      // meet such rays at every stage. The second commit needs the ray's bank.
      for (int k = 0; k < 40; k++) begin
        longint accepted;
        accepted = gates_in;
        add_ray(pick(1, 3), PROFILE_MIXED, 0, 0, 1'b1);
        while (gates_in == accepted)
          @(posedge clk_core);
        repeat (k) @(posedge clk_core);
        set_reg(R_WEIGHT + k % 6, rnd());
        commit_start(OKAY, 1'b0, result);
        commit_wait(4000, cycles);
        set_reg(R_WEIGHT + (k + 3) % 6, rnd());
        commit_start(OKAY, 1'b0, result);
        commit_wait(4000, cycles);
        drain();
      end
      check_quiet("commits meeting short rays");

      // rain with CM = 0, where no correction applies
      zphi_probe = 1'b1;
      zphi_corner(0, 101, 15.0, 70.0);
      cell_first = 1'b1;
      zphi_corner(3, 8, 3.0, 30.0);
      zphi_corner(20, 2, 12.0, 40.0);
      cell_first = 1'b0;
      zphi_probe = 1'b0;
      note($sformatf("%0d rays with rain, PIAT above 0 and PIAT * ZPHI_B below 64", zphi_corner_rays));
      if (zphi_corner_rays < 6)
        miss($sformatf("only %0d rays reached PIAT * ZPHI_B below 64 with PIAT above 0", zphi_corner_rays));
      program_defaults();
      commit();
      check_quiet("ZPHI corners");
      note($sformatf("%0d commits, %0d rays of %0d could take either of two banks", cfg_list.size(), rays_ambiguous, rays_checked));
    endtask

    task zphi_corner(int b, int alpha, real low, real high);
      set_reg(R_ZPHI0, {8'd0, 8'(alpha), 6'd0, 10'(b)});
      commit();
      span_low = low;
      span_high = high;
      send_rays(5, 160, PROFILE_WEATHER);
      drain();
      span_low = 15.0;
      span_high = 70.0;
    endtask

    // HOST INTERFACE
    task test_host();
      logic [31:0] value;
      int result;
      int waits;
      int cycles;
      int taken;
      bring_up(1'b0, 1'b0);

      // identity, reset values and read/write of every register
      reg_read(R_ID, value);
      if (value !== ID_VALUE)
        miss($sformatf("ID reads 0x%08h", value));
      reg_read(R_COMMAND, value);
      if (value !== 32'h0)
        miss($sformatf("COMMAND reads 0x%08h", value));
      for (int pass = 0; pass < 3; pass++)
        for (int i = 0; i < REG_COUNT - 1; i++)
          if (is_plain_rw(i)) begin
            set_reg(i, pass == 0 ? 32'hFFFF_FFFF : (pass == 1 ? 32'h0 : rnd()));
            reg_check(i);
          end
      check_all_registers();

      // AHB errors
      reg_write(R_ID, 32'h0, ERROR, result);
      reg_write(R_STATUS, 32'hFFFF_FFFF, ERROR, result);
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          ahb_transfer(1'b1, 14'(R_CAL * 4), 32'h0000_0555, value, result, waits, 3'(size));
          if (result != ERROR)
            miss($sformatf("write with hsize %0d: %s", size, result_name(result)));
          ahb_transfer(1'b0, 14'(R_CAL * 4), 32'h0, value, result, waits, 3'(size));
          if (result != ERROR)
            miss($sformatf("read with hsize %0d: %s", size, result_name(result)));
        end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_transfer(1'b1, 14'(R_CAL * 4 + offset), 32'h0000_0777, value, result, waits);
        if (result != ERROR)
          miss($sformatf("unaligned write at 0x%03h: %s", R_CAL * 4 + offset, result_name(result)));
        ahb_transfer(1'b0, 14'(R_ID * 4 + offset), 32'h0, value, result, waits);
        if (result != ERROR)
          miss($sformatf("unaligned read at 0x%03h: %s", offset, result_name(result)));
      end
      for (int k = 0; k < 12; k++) begin
        logic [13:0] address;
        address = k < 4 ? 14'h078 + 14'(4 * k) : (k == 4 ? 14'h3FFC : 14'(pick(30, 4095) * 4));
        ahb_transfer(1'b1, address, 32'hFFFF_FFFF, value, result, waits);
        if (result != ERROR)
          miss($sformatf("write to unmapped 0x%04h: %s", address, result_name(result)));
        ahb_transfer(1'b0, address, 32'h0, value, result, waits);
        if (result != ERROR)
          miss($sformatf("read of unmapped 0x%04h: %s", address, result_name(result)));
      end
      check_all_registers();

      // IDLE and BUSY transfers, another slave's wait state
      for (int k = 0; k < 4; k++) begin
        ahb_transfer(k % 2 == 0, 14'(R_CAL * 4), 32'h0000_0999, value, result, waits, 3'd2, 2'(k % 2));
        if (result != OKAY || waits != 0)
          miss($sformatf("%s transfer: %s with %0d waits", k % 2 == 1 ? "BUSY" : "IDLE", result_name(result), waits));
      end
      check_all_registers();
      fork
        begin
          @(negedge hclk);
          hready_hold = 1'b1;
          repeat (3) @(negedge hclk);
          hready_hold = 1'b0;
        end
        reg_write(R_ID, 32'h0, ERROR, result);
      join
      check_all_registers();

      // tables loaded and read back, then a commit with no traffic
      program_defaults(1'b0);
      load_tables();
      for (int t = 0; t < 3; t++)
        for (int w = 0; w < 512; w++)
          table_read_check(t, w);
      commit_start(OKAY, 1'b0, result);
      commit_wait(COMMIT_LIMIT + 2, cycles);
      note($sformatf("commit with no traffic seen complete after %0d hclk cycles", cycles));
      check_committed();

      // Table accesses on the heels of a commit, so that some meet its copy.
      // Where the commit changes RUN, either order of the two is allowed, and
      // a ray then checks the bank that the commit wrote.
      for (int k = 0; k < 24; k++) begin
        int t;
        int w;
        bit run;
        t = k % 3;
        w = pick(0, 511);
        run = k % 4 == 1;
        set_reg(R_CTRL, 32'(run));
        set_reg(R_UNKNOWN, 32'(pick(0, 300)));
        set_reg(R_WEIGHT + k % 6, rnd());
        set_reg(R_TABLE_ADDR, (32'(t) << 12) | 32'(w));
        commit_start(OKAY, 1'b0, result);
        hclk_wait((k / 2) % 4);
        table_data_access(k % 2 == 0, t, w, rnd(), k % 4 == 0 || k % 4 == 3 ? OKAY : -1, value, result);
        commit_wait(COMMIT_LIMIT + 2, cycles);
        check_committed();
        if (run) begin
          add_ray(30, PROFILE_WEATHER, 0, 0, 1'b1);
          drain();
        end else begin
          hclk_wait(STATUS_DELAY + 4);
          table_read_check(t, w);
        end
      end

      // table access with a random pattern, read back
      for (int k = 0; k < 40; k++)
        table_write(pick(0, 2), pick(0, 511), rnd());
      for (int t = 0; t < 3; t++)
        for (int w = 0; w < 512; w += 7)
          table_read_check(t, w);
      table_access(1'b1, 3, 5, 32'h1234_5678, ERROR, value, result);
      table_access(1'b0, 3, 5, 32'h0, ERROR, value, result);
      table_read_check(0, 5);

      // table access while running or with gates in flight
      set_reg(R_CTRL, 32'd1);
      commit();
      table_access(1'b1, 1, 17, 32'hDEAD_BEEF, ERROR, value, result);
      table_access(1'b0, 1, 17, 32'h0, ERROR, value, result);
      sink_mode = SINK_NEVER;
      expect_stop = 1'b1;
      add_ray(200, PROFILE_WEATHER, 0, 0, 1'b1);
      repeat (300) @(posedge clk_core);
      set_reg(R_CTRL, 32'd0);
      commit();
      status_read(value);
      if (value[S_IDLE] || value[S_RUNNING])
        miss($sformatf("STATUS 0x%08h with RUN clear and a ray held in the unit", value));
      table_access(1'b1, 2, 300, 32'hDEAD_BEEF, ERROR, value, result);
      table_access(1'b0, 2, 300, 32'h0, ERROR, value, result);
      sink_mode = SINK_ALWAYS;
      expect_stop = 1'b0;
      drain();
      hclk_wait(STATUS_DELAY + 4);
      table_read_check(1, 17);
      table_read_check(2, 300);

      // table accesses that meet a ray of one to three gates at every stage,
      // behind a commit that clears RUN
      for (int k = 0; k < 40; k++) begin
        longint accepted;
        set_reg(R_CTRL, 32'd1);
        commit();
        set_reg(R_TABLE_ADDR, (32'(k % 3) << 12) | 32'(400 + k));
        accepted = gates_in;
        add_ray(pick(1, 3), PROFILE_MIXED, 0, 0, 1'b1);
        while (gates_in == accepted)
          @(posedge clk_core);
        repeat (k) @(posedge clk_core);
        set_reg(R_CTRL, 32'd0);
        commit_start(OKAY, 1'b0, result);
        commit_wait(4000, cycles);
        table_data_access(1'b1, k % 3, 400 + k, rnd(), -1, value, result);
        drain();
        hclk_wait(STATUS_DELAY + 4);
        table_read_check(k % 3, 400 + k);
      end

      // Table accesses that meet a commit's copy. A ray of one gate keeps its
      // bank in use until its record is taken, and a commit that needs that
      // bank copies a few core cycles later. The record is held at the output
      // and released k core cycles after a fixed hclk edge, and the access
      // starts two hclk cycles after that edge, so that for some k the copy
      // falls in the cycle where the access would be issued. The commit sets
      // RUN, and either order of the two is allowed at the ports, so the access
      // may be taken or refused.
      taken = 0;
      for (int k = 0; k < 24; k++) begin
        longint accepted;
        set_reg(R_CTRL, 32'd1);
        commit();
        sink_mode = SINK_NEVER;
        expect_stop = 1'b1;
        accepted = gates_in;
        add_ray(1, PROFILE_MIXED, 0, 0, 1'b1);
        while (gates_in == accepted)
          @(posedge clk_core);
        set_reg(R_CTRL, 32'd0);
        commit();
        set_reg(R_CTRL, 32'd1);
        set_reg(R_TABLE_ADDR, (32'(k % 3) << 12) | 32'(450 + k));
        commit_start(OKAY, 1'b0, result);
        while (!fmt_valid)
          @(posedge clk_core);

        // Eight core periods make five host periods, so starting on the same
        // hclk edge of that pattern every time lets k alone set the distance.
        @(posedge hclk);
        while ($realtime - 100.0 * $floor($realtime / 100.0) >= host_period)
          @(posedge hclk);
        fork
          begin
            hclk_wait(2);
            table_data_access(1'b1, k % 3, 450 + k, rnd(), -1, value, result);
          end
          begin
            repeat (k) @(posedge clk_core);
            sink_mode = SINK_ALWAYS;
          end
        join
        if (result == OKAY)
          taken++;
        commit_wait(4000, cycles);
        expect_stop = 1'b0;
        drain();
      end
      note($sformatf("%0d of 24 table writes behind a held commit were taken", taken));
      set_reg(R_CTRL, 32'd0);
      commit();
      hclk_wait(STATUS_DELAY + 4);
      for (int k = 0; k < 24; k++)
        table_read_check(k % 3, 450 + k);

      // the two COMMAND bits
      clear_sticky();
      set_reg(R_CAL, 32'h0012_0CE0);
      commit_start(OKAY, 1'b1, result);
      commit_wait(COMMIT_LIMIT + 2, cycles);
      check_committed();
      reg_write(R_COMMAND, 32'd0, OKAY, result);
      status_read(value);
      if (value[S_PENDING])
        miss("a write of 0 to COMMAND started a commit");

      // configuration writes and a second commit while a commit is pending
      set_reg(R_CTRL, 32'd1);
      sink_mode = SINK_NEVER;
      expect_stop = 1'b1;
      commit();
      add_ray(100, PROFILE_WEATHER, 0, 0, 1'b1);
      repeat (250) @(posedge clk_core);
      set_reg(R_UNKNOWN, 32'd33);
      commit();
      set_reg(R_UNKNOWN, 32'd44);
      commit_start(OKAY, 1'b0, result);
      hclk_wait(40);
      status_read(value);
      if (!value[S_PENDING])
        miss("commit completed while the bank it needs holds a ray in flight");
      for (int i = 0; i < REG_COUNT; i++)
        if (is_config(i))
          reg_write(i, ~host_reg[i], ERROR, result);
      reg_write(R_COMMAND, 32'd1, ERROR, result);
      reg_write(R_TABLE_ADDR, 32'h0000_2003, OKAY, result);
      check_all_registers();
      sink_mode = SINK_ALWAYS;
      expect_stop = 1'b0;
      commit_wait(4000, cycles);
      check_committed();
      drain();
      add_ray(40, PROFILE_WEATHER, 0, 0, 1'b1);
      check_quiet("host");

      // accesses while the core is in reset
      core_reset_assert();
      hclk_wait(4);
      set_reg(R_CAL, 32'h0001_0F00);
      reg_check(R_CAL);
      status_read(value);
      if (!value[S_CORE_RESET] || value[23:8] != 0)
        miss($sformatf("STATUS 0x%08h while rst_core_n is low", value));
      commit_start(ERROR, 1'b0, result);
      table_access(1'b0, 0, 1, 32'h0, ERROR, value, result);
      table_access(1'b1, 0, 1, 32'h0, ERROR, value, result);
      clear_sticky();
      core_reset_release();
      wait_core_ready();
      table_read_check(0, 1);
      commit();
      add_ray(30, PROFILE_WEATHER, 0, 0, 1'b1);
      check_quiet("host after a core reset");
    endtask

    // ECC INJECTION
    // Three rays: two hold the chosen gate, the third is too short to reach it
    // unless the chosen gate is 0.
    task ecc_case(string what, int gate, logic [31:0] mask0, logic [31:0] mask1, logic [31:0] mask2,
                  bit corrected, bit uncorrectable);
      int before_corrected;
      int before_uncorrectable;
      int hits;
      before_corrected = corrected_records;
      before_uncorrectable = uncorrectable_records;
      set_reg(R_INJECT, {7'd0, 9'(gate), 15'd0, 1'b1});
      set_reg(R_MASK + 0, mask0);
      set_reg(R_MASK + 1, mask1);
      set_reg(R_MASK + 2, mask2);
      commit();
      add_ray(pick(gate + 1, gate + 40), PROFILE_WEATHER, 0, 0, 1'b1);
      add_ray(pick(gate + 1, gate + 40), PROFILE_MIXED, 0, 0, 1'b1);
      add_ray(gate > 0 ? pick(1, gate) : 1, PROFILE_MIXED, 0, 0, 1'b1);
      hits = gate > 0 ? 2 : 3;
      check_quiet(what);
      if (corrected_records - before_corrected != (corrected ? hits : 0))
        miss($sformatf("%s: %0d records flagged corrected, expected %0d", what, corrected_records - before_corrected,
                       corrected ? hits : 0));
      if (uncorrectable_records - before_uncorrectable != (uncorrectable ? hits : 0))
        miss($sformatf("%s: %0d records flagged uncorrectable, expected %0d", what,
                       uncorrectable_records - before_uncorrectable, uncorrectable ? hits : 0));
      if (sticky_expect == 1) begin
        clear_sticky();
        check_quiet({what, ", after CLEAR_STICKY"});
      end
    endtask

    task test_ecc();
      logic [31:0] value;
      int result;
      int cycles;
      bring_up();
      sink_mode = SINK_ALWAYS;
      check_quiet("before injection");

      ecc_case("single error in word 0", 0, 32'h0000_0001, 0, 0, 1, 0);
      ecc_case("single error in word 1", 5, 0, 32'h0000_4000, 0, 1, 0);
      ecc_case("single error in word 2", 17, 0, 0, 32'h0200_0000, 1, 0);
      ecc_case("single error in a check bit", 3, 0, 32'h8000_0000, 0, 1, 0);
      ecc_case("single errors in words 0 and 1", 9, 32'h0010_0000, 32'h0000_0100, 0, 1, 0);
      ecc_case("single errors in all three words", 30, 32'h0400_0000, 32'h0000_0008, 32'h0008_0000, 1, 0);
      ecc_case("double error in word 0", 2, 32'h0000_0081, 0, 0, 0, 1);
      ecc_case("double error in word 2", 11, 0, 0, 32'h0300_0000, 0, 1);
      ecc_case("double errors in words 1 and 2", 6, 0, 32'h0100_0040, 32'h0000_2001, 0, 1);
      ecc_case("double errors in all three words", 25, 32'h1000_0001, 32'hC000_0000, 32'h0400_0200, 0, 1);
      ecc_case("single error in word 0, double in word 1", 8, 32'h0000_8000, 32'h0010_0010, 0, 1, 1);
      ecc_case("double error in check bits", 14, 32'h0C00_0000, 0, 0, 0, 1);

      // random masks of one to three bits, checked against the model only
      for (int k = 0; k < 6; k++) begin
        logic [31:0] masks [3];
        for (int w = 0; w < 3; w++) begin
          masks[w] = 0;
          repeat (pick(0, 3))
            masks[w][pick(0, 31)] = 1'b1;
        end
        set_reg(R_INJECT, {7'd0, 9'(pick(0, 60)), 15'd0, 1'b1});
        for (int w = 0; w < 3; w++)
          set_reg(R_MASK + w, masks[w]);
        commit();
        send_rays(3, 64, PROFILE_MIXED);
        drain();
        clear_sticky();
      end

      // clear and commit in one write
      set_reg(R_INJECT, {7'd0, 9'd4, 15'd0, 1'b1});
      set_reg(R_MASK + 0, 32'h0000_0010);
      set_reg(R_MASK + 1, 0);
      set_reg(R_MASK + 2, 0);
      commit();
      add_ray(20, PROFILE_WEATHER, 0, 0, 1'b1);
      check_quiet("sticky set");
      set_reg(R_INJECT, 32'd0);
      commit_start(OKAY, 1'b1, result);
      commit_wait(COMMIT_LIMIT + 2, cycles);
      check_committed();
      add_ray(20, PROFILE_WEATHER, 0, 0, 1'b1);
      check_quiet("commit and clear in one write");

      // clears while corrected words keep coming
      set_reg(R_INJECT, {7'd0, 9'd1, 15'd0, 1'b1});
      set_reg(R_MASK + 2, 32'h0000_0400);
      commit();
      for (int k = 0; k < 6; k++) begin
        longint clear_cycle;
        send_rays(4, 12, PROFILE_MIXED);
        repeat (pick(10, 120)) @(posedge clk_core);
        reg_write(R_COMMAND, 32'd2, OKAY, result);
        clear_cycle = core_cycle;
        sticky_expect = STICKY_UNKNOWN;
        drain();
        // a corrected record taken well after the clear was read after it
        if (out_rays.size() == 0) begin
          hclk_wait(STATUS_DELAY + 4);
          status_read(value);
          if (last_corrected_cycle > clear_cycle + 60 && !value[S_ECC])
            miss("ECC_CORRECTED clear after corrected words that followed the clear");
        end
        clear_sticky();
      end
      set_reg(R_INJECT, 32'd0);
      commit();
      send_rays(2, 50, PROFILE_MIXED);
      check_quiet("injection off");
    endtask

    // RESETS IN MID-TRAFFIC
    task background(int min_length, int max_length);
      traffic_profile = PROFILE_MIXED;
      traffic_min = min_length;
      traffic_max = max_length;
      traffic_idle_max = 3;
      traffic_gap_percent = 5;
      traffic_on = 1'b1;
    endtask

    task test_resets();
      logic [31:0] value;
      int result;
      real start;
      bring_up();
      set_reg(R_INJECT, {7'd0, 9'd2, 15'd0, 1'b1});
      set_reg(R_MASK + 1, 32'h0000_0020);
      commit();
      sink_mode = SINK_BURSTS;
      sink_low_max = 6;
      sink_high_max = 20;
      background(1, 200);

      for (int round = 0; round < 3; round++) begin
        // core reset alone
        repeat (pick(300, 3000)) @(posedge clk_core);
        core_reset_assert();
        start = $realtime;
        hclk_wait(2);
        set_reg(R_CAL, 32'h0003_0C80 + 32'(round));
        status_read(value);
        if (!value[S_CORE_RESET] || value[23:8] != 0)
          miss($sformatf("STATUS 0x%08h while rst_core_n is low", value));
        commit_start(ERROR, 1'b0, result);
        set_reg(R_TABLE_ADDR, 32'h0000_1003);
        while ($realtime < start + RESET_MIN_NS + 40.0 * round)
          @(posedge hclk);
        fork
          begin
            @(negedge hclk);
            #(1.0 + 7.0 * uniform());
            core_reset_release();
          end
          case (round)
            0: commit_start(ERROR, 1'b0, result);
            1: set_reg(R_ZPHI1, 32'h0024_067A);
            default: table_data_access(1'b0, 1, 3, 32'h0, ERROR, value, result);
          endcase
        join
        check_all_registers();
        wait_core_ready();
        commit();

        // host reset alone, with the first access in the first cycle after it
        repeat (pick(300, 3000)) @(posedge clk_core);
        host_reset_assert(1'b0);
        start = $realtime;
        fork
          host_reset_release_after(start, RESET_MIN_NS + 20.0 * round);
          begin
            before_release(start, RESET_MIN_NS + 20.0 * round);
            case (round)
              0: set_reg(R_CAL, 32'h00F0_0CC0);
              1: begin
                logic [31:0] id;
                reg_read(R_ID, id);
                if (id !== ID_VALUE)
                  miss($sformatf("ID reads 0x%08h in the first cycle after hresetn", id));
              end
              default: set_reg(R_CTRL, 32'd1);
            endcase
          end
        join
        check_all_registers();
        resolve_bank_after_host_reset();
        repeat (pick(100, 1000)) @(posedge clk_core);
        program_defaults();
        set_reg(R_INJECT, {7'd0, 9'd2, 15'd0, 1'b1});
        set_reg(R_MASK + 1, 32'h0000_0020);
        commit();

        // both resets
        repeat (pick(300, 3000)) @(posedge clk_core);
        core_reset_assert();
        if (round != 1)
          #(host_period * uniform());
        host_reset_assert(1'b0);
        start = $realtime;
        fork
          host_reset_release_after(start, RESET_MIN_NS + 30.0 * round);
          begin
            #(RESET_MIN_NS + 15.0 * round);
            core_reset_release();
          end
          begin
            before_release(start, RESET_MIN_NS + 30.0 * round);
            set_reg(R_UNWRAP, 32'd99);
          end
        join
        host_reg_reset();
        host_reg[R_UNWRAP] = 32'd99;
        check_all_registers();
        wait_core_ready();
        program_defaults();
        set_reg(R_INJECT, {7'd0, 9'd2, 15'd0, 1'b1});
        set_reg(R_MASK + 1, 32'h0000_0020);
        commit();
      end
      traffic_on = 1'b0;
      sink_mode = SINK_ALWAYS;
      check_quiet("resets");
      note($sformatf("%0d core resets, %0d host resets, %0d rays checked", core_resets, host_resets, rays_checked));
    endtask

    // RESETS AT THEIR MINIMUM LENGTH IN EACH CYCLE OF A CROSSING
    task run_op(int op);
      logic [31:0] rdata;
      int cycles;
      case (op)
        OP_TABLE_WRITE: table_data_access(1'b1, op_table, op_word, op_data, -1, rdata, op_result);
        OP_TABLE_READ: table_data_access(1'b0, op_table, op_word, 32'h0, -1, rdata, op_result);
        OP_COMMIT: begin
          commit_start(-1, 1'b0, op_result);
          if (op_result == OKAY)
            commit_wait(4000, cycles);
        end
        default: begin
          reg_write(R_COMMAND, 32'd2, -1, op_result);
          sticky_expect = STICKY_UNKNOWN;
        end
      endcase
    endtask

    task pulse(int kind, bit on_edge);
      real start;
      case (kind)
        KIND_CORE: begin
          core_reset_assert();
          #(RESET_MIN_NS);
          core_reset_release();
        end
        KIND_HOST: begin
          host_reset_assert(on_edge);
          host_reset_release_after($realtime, RESET_MIN_NS);
        end
        default: begin
          host_reset_assert(on_edge);
          if (!on_edge)
            #(0.5 + 5.0 * uniform());
          core_reset_assert();
          start = $realtime;
          fork
            host_reset_release_after(start, RESET_MIN_NS);
            begin
              #(RESET_MIN_NS);
              core_reset_release();
            end
          join
        end
      endcase
    endtask

    task prepare_op(int op);
      if (op == OP_TABLE_WRITE || op == OP_TABLE_READ) begin
        traffic_on = 1'b0;
        if (cfg_known < 0 || cfg_list[cfg_known].run || cfg_pending >= 0) begin
          drain();
          set_reg(R_CTRL, 32'd0);
          commit();
        end
        drain();
        hclk_wait(STATUS_DELAY + 4);
        op_table = pick(0, 2);
        op_word = pick(1, 510);
        op_data = rnd();
        set_reg(R_TABLE_ADDR, (32'(op_table) << 12) | 32'(op_word));
      end else begin
        if (cfg_known < 0 || !cfg_list[cfg_known].run) begin
          set_reg(R_CTRL, 32'd1);
          commit();
        end
        background(1, 60);
        repeat (pick(0, 400)) @(posedge clk_core);
        program_random(1'b1);
        set_reg(R_INJECT, {7'd0, 9'(pick(0, 3)), 15'd0, 1'b1});
        set_reg(R_MASK, 32'h0000_0001 << pick(0, 31));
      end
    endtask

    task recover(int op, int kind);
      if (kind == KIND_CORE && op_result != OKAY && op_result != ERROR)
        miss($sformatf("operation %0d across a core reset ended %s", op, result_name(op_result)));
      if (kind == KIND_HOST && op_result != OKAY && op_result != ABORTED)
        miss($sformatf("operation %0d across an hresetn ended %s", op, result_name(op_result)));
      if (kind != KIND_HOST) begin
        wait_core_ready();
        if (kind == KIND_CORE)
          check_all_registers();
      end
      if (kind != KIND_CORE) begin
        if (kind == KIND_HOST)
          resolve_bank_after_host_reset();
        check_all_registers();
        sticky_expect = STICKY_UNKNOWN;
      end
      if (op == OP_TABLE_WRITE || op == OP_TABLE_READ) begin
        if (op == OP_TABLE_WRITE && op_result != OKAY)
          table_unknown[op_table][op_word] = 1'b1;
        if (kind != KIND_CORE)
          program_defaults(1'b0);
        if (kind != KIND_CORE || cfg_known < 0) begin
          set_reg(R_CTRL, 32'd0);
          commit();
        end
        hclk_wait(STATUS_DELAY + 4);
        table_read_check(op_table, op_word);
        table_read_check(op_table, op_word - 1);
        table_read_check(op_table, op_word + 1);
        table_read_check((op_table + 1) % 3, op_word);
        if (table_unknown[op_table][op_word])
          table_write(op_table, op_word, membership_word(op_table, op_word));
      end else begin
        if (kind != KIND_CORE)
          program_random(1'b1);
        if (cfg_known < 0 || kind != KIND_CORE)
          commit();
      end
    endtask

    task test_reset_cycles();
      int durations [4];
      int count;
      bring_up();
      sink_mode = SINK_BURSTS;
      sink_low_max = 4;
      sink_high_max = 12;

      // length of each crossing when undisturbed
      for (int op = 0; op < 4; op++) begin
        longint start;
        prepare_op(op);
        start = host_cycle;
        run_op(op);
        durations[op] = int'(host_cycle - start);
        note($sformatf("operation %0d takes %0d hclk cycles", op, durations[op]));
      end

      // The clear command completes on the bus at once and crosses later, so
      // its resets go on for as long as a commit takes.
      durations[OP_CLEAR] = durations[OP_COMMIT];
      count = 0;
      for (int op = 0; op < 4; op++)
        for (int kind = 0; kind < 3; kind++)
          for (int k = 0; k <= durations[op] + 2; k++) begin
            prepare_op(op);
            fork
              run_op(op);
              begin
                @(address_taken);
                hclk_wait(k);
                @(negedge hclk);
                if (k % 2 == 1)
                  #(host_period * 0.5 * uniform());
                pulse(kind, k % 4 == 0);
              end
            join
            recover(op, kind);
            count++;
          end
      traffic_on = 1'b0;
      drain();
      set_reg(R_CTRL, 32'd0);
      commit();
      repair_tables();
      for (int t = 0; t < 3; t++)
        for (int w = 0; w < 512; w += 5)
          table_read_check(t, w);
      program_defaults();
      commit();
      clear_sticky();
      send_rays(4, 100, PROFILE_WEATHER);
      sink_mode = SINK_ALWAYS;
      check_quiet("reset cycles");
      note($sformatf("%0d resets in crossings, %0d rays checked", count, rays_checked));
    endtask

    // SHIFT MODE
    // A transfer that nothing is expected of: the slave may answer anything
    // while the chains shift.
    task shift_transfer(bit write, logic [13:0] address, logic [31:0] wdata, output string outcome);
      int waits;
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = 3'd2;
      waits = 0;
      do begin
        @(posedge hclk);
        waits++;
      end while (!hready && waits < 40);
      @(negedge hclk);
      hwdata = wdata;
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 14'h0;
      waits = 0;
      do begin
        @(posedge hclk);
        waits++;
      end while (!hreadyout && waits < 60);
      outcome = !hreadyout ? "no answer" : (hresp ? "ERROR" : $sformatf("OKAY after %0d hclk cycles", waits));
    endtask

    task shift_enter();
      shifting = 1'b1;
      chains_seen = 1'b0;
      @(negedge clk_core);
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan_in = 8'hFF;
    endtask

    task shift_leave();
      @(negedge clk_core);
      scan_en = 1'b0;
      scan_in = 8'h00;
      @(negedge clk_core);
      test_mode = 1'b0;
    endtask

    // Shift leaves the flops scrambled (the chains in a netlist, the opened
    // clock gates in RTL), so both resets follow.
    task restart_after_shift();
      core_reset_assert();
      host_reset_assert(1'b0);
      #(RESET_MIN_NS);
      shifting = 1'b0;
      bring_up(1'b0, 1'b0);
    endtask

    task test_scan();
      logic [31:0] old_word;
      string outcome;
      bring_up();
      sink_mode = SINK_ALWAYS;
      send_rays(3, 150, PROFILE_WEATHER);
      check_quiet("before shift");

      // shift with the unit idle and a table write on the bus
      set_reg(R_CTRL, 32'd0);
      commit();
      hclk_wait(STATUS_DELAY + 4);
      old_word = model.table_mem[1][77];
      set_reg(R_TABLE_ADDR, (32'd1 << 12) | 32'd77);
      sink_mode = SINK_NEVER;
      shift_enter();
      fork
        repeat (3000) @(posedge clk_core);
        begin
          hclk_wait(40);
          shift_transfer(1'b1, 14'(R_TABLE_DATA * 4), ~old_word, outcome);
        end
      join
      shift_leave();
      note(chains_seen ? "scan_out moved during shift, so the chains are stitched" :
                         "scan_out stayed low during shift, so no chain is stitched");
      note($sformatf("table write during shift ended %s", outcome));
      sink_mode = SINK_ALWAYS;
      restart_after_shift();

      // tables and traffic after shift
      for (int t = 0; t < 3; t++)
        for (int w = t; w < 512; w += 3)
          table_read_check(t, w);
      table_read_check(1, 77);
      set_reg(R_CTRL, 32'd1);
      commit();
      send_rays(4, 200, PROFILE_WEATHER);
      check_quiet("after shift");
    endtask

    // FEWER TABLE WORDS
    task feed_ray(bit [95:0] gates[$]);
      feed_t entry;
      foreach (gates[g]) begin
        entry.data = gates[g];
        entry.last = g == gates.size() - 1;
        entry.idle = 0;
        feed.push_back(entry);
      end
    endtask

    // Writes the table words that the model reads for these gates, so that a run
    // needs no full table load. RUN must be 0 and the unit idle.
    task load_words(model_cfg_t c, bit [95:0] gates[$]);
      bit [79:0] records[$];
      int t;
      int w;
      model.process_ray(c, gates, 0, ITERATIONS, records);
      for (int g = 0; g < gates.size(); g++)
        for (int f = 0; f < 6; f++) begin
          t = f / 2;
          w = (f % 2) * 256 + model.gate_index_q[g][f];
          if (table_unknown[t][w])
            table_write(t, w, membership_word(t, w));
        end
    endtask

    // Zc reads one of words 0 to 15 of table 0, every other feature word 0 of its port.
    task narrow_quant();
      set_reg(R_QUANT, {12'd0, 4'd8, 16'(-2048)});
      for (int f = 1; f < 6; f++)
        set_reg(R_QUANT + f, {12'd0, 4'd15, 16'd0});
      for (int w = 0; w < 16; w++)
        if (table_unknown[0][w])
          table_write(0, w, membership_word(0, w));
      for (int t = 0; t < 3; t++) begin
        if (table_unknown[t][256])
          table_write(t, 256, membership_word(t, 256));
        if (table_unknown[t][0])
          table_write(t, 0, membership_word(t, 0));
      end
    endtask

    // ZPHI IN FRONT OF A CELL
    // Gates 0 to 19 and the 30 gates beyond the cell are light echo with rhoHV
    // 0.5 and constant PhiDP. The cell's PhiDP rises evenly, so that PIAT is
    // alpha times the rise over the cell's first to last gate.
    function automatic void cell_ray(int cell_length, real z_dbz, real rise_deg, ref bit [95:0] gates[$]);
      real phase;
      gates.delete();
      for (int g = 0; g < CELL_FRONT + cell_length + CELL_BEYOND; g++) begin
        if (g < CELL_FRONT || g >= CELL_FRONT + cell_length) begin
          phase = g < CELL_FRONT ? 30.0 : 30.0 + rise_deg;
          gates.push_back(gate_word(g, 10.0, 0.0, 0.5, phase, -40.0));
        end else begin
          phase = 30.0 + rise_deg * real'(g - CELL_FRONT) / real'(cell_length);
          gates.push_back(gate_word(g, z_dbz, 1.0, 0.995, phase, -40.0));
        end
      end
    endfunction

    task test_zphi_cell();
      int cell_gates [CELLS] = '{40, 40, 60, 100, 100, 200, 200};
      real cell_dbz [CELLS] = '{30.0, 45.0, 45.0, 30.0, 30.0, 30.0, 30.0};
      real cell_rise [CELLS] = '{100.0, 60.0, 100.0, 100.0, 150.0, 150.0, 100.0};
      bit [95:0] gates[$];
      int pia [];
      int piat;
      int length;
      int rain_first;
      int rain_last;
      ray_c r;
      bring_up(1'b0, 1'b0);
      sink_mode = SINK_ALWAYS;

      // reset values but for Z_CAL, the filter thresholds and UNWRAP_RHO
      set_reg(R_CAL, 32'(12'(-640)));
      set_reg(R_THR01, {4'd0, 12'd4095, 4'd0, 12'd4095});
      set_reg(R_THR23, {4'd0, 12'd4095, 4'd0, 12'd4095});
      set_reg(R_UNWRAP, 32'd200);
      for (int k = 0; k < CELLS; k++) begin
        cell_ray(cell_gates[k], cell_dbz[k], cell_rise[k], gates);
        load_words(cfg_from_regs(), gates);
      end
      set_reg(R_CTRL, 32'd1);
      commit();

      keep_rays = 1'b1;
      kept_rays.delete();
      for (int k = 0; k < CELLS; k++) begin
        cell_ray(cell_gates[k], cell_dbz[k], cell_rise[k], gates);
        feed_ray(gates);
      end
      drain();
      keep_rays = 1'b0;
      if (kept_rays.size() != CELLS)
        miss($sformatf("%0d of %0d cell rays matched the model", kept_rays.size(), CELLS));

      // PIA at the ports: PIAT beyond the cell, under PIAT/16 in front of it
      foreach (kept_rays[k]) begin
        r = kept_rays[k];
        length = r.length;
        pia = new[length];
        rain_first = -1;
        rain_last = -1;
        for (int i = 0; i < length; i++) begin
          pia[length - 1 - i] = int'(r.got[i][66:55]);
          if (r.got[i][77]) begin
            if (rain_last < 0)
              rain_last = length - 1 - i;
            rain_first = length - 1 - i;
          end
        end
        piat = pia[length - 1];
        note($sformatf("cell of %0d gates, %0.0f dBZ, PhiDP rise %0.0f degrees: rain gates %0d to %0d, PIAT %0d, PIA %0d at gate %0d",
                       cell_gates[k], cell_dbz[k], cell_rise[k], rain_first, rain_last, piat, pia[CELL_FRONT - 1],
                       CELL_FRONT - 1));
        if (rain_first != CELL_FRONT || rain_last != CELL_FRONT + cell_gates[k] - 1 || piat < 200)
          miss($sformatf("cell of %0d gates: rain gates %0d to %0d and PIAT %0d, expected gates %0d to %0d and PIAT above 200",
                         cell_gates[k], rain_first, rain_last, piat, CELL_FRONT, CELL_FRONT + cell_gates[k] - 1));
        for (int g = CELL_FRONT - 1; g >= 0; g--)
          if (pia[g] * 16 >= piat) begin
            miss($sformatf("cell of %0d gates, %0.0f dBZ, rise %0.0f degrees: PIA %0d at gate %0d in front of the cell, limit PIAT/16 with PIAT %0d",
                           cell_gates[k], cell_dbz[k], cell_rise[k], pia[g], g, piat));
            break;
          end
      end
      check_quiet("cells");
    endtask

    // HOST RESET ALONE
    // hresetn is low for three hclk periods and rises just after a rising edge,
    // so the next transfer has its address phase in the first cycle after it.
    task host_reset_pulse();
      @(posedge hclk);
      hresetn = 1'b0;
      repeat (3) @(posedge hclk);
      hresetn = 1'b1;
    endtask

    // STATUS read in every hclk cycle, NONSEQ after NONSEQ. CORE_RESET must read 0
    // and COMMIT_PENDING as wanted in the first read (-1: either).
    task status_every_cycle(int cycles, string what, int pending = -1);
      bit taken;
      int reads;
      taken = 1'b0;
      reads = 0;
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = 14'(R_STATUS * 4);
      hwrite = 1'b0;
      hsize = 3'd2;
      for (int i = 0; i <= cycles; i++) begin
        @(posedge hclk);
        if (taken) begin
          if (!hreadyout || hresp)
            miss($sformatf("%s: STATUS read with hreadyout %0d hresp %0d", what, hreadyout, hresp));
          else begin
            if (hrdata[S_CORE_RESET])
              miss($sformatf("%s: STATUS 0x%08h shows CORE_RESET %0d hclk cycles after hresetn rose, rst_core_n high",
                             what, hrdata, host_cycle - host_release_cycle));
            if (reads == 0 && pending >= 0 && hrdata[S_PENDING] != pending[0])
              miss($sformatf("%s: COMMIT_PENDING %0d, expected %0d", what, hrdata[S_PENDING], pending));
            reads++;
          end
        end
        taken = hready && hsel && htrans[1];
        @(negedge hclk);
        if (i == cycles - 1) begin
          hsel = 1'b0;
          htrans = 2'b00;
        end
      end
      if (reads < cycles)
        miss($sformatf("%s: %0d STATUS reads in %0d cycles", what, reads, cycles));
    endtask

    // The first access needs the core. A commit is tracked as in commit_start,
    // but must get OKAY with no wait state.
    task first_cycle_commit(string what, output int result);
      logic [31:0] rdata;
      int waits;
      int id;
      cfg_list.push_back(cfg_from_regs());
      id = cfg_list.size() - 1;
      cfg_pending = id;
      ahb_transfer(1'b1, 14'(R_COMMAND * 4), 32'd1, rdata, result, waits);
      if (result != OKAY || waits != 0) begin
        miss($sformatf("%s: commit in the first cycle after hresetn: %s after %0d wait states, expected OKAY with none",
                       what, result_name(result), waits));
        if (result != OKAY)
          cfg_pending = -1;
      end
    endtask

    task test_host_reset_view();
      logic [31:0] rdata;
      logic [31:0] status;
      logic [31:0] word;
      bit [95:0] gates[$];
      int result;
      int waits;
      int cycles;
      int start;
      bring_up(1'b0, 1'b0);
      sink_mode = SINK_ALWAYS;

      // (a) commit with RUN 0 and no ray in flight
      host_reset_pulse();
      first_cycle_commit("commit", result);
      status_every_cycle(24, "after the commit", result == OKAY);
      if (result == OKAY) begin
        commit_wait(COMMIT_LIMIT + 2, cycles);
        if (cycles < 0)
          miss("commit in the first cycle after hresetn did not complete");
        else
          check_committed();
      end

      // (b) table write, then read back, each in the first cycle after hresetn
      word = rnd();
      host_reset_pulse();
      table_data_access(1'b1, 0, 0, word, OKAY, rdata, result);
      status_every_cycle(24, "after the table write");
      host_reset_pulse();
      table_data_access(1'b0, 0, 0, 32'h0, OKAY, rdata, result);
      status_every_cycle(24, "after the table read");

      // STATUS itself from the first cycle
      host_reset_pulse();
      status_every_cycle(32, "from the first cycle");
      resolve_bank_after_host_reset();

      // (c) clear of a set ECC_CORRECTED, no gate sent after it
      program_defaults(1'b0);
      narrow_quant();
      set_reg(R_INJECT, {7'd0, 9'd3, 15'd0, 1'b1});
      set_reg(R_MASK, 32'h0000_0100);
      set_reg(R_CTRL, 32'd1);
      commit();
      make_gates(24, PROFILE_WEATHER, gates);
      feed_ray(gates);
      check_quiet("ECC_CORRECTED set");
      if (sticky_expect != 1)
        miss("no corrected word before the clear");
      host_reset_pulse();
      start = int'(host_cycle);
      ahb_transfer(1'b1, 14'(R_COMMAND * 4), 32'd2, rdata, result, waits);
      if (result != OKAY || waits != 0)
        miss($sformatf("clear in the first cycle after hresetn: %s after %0d wait states, expected OKAY with none",
                       result_name(result), waits));
      sticky_expect = 0;
      status_every_cycle(24, "after the clear");
      while (int'(host_cycle) < start + 60)
        @(posedge hclk);
      status_read(status);
      if (status[S_ECC] || !status[S_CONFIGURED])
        miss($sformatf("STATUS 0x%08h 60 hclk cycles after a clear in the first cycle after hresetn", status));
      resolve_bank_after_host_reset();
      check_quiet("clear after hresetn");

      // Both resets low and hresetn rising first: a commit and a table read in
      // the first cycle must not be taken while the core is in reset.
      for (int k = 0; k < 2; k++) begin
        @(posedge hclk);
        hresetn = 1'b0;
        core_reset_assert();
        repeat (3) @(posedge hclk);
        hresetn = 1'b1;
        if (k == 0)
          commit_start(-1, 1'b0, result);
        else
          table_data_access(1'b0, 0, 0, 32'h0, -1, rdata, result);
        if (result == OKAY)
          miss($sformatf("%s taken in the first cycle after hresetn while rst_core_n is low", k == 0 ? "commit" : "table read"));
        if (!rst_core_n)
          hclk_wait(2);
        core_reset_release();
        wait_core_ready();
      end
      program_defaults(1'b1);
      narrow_quant();
      set_reg(R_CTRL, 32'd1);
      commit();
      send_rays(2, 30, PROFILE_WEATHER);
      check_quiet("both resets");
    endtask

    // RUN CLEARED BETWEEN SHORT RAYS
    // Rays of one to four gates follow each other with est_valid high throughout
    // while a commit clears RUN and moves Z_CAL. A ray that starts runs under the
    // bank with RUN set that admitted it, which the scoreboard's candidates check,
    // and no ray starts once the host has seen the commit complete.
    task test_run_stop_race();
      int result;
      int cycles;
      int entered;
      int stops_entered;
      longint started;
      bring_up(1'b0, 1'b0);
      sink_mode = SINK_ALWAYS;
      program_defaults(1'b0);
      narrow_quant();
      set_reg(R_CAL, 32'(12'(RUN_Z_CAL)));
      set_reg(R_CTRL, 32'd1);
      commit();
      expect_stop = 1'b1;
      traffic_profile = PROFILE_MIXED;
      traffic_min = 1;
      traffic_max = 4;
      traffic_idle_max = 0;
      traffic_gap_percent = 0;
      traffic_on = 1'b1;
      entered = 0;
      stops_entered = 0;
      for (int stop = 0; stop < 48; stop++) begin
        repeat (pick(40, 160)) @(posedge clk_core);
        hclk_wait(stop % 4);
        set_reg(R_CAL, 32'(12'(STOP_Z_CAL - 16 * (stop % 3))));
        set_reg(R_CTRL, 32'd0);
        commit_start(OKAY, 1'b0, result);
        started = rays_started;
        commit_wait(4000, cycles);
        for (int wait_cycles = 0; out_rays.size() != 0 || cur_ray != null; wait_cycles++) begin
          @(posedge clk_core);
          if (wait_cycles == 4000) begin
            miss($sformatf("stop %0d: rays still in flight 4000 cycles after RUN was cleared", stop));
            break;
          end
        end
        repeat (60) @(posedge clk_core);
        if (out_rays.size() != 0 || cur_ray != null)
          miss($sformatf("stop %0d: a ray started after the commit that cleared RUN was seen complete", stop));
        entered += int'(rays_started - started);
        stops_entered += rays_started != started;
        set_reg(R_CAL, 32'(12'(RUN_Z_CAL)));
        set_reg(R_CTRL, 32'd1);
        commit();
      end
      traffic_on = 1'b0;
      expect_stop = 1'b0;
      note($sformatf("48 stops, %0d rays started between the commit write and its completion, in %0d stops",
                     entered, stops_entered));
      check_quiet("stops");
    endtask
  endclass

  bench_c bench;

  // RUN SELECTION
  // A run may name several tests, separated by commas, which follow each other.
  function automatic void split_names(string text, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    int seed;
    string names[$];
    model = new;
    bench = new;
    host_reg_reset();
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 512; w++)
        table_unknown[t][w] = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    trace_host = $test$plusargs("trace_host");
    quiet_bus = $test$plusargs("quiet_bus");
    void'($value$plusargs("miss_limit=%d", miss_limit));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(rnd());
    split_names(test_name, names);
    foreach (names[i]) begin
      test_name = names[i];
      case (test_name)
        "workload": bench.test_workload();
        "lengths": bench.test_lengths();
        "backpressure": bench.test_backpressure();
        "commit": bench.test_commit();
        "host": bench.test_host();
        "ecc": bench.test_ecc();
        "resets": bench.test_resets();
        "reset_cycles": bench.test_reset_cycles();
        "scan": bench.test_scan();
        "zphi_cell": bench.test_zphi_cell();
        "host_reset_view": bench.test_host_reset_view();
        "run_stop_race": bench.test_run_stop_race();
        default: miss($sformatf("unknown test %s", test_name));
      endcase
    end
    note($sformatf("%0d rays and %0d records checked against the model", rays_checked, records_checked));
    end_run();
  end

endmodule
