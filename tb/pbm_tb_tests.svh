// ----------------------------------------------------------------------------
// pbm_tb_tests.svh  Test sequences of the top-level testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // plans of a victim round
  localparam int PLAN_ROUND   = 0;
  localparam int PLAN_PAIR    = 1;
  localparam int PLAN_EVICTED = 2;

  // Each slice grants its eight credits itself, one per cycle, once it
  // leaves reset.
  task automatic wait_credits(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (credits[0] + credits[1] + credits[2] + credits[3] < SLICES * CREDITS)) begin
      tick(1);
      waited++;
    end
    for (int s = 0; s < SLICES; s++)
      if (credits[s] != CREDITS)
        fail($sformatf("slice %0d granted %0d of %0d credits in %0d cycles after core reset", s, credits[s],
                       CREDITS, limit));
  endtask

  task automatic start_up(bit region_on);
    evt_pwr_good = region_on;
    hold_resets(24);
    core_rst_n <= 1'b1;
    cfg_rst_n  <= 1'b1;
    wait_credits(24);
    tick(16);
    if (region_on)
      wait_free_list();
    else
      trace("P rail_off");
  endtask

  task automatic set_base(logic [39:0] base);
    reg_write(REG_EVT_BASE_LO, {base[31:14], 14'h0});
    reg_write(REG_EVT_BASE_HI, {24'h0, base[39:32]});
    evt_base = longint'({base[39:14], 14'h0});
  endtask

  task automatic pause_queue(int s, int q);
    deq_mask[s][q] = 1'b0;
  endtask

  task automatic keep_enqueue(int s, int depth, int q_low, int q_high, int len_low, int len_high);
    while (enq_jobs[s].size() < depth) begin
      int q;
      q = q_low + rnd(q_high - q_low + 1);
      send(s, q, q % 4, len_low + rnd(len_high - len_low + 1));
    end
  endtask

  task automatic wait_writes(int s, int count, int limit);
    int waited;
    waited = 0;
    while (seg_writes[s] < count && waited < limit) begin
      tick(1);
      waited++;
    end
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic rail_down(string how);
    trace($sformatf("P rail_off %s", how));
    evt_pwr_good <= 1'b0;
  endtask

  task automatic rail_up();
    trace("P rail_on");
    evt_pwr_good <= 1'b1;
  endtask

  // ==========================================================================
  // workload: every slice at full rate both ways, eviction and restore
  // ==========================================================================

  task automatic test_workload();
    real beat_rate;
    real enq_rate;
    real deq_rate;
    int  steady;
    watchdog_cycles = 40000;
    drop_policy     = DROP_ANY;
    exp_tail_drops  = -1;
    exp_admit_drops = -1;
    req_spacing     = 6;
    axi_latency     = 12;
    axi_stall_pct   = 3;
    start_up(1'b1);
    set_base(40'h12_3400_0000);

    // queue 0 of every slice fills while paused, so eviction starts
    for (int s = 0; s < SLICES; s++) begin
      deq_mask[s] = '1;
      pause_queue(s, 0);
      deq_mode[s] = DEQ_AUTO;
      repeat (20)
        send(s, 0, 0, 64);
    end
    tick(1000);

    // Steady traffic on all queues, queue 0 requested again. Packets are 2
    // to 64 beats (64 to 2048 bytes), so eight credits cover the request
    // round trip.
    for (int s = 0; s < SLICES; s++)
      deq_mask[s] = '1;
    steady = 17000;
    for (int t = 0; t < steady; t += 50) begin
      for (int s = 0; s < SLICES; s++)
        keep_enqueue(s, 16, 0, QUEUES - 1, 2, 64);
      if (t == 1000)
        window_on = 1'b1;
      tick(50);
    end
    window_on = 1'b0;
    for (int s = 0; s < SLICES; s++)
      enq_jobs[s].delete();
    wait_enqueue_idle(200);
    drain(12000);

    beat_rate = 100.0;
    for (int s = 0; s < SLICES; s++) begin
      enq_rate = 100.0 * real'(window_enq[s]) / real'(window_cycles);
      deq_rate = 100.0 * real'(window_egr[s]) / real'(window_cycles);
      $display("INFO slice %0d enqueue %0.1f%% dequeue %0.1f%%", s, enq_rate, deq_rate);
      if (enq_rate < beat_rate)
        beat_rate = enq_rate;
      if (deq_rate < beat_rate)
        beat_rate = deq_rate;
    end
    $display("FIGURE beat_rate_pct %0.1f", beat_rate);
    $display("FIGURE evict_rate_pct %0.1f", window_w_ready == 0 ? 0.0 : 100.0 * real'(window_w) / real'(window_w_ready));
    $display("FIGURE restore_rate_pct %0.1f", 100.0 * real'(window_restored) / real'(window_cycles));
    $display("INFO window %0d cycles, %0d W beats, %0d restored beats", window_cycles, window_w, window_restored);
    if (window_w == 0)
      fail("eviction did not stream in the measured window");
    if (window_restored == 0)
      fail("restore did not stream in the measured window");

    // The peak window follows the figures above, so it leaves them as they are.
    peak_phase();
  endtask

  // ==========================================================================
  // latency: request to first beat for idle on-chip heads, and registers
  // ==========================================================================

  // Walking ones and zeros, then byte writes that must keep the other bytes.
  task automatic register_patterns();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] pattern;
    for (int index = 14; index < 32; index++) begin
      pattern = 32'h1 << index;
      reg_write(REG_EVT_BASE_LO, pattern);
      expect_reg(REG_EVT_BASE_LO, pattern, "EVT_BASE_LO walking one");
      reg_write(REG_EVT_BASE_LO, ~pattern);
      expect_reg(REG_EVT_BASE_LO, ~pattern & 32'hFFFF_C000, "EVT_BASE_LO walking zero");
    end
    for (int index = 0; index < 8; index++) begin
      pattern = 32'h1 << index;
      reg_write(REG_EVT_BASE_HI, pattern);
      expect_reg(REG_EVT_BASE_HI, pattern, "EVT_BASE_HI walking one");
      reg_write(REG_EVT_BASE_HI, ~pattern);
      expect_reg(REG_EVT_BASE_HI, ~pattern & 32'h0000_00FF, "EVT_BASE_HI walking zero");
    end

    // byte strobes
    reg_write(REG_EVT_BASE_LO, 32'hFFFF_FFFF);
    for (int lane = 0; lane < 4; lane++) begin
      reg_access(1'b1, REG_EVT_BASE_LO, 32'h0, 4'(1 << lane), data, resp);
      pattern = 32'hFFFF_C000 & ~(32'hFF << (8 * lane));
      expect_reg(REG_EVT_BASE_LO, pattern, $sformatf("EVT_BASE_LO after clearing byte %0d", lane));
      reg_write(REG_EVT_BASE_LO, 32'hFFFF_FFFF);
    end
    reg_write(REG_EVT_BASE_HI, 32'h0000_00FF);
    reg_access(1'b1, REG_EVT_BASE_HI, 32'h0000_00A5, 4'b1110, data, resp);
    expect_reg(REG_EVT_BASE_HI, 32'h0000_00FF, "EVT_BASE_HI after a write without byte 0");
    reg_access(1'b1, REG_EVT_BASE_HI, 32'h0000_00A5, 4'b0001, data, resp);
    expect_reg(REG_EVT_BASE_HI, 32'h0000_00A5, "EVT_BASE_HI after a byte 0 write");

    // data ahead of the address
    axil_w_first = 1'b1;
    reg_write(REG_EVT_BASE_HI, 32'h0000_0080);
    expect_reg(REG_EVT_BASE_HI, 32'h0000_0080, "EVT_BASE_HI after a write with W first");
    reg_write(REG_EVT_BASE_HI, 32'h0000_007F);
    expect_reg(REG_EVT_BASE_HI, 32'h0000_007F, "EVT_BASE_HI after a write with W first");
    reg_write(slice_reg(2, SREG_LOW_WATER), 32'h0000_0085);
    expect_reg(slice_reg(2, SREG_LOW_WATER), 32'h0000_0085, "LOW_WATER after a write with W first");
    axil_w_first = 1'b0;
    reg_write(slice_reg(2, SREG_LOW_WATER), 32'd16);
    reg_write(REG_EVT_BASE_LO, 32'h0);
    reg_write(REG_EVT_BASE_HI, 32'h0);

    // Slice words are merged at the top. The mark goes back to 16 at once,
    // because a mark above 128 makes the slice low.
    reg_write(slice_reg(1, SREG_LOW_WATER), 32'h0000_0080);
    expect_reg(slice_reg(1, SREG_LOW_WATER), 32'h0000_0080, "LOW_WATER after writing 0x80");
    reg_access(1'b1, slice_reg(1, SREG_LOW_WATER), 32'h0000_5A3C, 4'b0010, data, resp);
    expect_reg(slice_reg(1, SREG_LOW_WATER), 32'h0000_0080, "LOW_WATER after a byte 1 write");
    reg_write(slice_reg(1, SREG_LOW_WATER), 32'd16);
  endtask

  task automatic test_latency();
    logic [31:0] data;
    logic [1:0]  resp;
    watchdog_cycles = 30000;
    start_up(1'b1);

    // registers
    expect_reg(REG_ID, 32'h50424D01, "ID");
    expect_reg(REG_CTRL, 32'h00000002, "CTRL");
    expect_reg(slice_reg(2, SREG_LOW_WATER), 32'd16, "LOW_WATER");
    expect_reg(slice_reg(1, SREG_FREE_SEGS), 32'd128, "FREE_SEGS");
    reg_write(slice_reg(3, SREG_LOW_WATER), 32'd20);
    expect_reg(slice_reg(3, SREG_LOW_WATER), 32'd20, "LOW_WATER after write");
    reg_access(1'b1, REG_EVT_BASE_LO, 32'hFFFF_FFFF, 4'b0100, data, resp);
    if (resp != 2'b00)
      fail("partial write answered an error");
    expect_reg(REG_EVT_BASE_LO, 32'h00FF_0000, "EVT_BASE_LO after a one-byte write");
    reg_write(REG_EVT_BASE_LO, 32'h0);
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'h50424D01, "ID after a write");
    reg_access(1'b0, 12'h0F0, '0, 4'h0, data, resp);
    if (resp != 2'b10)
      fail($sformatf("read of unmapped 0x0F0 answered %0d", resp));
    reg_access(1'b1, 12'h0F0, 32'h1, 4'hF, data, resp);
    if (resp != 2'b10)
      fail($sformatf("write of unmapped 0x0F0 answered %0d", resp));
    reg_write(slice_reg(3, SREG_LOW_WATER), 32'd16);
    register_patterns();

    // one request at a time into an idle slice
    latency_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      // Short packets on distinct queues stay under the ring mark, so every
      // head is on chip.
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 8; k++)
          send(s, (round * 8 + k + s) % QUEUES, rnd(4), 1 + rnd(24));
      wait_enqueue_idle(3000);
      tick(20);
      for (int s = 0; s < SLICES; s++)
        deq_mode[s] = DEQ_DIRECTED;
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int q = 0; q < QUEUES; q++)
            if (deq_list[s].size() == 0 && unrequested(s, (q + k * 5 + s) % QUEUES) > 0)
              deq_list[s].push_back((q + k * 5 + s) % QUEUES);
        end
        tick(90);
      end
    end
    latency_on = 1'b0;
    drain(3000);
    $display("INFO %0d latencies measured", latency_count);
    $display("FIGURE deq_latency_max %0d", latency_max);
    if (latency_count < 40)
      fail($sformatf("only %0d latencies measured", latency_count));
    if (latency_max > 10)
      fail($sformatf("dequeue latency %0d cycles, limit 10", latency_max));
  endtask

  // ==========================================================================
  // resets: cfg_rst_n, evt_pwr_good and core_rst_n, each alone in traffic
  // ==========================================================================

  task automatic traffic(int cycles, int paused_queue);
    for (int s = 0; s < SLICES; s++) begin
      deq_mask[s] = '1;
      if (paused_queue >= 0)
        pause_queue(s, paused_queue);
      deq_mode[s] = DEQ_AUTO;
    end
    for (int t = 0; t < cycles; t += 20) begin
      for (int s = 0; s < SLICES; s++) begin
        keep_enqueue(s, 4, 1, QUEUES - 2, 1, 32);
        if (paused_queue >= 0 && rnd(12) == 0)
          send(s, paused_queue, 0, 64, 0);
      end
      tick(20);
    end
  endtask

  // The drop is placed inside a segment burst on W, so that one slice has an
  // eviction in flight when the clamps close.
  task automatic wait_segment_burst(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(w_beat > 0 && aw_queue.size() > 0 && aw_queue[0].len == 7)) begin
      for (int s = 0; s < SLICES; s++)
        keep_enqueue(s, 4, 1, QUEUES - 2, 1, 32);
      tick(1);
      waited++;
    end
    if (waited == limit)
      fail($sformatf("no segment burst on W within %0d cycles to place the power-good drop in", limit));
  endtask

  // Every segment that reached W must have been answered by its slice as
  // committed or abandoned once the region is off.
  task automatic check_evictions_answered();
    logic [31:0] evicted;
    logic [31:0] abandoned;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_reg(s, SREG_EVICTED), evicted);
      reg_read(slice_reg(s, SREG_ABANDONED), abandoned);
      if (int'(evicted) + int'(abandoned) < seg_writes[s])
        fail($sformatf("slice %0d EVICTED %0d + ABANDONED %0d for %0d segment writes with the region off",
                       s, evicted, abandoned, seg_writes[s]));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    int          writes_before;
    int          writes_at [SLICES];
    watchdog_cycles  = 45000;
    drop_policy      = DROP_EXTERNAL;
    rail_run         = 1'b1;
    exp_tail_drops   = -1;

    // The paused queues take 64-beat packets, so their rings may refuse one.
    drop_queues[0]          = 1'b1;
    drop_queues[QUEUES - 1] = 1'b1;
    exp_admit_drops  = -1;
    check_evict_count = 1'b0;
    power_up_held_resets(1'b1);
    phase_through_cfg_reset();

    // cfg_rst_n alone: traffic and eviction go on, cfg registers reset
    reg_write(REG_CTRL, 32'h2);
    reg_write(slice_reg(0, SREG_LOW_WATER), 32'd24);
    traffic(1500 + rnd(200), 0);
    trace("P cfg_reset");
    cfg_rst_n <= 1'b0;
    tick(6 + rnd(4));
    cfg_rst_n <= 1'b1;
    reg_access(1'b0, REG_CTRL, '0, 4'h0, data, resp);
    if (resp != 2'b00 || data != 32'h2)
      fail($sformatf("first CTRL read after cfg reset gave %h, response %0d", data, resp));
    expect_reg(slice_reg(0, SREG_LOW_WATER), 32'd24, "slice LOW_WATER after cfg reset");
    traffic(800, 0);

    // evt_pwr_good alone: external data is lost, the rest goes on
    writes_before = seg_writes[0] + seg_writes[1] + seg_writes[2] + seg_writes[3];
    if (writes_before == 0)
      fail("no eviction before the power-good drop");
    wait_segment_burst(400);
    rail_down("unannounced");
    traffic(300 + rnd(100), 0);
    check_evictions_answered();
    rail_up();
    reg_access(1'b0, REG_STATUS, '0, 4'h0, data, resp);
    if (resp != 2'b00)
      fail($sformatf("first STATUS read after power good answered %0d", resp));
    wait_free_list();
    for (int s = 0; s < SLICES; s++)
      writes_at[s] = seg_writes[s];

    // Queue 0 holds stale blocks and is not evicted until its dequeue has
    // passed them, so the last queue is paused and filled instead.
    traffic(1500, QUEUES - 1);
    for (int s = 0; s < SLICES; s++)
      if (seg_writes[s] == writes_at[s])
        fail($sformatf("slice %0d wrote no segment in 1500 cycles after power good returned", s));

    // core_rst_n alone: queues are lost, cfg registers keep their values
    traffic(400 + rnd(300), 0);
    core_reset_pulse(2);
    reg_write(REG_EVT_BASE_LO, 32'h0040_0000);
    evt_base = 64'h40_0000;
    tick(10);

    // A request is made in the first cycle that the scheduler holds a
    // credit, to a queue that cannot hold a packet yet.
    send(1, 4, 1, 6);
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      deq_list[s].push_back(s == 1 ? 4 : QUEUES - 1 - s);
    end
    trace("P core_release");
    core_rst_n <= 1'b1;
    reg_access(1'b0, slice_reg(3, SREG_LOW_WATER), '0, 4'h0, data, resp);
    if (!(resp == 2'b00 && data == 32'd16) && resp != 2'b10)
      fail($sformatf("first slice read after core reset gave %h, response %0d", data, resp));
    expect_reg(slice_reg(3, SREG_LOW_WATER), 32'd16, "LOW_WATER after core reset");
    expect_reg(REG_EVT_BASE_LO, 32'h0040_0000, "EVT_BASE_LO after core reset");
    expect_reg(REG_CTRL, 32'h2, "CTRL after core reset");
    for (int s = 0; s < SLICES; s++) begin
      if (requests[s] != 1)
        fail($sformatf("slice %0d: %0d requests made in the first cycles after core reset", s, requests[s]));
      if (credits[s] != CREDITS)
        fail($sformatf("slice %0d: the first request after core reset was not answered, %0d credits held",
                       s, credits[s]));
      expect_reg(slice_reg(s, SREG_EMPTY_REQS), 32'd1, "EMPTY_REQS after the first request");
      deq_mode[s] = DEQ_OFF;
    end
    wait_free_list();
    traffic(2500, 0);
    for (int s = 0; s < SLICES; s++)
      enq_jobs[s].delete();
    wait_enqueue_idle(200);
    drain(8000);
  endtask

  // ==========================================================================
  // rail: announced and unannounced drops with external data held
  // ==========================================================================

  task automatic fill_external(int q, int packets);
    for (int s = 0; s < SLICES; s++) begin
      deq_mask[s] = '1;
      pause_queue(s, q);
      deq_mode[s] = DEQ_AUTO;
      for (int k = 0; k < packets; k++)
        send(s, q, 0, 32, k == 0 ? 0 : 250);
    end
  endtask

  task automatic light_traffic(int cycles);
    for (int t = 0; t < cycles; t += 40) begin
      for (int s = 0; s < SLICES; s++)
        if (enq_jobs[s].size() < 2)
          send(s, 8 + rnd(QUEUES - 8), 1 + rnd(3), 1 + rnd(16), rnd(8));
      tick(40);
    end
  endtask

  task automatic test_rail();
    logic [31:0] status;
    int          tries;
    logic [31:0] data;
    watchdog_cycles  = 70000;
    drop_policy      = DROP_EXTERNAL;
    rail_run         = 1'b1;
    exp_admit_drops  = 0;
    exp_tail_drops   = 0;
    check_evict_count = 1'b0;
    start_up(1'b1);
    stale_block_cases();
    failed_header_case(4);
    discard_rest_case(5);
    failed_header_read_case(3, 20, 1'b0);
    failed_header_read_case(2, 12, 1'b1);

    // announced: isolate, see the engine idle, then drop the rail
    fill_external(0, 6);
    light_traffic(2200);
    for (int s = 0; s < SLICES; s++)
      wait_writes(s, 4, 2000);
    // The request is made while queue 0 streams back from the region, so
    // the engine is busy when it lands. The restores not yet taken then
    // wait when the clamps close and must be withdrawn.
    for (int s = 0; s < SLICES; s++)
      deq_mask[s][0] = 1'b1;
    tries = 0;
    while (ar_queue.size() == 0 && tries < 600) begin
      tick(1);
      tries++;
    end
    if (ar_queue.size() == 0)
      fail("no restore burst in flight within 600 cycles to place the isolation request in");
    trace("P iso_on");
    iso_requested = 1'b1;
    reg_write(REG_CTRL, 32'h3);
    tries = 0;
    status = '0;
    while (!(status[2] === 1'b1 && status[1] === 1'b1) && tries < 100) begin
      light_traffic(40);
      reg_read(REG_STATUS, status);
      tries++;
    end
    if (!(status[2] === 1'b1 && status[1] === 1'b1))
      fail($sformatf("engine never idle and isolated after EVT_ISO, STATUS %h", status));
    rail_down("announced");
    light_traffic(800);
    for (int s = 0; s < SLICES; s++)
      deq_mode[s] = DEQ_OFF;
    tick(300);
    for (int s = 0; s < SLICES; s++) begin
      if (credits[s] != CREDITS)
        fail($sformatf("slice %0d holds %0d of %0d credits 300 cycles after requests stopped with the rail off",
                       s, credits[s], CREDITS));
      if (eg_in[s])
        fail($sformatf("slice %0d packet %0d of queue %0d left open at the egress with the rail off", s,
                       eg_pkt[s].id, eg_q[s]));
      deq_mode[s] = DEQ_AUTO;
    end
    expect_reg(REG_EVT_FREE, 32'h0, "EVT_FREE with the region off");
    rail_up();
    reg_write(REG_CTRL, 32'h2);
    iso_requested = 1'b0;
    trace("P iso_off");
    wait_free_list();
    light_traffic(400);

    // unannounced: the rail falls while eviction and restore run
    fill_external(1, 6);
    light_traffic(2200);
    for (int s = 0; s < SLICES; s++)
      deq_mask[s][1] = 1'b1;
    light_traffic(40 + rnd(60));
    rail_down_between_edges();
    light_traffic(800);
    for (int s = 0; s < SLICES; s++)
      deq_mode[s] = DEQ_OFF;
    tick(300);
    for (int s = 0; s < SLICES; s++) begin
      if (credits[s] != CREDITS)
        fail($sformatf("slice %0d holds %0d of %0d credits 300 cycles after requests stopped with the rail off",
                       s, credits[s], CREDITS));
      if (eg_in[s])
        fail($sformatf("slice %0d packet %0d of queue %0d left open at the egress with the rail off", s,
                       eg_pkt[s].id, eg_q[s]));
      deq_mode[s] = DEQ_AUTO;
    end
    rail_up();
    wait_free_list();
    light_traffic(400);
    for (int s = 0; s < SLICES; s++)
      enq_jobs[s].delete();
    wait_enqueue_idle(200);
    drain(6000);
    expect_external_drops = 1'b1;
  endtask

  // ==========================================================================
  // ecc: single and double errors, on chip and after a restore
  // ==========================================================================

  task automatic test_ecc();
    watchdog_cycles   = 30000;
    exp_ecc_corr_min   = 2;
    exp_ecc_uncorr_min = 2;
    start_up(1'b1);

    // on chip
    for (int s = 0; s < SLICES; s++) begin
      inject(s, 5, 1);
      tick(10);
      send(s, 5, 1, 16);
      wait_enqueue_idle(200);
      inject(s, 6, 2);
      tick(10);
      send(s, 6, 1, 16);
      wait_enqueue_idle(200);
    end
    inject_cleared_check();

    // queue 0 paused past its ring mark, with the errors in evicted segments
    for (int s = 0; s < SLICES; s++) begin
      deq_mask[s] = '1;
      pause_queue(s, 0);
      deq_mode[s] = DEQ_AUTO;
      send(s, 0, 0, 64);
    end
    wait_enqueue_idle(400);
    for (int s = 0; s < SLICES; s++) begin
      inject(s, 0, 1);
      tick(10);
      send(s, 0, 0, 64);
      wait_enqueue_idle(400);
      tick(300);
      inject(s, 0, 2);
      tick(10);
      send(s, 0, 0, 64);
      wait_enqueue_idle(400);
      tick(300);
      send(s, 0, 0, 64);
    end
    wait_enqueue_idle(600);
    tick(2500);
    for (int s = 0; s < SLICES; s++)
      deq_mask[s] = '1;
    drain(6000);
    for (int s = 0; s < SLICES; s++)
      if (restored_pkts[s] < 2)
        fail($sformatf("slice %0d restored %0d packets, the errors after a restore were not reached",
                       s, restored_pkts[s]));
    axi_error_case();
  endtask

  // ==========================================================================
  // banks: round-robin one-beat reads against writes on the same bank
  // ==========================================================================

  // Every queue's rotation starts at one bank. The head of each queue lies
  // there, and queues 12 to 23 take two more one-beat packets, so their next
  // packet starts one bank before it. Two-beat packets on those queues while
  // the heads are read round robin hold every second arriving beat, which is
  // the worst case of the holding buffer.
  task automatic held_beats_round();
    for (int q = 0; q < QUEUES; q++)
      for (int s = 0; s < SLICES; s++)
        send(s, q, q % 4, 1);
    for (int k = 0; k < 2; k++)
      for (int q = QUEUES / 2; q < QUEUES; q++)
        for (int s = 0; s < SLICES; s++)
          send(s, q, q % 4, 1);
    wait_enqueue_idle(1000);
    tick(20);
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      for (int q = 0; q < QUEUES; q++)
        deq_list[s].push_back(q);
    end
    tick(4);
    for (int q = QUEUES / 2; q < QUEUES; q++)
      for (int s = 0; s < SLICES; s++)
        send(s, q, q % 4, 2);
    wait_enqueue_idle(1000);
    tick(100);
    drain(3000);
  endtask

  task automatic test_banks();
    watchdog_cycles = 30000;
    start_up(1'b1);

    // A 64-beat packet fills a ring to its mark, so eviction is switched off
    // to keep every read on chip.
    reg_write(REG_CTRL, 32'h0);

    // Each round moves every queue's rotation on by one bank, so four leave
    // it where it started.
    for (int round = 0; round < 4; round++)
      held_beats_round();

    // four one-beat packets per queue leave every queue's next write on bank 0
    for (int round = 0; round < 4; round++)
      for (int q = 0; q < QUEUES; q++)
        for (int s = 0; s < SLICES; s++)
          send(s, q, q % 4, 1);
    wait_enqueue_idle(2000);
    tick(20);
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      for (int q = 0; q < QUEUES; q++) begin
        deq_list[s].push_back(q);
        send(s, q, q % 4, 1);
      end
    end
    wait_enqueue_idle(2000);
    tick(200);
    drain(4000);

    // in-phase one-beat heads read round robin against 64-beat writes
    for (int round = 0; round < 4; round++)
      for (int q = 0; q < QUEUES; q++)
        for (int s = 0; s < SLICES; s++)
          send(s, q, q % 4, 1);
    wait_enqueue_idle(2000);
    tick(20);
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      for (int round = 0; round < 4; round++)
        for (int q = 0; q < QUEUES; q++)
          deq_list[s].push_back(q);
      // eight distinct queues, so no ring takes two 64-beat packets
      for (int k = 0; k < 8; k++)
        send(s, 3 * k + rnd(3), 3, 64);
    end
    wait_enqueue_idle(3000);
    tick(300);
    drain(4000);
  endtask

  // ==========================================================================
  // evict_race: the dequeue reaches the segment under eviction
  // ==========================================================================

  task automatic test_evict_race();
    logic [31:0] abandoned;
    int          writes_at_start [SLICES];
    watchdog_cycles = 30000;
    axi_latency     = 150;
    start_up(1'b1);

    for (int attempt = 0; attempt < 4; attempt++) begin
      int q;
      q = attempt + 1;
      for (int s = 0; s < SLICES; s++) begin
        deq_mode[s] = DEQ_DIRECTED;
        writes_at_start[s]   = seg_writes[s];
        for (int k = 0; k < 9; k++)
          send(s, q, 0, 8);
      end
      wait_enqueue_idle(400);
      for (int s = 0; s < SLICES; s++)
        wait_writes(s, writes_at_start[s] + 1, 600);
      tick(rnd(12));
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 9; k++)
          deq_list[s].push_back(q);
      tick(400);
    end
    drain(4000);
    waiting_request_round();
    reg_read(REG_EVT_ABANDONED, abandoned);
    if (abandoned == 0)
      fail("no eviction was abandoned, so the race was not reached");
  endtask

  // Queue 9 passes its ring mark while its request waits behind seven long
  // packets, so only a segment that starts a packet may be evicted from it.
  task automatic waiting_request_round();
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      for (int k = 0; k < 7; k++)
        send(s, 12 + k, 1, 56);
      send(s, 9, 0, 32);
    end
    wait_enqueue_idle(1000);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 7; k++)
        deq_list[s].push_back(12 + k);
      deq_list[s].push_back(9);
      send(s, 9, 0, 32, 150);
      send(s, 9, 0, 32);
    end
    wait_enqueue_idle(1000);
    tick(200);
    drain(4000);
  endtask

  // ==========================================================================
  // paused_port: a paused queue takes 64-beat packets at full rate
  // ==========================================================================

  task automatic test_paused_port();
    watchdog_cycles = 60000;
    drop_policy     = DROP_ANY;
    exp_admit_drops = -1;
    exp_tail_drops  = -1;
    start_up(1'b1);

    // one port of slice 0 alone, so it has the whole eviction engine
    deq_mode[0] = DEQ_OFF;
    for (int k = 0; k < 32; k++)
      send(0, 3, 0, 64);
    wait_enqueue_idle(3000);
    tick(2000);
    $display("INFO slice 0 paused queue: %0d segments written out", seg_writes[0]);
    drain(15000);
    $display("INFO slice 0 kept %0d of %0d packets, highest block slot %0d", delivered[0], offered[0], max_slot);
    if (delivered[0] < 3)
      fail($sformatf("slice 0 kept %0d packets, so the ring held no more than 16 on-chip segments", delivered[0]));
    if (max_slot < 8)
      fail($sformatf("no block took more than %0d segments", max_slot + 1));
    restore_switch(5, 6);
    external_head(1, 14);
    evicted_while_filling(4);
    still_head_growth(7);
    ring_mark_restore_case();
  endtask

  // ==========================================================================
  // evicted_while_filling: segment count of a queue evicted as it fills
  // ==========================================================================

  // Queue q takes 64-beat packets while paused, so its segments are
  // committed while its later beats arrive. Once it has drained, it holds
  // two segments against three on queue q + 8 of the same class, with
  // eviction off and the slice low. The drop must take the fuller queue,
  // which it does only if every commit left the segment count of q exact.
  task automatic evicted_while_filling(int q);
    bit evicted;
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      deq_list[s].delete();
      for (int k = 0; k < 4; k++)
        send(s, q, 0, 64, k == 0 ? 0 : 200);
    end
    wait_enqueue_idle(3000);
    wait_writes_settled(300, 4000);
    for (int s = 0; s < SLICES; s++) begin
      evicted = 1'b0;
      foreach (pend[s][q][i])
        if (pend[s][q][i].external)
          evicted = 1'b1;
      if (!evicted)
        fail($sformatf("slice %0d queue %0d was not evicted while it filled", s, q));
    end
    drain(8000);

    reg_write(REG_CTRL, 32'h0);
    victim_round("round after eviction", PLAN_EVICTED, q);
    reg_write(REG_CTRL, 32'h2);
  endtask

  // ==========================================================================
  // external_head: a ring at its mark behind a block head, and one that evicts
  // ==========================================================================

  task automatic wait_writes_settled(int quiet_cycles, int limit);
    int waited;
    int quiet;
    int last;
    waited = 0;
    quiet  = 0;
    last   = region_writes;
    while (quiet < quiet_cycles && waited < limit) begin
      tick(1);
      waited++;
      quiet = (region_writes == last) ? quiet + 1 : 0;
      last  = region_writes;
    end
    if (quiet < quiet_cycles)
      fail($sformatf("segment writes still running after %0d cycles", limit));
  endtask

  // Fillers of 56 beats (seven segments, under the ring mark) on queues 4 to
  // 13 take segments 0 to 69, so the rings that follow use segment numbers of
  // 64 and up and move them when they are compacted. Queue a is dequeued
  // until its head is a block, which leaves it no segment two places behind
  // the head. Given one more packet it sits at its ring mark with nothing
  // eligible, and queue b at its own mark must still be evicted, so no packet
  // of b is refused.
  task automatic external_head(int a, int b);
    logic [31:0] admit_before [SLICES];
    logic [31:0] admit_after;
    int          first_a      [SLICES];
    int          dropped_at   [SLICES];
    int          ids          [SLICES];
    bit          evicted;

    // fillers
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      deq_list[s].delete();
      dropped_at[s] = dropped[s];
      for (int k = 0; k < 10; k++)
        send(s, 4 + k, 2, 56);
    end
    wait_enqueue_idle(2000);

    // Queue a passes its mark and is evicted down to seven descriptors. The
    // gaps let eviction free eight ring places before each next packet.
    for (int s = 0; s < SLICES; s++) begin
      first_a[s] = next_id[s][a];
      for (int k = 0; k < 3; k++)
        send(s, a, 0, 64, k == 0 ? 0 : 400);
    end
    wait_enqueue_idle(2000);
    wait_writes_settled(300, 4000);
    for (int s = 0; s < SLICES; s++)
      if (pend[s][a].size() < 3 || !pend[s][a][1].external)
        fail($sformatf("slice %0d queue %0d: the second packet was not evicted", s, a));

    // its first packet leaves, so the head is the block
    for (int s = 0; s < SLICES; s++) begin
      deq_list[s].push_back(a);
      ids[s] = first_a[s];
    end
    wait_sent(a, ids, 3000, "head of the queue before the block");
    for (int s = 0; s < SLICES; s++) begin
      send(s, a, 0, 64);
      reg_read(slice_reg(s, SREG_ADMIT_DROPS), admit_before[s]);
    end
    wait_enqueue_idle(400);
    tick(200);

    // queue b takes all four packets only if it is evicted
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++)
        send(s, b, 1, 64, k == 0 ? 0 : 400);
    wait_enqueue_idle(4000);
    wait_writes_settled(300, 4000);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_reg(s, SREG_ADMIT_DROPS), admit_after);
      evicted = 1'b0;
      foreach (pend[s][b][i])
        if (pend[s][b][i].external)
          evicted = 1'b1;
      if (admit_after != admit_before[s] || !evicted)
        fail($sformatf("slice %0d queue %0d at its ring mark: %0d packets refused, %0s evicted, beside queue %0d with none eligible",
                       s, b, admit_after - admit_before[s], evicted ? "some" : "none", a));
    end
    drain(8000);
    for (int s = 0; s < SLICES; s++)
      if (dropped[s] != dropped_at[s] || pend[s][a].size() != 0 || pend[s][b].size() != 0)
        fail($sformatf("slice %0d dropped %0d packets of the fillers or of queues %0d and %0d", s,
                       dropped[s] - dropped_at[s] + pend[s][a].size() + pend[s][b].size(), a, b));
  endtask

  // ==========================================================================
  // restore_switch: a full restore partition, then requests for two queues
  // ==========================================================================

  function automatic bit packet_sent(int s, int q, int id);
    if (eg_in[s] && eg_q[s] == q && eg_pkt[s].id == id)
      return 1'b0;
    for (int i = 0; i < pend[s][q].size(); i++)
      if (pend[s][q][i].id <= id)
        return 1'b0;
    return 1'b1;
  endfunction

  // Waits until packet id of queue q has left every slice.
  task automatic wait_sent(int q, int id [SLICES], int limit, string what);
    int  waited;
    bit  done;
    waited = 0;
    done   = 1'b0;
    while (!done && waited < limit) begin
      tick(1);
      waited++;
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (!packet_sent(s, q, id[s]))
          done = 1'b0;
    end
    for (int s = 0; s < SLICES; s++)
      if (!packet_sent(s, q, id[s]))
        fail($sformatf("slice %0d queue %0d packet %0d (%0s) not sent within %0d cycles", s, q, id[s], what, limit));
  endtask

  // Queues a and b of every slice hold their heads in external blocks. The
  // partition is filled by the prefetch of queue a, and b and then a are
  // requested. Both must be served, and the memory model checks that no
  // read outruns the partition.
  task automatic restore_switch(int a, int b);
    int first_a   [SLICES];
    int first_b   [SLICES];
    int ids       [SLICES];
    int dropped_at[SLICES];
    int held;

    // a and b fill while paused
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      deq_list[s].delete();
      dropped_at[s] = dropped[s];
      first_a[s]    = next_id[s][a];
      first_b[s]    = next_id[s][b];
      for (int k = 0; k < 5; k++) begin
        send(s, a, 0, 64, 400);
        if (k < 4)
          send(s, b, 0, 64, 400);
      end
    end
    wait_enqueue_idle(8000);
    tick(1500);

    // The first packets start on chip and continue in a block, so the heads
    // behind them are external.
    for (int s = 0; s < SLICES; s++) begin
      deq_list[s].push_back(b);
      ids[s] = first_b[s];
    end
    wait_sent(b, ids, 2000, "first of b");
    for (int s = 0; s < SLICES; s++) begin
      deq_list[s].push_back(a);
      ids[s] = first_a[s];
    end
    wait_sent(a, ids, 2000, "first of a");
    for (int s = 0; s < SLICES; s++)
      if (pend[s][a].size() < 3 || !pend[s][a][2].external || pend[s][b].size() < 2 || !pend[s][b][1].external)
        fail($sformatf("slice %0d: the heads of queues %0d and %0d are not external", s, a, b));

    // a's next packet is restored, and its prefetch fills the partition
    for (int s = 0; s < SLICES; s++) begin
      deq_list[s].push_back(a);
      ids[s] = first_a[s] + 1;
    end
    wait_sent(a, ids, 2000, "second of a");
    tick(400);
    for (int s = 0; s < SLICES; s++) begin
      held = restore_held_count(s);
      $display("INFO slice %0d holds %0d prefetched beats of queue %0d", s, held, a);
      if (held < RESTORE_ROWS)
        fail($sformatf("slice %0d holds %0d prefetched beats, so its partition was not filled", s, held));
    end

    // b, then a in the next cycle
    for (int s = 0; s < SLICES; s++) begin
      deq_list[s].push_back(b);
      deq_list[s].push_back(a);
    end
    for (int s = 0; s < SLICES; s++)
      ids[s] = first_b[s] + 1;
    wait_sent(b, ids, 3000, "b after the full partition");
    for (int s = 0; s < SLICES; s++)
      ids[s] = first_a[s] + 2;
    wait_sent(a, ids, 3000, "a after b");
    drain(8000);
    for (int s = 0; s < SLICES; s++)
      if (dropped[s] != dropped_at[s] || pend[s][a].size() != 0 || pend[s][b].size() != 0)
        fail($sformatf("slice %0d dropped packets of queues %0d and %0d", s, a, b));
  endtask

  // ==========================================================================
  // short_packets: five one-beat packets on every queue
  // ==========================================================================

  task automatic test_short_packets();
    watchdog_cycles = 30000;
    start_up(1'b1);
    for (int round = 0; round < 5; round++)
      for (int q = 0; q < QUEUES; q++)
        for (int s = 0; s < SLICES; s++)
          send(s, q, q % 4, 1);
    wait_enqueue_idle(2000);
    tick(100);
    for (int s = 0; s < SLICES; s++)
      expect_reg(slice_reg(s, SREG_FREE_SEGS), 32'(SEGMENTS - 3 * QUEUES),
                 "FREE_SEGS with five one-beat packets per queue");
    drain(4000);
    close_at_advance(6, 20);
    drain(2000);
    closed_segments_case();
  endtask

  // A 24-beat packet fills three segments of queue q, and a one-beat packet
  // opens a fourth. The dequeue moves from the first segment to the second
  // in the cycle that the start beat closes the third into the second
  // descriptor copy, so the read of the second segment must still take the
  // old copy. The start beat is moved one cycle per trial across the packet
  // so that one trial meets that cycle.
  task automatic close_at_advance(int q, int trials);
    int ids [SLICES];
    for (int s = 0; s < SLICES; s++)
      deq_mode[s] = DEQ_DIRECTED;
    for (int offset = 0; offset < trials; offset++) begin
      for (int s = 0; s < SLICES; s++)
        send(s, q, 0, 24);
      wait_enqueue_idle(200);
      tick(10);
      for (int s = 0; s < SLICES; s++)
        deq_list[s].push_back(q);
      tick(offset);
      for (int s = 0; s < SLICES; s++)
        send(s, q, 0, 1);
      wait_enqueue_idle(200);
      tick(10);
      for (int s = 0; s < SLICES; s++) begin
        deq_list[s].push_back(q);
        ids[s] = next_id[s][q] - 1;
      end
      wait_sent(q, ids, 400, "one-beat packet behind the 24-beat packet");
    end
  endtask

  // ==========================================================================
  // limits: a 70-beat packet, a full ring and an empty free list
  // ==========================================================================

  task automatic test_limits();
    watchdog_cycles = 30000;
    exp_admit_drops = 47 + 4 + 1;
    start_up(1'b0);
    drop_policy = DROP_ANY;

    // truncation
    for (int s = 0; s < SLICES; s++) begin
      send(s, 1, 1, 70);
      send(s, 1, 1, 5);
    end
    wait_enqueue_idle(400);
    drain(2000);

    // full ring, region off: 17 one-beat packets fit in 16 descriptors
    for (int s = 0; s < SLICES; s++)
      deq_mode[s] = DEQ_OFF;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 64; k++)
        send(s, 2, 2, 1);
    wait_enqueue_idle(400);
    tick(50);
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(slice_reg(s, SREG_ENQ_PKTS), 32'd19, "ENQ_PKTS after the full ring");
      expect_reg(slice_reg(s, SREG_FREE_SEGS), 32'd119, "FREE_SEGS after the full ring");
    end
    drain(2000);

    // empty free list, with the low-water mark at 0 so nothing is tail-dropped
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_OFF;
      set_low_water(s, 0);
    end
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 20; k++)
        send(s, 4 + k, 1, 64);
    wait_enqueue_idle(2000);
    tick(50);
    for (int s = 0; s < SLICES; s++)
      send(s, 3, 2, 1);
    wait_enqueue_idle(100);
    tick(50);
    for (int s = 0; s < SLICES; s++)
      expect_reg(slice_reg(s, SREG_FREE_SEGS), 32'd0, "FREE_SEGS with the free list empty");
    drain(4000);
    for (int s = 0; s < SLICES; s++)
      set_low_water(s, 16);
  endtask

  // ==========================================================================
  // tail_drop: region off, requested packets are never dropped
  // ==========================================================================

  task automatic test_tail_drop();
    logic [31:0] tail;
    watchdog_cycles = 100000;
    exp_tail_drops  = -1;
    exp_admit_drops = -1;
    drop_policy     = DROP_ANY;
    start_up(1'b0);

    // one 64-beat packet in an empty slice is kept
    for (int s = 0; s < SLICES; s++)
      send(s, 0, 0, 64);
    wait_enqueue_idle(400);
    tick(2000);
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(slice_reg(s, SREG_FREE_SEGS), 32'd120, "FREE_SEGS with one 64-beat packet");
      expect_reg(slice_reg(s, SREG_TAIL_DROPS), 32'd0, "TAIL_DROPS with one 64-beat packet");
    end
    drain(1000);

    // class 0 head requested behind long class 3 packets while the slice runs low
    strict_requested = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      send(s, 0, 0, 64);
      send(s, 0, 0, 64);
      for (int k = 0; k < 6; k++)
        send(s, 1, 3, 64);
    end
    wait_enqueue_idle(1000);
    tick(20);
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_DIRECTED;
      for (int k = 0; k < 6; k++)
        deq_list[s].push_back(1);
      deq_list[s].push_back(0);
    end
    tick(12);
    for (int k = 0; k < 600; k++)
      for (int s = 0; s < SLICES; s++)
        send(s, 8 + (k % (QUEUES - 8)), 1, 1);
    wait_enqueue_idle(1500);
    tick(600);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_reg(s, SREG_TAIL_DROPS), tail);
      if (tail == 0)
        fail($sformatf("slice %0d made no tail drop while running low", s));
    end

    // Requests made while draining may land on packets already dropped, so
    // the requested-packet rule is judged on the directed requests only.
    strict_requested = 1'b0;
    drain(4000);
    for (int s = 0; s < SLICES; s++) begin
      bit kept;
      kept = 1'b1;
      for (int i = 0; i < pend[s][0].size(); i++)
        if (pend[s][0][i].id == 2)
          kept = 1'b0;
      if (kept)
        fail($sformatf("slice %0d kept the unrequested class 0 packet while running low", s));
    end
    victim_order();
    victim_rounds(24);
    pair_rounds();
    tail_drops_in_a_row();
  endtask

  // Class 1 queues 4 and 5 hold one and two 64-beat packets, class 2 queue 2
  // holds two. A mark one above the free count makes the slice low, and one
  // drop of 8 segments ends it, so the fullest class 1 queue loses its last
  // packet and class 2 keeps both. A dropped packet is never requested, so
  // it is still booked after the drain.
  task automatic victim_order();
    logic [31:0] free_segs;
    int          last_id [SLICES];
    bit          found;
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_OFF;
      last_id[s]  = next_id[s][5] + 1;
      send(s, 5, 1, 64);
      send(s, 4, 1, 64);
      send(s, 2, 2, 64);
      send(s, 5, 1, 64);
      send(s, 2, 2, 64);
    end
    wait_enqueue_idle(1500);
    tick(50);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_reg(s, SREG_FREE_SEGS), free_segs);
      if (free_segs != 32'(SEGMENTS - 40))
        fail($sformatf("slice %0d FREE_SEGS %0d with five 64-beat packets", s, free_segs));
      set_low_water(s, int'(free_segs) + 1);
    end
    tick(200);
    for (int s = 0; s < SLICES; s++)
      set_low_water(s, 16);
    drain(4000);
    for (int s = 0; s < SLICES; s++) begin
      found = 1'b0;
      for (int i = 0; i < pend[s][5].size(); i++)
        if (pend[s][5][i].id == last_id[s])
          found = 1'b1;
      if (!found)
        fail($sformatf("slice %0d kept the last packet of queue 5, the fullest of class 1", s));
      if (pend[s][2].size() != 0)
        fail($sformatf("slice %0d dropped from class 2 queue 2 while class 1 had victims", s));
    end
  endtask

  // ==========================================================================
  // victim_rounds: every tail drop takes the fullest queue of the lowest class
  // ==========================================================================

  // Packets of 8k beats fill whole segments, so a queue's on-chip segment
  // count is the sum of its k, and a drop of its last packet frees that k.
  int round_segments [SLICES][QUEUES];
  int round_class    [SLICES][QUEUES];
  int round_last     [SLICES][QUEUES];

  function automatic int round_total(int s);
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++)
      total += round_segments[s][q];
    return total;
  endfunction

  // lowest class, then most segments, then lowest queue
  function automatic int expected_victim(int s);
    int best;
    best = -1;
    for (int q = 0; q < QUEUES; q++) begin
      if (round_segments[s][q] == 0)
        continue;
      if (best < 0 || round_class[s][q] < round_class[s][best] ||
          (round_class[s][q] == round_class[s][best] && round_segments[s][q] > round_segments[s][best]))
        best = q;
    end
    return best;
  endfunction

  task automatic plan_queue(int s, int q, int cls, int segments);
    if (q < 0 || q >= QUEUES || round_segments[s][q] != 0 || segments <= 0)
      return;
    // The last packet of a queue above one segment holds two or more. A drop
    // that frees a single segment was followed by a second drop in the same
    // slice, which the rounds leave out until it is judged.
    round_segments[s][q] = segments;
    round_class[s][q]    = cls;
    round_last[s][q]     = segments <= 8 ? segments : segments > 10 ? segments - 8 : 2;
    if (segments > 8)
      send(s, q, cls, 8 * (segments - round_last[s][q]));
    send(s, q, cls, 8 * round_last[s][q]);
  endtask

  // Competitors one segment short sit in the victim's group of four queues
  // and in another group, so that both the compare within a group and the
  // merge across groups decide the round.
  task automatic plan_round(int s, int round);
    int pattern [16] = '{4, 8, 12, 16, 6, 10, 14, 3, 5, 7, 9, 11, 13, 15, 2, 16};
    int victim;
    int size;
    int cls;
    int group;
    victim = (round + 5 * s) % QUEUES;
    size   = pattern[(round + s) % 16];
    cls    = round % 4;
    group  = victim / 4;
    plan_queue(s, victim, cls, size);
    if (size > 1) begin
      plan_queue(s, (group > 0 ? group - 1 : group + 1) * 4 + rnd(4), cls, size - 1);
      plan_queue(s, group * 4 + (victim % 4 + 1 + rnd(3)) % 4, cls, size - 1);
    end
    if (victim < QUEUES - 1)
      plan_queue(s, victim + 1 + rnd(QUEUES - 1 - victim), cls, size);
    if (cls < 3) begin
      plan_queue(s, rnd(QUEUES), cls + 1 + rnd(3 - cls), size < 16 ? size + 1 + rnd(16 - size) : 16);
      plan_queue(s, rnd(QUEUES), cls + 1 + rnd(3 - cls), 1 + rnd(8));
    end
  endtask

  // A class 0 queue of exactly two descriptors at one member place of a
  // group, beside a fuller class 1 queue in another group.
  task automatic plan_pair(int s, int member);
    int groups;
    int group;
    groups = QUEUES / 4;
    group  = (1 + s) % groups;
    plan_queue(s, 4 * group + member, 0, 2);
    plan_queue(s, 4 * ((group + 2) % groups) + member, 1, 3);
  endtask

  // Queue q after its eviction, with two segments, against three segments
  // on queue q + 8 of the same class.
  task automatic plan_after_eviction(int s, int q);
    plan_queue(s, q, 0, 2);
    plan_queue(s, q + 8, 0, 3);
  endtask

  task automatic victim_rounds(int rounds);
    for (int round = 0; round < rounds; round++)
      victim_round($sformatf("round %0d", round), PLAN_ROUND, round);
  endtask

  // Every member place of the group is tried once, so the member fields of
  // the sweep are each seen with a count of two.
  task automatic pair_rounds();
    for (int member = 0; member < 4; member++)
      victim_round($sformatf("pair round %0d", member), PLAN_PAIR, member);
  endtask

  task automatic victim_round(string name, int plan, int argument);
    logic [31:0] free_segs;
    logic [31:0] tail_before [SLICES];
    logic [31:0] tail_after;
    int          victim      [SLICES];
    int          total;
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES; q++)
        while (pend[s][q].size() > 0)
          judge_drop(s, q, pend[s][q].pop_front());
      drop_queue_log[s].delete();
      drop_id_log[s].delete();
      deq_mode[s] = DEQ_OFF;
      for (int q = 0; q < QUEUES; q++) begin
        round_segments[s][q] = 0;
        round_class[s][q]    = 0;
        round_last[s][q]     = 0;
      end
      case (plan)
        PLAN_PAIR:    plan_pair(s, argument);
        PLAN_EVICTED: plan_after_eviction(s, argument);
        default:      plan_round(s, argument);
      endcase
      victim[s] = expected_victim(s);
      trace($sformatf("P victim %0d %0d", s, victim[s]));
    end
    wait_enqueue_idle(3000);
    tick(50);

    // occupancy against the model, then a mark one above it
    for (int s = 0; s < SLICES; s++) begin
      total = round_total(s);
      reg_read(slice_reg(s, SREG_FREE_SEGS), free_segs);
      if (free_segs != 32'(SEGMENTS - total))
        fail($sformatf("%0s slice %0d FREE_SEGS %0d, model %0d", name, s, free_segs, SEGMENTS - total));
      reg_read(slice_reg(s, SREG_TAIL_DROPS), tail_before[s]);
    end
    for (int s = 0; s < SLICES; s++)
      set_low_water(s, SEGMENTS - round_total(s) + 1);
    tick(300);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_reg(s, SREG_TAIL_DROPS), tail_after);
      if (tail_after != tail_before[s] + 1)
        fail($sformatf("%0s slice %0d made %0d tail drops, expected 1", name, s,
                       tail_after - tail_before[s]));
      reg_read(slice_reg(s, SREG_FREE_SEGS), free_segs);
      if (victim[s] >= 0 && free_segs != 32'(SEGMENTS - round_total(s) + round_last[s][victim[s]]))
        fail($sformatf("%0s slice %0d FREE_SEGS %0d after the drop, model %0d", name, s, free_segs,
                       SEGMENTS - round_total(s) + round_last[s][victim[s]]));
    end
    for (int s = 0; s < SLICES; s++)
      set_low_water(s, 16);
    drain(4000);

    // the dropped packet is the only one left booked
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES; q++)
        while (pend[s][q].size() > 0)
          judge_drop(s, q, pend[s][q].pop_front());
      if (drop_queue_log[s].size() != 1 || drop_queue_log[s][0] != victim[s] ||
          drop_id_log[s][0] != next_id[s][victim[s]] - 1)
        fail($sformatf("%0s slice %0d dropped %0d packets, first from queue %0d, expected the last packet of queue %0d (class %0d, %0d segments)",
                       name, s, drop_queue_log[s].size(),
                       drop_queue_log[s].size() > 0 ? drop_queue_log[s][0] : -1, victim[s],
                       round_class[s][victim[s]], round_segments[s][victim[s]]));
      trace($sformatf("P victim_end %0d", s));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // ==========================================================================
  // credits: empty answers among served requests, credits due together
  // ==========================================================================

  task automatic wait_all_credits(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (credits[0] + credits[1] + credits[2] + credits[3] < SLICES * CREDITS)) begin
      tick(1);
      waited++;
    end
    if (waited == limit)
      fail($sformatf("credits not all back %0d cycles after the last request", limit));
  endtask

  task automatic test_credits();
    int empty_queue;
    watchdog_cycles = 20000;
    empty_queue     = QUEUES - 1;
    start_up(1'b1);
    for (int s = 0; s < SLICES; s++)
      deq_mode[s] = DEQ_DIRECTED;

    // An empty request follows a served one by 0 to 15 cycles, so its
    // credit falls due before, with and after the served request's credit.
    for (int gap = 0; gap < 16; gap++)
      for (int s = 0; s < SLICES; s++)
        send(s, gap % 8, gap % 4, 1 + (gap + s) % 8);
    wait_enqueue_idle(2000);
    tick(20);
    for (int gap = 0; gap < 16; gap++) begin
      for (int s = 0; s < SLICES; s++)
        deq_list[s].push_back(gap % 8);
      tick(gap);
      for (int s = 0; s < SLICES; s++)
        deq_list[s].push_back(empty_queue);
      tick(40);
    end
    wait_all_credits(200);

    // Four 64-beat packets take eight credits with four empty requests
    // between them. The empty answers return while the packets ahead of
    // them still wait to be sent.
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < SLICES; s++)
        send(s, 8 + k, 1, 64);
    wait_enqueue_idle(2000);
    tick(20);
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < SLICES; s++) begin
        deq_list[s].push_back(8 + k);
        deq_list[s].push_back(k == 3 ? QUEUES + 6 : empty_queue - 1 - k);
      end
    tick(400);
    wait_all_credits(200);

    // eight empty requests back to back, one with an invalid queue number
    for (int k = 0; k < CREDITS; k++)
      for (int s = 0; s < SLICES; s++)
        deq_list[s].push_back(k == 5 ? QUEUES + 2 : 16 + k);
    tick(40);
    wait_all_credits(200);

    drain(3000);
    if (credit_total_empty < SLICES * 28)
      fail($sformatf("%0d empty answers judged, %0d expected", credit_total_empty, SLICES * 28));
    if (credit_backlog_max < 2)
      fail("no two credits fell due in one cycle");
  endtask

  task automatic run_test();
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "resets":        test_resets();
      "rail":          test_rail();
      "ecc":           test_ecc();
      "banks":         test_banks();
      "evict_race":    test_evict_race();
      "paused_port":   test_paused_port();
      "short_packets": test_short_packets();
      "limits":        test_limits();
      "tail_drop":     test_tail_drop();
      "credits":       test_credits();
      "all_queues":    test_all_queues();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
