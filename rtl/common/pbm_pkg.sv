// ----------------------------------------------------------------------------
// pbm_pkg.sv  Build constants shared by the top and the slices
// ----------------------------------------------------------------------------

// Queues per slice. The slices are hardened blocks, so the top and the slice
// read this one value rather than the top overriding the slice's parameter.
package pbm_pkg;
  localparam int QUEUES = 24;
endpackage
