// Specific differential phase: least-squares slope of the filtered phase over 11 gates.
module hca_kdp #(
  parameter int PASS_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,
  input  logic                   hold,
  input  logic                   ray_end,
  input  hca_pkg::slot_t         in_ctl,
  input  logic [15:0]            in_phase,
  input  logic [PASS_WIDTH-1:0]  in_pass,
  output hca_pkg::slot_t         center_ctl,
  output logic [15:0]            center_phase,
  output logic [PASS_WIDTH-1:0]  center_pass,
  output hca_pkg::slot_t         out_ctl,
  output logic [11:0]            out_kdp,
  output logic                   busy
);

  localparam int REACH = 5;
  localparam int TAPS = 2 * REACH + 1;
  localparam int LATENCY = REACH + 3;

  typedef struct packed {
    logic signed [15:0]    phase;
    logic                  linked;      // the next slot down holds the previous gate
    logic [PASS_WIDTH-1:0] pass;
  } delay_t;

  typedef struct packed {
    logic signed [15:0]    phase;
    logic                  linked;
  } tail_t;

  typedef struct packed {
    logic signed [15:0]   phase;
    logic                 linked;
    logic [REACH:1][16:0] step;         // s(+j) - s(-j)
  } step_stage_t;

  typedef struct packed {
    logic signed [15:0] phase;
    logic               linked;
    logic signed [20:0] slope;          // KR
  } slope_stage_t;

  typedef struct packed {
    logic signed [15:0] phase;
    logic               linked;
    logic [11:0]        kdp;
  } result_stage_t;

  hca_pkg::slot_t     tap_ctl [TAPS];
  logic signed [15:0] tap_phase [TAPS];
  logic               tap_linked [TAPS];
  logic [TAPS-2:0]    link;
  delay_t             delay [REACH+1];
  step_stage_t        step_next;
  step_stage_t        step_stage;
  slope_stage_t       slope_next;
  slope_stage_t       slope_stage;
  result_stage_t      result_next;
  result_stage_t      result_stage;
  logic [TAPS-1:1]    valid;

  // LINKS
  assign link[0] = hca_fwd_pkg::successor(tap_ctl[0], tap_ctl[1]);

  for (genvar p = 1; p < TAPS - 1; p++) begin : g_link
    assign link[p] = tap_ctl[p].valid && tap_linked[p];
  end

  // LEADING TAPS
  assign tap_ctl[0] = in_ctl;
  assign delay[0].phase = in_phase;
  assign delay[0].linked = 1'b0;
  assign delay[0].pass = in_pass;

  for (genvar p = 0; p <= REACH; p++) begin : g_lead_tap
    assign tap_phase[p] = delay[p].phase;
    assign tap_linked[p] = delay[p].linked;
  end

  for (genvar p = 1; p <= REACH; p++) begin : g_lead
    delay_t up;

    assign up.phase = delay[p-1].phase;
    assign up.linked = link[p-1];
    assign up.pass = delay[p-1].pass;

    hca_slot #(.WIDTH($bits(delay_t))) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .accept  (accept),
      .hold    (hold),
      .ray_end (ray_end),
      .up_ctl  (tap_ctl[p-1]),
      .up_data (up),
      .ctl     (tap_ctl[p]),
      .data    (delay[p])
    );
  end

  assign center_ctl = tap_ctl[REACH];
  assign center_phase = delay[REACH].phase;
  assign center_pass = delay[REACH].pass;

  // STEPS
  // An excluded tap repeats its neighbour towards the centre. A tap is in the
  // window when every link between it and the centre is set.
  for (genvar j = 0; j <= REACH; j++) begin : g_step
    logic               ahead_in;
    logic               behind_in;
    logic signed [15:0] ahead;
    logic signed [15:0] behind;

    if (j == 0) begin : g_center
      assign ahead_in = 1'b1;
      assign behind_in = 1'b1;
      assign ahead = tap_phase[REACH];
      assign behind = tap_phase[REACH];
    end else begin : g_side
      assign ahead_in = g_step[j-1].ahead_in && link[REACH-j];
      assign behind_in = g_step[j-1].behind_in && link[REACH+j-1];
      assign ahead = ahead_in ? tap_phase[REACH-j] : g_step[j-1].ahead;
      assign behind = behind_in ? tap_phase[REACH+j] : g_step[j-1].behind;
      assign step_next.step[j] = 17'(ahead) - 17'(behind);

      ahead_window: assert property (@(posedge clk) disable iff (!tap_ctl[REACH].valid)
        ahead_in == hca_fwd_pkg::in_window(tap_ctl[REACH-j], tap_ctl[REACH], j));
      behind_window: assert property (@(posedge clk) disable iff (!tap_ctl[REACH].valid)
        behind_in == hca_fwd_pkg::in_window(tap_ctl[REACH+j], tap_ctl[REACH], -j));
    end
  end

  assign step_next.phase = tap_phase[REACH];
  assign step_next.linked = link[REACH];

  hca_slot #(.WIDTH($bits(step_stage_t))) u_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (tap_ctl[REACH]),
    .up_data (step_next),
    .ctl     (tap_ctl[REACH+1]),
    .data    (step_stage)
  );

  assign tap_phase[REACH+1] = step_stage.phase;
  assign tap_linked[REACH+1] = step_stage.linked;

  // WEIGHTED SUM
  logic signed [20:0] step_wide [REACH+1];

  for (genvar j = 1; j <= REACH; j++) begin : g_wide
    assign step_wide[j] = 21'($signed(step_stage.step[j]));
  end

  assign slope_next.slope = step_wide[1] + (step_wide[2] <<< 1) + (step_wide[3] <<< 1)
    + step_wide[3] + (step_wide[4] <<< 2) + (step_wide[5] <<< 2) + step_wide[5];
  assign slope_next.phase = step_stage.phase;
  assign slope_next.linked = step_stage.linked;

  hca_slot #(.WIDTH($bits(slope_stage_t))) u_slope (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (tap_ctl[REACH+1]),
    .up_data (slope_next),
    .ctl     (tap_ctl[REACH+2]),
    .data    (slope_stage)
  );

  assign tap_phase[REACH+2] = slope_stage.phase;
  assign tap_linked[REACH+2] = slope_stage.linked;

  // SCALE AND SATURATE
  logic signed [27:0] slope_wide;
  logic signed [27:0] scaled;
  logic signed [17:0] shifted;

  assign slope_wide = 28'(slope_stage.slope);
  assign scaled = (slope_wide <<< 6) + (slope_wide <<< 3) + (slope_wide <<< 1) + slope_wide;
  assign shifted = 18'(scaled >>> 10);

  always_comb begin
    result_next.phase = slope_stage.phase;
    result_next.linked = slope_stage.linked;
    if (shifted > 18'sd2047) begin
      result_next.kdp = 12'h7ff;
    end else if (shifted < -18'sd2048) begin
      result_next.kdp = 12'h800;
    end else begin
      result_next.kdp = shifted[11:0];
    end
  end

  hca_slot #(.WIDTH($bits(result_stage_t))) u_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (tap_ctl[REACH+2]),
    .up_data (result_next),
    .ctl     (tap_ctl[REACH+3]),
    .data    (result_stage)
  );

  assign tap_phase[REACH+3] = result_stage.phase;
  assign tap_linked[REACH+3] = result_stage.linked;
  assign out_ctl = tap_ctl[LATENCY];
  assign out_kdp = result_stage.kdp;

  // TRAILING TAPS
  for (genvar p = REACH + 4; p < TAPS; p++) begin : g_trail
    tail_t up;
    tail_t tail;

    assign up.phase = tap_phase[p-1];
    assign up.linked = link[p-1];

    hca_slot #(.WIDTH($bits(tail_t))) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .accept  (accept),
      .hold    (hold),
      .ray_end (ray_end),
      .up_ctl  (tap_ctl[p-1]),
      .up_data (up),
      .ctl     (tap_ctl[p]),
      .data    (tail)
    );

    assign tap_phase[p] = tail.phase;
    assign tap_linked[p] = tail.linked;
  end

  for (genvar p = 1; p < TAPS; p++) begin : g_busy
    assign valid[p] = tap_ctl[p].valid;
  end

  assign busy = |valid;

endmodule
