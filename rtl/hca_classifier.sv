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
  logic [7:0]         quant [6];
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
    assign quant[f] = scaled[16] ? 8'd0 : ((scaled[15:8] != '0) ? 8'hff : scaled[7:0]);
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
  logic        q_valid;
  logic        q_host;
  logic        q_host_read;
  logic [1:0]  q_sel;
  pass_t       q_pass;
  logic        q_clock;
  logic        address_clock;
  logic        wdata_clock;
  logic [8:0]  q_addr0 [3];
  logic [7:0]  q_addr1 [3];
  logic [2:0]  q_csb0;
  logic [2:0]  q_csb1;
  logic [2:0]  q_web0;
  logic [31:0] q_wdata;
  logic        fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_host <= 1'b0;
      q_host_read <= 1'b0;
      q_sel <= '0;
    end else begin
      q_host <= table_req;
      if (adv) begin
        q_valid <= corr_valid;
      end
      if (table_req) begin
        q_host_read <= !table_we;
        q_sel <= table_sel;
      end
    end
  end

  hca_clock_gate u_q_gate (
    .clk     (clk),
    .enable  (adv && corr_valid),
    .scan_en (scan_en),
    .gclk    (q_clock)
  );

  always_ff @(posedge q_clock) begin
    q_pass <= in_pass;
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
    q_wdata <= table_wdata;
  end

  // The selects and write enables are cleared synchronously and take no
  // asynchronous reset, like every SRAM pin register.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < 3; t++) begin : g_address
    logic [8:0] addr0_q;
    logic [7:0] addr1_q;

    always_ff @(posedge address_clock) begin
      addr0_q <= table_req ? table_word : {1'b0, quant[2*t]};
      addr1_q <= quant[2*t+1];
    end

    assign q_addr0[t] = addr0_q;
    assign q_addr1[t] = addr1_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q_csb0[t] <= 1'b1;
        q_csb1[t] <= 1'b1;
        q_web0[t] <= 1'b1;
      end else if (table_req) begin
        q_csb0[t] <= (table_sel != 2'(t));
        q_csb1[t] <= 1'b1;
        q_web0[t] <= !(table_we && (table_sel == 2'(t)));
      end else if (adv) begin
        q_csb0[t] <= !corr_valid;
        q_csb1[t] <= !corr_valid;
        q_web0[t] <= 1'b1;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // MACRO STAGE
  // Under a stall the pins present the read that the macros latched last, so
  // it is repeated and still captured on the first rising edge after it.
  logic        m_valid;
  logic        m_host;
  logic        m_host_read;
  logic [1:0]  m_sel;
  pass_t       m_pass;
  logic        m_clock;
  logic [8:0]  m_addr0 [3];
  logic [7:0]  m_addr1 [3];
  logic [2:0]  m_csb0;
  logic [2:0]  m_csb1;
  logic [8:0]  pin_addr0 [3];
  logic [7:0]  pin_addr1 [3];
  logic [2:0]  pin_csb0;
  logic [2:0]  pin_csb1;
  logic [31:0] dout0 [3];
  logic [31:0] dout1 [3];

  assign fresh = adv || q_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_host <= 1'b0;
      m_host_read <= 1'b0;
      m_sel <= '0;
    end else begin
      m_host <= q_host;
      if (adv) begin
        m_valid <= q_valid;
      end
      if (q_host) begin
        m_host_read <= q_host_read;
        m_sel <= q_sel;
      end
    end
  end

  hca_clock_gate u_m_gate (
    .clk     (clk),
    .enable  (adv && q_valid),
    .scan_en (scan_en),
    .gclk    (m_clock)
  );

  always_ff @(posedge m_clock) begin
    m_pass <= q_pass;
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < 3; t++) begin : g_pin
    assign pin_addr0[t] = fresh ? q_addr0[t] : m_addr0[t];
    assign pin_addr1[t] = fresh ? q_addr1[t] : m_addr1[t];
    assign pin_csb0[t] = fresh ? q_csb0[t] : m_csb0[t];
    assign pin_csb1[t] = fresh ? q_csb1[t] : m_csb1[t];

    always_ff @(posedge clk) begin
      m_addr0[t] <= pin_addr0[t];
      m_addr1[t] <= pin_addr1[t];
      m_csb0[t] <= !rst_n || pin_csb0[t];
      m_csb1[t] <= !rst_n || pin_csb1[t];
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // The flow finds the macros by these instance names.
  hca_sram #(.USE_PORT1(1'b1)) u_table0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (pin_csb0[0]),
    .web0    (q_web0[0]),
    .wmask0  (4'hf),
    .addr0   (pin_addr0[0]),
    .din0    (q_wdata),
    .dout0   (dout0[0]),
    .csb1    (pin_csb1[0]),
    .addr1   ({1'b1, pin_addr1[0]}),
    .dout1   (dout1[0])
  );

  hca_sram #(.USE_PORT1(1'b1)) u_table1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (pin_csb0[1]),
    .web0    (q_web0[1]),
    .wmask0  (4'hf),
    .addr0   (pin_addr0[1]),
    .din0    (q_wdata),
    .dout0   (dout0[1]),
    .csb1    (pin_csb1[1]),
    .addr1   ({1'b1, pin_addr1[1]}),
    .dout1   (dout1[1])
  );

  hca_sram #(.USE_PORT1(1'b1)) u_table2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (pin_csb0[2]),
    .web0    (q_web0[2]),
    .wmask0  (4'hf),
    .addr0   (pin_addr0[2]),
    .din0    (q_wdata),
    .dout0   (dout0[2]),
    .csb1    (pin_csb1[2]),
    .addr1   ({1'b1, pin_addr1[2]}),
    .dout1   (dout1[2])
  );

  // CAPTURE
  logic        c_valid;
  logic [1:0]  c_sel;
  pass_t       c_pass;
  logic        c_clock;
  logic [31:0] capture0 [3];
  logic [31:0] capture1 [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_sel <= '0;
      table_ack <= 1'b0;
    end else begin
      table_ack <= m_host;
      if (adv) begin
        c_valid <= m_valid;
      end
      if (m_host) begin
        c_sel <= m_sel;
      end
    end
  end

  hca_clock_gate u_c_gate (
    .clk     (clk),
    .enable  (adv && m_valid),
    .scan_en (scan_en),
    .gclk    (c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_pass <= m_pass;
  end

  for (genvar t = 0; t < 3; t++) begin : g_capture
    logic        capture0_clock;
    logic        capture1_clock;
    logic [31:0] capture0_q;
    logic [31:0] capture1_q;

    hca_clock_gate u_capture0_gate (
      .clk     (clk),
      .enable  ((adv && m_valid) || (m_host && m_host_read && (m_sel == 2'(t)))),
      .scan_en (scan_en),
      .gclk    (capture0_clock)
    );

    hca_clock_gate u_capture1_gate (
      .clk     (clk),
      .enable  (adv && m_valid),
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

  assign table_rdata = capture0[c_sel];

  // WEIGHTED PAIRS
  // The two features of one table are weighted and summed per class.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t c_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          p_valid;
  pass_t         p_pass;
  logic [8:0]    p_pair [3][8];
  logic          p_clock;

  assign c_cfg = cfg[c_pass.bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (adv) begin
      p_valid <= c_valid;
    end
  end

  hca_clock_gate u_p_gate (
    .clk     (clk),
    .enable  (adv && c_valid),
    .scan_en (scan_en),
    .gclk    (p_clock)
  );

  always_ff @(posedge p_clock) begin
    p_pass <= c_pass;
    for (int t = 0; t < 3; t++) begin
      for (int c = 0; c < 8; c++) begin
        p_pair[t][c] <= weighted_pair(c_cfg.weight[2*t][4*c +: 4], capture0[t][4*c +: 4],
          c_cfg.weight[2*t+1][4*c +: 4], capture1[t][4*c +: 4]);
      end
    end
  end

  // CLASS SUMS
  logic        s_valid;
  pass_t       s_pass;
  logic [10:0] s_sum [8];
  logic        s_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else if (adv) begin
      s_valid <= p_valid;
    end
  end

  hca_clock_gate u_s_gate (
    .clk     (clk),
    .enable  (adv && p_valid),
    .scan_en (scan_en),
    .gclk    (s_clock)
  );

  always_ff @(posedge s_clock) begin
    s_pass <= p_pass;
    for (int c = 0; c < 8; c++) begin
      s_sum[c] <= 11'(p_pair[0][c]) + 11'(p_pair[1][c]) + 11'(p_pair[2][c]);
    end
  end

  // ARGMAX AND UNKNOWN CLASS
  // A tree of three compare steps; the left (lower) class wins a tie.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t s_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]   round1_sum [4];
  logic [2:0]    round1_class [4];
  logic [10:0]   round2_sum [2];
  logic [2:0]    round2_class [2];
  logic [10:0]   best_sum;
  logic [2:0]    best;
  logic          force_unknown;
  hca_pkg::out_t class_next;
  logic          o_clock;

  assign s_cfg = cfg[s_pass.bank];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (s_sum[2*k] >= s_sum[2*k+1]) begin
        round1_sum[k] = s_sum[2*k];
        round1_class[k] = 3'(2*k);
      end else begin
        round1_sum[k] = s_sum[2*k+1];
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

  assign force_unknown = !s_pass.dv;

  always_comb begin
    class_next.ray = s_pass.ray;
    class_next.rain = s_pass.rain;
    class_next.uncorrectable = s_pass.uncorrectable;
    class_next.corrected = s_pass.corrected;
    class_next.confidence = best_sum[10:3];
    class_next.pia = s_pass.pia;
    class_next.kdp = s_pass.kdp;
    class_next.rho = s_pass.rho;
    class_next.zdr = s_pass.zdr;
    class_next.z = s_pass.z;
    class_next.index = s_pass.index;
    class_next.class_code = (force_unknown || (best_sum < s_cfg.unknown_min)) ? hca_pkg::CLASS_UNKNOWN
      : {1'b0, best};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else if (adv) begin
      class_valid <= s_valid;
    end
  end

  hca_clock_gate u_o_gate (
    .clk     (clk),
    .enable  (adv && s_valid),
    .scan_en (scan_en),
    .gclk    (o_clock)
  );

  always_ff @(posedge o_clock) begin
    class_gate <= class_next;
    class_last <= s_pass.last;
    class_bank <= s_pass.bank;
  end

  assign busy = q_valid || m_valid || c_valid || p_valid || s_valid || class_valid;

  // CHECKS
  host_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !table_req || (adv && !corr_valid && !q_valid && !m_valid));

endmodule
