--- a/tb/hca_tb.sv
+++ b/tb/hca_tb.sv
@@ -22,6 +22,14 @@
   localparam int RUN_Z_CAL = -800;
   localparam int STOP_Z_CAL = -704;
 
+  // ECO RUNS
+  localparam int CELL_INSIDE = 0;
+  localparam int CELL_AT_START = 1;
+  localparam int CELL_AT_END = 2;
+  localparam int CLEAR_RAY = 48;      // first gate read well after the output is released
+  localparam int CLEAR_WAIT = 24;     // hclk cycles from the pattern edge to the clear
+  localparam int CLEAR_STEPS = 24;
+
   // REGISTER MAP (word index)
   localparam int R_ID = 0;
   localparam int R_CTRL = 1;
@@ -52,7 +60,8 @@
   localparam int S_IDLE = 10;
   localparam int S_BANK = 11;
   localparam int S_ECC = 12;
-  localparam logic [31:0] STATUS_USED = 32'h00FF1F03;
+  localparam int S_WITHHELD = 13;
+  localparam logic [31:0] STATUS_USED = 32'h00FF3F03;
 
   // TRANSFER RESULTS
   localparam int OKAY = 0;
@@ -458,9 +467,13 @@
   // ECC STICKY TRACKING
   localparam int STICKY_UNKNOWN = 2;
   int      sticky_expect = 0;
+  int      withheld_expect = 0;
   int      corrected_records = 0;
   int      uncorrectable_records = 0;
+  int      withheld_checked = 0;
   longint  last_corrected_cycle = 0;
+  longint  last_withheld_cycle = 0;
+  real     withheld_taken_ns = 0.0;
 
   function automatic string record_text(bit [79:0] r);
     return $sformatf("class %0d gate %0d Zc %0d Zdrc %0d rho %0d KDP %0d PIA %0d conf %0d corr %0d unc %0d rain %0d ray %0d",
@@ -586,6 +599,8 @@
       uncorrectable_records++;
     if (data[75] && sticky_expect != STICKY_UNKNOWN)
       sticky_expect = 1;
+    if (data[76] && withheld_expect != STICKY_UNKNOWN)
+      withheld_expect = 1;
     foreach (r.options[k])
       if (r.options[k].ok && (r.options[k].records[index] !== data || last != (index == r.length - 1))) begin
         r.options[k].ok = 1'b0;
@@ -596,12 +611,27 @@
       finish_ray(r);
   endfunction
 
+  // A withheld gate is unknown, and its term leaves S as it was, so its PIA is
+  // that of the gate beyond it.
+  function automatic void check_withheld(ray_c r);
+    for (int i = 0; i < r.got.size(); i++)
+      if (r.got[i][76]) begin
+        withheld_checked++;
+        if (r.got[i][3:0] != 4'd15)
+          miss($sformatf("ray %0d: withheld gate %0d has class %0d", r.serial, r.got[i][12:4], r.got[i][3:0]));
+        if (i > 0 && r.got[i][66:55] != r.got[i - 1][66:55])
+          miss($sformatf("ray %0d: withheld gate %0d has PIA %0d, the gate beyond it %0d", r.serial, r.got[i][12:4],
+                         r.got[i][66:55], r.got[i - 1][66:55]));
+      end
+  endfunction
+
   function automatic void finish_ray(ray_c r);
     int chosen;
     int shown;
     void'(out_rays.pop_front());
     rays_done++;
     rays_checked++;
+    check_withheld(r);
     chosen = -1;
     foreach (r.options[k])
       if (r.options[k].ok && r.options[k].cfg >= cfg_floor && (chosen < 0 || r.options[k].cfg < r.options[chosen].cfg))
@@ -1003,6 +1033,10 @@
       end
       if (fmt_valid && fmt_ready && fmt_data[75])
         last_corrected_cycle = core_cycle;
+      if (fmt_valid && fmt_ready && fmt_data[76]) begin
+        last_withheld_cycle = core_cycle;
+        withheld_taken_ns = $realtime;
+      end
       if (fmt_valid && fmt_ready) begin
         records_out++;
         take_record(fmt_data, fmt_last);
@@ -1068,6 +1102,7 @@
     previous_length = 0;
     wait_run = 0;
     sticky_expect = 0;
+    withheld_expect = 0;
   endfunction
 
   // AHB MASTER
@@ -1406,8 +1441,10 @@
         cfg_pending = -1;
       else if (result == OKAY) begin
         cfg_pending = id;
-        if (clear)
+        if (clear) begin
           sticky_expect = (out_rays.size() == 0 && cur_ray == null) ? 0 : STICKY_UNKNOWN;
+          withheld_expect = sticky_expect;
+        end
       end else if (result == ERROR || result == TIMEOUT)
         cfg_pending = previous;
     endtask
@@ -1586,8 +1623,8 @@
       hclk_wait(STATUS_DELAY + 2);
       status_read(status);
       if (check_state) begin
-        if (status[S_CONFIGURED] || status[S_RUNNING] || !status[S_IDLE] || status[S_ECC] || status[23:16] != 0 ||
-            status[S_PENDING])
+        if (status[S_CONFIGURED] || status[S_RUNNING] || !status[S_IDLE] || status[S_ECC] || status[S_WITHHELD] ||
+            status[23:16] != 0 || status[S_PENDING])
           miss($sformatf("STATUS 0x%08h after a core reset: expected not configured, idle, no ECC, ray count 0", status));
       end
       expected_bank = status[S_BANK];
@@ -1647,13 +1684,17 @@
         miss($sformatf("%s: RAY_COUNT %0d, expected %0d", where, status[23:16], rays_done % 256));
       if (sticky_expect != STICKY_UNKNOWN && status[S_ECC] != sticky_expect[0])
         miss($sformatf("%s: ECC_CORRECTED %0d, expected %0d", where, status[S_ECC], sticky_expect));
+      if (withheld_expect != STICKY_UNKNOWN && status[S_WITHHELD] != withheld_expect[0])
+        miss($sformatf("%s: ECC_WITHHELD %0d, expected %0d", where, status[S_WITHHELD], withheld_expect));
     endtask
 
     task clear_sticky();
       int result;
       reg_write(R_COMMAND, 32'd2, OKAY, result);
-      if (result == OKAY)
+      if (result == OKAY) begin
         sticky_expect = (out_rays.size() == 0 && cur_ray == null) ? 0 : STICKY_UNKNOWN;
+        withheld_expect = sticky_expect;
+      end
     endtask
 
     // PERFORMANCE WINDOWS
@@ -2339,7 +2380,7 @@
       if (uncorrectable_records - before_uncorrectable != (uncorrectable ? hits : 0))
         miss($sformatf("%s: %0d records flagged uncorrectable, expected %0d", what,
                        uncorrectable_records - before_uncorrectable, uncorrectable ? hits : 0));
-      if (sticky_expect == 1) begin
+      if (sticky_expect == 1 || withheld_expect == 1) begin
         clear_sticky();
         check_quiet({what, ", after CLEAR_STICKY"});
       end
@@ -2409,6 +2450,7 @@
         reg_write(R_COMMAND, 32'd2, OKAY, result);
         clear_cycle = core_cycle;
         sticky_expect = STICKY_UNKNOWN;
+        withheld_expect = STICKY_UNKNOWN;
         drain();
         // a corrected record taken well after the clear was read after it
         if (out_rays.size() == 0) begin
@@ -2554,6 +2596,7 @@
         default: begin
           reg_write(R_COMMAND, 32'd2, -1, op_result);
           sticky_expect = STICKY_UNKNOWN;
+          withheld_expect = STICKY_UNKNOWN;
         end
       endcase
     endtask
@@ -2629,6 +2672,7 @@
           resolve_bank_after_host_reset();
         check_all_registers();
         sticky_expect = STICKY_UNKNOWN;
+        withheld_expect = STICKY_UNKNOWN;
       end
       if (op == OP_TABLE_WRITE || op == OP_TABLE_READ) begin
         if (op == OP_TABLE_WRITE && op_result != OKAY)
@@ -3154,6 +3198,427 @@
                      entered, stops_entered));
       check_quiet("stops");
     endtask
+
+    // ECO REVISION
+    // Every feature but Zc reads word 0 of its table port, and Zc one of sixteen
+    // words, so that a run loads 21 table words instead of 1536.
+    task eco_program();
+      program_defaults();
+      set_reg(R_QUANT, {12'd0, 4'd8, 16'(-2048)});
+      for (int f = 1; f < 6; f++)
+        set_reg(R_QUANT + f, {12'd0, 4'd15, 16'd0});
+    endtask
+
+    task eco_bring_up();
+      bring_up(1'b0, 1'b0);
+      for (int w = 0; w < 16; w++)
+        table_write(0, w, rnd());
+      for (int t = 0; t < 3; t++)
+        table_write(t, 256, rnd());
+      table_write(1, 0, rnd());
+      table_write(2, 0, rnd());
+      eco_program();
+      commit();
+      sink_mode = SINK_ALWAYS;
+    endtask
+
+    task inject(int gate, logic [31:0] mask0, logic [31:0] mask1, logic [31:0] mask2);
+      set_reg(R_INJECT, {7'd0, 9'(gate), 15'd0, 1'b1});
+      set_reg(R_MASK + 0, mask0);
+      set_reg(R_MASK + 1, mask1);
+      set_reg(R_MASK + 2, mask2);
+      commit();
+    endtask
+
+    // A weather ray whose rain cell gives ATT and spans at least six gates: well
+    // inside the ray, from gate 0, or cut so that the far gate is a rain gate.
+    // The peak is the gate with the largest term among those whose nearer
+    // neighbours still carry some PIA, so that withholding it shows.
+    task weather_cell(int length, int shape, output bit [95:0] gates[$], output int first, output int last,
+                      output int peak);
+      bit [79:0] records[$];
+      model_cfg_t c;
+      c = cfg_from_regs();
+      c.inject_en = 1'b0;
+      cell_first = shape == CELL_AT_START;
+      for (int tries = 0; tries < 200; tries++) begin
+        make_gates(length, PROFILE_WEATHER, gates);
+        model.process_ray(c, gates, 0, ITERATIONS, records);
+        if (shape == CELL_AT_END && model.zphi_att) begin
+          last = (model.zphi_first_rain + model.zphi_last_rain) / 2;
+          while (gates.size() > last + 1)
+            void'(gates.pop_back());
+          model.process_ray(c, gates, 0, ITERATIONS, records);
+        end
+        first = model.zphi_first_rain;
+        last = model.zphi_last_rain;
+        peak = -1;
+        for (int g = first > 2 ? first : 2; g <= last; g++)
+          if (model.gate_rain[g] && model.gate_pia[g - 2] >= 4 && (peak < 0 || model.gate_t[g] > model.gate_t[peak]))
+            peak = g;
+        if (model.zphi_att && last - first >= 6 && (peak >= 0 || shape == CELL_AT_START) &&
+            (shape == CELL_AT_END ? last == gates.size() - 1 : last + 10 < gates.size()) &&
+            (shape != CELL_AT_START || first == 0)) begin
+          cell_first = 1'b0;
+          return;
+        end
+      end
+      cell_first = 1'b0;
+      miss($sformatf("no weather ray of %0d gates with a rain cell of the shape %0d", length, shape));
+    endtask
+
+    // One ray with the chosen gate injected. Both revisions of the model run
+    // first, so that a case that cannot tell them apart fails here.
+    task withheld_case(string what, bit [95:0] gates[$], int gate, logic [31:0] mask0, logic [31:0] mask1,
+                       logic [31:0] mask2, bit nearer_moves);
+      bit [79:0] base_records[$];
+      bit [79:0] eco_records[$];
+      int length;
+      int own;
+      int nearer;
+      bit uncorrectable;
+      bit term;
+      inject(gate, mask0, mask1, mask2);
+      length = gates.size();
+      own = length - 1 - gate;
+      model.eco_revision = 1'b0;
+      model.process_ray(cfg_from_regs(), gates, 0, ITERATIONS, base_records);
+      model.eco_revision = 1'b1;
+      model.process_ray(cfg_from_regs(), gates, 0, ITERATIONS, eco_records);
+      uncorrectable = model.gate_uncorrectable[gate];
+      term = model.gate_record_read[gate][75:60] != 0;
+      nearer = 0;
+      for (int i = own + 1; i < length; i++)
+        if (eco_records[i] != base_records[i])
+          nearer++;
+      for (int i = 0; i < own; i++)
+        if (eco_records[i] != base_records[i])
+          miss($sformatf("%s: the model changes gate %0d beyond the withheld gate", what, length - 1 - i));
+      if (!uncorrectable && (nearer != 0 || eco_records[own] != base_records[own]))
+        miss($sformatf("%s: the model changes records for a corrected word", what));
+      if (uncorrectable && (eco_records[own][3:0] != 4'd15 || eco_records[own] == base_records[own]))
+        miss($sformatf("%s: the model does not change the withheld gate's record", what));
+      if (uncorrectable && !term && nearer != 0)
+        miss($sformatf("%s: the model changes %0d records nearer the radar for a gate whose term is 0", what, nearer));
+      if (nearer_moves && nearer == 0)
+        miss($sformatf("%s: no record nearer the radar differs between the revisions", what));
+      note($sformatf("%s: gate %0d of %0d, term %0d, %0d records nearer the radar differ between the revisions",
+                     what, gate, length, model.gate_record_read[gate][75:60], nearer));
+      feed_ray(gates);
+      check_quiet(what);
+      if (withheld_expect != int'(uncorrectable))
+        miss($sformatf("%s: ECC_WITHHELD expected %0d after the ray, uncorrectable %0d", what, withheld_expect, uncorrectable));
+      clear_sticky();
+    endtask
+
+    task test_eco_withheld();
+      bit [95:0] gates[$];
+      int first;
+      int last;
+      int peak;
+      int withheld_before;
+      eco_bring_up();
+      check_quiet("before injection");
+
+      // inside the cell
+      weather_cell(160, CELL_INSIDE, gates, first, last, peak);
+      note($sformatf("rain cell from gate %0d to %0d, gate %0d chosen inside it", first, last, peak));
+      withheld_case("single error in word 1 inside the cell", gates, peak, 0, 32'h0000_0020, 0, 1'b0);
+      withheld_case("double error in word 0 inside the cell", gates, peak, 32'h0000_0300, 0, 0, 1'b1);
+      withheld_case("double error in word 1 inside the cell", gates, peak, 0, 32'h0001_2000, 0, 1'b1);
+      withheld_case("double error in word 2 inside the cell", gates, peak, 0, 0, 32'h0C00_0000, 1'b1);
+      withheld_case("double error in the term of the next gate out", gates, peak + 1, 0, 0, 32'h0030_0000, 1'b1);
+      withheld_case("double error in the term of the next gate in", gates, peak - 1, 0, 0, 32'h0030_0000, 1'b1);
+
+      // beyond the cell, where the term is 0 unless the error reaches it
+      withheld_case("double error in word 0 beyond the cell", gates, last + 5, 32'h0C00_0000, 0, 0, 1'b0);
+      withheld_case("double error in the term beyond the cell", gates, last + 5, 0, 0, 32'h0060_0000, 1'b1);
+
+      // First gate, in a cell that starts at the radar. Strong echo clips the
+      // covariance near the radar, so RAIN_RHO is lowered to make gate 0 rain.
+      set_reg(R_RAIN, {8'd0, 8'd100, 4'd0, 12'd320});
+      weather_cell(120, CELL_AT_START, gates, first, last, peak);
+      withheld_case("double error in word 0 at the first gate", gates, 0, 32'h0000_0081, 0, 0, 1'b0);
+      withheld_case("single error in word 2 at the first gate", gates, 0, 0, 0, 32'h0000_0100, 1'b0);
+      set_reg(R_RAIN, default_value(R_RAIN));
+
+      // far gate, in a ray that ends inside its cell
+      weather_cell(160, CELL_AT_END, gates, first, last, peak);
+      withheld_case("double error in word 2 at the far gate", gates, gates.size() - 1, 0, 0, 32'h0000_0003, 1'b1);
+      withheld_case("double error in word 1 at the far gate", gates, gates.size() - 1, 0, 32'hC000_0000, 0, 1'b1);
+
+      // Rays of one and two gates with gate 0 withheld, so that withheld gates
+      // follow each other through the backward pass.
+      inject(0, 0, 32'h0000_0C00, 0);
+      withheld_before = uncorrectable_records;
+      for (int i = 0; i < 16; i++)
+        add_ray(i % 3 == 2 ? 2 : 1, PROFILE_WEATHER, 0, 0, 1'b1);
+      check_quiet("consecutive withheld gates");
+      if (uncorrectable_records - withheld_before != 16)
+        miss($sformatf("%0d withheld records in 16 rays with gate 0 injected", uncorrectable_records - withheld_before));
+      clear_sticky();
+
+      // a mixed workload under the same injection, then injection off
+      inject(pick(2, 30), 0, 0, 32'h0500_0000);
+      send_rays(6, 90, PROFILE_MIXED);
+      check_quiet("mixed rays with a withheld gate");
+      clear_sticky();
+      set_reg(R_INJECT, 32'd0);
+      commit();
+      send_rays(2, 60, PROFILE_WEATHER);
+      check_quiet("injection off");
+      note($sformatf("%0d withheld records checked", withheld_checked));
+      if (withheld_checked < 32)
+        miss($sformatf("only %0d withheld records checked", withheld_checked));
+    endtask
+
+    // STICKY BIT AGAINST STATUS READS
+    task test_eco_sticky();
+      logic [31:0] status;
+      int result;
+      bit polling;
+      bit seen;
+      int reads;
+      longint taken;
+      real start_ns;
+      real accepted_ns;
+      eco_bring_up();
+
+      // clean and corrected gates leave ECC_WITHHELD at 0
+      send_rays(3, 60, PROFILE_WEATHER);
+      check_quiet("clean rays");
+      inject(7, 32'h0000_0200, 0, 0);
+      send_rays(3, 60, PROFILE_WEATHER);
+      check_quiet("corrected words");
+      if (sticky_expect != 1 || withheld_expect != 0)
+        miss("corrected words did not leave ECC_CORRECTED alone set");
+
+      // one gate with a corrected and an uncorrectable word sets both, one clear clears both
+      inject(12, 32'h0000_0001, 32'h0000_0300, 0);
+      add_ray(40, PROFILE_WEATHER, 0, 0, 1'b1);
+      check_quiet("corrected and uncorrectable words in one gate");
+      if (sticky_expect != 1 || withheld_expect != 1)
+        miss("a gate with both kinds of word did not set both bits");
+      clear_sticky();
+      check_quiet("both bits cleared");
+
+      // The far gate's record waits at the output, and the bit must read 1 before
+      // the record is taken. A clear taken then must leave it at 0 for good.
+      inject(39, 0, 0, 32'hC000_0000);
+      sink_mode = SINK_NEVER;
+      expect_stop = 1'b1;
+      taken = records_out;
+      add_ray(40, PROFILE_WEATHER, 0, 0, 1'b1);
+      while (!fmt_valid)
+        @(posedge clk_core);
+      if (fmt_data[12:4] != 9'd39 || !fmt_data[76])
+        miss($sformatf("first record offered: %s", record_text(fmt_data)));
+      hclk_wait(STATUS_DELAY + 2);
+      status_read(status);
+      if (!status[S_WITHHELD])
+        miss("ECC_WITHHELD reads 0 while the withheld gate's record waits at the output");
+      reg_write(R_COMMAND, 32'd2, OKAY, result);
+      hclk_wait(STATUS_DELAY + 4);
+      status_read(status);
+      if (status[S_WITHHELD] || status[S_ECC])
+        miss($sformatf("STATUS 0x%08h after a clear taken behind the withheld gate", status));
+      if (records_out != taken || !fmt_valid)
+        miss("the held record left before the clear was checked");
+      sink_mode = SINK_ALWAYS;
+      drain();
+      expect_stop = 1'b0;
+      sticky_expect = 0;
+      withheld_expect = 0;
+      check_quiet("clear behind a withheld gate");
+
+      // STATUS polled back to back while rays with a withheld gate 20 pass. No
+      // read may show the bit before that gate was accepted, every read that
+      // starts 16 hclk cycles after its record was taken must, and the bit never
+      // falls without a clear.
+      inject(20, 32'h0C00_0000, 0, 0);
+      withheld_taken_ns = 0.0;
+      taken = gates_in;
+      accepted_ns = 0.0;
+      seen = 1'b0;
+      reads = 0;
+      polling = 1'b1;
+      fork
+        begin
+          for (int i = 0; i < 4; i++)
+            add_ray(pick(30, 80), PROFILE_WEATHER, pick(0, 40), 0, 1'b1);
+          while (gates_in < taken + 21)
+            @(posedge clk_core);
+          accepted_ns = $realtime;
+          drain();
+          hclk_wait(STATUS_DELAY + 4);
+          polling = 1'b0;
+        end
+        while (polling) begin
+          start_ns = $realtime;
+          status_read(status);
+          reads++;
+          if (status[S_WITHHELD] && accepted_ns == 0.0)
+            miss("ECC_WITHHELD read as 1 before the withheld gate was accepted");
+          if (seen && !status[S_WITHHELD])
+            miss("ECC_WITHHELD fell without a clear");
+          if (withheld_taken_ns > 0.0 && start_ns - withheld_taken_ns >= (STATUS_DELAY + 2) * host_period &&
+              !status[S_WITHHELD])
+            miss($sformatf("ECC_WITHHELD reads 0 %0.1f ns after a withheld record was taken", start_ns - withheld_taken_ns));
+          seen = seen | status[S_WITHHELD];
+        end
+      join
+      note($sformatf("%0d STATUS reads while withheld gates passed", reads));
+      if (!seen)
+        miss("ECC_WITHHELD never read 1 while withheld gates passed");
+      check_quiet("reads against the set");
+
+      // hresetn keeps the bit, rst_core_n clears it
+      host_reset_assert(1'b0);
+      host_reset_release_after($realtime, RESET_MIN_NS);
+      resolve_bank_after_host_reset();
+      check_all_registers();
+      status_read(status);
+      if (!status[S_WITHHELD] || !status[S_CONFIGURED])
+        miss($sformatf("STATUS 0x%08h after hresetn alone: ECC_WITHHELD or CONFIGURED lost", status));
+      send_rays(2, 50, PROFILE_WEATHER);
+      check_quiet("traffic after hresetn");
+      core_reset_assert();
+      #(RESET_MIN_NS);
+      core_reset_release();
+      wait_core_ready();
+      eco_program();
+      commit();
+      send_rays(2, 50, PROFILE_WEATHER);
+      check_quiet("after rst_core_n");
+    endtask
+
+    // CLEAR_STICKY AGAINST A WITHHELD GATE
+    // Two rays wait behind the held output. The first has a corrected word at
+    // gate 0 and the second an uncorrectable word at its far gate, which the
+    // backward pass reads m cycles later. Both rays are written by then. The
+    // output is released k core cycles after a fixed point of the 100 ns pattern
+    // of the two clocks, and the clear is written at a fixed hclk edge of that
+    // pattern, so each step of k moves both gates one core cycle later against
+    // the clear. With also_corrected the far gate has a corrected word as well.
+    task clear_point(int k, bit also_corrected, output bit [1:0] outcome, output longint offset,
+                     output longint distance, output longint clear_at, output bit after_corrected,
+                     output bit after_withheld);
+      logic [31:0] status;
+      int result;
+      longint accepted;
+      longint align;
+      longint clear_cycle;
+      sink_mode = SINK_NEVER;
+      expect_stop = 1'b1;
+      inject(0, 32'h0000_0004, 0, 0);
+      accepted = gates_in;
+      add_ray(CLEAR_RAY, PROFILE_WEATHER, 0, 0, 1'b1);
+      while (gates_in == accepted)
+        @(posedge clk_core);
+      inject(5, also_corrected ? 32'h0000_0040 : 32'h0, 32'h3000_0000, 0);
+      add_ray(6, PROFILE_WEATHER, 0, 0, 1'b1);
+      while (feed.size() > 0 || est_valid || cur_ray != null)
+        @(posedge clk_core);
+      repeat (LATENCY_LIMIT + 40) @(posedge clk_core);
+      sticky_expect = STICKY_UNKNOWN;
+      withheld_expect = STICKY_UNKNOWN;
+
+      @(posedge hclk);
+      while ($realtime - 100.0 * $floor($realtime / 100.0) >= host_period)
+        @(posedge hclk);
+      align = core_cycle;
+      fork
+        begin
+          hclk_wait(CLEAR_WAIT);
+          reg_write(R_COMMAND, 32'd2, OKAY, result);
+          clear_cycle = core_cycle;
+        end
+        begin
+          repeat (k + 1) @(posedge clk_core);
+          sink_mode = SINK_ALWAYS;
+        end
+      join
+      drain();
+      expect_stop = 1'b0;
+      hclk_wait(STATUS_DELAY + 4);
+      status_read(status);
+      outcome = {status[S_ECC], status[S_WITHHELD]};
+      distance = last_withheld_cycle - last_corrected_cycle;
+      offset = last_withheld_cycle - clear_cycle;
+      clear_at = clear_cycle - align;
+      after_corrected = clear_cycle > last_corrected_cycle;
+      after_withheld = clear_cycle > last_withheld_cycle;
+      clear_sticky();
+    endtask
+
+    // Outcomes are {ECC_CORRECTED, ECC_WITHHELD}. With the clear in cycle c, the
+    // corrected word entering in s - m and the withheld gate in s, the bits read
+    // 11 for c <= s - m, 01 for s - m < c <= s and 00 after, because the word and
+    // the gate each win a clear in their own cycle. That gives exactly m steps of
+    // 01, m being the distance between the two records at the output. When the
+    // far gate also has a corrected word, 01 never shows and 11 starts at the
+    // offset where ECC_WITHHELD first stayed set.
+    task clear_sweep(bit also_corrected, int withheld_from, output int set_from, output int distance);
+      bit [1:0] outcome [CLEAR_STEPS];
+      longint offset [CLEAR_STEPS];
+      longint distances [CLEAR_STEPS];
+      longint clear_at [CLEAR_STEPS];
+      bit after_corrected;
+      bit after_withheld;
+      int window;
+      int window_first;
+      string line;
+      string what;
+      what = also_corrected ? "far gate with both kinds of word" : "far gate with an uncorrectable word";
+      window = 0;
+      window_first = -1;
+      set_from = -1;
+      line = "";
+      for (int k = 0; k < CLEAR_STEPS; k++) begin
+        clear_point(k, also_corrected, outcome[k], offset[k], distances[k], clear_at[k], after_corrected, after_withheld);
+        line = {line, $sformatf(" %0d:%b", offset[k], outcome[k])};
+        if (outcome[k] == 2'b10)
+          miss($sformatf("%s, step %0d: ECC_CORRECTED kept and ECC_WITHHELD cleared, but the corrected word entered first", what, k));
+        if (after_corrected && outcome[k][1])
+          miss($sformatf("%s, step %0d: ECC_CORRECTED reads 1 after a clear taken behind its record", what, k));
+        if (after_withheld && outcome[k][0])
+          miss($sformatf("%s, step %0d: ECC_WITHHELD reads 1 after a clear taken behind its record", what, k));
+        if (distances[k] != distances[0] || clear_at[k] != clear_at[0] || offset[k] != offset[0] + k)
+          miss($sformatf("%s, step %0d: distance %0d, clear at %0d, offset %0d; step 0 had %0d, %0d, %0d", what,
+                         k, distances[k], clear_at[k], offset[k], distances[0], clear_at[0], offset[0]));
+        if (k > 0 && outcome[k] < outcome[k - 1])
+          miss($sformatf("%s, step %0d: outcome %b after %b", what, k, outcome[k], outcome[k - 1]));
+        if (outcome[k] == 2'b01) begin
+          window++;
+          if (window_first < 0)
+            window_first = k;
+        end
+        if (outcome[k][0] && set_from < 0)
+          set_from = int'(offset[k]);
+      end
+      distance = int'(distances[0]);
+      note($sformatf("%s: offset:outcome per step:%s", what, line));
+      note($sformatf("%s: records %0d cycles apart, %0d steps read 01 from step %0d, ECC_WITHHELD set from offset %0d",
+                     what, distance, window, window_first, set_from));
+      if (outcome[0] != 2'b00 || outcome[CLEAR_STEPS - 1] != 2'b11)
+        miss($sformatf("%s: the sweep does not span the clear, first outcome %b, last %b", what, outcome[0],
+                       outcome[CLEAR_STEPS - 1]));
+      if (window != (also_corrected ? 0 : distance))
+        miss($sformatf("%s: %0d steps read 01, expected %0d", what, window, also_corrected ? 0 : distance));
+      if (withheld_from >= 0 && set_from != withheld_from)
+        miss($sformatf("%s: ECC_WITHHELD stays set from offset %0d, and from %0d without the corrected word", what,
+                       set_from, withheld_from));
+    endtask
+
+    task test_eco_clear();
+      int set_from;
+      int also_from;
+      int distance;
+      eco_bring_up();
+      clear_sweep(1'b0, -1, set_from, distance);
+      clear_sweep(1'b1, set_from, also_from, distance);
+      check_quiet("clear sweeps");
+    endtask
   endclass
 
   bench_c bench;
@@ -3173,7 +3638,7 @@
   initial begin
     int seed;
     string names[$];
-    model = new;
+    model = new(1'b1);
     bench = new;
     host_reg_reset();
     for (int t = 0; t < 3; t++)
@@ -3203,6 +3668,9 @@
         "zphi_cell": bench.test_zphi_cell();
         "host_reset_view": bench.test_host_reset_view();
         "run_stop_race": bench.test_run_stop_race();
+        "eco_withheld": bench.test_eco_withheld();
+        "eco_sticky": bench.test_eco_sticky();
+        "eco_clear": bench.test_eco_clear();
         default: miss($sformatf("unknown test %s", test_name));
       endcase
     end
