// ----------------------------------------------------------------------------
// clamp_tb.sv  Tail-drop traffic and rail sequence for the clamp simulation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clamp_tb;

  // QUEUES and QW of the netlist
  `include "clamp_sizes.vh"

  localparam integer SLICES      = 4;
  localparam integer CREDITS     = 8;
  localparam integer PACKET      = 8;
  localparam integer REQ_SPACING = 9;
  localparam integer LOW_WATER   = 112;
  localparam integer NOTICE      = 4;
  localparam real    PERIOD      = 1.176;
  localparam real    DRIVE       = 0.1;

  localparam [11:0] REG_CTRL       = 12'h004;
  localparam [11:0] REG_STATUS     = 12'h008;
  localparam [7:0]  SREG_LOW_WATER = 8'h00;
  localparam [7:0]  SREG_TAIL      = 8'h18;
  localparam [7:0]  SREG_RAIL      = 8'h2C;
  localparam [7:0]  SREG_EVICTED   = 8'h30;
  localparam [7:0]  SREG_ABANDONED = 8'h34;

  // ==========================================================================
  // Run options
  // ==========================================================================

  reg [8*16-1:0] run_name;
  integer        drop_at;
  integer        off_cycles;
  integer        after_cycles;
  integer        cycle;
  reg            checking;
  reg            traffic;

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "on";
    if (!$value$plusargs("drop=%d", drop_at))
      drop_at = 2400;
    if (!$value$plusargs("off=%d", off_cycles))
      off_cycles = 800;
    if (!$value$plusargs("after=%d", after_cycles))
      after_cycles = 300;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg                    core_clk = 1'b0;
  reg                    core_rst_n = 1'b0;
  reg                    cfg_rst_n = 1'b0;
  reg                    evt_pwr_good = 1'b1;

  reg  [3:0]             enq_valid = 4'b0;
  wire [3:0]             enq_ready;
  reg  [1023:0]          enq_data = 1024'b0;
  reg  [4*QW-1:0]        enq_queue = 0;
  reg  [7:0]             enq_class = 8'b0;
  reg  [3:0]             enq_sop = 4'b0;
  reg  [3:0]             enq_eop = 4'b0;

  reg  [3:0]             deq_valid = 4'b0;
  reg  [4*QW-1:0]        deq_queue = 0;
  wire [3:0]             deq_credit;
  wire [4*QUEUES-1:0]    deq_nonempty;

  wire [3:0]             egr_valid;
  wire [1023:0]          egr_data;
  wire [4*QW-1:0]        egr_queue;
  wire [3:0]             egr_sop;
  wire [3:0]             egr_eop;
  wire [3:0]             egr_error;

  wire                   m_axi_aresetn;
  wire                   m_axi_awvalid;
  reg                    m_axi_awready = 1'b0;
  wire [39:0]            m_axi_awaddr;
  wire [7:0]             m_axi_awlen;
  wire [2:0]             m_axi_awsize;
  wire [1:0]             m_axi_awburst;
  wire                   m_axi_wvalid;
  reg                    m_axi_wready = 1'b0;
  wire [255:0]           m_axi_wdata;
  wire [31:0]            m_axi_wstrb;
  wire                   m_axi_wlast;
  reg                    m_axi_bvalid = 1'b0;
  wire                   m_axi_bready;
  reg  [1:0]             m_axi_bresp = 2'b0;
  wire                   m_axi_arvalid;
  reg                    m_axi_arready = 1'b0;
  wire [39:0]            m_axi_araddr;
  wire [7:0]             m_axi_arlen;
  wire [2:0]             m_axi_arsize;
  wire [1:0]             m_axi_arburst;
  reg                    m_axi_rvalid = 1'b0;
  wire                   m_axi_rready;
  reg  [255:0]           m_axi_rdata = 256'b0;
  reg  [1:0]             m_axi_rresp = 2'b0;
  reg                    m_axi_rlast = 1'b0;

  reg                    s_axil_awvalid = 1'b0;
  wire                   s_axil_awready;
  reg  [11:0]            s_axil_awaddr = 12'b0;
  reg                    s_axil_wvalid = 1'b0;
  wire                   s_axil_wready;
  reg  [31:0]            s_axil_wdata = 32'b0;
  reg  [3:0]             s_axil_wstrb = 4'hF;
  wire                   s_axil_bvalid;
  wire [1:0]             s_axil_bresp;
  reg                    s_axil_arvalid = 1'b0;
  wire                   s_axil_arready;
  reg  [11:0]            s_axil_araddr = 12'b0;
  wire                   s_axil_rvalid;
  wire [31:0]            s_axil_rdata;
  wire [1:0]             s_axil_rresp;
  wire                   s_axil_phase;
  wire [5:0]             scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;

  medora_pbm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .evt_pwr_good   (evt_pwr_good),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (6'b0),
    .scan_out       (scan_out),
    .enq0_valid     (enq_valid[0]),
    .enq0_ready     (enq_ready[0]),
    .enq0_data      (enq_data[0*256 +: 256]),
    .enq0_queue     (enq_queue[0*QW +: QW]),
    .enq0_class     (enq_class[0*2 +: 2]),
    .enq0_sop       (enq_sop[0]),
    .enq0_eop       (enq_eop[0]),
    .enq1_valid     (enq_valid[1]),
    .enq1_ready     (enq_ready[1]),
    .enq1_data      (enq_data[1*256 +: 256]),
    .enq1_queue     (enq_queue[1*QW +: QW]),
    .enq1_class     (enq_class[1*2 +: 2]),
    .enq1_sop       (enq_sop[1]),
    .enq1_eop       (enq_eop[1]),
    .enq2_valid     (enq_valid[2]),
    .enq2_ready     (enq_ready[2]),
    .enq2_data      (enq_data[2*256 +: 256]),
    .enq2_queue     (enq_queue[2*QW +: QW]),
    .enq2_class     (enq_class[2*2 +: 2]),
    .enq2_sop       (enq_sop[2]),
    .enq2_eop       (enq_eop[2]),
    .enq3_valid     (enq_valid[3]),
    .enq3_ready     (enq_ready[3]),
    .enq3_data      (enq_data[3*256 +: 256]),
    .enq3_queue     (enq_queue[3*QW +: QW]),
    .enq3_class     (enq_class[3*2 +: 2]),
    .enq3_sop       (enq_sop[3]),
    .enq3_eop       (enq_eop[3]),
    .deq0_valid     (deq_valid[0]),
    .deq0_queue     (deq_queue[0*QW +: QW]),
    .deq0_credit    (deq_credit[0]),
    .deq0_nonempty  (deq_nonempty[0*QUEUES +: QUEUES]),
    .deq1_valid     (deq_valid[1]),
    .deq1_queue     (deq_queue[1*QW +: QW]),
    .deq1_credit    (deq_credit[1]),
    .deq1_nonempty  (deq_nonempty[1*QUEUES +: QUEUES]),
    .deq2_valid     (deq_valid[2]),
    .deq2_queue     (deq_queue[2*QW +: QW]),
    .deq2_credit    (deq_credit[2]),
    .deq2_nonempty  (deq_nonempty[2*QUEUES +: QUEUES]),
    .deq3_valid     (deq_valid[3]),
    .deq3_queue     (deq_queue[3*QW +: QW]),
    .deq3_credit    (deq_credit[3]),
    .deq3_nonempty  (deq_nonempty[3*QUEUES +: QUEUES]),
    .egr0_valid     (egr_valid[0]),
    .egr0_data      (egr_data[0*256 +: 256]),
    .egr0_queue     (egr_queue[0*QW +: QW]),
    .egr0_sop       (egr_sop[0]),
    .egr0_eop       (egr_eop[0]),
    .egr0_error     (egr_error[0]),
    .egr1_valid     (egr_valid[1]),
    .egr1_data      (egr_data[1*256 +: 256]),
    .egr1_queue     (egr_queue[1*QW +: QW]),
    .egr1_sop       (egr_sop[1]),
    .egr1_eop       (egr_eop[1]),
    .egr1_error     (egr_error[1]),
    .egr2_valid     (egr_valid[2]),
    .egr2_data      (egr_data[2*256 +: 256]),
    .egr2_queue     (egr_queue[2*QW +: QW]),
    .egr2_sop       (egr_sop[2]),
    .egr2_eop       (egr_eop[2]),
    .egr2_error     (egr_error[2]),
    .egr3_valid     (egr_valid[3]),
    .egr3_data      (egr_data[3*256 +: 256]),
    .egr3_queue     (egr_queue[3*QW +: QW]),
    .egr3_sop       (egr_sop[3]),
    .egr3_eop       (egr_eop[3]),
    .egr3_error     (egr_error[3]),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_phase   (s_axil_phase)
  );

  // region forcing, memory set-up and the always-on storage monitor
  `include "clamp_hooks.vh"

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    cycle    = 0;
    checking = 1'b1;
    traffic  = 1'b0;
  end

  // ==========================================================================
  // Enqueue: 8-beat packets round the queues 0 to 7, class q mod 4
  // ==========================================================================

  integer enq_beat [0:SLICES-1];
  integer enq_turn [0:SLICES-1];

  genvar s;
  generate
    for (s = 0; s < SLICES; s = s + 1) begin : g_enqueue
      localparam [1:0] SLICE = s;

      initial begin
        enq_beat[s] = 0;
        enq_turn[s] = 0;
      end

      always @(posedge core_clk) begin
        if (enq_valid[s] && enq_ready[s] === 1'b1) begin
          enq_beat[s] = enq_beat[s] + 1;
          if (enq_beat[s] == PACKET) begin
            enq_beat[s] = 0;
            enq_turn[s] = enq_turn[s] + 1;
          end
        end
        enq_valid[s]                 <= #DRIVE traffic;
        enq_queue[s*QW +: QW]        <= #DRIVE enq_turn[s] % 8;
        enq_class[s*2 +: 2]          <= #DRIVE (enq_turn[s] % 8) % 4;
        enq_sop[s]                   <= #DRIVE enq_beat[s] == 0;
        enq_eop[s]                   <= #DRIVE enq_beat[s] == PACKET - 1;
        enq_data[s*256 +: 256]       <= #DRIVE {8{SLICE, enq_turn[s][21:0], enq_beat[s][7:0]}};
      end
    end
  endgenerate

  // ==========================================================================
  // Dequeue requests: 14 turns in 16 on queues 4 to 7, two on one of 0 to 3
  // ==========================================================================

  integer credits   [0:SLICES-1];
  integer req_turn  [0:SLICES-1];
  integer req_wait  [0:SLICES-1];
  integer egr_beats [0:SLICES-1];

  generate
    for (s = 0; s < SLICES; s = s + 1) begin : g_dequeue
      integer candidate;
      reg     asked;

      initial begin
        credits[s]   = 0;
        req_turn[s]  = 0;
        req_wait[s]  = 0;
        egr_beats[s] = 0;
      end

      always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
          credits[s] = 0;
        end else begin
          if (deq_credit[s] === 1'b1)
            credits[s] = credits[s] + 1;
          if (egr_valid[s] === 1'b1)
            egr_beats[s] = egr_beats[s] + 1;
        end

        // a queue whose turn finds it empty is passed over
        candidate = req_turn[s] % 16 < 14 ? 4 + req_turn[s] % 4 : req_turn[s] / 16 % 4;
        if (req_wait[s] > 0)
          req_wait[s] = req_wait[s] - 1;
        asked = traffic && credits[s] > 0 && req_wait[s] == 0 && deq_nonempty[s*QUEUES + candidate] === 1'b1;
        if (traffic && req_wait[s] == 0)
          req_turn[s] = req_turn[s] + 1;
        if (asked) begin
          credits[s]  = credits[s] - 1;
          req_wait[s] = REQ_SPACING;
        end
        deq_valid[s]          <= #DRIVE asked;
        deq_queue[s*QW +: QW] <= #DRIVE candidate;
      end
    end
  endgenerate

  // ==========================================================================
  // External memory controller
  // ==========================================================================

  // AW and AR are taken while fewer than 12 are open, W once its address is
  // in, and B and R are answered in order without delay. A read returns the
  // word last written at the same address modulo 256 KB.

  reg     [255:0] axi_mem   [0:8191];
  reg     [39:0]  aw_addr   [0:15];
  reg     [39:0]  ar_addr   [0:15];
  reg     [7:0]   ar_len    [0:15];
  integer         aw_head;
  integer         aw_tail;
  integer         ar_head;
  integer         ar_tail;
  integer         w_beat;
  integer         r_beat;
  integer         b_owed;
  integer         word;
  integer         axi_writes = 0;
  integer         axi_reads = 0;

  initial begin
    for (word = 0; word < 8192; word = word + 1)
      axi_mem[word] = 256'b0;
    for (word = 0; word < 16; word = word + 1) begin
      aw_addr[word] = 40'b0;
      ar_addr[word] = 40'b0;
      ar_len[word]  = 8'b0;
    end
    aw_head = 0;
    aw_tail = 0;
    ar_head = 0;
    ar_tail = 0;
    w_beat  = 0;
    r_beat  = 0;
    b_owed  = 0;
  end

  always @(posedge core_clk) begin
    if (m_axi_aresetn !== 1'b1) begin
      aw_head = 0;
      aw_tail = 0;
      ar_head = 0;
      ar_tail = 0;
      w_beat  = 0;
      r_beat  = 0;
      b_owed  = 0;
    end else begin
      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        aw_addr[aw_tail % 16] = m_axi_awaddr;
        aw_tail    = aw_tail + 1;
        axi_writes = axi_writes + 1;
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        axi_mem[((aw_addr[aw_head % 16] >> 5) + w_beat) % 8192] = m_axi_wdata;
        w_beat = w_beat + 1;
        if (m_axi_wlast === 1'b1) begin
          w_beat  = 0;
          aw_head = aw_head + 1;
          b_owed  = b_owed + 1;
        end
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1)
        b_owed = b_owed - 1;
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        ar_addr[ar_tail % 16] = m_axi_araddr;
        ar_len[ar_tail % 16]  = m_axi_arlen;
        ar_tail   = ar_tail + 1;
        axi_reads = axi_reads + 1;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        r_beat = r_beat + 1;
        if (m_axi_rlast) begin
          r_beat  = 0;
          ar_head = ar_head + 1;
        end
      end
    end

    m_axi_awready <= #DRIVE m_axi_aresetn === 1'b1 && aw_tail - aw_head < 12;
    m_axi_wready  <= #DRIVE m_axi_aresetn === 1'b1 && aw_tail > aw_head;
    m_axi_bvalid  <= #DRIVE m_axi_aresetn === 1'b1 && b_owed > 0;
    m_axi_arready <= #DRIVE m_axi_aresetn === 1'b1 && ar_tail - ar_head < 12;
    m_axi_rvalid  <= #DRIVE m_axi_aresetn === 1'b1 && ar_tail > ar_head;
    m_axi_rlast   <= #DRIVE ar_tail > ar_head && r_beat == ar_len[ar_head % 16];
    m_axi_rdata   <= #DRIVE ar_tail > ar_head ? axi_mem[((ar_addr[ar_head % 16] >> 5) + r_beat) % 8192] : 256'b0;
  end

  // ==========================================================================
  // Register access on cfg_clk edges
  // ==========================================================================

  // s_axil_phase toggles on each cfg_clk edge, so a toggle seen at one
  // core_clk edge means that the next edge is a cfg_clk edge.
  reg        phase_last = 1'b0;
  reg        phase_toggled = 1'b0;
  reg        cfg_edge = 1'b0;
  reg        access_write;
  reg        access_busy = 1'b0;
  reg        access_done = 1'b0;
  reg [11:0] access_addr;
  reg [31:0] access_wdata;
  reg [31:0] access_rdata;
  reg [1:0]  access_resp;
  integer    access_state = 0;

  always @(posedge core_clk) begin
    cfg_edge      = phase_toggled;
    phase_toggled = s_axil_phase !== phase_last;
    phase_last    = s_axil_phase;
    if (cfg_edge) begin
      case (access_state)
        0: if (access_busy && !access_done) begin
          if (access_write) begin
            s_axil_awvalid <= #DRIVE 1'b1;
            s_axil_awaddr  <= #DRIVE access_addr;
            s_axil_wvalid  <= #DRIVE 1'b1;
            s_axil_wdata   <= #DRIVE access_wdata;
            access_state = 1;
          end else begin
            s_axil_arvalid <= #DRIVE 1'b1;
            s_axil_araddr  <= #DRIVE access_addr;
            access_state = 3;
          end
        end
        1: begin
          if (s_axil_awvalid && s_axil_awready === 1'b1)
            s_axil_awvalid <= #DRIVE 1'b0;
          if (s_axil_wvalid && s_axil_wready === 1'b1)
            s_axil_wvalid <= #DRIVE 1'b0;
          if ((!s_axil_awvalid || s_axil_awready === 1'b1) && (!s_axil_wvalid || s_axil_wready === 1'b1))
            access_state = 2;
        end
        2: if (s_axil_bvalid === 1'b1) begin
          access_resp  = s_axil_bresp;
          access_done  = 1'b1;
          access_state = 0;
        end
        3: if (s_axil_arready === 1'b1) begin
          s_axil_arvalid <= #DRIVE 1'b0;
          access_state = 4;
        end
        4: if (s_axil_rvalid === 1'b1) begin
          access_resp  = s_axil_rresp;
          access_rdata = s_axil_rdata;
          access_done  = 1'b1;
          access_state = 0;
        end
      endcase
    end
  end

  task reg_access(input write, input [11:0] addr, input [31:0] wdata);
    integer waited;
    begin
      @(posedge core_clk);
      access_write = write;
      access_addr  = addr;
      access_wdata = wdata;
      access_done  = 1'b0;
      access_busy  = 1'b1;
      waited = 0;
      while (!access_done && waited < 400) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      access_busy = 1'b0;
      if (!access_done)
        $display("BENCH %0d register access to 0x%03h timed out", cycle, addr);
      else if (access_resp !== 2'b00 || (!write && ^access_rdata === 1'bx))
        $display("BENCH %0d register access to 0x%03h answered %b with %h", cycle, addr, access_resp, access_rdata);
      @(posedge core_clk);
      access_done = 1'b0;
    end
  endtask

  function [11:0] slice_reg(input integer slice, input [7:0] offset);
    slice_reg = 12'h100 * (slice + 1) + offset;
  endfunction

  // Slice counters, STATUS and the bench's own counts at one point of the
  // run
  task read_counts(input [8*8-1:0] label);
    integer slice;
    begin
      for (slice = 0; slice < SLICES; slice = slice + 1) begin
        reg_access(1'b0, slice_reg(slice, SREG_TAIL), 32'b0);
        $display("COUNT %0d %0s %0d tail_drops %0d", cycle, label, slice, access_rdata);
        reg_access(1'b0, slice_reg(slice, SREG_EVICTED), 32'b0);
        $display("COUNT %0d %0s %0d evicted %0d", cycle, label, slice, access_rdata);
        reg_access(1'b0, slice_reg(slice, SREG_RAIL), 32'b0);
        $display("COUNT %0d %0s %0d rail_drops %0d", cycle, label, slice, access_rdata);
        reg_access(1'b0, slice_reg(slice, SREG_ABANDONED), 32'b0);
        $display("COUNT %0d %0s %0d abandoned %0d", cycle, label, slice, access_rdata);
        $display("COUNT %0d %0s %0d egress_beats %0d", cycle, label, slice, egr_beats[slice]);
      end
      reg_access(1'b0, REG_STATUS, 32'b0);
      $display("COUNT %0d %0s 0 status %0d", cycle, label, access_rdata);
      $display("COUNT %0d %0s 0 axi_writes %0d", cycle, label, axi_writes);
      $display("COUNT %0d %0s 0 axi_reads %0d", cycle, label, axi_reads);
    end
  endtask

  // ==========================================================================
  // Always-on storage judged on every falling edge
  // ==========================================================================

  // Each storage cell is reported once, in the cycle it first holds an
  // unknown, and the run goes on so that every phase is judged.
  always @(negedge core_clk) begin
    if (checking && aon_state === 1'bx)
      aon_report;
  end

  // ==========================================================================
  // Run: power-up, reset, traffic, and the rail dropped and returned
  // ==========================================================================

  integer tries;
  integer slice;
  integer phase_start;

  initial begin
    memories_known;
    repeat (16) @(posedge core_clk);
    #DRIVE;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    $display("PHASE %0d reset_released", cycle);

    tries = 0;
    while (credits[0] + credits[1] + credits[2] + credits[3] < SLICES * CREDITS && tries < 64) begin
      @(posedge core_clk);
      tries = tries + 1;
    end
    if (tries == 64)
      $display("BENCH %0d slices granted %0d of %0d credits", cycle,
               credits[0] + credits[1] + credits[2] + credits[3], SLICES * CREDITS);
    for (slice = 0; slice < SLICES; slice = slice + 1)
      reg_access(1'b1, slice_reg(slice, SREG_LOW_WATER), LOW_WATER);
    traffic = 1'b1;
    $display("PHASE %0d traffic", cycle);

    wait (cycle >= drop_at);
    if (run_name == "announced") begin
      reg_access(1'b1, REG_CTRL, 32'h3);
      tries = 0;
      access_rdata = 32'b0;
      while (!(access_rdata[1] === 1'b1 && access_rdata[2] === 1'b1) && tries < 60) begin
        reg_access(1'b0, REG_STATUS, 32'b0);
        tries = tries + 1;
      end
      if (tries == 60)
        $display("BENCH %0d region not isolated and idle after CTRL.EVT_ISO, STATUS %h", cycle, access_rdata);
      $display("PHASE %0d isolated", cycle);
    end
    read_counts("before");

    // Power good falls a quarter cycle from an edge, and the rail leaves its
    // limits NOTICE cycles later, the least notice the board may give.
    @(posedge core_clk);
    #(PERIOD / 4);
    phase_start = cycle;
    if (run_name != "on") begin
      evt_pwr_good = 1'b0;
      $display("PHASE %0d power_good_low", cycle);
      repeat (NOTICE) @(posedge core_clk);
      #(PERIOD / 4);
      region_off;
      $display("PHASE %0d rail_off", cycle);
    end

    wait (cycle >= phase_start + off_cycles);
    read_counts("off");

    // The rail returns with the region's state unknown, and power good
    // follows eight cycles later.
    @(posedge core_clk);
    #(PERIOD / 4);
    if (run_name != "on") begin
      region_on;
      region_unknown;
      $display("PHASE %0d rail_on", cycle);
      repeat (8) @(posedge core_clk);
      #(PERIOD / 4);
      evt_pwr_good = 1'b1;
      $display("PHASE %0d power_good", cycle);
      if (run_name == "announced")
        reg_access(1'b1, REG_CTRL, 32'h2);
    end
    phase_start = cycle;

    wait (cycle >= phase_start + after_cycles);
    read_counts("end");
    $display("DONE %0d", cycle);
    $finish;
  end

endmodule
