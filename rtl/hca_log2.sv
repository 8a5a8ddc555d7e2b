// Piecewise-linear base-2 logarithm in 1/256 octave with a 16-entry correction.
module hca_log2 #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] x,
  output logic [12:0]      log
);

  localparam int STAGES = $clog2(WIDTH);
  localparam int NORM_BITS = WIDTH + 8;

  logic [NORM_BITS-1:0] norm [STAGES+1];
  logic [STAGES-1:0]    zeros;
  logic [4:0]           msb;
  logic [7:0]           fraction;
  logic [4:0]           corr;
  logic [8:0]           mantissa;

  // NORMALIZE
  // Each stage shifts by a power of two when the top bits are all zero, so the
  // leading-zero count is found one bit at a time during the shift.
  assign norm[0] = {x, 8'd0};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int SHIFT = 1 << (STAGES - 1 - s);
    assign zeros[STAGES-1-s] = (norm[s][NORM_BITS-1 -: SHIFT] == '0);
    assign norm[s+1] = zeros[STAGES-1-s] ? (norm[s] << SHIFT) : norm[s];
  end

  assign msb = 5'(WIDTH - 1) - 5'(zeros);
  assign fraction = norm[STAGES][NORM_BITS-2 -: 8];

  // CORRECTION
  always_comb begin
    case (fraction[7:4])
      4'd0:    corr = 5'd3;
      4'd1:    corr = 5'd9;
      4'd2:    corr = 5'd14;
      4'd3:    corr = 5'd17;
      4'd4:    corr = 5'd20;
      4'd5:    corr = 5'd21;
      4'd6:    corr = 5'd22;
      4'd7:    corr = 5'd22;
      4'd8:    corr = 5'd21;
      4'd9:    corr = 5'd20;
      4'd10:   corr = 5'd18;
      4'd11:   corr = 5'd16;
      4'd12:   corr = 5'd13;
      4'd13:   corr = 5'd10;
      4'd14:   corr = 5'd6;
      default: corr = 5'd2;
    endcase
  end

  // RESULT
  assign mantissa = 9'(fraction) + 9'(corr);
  assign log = (x == '0) ? 13'd0 : ({msb, 8'd0} + 13'(mantissa));

endmodule
