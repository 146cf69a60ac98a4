// ----------------------------------------------------------------------------
// iso_and.sv  AND clamp on an output of the switched region
// ----------------------------------------------------------------------------

// Output is 0 while pass is low. A kit cell keeps synthesis from merging the
// clamp into the logic it protects.
module iso_and (
  input  logic data_in,
  input  logic pass,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_clamp (
    .A (data_in),
    .B (pass),
    .Y (data_out)
  );

endmodule
