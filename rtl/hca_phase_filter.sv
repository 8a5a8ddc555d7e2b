// One phase-filter iteration: 21-tap range FIR and replacement of outlying gates.
module hca_phase_filter #(
  parameter int ITERATION = 0,
  parameter int PASS_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,
  input  logic                   hold,
  input  logic                   ray_end,
  input  hca_pkg::cfg_t          cfg [2],
  input  hca_pkg::slot_t         in_ctl,
  input  logic [15:0]            in_phase,
  input  logic [PASS_WIDTH-1:0]  in_pass,
  output hca_pkg::slot_t         out_ctl,
  output logic [15:0]            out_phase,
  output logic [PASS_WIDTH-1:0]  out_pass,
  output logic                   busy
);

  localparam int REACH = 10;
  localparam int TAPS = 2 * REACH + 1;
  localparam int LATENCY = REACH + 3;

  typedef struct packed {
    logic signed [15:0]    phase;
    logic                  linked;         // the next slot down holds the previous gate
    logic [PASS_WIDTH-1:0] pass;
  } delay_t;

  typedef struct packed {
    logic signed [15:0]    phase;
    logic                  linked;
  } tail_t;

  typedef struct packed {
    logic signed [15:0]    phase;
    logic                  linked;
    logic [PASS_WIDTH-1:0] pass;
    logic [REACH:1][16:0]  pair;           // s(+m) + s(-m)
  } pair_stage_t;

  typedef struct packed {
    logic signed [15:0]    phase;
    logic                  linked;
    logic [PASS_WIDTH-1:0] pass;
    logic [1:0][23:0]      group;          // halves of the FIR sum
    logic [16:0]           upper;          // centre + threshold + 1
    logic [16:0]           lower;          // centre - threshold
  } group_stage_t;

  typedef struct packed {
    logic signed [15:0]    phase;
    logic                  linked;
    logic [PASS_WIDTH-1:0] pass;
    logic signed [15:0]    filtered;
  } result_stage_t;

  function automatic logic signed [23:0] term(input logic [16:0] value, input int shift);
    return 24'($signed(value)) <<< shift;
  endfunction

  hca_pkg::slot_t     tap_ctl [TAPS];
  logic signed [15:0] tap_phase [TAPS];
  logic               tap_linked [TAPS];
  logic [TAPS-2:0]    link;
  delay_t             delay [REACH+1];
  pair_stage_t        pair_next;
  pair_stage_t        pair_stage;
  group_stage_t       group_next;
  group_stage_t       group_stage;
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

  // SYMMETRIC PAIRS
  // An excluded tap takes the centre value. A tap is in the window when every
  // link between it and the centre is set.
  logic signed [15:0] center_phase;

  assign center_phase = tap_phase[REACH];

  for (genvar m = 0; m <= REACH; m++) begin : g_pair
    logic ahead_in;
    logic behind_in;

    if (m == 0) begin : g_center
      assign ahead_in = 1'b1;
      assign behind_in = 1'b1;
    end else begin : g_side
      logic signed [15:0] ahead;
      logic signed [15:0] behind;

      assign ahead_in = g_pair[m-1].ahead_in && link[REACH-m];
      assign behind_in = g_pair[m-1].behind_in && link[REACH+m-1];
      assign ahead = ahead_in ? tap_phase[REACH-m] : center_phase;
      assign behind = behind_in ? tap_phase[REACH+m] : center_phase;
      assign pair_next.pair[m] = 17'(ahead) + 17'(behind);

      ahead_window: assert property (@(posedge clk) disable iff (!tap_ctl[REACH].valid)
        ahead_in == hca_fwd_pkg::in_window(tap_ctl[REACH-m], tap_ctl[REACH], m));
      behind_window: assert property (@(posedge clk) disable iff (!tap_ctl[REACH].valid)
        behind_in == hca_fwd_pkg::in_window(tap_ctl[REACH+m], tap_ctl[REACH], -m));
    end
  end

  assign pair_next.phase = center_phase;
  assign pair_next.linked = link[REACH];
  assign pair_next.pass = delay[REACH].pass;

  hca_slot #(.WIDTH($bits(pair_stage_t))) u_pair (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (tap_ctl[REACH]),
    .up_data (pair_next),
    .ctl     (tap_ctl[REACH+1]),
    .data    (pair_stage)
  );

  assign tap_phase[REACH+1] = pair_stage.phase;
  assign tap_linked[REACH+1] = pair_stage.linked;

  // HALF SUMS
  // Coefficients 24, 21, 20, 18, 16, 13, 11, 8, 5, 3, 1 as shifted terms,
  // with the rounding constant in the second half.
  // Each unit reads only its own fields of the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t pair_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]   threshold;
  logic [16:0]   center_wide;

  assign pair_cfg = cfg[tap_ctl[REACH+1].bank];
  assign threshold = pair_cfg.filter_thr[ITERATION];
  assign center_wide = 17'(pair_stage.phase);

  assign group_next.group[0] = term(center_wide, 4) + term(center_wide, 3)
    + term(pair_stage.pair[1], 4) + term(pair_stage.pair[1], 2) + term(pair_stage.pair[1], 0)
    + term(pair_stage.pair[2], 4) + term(pair_stage.pair[2], 2)
    + term(pair_stage.pair[3], 4) + term(pair_stage.pair[3], 1)
    + term(pair_stage.pair[4], 4) + term(pair_stage.pair[5], 3);
  assign group_next.group[1] = term(pair_stage.pair[5], 2) + term(pair_stage.pair[5], 0)
    + term(pair_stage.pair[6], 3) + term(pair_stage.pair[6], 1) + term(pair_stage.pair[6], 0)
    + term(pair_stage.pair[7], 3)
    + term(pair_stage.pair[8], 2) + term(pair_stage.pair[8], 0)
    + term(pair_stage.pair[9], 1) + term(pair_stage.pair[9], 0)
    + term(pair_stage.pair[10], 0) + 24'sd128;
  assign group_next.upper = center_wide + 17'(threshold) + 17'd1;
  assign group_next.lower = center_wide - 17'(threshold);
  assign group_next.phase = pair_stage.phase;
  assign group_next.linked = pair_stage.linked;
  assign group_next.pass = pair_stage.pass;

  hca_slot #(.WIDTH($bits(group_stage_t))) u_group (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (tap_ctl[REACH+1]),
    .up_data (group_next),
    .ctl     (tap_ctl[REACH+2]),
    .data    (group_stage)
  );

  assign tap_phase[REACH+2] = group_stage.phase;
  assign tap_linked[REACH+2] = group_stage.linked;

  // REPLACEMENT
  // Only the integer part of the FIR sum is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] fir;
  logic               outlying;

  assign total = $signed(group_stage.group[0]) + $signed(group_stage.group[1]);
  assign fir = 17'(total >>> 8);
  assign outlying = (fir >= $signed(group_stage.upper)) || (fir < $signed(group_stage.lower));

  assign result_next.filtered = outlying ? total[23:8] : group_stage.phase;
  assign result_next.phase = group_stage.phase;
  assign result_next.linked = group_stage.linked;
  assign result_next.pass = group_stage.pass;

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
  assign out_phase = result_stage.filtered;
  assign out_pass = result_stage.pass;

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
