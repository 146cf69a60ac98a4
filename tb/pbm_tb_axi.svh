// ----------------------------------------------------------------------------
// pbm_tb_axi.svh  External memory controller model for the testbench
// ----------------------------------------------------------------------------

  typedef struct {
    longint addr;
    int     len;
    longint due;
  } axi_burst_t;

  logic [255:0] axi_mem     [longint];
  axi_burst_t   aw_queue    [$];
  logic [255:0] w_data      [$];
  bit           w_last      [$];
  longint       b_due       [$];
  axi_burst_t   ar_queue    [$];
  int           w_beat;
  int           w_slice;
  int           r_beat;
  int           axi_latency;
  int           axi_stall_pct;
  int           aresetn_high;
  int           axi_unwritten_reads;
  longint       evt_base;
  int           max_slot;
  bit           region_in_reset;

  task automatic axi_init();
    axi_latency         = 12;
    axi_stall_pct       = 5;
    aresetn_high        = 0;
    axi_unwritten_reads = 0;
    evt_base            = 0;
    max_slot            = -1;
    region_in_reset     = 1'b0;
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
    return (addr - evt_base) % 16384;
  endfunction

  task automatic axi_address_check(string channel, logic [39:0] addr, logic [7:0] len,
                                   logic [2:0] size, logic [1:0] burst);
    longint a;
    longint offset;
    a      = longint'(addr);
    offset = block_offset(a);
    if (size != 3'd5 || burst != 2'b01)
      fail($sformatf("%s size %0d burst %0d", channel, size, burst));
    if (len != 8'd0 && len != 8'd7)
      fail($sformatf("%s length %0d", channel, len));
    if (a < evt_base || a >= evt_base + longint'(BLOCKS) * 16384)
      fail($sformatf("%s address %h outside the block area", channel, addr));
    if (a[4:0] != 5'd0)
      fail($sformatf("%s address %h not beat aligned", channel, addr));
    if (len == 8'd7 && a[7:0] != 8'd0)
      fail($sformatf("%s burst at %h not 256-byte aligned", channel, addr));
    if (len == 8'd0 && offset >= 256)
      fail($sformatf("%s single beat at %h outside the block header", channel, addr));
    if (aresetn_high <= 16)
      fail($sformatf("%s issued %0d cycles after m_axi_aresetn rose", channel, aresetn_high));
  endtask

  task automatic axi_step();
    logic [255:0] data;
    longint       addr;
    bit           last;

    if (m_axi_aresetn !== 1'b1) begin
      if (core_up_cycles > 8 && (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1 || m_axi_arvalid === 1'b1))
        fail("AXI4 valid high while m_axi_aresetn is low");
      aw_queue.delete();
      w_data.delete();
      w_last.delete();
      b_due.delete();
      ar_queue.delete();
      w_beat       = 0;
      r_beat       = 0;
      aresetn_high = 0;

      // The region's counters restart with every region reset.
      if (!region_in_reset) begin
        region_resets++;
        trace("P region_reset");
      end
      region_in_reset     = 1'b1;
      region_writes       = 0;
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
      if (m_axi_awlen == 8'd7 && block_offset(longint'(m_axi_awaddr)) < 256)
        fail($sformatf("AW segment burst at %h inside the block header", m_axi_awaddr));
      b.addr = longint'(m_axi_awaddr);
      b.len  = int'(m_axi_awlen);
      b.due  = 0;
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
      axi_mem[addr >> 5] = data;
      if (last != (w_beat == aw_queue[0].len))
        fail($sformatf("W last %0b on beat %0d of a %0d-beat burst", last, w_beat, aw_queue[0].len + 1));
      if (aw_queue[0].len == 7 && block_offset(addr) >= 256) begin
        if (w_beat == 0) begin
          int block;
          int slot;
          block = int'((aw_queue[0].addr - evt_base) / 16384);
          slot  = int'((block_offset(aw_queue[0].addr) - 256) / 256);
          if (slot > max_slot)
            max_slot = slot;
          w_slice = has_tag(data) ? int'(data[247:246]) : -1;
          trace($sformatf("S %0d %0d %0d %0d", w_slice, has_tag(data) ? int'(data[245:240]) : -1, block, slot));
          region_writes++;
          if (w_slice >= 0)
            seg_writes[w_slice]++;
          else
            fail($sformatf("segment write at %h starts with an untagged beat", aw_queue[0].addr));
        end
        if (has_tag(data))
          mark_external(int'(data[247:246]), int'(data[245:240]), int'(data[239:224]));
      end
      w_beat++;
      if (w_beat > aw_queue[0].len) begin
        w_beat = 0;
        void'(aw_queue.pop_front());
        b_due.push_back(cycle + longint'(axi_latency));
      end
    end

    // write response
    if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1)
      void'(b_due.pop_front());

    // read address and data
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      axi_burst_t b;
      axi_address_check("AR", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
      if (m_axi_arlen != 8'd7)
        fail($sformatf("AR length %0d", m_axi_arlen));
      b.addr = longint'(m_axi_araddr);
      b.len  = int'(m_axi_arlen);
      b.due  = cycle + longint'(axi_latency);
      ar_queue.push_back(b);
    end
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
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

    // next cycle's outputs
    m_axi_awready <= (aw_queue.size() < 8) && (rnd(100) >= axi_stall_pct);
    m_axi_wready  <= (w_data.size() < 16) && (rnd(100) >= axi_stall_pct);
    m_axi_arready <= (ar_queue.size() < 8) && (rnd(100) >= axi_stall_pct);
    m_axi_bvalid  <= (b_due.size() > 0) && (b_due[0] <= cycle);
    m_axi_bresp   <= 2'b00;
    if (ar_queue.size() > 0 && ar_queue[0].due <= cycle) begin
      addr = ar_queue[0].addr + 32 * longint'(r_beat);
      if (axi_mem.exists(addr >> 5))
        m_axi_rdata <= axi_mem[addr >> 5];
      else
        m_axi_rdata <= '0;
      m_axi_rvalid <= 1'b1;
      m_axi_rlast  <= (r_beat == ar_queue[0].len);
      m_axi_rresp  <= 2'b00;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast  <= 1'b0;
    end
  endtask
