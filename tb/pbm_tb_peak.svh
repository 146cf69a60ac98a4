// ----------------------------------------------------------------------------
// pbm_tb_peak.svh  Peak-power window at the end of the workload
// ----------------------------------------------------------------------------

  // queue roles in every slice
  localparam int PEAK_RESTORE_QUEUE = 0;
  localparam int PEAK_EVICT_QUEUES  = 2;
  localparam int PEAK_ONCHIP_QUEUES = 18;

  localparam int PEAK_BEATS         = 64;
  localparam int PEAK_SEGMENTS      = PEAK_BEATS / 8;
  localparam int PEAK_ONCHIP_BEATS  = 56;

  // The restore queue keeps its first two segments on chip and its ring
  // holds seven descriptors at most between packets, so with one block open
  // the next packet is admitted once no more than six segments are left
  // unwritten.
  localparam int PEAK_ONCHIP_LEFT   = 6;

  // Requests waiting in a slice are capped, so that the next holder of the
  // restore turn starts its restores within about two on-chip packets.
  localparam int PEAK_WAITING         = 2;
  localparam int PEAK_RESTORE_WAITING = 3;

  // Restores started within a few hundred cycles of the fill run at about
  // half rate, so the first turn waits this long.
  localparam int PEAK_WARM_CYCLES     = 600;

  int     peak_restore_packets;
  int     peak_turn_packets;
  int     peak_turn     [SLICES];
  int     peak_asked    [SLICES];
  longint peak_asked_at [SLICES];

  function automatic int peak_evict_queue(int k);
    return 4 * (k + 1);
  endfunction

  // queues 1 to 23 without the multiples of 4
  function automatic int peak_onchip_queue(int k);
    return 1 + k + k / 3;
  endfunction

  // Fill the restore queue of every slice while it is paused, one packet
  // at a time, so that its ring-mark orders write all but its head and tail
  // to one block. Each evict queue then takes one packet, which puts it at
  // its ring mark when the window traffic starts.
  task automatic peak_fill(int limit);
    int base [SLICES];
    int sent [SLICES];
    int waited;
    bit busy;

    for (int s = 0; s < SLICES; s++) begin
      base[s]     = seg_writes[s];
      sent[s]     = 0;
      deq_mask[s] = '0;
      deq_mode[s] = DEQ_AUTO;
    end

    waited = 0;
    busy   = 1'b1;
    while (busy && waited < limit) begin
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (sent[s] < peak_restore_packets) begin
          busy = 1'b1;
          if (!gen_busy[s] && enq_jobs[s].size() == 0 &&
              PEAK_SEGMENTS * sent[s] - (seg_writes[s] - base[s]) <= PEAK_ONCHIP_LEFT) begin
            send(s, PEAK_RESTORE_QUEUE, 0, PEAK_BEATS);
            sent[s]++;
          end
        end
      end
      tick(1);
      waited++;
    end
    if (busy)
      fail($sformatf("peak: restore queues not filled in %0d cycles", limit));

    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < PEAK_EVICT_QUEUES; k++)
        send(s, peak_evict_queue(k), 0, PEAK_BEATS);
    wait_enqueue_idle(1000);
  endtask

  // Every slice takes one beat per cycle, three packets to the on-chip queues
  // in turn and one to an evict queue. On-chip packets are 56 beats, seven
  // descriptors, so that a queue holding one of them unrequested stays below
  // its ring mark and is not evicted.
  task automatic peak_keep_enqueue(int s);
    while (enq_jobs[s].size() < 4) begin
      int slot;
      int onchip;
      slot   = peak_turn[s] % 4;
      onchip = (3 * (peak_turn[s] / 4) + slot) % PEAK_ONCHIP_QUEUES;
      if (slot < 3)
        send(s, peak_onchip_queue(onchip), 1 + onchip % 3, PEAK_ONCHIP_BEATS);
      else
        send(s, peak_evict_queue((peak_turn[s] / 4) % PEAK_EVICT_QUEUES), 0, PEAK_BEATS);
      peak_turn[s]++;
    end
  endtask

  // The slice holding the restore turn requests only the restore queue, up to
  // its turn's packets from base on, and the others request only their
  // on-chip queues. With no holder (-1) every slice requests the restore
  // queue once.
  task automatic peak_requests(int holder, int base);
    for (int s = 0; s < SLICES; s++) begin
      bit restoring;
      if (last_req[s][PEAK_RESTORE_QUEUE] != peak_asked_at[s]) begin
        peak_asked_at[s] = last_req[s][PEAK_RESTORE_QUEUE];
        peak_asked[s]++;
      end
      restoring = holder < 0 ? peak_asked[s] == 0 : s == holder && peak_asked[s] - base < peak_turn_packets;
      restoring = restoring && unrequested(s, PEAK_RESTORE_QUEUE) > 0;
      deq_mask[s] = '0;
      if (restoring && req_fifo[s].size() < PEAK_RESTORE_WAITING)
        deq_mask[s][PEAK_RESTORE_QUEUE] = 1'b1;
      if (!restoring && req_fifo[s].size() < PEAK_WAITING)
        for (int k = 0; k < PEAK_ONCHIP_QUEUES; k++)
          deq_mask[s][peak_onchip_queue(k)] = 1'b1;
    end
  endtask

  function automatic int peak_restores_waiting(int s);
    int n;
    n = 0;
    foreach (req_fifo[s][i])
      if (req_fifo[s][i].q == PEAK_RESTORE_QUEUE)
        n++;
    return n;
  endfunction

  function automatic bit peak_first_restored();
    for (int s = 0; s < SLICES; s++)
      if (pend[s][PEAK_RESTORE_QUEUE].size() > peak_restore_packets - 1 ||
          (eg_in[s] && eg_q[s] == PEAK_RESTORE_QUEUE))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic peak_phase();
    real    enq_rate;
    real    deq_rate;
    real    enq_min;
    real    deq_min;
    real    from_ns;
    real    to_ns;
    longint start;
    int     waited;
    int     holder;
    int     base;

    peak_restore_packets = 8;
    peak_turn_packets    = 6;
    void'($value$plusargs("peak_restore_packets=%d", peak_restore_packets));
    void'($value$plusargs("peak_turn_packets=%d", peak_turn_packets));
    start           = cycle;
    watchdog_cycles = int'(cycle) + 20000;
    trace("P peak_fill");
    peak_fill(6000);
    $display("INFO peak fill %0d cycles", cycle - start);

    // warm-up, every slice restoring its first packet together
    for (int s = 0; s < SLICES; s++) begin
      peak_turn[s]     = 0;
      peak_asked[s]    = 0;
      peak_asked_at[s] = last_req[s][PEAK_RESTORE_QUEUE];
      deq_mode[s]      = DEQ_AUTO;
      peak_keep_enqueue(s);
    end
    waited = 0;
    while ((!peak_first_restored() || waited < PEAK_WARM_CYCLES) && waited < 2000) begin
      for (int s = 0; s < SLICES; s++)
        peak_keep_enqueue(s);
      peak_requests(-1, 0);
      tick(1);
      waited++;
    end
    if (!peak_first_restored())
      fail("peak: first restore packets not sent in 2000 cycles");
    $display("INFO peak warm-up %0d cycles", waited);

    // One restore turn per slice. The window opens with the first beat of
    // slice 0's turn and closes with the last beat of slice 3's.
    holder = 0;
    base   = peak_asked[0];
    waited = 0;
    while (!(window_on && holder == SLICES && !(eg_in[SLICES - 1] && eg_q[SLICES - 1] == PEAK_RESTORE_QUEUE)) &&
           waited < 4000) begin
      for (int s = 0; s < SLICES; s++)
        peak_keep_enqueue(s);
      peak_requests(holder, base);

      // The turn passes once the holder has asked its packets and none of
      // them is still waiting, so that two turns overlap by one packet.
      if (holder < SLICES &&
          (peak_asked[holder] - base >= peak_turn_packets || unrequested(holder, PEAK_RESTORE_QUEUE) == 0) &&
          peak_restores_waiting(holder) == 0) begin
        holder++;
        if (holder < SLICES)
          base = peak_asked[holder];
      end

      if (!window_on && eg_in[0] && eg_q[0] == PEAK_RESTORE_QUEUE) begin
        window_cycles   = 0;
        window_w        = 0;
        window_w_ready  = 0;
        window_restored = 0;
        for (int s = 0; s < SLICES; s++) begin
          window_enq[s] = 0;
          window_egr[s] = 0;
        end
        from_ns   = $realtime;
        window_on = 1'b1;
        trace("P peak_on");
      end
      tick(1);
      waited++;
    end
    if (waited >= 4000)
      fail("peak: restore turns not done in 4000 cycles");
    window_on = 1'b0;
    to_ns     = $realtime;
    trace("P peak_off");

    for (int s = 0; s < SLICES; s++)
      enq_jobs[s].delete();
    wait_enqueue_idle(200);
    drain(12000);

    // figures of the window alone
    enq_min = 100.0;
    deq_min = 100.0;
    for (int s = 0; s < SLICES; s++) begin
      enq_rate = 100.0 * real'(window_enq[s]) / real'(window_cycles);
      deq_rate = 100.0 * real'(window_egr[s]) / real'(window_cycles);
      $display("INFO peak slice %0d enqueue %0.1f%% dequeue %0.1f%%", s, enq_rate, deq_rate);
      if (enq_rate < enq_min)
        enq_min = enq_rate;
      if (deq_rate < deq_min)
        deq_min = deq_rate;
    end
    $display("FIGURE peak_from_ns %0.3f", from_ns);
    $display("FIGURE peak_to_ns %0.3f", to_ns);
    $display("FIGURE peak_enq_rate_pct %0.1f", enq_min);
    $display("FIGURE peak_deq_rate_pct %0.1f", deq_min);
    $display("FIGURE peak_evict_rate_pct %0.1f", window_w_ready == 0 ? 0.0 : 100.0 * real'(window_w) / real'(window_w_ready));
    $display("FIGURE peak_restore_rate_pct %0.1f", 100.0 * real'(window_restored) / real'(window_cycles));
    $display("INFO peak window %0d cycles, %0d W beats, %0d restored beats, phase %0d cycles", window_cycles,
             window_w, window_restored, cycle - start);
    if (window_w == 0)
      fail("peak: eviction did not stream in the window");
    if (window_restored == 0)
      fail("peak: restore did not stream in the window");
  endtask
