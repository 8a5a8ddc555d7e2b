// PIA left at the near end of a rain cell (I(g) = I0) by the model's ZPHI
// backward pass, for every ZPHI_B from 204 to 340 (b from 0.6 to 1.0) with
// ZPHI_KA = round(256 log2(69.49 / b)), b = ZPHI_B / 340.2, and every PIAT
// whose E stays under 4096, and at b = 0.84 for PIAT 510 to 518. Run by
// 'make zphi-front'; it prints the worst residual for each ZPHI_B, over the
// whole sweep, and at each of those b = 0.84 points. It is a survey, not a
// test: it has no pass or fail.
module zphi_front_sweep;
  import hca_model_pkg::*;

  hca_model model;

  initial begin
    int spread[5];
    int worst;
    int worst_b;
    int worst_piat;
    int octaves;
    int attenuation;
    int residual;
    model = new();
    spread = '{1, 255, 65536, 1000003, 33554431};
    worst = 0;
    worst_b = 0;
    worst_piat = 0;
    model.config_in_use = model_cfg_reset();
    model.config_in_use.zphi_alpha = 101;
    model.ray_length = 2;
    model.gate_rain[0:1] = '{1, 1};
    model.gate_t[0:1] = '{1, 1};
    model.gate_phase_filtered[0] = 0;
    for (int zphi_b = 204; zphi_b <= 340; zphi_b++) begin
      int worst_here;
      int piat_here;
      int cases;
      int piat_count;
      real b;
      b = zphi_b / 340.2;
      model.config_in_use.zphi_b = zphi_b;
      model.config_in_use.zphi_ka = int'($floor(256.0 * $ln(69.49 / b) / $ln(2.0) + 0.5));
      worst_here = 0;
      piat_here = 0;
      cases = 0;
      piat_count = 0;
      for (int piat = 1; piat <= 4095; piat++) begin
        model.gate_phase_filtered[1] = (piat * 256 + 100) / 101;
        model.derive_zphi();
        if (model.zphi_e >= 4096)
          break;
        if (model.zphi_piat != piat || !model.zphi_att) begin
          $display("SWEEP ERROR: PIAT %0d not reached at ZPHI_B %0d", piat, zphi_b);
          $fatal(1);
        end
        piat_count++;
        foreach (spread[k]) begin
          attenuation = hca_model::attenuation_at(spread[k], hca_model::log2q(spread[k], 25), model.zphi_lc,
                                                  model.config_in_use.zphi_ka, octaves);
          residual = (piat <<< 8) - attenuation;
          residual = residual < 0 ? 0 : residual >>> 8;
          if (residual != 0)
            cases++;
          if (residual > worst_here) begin
            worst_here = residual;
            piat_here = piat;
          end
        end
      end
      $display("ZPHI_B %0d ZPHI_KA %0d: PIAT 1 to %0d, residual in %0d of %0d cases, worst %0d (PIAT %0d)",
               zphi_b, model.config_in_use.zphi_ka, piat_count, cases, piat_count * 5, worst_here, piat_here);
      if (worst_here > worst) begin
        worst = worst_here;
        worst_b = zphi_b;
        worst_piat = piat_here;
      end
    end
    $display("SWEEP WORST residual %0d at ZPHI_B %0d, PIAT %0d", worst, worst_b, worst_piat);
    // b = 0.84 with both fields rounded from b itself: ZPHI_B = round(340.2 b),
    // ZPHI_KA = round(256 log2(69.49 / b))
    model.config_in_use.zphi_b = 286;
    model.config_in_use.zphi_ka = 1631;
    for (int piat = 510; piat <= 518; piat++) begin
      model.gate_phase_filtered[1] = (piat * 256 + 100) / 101;
      model.derive_zphi();
      attenuation = hca_model::attenuation_at(1000003, hca_model::log2q(1000003, 25), model.zphi_lc,
                                              model.config_in_use.zphi_ka, octaves);
      residual = (piat <<< 8) - attenuation;
      residual = residual < 0 ? 0 : residual >>> 8;
      $display("B084 ZPHI_B 286 ZPHI_KA 1631 PIAT %0d (E %0d): residual %0d", model.zphi_piat, model.zphi_e, residual);
    end
    $finish;
  end
endmodule
