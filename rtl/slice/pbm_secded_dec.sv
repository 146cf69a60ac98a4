// ----------------------------------------------------------------------------
// pbm_secded_dec.sv  SEC-DED (72,64) syndrome decode and correct
// ----------------------------------------------------------------------------

module pbm_secded_dec (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // same matrix as pbm_secded_enc
  localparam logic [63:0] H_ROW [8] = '{
    64'h5B000000001FFFFF,
    64'h6B00000FFFE0003F,
    64'h6D003FF003E007C1,
    64'hAD0FC0F03C207842,
    64'hB571C711C4438884,
    64'hB6B65926488C9108,
    64'hD6DAAA4A91152210,
    64'hDAED348D221A4420
  };

  // Syndromes of a single error, the 64 data columns and the 8 check bits,
  // as one table, so the flags come from the syndrome in a few gate levels
  // rather than through the 64 column compares.
  function automatic logic [255:0] single_errors();
    logic [255:0] table_bits;
    table_bits = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      table_bits[{H_ROW[7][bit_index], H_ROW[6][bit_index],
                  H_ROW[5][bit_index], H_ROW[4][bit_index],
                  H_ROW[3][bit_index], H_ROW[2][bit_index],
                  H_ROW[1][bit_index], H_ROW[0][bit_index]}] = 1'b1;
    end
    for (int check = 0; check < 8; check++) begin
      table_bits[8'd1 << check] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [255:0] SINGLE = single_errors();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;

  pbm_secded_enc u_enc (
    .data  (data_in),
    .check (expected)
  );

  assign syndrome = expected ^ check_in;

  // data bit j is flipped when the syndrome equals column j of the code
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = (syndrome == {H_ROW[7][bit_index], H_ROW[6][bit_index],
                                      H_ROW[5][bit_index], H_ROW[4][bit_index],
                                      H_ROW[3][bit_index], H_ROW[2][bit_index],
                                      H_ROW[1][bit_index], H_ROW[0][bit_index]});
    end
  end

  assign data_out      = data_in ^ flip;
  assign corrected     = SINGLE[syndrome];
  assign uncorrectable = (syndrome != 8'd0) && !corrected;

endmodule
