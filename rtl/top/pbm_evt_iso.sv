// ----------------------------------------------------------------------------
// pbm_evt_iso.sv  Clamps on every output of the eviction region
// ----------------------------------------------------------------------------

// Bits that must read 0 while the region is isolated pass an AND clamp, the
// idle flag an OR clamp. The AND clamps are grouped by interface, and every
// group takes the synchronized power good and its own copy of the isolation
// register on its own drivers, which keeps each path to a clamp a short tree.
module pbm_evt_iso #(
  parameter int EVICT_BITS   = 1,
  parameter int RESTORE_BITS = 1,
  parameter int WRITE_BITS   = 1,
  parameter int READ_BITS    = 1,
  parameter int STATUS_BITS  = 1
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    test_mode,
  input  logic                    pwr_good,
  input  logic                    release_next,
  input  logic                    iso_enable,

  input  logic [EVICT_BITS-1:0]   evict_in,
  output logic [EVICT_BITS-1:0]   evict_out,
  input  logic [RESTORE_BITS-1:0] restore_in,
  output logic [RESTORE_BITS-1:0] restore_out,
  input  logic [WRITE_BITS-1:0]   write_in,
  output logic [WRITE_BITS-1:0]   write_out,
  input  logic [READ_BITS-1:0]    read_in,
  output logic [READ_BITS-1:0]    read_out,
  input  logic [STATUS_BITS-1:0]  status_in,
  output logic [STATUS_BITS-1:0]  status_out,
  input  logic                    idle_in,
  output logic                    idle_out
);

  // eviction hand-off to the slices
  pbm_evt_iso_group #(
    .BITS (EVICT_BITS)
  ) u_evict (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good),
    .release_next (release_next),
    .data_in      (evict_in),
    .data_out     (evict_out)
  );

  // restored beats to the egress stage
  pbm_evt_iso_group #(
    .BITS (RESTORE_BITS)
  ) u_restore (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good),
    .release_next (release_next),
    .data_in      (restore_in),
    .data_out     (restore_out)
  );

  // AXI4 write channels
  pbm_evt_iso_group #(
    .BITS (WRITE_BITS)
  ) u_write (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good),
    .release_next (release_next),
    .data_in      (write_in),
    .data_out     (write_out)
  );

  // AXI4 read channels
  pbm_evt_iso_group #(
    .BITS (READ_BITS)
  ) u_read (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good),
    .release_next (release_next),
    .data_in      (read_in),
    .data_out     (read_out)
  );

  // free list and counters
  pbm_evt_iso_group #(
    .BITS (STATUS_BITS)
  ) u_status (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good),
    .release_next (release_next),
    .data_in      (status_in),
    .data_out     (status_out)
  );

  // engine idle
  iso_or u_idle (
    .data_in  (idle_in),
    .iso      (iso_enable),
    .data_out (idle_out)
  );

endmodule
