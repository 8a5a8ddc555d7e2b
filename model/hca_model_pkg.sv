package hca_model_pkg;

  // CONFIGURATION
  typedef struct {
    bit        run;
    int        z_cal, zdr_cal, unwrap_rho;   // z_cal, zdr_cal signed
    int        filter_thr[4];
    int        rain_z, rain_rho, zphi_b, zphi_alpha, zphi_ka, zdr_frac, unknown_min;   // rain_z signed
    int        quant_offset[6], quant_shift[6];   // quant_offset signed
    bit [31:0] weight[6];
    bit        inject_en; int inject_gate; bit [31:0] inject_mask[3];
  } model_cfg_t;

  function automatic model_cfg_t model_cfg_reset();
    model_cfg_t cfg;
    cfg.run = 1'b0;
    cfg.z_cal = 0;
    cfg.zdr_cal = 0;
    cfg.unwrap_rho = 128;
    cfg.filter_thr = '{64, 32, 16, 16};
    cfg.rain_z = 320;
    cfg.rain_rho = 230;
    cfg.zphi_b = 265;
    cfg.zphi_alpha = 101;
    cfg.zphi_ka = 1658;
    cfg.zdr_frac = 36;
    cfg.unknown_min = 16;
    cfg.quant_offset = '{0, 0, 0, 0, 0, 0};
    cfg.quant_shift = '{0, 0, 0, 0, 0, 0};
    cfg.weight = '{32'h11111111, 32'h11111111, 32'h11111111,
                   32'h11111111, 32'h11111111, 32'h11111111};
    cfg.inject_en = 1'b0;
    cfg.inject_gate = 0;
    cfg.inject_mask = '{32'h0, 32'h0, 32'h0};
    return cfg;
  endfunction

  // CONSTANTS
  localparam int MAX_GATES = 512;
  localparam int CLASS_COUNT = 8;
  localparam int CLASS_UNKNOWN = 15;
  localparam int CORDIC_GAIN_LOG = 184;       // 256 log2(1.64676)

  localparam int LOG2_CORR[16] = '{3, 9, 14, 17, 20, 21, 22, 22, 21, 20, 18, 16, 13, 10, 6, 2};

  localparam int CORDIC_ATAN[16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  localparam int FIR_COEFF[11] = '{24, 21, 20, 18, 16, 13, 11, 8, 5, 3, 1};

  // Hsiao columns: weight-3, weight-5 rotations, then the check columns
  localparam int HSIAO_COLUMN[32] = '{7, 11, 19, 35, 13, 21, 37, 25, 41, 49,
                                      14, 22, 38, 26, 42, 50, 28, 44, 52, 56,
                                      31, 62, 61, 59, 55, 47,
                                      1, 2, 4, 8, 16, 32};

  function automatic bit [31:0] hsiao_row(int row);
    bit [31:0] mask;
    mask = 32'h0;
    for (int b = 0; b < 26; b++)
      mask[b] = HSIAO_COLUMN[b][row];
    return mask;
  endfunction

  localparam bit [31:0] HSIAO_DATA_MASK[6] = '{hsiao_row(0), hsiao_row(1), hsiao_row(2),
                                               hsiao_row(3), hsiao_row(4), hsiao_row(5)};

  // SATURATION AND FIELDS
  function automatic int saturate_signed(int value, int bits);
    int high;
    int low;
    high = (1 <<< (bits - 1)) - 1;
    low = -(1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int saturate_unsigned(int value, int bits);
    int high;
    high = (1 <<< bits) - 1;
    if (value > high)
      return high;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic int sign_extend(int value, int bits);
    return (value <<< (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic int field(int value, int bits);
    return value & ((1 <<< bits) - 1);
  endfunction

  function automatic int db(int log_value);
    return (log_value * 771) >>> 12;
  endfunction

  // The host sees register fields only, so every value is cut to its field width and
  // the signed fields are sign-extended. A value that already fits passes unchanged.
  function automatic model_cfg_t normalize_cfg(model_cfg_t cfg);
    model_cfg_t result;
    result = cfg;
    result.z_cal = sign_extend(cfg.z_cal, 12);
    result.zdr_cal = sign_extend(cfg.zdr_cal, 8);
    result.unwrap_rho = field(cfg.unwrap_rho, 8);
    for (int k = 0; k < 4; k++)
      result.filter_thr[k] = field(cfg.filter_thr[k], 12);
    result.rain_z = sign_extend(cfg.rain_z, 12);
    result.rain_rho = field(cfg.rain_rho, 8);
    result.zphi_b = field(cfg.zphi_b, 10);
    result.zphi_alpha = field(cfg.zphi_alpha, 8);
    result.zphi_ka = field(cfg.zphi_ka, 12);        // unsigned, positive for every 10-bit ZPHI_B
    result.zdr_frac = field(cfg.zdr_frac, 8);
    result.unknown_min = field(cfg.unknown_min, 11);
    for (int f = 0; f < 6; f++) begin
      result.quant_offset[f] = sign_extend(cfg.quant_offset[f], 16);
      result.quant_shift[f] = field(cfg.quant_shift[f], 4);
    end
    result.inject_gate = field(cfg.inject_gate, 9);
    return result;
  endfunction

  class hca_model;
    bit [31:0] table_mem[3][512];
    bit        eco_revision;       // hca_eco: gates with an uncorrectable word are withheld

    // RAY UNDER PROCESSING
    model_cfg_t config_in_use;
    int         ray_length;
    int         ray_number_in_use;

    // FORWARD PASS PER GATE
    bit [95:0]  gate_input[MAX_GATES];
    bit         gate_dv[MAX_GATES];
    int         gate_log_h[MAX_GATES];
    int         gate_log_v[MAX_GATES];
    int         gate_log_range[MAX_GATES];
    int         gate_log_magnitude[MAX_GATES];
    int         gate_magnitude[MAX_GATES];
    int         gate_cordic_shift[MAX_GATES];
    int         gate_phi[MAX_GATES];
    int         gate_z[MAX_GATES];
    int         gate_zdr[MAX_GATES];
    int         gate_rho[MAX_GATES];
    int         gate_phase_unwrapped[MAX_GATES];
    int         gate_texture_z[MAX_GATES];
    int         gate_texture_phase[MAX_GATES];
    int         gate_phase_iteration[5][MAX_GATES];   // [0] unwrapped, [k+1] after iteration k
    int         gate_phase_filtered[MAX_GATES];
    int         gate_kdp[MAX_GATES];
    bit         gate_rain[MAX_GATES];
    int         gate_t[MAX_GATES];
    bit [77:0]  gate_record[MAX_GATES];
    bit [31:0]  gate_codeword[MAX_GATES][3];

    // ZPHI CONSTANTS
    bit         zphi_rain_seen;
    int         zphi_first_rain;
    int         zphi_last_rain;
    int         zphi_i0;
    int         zphi_dphi;
    int         zphi_piat;
    int         zphi_e;
    longint     zphi_cm;
    int         zphi_lc;
    bit         zphi_att;

    // BACKWARD PASS PER GATE
    bit [77:0]  gate_record_read[MAX_GATES];
    bit         gate_corrected[MAX_GATES];
    bit         gate_uncorrectable[MAX_GATES];
    int         gate_integral[MAX_GATES];
    int         gate_octaves[MAX_GATES];
    int         gate_attenuation[MAX_GATES];
    int         gate_pia[MAX_GATES];
    int         gate_z_corrected[MAX_GATES];
    int         gate_zdr_corrected[MAX_GATES];
    int         gate_feature[MAX_GATES][6];
    int         gate_index_q[MAX_GATES][6];
    int         gate_class_sum[MAX_GATES][CLASS_COUNT];
    int         gate_class[MAX_GATES];
    int         gate_confidence[MAX_GATES];
    bit [79:0]  gate_output[MAX_GATES];

    // RAY STATUS
    int         ray_corrected_words;
    int         ray_uncorrectable_words;

    function new(bit eco = 1'b0);
      eco_revision = eco;
      foreach (table_mem[t, w])
        table_mem[t][w] = 32'h0;
      config_in_use = model_cfg_reset();
      ray_length = 0;
      ray_number_in_use = 0;
      ray_corrected_words = 0;
      ray_uncorrectable_words = 0;
    endfunction

    // COMMON FUNCTIONS
    static function int log2q(longint x, int width);
      longint value;
      int msb;
      bit [31:0] aligned;
      int fraction;
      value = x & ((longint'(1) <<< width) - 1);
      if (value == 0)
        return 0;
      msb = 0;
      for (int b = width - 1; b >= 0; b--) begin
        if (value[b]) begin
          msb = b;
          break;
        end
      end
      aligned = 32'(value << (31 - msb));
      fraction = int'(aligned[30:23]);
      return (msb << 8) + fraction + LOG2_CORR[fraction >> 4];
    endfunction

    static function longint exp2q(longint e, int m);
      longint octave;
      longint fraction;
      longint high;
      longint result;
      if (e < 0)
        return 0;
      octave = e >>> 8;
      fraction = e & 255;
      high = (longint'(1) <<< m) - 1;
      if (octave >= longint'(m))
        return high;
      result = ((256 + fraction) <<< octave) >>> 8;
      return result > high ? high : result;
    endfunction

    // x and y are kept as 18-bit two's complement and z modulo 2^16 after every step.
    static function void cordic_normalized(int re, int im, output int mag, output int phi, output int shift);
      int re_value;
      int im_value;
      int magnitudes;
      int msb;
      int x;
      int y;
      int z;
      int x_shifted;
      int y_shifted;
      re_value = sign_extend(re, 24);
      im_value = sign_extend(im, 24);

      // normalization to 16 significant bits
      magnitudes = absolute(re_value) | absolute(im_value);
      msb = 0;
      for (int b = 23; b > 0; b--) begin
        if (magnitudes[b]) begin
          msb = b;
          break;
        end
      end
      shift = msb > 14 ? msb - 14 : 0;
      re_value = re_value >>> shift;
      im_value = im_value >>> shift;

      if (re_value < 0) begin
        x = -re_value;
        y = -im_value;
        z = 1 << 15;
      end else begin
        x = re_value;
        y = im_value;
        z = 0;
      end

      for (int i = 0; i < 16; i++) begin
        x_shifted = x >>> i;
        y_shifted = y >>> i;
        if (y >= 0) begin
          x = x + y_shifted;
          y = y - x_shifted;
          z = z + CORDIC_ATAN[i];
        end else begin
          x = x - y_shifted;
          y = y + x_shifted;
          z = z - CORDIC_ATAN[i];
        end
        x = (x <<< 14) >>> 14;
        y = (y <<< 14) >>> 14;
        z = z & 32'hFFFF;
      end

      mag = saturate_unsigned(x, 18);
      phi = ((z + 8) >> 4) & 4095;
    endfunction

    // M is the normalized magnitude, to be read with its shift (cordic_normalized)
    static function void cordic(int re, int im, output longint mag, output int phi);
      int magnitude;
      int shift;
      cordic_normalized(re, im, magnitude, phi, shift);
      mag = longint'(magnitude);
    endfunction

    static function bit [31:0] secded_encode(bit [25:0] data);
      bit [5:0] check;
      for (int t = 0; t < 6; t++)
        check[t] = ^(data & HSIAO_DATA_MASK[t][25:0]);
      return {check, data};
    endfunction

    // The syndrome is matched against all 32 columns, so a flipped check bit counts
    // as corrected and leaves the data as read.
    static function void secded_decode(bit [31:0] word, output bit [25:0] data, output bit corrected,
                                       output bit uncorrectable);
      bit [5:0] syndrome;
      for (int t = 0; t < 6; t++)
        syndrome[t] = ^(word & (HSIAO_DATA_MASK[t] | (32'h1 << (26 + t))));

      data = word[25:0];
      corrected = 1'b0;
      if (syndrome != 6'b0) begin
        for (int j = 0; j < 32; j++) begin
          if (6'(HSIAO_COLUMN[j]) == syndrome) begin
            corrected = 1'b1;
            if (j < 26)
              data[j] = ~data[j];
          end
        end
      end
      uncorrectable = (syndrome != 6'b0) && !corrected;
    endfunction

    static function int quantize(int value, int offset, int shift);
      int difference;
      difference = sign_extend(value - offset, 17);
      difference = difference >>> shift;
      if (difference < 0)
        return 0;
      if (difference > 255)
        return 255;
      return difference;
    endfunction

    // MOMENTS
    function void compute_moments();
      longint power_h;
      longint power_v;
      int re;
      int im;
      int d;
      int octave;
      int fraction;
      for (int g = 0; g < ray_length; g++) begin
        power_h = longint'(gate_input[g][23:0]);
        power_v = longint'(gate_input[g][47:24]);
        re = int'($signed(gate_input[g][71:48]));
        im = int'($signed(gate_input[g][95:72]));
        gate_dv[g] = (power_h != 0) && (power_v != 0);

        gate_log_h[g] = log2q(power_h, 24);
        gate_log_v[g] = log2q(power_v, 24);
        gate_log_range[g] = log2q(longint'(g) + 1, 10);
        cordic_normalized(re, im, gate_magnitude[g], gate_phi[g], gate_cordic_shift[g]);
        if (gate_magnitude[g] == 0)
          gate_log_magnitude[g] = 0;
        else
          gate_log_magnitude[g] = log2q(longint'(gate_magnitude[g]), 18) + (gate_cordic_shift[g] << 8);

        gate_z[g] = saturate_signed(db(gate_log_h[g]) + 2 * db(gate_log_range[g]) + config_in_use.z_cal, 12);
        gate_zdr[g] = saturate_signed(db(gate_log_h[g]) - db(gate_log_v[g]) + config_in_use.zdr_cal, 10);

        d = ((gate_log_h[g] + gate_log_v[g]) >>> 1) - (gate_log_magnitude[g] - CORDIC_GAIN_LOG);
        if (gate_magnitude[g] == 0) begin
          gate_rho[g] = 0;
        end else if (d <= 0) begin
          gate_rho[g] = 255;
        end else begin
          octave = d >>> 8;
          fraction = d & 255;
          if (octave >= 9)
            gate_rho[g] = 0;
          else
            gate_rho[g] = (512 - fraction) >>> (octave + 1);
          if (gate_rho[g] > 255)
            gate_rho[g] = 255;
        end
      end
    endfunction

    // UNWRAP
    function void unwrap_phase();
      int phase_reference;
      int delta;
      phase_reference = 0;
      for (int g = 0; g < ray_length; g++) begin
        if (g == 0) begin
          gate_phase_unwrapped[g] = gate_phi[g];
          phase_reference = gate_phi[g];
        end else begin
          delta = (gate_phi[g] - phase_reference) & 4095;
          if (delta >= 2048)
            delta = delta - 4096;
          gate_phase_unwrapped[g] = saturate_signed(phase_reference + delta, 16);
          if (gate_rho[g] >= config_in_use.unwrap_rho)
            phase_reference = gate_phase_unwrapped[g];
        end
      end
    endfunction

    // TEXTURE
    // Every window tests g + j against the ray's own length at full width, so the
    // index is never taken modulo 512 and a tap past gate 511 is excluded.
    function void compute_texture();
      int sum_z;
      int sum_phase;
      int tap;
      for (int g = 0; g < ray_length; g++) begin
        sum_z = 0;
        sum_phase = 0;
        for (int j = -2; j <= 2; j++) begin
          tap = g + j;
          if (j != 0 && tap >= 0 && tap < ray_length) begin
            sum_z += absolute(gate_z[tap] - gate_z[g]);
            sum_phase += absolute(gate_phase_unwrapped[tap] - gate_phase_unwrapped[g]);
          end
        end
        gate_texture_z[g] = saturate_unsigned(sum_z >>> 2, 9);
        gate_texture_phase[g] = saturate_unsigned(sum_phase >>> 2, 9);
      end
    endfunction

    // PHASE FILTER
    function void filter_phase(int iterations);
      int phase[MAX_GATES + 20];          // ten taps of margin either side
      int accumulator;
      int centre;
      int smoothed;
      for (int g = 0; g < ray_length; g++)
        gate_phase_iteration[0][g] = gate_phase_unwrapped[g];

      for (int k = 0; k < iterations; k++) begin
        for (int g = 0; g < ray_length; g++)
          phase[g + 10] = gate_phase_iteration[k][g];
        for (int g = 0; g < ray_length; g++) begin
          centre = phase[g + 10];
          accumulator = FIR_COEFF[0] * centre;
          if (g >= 10 && g + 10 < ray_length) begin
            for (int j = 1; j <= 10; j++)
              accumulator += FIR_COEFF[j] * (phase[g + 10 + j] + phase[g + 10 - j]);
          end else begin
            for (int j = 1; j <= 10; j++) begin
              accumulator += FIR_COEFF[j] * (g + j < ray_length ? phase[g + 10 + j] : centre);
              accumulator += FIR_COEFF[j] * (g - j >= 0 ? phase[g + 10 - j] : centre);
            end
          end
          smoothed = (accumulator + 128) >>> 8;
          if (absolute(centre - smoothed) > config_in_use.filter_thr[k])
            gate_phase_iteration[k + 1][g] = smoothed;
          else
            gate_phase_iteration[k + 1][g] = centre;
        end
      end

      for (int g = 0; g < ray_length; g++)
        gate_phase_filtered[g] = gate_phase_iteration[iterations][g];
    endfunction

    // KDP
    function void compute_kdp();
      int ahead;
      int behind;
      int slope_sum;
      for (int g = 0; g < ray_length; g++) begin
        ahead = gate_phase_filtered[g];
        behind = gate_phase_filtered[g];
        slope_sum = 0;
        for (int j = 1; j <= 5; j++) begin
          if (g + j < ray_length)
            ahead = gate_phase_filtered[g + j];
          if (g - j >= 0)
            behind = gate_phase_filtered[g - j];
          slope_sum += j * (ahead - behind);
        end
        gate_kdp[g] = saturate_signed((slope_sum * 75) >>> 10, 12);
      end
    endfunction

    // RAIN AND REFLECTIVITY TERM
    function void compute_rain();
      int exponent;
      for (int g = 0; g < ray_length; g++) begin
        gate_rain[g] = gate_dv[g] && (gate_z[g] >= config_in_use.rain_z) && (gate_rho[g] >= config_in_use.rain_rho);
        exponent = (gate_z[g] * config_in_use.zphi_b) >>> 6;
        gate_t[g] = gate_rain[g] ? int'(exp2q(longint'(exponent), 16)) : 0;
      end
    endfunction

    // RECORD, ENCODE AND INJECTION
    function void write_records();
      bit [77:0] record;
      for (int g = 0; g < ray_length; g++) begin
        record[11:0] = 12'(gate_z[g]);
        record[21:12] = 10'(gate_zdr[g]);
        record[29:22] = 8'(gate_rho[g]);
        record[41:30] = 12'(gate_kdp[g]);
        record[50:42] = 9'(gate_texture_z[g]);
        record[59:51] = 9'(gate_texture_phase[g]);
        record[75:60] = 16'(gate_t[g]);
        record[76] = gate_rain[g];
        record[77] = gate_dv[g];
        gate_record[g] = record;

        for (int w = 0; w < 3; w++) begin
          gate_codeword[g][w] = secded_encode(record[26 * w +: 26]);
          if (config_in_use.inject_en && g == config_in_use.inject_gate)
            gate_codeword[g][w] = gate_codeword[g][w] ^ config_in_use.inject_mask[w];
        end
      end
    endfunction

    // ZPHI FORWARD
    function void derive_zphi();
      int octave;
      int fraction;
      zphi_rain_seen = 1'b0;
      zphi_first_rain = 0;
      zphi_last_rain = 0;
      zphi_i0 = 0;
      for (int g = 0; g < ray_length; g++) begin
        if (gate_rain[g]) begin
          if (!zphi_rain_seen)
            zphi_first_rain = g;
          zphi_last_rain = g;
          zphi_rain_seen = 1'b1;
        end
        zphi_i0 = saturate_unsigned(zphi_i0 + gate_t[g], 25);
      end

      zphi_dphi = 0;
      if (zphi_rain_seen)
        zphi_dphi = gate_phase_filtered[zphi_last_rain] - gate_phase_filtered[zphi_first_rain];
      if (zphi_dphi < 0)
        zphi_dphi = 0;
      zphi_piat = (zphi_dphi * config_in_use.zphi_alpha) >>> 8;
      if (zphi_piat > 4095)
        zphi_piat = 4095;
      zphi_e = (zphi_piat * config_in_use.zphi_b) >>> 6;

      octave = zphi_e >>> 8;
      fraction = zphi_e & 255;
      if (octave >= 24)
        zphi_cm = (longint'(1) <<< 24) - 1;
      else
        zphi_cm = ((longint'(fraction) + 256) <<< octave) - 256;
      if (zphi_cm > (longint'(1) <<< 24) - 1)
        zphi_cm = (longint'(1) <<< 24) - 1;

      zphi_lc = log2q(zphi_cm, 24);
      zphi_att = zphi_rain_seen && (zphi_cm != 0) && (zphi_i0 != 0);
    endfunction

    // READ AND DECODE
    // Everything after the ray buffer, including rain, dv and T of the backward pass,
    // uses the record as decoded. The ZPHI constants come from the values before encoding.
    function void read_records();
      bit [25:0] data;
      bit corrected;
      bit uncorrectable;
      ray_corrected_words = 0;
      ray_uncorrectable_words = 0;
      for (int g = 0; g < ray_length; g++) begin
        gate_corrected[g] = 1'b0;
        gate_uncorrectable[g] = 1'b0;
        for (int w = 0; w < 3; w++) begin
          secded_decode(gate_codeword[g][w], data, corrected, uncorrectable);
          gate_record_read[g][26 * w +: 26] = data;
          gate_corrected[g] = gate_corrected[g] | corrected;
          gate_uncorrectable[g] = gate_uncorrectable[g] | uncorrectable;
          ray_corrected_words += int'(corrected);
          ray_uncorrectable_words += int'(uncorrectable);
        end
      end
    endfunction

    // ZPHI BACKWARD
    // S from I(g), with LOG2(I0) and LC of the ray, and D on the side
    static function int attenuation_at(int integral, int log_total, int log_c, int ka, output int octaves);
      int ratio;
      ratio = int'(exp2q(longint'(log2q(longint'(integral), 25) + log_c - log_total + 512), 26));
      octaves = log2q(longint'(1024 + ratio), 27) - 2563;
      if (octaves <= 0)
        return 0;
      return int'(exp2q(longint'(log2q(longint'(octaves), 13) + ka - 135), 20));
    endfunction

    // S follows from I at each gate with a term, held at the largest value so far
    // because LOG2 is not monotonic, and a gate without a term keeps S of the gate
    // beyond. In hca_eco a withheld gate enters with T = 0, so it leaves I
    // and S as they were, while its Z and Zdr are still corrected as read.
    function void correct_attenuation();
      int integral;
      int attenuation;
      int next;
      int octaves;
      int t_value;
      int log_total;
      int pia;
      int z_read;
      int zdr_read;
      integral = 0;
      attenuation = 0;
      octaves = 0;
      log_total = log2q(longint'(zphi_i0), 25);
      for (int g = ray_length - 1; g >= 0; g--) begin
        t_value = int'(gate_record_read[g][75:60]);
        if (gate_withheld(g))
          t_value = 0;
        z_read = int'($signed(gate_record_read[g][11:0]));
        zdr_read = int'($signed(gate_record_read[g][21:12]));

        integral = saturate_unsigned(integral + t_value, 25);
        if (zphi_att && t_value != 0) begin
          next = attenuation_at(integral, log_total, zphi_lc, config_in_use.zphi_ka, octaves);
          if (next > attenuation)
            attenuation = next;
        end

        pia = 0;
        if (zphi_att) begin
          pia = (zphi_piat <<< 8) - attenuation;
          if (pia < 0)
            pia = 0;
          pia = pia >>> 8;
        end

        gate_integral[g] = integral;
        gate_octaves[g] = octaves;
        gate_attenuation[g] = attenuation;
        gate_pia[g] = pia;
        gate_z_corrected[g] = saturate_signed(z_read + pia, 12);
        gate_zdr_corrected[g] = saturate_signed(zdr_read + ((pia * config_in_use.zdr_frac) >>> 8), 10);
      end
    endfunction

    // CLASSIFIER AND OUTPUT RECORD
    function void classify();
      bit [31:0] word;
      bit [31:0] weights;
      int class_sum[CLASS_COUNT];
      bit [79:0] out;
      int sum;
      int best;
      for (int g = 0; g < ray_length; g++) begin
        gate_feature[g][0] = gate_z_corrected[g];
        gate_feature[g][1] = gate_zdr_corrected[g];
        gate_feature[g][2] = int'(gate_record_read[g][29:22]);
        gate_feature[g][3] = int'($signed(gate_record_read[g][41:30]));
        gate_feature[g][4] = int'(gate_record_read[g][50:42]);
        gate_feature[g][5] = int'(gate_record_read[g][59:51]);

        for (int c = 0; c < CLASS_COUNT; c++)
          class_sum[c] = 0;
        for (int f = 0; f < 6; f++) begin
          gate_index_q[g][f] = quantize(gate_feature[g][f], config_in_use.quant_offset[f], config_in_use.quant_shift[f]);
          word = table_mem[f / 2][(f % 2) * 256 + gate_index_q[g][f]];
          weights = config_in_use.weight[f];
          for (int c = 0; c < CLASS_COUNT; c++) begin
            class_sum[c] += int'(weights & 32'hF) * int'(word & 32'hF);
            weights = weights >> 4;
            word = word >> 4;
          end
        end

        best = 0;
        for (int c = 0; c < CLASS_COUNT; c++) begin
          gate_class_sum[g][c] = class_sum[c];
          if (class_sum[c] > class_sum[best])
            best = c;
        end
        sum = class_sum[best];

        // confidence is kept from sum_best even when the class is forced to unknown
        if (!gate_record_read[g][77] || gate_withheld(g) || sum < config_in_use.unknown_min)
          gate_class[g] = CLASS_UNKNOWN;
        else
          gate_class[g] = best;
        gate_confidence[g] = (sum >> 3) & 255;

        out[3:0] = 4'(gate_class[g]);
        out[12:4] = 9'(g);
        out[24:13] = 12'(gate_z_corrected[g]);
        out[34:25] = 10'(gate_zdr_corrected[g]);
        out[42:35] = gate_record_read[g][29:22];
        out[54:43] = gate_record_read[g][41:30];
        out[66:55] = 12'(gate_pia[g]);
        out[74:67] = 8'(gate_confidence[g]);
        out[75] = gate_corrected[g];
        out[76] = gate_uncorrectable[g];
        out[77] = gate_record_read[g][76];
        out[79:78] = 2'(ray_number_in_use);
        gate_output[g] = out;
      end
    endfunction

    // ONE RAY
    function void process_ray(input model_cfg_t cfg, input bit [95:0] gates[$], input int ray_number,
                              input int iterations, output bit [79:0] records[$]);
      records = {};
      config_in_use = normalize_cfg(cfg);
      ray_number_in_use = ray_number & 3;
      ray_length = gates.size();
      if (ray_length > MAX_GATES) begin
        $error("hca_model: ray of %0d gates, only the first %0d are processed", ray_length, MAX_GATES);
        ray_length = MAX_GATES;
      end
      if (iterations < 2 || iterations > 4) begin
        $error("hca_model: %0d filter iterations, the unit takes 2 to 4", iterations);
        iterations = iterations < 2 ? 2 : 4;
      end

      for (int g = 0; g < ray_length; g++)
        gate_input[g] = gates[g];

      compute_moments();
      unwrap_phase();
      compute_texture();
      filter_phase(iterations);
      compute_kdp();
      compute_rain();
      write_records();
      derive_zphi();
      read_records();
      correct_attenuation();
      classify();

      for (int g = ray_length - 1; g >= 0; g--)
        records.push_back(gate_output[g]);
    endfunction

    // RAY STATUS
    function bit ray_any_corrected();
      return ray_corrected_words != 0;
    endfunction

    function bit ray_any_uncorrectable();
      return ray_uncorrectable_words != 0;
    endfunction

    function bit gate_withheld(int g);
      return eco_revision && gate_uncorrectable[g];
    endfunction

    // ECC_WITHHELD sets for this ray
    function bit ray_any_withheld();
      return eco_revision && ray_uncorrectable_words != 0;
    endfunction

    static function int absolute(int value);
      return value < 0 ? -value : value;
    endfunction
  endclass

endpackage
