// ----------------------------------------------------------------------------
// pbm_qstate.sv  Per-queue state with one-cycle update
// ----------------------------------------------------------------------------

// Ring slot s of a queue lies at offset (s - head) mod 16. The tail
// descriptor (offset count-1) is kept in a register and written to the map
// when a new segment closes it. Offsets 0 and 1 are mirrored in the first and
// second descriptor registers. Where they coincide with the tail, the tail
// register is read instead.
module pbm_qstate #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // enqueue
  input  logic                 enq_valid,
  input  logic [QW-1:0]        enq_queue,
  input  logic                 enq_new_cell,
  input  logic                 enq_new_segment,
  input  logic [6:0]           enq_segment,
  input  logic                 enq_sop,
  input  logic                 enq_skip,
  input  logic [1:0]           enq_class,
  input  logic                 enq_eop,
  input  logic                 enq_error,
  input  logic                 cut_valid,
  input  logic [QW-1:0]        cut_queue,

  // dequeue
  input  logic                 take_valid,
  input  logic [QW-1:0]        take_queue,
  input  logic                 head_valid,
  input  logic [QW-1:0]        head_queue,
  input  logic                 head_next_cell,
  input  logic                 head_cell_last,
  input  logic                 head_advance,
  input  logic                 head_onchip,
  input  logic                 head_external,
  input  logic [6:0]           head_segment,
  input  logic                 head_count,
  input  logic                 head_stale,
  input  logic                 restore_set,
  input  logic [6:0]           restore_position,
  input  logic                 evt_off,

  // tail drop
  input  logic                 drop_valid,
  input  logic [QW-1:0]        drop_queue,
  input  logic                 drop_empty,
  input  logic [3:0]           drop_tail_slot,
  input  logic [31:0]          drop_tail,
  input  logic [31:0]          drop_previous,
  input  logic [1:0]           drop_bank,
  input  logic [4:0]           drop_segments,
  input  logic [11:0]          drop_packets,

  // eviction commit
  input  logic                 commit_valid,
  input  logic [QW-1:0]        commit_queue,
  input  logic [3:0]           commit_slot,
  input  logic [31:0]          commit_descriptor,
  input  logic                 commit_hole,
  input  logic [3:0]           commit_hole_slot,
  input  logic                 commit_shift,
  input  logic                 commit_tail_down,
  input  logic                 commit_new_block,
  input  logic [3:0]           commit_holes,

  // map write of a closed tail, and refill reads
  output logic                 map_write_enable,
  output logic [QW-1:0]        map_write_queue,
  output logic [2:0]           map_write_word,
  output logic [63:0]          map_write_data,
  output logic                 refill_enable,
  output logic [QW-1:0]        refill_queue,
  output logic [2:0]           refill_word,
  input  logic [63:0]          map_read_data,
  output logic                 refill_pending,
  output logic [QW-1:0]        refill_pending_queue,

  output logic                 free_valid,
  output logic [6:0]           free_segment,

  // per-queue state
  output logic [QUEUES*5-1:0]  queue_count,
  output logic [QUEUES*4-1:0]  queue_head,
  output logic [QUEUES-1:0]    queue_head_cell,
  output logic [QUEUES*32-1:0] queue_tail,
  output logic [QUEUES*32-1:0] queue_first,
  output logic [QUEUES*32-1:0] queue_second,
  output logic [QUEUES*2-1:0]  queue_bank,
  output logic [QUEUES*2-1:0]  queue_class,
  output logic [QUEUES*12-1:0] queue_packets,
  output logic [QUEUES*5-1:0]  queue_segments,
  output logic [QUEUES*5-1:0]  queue_externals,
  output logic [QUEUES*4-1:0]  queue_external_last,
  output logic [QUEUES*4-1:0]  queue_holes,
  output logic [QUEUES*7-1:0]  queue_restore,
  output logic [QUEUES*7-1:0]  queue_block_packets,
  output logic [QUEUES-1:0]    queue_stale,
  output logic [QUEUES-1:0]    queue_front_ends
);

  localparam logic [31:0] HOLE = 32'h8000_0000;

  // Bits 4:0 of every descriptor and bits 10:0 of an on-chip one are zero,
  // and the tail is always on chip, so only bits 31:5 of a descriptor and
  // bits 30:11 of the tail are stored. The tail's end and error bits (23,
  // 18, 12, 11), which a cut sets, are kept apart from the other 16.
  localparam int DW = 27;
  localparam int TW = 16;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [4:0]    count     [QUEUES];
  logic [3:0]    head      [QUEUES];
  logic          head_cell [QUEUES];
  logic [31:0]   tail      [QUEUES];
  logic [31:0]   first     [QUEUES];
  logic [31:0]   second    [QUEUES];
  logic [31:0]   previous  [QUEUES];
  logic [1:0]    bank      [QUEUES];
  logic [1:0]    class_of  [QUEUES];
  logic [11:0]   packets   [QUEUES];
  logic [4:0]    segments  [QUEUES];
  logic [4:0]    externals [QUEUES];
  logic [3:0]    ext_last  [QUEUES];
  logic [3:0]    holes     [QUEUES];
  logic [6:0]    restore   [QUEUES];
  logic [6:0]    block_packets [QUEUES];
  logic [4:0]    stale     [QUEUES];

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------

  logic [QUEUES-1:0] enq_select;
  logic [QUEUES-1:0] head_select;
  logic [QUEUES-1:0] drop_select;
  logic [QUEUES-1:0] commit_select;
  logic [QUEUES-1:0] enq_hit;
  logic [QUEUES-1:0] cut_hit;
  logic [QUEUES-1:0] take_hit;
  logic [QUEUES-1:0] head_hit;
  logic [QUEUES-1:0] drop_hit;
  logic [QUEUES-1:0] commit_hit;
  logic [QUEUES-1:0] refill_hit;

  logic              head_moves;
  logic [QUEUES-1:0] advance;

  logic          refill_pending_half;
  logic [31:0]   refill_descriptor;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      enq_select[q]    = enq_queue == QW'(q);
      head_select[q]   = head_queue == QW'(q);
      drop_select[q]   = drop_queue == QW'(q);
      commit_select[q] = commit_queue == QW'(q);
      enq_hit[q]       = enq_valid && enq_select[q];
      cut_hit[q]       = cut_valid && (cut_queue == QW'(q));
      take_hit[q]      = take_valid && (take_queue == QW'(q));
      head_hit[q]      = head_valid && head_select[q];
      drop_hit[q]      = drop_valid && drop_select[q];
      commit_hit[q]    = commit_valid && commit_select[q];
      refill_hit[q]    = refill_pending && (refill_pending_queue == QW'(q));
    end
  end

  assign refill_descriptor = refill_pending_half ? map_read_data[63:32] : map_read_data[31:0];

  // ring slot of each queue's tail, kept in a register per queue
  logic [3:0] tail_slot [QUEUES];

  // State of the queue each event addresses, read through a one-hot select.
  // The selects leave out the valid bits, which arrive late from the
  // eviction source and the enqueue.
  logic [4:0]  enq_count;
  logic [3:0]  enq_tail_slot;
  logic [31:0] enq_tail_before;
  logic [1:0]  enq_bank;
  logic [31:0] enq_previous;
  logic        head_ring_odd;
  logic [3:0]  drop_ring_head;
  logic [11:0] drop_queue_packets;
  logic [4:0]  drop_queue_segments;

  always_comb begin
    enq_count           = '0;
    enq_tail_slot       = '0;
    enq_tail_before     = '0;
    enq_bank            = '0;
    enq_previous        = '0;
    head_ring_odd       = '0;
    drop_ring_head      = '0;
    drop_queue_packets  = '0;
    drop_queue_segments = '0;
    for (int q = 0; q < QUEUES; q++) begin
      enq_count           |= count[q] & {5{enq_select[q]}};
      enq_tail_slot       |= tail_slot[q] & {4{enq_select[q]}};
      enq_tail_before     |= tail[q] & {32{enq_select[q]}};
      enq_bank            |= bank[q] & {2{enq_select[q]}};
      enq_previous        |= previous[q] & {32{enq_select[q]}};
      head_ring_odd       |= head[q][0] & head_select[q];
      drop_ring_head      |= head[q] & {4{drop_select[q]}};
      drop_queue_packets  |= packets[q] & {12{drop_select[q]}};
      drop_queue_segments |= segments[q] & {5{drop_select[q]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Enqueue, worked out once on its queue
  // ---------------------------------------------------------------------------

  logic [31:0] enq_tail_cut;
  logic [31:0] enq_tail;
  logic [4:0]  enq_fields;
  logic        new_segment;
  logic        into_cell1;
  logic        close;

  assign new_segment     = enq_valid && enq_new_cell && enq_new_segment;
  assign into_cell1      = enq_valid && enq_new_cell && !enq_new_segment;
  assign close           = new_segment && (enq_count != 5'd0);
  assign enq_fields      = {enq_eop, 2'b00, enq_bank};

  // cut of an open packet: its current cell ends with an error
  function automatic logic [31:0] cut_cell(input logic [31:0] descriptor);
    cut_cell = descriptor;
    if (descriptor[13]) begin
      cut_cell[23] = 1'b1;
      cut_cell[12] = 1'b1;
    end else begin
      cut_cell[18] = 1'b1;
      cut_cell[11] = 1'b1;
    end
  endfunction

  function automatic logic [15:0] tail_main(input logic [31:0] descriptor);
    tail_main = {descriptor[30:24], descriptor[22:19], descriptor[17:13]};
  endfunction

  function automatic logic [3:0] tail_end_bits(input logic [31:0] descriptor);
    tail_end_bits = {descriptor[23], descriptor[18], descriptor[12], descriptor[11]};
  endfunction

  assign enq_tail_cut = (cut_valid && (cut_queue == enq_queue)) ? cut_cell(enq_tail_before) : enq_tail_before;

  always_comb begin
    enq_tail = enq_tail_cut;
    if (new_segment) begin
      enq_tail = {1'b0, enq_segment, 5'd0, enq_fields, 1'b0, 1'b0, enq_error, 11'd0};
    end else if (into_cell1) begin
      enq_tail[23:19] = enq_fields;
      enq_tail[13]    = 1'b1;
      enq_tail[12]    = enq_error;
    end else if (enq_tail_before[13]) begin
      enq_tail[22:21] = enq_tail_before[22:21] + 2'd1;
      enq_tail[23]    = enq_tail_before[23] | enq_eop;
      enq_tail[12]    = enq_tail_before[12] | enq_error;
    end else begin
      enq_tail[17:16] = enq_tail_before[17:16] + 2'd1;
      enq_tail[18]    = enq_tail_before[18] | enq_eop;
      enq_tail[11]    = enq_tail_before[11] | enq_error;
    end
  end

  // A packet that starts one bank later changes only the start bank of its
  // new cell. The skip arrives late from the bank-load compare, so it
  // selects last, between two finished tails.
  (* keep *) logic [31:0] enq_tail_natural;
  (* keep *) logic [31:0] enq_tail_later;
  logic [31:0]            enq_tail_placed;

  always_comb begin
    enq_tail_natural = enq_tail;
    enq_tail_later   = enq_tail;
    if (new_segment) begin
      enq_tail_later[15:14] = enq_bank + 2'd1;
    end else if (into_cell1) begin
      enq_tail_later[20:19] = enq_bank + 2'd1;
    end
  end

  assign enq_tail_placed = enq_skip ? enq_tail_later : enq_tail_natural;

  // ---------------------------------------------------------------------------
  // Head event
  // ---------------------------------------------------------------------------

  // Head events arrive one cycle after the dequeue read them, so the end of
  // cell 0 is resolved here against the tail as it stands now. Cell 1 of a
  // tail segment may have been opened, or cut away by a tail drop, since.
  // Each queue tests its own registers, so the update needs no shared select.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      automatic logic cell1_present;
      cell1_present = (count[q] == 5'd1) ? (tail[q][13] || (into_cell1 && enq_select[q])) : head_next_cell;
      advance[q]    = head_hit[q] && (head_advance || ((head_next_cell || head_cell_last) && !cell1_present));
    end
  end

  assign head_moves = |advance;

  // ---------------------------------------------------------------------------
  // Commit and drop positions
  // ---------------------------------------------------------------------------

  // The head and tail slot of the commit queue are copied into registers
  // from the queue's next state, so the offsets below start at flops. The
  // order sequencer holds its queue for the whole order, and the copies are
  // exact from the cycle after the queue is set. Offsets are worked out for
  // both outcomes of a head advance on the queue in this cycle, and each
  // queue picks one by its own advance.
  logic [3:0]  commit_ring_head;
  logic [3:0]  commit_ring_tail;
  logic [3:0]  commit_distance;
  logic [3:0]  hole_distance;
  logic [3:0]  commit_tail_before;
  logic [1:0]  commit_first;
  logic [1:0]  commit_second;
  logic [1:0]  hole_first;
  logic [1:0]  hole_second;
  logic        commit_previous;
  logic        hole_previous;
  logic [31:0] commit_previous_value;
  logic [4:0]  drop_count [2];
  logic [11:0] drop_packets_left;
  logic [4:0]  drop_segments_left;
  logic [3:0]  commit_queue_head;
  logic [3:0]  commit_queue_tail;
  logic        commit_queue_advance;
  logic        commit_queue_enqueue;
  logic        commit_queue_drop;
  logic [3:0]  commit_head_next;
  logic [3:0]  commit_tail_next;

  // The next head and tail slot are the present ones, read through the
  // select, plus this cycle's steps, which arrive late.
  always_comb begin
    commit_queue_head    = '0;
    commit_queue_tail    = '0;
    commit_queue_advance = 1'b0;
    commit_queue_enqueue = 1'b0;
    commit_queue_drop    = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      commit_queue_head    |= head[q] & {4{commit_select[q]}};
      commit_queue_tail    |= tail_slot[q] & {4{commit_select[q]}};
      commit_queue_advance |= advance[q] && commit_select[q];
      commit_queue_enqueue |= enq_hit[q] && commit_select[q];
      commit_queue_drop    |= drop_hit[q] && commit_select[q];
    end
    commit_head_next = commit_queue_head + 4'(commit_queue_advance) + 4'(commit_valid && commit_shift);
    commit_tail_next = commit_queue_tail + 4'(commit_queue_enqueue && new_segment);
    if (commit_valid && commit_tail_down) begin
      commit_tail_next = commit_slot + 4'd1 + 4'(commit_queue_enqueue && new_segment);
    end
    if (commit_queue_drop) begin
      commit_tail_next = drop_empty ? commit_head_next - 4'd1 : drop_tail_slot;
    end
  end

  always_ff @(posedge clk) begin
    commit_ring_head <= commit_head_next;
    commit_ring_tail <= commit_tail_next;
  end

  // A shift moves the head one place further. It arrives late, so it
  // selects between the compares.
  assign commit_distance    = commit_slot - commit_ring_head;
  assign hole_distance      = commit_hole_slot - commit_ring_head;
  assign commit_tail_before = commit_ring_tail - 4'd1;

  always_comb begin
    for (int moved = 0; moved < 2; moved++) begin
      if (commit_shift) begin
        commit_first[moved]  = commit_distance == 4'(moved + 1);
        commit_second[moved] = commit_distance == 4'(moved + 2);
        hole_first[moved]    = commit_hole && (hole_distance == 4'(moved + 1));
        hole_second[moved]   = commit_hole && (hole_distance == 4'(moved + 2));
      end else begin
        commit_first[moved]  = commit_distance == 4'(moved);
        commit_second[moved] = commit_distance == 4'(moved + 1);
        hole_first[moved]    = commit_hole && (hole_distance == 4'(moved));
        hole_second[moved]   = commit_hole && (hole_distance == 4'(moved + 1));
      end
    end
  end

  assign commit_previous    = commit_slot == commit_tail_before;
  assign hole_previous      = commit_hole && (commit_hole_slot == commit_tail_before);

  assign commit_previous_value = (commit_previous || commit_tail_down) ? commit_descriptor : HOLE;

  // A drop and a commit both come from the order sequencer, which performs
  // one at a time, so they share one value for the descriptor before the
  // tail.
  logic [DW-1:0] evict_previous_value;

  assign evict_previous_value = drop_valid ? drop_previous[31:5] : commit_previous_value[31:5];

  // Other events on the dropped queue are excluded by the eviction source,
  // but are still counted so that the counts stay exact. A commit never
  // meets a drop, because one order sequencer performs both.
  assign drop_count[0]      = {1'b0, drop_tail_slot - drop_ring_head} + 5'd1;
  assign drop_count[1]      = {1'b0, drop_tail_slot - drop_ring_head};
  // A commit that brings the tail down leaves the block's place and the tail
  // as the last two ring places.
  logic [4:0] down_count [2];

  assign down_count[0] = {1'b0, commit_slot - commit_ring_head} + 5'd2;
  assign down_count[1] = {1'b0, commit_slot - commit_ring_head} + 5'd1;

  assign drop_packets_left  = drop_queue_packets - drop_packets
                            + 12'(enq_valid && enq_eop && (enq_queue == drop_queue))
                            + 12'(cut_valid && (cut_queue == drop_queue))
                            - 12'(take_valid && (take_queue == drop_queue));
  assign drop_segments_left = drop_queue_segments - drop_segments
                            + 5'(new_segment && (enq_queue == drop_queue));

  // rail-off edge
  logic evt_off_before;
  logic evt_off_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_off_before <= 1'b0;
    end else begin
      evt_off_before <= evt_off;
    end
  end

  assign evt_off_edge = evt_off && !evt_off_before;

  // ---------------------------------------------------------------------------
  // Per-queue write-back
  // ---------------------------------------------------------------------------

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic [4:0]    count_r;
    logic [3:0]    head_r;
    logic          head_cell_r;
    logic [1:0]    bank_r;
    logic [1:0]    class_of_r;
    logic [11:0]   packets_r;
    logic [4:0]    segments_r;
    logic [4:0]    externals_r;
    logic [3:0]    ext_last_r;
    logic [3:0]    holes_r;
    logic          hole_skip;
    logic          down_here;
    logic [6:0]    restore_r;
    logic [6:0]    block_packets_r;
    logic [4:0]    stale_r;
    logic [4:0]    count_next;
    logic [4:0]    segments_next;
    logic [4:0]    externals_next;
    logic          shift_here;
    logic          first_write;
    logic          second_write;
    logic          previous_write;
    logic          tail_write;
    logic [DW-1:0] first_next;
    logic [DW-1:0] second_next;
    logic [DW-1:0] previous_next;
    logic [TW-1:0] tail_next;
    logic [DW-1:0] first_stored;
    logic [DW-1:0] second_stored;
    logic [DW-1:0] previous_stored;
    logic [TW-1:0] tail_stored;
    logic [3:0]    tail_ends;
    logic          first_clk;
    logic          second_clk;
    logic          previous_clk;
    logic          tail_clk;

    assign shift_here = commit_hit[q] && commit_shift;
    assign down_here  = commit_hit[q] && commit_tail_down;
    assign hole_skip  = advance[q] && !head_onchip && !head_external;

    // Commit and drop valids arrive late from the eviction source, and the
    // request take late from the dequeue, so they select last. The keep
    // attributes hold that order through synthesis.
    (* keep *) logic [4:0]  count_base;
    (* keep *) logic [4:0]  count_less;
    (* keep *) logic [4:0]  segments_base;
    (* keep *) logic [4:0]  segments_less;
    (* keep *) logic [11:0] packets_base;
    (* keep *) logic [11:0] packets_less;
    logic [4:0] externals_base;
    logic [3:0] head_base;
    logic [3:0] head_next;

    always_comb begin
      count_base     = count[q] + 5'(enq_hit[q] && new_segment) - 5'(advance[q]);
      segments_base  = segments[q] + 5'(enq_hit[q] && new_segment) - 5'(advance[q] && head_onchip);
      externals_base = externals[q] - 5'(advance[q] && head_external);
      head_base      = head[q] + 4'(advance[q]);

      count_less    = count[q] + 5'(enq_hit[q] && new_segment) - 5'(advance[q]) - 5'd1;
      segments_less = segments[q] + 5'(enq_hit[q] && new_segment) - 5'(advance[q] && head_onchip) - 5'd1;

      packets_base  = packets[q] + 12'(enq_hit[q] && enq_eop) + 12'(cut_hit[q]);
      packets_less  = packets[q] + 12'(enq_hit[q] && enq_eop) + 12'(cut_hit[q]) - 12'd1;

      count_next = shift_here ? count_less : count_base;
      if (down_here) begin
        count_next = down_count[advance[q]] + 5'(enq_hit[q] && new_segment);
      end
      if (drop_hit[q]) begin
        count_next = drop_empty ? 5'd0 : drop_count[advance[q]];
      end
      segments_next = commit_hit[q] ? segments_less : segments_base;
      if (drop_hit[q]) begin
        segments_next = drop_segments_left - 5'(advance[q] && head_onchip);
      end
      externals_next = (commit_hit[q] && commit_new_block) ? externals_base + 5'd1 : externals_base;
      head_next      = shift_here ? head_base + 4'd1 : head_base;
    end

    // The tail slot (head + count - 1) is kept beside them so that the map
    // write of a closed tail starts at a register.
    logic [3:0] tail_slot_r;
    logic [3:0] tail_slot_next;

    always_comb begin
      tail_slot_next = tail_slot_r;
      if (drop_hit[q]) begin
        tail_slot_next = drop_empty ? head_next - 4'd1 : drop_tail_slot;
      end else if (down_here) begin
        tail_slot_next = commit_slot + 4'd1 + 4'(enq_hit[q] && new_segment);
      end else if (enq_hit[q] && new_segment) begin
        tail_slot_next = tail_slot_r + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_slot_r <= 4'hf;
      end else begin
        tail_slot_r <= tail_slot_next;
      end
    end

    assign tail_slot[q] = tail_slot_r;

    // control state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_r         <= '0;
        head_r          <= '0;
        head_cell_r     <= '0;
        bank_r          <= '0;
        class_of_r      <= '0;
        packets_r       <= '0;
        segments_r      <= '0;
        externals_r     <= '0;
        ext_last_r      <= '0;
        holes_r         <= '0;
        restore_r       <= '0;
        block_packets_r <= '0;
        stale_r         <= '0;
      end else begin
        count_r     <= count_next;
        head_r      <= head_next;
        segments_r  <= segments_next;
        externals_r <= externals_next;

        if (advance[q] || (drop_hit[q] && drop_empty)) begin
          head_cell_r <= 1'b0;
        end else if (head_hit[q] && (head_next_cell || head_cell_last)) begin
          head_cell_r <= 1'b1;
        end

        if (drop_hit[q]) begin
          bank_r <= drop_bank;
        end else if (enq_hit[q]) begin
          bank_r <= enq_skip ? bank_r + 2'd2 : bank_r + 2'd1;
        end

        if (enq_hit[q] && enq_sop) begin
          class_of_r <= enq_class;
        end

        if (drop_hit[q]) begin
          packets_r <= drop_packets_left;
        end else if (take_hit[q]) begin
          packets_r <= packets_less;
        end else begin
          packets_r <= packets_base;
        end

        // A hole ends the external run while it follows the newest block.
        if (commit_hit[q]) begin
          ext_last_r <= commit_hole ? commit_hole_slot : commit_slot;
        end

        // Every hole of a queue follows its newest block, so the dequeue
        // reaches them only once it has passed every block.
        if (commit_hit[q]) begin
          holes_r <= commit_holes;
        end else if (hole_skip && (holes_r != 4'd0)) begin
          holes_r <= holes_r - 4'd1;
        end

        if (advance[q]) begin
          restore_r <= 7'd0;
        end else if (head_hit[q] && restore_set) begin
          restore_r <= restore_position;
        end

        // packets of the head block restored or dropped so far
        if (advance[q]) begin
          block_packets_r <= 7'd0;
        end else if (head_hit[q] && head_count) begin
          block_packets_r <= block_packets_r + 7'd1;
        end

        // External descriptors held when the rail goes off are never
        // restored. The count after this cycle's update is taken, so that a
        // stale block purged in the same cycle is not counted twice. A commit
        // adds an external descriptor only while evt_off is low, so the count
        // before commits is taken, which keeps the late commit valid off this
        // path. A restore answered abort with the rail on makes the head
        // block stale, because its header write or read failed.
        if (evt_off_edge) begin
          stale_r <= externals_base;
        end else if (head_hit[q] && head_stale) begin
          stale_r <= 5'd1;
        end else if (advance[q] && head_external && (stale[q] != 5'd0)) begin
          stale_r <= stale_r - 5'd1;
        end
      end
    end

    // Descriptor registers take one of the shared values below, or keep
    // their own. Update order: dequeue, then commit or drop, then enqueue.
    logic first_commit;
    logic first_close;
    logic first_advance;
    logic second_commit;
    logic second_close;
    logic second_refill;
    logic previous_close;
    logic previous_evict;
    logic tail_drop;
    logic tail_enq;

    // The closed tail becomes offset 0 or 1 when the ring was that short.
    logic          close_here;
    logic          close_first;
    logic          close_second;
    logic          hole_first_here;
    logic          hole_second_here;
    logic [DW-1:0] advance_value;

    assign close_here       = new_segment && (count_r != 5'd0);
    assign close_first      = close_here && (advance[q] ? (count_r == 5'd2) : (count_r == 5'd1));
    assign close_second     = close_here && (advance[q] ? (count_r == 5'd3) : (count_r == 5'd2));
    assign hole_first_here  = hole_first[advance[q]];
    assign hole_second_here = hole_second[advance[q]];

    // descriptor that becomes offset 0 when the head advances
    assign advance_value = refill_hit[q] ? refill_descriptor[31:5] : second_stored;

    assign first_commit    = commit_hit[q] && (commit_first[advance[q]] || hole_first_here);
    assign first_close     = enq_hit[q] && close_first && !first_commit;
    assign first_advance   = advance[q] && (count_r >= 5'd3) && !first_commit && !first_close;
    assign second_commit   = commit_hit[q] && (commit_second[advance[q]] || hole_second_here);
    assign second_close    = enq_hit[q] && close_second && !second_commit;
    assign second_refill   = refill_hit[q] && !second_commit && !second_close;
    assign previous_close  = enq_hit[q] && close_here;
    assign previous_evict  = (drop_hit[q] || (commit_hit[q] && (commit_previous || hole_previous || commit_tail_down)))
                          && !previous_close;
    assign tail_drop       = drop_hit[q] && rst_n;
    assign tail_enq        = enq_hit[q] && !drop_hit[q] && rst_n;

    assign first_write    = first_commit || first_close || first_advance;
    assign second_write   = second_commit || second_close || second_refill;
    assign previous_write = previous_close || previous_evict;
    assign tail_write     = tail_drop || tail_enq || !rst_n;

    // Each gate opens on a superset of its writes that is decoded from
    // registered queue numbers, the registered head event and the ring
    // count. The gates are clocked well ahead of their flops, and the event
    // valids arrive too late for them.
    logic first_enable;
    logic second_enable;
    logic previous_enable;
    logic tail_enable;

    assign first_enable    = commit_select[q]
                          || (enq_select[q] && ((count_r == 5'd1) || (count_r == 5'd2)))
                          || (head_hit[q] && (count_r >= 5'd3));
    assign second_enable   = commit_select[q]
                          || (enq_select[q] && ((count_r == 5'd2) || (count_r == 5'd3)))
                          || refill_hit[q];
    assign previous_enable = commit_select[q] || drop_select[q] || (enq_select[q] && (count_r != 5'd0));
    assign tail_enable     = drop_select[q] || enq_select[q] || !rst_n;

`ifndef SYNTHESIS
    // The checks wait for a first reset, as the invariants below do.
    logic gate_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gate_reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && gate_reset_seen) begin
        assert (!(first_write && !first_enable)) else $error("queue %0d: first written through a closed gate", q);
        assert (!(second_write && !second_enable)) else $error("queue %0d: second written through a closed gate", q);
        assert (!(previous_write && !previous_enable)) else $error("queue %0d: previous written through a closed gate", q);
        assert (!(tail_write && !tail_enable)) else $error("queue %0d: tail written through a closed gate", q);
      end
    end
`endif

    assign first_next    = ((hole_first_here ? HOLE[31:5] : commit_descriptor[31:5]) & {DW{first_commit}})
                         | (enq_tail_cut[31:5] & {DW{first_close}})
                         | (advance_value & {DW{first_advance}})
                         | (first_stored & {DW{!first_write}});
    assign second_next   = ((hole_second_here ? HOLE[31:5] : commit_descriptor[31:5]) & {DW{second_commit}})
                         | (enq_tail_cut[31:5] & {DW{second_close}})
                         | (refill_descriptor[31:5] & {DW{second_refill}})
                         | (second_stored & {DW{!second_write}});
    assign previous_next = (enq_tail_cut[31:5] & {DW{previous_close}})
                         | (evict_previous_value & {DW{previous_evict}})
                         | (previous_stored & {DW{!previous_write}});
    assign tail_next     = (tail_main(drop_tail) & {TW{tail_drop}})
                         | (tail_main(enq_tail_placed) & {TW{tail_enq}})
                         | (tail_stored & {TW{!tail_write}});

    // end and error bits of the tail cells
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_ends <= '0;
      end else if (drop_hit[q]) begin
        tail_ends <= tail_end_bits(drop_tail);
      end else if (enq_hit[q]) begin
        tail_ends <= tail_end_bits(enq_tail);
      end else if (cut_hit[q]) begin
        tail_ends <= tail_end_bits(cut_cell(tail[q]));
      end
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_enable),
      .test_enable (test_mode),
      .gclk        (first_clk)
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_enable),
      .test_enable (test_mode),
      .gclk        (second_clk)
    );

    clock_gate u_previous_gate (
      .clk         (clk),
      .enable      (previous_enable),
      .test_enable (test_mode),
      .gclk        (previous_clk)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_enable),
      .test_enable (test_mode),
      .gclk        (tail_clk)
    );

    // Descriptor mirrors are only read where the ring count says they hold
    // an entry, so they need no reset.
    always_ff @(posedge first_clk) begin
      first_stored <= first_next;
    end

    always_ff @(posedge second_clk) begin
      second_stored <= second_next;
    end

    always_ff @(posedge previous_clk) begin
      previous_stored <= previous_next;
    end

    always_ff @(posedge tail_clk) begin
      tail_stored <= tail_next;
    end

    assign count[q]         = count_r;
    assign head[q]          = head_r;
    assign head_cell[q]     = head_cell_r;
    assign bank[q]          = bank_r;
    assign class_of[q]      = class_of_r;
    assign packets[q]       = packets_r;
    assign segments[q]      = segments_r;
    assign externals[q]     = externals_r;
    assign ext_last[q]      = ext_last_r;
    assign holes[q]         = holes_r;
    assign restore[q]       = restore_r;
    assign block_packets[q] = block_packets_r;
    assign stale[q]         = stale_r;
    assign first[q]         = {first_stored, 5'd0};
    assign second[q]        = {second_stored, 5'd0};
    assign previous[q]      = {previous_stored, 5'd0};
    assign tail[q]          = {1'b0, tail_stored[15:9], tail_ends[3], tail_stored[8:5], tail_ends[2],
                               tail_stored[4:0], tail_ends[1], tail_ends[0], 11'd0};
  end

  // ---------------------------------------------------------------------------
  // Map access and segment free
  // ---------------------------------------------------------------------------

  // map write of the tail that a new segment closes
  logic [3:0]  close_slot;
  logic [31:0] close_partner;

  assign close_slot       = enq_tail_slot;
  assign map_write_enable = close;
  assign map_write_queue  = enq_queue;
  assign map_write_word   = close_slot[3:1];
  assign map_write_data   = close_slot[0] ? {enq_tail_cut, close_partner} : {32'd0, enq_tail_cut};

  // An eviction commit in the same cycle may rewrite the partner slot, which
  // is the slot before the tail. On the commit queue that slot is compared
  // through the registered tail copy. A commit that brings the tail down
  // leaves the closing tail in that slot. The commit valid arrives late, so
  // it selects last.
  logic        partner_commit;
  logic [31:0] partner_rewrite;

  assign partner_commit  = (commit_queue == enq_queue) && (hole_previous || commit_previous || commit_tail_down);
  assign partner_rewrite = commit_tail_down ? enq_tail_cut : (hole_previous ? HOLE : commit_descriptor);
  assign close_partner   = (commit_valid && partner_commit) ? partner_rewrite : enq_previous;

  // Refill of offset 1 after the head advances, from ring slot head + 2. A
  // ring of four or more never ends at the head segment, so the advance is
  // known without the tail.
  logic [2:0] refill_word_next;
  logic       head_ring_deep;

  always_comb begin
    refill_word_next = '0;
    head_ring_deep   = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      refill_word_next |= (head[q][3:1] + 3'd1) & {3{head_select[q]}};
      head_ring_deep   |= head_select[q] && (count[q] >= 5'd4);
    end
  end

  assign refill_enable = head_valid && (head_advance || (head_cell_last && !head_next_cell)) && head_ring_deep;
  assign refill_queue  = head_queue;
  assign refill_word   = refill_word_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pending <= 1'b0;
    end else begin
      refill_pending <= refill_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_enable) begin
      refill_pending_queue <= head_queue;
      refill_pending_half  <= head_ring_odd;
    end
  end

  assign free_valid   = head_moves && head_onchip;
  assign free_segment = head_segment;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_count[5*q +: 5]          = count[q];
      queue_head[4*q +: 4]           = head[q];
      queue_head_cell[q]             = head_cell[q];
      queue_tail[32*q +: 32]         = tail[q];
      queue_first[32*q +: 32]        = first[q];
      queue_second[32*q +: 32]       = second[q];
      queue_bank[2*q +: 2]           = bank[q];
      queue_class[2*q +: 2]          = class_of[q];
      queue_packets[12*q +: 12]      = packets[q];
      queue_segments[5*q +: 5]       = segments[q];
      queue_externals[5*q +: 5]      = externals[q];
      queue_external_last[4*q +: 4]  = ext_last[q];
      queue_holes[4*q +: 4]          = holes[q];
      queue_restore[7*q +: 7]        = restore[q];
      queue_block_packets[7*q +: 7]  = block_packets[q];
      queue_stale[q]                 = stale[q] != 5'd0;
      queue_front_ends[q]            = second[q][13] ? second[q][23] : second[q][18];
    end
  end

`ifndef SYNTHESIS
  // check arming
  // A simulation that starts with the reset pin low sees no edge to clear the
  // reset synchronizer, so rst_n can read as released at the first clock
  // edge. The assertions wait until a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int q = 0; q < QUEUES; q++) begin
        assert (!(drop_valid && (drop_queue == QW'(q)) && enq_valid && (enq_queue == QW'(q))))
          else $error("queue %0d: drop and enqueue in one cycle", q);
        assert (!(drop_valid && commit_valid && (drop_queue == QW'(q)) && (commit_queue == QW'(q))))
          else $error("queue %0d: drop and commit in one cycle", q);
        assert (!(commit_valid && commit_new_block && evt_off && (commit_queue == QW'(q))))
          else $error("queue %0d: new external descriptor while evt_off is high", q);
        assert (count[q] <= 5'd16) else $error("queue %0d: ring count above 16", q);
        assert (tail_slot[q] == head[q] + count[q][3:0] - 4'd1) else $error("queue %0d: tail slot out of step", q);
        assert (!(commit_valid && (commit_queue == QW'(q))) || ((commit_ring_head == head[q]) && (commit_ring_tail == tail_slot[q])))
          else $error("queue %0d: commit queue copy out of step", q);
        assert (!(advance[q] && (count[q] == 5'd0))) else $error("queue %0d: head advanced on an empty ring", q);
        assert ({1'b0, holes[q]} < count[q] || (holes[q] == 4'd0)) else $error("queue %0d: more holes than ring places", q);
        assert (!(enq_valid && enq_new_cell && enq_new_segment && (enq_queue == QW'(q)) && (count[q] == 5'd16) && !advance[q]))
          else $error("queue %0d: ring overflow", q);
        assert (!(take_valid && (take_queue == QW'(q)) && (packets[q] == 12'd0))) else $error("queue %0d: request taken with no packet", q);
      end
    end
  end

`endif

endmodule
