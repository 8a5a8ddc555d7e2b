// PIA left at the near end of a rain cell (I(g) = I0) by the model's ZPHI
// backward pass, for every pair of ZPHI_B = round(340.2 b) and
// ZPHI_KA = round(256 log2(69.49 / b)) that some b from 0.6 to 1.0 gives
// (326 pairs), and every PIAT whose E stays under 4096. At I(g) = I0 the
// ratio C I(g)/I0 is C whatever I0 is, so one I0 stands for all. Run by
// 'make zphi-front'; it prints the worst residual of each pair with the span
// of b that gives it, and the worst over all pairs. It is a survey, not a
// test: it has no pass or fail.
module zphi_front_sweep;
  import hca_model_pkg::*;

  hca_model model;

  function automatic int ka_of(real b);
    return int'($floor(256.0 * $ln(69.49 / b) / $ln(2.0) + 0.5));
  endfunction

  // b at which 256 log2(69.49 / b) equals x
  function automatic real b_at_ka(real x);
    return 69.49 / $pow(2.0, x / 256.0);
  endfunction

  initial begin
    int worst;
    int worst_b;
    int worst_ka;
    int worst_piat;
    int pairs;
    int octaves;
    int attenuation;
    int residual;
    int i0;
    model = new();
    i0 = 1000003;
    worst = 0;
    worst_b = 0;
    worst_ka = 0;
    worst_piat = 0;
    pairs = 0;
    model.config_in_use = model_cfg_reset();
    model.config_in_use.zphi_alpha = 101;
    model.ray_length = 2;
    model.gate_rain[0:1] = '{1, 1};
    model.gate_t[0:1] = '{1, 1};
    model.gate_phase_filtered[0] = 0;
    for (int zphi_b = 204; zphi_b <= 340; zphi_b++) begin
      real b_low;
      real b_high;
      // round(340.2 b) = zphi_b for b from (zphi_b - 0.5) / 340.2 up to, not
      // including, (zphi_b + 0.5) / 340.2; ZPHI_KA falls as b rises
      b_low = (zphi_b - 0.5) / 340.2;
      b_high = (zphi_b + 0.5) / 340.2;
      if (b_low < 0.6)
        b_low = 0.6;
      if (b_high > 1.0)
        b_high = 1.0;
      for (int zphi_ka = ka_of(b_high); zphi_ka <= ka_of(b_low); zphi_ka++) begin
        int worst_here;
        int piat_here;
        int piat_count;
        real span_low;
        real span_high;
        span_low = b_at_ka(zphi_ka + 0.5);
        span_high = b_at_ka(zphi_ka - 0.5);
        if (span_low < b_low)
          span_low = b_low;
        if (span_high > b_high)
          span_high = b_high;
        pairs++;
        model.config_in_use.zphi_b = zphi_b;
        model.config_in_use.zphi_ka = zphi_ka;
        worst_here = 0;
        piat_here = 0;
        piat_count = 0;
        for (int piat = 1; piat <= 4095; piat++) begin
          model.gate_phase_filtered[1] = (piat * 256 + 100) / 101;
          model.derive_zphi();
          if (model.zphi_e >= 4096)
            break;
          if (model.zphi_piat != piat || !model.zphi_att) begin
            $display("SWEEP ERROR: PIAT %0d not reached at ZPHI_B %0d ZPHI_KA %0d", piat, zphi_b, zphi_ka);
            $fatal(1);
          end
          piat_count++;
          attenuation = hca_model::attenuation_at(i0, hca_model::log2q(i0, 25), model.zphi_lc, zphi_ka, octaves);
          residual = (piat <<< 8) - attenuation;
          residual = residual < 0 ? 0 : residual >>> 8;
          if (residual > worst_here) begin
            worst_here = residual;
            piat_here = piat;
          end
        end
        $display("ZPHI_B %0d ZPHI_KA %0d (b %.5f to %.5f): PIAT 1 to %0d, worst %0d (PIAT %0d)",
                 zphi_b, zphi_ka, span_low, span_high, piat_count, worst_here, piat_here);
        if (worst_here > worst) begin
          worst = worst_here;
          worst_b = zphi_b;
          worst_ka = zphi_ka;
          worst_piat = piat_here;
        end
      end
    end
    $display("SWEEP WORST residual %0d at ZPHI_B %0d ZPHI_KA %0d, PIAT %0d (%0d pairs)",
             worst, worst_b, worst_ka, worst_piat, pairs);
    $finish;
  end
endmodule
