// ----------------------------------------------------------------------------
// pbm_slice_regs.sv  Slice registers and event counters
// ----------------------------------------------------------------------------

module pbm_slice_regs #(
  parameter int QW = 5
) (
  input  logic          clk,
  input  logic          rst_n,

  // register bus
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // settings
  output logic [7:0]    low_water,
  output logic [1:0]    inject_mode,
  output logic [QW-1:0] inject_queue,
  input  logic          inject_done,
  input  logic [7:0]    free_count,

  // counter events
  input  logic          event_enq_packet,
  input  logic          event_deq_packet,
  input  logic          event_restored_packet,
  input  logic          event_admit_drop,
  input  logic          event_tail_drop,
  input  logic          event_empty_request,
  input  logic          event_truncate,
  input  logic          event_corrected,
  input  logic          event_evict_corrected,
  input  logic          event_uncorrectable,
  input  logic          event_evict_uncorrectable,
  input  logic          event_rail_drop,
  input  logic          event_evicted,
  input  logic          event_abandoned
);

  // ---------------------------------------------------------------------------
  // Register map, byte offsets
  // ---------------------------------------------------------------------------

  localparam logic [5:0] LOW_WATER   = 6'h00;
  localparam logic [5:0] ERR_INJECT  = 6'h01;
  localparam logic [5:0] FREE_SEGS   = 6'h02;
  localparam logic [5:0] ENQ_PKTS    = 6'h03;
  localparam logic [5:0] DEQ_PKTS    = 6'h04;
  localparam logic [5:0] ADMIT_DROPS = 6'h05;
  localparam logic [5:0] TAIL_DROPS  = 6'h06;
  localparam logic [5:0] EMPTY_REQS  = 6'h07;
  localparam logic [5:0] TRUNCATED   = 6'h08;
  localparam logic [5:0] ECC_CORR    = 6'h09;
  localparam logic [5:0] ECC_UNCORR  = 6'h0A;
  localparam logic [5:0] RAIL_DROPS  = 6'h0B;
  localparam logic [5:0] EVICTED     = 6'h0C;
  localparam logic [5:0] ABANDONED   = 6'h0D;

  // ---------------------------------------------------------------------------
  // Bus request register
  // ---------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [5:0]  request_index;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_index <= cfg_addr[7:2];
      request_data  <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic write_low_water;
  logic write_inject;

  assign write_low_water = request && request_write && (request_index == LOW_WATER);
  assign write_inject    = request && request_write && (request_index == ERR_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_water    <= 8'd16;
      inject_mode  <= 2'd0;
      inject_queue <= '0;
    end else begin
      if (write_low_water) begin
        low_water <= request_data[7:0];
      end
      if (write_inject) begin
        inject_mode  <= request_data[1:0];
        inject_queue <= request_data[8 +: QW];
      end else if (inject_done) begin
        inject_mode  <= 2'd0;
        inject_queue <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters, wrapping at 2^32
  // ---------------------------------------------------------------------------

  logic [31:0] enq_packets;
  logic [31:0] deq_packets;
  logic [31:0] admit_drops;
  logic [31:0] tail_drops;
  logic [31:0] empty_requests;
  logic [31:0] truncated;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] rail_drops;
  logic [31:0] evicted;
  logic [31:0] abandoned;

  // Events are registered before the adders because several arrive late
  // from the ports (restore_done among them). A count shows one cycle later.
  logic       seen_enq_packet;
  logic [1:0] seen_deq_packets;
  logic       seen_admit_drop;
  logic       seen_tail_drop;
  logic       seen_empty_request;
  logic       seen_truncate;
  logic [1:0] seen_corrected;
  logic [1:0] seen_uncorrectable;
  logic       seen_rail_drop;
  logic       seen_evicted;
  logic       seen_abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_enq_packet    <= 1'b0;
      seen_deq_packets   <= '0;
      seen_admit_drop    <= 1'b0;
      seen_tail_drop     <= 1'b0;
      seen_empty_request <= 1'b0;
      seen_truncate      <= 1'b0;
      seen_corrected     <= '0;
      seen_uncorrectable <= '0;
      seen_rail_drop     <= 1'b0;
      seen_evicted       <= 1'b0;
      seen_abandoned     <= 1'b0;
    end else begin
      seen_enq_packet    <= event_enq_packet;
      seen_deq_packets   <= 2'(event_deq_packet) + 2'(event_restored_packet);
      seen_admit_drop    <= event_admit_drop;
      seen_tail_drop     <= event_tail_drop;
      seen_empty_request <= event_empty_request;
      seen_truncate      <= event_truncate;
      seen_corrected     <= 2'(event_corrected) + 2'(event_evict_corrected);
      seen_uncorrectable <= 2'(event_uncorrectable) + 2'(event_evict_uncorrectable);
      seen_rail_drop     <= event_rail_drop;
      seen_evicted       <= event_evicted;
      seen_abandoned     <= event_abandoned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_packets       <= '0;
      deq_packets       <= '0;
      admit_drops       <= '0;
      tail_drops        <= '0;
      empty_requests    <= '0;
      truncated         <= '0;
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      rail_drops        <= '0;
      evicted           <= '0;
      abandoned         <= '0;
    end else begin
      enq_packets       <= enq_packets + 32'(seen_enq_packet);
      deq_packets       <= deq_packets + 32'(seen_deq_packets);
      admit_drops       <= admit_drops + 32'(seen_admit_drop);
      tail_drops        <= tail_drops + 32'(seen_tail_drop);
      empty_requests    <= empty_requests + 32'(seen_empty_request);
      truncated         <= truncated + 32'(seen_truncate);
      ecc_corrected     <= ecc_corrected + 32'(seen_corrected);
      ecc_uncorrectable <= ecc_uncorrectable + 32'(seen_uncorrectable);
      rail_drops        <= rail_drops + 32'(seen_rail_drop);
      evicted           <= evicted + 32'(seen_evicted);
      abandoned         <= abandoned + 32'(seen_abandoned);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (request_index)
      LOW_WATER:   read_value = {24'd0, low_water};
      ERR_INJECT:  read_value = 32'({inject_queue, 6'd0, inject_mode});
      FREE_SEGS:   read_value = {24'd0, free_count};
      ENQ_PKTS:    read_value = enq_packets;
      DEQ_PKTS:    read_value = deq_packets;
      ADMIT_DROPS: read_value = admit_drops;
      TAIL_DROPS:  read_value = tail_drops;
      EMPTY_REQS:  read_value = empty_requests;
      TRUNCATED:   read_value = truncated;
      ECC_CORR:    read_value = ecc_corrected;
      ECC_UNCORR:  read_value = ecc_uncorrectable;
      RAIL_DROPS:  read_value = rail_drops;
      EVICTED:     read_value = evicted;
      ABANDONED:   read_value = abandoned;
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= request;
      cfg_rdata <= (request && !request_write) ? read_value : 32'd0;
    end
  end

endmodule
