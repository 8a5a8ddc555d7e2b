// Estimator input: skid buffer, gate numbering, admission and the head slot.
module hca_est_in (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                est_valid,
  output logic                est_ready,
  input  logic [95:0]         est_data,
  input  logic                est_last,
  input  logic                admit,           // the next ray may start
  input  logic                hold,
  input  logic                configured,
  input  logic                run,             // active bank's RUN
  input  logic                active_bank,
  output hca_pkg::slot_t      head_ctl,
  output logic [95:0]         head_data,
  output logic                accept,
  output logic                ray_end,
  output logic                ray_start,       // a ray's first gate was taken at the port
  output logic                ray_start_bank,
  output logic                busy
);

  typedef struct packed {
    logic       last;
    logic [8:0] index;
    logic [1:0] ray;
    logic       bank;
  } tag_t;

  logic [1:0]     entry_write;
  logic           write_pointer;
  logic           read_pointer;
  logic [1:0]     count;
  logic [1:0]     count_next;
  logic           push;
  logic           pop;

  logic [8:0]     port_index;
  logic           port_first;      // the next gate at the port starts a ray
  logic [1:0]     port_ray;
  logic           port_bank;
  logic           port_end;
  logic           first_next;
  logic           start_allowed;
  logic           ready_next;
  logic           ready_bank;      // active bank when est_ready was decided

  tag_t           out_tag;
  logic [95:0]    out_data;
  hca_pkg::slot_t up_ctl;

  // PORT STATE
  assign push = est_valid && est_ready;
  assign port_end = est_last || (port_index == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_index <= '0;
      port_first <= 1'b1;
      port_ray <= '0;
      port_bank <= 1'b0;
    end else if (push) begin
      port_index <= port_end ? 9'd0 : port_index + 9'd1;
      port_first <= port_end;
      if (port_end) begin
        port_ray <= port_ray + 2'd1;
      end
      if (port_first) begin
        port_bank <= ready_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_start <= 1'b0;
      ray_start_bank <= 1'b0;
    end else begin
      ray_start <= push && port_first;
      ray_start_bank <= ready_bank;
    end
  end

  // SKID ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [95:0] data;
    tag_t        tag;
    logic        gclk;

    assign entry_write[e] = push && (write_pointer == 1'(e));

    hca_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (entry_write[e]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= est_data;
      tag.last <= est_last;
      tag.index <= port_index;
      tag.ray <= port_ray;
      tag.bank <= port_first ? ready_bank : port_bank;
    end
  end

  assign pop = (count != 2'd0) && !hold;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // READY
  // Admission applies only when the next port gate starts a ray. A ray start
  // in this or the previous cycle is not yet in admit, so it blocks the next
  // first gate for two cycles.
  // A commit can switch the active bank in the cycle est_ready is decided, so
  // a ray takes the bank whose RUN admitted it, not the one active when its
  // first gate is taken.
  assign first_next = push ? port_end : port_first;
  assign start_allowed = admit && configured && run && !(push && port_first) && !ray_start;
  assign ready_next = (count_next != 2'd2) && (!first_next || start_allowed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
      ready_bank <= 1'b0;
    end else begin
      est_ready <= ready_next;
      ready_bank <= active_bank;
    end
  end

  // HEAD SLOT
  assign out_tag = read_pointer ? g_entry[1].tag : g_entry[0].tag;
  assign out_data = read_pointer ? g_entry[1].data : g_entry[0].data;
  assign accept = pop;
  assign ray_end = pop && up_ctl.last;

  always_comb begin
    up_ctl = hca_pkg::SLOT_EMPTY;
    up_ctl.valid = (count != 2'd0);
    up_ctl.last = out_tag.last || (out_tag.index == 9'd511);
    up_ctl.index = out_tag.index;
    up_ctl.bank = out_tag.bank;
    up_ctl.ray = out_tag.ray;
  end

  hca_slot #(.WIDTH(96)) u_head (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .accept  (accept),
    .hold    (hold),
    .ray_end (ray_end),
    .up_ctl  (up_ctl),
    .up_data (out_data),
    .ctl     (head_ctl),
    .data    (head_data)
  );

  assign busy = (count != 2'd0) || head_ctl.valid;

endmodule
