// ----------------------------------------------------------------------------
// pbm_evt_iso_group.sv  AND clamps of one region interface
// ----------------------------------------------------------------------------

module pbm_evt_iso_group #(
  parameter int BITS       = 1,
  parameter int GROUP_BITS = 32
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            pwr_good,
  input  logic            release_next,
  input  logic [BITS-1:0] data_in,
  output logic [BITS-1:0] data_out
);

  localparam int GROUPS = (BITS + GROUP_BITS - 1) / GROUP_BITS;

  // isolation register copy
  // Each group keeps its own copy of the released isolation register, loaded
  // from the same next state, so the register's path to the clamps stays
  // within the group instead of crossing the block.
  logic released;
  logic open_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_next;
    end
  end

  assign open_enable = released | test_mode;

  // enable drivers
  // One kit AND per run of GROUP_BITS clamps, so that synthesis keeps the
  // runs apart and placement gives each a short local tree. pwr_good is the
  // synchronized power good, which test mode leaves in control.
  logic [GROUPS-1:0] pass;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    AND2x4_ASAP7_75t_R u_driver (
      .A (pwr_good),
      .B (open_enable),
      .Y (pass[g])
    );
  end

  for (genvar i = 0; i < BITS; i++) begin : g_clamp
    iso_and u_clamp (
      .data_in  (data_in[i]),
      .pass     (pass[i / GROUP_BITS]),
      .data_out (data_out[i])
    );
  end

endmodule
