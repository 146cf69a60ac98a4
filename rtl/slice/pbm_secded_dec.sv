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

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;
  logic        nonzero;
  logic        odd;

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

  assign check_bit_error = ((syndrome & (syndrome - 8'd1)) == 8'd0) && nonzero;
  assign nonzero         = |syndrome;
  assign odd             = ^syndrome;
  assign data_out        = data_in ^ flip;
  assign corrected       = odd && ((|flip) || check_bit_error);
  assign uncorrectable   = nonzero && !corrected;

endmodule
