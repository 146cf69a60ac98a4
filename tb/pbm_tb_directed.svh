// ----------------------------------------------------------------------------
// pbm_tb_directed.svh  Directed cases on reset, drops and registers
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Power-up with both resets held
  // ==========================================================================

  // Grace for the reset synchronizers and the divider after power-up
  localparam int POWER_UP_GRACE = 16;

  task automatic axil_reset_outputs_check(string when, inout int reported);
    if (reported > 0)
      return;
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
        s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || s_axil_phase !== 1'b0) begin
      fail($sformatf("AXI4-Lite outputs %0s: awready %b wready %b arready %b bvalid %b rvalid %b phase %b",
                     when, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                     s_axil_phase));
      reported++;
    end
  endtask

  // both resets held from power-up
  task automatic hold_resets(int cycles);
    int reported;
    reported = 0;
    for (int t = 0; t < cycles; t++) begin
      tick(1);
      if (t >= POWER_UP_GRACE)
        axil_reset_outputs_check($sformatf("%0d cycles into power-up with both resets held", t), reported);
    end
  endtask

  // The bring-up of the integration notes. Core reset is released first and
  // the configuration reset some cycles later, then slice 0 LOW_WATER is
  // written. Every slice's read-write registers must still hold their reset
  // values afterwards, because no other slice access was made.
  task automatic power_up_held_resets(bit region_on);
    logic [31:0] data;
    logic [1:0]  resp;
    int          reported;

    evt_pwr_good = region_on;
    hold_resets(300);
    reported     = 0;

    // core reset released alone
    trace("P core_release");
    core_rst_n <= 1'b1;
    wait_credits(24);
    for (int t = 0; t < 60; t++) begin
      tick(1);
      axil_reset_outputs_check("with cfg_rst_n held after the core reset", reported);
    end

    // configuration reset released
    cfg_rst_n <= 1'b1;
    tick(8);
    reg_access(1'b1, slice_reg(0, SREG_LOW_WATER), 32'h0, 4'hF, data, resp);
    if (resp != 2'b00)
      fail($sformatf("first write after power-up, slice 0 LOW_WATER, answered %0d", resp));
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(slice_reg(s, SREG_LOW_WATER), s == 0 ? 32'd0 : 32'd16,
                 $sformatf("slice %0d LOW_WATER after power-up", s));
      expect_reg(slice_reg(s, SREG_ERR_INJECT), 32'h0, $sformatf("slice %0d ERR_INJECT after power-up", s));
    end
    reg_write(slice_reg(0, SREG_LOW_WATER), 32'd16);
    tick(16);
    if (region_on)
      wait_free_list();
    else
      trace("P rail_off");
  endtask

  // cfg_clk keeps its phase through a configuration reset alone: the phase
  // is set again only after both resets were asserted together (interface
  // 3.5). The reset is released once on each parity of the core_clk edges,
  // so a phase reloaded at its release shows in one of the two.
  task automatic wait_phase_toggle(output longint at);
    logic last;
    int   waited;
    last   = s_axil_phase;
    waited = 0;
    at     = -1;
    while (waited < 40) begin
      tick(1);
      waited++;
      if (s_axil_phase !== last) begin
        at = cycle;
        return;
      end
    end
  endtask

  task automatic phase_through_cfg_reset();
    longint edge_first;
    longint edge_next;

    for (int offset = 0; offset < 2; offset++) begin
      wait_phase_toggle(edge_first);
      tick(offset);
      trace("P cfg_reset");
      cfg_rst_n <= 1'b0;
      tick(8);
      cfg_rst_n <= 1'b1;
      tick(8);
      wait_phase_toggle(edge_next);
      if (edge_first < 0 || edge_next < 0)
        fail("s_axil_phase did not toggle around a configuration reset");
      else if ((edge_next - edge_first) % 2 != 0)
        fail($sformatf("cfg_clk phase moved by a configuration reset released %0d cycles after a cfg_clk edge",
                       offset));
    end
  endtask

  // ==========================================================================
  // Tail drops in a row
  // ==========================================================================

  // With eviction off and no request, slice 0 holds 29 segments (12 on
  // queue 1, 9 on queue 2, 8 on class 3 queue 3) and slice 1 holds 9 (5 on
  // queue 1, 4 on class 3 queue 2). Slice 0 stays low after its first drop,
  // which takes queue 1 down to 8 segments, so the second drop must take
  // queue 2. One drop ends the low state of slice 1. The slices are made low
  // one after the other, because a second low slice takes turns with the
  // first at the selector and so hides an order made on stale occupancy.
  // The case is repeated with the mark written at each even phase of the
  // six-cycle occupancy sweep.
  task automatic tail_drops_in_a_row();
    reg_write(REG_CTRL, 32'h0);
    for (int phase = 0; phase < 6; phase += 2)
      drops_in_a_row_round(phase);
    reg_write(REG_CTRL, 32'h2);
  endtask

  task automatic drops_in_a_row_round(int phase);
    logic [31:0] free_segs;
    logic [31:0] tail_before [2];
    logic [31:0] tail_after;
    int          low_water   [2] = '{104, 123};
    int          free_before [2] = '{99, 119};
    int          free_after  [2] = '{108, 123};
    int          drops       [2] = '{2, 1};
    int          drop_queue  [2][2];
    int          drop_id     [2][2];
    bit          found;

    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES; q++)
        while (pend[s][q].size() > 0)
          judge_drop(s, q, pend[s][q].pop_front());
      drop_queue_log[s].delete();
      drop_id_log[s].delete();
      deq_mode[s] = DEQ_OFF;
    end

    trace("P victim 0 1");
    drop_queue[0] = '{1, 2};
    drop_id[0]    = '{next_id[0][1] + 2, next_id[0][2] + 1};
    send(0, 1, 0, 32);
    send(0, 1, 0, 32);
    send(0, 1, 0, 30);
    send(0, 2, 0, 32);
    send(0, 2, 0, 40);
    send(0, 3, 3, 32);
    send(0, 3, 3, 32);

    trace("P victim 1 1");
    drop_queue[1] = '{1, -1};
    drop_id[1]    = '{next_id[1][1] + 2, -1};
    send(1, 1, 0, 4);
    send(1, 1, 0, 4);
    send(1, 1, 0, 32);
    send(1, 2, 3, 32);
    wait_enqueue_idle(1000);
    tick(50);

    for (int s = 0; s < 2; s++) begin
      reg_read(slice_reg(s, SREG_FREE_SEGS), free_segs);
      if (free_segs != 32'(free_before[s]))
        fail($sformatf("slice %0d FREE_SEGS %0d before the drops, expected %0d", s, free_segs, free_before[s]));
      reg_read(slice_reg(s, SREG_TAIL_DROPS), tail_before[s]);
    end
    for (int s = 0; s < 2; s++) begin
      tick(phase);
      set_low_water(s, low_water[s]);
      tick(400);
      reg_read(slice_reg(s, SREG_TAIL_DROPS), tail_after);
      if (tail_after != tail_before[s] + 32'(drops[s]))
        fail($sformatf("slice %0d made %0d tail drops from %0d free segments under a mark of %0d written at phase %0d, expected %0d",
                       s, tail_after - tail_before[s], free_before[s], low_water[s], phase, drops[s]));
      reg_read(slice_reg(s, SREG_FREE_SEGS), free_segs);
      if (free_segs != 32'(free_after[s]))
        fail($sformatf("slice %0d FREE_SEGS %0d after the drops, expected %0d", s, free_segs, free_after[s]));
      set_low_water(s, 16);
    end
    drain(4000);

    // only the expected packets are left booked
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < QUEUES; q++)
        while (pend[s][q].size() > 0)
          judge_drop(s, q, pend[s][q].pop_front());
    for (int s = 0; s < 2; s++) begin
      foreach (drop_queue_log[s][i]) begin
        found = 1'b0;
        for (int k = 0; k < drops[s]; k++)
          if (drop_queue_log[s][i] == drop_queue[s][k] && drop_id_log[s][i] == drop_id[s][k])
            found = 1'b1;
        if (!found)
          fail($sformatf("slice %0d dropped packet %0d of queue %0d, expected only %0s", s, drop_id_log[s][i],
                         drop_queue_log[s][i], s == 0 ? "the last packets of queues 1 and 2" :
                         "the last packet of queue 1"));
      end
      if (drop_queue_log[s].size() != drops[s])
        fail($sformatf("slice %0d dropped %0d packets, expected %0d", s, drop_queue_log[s].size(), drops[s]));
      trace($sformatf("P victim_end %0d", s));
    end
  endtask

  // ==========================================================================
  // Queue whose head stands still
  // ==========================================================================

  // One segment every 78 cycles is within the eviction rate, so the queue
  // must go on growing through further blocks while it is not requested.
  localparam int STILL_HEAD_PACKETS = 100;

  task automatic still_head_growth(int q);
    logic [31:0] admit_before;
    logic [31:0] admit_after;
    logic [31:0] enq_before;
    logic [31:0] enq_after;
    logic [31:0] free_blocks;
    int          writes_before;

    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_OFF;
      deq_list[s].delete();
    end
    reg_read(slice_reg(0, SREG_ADMIT_DROPS), admit_before);
    reg_read(slice_reg(0, SREG_ENQ_PKTS), enq_before);
    writes_before = seg_writes[0];
    for (int k = 0; k < STILL_HEAD_PACKETS; k++)
      send(0, q, 0, 8, 70);
    wait_enqueue_idle(78 * STILL_HEAD_PACKETS + 200);
    wait_writes_settled(300, 4000);

    reg_read(slice_reg(0, SREG_ADMIT_DROPS), admit_after);
    reg_read(slice_reg(0, SREG_ENQ_PKTS), enq_after);
    reg_read(REG_EVT_FREE, free_blocks);
    $display("INFO slice 0 queue %0d with its head still: %0d of %0d packets admitted, %0d segments written out",
             q, enq_after - enq_before, STILL_HEAD_PACKETS, seg_writes[0] - writes_before);
    if (admit_after != admit_before || enq_after - enq_before != 32'(STILL_HEAD_PACKETS))
      fail($sformatf("slice 0 queue %0d with its head still refused %0d of %0d one-segment packets, %0d segments written out, EVT_FREE %0d",
                     q, admit_after - admit_before, STILL_HEAD_PACKETS, seg_writes[0] - writes_before,
                     free_blocks));
    drain(20000);
  endtask

  // ==========================================================================
  // Closed segments behind the newest block
  // ==========================================================================

  // Each slice fills two queues of every member of a sweep group with nine
  // one-segment packets, none of them requested. A queue must then keep
  // exactly its first two segments, which lie in front of the eligible
  // place, and its tail on chip, and write out every other segment behind
  // its block. The two queues of a member share their history, and one
  // segment more passes through the second before it fills, so their heads
  // and blocks stand one ring place apart and the blocks are seen at both
  // parities of their ring place.
  localparam int CLOSED_QUEUES [8] = '{8, 9, 10, 11, 16, 17, 18, 19};
  localparam int CLOSED_PACKETS    = 9;

  task automatic closed_segments_case();
    int  q;
    bit  kept;
    int  stall_before;
    int  waited;
    bit  waiting;

    // heads one place apart
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_OFF;
      deq_list[s].delete();
      for (int i = 0; i < 8; i++)
        send(s, CLOSED_QUEUES[i], 0, i < 4 ? 8 : 16);
    end
    wait_enqueue_idle(1000);
    drain(2000);

    stall_before     = axi_stall_pct;
    axi_stall_pct    = 0;
    axi_latency      = 2;
    axi_read_latency = 4;
    for (int k = 0; k < CLOSED_PACKETS; k++)
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 8; i++)
          send(s, CLOSED_QUEUES[i], 0, 8);
    wait_enqueue_idle(8 * 8 * CLOSED_PACKETS + 200);
    wait_writes_settled(300, 6000);

    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 8; i++) begin
        q = CLOSED_QUEUES[i];
        if (pend[s][q].size() != CLOSED_PACKETS) begin
          fail($sformatf("slice %0d queue %0d with its head still holds %0d of %0d one-segment packets",
                         s, q, pend[s][q].size(), CLOSED_PACKETS));
          continue;
        end
        for (int k = 0; k < CLOSED_PACKETS; k++) begin
          kept = k < 2 || k == CLOSED_PACKETS - 1;
          if (pend[s][q][k].external == kept) begin
            fail($sformatf("slice %0d queue %0d with its head still %0s segment %0d of %0d (packet %0d)",
                           s, q, kept ? "wrote out" : "kept on chip the closed", k, CLOSED_PACKETS,
                           pend[s][q][k].id));
            break;
          end
        end
      end

    // Requests that take turns between the queues would discard the
    // restore partition at every turn, so each queue is emptied in turn.
    axi_stall_pct    = stall_before;
    axi_latency      = 12;
    axi_read_latency = -1;
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < CLOSED_PACKETS; k++)
          deq_list[s].push_back(CLOSED_QUEUES[i]);
    end
    waited = 0;
    do begin
      tick(1);
      waited++;
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (deq_list[s].size() > 0 || credits[s] != CREDITS || eg_in[s])
          waiting = 1'b1;
    end while (waiting && waited < 8000);
    drain(2000);
  endtask

  // ==========================================================================
  // Ring-mark orders while the head restores
  // ==========================================================================

  // Slice s sends one-segment packets back to back to its queue s with no
  // request and no slice low, so every order comes from the ring mark. The
  // memory answers writes 2 cycles after the last W beat and reads 4 cycles
  // after AR, without stalls. Once every slice has opened its second block,
  // the queues are requested while packets still arrive, so orders meet
  // heads that stand on a block for the whole of its restore. A packet that
  // ran from one block into the next would be restored twice, which the
  // end-of-run EVT_RESTORED bound does not allow, hence one segment each.
  localparam int RESTORE_CASE_PACKETS = 400;

  task automatic ring_mark_restore_case();
    int     evicted_before   [SLICES];
    int     abandoned_before [SLICES];
    int     writes_before    [SLICES];
    int     blocks_before    [SLICES];
    int     evicted;
    int     abandoned;
    int     waited;
    int     repeats;
    int     stall_before;
    bit     waiting;
    longint worst;

    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_OFF;
      deq_list[s].delete();
      slice_count(s, SREG_EVICTED, evicted_before[s]);
      slice_count(s, SREG_ABANDONED, abandoned_before[s]);
      writes_before[s] = seg_writes[s];
      blocks_before[s] = blocks_opened[s];
      set_low_water(s, 0);
    end
    segment_writes.delete();
    stall_before     = axi_stall_pct;
    axi_stall_pct    = 0;
    axi_latency      = 2;
    axi_read_latency = 4;

    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < RESTORE_CASE_PACKETS; k++)
        send(s, s, 0, 8);
    waited = 0;
    do begin
      tick(1);
      waited++;
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (blocks_opened[s] - blocks_before[s] < 2)
          waiting = 1'b1;
    end while (waiting && waited < 4000);
    if (waiting)
      fail("a slice did not open a second block for its queue within 4000 cycles");

    // requests while packets arrive
    tick(100);
    for (int s = 0; s < SLICES; s++) begin
      deq_mask[s] = '1;
      deq_mode[s] = DEQ_AUTO;
    end
    wait_enqueue_idle(8 * RESTORE_CASE_PACKETS);
    drain(8000);
    wait_writes_settled(100, 2000);

    // With every response OKAY and the rail on, a write is thrown away only
    // when a restore of its block was issued, and the rewrite then opens a
    // block that no descriptor names yet, or when the head comes within two
    // places of the segment, which is then no longer eligible. No segment is
    // therefore written more than twice.
    repeats = 0;
    worst   = -1;
    foreach (segment_writes[key])
      if (segment_writes[key] > 2) begin
        repeats++;
        if (worst < 0 || segment_writes[key] > segment_writes[worst])
          worst = key;
      end
    if (repeats > 0)
      fail($sformatf("%0d segments written out more than twice during restores, slice %0d queue %0d packet %0d %0d times",
                     repeats, worst[31:30], worst[29:24], worst[23:8], segment_writes[worst]));

    for (int s = 0; s < SLICES; s++) begin
      slice_count(s, SREG_EVICTED, evicted);
      slice_count(s, SREG_ABANDONED, abandoned);
      $display("INFO slice %0d ring-mark orders during restores: %0d segment writes, %0d committed, %0d abandoned",
               s, seg_writes[s] - writes_before[s], evicted - evicted_before[s], abandoned - abandoned_before[s]);
    end

    axi_stall_pct    = stall_before;
    axi_latency      = 12;
    axi_read_latency = -1;
    for (int s = 0; s < SLICES; s++)
      set_low_water(s, 16);
  endtask

  // ==========================================================================
  // ERR_INJECT after the inversion
  // ==========================================================================

  task automatic inject_cleared_check();
    for (int s = 0; s < SLICES; s++)
      expect_reg(slice_reg(s, SREG_ERR_INJECT), 32'h0,
                 $sformatf("slice %0d ERR_INJECT after the injected beat was stored", s));
  endtask

  // ==========================================================================
  // all_queues: one packet on every queue of slice 0
  // ==========================================================================

  task automatic test_all_queues();
    logic [31:0] enq;
    watchdog_cycles = 10000;
    start_up(1'b1);
    for (int q = 0; q < QUEUES; q++)
      send(0, q, q % 4, 4);
    wait_enqueue_idle(1000);
    tick(20);
    reg_read(slice_reg(0, SREG_ENQ_PKTS), enq);
    if (enq != 32'(QUEUES))
      fail($sformatf("slice 0 ENQ_PKTS %0d with one packet on each of %0d queues", enq, QUEUES));
    if (deq_nonempty[0] !== '1)
      fail($sformatf("slice 0 nonempty %h with one packet on each of %0d queues", deq_nonempty[0], QUEUES));
    deq_mode[0] = DEQ_DIRECTED;
    for (int q = 0; q < QUEUES; q++)
      deq_list[0].push_back(q);
    tick(20 * QUEUES);
    if (delivered[0] != QUEUES)
      fail($sformatf("slice 0 sent %0d of %0d packets, one requested on each queue", delivered[0], QUEUES));
    drain(1000);
  endtask
