// ----------------------------------------------------------------------------
// pbm_egress.sv  Read data select, SEC-DED correct, egress register
// ----------------------------------------------------------------------------

module pbm_egress #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // read request, one cycle before the banks are addressed
  input  logic          read_valid,
  input  logic [QW-1:0] read_queue,
  input  logic [1:0]    read_bank,
  input  logic          read_sop,
  input  logic          read_eop,
  input  logic          read_error,
  input  logic          read_dummy,

  // data, one cycle later
  input  logic [1151:0] bank_rdata,
  input  logic          bypass_hit,
  input  logic [287:0]  bypass_data,

  // egress port
  output logic          egr_valid,
  output logic [255:0]  egr_data,
  output logic [QW-1:0] egr_queue,
  output logic          egr_sop,
  output logic          egr_eop,
  output logic          egr_error,

  // events
  output logic          egress_first,
  output logic          count_sent,
  output logic          count_corrected,
  output logic          count_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Read request register
  // ---------------------------------------------------------------------------

  // level with the bank scheduler's request register
  logic          request_valid;
  logic [QW-1:0] request_queue;
  logic [1:0]    request_bank;
  logic          request_sop;
  logic          request_eop;
  logic          request_error;
  logic          request_dummy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      request_queue <= read_queue;
      request_bank  <= read_bank;
      request_sop   <= read_sop;
      request_eop   <= read_eop;
      request_error <= read_error;
      request_dummy <= read_dummy;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank data select
  // ---------------------------------------------------------------------------

  logic          select_valid;
  logic [QW-1:0] select_queue;
  logic [1:0]    select_bank;
  logic          select_sop;
  logic          select_eop;
  logic          select_error;
  logic          select_dummy;
  logic [287:0]  select_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      select_queue <= request_queue;
      select_bank  <= request_bank;
      select_sop   <= request_sop;
      select_eop   <= request_eop;
      select_error <= request_error;
      select_dummy <= request_dummy;
    end
  end

  always_comb begin
    if (select_dummy) begin
      select_data = '0;
    end else if (bypass_hit) begin
      select_data = bypass_data;
    end else begin
      select_data = bank_rdata[288*select_bank +: 288];
    end
  end

  // ---------------------------------------------------------------------------
  // Raw beat register
  // ---------------------------------------------------------------------------

  logic          raw_valid;
  logic [QW-1:0] raw_queue;
  logic          raw_sop;
  logic          raw_eop;
  logic          raw_error;
  logic          raw_dummy;
  logic [287:0]  raw_data;
  logic          raw_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= select_valid;
    end
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_mode),
    .gclk        (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    raw_queue <= select_queue;
    raw_sop   <= select_sop;
    raw_eop   <= select_eop;
    raw_error <= select_error;
    raw_dummy <= select_dummy;
    raw_data  <= select_data;
  end

  // ---------------------------------------------------------------------------
  // SEC-DED correct and egress register
  // ---------------------------------------------------------------------------

  logic [255:0] corrected_data;
  logic [3:0]   lane_corrected;
  logic [3:0]   lane_uncorrectable;
  logic         beat_uncorrectable;
  logic         egr_dummy;

  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    pbm_secded_dec u_dec (
      .data_in       (raw_data[64*lane +: 64]),
      .check_in      (raw_data[256 + 8*lane +: 8]),
      .data_out      (corrected_data[64*lane +: 64]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );
  end

  assign beat_uncorrectable = |lane_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid   <= 1'b0;
      egr_queue   <= '0;
      egr_sop     <= 1'b0;
      egr_eop     <= 1'b0;
      egr_error   <= 1'b0;
      egr_dummy   <= 1'b0;
    end else begin
      egr_valid   <= raw_valid;
      egr_queue   <= raw_valid ? raw_queue : '0;
      egr_sop     <= raw_valid && raw_sop;
      egr_eop     <= raw_valid && raw_eop;
      egr_error   <= raw_valid && (raw_error || beat_uncorrectable);
      egr_dummy   <= raw_valid && raw_dummy;
    end
  end

  // Lane flags are registered before the error counts, which therefore show
  // one cycle after the beat leaves.
  logic [3:0] egr_corrected;
  logic [3:0] egr_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_corrected       <= '0;
      egr_uncorrectable   <= '0;
      count_corrected     <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      egr_corrected       <= raw_valid ? lane_corrected : 4'd0;
      egr_uncorrectable   <= raw_valid ? lane_uncorrectable : 4'd0;
      count_corrected     <= (|egr_corrected) && !(|egr_uncorrectable);
      count_uncorrectable <= |egr_uncorrectable;
    end
  end

  // Idle cycles carry zero data so that the port never shows an unknown value.
  always_ff @(posedge clk) begin
    egr_data <= raw_valid ? corrected_data : 256'd0;
  end

  assign egress_first = egr_valid && egr_sop;
  assign count_sent   = egr_valid && egr_eop && !egr_dummy;

endmodule
