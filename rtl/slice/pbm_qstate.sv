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

  // map write of a closed tail, and refill reads
  output logic                 map_write_enable,
  output logic [QW-1:0]        map_write_queue,
  output logic [2:0]           map_write_word,
  output logic [63:0]          map_write_data,
  output logic                 refill_enable,
  output logic [QW-1:0]        refill_queue,
  output logic [2:0]           refill_word,
  input  logic [63:0]          map_read_data,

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
  output logic [QUEUES*7-1:0]  queue_restore,
  output logic [QUEUES*7-1:0]  queue_block_packets,
  output logic [QUEUES-1:0]    queue_stale,
  output logic [QUEUES-1:0]    queue_front_ends
);

  localparam logic [31:0] HOLE = 32'h8000_0000;

  // Bits 4:0 of every descriptor and bits 10:0 of an on-chip one are zero,
  // and the tail is always on chip, so those bits are not stored.
  localparam logic [31:0] STORED      = 32'hFFFF_FFE0;
  localparam logic [31:0] TAIL_STORED = 32'h7FFF_F800;

  // state
  logic [4:0]  count     [QUEUES];
  logic [3:0]  head      [QUEUES];
  logic        head_cell [QUEUES];
  logic [31:0] tail      [QUEUES];
  logic [31:0] first     [QUEUES];
  logic [31:0] second    [QUEUES];
  logic [31:0] previous  [QUEUES];
  logic [1:0]  bank      [QUEUES];
  logic [1:0]  class_of  [QUEUES];
  logic [11:0] packets   [QUEUES];
  logic [4:0]  segments  [QUEUES];
  logic [4:0]  externals [QUEUES];
  logic [3:0]  ext_last  [QUEUES];
  logic [6:0]  restore   [QUEUES];
  logic [6:0]  block_packets [QUEUES];
  logic [4:0]  stale     [QUEUES];

  logic [4:0]  count_next     [QUEUES];
  logic [3:0]  head_next      [QUEUES];
  logic        head_cell_next [QUEUES];
  logic [31:0] tail_next      [QUEUES];
  logic [31:0] first_next     [QUEUES];
  logic [31:0] second_next    [QUEUES];
  logic [31:0] previous_next  [QUEUES];
  logic [1:0]  bank_next      [QUEUES];
  logic [1:0]  class_next     [QUEUES];
  logic [11:0] packets_next   [QUEUES];
  logic [4:0]  segments_next  [QUEUES];
  logic [4:0]  externals_next [QUEUES];
  logic [3:0]  ext_last_next  [QUEUES];
  logic [6:0]  restore_next   [QUEUES];
  logic [6:0]  block_packets_next [QUEUES];
  logic [4:0]  stale_next     [QUEUES];

  logic [31:0] tail_cut  [QUEUES];
  logic [QUEUES-1:0] advance;
  logic [QUEUES-1:0] refill_want;

  logic        refill_pending;
  logic [QW-1:0] refill_pending_queue;
  logic        refill_pending_half;
  logic [31:0] refill_descriptor;

  assign refill_descriptor = refill_pending_half ? map_read_data[63:32] : map_read_data[31:0];

  // ---------------------------------------------------------------------------
  // Shared terms
  // ---------------------------------------------------------------------------

  // rail-off edge
  logic evt_off_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_off_before <= 1'b0;
    end else begin
      evt_off_before <= evt_off;
    end
  end

  // head advance, resolved against a tail cell opened in the same cycle
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      advance[q]   = head_valid && (head_queue == QW'(q))
                  && (head_advance || (head_cell_last && !(enq_valid && (enq_queue == QW'(q)) && enq_new_cell && !enq_new_segment)));
      // a merging commit may move the entries in front of the block up one slot
      head_next[q] = head[q] + 4'(advance[q]) + 4'(commit_valid && commit_shift && (commit_queue == QW'(q)));
    end
  end

  // commit and drop positions, worked out once for the queue concerned
  logic [3:0] commit_head;
  logic [3:0] commit_offset;
  logic [3:0] hole_offset;
  logic [3:0] commit_tail_before;
  logic       commit_first;
  logic       commit_second;
  logic       hole_first;
  logic       hole_second;
  logic       commit_previous;
  logic       hole_previous;
  logic [4:0] drop_count;

  assign commit_head        = head_next[commit_queue];
  assign commit_offset      = commit_slot - commit_head;
  assign hole_offset        = commit_hole_slot - commit_head;
  assign commit_tail_before = head[commit_queue] + count[commit_queue][3:0] - 4'd2;
  assign commit_first       = commit_offset == 4'd0;
  assign commit_second      = commit_offset == 4'd1;
  assign hole_first         = commit_hole && (hole_offset == 4'd0);
  assign hole_second        = commit_hole && (hole_offset == 4'd1);
  assign commit_previous    = commit_slot == commit_tail_before;
  assign hole_previous      = commit_hole && (commit_hole_slot == commit_tail_before);
  assign drop_count         = {1'b0, drop_tail_slot - head_next[drop_queue]} + 5'd1;

  // ---------------------------------------------------------------------------
  // Next state of every queue
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      automatic logic       enq_here;
      automatic logic       cut_here;
      automatic logic       take_here;
      automatic logic       head_here;
      automatic logic       drop_here;
      automatic logic       commit_here;
      automatic logic       refill_here;
      automatic logic       new_segment;
      automatic logic       close;
      automatic logic       into_cell1;
      automatic logic [1:0] start_bank;
      automatic logic [4:0] fields;
      automatic logic [31:0] second_now;

      enq_here    = enq_valid && (enq_queue == QW'(q));
      cut_here    = cut_valid && (cut_queue == QW'(q));
      take_here   = take_valid && (take_queue == QW'(q));
      head_here   = head_valid && (head_queue == QW'(q));
      drop_here   = drop_valid && (drop_queue == QW'(q));
      commit_here = commit_valid && (commit_queue == QW'(q));
      refill_here = refill_pending && (refill_pending_queue == QW'(q));
      new_segment = enq_here && enq_new_cell && enq_new_segment;
      close       = new_segment && (count[q] != 5'd0);
      into_cell1  = enq_here && enq_new_cell && !enq_new_segment;
      second_now  = refill_here ? refill_descriptor : second[q];

      // cut of an open packet: its current cell ends with an error
      tail_cut[q] = tail[q];
      if (cut_here) begin
        if (tail[q][13]) begin
          tail_cut[q][23] = 1'b1;
          tail_cut[q][12] = 1'b1;
        end else begin
          tail_cut[q][18] = 1'b1;
          tail_cut[q][11] = 1'b1;
        end
      end

      // head
      head_cell_next[q] = head_cell[q];
      if (advance[q] || (drop_here && drop_empty)) begin
        head_cell_next[q] = 1'b0;
      end else if (head_here && (head_next_cell || head_cell_last)) begin
        head_cell_next[q] = 1'b1;
      end

      // tail
      start_bank   = bank[q] + 2'(enq_skip);
      fields       = {enq_eop, 2'b00, start_bank};
      tail_next[q] = tail_cut[q];
      if (drop_here) begin
        tail_next[q] = drop_tail;
      end else if (new_segment) begin
        tail_next[q] = {1'b0, enq_segment, 5'd0, fields, 1'b0, 1'b0, enq_error, 11'd0};
      end else if (into_cell1) begin
        tail_next[q][23:19] = fields;
        tail_next[q][13]    = 1'b1;
        tail_next[q][12]    = enq_error;
      end else if (enq_here && tail[q][13]) begin
        tail_next[q][22:21] = tail[q][22:21] + 2'd1;
        tail_next[q][23]    = tail[q][23] | enq_eop;
        tail_next[q][12]    = tail[q][12] | enq_error;
      end else if (enq_here) begin
        tail_next[q][17:16] = tail[q][17:16] + 2'd1;
        tail_next[q][18]    = tail[q][18] | enq_eop;
        tail_next[q][11]    = tail[q][11] | enq_error;
      end

      // ring count
      if (drop_here && drop_empty) begin
        count_next[q] = 5'd0;
      end else if (drop_here) begin
        count_next[q] = drop_count;
      end else begin
        count_next[q] = count[q] + 5'(new_segment) - 5'(advance[q]) - 5'(commit_here && commit_shift);
      end

      // offsets 0 and 1
      first_next[q]  = first[q];
      second_next[q] = second_now;
      refill_want[q] = 1'b0;
      if (advance[q]) begin
        if (count[q] >= 5'd3) begin
          first_next[q] = second_now;
        end
        if (close && (count[q] == 5'd2)) begin
          first_next[q] = tail_cut[q];
        end
        if (close && (count[q] == 5'd3)) begin
          second_next[q] = tail_cut[q];
        end
        refill_want[q] = count[q] >= 5'd4;
      end else begin
        if (close && (count[q] == 5'd1)) begin
          first_next[q] = tail_cut[q];
        end
        if (close && (count[q] == 5'd2)) begin
          second_next[q] = tail_cut[q];
        end
      end
      if (commit_here && commit_first) begin
        first_next[q] = commit_descriptor;
      end
      if (commit_here && commit_second) begin
        second_next[q] = commit_descriptor;
      end
      if (commit_here && hole_first) begin
        first_next[q] = HOLE;
      end
      if (commit_here && hole_second) begin
        second_next[q] = HOLE;
      end

      // descriptor before the tail, the partner of an odd tail slot
      previous_next[q] = previous[q];
      if (close) begin
        previous_next[q] = tail_cut[q];
      end else if (drop_here) begin
        previous_next[q] = drop_previous;
      end else if (commit_here && commit_previous) begin
        previous_next[q] = commit_descriptor;
      end else if (commit_here && hole_previous) begin
        previous_next[q] = HOLE;
      end

      // counts and class
      bank_next[q]      = drop_here ? drop_bank : (enq_here ? start_bank + 2'd1 : bank[q]);
      class_next[q]     = (enq_here && enq_sop) ? enq_class : class_of[q];
      packets_next[q]   = packets[q] + 12'(enq_here && enq_eop) + 12'(cut_here) - 12'(take_here)
                        - (drop_here ? drop_packets : 12'd0);
      segments_next[q]  = segments[q] + 5'(new_segment) - 5'(advance[q] && head_onchip)
                        - 5'(commit_here) - (drop_here ? drop_segments : 5'd0);
      externals_next[q] = externals[q] + 5'(commit_here && !commit_hole && !commit_shift)
                        - 5'(advance[q] && head_external);
      ext_last_next[q]  = commit_here ? commit_slot : ext_last[q];
      restore_next[q]   = restore[q];
      if (advance[q]) begin
        restore_next[q] = 7'd0;
      end else if (head_here && restore_set) begin
        restore_next[q] = restore_position;
      end

      // packets of the head block restored or dropped so far
      block_packets_next[q] = block_packets[q];
      if (advance[q]) begin
        block_packets_next[q] = 7'd0;
      end else if (head_here && head_count) begin
        block_packets_next[q] = block_packets[q] + 7'd1;
      end

      // External descriptors held when the rail goes off are never restored.
      // The count after this cycle's update is taken, so that a stale block
      // purged in the same cycle is not counted twice.
      stale_next[q] = stale[q];
      if (evt_off && !evt_off_before) begin
        stale_next[q] = externals_next[q];
      end else if (advance[q] && head_external && (stale[q] != 5'd0)) begin
        stale_next[q] = stale[q] - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        count[q]     <= '0;
        head[q]      <= '0;
        head_cell[q] <= '0;
        bank[q]      <= '0;
        class_of[q]  <= '0;
        packets[q]   <= '0;
        segments[q]  <= '0;
        externals[q] <= '0;
        ext_last[q]  <= '0;
        restore[q]   <= '0;
        tail[q]      <= '0;
        block_packets[q] <= '0;
        stale[q]     <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        count[q]     <= count_next[q];
        head[q]      <= head_next[q];
        head_cell[q] <= head_cell_next[q];
        bank[q]      <= bank_next[q];
        class_of[q]  <= class_next[q];
        packets[q]   <= packets_next[q];
        segments[q]  <= segments_next[q];
        externals[q] <= externals_next[q];
        ext_last[q]  <= ext_last_next[q];
        restore[q]   <= restore_next[q];
        tail[q]      <= tail_next[q] & TAIL_STORED;
        block_packets[q] <= block_packets_next[q];
        stale[q]     <= stale_next[q];
      end
    end
  end

  // Descriptor mirrors are only read where the ring count says they hold an
  // entry, so they need no reset.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      first[q]    <= first_next[q] & STORED;
      second[q]   <= second_next[q] & STORED;
      previous[q] <= previous_next[q] & STORED;
    end
  end

  // ---------------------------------------------------------------------------
  // Map access and segment free
  // ---------------------------------------------------------------------------

  // map write of the tail that a new segment closes
  logic [3:0]  close_slot;
  logic [31:0] close_descriptor;
  logic [31:0] close_partner;

  assign close_slot       = head[enq_queue] + count[enq_queue][3:0] - 4'd1;
  assign close_descriptor = tail_cut[enq_queue];
  assign map_write_enable = enq_valid && enq_new_cell && enq_new_segment && (count[enq_queue] != 5'd0);
  assign map_write_queue  = enq_queue;
  assign map_write_word   = close_slot[3:1];
  assign map_write_data   = close_slot[0] ? {close_descriptor, close_partner} : {32'd0, close_descriptor};

  // An eviction commit in the same cycle may rewrite the partner slot.
  always_comb begin
    close_partner = previous[enq_queue];
    if (commit_valid && (commit_queue == enq_queue) && (commit_slot == close_slot - 4'd1)) begin
      close_partner = commit_descriptor;
    end
    if (commit_valid && commit_hole && (commit_queue == enq_queue) && (commit_hole_slot == close_slot - 4'd1)) begin
      close_partner = HOLE;
    end
  end

  // refill of offset 1 after the head advances
  logic [3:0] refill_slot;

  assign refill_enable = |refill_want;
  assign refill_queue  = head_queue;
  assign refill_slot   = head[head_queue] + 4'd2;
  assign refill_word   = refill_slot[3:1];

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
      refill_pending_half  <= refill_slot[0];
    end
  end

  assign free_valid   = (|advance) && head_onchip;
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
      queue_restore[7*q +: 7]        = restore[q];
      queue_block_packets[7*q +: 7]  = block_packets[q];
      queue_stale[q]                 = stale[q] != 5'd0;
      queue_front_ends[q]            = second[q][13] ? second[q][23] : second[q][18];
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        assert (!(drop_valid && (drop_queue == QW'(q)) && enq_valid && (enq_queue == QW'(q))))
          else $error("queue %0d: drop and enqueue in one cycle", q);
        assert (count[q] <= 5'd16) else $error("queue %0d: ring count above 16", q);
        assert (!(advance[q] && (count[q] == 5'd0))) else $error("queue %0d: head advanced on an empty ring", q);
        assert (!(enq_valid && enq_new_cell && enq_new_segment && (enq_queue == QW'(q)) && (count[q] == 5'd16) && !advance[q]))
          else $error("queue %0d: ring overflow", q);
        assert (!(take_valid && (take_queue == QW'(q)) && (packets[q] == 12'd0))) else $error("queue %0d: request taken with no packet", q);
      end
    end
  end

endmodule
