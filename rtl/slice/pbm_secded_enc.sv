// ----------------------------------------------------------------------------
// pbm_secded_enc.sv  SEC-DED (72,64) check-bit encoder
// ----------------------------------------------------------------------------

module pbm_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao code: 56 weight-3 and 8 weight-5 columns, 26 ones in every row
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

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & H_ROW[row]);
    end
  end

endmodule
