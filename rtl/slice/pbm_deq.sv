// ----------------------------------------------------------------------------
// pbm_deq.sv  Dequeue requests, credit return and read issue
// ----------------------------------------------------------------------------

module pbm_deq #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // dequeue port
  input  logic                 deq_valid,
  input  logic [QW-1:0]        deq_queue,
  output logic                 deq_credit,
  output logic [QUEUES-1:0]    deq_nonempty,

  // queue state
  input  logic [QUEUES*5-1:0]  queue_count,
  input  logic [QUEUES-1:0]    queue_head_cell,
  input  logic [QUEUES*32-1:0] queue_tail,
  input  logic [QUEUES*32-1:0] queue_first,
  input  logic [QUEUES*32-1:0] queue_second,
  input  logic [QUEUES*12-1:0] queue_packets,
  input  logic [QUEUES*7-1:0]  queue_restore,
  input  logic [QUEUES*7-1:0]  queue_block_packets,
  input  logic [QUEUES-1:0]    queue_stale,

  // queue-state events
  output logic                 take_valid,
  output logic [QW-1:0]        take_queue,
  output logic                 head_valid,
  output logic [QW-1:0]        head_queue,
  output logic                 head_next_cell,
  output logic                 head_cell_last,
  output logic                 head_advance,
  output logic                 head_onchip,
  output logic                 head_external,
  output logic [6:0]           head_segment,
  output logic                 head_count,
  output logic                 head_stale,
  output logic                 restore_set,
  output logic [6:0]           restore_position,

  // read request to the banks
  output logic                 read_valid,
  output logic [QW-1:0]        read_queue,
  output logic [1:0]           read_bank,
  output logic [7:0]           read_row,
  output logic                 read_sop,
  output logic                 read_eop,
  output logic                 read_error,
  output logic                 read_dummy,

  // first beat of an on-chip packet left the egress register
  input  logic                 egress_first,

  // restore of an external head
  output logic                 restore_valid,
  input  logic                 restore_ready,
  output logic [QW-1:0]        restore_queue,
  output logic [10:0]          restore_block,
  output logic [5:0]           restore_segs,
  output logic [5:0]           restore_slot,
  output logic                 restore_cell,
  output logic                 restore_discard,
  input  logic                 restore_done,
  input  logic                 restore_done_abort,
  input  logic                 restore_done_block_end,
  input  logic [5:0]           restore_done_slot,
  input  logic                 restore_done_cell,
  input  logic                 evt_off,

  // counter events
  output logic [QUEUES-1:0]    queue_quiet,

  output logic                 count_empty,
  output logic                 count_restored,
  output logic                 count_rail_drop
);

  // ---------------------------------------------------------------------------
  // Request register and request FIFO
  // ---------------------------------------------------------------------------

  logic              request_valid;
  logic [QW-1:0]     request_queue;
  logic [QUEUES-1:0] request_onehot;
  logic              request_ready;
  logic              available;

  logic [QW-1:0] fifo [8];
  logic [2:0]    fifo_write;
  logic [2:0]    fifo_read;
  logic [3:0]    fifo_count;
  logic          fifo_push;
  logic          fifo_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= deq_valid;
    end
  end

  // A queue number beyond QUEUES decodes to no queue and is answered empty.
  always_ff @(posedge clk) begin
    if (deq_valid) begin
      request_queue <= deq_queue;
      for (int q = 0; q < QUEUES; q++) begin
        request_onehot[q] <= deq_queue == QW'(q);
      end
    end
  end

  // queues holding a complete packet not yet requested
  logic [QUEUES-1:0] has_packets;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      has_packets[q] = queue_packets[12*q +: 12] != 12'd0;
    end
  end

  // A request beyond the eight credits finds the FIFO full and is ignored.
  assign request_ready = fifo_count != 4'd8;
  assign available     = |(request_onehot & has_packets);
  assign fifo_push     = request_valid && request_ready && available;
  assign take_valid    = fifo_push;
  assign take_queue    = request_queue;
  assign count_empty   = request_valid && request_ready && !available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + 3'(fifo_push);
      fifo_read  <= fifo_read + 3'(fifo_pop);
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= request_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_nonempty <= '0;
    end else begin
      deq_nonempty <= has_packets;
    end
  end

  // ---------------------------------------------------------------------------
  // Read engine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RESTORE_IDLE,
    RESTORE_DRAIN,
    RESTORE_ASK,
    RESTORE_WAIT
  } restore_state_t;

  restore_state_t restore_state;
  restore_state_t restore_state_next;

  logic          active;
  logic          active_next;
  logic [1:0]    beat;
  logic [1:0]    beat_next;
  logic          restore_first;
  logic          discard;
  logic          discard_next;

  logic          issue;
  logic [4:0]    count;
  logic [31:0]   descriptor;
  logic          cell_index;
  logic          hold;
  logic [4:0]    fields;
  logic          cell_error;
  logic          external;
  logic          hole;
  logic          stale;
  logic          last;
  logic          beat_eop;
  logic          onchip_now;
  logic          read_now;
  logic          ask_now;
  logic          done_ends;
  logic [6:0]    block_starts;
  logic [6:0]    block_done;
  logic [6:0]    restore_from;
  logic          stale_seen;
  logic          stale_now;
  logic          cut_now;
  logic          drop_now;
  logic          purge_now;
  logic          abort_now;
  logic          withdraw_now;

  // ---------------------------------------------------------------------------
  // Queue in service
  // ---------------------------------------------------------------------------

  // The queue in service is held as a one-hot select and a binary copy. Both
  // are chosen a cycle ahead from the engine's next state and the FIFO's next
  // head, so the 24-way state select starts at registers. While the engine
  // stays active the queue does not change.
  logic [QUEUES-1:0] serve_onehot;
  logic [QW-1:0]     serve_queue;
  logic              serve_pending;
  logic              serve_refill;
  logic [QUEUES-1:0] serve_onehot_next;
  logic [QW-1:0]     serve_queue_next;
  logic              serve_same_next;
  logic              serve_refill_next;

  // head events still in the event register
  logic              event_valid;
  logic [QW-1:0]     event_queue;
  logic [QUEUES-1:0] event_onehot;
  logic              event_next_cell;
  logic              event_cell_last;
  logic              event_advance;
  logic              event_onchip;
  logic              decided_valid;

  // next FIFO head without and with a pop
  logic [2:0]        fifo_read_after;
  logic [QW-1:0]     stay_queue;
  logic [QW-1:0]     pop_queue;
  logic [QUEUES-1:0] stay_onehot;
  logic [QUEUES-1:0] pop_onehot;
  logic              stay_same;
  logic              pop_same;
  logic              stay_event;
  logic              pop_event;

  // A request pushed into an empty FIFO, or behind the head being popped, is
  // taken from the request register because the FIFO entry is not yet written.
  logic [QUEUES-1:0] pushed_onehot;
  logic [QUEUES-1:0] head_onehot;
  logic [QUEUES-1:0] after_onehot;

  assign fifo_read_after = fifo_read + 3'd1;
  assign pushed_onehot   = request_valid ? (request_onehot & has_packets) : '0;
  assign stay_queue      = (fifo_count == 4'd0) ? request_queue : fifo[fifo_read];
  assign pop_queue       = (fifo_count == 4'd1) ? request_queue : fifo[fifo_read_after];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_onehot[q]  = fifo[fifo_read] == QW'(q);
      after_onehot[q] = fifo[fifo_read_after] == QW'(q);
    end
  end

  assign stay_onehot = (fifo_count == 4'd0) ? pushed_onehot : head_onehot;
  assign pop_onehot  = (fifo_count == 4'd1) ? pushed_onehot : after_onehot;

  assign stay_same  = |(stay_onehot & serve_onehot);
  assign pop_same   = |(pop_onehot & serve_onehot);
  assign stay_event = |(stay_onehot & event_onehot);
  assign pop_event  = |(pop_onehot & event_onehot);

  always_comb begin
    if (active_next) begin
      serve_onehot_next = serve_onehot;
      serve_queue_next  = serve_queue;
      serve_same_next   = 1'b1;
      serve_refill_next = serve_pending;
    end else if (fifo_pop) begin
      serve_onehot_next = pop_onehot;
      serve_queue_next  = pop_queue;
      serve_same_next   = pop_same;
      serve_refill_next = pop_event;
    end else begin
      serve_onehot_next = stay_onehot;
      serve_queue_next  = stay_queue;
      serve_same_next   = stay_same;
      serve_refill_next = stay_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_onehot  <= '0;
      serve_pending <= 1'b0;
      serve_refill  <= 1'b0;
    end else begin
      serve_onehot  <= serve_onehot_next;
      serve_pending <= decided_valid && serve_same_next;
      serve_refill  <= event_valid && (event_advance || event_cell_last) && serve_refill_next;
    end
  end

  always_ff @(posedge clk) begin
    serve_queue <= serve_queue_next;
  end

  // ---------------------------------------------------------------------------
  // State of the queue in service
  // ---------------------------------------------------------------------------

  // Head events are registered and reach the queue state one cycle after the
  // read issue. The queue whose event is still in that register is seen
  // through the event here, so its next cell or segment issues at once.
  logic              pending_moves;
  logic [QUEUES-1:0] ring_one;
  logic [QUEUES-1:0] ring_two;
  logic [QUEUES-1:0] ring_long;
  logic [31:0]       head_descriptor;
  logic [31:0]       next_descriptor;
  logic              head_is_tail;
  logic              next_is_long;
  logic [4:0]        state_count;
  logic              state_cell;
  logic              state_stale;
  logic [6:0]        state_restore;
  logic [6:0]        state_block_packets;

  // ring length classes per queue, decided ahead of the select
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ring_one[q]  = queue_count[5*q +: 5] == 5'd1;
      ring_two[q]  = queue_count[5*q +: 5] == 5'd2;
      ring_long[q] = queue_count[5*q +: 5] >= 5'd3;
    end
  end

  // The head is the tail when one descriptor is left, and the next one is
  // the tail when two are left.
  always_comb begin
    head_descriptor     = '0;
    next_descriptor     = '0;
    head_is_tail        = '0;
    next_is_long        = '0;
    state_count         = '0;
    state_cell          = '0;
    state_stale         = '0;
    state_restore       = '0;
    state_block_packets = '0;
    for (int q = 0; q < QUEUES; q++) begin
      head_descriptor     |= (queue_tail[32*q +: 32] & {32{serve_onehot[q] && ring_one[q]}})
                           | (queue_first[32*q +: 32] & {32{serve_onehot[q] && !ring_one[q]}});
      next_descriptor     |= (queue_tail[32*q +: 32] & {32{serve_onehot[q] && ring_two[q]}})
                           | (queue_second[32*q +: 32] & {32{serve_onehot[q] && !ring_two[q]}});
      head_is_tail        |= serve_onehot[q] && ring_one[q];
      next_is_long        |= serve_onehot[q] && ring_long[q];
      state_count         |= queue_count[5*q +: 5] & {5{serve_onehot[q]}};
      state_cell          |= queue_head_cell[q] && serve_onehot[q];
      state_stale         |= queue_stale[q] && serve_onehot[q];
      state_restore       |= queue_restore[7*q +: 7] & {7{serve_onehot[q]}};
      state_block_packets |= queue_block_packets[7*q +: 7] & {7{serve_onehot[q]}};
    end
  end

  assign stale = state_stale;

  assign pending_moves = event_advance
                      || ((event_next_cell || event_cell_last) && !(head_is_tail ? head_descriptor[13] : event_next_cell));

  // The end of an external block, a head block made stale, or an advance
  // whose next descriptor is still being refilled from the map, holds the
  // issue for one cycle.
  assign hold  = serve_pending && (head_external || head_stale || (pending_moves && next_is_long && serve_refill));
  assign issue = (active || (fifo_count != 4'd0)) && (restore_state == RESTORE_IDLE) && !hold;

  always_comb begin
    count        = state_count;
    descriptor   = head_descriptor;
    cell_index   = state_cell;
    restore_from = state_restore;
    block_done   = state_block_packets;
    if (serve_pending && pending_moves) begin
      count        = state_count - 5'd1;
      descriptor   = next_descriptor;
      cell_index   = 1'b0;
      restore_from = 7'd0;
      block_done   = 7'd0;
    end else if (serve_pending) begin
      cell_index   = state_cell || event_next_cell || event_cell_last;
      block_done   = block_done + 7'(head_count);
      if (restore_set) begin
        restore_from = restore_position;
      end
    end
  end

  // The end-of-cell compare is made on each candidate cell in parallel.
  logic head_last0;
  logic head_last1;
  logic next_last0;

  assign head_last0 = beat == head_descriptor[17:16];
  assign head_last1 = beat == head_descriptor[22:21];
  assign next_last0 = beat == next_descriptor[17:16];

  assign fields     = cell_index ? descriptor[23:19] : descriptor[18:14];
  assign cell_error = cell_index ? descriptor[12] : descriptor[11];
  assign external   = descriptor[31];
  assign hole       = external && (descriptor[19:14] == 6'd0);
  assign last       = (serve_pending && pending_moves) ? next_last0 : (cell_index ? head_last1 : head_last0);
  assign beat_eop   = last && fields[4];
  assign onchip_now = issue && !external;
  assign read_now   = onchip_now && !discard;
  assign ask_now    = issue && external && !hole && !stale;

  // ---------------------------------------------------------------------------
  // Stale blocks after the rail-off
  // ---------------------------------------------------------------------------

  // A block that was external when the rail went off is dropped one packet
  // per request, and removed once every packet starting in it is gone. The
  // packets starting in a block are its packet ends, plus one when the block
  // ends mid-packet, less one when its first cell continues a packet.
  // The drop takes two cycles. The first issue only registers the compares,
  // and the second acts on them. Nothing changes the head in between because
  // the first issue decides no event and pops nothing.
  // A packet cut, aborted or withdrawn by the rail is skipped at once, like
  // the rest of a dropped packet. The engine stays on the queue with discard
  // set, removes the block if no later packet starts in it, and walks the
  // packet's on-chip cells without reading them, so their segments and ring
  // places are freed without waiting for another request.
  // A block whose header write or read failed is answered abort and made
  // stale in the same way, but blocks behind it are not stale. The rest of a
  // packet dropped there is restored with restore_discard, and the top does
  // not send it.
  logic stale_armed;
  logic stale_more;
  logic stale_last;

  assign block_starts = descriptor[13:7] + 7'(!descriptor[5]) - 7'(descriptor[6]);
  assign stale_seen   = issue && external && !hole && stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_armed <= 1'b0;
    end else begin
      stale_armed <= stale_seen && !stale_armed;
    end
  end

  always_ff @(posedge clk) begin
    stale_more  <= block_done < block_starts;
    stale_last  <= (block_done + 7'd1) >= block_starts;
  end

  assign stale_now = stale_seen && stale_armed;
  assign cut_now   = stale_now && active && !discard;
  assign drop_now  = stale_now && !active && stale_more;
  assign purge_now = stale_now && (!stale_more || (stale_last && !active));
  assign fifo_pop  = (read_now || ask_now || drop_now) && !active;

  // packet ends in the restored block unless the block ends mid-packet
  assign done_ends  = !restore_done_block_end || descriptor[5];
  assign abort_now  = (restore_state == RESTORE_WAIT) && restore_done && restore_done_abort;

  // An isolated region cannot take a restore, so a request still waiting
  // when the rail goes off is withdrawn and its packet dropped.
  assign withdraw_now = (restore_state == RESTORE_ASK) && !restore_ready && evt_off;

  // ---------------------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------------------

  always_comb begin
    active_next        = active;
    discard_next       = discard;
    beat_next          = beat;
    restore_state_next = restore_state;
    if (onchip_now) begin
      active_next = !beat_eop;
      beat_next   = last ? 2'd0 : beat + 2'd1;
      if (beat_eop) begin
        discard_next = 1'b0;
      end
    end else if (ask_now) begin
      // A beat read in the cycle before the ask would reach the top's egress
      // stage together with the first restored beat, because the read request
      // takes a register at the bank scheduler. Only then does the request
      // wait one cycle in RESTORE_DRAIN.
      active_next        = 1'b1;
      restore_state_next = read_valid ? RESTORE_DRAIN : RESTORE_ASK;
    end else if (stale_now) begin
      // the rest of the packet after a removed block is skipped
      active_next  = purge_now && !descriptor[5];
      discard_next = purge_now && !descriptor[5];
    end else if (withdraw_now) begin
      restore_state_next = RESTORE_IDLE;
      active_next        = 1'b1;
      discard_next       = 1'b1;
    end else if (restore_state == RESTORE_DRAIN) begin
      restore_state_next = RESTORE_ASK;
    end else if ((restore_state == RESTORE_ASK) && restore_ready) begin
      restore_state_next = RESTORE_WAIT;
    end else if ((restore_state == RESTORE_WAIT) && restore_done) begin
      restore_state_next = RESTORE_IDLE;
      active_next        = restore_done_abort || !done_ends;
      discard_next       = restore_done_abort || (restore_discard && !done_ends);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      discard       <= 1'b0;
      beat          <= 2'd0;
      restore_state <= RESTORE_IDLE;
    end else begin
      active        <= active_next;
      discard       <= discard_next;
      beat          <= beat_next;
      restore_state <= restore_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ask_now) begin
      restore_first   <= !active;
      restore_discard <= discard;
      restore_queue   <= serve_queue;
      restore_block   <= descriptor[30:20];
      restore_segs    <= descriptor[19:14];
      restore_slot    <= restore_from[6:1];
      restore_cell    <= restore_from[0];
    end
  end

  assign restore_valid = restore_state == RESTORE_ASK;

  // ---------------------------------------------------------------------------
  // Queue-state events
  // ---------------------------------------------------------------------------

  logic       decided_next_cell;
  logic       decided_cell_last;
  logic       decided_advance;
  logic       decided_onchip;
  logic       decided_external;
  logic       decided_count;
  logic       decided_stale;
  logic       decided_restore_set;

  always_comb begin
    decided_valid       = 1'b0;
    decided_next_cell   = 1'b0;
    decided_cell_last   = 1'b0;
    decided_advance     = 1'b0;
    decided_onchip      = 1'b0;
    decided_external    = 1'b0;
    decided_count       = 1'b0;
    decided_stale       = 1'b0;
    decided_restore_set = 1'b0;
    if (onchip_now) begin
      decided_valid       = last;
      decided_next_cell   = last && !cell_index && descriptor[13];
      decided_cell_last   = last && !cell_index && !descriptor[13];
      decided_advance     = last && cell_index;
      decided_onchip      = 1'b1;
    end else if (issue && hole) begin
      decided_valid       = 1'b1;
      decided_advance     = 1'b1;
    end else if (drop_now || purge_now) begin
      decided_valid       = 1'b1;
      decided_count       = drop_now;
      decided_advance     = purge_now;
      decided_external    = purge_now;
    end else if (withdraw_now) begin
      decided_valid       = 1'b1;
      decided_count       = restore_first;
    end else if ((restore_state == RESTORE_WAIT) && restore_done) begin
      decided_valid       = 1'b1;
      decided_advance     = !restore_done_abort && restore_done_block_end;
      decided_external    = !restore_done_abort && restore_done_block_end;
      decided_count       = restore_first && (restore_done_abort || done_ends);
      decided_stale       = restore_done_abort && !evt_off;
      decided_restore_set = !restore_done_abort;
    end
  end

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= decided_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_queue      <= serve_queue;
    event_onehot     <= serve_onehot;
    event_next_cell  <= decided_next_cell;
    event_cell_last  <= decided_cell_last;
    event_advance    <= decided_advance;
    event_onchip     <= decided_onchip;
    head_external    <= decided_external;
    head_segment     <= descriptor[30:24];
    head_count       <= decided_count;
    head_stale       <= decided_stale;
    restore_set      <= decided_restore_set;
    restore_position <= {restore_done_slot, restore_done_cell};
  end

  assign head_valid     = event_valid;
  assign head_queue     = event_queue;
  assign head_next_cell = event_next_cell;
  assign head_cell_last = event_cell_last;
  assign head_advance   = event_advance;
  assign head_onchip    = event_onchip;

  // The rest of a dropped packet was counted when the packet was dropped.
  assign count_restored  = (restore_state == RESTORE_WAIT) && restore_done && !restore_done_abort && done_ends &&
                           !restore_discard;
  assign count_rail_drop = drop_now || cut_now || ((abort_now || withdraw_now) && !restore_discard);

  // read request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_dummy <= 1'b0;
    end else begin
      read_valid <= read_now || cut_now || (withdraw_now && !restore_first && !restore_discard);
      read_dummy <= cut_now || (withdraw_now && !restore_first && !restore_discard);
    end
  end

  // A packet cut by the rail-off ends with one extra beat of zero data,
  // carrying eop and error.
  always_ff @(posedge clk) begin
    if (read_now || cut_now || withdraw_now) begin
      read_queue <= serve_queue;
      read_bank  <= fields[1:0] + beat;
      read_row   <= {descriptor[30:24], cell_index};
      read_sop   <= !active;
      read_eop   <= beat_eop || cut_now || withdraw_now;
      read_error <= (last && cell_error) || cut_now || withdraw_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Queues with no request waiting or in service
  // ---------------------------------------------------------------------------

  logic [7:0]        fifo_used;
  logic [QUEUES-1:0] waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_used <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (fifo_push && (fifo_write == 3'(entry))) begin
          fifo_used[entry] <= 1'b1;
        end else if (fifo_pop && (fifo_read == 3'(entry))) begin
          fifo_used[entry] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    waiting = '0;
    for (int entry = 0; entry < 8; entry++) begin
      for (int q = 0; q < QUEUES; q++) begin
        waiting[q] = waiting[q] || (fifo_used[entry] && (fifo[entry] == QW'(q)));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_quiet[q] = !waiting[q] && !(request_valid && request_onehot[q])
                    && !((active || (restore_state != RESTORE_IDLE)) && serve_onehot[q]);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return, one pulse per served request
  // ---------------------------------------------------------------------------

  logic [3:0] credits;
  logic       credit_restore;

  assign credit_restore = ((restore_state == RESTORE_WAIT) && restore_done && restore_first) || (withdraw_now && restore_first);

  // The eight credits are granted from here after every reset, so the
  // scheduler starts from none and no request can meet the slice in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= 4'd8;
      deq_credit <= 1'b0;
    end else begin
      credits    <= credits + 4'(count_empty) + 4'(egress_first) + 4'(credit_restore) + 4'(drop_now)
                  - 4'(credits != 4'd0);
      deq_credit <= credits != 4'd0;
    end
  end

`ifndef SYNTHESIS
  // check arming
  // A simulation that starts with the reset pin low sees no edge to clear the
  // reset synchronizer, so rst_n can read as released at the first clock
  // edge. The assertions wait until a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_now && (count == 5'd0))) else $error("read issued on an empty ring");
      assert (credits <= 4'd8) else $error("more than eight credits pending");
    end
  end
`endif

endmodule
