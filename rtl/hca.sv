// Hydrometeor classification unit, top level.
module hca #(
  parameter int FILTER_ITERATIONS = hca_pkg::FILTER_ITERATIONS_DEFAULT
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,

  // ESTIMATOR
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [95:0] est_data,
  input  logic        est_last,

  // FORMATTER
  output logic        fmt_valid,
  input  logic        fmt_ready,
  output logic [79:0] fmt_data,
  output logic        fmt_last,

  // AHB-LITE
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [1:0]  htrans,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int GATE_PASS_BITS = $bits(hca_fwd_pkg::gate_pass_t);

  // CORE RESET
  logic rst_n;

  hca_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  // HOST
  logic          host_ready;
  logic          core_ready;
  logic          addr_valid;
  logic          addr_write;
  logic [4:0]    addr_index;
  logic          addr_error;
  logic          addr_wait;
  logic [31:0]   addr_rdata;
  logic          write_strobe;
  logic          wait_active;
  logic          data_write;
  logic [4:0]    data_index;
  logic          wait_done;
  logic          wait_error;
  logic [31:0]   wait_rdata;

  hca_pkg::cfg_t host_cfg;
  logic          commit_req;
  logic          commit_ack;
  logic          command_req;
  logic          command_ack;
  logic          access_req;
  logic          access_ack;
  logic          access_write;
  logic [1:0]    access_sel;
  logic [8:0]    access_word;
  logic [31:0]   access_wdata;
  logic          access_error;
  logic [31:0]   access_rdata;
  logic          status_req;
  logic          status_ack;
  logic [15:0]   status_word;

  hca_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .htrans       (htrans),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .addr_valid   (addr_valid),
    .addr_write   (addr_write),
    .addr_index   (addr_index),
    .addr_error   (addr_error),
    .addr_wait    (addr_wait),
    .addr_rdata   (addr_rdata),
    .write_strobe (write_strobe),
    .wait_active  (wait_active),
    .data_write   (data_write),
    .data_index   (data_index),
    .wait_done    (wait_done),
    .wait_error   (wait_error),
    .wait_rdata   (wait_rdata)
  );

  hca_regs u_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .addr_valid   (addr_valid),
    .addr_write   (addr_write),
    .addr_index   (addr_index),
    .addr_error   (addr_error),
    .addr_wait    (addr_wait),
    .addr_rdata   (addr_rdata),
    .write_strobe (write_strobe),
    .wait_active  (wait_active),
    .data_write   (data_write),
    .data_index   (data_index),
    .wdata        (hwdata),
    .wait_done    (wait_done),
    .wait_error   (wait_error),
    .wait_rdata   (wait_rdata),
    .host_ready   (host_ready),
    .core_ready   (core_ready),
    .host_cfg     (host_cfg),
    .commit_req   (commit_req),
    .commit_ack   (commit_ack),
    .command_req  (command_req),
    .command_ack  (command_ack),
    .access_req   (access_req),
    .access_ack   (access_ack),
    .access_write (access_write),
    .access_sel   (access_sel),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .status_req   (status_req),
    .status_ack   (status_ack),
    .status_word  (status_word)
  );

  // CONFIGURATION
  hca_pkg::cfg_t cfg [2];
  logic          active_bank;
  logic          configured;
  logic          run;
  logic          ray_start;
  logic          ray_start_bank;
  logic          ray_done;
  logic          ray_done_bank;
  logic          busy;
  logic          ecc_corrected_event;
  logic          table_req;
  logic          table_we;
  logic [1:0]    table_sel;
  logic [8:0]    table_word;
  logic [31:0]   table_wdata;
  logic          table_ack;
  logic [31:0]   table_rdata;

  hca_config u_config (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .host_ready          (host_ready),
    .core_ready          (core_ready),
    .host_cfg            (host_cfg),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .command_req         (command_req),
    .command_ack         (command_ack),
    .access_req          (access_req),
    .access_ack          (access_ack),
    .access_write        (access_write),
    .access_sel          (access_sel),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_error        (access_error),
    .access_rdata        (access_rdata),
    .status_req          (status_req),
    .status_ack          (status_ack),
    .status_word         (status_word),
    .cfg                 (cfg),
    .active_bank         (active_bank),
    .configured          (configured),
    .run                 (run),
    .ray_start           (ray_start),
    .ray_start_bank      (ray_start_bank),
    .ray_done            (ray_done),
    .ray_done_bank       (ray_done_bank),
    .busy                (busy),
    .ecc_corrected_event (ecc_corrected_event),
    .reserved_event      (1'b0),
    .table_req           (table_req),
    .table_we            (table_we),
    .table_sel           (table_sel),
    .table_word          (table_word),
    .table_wdata         (table_wdata),
    .table_ack           (table_ack),
    .table_rdata         (table_rdata)
  );

  // INPUT
  logic           admit;
  logic           hold;
  logic           accept;
  logic           ray_end;
  hca_pkg::slot_t head_ctl;
  logic [95:0]    head_data;
  logic           est_in_busy;

  hca_est_in u_est_in (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_last       (est_last),
    .admit          (admit),
    .hold           (hold),
    .configured     (configured),
    .run            (run),
    .active_bank    (active_bank),
    .head_ctl       (head_ctl),
    .head_data      (head_data),
    .accept         (accept),
    .ray_end        (ray_end),
    .ray_start      (ray_start),
    .ray_start_bank (ray_start_bank),
    .busy           (est_in_busy)
  );

  // MOMENTS
  hca_pkg::slot_t moments_ctl;
  logic [11:0]    moments_z;
  logic [9:0]     moments_zdr;
  logic [7:0]     moments_rho;
  logic [11:0]    moments_phi;
  logic           moments_dv;
  logic           moments_busy;

  hca_moments u_moments (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .cfg     (cfg),
    .in_ctl  (head_ctl),
    .in_data (head_data),
    .out_ctl (moments_ctl),
    .out_z   (moments_z),
    .out_zdr (moments_zdr),
    .out_rho (moments_rho),
    .out_phi (moments_phi),
    .out_dv  (moments_dv),
    .busy    (moments_busy)
  );

  // UNWRAP
  hca_pkg::slot_t unwrap_ctl;
  logic [11:0]    unwrap_z;
  logic [9:0]     unwrap_zdr;
  logic [7:0]     unwrap_rho;
  logic           unwrap_dv;
  logic [15:0]    unwrap_phase;
  logic           unwrap_busy;

  hca_unwrap u_unwrap (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (accept),
    .hold      (hold),
    .ray_end   (ray_end),
    .cfg       (cfg),
    .in_ctl    (moments_ctl),
    .in_z      (moments_z),
    .in_zdr    (moments_zdr),
    .in_rho    (moments_rho),
    .in_phi    (moments_phi),
    .in_dv     (moments_dv),
    .out_ctl   (unwrap_ctl),
    .out_z     (unwrap_z),
    .out_zdr   (unwrap_zdr),
    .out_rho   (unwrap_rho),
    .out_dv    (unwrap_dv),
    .out_phase (unwrap_phase),
    .busy      (unwrap_busy)
  );

  // TEXTURES
  // The two textures run side by side on the same slots, so the Z texture's
  // control stands for both.
  hca_pkg::slot_t texture_ctl;
  hca_pkg::slot_t texture_phase_ctl;
  logic [11:0]    texture_z;
  logic [8:0]     texture_z_value;
  logic [18:0]    texture_z_pass;
  logic [15:0]    texture_phase;
  logic [8:0]     texture_phase_value;
  logic           texture_phase_pass;
  logic           texture_z_busy;
  logic           texture_phase_busy;

  hca_texture #(
    .WIDTH      (12),
    .PASS_WIDTH (19)
  ) u_texture_z (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .accept      (accept),
    .hold        (hold),
    .ray_end     (ray_end),
    .in_ctl      (unwrap_ctl),
    .in_value    (unwrap_z),
    .in_pass     ({unwrap_zdr, unwrap_rho, unwrap_dv}),
    .out_ctl     (texture_ctl),
    .out_value   (texture_z),
    .out_texture (texture_z_value),
    .out_pass    (texture_z_pass),
    .busy        (texture_z_busy)
  );

  hca_texture #(
    .WIDTH      (16),
    .PASS_WIDTH (1)
  ) u_texture_phase (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .accept      (accept),
    .hold        (hold),
    .ray_end     (ray_end),
    .in_ctl      (unwrap_ctl),
    .in_value    (unwrap_phase),
    .in_pass     (1'b0),
    .out_ctl     (texture_phase_ctl),
    .out_value   (texture_phase),
    .out_texture (texture_phase_value),
    .out_pass    (texture_phase_pass),
    .busy        (texture_phase_busy)
  );

  hca_fwd_pkg::gate_pass_t texture_gate;

  assign texture_gate.z = texture_z;
  assign texture_gate.zdr = texture_z_pass[18:9];
  assign texture_gate.rho = texture_z_pass[8:1];
  assign texture_gate.dv = texture_z_pass[0];
  assign texture_gate.tex_z = texture_z_value;
  assign texture_gate.tex_phi = texture_phase_value;

  logic unused_texture_phase;

  assign unused_texture_phase = ^{texture_phase_ctl, texture_phase_pass};

  // PHASE FILTER
  hca_pkg::slot_t          filter_ctl [FILTER_ITERATIONS+1];
  logic [15:0]             filter_phase [FILTER_ITERATIONS+1];
  logic [GATE_PASS_BITS-1:0] filter_pass [FILTER_ITERATIONS+1];
  logic [FILTER_ITERATIONS-1:0] filter_busy;

  assign filter_ctl[0] = texture_ctl;
  assign filter_phase[0] = texture_phase;
  assign filter_pass[0] = texture_gate;

  for (genvar k = 0; k < FILTER_ITERATIONS; k++) begin : g_filter
    hca_phase_filter #(
      .ITERATION  (k),
      .PASS_WIDTH (GATE_PASS_BITS)
    ) u_phase_filter (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .accept    (accept),
      .hold      (hold),
      .ray_end   (ray_end),
      .cfg       (cfg),
      .in_ctl    (filter_ctl[k]),
      .in_phase  (filter_phase[k]),
      .in_pass   (filter_pass[k]),
      .out_ctl   (filter_ctl[k+1]),
      .out_phase (filter_phase[k+1]),
      .out_pass  (filter_pass[k+1]),
      .busy      (filter_busy[k])
    );
  end

  // KDP
  hca_pkg::slot_t          kdp_center_ctl;
  logic [15:0]             kdp_center_phase;
  hca_fwd_pkg::gate_pass_t kdp_center_pass;
  hca_pkg::slot_t          kdp_ctl;
  logic [11:0]             kdp;
  logic                    kdp_busy;

  hca_kdp #(
    .PASS_WIDTH (GATE_PASS_BITS)
  ) u_kdp (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .hold         (hold),
    .ray_end      (ray_end),
    .in_ctl       (filter_ctl[FILTER_ITERATIONS]),
    .in_phase     (filter_phase[FILTER_ITERATIONS]),
    .in_pass      (filter_pass[FILTER_ITERATIONS]),
    .center_ctl   (kdp_center_ctl),
    .center_phase (kdp_center_phase),
    .center_pass  (kdp_center_pass),
    .out_ctl      (kdp_ctl),
    .out_kdp      (kdp),
    .busy         (kdp_busy)
  );

  // ZPHI FORWARD PASS
  hca_pkg::slot_t   wr_ctl;
  hca_pkg::record_t wr_record;
  logic             wr_take;
  logic             zphi_valid;
  logic             zphi_half;
  hca_pkg::zphi_t   zphi;
  logic             zphi_fwd_busy;

  hca_zphi_fwd u_zphi_fwd (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .hold         (hold),
    .ray_end      (ray_end),
    .cfg          (cfg),
    .center_ctl   (kdp_center_ctl),
    .center_phase (kdp_center_phase),
    .center_pass  (kdp_center_pass),
    .kdp_ctl      (kdp_ctl),
    .kdp          (kdp),
    .wr_ctl       (wr_ctl),
    .wr_record    (wr_record),
    .wr_take      (wr_take),
    .zphi_valid   (zphi_valid),
    .zphi_half    (zphi_half),
    .zphi         (zphi),
    .busy         (zphi_fwd_busy)
  );

  // RAY BUFFER
  logic             adv;
  logic             read_valid;
  hca_pkg::record_t read_record;
  logic [8:0]       read_index;
  logic             read_last;
  logic             read_far;
  logic             read_bank;
  logic [1:0]       read_ray;
  logic             read_corrected;
  logic             read_uncorrectable;
  hca_pkg::zphi_t   read_zphi;
  logic             ray_buffer_busy;

  hca_ray_buffer u_ray_buffer (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .adv                 (adv),
    .wr_ctl              (wr_ctl),
    .wr_record           (wr_record),
    .wr_take             (wr_take),
    .hold                (hold),
    .zphi_valid          (zphi_valid),
    .zphi_half           (zphi_half),
    .zphi                (zphi),
    .ray_start           (ray_start),
    .ray_end             (ray_end),
    .head_ctl            (head_ctl),
    .admit               (admit),
    .read_valid          (read_valid),
    .read_record         (read_record),
    .read_index          (read_index),
    .read_last           (read_last),
    .read_far            (read_far),
    .read_bank           (read_bank),
    .read_ray            (read_ray),
    .read_corrected      (read_corrected),
    .read_uncorrectable  (read_uncorrectable),
    .read_zphi           (read_zphi),
    .ecc_corrected_event (ecc_corrected_event),
    .busy                (ray_buffer_busy)
  );

  // ZPHI BACKWARD PASS
  logic          corr_valid;
  hca_pkg::out_t corr_gate;
  logic [8:0]    corr_tex_z;
  logic [8:0]    corr_tex_phi;
  logic          corr_dv;
  logic          corr_last;
  logic          corr_bank;
  logic          zphi_bwd_busy;

  hca_zphi_bwd u_zphi_bwd (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .adv                (adv),
    .read_valid         (read_valid),
    .read_record        (read_record),
    .read_index         (read_index),
    .read_last          (read_last),
    .read_far           (read_far),
    .read_bank          (read_bank),
    .read_ray           (read_ray),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .read_zphi          (read_zphi),
    .corr_valid         (corr_valid),
    .corr_gate          (corr_gate),
    .corr_tex_z         (corr_tex_z),
    .corr_tex_phi       (corr_tex_phi),
    .corr_dv            (corr_dv),
    .corr_last          (corr_last),
    .corr_bank          (corr_bank),
    .busy               (zphi_bwd_busy)
  );

  // CLASSIFIER
  logic          class_valid;
  hca_pkg::out_t class_gate;
  logic          class_last;
  logic          class_bank;
  logic          classifier_busy;

  hca_classifier u_classifier (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .adv          (adv),
    .corr_valid   (corr_valid),
    .corr_gate    (corr_gate),
    .corr_tex_z   (corr_tex_z),
    .corr_tex_phi (corr_tex_phi),
    .corr_dv      (corr_dv),
    .corr_last    (corr_last),
    .corr_bank    (corr_bank),
    .table_req    (table_req),
    .table_we     (table_we),
    .table_sel    (table_sel),
    .table_word   (table_word),
    .table_wdata  (table_wdata),
    .table_ack    (table_ack),
    .table_rdata  (table_rdata),
    .class_valid  (class_valid),
    .class_gate   (class_gate),
    .class_last   (class_last),
    .class_bank   (class_bank),
    .busy         (classifier_busy)
  );

  // OUTPUT
  logic fmt_out_busy;

  hca_fmt_out u_fmt_out (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .class_valid   (class_valid),
    .class_gate    (class_gate),
    .class_last    (class_last),
    .class_bank    (class_bank),
    .adv           (adv),
    .fmt_valid     (fmt_valid),
    .fmt_ready     (fmt_ready),
    .fmt_data      (fmt_data),
    .fmt_last      (fmt_last),
    .ray_done      (ray_done),
    .ray_done_bank (ray_done_bank),
    .busy          (fmt_out_busy)
  );

  // STATUS
  assign busy = est_in_busy || moments_busy || unwrap_busy || texture_z_busy || texture_phase_busy
    || (|filter_busy) || kdp_busy || zphi_fwd_busy || ray_buffer_busy || zphi_bwd_busy
    || classifier_busy || fmt_out_busy;

  // SCAN
  // The chains are stitched after placement, so the outputs stay low here.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
