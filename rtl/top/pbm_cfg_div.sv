// ----------------------------------------------------------------------------
// pbm_cfg_div.sv  Divide-by-two configuration clock
// ----------------------------------------------------------------------------

// The divider is cleared only while both resets are asserted, so cfg_clk keeps
// running through either reset alone and a slice access during a core reset
// can still be answered.
module pbm_cfg_div (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk
);

  logic cfg_rst_core_n;
  logic divider;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_core_n)
  );

  always_ff @(posedge core_clk) begin
    if (!cfg_rst_core_n && !core_rst_n) begin
      divider <= 1'b0;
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

endmodule
