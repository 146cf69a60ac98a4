// ----------------------------------------------------------------------------
// iso_or.sv      OR clamp on an output of the switched region
// ----------------------------------------------------------------------------

// Output is 1 while iso is asserted.
module iso_or (
  input  logic data_in,
  input  logic iso,
  output logic data_out
);

  OR2x2_ASAP7_75t_R u_clamp (
    .A (data_in),
    .B (iso),
    .Y (data_out)
  );

endmodule
