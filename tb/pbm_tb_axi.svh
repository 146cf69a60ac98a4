// ----------------------------------------------------------------------------
// pbm_tb_axi.svh  External memory controller model for the testbench
// ----------------------------------------------------------------------------

  typedef struct {
    longint     addr;
    int         len;
    longint     due;
    logic [1:0] resp;
    logic [7:0] failed;
  } axi_burst_t;

  logic [255:0] axi_mem     [longint];
  axi_burst_t   aw_queue    [$];
  logic [255:0] w_data      [$];
  bit           w_last      [$];
  longint       b_due       [$];
  axi_burst_t   b_burst     [$];
  axi_burst_t   ar_queue    [$];
  int           w_beat;
  int           w_slice;
  int           r_beat;
  int           axi_latency;
  int           axi_read_latency;
  int           axi_stall_pct;
  int           aresetn_high;
  int           axi_unwritten_reads;
  longint       evt_base;
  int           max_slot;
  bit           region_in_reset;
  bit           iso_requested;

  // chosen responses other than OKAY, and those taken since the region reset
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  bit           header_slverr;
  bit           header_slverr_blocks [int];
  int           header_slverr_wait;
  int           write_slverr_queue;
  int           read_slverr_queue;
  bit           header_read_slverr;
  bit           header_read_slverr_early;
  int           header_reads;
  int           header_read_slverr_count;
  bit [3:0]     header_read_slverr_slices;
  int           header_slverr_count;
  int           axi_errors;
  int           axi_errors_together;

  // B responses left waiting while m_axi_bready is low after a failed
  // header beat write, and the longest run of low m_axi_bready
  bit           mark_watch;
  bit           mark_held;
  int           b_held_at_mark;
  int           bready_low_run;
  int           bready_low_max;

  // block layout, in bytes and slots
  localparam longint BLOCK_BYTES  = 16384;
  localparam longint HEADER_BYTES = 256;
  localparam longint SLOT_BYTES   = 256;
  localparam longint PAGE_BYTES   = 4096;
  localparam int     SLOTS        = 60;
  localparam int     HEADER_BEATS = 8;

  // data rows of one slice's restore partition
  localparam int     RESTORE_ROWS = 56;

  // Block history since the block last took slot 0, in cycles, keyed by
  // block * 64 + slot and block * 8 + header beat.
  longint       slot_written     [longint];
  longint       header_written   [longint];
  longint       header_answered  [longint];
  longint       header_read      [int];
  int           header_read_bad  [int];
  int           block_slice      [int];

  // Restored beats read and not yet sent, since their slice's last header
  // read, keyed by the beat tag, which holds the slice.
  bit           restore_held     [longint];
  int           restore_held_max [SLICES];

  task automatic axi_init();
    // reads take axi_latency too while axi_read_latency is negative
    axi_latency         = 12;
    axi_read_latency    = -1;
    axi_stall_pct       = 5;
    aresetn_high        = 0;
    axi_unwritten_reads = 0;
    evt_base            = 0;
    max_slot            = -1;
    region_in_reset     = 1'b0;
    iso_requested       = 1'b0;
    header_slverr       = 1'b0;
    header_slverr_blocks.delete();
    header_slverr_wait  = 0;
    mark_watch          = 1'b0;
    mark_held           = 1'b0;
    b_held_at_mark      = 0;
    bready_low_run      = 0;
    bready_low_max      = 0;
    write_slverr_queue  = -1;
    read_slverr_queue   = -1;
    header_read_slverr  = 1'b0;
    header_read_slverr_early = 1'b0;
    header_reads        = 0;
    header_read_slverr_count = 0;
    header_read_slverr_slices = '0;
    header_slverr_count = 0;
    axi_errors          = 0;
    axi_errors_together = 0;
    block_history_clear();
    for (int s = 0; s < SLICES; s++)
      restore_held_max[s] = 0;
    region_resets       = 0;
    region_writes       = 0;
    region_restored     = 0;
    region_restored_sop = 0;
    w_beat              = 0;
    w_slice             = 0;
    r_beat              = 0;
    m_axi_awready       = 1'b0;
    m_axi_wready        = 1'b0;
    m_axi_bvalid        = 1'b0;
    m_axi_bresp         = 2'b00;
    m_axi_arready       = 1'b0;
    m_axi_rvalid        = 1'b0;
    m_axi_rdata         = '0;
    m_axi_rresp         = 2'b00;
    m_axi_rlast         = 1'b0;
  endtask

  function automatic longint block_offset(longint addr);
    return (addr - evt_base) % BLOCK_BYTES;
  endfunction

  task automatic block_history_clear();
    slot_written.delete();
    header_written.delete();
    header_answered.delete();
    header_read.delete();
    header_read_bad.delete();
    block_slice.delete();
    restore_held.delete();
  endtask

  // The beats no longer owed are dropped, and a new header read drops every
  // beat of its slice, because the partition was discarded before it.
  task automatic restore_held_update(int s, bit discard);
    longint gone [$];
    foreach (restore_held[key])
      if (int'(key[31:30]) == s && (discard || !beat_owed(key)))
        gone.push_back(key);
    foreach (gone[i])
      restore_held.delete(gone[i]);
  endtask

  function automatic int restore_held_count(int s);
    int n;
    n = 0;
    foreach (restore_held[key])
      if (int'(key[31:30]) == s)
        n++;
    return n;
  endfunction

  // Every burst is INCR of 32-byte beats. A segment slot takes 8 beats, a
  // header beat is written alone, and the header is read as one 8-beat burst.
  task automatic axi_address_check(string channel, logic [39:0] addr, logic [7:0] len,
                                   logic [2:0] size, logic [1:0] burst);
    longint a;
    longint offset;
    longint bytes;
    bit     slot_burst;
    bit     header_beat;
    bit     header_burst;
    a            = longint'(addr);
    offset       = block_offset(a);
    bytes        = 32 * (longint'(len) + 1);
    slot_burst   = len == 8'd7 && offset >= HEADER_BYTES && offset % SLOT_BYTES == 0 &&
                   (offset - HEADER_BYTES) / SLOT_BYTES < SLOTS;
    header_beat  = len == 8'd0 && offset % 32 == 0 && offset / 32 < HEADER_BEATS;
    header_burst = len == 8'd7 && offset == 0;
    if (size != 3'd5 || burst != 2'b01)
      fail($sformatf("%s size %0d burst %0d", channel, size, burst));
    if (a < evt_base || a >= evt_base + longint'(BLOCKS) * BLOCK_BYTES)
      fail($sformatf("%s address %h outside the block area", channel, addr));
    if (a % PAGE_BYTES + bytes > PAGE_BYTES)
      fail($sformatf("%s burst of %0d beats at %h crosses a 4 KB boundary", channel, len + 1, addr));
    if (channel == "AW" && !slot_burst && !header_beat)
      fail($sformatf("AW burst of %0d beats at block offset %0d is neither a segment slot nor a header beat",
                     len + 1, offset));
    if (channel == "AR" && !slot_burst && !header_burst)
      fail($sformatf("AR burst of %0d beats at block offset %0d is neither a segment slot nor the header",
                     len + 1, offset));
    if (aresetn_high <= 16)
      fail($sformatf("%s issued %0d cycles after m_axi_aresetn rose", channel, aresetn_high));
  endtask

  // A restored beat is still owed while its packet waits in the bench's
  // lists or is being sent and has not reached that beat.
  function automatic bit beat_owed(longint key);
    int s;
    int q;
    int id;
    int b;
    s  = int'(key[31:30]);
    q  = int'(key[29:24]);
    id = int'(key[23:8]);
    b  = int'(key[7:0]);
    if (q >= QUEUES)
      return 1'b0;
    if (eg_in[s] && eg_q[s] == q && eg_pkt[s].id == id)
      return b >= eg_beat[s];
    for (int i = 0; i < pend[s][q].size(); i++)
      if (pend[s][q][i].id == id)
        return b < pend[s][q][i].len;
    return 1'b0;
  endfunction

  // The beats of a segment read that its slice keeps are those of the used
  // cells in the slot's header entry whose packets are still owed. They
  // must fit the partition's data rows together with the kept beats read
  // earlier and not yet sent.
  task automatic restore_space_check(int block, int slot, longint addr);
    int           s;
    longint       header_beat;
    logic [31:0]  entry;
    bit           entry_known;
    int           cell_beats [2];
    longint       key;
    int           held;
    logic [255:0] data;

    s           = block_slice.exists(block) ? block_slice[block] : -1;
    header_beat = (evt_base + BLOCK_BYTES * longint'(block) + 32 * longint'(slot / 8)) >> 5;
    entry_known = axi_mem.exists(header_beat);
    entry       = '0;
    if (entry_known)
      entry = axi_mem[header_beat][32 * (slot % 8) +: 32];
    cell_beats[0] = entry_known ? int'(entry[10:9]) + 1 : 4;
    cell_beats[1] = !entry_known ? 4 : entry[17] ? int'(entry[15:14]) + 1 : 0;
    if (s < 0) begin
      fail($sformatf("AR of block %0d slot %0d, which no slice wrote", block, slot));
      return;
    end

    for (int k = 0; k < 8; k++) begin
      if (k % 4 < cell_beats[k / 4] && axi_mem.exists((addr + 32 * longint'(k)) >> 5)) begin
        data = axi_mem[(addr + 32 * longint'(k)) >> 5];
        key  = longint'(data[247:216]);
        if (has_tag(data) && int'(data[247:246]) == s && beat_owed(key))
          restore_held[key] = 1'b1;
      end
    end
    restore_held_update(s, 1'b0);
    held = restore_held_count(s);
    if (held > restore_held_max[s])
      restore_held_max[s] = held;
    if (held > RESTORE_ROWS)
      fail($sformatf("slice %0d has %0d restored beats read and not sent, more than its %0d partition rows",
                     s, held, RESTORE_ROWS));
  endtask

  // A queue without external data that has had a request waiting for
  // QUIET_MARGIN cycles may give up only a segment that starts a packet. The
  // margin covers the time from the order to the first W beat. A request
  // that is answered with no beat never waited, and the bench learns which
  // answer a request got only when the slice serves a later one. The
  // eviction is therefore noted on each open request of the queue, and
  // match_request fails the run when one of them is served with a packet.
  localparam longint QUIET_MARGIN = 100;

  task automatic eligibility_check(int s, int q, int id, int beat);
    bit external;
    if (beat == 0 || q >= QUEUES)
      return;
    external = eg_in[s] && eg_q[s] == q && eg_pkt[s].external;
    foreach (pend[s][q][i])
      if (pend[s][q][i].external)
        external = 1'b1;
    if (external)
      return;
    foreach (req_fifo[s][i])
      if (req_fifo[s][i].q == q && req_fifo[s][i].t < cycle - QUIET_MARGIN && !req_fifo[s][i].split) begin
        req_fifo[s][i].split       = 1'b1;
        req_fifo[s][i].split_id    = id;
        req_fifo[s][i].split_beat  = beat;
        req_fifo[s][i].split_cycle = cycle;
      end
  endtask

  // A segment slot is read only after the block's header, and the header
  // beat that holds the slot's entry was written after the segment and
  // answered before the header was read.
  task automatic header_order_check(int block, int slot);
    longint slot_key;
    longint beat_key;
    slot_key = 64 * longint'(block) + longint'(slot);
    beat_key = 8 * longint'(block) + longint'(slot / 8);
    if (!slot_written.exists(slot_key)) begin
      fail($sformatf("AR of block %0d slot %0d, not written since the block was opened", block, slot));
      return;
    end
    if (header_read_bad.exists(block))
      fail($sformatf("AR of block %0d slot %0d after a read of its header was answered SLVERR on beat %0d",
                     block, slot, header_read_bad[block]));
    if (!header_read.exists(block) || header_read[block] < slot_written[slot_key])
      fail($sformatf("AR of block %0d slot %0d before the block's header was read", block, slot));
    if (!header_written.exists(beat_key) || header_written[beat_key] < slot_written[slot_key])
      fail($sformatf("block %0d header beat %0d not written after slot %0d", block, slot / 8, slot));
    if (!header_answered.exists(beat_key) || !header_read.exists(block) ||
        header_answered[beat_key] >= header_read[block])
      fail($sformatf("block %0d header read before the write of header beat %0d was answered", block, slot / 8));
  endtask

  // A failed header beat's answer can be held until the answer of a later
  // burst is due behind it, for at most header_slverr_wait cycles.
  function automatic bit header_b_waits();
    return header_slverr_wait > 0 && b_burst[0].len == 0 && b_burst[0].resp != 2'b00 &&
           !(b_due.size() > 1 && b_due[1] <= cycle) && cycle < b_due[0] + longint'(header_slverr_wait);
  endfunction

  task automatic axi_step();
    logic [255:0] data;
    longint       addr;
    bit           last;
    int           block;
    int           slot;
    bit           b_error;
    bit           b_header;
    bit           r_error;

    if (m_axi_aresetn !== 1'b1) begin
      // An isolation asked for by software must wait for the engine to
      // finish, so no burst may be open when the region enters reset.
      if (!region_in_reset && iso_requested && evt_pwr_good === 1'b1 && core_rst_n === 1'b1 &&
          (aw_queue.size() > 0 || w_data.size() > 0 || w_beat != 0 || b_due.size() > 0 ||
           ar_queue.size() > 0 || r_beat != 0))
        fail($sformatf("region reset by CTRL.EVT_ISO with bursts open: AW %0d, W beat %0d, B %0d, AR %0d, R beat %0d",
                       aw_queue.size(), w_beat, b_due.size(), ar_queue.size(), r_beat));
      if (core_up_cycles > 8 && (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1 || m_axi_arvalid === 1'b1))
        fail("AXI4 valid high while m_axi_aresetn is low");
      aw_queue.delete();
      w_data.delete();
      w_last.delete();
      b_due.delete();
      b_burst.delete();
      ar_queue.delete();
      block_history_clear();
      w_beat         = 0;
      r_beat         = 0;
      aresetn_high   = 0;
      bready_low_run = 0;
      mark_watch     = 1'b0;
      mark_held      = 1'b0;

      // The region's counters restart with every region reset.
      if (!region_in_reset) begin
        region_resets++;
        trace("P region_reset");
      end
      region_in_reset     = 1'b1;
      region_writes       = 0;
      axi_errors          = 0;
      region_restored     = 0;
      region_restored_sop = 0;
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_bvalid  <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_rlast   <= 1'b0;
      return;
    end
    aresetn_high++;
    region_in_reset = 1'b0;

    // write address and data
    if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
      axi_burst_t b;
      axi_address_check("AW", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
      b.addr   = longint'(m_axi_awaddr);
      b.len    = int'(m_axi_awlen);
      b.due    = 0;
      b.resp   = 2'b00;
      b.failed = '0;
      aw_queue.push_back(b);
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
      if (m_axi_wstrb !== '1)
        fail($sformatf("W strobes %h", m_axi_wstrb));
      w_data.push_back(m_axi_wdata);
      w_last.push_back(m_axi_wlast === 1'b1);
    end

    while (aw_queue.size() > 0 && w_data.size() > 0) begin
      addr = aw_queue[0].addr + 32 * longint'(w_beat);
      data = w_data.pop_front();
      last = w_last.pop_front();
      region_w_note(aw_queue[0].addr, aw_queue[0].len, w_beat, data);

      // A header beat answered SLVERR is not stored, so the block keeps what
      // it held before.
      if ((header_slverr || header_slverr_blocks.exists(int'((addr - evt_base) / BLOCK_BYTES))) &&
          aw_queue[0].len == 0 && block_offset(addr) < HEADER_BYTES) begin
        aw_queue[0].resp = AXI_SLVERR;
        header_slverr_count++;
        trace("P header_slverr");
      end else begin
        axi_mem[addr >> 5] = data;
      end
      if (aw_queue[0].len == 7 && w_beat == 0 && has_tag(data) && int'(data[245:240]) == write_slverr_queue)
        aw_queue[0].resp = AXI_SLVERR;
      if (last != (w_beat == aw_queue[0].len))
        fail($sformatf("W last %0b on beat %0d of a %0d-beat burst", last, w_beat, aw_queue[0].len + 1));
      if (aw_queue[0].len == 7 && block_offset(addr) >= 256) begin
        if (w_beat == 0) begin
          block = int'((aw_queue[0].addr - evt_base) / BLOCK_BYTES);
          slot  = int'((block_offset(aw_queue[0].addr) - HEADER_BYTES) / SLOT_BYTES);
          if (slot > max_slot)
            max_slot = slot;
          w_slice = has_tag(data) ? int'(data[247:246]) : -1;

          // slot 0 opens the block, and its history starts again
          if (slot == 0) begin
            for (int j = 0; j < 64; j++)
              slot_written.delete(64 * longint'(block) + longint'(j));
            for (int h = 0; h < HEADER_BEATS; h++) begin
              header_written.delete(8 * longint'(block) + longint'(h));
              header_answered.delete(8 * longint'(block) + longint'(h));
            end
            header_read.delete(block);
            header_read_bad.delete(block);
          end
          if (w_slice >= 0)
            block_slice[block] = w_slice;
          trace($sformatf("S %0d %0d %0d %0d", w_slice, has_tag(data) ? int'(data[245:240]) : -1, block, slot));
          if (w_slice >= 0)
            eligibility_check(w_slice, int'(data[245:240]), int'(data[239:224]), int'(data[223:216]));
          region_writes++;
          if (w_slice >= 0)
            seg_writes[w_slice]++;
          else
            fail($sformatf("segment write at %h starts with an untagged beat", aw_queue[0].addr));
        end
        if (has_tag(data))
          mark_external(int'(data[247:246]), int'(data[245:240]), int'(data[239:224]));
        if (w_beat == 7)
          slot_written[64 * ((aw_queue[0].addr - evt_base) / BLOCK_BYTES) +
                       (block_offset(aw_queue[0].addr) - HEADER_BYTES) / SLOT_BYTES] = cycle;
      end
      if (aw_queue[0].len == 0 && block_offset(addr) < HEADER_BYTES) begin
        header_written[8 * ((addr - evt_base) / BLOCK_BYTES) + block_offset(addr) / 32] = cycle;
        header_answered.delete(8 * ((addr - evt_base) / BLOCK_BYTES) + block_offset(addr) / 32);
      end
      w_beat++;
      if (w_beat > aw_queue[0].len) begin
        w_beat = 0;
        b_burst.push_back(aw_queue.pop_front());
        b_due.push_back(cycle + longint'(axi_latency));
      end
    end

    // write response
    b_error  = 1'b0;
    b_header = 1'b0;
    if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1) begin
      axi_burst_t b;
      b_error = m_axi_bresp != 2'b00;
      void'(b_due.pop_front());
      b = b_burst.pop_front();
      b_header = b.len == 0;
      if (b.len == 0)
        header_answered[8 * ((b.addr - evt_base) / BLOCK_BYTES) + block_offset(b.addr) / 32] = cycle;
    end

    // m_axi_bready around the failed header mark
    if (m_axi_bready === 1'b0) begin
      bready_low_run++;
      if (bready_low_run > bready_low_max)
        bready_low_max = bready_low_run;
      if (mark_watch && m_axi_bvalid === 1'b1)
        mark_held = 1'b1;
    end else begin
      bready_low_run = 0;
      if (mark_held)
        b_held_at_mark++;
      mark_watch = 1'b0;
      mark_held  = 1'b0;
    end
    if (b_error && b_header)
      mark_watch = 1'b1;

    // read address and data
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      axi_burst_t b;
      axi_address_check("AR", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
      if (m_axi_arlen != 8'd7)
        fail($sformatf("AR length %0d", m_axi_arlen));
      b.addr = longint'(m_axi_araddr);
      block  = int'((b.addr - evt_base) / BLOCK_BYTES);
      if (block_offset(b.addr) == 0) begin
        header_read[block] = cycle;
        if (block_slice.exists(block))
          restore_held_update(block_slice[block], 1'b1);
        else
          fail($sformatf("AR of the header of block %0d, which holds no segment", block));
      end else if (block_offset(b.addr) >= HEADER_BYTES) begin
        slot = int'((block_offset(b.addr) - HEADER_BYTES) / SLOT_BYTES);
        header_order_check(block, slot);
        restore_space_check(block, slot, b.addr);
      end
      b.len    = int'(m_axi_arlen);
      b.due    = cycle + longint'(axi_read_latency < 0 ? axi_latency : axi_read_latency);
      b.resp   = 2'b00;
      b.failed = '0;

      // Every second header read fails on every beat, or with the early
      // variant every header read fails on one beat ahead of the last, whose
      // answer is then OKAY. A failed beat carries the header inverted.
      if (header_read_slverr && block_offset(b.addr) == 0) begin
        header_reads++;
        if (header_read_slverr_early) begin
          header_read_bad[block] = rnd(HEADER_BEATS - 1);
          b.failed[header_read_bad[block]] = 1'b1;
        end else if (header_reads % 2 == 1) begin
          header_read_bad[block] = 0;
          b.failed = '1;
        end
        if (b.failed != '0) begin
          header_read_slverr_count++;
          if (block_slice.exists(block))
            header_read_slverr_slices[block_slice[block]] = 1'b1;
          trace($sformatf("P header_read_slverr %0d", block));
        end
      end
      if (block_offset(b.addr) >= HEADER_BYTES && axi_mem.exists(b.addr >> 5) && has_tag(axi_mem[b.addr >> 5]) &&
          int'(axi_mem[b.addr >> 5][245:240]) == read_slverr_queue)
        b.resp = AXI_SLVERR;
      ar_queue.push_back(b);
    end
    r_error = 1'b0;
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
      r_error = m_axi_rresp != 2'b00;

      // The egress must flag a beat whose last read was not OKAY.
      if (has_tag(m_axi_rdata) && r_error)
        r_failed[longint'(m_axi_rdata[247:216])] = 1'b1;
      else if (has_tag(m_axi_rdata))
        r_failed.delete(longint'(m_axi_rdata[247:216]));

      // Header beats are written as their slots fill, so a header read may
      // cover beats never written. A segment slot must have been written.
      if (block_offset(ar_queue[0].addr) >= 256 &&
          !axi_mem.exists((ar_queue[0].addr + 32 * longint'(r_beat)) >> 5))
        axi_unwritten_reads++;
      if (has_tag(m_axi_rdata) && block_offset(ar_queue[0].addr) >= 256)
        r_seen[longint'(m_axi_rdata[247:216])] = 1'b1;
      r_beat++;
      if (r_beat > ar_queue[0].len) begin
        r_beat = 0;
        void'(ar_queue.pop_front());
      end
    end

    // EVT_AXI_ERR counts each response, also two at one edge
    axi_errors += int'(b_error) + int'(r_error);
    if (b_error || r_error)
      trace($sformatf("P axi_error %0d", int'(b_error) + int'(r_error)));
    if (b_error && r_error)
      axi_errors_together++;

    // next cycle's outputs
    m_axi_awready <= (aw_queue.size() < 8) && (rnd(100) >= axi_stall_pct);
    m_axi_wready  <= (w_data.size() < 16) && (rnd(100) >= axi_stall_pct);
    m_axi_arready <= (ar_queue.size() < 8) && (rnd(100) >= axi_stall_pct);
    m_axi_bvalid  <= (b_due.size() > 0) && (b_due[0] <= cycle) && !header_b_waits();
    m_axi_bresp   <= b_burst.size() > 0 ? b_burst[0].resp : 2'b00;
    if (ar_queue.size() > 0 && ar_queue[0].due <= cycle) begin
      addr = ar_queue[0].addr + 32 * longint'(r_beat);
      if (axi_mem.exists(addr >> 5))
        m_axi_rdata <= ar_queue[0].failed[r_beat] ? ~axi_mem[addr >> 5] : axi_mem[addr >> 5];
      else
        m_axi_rdata <= ar_queue[0].failed[r_beat] ? '1 : '0;
      m_axi_rvalid <= 1'b1;
      m_axi_rlast  <= (r_beat == ar_queue[0].len);
      m_axi_rresp  <= ar_queue[0].failed[r_beat] ? AXI_SLVERR : ar_queue[0].resp;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast  <= 1'b0;
    end
  endtask
