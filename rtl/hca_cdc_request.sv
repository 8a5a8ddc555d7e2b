// Requesting half of a four-phase handshake between clock domains.
module hca_cdc_request (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,  // partner domain seen in reset
  input  logic start,
  input  logic ack,    // from the partner domain
  output logic req,
  output logic busy,
  output logic done
);

  logic ack_sync;
  logic req_q;

  hca_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // HANDSHAKE
  // The request may rise again only once the previous acknowledge has fallen.
  assign busy = req_q || ack_sync;
  assign done = req_q && ack_sync && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (clear || ack_sync) begin
      req_q <= 1'b0;
    end else if (start && !busy) begin
      req_q <= 1'b1;
    end
  end

  assign req = req_q;

endmodule
