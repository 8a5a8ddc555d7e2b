// AHB-Lite slave front end with registered responses.
module hca_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [1:0]  htrans,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // ADDRESS PHASE
  output logic        addr_valid,    // a well-formed transfer to the register block
  output logic        addr_write,
  output logic [4:0]  addr_index,
  input  logic        addr_error,
  input  logic        addr_wait,
  input  logic [31:0] addr_rdata,

  // DATA PHASE
  output logic        write_strobe,  // a register write completes at this edge
  output logic        wait_active,   // a transfer waits in its data phase
  output logic        data_write,
  output logic [4:0]  data_index,
  input  logic        wait_done,
  input  logic        wait_error,
  input  logic [31:0] wait_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    ERROR_FIRST
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        transfer;
  logic        format_ok;
  logic        error;
  logic        hreadyout_next;
  logic        hresp_next;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        write_next;
  logic        write_q;
  logic        data_write_q;
  logic [4:0]  data_index_q;
  logic        rdata_clock;
  logic        unused_htrans;

  // ADDRESS PHASE DECODE
  // Responses are registered, so ERROR and wait decisions are taken from the
  // address phase and the read data is fetched in the address phase too.
  assign unused_htrans = htrans[0];
  assign transfer = hsel && hready && htrans[1] && state_q == IDLE;
  assign format_ok = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[13:7] == '0;

  assign addr_valid = transfer && format_ok;
  assign addr_write = hwrite;
  assign addr_index = haddr[6:2];

  assign error = transfer && (!format_ok || addr_error);

  // RESPONSE
  always_comb begin
    state_next = IDLE;
    hreadyout_next = 1'b1;
    hresp_next = 1'b0;
    rdata_load = 1'b0;
    rdata_next = addr_rdata;
    write_next = 1'b0;

    case (state_q)
      WAITING: begin
        if (!wait_done) begin
          state_next = WAITING;
          hreadyout_next = 1'b0;
        end else if (wait_error) begin
          state_next = ERROR_FIRST;
          hreadyout_next = 1'b0;
          hresp_next = 1'b1;
        end else begin
          rdata_load = !data_write_q;
          rdata_next = wait_rdata;
        end
      end

      ERROR_FIRST: begin
        hresp_next = 1'b1;
      end

      default: begin
        if (error) begin
          state_next = ERROR_FIRST;
          hreadyout_next = 1'b0;
          hresp_next = 1'b1;
        end else if (transfer && addr_wait) begin
          state_next = WAITING;
          hreadyout_next = 1'b0;
        end else if (transfer) begin
          rdata_load = !hwrite;
          write_next = hwrite;
        end
      end
    endcase
  end

  // REGISTERS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_q <= 1'b0;
    end else begin
      state_q <= state_next;
      hreadyout <= hreadyout_next;
      hresp <= hresp_next;
      write_q <= write_next;
    end
  end

  hca_clock_gate u_rdata_gate (
    .clk     (hclk),
    .enable  (rdata_load || !hresetn),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= rdata_next;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write_q <= 1'b0;
      data_index_q <= '0;
    end else if (transfer) begin
      data_write_q <= hwrite;
      data_index_q <= haddr[6:2];
    end
  end

  // DATA PHASE
  assign write_strobe = write_q;
  assign wait_active = state_q == WAITING;
  assign data_write = data_write_q;
  assign data_index = data_index_q;

endmodule
