// Slot counts of the forward pass.
package hca_fwd_pkg;

  // SLOTS PER UNIT
  // Each figure counts the slots from a unit's input slot to its output slot.
  localparam int MOMENTS_LATENCY = 12;
  localparam int UNWRAP_LATENCY = 1;
  localparam int TEXTURE_LATENCY = 4;
  localparam int FILTER_LATENCY = 13;
  localparam int KDP_CENTER = 5;
  localparam int KDP_LATENCY = 8;
  localparam int WRITE_LATENCY = 9;

  // ZPHI CONSTANTS
  // Cycles from the write of a ray's last record to zphi_valid.
  localparam int ZPHI_LATENCY = 4;

  // Slots from the head slot (0) to the write stage.
  function automatic int fwd_depth(input int iterations);
    return MOMENTS_LATENCY + UNWRAP_LATENCY + TEXTURE_LATENCY + FILTER_LATENCY * iterations
      + WRITE_LATENCY;
  endfunction

  // FIELDS CARRIED FROM THE TEXTURES TO THE WRITE STAGE
  typedef struct packed {
    logic [11:0] z;
    logic [9:0]  zdr;
    logic [7:0]  rho;
    logic        dv;
    logic [8:0]  tex_z;
    logic [8:0]  tex_phi;
  } gate_pass_t;

  // WINDOW TAPS
  // A tap belongs to the window when it holds a valid gate whose index is the
  // centre's plus the offset. The units evaluate this through link bits (see
  // successor) and check it against this form by assertion.
  function automatic logic in_window(
    input hca_pkg::slot_t tap,
    input hca_pkg::slot_t center,
    input int             offset
  );
    logic [9:0] tap_index;
    logic [9:0] center_index;
    tap_index = {1'b0, tap.index};
    center_index = {1'b0, center.index};
    if (offset >= 0) begin
      return tap.valid && (tap_index == center_index + 10'(offset));
    end
    return tap.valid && (tap_index + 10'(-offset) == center_index);
  endfunction

  // The gate in one slot follows the gate in the next slot down the pipeline.
  // A ray stands contiguously and slots move downstream together, so this
  // link, once set, travels with the gate and needs no further compare.
  function automatic logic successor(input hca_pkg::slot_t upper, input hca_pkg::slot_t lower);
    return upper.valid && lower.valid && ({1'b0, upper.index} == {1'b0, lower.index} + 10'd1);
  endfunction

endpackage
