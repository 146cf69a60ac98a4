// ----------------------------------------------------------------------------
// pbm_evt_iso.sv  Clamps on every output of the eviction region
// ----------------------------------------------------------------------------

// One clamp cell per bit. Bits that must read 0 while the region is isolated
// pass an AND clamp, bits that must read 1 an OR clamp. The AND clamps share
// one inverted enable.
module pbm_evt_iso #(
  parameter int LOW_BITS  = 1,
  parameter int HIGH_BITS = 1
) (
  input  logic                 iso_enable,
  input  logic [LOW_BITS-1:0]  low_in,
  output logic [LOW_BITS-1:0]  low_out,
  input  logic [HIGH_BITS-1:0] high_in,
  output logic [HIGH_BITS-1:0] high_out
);

  logic iso_pass;

  assign iso_pass = ~iso_enable;

  for (genvar i = 0; i < LOW_BITS; i++) begin : g_low
    iso_and u_clamp (
      .data_in  (low_in[i]),
      .pass     (iso_pass),
      .data_out (low_out[i])
    );
  end

  for (genvar i = 0; i < HIGH_BITS; i++) begin : g_high
    iso_or u_clamp (
      .data_in  (high_in[i]),
      .iso      (iso_enable),
      .data_out (high_out[i])
    );
  end

endmodule
