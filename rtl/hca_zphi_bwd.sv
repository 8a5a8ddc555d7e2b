// ZPHI backward pass: reflectivity integral, specific attenuation, PIA and corrected Z and Zdr.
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
  function automatic logic [25:0] exp2(input logic signed [15:0] exponent, input int width);
    logic [5:0]  octave;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    if (exponent < 0) begin
      return '0;
    end
    octave = exponent[13:8];
    if ((exponent[14] != 1'b0) || (int'(octave) >= width)) begin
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
  logic [12:0]      t_log;
  logic [12:0]      integral_t_log;
  logic             integral_t_nonzero;
  hca_pkg::zphi_t   integral_zphi;
  logic             integral_clock;
  logic             integral_zphi_clock;

  assign integral_sum = (term_far ? 26'd0 : 26'(integral)) + 26'(term_t);

  hca_log2 #(.WIDTH(16)) u_log_t (
    .x   (term_t),
    .log (t_log)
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
    integral_t_log <= t_log;
    integral_t_nonzero <= (term_t != 16'd0);
  end

  hca_clock_gate u_integral_zphi_gate (
    .clk     (clk),
    .enable  (adv && term_valid && term_far),
    .scan_en (scan_en),
    .gclk    (integral_zphi_clock)
  );

  always_ff @(posedge integral_zphi_clock) begin
    integral_zphi <= term_zphi;
  end

  // LOG OF THE INTEGRAL
  gate_t            li_gate;
  logic             li_valid;
  logic             li_far;
  logic [12:0]      integral_log;
  logic [12:0]      li_log;
  logic [12:0]      li_t_log;
  logic             li_t_nonzero;
  hca_pkg::zphi_t   li_zphi;
  logic             li_clock;
  logic             li_zphi_clock;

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
    li_t_log <= integral_t_log;
    li_t_nonzero <= integral_t_nonzero;
  end

  hca_clock_gate u_li_zphi_gate (
    .clk     (clk),
    .enable  (adv && integral_valid && integral_far),
    .scan_en (scan_en),
    .gclk    (li_zphi_clock)
  );

  always_ff @(posedge li_zphi_clock) begin
    li_zphi <= integral_zphi;
  end

  // C TIMES THE INTEGRAL
  gate_t            ci_gate;
  logic             ci_valid;
  logic             ci_far;
  logic [15:0]      ci_exponent;
  logic [25:0]      ci_value;
  logic [12:0]      ci_t_log;
  logic             ci_t_nonzero;
  hca_pkg::zphi_t   ci_zphi;
  logic             ci_clock;
  logic             ci_zphi_clock;

  assign ci_exponent = 16'(li_log) + 16'(li_zphi.lc) - 16'd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ci_valid <= 1'b0;
      ci_far <= 1'b0;
    end else if (adv) begin
      ci_valid <= li_valid;
      ci_far <= li_far;
    end
  end

  hca_clock_gate u_ci_gate (
    .clk     (clk),
    .enable  (adv && li_valid),
    .scan_en (scan_en),
    .gclk    (ci_clock)
  );

  always_ff @(posedge ci_clock) begin
    ci_gate <= li_gate;
    ci_value <= exp2(ci_exponent, 26);
    ci_t_log <= li_t_log;
    ci_t_nonzero <= li_t_nonzero;
  end

  hca_clock_gate u_ci_zphi_gate (
    .clk     (clk),
    .enable  (adv && li_valid && li_far),
    .scan_en (scan_en),
    .gclk    (ci_zphi_clock)
  );

  always_ff @(posedge ci_zphi_clock) begin
    ci_zphi <= li_zphi;
  end

  // DENOMINATOR
  // I0 + C*I stays below 2^27, so the sum needs no saturation.
  gate_t            sum_gate;
  logic             sum_valid;
  logic             sum_far;
  logic [26:0]      sum_value;
  logic [12:0]      sum_t_log;
  logic             sum_t_nonzero;
  late_t            sum_late;
  logic             sum_clock;
  logic             sum_late_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_far <= 1'b0;
    end else if (adv) begin
      sum_valid <= ci_valid;
      sum_far <= ci_far;
    end
  end

  hca_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (adv && ci_valid),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_gate <= ci_gate;
    sum_value <= 27'(ci_zphi.i0) + 27'(ci_value);
    sum_t_log <= ci_t_log;
    sum_t_nonzero <= ci_t_nonzero;
  end

  hca_clock_gate u_sum_late_gate (
    .clk     (clk),
    .enable  (adv && ci_valid && ci_far),
    .scan_en (scan_en),
    .gclk    (sum_late_clock)
  );

  always_ff @(posedge sum_late_clock) begin
    sum_late.att <= ci_zphi.att;
    sum_late.lc <= ci_zphi.lc;
    sum_late.piat <= ci_zphi.piat;
  end

  // LOG OF THE DENOMINATOR
  // The numerator's exponent LOG2(T) + LC + ZPHI_KA is summed alongside.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t    sum_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  gate_t            ld_gate;
  logic             ld_valid;
  logic             ld_far;
  logic [12:0]      sum_log;
  logic [12:0]      ld_log;
  logic [14:0]      ld_numerator;
  logic             ld_t_nonzero;
  tail_t            ld_tail;
  logic             ld_clock;
  logic             ld_tail_clock;

  assign sum_cfg = cfg[sum_gate.bank];

  hca_log2 #(.WIDTH(27)) u_log_sum (
    .x   (sum_value),
    .log (sum_log)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_far <= 1'b0;
    end else if (adv) begin
      ld_valid <= sum_valid;
      ld_far <= sum_far;
    end
  end

  hca_clock_gate u_ld_gate (
    .clk     (clk),
    .enable  (adv && sum_valid),
    .scan_en (scan_en),
    .gclk    (ld_clock)
  );

  always_ff @(posedge ld_clock) begin
    ld_gate <= sum_gate;
    ld_log <= sum_log;
    ld_numerator <= 15'(sum_t_log) + 15'(sum_late.lc) + 15'(sum_cfg.zphi_ka);
    ld_t_nonzero <= sum_t_nonzero;
  end

  hca_clock_gate u_ld_tail_gate (
    .clk     (clk),
    .enable  (adv && sum_valid && sum_far),
    .scan_en (scan_en),
    .gclk    (ld_tail_clock)
  );

  always_ff @(posedge ld_tail_clock) begin
    ld_tail.att <= sum_late.att;
    ld_tail.piat <= sum_late.piat;
  end

  // A ADDEND
  gate_t            a_gate;
  logic             a_valid;
  logic             a_far;
  logic [15:0]      a_exponent;
  logic [19:0]      a_value;
  tail_t            a_tail;
  logic             a_clock;
  logic             a_tail_clock;

  assign a_exponent = 16'(ld_numerator) - 16'(ld_log);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_far <= 1'b0;
    end else if (adv) begin
      a_valid <= ld_valid;
      a_far <= ld_far;
    end
  end

  hca_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (adv && ld_valid),
    .scan_en (scan_en),
    .gclk    (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_gate <= ld_gate;
    a_value <= (ld_tail.att && ld_t_nonzero) ? 20'(exp2(a_exponent, 20)) : 20'd0;
  end

  hca_clock_gate u_a_tail_gate (
    .clk     (clk),
    .enable  (adv && ld_valid && ld_far),
    .scan_en (scan_en),
    .gclk    (a_tail_clock)
  );

  always_ff @(posedge a_tail_clock) begin
    a_tail <= ld_tail;
  end

  // ATTENUATION INTEGRAL
  // S is held as PIAT * 256 - S, from which PIA follows with no further
  // subtraction. S only grows, so the value stays at -1 once it turns
  // negative, and without attenuation it starts there.
  gate_t              rest_gate;
  logic               rest_valid;
  logic signed [20:0] rest;
  logic signed [20:0] rest_start;
  logic signed [20:0] rest_next;
  logic               rest_clock;

  assign rest_start = a_tail.att ? $signed({1'b0, a_tail.piat, 8'd0}) : -21'sd1;
  assign rest_next = (a_far ? rest_start : rest) - $signed({1'b0, a_value});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_valid <= 1'b0;
    end else if (adv) begin
      rest_valid <= a_valid;
    end
  end

  hca_clock_gate u_rest_gate (
    .clk     (clk),
    .enable  (adv && a_valid),
    .scan_en (scan_en),
    .gclk    (rest_clock)
  );

  always_ff @(posedge rest_clock) begin
    rest_gate <= a_gate;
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

  assign busy = term_valid || integral_valid || li_valid || ci_valid || sum_valid || ld_valid || a_valid
    || rest_valid || zc_valid || corr_valid;

endmodule
