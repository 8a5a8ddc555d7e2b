// Decoder of the (32,26) Hsiao SEC-DED code, no-match form of the uncorrectable flag.
module hca_secded_dec (
  input  logic [31:0] code,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // DATA COLUMNS
  localparam logic [5:0] COLUMN [26] = '{
    6'd7,  6'd11, 6'd19, 6'd35, 6'd13, 6'd21, 6'd37, 6'd25, 6'd41, 6'd49,
    6'd14, 6'd22, 6'd38, 6'd26, 6'd42, 6'd50, 6'd28, 6'd44, 6'd52, 6'd56,
    6'd31, 6'd62, 6'd61, 6'd59, 6'd55, 6'd47
  };

  logic [5:0]  syndrome;
  logic [25:0] match;
  logic        parity;

  // SYNDROME
  always_comb begin
    syndrome = code[31:26];
    for (int b = 0; b < 26; b++) begin
      syndrome = syndrome ^ ({6{code[b]}} & COLUMN[b]);
    end
  end

  // MATCH LINES
  for (genvar b = 0; b < 26; b++) begin : g_data_match
    assign match[b] = (syndrome == COLUMN[b]);
  end

  // CORRECTION
  assign data = code[25:0] ^ match;

  // FLAGS
  // The 32 columns are exactly the odd-weight syndromes, so the syndrome equals
  // a column exactly when the codeword parity is odd. The flags take that
  // parity, which is shallower than an OR of match lines behind the syndrome.
  assign parity = ^code;
  assign corrected = parity;
  assign uncorrectable = (syndrome != '0) && !parity;

endmodule
