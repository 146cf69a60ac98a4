// ----------------------------------------------------------------------------
// medora_pbm.sv  Packet buffer manager top level
// ----------------------------------------------------------------------------

module medora_pbm #(
  parameter int QUEUES = pbm_pkg::QUEUES,
  parameter int QW     = $clog2(QUEUES)
) (
  // clocks, resets, power good
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              cfg_rst_n,
  input  logic              evt_pwr_good,

  // test
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [5:0]        scan_in,
  output logic [5:0]        scan_out,

  // enqueue, west edge
  input  logic              enq0_valid,
  output logic              enq0_ready,
  input  logic [255:0]      enq0_data,
  input  logic [QW-1:0]     enq0_queue,
  input  logic [1:0]        enq0_class,
  input  logic              enq0_sop,
  input  logic              enq0_eop,
  input  logic              enq1_valid,
  output logic              enq1_ready,
  input  logic [255:0]      enq1_data,
  input  logic [QW-1:0]     enq1_queue,
  input  logic [1:0]        enq1_class,
  input  logic              enq1_sop,
  input  logic              enq1_eop,
  input  logic              enq2_valid,
  output logic              enq2_ready,
  input  logic [255:0]      enq2_data,
  input  logic [QW-1:0]     enq2_queue,
  input  logic [1:0]        enq2_class,
  input  logic              enq2_sop,
  input  logic              enq2_eop,
  input  logic              enq3_valid,
  output logic              enq3_ready,
  input  logic [255:0]      enq3_data,
  input  logic [QW-1:0]     enq3_queue,
  input  logic [1:0]        enq3_class,
  input  logic              enq3_sop,
  input  logic              enq3_eop,

  // dequeue requests, north edge
  input  logic              deq0_valid,
  input  logic [QW-1:0]     deq0_queue,
  output logic              deq0_credit,
  output logic [QUEUES-1:0] deq0_nonempty,
  input  logic              deq1_valid,
  input  logic [QW-1:0]     deq1_queue,
  output logic              deq1_credit,
  output logic [QUEUES-1:0] deq1_nonempty,
  input  logic              deq2_valid,
  input  logic [QW-1:0]     deq2_queue,
  output logic              deq2_credit,
  output logic [QUEUES-1:0] deq2_nonempty,
  input  logic              deq3_valid,
  input  logic [QW-1:0]     deq3_queue,
  output logic              deq3_credit,
  output logic [QUEUES-1:0] deq3_nonempty,

  // egress, east edge
  output logic              egr0_valid,
  output logic [255:0]      egr0_data,
  output logic [QW-1:0]     egr0_queue,
  output logic              egr0_sop,
  output logic              egr0_eop,
  output logic              egr0_error,
  output logic              egr1_valid,
  output logic [255:0]      egr1_data,
  output logic [QW-1:0]     egr1_queue,
  output logic              egr1_sop,
  output logic              egr1_eop,
  output logic              egr1_error,
  output logic              egr2_valid,
  output logic [255:0]      egr2_data,
  output logic [QW-1:0]     egr2_queue,
  output logic              egr2_sop,
  output logic              egr2_eop,
  output logic              egr2_error,
  output logic              egr3_valid,
  output logic [255:0]      egr3_data,
  output logic [QW-1:0]     egr3_queue,
  output logic              egr3_sop,
  output logic              egr3_eop,
  output logic              egr3_error,

  // AXI4 master to the external memory controller, notch edges
  output logic              m_axi_aresetn,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [1:0]        m_axi_bresp,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,

  // AXI4-Lite configuration slave on cfg_clk, north edge
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [11:0]       s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_phase
);

  // The hardened slices and the top's buses are sized from the package, so a
  // QUEUES set apart from it is refused at elaboration.
  if (QUEUES != pbm_pkg::QUEUES) begin : g_queues_check
    $fatal(1, "QUEUES is %0d but pbm_pkg::QUEUES is %0d; set it in pbm_pkg", QUEUES, pbm_pkg::QUEUES);
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic cfg_clk;
  logic cfg_clk_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  pbm_cfg_div u_cfg_div (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .cfg_clk       (cfg_clk),
    .cfg_clk_rst_n (cfg_clk_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_clk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 6'b0;

  // ==========================================================================
  // Slice-side buses
  // ==========================================================================

  logic [3:0]          enq_valid;
  logic [3:0]          enq_ready;
  logic [1023:0]       enq_data;
  logic [4*QW-1:0]     enq_queue;
  logic [7:0]          enq_class;
  logic [3:0]          enq_sop;
  logic [3:0]          enq_eop;

  logic [3:0]          deq_valid;
  logic [4*QW-1:0]     deq_queue;
  logic [3:0]          deq_credit;
  logic [4*QUEUES-1:0] deq_nonempty;

  logic [3:0]          slice_egr_valid;
  logic [1023:0]       slice_egr_data;
  logic [4*QW-1:0]     slice_egr_queue;
  logic [3:0]          slice_egr_sop;
  logic [3:0]          slice_egr_eop;
  logic [3:0]          slice_egr_error;

  logic [3:0]          egr_valid;
  logic [1023:0]       egr_data;
  logic [4*QW-1:0]     egr_queue;
  logic [3:0]          egr_sop;
  logic [3:0]          egr_eop;
  logic [3:0]          egr_error;

  logic [3:0]          cfg_req;
  logic                cfg_write;
  logic [7:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [3:0]          cfg_ack;
  logic [127:0]        cfg_rdata;

  logic [3:0]          occ_low;
  logic [31:0]         occ_free_segs;
  logic [15:0]         occ_victim_valid;
  logic [16*QW-1:0]    occ_victim_queue;
  logic [127:0]        occ_victim_segs;
  logic [3:0]          occ_mark_valid;
  logic [4*QW-1:0]     occ_mark_queue;

  logic [3:0]          order_valid;
  logic [3:0]          order_ready;
  logic [4*QW-1:0]     order_queue;
  logic [3:0]          order_drop_ok;
  logic [3:0]          order_evict_ok;

  logic [3:0]          evict_valid;
  logic [3:0]          evict_ready;
  logic [1023:0]       evict_data;
  logic [3:0]          evict_first;
  logic [3:0]          evict_last;
  logic [3:0]          evict_error;
  logic [4*QW-1:0]     evict_queue;
  logic [43:0]         evict_cells;
  logic [3:0]          commit_valid;
  logic [3:0]          commit_ok;

  logic [3:0]          restore_valid;
  logic [4*QW-1:0]     restore_queue;
  logic [43:0]         restore_block;
  logic [23:0]         restore_segs;
  logic [23:0]         restore_slot;
  logic [3:0]          restore_cell;
  logic [3:0]          restore_discard;
  logic [3:0]          restore_done;
  logic [3:0]          restore_done_abort;
  logic [3:0]          done_abort;

  logic                evt_off;
  logic                evt_off_next;

  // region outputs after the clamps
  logic          iso_in_ready;
  logic [3:0]    iso_prep_ready;
  logic [3:0]    iso_resp_valid;
  logic          iso_resp_ok;
  logic [10:0]   iso_resp_block;
  logic [5:0]    iso_resp_slot;
  logic [3:0]    iso_restore_ready;
  logic [3:0]    iso_done_valid;
  logic          iso_done_abort;
  logic          iso_done_block_end;
  logic [5:0]    iso_done_slot;
  logic          iso_done_cell;
  logic          iso_out_valid;
  logic [1:0]    iso_out_slice;
  logic [QW-1:0] iso_out_queue;
  logic          iso_out_sop;
  logic          iso_out_eop;
  logic          iso_out_error;
  logic [255:0]  iso_out_data;
  logic          iso_idle;
  logic          iso_free_ready;
  logic          iso_evict_ok;
  logic [11:0]   iso_free_count;
  logic [31:0]   iso_count_evicted;
  logic [31:0]   iso_count_abandoned;
  logic [31:0]   iso_count_restored;
  logic [31:0]   iso_count_axi_error;

  assign enq_valid = {enq3_valid, enq2_valid, enq1_valid, enq0_valid};
  assign enq_data  = {enq3_data, enq2_data, enq1_data, enq0_data};
  assign enq_queue = {enq3_queue, enq2_queue, enq1_queue, enq0_queue};
  assign enq_class = {enq3_class, enq2_class, enq1_class, enq0_class};
  assign enq_sop   = {enq3_sop, enq2_sop, enq1_sop, enq0_sop};
  assign enq_eop   = {enq3_eop, enq2_eop, enq1_eop, enq0_eop};

  assign enq0_ready = enq_ready[0];
  assign enq1_ready = enq_ready[1];
  assign enq2_ready = enq_ready[2];
  assign enq3_ready = enq_ready[3];

  // ==========================================================================
  // Dequeue requests and status, north edge
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      deq_valid   <= 4'b0;
      deq0_credit <= 1'b0;
      deq1_credit <= 1'b0;
      deq2_credit <= 1'b0;
      deq3_credit <= 1'b0;
    end else begin
      deq_valid   <= {deq3_valid, deq2_valid, deq1_valid, deq0_valid};
      deq0_credit <= deq_credit[0];
      deq1_credit <= deq_credit[1];
      deq2_credit <= deq_credit[2];
      deq3_credit <= deq_credit[3];
    end
  end

  // The status of slice 0 crosses the whole column to the north pins, so it
  // takes two registers on the way.
  logic [4*QUEUES-1:0] deq_nonempty_mid;

  always_ff @(posedge core_clk) begin
    deq_queue        <= {deq3_queue, deq2_queue, deq1_queue, deq0_queue};
    deq_nonempty_mid <= deq_nonempty;
    deq0_nonempty    <= deq_nonempty_mid[0*QUEUES +: QUEUES];
    deq1_nonempty    <= deq_nonempty_mid[1*QUEUES +: QUEUES];
    deq2_nonempty    <= deq_nonempty_mid[2*QUEUES +: QUEUES];
    deq3_nonempty    <= deq_nonempty_mid[3*QUEUES +: QUEUES];
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  pbm_slice u_slice0 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_sync_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[0]),
    .scan_out               (),
    .enq_valid              (enq_valid[0]),
    .enq_ready              (enq_ready[0]),
    .enq_data               (enq_data[256*0 +: 256]),
    .enq_queue              (enq_queue[QW*0 +: QW]),
    .enq_class              (enq_class[2*0 +: 2]),
    .enq_sop                (enq_sop[0]),
    .enq_eop                (enq_eop[0]),
    .deq_valid              (deq_valid[0]),
    .deq_queue              (deq_queue[QW*0 +: QW]),
    .deq_credit             (deq_credit[0]),
    .deq_nonempty           (deq_nonempty[QUEUES*0 +: QUEUES]),
    .egr_valid              (slice_egr_valid[0]),
    .egr_data               (slice_egr_data[256*0 +: 256]),
    .egr_queue              (slice_egr_queue[QW*0 +: QW]),
    .egr_sop                (slice_egr_sop[0]),
    .egr_eop                (slice_egr_eop[0]),
    .egr_error              (slice_egr_error[0]),
    .cfg_req                (cfg_req[0]),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack[0]),
    .cfg_rdata              (cfg_rdata[32*0 +: 32]),
    .occ_low                (occ_low[0]),
    .occ_free_segs          (occ_free_segs[8*0 +: 8]),
    .occ_victim_valid       (occ_victim_valid[4*0 +: 4]),
    .occ_victim_queue       (occ_victim_queue[4*QW*0 +: 4*QW]),
    .occ_victim_segs        (occ_victim_segs[32*0 +: 32]),
    .occ_mark_valid         (occ_mark_valid[0]),
    .occ_mark_queue         (occ_mark_queue[QW*0 +: QW]),
    .evict_order_valid      (order_valid[0]),
    .evict_order_ready      (order_ready[0]),
    .evict_order_queue      (order_queue[QW*0 +: QW]),
    .evict_order_drop_ok    (order_drop_ok[0]),
    .evict_order_evict_ok   (order_evict_ok[0]),
    .evict_valid            (evict_valid[0]),
    .evict_ready            (evict_ready[0]),
    .evict_data             (evict_data[256*0 +: 256]),
    .evict_first            (evict_first[0]),
    .evict_last             (evict_last[0]),
    .evict_error            (evict_error[0]),
    .evict_queue            (evict_queue[QW*0 +: QW]),
    .evict_cells            (evict_cells[11*0 +: 11]),
    .evict_resp_valid       (iso_resp_valid[0]),
    .evict_resp_ok          (iso_resp_ok),
    .evict_resp_block       (iso_resp_block),
    .evict_resp_slot        (iso_resp_slot),
    .evict_commit_valid     (commit_valid[0]),
    .evict_commit_ok        (commit_ok[0]),
    .restore_valid          (restore_valid[0]),
    .restore_ready          (iso_restore_ready[0]),
    .restore_queue          (restore_queue[QW*0 +: QW]),
    .restore_block          (restore_block[11*0 +: 11]),
    .restore_segs           (restore_segs[6*0 +: 6]),
    .restore_slot           (restore_slot[6*0 +: 6]),
    .restore_cell           (restore_cell[0]),
    .restore_discard        (restore_discard[0]),
    .restore_done           (restore_done[0]),
    .restore_done_abort     (restore_done_abort[0]),
    .restore_done_block_end (iso_done_block_end),
    .restore_done_slot      (iso_done_slot),
    .restore_done_cell      (iso_done_cell),
    .evt_off                (evt_off)
  );

  pbm_slice u_slice1 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_sync_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[1]),
    .scan_out               (),
    .enq_valid              (enq_valid[1]),
    .enq_ready              (enq_ready[1]),
    .enq_data               (enq_data[256*1 +: 256]),
    .enq_queue              (enq_queue[QW*1 +: QW]),
    .enq_class              (enq_class[2*1 +: 2]),
    .enq_sop                (enq_sop[1]),
    .enq_eop                (enq_eop[1]),
    .deq_valid              (deq_valid[1]),
    .deq_queue              (deq_queue[QW*1 +: QW]),
    .deq_credit             (deq_credit[1]),
    .deq_nonempty           (deq_nonempty[QUEUES*1 +: QUEUES]),
    .egr_valid              (slice_egr_valid[1]),
    .egr_data               (slice_egr_data[256*1 +: 256]),
    .egr_queue              (slice_egr_queue[QW*1 +: QW]),
    .egr_sop                (slice_egr_sop[1]),
    .egr_eop                (slice_egr_eop[1]),
    .egr_error              (slice_egr_error[1]),
    .cfg_req                (cfg_req[1]),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack[1]),
    .cfg_rdata              (cfg_rdata[32*1 +: 32]),
    .occ_low                (occ_low[1]),
    .occ_free_segs          (occ_free_segs[8*1 +: 8]),
    .occ_victim_valid       (occ_victim_valid[4*1 +: 4]),
    .occ_victim_queue       (occ_victim_queue[4*QW*1 +: 4*QW]),
    .occ_victim_segs        (occ_victim_segs[32*1 +: 32]),
    .occ_mark_valid         (occ_mark_valid[1]),
    .occ_mark_queue         (occ_mark_queue[QW*1 +: QW]),
    .evict_order_valid      (order_valid[1]),
    .evict_order_ready      (order_ready[1]),
    .evict_order_queue      (order_queue[QW*1 +: QW]),
    .evict_order_drop_ok    (order_drop_ok[1]),
    .evict_order_evict_ok   (order_evict_ok[1]),
    .evict_valid            (evict_valid[1]),
    .evict_ready            (evict_ready[1]),
    .evict_data             (evict_data[256*1 +: 256]),
    .evict_first            (evict_first[1]),
    .evict_last             (evict_last[1]),
    .evict_error            (evict_error[1]),
    .evict_queue            (evict_queue[QW*1 +: QW]),
    .evict_cells            (evict_cells[11*1 +: 11]),
    .evict_resp_valid       (iso_resp_valid[1]),
    .evict_resp_ok          (iso_resp_ok),
    .evict_resp_block       (iso_resp_block),
    .evict_resp_slot        (iso_resp_slot),
    .evict_commit_valid     (commit_valid[1]),
    .evict_commit_ok        (commit_ok[1]),
    .restore_valid          (restore_valid[1]),
    .restore_ready          (iso_restore_ready[1]),
    .restore_queue          (restore_queue[QW*1 +: QW]),
    .restore_block          (restore_block[11*1 +: 11]),
    .restore_segs           (restore_segs[6*1 +: 6]),
    .restore_slot           (restore_slot[6*1 +: 6]),
    .restore_cell           (restore_cell[1]),
    .restore_discard        (restore_discard[1]),
    .restore_done           (restore_done[1]),
    .restore_done_abort     (restore_done_abort[1]),
    .restore_done_block_end (iso_done_block_end),
    .restore_done_slot      (iso_done_slot),
    .restore_done_cell      (iso_done_cell),
    .evt_off                (evt_off)
  );

  pbm_slice u_slice2 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_sync_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[2]),
    .scan_out               (),
    .enq_valid              (enq_valid[2]),
    .enq_ready              (enq_ready[2]),
    .enq_data               (enq_data[256*2 +: 256]),
    .enq_queue              (enq_queue[QW*2 +: QW]),
    .enq_class              (enq_class[2*2 +: 2]),
    .enq_sop                (enq_sop[2]),
    .enq_eop                (enq_eop[2]),
    .deq_valid              (deq_valid[2]),
    .deq_queue              (deq_queue[QW*2 +: QW]),
    .deq_credit             (deq_credit[2]),
    .deq_nonempty           (deq_nonempty[QUEUES*2 +: QUEUES]),
    .egr_valid              (slice_egr_valid[2]),
    .egr_data               (slice_egr_data[256*2 +: 256]),
    .egr_queue              (slice_egr_queue[QW*2 +: QW]),
    .egr_sop                (slice_egr_sop[2]),
    .egr_eop                (slice_egr_eop[2]),
    .egr_error              (slice_egr_error[2]),
    .cfg_req                (cfg_req[2]),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack[2]),
    .cfg_rdata              (cfg_rdata[32*2 +: 32]),
    .occ_low                (occ_low[2]),
    .occ_free_segs          (occ_free_segs[8*2 +: 8]),
    .occ_victim_valid       (occ_victim_valid[4*2 +: 4]),
    .occ_victim_queue       (occ_victim_queue[4*QW*2 +: 4*QW]),
    .occ_victim_segs        (occ_victim_segs[32*2 +: 32]),
    .occ_mark_valid         (occ_mark_valid[2]),
    .occ_mark_queue         (occ_mark_queue[QW*2 +: QW]),
    .evict_order_valid      (order_valid[2]),
    .evict_order_ready      (order_ready[2]),
    .evict_order_queue      (order_queue[QW*2 +: QW]),
    .evict_order_drop_ok    (order_drop_ok[2]),
    .evict_order_evict_ok   (order_evict_ok[2]),
    .evict_valid            (evict_valid[2]),
    .evict_ready            (evict_ready[2]),
    .evict_data             (evict_data[256*2 +: 256]),
    .evict_first            (evict_first[2]),
    .evict_last             (evict_last[2]),
    .evict_error            (evict_error[2]),
    .evict_queue            (evict_queue[QW*2 +: QW]),
    .evict_cells            (evict_cells[11*2 +: 11]),
    .evict_resp_valid       (iso_resp_valid[2]),
    .evict_resp_ok          (iso_resp_ok),
    .evict_resp_block       (iso_resp_block),
    .evict_resp_slot        (iso_resp_slot),
    .evict_commit_valid     (commit_valid[2]),
    .evict_commit_ok        (commit_ok[2]),
    .restore_valid          (restore_valid[2]),
    .restore_ready          (iso_restore_ready[2]),
    .restore_queue          (restore_queue[QW*2 +: QW]),
    .restore_block          (restore_block[11*2 +: 11]),
    .restore_segs           (restore_segs[6*2 +: 6]),
    .restore_slot           (restore_slot[6*2 +: 6]),
    .restore_cell           (restore_cell[2]),
    .restore_discard        (restore_discard[2]),
    .restore_done           (restore_done[2]),
    .restore_done_abort     (restore_done_abort[2]),
    .restore_done_block_end (iso_done_block_end),
    .restore_done_slot      (iso_done_slot),
    .restore_done_cell      (iso_done_cell),
    .evt_off                (evt_off)
  );

  pbm_slice u_slice3 (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_sync_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3]),
    .scan_out               (),
    .enq_valid              (enq_valid[3]),
    .enq_ready              (enq_ready[3]),
    .enq_data               (enq_data[256*3 +: 256]),
    .enq_queue              (enq_queue[QW*3 +: QW]),
    .enq_class              (enq_class[2*3 +: 2]),
    .enq_sop                (enq_sop[3]),
    .enq_eop                (enq_eop[3]),
    .deq_valid              (deq_valid[3]),
    .deq_queue              (deq_queue[QW*3 +: QW]),
    .deq_credit             (deq_credit[3]),
    .deq_nonempty           (deq_nonempty[QUEUES*3 +: QUEUES]),
    .egr_valid              (slice_egr_valid[3]),
    .egr_data               (slice_egr_data[256*3 +: 256]),
    .egr_queue              (slice_egr_queue[QW*3 +: QW]),
    .egr_sop                (slice_egr_sop[3]),
    .egr_eop                (slice_egr_eop[3]),
    .egr_error              (slice_egr_error[3]),
    .cfg_req                (cfg_req[3]),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack[3]),
    .cfg_rdata              (cfg_rdata[32*3 +: 32]),
    .occ_low                (occ_low[3]),
    .occ_free_segs          (occ_free_segs[8*3 +: 8]),
    .occ_victim_valid       (occ_victim_valid[4*3 +: 4]),
    .occ_victim_queue       (occ_victim_queue[4*QW*3 +: 4*QW]),
    .occ_victim_segs        (occ_victim_segs[32*3 +: 32]),
    .occ_mark_valid         (occ_mark_valid[3]),
    .occ_mark_queue         (occ_mark_queue[QW*3 +: QW]),
    .evict_order_valid      (order_valid[3]),
    .evict_order_ready      (order_ready[3]),
    .evict_order_queue      (order_queue[QW*3 +: QW]),
    .evict_order_drop_ok    (order_drop_ok[3]),
    .evict_order_evict_ok   (order_evict_ok[3]),
    .evict_valid            (evict_valid[3]),
    .evict_ready            (evict_ready[3]),
    .evict_data             (evict_data[256*3 +: 256]),
    .evict_first            (evict_first[3]),
    .evict_last             (evict_last[3]),
    .evict_error            (evict_error[3]),
    .evict_queue            (evict_queue[QW*3 +: QW]),
    .evict_cells            (evict_cells[11*3 +: 11]),
    .evict_resp_valid       (iso_resp_valid[3]),
    .evict_resp_ok          (iso_resp_ok),
    .evict_resp_block       (iso_resp_block),
    .evict_resp_slot        (iso_resp_slot),
    .evict_commit_valid     (commit_valid[3]),
    .evict_commit_ok        (commit_ok[3]),
    .restore_valid          (restore_valid[3]),
    .restore_ready          (iso_restore_ready[3]),
    .restore_queue          (restore_queue[QW*3 +: QW]),
    .restore_block          (restore_block[11*3 +: 11]),
    .restore_segs           (restore_segs[6*3 +: 6]),
    .restore_slot           (restore_slot[6*3 +: 6]),
    .restore_cell           (restore_cell[3]),
    .restore_discard        (restore_discard[3]),
    .restore_done           (restore_done[3]),
    .restore_done_abort     (restore_done_abort[3]),
    .restore_done_block_end (iso_done_block_end),
    .restore_done_slot      (iso_done_slot),
    .restore_done_cell      (iso_done_cell),
    .evt_off                (evt_off)
  );

  // The slices read the abort flag only with restore_done. The region's flag
  // is loaded with its done answer and the egress stage's only for the rail.
  assign restore_done       = iso_done_valid | done_abort;
  assign restore_done_abort = done_abort | {4{iso_done_abort}};

  // ==========================================================================
  // Egress, east edge
  // ==========================================================================

  pbm_egress_stage #(
    .QW (QW)
  ) u_egress_stage (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .test_mode          (test_mode),
    .evt_off_next       (evt_off_next),
    .slice_valid        (slice_egr_valid),
    .slice_data         (slice_egr_data),
    .slice_queue        (slice_egr_queue),
    .slice_sop          (slice_egr_sop),
    .slice_eop          (slice_egr_eop),
    .slice_error        (slice_egr_error),
    .restore_beat_valid (iso_out_valid),
    .restore_beat_slice (iso_out_slice),
    .restore_beat_queue (iso_out_queue),
    .restore_beat_sop   (iso_out_sop),
    .restore_beat_eop   (iso_out_eop),
    .restore_beat_error (iso_out_error),
    .restore_beat_data  (iso_out_data),
    .restore_valid      (restore_valid),
    .restore_queue      (restore_queue),
    .restore_ready      (iso_restore_ready),
    .restore_discard    (restore_discard),
    .region_done        (iso_done_valid),
    .region_abort       (iso_done_abort),
    .done_abort         (done_abort),
    .egr_valid          (egr_valid),
    .egr_data           (egr_data),
    .egr_queue          (egr_queue),
    .egr_sop            (egr_sop),
    .egr_eop            (egr_eop),
    .egr_error          (egr_error)
  );

  assign egr0_valid = egr_valid[0];
  assign egr0_data  = egr_data[256*0 +: 256];
  assign egr0_queue = egr_queue[QW*0 +: QW];
  assign egr0_sop   = egr_sop[0];
  assign egr0_eop   = egr_eop[0];
  assign egr0_error = egr_error[0];

  assign egr1_valid = egr_valid[1];
  assign egr1_data  = egr_data[256*1 +: 256];
  assign egr1_queue = egr_queue[QW*1 +: QW];
  assign egr1_sop   = egr_sop[1];
  assign egr1_eop   = egr_eop[1];
  assign egr1_error = egr_error[1];

  assign egr2_valid = egr_valid[2];
  assign egr2_data  = egr_data[256*2 +: 256];
  assign egr2_queue = egr_queue[QW*2 +: QW];
  assign egr2_sop   = egr_sop[2];
  assign egr2_eop   = egr_eop[2];
  assign egr2_error = egr_error[2];

  assign egr3_valid = egr_valid[3];
  assign egr3_data  = egr_data[256*3 +: 256];
  assign egr3_queue = egr_queue[QW*3 +: QW];
  assign egr3_sop   = egr_sop[3];
  assign egr3_eop   = egr_eop[3];
  assign egr3_error = egr_error[3];

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic         req_valid;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_error;
  logic         ctrl_evt_iso;
  logic         ctrl_evict_en;
  logic [39:14] evt_base;
  logic         pwr_good_sync;
  logic         iso_hold;
  logic         release_next;
  logic         iso_enable;
  logic         evt_rst_n;
  logic         evt_axi_enable;

  pbm_axil_slave u_axil_slave (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_phase   (s_axil_phase),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error)
  );

  pbm_cfg_regs u_cfg_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .resp_valid      (resp_valid),
    .resp_rdata      (resp_rdata),
    .resp_error      (resp_error),
    .ctrl_evt_iso    (ctrl_evt_iso),
    .ctrl_evict_en   (ctrl_evict_en),
    .evt_base        (evt_base),
    .pwr_good_sync   (pwr_good_sync),
    .iso_hold        (iso_hold),
    .evt_idle        (iso_idle),
    .free_ready      (iso_free_ready),
    .free_count      (iso_free_count),
    .count_evicted   (iso_count_evicted),
    .count_abandoned (iso_count_abandoned),
    .count_restored  (iso_count_restored),
    .count_axi_error (iso_count_axi_error),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // ==========================================================================
  // Power control
  // ==========================================================================

  pbm_pwr_ctrl u_pwr_ctrl (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_mode      (test_mode),
    .evt_pwr_good   (evt_pwr_good),
    .iso_request    (ctrl_evt_iso),
    .evt_idle       (iso_idle),
    .pwr_good_sync  (pwr_good_sync),
    .iso_hold       (iso_hold),
    .release_next   (release_next),
    .iso_enable     (iso_enable),
    .evt_off        (evt_off),
    .evt_off_next   (evt_off_next),
    .evt_rst_n      (evt_rst_n),
    .evt_axi_enable (evt_axi_enable),
    .m_axi_aresetn  (m_axi_aresetn)
  );

  // ==========================================================================
  // Victim selection and eviction bus
  // ==========================================================================

  logic          evict_allowed;
  logic          beat_valid;
  logic [255:0]  beat_data;
  logic          beat_first;
  logic          beat_last;
  logic          beat_error;
  logic [1:0]    beat_slice;
  logic [QW-1:0] beat_queue;
  logic [10:0]   beat_cells;

  assign evict_allowed = iso_evict_ok && ctrl_evict_en && !evt_off;

  pbm_victim_select #(
    .QW (QW)
  ) u_victim_select (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .evict_allowed    (evict_allowed),
    .occ_low          (occ_low),
    .occ_victim_valid (occ_victim_valid),
    .occ_victim_queue (occ_victim_queue),
    .occ_victim_segs  (occ_victim_segs),
    .occ_mark_valid   (occ_mark_valid),
    .occ_mark_queue   (occ_mark_queue),
    .order_valid      (order_valid),
    .order_ready      (order_ready),
    .order_queue      (order_queue),
    .order_drop_ok    (order_drop_ok),
    .order_evict_ok   (order_evict_ok)
  );

  pbm_evict_mux #(
    .QW (QW)
  ) u_evict_mux (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .evt_off      (evt_off),
    .evt_off_next (evt_off_next),
    .slice_valid  (evict_valid),
    .slice_ready  (evict_ready),
    .slice_data   (evict_data),
    .slice_first  (evict_first),
    .slice_last   (evict_last),
    .slice_error  (evict_error),
    .slice_queue  (evict_queue),
    .slice_cells  (evict_cells),
    .slice_open   (iso_prep_ready),
    .beat_valid   (beat_valid),
    .beat_ready   (iso_in_ready),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_error   (beat_error),
    .beat_slice   (beat_slice),
    .beat_queue   (beat_queue),
    .beat_cells   (beat_cells)
  );

  // ==========================================================================
  // Eviction region
  // ==========================================================================

  logic          evt_in_ready;
  logic [3:0]    evt_prep_ready;
  logic [3:0]    evt_resp_valid;
  logic          evt_resp_ok;
  logic [10:0]   evt_resp_block;
  logic [5:0]    evt_resp_slot;
  logic [3:0]    evt_restore_ready;
  logic [3:0]    evt_done_valid;
  logic          evt_done_abort;
  logic          evt_done_block_end;
  logic [5:0]    evt_done_slot;
  logic          evt_done_cell;
  logic          evt_out_valid;
  logic [1:0]    evt_out_slice;
  logic [QW-1:0] evt_out_queue;
  logic          evt_out_sop;
  logic          evt_out_eop;
  logic          evt_out_error;
  logic [255:0]  evt_out_data;
  logic          evt_awvalid;
  logic [39:0]   evt_awaddr;
  logic [7:0]    evt_awlen;
  logic [2:0]    evt_awsize;
  logic [1:0]    evt_awburst;
  logic          evt_wvalid;
  logic [255:0]  evt_wdata;
  logic [31:0]   evt_wstrb;
  logic          evt_wlast;
  logic          evt_bready;
  logic          evt_arvalid;
  logic [39:0]   evt_araddr;
  logic [7:0]    evt_arlen;
  logic [2:0]    evt_arsize;
  logic [1:0]    evt_arburst;
  logic          evt_rready;
  logic          evt_idle;
  logic          evt_free_ready;
  logic          evt_evict_ok;
  logic [11:0]   evt_free_count;
  logic [31:0]   evt_count_evicted;
  logic [31:0]   evt_count_abandoned;
  logic [31:0]   evt_count_restored;
  logic [31:0]   evt_count_axi_error;

  pbm_evt #(
    .QUEUES (QUEUES),
    .QW     (QW)
  ) u_evt (
    .core_clk        (core_clk),
    .rst_n           (evt_rst_n),
    .test_mode       (test_mode),
    .axi_enable      (evt_axi_enable),
    .stop            (ctrl_evt_iso),
    .base            (evt_base),
    .in_valid        (beat_valid),
    .in_ready        (evt_in_ready),
    .in_data         (beat_data),
    .in_first        (beat_first),
    .in_last         (beat_last),
    .in_error        (beat_error),
    .in_slice        (beat_slice),
    .in_queue        (beat_queue),
    .in_cells        (beat_cells),
    .resp_valid      (evt_resp_valid),
    .resp_ok         (evt_resp_ok),
    .resp_block      (evt_resp_block),
    .resp_slot       (evt_resp_slot),
    .commit_valid    (commit_valid),
    .commit_ok       (commit_ok),
    .order_take      (order_valid & order_ready & order_evict_ok),
    .order_queue     (order_queue),
    .prep_ready      (evt_prep_ready),
    .restore_valid   (restore_valid),
    .restore_ready   (evt_restore_ready),
    .restore_queue   (restore_queue),
    .restore_block   (restore_block),
    .restore_segs    (restore_segs),
    .restore_slot    (restore_slot),
    .restore_cell    (restore_cell),
    .done_valid      (evt_done_valid),
    .done_abort      (evt_done_abort),
    .done_block_end  (evt_done_block_end),
    .done_slot       (evt_done_slot),
    .done_cell       (evt_done_cell),
    .out_valid       (evt_out_valid),
    .out_slice       (evt_out_slice),
    .out_queue       (evt_out_queue),
    .out_sop         (evt_out_sop),
    .out_eop         (evt_out_eop),
    .out_error       (evt_out_error),
    .out_data        (evt_out_data),
    .m_axi_awvalid   (evt_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (evt_awaddr),
    .m_axi_awlen     (evt_awlen),
    .m_axi_awsize    (evt_awsize),
    .m_axi_awburst   (evt_awburst),
    .m_axi_wvalid    (evt_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (evt_wdata),
    .m_axi_wstrb     (evt_wstrb),
    .m_axi_wlast     (evt_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (evt_bready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_arvalid   (evt_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (evt_araddr),
    .m_axi_arlen     (evt_arlen),
    .m_axi_arsize    (evt_arsize),
    .m_axi_arburst   (evt_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (evt_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .idle            (evt_idle),
    .free_ready      (evt_free_ready),
    .evict_ok        (evt_evict_ok),
    .free_count      (evt_free_count),
    .count_evicted   (evt_count_evicted),
    .count_abandoned (evt_count_abandoned),
    .count_restored  (evt_count_restored),
    .count_axi_error (evt_count_axi_error)
  );

  // ==========================================================================
  // Clamps
  // ==========================================================================

  // Every region output reads as an idle, absent engine while isolated: valids,
  // readies and counters 0, and idle 1.
  pbm_evt_iso #(
    .EVICT_BITS   (44),
    .RESTORE_BITS (262 + QW),
    .WRITE_BITS   (345),
    .READ_BITS    (55),
    .STATUS_BITS  (142)
  ) u_evt_iso (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good_sync),
    .release_next (release_next),
    .iso_enable   (iso_enable),
    .evict_in     ({evt_in_ready, evt_prep_ready, evt_resp_valid, evt_resp_ok, evt_resp_block, evt_resp_slot,
                    evt_restore_ready, evt_done_valid, evt_done_abort, evt_done_block_end, evt_done_slot,
                    evt_done_cell}),
    .evict_out    ({iso_in_ready, iso_prep_ready, iso_resp_valid, iso_resp_ok, iso_resp_block, iso_resp_slot,
                    iso_restore_ready, iso_done_valid, iso_done_abort, iso_done_block_end, iso_done_slot,
                    iso_done_cell}),
    .restore_in   ({evt_out_valid, evt_out_slice, evt_out_queue, evt_out_sop, evt_out_eop, evt_out_error,
                    evt_out_data}),
    .restore_out  ({iso_out_valid, iso_out_slice, iso_out_queue, iso_out_sop, iso_out_eop, iso_out_error,
                    iso_out_data}),
    .write_in     ({evt_awvalid, evt_awaddr, evt_awlen, evt_awsize, evt_awburst,
                    evt_wvalid, evt_wdata, evt_wstrb, evt_wlast, evt_bready}),
    .write_out    ({m_axi_awvalid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                    m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bready}),
    .read_in      ({evt_arvalid, evt_araddr, evt_arlen, evt_arsize, evt_arburst, evt_rready}),
    .read_out     ({m_axi_arvalid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_rready}),
    .status_in    ({evt_free_ready, evt_evict_ok, evt_free_count,
                    evt_count_evicted, evt_count_abandoned, evt_count_restored, evt_count_axi_error}),
    .status_out   ({iso_free_ready, iso_evict_ok, iso_free_count,
                    iso_count_evicted, iso_count_abandoned, iso_count_restored, iso_count_axi_error}),
    .idle_in      (evt_idle),
    .idle_out     (iso_idle)
  );

endmodule
