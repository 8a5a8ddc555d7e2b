module hca_model_selftest;
  import hca_model_pkg::*;

  // Every checked value is widened to 64 bits on its way into check.
  /* verilator lint_off WIDTHEXPAND */

  int errors = 0;
  int checks = 0;

  task automatic check(string name, longint got, longint expected);
    checks++;
    if (got != expected) begin
      errors++;
      $display("MISMATCH %s: got %0d, expected %0d", name, got, expected);
    end
  endtask

  task automatic check_record(string name, bit [79:0] got, bit [79:0] expected);
    checks++;
    if (got != expected) begin
      errors++;
      $display("MISMATCH %s: got %h, expected %h", name, got, expected);
    end
  endtask

  task automatic check_true(string name, bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISMATCH %s", name);
    end
  endtask

  function automatic bit [95:0] gate(int ph, int pv, int re, int im);
    return {im[23:0], re[23:0], pv[23:0], ph[23:0]};
  endfunction

  // covariance of magnitude 2^14 at a phase in 1/4096 circle
  function automatic bit [95:0] polar_gate(int power, real phase);
    real angle;
    angle = 2.0 * 3.14159265358979 * phase / 4096.0;
    return gate(power, power, int'($floor(16384.0 * $cos(angle) + 0.5)), int'($floor(16384.0 * $sin(angle) + 0.5)));
  endfunction

  function automatic bit [79:0] output_record(int class_code, int index, int z, int zdr, int rho, int kdp, int pia,
                                              int confidence, bit corrected, bit uncorrectable, bit rain, int ray);
    return {ray[1:0], rain, uncorrectable, corrected, confidence[7:0], pia[11:0], kdp[11:0], rho[7:0], zdr[9:0],
            z[11:0], index[8:0], class_code[3:0]};
  endfunction

  hca_model model;
  hca_model eco_model;
  model_cfg_t cfg;
  bit [95:0] gates[$];
  bit [79:0] records[$];
  bit [79:0] reference[$];
  longint magnitude;
  int normalized;
  int shift;
  int phi;
  bit [31:0] word;
  bit [31:0] flipped;
  bit [25:0] data;
  bit corrected;
  bit uncorrectable;
  int mask;
  int ones;
  int iterations;
  int coefficient_sum;
  bit [95:0] single[$];

  // the six-gate cell of the backward pass above, one gate flagged uncorrectable
  function automatic void six_gate_cell(hca_model m, int flagged);
    m.config_in_use = model_cfg_reset();
    m.ray_length = 6;
    m.gate_rain[0:5] = '{0, 0, 1, 1, 1, 0};
    m.gate_t[0:5] = '{0, 0, 1000, 2000, 3000, 0};
    m.gate_phase_filtered[0:5] = '{0, 50, 100, 300, 500, 520};
    m.derive_zphi();
    for (int g = 0; g < 6; g++) begin
      m.gate_record_read[g] = '0;
      m.gate_record_read[g][75:60] = 16'(m.gate_t[g]);
      m.gate_uncorrectable[g] = g == flagged;
    end
    m.correct_attenuation();
  endfunction

  initial begin
    model = new();
    iterations = hca_pkg::FILTER_ITERATIONS_DEFAULT;

    // LOG2
    check("LOG2(0,24)", hca_model::log2q(0, 24), 0);
    check("LOG2(1,24)", hca_model::log2q(1, 24), 3);
    check("LOG2(2,10)", hca_model::log2q(2, 10), 259);
    check("LOG2(3,10)", hca_model::log2q(3, 10), 405);
    check("LOG2(5,10)", hca_model::log2q(5, 10), 596);
    check("LOG2(512,10)", hca_model::log2q(512, 10), 2307);
    check("LOG2(1000,10)", hca_model::log2q(1000, 10), 2550);
    check("LOG2(2^24-1,24)", hca_model::log2q(24'hFFFFFF, 24), 6145);
    check("LOG2(0x1234567,27)", hca_model::log2q(27'h1234567, 27), 6193);

    // EXP2 AND DB
    check("EXP2(0,16)", hca_model::exp2q(0, 16), 1);
    check("EXP2(255,16)", hca_model::exp2q(255, 16), 1);
    check("EXP2(300,16)", hca_model::exp2q(300, 16), 2);
    check("EXP2(4095,16)", hca_model::exp2q(4095, 16), 65408);
    check("EXP2(4096,16)", hca_model::exp2q(4096, 16), 65535);
    check("EXP2(-1,16)", hca_model::exp2q(-1, 16), 0);
    check("EXP2(5248,26)", hca_model::exp2q(5248, 26), 1572864);
    check("EXP2(6655,26)", hca_model::exp2q(6655, 26), 66977792);
    check("DB(256)", db(256), 48);
    check("DB(4099)", db(4099), 771);

    // SEC-DED CODE
    for (int j = 26; j < 32; j++)
      check($sformatf("check column %0d", j), HSIAO_COLUMN[j], 1 << (j - 26));
    for (int t = 0; t < 6; t++) begin
      mask = 0;
      ones = 0;
      for (int b = 0; b < 26; b++) begin
        if (HSIAO_COLUMN[b][t])
          mask |= 1 << b;
      end
      for (int b = 0; b < 32; b++)
        ones += (HSIAO_COLUMN[b] >> t) & 1;
      check($sformatf("row %0d ones", t), ones, 16);
      check($sformatf("row %0d encoder mask", t), HSIAO_DATA_MASK[t], mask);
      case (t)
        0: check("row 0 mask", mask, 'h3d003ff);
        1: check("row 1 mask", mask, 'h3b0fc0f);
        2: check("row 2 mask", mask, 'h3771c71);
        3: check("row 3 mask", mask, 'h2fb6592);
        4: check("row 4 mask", mask, 'h1fdaaa4);
        default: check("row 5 mask", mask, 'h3eed348);
      endcase
    end
    check("encode 0", hca_model::secded_encode(26'h0), 32'h00000000);
    check("encode 1", hca_model::secded_encode(26'h1), 32'h1C000001);
    check("encode 3", hca_model::secded_encode(26'h3), 32'h30000003);
    check("encode bit 25", hca_model::secded_encode(26'h2000000), 32'hBE000000);
    check("encode all ones", hca_model::secded_encode(26'h3FFFFFF), 32'hFFFFFFFF);

    hca_model::secded_decode(32'h1C000001, data, corrected, uncorrectable);
    check("clean data", data, 1);
    check("clean flags", {corrected, uncorrectable}, 0);
    hca_model::secded_decode(32'h18000001, data, corrected, uncorrectable);
    check("check bit error data", data, 1);
    check("check bit error flags", {corrected, uncorrectable}, 2'b10);
    hca_model::secded_decode(32'h1C000003, data, corrected, uncorrectable);
    check("data bit error data", data, 1);
    check("data bit error flags", {corrected, uncorrectable}, 2'b10);
    hca_model::secded_decode(32'h9C000000, data, corrected, uncorrectable);
    check("double error data as read", data, 0);
    check("double error flags", {corrected, uncorrectable}, 2'b01);

    word = hca_model::secded_encode(26'h2AAAAAA);
    for (int a = 0; a < 32; a++) begin
      flipped = word ^ (32'h1 << a);
      hca_model::secded_decode(flipped, data, corrected, uncorrectable);
      check($sformatf("single error %0d data", a), data, 26'h2AAAAAA);
      check($sformatf("single error %0d flags", a), {corrected, uncorrectable}, 2'b10);
      for (int b = a + 1; b < 32; b++) begin
        flipped = word ^ (32'h1 << a) ^ (32'h1 << b);
        hca_model::secded_decode(flipped, data, corrected, uncorrectable);
        check($sformatf("double error %0d %0d data", a, b), data, flipped[25:0]);
        check($sformatf("double error %0d %0d flags", a, b), {corrected, uncorrectable}, 2'b01);
      end
    end

    // CORDIC
    hca_model::cordic_normalized(4000000, 0, normalized, phi, shift);
    check("angle +x", phi, 0);
    check("shift of 4000000", shift, 7);
    check("magnitude +x", normalized, 51467);
    hca_model::cordic_normalized(3000000, 1004000, normalized, phi, shift);
    check("angle with z at a rounding step", phi, 211);
    check("magnitude with z at a rounding step", normalized, 40706);
    hca_model::cordic_normalized(1, 1, normalized, phi, shift);
    check("angle of (1, 1)", phi, 492);
    check("magnitude of (1, 1)", normalized, 16);
    hca_model::cordic_normalized(-8388608, 16384, normalized, phi, shift);
    check("shift of full scale", shift, 9);
    hca_model::cordic_normalized(16384, -32767, normalized, phi, shift);
    check("shift of 2^15 - 1", shift, 0);
    hca_model::cordic_normalized(0, -32768, normalized, phi, shift);
    check("shift of 2^15", shift, 1);
    hca_model::cordic(4000000, 4000000, magnitude, phi);
    check("angle +x +y", phi, 512);
    hca_model::cordic(0, 4000000, magnitude, phi);
    check("angle +y", phi, 1024);
    hca_model::cordic(-4000000, 4000000, magnitude, phi);
    check("angle -x +y", phi, 1536);
    hca_model::cordic(-4000000, 0, magnitude, phi);
    check("angle -x", phi, 2048);
    hca_model::cordic(-8388608, -8388608, magnitude, phi);
    check("angle -x -y full scale", phi, 2560);
    hca_model::cordic(0, -4000000, magnitude, phi);
    check("angle -y", phi, 3072);
    hca_model::cordic(4000000, -4000000, magnitude, phi);
    check("angle +x -y", phi, 3584);
    hca_model::cordic(0, 0, magnitude, phi);
    check("zero vector magnitude", magnitude, 0);
    check("zero vector angle", phi, 1136);
    hca_model::cordic(1, 0, magnitude, phi);
    check("unit vector magnitude", magnitude, 16);
    check("unit vector angle", phi, 3984);

    // MOMENTS
    model.config_in_use = model_cfg_reset();
    model.ray_length = 1;
    model.gate_input[0] = gate(65536, 32768, 65536, 0);
    model.compute_moments();
    check("Z", model.gate_z[0], 771);
    check("Zdr", model.gate_zdr[0], 48);
    model.config_in_use.z_cal = -1000;
    model.config_in_use.zdr_cal = -128;
    model.compute_moments();
    check("Z with negative Z_CAL", model.gate_z[0], -229);
    check("Zdr with negative ZDR_CAL", model.gate_zdr[0], -80);
    model.config_in_use.z_cal = 2047;
    model.compute_moments();
    check("Z saturated", model.gate_z[0], 2047);
    model.config_in_use = model_cfg_reset();
    model.gate_input[0] = gate(65536, 65536, 65536, 0);
    model.compute_moments();
    check("rho of a full correlation", model.gate_rho[0], 254);
    model.gate_input[0] = gate(65536, 65536, 32768, 0);
    model.compute_moments();
    check("rho of a half correlation", model.gate_rho[0], 127);
    model.gate_input[0] = gate(64, 64, 16384, 0);
    model.compute_moments();
    check("rho with d below 0", model.gate_rho[0], 255);
    model.gate_input[0] = gate(8388608, 8388608, 1, 0);
    model.compute_moments();
    check("rho with d beyond 9 octaves", model.gate_rho[0], 0);
    model.gate_input[0] = gate(8388608, 8388608, 0, 0);
    model.compute_moments();
    check("rho of a zero covariance", model.gate_rho[0], 0);
    check("dv with both powers", model.gate_dv[0], 1);
    model.gate_input[0] = gate(8388608, 0, 0, 0);
    model.compute_moments();
    check("dv without V power", model.gate_dv[0], 0);

    // UNWRAP
    cfg = model_cfg_reset();
    gates = {gate(65536, 65536, 0, -65536), gate(65536, 65536, 65536, 0), gate(65536, 65536, 0, 65536),
             gate(65536, 8388608, 65536, 0), gate(65536, 65536, -65536, 0)};
    model.process_ray(cfg, gates, 0, iterations, records);
    check_true("low rho gate below UNWRAP_RHO", model.gate_rho[3] < 128 && model.gate_rho[1] >= 128 && model.gate_rho[2] >= 128);
    check("unwrap gate 0", model.gate_phase_unwrapped[0], 3072);
    check("unwrap gate 1", model.gate_phase_unwrapped[1], 4096);
    check("unwrap gate 2", model.gate_phase_unwrapped[2], 5120);
    check("unwrap gate 3 (low rho)", model.gate_phase_unwrapped[3], 4096);
    check("unwrap gate 4 against held reference", model.gate_phase_unwrapped[4], 6144);
    cfg.unwrap_rho = 254;
    model.process_ray(cfg, gates, 0, iterations, records);
    check("unwrap with rho equal to UNWRAP_RHO", model.gate_phase_unwrapped[2], 5120);
    cfg.unwrap_rho = 255;
    model.process_ray(cfg, gates, 0, iterations, records);
    check("unwrap with rho below UNWRAP_RHO", model.gate_phase_unwrapped[2], 1024);
    cfg = model_cfg_reset();

    gates = {};
    for (int g = 0; g < 31; g++) begin
      case (g % 4)
        0: gates.push_back(gate(65536, 65536, 0, -65536));
        1: gates.push_back(gate(65536, 65536, 65536, 0));
        2: gates.push_back(gate(65536, 65536, 0, 65536));
        default: gates.push_back(gate(65536, 65536, -65536, 0));
      endcase
    end
    model.process_ray(cfg, gates, 0, iterations, records);
    check("unwrap gate 28", model.gate_phase_unwrapped[28], 31744);
    check("unwrap gate 29 saturated", model.gate_phase_unwrapped[29], 32767);
    check("unwrap gate 30 saturated", model.gate_phase_unwrapped[30], 32767);

    // TEXTURE
    model.ray_length = 3;
    model.gate_z[0] = 0;
    model.gate_z[1] = 16;
    model.gate_z[2] = 48;
    model.gate_phase_unwrapped[0] = 0;
    model.gate_phase_unwrapped[1] = -16;
    model.gate_phase_unwrapped[2] = -48;
    model.compute_texture();
    check("texture Z gate 0", model.gate_texture_z[0], 16);
    check("texture Z gate 1", model.gate_texture_z[1], 12);
    check("texture Z gate 2", model.gate_texture_z[2], 20);
    check("texture phase gate 0", model.gate_texture_phase[0], 16);
    check("texture phase gate 1", model.gate_texture_phase[1], 12);
    check("texture phase gate 2", model.gate_texture_phase[2], 20);
    model.ray_length = 5;
    for (int g = 0; g < 5; g++)
      model.gate_z[g] = g % 2 == 0 ? -2048 : 2047;
    model.compute_texture();
    check("texture Z saturated", model.gate_texture_z[2], 511);

    // PHASE FILTER
    coefficient_sum = FIR_COEFF[0];
    for (int j = 1; j < 11; j++)
      coefficient_sum += 2 * FIR_COEFF[j];
    check("FIR coefficient sum", coefficient_sum, 256);
    model.config_in_use = model_cfg_reset();
    model.ray_length = 30;
    for (int g = 0; g < 30; g++)
      model.gate_phase_unwrapped[g] = -1000;
    model.gate_phase_unwrapped[15] = -1600;
    model.filter_phase(3);
    check("filter spike iteration 0", model.gate_phase_iteration[1][15], -1056);
    check("filter neighbour iteration 0", model.gate_phase_iteration[1][14], -1000);
    check("filter spike iteration 1", model.gate_phase_iteration[2][15], -1005);
    check("filter spike iteration 2", model.gate_phase_iteration[3][15], -1005);
    check("filter end of ray", model.gate_phase_filtered[0], -1000);
    for (int g = 0; g < 30; g++)
      model.gate_phase_unwrapped[g] = 1000;
    model.gate_phase_unwrapped[15] = 1600;
    model.filter_phase(3);
    check("filter positive spike iteration 0", model.gate_phase_iteration[1][15], 1056);
    check("filter positive spike", model.gate_phase_filtered[15], 1005);
    for (int g = 0; g < 30; g++)
      model.gate_phase_unwrapped[g] = 0;
    model.gate_phase_unwrapped[15] = 16;
    model.config_in_use.filter_thr[0] = 8;
    model.filter_phase(1);
    check("filter rounding half up", model.gate_phase_filtered[15], 2);
    check("filter rounding below half", model.gate_phase_filtered[14], 0);

    // KDP
    model.ray_length = 3;
    model.gate_phase_filtered[0:2] = '{0, 100, 300};
    model.compute_kdp();
    check("KDP rising gate 0", model.gate_kdp[0], 314);
    check("KDP rising gate 1", model.gate_kdp[1], 329);
    check("KDP rising gate 2", model.gate_kdp[2], 322);
    model.gate_phase_filtered[0:2] = '{300, 100, 0};
    model.compute_kdp();
    check("KDP falling gate 0", model.gate_kdp[0], -323);
    check("KDP falling gate 1", model.gate_kdp[1], -330);
    check("KDP falling gate 2", model.gate_kdp[2], -315);
    model.ray_length = 40;
    for (int g = 0; g < 40; g++)
      model.gate_phase_filtered[g] = 16 * g;
    model.compute_kdp();
    check("KDP of a ramp", model.gate_kdp[20], 128);
    for (int g = 0; g < 40; g++)
      model.gate_phase_filtered[g] = 1000 * g - 20000;
    model.compute_kdp();
    check("KDP saturated", model.gate_kdp[20], 2047);

    // ZPHI CONSTANTS AND BACKWARD PASS
    model.config_in_use = model_cfg_reset();
    model.ray_length = 6;
    model.gate_rain[0:5] = '{0, 0, 1, 1, 1, 0};
    model.gate_t[0:5] = '{0, 0, 1000, 2000, 3000, 0};
    model.gate_phase_filtered[0:5] = '{0, 50, 100, 300, 500, 520};
    model.derive_zphi();
    check("first rain gate", model.zphi_first_rain, 2);
    check("last rain gate", model.zphi_last_rain, 4);
    check("I0", model.zphi_i0, 6000);
    check("dPhi", model.zphi_dphi, 400);
    check("PIAT", model.zphi_piat, 157);
    check("E", model.zphi_e, 650);
    check("CM", model.zphi_cm, 1320);
    check("LC", model.zphi_lc, 2654);
    check("ATT", model.zphi_att, 1);
    for (int g = 0; g < 6; g++) begin
      model.gate_record_read[g] = '0;
      model.gate_record_read[g][75:60] = 16'(model.gate_t[g]);
    end
    model.correct_attenuation();
    check("S gate 5", model.gate_attenuation[5], 0);
    check("I gate 4", model.gate_integral[4], 3000);
    check("D gate 4", model.gate_octaves[4], 485);
    check("S gate 4", model.gate_attenuation[4], 30592);
    check("D gate 3", model.gate_octaves[3], 620);
    check("S gate 3", model.gate_attenuation[3], 40192);
    check("D gate 2", model.gate_octaves[2], 687);
    check("S gate 2", model.gate_attenuation[2], 44928);
    check("S gate 0", model.gate_attenuation[0], 44928);
    check("PIA gate 5", model.gate_pia[5], 157);
    check("PIA gate 4", model.gate_pia[4], 37);
    check("PIA gate 3", model.gate_pia[3], 0);
    check("PIA gate 2", model.gate_pia[2], 0);
    check("PIA gate 0", model.gate_pia[0], 0);
    check("Zc gate 4", model.gate_z_corrected[4], 37);
    check("Zdrc gate 4", model.gate_zdr_corrected[4], 5);

    // SN falls from I = 1661 to I = 1664 by a step of LOG2, and S keeps the larger.
    model.ray_length = 2;
    model.gate_rain[0:1] = '{1, 1};
    model.gate_t[0:1] = '{3, 1661};
    model.gate_phase_filtered[0:1] = '{0, 400};
    model.derive_zphi();
    check("two-gate cell PIAT", model.zphi_piat, 157);
    for (int g = 0; g < 2; g++) begin
      model.gate_record_read[g] = '0;
      model.gate_record_read[g][75:60] = 16'(model.gate_t[g]);
    end
    model.correct_attenuation();
    check("S gate 1 of the two-gate cell", model.gate_attenuation[1], 45056);
    check("SN at I = I0", hca_model::attenuation_at(1664, hca_model::log2q(1664, 25), model.zphi_lc, 1658, shift), 44928);
    check("S gate 0 held at the larger", model.gate_attenuation[0], 45056);

    // A gate in front of the cell has I = I0, where S must leave no PIA at the
    // reset values (b = 0.78) for every PIAT below the saturation of CM, whatever
    // I0. At other b from 0.6 to 1.0 up to 8 is left (make zphi-front).
    begin
      int spread[$];
      int failures;
      int worst;
      int residual;
      int octaves;
      int attenuation;
      int short_of;
      spread = {1, 2, 3, 255, 256, 6000, 65535, 65536, 33553920, 33554431};
      while (spread.size() < 40)
        spread.push_back(1 + int'($urandom() % 33554431));
      model.config_in_use = model_cfg_reset();
      model.ray_length = 2;
      model.gate_rain[0:1] = '{1, 1};
      model.gate_t[0:1] = '{1, 1};
      model.gate_phase_filtered[0] = 0;
      failures = 0;
      worst = 0;
      short_of = 0;
      for (int piat = 1; piat <= 989; piat++) begin
        model.gate_phase_filtered[1] = (piat * 256 + 100) / 101;
        model.derive_zphi();
        if (model.zphi_piat != piat || model.zphi_e >= 4096 || !model.zphi_att) begin
          check_true($sformatf("PIAT %0d reached with E %0d under 4096", piat, model.zphi_e), 1'b0);
          continue;
        end
        foreach (spread[k]) begin
          attenuation = hca_model::attenuation_at(spread[k], hca_model::log2q(spread[k], 25), model.zphi_lc,
                                                  model.config_in_use.zphi_ka, octaves);
          residual = (piat <<< 8) - attenuation;
          if (residual > 0)
            short_of++;
          residual = residual < 0 ? 0 : residual >>> 8;
          if (residual != 0) begin
            failures++;
            if (failures <= 4)
              $display("PIA %0d in front of the cell: PIAT %0d, I0 %0d, S %0d", residual, piat, spread[k], attenuation);
          end
          if (residual > worst)
            worst = residual;
        end
      end
      check("PIA in front of the cell for PIAT 1 to 989 and 40 values of I0", failures, 0);
      check("worst PIA in front of the cell", worst, 0);
      $display("front of the cell: S under PIAT << 8 in %0d of %0d cases", short_of, 989 * 40);
    end

    model.ray_length = 512;
    for (int g = 0; g < 512; g++) begin
      model.gate_rain[g] = 1'b1;
      model.gate_t[g] = 65535;
      model.gate_phase_filtered[g] = 0;
      model.gate_record_read[g] = '0;
      model.gate_record_read[g][75:60] = 16'hFFFF;
    end
    model.derive_zphi();
    model.correct_attenuation();
    check("I0 of a full ray", model.zphi_i0, 33553920);
    check("I of a full ray at gate 0", model.gate_integral[0], 33553920);
    model.ray_length = 6;
    for (int g = 0; g < 6; g++)
      model.gate_phase_filtered[g] = 100 * g;
    model.gate_rain[0:5] = '{0, 0, 1, 1, 1, 0};
    model.gate_phase_filtered[4] = 90;
    model.derive_zphi();
    check("dPhi of a falling span", model.zphi_dphi, 0);
    check("ATT of a falling span", model.zphi_att, 0);
    model.gate_phase_filtered[4] = 20100;
    model.config_in_use.zphi_alpha = 255;
    model.derive_zphi();
    check("PIAT clamped", model.zphi_piat, 4095);
    check("CM saturated", model.zphi_cm, 24'hFFFFFF);
    check("LC saturated", model.zphi_lc, 6145);

    // QUANTIZATION
    check("quantize offset and shift", hca_model::quantize(771, -2048, 4), 176);
    check("quantize below 0", hca_model::quantize(-100, 0, 0), 0);
    check("quantize negative offset", hca_model::quantize(-100, -200, 1), 50);
    check("quantize arithmetic shift", hca_model::quantize(-3, 0, 1), 0);
    check("quantize low extreme", hca_model::quantize(-2048, 32767, 0), 0);
    check("quantize high extreme", hca_model::quantize(2047, -32768, 0), 255);

    // ONE-GATE RAYS END TO END
    cfg = model_cfg_reset();
    foreach (model.table_mem[t, w])
      model.table_mem[t][w] = 32'h0;
    for (int t = 0; t < 3; t++) begin
      model.table_mem[t][0] = 32'h0000000F;
      model.table_mem[t][256] = 32'h0000000F;
    end
    single = {gate(0, 0, 0, 0)};
    model.process_ray(cfg, single, 2, iterations, records);
    check("empty gate record count", records.size(), 1);
    check_record("empty gate record", records[0], output_record(15, 0, 0, 0, 0, 0, 0, 11, 0, 0, 0, 2));

    foreach (model.table_mem[t, w])
      model.table_mem[t][w] = 32'h0;
    model.table_mem[0][255] = 32'h00005000;
    model.table_mem[0][256] = 32'h00003000;
    model.table_mem[1][254] = 32'h00040000;
    model.table_mem[1][256] = 32'h00002000;
    model.table_mem[2][0] = 32'h00001000;
    model.table_mem[2][256] = 32'h00000001;
    single = {gate(65536, 65536, 65536, 0)};
    model.process_ray(cfg, single, 1, iterations, records);
    check("T of a rain gate", model.gate_t[0], 6016);
    check_record("sum below UNKNOWN_MIN", records[0], output_record(15, 0, 771, 0, 254, 0, 0, 1, 0, 0, 1, 1));
    cfg.weight[0] = 32'h11112111;
    model.process_ray(cfg, single, 1, iterations, records);
    check_record("rain gate class 3", records[0], output_record(3, 0, 771, 0, 254, 0, 0, 2, 0, 0, 1, 1));
    model.table_mem[1][254] = 32'h000F0000;
    model.table_mem[2][256] = 32'h00010000;
    model.process_ray(cfg, single, 1, iterations, records);
    check("tie goes to the lower class", records[0][3:0], 3);
    model.table_mem[2][256] = 32'h00020000;
    model.process_ray(cfg, single, 1, iterations, records);
    check_record("class 4 by one", records[0], output_record(4, 0, 771, 0, 254, 0, 0, 2, 0, 0, 1, 1));
    cfg.quant_offset[0] = -2048;
    cfg.quant_shift[0] = 4;
    cfg.weight[0] = 32'h21112111;
    model.table_mem[0][176] = 32'hF0000000;
    model.process_ray(cfg, single, 1, iterations, records);
    check("quantized feature 0 address", model.gate_index_q[0][0], 176);
    check_record("class 7 through the quantized address", records[0], output_record(7, 0, 771, 0, 254, 0, 0, 3, 0, 0, 1, 1));

    // OUTPUT ORDER
    gates = {};
    for (int g = 0; g < 5; g++)
      gates.push_back(gate(65536, 65536, 65536, 0));
    model.process_ray(cfg, gates, 3, iterations, records);
    check("five-gate record count", records.size(), 5);
    foreach (records[i]) begin
      check($sformatf("record %0d gate index", i), records[i][12:4], 4 - i);
      check($sformatf("record %0d ray number", i), records[i][79:78], 3);
    end
    gates = {};
    model.process_ray(cfg, gates, 0, iterations, records);
    check("empty ray", records.size(), 0);

    // ERROR INJECTION
    cfg = model_cfg_reset();
    foreach (model.table_mem[t, w])
      model.table_mem[t][w] = 32'h00003000;
    gates = {};
    for (int g = 0; g < 10; g++)
      gates.push_back(gate(65536, 65536, 65536, 0));
    model.process_ray(cfg, gates, 0, iterations, reference);
    check("clean ray corrected", model.ray_any_corrected(), 0);
    check("clean ray class", reference[0][3:0], 3);
    cfg.inject_en = 1'b1;
    cfg.inject_gate = 3;
    cfg.inject_mask = '{32'h00000010, 32'h00000003, 32'h00000000};
    model.process_ray(cfg, gates, 0, iterations, records);
    for (int i = 0; i < 10; i++) begin
      if (i == 6)
        check_record("injected gate", records[i], (reference[i] | (80'h3 << 75)) ^ (80'h30 << 35));
      else
        check_record($sformatf("gate %0d beside the injected one", 9 - i), records[i], reference[i]);
    end
    check("ray corrected", model.ray_any_corrected(), 1);
    check("ray uncorrectable", model.ray_any_uncorrectable(), 1);
    check("corrected words", model.ray_corrected_words, 1);
    cfg.inject_mask = '{32'h00000000, 32'h00000000, 32'h80000000};
    model.process_ray(cfg, gates, 0, iterations, records);
    check_record("check bit injection", records[6], reference[6] | (80'h1 << 75));
    cfg.inject_mask = '{32'h00000000, 32'h00000000, 32'h03000000};
    model.process_ray(cfg, gates, 0, iterations, records);
    check_record("rain and dv as read", records[6], (reference[6] | (80'h1 << 76)) & ~(80'h1 << 77) | 80'hF);
    cfg.inject_gate = 10;
    model.process_ray(cfg, gates, 0, iterations, records);
    check("injection beyond the ray", model.ray_any_corrected(), 0);

    // ECO REVISION: WITHHELD GATES
    // The six-gate cell traced above, with gate 3 and then the far rain gate withheld.
    eco_model = new(1'b1);
    six_gate_cell(eco_model, 3);
    check("withheld: PIAT as in hca", eco_model.zphi_piat, 157);
    check("withheld: PIA gate 5", eco_model.gate_pia[5], 157);
    check("withheld: S gate 4", eco_model.gate_attenuation[4], 30592);
    check("withheld: PIA gate 4", eco_model.gate_pia[4], 37);
    check("withheld: I gate 3", eco_model.gate_integral[3], 3000);
    check("withheld: S gate 3", eco_model.gate_attenuation[3], 30592);
    check("withheld: PIA gate 3", eco_model.gate_pia[3], 37);
    check("withheld: I gate 2", eco_model.gate_integral[2], 4000);
    check("withheld: D gate 2", eco_model.gate_octaves[2], 558);
    check("withheld: S gate 2", eco_model.gate_attenuation[2], 35200);
    check("withheld: PIA gate 2", eco_model.gate_pia[2], 19);
    check("withheld: PIA gate 0", eco_model.gate_pia[0], 19);
    check("withheld: Zc gate 3 from Z as read", eco_model.gate_z_corrected[3], 37);
    six_gate_cell(model, 3);
    check("hca ignores the flag: S gate 3", model.gate_attenuation[3], 40192);
    check("hca ignores the flag: PIA gate 2", model.gate_pia[2], 0);

    eco_model.ray_length = 5;
    for (int g = 0; g < 5; g++)
      eco_model.gate_uncorrectable[g] = g == 4;
    eco_model.derive_zphi();
    check("withheld far gate: PIAT", eco_model.zphi_piat, 157);
    eco_model.correct_attenuation();
    check("withheld far gate: I", eco_model.gate_integral[4], 0);
    check("withheld far gate: S", eco_model.gate_attenuation[4], 0);
    check("withheld far gate: PIA", eco_model.gate_pia[4], 157);
    check("withheld far gate: D gate 3", eco_model.gate_octaves[3], 374);
    check("withheld far gate: S gate 3", eco_model.gate_attenuation[3], 24512);
    check("withheld far gate: PIA gate 3", eco_model.gate_pia[3], 61);
    check("withheld far gate: PIA gate 0", eco_model.gate_pia[0], 37);

    // Injected errors end to end. A corrected word gives the same records in both revisions.
    eco_model.table_mem = model.table_mem;
    cfg = model_cfg_reset();
    cfg.inject_en = 1'b1;
    cfg.inject_gate = 3;
    cfg.inject_mask = '{32'h00000010, 32'h00000000, 32'h00000000};
    model.process_ray(cfg, gates, 0, iterations, reference);
    eco_model.process_ray(cfg, gates, 0, iterations, records);
    for (int i = 0; i < 10; i++)
      check_record($sformatf("corrected word, record %0d in both revisions", i), records[i], reference[i]);
    check("corrected word withholds nothing", eco_model.ray_any_withheld(), 0);
    cfg.inject_mask = '{32'h00000000, 32'h0C000000, 32'h00000000};
    model.process_ray(cfg, gates, 0, iterations, reference);
    eco_model.process_ray(cfg, gates, 0, iterations, records);
    for (int i = 0; i < 10; i++) begin
      if (i == 6)
        check_record("withheld gate is unknown", records[i], {reference[i][79:4], 4'd15});
      else
        check_record($sformatf("record %0d beside the withheld gate", i), records[i], reference[i]);
    end
    check("withheld gate class in hca", reference[6][3:0], 3);
    check("ray withheld", eco_model.ray_any_withheld(), 1);
    check("hca withholds nothing", model.ray_any_withheld(), 0);

    // RAIN CELL
    cfg = model_cfg_reset();
    cfg.z_cal = -800;
    gates = {};
    for (int g = 0; g < 200; g++) begin
      if (g < 80)
        gates.push_back(polar_gate(64, 200.0));
      else if (g < 120)
        gates.push_back(polar_gate(16384, 200.0 + 10.0 * (g - 79)));
      else
        gates.push_back(polar_gate(64, 600.0));
    end
    model.process_ray(cfg, gates, 0, iterations, records);
    check("rain cell first gate", model.zphi_first_rain, 80);
    check("rain cell last gate", model.zphi_last_rain, 119);
    check("rain cell ATT", model.zphi_att, 1);
    check("rain cell PIAT", model.zphi_piat, (model.zphi_dphi * 101) >> 8);
    check_true($sformatf("rain cell PIAT %0d near 157", model.zphi_piat), model.zphi_piat >= 140 && model.zphi_piat <= 170);
    for (int g = 120; g < 200; g++)
      check($sformatf("PIA beyond the cell, gate %0d", g), model.gate_pia[g], model.zphi_piat);
    for (int g = 0; g < 80; g++)
      check_true($sformatf("PIA %0d before the cell, gate %0d", model.gate_pia[g], g), model.gate_pia[g] <= model.zphi_piat / 16 + 1);
    for (int g = 1; g < 200; g++)
      check_true($sformatf("PIA rises with range, gate %0d", g), model.gate_pia[g] >= model.gate_pia[g - 1]);
    for (int g = 0; g < 200; g++)
      check($sformatf("Zc gate %0d", g), model.gate_z_corrected[g], model.gate_z[g] + model.gate_pia[g]);
    $display("rain cell: PIAT %0d, PIA %0d before, %0d at gate 100, %0d beyond",
             model.zphi_piat, model.gate_pia[0], model.gate_pia[100], model.gate_pia[199]);

    // A withheld gate inside the cell moves PIA only nearer the radar.
    cfg.inject_en = 1'b1;
    cfg.inject_gate = 100;
    cfg.inject_mask = '{32'h00000000, 32'h00000000, 32'h0C000000};
    model.process_ray(cfg, gates, 0, iterations, reference);
    eco_model.process_ray(cfg, gates, 0, iterations, records);
    check("cell gate 100 uncorrectable", eco_model.gate_uncorrectable[100], 1);
    check_true("cell gate 100 has a term", eco_model.gate_t[100] != 0);
    for (int g = 101; g < 200; g++)
      check_record($sformatf("withheld cell gate: record of gate %0d beyond", g), records[199 - g], reference[199 - g]);
    check("withheld cell gate: PIA as its far neighbour", eco_model.gate_pia[100], eco_model.gate_pia[101]);
    check("withheld cell gate: class", records[99][3:0], 15);
    check_true("withheld cell gate: PIA moves nearer the radar", eco_model.gate_pia[90] != model.gate_pia[90]);
    $display("withheld cell gate: PIA at gate 90 %0d in hca_eco, %0d in hca", eco_model.gate_pia[90], model.gate_pia[90]);
    cfg.inject_en = 1'b0;

    // FULL RAYS
    void'($urandom(7));
    for (int ray = 0; ray < 200; ray++) begin
      gates = {};
      for (int g = 0; g < 512; g++)
        gates.push_back({$urandom(), $urandom(), $urandom()});
      model.process_ray(cfg, gates, ray, iterations, records);
      if (records.size() != 512 || records[0][12:4] != 511 || records[511][12:4] != 0)
        check_true($sformatf("random ray %0d shape", ray), 1'b0);
    end

    if (errors == 0) begin
      $display("MODEL SELFTEST PASS (%0d checks)", checks);
    end else begin
      $display("MODEL SELFTEST FAIL (%0d of %0d checks)", errors, checks);
      $fatal(1, "model self-test failed");
    end
    $finish;
  end

endmodule
