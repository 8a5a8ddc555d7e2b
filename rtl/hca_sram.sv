// SRAM macro wrapper with scan deselect and an optional read port.
module hca_sram #(
  parameter bit USE_PORT1 = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic        macro_csb0;
  logic        macro_csb1;
  logic [8:0]  macro_addr1;
  logic [31:0] macro_dout1;

  // SCAN DESELECT
  // Shifting toggles every register bit, so both ports are deselected to keep the contents.
  assign macro_csb0 = csb0 | scan_en;

  // PORT 1
  if (USE_PORT1) begin : g_port1
    assign macro_csb1 = csb1 | scan_en;
    assign macro_addr1 = addr1;
    assign dout1 = macro_dout1;
  end else begin : g_no_port1
    logic unused_port1;
    assign unused_port1 = ^{csb1, addr1, macro_dout1};
    assign macro_csb1 = 1'b1;
    assign macro_addr1 = '0;
    assign dout1 = '0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (macro_csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

endmodule
