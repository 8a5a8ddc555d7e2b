// Scan shift flush of every chain of the gate-level netlist.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 50.0;   // shift clock, 20 MHz
  localparam int  MARGIN = 32;     // pattern bits beyond the longest chain
  localparam int  REPORTED = 4;    // mismatches listed per chain

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        est_ready;
  logic        fmt_valid;
  logic [79:0] fmt_data;
  logic        fmt_last;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // SHIFT MODE
  // Both resets are held inactive, and test_mode routes rst_core_n past its synchronizer.
  hca dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .est_valid  (1'b0),
    .est_ready  (est_ready),
    .est_data   (96'd0),
    .est_last   (1'b0),
    .fmt_valid  (fmt_valid),
    .fmt_ready  (1'b1),
    .fmt_data   (fmt_data),
    .fmt_last   (fmt_last),
    .hsel       (1'b0),
    .haddr      (14'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .htrans     (2'd0),
    .hready     (1'b1),
    .hwdata     (32'd0),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    hclk = ~hclk;
  end

  // FLUSH
  int  length [CHAINS];
  int  inverted [CHAINS];
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  int  unknown [CHAINS];
  bit  sent [CHAINS][$];
  int  longest;
  int  pattern = 0;
  int  bit_index;
  int  failed;
  int  seed;
  bit  value;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        $display("SCAN FLUSH FAIL");
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) inverted[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    pattern = longest + MARGIN;

    for (int cycle = 0; cycle < longest + pattern; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < pattern) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[chain][bit_index] ^ inverted[chain][0])) begin
            if (mismatches[chain] < REPORTED)
              $display("chain %0d: bit %0d read %b at cycle %0d, %b sent", chain, bit_index,
                       scan_out[chain], cycle, sent[chain][bit_index]);
            mismatches[chain]++;
          end
        end
        value = cycle < pattern ? 1'($urandom) : 1'b0;
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches, %0d unknown", chain,
               length[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] != pattern || mismatches[chain] != 0 || unknown[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d pattern bits each", CHAINS, pattern);
    $finish;
  end

  // TIME-OUT
  initial begin
    wait (pattern > 0);
    #(PERIOD * (longest + pattern + 100));
    $display("SCAN FLUSH FAIL: time-out");
    $fatal(1);
  end

endmodule
