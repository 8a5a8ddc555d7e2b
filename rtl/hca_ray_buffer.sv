// Double-buffered ray store: write stage, half control, admission and the far-first read.
module hca_ray_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  hca_pkg::cfg_t       cfg [2],
  input  logic                adv,                 // backward pass advances

  // WRITE STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  input  hca_pkg::slot_t      wr_ctl,
  input  hca_pkg::record_t    wr_record,
  output logic                wr_take,
  output logic                hold,

  // ZPHI CONSTANTS
  input  logic                zphi_valid,
  input  logic                zphi_half,
  input  hca_pkg::zphi_t      zphi,

  // ADMISSION
  input  logic                ray_start,
  input  logic                ray_end,
  input  hca_pkg::slot_t      head_ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                admit,

  // GATES TO THE BACKWARD PASS
  output logic                read_valid,
  output hca_pkg::record_t    read_record,
  output logic [8:0]          read_index,
  output logic                read_last,
  output logic                read_far,
  output logic                read_bank,
  output logic [1:0]          read_ray,
  output logic                read_corrected,
  output logic                read_uncorrectable,
  output hca_pkg::zphi_t      read_zphi,

  output logic                ecc_corrected_event,
  output logic                busy
);

  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_WRITING,
    HALF_WRITTEN,
    HALF_READY,
    HALF_READING
  } half_state_t;

  // Cycles from the write of a ray's last record to its ZPHI constants.
  localparam int ZPHI_LATENCY = hca_fwd_pkg::ZPHI_LATENCY;

  half_state_t    state [2];
  logic [1:0]     writable;
  logic [1:0]     take;
  logic [1:0]     constants;
  logic [1:0]     ready;
  logic [1:0]     start;
  logic [1:0]     done;
  logic           wr_half;

  logic [8:0]     last_index [2];
  logic [1:0]     ray_bank;
  logic [1:0]     ray_number [2];
  hca_pkg::zphi_t ray_zphi [2];

  // WRITE STAGE
  // A half takes records while it is free or already holds the same ray.
  assign wr_half = wr_ctl.ray[0];

  for (genvar h = 0; h < 2; h++) begin : g_writable
    assign writable[h] = (state[h] == HALF_FREE) || (state[h] == HALF_WRITING);
  end

  assign wr_take = wr_ctl.valid && writable[wr_half];
  assign hold = wr_ctl.valid && !writable[wr_half];

  // ENCODE AND INJECT
  // Each unit reads only its own fields of the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  hca_pkg::cfg_t  wr_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [77:0]    wr_bits;
  logic           inject;
  logic [31:0]    code [3];
  logic [31:0]    din_next [3];

  assign wr_cfg = cfg[wr_ctl.bank];
  assign wr_bits = wr_record;
  assign inject = wr_cfg.inject_en && (wr_cfg.inject_gate == wr_ctl.index);

  for (genvar w = 0; w < 3; w++) begin : g_encode
    hca_secded_enc u_enc (
      .data (wr_bits[26*w +: 26]),
      .code (code[w])
    );

    assign din_next[w] = code[w] ^ (inject ? wr_cfg.inject_mask[w] : 32'd0);
  end

  // WRITE REGISTERS
  // SRAM pin registers take no asynchronous reset. The selects are cleared
  // synchronously, so the macros are deselected from the first edge in reset.
  logic        write_clock;
  logic [8:0]  wr_addr_q;
  logic [31:0] din_q [3];
  logic [1:0]  wr_sel_q;

  hca_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_take),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_addr_q <= wr_ctl.index;
    din_q <= din_next;
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar h = 0; h < 2; h++) begin : g_write_select
    assign take[h] = wr_take && (wr_half == 1'(h));

    always_ff @(posedge clk) begin
      wr_sel_q[h] <= rst_n && take[h];
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // HALF STATE
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic           zphi_clock;
    hca_pkg::zphi_t zphi_q;

    assign constants[h] = zphi_valid && (zphi_half == 1'(h));
    assign ready[h] = (state[h] == HALF_READY) || ((state[h] == HALF_WRITTEN) && constants[h]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[h] <= HALF_FREE;
      end else begin
        case (state[h])
          HALF_FREE, HALF_WRITING: begin
            if (take[h]) begin
              state[h] <= wr_ctl.last ? HALF_WRITTEN : HALF_WRITING;
            end
          end
          HALF_WRITTEN: begin
            if (start[h]) begin
              state[h] <= HALF_READING;
            end else if (constants[h]) begin
              state[h] <= HALF_READY;
            end
          end
          HALF_READY: begin
            if (start[h]) begin
              state[h] <= HALF_READING;
            end
          end
          default: begin
            if (done[h]) begin
              state[h] <= HALF_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (take[h] && wr_ctl.last) begin
        last_index[h] <= wr_ctl.index;
        ray_bank[h] <= wr_ctl.bank;
        ray_number[h] <= wr_ctl.ray;
      end
    end

    hca_clock_gate u_zphi_gate (
      .clk     (clk),
      .enable  (constants[h]),
      .scan_en (scan_en),
      .gclk    (zphi_clock)
    );

    always_ff @(posedge zphi_clock) begin
      zphi_q <= zphi;
    end

    assign ray_zphi[h] = zphi_q;
  end

  // READ SEQUENCER
  // Rays are read in order, far gate first, one address a cycle. A ray starts
  // in the cycle its constants arrive when the previous ray has been issued.
  logic       sequencer_active;
  logic       sequencer_half;
  logic [8:0] sequencer_index;
  logic       issue;
  logic [8:0] issue_index;

  assign issue = sequencer_active || ready[sequencer_half];
  assign issue_index = sequencer_active ? sequencer_index : last_index[sequencer_half];

  for (genvar h = 0; h < 2; h++) begin : g_start
    assign start[h] = adv && !sequencer_active && ready[h] && (sequencer_half == 1'(h));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_active <= 1'b0;
      sequencer_half <= 1'b0;
      sequencer_index <= '0;
    end else if (adv && issue) begin
      if (issue_index == 9'd0) begin
        sequencer_active <= 1'b0;
        sequencer_half <= !sequencer_half;
      end else begin
        sequencer_active <= 1'b1;
        sequencer_index <= issue_index - 9'd1;
      end
    end
  end

  // READ ADDRESS AND MACRO STAGES
  // Under a stall the pins present the address that the macro latched last,
  // so the read in flight is repeated and its word is still captured on the
  // first rising edge after it.
  logic       address_valid;
  logic       address_half;
  logic       address_far;
  logic [8:0] address_index;
  logic [1:0] address_sel;
  logic       macro_valid;
  logic       macro_half;
  logic       macro_far;
  logic [8:0] macro_index;
  logic [1:0] macro_sel;
  logic [8:0] read_addr;
  logic [1:0] read_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_half <= 1'b0;
      address_far <= 1'b0;
      macro_valid <= 1'b0;
      macro_half <= 1'b0;
      macro_far <= 1'b0;
    end else if (adv) begin
      address_valid <= issue;
      address_half <= sequencer_half;
      address_far <= !sequencer_active;
      macro_valid <= address_valid;
      macro_half <= address_half;
      macro_far <= address_far;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      address_index <= issue_index;
      macro_index <= address_index;
    end
  end

  assign read_addr = adv ? address_index : macro_index;

  /* verilator lint_off SYNCASYNCNET */
  for (genvar h = 0; h < 2; h++) begin : g_read_select
    assign read_sel[h] = adv ? address_sel[h] : macro_sel[h];

    always_ff @(posedge clk) begin
      address_sel[h] <= rst_n && (adv ? (issue && (sequencer_half == 1'(h))) : address_sel[h]);
      macro_sel[h] <= rst_n && read_sel[h];
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // MACROS AND CAPTURE
  logic        capture_valid;
  logic        capture_half;
  logic [2:0]  word_half;              // copies of capture_half, one for each word
  logic        capture_far;
  logic [8:0]  capture_index;
  logic [31:0] capture [2][3];
  logic [1:0]  sram_csb;
  logic [1:0]  sram_web;
  logic [8:0]  sram_addr [2];
  logic [31:0] sram_dout [2][3];

  for (genvar h = 0; h < 2; h++) begin : g_half_port
    logic capture_enable;

    assign sram_csb[h] = !(wr_sel_q[h] || read_sel[h]);
    assign sram_web[h] = !wr_sel_q[h];
    assign sram_addr[h] = wr_sel_q[h] ? wr_addr_q : read_addr;
    assign capture_enable = adv && macro_valid && (macro_half == 1'(h));

    for (genvar w = 0; w < 3; w++) begin : g_word
      logic        capture_clock;
      logic [31:0] capture_q;

      hca_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture_enable),
        .scan_en (scan_en),
        .gclk    (capture_clock)
      );

      always_ff @(posedge capture_clock) begin
        capture_q <= sram_dout[h][w];
      end

      assign capture[h][w] = capture_q;
    end
  end

  // The flow finds the macros by these instance names. Port 1 stays unused.
  /* verilator lint_off PINCONNECTEMPTY */
  hca_sram #(.USE_PORT1(1'b0)) u_sram_a0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (sram_csb[0]),
    .web0    (sram_web[0]),
    .wmask0  (4'hf),
    .addr0   (sram_addr[0]),
    .din0    (din_q[0]),
    .dout0   (sram_dout[0][0]),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .dout1   ()
  );

  hca_sram #(.USE_PORT1(1'b0)) u_sram_a1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (sram_csb[0]),
    .web0    (sram_web[0]),
    .wmask0  (4'hf),
    .addr0   (sram_addr[0]),
    .din0    (din_q[1]),
    .dout0   (sram_dout[0][1]),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .dout1   ()
  );

  hca_sram #(.USE_PORT1(1'b0)) u_sram_a2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (sram_csb[0]),
    .web0    (sram_web[0]),
    .wmask0  (4'hf),
    .addr0   (sram_addr[0]),
    .din0    (din_q[2]),
    .dout0   (sram_dout[0][2]),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .dout1   ()
  );

  hca_sram #(.USE_PORT1(1'b0)) u_sram_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (sram_csb[1]),
    .web0    (sram_web[1]),
    .wmask0  (4'hf),
    .addr0   (sram_addr[1]),
    .din0    (din_q[0]),
    .dout0   (sram_dout[1][0]),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .dout1   ()
  );

  hca_sram #(.USE_PORT1(1'b0)) u_sram_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (sram_csb[1]),
    .web0    (sram_web[1]),
    .wmask0  (4'hf),
    .addr0   (sram_addr[1]),
    .din0    (din_q[1]),
    .dout0   (sram_dout[1][1]),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .dout1   ()
  );

  hca_sram #(.USE_PORT1(1'b0)) u_sram_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb0    (sram_csb[1]),
    .web0    (sram_web[1]),
    .wmask0  (4'hf),
    .addr0   (sram_addr[1]),
    .din0    (din_q[2]),
    .dout0   (sram_dout[1][2]),
    .csb1    (1'b1),
    .addr1   (9'd0),
    .dout1   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_far <= 1'b0;
    end else if (adv) begin
      capture_valid <= macro_valid;
      capture_far <= macro_far;
    end
  end

  // HALF SELECT
  // The multiplexers of each word take the half from a copy of their own, and
  // the delivery stage from capture_half, so no select net spans the three
  // words ahead of the decoders. The copies are kept because synthesis merges
  // equal registers.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_half <= 1'b0;
    end else if (adv) begin
      capture_half <= macro_half;
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_word_half
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_half[w] <= 1'b0;
      end else if (adv) begin
        word_half[w] <= macro_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      capture_index <= macro_index;
    end
  end

  // DECODE
  logic [77:0] decoded_bits;
  logic [2:0]  word_corrected;
  logic [2:0]  word_uncorrectable;

  for (genvar w = 0; w < 3; w++) begin : g_decode
    hca_secded_dec u_dec (
      .code          (capture[word_half[w]][w]),
      .data          (decoded_bits[26*w +: 26]),
      .corrected     (word_corrected[w]),
      .uncorrectable (word_uncorrectable[w])
    );
  end

  logic             decoded_valid;
  logic             decoded_half;
  logic             decoded_far;
  logic [8:0]       decoded_index;
  hca_pkg::record_t decoded_record;
  logic             decoded_corrected;
  logic             decoded_uncorrectable;
  logic             decode_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_half <= 1'b0;
      decoded_far <= 1'b0;
    end else if (adv) begin
      decoded_valid <= capture_valid;
      decoded_half <= capture_half;
      decoded_far <= capture_far;
    end
  end

  hca_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (adv && capture_valid),
    .scan_en (scan_en),
    .gclk    (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decoded_index <= capture_index;
    decoded_record <= decoded_bits;
    decoded_corrected <= |word_corrected;
    decoded_uncorrectable <= |word_uncorrectable;
  end

  // DELIVERY
  // A half is free once its gate 0 has left here. Its far gate left earlier
  // and took the ray's constants with it.
  for (genvar h = 0; h < 2; h++) begin : g_done
    assign done[h] = adv && decoded_valid && (decoded_index == 9'd0) && (decoded_half == 1'(h));
  end

  assign read_valid = decoded_valid;
  assign read_record = decoded_record;
  assign read_index = decoded_index;
  assign read_last = (decoded_index == 9'd0);
  assign read_far = decoded_far;
  assign read_bank = ray_bank[decoded_half];
  assign read_ray = ray_number[decoded_half];
  assign read_corrected = decoded_corrected;
  assign read_uncorrectable = decoded_uncorrectable;
  assign read_zphi = ray_zphi[decoded_half];

  assign ecc_corrected_event = adv && decoded_valid && decoded_corrected;

  // ADMISSION PREDICTOR
  // release_wait counts the cycles until the first gate of the next ray in a
  // half may be admitted so that it reaches the write stage no earlier than
  // the half is free. A ray of L gates whose last gate enters the head slot
  // in cycle e is written in cycle e + 1 + depth and frees its half
  // ZPHI_LATENCY + L + 4 cycles later. An admitted first gate reaches the
  // write stage 3 + depth cycles after admit, so the forward depth cancels
  // and the next ray of the half may start from cycle e + L + ZPHI_LATENCY + 2,
  // or L cycles after the other half's release while that read still runs.
  // A stall or a hold delays every pending release by a cycle, so the counts
  // pause then.
  logic        ray_end_q;
  logic        end_half;
  logic [9:0]  end_length;
  logic [11:0] other_wait;
  logic [11:0] load_sum;
  logic [10:0] load_wait;
  logic        pause;
  logic        next_half;
  logic        next_half_next;
  logic [1:0]  pending;
  logic [1:0]  pending_next;
  logic [10:0] release_wait [2];
  logic [10:0] release_next [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_end_q <= 1'b0;
    end else begin
      ray_end_q <= ray_end;
    end
  end

  assign end_half = head_ctl.ray[0];
  assign end_length = 10'(head_ctl.index) + 10'd1;
  assign other_wait = 12'(release_wait[!end_half]) - 12'd1;
  assign load_sum = 12'(end_length)
    + (($signed(other_wait) > $signed(12'(ZPHI_LATENCY))) ? other_wait : 12'(ZPHI_LATENCY));
  assign load_wait = load_sum[11] ? 11'h7ff : load_sum[10:0];
  assign pause = hold || !adv;
  assign next_half_next = next_half ^ ray_start;

  for (genvar h = 0; h < 2; h++) begin : g_release
    logic ends_here;

    assign ends_here = ray_end_q && (end_half == 1'(h));

    always_comb begin
      if (ends_here) begin
        release_next[h] = load_wait;
      end else if (!pause && (release_wait[h] != '0)) begin
        release_next[h] = release_wait[h] - 11'd1;
      end else begin
        release_next[h] = release_wait[h];
      end

      if (ray_start && (next_half == 1'(h))) begin
        pending_next[h] = 1'b1;
      end else if (ends_here) begin
        pending_next[h] = 1'b0;
      end else begin
        pending_next[h] = pending[h];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      pending <= '0;
      release_wait <= '{default: '0};
      admit <= 1'b1;
    end else begin
      next_half <= next_half_next;
      pending <= pending_next;
      release_wait <= release_next;
      admit <= !pending_next[next_half_next] && (release_next[next_half_next] == '0);
    end
  end

  assign busy = (state[0] != HALF_FREE) || (state[1] != HALF_FREE) || sequencer_active
    || address_valid || macro_valid || capture_valid || decoded_valid;

  // CHECKS
  // Every write finds in its half exactly the records of its own ray written
  // before it, so no unread record is overwritten.
  logic [9:0] unread [2];

  for (genvar h = 0; h < 2; h++) begin : g_unread
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unread[h] <= '0;
      end else begin
        unread[h] <= unread[h] + 10'(take[h]) - 10'(adv && decoded_valid && (decoded_half == 1'(h)));
      end
    end

    read_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
      !(wr_sel_q[h] && read_sel[h]));
    constants_after_write: assert property (@(posedge clk) disable iff (!rst_n)
      !constants[h] || (state[h] == HALF_WRITTEN));
  end

  no_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    !wr_take || (unread[wr_half] == 10'(wr_ctl.index)));

endmodule
