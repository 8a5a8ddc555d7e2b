// Radar moments: log powers, CORDIC phase and magnitude, Z, Zdr and rhoHV.
module hca_moments (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            accept,
  input  logic            hold,
  input  logic            ray_end,
  input  hca_pkg::cfg_t   cfg [2],
  input  hca_pkg::slot_t  in_ctl,
  input  logic [95:0]     in_data,
  output hca_pkg::slot_t  out_ctl,
  output logic [11:0]     out_z,
  output logic [9:0]      out_zdr,
  output logic [7:0]      out_rho,
  output logic [11:0]     out_phi,
  output logic            out_dv,
  output logic            busy
);

  // Slots from the input slot to the output slot, for the depth bookkeeping.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 12;
  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic [12:0] lh;
    logic [12:0] lv;
    logic [12:0] lr;
    logic        dv;
  } logs_t;

  typedef struct packed {
    logic [12:0] lm;
    logic        magnitude_zero;
    logic [11:0] phi;
    logic [10:0] db_h;
    logic [10:0] db_v;
    logic [8:0]  db_r;
    logic [12:0] power_mean;        // (LH + LV) / 2 + 184
    logic        dv;
  } magnitude_stage_t;

  typedef struct packed {
    logic signed [14:0] ratio;      // log distance below full correlation
    logic               magnitude_zero;
    logic [11:0]        phi;
    logic [11:0]        z;
    logic [9:0]         zdr;
    logic               dv;
  } calibrate_stage_t;

  typedef struct packed {
    logic [11:0] z;
    logic [9:0]  zdr;
    logic [7:0]  rho;
    logic [11:0] phi;
    logic        dv;
  } output_stage_t;

  function automatic logic [10:0] decibel(input logic [12:0] level);
    return 11'((23'(level) * 23'd771) >> 12);
  endfunction

  // LOGARITHMS
  logic [23:0] power_h;
  logic [23:0] power_v;
  logic [9:0]  range;
  logs_t       logs;

  assign power_h = in_data[23:0];
  assign power_v = in_data[47:24];
  assign range = 10'(in_ctl.index) + 10'd1;

  hca_log2 #(.WIDTH(24)) u_log_h (
    .x   (power_h),
    .log (logs.lh)
  );

  hca_log2 #(.WIDTH(24)) u_log_v (
    .x   (power_v),
    .log (logs.lv)
  );

  hca_log2 #(.WIDTH(10)) u_log_r (
    .x   (range),
    .log (logs.lr)
  );

  assign logs.dv = (power_h != '0) && (power_v != '0);

  // CORDIC
  // The logarithms ride in the first CORDIC slot, which is the unit's input
  // slot.
  hca_pkg::slot_t     cordic_ctl;
  logic signed [17:0] cordic_x;
  logic [15:0]        cordic_z;
  logic [3:0]         cordic_shift;
  logs_t              cordic_logs;
  logic               cordic_busy;

  hca_cordic #(.PASS_WIDTH($bits(logs_t))) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (accept),
    .hold      (hold),
    .ray_end   (ray_end),
    .in_ctl    (in_ctl),
    .in_real   (in_data[71:48]),
    .in_imag   (in_data[95:72]),
    .in_pass   (logs),
    .out_ctl   (cordic_ctl),
    .out_x     (cordic_x),
    .out_z     (cordic_z),
    .out_shift (cordic_shift),
    .out_pass  (cordic_logs),
    .busy      (cordic_busy)
  );

  // MAGNITUDE AND PHASE
  logic [17:0]      magnitude;
  logic [12:0]      magnitude_log;
  magnitude_stage_t magnitude_next;
  magnitude_stage_t magnitude_stage;
  hca_pkg::slot_t   magnitude_ctl;

  assign magnitude = cordic_x[17] ? 18'd0 : cordic_x;

  hca_log2 #(.WIDTH(18)) u_log_m (
    .x   (magnitude),
    .log (magnitude_log)
  );

  // The shift is non-zero only for a covariance of at least 2^15, which never
  // gives a zero magnitude, so LM needs no zero case of its own.
  assign magnitude_next.lm = magnitude_log + {cordic_shift, 8'd0};

  assign magnitude_next.magnitude_zero = (magnitude == '0);
  assign magnitude_next.phi = 12'((cordic_z + 16'd8) >> 4);
  assign magnitude_next.db_h = decibel(cordic_logs.lh);
  assign magnitude_next.db_v = decibel(cordic_logs.lv);
  assign magnitude_next.db_r = 9'(decibel(cordic_logs.lr));
  assign magnitude_next.power_mean = 13'((14'(cordic_logs.lh) + 14'(cordic_logs.lv)) >> 1) + 13'd184;
  assign magnitude_next.dv = cordic_logs.dv;

  hca_slot #(.WIDTH($bits(magnitude_stage_t))) u_magnitude_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (cordic_ctl),
    .up_data (magnitude_next),
    .ctl     (magnitude_ctl),
    .data    (magnitude_stage)
  );

  // CALIBRATION
  // Each unit reads only its own fields of the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t      magnitude_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [13:0] z_sum;
  logic signed [12:0] zdr_sum;
  calibrate_stage_t   calibrate_next;
  calibrate_stage_t   calibrate_stage;
  hca_pkg::slot_t     calibrate_ctl;

  assign magnitude_cfg = cfg[magnitude_ctl.bank];
  assign z_sum = 14'(magnitude_stage.db_h) + 14'({magnitude_stage.db_r, 1'b0})
    + 14'($signed(magnitude_cfg.z_cal));
  assign zdr_sum = 13'(magnitude_stage.db_h) - 13'(magnitude_stage.db_v)
    + 13'($signed(magnitude_cfg.zdr_cal));

  always_comb begin
    calibrate_next.ratio = 15'(magnitude_stage.power_mean) - 15'(magnitude_stage.lm);
    calibrate_next.magnitude_zero = magnitude_stage.magnitude_zero;
    calibrate_next.phi = magnitude_stage.phi;
    calibrate_next.dv = magnitude_stage.dv;
    if (z_sum > 14'sd2047) begin
      calibrate_next.z = 12'h7ff;
    end else if (z_sum < -14'sd2048) begin
      calibrate_next.z = 12'h800;
    end else begin
      calibrate_next.z = z_sum[11:0];
    end
    if (zdr_sum > 13'sd511) begin
      calibrate_next.zdr = 10'h1ff;
    end else if (zdr_sum < -13'sd512) begin
      calibrate_next.zdr = 10'h200;
    end else begin
      calibrate_next.zdr = zdr_sum[9:0];
    end
  end

  hca_slot #(.WIDTH($bits(calibrate_stage_t))) u_calibrate_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (magnitude_ctl),
    .up_data (calibrate_next),
    .ctl     (calibrate_ctl),
    .data    (calibrate_stage)
  );

  // CORRELATION
  logic [5:0]    ratio_octaves;
  logic [9:0]    ratio_mantissa;
  logic [9:0]    rho_shifted;
  output_stage_t output_next;
  output_stage_t output_stage;

  assign ratio_octaves = calibrate_stage.ratio[13:8];
  assign ratio_mantissa = 10'd512 - 10'(calibrate_stage.ratio[7:0]);
  assign rho_shifted = ratio_mantissa >> (ratio_octaves[3:0] + 4'd1);

  always_comb begin
    output_next.z = calibrate_stage.z;
    output_next.zdr = calibrate_stage.zdr;
    output_next.phi = calibrate_stage.phi;
    output_next.dv = calibrate_stage.dv;
    if (calibrate_stage.magnitude_zero) begin
      output_next.rho = 8'd0;
    end else if (calibrate_stage.ratio <= 15'sd0) begin
      output_next.rho = 8'd255;
    end else if (ratio_octaves >= 6'd9) begin
      output_next.rho = 8'd0;
    end else if (rho_shifted > 10'd255) begin
      output_next.rho = 8'd255;
    end else begin
      output_next.rho = rho_shifted[7:0];
    end
  end

  hca_slot #(.WIDTH($bits(output_stage_t))) u_output_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (calibrate_ctl),
    .up_data (output_next),
    .ctl     (out_ctl),
    .data    (output_stage)
  );

  assign out_z = output_stage.z;
  assign out_zdr = output_stage.zdr;
  assign out_rho = output_stage.rho;
  assign out_phi = output_stage.phi;
  assign out_dv = output_stage.dv;

  assign busy = cordic_busy || magnitude_ctl.valid || calibrate_ctl.valid
    || out_ctl.valid;

endmodule
