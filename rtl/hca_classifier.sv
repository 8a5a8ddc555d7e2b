// Fuzzy classifier: feature quantization, membership tables, class sums and argmax.
module hca_classifier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  hca_pkg::cfg_t      cfg [2],
  input  logic               adv,

  // CORRECTED GATES
  input  logic               corr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hca_pkg::out_t      corr_gate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]         corr_tex_z,
  input  logic [8:0]         corr_tex_phi,
  input  logic               corr_dv,
  input  logic               corr_last,
  input  logic               corr_bank,

  // HOST TABLE ACCESS
  input  logic               table_req,
  input  logic               table_we,
  input  logic [1:0]         table_sel,
  input  logic [8:0]         table_word,
  input  logic [31:0]        table_wdata,
  output logic               table_ack,
  output logic [31:0]        table_rdata,

  // CLASSIFIED GATES
  output logic               class_valid,
  output hca_pkg::out_t      class_gate,
  output logic               class_last,
  output logic               class_bank,
  output logic               busy
);

  // Stages from the gate input to the output register.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 6;
  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic [8:0]  index;
    logic        last;
    logic        bank;
    logic [1:0]  ray;
    logic        corrected;
    logic        uncorrectable;
    logic        rain;
    logic        dv;
    logic [11:0] pia;
    logic [11:0] kdp;
    logic [7:0]  rho;
    logic [9:0]  zdr;
    logic [11:0] z;
  } pass_t;

  // Weighted memberships of one class in one table. The eight partial
  // product rows are reduced by carry-save steps, so only the final addition
  // has a carry chain.
  function automatic logic [8:0] weighted_pair(
    input logic [3:0] weight0,
    input logic [3:0] membership0,
    input logic [3:0] weight1,
    input logic [3:0] membership1
  );
    logic [8:0] row [8];
    logic [8:0] sum;
    logic [8:0] carry;
    int         count;
    int         next;
    for (int i = 0; i < 4; i++) begin
      row[i] = 9'({4{weight0[i]}} & membership0) << i;
      row[4 + i] = 9'({4{weight1[i]}} & membership1) << i;
    end
    count = 8;
    while (count > 2) begin
      next = 0;
      for (int j = 0; j + 2 < count; j += 3) begin
        sum = row[j] ^ row[j + 1] ^ row[j + 2];
        carry = ((row[j] & row[j + 1]) | (row[j] & row[j + 2]) | (row[j + 1] & row[j + 2])) << 1;
        row[next] = sum;
        row[next + 1] = carry;
        next += 2;
      end
      for (int j = (count / 3) * 3; j < count; j++) begin
        row[next] = row[j];
        next++;
      end
      count = next;
    end
    return row[0] + row[1];
  endfunction

  // QUANTIZATION
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t      in_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] feature [6];
  logic [7:0]         quantized [6];
  pass_t              in_pass;

  assign in_cfg = cfg[corr_bank];
  assign feature[0] = 17'($signed(corr_gate.z));
  assign feature[1] = 17'($signed(corr_gate.zdr));
  assign feature[2] = $signed({9'd0, corr_gate.rho});
  assign feature[3] = 17'($signed(corr_gate.kdp));
  assign feature[4] = $signed({8'd0, corr_tex_z});
  assign feature[5] = $signed({8'd0, corr_tex_phi});

  for (genvar f = 0; f < 6; f++) begin : g_quant
    logic signed [16:0] difference;
    logic signed [16:0] scaled;

    assign difference = feature[f] - 17'($signed(in_cfg.quant_offset[f]));
    assign scaled = difference >>> in_cfg.quant_shift[f];
    assign quantized[f] = scaled[16] ? 8'd0 : ((scaled[15:8] != '0) ? 8'hff : scaled[7:0]);
  end

  always_comb begin
    in_pass.index = corr_gate.index;
    in_pass.last = corr_last;
    in_pass.bank = corr_bank;
    in_pass.ray = corr_gate.ray;
    in_pass.corrected = corr_gate.corrected;
    in_pass.uncorrectable = corr_gate.uncorrectable;
    in_pass.rain = corr_gate.rain;
    in_pass.dv = corr_dv;
    in_pass.pia = corr_gate.pia;
    in_pass.kdp = corr_gate.kdp;
    in_pass.rho = corr_gate.rho;
    in_pass.zdr = corr_gate.zdr;
    in_pass.z = corr_gate.z;
  end

  // TABLE ADDRESS STAGE
  // Port 0 also carries the host's table access, which comes only while the
  // unit is stopped and idle.
  logic        address_valid;
  logic        address_host;
  logic        address_host_read;
  logic [1:0]  address_sel;
  pass_t       address_pass;
  logic        address_pass_clock;
  logic        address_clock;
  logic        wdata_clock;
  logic [8:0]  fresh_addr0 [3];
  logic [7:0]  fresh_addr1 [3];
  logic [2:0]  fresh_csb0;
  logic [2:0]  fresh_csb1;
  logic [2:0]  fresh_web0;
  logic [31:0] table_din;
  logic        fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_host <= 1'b0;
      address_host_read <= 1'b0;
      address_sel <= '0;
    end else begin
      address_host <= table_req;
      if (adv) begin
        address_valid <= corr_valid;
      end
      if (table_req) begin
        address_host_read <= !table_we;
        address_sel <= table_sel;
      end
    end
  end

  hca_clock_gate u_address_pass_gate (
    .clk     (clk),
    .enable  (adv && corr_valid),
    .scan_en (scan_en),
    .gclk    (address_pass_clock)
  );

  always_ff @(posedge address_pass_clock) begin
    address_pass <= in_pass;
  end

  hca_clock_gate u_address_gate (
    .clk     (clk),
    .enable  ((adv && corr_valid) || table_req),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  hca_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (table_req && table_we),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    table_din <= table_wdata;
  end

  // The selects and write enables are cleared synchronously and take no
  // asynchronous reset, like every SRAM pin register.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < 3; t++) begin : g_address
    logic [8:0] addr0_q;
    logic [7:0] addr1_q;

    always_ff @(posedge address_clock) begin
      addr0_q <= table_req ? table_word : {1'b0, quantized[2*t]};
      addr1_q <= quantized[2*t+1];
    end

    assign fresh_addr0[t] = addr0_q;
    assign fresh_addr1[t] = addr1_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh_csb0[t] <= 1'b1;
        fresh_csb1[t] <= 1'b1;
        fresh_web0[t] <= 1'b1;
      end else if (table_req) begin
        fresh_csb0[t] <= (table_sel != 2'(t));
        fresh_csb1[t] <= 1'b1;
        fresh_web0[t] <= !(table_we && (table_sel == 2'(t)));
      end else if (adv) begin
        fresh_csb0[t] <= !corr_valid;
        fresh_csb1[t] <= !corr_valid;
        fresh_web0[t] <= 1'b1;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // MACRO STAGE
  // Under a stall the pins present the read that the macros latched last, so
  // it is repeated and still captured on the first rising edge after it.
  logic        macro_valid;
  logic        macro_host;
  logic        macro_host_read;
  logic [1:0]  macro_sel;
  pass_t       macro_pass;
  logic        macro_clock;
  logic [8:0]  held_addr0 [3];
  logic [7:0]  held_addr1 [3];
  logic [2:0]  held_csb0;
  logic [2:0]  held_csb1;
  logic [8:0]  pin_addr0 [3];
  logic [7:0]  pin_addr1 [3];
  logic [2:0]  pin_csb0;
  logic [2:0]  pin_csb1;
  logic [31:0] dout0 [3];
  logic [31:0] dout1 [3];

  assign fresh = adv || address_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_host <= 1'b0;
      macro_host_read <= 1'b0;
      macro_sel <= '0;
    end else begin
      macro_host <= address_host;
      if (adv) begin
        macro_valid <= address_valid;
      end
      if (address_host) begin
        macro_host_read <= address_host_read;
        macro_sel <= address_sel;
      end
    end
  end

  hca_clock_gate u_macro_gate (
    .clk     (clk),
    .enable  (adv && address_valid),
    .scan_en (scan_en),
    .gclk    (macro_clock)
  );

  always_ff @(posedge macro_clock) begin
    macro_pass <= address_pass;
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < 3; t++) begin : g_pin
    assign pin_addr0[t] = fresh ? fresh_addr0[t] : held_addr0[t];
    assign pin_addr1[t] = fresh ? fresh_addr1[t] : held_addr1[t];
    assign pin_csb0[t] = fresh ? fresh_csb0[t] : held_csb0[t];
    assign pin_csb1[t] = fresh ? fresh_csb1[t] : held_csb1[t];

    always_ff @(posedge clk) begin
      held_addr0[t] <= pin_addr0[t];
      held_addr1[t] <= pin_addr1[t];
      held_csb0[t] <= !rst_n || pin_csb0[t];
      held_csb1[t] <= !rst_n || pin_csb1[t];
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // The flow finds the macros by these instance names.
  hca_sram #(.USE_PORT1(1'b1)) u_table0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (pin_csb0[0]),
    .web0    (fresh_web0[0]),
    .wmask0  (4'hf),
    .addr0   (pin_addr0[0]),
    .din0    (table_din),
    .dout0   (dout0[0]),
    .csb1    (pin_csb1[0]),
    .addr1   ({1'b1, pin_addr1[0]}),
    .dout1   (dout1[0])
  );

  hca_sram #(.USE_PORT1(1'b1)) u_table1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (pin_csb0[1]),
    .web0    (fresh_web0[1]),
    .wmask0  (4'hf),
    .addr0   (pin_addr0[1]),
    .din0    (table_din),
    .dout0   (dout0[1]),
    .csb1    (pin_csb1[1]),
    .addr1   ({1'b1, pin_addr1[1]}),
    .dout1   (dout1[1])
  );

  hca_sram #(.USE_PORT1(1'b1)) u_table2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (pin_csb0[2]),
    .web0    (fresh_web0[2]),
    .wmask0  (4'hf),
    .addr0   (pin_addr0[2]),
    .din0    (table_din),
    .dout0   (dout0[2]),
    .csb1    (pin_csb1[2]),
    .addr1   ({1'b1, pin_addr1[2]}),
    .dout1   (dout1[2])
  );

  // CAPTURE
  logic        capture_valid;
  logic [1:0]  capture_sel;
  pass_t       capture_pass;
  logic        capture_clock;
  logic [31:0] capture0 [3];
  logic [31:0] capture1 [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_sel <= '0;
      table_ack <= 1'b0;
    end else begin
      table_ack <= macro_host;
      if (adv) begin
        capture_valid <= macro_valid;
      end
      if (macro_host) begin
        capture_sel <= macro_sel;
      end
    end
  end

  hca_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (adv && macro_valid),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_pass <= macro_pass;
  end

  for (genvar t = 0; t < 3; t++) begin : g_capture
    logic        capture0_clock;
    logic        capture1_clock;
    logic [31:0] capture0_q;
    logic [31:0] capture1_q;

    hca_clock_gate u_capture0_gate (
      .clk     (clk),
      .enable  ((adv && macro_valid) || (macro_host && macro_host_read && (macro_sel == 2'(t)))),
      .scan_en (scan_en),
      .gclk    (capture0_clock)
    );

    hca_clock_gate u_capture1_gate (
      .clk     (clk),
      .enable  (adv && macro_valid),
      .scan_en (scan_en),
      .gclk    (capture1_clock)
    );

    always_ff @(posedge capture0_clock) begin
      capture0_q <= dout0[t];
    end

    always_ff @(posedge capture1_clock) begin
      capture1_q <= dout1[t];
    end

    assign capture0[t] = capture0_q;
    assign capture1[t] = capture1_q;
  end

  assign table_rdata = capture0[capture_sel];

  // WEIGHTED PAIRS
  // The two features of one table are weighted and summed per class.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t capture_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          pair_valid;
  pass_t         pair_pass;
  logic [8:0]    pair_sum [3][8];
  logic          pair_clock;

  assign capture_cfg = cfg[capture_pass.bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (adv) begin
      pair_valid <= capture_valid;
    end
  end

  hca_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (adv && capture_valid),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_pass <= capture_pass;
    for (int t = 0; t < 3; t++) begin
      for (int c = 0; c < 8; c++) begin
        pair_sum[t][c] <= weighted_pair(capture_cfg.weight[2*t][4*c +: 4], capture0[t][4*c +: 4],
          capture_cfg.weight[2*t+1][4*c +: 4], capture1[t][4*c +: 4]);
      end
    end
  end

  // CLASS SUMS
  logic        sums_valid;
  pass_t       sums_pass;
  logic [7:0][10:0] class_sum;
  logic        sums_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else if (adv) begin
      sums_valid <= pair_valid;
    end
  end

  hca_clock_gate u_sums_gate (
    .clk     (clk),
    .enable  (adv && pair_valid),
    .scan_en (scan_en),
    .gclk    (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    sums_pass <= pair_pass;
    for (int c = 0; c < 8; c++) begin
      class_sum[c] <= 11'(pair_sum[0][c]) + 11'(pair_sum[1][c]) + 11'(pair_sum[2][c]);
    end
  end

  // ARGMAX AND UNKNOWN CLASS
  // A tree of three compare steps; the left (lower) class wins a tie.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t sums_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]   round1_sum [4];
  logic [2:0]    round1_class [4];
  logic [10:0]   round2_sum [2];
  logic [2:0]    round2_class [2];
  logic [10:0]   best_sum;
  logic [2:0]    best;
  logic          force_unknown;
  hca_pkg::out_t class_next;
  logic          class_clock;

  assign sums_cfg = cfg[sums_pass.bank];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (class_sum[2*k] >= class_sum[2*k+1]) begin
        round1_sum[k] = class_sum[2*k];
        round1_class[k] = 3'(2*k);
      end else begin
        round1_sum[k] = class_sum[2*k+1];
        round1_class[k] = 3'(2*k+1);
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (round1_sum[2*k] >= round1_sum[2*k+1]) begin
        round2_sum[k] = round1_sum[2*k];
        round2_class[k] = round1_class[2*k];
      end else begin
        round2_sum[k] = round1_sum[2*k+1];
        round2_class[k] = round1_class[2*k+1];
      end
    end
    if (round2_sum[0] >= round2_sum[1]) begin
      best_sum = round2_sum[0];
      best = round2_class[0];
    end else begin
      best_sum = round2_sum[1];
      best = round2_class[1];
    end
  end

  assign force_unknown = !sums_pass.dv;

  always_comb begin
    class_next.ray = sums_pass.ray;
    class_next.rain = sums_pass.rain;
    class_next.uncorrectable = sums_pass.uncorrectable;
    class_next.corrected = sums_pass.corrected;
    class_next.confidence = best_sum[10:3];
    class_next.pia = sums_pass.pia;
    class_next.kdp = sums_pass.kdp;
    class_next.rho = sums_pass.rho;
    class_next.zdr = sums_pass.zdr;
    class_next.z = sums_pass.z;
    class_next.index = sums_pass.index;
    class_next.class_code = (force_unknown || (best_sum < sums_cfg.unknown_min)) ? hca_pkg::CLASS_UNKNOWN
      : {1'b0, best};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else if (adv) begin
      class_valid <= sums_valid;
    end
  end

  hca_clock_gate u_class_gate (
    .clk     (clk),
    .enable  (adv && sums_valid),
    .scan_en (scan_en),
    .gclk    (class_clock)
  );

  always_ff @(posedge class_clock) begin
    class_gate <= class_next;
    class_last <= sums_pass.last;
    class_bank <= sums_pass.bank;
  end

  assign busy = address_valid || macro_valid || capture_valid || pair_valid || sums_valid || class_valid;

  // CHECKS
  host_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !table_req || (adv && !corr_valid && !address_valid && !macro_valid));

endmodule
