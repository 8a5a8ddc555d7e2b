// Vectoring CORDIC on the normalized covariance, two iterations a slot.
module hca_cordic #(
  parameter int PASS_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,
  input  logic                   hold,
  input  logic                   ray_end,
  input  hca_pkg::slot_t         in_ctl,
  input  logic signed [23:0]     in_real,
  input  logic signed [23:0]     in_imag,
  input  logic [PASS_WIDTH-1:0]  in_pass,
  output hca_pkg::slot_t         out_ctl,
  output logic signed [17:0]     out_x,
  output logic [15:0]            out_z,
  output logic [3:0]             out_shift,
  output logic [PASS_WIDTH-1:0]  out_pass,
  output logic                   busy
);

  localparam int ITERATIONS = 16;
  localparam int ITERATION_SLOTS = ITERATIONS / 2;
  localparam int LATENCY = ITERATION_SLOTS + 1;

  localparam logic [15:0] ATAN [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81, 16'd41, 16'd20,
    16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [15:0]        z;
  } vector_t;

  typedef struct packed {
    vector_t               vector;
    logic [3:0]            shift;
    logic [PASS_WIDTH-1:0] pass;
  } stage_t;

  typedef struct packed {
    logic signed [17:0]    x;
    logic [15:0]           z;
    logic [3:0]            shift;
    logic [PASS_WIDTH-1:0] pass;
  } last_t;

  // Both directions share one adder: the operand is inverted and the carry
  // set for a subtraction.
  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t     r;
    logic        negative;
    logic [17:0] x_step;
    logic [17:0] y_step;
    negative = v.y[17];
    x_step = v.y >>> i;
    y_step = v.x >>> i;
    r.x = v.x + (x_step ^ {18{negative}}) + 18'(negative);
    r.y = v.y + (y_step ^ {18{!negative}}) + 18'(!negative);
    r.z = v.z + (negative ? -ATAN[i] : ATAN[i]);
    return r;
  endfunction

  hca_pkg::slot_t ctl [LATENCY+1];
  logic [LATENCY-1:0] valid;

  assign ctl[0] = in_ctl;

  // NORMALIZATION AND PRE-ROTATION
  // The magnitude of -2^23 is 2^23, which the unsigned 24-bit negation gives.
  logic [23:0]        magnitude_real;
  logic [23:0]        magnitude_imag;
  logic [23:0]        magnitude_bits;
  logic [3:0]         shift;
  logic signed [17:0] normal_real;
  logic signed [17:0] normal_imag;
  stage_t             stage [ITERATION_SLOTS];
  stage_t             rotate_next;

  assign magnitude_real = in_real[23] ? -in_real : in_real;
  assign magnitude_imag = in_imag[23] ? -in_imag : in_imag;
  assign magnitude_bits = magnitude_real | magnitude_imag;

  always_comb begin
    shift = 4'd0;
    for (int b = 15; b < 24; b++) begin
      if (magnitude_bits[b]) begin
        shift = 4'(b - 14);
      end
    end
  end

  // The shifted values lie in [-2^15, 2^15) by the choice of shift.
  assign normal_real = 18'(in_real >>> shift);
  assign normal_imag = 18'(in_imag >>> shift);

  always_comb begin
    if (normal_real[17]) begin
      rotate_next.vector.x = -normal_real;
      rotate_next.vector.y = -normal_imag;
      rotate_next.vector.z = 16'h8000;
    end else begin
      rotate_next.vector.x = normal_real;
      rotate_next.vector.y = normal_imag;
      rotate_next.vector.z = 16'h0000;
    end
  end

  assign rotate_next.shift = shift;
  assign rotate_next.pass = in_pass;

  hca_slot #(.WIDTH($bits(stage_t))) u_rotate_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (ctl[0]),
    .up_data (rotate_next),
    .ctl     (ctl[1]),
    .data    (stage[0])
  );

  // ITERATION SLOTS
  for (genvar s = 0; s < ITERATION_SLOTS - 1; s++) begin : g_stage
    stage_t next;

    assign next.vector = rotate(rotate(stage[s].vector, 2 * s), 2 * s + 1);
    assign next.shift = stage[s].shift;
    assign next.pass = stage[s].pass;

    hca_slot #(.WIDTH($bits(stage_t))) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .accept  (accept),
      .hold    (hold),
      .ray_end (ray_end),
      .up_ctl  (ctl[s+1]),
      .up_data (next),
      .ctl     (ctl[s+2]),
      .data    (stage[s+1])
    );
  end

  // LAST SLOT
  // The final y is not needed, only x and z leave the unit.
  /* verilator lint_off UNUSEDSIGNAL */
  vector_t last_vector;
  /* verilator lint_on UNUSEDSIGNAL */
  last_t   last_next;
  last_t   last;

  assign last_vector = rotate(rotate(stage[ITERATION_SLOTS-1].vector, ITERATIONS - 2), ITERATIONS - 1);
  assign last_next.x = last_vector.x;
  assign last_next.z = last_vector.z;
  assign last_next.shift = stage[ITERATION_SLOTS-1].shift;
  assign last_next.pass = stage[ITERATION_SLOTS-1].pass;

  hca_slot #(.WIDTH($bits(last_t))) u_last (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (ctl[LATENCY-1]),
    .up_data (last_next),
    .ctl     (ctl[LATENCY]),
    .data    (last)
  );

  assign out_ctl = ctl[LATENCY];
  assign out_x = last.x;
  assign out_z = last.z;
  assign out_shift = last.shift;
  assign out_pass = last.pass;

  for (genvar s = 0; s < LATENCY; s++) begin : g_busy
    assign valid[s] = ctl[s+1].valid;
  end

  assign busy = |valid;

endmodule
