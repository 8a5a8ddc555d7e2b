// Encoder of the (32,26) Hsiao SEC-DED code of the ray-buffer words.
module hca_secded_enc (
  input  logic [25:0] data,
  output logic [31:0] code
);

  // DATA COLUMNS
  // Bit t of a column is its entry in check row t: the 20 weight-3 columns in
  // dictionary order of their rows, then the six rotations of the weight-5 column.
  localparam logic [5:0] COLUMN [26] = '{
    6'd7,  6'd11, 6'd19, 6'd35, 6'd13, 6'd21, 6'd37, 6'd25, 6'd41, 6'd49,
    6'd14, 6'd22, 6'd38, 6'd26, 6'd42, 6'd50, 6'd28, 6'd44, 6'd52, 6'd56,
    6'd31, 6'd62, 6'd61, 6'd59, 6'd55, 6'd47
  };

  logic [5:0] check;

  // CHECK BITS
  always_comb begin
    check = '0;
    for (int b = 0; b < 26; b++) begin
      check = check ^ ({6{data[b]}} & COLUMN[b]);
    end
  end

  assign code = {check, data};

endmodule
