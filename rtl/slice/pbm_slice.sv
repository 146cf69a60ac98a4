// ----------------------------------------------------------------------------
// pbm_slice.sv  Slice partition of the packet buffer manager
// ----------------------------------------------------------------------------

module pbm_slice #(
  parameter int QUEUES = pbm_pkg::QUEUES,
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
  output logic              restore_discard,
  input  logic              restore_done,
  input  logic              restore_done_abort,
  input  logic              restore_done_block_end,
  input  logic [5:0]        restore_done_slot,
  input  logic              restore_done_cell,

  // region state
  input  logic              evt_off
);

  // The top sizes its buses from the package, so a slice hardened with
  // QUEUES set apart from it is refused at elaboration.
  if (QUEUES != pbm_pkg::QUEUES) begin : g_queues_check
    $fatal(1, "QUEUES is %0d but pbm_pkg::QUEUES is %0d; set it in pbm_pkg", QUEUES, pbm_pkg::QUEUES);
  end

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // queue state
  logic [QUEUES*5-1:0]  queue_count;
  logic [QUEUES*4-1:0]  queue_head;
  logic [QUEUES-1:0]    queue_head_cell;
  logic [QUEUES*32-1:0] queue_tail;
  logic [QUEUES*32-1:0] queue_first;
  logic [QUEUES*32-1:0] queue_second;
  logic [QUEUES*2-1:0]  queue_bank;
  logic [QUEUES*2-1:0]  queue_class;
  logic [QUEUES*12-1:0] queue_packets;
  logic [QUEUES*5-1:0]  queue_segments;
  logic [QUEUES*5-1:0]  queue_externals;
  logic [QUEUES*4-1:0]  queue_external_last;
  logic [QUEUES*4-1:0]  queue_holes;
  logic [QUEUES*7-1:0]  queue_restore;
  logic [QUEUES*7-1:0]  queue_block_packets;
  logic [QUEUES-1:0]    queue_stale;
  logic [QUEUES-1:0]    queue_front_ends;
  logic [QUEUES-1:0]    queue_quiet;

  // enqueue events
  logic          enq_event_valid;
  logic [QW-1:0] enq_event_queue;
  logic          enq_event_new_cell;
  logic          enq_event_new_segment;
  logic [6:0]    enq_event_segment;
  logic          enq_event_sop;
  logic          enq_event_skip;
  logic [1:0]    enq_event_class;
  logic          enq_event_eop;
  logic          enq_event_error;
  logic          cut_valid;
  logic [QW-1:0] cut_queue;
  logic          open_valid;
  logic [QW-1:0] open_queue;

  // dequeue events
  logic          take_valid;
  logic [QW-1:0] take_queue;
  logic          head_valid;
  logic [QW-1:0] head_queue;
  logic          head_next_cell;
  logic          head_cell_last;
  logic          head_advance;
  logic          head_onchip;
  logic          head_external;
  logic [6:0]    head_segment;
  logic          head_count;
  logic          head_stale;
  logic          restore_set;
  logic [6:0]    restore_position;

  // drop and eviction commits
  logic          drop_valid;
  logic [QW-1:0] drop_queue;
  logic          drop_empty;
  logic [3:0]    drop_tail_slot;
  logic [31:0]   drop_tail;
  logic [31:0]   drop_previous;
  logic [1:0]    drop_bank;
  logic [4:0]    drop_segments;
  logic [11:0]   drop_packets;
  logic          commit_valid;
  logic [QW-1:0] commit_queue;
  logic [3:0]    commit_slot;
  logic [31:0]   commit_descriptor;
  logic          commit_hole;
  logic [3:0]    commit_hole_slot;
  logic          commit_shift;
  logic          commit_tail_down;
  logic          commit_new_block;
  logic [3:0]    commit_holes;

  // segments
  logic          alloc_valid;
  logic [6:0]    alloc_segment;
  logic          alloc_take;
  logic          head_free_valid;
  logic [6:0]    head_free_segment;
  logic          evict_free_valid;
  logic [6:0]    evict_free_segment;
  logic [7:0]    free_count;

  // map
  logic          close_write;
  logic [QW-1:0] close_queue;
  logic [2:0]    close_word;
  logic [63:0]   close_data;
  logic          refill_read;
  logic [QW-1:0] refill_queue;
  logic [2:0]    refill_word;
  logic          refill_pending;
  logic [QW-1:0] refill_pending_queue;
  logic [1:0]    source_write;
  logic [QW-1:0] source_write_queue;
  logic [5:0]    source_write_word;
  logic [127:0]  source_write_data;
  logic          source_read;
  logic [QW-1:0] source_read_queue;
  logic [2:0]    source_read_word;
  logic          post_empty;
  logic          map_read;
  logic [QW-1:0] map_read_queue;
  logic [2:0]    map_read_word;
  logic [63:0]   map_read_data;

  // banks
  localparam int HOLD_SLOTS = QUEUES / 2 + 2;
  localparam int HOLD_WIDTH = $clog2(HOLD_SLOTS + 5);

  logic          next_write_valid;
  logic [1:0]    next_write_bank;
  logic          write_valid;
  logic [1:0]    write_bank;
  logic [7:0]    write_row;
  logic [287:0]  write_data;
  logic          read_valid;
  logic [QW-1:0] read_queue;
  logic [1:0]    read_bank;
  logic [7:0]    read_row;
  logic          read_sop;
  logic          read_eop;
  logic          read_error;
  logic          read_dummy;
  logic          bank_read;
  logic          bypass_hit;
  logic [287:0]  bypass_data;
  logic          source_bank_read;
  logic [1:0]    source_bank;
  logic [7:0]    source_row;
  logic          source_grant;
  logic [6:0]    check_segment;
  logic          check_busy;
  logic [4*HOLD_WIDTH-1:0] held_by_bank;
  logic [3:0]    bank_reading;
  logic [3:0]    bank_ce;
  logic [3:0]    bank_we;
  logic [31:0]   bank_addr;
  logic [1151:0] bank_wdata;
  logic [1151:0] bank_rdata;

  // occupancy and orders
  logic [QUEUES-1:0]   drop_blocked;

  // registers and counters
  logic [7:0]    low_water;
  logic [1:0]    inject_mode;
  logic [QW-1:0] inject_queue;
  logic          inject_done;
  logic          egress_first;
  logic          count_admit;
  logic          count_admit_drop;
  logic          count_truncate;
  logic          count_empty;
  logic          count_restored;
  logic          count_sent;
  logic          count_corrected;
  logic          count_uncorrectable;
  logic          count_tail_drop;
  logic          count_evicted;
  logic          count_abandoned;
  logic          count_evict_corrected;
  logic          count_evict_uncorrectable;
  logic          count_rail_drop;

  // Scan chains are stitched after synthesis.
  assign scan_out = 1'b0;

  // The rail-off flag arrives late from the top and fans out to every
  // queue, so it is registered here, and the slice reacts one cycle later.
  logic rail_off;

  always_ff @(posedge core_clk) begin
    rail_off <= evt_off;
  end

  // ---------------------------------------------------------------------------
  // Enqueue
  // ---------------------------------------------------------------------------

  pbm_enq #(
    .QUEUES (QUEUES),
    .QW     (QW),
    .HW     (HOLD_WIDTH)
  ) u_enq (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .enq_queue         (enq_queue),
    .enq_class         (enq_class),
    .enq_sop           (enq_sop),
    .enq_eop           (enq_eop),
    .queue_count       (queue_count),
    .queue_tail        (queue_tail),
    .queue_bank        (queue_bank),
    .free_count        (free_count),
    .alloc_valid       (alloc_valid),
    .alloc_segment     (alloc_segment),
    .alloc_take        (alloc_take),
    .held_by_bank      (held_by_bank),
    .bank_reading      (bank_reading),
    .inject_mode       (inject_mode),
    .inject_queue      (inject_queue),
    .inject_done       (inject_done),
    .event_valid       (enq_event_valid),
    .event_queue       (enq_event_queue),
    .event_new_cell    (enq_event_new_cell),
    .event_new_segment (enq_event_new_segment),
    .event_segment     (enq_event_segment),
    .event_sop         (enq_event_sop),
    .event_skip        (enq_event_skip),
    .event_class       (enq_event_class),
    .event_eop         (enq_event_eop),
    .event_error       (enq_event_error),
    .cut_valid         (cut_valid),
    .cut_queue         (cut_queue),
    .open_valid        (open_valid),
    .open_queue        (open_queue),
    .next_write_valid  (next_write_valid),
    .next_write_bank   (next_write_bank),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_data        (write_data),
    .count_admit       (count_admit),
    .count_admit_drop  (count_admit_drop),
    .count_truncate    (count_truncate)
  );

  // ---------------------------------------------------------------------------
  // Queue state, map and free segments
  // ---------------------------------------------------------------------------

  pbm_qstate #(
    .QUEUES (QUEUES),
    .QW     (QW)
  ) u_qstate (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .enq_valid           (enq_event_valid),
    .enq_queue           (enq_event_queue),
    .enq_new_cell        (enq_event_new_cell),
    .enq_new_segment     (enq_event_new_segment),
    .enq_segment         (enq_event_segment),
    .enq_sop             (enq_event_sop),
    .enq_skip            (enq_event_skip),
    .enq_class           (enq_event_class),
    .enq_eop             (enq_event_eop),
    .enq_error           (enq_event_error),
    .cut_valid           (cut_valid),
    .cut_queue           (cut_queue),
    .take_valid          (take_valid),
    .take_queue          (take_queue),
    .head_valid          (head_valid),
    .head_queue          (head_queue),
    .head_next_cell      (head_next_cell),
    .head_cell_last      (head_cell_last),
    .head_advance        (head_advance),
    .head_onchip         (head_onchip),
    .head_external       (head_external),
    .head_segment        (head_segment),
    .head_count          (head_count),
    .head_stale          (head_stale),
    .restore_set         (restore_set),
    .restore_position    (restore_position),
    .evt_off             (rail_off),
    .drop_valid          (drop_valid),
    .drop_queue          (drop_queue),
    .drop_empty          (drop_empty),
    .drop_tail_slot      (drop_tail_slot),
    .drop_tail           (drop_tail),
    .drop_previous       (drop_previous),
    .drop_bank           (drop_bank),
    .drop_segments       (drop_segments),
    .drop_packets        (drop_packets),
    .commit_valid        (commit_valid),
    .commit_queue        (commit_queue),
    .commit_slot         (commit_slot),
    .commit_descriptor   (commit_descriptor),
    .commit_hole         (commit_hole),
    .commit_hole_slot    (commit_hole_slot),
    .commit_shift        (commit_shift),
    .commit_tail_down    (commit_tail_down),
    .commit_new_block    (commit_new_block),
    .commit_holes        (commit_holes),
    .map_write_enable    (close_write),
    .map_write_queue     (close_queue),
    .map_write_word      (close_word),
    .map_write_data      (close_data),
    .refill_enable       (refill_read),
    .refill_queue        (refill_queue),
    .refill_word         (refill_word),
    .map_read_data       (map_read_data),
    .refill_pending      (refill_pending),
    .refill_pending_queue (refill_pending_queue),
    .free_valid          (head_free_valid),
    .free_segment        (head_free_segment),
    .queue_count         (queue_count),
    .queue_head          (queue_head),
    .queue_head_cell     (queue_head_cell),
    .queue_tail          (queue_tail),
    .queue_first         (queue_first),
    .queue_second        (queue_second),
    .queue_bank          (queue_bank),
    .queue_class         (queue_class),
    .queue_packets       (queue_packets),
    .queue_segments      (queue_segments),
    .queue_externals     (queue_externals),
    .queue_external_last (queue_external_last),
    .queue_holes         (queue_holes),
    .queue_restore       (queue_restore),
    .queue_block_packets (queue_block_packets),
    .queue_stale         (queue_stale),
    .queue_front_ends    (queue_front_ends)
  );

  // A refill must return before the head can advance again, so it takes the
  // read port ahead of the eviction source.
  assign map_read        = refill_read || source_read;
  assign map_read_queue  = refill_read ? refill_queue : source_read_queue;
  assign map_read_word   = refill_read ? refill_word : source_read_word;

  pbm_map #(
    .QUEUES (QUEUES),
    .QW     (QW)
  ) u_map (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_enable (close_write),
    .write_queue  (close_queue),
    .write_word   (close_word),
    .write_data   (close_data),
    .post_valid   (source_write),
    .post_queue   (source_write_queue),
    .post_word    (source_write_word),
    .post_data    (source_write_data),
    .post_empty   (post_empty),
    .read_enable  (map_read),
    .read_queue   (map_read_queue),
    .read_word    (map_read_word),
    .read_data    (map_read_data)
  );

  pbm_seg_free u_seg_free (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_segment (alloc_segment),
    .alloc_take    (alloc_take),
    .free0_valid   (head_free_valid),
    .free0_segment (head_free_segment),
    .free1_valid   (evict_free_valid),
    .free1_segment (evict_free_segment),
    .free_count    (free_count)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // the extra beat that ends a packet cut by the rail-off reads no bank
  assign bank_read = read_valid && !read_dummy;

  pbm_bank_sched #(
    .QUEUES (QUEUES),
    .SLOTS  (HOLD_SLOTS),
    .HW     (HOLD_WIDTH)
  ) u_bank_sched (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .next_write_valid (next_write_valid),
    .next_write_bank  (next_write_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .read_valid    (bank_read),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .bypass_hit    (bypass_hit),
    .bypass_data   (bypass_data),
    .evict_valid   (source_bank_read),
    .evict_bank    (source_bank),
    .evict_row     (source_row),
    .evict_grant   (source_grant),
    .held_by_bank  (held_by_bank),
    .bank_reading  (bank_reading),
    .check_segment (check_segment),
    .check_busy    (check_busy),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata)
  );

  pbm_bank u_bank0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[287:0]),
    .rdata (bank_rdata[287:0])
  );

  pbm_bank u_bank1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[575:288]),
    .rdata (bank_rdata[575:288])
  );

  pbm_bank u_bank2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[863:576]),
    .rdata (bank_rdata[863:576])
  );

  pbm_bank u_bank3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[1151:864]),
    .rdata (bank_rdata[1151:864])
  );

  // ---------------------------------------------------------------------------
  // Dequeue and egress
  // ---------------------------------------------------------------------------

  pbm_deq #(
    .QUEUES (QUEUES),
    .QW     (QW)
  ) u_deq (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .deq_valid              (deq_valid),
    .deq_queue              (deq_queue),
    .deq_credit             (deq_credit),
    .deq_nonempty           (deq_nonempty),
    .queue_count            (queue_count),
    .queue_head_cell        (queue_head_cell),
    .queue_tail             (queue_tail),
    .queue_first            (queue_first),
    .queue_second           (queue_second),
    .queue_packets          (queue_packets),
    .queue_restore          (queue_restore),
    .queue_block_packets    (queue_block_packets),
    .queue_stale            (queue_stale),
    .take_valid             (take_valid),
    .take_queue             (take_queue),
    .head_valid             (head_valid),
    .head_queue             (head_queue),
    .head_next_cell         (head_next_cell),
    .head_cell_last         (head_cell_last),
    .head_advance           (head_advance),
    .head_onchip            (head_onchip),
    .head_external          (head_external),
    .head_segment           (head_segment),
    .head_count             (head_count),
    .head_stale             (head_stale),
    .restore_set            (restore_set),
    .restore_position       (restore_position),
    .read_valid             (read_valid),
    .read_queue             (read_queue),
    .read_bank              (read_bank),
    .read_row               (read_row),
    .read_sop               (read_sop),
    .read_eop               (read_eop),
    .read_error             (read_error),
    .read_dummy             (read_dummy),
    .egress_first           (egress_first),
    .restore_valid          (restore_valid),
    .restore_ready          (restore_ready),
    .restore_queue          (restore_queue),
    .restore_block          (restore_block),
    .restore_segs           (restore_segs),
    .restore_slot           (restore_slot),
    .restore_cell           (restore_cell),
    .restore_discard        (restore_discard),
    .restore_done           (restore_done),
    .restore_done_abort     (restore_done_abort),
    .restore_done_block_end (restore_done_block_end),
    .restore_done_slot      (restore_done_slot),
    .restore_done_cell      (restore_done_cell),
    .evt_off                (rail_off),
    .queue_quiet            (queue_quiet),
    .count_empty            (count_empty),
    .count_restored         (count_restored),
    .count_rail_drop        (count_rail_drop)
  );

  pbm_egress #(
    .QUEUES (QUEUES),
    .QW     (QW)
  ) u_egress (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .read_valid          (read_valid),
    .read_queue          (read_queue),
    .read_bank           (read_bank),
    .read_sop            (read_sop),
    .read_eop            (read_eop),
    .read_error          (read_error),
    .read_dummy          (read_dummy),
    .bank_rdata          (bank_rdata),
    .bypass_hit          (bypass_hit),
    .bypass_data         (bypass_data),
    .egr_valid           (egr_valid),
    .egr_data            (egr_data),
    .egr_queue           (egr_queue),
    .egr_sop             (egr_sop),
    .egr_eop             (egr_eop),
    .egr_error           (egr_error),
    .egress_first        (egress_first),
    .count_sent          (count_sent),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Eviction source, tail drop and occupancy
  // ---------------------------------------------------------------------------

  pbm_evict_src #(
    .QUEUES (QUEUES),
    .QW     (QW)
  ) u_evict_src (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .evt_off              (rail_off),
    .evict_order_valid    (evict_order_valid),
    .evict_order_ready    (evict_order_ready),
    .evict_order_queue    (evict_order_queue),
    .evict_order_drop_ok  (evict_order_drop_ok),
    .evict_order_evict_ok (evict_order_evict_ok),
    .drop_blocked         (drop_blocked),
    .queue_count          (queue_count),
    .queue_head           (queue_head),
    .queue_head_cell      (queue_head_cell),
    .queue_tail           (queue_tail),
    .queue_first          (queue_first),
    .queue_second         (queue_second),
    .queue_front_ends     (queue_front_ends),
    .queue_quiet          (queue_quiet),
    .queue_stale          (queue_stale),
    .queue_packets        (queue_packets),
    .queue_externals      (queue_externals),
    .queue_external_last  (queue_external_last),
    .queue_holes          (queue_holes),
    .enq_event_valid      (enq_event_valid),
    .enq_event_queue      (enq_event_queue),
    .open_valid           (open_valid),
    .open_queue           (open_queue),
    .take_valid           (take_valid),
    .take_queue           (take_queue),
    .head_valid           (head_valid),
    .head_queue           (head_queue),
    .head_advance         (head_advance || head_cell_last),
    .close_write          (close_write),
    .close_queue          (close_queue),
    .close_word           (close_word),
    .close_data           (close_data),
    .refill_read          (refill_read),
    .refill_pending       (refill_pending),
    .refill_pending_queue (refill_pending_queue),
    .map_read             (source_read),
    .map_read_queue       (source_read_queue),
    .map_read_word        (source_read_word),
    .map_read_data        (map_read_data),
    .map_post_empty       (post_empty),
    .map_write            (source_write),
    .map_write_queue      (source_write_queue),
    .map_write_word       (source_write_word),
    .map_write_data       (source_write_data),
    .bank_read            (source_bank_read),
    .bank_read_bank       (source_bank),
    .bank_read_row        (source_row),
    .bank_read_grant      (source_grant),
    .bank_rdata           (bank_rdata),
    .check_segment        (check_segment),
    .check_busy           (check_busy),
    .evict_valid          (evict_valid),
    .evict_ready          (evict_ready),
    .evict_data           (evict_data),
    .evict_first          (evict_first),
    .evict_last           (evict_last),
    .evict_error          (evict_error),
    .evict_queue          (evict_queue),
    .evict_cells          (evict_cells),
    .evict_resp_valid     (evict_resp_valid),
    .evict_resp_ok        (evict_resp_ok),
    .evict_resp_block     (evict_resp_block),
    .evict_resp_slot      (evict_resp_slot),
    .evict_commit_valid   (evict_commit_valid),
    .evict_commit_ok      (evict_commit_ok),
    .drop_valid           (drop_valid),
    .drop_queue           (drop_queue),
    .drop_empty           (drop_empty),
    .drop_tail_slot       (drop_tail_slot),
    .drop_tail            (drop_tail),
    .drop_previous        (drop_previous),
    .drop_bank            (drop_bank),
    .drop_segments        (drop_segments),
    .drop_packets         (drop_packets),
    .commit_valid         (commit_valid),
    .commit_queue         (commit_queue),
    .commit_slot          (commit_slot),
    .commit_descriptor    (commit_descriptor),
    .commit_hole          (commit_hole),
    .commit_hole_slot     (commit_hole_slot),
    .commit_shift         (commit_shift),
    .commit_tail_down     (commit_tail_down),
    .commit_new_block     (commit_new_block),
    .commit_holes         (commit_holes),
    .free_valid           (evict_free_valid),
    .free_segment         (evict_free_segment),
    .count_tail_drop      (count_tail_drop),
    .count_evicted        (count_evicted),
    .count_abandoned      (count_abandoned),
    .count_corrected      (count_evict_corrected),
    .count_uncorrectable  (count_evict_uncorrectable)
  );

  pbm_occupancy #(
    .QUEUES (QUEUES),
    .QW     (QW)
  ) u_occupancy (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .evt_off             (rail_off),
    .order_idle          (evict_order_ready),
    .queue_count         (queue_count),
    .queue_head          (queue_head),
    .queue_tail          (queue_tail),
    .queue_class         (queue_class),
    .queue_packets       (queue_packets),
    .queue_segments      (queue_segments),
    .queue_externals     (queue_externals),
    .queue_external_last (queue_external_last),
    .queue_holes         (queue_holes),
    .queue_front_ends    (queue_front_ends),
    .queue_quiet         (queue_quiet),
    .queue_stale         (queue_stale),
    .open_valid          (open_valid),
    .open_queue          (open_queue),
    .drop_blocked        (drop_blocked),
    .free_count          (free_count),
    .low_water           (low_water),
    .occ_low             (occ_low),
    .occ_free_segs       (occ_free_segs),
    .occ_victim_valid    (occ_victim_valid),
    .occ_victim_queue    (occ_victim_queue),
    .occ_victim_segs     (occ_victim_segs),
    .occ_mark_valid      (occ_mark_valid),
    .occ_mark_queue      (occ_mark_queue)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  pbm_slice_regs #(
    .QW (QW)
  ) u_regs (
    .clk                       (core_clk),
    .rst_n                     (core_rst_n),
    .cfg_req                   (cfg_req),
    .cfg_write                 (cfg_write),
    .cfg_addr                  (cfg_addr),
    .cfg_wdata                 (cfg_wdata),
    .cfg_ack                   (cfg_ack),
    .cfg_rdata                 (cfg_rdata),
    .low_water                 (low_water),
    .inject_mode               (inject_mode),
    .inject_queue              (inject_queue),
    .inject_done               (inject_done),
    .free_count                (free_count),
    .event_enq_packet          (count_admit),
    .event_deq_packet          (count_sent),
    .event_restored_packet     (count_restored),
    .event_admit_drop          (count_admit_drop),
    .event_tail_drop           (count_tail_drop),
    .event_empty_request       (count_empty),
    .event_truncate            (count_truncate),
    .event_corrected           (count_corrected),
    .event_evict_corrected     (count_evict_corrected),
    .event_uncorrectable       (count_uncorrectable),
    .event_evict_uncorrectable (count_evict_uncorrectable),
    .event_rail_drop           (count_rail_drop),
    .event_evicted             (count_evicted),
    .event_abandoned           (count_abandoned)
  );

endmodule
