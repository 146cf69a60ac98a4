// ----------------------------------------------------------------------------
// pbm_cfg_div.sv  Divide-by-two configuration clock
// ----------------------------------------------------------------------------

module pbm_cfg_div (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_clk_rst_n
);

  logic cfg_rst_core_n;
  logic both_held;
  logic both_held_last;
  logic divider;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_core_n)
  );

  // both resets held
  assign both_held = !cfg_rst_core_n && !core_rst_n;

  always_ff @(posedge core_clk) begin
    both_held_last <= both_held;
  end

  // divider
  // The divider runs through both resets, so the cfg_clk registers take their
  // synchronous resets. It is loaded with 1 in the cycle after both resets
  // were last held together, which fixes its phase in a four-state simulation
  // early enough for CTRL to be reset before the power control samples it.
  // The load can shorten one cfg_clk period to a single core_clk cycle, only
  // while the cfg_clk side is held in reset.
  always_ff @(posedge core_clk) begin
    if (both_held_last && !both_held) begin
      divider <= 1'b1;
    end else begin
      divider <= ~divider;
    end
  end

  // test_mode opens the gate, so cfg_clk is core_clk in shift
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (divider),
    .test_enable (test_mode),
    .gclk        (cfg_clk)
  );

  // cfg_clk reset
  // The configuration reset is also held while both resets are held, up to
  // the edge that sets the phase, so the cfg_clk side leaves reset only
  // after edges of known phase.
  assign cfg_clk_rst_n = cfg_rst_n & (~both_held_last | test_mode);

endmodule
