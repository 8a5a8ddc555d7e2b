// Four-state check that no control output of the gate-level netlist is unknown after reset.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real HOST_PERIOD = 20.0;
  localparam real RESET_START = 2.0;
  localparam real RESET_LENGTH = 60.0;   // three hclk periods, the specified minimum
  localparam int  CYCLES = 50;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        est_ready;
  logic        fmt_valid;
  logic [79:0] fmt_data;
  logic        fmt_last;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;

  // IDLE INPUTS
  hca dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(HOST_PERIOD / 2) hclk = ~hclk;

  // RESETS
  // Both resets are asserted together for exactly the specified minimum and released 8 ns ahead
  // of an hclk rising edge, as an AMBA system releases hresetn.
  initial begin
    #(RESET_START);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
  end

  // CHECKS
  // Each output is sampled in the middle of every cycle of its own clock from the first rising
  // edge after release, so the value left by that edge is the first one checked.
  localparam int OUTPUTS = 5;

  string              names [OUTPUTS];
  logic [OUTPUTS-1:0] outputs;
  int                 checked [OUTPUTS];
  int                 unknown [OUTPUTS];
  int                 first_unknown [OUTPUTS];
  bit                 core_done;
  bit                 host_done;
  int                 failed;

  assign outputs = {hresp, hreadyout, fmt_last, fmt_valid, est_ready};

  task automatic sample(input int first, input int last, input int cycle);
    for (int index = first; index <= last; index++) begin
      checked[index]++;
      if ($isunknown(outputs[index])) begin
        if (unknown[index] == 0) first_unknown[index] = cycle;
        unknown[index]++;
      end
    end
  endtask

  initial begin
    names = '{"est_ready", "fmt_valid", "fmt_last", "hreadyout", "hresp"};
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    @(posedge clk_core);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      sample(0, 2, cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    wait (hresetn === 1'b0);
    wait (hresetn === 1'b1);
    @(posedge hclk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge hclk);
      sample(3, 4, cycle);
    end
    host_done = 1'b1;
  end

  // RESULT
  initial begin
    fork
      wait (core_done && host_done);
      #(RESET_START + RESET_LENGTH + 2 * CYCLES * HOST_PERIOD);
    join_any
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] != CYCLES || unknown[index] != 0) failed++;
      if (unknown[index] != 0)
        $display("%-9s: %0d of %0d cycles unknown, first in cycle %0d after release", names[index],
                 unknown[index], checked[index], first_unknown[index]);
      else
        $display("%-9s: %0d of %0d cycles checked, never unknown", names[index], checked[index], CYCLES);
    end
    if (failed != 0) begin
      $display("RESET X FAIL: %0d of %0d outputs", failed, OUTPUTS);
      $fatal(1);
    end
    $display("RESET X PASS: %0d outputs known for %0d cycles after reset", OUTPUTS, CYCLES);
    $finish;
  end

endmodule
