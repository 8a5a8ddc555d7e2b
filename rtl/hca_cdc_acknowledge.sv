// Acknowledging half of a four-phase handshake between clock domains.
module hca_cdc_acknowledge (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,     // partner domain seen in reset
  input  logic req,       // from the partner domain
  input  logic respond,
  output logic ack,
  output logic requested,
  output logic pending
);

  logic req_sync;
  logic ack_q;

  hca_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // HANDSHAKE
  assign requested = req_sync && !clear;
  assign pending = req_sync && !ack_q && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (clear || !req_sync) begin
      ack_q <= 1'b0;
    end else if (respond) begin
      ack_q <= 1'b1;
    end
  end

  assign ack = ack_q;

endmodule
