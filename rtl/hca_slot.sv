// Forward pipeline slot that advances by ray.
module hca_slot #(
  parameter int WIDTH = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept,   // a gate enters the pipeline head this cycle
  input  logic              hold,     // write-stage hold, nothing moves
  input  logic              ray_end,  // the gate entering this cycle is its ray's last
  input  hca_pkg::slot_t    up_ctl,
  input  logic [WIDTH-1:0]  up_data,
  output hca_pkg::slot_t    ctl,
  output logic [WIDTH-1:0]  data
);

  logic           move;
  logic           up_move;
  hca_pkg::slot_t next_ctl;
  logic           gclk;

  // MOVE CONDITIONS
  // A gate of the ray still entering moves only with an accepted gate.
  assign move = !hold && (accept || !(ctl.valid && !ctl.ended));
  assign up_move = !hold && (accept || !(up_ctl.valid && !up_ctl.ended));

  always_comb begin
    next_ctl = hca_pkg::SLOT_EMPTY;
    if (up_move) begin
      next_ctl = up_ctl;
      next_ctl.ended = up_ctl.ended || ray_end;
    end
  end

  // REGISTERS
  hca_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ctl <= hca_pkg::SLOT_EMPTY;
    end else begin
      ctl <= next_ctl;
    end
  end

  always_ff @(posedge gclk) begin
    data <= up_data;
  end

endmodule
