// ----------------------------------------------------------------------------
// iso_and.sv     AND clamp on an output of the switched region
// ----------------------------------------------------------------------------

// Output is 0 while iso is asserted. A kit cell keeps synthesis from merging
// the clamp into the logic it protects.
module iso_and (
  input  logic data_in,
  input  logic iso,
  output logic data_out
);

  logic iso_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (iso),
    .Y (iso_n)
  );

  AND2x2_ASAP7_75t_R u_clamp (
    .A (data_in),
    .B (iso_n),
    .Y (data_out)
  );

endmodule
