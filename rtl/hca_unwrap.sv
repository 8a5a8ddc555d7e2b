// Range unwrapping of the differential phase against a running reference.
module hca_unwrap (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            accept,
  input  logic            hold,
  input  logic            ray_end,
  input  hca_pkg::cfg_t   cfg [2],
  input  hca_pkg::slot_t  in_ctl,
  input  logic [11:0]     in_z,
  input  logic [9:0]      in_zdr,
  input  logic [7:0]      in_rho,
  input  logic [11:0]     in_phi,
  input  logic            in_dv,
  output hca_pkg::slot_t  out_ctl,
  output logic [11:0]     out_z,
  output logic [9:0]      out_zdr,
  output logic [7:0]      out_rho,
  output logic            out_dv,
  output logic [15:0]     out_phase,
  output logic            busy
);

  // Slots from the input slot to the output slot, for the depth bookkeeping.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1;
  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic [11:0] z;
    logic [9:0]  zdr;
    logic [7:0]  rho;
    logic        dv;
    logic [15:0] phase;
  } stage_t;

  // Each unit reads only its own fields of the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t      gate_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] reference;
  logic signed [12:0] difference;
  logic signed [3:0]  turns;
  logic signed [4:0]  turns_next;
  logic signed [15:0] unwrapped;
  logic               reference_load;
  stage_t             next;
  stage_t             stage;

  // UNWRAP
  // The result keeps the new phase in its low 12 bits, so only the turn count
  // above them is adjusted by one when the step crosses half a circle.
  assign gate_cfg = cfg[in_ctl.bank];
  assign difference = 13'(in_phi) - 13'(reference[11:0]);
  assign turns = reference[15:12];

  always_comb begin
    if (difference < -13'sd2048) begin
      turns_next = 5'(turns) + 5'sd1;
    end else if (difference >= 13'sd2048) begin
      turns_next = 5'(turns) - 5'sd1;
    end else begin
      turns_next = 5'(turns);
    end
  end

  always_comb begin
    if (in_ctl.index == 9'd0) begin
      unwrapped = {4'd0, in_phi};
    end else if (turns_next > 5'sd7) begin
      unwrapped = 16'sh7fff;
    end else if (turns_next < -5'sd8) begin
      unwrapped = 16'sh8000;
    end else begin
      unwrapped = {turns_next[3:0], in_phi};
    end
  end

  // REFERENCE
  // Only a gate that passes into the output slot moves the reference.
  assign reference_load = !hold && (accept || in_ctl.ended) && in_ctl.valid
    && ((in_ctl.index == 9'd0) || (in_rho >= gate_cfg.unwrap_rho));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (reference_load) begin
      reference <= unwrapped;
    end
  end

  // OUTPUT SLOT
  assign next.z = in_z;
  assign next.zdr = in_zdr;
  assign next.rho = in_rho;
  assign next.dv = in_dv;
  assign next.phase = unwrapped;

  hca_slot #(.WIDTH($bits(stage_t))) u_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (in_ctl),
    .up_data (next),
    .ctl     (out_ctl),
    .data    (stage)
  );

  assign out_z = stage.z;
  assign out_zdr = stage.zdr;
  assign out_rho = stage.rho;
  assign out_dv = stage.dv;
  assign out_phase = stage.phase;

  assign busy = out_ctl.valid;

endmodule
