// ----------------------------------------------------------------------------
// pbm_tb_region.svh  Region, rail and AXI4 response cases
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Segment writes and header beats owed
  // ==========================================================================

  // Segment writes per slice and queue since the run started. A header beat
  // is owed from a segment write of flush_queue until that beat is written.
  int flush_queue = -1;
  bit flush_owed   [longint];
  int queue_writes [SLICES][QUEUE_SLOTS];

  // Writes of each segment, keyed by the tag of its first beat, and blocks
  // opened by each slice.
  int segment_writes [longint];
  int blocks_opened  [SLICES];

  // Blocks that took the first and a later segment of each packet of
  // watch_queue, keyed by packet.
  int watch_queue = -1;
  int watch_first_block [SLICES][int];
  int watch_later_block [SLICES][int];

  task automatic region_w_note(longint burst, int len, int beat, logic [255:0] data);
    longint block;
    longint offset;
    int     s;
    int     q;
    block  = (burst - evt_base) / BLOCK_BYTES;
    offset = block_offset(burst);
    if (len == 7 && beat == 0 && offset >= HEADER_BYTES && has_tag(data)) begin
      s = int'(data[247:246]);
      q = int'(data[245:240]);
      queue_writes[s][q]++;
      if (offset == HEADER_BYTES)
        blocks_opened[s]++;
      if (segment_writes.exists(longint'(data[247:216])))
        segment_writes[longint'(data[247:216])]++;
      else
        segment_writes[longint'(data[247:216])] = 1;
      if (q == watch_queue && !watch_first_block[s].exists(int'(data[239:224])))
        watch_first_block[s][int'(data[239:224])] = int'(block);
      else if (q == watch_queue && watch_first_block[s][int'(data[239:224])] != int'(block))
        watch_later_block[s][int'(data[239:224])] = int'(block);
      if (q == flush_queue)
        flush_owed[8 * block + (offset - HEADER_BYTES) / SLOT_BYTES / 8] = 1'b1;
    end
    if (len == 0 && offset < HEADER_BYTES)
      flush_owed.delete(8 * block + offset / 32);
  endtask

  task automatic wait_queue_writes(int s, int q, int count, int limit);
    int waited;
    waited = 0;
    while (queue_writes[s][q] < count && waited < limit) begin
      tick(1);
      waited++;
    end
    if (queue_writes[s][q] < count)
      fail($sformatf("slice %0d queue %0d wrote %0d segments in %0d cycles, %0d needed", s, q,
                     queue_writes[s][q], limit, count));
  endtask

  // ==========================================================================
  // Clamp timing
  // ==========================================================================

  // The clamps close from the isolation register and the synchronized power
  // good, so the region's AXI4 outputs can change only at a rising edge of
  // core_clk, even when evt_pwr_good falls between edges.
  bit clamp_fault_seen;

  function automatic bit at_rising_edge();
    real since;
    since = $realtime - period_ns / 2.0;
    since = since - period_ns * $floor(since / period_ns);
    return since < 0.001 || period_ns - since < 0.001;
  endfunction

  always @(m_axi_awvalid or m_axi_wvalid or m_axi_wlast or m_axi_bready or m_axi_arvalid or m_axi_rready) begin
    if (cycle > 4 && !finished && !clamp_fault_seen && !at_rising_edge()) begin
      clamp_fault_seen = 1'b1;
      fail($sformatf("AXI4 outputs of the region changed between core_clk edges (awvalid %b wvalid %b bready %b arvalid %b rready %b, evt_pwr_good %b)",
                     m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, evt_pwr_good));
    end
  end

  // An unannounced drop a quarter period after an edge.
  task automatic rail_down_between_edges();
    if (m_axi_bready !== 1'b1)
      fail("m_axi_bready low before the drop between edges, so the clamp timing is not exercised");
    trace("P rail_off unannounced");
    #(period_ns / 4.0);
    evt_pwr_good = 1'b0;
  endtask

  // ==========================================================================
  // Announced drop and return
  // ==========================================================================

  task automatic wait_status(int mask, string what);
    logic [31:0] status;
    int          tries;
    tries  = 0;
    status = '0;
    while ((status & 32'(mask)) != 32'(mask) && tries < 100) begin
      reg_read(REG_STATUS, status);
      tick(10);
      tries++;
    end
    if ((status & 32'(mask)) != 32'(mask))
      fail($sformatf("STATUS %h, never %0s", status, what));
  endtask

  task automatic isolate_and_drop();
    trace("P iso_on");
    iso_requested = 1'b1;
    reg_write(REG_CTRL, 32'h3);
    wait_status(32'h6, "isolated and idle after EVT_ISO");
    rail_down("announced");
  endtask

  task automatic rail_back();
    rail_up();
    wait_status(32'h1, "power good after the rail returned");
    reg_write(REG_CTRL, 32'h2);
    iso_requested = 1'b0;
    trace("P iso_off");
    wait_free_list();
  endtask

  task automatic slice_count(int s, logic [7:0] offset, output int value);
    logic [31:0] data;
    reg_read(slice_reg(s, offset), data);
    value = int'(data);
  endtask

  // ==========================================================================
  // Stale blocks: flush at isolation, split packet, cut packet
  // ==========================================================================

  // Slice 0 queue 16 holds a 16-beat and a 64-beat packet, and its ring
  // mark evicts the start of the 64-beat packet. Slice 1 queue 6 holds one
  // 64-beat packet with middle segments evicted. Queue QUEUES-1 of slices 2
  // and 3 holds nine one-segment packets with three of them in a block, and
  // slice 3's is the last header row that the isolation sweep visits.
  task automatic stale_block_cases();
    int rail_before;
    int rail_after;
    int enq_before;
    int enq_after;
    int admit_before;
    int admit_after;
    int free_segs;
    int writes_before;
    int waited;

    for (int s = 0; s < SLICES; s++)
      deq_mode[s] = DEQ_DIRECTED;
    flush_owed.delete();
    flush_queue = QUEUES - 1;
    send(0, 16, 0, 16);
    send(0, 16, 0, 64);
    send(1, 6, 0, 64);
    for (int s = 2; s < SLICES; s++)
      for (int k = 0; k < 9; k++)
        send(s, QUEUES - 1, 3, 8);
    wait_enqueue_idle(1000);
    wait_queue_writes(0, 16, 1, 2000);
    wait_queue_writes(1, 6, 1, 2000);
    wait_queue_writes(2, QUEUES - 1, 1, 2000);
    wait_queue_writes(3, QUEUES - 1, 1, 2000);
    wait_writes_settled(100, 2000);
    if (flush_owed.size() == 0)
      fail("no header beat of queue QUEUES-1 open at the isolation request");

    // Every header beat owed must be written before STATUS shows idle.
    isolate_and_drop();
    foreach (flush_owed[key])
      fail($sformatf("STATUS isolated and idle with header beat %0d of block %0d not written after its segments",
                     key % 8, key / 8));
    flush_queue = -1;
    tick(20);

    // The request meets the stale block after two on-chip segments and is
    // cut. The cut packet's block and its on-chip rest must be freed.
    slice_count(1, SREG_RAIL_DROPS, rail_before);
    deq_list[1].push_back(6);
    tick(300);
    rail_back();
    slice_count(1, SREG_RAIL_DROPS, rail_after);
    if (rail_after != rail_before + 1)
      fail($sformatf("slice 1 RAIL_DROPS rose by %0d for one packet cut at a stale block", rail_after - rail_before));
    slice_count(1, SREG_FREE_SEGS, free_segs);
    if (free_segs != SEGMENTS)
      fail($sformatf("slice 1 FREE_SEGS %0d after the only packet was cut at a stale block, expected %0d",
                     free_segs, SEGMENTS));
    slice_count(1, SREG_ENQ_PKTS, enq_before);
    slice_count(1, SREG_ADMIT_DROPS, admit_before);
    for (int k = 0; k < 8; k++)
      send(1, 6, 0, 8);
    wait_enqueue_idle(400);
    tick(20);
    slice_count(1, SREG_ENQ_PKTS, enq_after);
    slice_count(1, SREG_ADMIT_DROPS, admit_after);
    if (enq_after != enq_before + 8 || admit_after != admit_before)
      fail($sformatf("slice 1 admitted %0d and refused %0d of eight packets to the queue emptied by the cut",
                     enq_after - enq_before, admit_after - admit_before));

    // The rest of the 64-beat packet may be evicted behind the stale block
    // only into a new block. The packet is then dropped whole at the stale
    // block, and none of its beats may leave.
    writes_before = queue_writes[0][16];
    set_low_water(0, 127);
    waited = 0;
    while (queue_writes[0][16] == writes_before && waited < 600) begin
      tick(1);
      waited++;
    end
    tick(100);
    set_low_water(0, 16);
    slice_count(0, SREG_RAIL_DROPS, rail_before);
    deq_list[0].push_back(16);
    deq_list[0].push_back(16);
    tick(600);
    slice_count(0, SREG_RAIL_DROPS, rail_after);
    if (rail_after != rail_before + 1)
      fail($sformatf("slice 0 RAIL_DROPS rose by %0d for the packet that starts in a stale block",
                     rail_after - rail_before));
    if (deq_nonempty[0][16] !== 1'b0)
      fail("slice 0 queue 16 still nonempty after its packet in a stale block was dropped");
    drain(6000);
  endtask

  // ==========================================================================
  // Header beat writes answered SLVERR
  // ==========================================================================

  // Queue q of every slice is evicted while every header beat write is
  // answered SLVERR and left unwritten, and the queue is then requested
  // until empty. Each packet must leave whole and right, or be dropped and
  // counted in RAIL_DROPS.
  task automatic failed_header_case(int q);
    int dropped_before [SLICES];
    int cut_before     [SLICES];
    int rail_before    [SLICES];
    int rail_after;
    int rail_rise;

    for (int s = 0; s < SLICES; s++) begin
      dropped_before[s] = dropped[s];
      cut_before[s]     = cut_pkts[s];
      slice_count(s, SREG_RAIL_DROPS, rail_before[s]);
      deq_mode[s] = DEQ_DIRECTED;
    end
    header_slverr = 1'b1;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++)
        send(s, q, 0, 32, k == 0 ? 0 : 250);
    wait_enqueue_idle(2000);
    for (int s = 0; s < SLICES; s++)
      wait_queue_writes(s, q, 8, 2000);
    wait_writes_settled(100, 2000);
    drain(6000);
    header_slverr = 1'b0;
    if (header_slverr_count == 0)
      fail("no header beat write was answered SLVERR");

    for (int s = 0; s < SLICES; s++) begin
      while (pend[s][q].size() > 0)
        judge_drop(s, q, pend[s][q].pop_front());
      // A packet cut by the abort counts in RAIL_DROPS as well, as at the rail.
      slice_count(s, SREG_RAIL_DROPS, rail_after);
      rail_rise = rail_after - rail_before[s];
      if (rail_rise < dropped[s] - dropped_before[s] ||
          rail_rise > dropped[s] - dropped_before[s] + cut_pkts[s] - cut_before[s])
        fail($sformatf("slice %0d RAIL_DROPS rose by %0d, bench saw %0d packets dropped and %0d cut after failed header writes",
                       s, rail_rise, dropped[s] - dropped_before[s], cut_pkts[s] - cut_before[s]));
    end
  endtask

  // ==========================================================================
  // Rest of a packet behind a failed block
  // ==========================================================================

  // Queue q of every slice takes a 16-beat packet, which stays on chip at
  // the head, then eight 64-beat packets and an 8-beat one. The 64-beat
  // packets are paced so that eviction keeps up, and block A takes the
  // first seven and half of the eighth, which goes on in the next block.
  // Every header write of A is answered SLVERR, and the answer waits until
  // the next B response is due, so that one B waits while the mark is set.
  // The requests then drop the eight packets at A, the rest of the eighth
  // in the next block and on chip must not be sent, and the head and the
  // 8-beat packet leave whole.
  task automatic discard_rest_case(int q);
    int          first_id       [SLICES];
    int          failed_block   [SLICES];
    int          rail_before    [SLICES];
    int          dropped_before [SLICES];
    int          cut_before     [SLICES];
    int          sent_before    [SLICES];
    int          writes_before  [SLICES];
    int          answers_before [SLICES];
    int          queue_before   [SLICES];
    int          split_id;
    int          evicted;
    int          abandoned;
    int          value;
    int          waited;
    int          held_before;
    int          errors_before;
    int          region_before;
    logic [31:0] global_before  [3];
    logic [31:0] global_after   [3];
    bit          waiting;

    // counts before the case
    watch_queue = q;
    for (int s = 0; s < SLICES; s++) begin
      watch_first_block[s].delete();
      watch_later_block[s].delete();
      deq_mode[s]       = DEQ_DIRECTED;
      first_id[s]       = next_id[s][q];
      failed_block[s]   = -1;
      dropped_before[s] = dropped[s];
      cut_before[s]     = cut_pkts[s];
      sent_before[s]    = delivered[s];
      writes_before[s]  = seg_writes[s];
      queue_before[s]   = queue_writes[s][q];
      slice_count(s, SREG_RAIL_DROPS, rail_before[s]);
      slice_count(s, SREG_EVICTED, evicted);
      slice_count(s, SREG_ABANDONED, abandoned);
      answers_before[s] = evicted + abandoned;
    end
    reg_read(REG_EVT_EVICTED, global_before[0]);
    reg_read(REG_EVT_ABANDONED, global_before[1]);
    reg_read(REG_EVT_AXI_ERR, global_before[2]);
    header_slverr_wait = 40;
    held_before        = b_held_at_mark;
    errors_before      = axi_errors;
    region_before      = region_writes;

    // Each 64-beat packet starts once at most three segments of the one
    // before are left on chip, so the ring stays under the admission limit.
    for (int k = 0; k < 9; k++) begin
      waited = 0;
      do begin
        waiting = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          if (queue_writes[s][q] - queue_before[s] < 8 * k - 3)
            waiting = 1'b1;
          if (failed_block[s] < 0 && watch_first_block[s].exists(first_id[s] + 1)) begin
            failed_block[s] = watch_first_block[s][first_id[s] + 1];
            header_slverr_blocks[failed_block[s]] = 1'b1;
          end
        end
        if (waiting) begin
          tick(1);
          waited++;
        end
      end while (waiting && waited < 1000);
      if (waiting)
        fail($sformatf("queue %0d evicted too slowly to fill a block, stopped before packet %0d", q, k));
      for (int s = 0; s < SLICES; s++) begin
        if (k == 0)
          send(s, q, 0, 16);
        send(s, q, 0, k == 8 ? 8 : 64);
      end
    end
    wait_enqueue_idle(200);

    // The eighth 64-beat packet must start in A and go on in a later block.
    split_id = 8;
    waited   = 0;
    do begin
      tick(1);
      waited++;
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (!watch_later_block[s].exists(first_id[s] + split_id))
          waiting = 1'b1;
    end while (waiting && waited < 600);
    for (int s = 0; s < SLICES; s++)
      if (failed_block[s] < 0 || watch_first_block[s].exists(first_id[s]) ||
          !watch_first_block[s].exists(first_id[s] + split_id) ||
          watch_first_block[s][first_id[s] + split_id] != failed_block[s] ||
          !watch_later_block[s].exists(first_id[s] + split_id))
        fail($sformatf("slice %0d queue %0d packet %0d does not start in block %0d and go on in a later block",
                       s, q, first_id[s] + split_id, failed_block[s]));
    if (b_held_at_mark == held_before)
      fail("no B response waited on m_axi_bready after a failed header write");

    // every packet requested once
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 10; k++)
        deq_list[s].push_back(q);
    waited = 0;
    do begin
      tick(1);
      waited++;
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (delivered[s] < sent_before[s] + 2 || deq_list[s].size() > 0 || credits[s] != CREDITS || eg_in[s])
          waiting = 1'b1;
    end while (waiting && waited < 3000);
    tick(100);

    for (int s = 0; s < SLICES; s++) begin
      if (delivered[s] != sent_before[s] + 2 || dropped[s] != dropped_before[s] + 8 ||
          cut_pkts[s] != cut_before[s])
        fail($sformatf("slice %0d queue %0d sent %0d, dropped %0d and cut %0d packets, expected 2, 8 and 0", s, q,
                       delivered[s] - sent_before[s], dropped[s] - dropped_before[s], cut_pkts[s] - cut_before[s]));
      slice_count(s, SREG_RAIL_DROPS, value);
      if (value != rail_before[s] + 8)
        fail($sformatf("slice %0d RAIL_DROPS rose by %0d for eight packets dropped at a failed block", s,
                       value - rail_before[s]));
      slice_count(s, SREG_FREE_SEGS, value);
      if (value != SEGMENTS)
        fail($sformatf("slice %0d FREE_SEGS %0d with queue %0d empty, expected %0d", s, value, q, SEGMENTS));
      if (deq_nonempty[s][q] !== 1'b0)
        fail($sformatf("slice %0d queue %0d still nonempty after its packets were dropped and sent", s, q));
      slice_count(s, SREG_EVICTED, evicted);
      slice_count(s, SREG_ABANDONED, abandoned);
      if (evicted + abandoned - answers_before[s] != seg_writes[s] - writes_before[s])
        fail($sformatf("slice %0d answered %0d evictions for %0d segment writes", s,
                       evicted + abandoned - answers_before[s], seg_writes[s] - writes_before[s]));
    end

    // B responses taken while marks were set, each counted once
    reg_read(REG_EVT_EVICTED, global_after[0]);
    reg_read(REG_EVT_ABANDONED, global_after[1]);
    reg_read(REG_EVT_AXI_ERR, global_after[2]);
    if (int'(global_after[0] + global_after[1] - global_before[0] - global_before[1]) != region_writes - region_before)
      fail($sformatf("EVT_EVICTED and EVT_ABANDONED rose by %0d for %0d segment writes",
                     global_after[0] + global_after[1] - global_before[0] - global_before[1],
                     region_writes - region_before));
    if (int'(global_after[2] - global_before[2]) != axi_errors - errors_before)
      fail($sformatf("EVT_AXI_ERR rose by %0d for %0d responses other than OKAY", global_after[2] - global_before[2],
                     axi_errors - errors_before));
    $display("INFO m_axi_bready low for at most %0d cycles in a row, %0d B responses held at a failed header mark",
             bready_low_max, b_held_at_mark);
    watch_queue        = -1;
    header_slverr_wait = 0;
    header_slverr_blocks.delete();
  endtask

  // ==========================================================================
  // Header reads answered SLVERR
  // ==========================================================================

  // Queue q of every slice takes short packets with idle gaps and no
  // request, so they are evicted to blocks, and is then requested until
  // empty while every second header read is answered SLVERR with the header
  // inverted. With early set every header read fails instead, on one beat
  // ahead of an OKAY last beat. No packet may be framed from that data, no
  // segment of a failed block may be read, and every packet that is not
  // sent must count in RAIL_DROPS, as at a failed header write.
  task automatic failed_header_read_case(int q, int packets, bit early);
    int dropped_before [SLICES];
    int cut_before     [SLICES];
    int rail_before    [SLICES];
    int writes_before  [SLICES];
    int cells          [SLICES];
    int on_chip        [SLICES];
    int length;
    int rail_after;
    int rail_rise;
    int lost;
    int waited;
    bit waiting;
    bit evicted;

    lost = 0;
    for (int s = 0; s < SLICES; s++) begin
      dropped_before[s] = dropped[s];
      cut_before[s]     = cut_pkts[s];
      writes_before[s]  = queue_writes[s][q];
      cells[s]          = 0;
      slice_count(s, SREG_RAIL_DROPS, rail_before[s]);
      deq_mode[s] = DEQ_DIRECTED;
      deq_list[s].delete();
    end

    // A packet of up to 20 beats adds up to three descriptors, and eviction
    // starts only at eight before the first block. Each packet therefore
    // waits until its queue holds at most 7 on-chip segments, or 6 once a
    // segment is written out and a block descriptor shares the ring, so that
    // the ring keeps the 8 free places that admission asks for.
    for (int k = 0; k < packets; k++) begin
      waited = 0;
      do begin
        waiting = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          on_chip[s] = (cells[s] + 1) / 2 - (queue_writes[s][q] - writes_before[s]);
          if (on_chip[s] > (queue_writes[s][q] == writes_before[s] ? 7 : 6))
            waiting = 1'b1;
        end
        if (waiting) begin
          tick(1);
          waited++;
        end
      end while (waiting && waited < 1000);
      if (waiting)
        fail($sformatf("queue %0d not evicted within 1000 cycles, stopped before packet %0d", q, k));
      for (int s = 0; s < SLICES; s++) begin
        length = 1 + rnd(20);
        cells[s] += (length + 3) / 4;
        send(s, q, 0, length, 20 + rnd(21));
      end
      wait_enqueue_idle(200);
    end
    wait_writes_settled(100, 2000);
    for (int s = 0; s < SLICES; s++) begin
      evicted = 1'b0;
      foreach (pend[s][q][i])
        if (pend[s][q][i].external)
          evicted = 1'b1;
      if (!evicted)
        fail($sformatf("slice %0d queue %0d was not evicted before its header reads", s, q));
    end

    // requests until empty
    header_read_slverr       = 1'b1;
    header_read_slverr_early = early;
    header_reads             = 0;
    header_read_slverr_count = 0;
    header_read_slverr_slices = '0;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < packets; k++)
        deq_list[s].push_back(q);
    waited = 0;
    do begin
      tick(1);
      waited++;
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (deq_list[s].size() > 0 || credits[s] != CREDITS || eg_in[s])
          waiting = 1'b1;
    end while (waiting && waited < 200 * packets);
    drain(4000);
    header_read_slverr       = 1'b0;
    header_read_slverr_early = 1'b0;
    if (header_read_slverr_count == 0)
      fail("no header read was answered SLVERR");
    if (early && header_read_slverr_slices != '1)
      fail($sformatf("header reads failed ahead of the last beat only in slices %b", header_read_slverr_slices));

    for (int s = 0; s < SLICES; s++) begin
      while (pend[s][q].size() > 0)
        judge_drop(s, q, pend[s][q].pop_front());
      slice_count(s, SREG_RAIL_DROPS, rail_after);
      rail_rise = rail_after - rail_before[s];
      lost += dropped[s] - dropped_before[s] + cut_pkts[s] - cut_before[s];
      if (rail_rise < dropped[s] - dropped_before[s] ||
          rail_rise > dropped[s] - dropped_before[s] + cut_pkts[s] - cut_before[s])
        fail($sformatf("slice %0d RAIL_DROPS rose by %0d, bench saw %0d packets dropped and %0d cut after failed header reads",
                       s, rail_rise, dropped[s] - dropped_before[s], cut_pkts[s] - cut_before[s]));
    end
    $display("INFO %0d of %0d header reads answered SLVERR, %0d packets dropped or cut", header_read_slverr_count,
             header_reads, lost);
    if (lost == 0)
      fail($sformatf("%0d header reads answered SLVERR, and no packet was dropped or cut", header_read_slverr_count));
  endtask

  // ==========================================================================
  // B and R responses other than OKAY
  // ==========================================================================

  // Queue 2 of every slice is evicted, and is then restored with every
  // segment read answered SLVERR while the segment writes of queue 3 are
  // answered SLVERR. Queue 2 takes a segment every 58 cycles, within the
  // eviction rate of one slice against this memory's 12-cycle write
  // response, so none of its packets is refused while its head stands
  // still. Two 32-beat packets hold queue 3 at its ring mark, so its
  // abandoned eviction is ordered again and again without a packet being
  // refused. EVT_AXI_ERR counts every such response once, also a B
  // and an R taken at one edge.
  task automatic axi_error_case();
    logic [31:0] count;

    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      for (int k = 0; k < 6; k++)
        send(s, 2, 0, 32, k == 0 ? 0 : 200);
    end
    wait_enqueue_idle(2000);
    for (int s = 0; s < SLICES; s++)
      wait_queue_writes(s, 2, 6, 2000);
    wait_writes_settled(100, 2000);

    read_slverr_queue  = 2;
    write_slverr_queue = 3;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 2; k++)
        send(s, 3, 0, 32);
    wait_enqueue_idle(2000);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++)
        deq_list[s].push_back(2);
    tick(1500);
    read_slverr_queue  = -1;
    write_slverr_queue = -1;
    drain(6000);

    if (axi_errors_together == 0)
      fail("no edge took a B and an R response other than OKAY together");
    reg_read(REG_EVT_AXI_ERR, count);
    if (count != 32'(axi_errors))
      fail($sformatf("EVT_AXI_ERR %0d after %0d B and R responses other than OKAY, %0d edges with both",
                     count, axi_errors, axi_errors_together));
  endtask
