// ----------------------------------------------------------------------------
// pbm_evt.sv  Eviction engine, restore and AXI4 master
// ----------------------------------------------------------------------------

module pbm_evt #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            axi_enable,
  input  logic            stop,
  input  logic [39:14]    base,

  // eviction beats from the slices
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [255:0]    in_data,
  input  logic            in_first,
  input  logic            in_last,
  input  logic            in_error,
  input  logic [1:0]      in_slice,
  input  logic [QW-1:0]   in_queue,
  input  logic [10:0]     in_cells,

  // write responses and commits
  output logic [3:0]      resp_valid,
  output logic            resp_ok,
  output logic [10:0]     resp_block,
  output logic [5:0]      resp_slot,
  input  logic [3:0]      commit_valid,
  input  logic [3:0]      commit_ok,
  input  logic [3:0]      order_take,
  input  logic [4*QW-1:0] order_queue,
  output logic [3:0]      prep_ready,

  // restore requests
  input  logic [3:0]      restore_valid,
  output logic [3:0]      restore_ready,
  input  logic [4*QW-1:0] restore_queue,
  input  logic [43:0]     restore_block,
  input  logic [23:0]     restore_segs,
  input  logic [23:0]     restore_slot,
  input  logic [3:0]      restore_cell,
  output logic [3:0]      done_valid,
  output logic            done_block_end,
  output logic [5:0]      done_slot,
  output logic            done_cell,

  // restored beats
  output logic            out_valid,
  output logic [1:0]      out_slice,
  output logic [QW-1:0]   out_queue,
  output logic            out_sop,
  output logic            out_eop,
  output logic            out_error,
  output logic [255:0]    out_data,

  // AXI4 master
  output logic            m_axi_awvalid,
  input  logic            m_axi_awready,
  output logic [39:0]     m_axi_awaddr,
  output logic [7:0]      m_axi_awlen,
  output logic [2:0]      m_axi_awsize,
  output logic [1:0]      m_axi_awburst,
  output logic            m_axi_wvalid,
  input  logic            m_axi_wready,
  output logic [255:0]    m_axi_wdata,
  output logic [31:0]     m_axi_wstrb,
  output logic            m_axi_wlast,
  input  logic            m_axi_bvalid,
  output logic            m_axi_bready,
  input  logic [1:0]      m_axi_bresp,
  output logic            m_axi_arvalid,
  input  logic            m_axi_arready,
  output logic [39:0]     m_axi_araddr,
  output logic [7:0]      m_axi_arlen,
  output logic [2:0]      m_axi_arsize,
  output logic [1:0]      m_axi_arburst,
  input  logic            m_axi_rvalid,
  output logic            m_axi_rready,
  input  logic [255:0]    m_axi_rdata,
  input  logic [1:0]      m_axi_rresp,
  input  logic            m_axi_rlast,

  // status
  output logic            idle,
  output logic            free_ready,
  output logic            evict_ok,
  output logic [11:0]     free_count,
  output logic [31:0]     count_evicted,
  output logic [31:0]     count_abandoned,
  output logic [31:0]     count_restored,
  output logic [31:0]     count_axi_error
);

  localparam int          ENTRIES     = 4 * QUEUES;
  localparam int          IW          = $clog2(ENTRIES);
  localparam int          AW_DEPTH    = 2;
  localparam int          B_DEPTH     = 8;
  localparam int          TASK_DEPTH  = 4;
  localparam int          TAG_DEPTH   = 4;
  localparam logic [7:0]  FIFO_ROW    = 8'd240;
  localparam logic [7:0]  HEADER_ROW  = 8'd64;
  localparam logic [5:0]  BLOCK_SLOTS = 6'd60;

  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_wstrb   = '1;

  // open-block entries
  // Each slice and queue owns an 18-bit entry {open, block, committed slots}
  // in staging rows 128 and up, four entries to a row, one per macro. The
  // entry of an ordered queue is read when the order is given, well before
  // the segment's first beat arrives, and is kept per slice.
  localparam logic [7:0] TABLE_ROW  = 8'd128;
  localparam int         TABLE_ROWS = ENTRIES / 4;

  logic [3:0]    prep_pending;
  logic [3:0]    prep_open;
  logic [QW-1:0] prep_queue [4];
  logic [10:0]   prep_block [4];
  logic [5:0]    prep_count [4];
  logic [3:0]    table_write_pending;
  logic [IW-1:0] table_write_index [4];
  logic [17:0]   table_write_entry [4];
  logic          close_read_pending;
  logic          close_write_pending;
  logic [16:0]   close_entry;
  logic          close_now;
  logic          close_push;
  logic          table_clearing;
  logic [7:0]    clear_row;
  logic          table_write;
  logic          table_read;
  logic [2:0]    table_source;
  logic [IW-1:0] table_index;
  logic [17:0]   table_entry;
  logic          table_read_pending;
  logic [2:0]    table_read_source;
  logic [1:0]    table_read_macro;
  logic [17:0]   table_read_entry;

  // restore state, declared early for the commit logic
  typedef enum logic [3:0] {
    RESTORE_IDLE,
    RESTORE_ACCEPT,
    RESTORE_CLOSE,
    RESTORE_CLOSE_FLUSH,
    RESTORE_WAIT,
    RESTORE_HEADER,
    RESTORE_HEADER_DATA,
    RESTORE_WALK,
    RESTORE_ENTRY,
    RESTORE_ISSUE,
    RESTORE_FETCH,
    RESTORE_SEND,
    RESTORE_DONE
  } restore_state_t;

  restore_state_t restore_state;
  logic [1:0]     restore_slice;
  logic [1:0]     restore_pick;
  logic [QW-1:0]  request_queue;
  logic [10:0]    request_block;
  logic [5:0]     request_segs;
  logic [5:0]     walk_slot;
  logic           walk_cell;
  logic           walk_end;
  logic           walk_block_end;
  logic           walk_eop;
  logic [31:0]    walk_entry;
  logic           cache_valid;
  logic [10:0]    cache_block;
  logic [6:0]     packet_beats;
  logic [63:0]    packet_error;
  logic [6:0]     send_index;
  logic           send_pending;
  logic           send_last;
  logic [2:0]     header_beat;
  logic [IW-1:0]  request_index;
  logic           restore_candidates_any;
  logic [3:0]     restore_candidates;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [3:0]   stage_ce;
  logic         stage_we;
  logic [7:0]   stage_addr;
  logic [255:0] stage_wdata;
  logic [255:0] stage_rdata;

  sram_256x64 u_stage0 (
    .clk   (core_clk),
    .ce    (stage_ce[0]),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata[63:0]),
    .rdata (stage_rdata[63:0])
  );

  sram_256x64 u_stage1 (
    .clk   (core_clk),
    .ce    (stage_ce[1]),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata[127:64]),
    .rdata (stage_rdata[127:64])
  );

  sram_256x64 u_stage2 (
    .clk   (core_clk),
    .ce    (stage_ce[2]),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata[191:128]),
    .rdata (stage_rdata[191:128])
  );

  sram_256x64 u_stage3 (
    .clk   (core_clk),
    .ce    (stage_ce[3]),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata[255:192]),
    .rdata (stage_rdata[255:192])
  );

  logic         restore_ce;
  logic         restore_we;
  logic [7:0]   restore_addr;
  logic [255:0] restore_rdata;

  sram_256x64 u_restore0 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (m_axi_rdata[63:0]),
    .rdata (restore_rdata[63:0])
  );

  sram_256x64 u_restore1 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (m_axi_rdata[127:64]),
    .rdata (restore_rdata[127:64])
  );

  sram_256x64 u_restore2 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (m_axi_rdata[191:128]),
    .rdata (restore_rdata[191:128])
  );

  sram_256x64 u_restore3 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (m_axi_rdata[255:192]),
    .rdata (restore_rdata[255:192])
  );

  logic        free_ce;
  logic        free_we;
  logic [10:0] free_addr;
  logic [38:0] free_wdata;
  logic [38:0] free_rdata;

  sram_2048x39 u_free_list (
    .clk   (core_clk),
    .ce    (free_ce),
    .we    (free_we),
    .addr  (free_addr),
    .wdata (free_wdata),
    .rdata (free_rdata)
  );

  // ==========================================================================
  // Free list
  // ==========================================================================

  logic        alloc_valid;
  logic [10:0] alloc_block;
  logic        alloc_take;
  logic        release_a_valid;
  logic [10:0] release_a_block;
  logic        release_b_valid;
  logic [10:0] release_b_block;
  logic        release_b_busy;

  pbm_evt_free u_free (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .mem_ce          (free_ce),
    .mem_we          (free_we),
    .mem_addr        (free_addr),
    .mem_wdata       (free_wdata),
    .mem_rdata       (free_rdata),
    .ready           (free_ready),
    .free_blocks     (free_count),
    .alloc_valid     (alloc_valid),
    .alloc_block     (alloc_block),
    .alloc_take      (alloc_take),
    .release_a_valid (release_a_valid),
    .release_a_block (release_a_block),
    .release_b_valid (release_b_valid),
    .release_b_block (release_b_block),
    .release_b_busy  (release_b_busy)
  );

  // Four free blocks cover one new block for every slice's eviction in flight.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evict_ok <= 1'b0;
    end else begin
      evict_ok <= free_ready && axi_enable && !stop && free_count >= 12'd4;
    end
  end

  // ==========================================================================
  // Eviction intake
  // ==========================================================================

  logic          accept;
  logic          accept_first;
  logic [IW-1:0] in_index;
  logic          in_mid;
  logic          in_discard;
  logic [2:0]    in_beat;
  logic          start_ok;
  logic          direct;
  logic          stage_write;
  logic [4:0]    stage_count;
  logic [3:0]    stage_head;
  logic [3:0]    stage_tail;
  logic          drain_issue;
  logic          flush_issue;
  logic          read_pending;
  logic          read_flush;
  logic          w_free;
  logic [1:0]    aw_count;
  logic [3:0]    b_count;
  logic          aw_push;
  logic [39:0]   aw_push_addr;
  logic [7:0]    aw_push_len;
  logic          b_push;
  logic          b_pop;
  logic          b_push_header;
  logic [1:0]    b_push_slice;

  assign accept       = in_valid && in_ready;
  assign accept_first = accept && in_first;
  assign in_index     = IW'(in_slice * QUEUES + in_queue);
  assign w_free       = !m_axi_wvalid || m_axi_wready;

  // A segment is taken on only with an open block or a free one to hand.
  // Otherwise its beats are dropped and the slice is told to abandon it.
  logic prep_match;

  assign prep_match = prep_ready[in_slice] && prep_queue[in_slice] == in_queue;
  assign start_ok   = axi_enable && !stop && prep_match && (prep_open[in_slice] || alloc_valid);
  assign direct   = stage_count == 5'd0 && !read_pending && w_free;

  // per-slice eviction in flight
  logic [3:0]    inflight;
  logic [3:0]    inflight_closed;
  logic [3:0]    inflight_fresh;
  logic [QW-1:0] inflight_queue [4];
  logic [10:0]   inflight_block [4];
  logic [5:0]    inflight_slot  [4];
  logic [10:0]   inflight_cells [4];
  logic [7:0]    inflight_error [4];
  logic [3:0]    local_resp;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_mid     <= 1'b0;
      in_discard <= 1'b0;
      in_beat    <= '0;
    end else if (accept) begin
      in_mid  <= !in_last;
      in_beat <= in_first ? 3'd1 : in_beat + 3'd1;
      if (in_first) begin
        in_discard <= !start_ok;
      end else if (!in_mid) begin
        in_discard <= 1'b1;
      end
    end
  end

  logic beat_discard;

  assign beat_discard = in_first ? !start_ok : (in_discard || !in_mid);
  assign stage_write  = accept && !beat_discard && !direct;
  assign alloc_take   = accept_first && start_ok && !prep_open[in_slice];
  assign aw_push      = (accept_first && start_ok) || flush_issue;
  assign b_push       = aw_push;

  always_ff @(posedge core_clk) begin
    if (accept_first) begin
      inflight_queue[in_slice] <= in_queue;
      inflight_cells[in_slice] <= in_cells;
      inflight_block[in_slice] <= prep_open[in_slice] ? prep_block[in_slice] : alloc_block;
      inflight_slot[in_slice]  <= prep_open[in_slice] ? prep_count[in_slice] : 6'd0;
      inflight_fresh[in_slice] <= !prep_open[in_slice];
    end
    if (accept) begin
      if (in_first) begin
        inflight_error[in_slice] <= {7'b0, in_error};
      end else begin
        inflight_error[in_slice][in_beat] <= in_error;
      end
    end
  end

  // ==========================================================================
  // Staging port
  // ==========================================================================

  // Beats that meet a stalled W channel are parked in rows 240 to 255 and the
  // intake is held until they drain. Rows below hold each open block's
  // partly filled header beat.
  typedef enum logic [2:0] {
    HEADER_IDLE,
    HEADER_READ,
    HEADER_MERGE,
    HEADER_WRITE,
    HEADER_FLUSH
  } header_state_t;

  header_state_t header_state;
  logic          header_read;
  logic          header_write;
  logic [63:0]   merge_word;
  logic          port_busy;

  // header tasks
  logic [TASK_DEPTH-1:0] task_valid;
  logic [IW-1:0]         task_row    [TASK_DEPTH];
  logic                  task_entry  [TASK_DEPTH];
  logic [2:0]            task_lane   [TASK_DEPTH];
  logic [18:0]           task_value  [TASK_DEPTH];
  logic                  task_clear  [TASK_DEPTH];
  logic                  task_flush  [TASK_DEPTH];
  logic [10:0]           task_block  [TASK_DEPTH];
  logic [2:0]            task_beat   [TASK_DEPTH];
  logic [1:0]            task_head;
  logic [1:0]            task_tail;
  logic [2:0]            task_count;
  logic                  task_push;
  logic [IW-1:0]         push_row;
  logic                  push_entry;
  logic [2:0]            push_lane;
  logic [18:0]           push_value;
  logic                  push_clear;
  logic                  push_flush;
  logic [10:0]           push_block;
  logic [2:0]            push_beat;
  logic                  task_pop;
  logic                  flush_wanted;

  assign flush_wanted = header_state == HEADER_FLUSH;
  assign drain_issue  = !stage_write && stage_count != 5'd0 && !read_pending && w_free;
  assign flush_issue  = !stage_write && !drain_issue && flush_wanted && !in_ready && !in_mid &&
                        stage_count == 5'd0 && !read_pending && w_free && aw_count != 2'(AW_DEPTH) &&
                        b_count != 4'(B_DEPTH);
  assign port_busy    = stage_write || drain_issue || flush_issue || table_clearing || table_write || table_read;
  assign header_read  = header_state == HEADER_READ && !port_busy;
  assign header_write = header_state == HEADER_WRITE && !port_busy;

  logic [1:0] merge_macro;

  assign merge_macro = task_lane[task_head][2:1];

  always_comb begin
    stage_ce    = 4'b0;
    stage_we    = 1'b0;
    stage_addr  = 8'(task_row[task_head]);
    stage_wdata = in_data;
    if (stage_write) begin
      stage_ce   = 4'hF;
      stage_we   = 1'b1;
      stage_addr = FIFO_ROW + {4'b0, stage_tail};
    end else if (drain_issue) begin
      stage_ce   = 4'hF;
      stage_addr = FIFO_ROW + {4'b0, stage_head};
    end else if (flush_issue) begin
      stage_ce   = 4'hF;
    end else if (table_clearing) begin
      stage_ce    = 4'hF;
      stage_we    = 1'b1;
      stage_addr  = TABLE_ROW + clear_row;
      stage_wdata = '0;
    end else if (table_write) begin
      stage_ce[table_index[1:0]] = 1'b1;
      stage_we                   = 1'b1;
      stage_addr                 = TABLE_ROW + 8'(table_index[IW-1:2]);
      stage_wdata                = {4{46'b0, table_entry}};
    end else if (table_read) begin
      stage_ce[table_index[1:0]] = 1'b1;
      stage_addr                 = TABLE_ROW + 8'(table_index[IW-1:2]);
    end else if (header_read) begin
      stage_ce[merge_macro] = 1'b1;
    end else if (header_write) begin
      stage_we = 1'b1;
      if (task_clear[task_head]) begin
        stage_ce    = 4'hF;
        stage_wdata = 256'({6'b0, task_value[task_head], 7'b0}) << (32 * task_lane[task_head]);
      end else begin
        stage_ce[merge_macro] = 1'b1;
        stage_wdata           = {4{merge_word}};
      end
    end
  end

  // staging FIFO pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_count  <= '0;
      stage_head   <= '0;
      stage_tail   <= '0;
      read_pending <= 1'b0;
      read_flush   <= 1'b0;
    end else begin
      if (stage_write) begin
        stage_tail <= stage_tail + 4'd1;
      end
      if (drain_issue) begin
        stage_head <= stage_head + 4'd1;
      end
      stage_count  <= stage_count + {4'b0, stage_write} - {4'b0, drain_issue};
      read_pending <= drain_issue || flush_issue;
      read_flush   <= flush_issue;
    end
  end

  // header task FSM
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
    end else begin
      case (header_state)
        HEADER_IDLE: begin
          if (task_count != 3'd0) begin
            if (!task_entry[task_head]) begin
              header_state <= HEADER_FLUSH;
            end else if (task_clear[task_head]) begin
              header_state <= HEADER_WRITE;
            end else begin
              header_state <= HEADER_READ;
            end
          end
        end
        HEADER_READ: begin
          if (header_read) begin
            header_state <= HEADER_MERGE;
          end
        end
        HEADER_MERGE: begin
          header_state <= HEADER_WRITE;
        end
        HEADER_WRITE: begin
          if (header_write) begin
            header_state <= task_flush[task_head] ? HEADER_FLUSH : HEADER_IDLE;
          end
        end
        default: begin
          if (flush_issue) begin
            header_state <= HEADER_IDLE;
          end
        end
      endcase
    end
  end

  assign task_pop = (header_write && !task_flush[task_head]) || flush_issue;

  always_ff @(posedge core_clk) begin
    if (header_state == HEADER_MERGE) begin
      if (task_lane[task_head][0]) begin
        merge_word <= {6'b0, task_value[task_head], 7'b0, stage_rdata[64*merge_macro +: 32]};
      end else begin
        merge_word <= {stage_rdata[64*merge_macro + 32 +: 32], 6'b0, task_value[task_head], 7'b0};
      end
    end
  end

  // task FIFO
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      task_head  <= '0;
      task_tail  <= '0;
      task_count <= '0;
    end else begin
      if (task_push) begin
        task_tail <= task_tail + 2'd1;
      end
      if (task_pop) begin
        task_head <= task_head + 2'd1;
      end
      task_count <= task_count + {2'b0, task_push} - {2'b0, task_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (task_push) begin
      task_row[task_tail]   <= push_row;
      task_entry[task_tail] <= push_entry;
      task_lane[task_tail]  <= push_lane;
      task_value[task_tail] <= push_value;
      task_clear[task_tail] <= push_clear;
      task_flush[task_tail] <= push_flush;
      task_block[task_tail] <= push_block;
      task_beat[task_tail]  <= push_beat;
    end
  end

  // ==========================================================================
  // AW channel and W register
  // ==========================================================================

  logic [39:0] aw_addr_fifo [AW_DEPTH];
  logic [7:0]  aw_len_fifo  [AW_DEPTH];
  logic        aw_head;
  logic        aw_tail;
  logic        aw_pop;
  logic [25:0] segment_base;
  logic [25:0] header_base;
  logic [5:0]  start_slot;

  assign start_slot   = prep_open[in_slice] ? prep_count[in_slice] : 6'd0;
  assign segment_base = base + {15'b0, prep_open[in_slice] ? prep_block[in_slice] : alloc_block};
  assign header_base  = base + {15'b0, task_block[task_head]};

  always_comb begin
    if (flush_issue) begin
      aw_push_addr = {header_base, 6'd0, task_beat[task_head], 5'd0};
      aw_push_len  = 8'd0;
    end else begin
      aw_push_addr = {segment_base, start_slot + 6'd1, 8'd0};
      aw_push_len  = 8'd7;
    end
  end

  assign b_push_header = flush_issue;
  assign b_push_slice  = in_slice;
  assign aw_pop        = m_axi_awvalid && m_axi_awready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_head  <= '0;
      aw_tail  <= '0;
      aw_count <= '0;
    end else begin
      if (aw_push) begin
        aw_tail <= !aw_tail;
      end
      if (aw_pop) begin
        aw_head <= !aw_head;
      end
      aw_count <= aw_count + {1'b0, aw_push} - {1'b0, aw_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (aw_push) begin
      aw_addr_fifo[aw_tail] <= aw_push_addr;
      aw_len_fifo[aw_tail]  <= aw_push_len;
    end
  end

  assign m_axi_awvalid = aw_count != 2'd0;
  assign m_axi_awaddr  = aw_addr_fifo[aw_head];
  assign m_axi_awlen   = aw_len_fifo[aw_head];

  // W register
  logic [2:0]  stage_beat;
  logic        stage_last [16];

  always_ff @(posedge core_clk) begin
    if (stage_write) begin
      stage_last[stage_tail] <= in_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
    end else if (read_pending || (accept && !beat_discard && direct)) begin
      m_axi_wvalid <= 1'b1;
    end else if (m_axi_wready) begin
      m_axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      m_axi_wdata <= stage_rdata;
      m_axi_wlast <= read_flush || stage_last[stage_head - 4'd1];
    end else if (accept && !beat_discard && direct) begin
      m_axi_wdata <= in_data;
      m_axi_wlast <= in_last;
    end
  end

  // intake ready
  // The intake stops at a segment boundary while a header beat waits, so
  // the header burst never splits a segment burst.
  logic [4:0] stage_count_next;
  logic       in_mid_next;

  assign stage_count_next = stage_count + {4'b0, stage_write} - {4'b0, drain_issue};
  assign in_mid_next      = accept ? !in_last : in_mid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= stage_count_next == 5'd0 && !drain_issue && !flush_issue &&
                  !(flush_wanted && !in_mid_next) &&
                  {1'b0, aw_count} + {2'b0, aw_push} - {2'b0, aw_pop} < 3'(AW_DEPTH) &&
                  b_count + {3'b0, b_push} - {3'b0, b_pop} < 4'(B_DEPTH);
    end
  end

  // ==========================================================================
  // B channel, responses and commits
  // ==========================================================================

  logic       b_header_fifo [B_DEPTH];
  logic [1:0] b_slice_fifo  [B_DEPTH];
  logic [2:0] b_head;
  logic [2:0] b_tail;
  logic       b_okay;
  logic       b_header;
  logic [1:0] b_slice;
  logic [3:0] header_writes;

  assign b_pop    = m_axi_bvalid && m_axi_bready;
  assign b_okay   = m_axi_bresp == 2'b00;
  assign b_header = b_header_fifo[b_head];
  assign b_slice  = b_slice_fifo[b_head];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_head        <= '0;
      b_tail        <= '0;
      b_count       <= '0;
      m_axi_bready  <= 1'b0;
      header_writes <= '0;
    end else begin
      if (b_push) begin
        b_tail <= b_tail + 3'd1;
      end
      if (b_pop) begin
        b_head <= b_head + 3'd1;
      end
      b_count       <= b_count + {3'b0, b_push} - {3'b0, b_pop};
      header_writes <= header_writes + {3'b0, flush_issue} - {3'b0, b_pop && b_header};
      m_axi_bready  <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (b_push) begin
      b_header_fifo[b_tail] <= b_push_header;
      b_slice_fifo[b_tail]  <= b_push_slice;
    end
  end

  // responses to the slices, one per cycle
  logic       resp_local;
  logic [1:0] local_slice;
  logic       resp_from_b;

  assign resp_from_b = b_pop && !b_header;
  assign resp_local  = !resp_from_b && local_resp != 4'b0;

  always_comb begin
    if (local_resp[0]) begin
      local_slice = 2'd0;
    end else if (local_resp[1]) begin
      local_slice = 2'd1;
    end else if (local_resp[2]) begin
      local_slice = 2'd2;
    end else begin
      local_slice = 2'd3;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      resp_valid <= 4'b0;
    end else begin
      resp_valid <= 4'b0;
      if (resp_from_b) begin
        resp_valid[b_slice] <= 1'b1;
      end else if (resp_local) begin
        resp_valid[local_slice] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_local_resp
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        local_resp[s] <= 1'b0;
      end else if (accept && in_last && beat_discard && in_slice == 2'(s)) begin
        local_resp[s] <= 1'b1;
      end else if (resp_local && local_slice == 2'(s)) begin
        local_resp[s] <= 1'b0;
      end
    end
  end


  always_ff @(posedge core_clk) begin
    if (resp_from_b) begin
      resp_ok    <= b_okay && !inflight_closed[b_slice];
      resp_block <= inflight_block[b_slice];
      resp_slot  <= inflight_slot[b_slice];
    end else if (resp_local) begin
      resp_ok    <= 1'b0;
      resp_block <= '0;
      resp_slot  <= '0;
    end
  end

  // commits, taken one at a time
  logic [3:0] commit_pending;
  logic [3:0] commit_good;
  logic       commit_take;
  logic [1:0] commit_slice;
  logic       commit_keep;
  logic [5:0] commit_slot;

  always_comb begin
    if (commit_pending[0]) begin
      commit_slice = 2'd0;
    end else if (commit_pending[1]) begin
      commit_slice = 2'd1;
    end else if (commit_pending[2]) begin
      commit_slice = 2'd2;
    end else begin
      commit_slice = 2'd3;
    end
  end

  assign commit_keep = commit_good[commit_slice] && inflight[commit_slice] && !inflight_closed[commit_slice];
  assign commit_slot = inflight_slot[commit_slice];
  assign commit_take = commit_pending != 4'b0 && !table_write_pending[commit_slice] &&
                       task_count < 3'(TASK_DEPTH) && !close_push && !release_b_busy;

  for (genvar s = 0; s < 4; s++) begin : g_commit
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        commit_pending[s]  <= 1'b0;
        commit_good[s]     <= 1'b0;
        inflight[s]        <= 1'b0;
        inflight_closed[s] <= 1'b0;
      end else begin
        if (commit_valid[s]) begin
          commit_pending[s] <= 1'b1;
          commit_good[s]    <= commit_ok[s];
        end else if (commit_take && commit_slice == 2'(s)) begin
          commit_pending[s] <= 1'b0;
        end
        if (accept_first && in_slice == 2'(s)) begin
          inflight[s]        <= 1'b1;
          inflight_closed[s] <= !start_ok || (close_now && restore_slice == 2'(s) && in_queue == request_queue);
        end else if (commit_take && commit_slice == 2'(s)) begin
          inflight[s]        <= 1'b0;
        end else if (close_now && restore_slice == 2'(s) && inflight_queue[s] == request_queue) begin
          inflight_closed[s] <= 1'b1;
        end
      end
    end
  end


  // header entry of a committed segment
  logic [IW-1:0] commit_index;
  logic [18:0]   commit_entry;

  assign commit_index = IW'(commit_slice * QUEUES + inflight_queue[commit_slice]);
  assign commit_entry = {inflight_error[commit_slice], inflight_cells[commit_slice]};

  // ==========================================================================
  // Open-block table
  // ==========================================================================

  // open-block table port: writes go before reads
  logic [3:0] prep_wanted;
  logic       commit_writes;

  assign prep_wanted   = prep_pending & ~table_write_pending;
  assign commit_writes = commit_keep || (inflight_fresh[commit_slice] && !inflight_closed[commit_slice] &&
                                         inflight[commit_slice]);

  always_comb begin
    table_write  = 1'b0;
    table_read   = 1'b0;
    table_source = 3'd4;
    table_index  = request_index;
    table_entry  = {1'b0, close_entry};
    if (!stage_write && !drain_issue && !flush_issue && !table_clearing) begin
      if (table_write_pending[0]) begin
        table_write  = 1'b1;
        table_source = 3'd0;
      end else if (table_write_pending[1]) begin
        table_write  = 1'b1;
        table_source = 3'd1;
      end else if (table_write_pending[2]) begin
        table_write  = 1'b1;
        table_source = 3'd2;
      end else if (table_write_pending[3]) begin
        table_write  = 1'b1;
        table_source = 3'd3;
      end else if (close_write_pending) begin
        table_write  = 1'b1;
      end else if (prep_wanted[0]) begin
        table_read   = 1'b1;
        table_source = 3'd0;
      end else if (prep_wanted[1]) begin
        table_read   = 1'b1;
        table_source = 3'd1;
      end else if (prep_wanted[2]) begin
        table_read   = 1'b1;
        table_source = 3'd2;
      end else if (prep_wanted[3]) begin
        table_read   = 1'b1;
        table_source = 3'd3;
      end else if (close_read_pending) begin
        table_read   = 1'b1;
      end
    end
    if (table_source != 3'd4) begin
      if (table_write) begin
        table_index = table_write_index[table_source[1:0]];
        table_entry = table_write_entry[table_source[1:0]];
      end else begin
        table_index = IW'(table_source[1:0] * QUEUES + prep_queue[table_source[1:0]]);
      end
    end
  end

  assign close_now        = table_write && table_source == 3'd4;
  assign table_read_entry = stage_rdata[64*table_read_macro +: 18];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_clearing     <= 1'b1;
      clear_row          <= '0;
      table_read_pending <= 1'b0;
    end else begin
      if (table_clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'(TABLE_ROWS - 1)) begin
          table_clearing <= 1'b0;
        end
      end
      table_read_pending <= table_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_read) begin
      table_read_source <= table_source;
      table_read_macro  <= table_index[1:0];
    end
  end

  // per-slice entry kept from the order to the first beat
  for (genvar s = 0; s < 4; s++) begin : g_prep

    logic prep_result;

    assign prep_result = table_read_pending && table_read_source == 3'(s);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        prep_pending[s]        <= 1'b0;
        prep_ready[s]          <= 1'b0;
        prep_open[s]           <= 1'b0;
        table_write_pending[s] <= 1'b0;
      end else begin
        if (order_take[s]) begin
          prep_pending[s] <= 1'b1;
        end else if (table_read && table_source == 3'(s)) begin
          prep_pending[s] <= 1'b0;
        end

        if (order_take[s]) begin
          prep_ready[s] <= 1'b0;
        end else if (prep_result) begin
          prep_ready[s] <= 1'b1;
        end else if (accept_first && in_slice == 2'(s)) begin
          prep_ready[s] <= 1'b0;
        end

        // A restore closing the same block wins over a result read before it.
        if (close_now && restore_slice == 2'(s) && prep_queue[s] == request_queue) begin
          prep_open[s] <= 1'b0;
        end else if (prep_result) begin
          prep_open[s] <= table_read_entry[17];
        end

        if ((alloc_take && in_slice == 2'(s)) || (commit_take && commit_slice == 2'(s) && commit_writes)) begin
          table_write_pending[s] <= 1'b1;
        end else if (table_write && table_source == 3'(s)) begin
          table_write_pending[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (order_take[s]) begin
        prep_queue[s] <= order_queue[QW*s +: QW];
      end
      if (prep_result) begin
        prep_block[s] <= table_read_entry[16:6];
        prep_count[s] <= table_read_entry[5:0];
      end
      if (alloc_take && in_slice == 2'(s)) begin
        table_write_index[s] <= in_index;
        table_write_entry[s] <= {1'b1, alloc_block, 6'd0};
      end else if (commit_take && commit_slice == 2'(s)) begin
        table_write_index[s] <= commit_index;
        if (commit_keep) begin
          table_write_entry[s] <= {commit_slot != BLOCK_SLOTS - 6'd1, inflight_block[s], commit_slot + 6'd1};
        end else begin
          table_write_entry[s] <= {1'b0, inflight_block[s], commit_slot};
        end
      end
    end

  end

  // header task sources
  always_comb begin
    task_push  = 1'b0;
    push_row   = commit_index;
    push_entry = 1'b1;
    push_lane  = commit_slot[2:0];
    push_value = commit_entry;
    push_clear = commit_slot[2:0] == 3'd0;
    push_flush = commit_slot[2:0] == 3'd7 || commit_slot == BLOCK_SLOTS - 6'd1;
    push_block = inflight_block[commit_slice];
    push_beat  = commit_slot[5:3];
    if (commit_take && commit_keep) begin
      task_push = 1'b1;
    end else if (close_push) begin
      task_push  = 1'b1;
      push_row   = request_index;
      push_entry = 1'b0;
      push_flush = 1'b1;
      push_block = close_entry[16:6];
      push_beat  = close_entry[5:3];
    end
  end

  // released blocks
  assign release_b_valid = commit_take && !commit_keep && inflight_fresh[commit_slice] &&
                           !inflight_closed[commit_slice] && inflight[commit_slice];
  assign release_b_block = inflight_block[commit_slice];

  // ==========================================================================
  // Restore
  // ==========================================================================


  assign restore_candidates     = restore_valid & ~inflight;
  assign restore_candidates_any = restore_candidates != 4'b0;
  assign request_index          = IW'(restore_slice * QUEUES + request_queue);

  // Slices take turns, starting after the one served last.
  logic [1:0] restore_last;
  logic [3:0] restore_rotated;

  always_comb begin
    case (restore_last)
      2'd0:    restore_rotated = {restore_candidates[0], restore_candidates[3:1]};
      2'd1:    restore_rotated = {restore_candidates[1:0], restore_candidates[3:2]};
      2'd2:    restore_rotated = {restore_candidates[2:0], restore_candidates[3]};
      default: restore_rotated = restore_candidates;
    endcase
  end

  always_comb begin
    if (restore_rotated[0]) begin
      restore_pick = restore_last + 2'd1;
    end else if (restore_rotated[1]) begin
      restore_pick = restore_last + 2'd2;
    end else if (restore_rotated[2]) begin
      restore_pick = restore_last + 2'd3;
    end else begin
      restore_pick = restore_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      restore_last <= 2'd3;
    end else if (restore_state == RESTORE_IDLE && restore_candidates_any && axi_enable && !stop) begin
      restore_last <= restore_pick;
    end
  end


  // AR channel and read tags
  logic          ar_load;
  logic [39:0]   ar_load_addr;
  logic [7:0]    tag_keep  [TAG_DEPTH];
  logic [7:0]    tag_error [TAG_DEPTH];
  logic [1:0]    tag_head;
  logic [1:0]    tag_tail;
  logic [2:0]    tag_count;
  logic          tag_push;
  logic          tag_pop;
  logic [7:0]    walk_keep;
  logic [7:0]    walk_error;
  logic          r_take;
  logic          r_header;
  logic [2:0]    r_beat;
  logic          r_keep;
  logic          r_okay;
  logic          r_write;
  logic [6:0]    write_index;
  logic          restore_read;
  logic [7:0]    restore_read_row;
  logic          ar_free;

  assign r_take   = m_axi_rvalid && m_axi_rready;
  assign r_header = restore_state == RESTORE_HEADER_DATA;
  assign r_okay   = m_axi_rresp == 2'b00;
  assign r_keep   = tag_keep[tag_head][r_beat];
  assign r_write  = r_take && (r_header || (r_keep && tag_count != 3'd0 && write_index[6] == 1'b0));
  assign tag_pop  = r_take && !r_header && r_beat == 3'd7 && tag_count != 3'd0;
  assign ar_free  = !m_axi_arvalid || m_axi_arready;

  always_comb begin
    restore_ce   = r_write || restore_read;
    restore_we   = r_write;
    restore_addr = restore_read_row;
    if (r_write) begin
      restore_addr = r_header ? HEADER_ROW + {5'b0, header_beat} : {2'b0, write_index[5:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_rready  <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      if (ar_load) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ar_load) begin
      m_axi_araddr <= ar_load_addr;
      m_axi_arlen  <= 8'd7;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_head  <= '0;
      tag_tail  <= '0;
      tag_count <= '0;
      r_beat    <= '0;
    end else begin
      if (tag_push) begin
        tag_tail <= tag_tail + 2'd1;
      end
      if (tag_pop) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_count <= tag_count + {2'b0, tag_push} - {2'b0, tag_pop};
      if (r_take) begin
        r_beat <= m_axi_rlast ? 3'd0 : r_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (tag_push) begin
      tag_keep[tag_tail]  <= walk_keep;
      tag_error[tag_tail] <= walk_error;
    end
  end

  // walk of the block header, one slot per step
  logic [4:0] cell0;
  logic [4:0] cell1;
  logic       cell1_used;
  logic       take0;
  logic       take1;
  logic       end0;
  logic       end1;
  logic [3:0] mask0;
  logic [3:0] mask1;
  logic       next_cell;
  logic [5:0] next_slot;
  logic       packet_end;
  logic [5:0] slot_base;

  assign cell0      = walk_entry[11:7];
  assign cell1      = walk_entry[16:12];
  assign cell1_used = walk_entry[17];
  assign take0      = !walk_cell;
  assign end0       = take0 && cell0[4];
  assign take1      = cell1_used && (walk_cell || (take0 && !cell0[4]));
  assign end1       = take1 && cell1[4];
  assign mask0      = take0 ? 4'((5'd2 << cell0[3:2]) - 5'd1) : 4'b0;
  assign mask1      = take1 ? 4'((5'd2 << cell1[3:2]) - 5'd1) : 4'b0;
  assign walk_keep  = {mask1, mask0};
  assign walk_error = walk_entry[25:18];
  assign next_cell  = end0 && cell1_used;
  assign next_slot  = next_cell ? walk_slot : walk_slot + 6'd1;
  assign packet_end = end0 || end1 || (!next_cell && next_slot >= request_segs);
  assign slot_base  = walk_slot + 6'd1;

  always_comb begin
    ar_load      = 1'b0;
    ar_load_addr = {base + {15'b0, request_block}, slot_base, 8'd0};
    tag_push     = 1'b0;
    restore_read = 1'b0;
    restore_read_row = HEADER_ROW + {5'b0, walk_slot[5:3]};
    case (restore_state)
      RESTORE_HEADER: begin
        ar_load      = ar_free;
        ar_load_addr = {base + {15'b0, request_block}, 14'd0};
      end
      RESTORE_WALK: begin
        restore_read = !r_write;
      end
      RESTORE_ISSUE: begin
        ar_load  = ar_free && tag_count < 3'(TAG_DEPTH);
        tag_push = ar_load;
      end
      RESTORE_SEND: begin
        restore_read     = 1'b1;
        restore_read_row = {1'b0, send_index};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      restore_state  <= RESTORE_IDLE;
      restore_ready  <= 4'b0;
      cache_valid    <= 1'b0;
      done_valid     <= 4'b0;
      send_pending   <= 1'b0;
      write_index    <= '0;
      header_beat    <= '0;
    end else begin
      restore_ready <= 4'b0;
      done_valid    <= 4'b0;
      send_pending  <= restore_state == RESTORE_SEND;
      if (r_take && r_header) begin
        header_beat <= header_beat + 3'd1;
      end
      if (r_write && !r_header) begin
        write_index <= write_index + 7'd1;
      end
      case (restore_state)
        RESTORE_IDLE: begin
          write_index <= '0;
          if (restore_candidates_any && axi_enable && !stop) begin
            restore_ready[restore_pick] <= 1'b1;
            restore_slice               <= restore_pick;
            restore_state               <= RESTORE_ACCEPT;
          end
        end
        RESTORE_ACCEPT: begin
          walk_slot     <= restore_slot[6*restore_slice +: 6];
          walk_cell     <= restore_cell[restore_slice];
          restore_state <= restore_valid[restore_slice] ? RESTORE_CLOSE : RESTORE_IDLE;
        end
        RESTORE_CLOSE: begin
          if (table_read_pending && table_read_source == 3'd4) begin
            if (table_read_entry[17] && table_read_entry[16:6] == request_block) begin
              restore_state <= RESTORE_CLOSE_FLUSH;
            end else begin
              restore_state <= RESTORE_WAIT;
            end
          end
        end
        RESTORE_CLOSE_FLUSH: begin
          if (!close_write_pending && (close_push || close_entry[2:0] == 3'd0)) begin
            restore_state <= RESTORE_WAIT;
          end
        end
        RESTORE_WAIT: begin
          if (cache_valid && cache_block == request_block) begin
            restore_state <= RESTORE_WALK;
          end else if (task_count == 3'd0 && header_state == HEADER_IDLE && header_writes == 4'd0) begin
            cache_valid   <= 1'b0;
            restore_state <= RESTORE_HEADER;
          end
        end
        RESTORE_HEADER: begin
          header_beat <= '0;
          if (ar_load) begin
            restore_state <= RESTORE_HEADER_DATA;
          end
        end
        RESTORE_HEADER_DATA: begin
          if (r_take && m_axi_rlast) begin
            cache_valid   <= 1'b1;
            cache_block   <= request_block;
            restore_state <= RESTORE_WALK;
          end
        end
        RESTORE_WALK: begin
          if (restore_read) begin
            restore_state <= RESTORE_ENTRY;
          end
        end
        RESTORE_ENTRY: begin
          restore_state <= RESTORE_ISSUE;
        end
        RESTORE_ISSUE: begin
          if (ar_load) begin
            walk_slot <= next_slot;
            walk_cell <= next_cell;
            if (packet_end) begin
              walk_eop       <= end0 || end1;
              walk_block_end <= !next_cell && next_slot >= request_segs;
              restore_state  <= RESTORE_FETCH;
            end else begin
              restore_state  <= RESTORE_WALK;
            end
          end
        end
        RESTORE_FETCH: begin
          send_index <= '0;
          if (tag_count == 3'd0 && !m_axi_arvalid) begin
            restore_state <= write_index == 7'd0 ? RESTORE_DONE : RESTORE_SEND;
          end
        end
        RESTORE_SEND: begin
          send_index <= send_index + 7'd1;
          if (send_index + 7'd1 >= write_index || send_index == 7'd63) begin
            restore_state <= RESTORE_DONE;
          end
        end
        default: begin
          if (!send_pending) begin
            done_valid[restore_slice] <= 1'b1;
            restore_state             <= RESTORE_IDLE;
            if (walk_block_end) begin
              cache_valid <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // closing of the block to be restored
  // The block takes no more segments once a restore is issued, and its
  // partly filled header beat is written out before the header is read.
  assign close_push = restore_state == RESTORE_CLOSE_FLUSH && !close_write_pending &&
                      close_entry[2:0] != 3'd0 && task_count < 3'(TASK_DEPTH);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      close_read_pending  <= 1'b0;
      close_write_pending <= 1'b0;
    end else begin
      if (restore_state == RESTORE_ACCEPT && restore_valid[restore_slice]) begin
        close_read_pending <= 1'b1;
      end else if (table_read && table_source == 3'd4) begin
        close_read_pending <= 1'b0;
      end
      if (restore_state == RESTORE_CLOSE && table_read_pending && table_read_source == 3'd4 &&
          table_read_entry[17] && table_read_entry[16:6] == request_block) begin
        close_write_pending <= 1'b1;
      end else if (close_now) begin
        close_write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (restore_state == RESTORE_CLOSE && table_read_pending && table_read_source == 3'd4) begin
      close_entry <= table_read_entry[16:0];
    end
  end

  // The done pulse comes a cycle after the last beat has left, so the slice's
  // own egress can never meet a restored beat.
  assign release_a_valid = restore_state == RESTORE_DONE && !send_pending && walk_block_end;
  assign release_a_block = request_block;

  always_ff @(posedge core_clk) begin
    if (restore_state == RESTORE_ACCEPT) begin
      request_queue <= restore_queue[QW*restore_slice +: QW];
      request_block <= restore_block[11*restore_slice +: 11];
      request_segs  <= restore_segs[6*restore_slice +: 6];
    end
    if (restore_state == RESTORE_ENTRY) begin
      walk_entry <= restore_rdata[32*walk_slot[2:0] +: 32];
    end
    if (r_write && !r_header) begin
      packet_error[write_index[5:0]] <= tag_error[tag_head][r_beat] || !r_okay;
    end
  end

  logic send_sop;
  logic send_error;

  always_ff @(posedge core_clk) begin
    if (restore_state == RESTORE_SEND) begin
      send_last  <= send_index + 7'd1 >= write_index || send_index == 7'd63;
      send_sop   <= send_index == 7'd0;
      send_error <= packet_error[send_index[5:0]];
    end
  end

  // Restored beats leave straight from the buffer macros and are registered
  // at the east edge. A block that ends inside a packet gives no eop, and the
  // packet goes on from the queue's next descriptor.
  assign out_valid = send_pending;
  assign out_data  = restore_rdata;
  assign out_sop   = send_sop;
  assign out_eop   = send_last && walk_eop;
  assign out_error = send_error;

  assign out_slice      = restore_slice;
  assign out_queue      = request_queue;
  assign done_block_end = walk_block_end;
  assign done_slot      = walk_slot;
  assign done_cell      = walk_cell;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(stage_write && stage_count == 5'd16))
        else $error("staging FIFO overflow");
      assert (!(task_push && task_count == 3'(TASK_DEPTH) && !task_pop))
        else $error("header task FIFO overflow");
      assert (!(tag_push && tag_count == 3'(TAG_DEPTH)))
        else $error("read tag FIFO overflow");
      assert (!(accept_first && inflight[in_slice]))
        else $error("second eviction in flight from slice %0d", in_slice);
    end
  end

  // ==========================================================================
  // Counters and idle
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_evicted   <= '0;
      count_abandoned <= '0;
      count_restored  <= '0;
      count_axi_error <= '0;
      idle            <= 1'b1;
    end else begin
      if (commit_take && commit_keep) begin
        count_evicted <= count_evicted + 32'd1;
      end
      if (commit_take && !commit_keep) begin
        count_abandoned <= count_abandoned + 32'd1;
      end
      if (restore_state == RESTORE_DONE && !send_pending) begin
        count_restored <= count_restored + 32'd1;
      end
      count_axi_error <= count_axi_error + {31'b0, (b_pop && !b_okay) || (r_take && !r_okay)};
      idle <= inflight == 4'b0 && commit_pending == 4'b0 && local_resp == 4'b0 && !in_mid &&
              restore_state == RESTORE_IDLE && task_count == 3'd0 && header_state == HEADER_IDLE &&
              stage_count == 5'd0 && !read_pending && !m_axi_wvalid && aw_count == 2'd0 &&
              b_count == 4'd0 && !m_axi_arvalid && tag_count == 3'd0 && prep_pending == 4'b0 &&
              table_write_pending == 4'b0 && !close_read_pending && !close_write_pending && !table_read_pending;
    end
  end

endmodule
