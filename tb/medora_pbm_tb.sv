// ----------------------------------------------------------------------------
// medora_pbm_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module medora_pbm_tb;

  parameter  int QUEUES   = 24;
  localparam int QW       = 5;
  localparam int SLICES   = 4;
  localparam int CREDITS  = 8;
  localparam int SEGMENTS = 128;
  localparam int BLOCKS   = 2048;
  localparam int MAXBEATS = 64;

  // drop policies
  localparam int DROP_NONE     = 0;
  localparam int DROP_ANY      = 1;
  localparam int DROP_EXTERNAL = 2;

  // register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_EVT_BASE_LO   = 12'h00C;
  localparam logic [11:0] REG_EVT_BASE_HI   = 12'h010;
  localparam logic [11:0] REG_EVT_FREE      = 12'h014;
  localparam logic [11:0] REG_EVT_EVICTED   = 12'h018;
  localparam logic [11:0] REG_EVT_ABANDONED = 12'h01C;
  localparam logic [11:0] REG_EVT_RESTORED  = 12'h020;
  localparam logic [11:0] REG_EVT_AXI_ERR   = 12'h024;

  localparam logic [7:0] SREG_LOW_WATER   = 8'h00;
  localparam logic [7:0] SREG_ERR_INJECT  = 8'h04;
  localparam logic [7:0] SREG_FREE_SEGS   = 8'h08;
  localparam logic [7:0] SREG_ENQ_PKTS    = 8'h0C;
  localparam logic [7:0] SREG_DEQ_PKTS    = 8'h10;
  localparam logic [7:0] SREG_ADMIT_DROPS = 8'h14;
  localparam logic [7:0] SREG_TAIL_DROPS  = 8'h18;
  localparam logic [7:0] SREG_EMPTY_REQS  = 8'h1C;
  localparam logic [7:0] SREG_TRUNCATED   = 8'h20;
  localparam logic [7:0] SREG_ECC_CORR    = 8'h24;
  localparam logic [7:0] SREG_ECC_UNCORR  = 8'h28;
  localparam logic [7:0] SREG_RAIL_DROPS  = 8'h2C;
  localparam logic [7:0] SREG_EVICTED     = 8'h30;
  localparam logic [7:0] SREG_ABANDONED   = 8'h34;

  // ==========================================================================
  // Run options, clock and random numbers
  // ==========================================================================

  string       test_name;
  int          seed;
  real         period_ns;
  logic [63:0] rng_state;
  longint      cycle;
  int          errors;
  bit          final_phase;
  bit          drain_failed;
  bit          finished;

  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic evt_pwr_good;

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int rnd(int n);
    rng_state = mix64(rng_state);
    if (n <= 0)
      return 0;
    return int'(rng_state[30:0] % 31'(n));
  endfunction

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = mix64(64'(seed) ^ 64'h5EED_0000_0000_0001);
    core_clk  = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 100 || final_phase)
      $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              test_mode;
  logic              scan_en;
  logic [5:0]        scan_in;
  logic [5:0]        scan_out;

  logic              enq_valid    [SLICES];
  logic              enq_ready    [SLICES];
  logic [255:0]      enq_data     [SLICES];
  logic [QW-1:0]     enq_queue    [SLICES];
  logic [1:0]        enq_class    [SLICES];
  logic              enq_sop      [SLICES];
  logic              enq_eop      [SLICES];
  logic              deq_valid    [SLICES];
  logic [QW-1:0]     deq_queue    [SLICES];
  logic              deq_credit   [SLICES];
  logic [QUEUES-1:0] deq_nonempty [SLICES];
  logic              egr_valid    [SLICES];
  logic [255:0]      egr_data     [SLICES];
  logic [QW-1:0]     egr_queue    [SLICES];
  logic              egr_sop      [SLICES];
  logic              egr_eop      [SLICES];
  logic              egr_error    [SLICES];

  logic              m_axi_aresetn;
  logic              m_axi_awvalid;
  logic              m_axi_awready;
  logic [39:0]       m_axi_awaddr;
  logic [7:0]        m_axi_awlen;
  logic [2:0]        m_axi_awsize;
  logic [1:0]        m_axi_awburst;
  logic              m_axi_wvalid;
  logic              m_axi_wready;
  logic [255:0]      m_axi_wdata;
  logic [31:0]       m_axi_wstrb;
  logic              m_axi_wlast;
  logic              m_axi_bvalid;
  logic              m_axi_bready;
  logic [1:0]        m_axi_bresp;
  logic              m_axi_arvalid;
  logic              m_axi_arready;
  logic [39:0]       m_axi_araddr;
  logic [7:0]        m_axi_arlen;
  logic [2:0]        m_axi_arsize;
  logic [1:0]        m_axi_arburst;
  logic              m_axi_rvalid;
  logic              m_axi_rready;
  logic [255:0]      m_axi_rdata;
  logic [1:0]        m_axi_rresp;
  logic              m_axi_rlast;

  logic              s_axil_awvalid;
  logic              s_axil_awready;
  logic [11:0]       s_axil_awaddr;
  logic              s_axil_wvalid;
  logic              s_axil_wready;
  logic [31:0]       s_axil_wdata;
  logic [3:0]        s_axil_wstrb;
  logic              s_axil_bvalid;
  logic              s_axil_bready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_arvalid;
  logic              s_axil_arready;
  logic [11:0]       s_axil_araddr;
  logic              s_axil_rvalid;
  logic              s_axil_rready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_phase;

  medora_pbm dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .evt_pwr_good    (evt_pwr_good),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .enq0_valid      (enq_valid[0]),
    .enq0_ready      (enq_ready[0]),
    .enq0_data       (enq_data[0]),
    .enq0_queue      (enq_queue[0]),
    .enq0_class      (enq_class[0]),
    .enq0_sop        (enq_sop[0]),
    .enq0_eop        (enq_eop[0]),
    .enq1_valid      (enq_valid[1]),
    .enq1_ready      (enq_ready[1]),
    .enq1_data       (enq_data[1]),
    .enq1_queue      (enq_queue[1]),
    .enq1_class      (enq_class[1]),
    .enq1_sop        (enq_sop[1]),
    .enq1_eop        (enq_eop[1]),
    .enq2_valid      (enq_valid[2]),
    .enq2_ready      (enq_ready[2]),
    .enq2_data       (enq_data[2]),
    .enq2_queue      (enq_queue[2]),
    .enq2_class      (enq_class[2]),
    .enq2_sop        (enq_sop[2]),
    .enq2_eop        (enq_eop[2]),
    .enq3_valid      (enq_valid[3]),
    .enq3_ready      (enq_ready[3]),
    .enq3_data       (enq_data[3]),
    .enq3_queue      (enq_queue[3]),
    .enq3_class      (enq_class[3]),
    .enq3_sop        (enq_sop[3]),
    .enq3_eop        (enq_eop[3]),
    .deq0_valid      (deq_valid[0]),
    .deq0_queue      (deq_queue[0]),
    .deq0_credit     (deq_credit[0]),
    .deq0_nonempty   (deq_nonempty[0]),
    .deq1_valid      (deq_valid[1]),
    .deq1_queue      (deq_queue[1]),
    .deq1_credit     (deq_credit[1]),
    .deq1_nonempty   (deq_nonempty[1]),
    .deq2_valid      (deq_valid[2]),
    .deq2_queue      (deq_queue[2]),
    .deq2_credit     (deq_credit[2]),
    .deq2_nonempty   (deq_nonempty[2]),
    .deq3_valid      (deq_valid[3]),
    .deq3_queue      (deq_queue[3]),
    .deq3_credit     (deq_credit[3]),
    .deq3_nonempty   (deq_nonempty[3]),
    .egr0_valid      (egr_valid[0]),
    .egr0_data       (egr_data[0]),
    .egr0_queue      (egr_queue[0]),
    .egr0_sop        (egr_sop[0]),
    .egr0_eop        (egr_eop[0]),
    .egr0_error      (egr_error[0]),
    .egr1_valid      (egr_valid[1]),
    .egr1_data       (egr_data[1]),
    .egr1_queue      (egr_queue[1]),
    .egr1_sop        (egr_sop[1]),
    .egr1_eop        (egr_eop[1]),
    .egr1_error      (egr_error[1]),
    .egr2_valid      (egr_valid[2]),
    .egr2_data       (egr_data[2]),
    .egr2_queue      (egr_queue[2]),
    .egr2_sop        (egr_sop[2]),
    .egr2_eop        (egr_eop[2]),
    .egr2_error      (egr_error[2]),
    .egr3_valid      (egr_valid[3]),
    .egr3_data       (egr_data[3]),
    .egr3_queue      (egr_queue[3]),
    .egr3_sop        (egr_sop[3]),
    .egr3_eop        (egr_eop[3]),
    .egr3_error      (egr_error[3]),
    .m_axi_aresetn   (m_axi_aresetn),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_phase    (s_axil_phase)
  );

  // ==========================================================================
  // Packet data and bookkeeping
  // ==========================================================================

  // Every beat carries its slice, queue, packet number and beat number in
  // bits 255:216, clear of the lane 0 bits that error injection inverts.
  function automatic logic [255:0] beat_data(int s, int q, int id, int b);
    logic [63:0]  x;
    logic [255:0] d;
    x = {32'(seed), 2'(s), 6'(q), 16'(id), 8'(b)};
    for (int w = 0; w < 4; w++) begin
      x = mix64(x);
      d[64*w +: 64] = x;
    end
    d[255:216] = {8'hA5, 2'(s), 6'(q), 16'(id), 8'(b)};
    return d;
  endfunction

  function automatic bit has_tag(logic [255:0] d);
    return d[255:248] == 8'hA5;
  endfunction

  typedef struct {
    int     q;
    int     cls;
    int     len;
    int     gap;
  } job_t;

  typedef struct {
    int     id;
    int     len;
    int     cls;
    int     inject;
    longint t_sop;
    longint t_eop;
    longint t_end;
    bit     complete;
    bit     requested;
    bit     external;
    bit     answered;
  } packet_t;

  typedef struct {
    int     q;
    longint t;
    bit     idle;
    bit     split;
    int     split_id;
    int     split_beat;
    longint split_cycle;
  } request_t;

  // An unpacked array of queues whose size is not a power of two is
  // mis-indexed by the simulator (Verilator 5.046), so the packet lists are
  // sized by the queue field.
  localparam int QUEUE_SLOTS = 1 << QW;

  packet_t  pend      [SLICES][QUEUE_SLOTS][$];
  job_t     enq_jobs  [SLICES][$];
  request_t req_fifo  [SLICES][$];
  int       next_id   [SLICES][QUEUES];
  int       pending_inject [SLICES][QUEUES];

  // bench counts since the last core reset
  int     offered       [SLICES];
  int     delivered     [SLICES];
  int     restored_pkts [SLICES];
  int     restored_sop  [SLICES];
  int     cut_pkts      [SLICES];
  int     dropped       [SLICES];
  int     dropped_ext   [SLICES];
  int     empties       [SLICES];
  int     requests      [SLICES];
  int     trunc_offered [SLICES];
  int     trunc_seen    [SLICES];
  int     seg_writes    [SLICES];
  int     credits       [SLICES];
  longint lost_to_reset;

  // bench counts since the last region reset
  int     region_writes;
  int     region_restored;
  int     region_restored_sop;
  int     region_resets;

  // per-run policy, set by the tests
  int     drop_policy;
  bit     strict_requested;
  bit [QUEUES-1:0] drop_queues;
  bit     rail_run;
  bit     trace_on;
  bit     trace_beats;

  task automatic trace(string line);
    if (trace_on)
      $display("T %0d %s", cycle, line);
  endtask

  task automatic mark_external(int s, int q, int id);
    for (int i = 0; i < pend[s][q].size(); i++) begin
      if (pend[s][q][i].id == id && !pend[s][q][i].external) begin
        pend[s][q][i].external = 1'b1;
        trace($sformatf("W %0d %0d %0d", s, q, id));
      end
    end
  endtask

  // queue and packet of every drop, for the victim checks
  int     drop_queue_log [SLICES][$];
  int     drop_id_log    [SLICES][$];

  // A packet that leaves the bookkeeping without reaching the egress is a drop.
  task automatic judge_drop(int s, int q, packet_t p);
    dropped[s]++;
    drop_queue_log[s].push_back(q);
    drop_id_log[s].push_back(p.id);
    if (p.external)
      dropped_ext[s]++;
    trace($sformatf("X %0d %0d %0d", s, q, p.id));
    if (drop_policy == DROP_NONE)
      fail($sformatf("slice %0d queue %0d packet %0d dropped", s, q, p.id));
    else if (drop_policy == DROP_EXTERNAL && !p.external && !drop_queues[q])
      fail($sformatf("slice %0d queue %0d packet %0d dropped without external data", s, q, p.id));
    if (strict_requested && p.requested)
      fail($sformatf("slice %0d queue %0d packet %0d dropped after it was requested", s, q, p.id));
  endtask

  // ==========================================================================
  // Enqueue generators
  // ==========================================================================

  bit   gen_busy [SLICES];
  job_t gen_job  [SLICES];
  int   gen_beat [SLICES];
  int   gen_id   [SLICES];
  int   gen_gap  [SLICES];
  int   ready_low_after_reset [SLICES];
  int   core_up_cycles;

  task automatic enqueue_step(int s);
    // The first edge of a core reset may still see the old ready.
    if (enq_valid[s] === 1'b1 && enq_ready[s] === 1'b1 && core_rst_n !== 1'b1 && core_low_cycles > 1)
      fail($sformatf("enqueue %0d accepted a beat in core reset", s));
    if (enq_valid[s] === 1'b1 && enq_ready[s] === 1'b1 && core_rst_n === 1'b1) begin
      if (gen_beat[s] == 0) begin
        packet_t p;
        p           = '{default: 0};
        p.id        = gen_id[s];
        p.len       = gen_job[s].len;
        p.cls       = gen_job[s].cls;
        p.inject    = pending_inject[s][gen_job[s].q];
        pending_inject[s][gen_job[s].q] = 0;
        p.t_sop     = cycle;
        pend[s][gen_job[s].q].push_back(p);
        offered[s]++;
        if (p.len > MAXBEATS)
          trunc_offered[s]++;
      end
      gen_beat[s]++;

      // the beat that the slice stores with end of packet
      if (gen_beat[s] == (gen_job[s].len > MAXBEATS ? MAXBEATS : gen_job[s].len))
        for (int i = pend[s][gen_job[s].q].size() - 1; i >= 0; i--)
          if (pend[s][gen_job[s].q][i].id == gen_id[s])
            pend[s][gen_job[s].q][i].t_end = cycle;

      if (gen_beat[s] == gen_job[s].len) begin
        int q;
        q = gen_job[s].q;
        for (int i = pend[s][q].size() - 1; i >= 0; i--) begin
          if (pend[s][q][i].id == gen_id[s]) begin
            pend[s][q][i].complete = 1'b1;
            pend[s][q][i].t_eop    = cycle;
          end
        end
        trace($sformatf("E %0d %0d %0d %0d %0d %0d", s, q, gen_id[s], gen_job[s].len,
                        gen_job[s].cls, pend[s][q][pend[s][q].size() - 1].inject));
        gen_busy[s] = 1'b0;
      end
    end

    if (!gen_busy[s] && enq_jobs[s].size() > 0) begin
      gen_job[s]  = enq_jobs[s].pop_front();
      gen_busy[s] = 1'b1;
      gen_beat[s] = 0;
      gen_gap[s]  = gen_job[s].gap;
      gen_id[s]   = next_id[s][gen_job[s].q];
      next_id[s][gen_job[s].q]++;
    end

    if (gen_busy[s] && gen_gap[s] > 0) begin
      gen_gap[s]--;
      enq_valid[s] <= 1'b0;
    end else if (gen_busy[s]) begin
      enq_valid[s] <= 1'b1;
      enq_data[s]  <= beat_data(s, gen_job[s].q, gen_id[s], gen_beat[s]);
      enq_queue[s] <= QW'(gen_job[s].q);
      enq_class[s] <= 2'(gen_job[s].cls);
      enq_sop[s]   <= (gen_beat[s] == 0);
      enq_eop[s]   <= (gen_beat[s] == gen_job[s].len - 1);
    end else begin
      enq_valid[s] <= 1'b0;
      enq_sop[s]   <= 1'b0;
      enq_eop[s]   <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Scheduler model: credits and requests
  // ==========================================================================

  int              deq_mode    [SLICES];
  bit [QUEUES-1:0] deq_mask    [SLICES];
  int              deq_list    [SLICES][$];
  longint          last_req    [SLICES][QUEUES];
  int              rr_pointer  [SLICES];
  int              req_spacing;

  localparam int DEQ_OFF      = 0;
  localparam int DEQ_AUTO     = 1;
  localparam int DEQ_DIRECTED = 2;

  function automatic int unrequested(int s, int q);
    int n;
    n = 0;
    for (int i = 0; i < pend[s][q].size(); i++)
      if (pend[s][q][i].complete && !pend[s][q][i].requested)
        n++;
    return n;
  endfunction

  task automatic mark_requested(int s, int q);
    for (int i = 0; i < pend[s][q].size(); i++) begin
      if (pend[s][q][i].complete && !pend[s][q][i].requested) begin
        pend[s][q][i].requested = 1'b1;
        return;
      end
    end
  endtask

  task automatic dequeue_step(int s);
    int pick;

    if (core_rst_n !== 1'b1 && core_low_cycles > 2 && deq_credit[s] === 1'b1)
      fail($sformatf("slice %0d returned a credit in core reset", s));
    if (deq_credit[s] === 1'b1 && core_rst_n === 1'b1) begin
      credits[s]++;
      credit_seen(s);
      if (credits[s] > CREDITS)
        fail($sformatf("slice %0d returned more credits than requests", s));
    end

    if (deq_valid[s] === 1'b1 && core_rst_n === 1'b1) begin
      request_t r;
      r        = '{default: 0};
      r.q      = int'(deq_queue[s]);
      r.t      = cycle;
      r.idle   = (req_fifo[s].size() == 0) && !eg_in[s];
      req_fifo[s].push_back(r);
      requests[s]++;
      credit_request(s, r.t);
      trace($sformatf("R %0d %0d", s, r.q));
    end

    pick = -1;
    if (credits[s] > 0 && core_rst_n === 1'b1) begin
      if (deq_mode[s] == DEQ_DIRECTED && deq_list[s].size() > 0) begin
        pick = deq_list[s].pop_front();
      end else if (deq_mode[s] == DEQ_AUTO) begin
        for (int k = 0; k < QUEUES; k++) begin
          int q;
          q = (rr_pointer[s] + k) % QUEUES;
          if (pick < 0 && deq_mask[s][q] && deq_nonempty[s][q] === 1'b1 &&
              cycle - last_req[s][q] >= longint'(req_spacing) && unrequested(s, q) > 0)
            pick = q;
        end
        if (pick >= 0)
          rr_pointer[s] = (pick + 1) % QUEUES;
      end
    end

    if (pick >= 0) begin
      credits[s]--;
      last_req[s][pick] = cycle;
      mark_requested(s, pick);
      deq_valid[s] <= 1'b1;
      deq_queue[s] <= QW'(pick);
    end else begin
      deq_valid[s] <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================

  bit      eg_in      [SLICES];
  int      eg_q       [SLICES];
  packet_t eg_pkt     [SLICES];
  int      eg_beat    [SLICES];
  bit      eg_restored[SLICES];
  bit      eg_gap     [SLICES];
  bit      eg_sop_restored [SLICES];
  string   eg_errors  [SLICES];
  bit      r_seen     [longint];
  bit      r_failed   [longint];
  int      restored_beats;
  int      latency_max;
  int      latency_count;
  bit      latency_on;

  // A request answered with no beat frees the packet the bench had booked.
  // Once the rail has gone off, a request that finds a packet of its queue
  // in external memory has dropped it at a stale block instead, and that
  // packet is marked. Packets on chip ahead of it were refused at admission
  // or dropped from the tail, or the request would have been served.
  task automatic answered_empty(int s, request_t r);
    int next;
    credit_no_beat(s, r.t);
    next = -1;
    for (int i = 0; i < pend[s][r.q].size() && next < 0; i++)
      if (stale_drop(pend[s][r.q][i]))
        next = i;
    if (next >= 0 && pend[s][r.q][next].complete && r.t >= pend[s][r.q][next].t_end) begin
      pend[s][r.q][next].answered = 1'b1;
      return;
    end
    empties[s]++;
    for (int i = pend[s][r.q].size() - 1; i >= 0; i--)
      if (pend[s][r.q][i].requested) begin
        pend[s][r.q][i].requested = 1'b0;
        return;
      end
  endtask

  // A packet in external memory that the slice skips after the rail has
  // gone off was dropped at a stale block by a request of its own. A tail
  // drop never takes external data. Whether the bench had booked a request
  // against the packet does not matter, because the bookings fall behind
  // the slice's own order when the slice refuses a packet at admission.
  function automatic bit stale_drop(packet_t p);
    return credit_rail_dropped && p.external && !p.answered;
  endfunction

  // Packets set against a request already are not counted again.
  function automatic int stale_drops(int s, int q, int id);
    int drops;
    drops = 0;
    for (int i = 0; i < pend[s][q].size() && pend[s][q][i].id != id; i++)
      if (stale_drop(pend[s][q][i]))
        drops++;
    return drops;
  endfunction

  // Requests are served in order, so every request ahead of the one that a
  // packet answers got no beat. A request sampled before the packet's end
  // beat was taken cannot be answered with it, which tells an empty answer
  // from a served one when two requests of the queue are open. The first
  // requests of the queue are set against its packets dropped at a stale
  // block, and their credits fall due at their turn in service.
  task automatic match_request(int s, int q, int id);
    int       found;
    int       first;
    int       drops;
    int       skipped;
    longint   end_cycle;
    request_t r;
    end_cycle = -1;
    foreach (pend[s][q][i])
      if (pend[s][q][i].id == id)
        end_cycle = pend[s][q][i].t_end;
    drops   = stale_drops(s, q, id);
    skipped = 0;
    found   = -1;
    first   = -1;
    for (int i = 0; i < req_fifo[s].size(); i++) begin
      if (req_fifo[s][i].q == q && skipped < drops) begin
        skipped++;
      end else begin
        if (first < 0 && req_fifo[s][i].q == q)
          first = i;
        if (found < 0 && req_fifo[s][i].q == q && req_fifo[s][i].t >= end_cycle)
          found = i;
      end
    end
    if (found < 0)
      found = first;
    if (found < 0) begin
      fail($sformatf("slice %0d queue %0d sent a packet that was not requested", s, q));
      return;
    end
    for (int i = 0; i < found; i++) begin
      r = req_fifo[s].pop_front();
      if (r.q == q && drops > 0) begin
        drops--;
        credit_no_beat(s, r.t);
        for (int k = 0; k < pend[s][q].size(); k++)
          if (stale_drop(pend[s][q][k])) begin
            pend[s][q][k].answered = 1'b1;
            break;
          end
      end else begin
        answered_empty(s, r);
      end
    end

    if (req_fifo[s][0].split)
      fail($sformatf("slice %0d queue %0d evicted a segment starting at packet %0d beat %0d at cycle %0d while a request waited (sampled at cycle %0d, served with packet %0d)",
                     s, q, req_fifo[s][0].split_id, req_fifo[s][0].split_beat, req_fifo[s][0].split_cycle,
                     req_fifo[s][0].t, id));
    if (latency_on && req_fifo[s][0].idle) begin
      int latency;
      latency = int'(cycle - req_fifo[s][0].t);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
    end
    credit_served(s, req_fifo[s][0].t, r_seen.exists(longint'(egr_data[s][247:216])));
    void'(req_fifo[s].pop_front());
  endtask

  task automatic packet_start(int s, int q, int id);
    int      found;
    int      flags;
    packet_t p;
    found = -1;
    for (int i = 0; i < pend[s][q].size(); i++)
      if (found < 0 && pend[s][q][i].id == id)
        found = i;
    if (found < 0) begin
      fail($sformatf("slice %0d queue %0d packet %0d out of order, duplicated or unknown", s, q, id));
      eg_pkt[s]     = '{default: 0};
      eg_pkt[s].id  = id;
      eg_pkt[s].len = MAXBEATS;
      return;
    end

    // bookings left over, less a request for each stale-block drop
    flags = 0;
    for (int i = 0; i <= found; i++) begin
      p = pend[s][q].pop_front();
      if (p.requested)
        flags++;
      if (i < found && p.answered)
        flags--;
      if (i < found)
        judge_drop(s, q, p);
      else
        eg_pkt[s] = p;
    end
    if (!p.complete)
      fail($sformatf("slice %0d queue %0d packet %0d sent before its end was enqueued", s, q, id));

    // A request booked against a packet that the slice discarded at
    // admission belongs to the next packet of the queue.
    if (!strict_requested)
      for (int i = 0; i < pend[s][q].size() && flags > 1; i++)
        if (pend[s][q][i].complete && !pend[s][q][i].requested) begin
          pend[s][q][i].requested = 1'b1;
          flags--;
        end
  endtask

  task automatic egress_step(int s);
    logic [255:0] expect_data;
    logic [255:0] mask;
    int           q;
    int           id;
    int           beat;
    int           len;
    bit           last;
    bit           expect_error;
    longint       key;

    if (final_phase && drain_failed)
      return;
    if (core_rst_n !== 1'b1) begin
      if (core_low_cycles > 2 && egr_valid[s] === 1'b1)
        fail($sformatf("slice %0d egress valid in core reset", s));
      return;
    end
    if (egr_valid[s] !== 1'b1) begin
      // Only a packet with data in external memory may pause, while it waits
      // for the memory controller's read data. A packet held wholly on chip
      // leaves without a gap.
      if (eg_in[s] && egr_valid[s] === 1'b0 && !eg_restored[s] && !eg_pkt[s].external && !eg_gap[s]) begin
        fail($sformatf("slice %0d egress gap inside packet %0d of queue %0d after beat %0d", s, eg_pkt[s].id,
                       eg_q[s], eg_beat[s]));
        eg_gap[s] = 1'b1;
      end
      return;
    end
    q = int'(egr_queue[s]);

    // rail-off end of a restored packet
    if (eg_in[s] && egr_data[s] == '0 && egr_eop[s] && egr_error[s] && !egr_sop[s] &&
        eg_beat[s] < eg_pkt[s].len && rail_run) begin
      if (q != eg_q[s])
        fail($sformatf("slice %0d cut beat on queue %0d inside queue %0d", s, q, eg_q[s]));
      if (!eg_pkt[s].external)
        fail($sformatf("slice %0d queue %0d packet %0d cut but never written out", s, q, eg_pkt[s].id));
      cut_pkts[s]++;
      credit_packet_cut(s);
      trace($sformatf("C %0d %0d %0d", s, q, eg_pkt[s].id));
      eg_in[s] = 1'b0;
      return;
    end

    if (!has_tag(egr_data[s])) begin
      fail($sformatf("slice %0d egress beat carries no packet tag: %h", s, egr_data[s][255:216]));
      eg_in[s] = !egr_eop[s];
      return;
    end
    id   = int'(egr_data[s][239:224]);
    beat = int'(egr_data[s][223:216]);
    if (int'(egr_data[s][247:246]) != s || int'(egr_data[s][245:240]) != q)
      fail($sformatf("slice %0d queue %0d egress beat tagged slice %0d queue %0d", s, q,
                     egr_data[s][247:246], egr_data[s][245:240]));

    if (egr_sop[s] && eg_in[s] && q == eg_q[s] && id == eg_pkt[s].id && beat == eg_beat[s]) begin
      // the rest of the packet came back with a second start of packet
      fail($sformatf("slice %0d queue %0d packet %0d resumed at beat %0d with sop", s, q, id, beat));
    end else if (egr_sop[s]) begin
      if (eg_in[s])
        fail($sformatf("slice %0d queue %0d packet %0d started inside packet %0d", s, q, id, eg_pkt[s].id));
      match_request(s, q, id);
      packet_start(s, q, id);
      eg_in[s]           = 1'b1;
      eg_q[s]            = q;
      eg_beat[s]         = 0;
      eg_restored[s]     = 1'b0;
      eg_gap[s]          = 1'b0;
      eg_sop_restored[s] = 1'b0;
      eg_errors[s]       = "";
    end else if (!eg_in[s]) begin
      fail($sformatf("slice %0d queue %0d beat without start of packet", s, q));
      return;
    end

    if (q != eg_q[s])
      fail($sformatf("slice %0d egress queue changed inside a packet", s));
    if (id != eg_pkt[s].id || beat != eg_beat[s])
      fail($sformatf("slice %0d queue %0d expected packet %0d beat %0d, saw packet %0d beat %0d",
                     s, q, eg_pkt[s].id, eg_beat[s], id, beat));

    key          = longint'(egr_data[s][247:216]);
    len          = eg_pkt[s].len > MAXBEATS ? MAXBEATS : eg_pkt[s].len;
    last         = (eg_beat[s] == len - 1);
    expect_error = (last && eg_pkt[s].len > MAXBEATS) || (eg_beat[s] == 0 && eg_pkt[s].inject == 2) ||
                   (r_seen.exists(key) && r_failed.exists(key));
    expect_data  = beat_data(s, q, eg_pkt[s].id, eg_beat[s]);
    mask         = '1;
    if (eg_beat[s] == 0 && eg_pkt[s].inject == 2)
      mask[1:0] = 2'b00;
    if ((egr_data[s] & mask) != (expect_data & mask))
      fail($sformatf("slice %0d queue %0d packet %0d beat %0d data mismatch", s, q, id, beat));
    if (egr_eop[s] !== last)
      fail($sformatf("slice %0d queue %0d packet %0d beat %0d eop %0b, expected %0b", s, q, id, beat,
                     egr_eop[s], last));
    if (egr_error[s] !== expect_error)
      fail($sformatf("slice %0d queue %0d packet %0d beat %0d error %0b, expected %0b", s, q, id, beat,
                     egr_error[s], expect_error));
    if (r_seen.exists(key) && r_failed.exists(key))
      trace($sformatf("F %0d %0d %0d %0d", s, q, id, beat));
    if (egr_error[s] === 1'b1)
      eg_errors[s] = {eg_errors[s], $sformatf("%0s%0d", eg_errors[s] == "" ? "" : ",", beat)};

    if (trace_beats)
      trace($sformatf("G %0d %0d %0d %0d %0b", s, q, id, beat, r_seen.exists(longint'(egr_data[s][247:216]))));

    if (r_seen.exists(key)) begin
      r_seen.delete(key);
      r_failed.delete(key);
      restored_beats++;
      eg_restored[s] = 1'b1;
      if (eg_beat[s] == 0)
        eg_sop_restored[s] = 1'b1;
    end

    eg_beat[s]++;
    if (egr_eop[s] === 1'b1) begin
      eg_in[s] = 1'b0;
      delivered[s]++;
      credit_packet_end(s);
      if (eg_pkt[s].len > MAXBEATS)
        trunc_seen[s]++;
      if (eg_restored[s]) begin
        restored_pkts[s]++;
        region_restored++;
      end
      if (eg_sop_restored[s]) begin
        restored_sop[s]++;
        region_restored_sop++;
      end
      trace($sformatf("D %0d %0d %0d %0d %0s %0s", s, q, id, eg_beat[s],
                      eg_errors[s] == "" ? "-" : eg_errors[s], eg_restored[s] ? "r" : "c"));
    end
  endtask

  // ==========================================================================
  // External memory controller model (AXI4 slave)
  // ==========================================================================

  `include "pbm_tb_axi.svh"

  // ==========================================================================
  // Credit return
  // ==========================================================================

  `include "pbm_tb_credit.svh"

  // ==========================================================================
  // Register access (AXI4-Lite master on cfg_clk edges)
  // ==========================================================================

  bit          cfg_edge;
  bit          phase_toggled;
  logic        phase_last;
  bit          axil_req;
  bit          axil_write;
  logic [11:0] axil_addr;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_strb;
  bit          axil_done;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_resp;
  int          axil_state;
  int          cfg_low_edges;
  bit          axil_aw_done;
  bit          axil_w_done;
  bit          axil_w_first;

  task automatic axil_step();
    // The slave samples on cfg_clk edges. s_axil_phase toggles on each, so a
    // toggle seen at one core_clk edge means the next edge is a cfg_clk edge.
    cfg_edge      = phase_toggled;
    phase_toggled = (s_axil_phase !== phase_last);
    phase_last    = s_axil_phase;

    if (cfg_rst_n !== 1'b1 && cfg_edge)
      cfg_low_edges++;
    else if (cfg_rst_n === 1'b1)
      cfg_low_edges = 0;
    if (cfg_low_edges > 2 && (s_axil_awready === 1'b1 || s_axil_arready === 1'b1) && cfg_edge)
      fail("AXI4-Lite ready high in cfg reset");
    if (!cfg_edge)
      return;

    case (axil_state)
      0: begin
        if (axil_req && !axil_done) begin
          if (axil_write) begin
            s_axil_awvalid <= !axil_w_first;
            s_axil_awaddr  <= axil_addr;
            s_axil_wvalid  <= 1'b1;
            s_axil_wdata   <= axil_wdata;
            s_axil_wstrb   <= axil_strb;
            axil_aw_done   = 1'b0;
            axil_w_done    = 1'b0;
            axil_state     = axil_w_first ? 5 : 1;
          end else begin
            s_axil_arvalid <= 1'b1;
            s_axil_araddr  <= axil_addr;
            axil_state     = 3;
          end
        end
      end
      1: begin
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          axil_aw_done = 1'b1;
          s_axil_awvalid <= 1'b0;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
          axil_w_done = 1'b1;
          s_axil_wvalid <= 1'b0;
        end
        if (axil_aw_done && axil_w_done)
          axil_state = 2;
      end
      2: begin
        if (s_axil_bvalid === 1'b1) begin
          axil_resp  = s_axil_bresp;
          axil_rdata = '0;
          axil_done  = 1'b1;
          axil_state = 0;
        end
      end
      3: begin
        if (s_axil_arready === 1'b1) begin
          s_axil_arvalid <= 1'b0;
          axil_state = 4;
        end
      end
      4: begin
        if (s_axil_rvalid === 1'b1) begin
          axil_resp  = s_axil_rresp;
          axil_rdata = s_axil_rdata;
          axil_done  = 1'b1;
          axil_state = 0;
        end
      end
      // address one cfg_clk cycle after the data
      5: begin
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
          axil_w_done = 1'b1;
          s_axil_wvalid <= 1'b0;
        end
        s_axil_awvalid <= 1'b1;
        axil_state = 1;
      end
      default: axil_state = 0;
    endcase

  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                            output logic [31:0] rdata, output logic [1:0] resp);
    int waited;
    @(posedge core_clk);
    axil_write = write;
    axil_addr  = addr;
    axil_wdata = wdata;
    axil_strb  = strb;
    axil_done  = 1'b0;
    axil_req   = 1'b1;
    waited     = 0;
    while (!axil_done && waited < 600) begin
      @(posedge core_clk);
      waited++;
    end
    axil_req = 1'b0;
    if (!axil_done) begin
      axil_state     = 0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_arvalid <= 1'b0;
      fail($sformatf("register access to 0x%03h timed out", addr));
      rdata = '0;
      resp  = 2'b11;
      return;
    end
    rdata = axil_rdata;
    resp  = axil_resp;
    @(posedge core_clk);
    axil_done = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic [1:0]  resp;
    reg_access(1'b1, addr, data, 4'hF, rdata, resp);
    if (resp != 2'b00)
      fail($sformatf("write of 0x%03h answered %0d", addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_access(1'b0, addr, '0, 4'h0, data, resp);
    if (resp != 2'b00)
      fail($sformatf("read of 0x%03h answered %0d", addr, resp));
  endtask

  function automatic logic [11:0] slice_reg(int s, logic [7:0] offset);
    return 12'(32'h100 * (s + 1)) + 12'(offset);
  endfunction

  // ==========================================================================
  // Output checks and the per-cycle loop
  // ==========================================================================

  int  core_low_cycles;

  task automatic output_checks();
    bit outputs_known;
    if (core_up_cycles < 8)
      return;
    outputs_known = !$isunknown(m_axi_aresetn) && !$isunknown(s_axil_phase);
    for (int s = 0; s < SLICES; s++) begin
      if ($isunknown(enq_ready[s]) || $isunknown(deq_credit[s]) || $isunknown(deq_nonempty[s]) ||
          $isunknown(egr_valid[s]) || $isunknown(egr_data[s]) || $isunknown(egr_queue[s]) ||
          $isunknown(egr_sop[s]) || $isunknown(egr_eop[s]) || $isunknown(egr_error[s]))
        outputs_known = 1'b0;
      if (enq_ready[s] !== 1'b1)
        ready_low_after_reset[s]++;
    end
    if ($isunknown(m_axi_awvalid) || $isunknown(m_axi_wvalid) || $isunknown(m_axi_arvalid) ||
        $isunknown(m_axi_bready) || $isunknown(m_axi_rready) ||
        (m_axi_awvalid === 1'b1 && ($isunknown(m_axi_awaddr) || $isunknown(m_axi_awlen))) ||
        (m_axi_wvalid === 1'b1 && ($isunknown(m_axi_wdata) || $isunknown(m_axi_wlast))) ||
        (m_axi_arvalid === 1'b1 && ($isunknown(m_axi_araddr) || $isunknown(m_axi_arlen))))
      outputs_known = 1'b0;
    if (cfg_rst_n === 1'b1 &&
        ($isunknown(s_axil_awready) || $isunknown(s_axil_wready) || $isunknown(s_axil_bvalid) ||
         $isunknown(s_axil_arready) || $isunknown(s_axil_rvalid) ||
         (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))))
      outputs_known = 1'b0;
    if (!outputs_known)
      fail("unknown value on an output after reset");
  endtask

  task automatic core_reset_seen();
    // Queue state is lost with the slices, so the bench forgets it too.
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES; q++) begin
        lost_to_reset += pend[s][q].size();
        pend[s][q].delete();
      end
      req_fifo[s].delete();
      enq_jobs[s].delete();
      deq_list[s].delete();
      gen_busy[s]      = 1'b0;
      eg_in[s]         = 1'b0;
      credits[s]       = 0;
      offered[s]       = 0;
      delivered[s]     = 0;
      restored_pkts[s] = 0;
      restored_sop[s]  = 0;
      cut_pkts[s]      = 0;
      dropped[s]       = 0;
      dropped_ext[s]   = 0;
      empties[s]       = 0;
      requests[s]      = 0;
      trunc_offered[s] = 0;
      trunc_seen[s]    = 0;
      seg_writes[s]    = 0;
    end
    region_resets = 0;
    credit_reset();
  endtask

  // ==========================================================================
  // Region reset after a power-good drop
  // ==========================================================================

  logic pwr_good_last;
  int   pwr_fall_edges;

  // m_axi_aresetn must be low by the fifth rising edge after evt_pwr_good
  // falls. The bench drives the pin just after an edge and sees each output
  // one edge after it is driven, so the reset must be seen low by the sixth
  // edge that the bench counts from the drop.
  task automatic power_good_step();
    if (pwr_good_last === 1'b1 && evt_pwr_good === 1'b0 && core_rst_n === 1'b1 && m_axi_aresetn === 1'b1)
      pwr_fall_edges = 1;
    else if (pwr_fall_edges > 0)
      pwr_fall_edges++;
    pwr_good_last = evt_pwr_good;
    if (pwr_fall_edges == 0)
      return;
    if (m_axi_aresetn !== 1'b1) begin
      trace($sformatf("P aresetn_low %0d", pwr_fall_edges - 1));
      pwr_fall_edges = 0;
    end else if (pwr_fall_edges >= 6 || core_rst_n !== 1'b1) begin
      if (core_rst_n === 1'b1)
        fail("m_axi_aresetn still high after the fifth rising edge after evt_pwr_good fell");
      pwr_fall_edges = 0;
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      if (core_low_cycles == 0)
        core_reset_seen();
      core_up_cycles = 0;
      core_low_cycles++;
    end else begin
      core_up_cycles++;
      core_low_cycles = 0;
    end
    output_checks();
    credit_rail_watch();
    for (int s = 0; s < SLICES; s++) begin
      egress_step(s);
      dequeue_step(s);
      credit_step(s);
      enqueue_step(s);
    end
    power_good_step();
    axi_step();
    axil_step();
    stats_step();
  end

  // ==========================================================================
  // Rate windows
  // ==========================================================================

  bit     window_on;
  longint window_cycles;
  int     window_enq   [SLICES];
  int     window_egr   [SLICES];
  int     window_w;
  int     window_w_ready;
  int     window_restored;
  int     restored_last;

  task automatic stats_step();
    if (!window_on) begin
      restored_last = restored_beats;
      return;
    end
    window_cycles++;
    for (int s = 0; s < SLICES; s++) begin
      if (enq_valid[s] === 1'b1 && enq_ready[s] === 1'b1)
        window_enq[s]++;
      if (egr_valid[s] === 1'b1)
        window_egr[s]++;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1)
      window_w++;
    if (m_axi_wready === 1'b1)
      window_w_ready++;
    window_restored += restored_beats - restored_last;
    restored_last = restored_beats;
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic tick(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic send(int s, int q, int cls, int len, int gap = 0);
    job_t j;
    j.q      = q;
    j.cls    = cls;
    j.len    = len;
    j.gap    = gap;
    enq_jobs[s].push_back(j);
  endtask

  function automatic bit enqueue_idle();
    for (int s = 0; s < SLICES; s++)
      if (gen_busy[s] || enq_jobs[s].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_enqueue_idle(int limit);
    int waited;
    waited = 0;
    while (!enqueue_idle() && waited < limit) begin
      tick(1);
      waited++;
    end
    if (!enqueue_idle())
      fail("enqueue did not finish");
    tick(4);
  endtask

  function automatic int pending_packets(int s);
    int n;
    n = 0;
    for (int q = 0; q < QUEUES; q++)
      n += pend[s][q].size();
    return n;
  endfunction

  function automatic int stored_packets(int s, int q);
    return pend[s][q].size();
  endfunction

  task automatic wait_free_list();
    logic [31:0] status;
    logic [1:0]  resp;
    int          tries;
    tries = 0;
    status = '0;
    resp = 2'b00;
    while (status[3] !== 1'b1 && tries < 150 && resp != 2'b11) begin
      reg_access(1'b0, REG_STATUS, '0, 4'h0, status, resp);
      tick(20);
      tries++;
    end
    trace($sformatf("P status %h", status));
    if (status[3] !== 1'b1)
      fail("free list never became ready");
  endtask

  // Every queue is requested until the design has nothing left to send.
  task automatic drain(int limit);
    int  settled [SLICES];
    int  waited;
    int  quiet;
    bit  busy;
    for (int s = 0; s < SLICES; s++) begin
      deq_mask[s] = '1;
      deq_mode[s] = DEQ_AUTO;
    end
    waited = 0;
    quiet  = 0;
    for (int s = 0; s < SLICES; s++)
      settled[s] = 0;
    while (quiet < 300 && waited < limit) begin
      tick(1);
      waited++;
      busy = !enqueue_idle();
      for (int s = 0; s < SLICES; s++) begin
        if (credits[s] == CREDITS && !eg_in[s] && egr_valid[s] !== 1'b1)
          settled[s]++;
        else
          settled[s] = 0;
        // every credit is back and the egress is quiet, so what is still
        // outstanding was answered empty
        if (settled[s] > 20)
          while (req_fifo[s].size() > 0)
            answered_empty(s, req_fifo[s].pop_front());
        if (deq_nonempty[s] !== '0 || credits[s] != CREDITS || eg_in[s] || egr_valid[s] === 1'b1)
          busy = 1'b1;
      end
      quiet = busy ? 0 : quiet + 1;
    end
    if (quiet < 300) begin
      fail($sformatf("queues did not drain in %0d cycles", limit));
      drain_failed = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      deq_mode[s] = DEQ_OFF;
      deq_mask[s] = '0;
    end
  endtask

  task automatic set_low_water(int s, int value);
    reg_write(slice_reg(s, SREG_LOW_WATER), 32'(value));
    trace($sformatf("P low_water %0d %0d", s, value));
  endtask

  task automatic inject(int s, int q, int kind);
    reg_write(slice_reg(s, SREG_ERR_INJECT), {16'h0, 3'b0, 5'(q), 6'h0, 2'(kind)});
    pending_inject[s][q] = kind;
    trace($sformatf("I %0d %0d %0d", s, q, kind));
  endtask

  task automatic core_reset_pulse(int cycles);
    trace("P core_reset");
    core_rst_n <= 1'b0;
    tick(cycles);
  endtask

  // ==========================================================================
  // End of run: counters against the bench's own counts
  // ==========================================================================

  int exp_tail_drops;
  int exp_admit_drops;
  int exp_ecc_corr_min;
  int exp_ecc_uncorr_min;
  bit check_evict_count;
  bit check_free_blocks;
  bit expect_external_drops;

  task automatic final_checks();
    logic [31:0] v [14];
    logic [31:0] g [10];
    int          sum_evicted;
    int          sum_abandoned;
    int          sum_restored_sop;
    int          sum_restored;

    // Every failure of the end-of-run checks is printed. After a failed
    // drain the egress is no longer scored, because the requests still
    // outstanding are written off below.
    final_phase      = 1'b1;
    sum_evicted      = 0;
    sum_abandoned    = 0;
    sum_restored_sop = 0;
    sum_restored     = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 14; k++)
        reg_read(slice_reg(s, 8'(4 * k)), v[k]);
      for (int q = 0; q < QUEUES; q++)
        while (pend[s][q].size() > 0)
          judge_drop(s, q, pend[s][q].pop_front());
      empties[s] += req_fifo[s].size();
      foreach (req_fifo[s][i])
        credit_no_beat(s, req_fifo[s][i].t);
      req_fifo[s].delete();
      credit_finish(s);
      trace($sformatf("K %0d free %0d enq %0d deq %0d admit %0d tail %0d empty %0d trunc %0d corr %0d uncorr %0d rail %0d evicted %0d abandoned %0d",
                      s, v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11], v[12], v[13]));
      trace($sformatf("B %0d offered %0d delivered %0d dropped %0d external %0d empty %0d requests %0d cut %0d restored %0d",
                      s, offered[s], delivered[s], dropped[s], dropped_ext[s], empties[s], requests[s],
                      cut_pkts[s], restored_pkts[s]));

      if (v[2] != SEGMENTS)
        fail($sformatf("slice %0d FREE_SEGS %0d after draining", s, v[2]));
      if (v[3] + v[5] != offered[s])
        fail($sformatf("slice %0d ENQ_PKTS %0d + ADMIT_DROPS %0d, offered %0d", s, v[3], v[5], offered[s]));
      if (!rail_run && v[4] != delivered[s])
        fail($sformatf("slice %0d DEQ_PKTS %0d, delivered %0d", s, v[4], delivered[s]));
      if (rail_run && (v[4] < delivered[s] || v[4] > delivered[s] + cut_pkts[s]))
        fail($sformatf("slice %0d DEQ_PKTS %0d, delivered %0d and cut %0d", s, v[4], delivered[s], cut_pkts[s]));
      if (!rail_run && v[5] + v[6] + v[11] != dropped[s])
        fail($sformatf("slice %0d drop counters %0d+%0d+%0d, bench saw %0d dropped", s, v[5], v[6], v[11], dropped[s]));
      if (rail_run && (v[5] + v[6] + v[11] < dropped[s] || v[5] + v[6] + v[11] > dropped[s] + cut_pkts[s]))
        fail($sformatf("slice %0d drop counters %0d+%0d+%0d, bench saw %0d dropped and %0d cut", s,
                       v[5], v[6], v[11], dropped[s], cut_pkts[s]));
      if (!rail_run && v[7] != empties[s])
        fail($sformatf("slice %0d EMPTY_REQS %0d, bench saw %0d", s, v[7], empties[s]));
      if (rail_run && (v[7] > empties[s] || empties[s] > v[7] + v[11]))
        fail($sformatf("slice %0d EMPTY_REQS %0d, bench saw %0d with %0d rail drops", s, v[7], empties[s], v[11]));
      if (v[8] < trunc_seen[s] || v[8] > trunc_offered[s])
        fail($sformatf("slice %0d TRUNCATED %0d, bench delivered %0d of %0d", s, v[8], trunc_seen[s], trunc_offered[s]));
      if (!rail_run && v[11] != 0)
        fail($sformatf("slice %0d RAIL_DROPS %0d in a run with the rail on", s, v[11]));
      if (exp_tail_drops >= 0 && v[6] != exp_tail_drops)
        fail($sformatf("slice %0d TAIL_DROPS %0d, expected %0d", s, v[6], exp_tail_drops));
      if (exp_admit_drops >= 0 && v[5] != exp_admit_drops)
        fail($sformatf("slice %0d ADMIT_DROPS %0d, expected %0d", s, v[5], exp_admit_drops));
      if (int'(v[9]) < exp_ecc_corr_min || (exp_ecc_corr_min == 0 && v[9] != 0))
        fail($sformatf("slice %0d ECC_CORR %0d, expected %0s%0d", s, v[9], exp_ecc_corr_min == 0 ? "" : "at least ", exp_ecc_corr_min));
      if (int'(v[10]) < exp_ecc_uncorr_min || (exp_ecc_uncorr_min == 0 && v[10] != 0))
        fail($sformatf("slice %0d ECC_UNCORR %0d, expected %0s%0d", s, v[10], exp_ecc_uncorr_min == 0 ? "" : "at least ", exp_ecc_uncorr_min));
      if (check_evict_count && v[12] + v[13] != seg_writes[s])
        fail($sformatf("slice %0d EVICTED %0d + ABANDONED %0d, bench saw %0d segment writes", s, v[12], v[13], seg_writes[s]));
      if (credits[s] != CREDITS)
        fail($sformatf("slice %0d holds %0d credits at the end", s, credits[s]));
      if (deq_nonempty[s] !== '0)
        fail($sformatf("slice %0d nonempty %h after draining", s, deq_nonempty[s]));
      sum_evicted      += int'(v[12]);
      sum_abandoned    += int'(v[13]);
      sum_restored_sop += restored_sop[s];
      sum_restored     += restored_pkts[s];
    end

    if (expect_external_drops && dropped_ext[0] + dropped_ext[1] + dropped_ext[2] + dropped_ext[3] == 0)
      fail("no packet with external data was dropped, so the rail case was not reached");

    for (int k = 0; k < 10; k++)
      reg_read(12'(4 * k), g[k]);
    trace($sformatf("K g id %h ctrl %h status %h free %0d evicted %0d abandoned %0d restored %0d axi_err %0d",
                    g[0], g[1], g[2], g[5], g[6], g[7], g[8], g[9]));
    if (g[0] != 32'h50424D01)
      fail($sformatf("ID reads %h", g[0]));
    // The region's counters cover the time since its last reset, which is
    // the core reset alone unless the rail went off or the region was
    // isolated. The slice counters cover the time since the core reset.
    trace($sformatf("B g region_resets %0d writes %0d restored %0d to %0d", region_resets, region_writes,
                    region_restored_sop, region_restored));
    if (g[6] + g[7] != region_writes)
      fail($sformatf("EVT_EVICTED %0d + EVT_ABANDONED %0d, bench saw %0d segment writes since the region reset",
                     g[6], g[7], region_writes));
    if (region_resets <= 1 && g[6] != sum_evicted)
      fail($sformatf("EVT_EVICTED %0d, slices report %0d", g[6], sum_evicted));
    if (region_resets <= 1 && g[7] != sum_abandoned)
      fail($sformatf("EVT_ABANDONED %0d, slices report %0d", g[7], sum_abandoned));
    if (g[6] > sum_evicted || g[7] > sum_abandoned)
      fail($sformatf("EVT_EVICTED %0d and EVT_ABANDONED %0d exceed the slices' %0d and %0d", g[6], g[7],
                     sum_evicted, sum_abandoned));
    if (g[8] < region_restored_sop || g[8] > region_restored)
      fail($sformatf("EVT_RESTORED %0d, bench saw %0d to %0d restored packets since the region reset", g[8],
                     region_restored_sop, region_restored));
    if (g[9] != 32'(axi_errors))
      fail($sformatf("EVT_AXI_ERR %0d, bench answered %0d responses other than OKAY since the region reset",
                     g[9], axi_errors));
    if (check_free_blocks && g[2][3] && g[5] != BLOCKS)
      fail($sformatf("EVT_FREE %0d after draining", g[5]));
    if (check_free_blocks && g[2][2] !== 1'b1)
      fail("engine not idle after draining");
    if (axi_unwritten_reads > 0)
      fail($sformatf("%0d AXI4 reads of segment slots never written", axi_unwritten_reads));
    $display("INFO credits judged exactly %0d after an empty answer and %0d after a first beat, %0d in windows, at most %0d waiting",
             credit_total_empty, credit_total_beat, credit_total_window, credit_backlog_max);
    $display("INFO restored beats held at most %0d %0d %0d %0d of %0d rows", restore_held_max[0], restore_held_max[1],
             restore_held_max[2], restore_held_max[3], RESTORE_ROWS);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("INFO run %s seed %0d cycles %0d, %0d packets lost to core reset", test_name, seed, cycle,
             lost_to_reset);
    for (int s = 0; s < SLICES; s++)
      if (ready_low_after_reset[s] != 0)
        fail($sformatf("enqueue %0d ready low for %0d cycles out of reset", s, ready_low_after_reset[s]));
    trace("Z");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("CHECK FAIL total %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "pbm_tb_region.svh"
  `include "pbm_tb_peak.svh"
  `include "pbm_tb_tests.svh"
  `include "pbm_tb_directed.svh"

  int watchdog_cycles;

  initial begin
    core_rst_n     = 1'b0;
    cfg_rst_n      = 1'b0;
    evt_pwr_good   = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    cycle          = 0;
    errors         = 0;
    final_phase    = 1'b0;
    drain_failed   = 1'b0;
    finished       = 1'b0;
    lost_to_reset  = 0;
    core_up_cycles = 0;
    core_low_cycles = 0;
    trace_on       = 1'b1;
    trace_beats    = $test$plusargs("beats");
    drop_policy    = DROP_NONE;
    strict_requested = 1'b0;
    drop_queues    = '0;
    rail_run       = 1'b0;
    req_spacing    = 8;
    exp_tail_drops = 0;
    exp_admit_drops = 0;
    exp_ecc_corr_min = 0;
    exp_ecc_uncorr_min = 0;
    check_evict_count = 1'b1;
    check_free_blocks = 1'b1;
    expect_external_drops = 1'b0;
    latency_on     = 1'b0;
    latency_max    = 0;
    latency_count  = 0;
    restored_beats = 0;
    restored_last  = 0;
    window_on      = 1'b0;
    window_cycles  = 0;
    window_w       = 0;
    window_w_ready = 0;
    window_restored = 0;
    watchdog_cycles = 60000;
    pwr_good_last  = 1'b0;
    credit_power_last = 1'b0;
    credit_total_empty  = 0;
    credit_total_beat   = 0;
    credit_total_window = 0;
    credit_backlog_max  = 0;
    pwr_fall_edges = 0;
    cfg_edge       = 1'b0;
    phase_toggled  = 1'b0;
    phase_last     = 1'b0;
    axil_req       = 1'b0;
    axil_done      = 1'b0;
    axil_state     = 0;
    cfg_low_edges  = 0;
    axil_write     = 1'b0;
    axil_addr      = '0;
    axil_wdata     = '0;
    axil_strb      = '0;
    axil_rdata     = '0;
    axil_resp      = '0;
    axil_aw_done   = 1'b0;
    axil_w_done    = 1'b0;
    axil_w_first   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      enq_valid[s]  = 1'b0;
      enq_data[s]   = '0;
      enq_queue[s]  = '0;
      enq_class[s]  = '0;
      enq_sop[s]    = 1'b0;
      enq_eop[s]    = 1'b0;
      deq_valid[s]  = 1'b0;
      deq_queue[s]  = '0;
      deq_mode[s]   = DEQ_OFF;
      deq_mask[s]   = '0;
      rr_pointer[s] = 0;
      gen_busy[s]   = 1'b0;
      gen_beat[s]   = 0;
      gen_id[s]     = 0;
      gen_gap[s]    = 0;
      gen_job[s]    = '{default: 0};
      eg_in[s]      = 1'b0;
      eg_q[s]       = 0;
      eg_beat[s]    = 0;
      eg_pkt[s]     = '{default: 0};
      eg_restored[s] = 1'b0;
      eg_gap[s]     = 1'b0;
      eg_sop_restored[s] = 1'b0;
      eg_errors[s]  = "";
      window_enq[s] = 0;
      window_egr[s] = 0;
      ready_low_after_reset[s] = 0;
      for (int q = 0; q < QUEUES; q++) begin
        next_id[s][q]  = 0;
        pending_inject[s][q] = 0;
        last_req[s][q] = -1000;
      end
    end
    axi_init();
    core_reset_seen();
    lost_to_reset = 0;
  end

  // The run starts in its own process after the one above has set every
  // variable, because Verilator folds a value that a process set itself
  // across the waits of the tasks it calls.
  initial begin
    @(posedge core_clk);
    run_test();
    final_checks();
    finish_run();
  end

  // watchdog
  initial begin
    #1;
    while (!finished) begin
      @(posedge core_clk);
      if (cycle > longint'(watchdog_cycles) && !finished) begin
        fail($sformatf("watchdog expired after %0d cycles", cycle));
        trace("Z");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
