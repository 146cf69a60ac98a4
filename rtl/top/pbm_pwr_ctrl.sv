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
  output logic release_next,
  output logic iso_enable,
  output logic evt_off,
  output logic evt_off_next,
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

  // isolation request
  // The region registers the request on its side as well, so both see it
  // one cycle after the configuration register.
  logic request_seen;

  // The configuration register leaves its reset some cycles after the core
  // domain, so the request is taken only once power good has passed the
  // synchronizer. Until then it reads as set, which keeps the region isolated.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
    end else if (!pwr_good_sync) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= iso_request;
    end
  end

  // isolation register
  // A software request isolates the region only once the engine reports idle,
  // so no AXI4 burst is cut. A loss of power good isolates it at once. Each
  // clamp group keeps a copy loaded from release_next.
  logic iso_hold_next;

  assign iso_hold_next = ~pwr_good_sync | (request_seen & (iso_hold | evt_idle));
  assign release_next  = ~iso_hold_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      iso_hold <= 1'b1;
    end else begin
      iso_hold <= iso_hold_next;
    end
  end

  // clamp enable
  // The clamps close from the synchronized power good and the isolation
  // register, never from the pin, so no always-on flop behind them sees an
  // asynchronous edge. In test mode the synchronized power good alone holds
  // them, from two flops outside the scan chains. iso_enable drives the idle
  // clamp, and the AND clamp groups form the same enable from their copies.
  assign iso_enable = ~pwr_good_sync | (iso_hold & ~test_mode);

  // region reset and slice indication
  // The egress stage keeps its own copy of evt_off, loaded from evt_off_next.
  assign evt_off_next = iso_hold | ~evt_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_rst_n <= 1'b0;
      evt_off   <= 1'b1;
    end else begin
      evt_rst_n <= ~iso_hold;
      evt_off   <= evt_off_next;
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
