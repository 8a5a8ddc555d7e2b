// Texture over five gates: mean absolute step from the centre gate.
module hca_texture #(
  parameter int WIDTH = 12,
  parameter int PASS_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,
  input  logic                   hold,
  input  logic                   ray_end,
  input  hca_pkg::slot_t         in_ctl,
  input  logic [WIDTH-1:0]       in_value,     // signed
  input  logic [PASS_WIDTH-1:0]  in_pass,
  output hca_pkg::slot_t         out_ctl,
  output logic [WIDTH-1:0]       out_value,
  output logic [8:0]             out_texture,
  output logic [PASS_WIDTH-1:0]  out_pass,
  output logic                   busy
);

  // Slots from the input slot to the output slot, for the depth bookkeeping.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */
  localparam int OFFSET [4] = '{2, 1, -1, -2};

  typedef struct packed {
    logic [WIDTH-1:0]      value;
    logic                  linked;   // the next slot down holds the previous gate
    logic [PASS_WIDTH-1:0] pass;
  } delay_t;

  typedef struct packed {
    logic [WIDTH-1:0]          value;
    logic                      linked;
    logic [PASS_WIDTH-1:0]     pass;
    logic [3:0][WIDTH:0]       step;     // signed, zero outside the window
  } difference_t;

  typedef struct packed {
    logic [WIDTH-1:0]      value;
    logic [PASS_WIDTH-1:0] pass;
    logic [8:0]            texture;
  } result_t;

  hca_pkg::slot_t ahead_ctl;
  hca_pkg::slot_t center_ctl;
  hca_pkg::slot_t difference_ctl;
  delay_t         in_delay;
  delay_t         center_up;
  delay_t         ahead;
  delay_t         center;
  logic [3:0]     link;
  difference_t    difference_next;
  difference_t    difference;
  result_t        result_next;
  result_t        result;

  // WINDOW
  assign link[0] = hca_fwd_pkg::successor(in_ctl, ahead_ctl);
  assign link[1] = ahead_ctl.valid && ahead.linked;
  assign link[2] = center_ctl.valid && center.linked;
  assign link[3] = difference_ctl.valid && difference.linked;

  assign in_delay.value = in_value;
  assign in_delay.linked = link[0];
  assign in_delay.pass = in_pass;
  assign center_up.value = ahead.value;
  assign center_up.linked = link[1];
  assign center_up.pass = ahead.pass;

  hca_slot #(.WIDTH($bits(delay_t))) u_ahead (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (in_ctl),
    .up_data (in_delay),
    .ctl     (ahead_ctl),
    .data    (ahead)
  );

  hca_slot #(.WIDTH($bits(delay_t))) u_center (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (ahead_ctl),
    .up_data (center_up),
    .ctl     (center_ctl),
    .data    (center)
  );

  // STEPS FROM THE CENTRE
  // A tap is in the window when every link between it and the centre is set.
  hca_pkg::slot_t     tap_ctl [4];
  logic [WIDTH-1:0]   tap_value [4];
  logic [3:0]         tap_in;

  assign tap_ctl[0] = in_ctl;
  assign tap_ctl[1] = ahead_ctl;
  assign tap_ctl[2] = difference_ctl;
  assign tap_ctl[3] = out_ctl;
  assign tap_value[0] = in_value;
  assign tap_value[1] = ahead.value;
  assign tap_value[2] = difference.value;
  assign tap_value[3] = result.value;

  assign tap_in[0] = link[1] && link[0];
  assign tap_in[1] = link[1];
  assign tap_in[2] = link[2];
  assign tap_in[3] = link[2] && link[3];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    assign difference_next.step[t] = tap_in[t]
      ? (WIDTH+1)'($signed(tap_value[t])) - (WIDTH+1)'($signed(center.value))
      : '0;

    window: assert property (@(posedge clk) disable iff (!center_ctl.valid)
      tap_in[t] == hca_fwd_pkg::in_window(tap_ctl[t], center_ctl, OFFSET[t]));
  end

  assign difference_next.value = center.value;
  assign difference_next.linked = link[2];
  assign difference_next.pass = center.pass;

  hca_slot #(.WIDTH($bits(difference_t))) u_difference (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (center_ctl),
    .up_data (difference_next),
    .ctl     (difference_ctl),
    .data    (difference)
  );

  // SUM OF MAGNITUDES
  // Magnitudes are summed on 11 bits with the ones-complement correction
  // added separately; any larger step saturates the result anyway.
  logic [3:0]        negative;
  logic [3:0]        oversize;
  logic [3:0][10:0]  magnitude;
  logic [13:0]       total;

  for (genvar t = 0; t < 4; t++) begin : g_magnitude
    assign negative[t] = difference.step[t][WIDTH];
    assign oversize[t] = difference.step[t][WIDTH:11] != {(WIDTH-10){negative[t]}};
    assign magnitude[t] = difference.step[t][10:0] ^ {11{negative[t]}};
  end

  assign total = 14'(magnitude[0]) + 14'(magnitude[1]) + 14'(magnitude[2]) + 14'(magnitude[3])
    + 14'(negative[0]) + 14'(negative[1]) + 14'(negative[2]) + 14'(negative[3]);

  assign result_next.value = difference.value;
  assign result_next.pass = difference.pass;
  assign result_next.texture = ((|oversize) || (total >= 14'd2048)) ? 9'd511 : total[10:2];

  hca_slot #(.WIDTH($bits(result_t))) u_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (difference_ctl),
    .up_data (result_next),
    .ctl     (out_ctl),
    .data    (result)
  );

  assign out_value = result.value;
  assign out_pass = result.pass;
  assign out_texture = result.texture;

  assign busy = ahead_ctl.valid || center_ctl.valid || difference_ctl.valid || out_ctl.valid;

endmodule
