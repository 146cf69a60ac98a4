// ----------------------------------------------------------------------------
// pbm_evt.sv  Eviction engine, restore and AXI4 master
// ----------------------------------------------------------------------------

module pbm_evt #(
  parameter int QUEUES = 24,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            test_mode,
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
  output logic            done_abort,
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
  localparam logic [7:0]  FIFO_ROW    = 8'd240;
  localparam logic [5:0]  BLOCK_SLOTS = 6'd60;

  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_wstrb   = '1;

  // AXI4 enable and isolation request
  // Both arrive from the always-on side, so they are registered here and the
  // engine reads local flops. Traffic starts one cycle later, and the power
  // control registers the request alike, so the two still see it together.
  logic axi_enabled;
  logic stop_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_enabled <= 1'b0;
      stop_seen   <= 1'b0;
    end else begin
      axi_enabled <= axi_enable;
      stop_seen   <= stop;
    end
  end

  // open-block entries
  // Each slice and queue owns an 18-bit entry {open, block, committed slots}
  // in staging rows 128 and up, four entries to a row, one per macro. The
  // entry of an ordered queue is read when the order is given, well before
  // the segment's first beat arrives, and is kept per slice.
  localparam logic [7:0] TABLE_ROW  = 8'd128;
  localparam int         TABLE_ROWS = ENTRIES / 4;

  // The region reset clears the table and the failed header marks above it.
  localparam logic [7:0] MARK_ROW   = 8'd160;
  localparam int         CLEAR_ROWS = int'(MARK_ROW - TABLE_ROW) + 8;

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
  logic          sweep_wanted;
  logic          sweep_push;
  logic [IW-1:0] sweep_index;
  logic [17:0]   sweep_entry;

  // restore hand-off, declared early for the commit logic
  typedef enum logic [2:0] {
    ACCEPT_IDLE,
    ACCEPT_CLOSE,
    ACCEPT_CLOSE_FLUSH,
    ACCEPT_WAIT,
    ACCEPT_MARK
  } accept_state_t;

  accept_state_t accept_state;
  logic [1:0]    restore_slice;
  logic [QW-1:0] request_queue;
  logic [10:0]   request_block;
  logic [IW-1:0] request_index;
  logic          accept_start;
  logic          accept_abort;

  // failed header marks, declared early for the staging port
  typedef enum logic [1:0] {
    MARK_IDLE,
    MARK_READ,
    MARK_MODIFY,
    MARK_WRITE
  } mark_state_t;

  mark_state_t   mark_state;
  mark_state_t   mark_state_next;
  logic          mark_read;
  logic          mark_write;
  logic [10:0]   mark_block;
  logic [63:0]   mark_word;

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

  logic [255:0] r_data;
  logic         restore_ce;
  logic         restore_we;
  logic [7:0]   restore_addr;
  logic [255:0] restore_rdata;

  sram_256x64 u_restore0 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (r_data[63:0]),
    .rdata (restore_rdata[63:0])
  );

  sram_256x64 u_restore1 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (r_data[127:64]),
    .rdata (restore_rdata[127:64])
  );

  sram_256x64 u_restore2 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (r_data[191:128]),
    .rdata (restore_rdata[191:128])
  );

  sram_256x64 u_restore3 (
    .clk   (core_clk),
    .ce    (restore_ce),
    .we    (restore_we),
    .addr  (restore_addr),
    .wdata (r_data[255:192]),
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

  // block area base
  // EVT_BASE is followed only while every block is free, and the copy is held
  // from the first allocation until the next region reset. A cfg_clk reset
  // alone returns the register to 0, and must not move blocks in use.
  logic [39:14] base_hold;

  always_ff @(posedge core_clk) begin
    if (!free_ready || (free_count == 12'd2048 && !alloc_take)) begin
      base_hold <= base;
    end
  end

  // Four free blocks cover one new block for every slice's eviction in flight.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evict_ok <= 1'b0;
    end else begin
      evict_ok <= free_ready && axi_enabled && !stop_seen && free_count >= 12'd4;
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
  logic          w_room;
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

  // A segment is taken on only with an open block or a free one to hand.
  // Otherwise its beats are dropped and the slice is told to abandon it.
  logic prep_match;

  assign prep_match = prep_ready[in_slice] && prep_queue[in_slice] == in_queue;
  assign start_ok   = axi_enabled && !stop_seen && prep_match && (prep_open[in_slice] || alloc_valid);
  assign direct     = stage_count == 5'd0 && !read_pending && w_room;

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

  // Beats that meet a full W output stage are parked in rows 240 to 255 and
  // the intake is held until they drain. Rows below hold each open block's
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
  assign drain_issue  = !stage_write && stage_count != 5'd0 && !read_pending && w_room;
  assign flush_issue  = !stage_write && !drain_issue && flush_wanted && !in_ready && !in_mid &&
                        stage_count == 5'd0 && !read_pending && w_room && aw_count != 2'(AW_DEPTH) &&
                        b_count != 4'(B_DEPTH);
  assign port_busy    = stage_write || drain_issue || flush_issue || table_clearing || table_write || table_read ||
                        mark_read || mark_write;
  assign header_read  = header_state == HEADER_READ && !port_busy;
  assign header_write = header_state == HEADER_WRITE && !port_busy;

  logic [1:0] merge_macro;

  assign merge_macro = task_lane[task_head][2:1];

  always_comb begin
    stage_ce   = 4'b0;
    stage_we   = 1'b0;
    stage_addr = 8'(task_row[task_head]);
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
      stage_ce   = 4'hF;
      stage_we   = 1'b1;
      stage_addr = TABLE_ROW + clear_row;
    end else if (table_write) begin
      stage_ce[table_index[1:0]] = 1'b1;
      stage_we                   = 1'b1;
      stage_addr                 = TABLE_ROW + 8'(table_index[IW-1:2]);
    end else if (table_read) begin
      stage_ce[table_index[1:0]] = 1'b1;
      stage_addr                 = TABLE_ROW + 8'(table_index[IW-1:2]);
    end else if (mark_read || mark_write) begin
      stage_ce[mark_block[7:6]] = 1'b1;
      stage_we                  = mark_write;
      stage_addr                = MARK_ROW + {5'b0, mark_block[10:8]};
    end else if (header_read) begin
      stage_ce[merge_macro] = 1'b1;
    end else if (header_write) begin
      stage_we = 1'b1;
      if (task_clear[task_head]) begin
        stage_ce = 4'hF;
      end else begin
        stage_ce[merge_macro] = 1'b1;
      end
    end
  end

  // staging write data
  // The arriving beat is chosen at the last level, because stage_write
  // settles late behind the intake checks. The other writes' data follow
  // from registered state alone: with no arriving beat to write, a table
  // clear goes first, then a pending table write, then a mark write, then a
  // header write, which is the order of the port above.
  logic [17:0]  table_write_data;
  logic [255:0] other_wdata;

  always_comb begin
    if (table_write_pending[0]) begin
      table_write_data = table_write_entry[0];
    end else if (table_write_pending[1]) begin
      table_write_data = table_write_entry[1];
    end else if (table_write_pending[2]) begin
      table_write_data = table_write_entry[2];
    end else if (table_write_pending[3]) begin
      table_write_data = table_write_entry[3];
    end else begin
      table_write_data = {1'b0, close_entry};
    end
  end

  always_comb begin
    if (table_clearing) begin
      other_wdata = '0;
    end else if (table_write_pending != 4'b0 || close_write_pending) begin
      other_wdata = {4{46'b0, table_write_data}};
    end else if (mark_state == MARK_WRITE) begin
      other_wdata = {4{mark_word}};
    end else if (task_clear[task_head]) begin
      other_wdata = 256'({6'b0, task_value[task_head], 7'b0}) << (32 * task_lane[task_head]);
    end else begin
      other_wdata = {4{merge_word}};
    end
  end

  assign stage_wdata = stage_write ? in_data : other_wdata;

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
  // AW channel and W output stage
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
  assign segment_base = base_hold + {15'b0, prep_open[in_slice] ? prep_block[in_slice] : alloc_block};
  assign header_base  = base_hold + {15'b0, task_block[task_head]};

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

  // W output stage
  // Every beat bound for W passes through a three-entry FIFO, and a beat is
  // sent to it only while a place is free in the registered count, which
  // keeps m_axi_wready away from the staging macros. A place is claimed when
  // the beat is sent, one cycle before a staging read delivers it, so the
  // third entry keeps a drain at one beat per cycle. Entry 0 is the head and
  // drives W directly, so no read mux lies between it and the pins, and a
  // pop moves the other entries up.
  localparam int W_DEPTH = 3;

  logic         stage_last [16];
  logic [255:0] w_data_fifo [W_DEPTH];
  logic         w_last_fifo [W_DEPTH];
  logic [1:0]   w_slot;
  logic [1:0]   w_count;
  logic [1:0]   w_count_next;
  logic [1:0]   w_claimed;
  logic         w_direct;
  logic         w_push;
  logic         w_pop;
  logic         w_claim;
  logic [255:0] w_push_data;
  logic         w_push_last;

  assign w_direct     = accept && !beat_discard && direct;
  assign w_push       = read_pending || w_direct;
  assign w_pop        = m_axi_wvalid && m_axi_wready;
  assign w_claim      = w_direct || drain_issue || flush_issue;
  assign w_count_next = w_count + {1'b0, w_push} - {1'b0, w_pop};
  assign w_room       = w_claimed != 2'(W_DEPTH);
  assign w_push_data  = read_pending ? stage_rdata : in_data;
  assign w_push_last  = read_pending ? read_flush || stage_last[stage_head - 4'd1] : in_last;
  assign w_slot       = w_count - {1'b0, w_pop};

  always_ff @(posedge core_clk) begin
    if (stage_write) begin
      stage_last[stage_tail] <= in_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_count      <= '0;
      w_claimed    <= '0;
      m_axi_wvalid <= 1'b0;
    end else begin
      w_count      <= w_count_next;
      w_claimed    <= w_claimed + {1'b0, w_claim} - {1'b0, w_pop};
      m_axi_wvalid <= w_count_next != 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_push && w_slot == 2'd0) begin
      w_data_fifo[0] <= w_push_data;
      w_last_fifo[0] <= w_push_last;
    end else if (w_pop) begin
      w_data_fifo[0] <= w_data_fifo[1];
      w_last_fifo[0] <= w_last_fifo[1];
    end
    if (w_push && w_slot == 2'd1) begin
      w_data_fifo[1] <= w_push_data;
      w_last_fifo[1] <= w_push_last;
    end else if (w_pop) begin
      w_data_fifo[1] <= w_data_fifo[2];
      w_last_fifo[1] <= w_last_fifo[2];
    end
    if (w_push && w_slot == 2'd2) begin
      w_data_fifo[2] <= w_push_data;
      w_last_fifo[2] <= w_push_last;
    end
  end

  assign m_axi_wdata = w_data_fifo[0];
  assign m_axi_wlast = w_last_fifo[0];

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

  logic        b_header_fifo [B_DEPTH];
  logic [1:0]  b_slice_fifo  [B_DEPTH];
  logic [10:0] b_block_fifo  [B_DEPTH];
  logic [2:0]  b_head;
  logic [2:0]  b_tail;
  logic        b_okay;
  logic        b_header;
  logic [1:0]  b_slice;
  logic [3:0]  header_writes;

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
      m_axi_bready  <= mark_state == MARK_IDLE && !mark_set_start && !mark_test_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (b_push) begin
      b_header_fifo[b_tail] <= b_push_header;
      b_slice_fifo[b_tail]  <= b_push_slice;
      b_block_fifo[b_tail]  <= task_block[task_head];
    end
  end

  // ==========================================================================
  // Failed header marks
  // ==========================================================================

  // A block whose header beat write is answered other than OKAY is marked in
  // staging rows 160 to 167, one bit per block, and a restore of it is
  // answered abort. The macros have no bit enables, so a mark is set, or
  // tested and cleared, by a read and a write of its word. m_axi_bready is
  // held low while one is under way and for a cycle after, which keeps a
  // second failed response from arriving before the first is marked.
  logic        mark_set;
  logic        mark_set_start;
  logic        mark_test_start;
  logic        mark_found;
  logic        mark_result;
  logic        table_port;
  logic [63:0] mark_read_word;
  logic [63:0] mark_bit;

  assign table_port      = stage_write || drain_issue || flush_issue || table_clearing || table_write || table_read;
  assign mark_read       = mark_state == MARK_READ && !table_port;
  assign mark_write      = mark_state == MARK_WRITE && !table_port;
  assign mark_set_start  = b_pop && b_header && !b_okay;
  assign mark_test_start = accept_state == ACCEPT_WAIT && task_count == 3'd0 && header_state == HEADER_IDLE &&
                           header_writes == 4'd0 && mark_state == MARK_IDLE;
  assign mark_read_word  = stage_rdata[64*mark_block[7:6] +: 64];
  assign mark_bit        = 64'd1 << mark_block[5:0];

  always_comb begin
    mark_state_next = mark_state;
    case (mark_state)
      MARK_IDLE: begin
        if (mark_set_start || mark_test_start) begin
          mark_state_next = MARK_READ;
        end
      end
      MARK_READ: begin
        if (mark_read) begin
          mark_state_next = MARK_MODIFY;
        end
      end
      MARK_MODIFY: begin
        if (|(mark_read_word & mark_bit) != mark_set) begin
          mark_state_next = MARK_WRITE;
        end else begin
          mark_state_next = MARK_IDLE;
        end
      end
      default: begin
        if (mark_write) begin
          mark_state_next = MARK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mark_state  <= MARK_IDLE;
      mark_result <= 1'b0;
    end else begin
      mark_state  <= mark_state_next;
      mark_result <= mark_state == MARK_MODIFY && !mark_set;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mark_set_start) begin
      mark_block <= b_block_fifo[b_head];
      mark_set   <= 1'b1;
    end else if (mark_test_start) begin
      mark_block <= request_block;
      mark_set   <= 1'b0;
    end
    if (mark_state == MARK_MODIFY) begin
      mark_found <= |(mark_read_word & mark_bit);
      mark_word  <= mark_set ? mark_read_word | mark_bit : mark_read_word & ~mark_bit;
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
      end else if (sweep_wanted) begin
        table_read   = 1'b1;
        table_source = 3'd5;
      end
    end
    if (table_source == 3'd5) begin
      table_index = sweep_index;
    end else if (table_source != 3'd4) begin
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
        if (clear_row == 8'(CLEAR_ROWS - 1)) begin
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
    end else if (sweep_push) begin
      task_push  = 1'b1;
      push_row   = sweep_index;
      push_entry = 1'b0;
      push_flush = 1'b1;
      push_block = sweep_entry[16:6];
      push_beat  = sweep_entry[5:3];
    end
  end

  // released blocks
  assign release_b_valid = commit_take && !commit_keep && inflight_fresh[commit_slice] &&
                           !inflight_closed[commit_slice] && inflight[commit_slice];
  assign release_b_block = inflight_block[commit_slice];

  // ==========================================================================
  // Header sweep before isolation
  // ==========================================================================

  // Every open-block entry whose current header beat is partly filled is
  // marked. On an isolation request, once the evictions in flight have
  // finished, the marked entries are read from the table and their header
  // beats written out. Idle is withheld until the sweep is done.
  logic [ENTRIES-1:0] header_dirty;
  logic [IW:0]        dirty_count;
  logic               dirty_write;
  logic [IW-1:0]      dirty_row;
  logic               dirty_value;
  logic               dirty_before;

  assign dirty_before = header_dirty[dirty_row];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dirty_write <= 1'b0;
    end else begin
      dirty_write <= task_push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (task_push) begin
      dirty_row   <= push_row;
      dirty_value <= push_entry && !push_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      header_dirty <= '0;
      dirty_count  <= '0;
    end else if (dirty_write) begin
      header_dirty[dirty_row] <= dirty_value;
      dirty_count             <= dirty_count + {IW'(0), dirty_value && !dirty_before} -
                                 {IW'(0), dirty_before && !dirty_value};
    end
  end

  typedef enum logic [2:0] {
    SWEEP_OFF,
    SWEEP_SCAN,
    SWEEP_READ,
    SWEEP_RESULT,
    SWEEP_PUSH
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic         sweep_done;
  logic         sweep_quiet;
  logic         sweep_needed;
  logic         sweep_last;

  assign sweep_quiet  = inflight == 4'b0 && commit_pending == 4'b0 && local_resp == 4'b0 && !in_mid &&
                        prep_pending == 4'b0 && table_write_pending == 4'b0 && !close_read_pending &&
                        !close_write_pending && accept_state == ACCEPT_IDLE && !table_clearing && !dirty_write;
  assign sweep_wanted = sweep_state == SWEEP_READ;
  assign sweep_needed = sweep_entry[17] && sweep_entry[2:0] != 3'd0;
  assign sweep_push   = sweep_state == SWEEP_PUSH && sweep_needed && task_count < 3'(TASK_DEPTH) &&
                        !(commit_take && commit_keep) && !close_push;
  assign sweep_last   = sweep_index == IW'(ENTRIES - 1);

  always_ff @(posedge core_clk) begin
    if (!rst_n || !stop_seen) begin
      sweep_state <= SWEEP_OFF;
      sweep_done  <= 1'b0;
      sweep_index <= '0;
    end else begin
      case (sweep_state)
        SWEEP_OFF: begin
          if (sweep_quiet && !sweep_done) begin
            sweep_state <= SWEEP_SCAN;
          end
        end
        SWEEP_SCAN: begin
          if (dirty_count == '0) begin
            sweep_state <= SWEEP_OFF;
            sweep_done  <= 1'b1;
          end else if (header_dirty[sweep_index]) begin
            sweep_state <= SWEEP_READ;
          end else if (sweep_last) begin
            sweep_state <= SWEEP_OFF;
            sweep_done  <= 1'b1;
          end else begin
            sweep_index <= sweep_index + 1'b1;
          end
        end
        SWEEP_READ: begin
          if (table_read && table_source == 3'd5) begin
            sweep_state <= SWEEP_RESULT;
          end
        end
        SWEEP_RESULT: begin
          sweep_state <= SWEEP_PUSH;
        end
        default: begin
          if (sweep_push || !sweep_needed) begin
            sweep_index <= sweep_index + 1'b1;
            if (sweep_last) begin
              sweep_state <= SWEEP_OFF;
              sweep_done  <= 1'b1;
            end else begin
              sweep_state <= SWEEP_SCAN;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep_state == SWEEP_RESULT) begin
      sweep_entry <= table_read_entry;
    end
  end

  // The sweep is done in the edge that pushes its last flush, while the
  // registered idle state still shows the cycle before that push. Idle
  // therefore waits one more cycle, so that the state it reads already
  // holds the last flush.
  logic sweep_settled;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !stop_seen) begin
      sweep_settled <= 1'b0;
    end else begin
      sweep_settled <= sweep_done;
    end
  end

  // ==========================================================================
  // Restore
  // ==========================================================================

  // Each slice owns 64 rows of the restore buffer. Rows 0 to 55 of the
  // partition hold data beats as a ring, rows 56 to 63 the header of the
  // block being restored.
  localparam logic [5:0] DATA_ROWS    = 6'd56;
  localparam logic [5:0] LAST_ROW     = 6'd55;
  localparam int         TAG_DEPTH    = 8;
  localparam logic [3:0] SLICE_BURSTS = 4'd8;
  localparam int         RECORDS      = 4;

  // A record marks where a packet, or the part of it held in this block, ends.
  typedef struct packed {
    logic [6:0] beats;
    logic       eop;
    logic       abort;
    logic       block_end;
    logic [5:0] next_slot;
    logic       next_cell;
  } record_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_HOLD,
    WALK_HEADER,
    WALK_HEADER_DATA,
    WALK_READ,
    WALK_ENTRY,
    WALK_CHECK,
    WALK_ISSUE
  } walk_state_t;

  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    first       = last + 2'd1;
    second      = last + 2'd2;
    third       = last + 2'd3;
    round_robin = last;
    if (request[third]) begin
      round_robin = third;
    end
    if (request[second]) begin
      round_robin = second;
    end
    if (request[first]) begin
      round_robin = first;
    end
  endfunction

  // per-slice state
  walk_state_t   walk_state      [4];
  logic [3:0]    active;
  logic [3:0]    settled;
  logic [3:0]    context_valid;
  logic [QW-1:0] context_queue   [4];
  logic [10:0]   context_block   [4];
  logic [5:0]    context_segs    [4];
  logic [5:0]    context_slot    [4];
  logic          context_cell    [4];
  logic [5:0]    walk_slot       [4];
  logic [5:0]    write_row       [4];
  logic [5:0]    read_row        [4];
  logic [5:0]    held            [4];
  logic [6:0]    sent            [4];
  logic [3:0]    stale           [4];
  logic [2:0]    record_count    [4];
  record_t       record_first    [4];
  logic [55:0]   beat_error      [4];

  // per-slice requests
  logic [3:0]    hit;
  logic [3:0]    miss;
  logic [3:0]    ar_request;
  logic [3:0]    ar_grant;
  logic [3:0]    ar_header;
  logic [3:0]    ar_urgent;
  logic [39:0]   ar_address      [4];
  logic [7:0]    step_keep       [4];
  logic [7:0]    step_error      [4];
  logic [3:0]    read_request;
  logic [3:0]    read_request_next;
  logic [5:0]    walk_slot_next  [4];
  logic [3:0]    read_grant;
  logic [3:0]    drain_able;
  logic [3:0]    next_last;
  logic [3:0]    zero_finish;

  // --------------------------------------------------------------------------
  // Request hand-off
  // --------------------------------------------------------------------------

  // A request that continues the slice's block where the last packet ended is
  // served from the partition at once. Any other request discards the
  // partition and starts a new block context, which first closes the block.
  // Only such a new context waits for the slice's eviction in flight,
  // because only it can meet an append to the same block.
  logic [3:0] take_candidates;
  logic       take;
  logic       take_miss;
  logic [1:0] restore_pick;
  logic [1:0] restore_last;

  for (genvar s = 0; s < 4; s++) begin : g_request
    assign hit[s]  = restore_valid[s] && !active[s] && context_valid[s] &&
                     restore_block[11*s +: 11] == context_block[s] &&
                     restore_slot[6*s +: 6] == context_slot[s] &&
                     restore_cell[s] == context_cell[s];
    assign miss[s] = restore_valid[s] && !active[s] && !hit[s] && !inflight[s] && accept_state == ACCEPT_IDLE;
  end

  assign take_candidates = (axi_enabled && !stop_seen) ? (hit | miss) : 4'b0;
  assign restore_pick    = round_robin(take_candidates, restore_last);
  assign take            = take_candidates != 4'b0;
  assign take_miss       = !hit[restore_pick];
  assign request_index   = IW'(restore_slice * QUEUES + request_queue);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      restore_last  <= 2'd3;
      restore_ready <= 4'b0;
      accept_state  <= ACCEPT_IDLE;
    end else begin
      restore_ready <= 4'b0;
      if (take) begin
        restore_last                <= restore_pick;
        restore_ready[restore_pick] <= 1'b1;
      end
      case (accept_state)
        ACCEPT_IDLE: begin
          if (take && take_miss) begin
            accept_state <= ACCEPT_CLOSE;
          end
        end
        ACCEPT_CLOSE: begin
          if (table_read_pending && table_read_source == 3'd4) begin
            if (table_read_entry[17] && table_read_entry[16:6] == request_block) begin
              accept_state <= ACCEPT_CLOSE_FLUSH;
            end else begin
              accept_state <= ACCEPT_WAIT;
            end
          end
        end
        ACCEPT_CLOSE_FLUSH: begin
          if (!close_write_pending && (close_push || close_entry[2:0] == 3'd0)) begin
            accept_state <= ACCEPT_WAIT;
          end
        end
        ACCEPT_WAIT: begin
          if (mark_test_start) begin
            accept_state <= ACCEPT_MARK;
          end
        end
        default: begin
          if (mark_result) begin
            accept_state <= ACCEPT_IDLE;
          end
        end
      endcase
    end
  end

  // The header is read only once every write of that block's header has been
  // answered, because AXI4 gives no order between a write and a later read. The
  // block's mark is tested after that, so a failed write is already marked,
  // and a marked block is answered abort without being read.
  assign accept_start = accept_state == ACCEPT_MARK && mark_result && !mark_found;
  assign accept_abort = accept_state == ACCEPT_MARK && mark_result && mark_found;

  always_ff @(posedge core_clk) begin
    if (take && take_miss) begin
      restore_slice <= restore_pick;
      request_queue <= restore_queue[QW*restore_pick +: QW];
      request_block <= restore_block[11*restore_pick +: 11];
    end
  end

  // closing of the block to be restored
  // The block takes no more segments once a restore is issued, and its
  // partly filled header beat is written out before the header is read.
  assign close_push = accept_state == ACCEPT_CLOSE_FLUSH && !close_write_pending &&
                      close_entry[2:0] != 3'd0 && task_count < 3'(TASK_DEPTH);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      close_read_pending  <= 1'b0;
      close_write_pending <= 1'b0;
    end else begin
      if (accept_state == ACCEPT_IDLE && take && take_miss) begin
        close_read_pending <= 1'b1;
      end else if (table_read && table_source == 3'd4) begin
        close_read_pending <= 1'b0;
      end
      if (accept_state == ACCEPT_CLOSE && table_read_pending && table_read_source == 3'd4 &&
          table_read_entry[17] && table_read_entry[16:6] == request_block) begin
        close_write_pending <= 1'b1;
      end else if (close_now) begin
        close_write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_state == ACCEPT_CLOSE && table_read_pending && table_read_source == 3'd4) begin
      close_entry <= table_read_entry[16:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read channel intake
  // --------------------------------------------------------------------------

  // R is registered on entry. The head beat waits in every drain cycle, and
  // a second register takes the beat already on its way, so m_axi_rready
  // can come from a register and falls only when both are full.
  logic         r_valid;
  logic         r_take;
  logic         drain_go;
  logic [1:0]   r_resp;
  logic         r_spare_valid;
  logic [255:0] r_spare_data;
  logic [1:0]   r_spare_resp;
  logic         r_in;
  logic         r_valid_next;
  logic         r_spare_next;

  assign r_in         = m_axi_rvalid && m_axi_rready;
  assign r_valid_next = r_spare_valid || r_in || (r_valid && !r_take);
  assign r_spare_next = (r_spare_valid && !r_take) || (r_valid && !r_take && r_in) || (r_spare_valid && r_in);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      r_valid       <= 1'b0;
      r_spare_valid <= 1'b0;
      m_axi_rready  <= 1'b0;
    end else begin
      r_valid       <= r_valid_next;
      r_spare_valid <= r_spare_next;
      m_axi_rready  <= !r_spare_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!r_valid || r_take) begin
      if (r_spare_valid) begin
        r_data <= r_spare_data;
        r_resp <= r_spare_resp;
      end else begin
        r_data <= m_axi_rdata;
        r_resp <= m_axi_rresp;
      end
    end
    if (r_in && (r_spare_valid || (r_valid && !r_take))) begin
      r_spare_data <= m_axi_rdata;
      r_spare_resp <= m_axi_rresp;
    end
  end

  // Every burst has a tag, in issue order, naming its slice and which of its
  // beats are kept. A beat is dropped, written to its partition, or passed
  // straight to the egress when its packet is being sent and the partition
  // holds none of that packet's beats.
  logic [1:0]  tag_slice  [TAG_DEPTH];
  logic        tag_header [TAG_DEPTH];
  logic [7:0]  tag_keep   [TAG_DEPTH];
  logic [7:0]  tag_error  [TAG_DEPTH];
  logic [2:0]  tag_head;
  logic [2:0]  tag_head_next;
  logic [2:0]  tag_tail;
  logic [3:0]  tag_count;
  logic        tag_push;
  logic        tag_pop;
  logic [1:0]  head_slice;
  logic        head_header;
  logic [7:0]  head_keep;
  logic [7:0]  head_error;
  logic [2:0]  r_beat;
  logic [1:0]  r_slice;
  logic        r_header;
  logic        r_stale;
  logic        r_kept;
  logic        r_okay;
  logic        r_error;
  logic        r_cut;
  logic        r_write;
  logic [5:0]  r_row;
  logic [1:0]  drain_slice;

  assign r_take   = r_valid && !drain_go;
  assign r_slice  = head_slice;
  assign r_header = head_header;
  assign r_stale  = stale[r_slice] != 4'd0;
  assign r_kept   = r_header || head_keep[r_beat];
  assign r_okay   = r_resp == 2'b00;
  assign r_error  = head_error[r_beat] || !r_okay;
  assign r_cut    = r_take && !r_stale && !r_header && r_kept && settled[r_slice] && held[r_slice] == 6'd0;
  assign r_write  = r_take && !r_stale && r_kept && !r_cut;
  assign r_row    = r_header ? {3'b111, r_beat} : write_row[r_slice];
  assign tag_pop  = r_take && r_beat == 3'd7;

  // The reset is folded into the next head, so that the head copy also
  // follows entry 0 through a reset.
  always_comb begin
    if (!rst_n) begin
      tag_head_next = '0;
    end else if (tag_pop) begin
      tag_head_next = tag_head + 3'd1;
    end else begin
      tag_head_next = tag_head;
    end
  end

  always_ff @(posedge core_clk) begin
    tag_head <= tag_head_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_tail  <= '0;
      tag_count <= '0;
      r_beat    <= '0;
    end else begin
      if (tag_push) begin
        tag_tail <= tag_tail + 3'd1;
      end
      tag_count <= tag_count + {3'b0, tag_push} - {3'b0, tag_pop};
      if (r_take) begin
        r_beat <= r_beat + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Restore buffer port
  // --------------------------------------------------------------------------

  // One access per cycle, in this order: a drain read, the write of an
  // arriving beat, a header entry read for a walk. The R head waits in every
  // drain cycle, so a write never meets a drain.
  logic       read_any;
  logic [1:0] read_pick;
  logic [1:0] read_pick_next;
  logic [7:0] read_address;
  logic [5:0] drain_row;

  assign drain_row = read_row[drain_slice];
  assign read_any  = read_request != 4'b0 && !drain_go && !r_write;

  // header entry read request
  // The walks' requests, the lowest slice's pick and its header row are
  // registered from the walks' next state, so the restore buffer address
  // sees no walk logic. The request is the same, cycle for cycle, as one
  // decoded from the walk's present state.
  always_comb begin
    read_pick_next = 2'd3;
    if (read_request_next[2]) begin
      read_pick_next = 2'd2;
    end
    if (read_request_next[1]) begin
      read_pick_next = 2'd1;
    end
    if (read_request_next[0]) begin
      read_pick_next = 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_request <= 4'b0;
      read_pick    <= 2'd3;
    end else begin
      read_request <= read_request_next;
      read_pick    <= read_pick_next;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= {read_pick_next, 3'b111, walk_slot_next[read_pick_next][5:3]};
  end

  for (genvar s = 0; s < 4; s++) begin : g_read_grant
    assign read_grant[s] = read_any && read_pick == 2'(s);
  end

  always_comb begin
    restore_ce   = drain_go || r_write || read_request != 4'b0;
    restore_we   = !drain_go && r_write;
    restore_addr = read_address;
    if (drain_go) begin
      restore_addr = {drain_slice, drain_row};
    end else if (r_write) begin
      restore_addr = {r_slice, r_row};
    end
  end

  // --------------------------------------------------------------------------
  // Sending
  // --------------------------------------------------------------------------

  // At most one restored beat leaves per cycle, read from a partition or cut
  // through from R, and reaches the output a cycle later in both cases. The
  // done answer leaves together with the packet's last beat.
  logic       send;
  logic [1:0] send_slice;
  logic       send_last;
  record_t    send_record;
  logic       zero_any;
  logic [1:0] zero_pick;
  logic       finish;
  logic [1:0] finish_slice;
  record_t    finish_record;

  assign send          = drain_go || r_cut;
  assign send_slice    = drain_go ? drain_slice : r_slice;
  assign send_record   = record_first[send_slice];
  assign send_last     = next_last[send_slice];
  assign zero_any      = zero_finish != 4'b0;
  assign zero_pick     = zero_finish[0] ? 2'd0 : zero_finish[1] ? 2'd1 : zero_finish[2] ? 2'd2 : 2'd3;
  assign finish        = send ? send_last : zero_any;
  assign finish_slice  = send ? send_slice : zero_pick;
  assign finish_record = record_first[finish_slice];

  logic         out_from_buffer;
  logic [255:0] cut_data;

  // The slices load the done fields on every cycle, so they take the reset
  // too: after the rail returns they would otherwise carry the region's
  // unknown state into always-on flops.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      done_valid      <= 4'b0;
      release_a_valid <= 1'b0;
      done_abort      <= 1'b0;
      done_block_end  <= 1'b0;
      done_slot       <= 6'd0;
      done_cell       <= 1'b0;
    end else begin
      out_valid       <= send;
      done_valid      <= 4'b0;
      release_a_valid <= finish && finish_record.block_end;
      if (finish) begin
        done_valid[finish_slice] <= 1'b1;
        done_abort               <= finish_record.abort;
        done_block_end           <= finish_record.block_end;
        done_slot                <= finish_record.next_slot;
        done_cell                <= finish_record.next_cell;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      out_slice       <= send_slice;
      out_queue       <= context_queue[send_slice];
      out_sop         <= sent[send_slice] == 7'd0;
      out_eop         <= send_last && send_record.eop;
      out_error       <= drain_go ? beat_error[drain_slice][drain_row] : r_error;
      out_from_buffer <= drain_go;
    end
    if (r_take) begin
      cut_data <= r_data;
    end
    if (finish) begin
      release_a_block <= context_block[finish_slice];
    end
  end

  assign out_data = out_from_buffer ? restore_rdata : cut_data;

  // drain owner
  // A slice keeps the port until its packet has no beat left in the
  // partition, so a drained packet leaves without a gap.
  logic [1:0] drain_owner;

  assign drain_go    = drain_able != 4'b0;
  assign drain_slice = drain_able[drain_owner] ? drain_owner : round_robin(drain_able, drain_owner);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_owner <= 2'd0;
    end else begin
      drain_owner <= drain_slice;
    end
  end

  // --------------------------------------------------------------------------
  // AR channel
  // --------------------------------------------------------------------------

  // Reads for a packet being sent go ahead of prefetch reads. An address is
  // loaded only into an empty register, which keeps m_axi_arready out of the
  // arbitration and still allows four times the rate of 8-beat bursts.
  logic       ar_free;
  logic       ar_load;
  logic [3:0] ar_wanted;
  logic [1:0] ar_pick;
  logic [1:0] ar_last;

  assign ar_free   = !m_axi_arvalid;
  assign ar_load   = ar_request != 4'b0 && ar_free && tag_count < 4'(TAG_DEPTH);
  assign ar_wanted = (ar_request & ar_urgent) != 4'b0 ? ar_request & ar_urgent : ar_request;
  assign ar_pick   = round_robin(ar_wanted, ar_last);

  for (genvar s = 0; s < 4; s++) begin : g_ar_grant
    assign ar_grant[s] = ar_load && ar_pick == 2'(s);
  end

  assign tag_push = ar_load;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      ar_last       <= 2'd3;
    end else begin
      if (ar_load) begin
        m_axi_arvalid <= 1'b1;
        ar_last       <= ar_pick;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ar_load) begin
      m_axi_araddr <= ar_address[ar_pick];
      m_axi_arlen  <= 8'd7;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tag_push) begin
      tag_slice[tag_tail]  <= ar_pick;
      tag_header[tag_tail] <= ar_header[ar_pick];
      tag_keep[tag_tail]   <= step_keep[ar_pick];
      tag_error[tag_tail]  <= step_error[ar_pick];
    end
  end

  // head tag copy
  // The head entry is kept in registers loaded for the next head, so the
  // restore buffer's enable starts at flops. A tag pushed into that entry in
  // the same cycle is taken from the push, because the array has not yet
  // been written.
  always_ff @(posedge core_clk) begin
    if (tag_push && tag_tail == tag_head_next) begin
      head_slice  <= ar_pick;
      head_header <= ar_header[ar_pick];
      head_keep   <= step_keep[ar_pick];
      head_error  <= step_error[ar_pick];
    end else begin
      head_slice  <= tag_slice[tag_head_next];
      head_header <= tag_header[tag_head_next];
      head_keep   <= tag_keep[tag_head_next];
      head_error  <= tag_error[tag_head_next];
    end
  end

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_partition

    logic          discard;
    logic          hit_take;
    logic          send_here;
    logic          finish_here;
    logic          drain_here;
    logic          cut_here;
    logic          write_here;
    logic          burst_end;
    logic          active_next;
    logic [5:0]    held_next;
    logic [5:0]    reserved;
    logic [3:0]    pending;
    logic          walk_cell;
    logic [6:0]    walk_beats;
    logic [18:0]   walk_entry;
    record_t       records [RECORDS];
    logic [1:0]    record_head;
    logic [1:0]    record_tail;

    assign discard     = take && take_miss && restore_pick == 2'(s);
    assign hit_take    = take && !take_miss && restore_pick == 2'(s);
    assign send_here   = send && send_slice == 2'(s);
    assign finish_here = send ? send_here && next_last[s] : (zero_any && zero_pick == 2'(s));
    assign drain_here  = drain_go && drain_slice == 2'(s);
    assign cut_here    = r_cut && r_slice == 2'(s);
    assign write_here  = r_write && !r_header && r_slice == 2'(s);
    assign burst_end   = tag_pop && r_slice == 2'(s);

    // walk step over one slot of the header
    logic [4:0] cell0;
    logic [4:0] cell1;
    logic       take0;
    logic       take1;
    logic       end0;
    logic       end1;
    logic [2:0] beats0;
    logic [2:0] beats1;
    logic [3:0] step_beats;
    logic       last_slot;
    logic [6:0] ends0_beats;
    logic [6:0] carry0;
    logic [6:0] ends1_beats;
    logic       push_a;
    logic       push_b;
    logic       push_x;
    logic       push_z;
    logic       header_end;
    logic       header_bad;
    record_t    record_a;
    record_t    record_b;
    record_t    record_z;
    logic       step_allowed;
    logic       step_advance;

    assign cell0       = walk_entry[4:0];
    assign cell1       = walk_entry[9:5];
    assign take0       = !walk_cell;
    assign take1       = walk_entry[10];
    assign end0        = take0 && cell0[4];
    assign end1        = take1 && cell1[4];
    assign beats0      = {1'b0, cell0[3:2]} + 3'd1;
    assign beats1      = {1'b0, cell1[3:2]} + 3'd1;
    assign step_beats  = (take0 ? {1'b0, beats0} : 4'd0) + (take1 ? {1'b0, beats1} : 4'd0);
    assign last_slot   = walk_slot[s] + 6'd1 >= context_segs[s];
    assign ends0_beats = walk_beats + {4'b0, beats0};
    assign carry0      = take0 ? (end0 ? 7'd0 : ends0_beats) : walk_beats;
    assign ends1_beats = carry0 + (take1 ? {4'b0, beats1} : 7'd0);

    assign step_keep[s][3:0]  = take0 ? 4'((5'd2 << cell0[3:2]) - 5'd1) : 4'b0;
    assign step_keep[s][7:4]  = take1 ? 4'((5'd2 << cell1[3:2]) - 5'd1) : 4'b0;
    assign step_error[s]      = ar_header[s] ? 8'b0 : walk_entry[18:11];

    assign push_a = walk_state[s] == WALK_ISSUE && take0 && (end0 || (!take1 && last_slot));
    assign push_b = walk_state[s] == WALK_ISSUE && ((take1 && (end1 || last_slot)) || (!take0 && !take1 && last_slot));
    assign push_x = (walk_state[s] == WALK_HOLD && accept_abort && restore_slice == 2'(s)) ||
                    (header_end && header_bad);
    assign push_z = (walk_state[s] == WALK_READ && walk_slot[s] >= context_segs[s]) || push_x;

    assign record_a = '{beats: ends0_beats, eop: end0, abort: 1'b0, block_end: !take1 && last_slot,
                        next_slot: take1 ? walk_slot[s] : walk_slot[s] + 6'd1, next_cell: take1};
    assign record_b = '{beats: ends1_beats, eop: end1, abort: 1'b0, block_end: last_slot,
                        next_slot: walk_slot[s] + 6'd1, next_cell: 1'b0};
    assign record_z = '{beats: walk_beats, eop: 1'b0, abort: push_x, block_end: 1'b1,
                        next_slot: walk_slot[s], next_cell: walk_cell};

    // Under an isolation request only the packet being sent is still read.
    // Room is taken from the cycle before, which is safe because only this
    // walk's own step adds reserved rows or records.
    logic step_fits;
    logic step_room;

    assign step_allowed = axi_enabled && (!stop_seen || (active[s] && record_count[s] == 3'd0));
    assign step_fits    = record_count[s] <= 3'(RECORDS - 2) && {1'b0, reserved} + {3'b0, step_beats} <= 7'(DATA_ROWS);

    always_ff @(posedge core_clk) begin
      step_room <= step_fits;
    end
    // The step's beat count is registered in WALK_CHECK, while the entry and
    // cell stay as they are until the step advances, so the AR request and
    // the reserved rows see a flop instead of the entry decode.
    logic [3:0] issue_beats;

    always_ff @(posedge core_clk) begin
      if (walk_state[s] == WALK_CHECK) begin
        issue_beats <= step_beats;
      end
    end

    assign ar_header[s] = walk_state[s] == WALK_HEADER;
    assign ar_urgent[s] = active[s] && record_count[s] == 3'd0;

    logic [25:0] block_base;

    assign block_base    = base_hold + {15'b0, context_block[s]};
    assign ar_address[s] = ar_header[s] ? {block_base, 14'd0} : {block_base, walk_slot[s] + 6'd1, 8'd0};
    assign ar_request[s] = step_allowed && pending < SLICE_BURSTS &&
                           (ar_header[s] || (walk_state[s] == WALK_ISSUE && step_room && issue_beats != 4'd0));
    assign step_advance  = walk_state[s] == WALK_ISSUE && step_allowed && step_room && !discard &&
                           (issue_beats == 4'd0 || ar_grant[s]);

    // The walk enters WALK_READ from WALK_ISSUE only with a slot left, so
    // only the entry from the header needs the slot count compared.
    assign walk_slot_next[s]    = step_advance ? walk_slot[s] + 6'd1 : walk_slot[s];
    assign read_request_next[s] = !discard &&
                                  ((header_end && !header_bad && walk_slot[s] < context_segs[s]) ||
                                   (walk_state[s] == WALK_READ && !push_z && !read_grant[s]) ||
                                   (walk_state[s] == WALK_ISSUE && step_advance && !last_slot));

    // header answer
    // Header beats answered other than OKAY carry no valid entries, so the
    // block is answered abort like a failed header write and never walked.
    // The flag holds the burst's earlier beats, and its last beat is judged
    // as it arrives.
    logic header_failed;

    always_ff @(posedge core_clk) begin
      if (!rst_n || discard) begin
        header_failed <= 1'b0;
      end else if (r_take && r_header && !r_stale && r_slice == 2'(s) && !r_okay) begin
        header_failed <= 1'b1;
      end
    end

    assign header_end = walk_state[s] == WALK_HEADER_DATA && burst_end && r_header && !r_stale;
    assign header_bad = header_failed || !r_okay;

    // walk
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        walk_state[s] <= WALK_IDLE;
      end else if (discard) begin
        walk_state[s] <= WALK_HOLD;
      end else begin
        case (walk_state[s])
          WALK_HOLD: begin
            if (accept_start && restore_slice == 2'(s)) begin
              walk_state[s] <= WALK_HEADER;
            end else if (push_x) begin
              walk_state[s] <= WALK_IDLE;
            end
          end
          WALK_HEADER: begin
            if (ar_grant[s]) begin
              walk_state[s] <= WALK_HEADER_DATA;
            end
          end
          WALK_HEADER_DATA: begin
            if (push_x) begin
              walk_state[s] <= WALK_IDLE;
            end else if (header_end) begin
              walk_state[s] <= WALK_READ;
            end
          end
          WALK_READ: begin
            if (push_z) begin
              walk_state[s] <= WALK_IDLE;
            end else if (read_grant[s]) begin
              walk_state[s] <= WALK_ENTRY;
            end
          end
          WALK_ENTRY: begin
            walk_state[s] <= WALK_CHECK;
          end
          WALK_CHECK: begin
            walk_state[s] <= WALK_ISSUE;
          end
          WALK_ISSUE: begin
            if (step_advance) begin
              walk_state[s] <= last_slot ? WALK_IDLE : WALK_READ;
            end
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge core_clk) begin
      if (discard) begin
        walk_slot[s] <= restore_slot[6*s +: 6];
        walk_cell    <= restore_cell[s];
        walk_beats   <= '0;
      end else if (step_advance) begin
        walk_slot[s] <= walk_slot[s] + 6'd1;
        walk_cell    <= 1'b0;
        walk_beats   <= take1 ? (end1 ? 7'd0 : ends1_beats) : carry0;
      end
      if (walk_state[s] == WALK_ENTRY) begin
        walk_entry <= restore_rdata[32*walk_slot[s][2:0] + 7 +: 19];
      end
    end

    // block context and packet in progress
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        active[s]        <= 1'b0;
        settled[s]       <= 1'b0;
        context_valid[s] <= 1'b0;
      end else begin
        settled[s] <= active_next && active[s];
        if (discard || hit_take) begin
          active[s] <= 1'b1;
        end else if (finish_here) begin
          active[s] <= 1'b0;
        end
        if (discard) begin
          context_valid[s] <= 1'b1;
        end else if (finish_here && finish_record.block_end) begin
          context_valid[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (discard || hit_take) begin
        context_queue[s] <= restore_queue[QW*s +: QW];
      end
      if (discard) begin
        context_block[s] <= restore_block[11*s +: 11];
        context_segs[s]  <= restore_segs[6*s +: 6];
        context_slot[s]  <= restore_slot[6*s +: 6];
        context_cell[s]  <= restore_cell[s];
      end else if (finish_here) begin
        context_slot[s]  <= finish_record.next_slot;
        context_cell[s]  <= finish_record.next_cell;
      end
    end

    // ring of data beats
    // A packet is sent from the second cycle after it is taken. The slice
    // raises its request at least three cycles after its last bank read,
    // whose beat leaves the slice five cycles after that read, so the first
    // restored beat reaches the egress stage at least a cycle behind it.
    assign active_next    = (discard || hit_take) ? 1'b1 : (finish_here ? 1'b0 : active[s]);
    assign held_next      = discard ? 6'd0 : held[s] + {5'b0, write_here} - {5'b0, drain_here};
    assign drain_able[s]  = settled[s] && held[s] != 6'd0;
    assign next_last[s]   = record_count[s] != 3'd0 && sent[s] + 7'd1 == record_first[s].beats;
    assign zero_finish[s] = active[s] && record_count[s] != 3'd0 && record_first[s].beats == 7'd0;

    always_ff @(posedge core_clk) begin
      if (!rst_n || discard) begin
        held[s]      <= '0;
        reserved     <= '0;
        write_row[s] <= '0;
        read_row[s]  <= '0;
        sent[s]      <= '0;
      end else begin
        held[s]  <= held_next;
        reserved <= reserved + (step_advance ? {2'b0, issue_beats} : 6'd0) - {5'b0, send_here};
        if (write_here || cut_here) begin
          write_row[s] <= write_row[s] == LAST_ROW ? 6'd0 : write_row[s] + 6'd1;
        end
        if (drain_here || cut_here) begin
          read_row[s] <= read_row[s] == LAST_ROW ? 6'd0 : read_row[s] + 6'd1;
        end
        if (hit_take || finish_here) begin
          sent[s] <= '0;
        end else if (send_here) begin
          sent[s] <= sent[s] + 7'd1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_here) begin
        beat_error[s][write_row[s]] <= r_error;
      end
    end

    // bursts in flight
    // Bursts still in flight when the partition is discarded are counted as
    // stale, and their beats are dropped as they arrive.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pending  <= '0;
        stale[s] <= '0;
      end else begin
        pending <= pending + {3'b0, ar_grant[s]} - {3'b0, burst_end};
        if (discard) begin
          stale[s] <= pending + {3'b0, ar_grant[s]} - {3'b0, burst_end};
        end else if (burst_end && stale[s] != 4'd0) begin
          stale[s] <= stale[s] - 4'd1;
        end
      end
    end

    // packet records
    logic [1:0] record_second;

    assign record_second   = record_tail + 2'd1;
    assign record_first[s] = records[record_head];

    always_ff @(posedge core_clk) begin
      if (!rst_n || discard) begin
        record_head     <= '0;
        record_tail     <= '0;
        record_count[s] <= '0;
      end else begin
        if (finish_here) begin
          record_head <= record_head + 2'd1;
        end
        if (push_z) begin
          record_tail <= record_tail + 2'd1;
        end else if (step_advance) begin
          record_tail <= record_tail + {1'b0, push_a} + {1'b0, push_b};
        end
        record_count[s] <= record_count[s] + (push_z ? 3'd1 : 3'd0) +
                           (step_advance ? {2'b0, push_a} + {2'b0, push_b} : 3'd0) - {2'b0, finish_here};
      end
    end

    always_ff @(posedge core_clk) begin
      if (push_z) begin
        records[record_tail] <= record_z;
      end else if (step_advance && push_a) begin
        records[record_tail] <= record_a;
        if (push_b) begin
          records[record_second] <= record_b;
        end
      end else if (step_advance && push_b) begin
        records[record_tail] <= record_b;
      end
    end

`ifndef SYNTHESIS
    // check arming
    // rst_n is a register of the power control with a synchronous reset, so a
    // simulation can start with it released. The assertions wait until a
    // reset has been seen.
    logic reset_seen = 1'b0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst_n && reset_seen) begin
        assert (!(write_here && held[s] == DATA_ROWS))
          else $error("restore partition %0d overflow", s);
        assert (!(send_here && !active[s]))
          else $error("restored beat sent on slice %0d with no packet taken", s);
        assert (read_request[s] == (walk_state[s] == WALK_READ && !push_z))
          else $error("header entry read request of slice %0d out of step with its walk", s);
        assert (!(walk_state[s] == WALK_ISSUE && issue_beats != step_beats))
          else $error("registered step of slice %0d out of step with its entry", s);
      end
    end
`endif

  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // check arming
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The table must end below the mark rows, which holds up to 32 queues.
  initial begin
    assert (int'(TABLE_ROW) + TABLE_ROWS <= int'(MARK_ROW))
      else $fatal(1, "open-block table of %0d rows reaches the mark rows", TABLE_ROWS);
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(stage_write && stage_count == 5'd16))
        else $error("staging FIFO overflow");
      assert (!(table_write && stage_wdata != {4{46'b0, table_entry}}))
        else $error("staging write data out of step with the table write");
      assert (!(w_push && w_count == 2'(W_DEPTH) && !w_pop))
        else $error("W output stage overflow");
      assert (!(read_any && read_address != {read_pick, 3'b111, walk_slot[read_pick][5:3]}))
        else $error("header entry read address out of step with its walk");
      assert (!(task_push && task_count == 3'(TASK_DEPTH) && !task_pop))
        else $error("header task FIFO overflow");
      assert (!(tag_push && tag_count == 4'(TAG_DEPTH)))
        else $error("read tag FIFO overflow");
      assert (head_slice == tag_slice[tag_head] && head_header == tag_header[tag_head] &&
              head_keep == tag_keep[tag_head] && head_error == tag_error[tag_head])
        else $error("head tag copy out of step with the tag FIFO");
      assert (!(accept_first && inflight[in_slice]))
        else $error("second eviction in flight from slice %0d", in_slice);
    end
  end
`endif

  // ==========================================================================
  // Counters and idle
  // ==========================================================================

  logic       idle_state;
  logic [1:0] axi_errors;

  // A B and an R error response can arrive at one edge, so the two are
  // summed in a register ahead of the counter, which also keeps the B and R
  // input pins off the counter's carry chain.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_errors <= 2'd0;
    end else begin
      axi_errors <= {1'b0, b_pop && !b_okay} + {1'b0, r_take && !r_okay};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_evicted   <= '0;
      count_abandoned <= '0;
      count_restored  <= '0;
      count_axi_error <= '0;
      idle_state      <= 1'b1;
    end else begin
      if (commit_take && commit_keep) begin
        count_evicted <= count_evicted + 32'd1;
      end
      if (commit_take && !commit_keep) begin
        count_abandoned <= count_abandoned + 32'd1;
      end
      if (done_valid != 4'b0 && !done_abort) begin
        count_restored <= count_restored + 32'd1;
      end
      count_axi_error <= count_axi_error + {30'b0, axi_errors};
      idle_state <= inflight == 4'b0 && commit_pending == 4'b0 && local_resp == 4'b0 && !in_mid &&
                    task_count == 3'd0 && header_state == HEADER_IDLE && stage_count == 5'd0 && !read_pending &&
                    w_claimed == 2'd0 && aw_count == 2'd0 && b_count == 4'd0 && prep_pending == 4'b0 &&
                    table_write_pending == 4'b0 && !close_read_pending && !close_write_pending &&
                    !table_read_pending && accept_state == ACCEPT_IDLE && mark_state == MARK_IDLE && active == 4'b0 &&
                    !m_axi_arvalid && tag_count == 4'd0 && !out_valid && done_valid == 4'b0 && !release_a_valid;
    end
  end

  // Idle falls in the first cycle of an isolation request, before the
  // registered state could report it, and stays low until the sweep is done
  // and its flushes are answered.
  assign idle = idle_state && (!stop_seen || sweep_settled);

endmodule
