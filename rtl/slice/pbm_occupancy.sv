// ----------------------------------------------------------------------------
// pbm_occupancy.sv  Fullest victim per class and free-segment status
// ----------------------------------------------------------------------------

// Four queues are examined each cycle, so the victim outputs are refreshed
// once per sweep of all queues. Apart from the slice's own orders the
// selector only needs a recent answer, and every order is checked again
// against the live queue state.
module pbm_occupancy #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 evt_off,
  input  logic                 order_idle,

  input  logic [QUEUES*5-1:0]  queue_count,
  input  logic [QUEUES*4-1:0]  queue_head,
  input  logic [QUEUES*32-1:0] queue_tail,
  input  logic [QUEUES*2-1:0]  queue_class,
  input  logic [QUEUES*12-1:0] queue_packets,
  input  logic [QUEUES*5-1:0]  queue_segments,
  input  logic [QUEUES*5-1:0]  queue_externals,
  input  logic [QUEUES*4-1:0]  queue_external_last,
  input  logic [QUEUES*4-1:0]  queue_holes,
  input  logic [QUEUES-1:0]    queue_front_ends,
  input  logic [QUEUES-1:0]    queue_quiet,
  input  logic [QUEUES-1:0]    queue_stale,
  input  logic                 open_valid,
  input  logic [QW-1:0]        open_queue,
  input  logic [QUEUES-1:0]    drop_blocked,
  input  logic [7:0]           free_count,
  input  logic [7:0]           low_water,

  output logic                 occ_low,
  output logic [7:0]           occ_free_segs,
  output logic [3:0]           occ_victim_valid,
  output logic [4*QW-1:0]      occ_victim_queue,
  output logic [31:0]          occ_victim_segs,
  output logic                 occ_mark_valid,
  output logic [QW-1:0]        occ_mark_queue
);

  localparam int MEMBERS = 4;
  localparam int MW      = $clog2(MEMBERS);
  localparam int GROUPS  = (QUEUES + MEMBERS - 1) / MEMBERS;
  localparam int GW      = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int SLOTS   = GROUPS * MEMBERS;
  localparam int LEVELS  = MW + 1;

  // ---------------------------------------------------------------------------
  // Sweep restart
  // ---------------------------------------------------------------------------

  // An order changes its queue and frees segments over several cycles, and
  // a sweep that read the queues before that shows the old fullest queue.
  // The victim and mark outputs are therefore withdrawn while the sequencer
  // works on an order, the sweep starts over in its first idle cycle, and
  // only a sweep read and merged wholly while idle loads the outputs again.
  logic idle_before;
  logic restart;
  logic read_clean;

  assign restart = order_idle && !idle_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_before <= 1'b0;
      read_clean  <= 1'b0;
    end else begin
      idle_before <= order_idle;
      read_clean  <= order_idle && (read_clean || restart);
    end
  end

  // ---------------------------------------------------------------------------
  // Group of queues
  // ---------------------------------------------------------------------------

  // The group is held both one-hot, to select the members' fields, and as a
  // number, which with the member forms the queue.
  logic [GROUPS-1:0] group_select;
  logic [GW-1:0]     group;
  logic              last_group;

  assign last_group = group_select[GROUPS-1];

  always_ff @(posedge clk) begin
    if (!rst_n || last_group || restart) begin
      group_select <= GROUPS'(1);
      group        <= '0;
    end else begin
      group_select <= group_select << 1;
      group        <= group + 1'b1;
    end
  end

  // per-queue flags, padded to whole groups
  logic [SLOTS-1:0] slot_present;
  logic [SLOTS-1:0] slot_has_packets;
  logic [SLOTS-1:0] slot_has_externals;
  logic             open_group;

  for (genvar q = 0; q < SLOTS; q++) begin : g_slot
    if (q < QUEUES) begin : g_queue
      assign slot_present[q]       = 1'b1;
      assign slot_has_packets[q]   = |queue_packets[12*q +: 12];
      assign slot_has_externals[q] = |queue_externals[5*q +: 5];
    end else begin : g_pad
      assign slot_present[q]       = 1'b0;
      assign slot_has_packets[q]   = 1'b0;
      assign slot_has_externals[q] = 1'b0;
    end
  end

  assign open_group = open_valid && ((open_queue >> MW) == QW'(group));

  // member fields, AND-OR across the groups
  logic [MEMBERS-1:0] member_present;
  logic [MEMBERS-1:0] member_blocked;
  logic [MEMBERS-1:0] member_has_packets;
  logic [MEMBERS-1:0] member_has_externals;
  logic [MEMBERS-1:0] member_front_ends;
  logic [MEMBERS-1:0] member_quiet;
  logic [MEMBERS-1:0] member_stale;
  logic [MEMBERS-1:0] member_tail_external;
  logic [4:0]         member_count         [MEMBERS];
  logic [3:0]         member_head          [MEMBERS];
  logic [3:0]         member_external_last [MEMBERS];
  logic [3:0]         member_holes         [MEMBERS];
  logic [4:0]         member_segments      [MEMBERS];
  logic [1:0]         member_class         [MEMBERS];
  logic [MEMBERS-1:0] member_victim;
  logic [MEMBERS-1:0] member_mark;

  always_comb begin
    member_present       = '0;
    member_blocked       = '0;
    member_has_packets   = '0;
    member_has_externals = '0;
    member_front_ends    = '0;
    member_quiet         = '0;
    member_stale         = '0;
    member_tail_external = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      member_count[member]         = '0;
      member_head[member]          = '0;
      member_external_last[member] = '0;
      member_holes[member]         = '0;
      member_segments[member]      = '0;
      member_class[member]         = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        automatic int q = MEMBERS * g + member;
        if (q < QUEUES) begin
          member_blocked[member]       |= group_select[g] && drop_blocked[q];
          member_front_ends[member]    |= group_select[g] && queue_front_ends[q];
          member_quiet[member]         |= group_select[g] && queue_quiet[q];
          member_stale[member]         |= group_select[g] && queue_stale[q];
          member_tail_external[member] |= group_select[g] && queue_tail[32*q + 31];
          member_count[member]         |= queue_count[5*q +: 5] & {5{group_select[g]}};
          member_head[member]          |= queue_head[4*q +: 4] & {4{group_select[g]}};
          member_external_last[member] |= queue_external_last[4*q +: 4] & {4{group_select[g]}};
          member_segments[member]      |= queue_segments[5*q +: 5] & {5{group_select[g]}};
          member_class[member]         |= queue_class[2*q +: 2] & {2{group_select[g]}};
          member_holes[member]         |= queue_holes[4*q +: 4] & {4{group_select[g]}};
        end
        member_present[member]       |= group_select[g] && slot_present[q];
        member_has_packets[member]   |= group_select[g] && slot_has_packets[q];
        member_has_externals[member] |= group_select[g] && slot_has_externals[q];
      end
    end
  end

  for (genvar member = 0; member < MEMBERS; member++) begin : g_member
    logic evictable;
    logic droppable;

    pbm_eligible u_eligible (
      .count         (member_count[member]),
      .head          (member_head[member]),
      .tail_external (member_tail_external[member]),
      .has_packets   (member_has_packets[member]),
      .has_externals (member_has_externals[member]),
      .external_last (member_external_last[member]),
      .holes         (member_holes[member]),
      .front_ends    (member_front_ends[member]),
      .quiet         (member_quiet[member]),
      .stale         (member_stale[member]),
      .blocked       (member_blocked[member] || (open_group && (open_queue[MW-1:0] == MW'(member)))),
      .evictable     (evictable),
      .victim_slot   (),
      .droppable     (droppable)
    );

    // with the region off only a tail drop can serve an order
    assign member_victim[member] = member_present[member] && ((evictable && !evt_off) || droppable);

    // A segment behind a block of a queue with no request waiting gives its
    // place back only by a shift or a tail-down commit. Such a queue is at
    // its mark whenever a segment is eligible, because waiting for 8
    // descriptors would turn all but the last waiting segment into holes.
    // A queue being dequeued is left to the 8-descriptor mark, since holes
    // made ahead of its moving head keep their places until it reaches them.
    assign member_mark[member]   = member_present[member] && evictable
                                && ((member_count[member][4:3] != 2'd0)
                                 || (member_has_externals[member] && member_quiet[member]));
  end

  // ---------------------------------------------------------------------------
  // Member register
  // ---------------------------------------------------------------------------

  // The eligibility of a group is registered before the comparison and its
  // winners before the merge, so the sweep runs two cycles behind the group
  // counter. Each stage then holds one compare chain.
  // Packed, so that its flops keep one name per bit in RTL and netlist alike
  logic [3:0][MEMBERS-1:0] held_victim;
  logic [MEMBERS-1:0] held_mark;
  logic [4:0]         held_segments [MEMBERS];
  logic [GW-1:0]      held_group;
  logic               held_last;
  logic               held_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        held_victim[c] <= '0;
      end
      held_mark  <= '0;
      held_group <= '0;
      held_last  <= 1'b0;
      held_clean <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int member = 0; member < MEMBERS; member++) begin
          held_victim[c][member] <= member_victim[member] && (member_class[member] == 2'(c));
        end
      end
      held_mark  <= member_mark;
      held_group <= group;
      held_last  <= last_group || restart;
      held_clean <= read_clean && order_idle;
    end
  end

  always_ff @(posedge clk) begin
    held_segments <= member_segments;
  end

  // ---------------------------------------------------------------------------
  // Fullest member per class, ties to the lower queue
  // ---------------------------------------------------------------------------

  logic [5:0]    tree_key     [4][LEVELS][MEMBERS];
  logic [MW-1:0] tree_member  [4][LEVELS][MEMBERS];
  logic [5:0]    group_key    [4];
  logic [MW-1:0] group_member [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int level = 0; level < LEVELS; level++) begin
        for (int member = 0; member < MEMBERS; member++) begin
          tree_key[c][level][member]    = '0;
          tree_member[c][level][member] = '0;
        end
      end
      for (int member = 0; member < MEMBERS; member++) begin
        tree_key[c][0][member]    = {held_victim[c][member], held_segments[member]};
        tree_member[c][0][member] = MW'(member);
      end
      for (int level = 1; level < LEVELS; level++) begin
        for (int member = 0; member < (MEMBERS >> level); member++) begin
          if (tree_key[c][level-1][2*member] >= tree_key[c][level-1][2*member+1]) begin
            tree_key[c][level][member]    = tree_key[c][level-1][2*member];
            tree_member[c][level][member] = tree_member[c][level-1][2*member];
          end else begin
            tree_key[c][level][member]    = tree_key[c][level-1][2*member+1];
            tree_member[c][level][member] = tree_member[c][level-1][2*member+1];
          end
        end
      end
      group_key[c]    = tree_key[c][MW][0][5] ? tree_key[c][MW][0] : 6'd0;
      group_member[c] = tree_member[c][MW][0];
    end
  end

  logic [5:0]         winner_key    [4];
  logic [MW-1:0]      winner_member [4];
  logic [MEMBERS-1:0] winner_mark;
  logic [GW-1:0]      winner_group;
  logic               winner_last;
  logic               winner_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        winner_key[c] <= '0;
      end
      winner_mark  <= '0;
      winner_group <= '0;
      winner_last  <= 1'b0;
      winner_clean <= 1'b0;
    end else begin
      winner_key   <= group_key;
      winner_mark  <= held_mark;
      winner_group <= held_group;
      winner_last  <= held_last;
      winner_clean <= held_clean && order_idle;
    end
  end

  always_ff @(posedge clk) begin
    winner_member <= group_member;
  end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  logic [5:0]    best_key   [4];
  logic [QW-1:0] best_queue [4];
  logic [5:0]    merged_key   [4];
  logic [QW-1:0] merged_queue [4];
  logic          mark_found;
  logic [QW-1:0] mark_queue;
  logic          merged_mark_found;
  logic [QW-1:0] merged_mark_queue;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (winner_key[c] > best_key[c]) begin
        merged_key[c]   = winner_key[c];
        merged_queue[c] = QW'({winner_group, winner_member[c]});
      end else begin
        merged_key[c]   = best_key[c];
        merged_queue[c] = best_queue[c];
      end
    end
    merged_mark_found = mark_found;
    merged_mark_queue = mark_queue;
    for (int member = MEMBERS - 1; member >= 0; member--) begin
      if (!mark_found && winner_mark[member]) begin
        merged_mark_found = 1'b1;
        merged_mark_queue = QW'({winner_group, MW'(member)});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || winner_last) begin
      for (int c = 0; c < 4; c++) begin
        best_key[c]   <= '0;
        best_queue[c] <= '0;
      end
      mark_found <= 1'b0;
      mark_queue <= '0;
    end else begin
      best_key   <= merged_key;
      best_queue <= merged_queue;
      mark_found <= merged_mark_found;
      mark_queue <= merged_mark_queue;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_low          <= 1'b0;
      occ_free_segs    <= '0;
      occ_victim_valid <= '0;
      occ_victim_queue <= '0;
      occ_victim_segs  <= '0;
      occ_mark_valid   <= 1'b0;
      occ_mark_queue   <= '0;
    end else begin
      occ_low       <= free_count < low_water;
      occ_free_segs <= free_count;
      if (!order_idle) begin
        occ_victim_valid <= '0;
        occ_mark_valid   <= 1'b0;
      end else if (winner_last && winner_clean) begin
        occ_mark_valid <= merged_mark_found;
        occ_mark_queue <= merged_mark_queue;
        for (int c = 0; c < 4; c++) begin
          occ_victim_valid[c]          <= merged_key[c][5];
          occ_victim_queue[QW*c +: QW] <= merged_queue[c];
          occ_victim_segs[8*c +: 8]    <= {3'd0, merged_key[c][4:0]};
        end
      end
    end
  end

endmodule
