// Formatter output: two-entry skid buffer and the registered stall of the backward pass.
module hca_fmt_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // CLASSIFIED GATES
  input  logic               class_valid,
  input  hca_pkg::out_t      class_gate,
  input  logic               class_last,
  input  logic               class_bank,
  output logic               adv,              // backward pass and classifier advance

  // FORMATTER PORT
  output logic               fmt_valid,
  input  logic               fmt_ready,
  output logic [79:0]        fmt_data,
  output logic               fmt_last,

  // RAY ACCOUNTING
  output logic               ray_done,
  output logic               ray_done_bank,
  output logic               busy
);

  typedef struct packed {
    logic          last;
    logic          bank;
    hca_pkg::out_t gate;
  } entry_t;

  // The head entry drives the port. adv is low while both entries are full,
  // so a record offered under adv always finds room.
  entry_t        incoming;
  entry_t        spare;
  entry_t        next_head;
  hca_pkg::out_t head_gate;
  logic          head_bank;
  logic          head_last;
  logic          head_valid;
  logic          spare_valid;
  logic          head_valid_next;
  logic          spare_valid_next;
  logic          push;
  logic          pop;
  logic          head_load;
  logic          spare_load;
  logic          head_clock;
  logic          spare_clock;

  assign incoming = '{last: class_last, bank: class_bank, gate: class_gate};
  assign push = adv && class_valid;
  assign pop = head_valid && fmt_ready;

  assign head_load = (pop && spare_valid) || (push && (!head_valid || pop));
  assign spare_load = push && head_valid && !pop;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || push;
      spare_valid_next = 1'b0;
    end else if (push) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      adv <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      adv <= !(head_valid_next && spare_valid_next);
    end
  end

  hca_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  hca_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  assign next_head = spare_valid ? spare : incoming;

  always_ff @(posedge head_clock) begin
    head_gate <= next_head.gate;
    head_bank <= next_head.bank;
  end

  // fmt_last is a control output, so it is reset.
  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_last <= 1'b0;
    end else begin
      head_last <= next_head.last;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare <= incoming;
  end

  assign fmt_valid = head_valid;
  assign fmt_data = head_gate;
  assign fmt_last = head_last;

  // RAY ACCOUNTING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_done <= 1'b0;
      ray_done_bank <= 1'b0;
    end else begin
      ray_done <= pop && head_last;
      ray_done_bank <= head_bank;
    end
  end

  assign busy = head_valid || spare_valid;

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && spare_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
