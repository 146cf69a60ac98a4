// ----------------------------------------------------------------------------
// pbm_slice.sv  Slice partition of the packet buffer manager
// ----------------------------------------------------------------------------

module pbm_slice #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              scan_in,
  output logic              scan_out,

  // enqueue
  input  logic              enq_valid,
  output logic              enq_ready,
  input  logic [255:0]      enq_data,
  input  logic [QW-1:0]     enq_queue,
  input  logic [1:0]        enq_class,
  input  logic              enq_sop,
  input  logic              enq_eop,

  // dequeue requests, credit return, queue status
  input  logic              deq_valid,
  input  logic [QW-1:0]     deq_queue,
  output logic              deq_credit,
  output logic [QUEUES-1:0] deq_nonempty,

  // egress
  output logic              egr_valid,
  output logic [255:0]      egr_data,
  output logic [QW-1:0]     egr_queue,
  output logic              egr_sop,
  output logic              egr_eop,
  output logic              egr_error,

  // register bus
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // occupancy to the victim selector
  output logic              occ_low,
  output logic [7:0]        occ_free_segs,
  output logic [3:0]        occ_victim_valid,
  output logic [4*QW-1:0]   occ_victim_queue,
  output logic [31:0]       occ_victim_segs,
  output logic              occ_mark_valid,
  output logic [QW-1:0]     occ_mark_queue,

  // eviction and tail-drop orders
  input  logic              evict_order_valid,
  output logic              evict_order_ready,
  input  logic [QW-1:0]     evict_order_queue,
  input  logic              evict_order_drop_ok,
  input  logic              evict_order_evict_ok,

  // eviction bus and commit
  output logic              evict_valid,
  input  logic              evict_ready,
  output logic [255:0]      evict_data,
  output logic              evict_first,
  output logic              evict_last,
  output logic              evict_error,
  output logic [QW-1:0]     evict_queue,
  output logic [10:0]       evict_cells,
  input  logic              evict_resp_valid,
  input  logic              evict_resp_ok,
  input  logic [10:0]       evict_resp_block,
  input  logic [5:0]        evict_resp_slot,
  output logic              evict_commit_valid,
  output logic              evict_commit_ok,

  // restore of an external head
  output logic              restore_valid,
  input  logic              restore_ready,
  output logic [QW-1:0]     restore_queue,
  output logic [10:0]       restore_block,
  output logic [5:0]        restore_segs,
  output logic [5:0]        restore_slot,
  output logic              restore_cell,
  input  logic              restore_done,
  input  logic              restore_done_abort,
  input  logic              restore_done_block_end,
  input  logic [5:0]        restore_done_slot,
  input  logic              restore_done_cell,

  // region state
  input  logic              evt_off
);

endmodule
