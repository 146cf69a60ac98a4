// ----------------------------------------------------------------------------
// pbm_pwr_ctrl.sv  Power good, isolation and region reset
// ----------------------------------------------------------------------------

module pbm_pwr_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic evt_pwr_good,
  input  logic iso_request,
  input  logic evt_idle,
  output logic pwr_good_sync,
  output logic iso_hold,
  output logic iso_enable,
  output logic evt_off,
  output logic evt_rst_n,
  output logic evt_axi_enable,
  output logic m_axi_aresetn
);

  // power good
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (evt_pwr_good),
    .q     (pwr_good_sync)
  );

  // isolation register
  // A software request isolates the region only once the engine reports idle,
  // so no AXI4 burst is cut. A loss of power good isolates it at once.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      iso_hold <= 1'b1;
    end else begin
      iso_hold <= ~pwr_good_sync | (iso_request & (iso_hold | evt_idle));
    end
  end

  // The raw pin closes the clamps before the synchronizer sees the drop.
  assign iso_enable = ~evt_pwr_good | (iso_hold & ~test_mode);

  // region reset and slice indication
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_rst_n <= 1'b0;
      evt_off   <= 1'b1;
    end else begin
      evt_rst_n <= ~iso_hold;
      evt_off   <= iso_hold | ~evt_rst_n;
    end
  end

  // memory controller reset
  logic [5:0] release_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !evt_rst_n) begin
      release_count  <= '0;
      m_axi_aresetn  <= 1'b0;
      evt_axi_enable <= 1'b0;
    end else begin
      if (release_count != 6'd32) begin
        release_count <= release_count + 6'd1;
      end
      m_axi_aresetn  <= release_count >= 6'd16;
      evt_axi_enable <= release_count == 6'd32;
    end
  end

endmodule
