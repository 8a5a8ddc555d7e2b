// Rain flag, reflectivity term, record packing and the per-ray ZPHI constants.
module hca_zphi_fwd (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     accept,
  input  logic                     hold,
  input  logic                     ray_end,
  input  hca_pkg::cfg_t            cfg [2],
  input  hca_pkg::slot_t           center_ctl,     // KDP window centre
  input  logic [15:0]              center_phase,
  input  hca_fwd_pkg::gate_pass_t  center_pass,
  input  hca_pkg::slot_t           kdp_ctl,
  input  logic [11:0]              kdp,
  output hca_pkg::slot_t           wr_ctl,
  output hca_pkg::record_t         wr_record,
  input  logic                     wr_take,        // the write stage's record is written
  output logic                     zphi_valid,
  output logic                     zphi_half,
  output hca_pkg::zphi_t           zphi,
  output logic                     busy
);

  // Slots from the input slot to the output slot, for the depth bookkeeping.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = hca_fwd_pkg::WRITE_LATENCY - hca_fwd_pkg::KDP_CENTER;
  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    hca_fwd_pkg::gate_pass_t gate;
    logic                    rain;
    logic signed [22:0]      power_product;   // Z * ZPHI_B
    logic signed [23:0]      phase_product;   // PHIF * ZPHI_ALPHA
  } product_stage_t;

  typedef struct packed {
    hca_fwd_pkg::gate_pass_t gate;
    logic                    rain;
    logic [15:0]             t;
    logic signed [23:0]      phase_product;
  } term_stage_t;

  typedef struct packed {
    hca_pkg::record_t        record;
    logic signed [23:0]      phase_product;
  } write_stage_t;

  // RAIN AND PRODUCTS
  // Each unit reads only its own fields of the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t  center_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  product_stage_t product_next;
  product_stage_t product_stage;
  hca_pkg::slot_t product_ctl;

  assign center_cfg = cfg[center_ctl.bank];
  assign product_next.gate = center_pass;
  assign product_next.rain = center_pass.dv
    && ($signed(center_pass.z) >= $signed(center_cfg.rain_z))
    && (center_pass.rho >= center_cfg.rain_rho);
  assign product_next.power_product = 23'($signed(center_pass.z))
    * 23'($signed({1'b0, center_cfg.zphi_b}));
  assign product_next.phase_product = 24'($signed(center_phase))
    * 24'($signed({1'b0, center_cfg.zphi_alpha}));

  hca_slot #(.WIDTH($bits(product_stage_t))) u_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (center_ctl),
    .up_data (product_next),
    .ctl     (product_ctl),
    .data    (product_stage)
  );

  // REFLECTIVITY TERM
  logic signed [16:0] exponent;
  logic [15:0]        power_term;
  term_stage_t        term_next;
  term_stage_t        term_stage;
  hca_pkg::slot_t     term_ctl;

  assign exponent = 17'(product_stage.power_product >>> 6);
  assign power_term = 16'((24'({1'b1, exponent[7:0]}) << exponent[11:8]) >> 8);

  always_comb begin
    term_next.gate = product_stage.gate;
    term_next.rain = product_stage.rain;
    term_next.phase_product = product_stage.phase_product;
    if (!product_stage.rain || exponent[16]) begin
      term_next.t = 16'd0;
    end else if (exponent[15:12] != 4'd0) begin
      term_next.t = 16'hffff;
    end else begin
      term_next.t = power_term;
    end
  end

  hca_slot #(.WIDTH($bits(term_stage_t))) u_term (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (product_ctl),
    .up_data (term_next),
    .ctl     (term_ctl),
    .data    (term_stage)
  );

  // ALIGNMENT WITH THE KDP RESULT
  term_stage_t    align_stage;
  hca_pkg::slot_t align_ctl;

  hca_slot #(.WIDTH($bits(term_stage_t))) u_align (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (term_ctl),
    .up_data (term_stage),
    .ctl     (align_ctl),
    .data    (align_stage)
  );

  // WRITE STAGE
  write_stage_t   write_next;
  write_stage_t   write_stage;
  hca_pkg::slot_t write_ctl;
  logic           write_move;
  logic           written;

  assign write_next.record.dv = align_stage.gate.dv;
  assign write_next.record.rain = align_stage.rain;
  assign write_next.record.t = align_stage.t;
  assign write_next.record.tex_phi = align_stage.gate.tex_phi;
  assign write_next.record.tex_z = align_stage.gate.tex_z;
  assign write_next.record.kdp = kdp;
  assign write_next.record.rho = align_stage.gate.rho;
  assign write_next.record.zdr = align_stage.gate.zdr;
  assign write_next.record.z = align_stage.gate.z;
  assign write_next.phase_product = align_stage.phase_product;

  hca_slot #(.WIDTH($bits(write_stage_t))) u_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (align_ctl),
    .up_data (write_next),
    .ctl     (write_ctl),
    .data    (write_stage)
  );

  // A gate of a ray still entering stays in the write stage until the next
  // accepted gate, so its record is offered once and then marked written.
  assign write_move = !hold && (accept || !(write_ctl.valid && !write_ctl.ended));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (write_move) begin
      written <= 1'b0;
    end else if (wr_take) begin
      written <= 1'b1;
    end
  end

  always_comb begin
    wr_ctl = write_ctl;
    wr_ctl.valid = write_ctl.valid && !written;
  end

  assign wr_record = write_stage.record;

  // RAIN SEGMENT
  // The segment keeps PHIF times ZPHI_ALPHA at its ends rather than PHIF, so
  // the total PIA needs no multiplier after the ray's last write.
  logic               ray_first;
  logic               seen;
  logic               seen_next;
  logic signed [23:0] near_product;
  logic signed [23:0] near_next;
  logic signed [23:0] far_product;
  logic signed [23:0] far_next;
  logic [24:0]        integral;
  logic [24:0]        integral_next;
  logic [25:0]        integral_sum;

  assign ray_first = (wr_ctl.index == 9'd0);
  assign seen_next = wr_record.rain || (seen && !ray_first);
  assign near_next = (wr_record.rain && (ray_first || !seen)) ? write_stage.phase_product
    : near_product;
  assign far_next = wr_record.rain ? write_stage.phase_product : far_product;
  assign integral_sum = (ray_first ? 26'd0 : 26'(integral)) + 26'(wr_record.t);
  assign integral_next = integral_sum[25] ? 25'h1ffffff : integral_sum[24:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      near_product <= '0;
      far_product <= '0;
      integral <= '0;
    end else if (wr_take) begin
      seen <= seen_next;
      near_product <= near_next;
      far_product <= far_next;
      integral <= integral_next;
    end
  end

  // ZPHI CONSTANTS
  // Four register steps after the last write: total PIA, exponent, C times
  // 256, and its logarithm.
  logic               span_valid;
  logic               span_half;
  logic               span_bank;
  logic               span_seen;
  logic [24:0]        span_integral;
  logic [11:0]        span_piat;
  logic signed [16:0] span_difference;

  assign span_difference = 17'((25'(far_next) - 25'(near_next)) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= wr_take && wr_ctl.last;
    end
  end

  always_ff @(posedge clk) begin
    span_half <= wr_ctl.ray[0];
    span_bank <= wr_ctl.bank;
    span_seen <= seen_next;
    span_integral <= integral_next;
    if (!seen_next || span_difference[16]) begin
      span_piat <= 12'd0;
    end else if (span_difference[15:12] != 4'd0) begin
      span_piat <= 12'hfff;
    end else begin
      span_piat <= span_difference[11:0];
    end
  end

  // Each unit reads only its own fields of the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t span_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          exponent_valid;
  logic          exponent_half;
  logic          exponent_seen;
  logic [24:0]   exponent_integral;
  logic [11:0]   exponent_piat;
  logic [15:0]   exponent_e;
  logic [15:0]   exponent_next;

  assign span_cfg = cfg[span_bank];
  assign exponent_next = 16'((22'(span_piat) * 22'(span_cfg.zphi_b)) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_half <= span_half;
    exponent_seen <= span_seen;
    exponent_integral <= span_integral;
    exponent_piat <= span_piat;
    exponent_e <= exponent_next;
  end

  logic          scale_valid;
  logic          scale_half;
  logic          scale_seen;
  logic [24:0]   scale_integral;
  logic [11:0]   scale_piat;
  logic [23:0]   scale_cm;
  logic [31:0]   scale_shifted;
  logic [31:0]   scale_less;

  assign scale_shifted = 32'({1'b1, exponent_e[7:0]}) << exponent_e[12:8];
  assign scale_less = scale_shifted - 32'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_half <= exponent_half;
    scale_seen <= exponent_seen;
    scale_integral <= exponent_integral;
    scale_piat <= exponent_piat;
    if ((exponent_e[15:8] >= 8'd24) || (scale_less[31:24] != 8'd0)) begin
      scale_cm <= 24'hffffff;
    end else begin
      scale_cm <= scale_less[23:0];
    end
  end

  logic [12:0] scale_log;

  hca_log2 #(.WIDTH(24)) u_log_cm (
    .x   (scale_cm),
    .log (scale_log)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zphi_valid <= 1'b0;
    end else begin
      zphi_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    zphi_half <= scale_half;
    zphi.att <= scale_seen && (scale_cm != '0) && (scale_integral != '0);
    zphi.lc <= scale_log;
    zphi.i0 <= scale_integral;
    zphi.piat <= scale_piat;
  end

  // KDP ALIGNMENT
  kdp_aligned: assert property (@(posedge clk) disable iff (!rst_n) kdp_ctl == align_ctl);

  assign busy = product_ctl.valid || term_ctl.valid || align_ctl.valid || write_ctl.valid
    || span_valid || exponent_valid || scale_valid;

endmodule
