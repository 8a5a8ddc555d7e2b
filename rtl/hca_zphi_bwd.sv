// ZPHI backward pass: reflectivity integral, attenuation integral, PIA and corrected Z and Zdr.
module hca_zphi_bwd (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  hca_pkg::cfg_t      cfg [2],
  input  logic               adv,

  // GATES FROM THE RAY BUFFER
  input  logic               read_valid,
  input  hca_pkg::record_t   read_record,
  input  logic [8:0]         read_index,
  input  logic               read_last,
  input  logic               read_far,
  input  logic               read_bank,
  input  logic [1:0]         read_ray,
  input  logic               read_corrected,
  input  logic               read_uncorrectable,
  input  hca_pkg::zphi_t     read_zphi,

  // CORRECTED GATES
  output logic               corr_valid,
  output hca_pkg::out_t      corr_gate,        // class and confidence are left zero
  output logic [8:0]         corr_tex_z,
  output logic [8:0]         corr_tex_phi,
  output logic               corr_dv,
  output logic               corr_last,
  output logic               corr_bank,
  output logic               busy
);

  // Stages from the gate input to the output register.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 10;
  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic [8:0]  index;
    logic        last;
    logic        bank;
    logic [1:0]  ray;
    logic        corrected;
    logic        uncorrectable;
    logic        dv;
    logic        rain;
    logic [11:0] z;
    logic [9:0]  zdr;
    logic [7:0]  rho;
    logic [11:0] kdp;
    logic [8:0]  tex_z;
    logic [8:0]  tex_phi;
  } gate_t;

  typedef struct packed {
    logic        att;
    logic [12:0] lc;
    logic [11:0] piat;
  } late_t;

  typedef struct packed {
    logic        att;
    logic [11:0] piat;
  } tail_t;

  // EXP2 saturated to a given width, for widths up to 26 bits.
  // The octave is compared at its own width, because Verilator 5.046 gets
  // int'(octave) >= width wrong in a clocked block for octaves of 32 and more.
  function automatic logic [25:0] exp2(input logic signed [15:0] exponent, input int width);
    logic [6:0]  octave;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    if (exponent < 0) begin
      return '0;
    end
    octave = exponent[14:8];
    if (octave >= 7'(width)) begin
      return 26'((34'd1 << width) - 34'd1);
    end
    shifted = 34'({1'b1, exponent[7:0]}) << octave;
    return shifted[33:8];
  endfunction

  // Every stage moves with adv. A stage's data registers load only when a
  // gate enters, and the ZPHI constants of each stage load only when the far
  // gate enters, so a stage keeps its ray's constants until the next far gate.

  // T ADDEND
  gate_t            term_gate;
  logic             term_valid;
  logic             term_far;
  logic [15:0]      term_t;
  hca_pkg::zphi_t   term_zphi;
  logic             term_clock;
  logic             term_zphi_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_far <= 1'b0;
    end else if (adv) begin
      term_valid <= read_valid;
      term_far <= read_far;
    end
  end

  hca_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (adv && read_valid),
    .scan_en (scan_en),
    .gclk    (term_clock)
  );

  always_ff @(posedge term_clock) begin
    term_gate.index <= read_index;
    term_gate.last <= read_last;
    term_gate.bank <= read_bank;
    term_gate.ray <= read_ray;
    term_gate.corrected <= read_corrected;
    term_gate.uncorrectable <= read_uncorrectable;
    term_gate.dv <= read_record.dv;
    term_gate.rain <= read_record.rain;
    term_gate.z <= read_record.z;
    term_gate.zdr <= read_record.zdr;
    term_gate.rho <= read_record.rho;
    term_gate.kdp <= read_record.kdp;
    term_gate.tex_z <= read_record.tex_z;
    term_gate.tex_phi <= read_record.tex_phi;
    term_t <= read_record.t;
  end

  hca_clock_gate u_term_zphi_gate (
    .clk     (clk),
    .enable  (adv && read_valid && read_far),
    .scan_en (scan_en),
    .gclk    (term_zphi_clock)
  );

  always_ff @(posedge term_zphi_clock) begin
    term_zphi <= read_zphi;
  end

  // REFLECTIVITY INTEGRAL
  gate_t            integral_gate;
  logic             integral_valid;
  logic             integral_far;
  logic [24:0]      integral;
  logic [25:0]      integral_sum;
  logic             integral_t_nonzero;
  logic [12:0]      i0_log;
  logic [12:0]      integral_l0;
  late_t            integral_late;
  logic             integral_clock;
  logic             integral_late_clock;

  assign integral_sum = (term_far ? 26'd0 : 26'(integral)) + 26'(term_t);

  hca_log2 #(.WIDTH(25)) u_log_i0 (
    .x   (term_zphi.i0),
    .log (i0_log)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_valid <= 1'b0;
      integral_far <= 1'b0;
    end else if (adv) begin
      integral_valid <= term_valid;
      integral_far <= term_far;
    end
  end

  hca_clock_gate u_integral_gate (
    .clk     (clk),
    .enable  (adv && term_valid),
    .scan_en (scan_en),
    .gclk    (integral_clock)
  );

  always_ff @(posedge integral_clock) begin
    integral_gate <= term_gate;
    integral <= integral_sum[25] ? 25'h1ffffff : integral_sum[24:0];
    integral_t_nonzero <= (term_t != 16'd0);
  end

  hca_clock_gate u_integral_late_gate (
    .clk     (clk),
    .enable  (adv && term_valid && term_far),
    .scan_en (scan_en),
    .gclk    (integral_late_clock)
  );

  always_ff @(posedge integral_late_clock) begin
    integral_late.att <= term_zphi.att;
    integral_late.lc <= term_zphi.lc;
    integral_late.piat <= term_zphi.piat;
    integral_l0 <= i0_log;
  end

  // LOG OF THE INTEGRAL
  gate_t              li_gate;
  logic               li_valid;
  logic               li_far;
  logic [12:0]        integral_log;
  logic [12:0]        li_log;
  logic               li_t_nonzero;
  logic signed [15:0] li_offset;        // LC - L0 + 512
  tail_t              li_tail;
  logic               li_clock;
  logic               li_tail_clock;

  hca_log2 #(.WIDTH(25)) u_log_integral (
    .x   (integral),
    .log (integral_log)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      li_valid <= 1'b0;
      li_far <= 1'b0;
    end else if (adv) begin
      li_valid <= integral_valid;
      li_far <= integral_far;
    end
  end

  hca_clock_gate u_li_gate (
    .clk     (clk),
    .enable  (adv && integral_valid),
    .scan_en (scan_en),
    .gclk    (li_clock)
  );

  always_ff @(posedge li_clock) begin
    li_gate <= integral_gate;
    li_log <= integral_log;
    li_t_nonzero <= integral_t_nonzero;
  end

  hca_clock_gate u_li_tail_gate (
    .clk     (clk),
    .enable  (adv && integral_valid && integral_far),
    .scan_en (scan_en),
    .gclk    (li_tail_clock)
  );

  always_ff @(posedge li_tail_clock) begin
    li_offset <= $signed(16'(integral_late.lc) - 16'(integral_l0) + 16'd512);
    li_tail.att <= integral_late.att;
    li_tail.piat <= integral_late.piat;
  end

  // RATIO TO I0
  gate_t            ratio_gate;
  logic             ratio_valid;
  logic             ratio_far;
  logic [15:0]      ratio_exponent;
  logic [25:0]      ratio;
  logic             ratio_t_nonzero;
  tail_t            ratio_tail;
  logic             ratio_clock;
  logic             ratio_tail_clock;

  assign ratio_exponent = 16'(li_log) + li_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_valid <= 1'b0;
      ratio_far <= 1'b0;
    end else if (adv) begin
      ratio_valid <= li_valid;
      ratio_far <= li_far;
    end
  end

  hca_clock_gate u_ratio_gate (
    .clk     (clk),
    .enable  (adv && li_valid),
    .scan_en (scan_en),
    .gclk    (ratio_clock)
  );

  always_ff @(posedge ratio_clock) begin
    ratio_gate <= li_gate;
    ratio <= exp2(ratio_exponent, 26);
    ratio_t_nonzero <= li_t_nonzero;
  end

  hca_clock_gate u_ratio_tail_gate (
    .clk     (clk),
    .enable  (adv && li_valid && li_far),
    .scan_en (scan_en),
    .gclk    (ratio_tail_clock)
  );

  always_ff @(posedge ratio_tail_clock) begin
    ratio_tail <= li_tail;
  end

  // ONE PLUS THE RATIO
  gate_t            sum_gate;
  logic             sum_valid;
  logic             sum_far;
  logic [26:0]      sum_value;
  logic             sum_t_nonzero;
  tail_t            sum_tail;
  logic             sum_clock;
  logic             sum_tail_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_far <= 1'b0;
    end else if (adv) begin
      sum_valid <= ratio_valid;
      sum_far <= ratio_far;
    end
  end

  hca_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (adv && ratio_valid),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_gate <= ratio_gate;
    sum_value <= 27'd1024 + 27'(ratio);
    sum_t_nonzero <= ratio_t_nonzero;
  end

  hca_clock_gate u_sum_tail_gate (
    .clk     (clk),
    .enable  (adv && ratio_valid && ratio_far),
    .scan_en (scan_en),
    .gclk    (sum_tail_clock)
  );

  always_ff @(posedge sum_tail_clock) begin
    sum_tail <= ratio_tail;
  end

  // LOG OF ONE PLUS THE RATIO
  // The sum is at least 1024, whose LOG2 is 2563, so D is never negative.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t      sum_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  gate_t              d_gate;
  logic               d_valid;
  logic               d_far;
  logic [12:0]        sum_log;
  logic [12:0]        d_value;
  logic signed [13:0] d_scale;          // ZPHI_KA - 135
  logic               d_t_nonzero;
  tail_t              d_tail;
  logic               d_clock;
  logic               d_tail_clock;

  assign sum_cfg = cfg[sum_gate.bank];

  hca_log2 #(.WIDTH(27)) u_log_sum (
    .x   (sum_value),
    .log (sum_log)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_far <= 1'b0;
    end else if (adv) begin
      d_valid <= sum_valid;
      d_far <= sum_far;
    end
  end

  hca_clock_gate u_d_gate (
    .clk     (clk),
    .enable  (adv && sum_valid),
    .scan_en (scan_en),
    .gclk    (d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_gate <= sum_gate;
    d_value <= sum_log - 13'd2563;
    d_scale <= $signed(14'(sum_cfg.zphi_ka) - 14'd135);
    d_t_nonzero <= sum_t_nonzero;
  end

  hca_clock_gate u_d_tail_gate (
    .clk     (clk),
    .enable  (adv && sum_valid && sum_far),
    .scan_en (scan_en),
    .gclk    (d_tail_clock)
  );

  always_ff @(posedge d_tail_clock) begin
    d_tail <= sum_tail;
  end

  // EXPONENT OF S
  gate_t              exponent_gate;
  logic               exponent_valid;
  logic               exponent_far;
  logic [12:0]        d_log;
  logic signed [13:0] exponent_value;
  logic               exponent_update;  // ATT and T not zero
  logic               exponent_positive;
  tail_t              exponent_tail;
  logic               exponent_clock;
  logic               exponent_tail_clock;

  hca_log2 #(.WIDTH(13)) u_log_d (
    .x   (d_value),
    .log (d_log)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
      exponent_far <= 1'b0;
    end else if (adv) begin
      exponent_valid <= d_valid;
      exponent_far <= d_far;
    end
  end

  hca_clock_gate u_exponent_gate (
    .clk     (clk),
    .enable  (adv && d_valid),
    .scan_en (scan_en),
    .gclk    (exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    exponent_gate <= d_gate;
    exponent_value <= $signed({1'b0, d_log}) + d_scale;
    exponent_update <= d_tail.att && d_t_nonzero;
    exponent_positive <= (d_value != 13'd0);
  end

  hca_clock_gate u_exponent_tail_gate (
    .clk     (clk),
    .enable  (adv && d_valid && d_far),
    .scan_en (scan_en),
    .gclk    (exponent_tail_clock)
  );

  always_ff @(posedge exponent_tail_clock) begin
    exponent_tail <= d_tail;
  end

  // ATTENUATION INTEGRAL
  // S is held as PIAT * 256 - S, from which PIA follows with no further
  // subtraction. A negative value is held as -1, and without attenuation the
  // ray starts there. A gate that does not update S keeps the last value of
  // its ray, or the start value at the far gate.
  // LOG2 is not monotonic, so S could fall by a few LSB from one gate to the
  // next. The raw S is kept beside the result and compared in parallel with
  // the subtraction, so that S never falls towards the radar.
  gate_t              rest_gate;
  logic               rest_valid;
  logic [19:0]        s_value;
  logic [19:0]        s_held;
  logic [19:0]        s_previous;
  logic               s_raise;
  logic signed [20:0] rest;
  logic signed [20:0] rest_start;
  logic signed [20:0] rest_update;
  logic signed [20:0] rest_next;
  logic               rest_clock;

  assign s_value = exponent_positive ? 20'(exp2(16'(exponent_value), 20)) : 20'd0;
  assign s_previous = exponent_far ? 20'd0 : s_held;
  assign s_raise = exponent_update && (s_value > s_previous);
  assign rest_start = exponent_tail.att ? $signed({1'b0, exponent_tail.piat, 8'd0}) : -21'sd1;
  assign rest_update = rest_start - $signed({1'b0, s_value});
  assign rest_next = s_raise ? rest_update : (exponent_far ? rest_start : rest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_valid <= 1'b0;
    end else if (adv) begin
      rest_valid <= exponent_valid;
    end
  end

  hca_clock_gate u_rest_gate (
    .clk     (clk),
    .enable  (adv && exponent_valid),
    .scan_en (scan_en),
    .gclk    (rest_clock)
  );

  always_ff @(posedge rest_clock) begin
    rest_gate <= exponent_gate;
    s_held <= s_raise ? s_value : s_previous;
    rest <= rest_next[20] ? -21'sd1 : rest_next;
  end

  // PIA AND CORRECTED Z
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t      rest_cfg;
  logic [19:0]        zdr_product;
  /* verilator lint_on UNUSEDSIGNAL */
  // The corrected Z replaces the gate's Z from here on.
  /* verilator lint_off UNUSEDSIGNAL */
  gate_t              zc_gate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               zc_valid;
  logic [11:0]        pia;
  logic signed [13:0] z_sum;
  logic [11:0]        zc_pia;
  logic [11:0]        zc_z;
  logic [11:0]        zc_zdr_term;
  logic               zc_clock;

  assign rest_cfg = cfg[rest_gate.bank];
  assign pia = rest[20] ? 12'd0 : 12'(rest[19:8]);
  assign z_sum = 14'($signed(rest_gate.z)) + $signed({2'b00, pia});
  assign zdr_product = 20'(pia) * 20'(rest_cfg.zdr_frac);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zc_valid <= 1'b0;
    end else if (adv) begin
      zc_valid <= rest_valid;
    end
  end

  hca_clock_gate u_zc_gate (
    .clk     (clk),
    .enable  (adv && rest_valid),
    .scan_en (scan_en),
    .gclk    (zc_clock)
  );

  always_ff @(posedge zc_clock) begin
    zc_gate <= rest_gate;
    zc_pia <= pia;
    zc_zdr_term <= zdr_product[19:8];
    if (z_sum > 14'sd2047) begin
      zc_z <= 12'h7ff;
    end else if (z_sum < -14'sd2048) begin
      zc_z <= 12'h800;
    end else begin
      zc_z <= 12'(z_sum);
    end
  end

  // CORRECTED ZDR AND OUTPUT
  logic signed [13:0] zdr_sum;
  logic [9:0]         zdrc;
  hca_pkg::out_t      corr_next;
  logic               out_clock;

  assign zdr_sum = 14'($signed(zc_gate.zdr)) + $signed({2'b00, zc_zdr_term});

  always_comb begin
    if (zdr_sum > 14'sd511) begin
      zdrc = 10'h1ff;
    end else if (zdr_sum < -14'sd512) begin
      zdrc = 10'h200;
    end else begin
      zdrc = 10'(zdr_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else if (adv) begin
      corr_valid <= zc_valid;
    end
  end

  hca_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (adv && zc_valid),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_comb begin
    corr_next = '0;
    corr_next.ray = zc_gate.ray;
    corr_next.rain = zc_gate.rain;
    corr_next.uncorrectable = zc_gate.uncorrectable;
    corr_next.corrected = zc_gate.corrected;
    corr_next.pia = zc_pia;
    corr_next.kdp = zc_gate.kdp;
    corr_next.rho = zc_gate.rho;
    corr_next.zdr = zdrc;
    corr_next.z = zc_z;
    corr_next.index = zc_gate.index;
  end

  always_ff @(posedge out_clock) begin
    corr_gate <= corr_next;
    corr_tex_z <= zc_gate.tex_z;
    corr_tex_phi <= zc_gate.tex_phi;
    corr_dv <= zc_gate.dv;
    corr_last <= zc_gate.last;
    corr_bank <= zc_gate.bank;
  end

  assign busy = term_valid || integral_valid || li_valid || ratio_valid || sum_valid || d_valid || exponent_valid
    || rest_valid || zc_valid || corr_valid;

endmodule
