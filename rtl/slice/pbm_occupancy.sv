// ----------------------------------------------------------------------------
// pbm_occupancy.sv  Fullest victim per class and free-segment status
// ----------------------------------------------------------------------------

// Eight queues are examined each cycle, so the victim outputs are refreshed
// once per sweep of all queues. The selector only needs a recent answer,
// and every order is checked again against the live queue state.
module pbm_occupancy #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [QUEUES*5-1:0]  queue_count,
  input  logic [QUEUES*4-1:0]  queue_head,
  input  logic [QUEUES*32-1:0] queue_tail,
  input  logic [QUEUES*2-1:0]  queue_class,
  input  logic [QUEUES*12-1:0] queue_packets,
  input  logic [QUEUES*5-1:0]  queue_segments,
  input  logic [QUEUES*5-1:0]  queue_externals,
  input  logic [QUEUES*4-1:0]  queue_external_last,
  input  logic [QUEUES-1:0]    queue_front_ends,
  input  logic [QUEUES-1:0]    queue_quiet,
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

  localparam int GROUPS = (QUEUES + 7) / 8;
  localparam int GW     = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // ---------------------------------------------------------------------------
  // Group of eight queues
  // ---------------------------------------------------------------------------

  logic [GW-1:0] group;
  logic          last_group;
  logic [7:0]    member_valid;
  logic [7:0]    member_victim;
  logic [7:0]    member_mark;
  logic [4:0]    member_segments [8];
  logic [1:0]    member_class    [8];
  logic [QW-1:0] member_queue    [8];

  assign last_group = group == GW'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
    end else begin
      group <= last_group ? '0 : group + 1'b1;
    end
  end

  for (genvar member = 0; member < 8; member++) begin : g_member
    logic [QW:0] index;
    logic        evictable;
    logic        droppable;

    assign index = (QW+1)'({group, 3'(member)});
    assign member_valid[member] = 32'(index) < QUEUES;
    assign member_queue[member] = QW'(index);

    pbm_eligible u_eligible (
      .count         (queue_count[5*member_queue[member] +: 5]),
      .head          (queue_head[4*member_queue[member] +: 4]),
      .tail_external (queue_tail[32*member_queue[member] + 31]),
      .has_packets   (queue_packets[12*member_queue[member] +: 12] != 12'd0),
      .has_externals (queue_externals[5*member_queue[member] +: 5] != 5'd0),
      .external_last (queue_external_last[4*member_queue[member] +: 4]),
      .front_ends    (queue_front_ends[member_queue[member]]),
      .quiet         (queue_quiet[member_queue[member]]),
      .blocked       (drop_blocked[member_queue[member]] || (open_valid && (open_queue == member_queue[member]))),
      .evictable     (evictable),
      .victim_slot   (),
      .droppable     (droppable)
    );

    assign member_victim[member]   = member_valid[member] && (evictable || droppable);
    assign member_mark[member]     = member_valid[member] && evictable && (queue_count[5*member_queue[member] +: 5] >= 5'd8);
    assign member_segments[member] = queue_segments[5*member_queue[member] +: 5];
    assign member_class[member]    = queue_class[2*member_queue[member] +: 2];
  end

  // ---------------------------------------------------------------------------
  // Fullest member per class, ties to the lower queue
  // ---------------------------------------------------------------------------

  logic [5:0]    tree_key   [4][4][8];
  logic [QW-1:0] tree_queue [4][4][8];
  logic [5:0]    group_key   [4];
  logic [QW-1:0] group_queue [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int level = 0; level < 4; level++) begin
        for (int member = 0; member < 8; member++) begin
          tree_key[c][level][member]   = '0;
          tree_queue[c][level][member] = '0;
        end
      end
      for (int member = 0; member < 8; member++) begin
        tree_key[c][0][member]   = {member_victim[member] && (member_class[member] == 2'(c)), member_segments[member]};
        tree_queue[c][0][member] = member_queue[member];
      end
      for (int level = 1; level < 4; level++) begin
        for (int member = 0; member < (8 >> level); member++) begin
          if (tree_key[c][level-1][2*member] >= tree_key[c][level-1][2*member+1]) begin
            tree_key[c][level][member]   = tree_key[c][level-1][2*member];
            tree_queue[c][level][member] = tree_queue[c][level-1][2*member];
          end else begin
            tree_key[c][level][member]   = tree_key[c][level-1][2*member+1];
            tree_queue[c][level][member] = tree_queue[c][level-1][2*member+1];
          end
        end
      end
      group_key[c]   = tree_key[c][3][0][5] ? tree_key[c][3][0] : 6'd0;
      group_queue[c] = tree_queue[c][3][0];
    end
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
      if (group_key[c] > best_key[c]) begin
        merged_key[c]   = group_key[c];
        merged_queue[c] = group_queue[c];
      end else begin
        merged_key[c]   = best_key[c];
        merged_queue[c] = best_queue[c];
      end
    end
    merged_mark_found = mark_found;
    merged_mark_queue = mark_queue;
    for (int member = 7; member >= 0; member--) begin
      if (!mark_found && member_mark[member]) begin
        merged_mark_found = 1'b1;
        merged_mark_queue = member_queue[member];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || last_group) begin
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
      if (last_group) begin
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
