// Core side of the host interface: configuration banks, table access and status.
/* verilator lint_off PINCONNECTEMPTY */  // handshake outputs that a crossing does not need stay open
module hca_config (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               host_ready,         // host out of reset
  output logic               core_ready,         // towards the host

  // COMMIT CROSSING
  input  hca_pkg::cfg_t      host_cfg,
  input  logic               commit_req,
  output logic               commit_ack,

  // COMMAND CROSSING
  input  logic               command_req,
  output logic               command_ack,

  // TABLE ACCESS CROSSING
  input  logic               access_req,
  output logic               access_ack,
  input  logic               access_write,
  input  logic [1:0]         access_sel,
  input  logic [8:0]         access_word,
  input  logic [31:0]        access_wdata,
  output logic               access_error,
  output logic [31:0]        access_rdata,

  // STATUS CROSSING
  input  logic               status_req,
  output logic               status_ack,
  output logic [15:0]        status_word,

  // CONFIGURATION
  output hca_pkg::cfg_t      cfg [2],
  output logic               active_bank,
  output logic               configured,
  output logic               run,

  // RAYS AND EVENTS
  input  logic               ray_start,
  input  logic               ray_start_bank,
  input  logic               ray_done,
  input  logic               ray_done_bank,
  input  logic               busy,
  input  logic               ecc_corrected_event,
  input  logic               reserved_event,     // sticky bit 13, kept for a later revision

  // CLASSIFIER TABLE PORT
  output logic               table_req,
  output logic               table_we,
  output logic [1:0]         table_sel,
  output logic [8:0]         table_word,
  output logic [31:0]        table_wdata,
  input  logic               table_ack,
  input  logic [31:0]        table_rdata
);

  typedef enum logic {
    COMMIT_IDLE,
    COMMIT_COPIED
  } commit_state_t;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_CONFIRM,
    TABLE_ISSUED
  } table_state_t;

  // A copy becomes the active bank only this many cycles after it was taken.
  // A host reset that corrupted the held data before the copy reaches the
  // host reset synchronizer within that time and drops the copy.
  localparam logic [1:0] CONFIRM_CYCLES = 2'd3;

  logic          host_ready_sync;
  logic          host_reset;

  hca_pkg::cfg_t bank_q [2];
  logic          active_bank_q;
  logic          configured_q;
  logic [7:0]    rays_q [2];
  logic [7:0]    ray_count_q;
  logic          idle;

  commit_state_t commit_state_q;
  logic [1:0]    commit_age_q;
  logic          commit_requested;
  logic          commit_pending;
  logic          commit_copy;
  logic          commit_activate;

  table_state_t  table_state_q;
  logic [1:0]    table_age_q;
  logic          access_pending;
  logic          access_capture;
  logic          access_issue;
  logic          access_refuse;
  logic          access_answer;
  logic          access_dropped_q;
  logic          access_clock;
  logic          answer_clock;
  logic          table_write_q;
  logic [1:0]    table_sel_q;
  logic [8:0]    table_word_q;
  logic [31:0]   table_wdata_q;
  logic          table_req_q;

  logic          command_pending;
  logic          ecc_sticky_q;
  logic          reserved_sticky_q;

  logic          status_pending;
  logic [15:0]   status_now;
  logic [15:0]   status_q;

  // RESETS BETWEEN THE DOMAINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  hca_sync u_host_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_ready),
    .q     (host_ready_sync)
  );

  assign host_reset = !host_ready_sync;

  // RAYS IN FLIGHT PER BANK
  for (genvar b = 0; b < 2; b++) begin : g_rays
    logic       started;
    logic       finished;
    logic [7:0] count_q;

    assign started = ray_start && ray_start_bank == 1'(b);
    assign finished = ray_done && ray_done_bank == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (started && !finished) begin
        count_q <= count_q + 8'd1;
      end else if (finished && !started) begin
        count_q <= count_q - 8'd1;
      end
    end

    assign rays_q[b] = count_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_count_q <= '0;
    end else if (ray_done) begin
      ray_count_q <= ray_count_q + 8'd1;
    end
  end

  assign idle = !busy && rays_q[0] == '0 && rays_q[1] == '0;

  // COMMIT
  hca_cdc_acknowledge u_commit (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (host_reset),
    .req       (commit_req),
    .respond   (commit_copy),
    .ack       (commit_ack),
    .requested (commit_requested),
    .pending   (commit_pending)
  );

  // The copy goes to the inactive bank once no ray uses it, and only while no
  // table access is issued, so the stopped state cannot change under one.
  assign commit_copy = commit_state_q == COMMIT_IDLE && commit_pending
    && rays_q[!active_bank_q] == '0 && table_state_q != TABLE_ISSUED;

  assign commit_activate = commit_state_q == COMMIT_COPIED && !host_reset
    && !commit_requested && commit_age_q == CONFIRM_CYCLES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state_q <= COMMIT_IDLE;
      commit_age_q <= '0;
    end else begin
      case (commit_state_q)
        COMMIT_COPIED: begin
          if (host_reset || commit_activate) begin
            commit_state_q <= COMMIT_IDLE;
          end
          if (commit_age_q != CONFIRM_CYCLES) begin
            commit_age_q <= commit_age_q + 2'd1;
          end
        end
        default: begin
          if (commit_copy) begin
            commit_state_q <= COMMIT_COPIED;
            commit_age_q <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank_q <= 1'b0;
      configured_q <= 1'b0;
    end else if (commit_activate) begin
      active_bank_q <= !active_bank_q;
      configured_q <= 1'b1;
    end
  end

  // BANKS
  // The banks hold no reset: after a core reset CONFIGURED is 0, and every
  // bank is written by a full copy before it becomes active.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic          bank_clock;
    hca_pkg::cfg_t value_q;

    hca_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (commit_copy && active_bank_q != 1'(b)),
      .scan_en (scan_en),
      .gclk    (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      value_q <= host_cfg;
    end

    assign bank_q[b] = value_q;
    assign cfg[b] = value_q;
  end

  assign active_bank = active_bank_q;
  assign configured = configured_q;
  assign run = configured_q && bank_q[active_bank_q].run;

  // TABLE ACCESS
  // The request is held for CONFIRM_CYCLES before the classifier sees it, for
  // the same reason as the commit, because a table write cannot be undone.
  hca_cdc_acknowledge u_access (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (host_reset),
    .req       (access_req),
    .respond   (access_answer),
    .ack       (access_ack),
    .requested (),
    .pending   (access_pending)
  );

  assign access_capture = table_state_q == TABLE_IDLE && access_pending;
  assign access_refuse = table_state_q == TABLE_CONFIRM && !host_reset
    && table_age_q == CONFIRM_CYCLES && commit_state_q == COMMIT_IDLE && !commit_copy
    && (run || !idle);
  assign access_issue = table_state_q == TABLE_CONFIRM && !host_reset
    && table_age_q == CONFIRM_CYCLES && commit_state_q == COMMIT_IDLE && !commit_copy
    && !run && idle;
  assign access_answer = access_refuse
    || (table_state_q == TABLE_ISSUED && table_ack && !access_dropped_q && !host_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state_q <= TABLE_IDLE;
      table_age_q <= '0;
      access_dropped_q <= 1'b0;
      table_req_q <= 1'b0;
    end else begin
      table_req_q <= access_issue;
      case (table_state_q)
        TABLE_CONFIRM: begin
          if (host_reset || access_refuse) begin
            table_state_q <= TABLE_IDLE;
          end else if (access_issue) begin
            table_state_q <= TABLE_ISSUED;
            access_dropped_q <= 1'b0;
          end
          if (table_age_q != CONFIRM_CYCLES) begin
            table_age_q <= table_age_q + 2'd1;
          end
        end
        TABLE_ISSUED: begin
          if (table_ack) begin
            table_state_q <= TABLE_IDLE;
          end
          if (host_reset) begin
            access_dropped_q <= 1'b1;
          end
        end
        default: begin
          if (access_capture) begin
            table_state_q <= TABLE_CONFIRM;
            table_age_q <= '0;
          end
        end
      endcase
    end
  end

  hca_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (access_capture),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    table_write_q <= access_write;
    table_sel_q <= access_sel;
    table_word_q <= access_word;
    table_wdata_q <= access_wdata;
  end

  assign table_req = table_req_q;
  assign table_we = table_write_q;
  assign table_sel = table_sel_q;
  assign table_word = table_word_q;
  assign table_wdata = table_wdata_q;

  // The answer registers hold no reset, so a core reset cannot change them
  // while the host may still take them on an acknowledge already in flight.
  hca_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (access_answer),
    .scan_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    access_error <= access_refuse;
    access_rdata <= table_rdata;
  end

  // CLEAR STICKY
  hca_cdc_acknowledge u_command (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (host_reset),
    .req       (command_req),
    .respond   (command_pending),
    .ack       (command_ack),
    .requested (),
    .pending   (command_pending)
  );

  // A corrected word in the cycle of a clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_sticky_q <= 1'b0;
      reserved_sticky_q <= 1'b0;
    end else begin
      ecc_sticky_q <= ecc_corrected_event || (ecc_sticky_q && !command_pending);
      reserved_sticky_q <= reserved_event || (reserved_sticky_q && !command_pending);
    end
  end

  // STATUS SNAPSHOT
  hca_cdc_acknowledge u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (host_reset),
    .req       (status_req),
    .respond   (status_pending),
    .ack       (status_ack),
    .requested (),
    .pending   (status_pending)
  );

  assign status_now = {
    ray_count_q,
    2'b00,
    reserved_sticky_q,
    ecc_sticky_q,
    active_bank_q,
    idle,
    run,
    configured_q
  };

  // The snapshot holds no reset for the same reason as the table answer.
  always_ff @(posedge clk) begin
    if (status_pending) begin
      status_q <= status_now;
    end
  end

  assign status_word = status_q;

endmodule
