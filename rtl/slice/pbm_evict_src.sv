// ----------------------------------------------------------------------------
// pbm_evict_src.sv  Eviction and tail-drop orders of the victim selector
// ----------------------------------------------------------------------------

module pbm_evict_src #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 evt_off,

  // orders
  input  logic                 evict_order_valid,
  output logic                 evict_order_ready,
  input  logic [QW-1:0]        evict_order_queue,
  input  logic                 evict_order_drop_ok,
  input  logic                 evict_order_evict_ok,

  // queue state
  output logic [QUEUES-1:0]    drop_blocked,
  input  logic [QUEUES*5-1:0]  queue_count,
  input  logic [QUEUES*4-1:0]  queue_head,
  input  logic [QUEUES-1:0]    queue_head_cell,
  input  logic [QUEUES*32-1:0] queue_tail,
  input  logic [QUEUES*32-1:0] queue_first,
  input  logic [QUEUES*32-1:0] queue_second,
  input  logic [QUEUES-1:0]    queue_front_ends,
  input  logic [QUEUES-1:0]    queue_quiet,
  input  logic [QUEUES-1:0]    queue_stale,
  input  logic [QUEUES*12-1:0] queue_packets,
  input  logic [QUEUES*5-1:0]  queue_externals,
  input  logic [QUEUES*4-1:0]  queue_external_last,
  input  logic [QUEUES*4-1:0]  queue_holes,

  // activity on the queues
  input  logic                 enq_event_valid,
  input  logic [QW-1:0]        enq_event_queue,
  input  logic                 open_valid,
  input  logic [QW-1:0]        open_queue,
  input  logic                 take_valid,
  input  logic [QW-1:0]        take_queue,
  input  logic                 head_valid,
  input  logic [QW-1:0]        head_queue,
  input  logic                 head_advance,
  input  logic                 close_write,
  input  logic [QW-1:0]        close_queue,
  input  logic [2:0]           close_word,
  input  logic [63:0]          close_data,

  // map
  input  logic                 refill_read,
  input  logic                 refill_pending,
  input  logic [QW-1:0]        refill_pending_queue,
  output logic                 map_read,
  output logic [QW-1:0]        map_read_queue,
  output logic [2:0]           map_read_word,
  input  logic [63:0]          map_read_data,
  input  logic                 map_post_empty,
  output logic [1:0]           map_write,
  output logic [QW-1:0]        map_write_queue,
  output logic [5:0]           map_write_word,
  output logic [127:0]         map_write_data,

  // banks
  output logic                 bank_read,
  output logic [1:0]           bank_read_bank,
  output logic [7:0]           bank_read_row,
  input  logic                 bank_read_grant,
  input  logic [1151:0]        bank_rdata,
  output logic [6:0]           check_segment,
  input  logic                 check_busy,

  // eviction bus and response
  output logic                 evict_valid,
  input  logic                 evict_ready,
  output logic [255:0]         evict_data,
  output logic                 evict_first,
  output logic                 evict_last,
  output logic                 evict_error,
  output logic [QW-1:0]        evict_queue,
  output logic [10:0]          evict_cells,
  input  logic                 evict_resp_valid,
  input  logic                 evict_resp_ok,
  input  logic [10:0]          evict_resp_block,
  input  logic [5:0]           evict_resp_slot,
  output logic                 evict_commit_valid,
  output logic                 evict_commit_ok,

  // queue-state commits
  output logic                 drop_valid,
  output logic [QW-1:0]        drop_queue,
  output logic                 drop_empty,
  output logic [3:0]           drop_tail_slot,
  output logic [31:0]          drop_tail,
  output logic [31:0]          drop_previous,
  output logic [1:0]           drop_bank,
  output logic [4:0]           drop_segments,
  output logic [11:0]          drop_packets,
  output logic                 commit_valid,
  output logic [QW-1:0]        commit_queue,
  output logic [3:0]           commit_slot,
  output logic [31:0]          commit_descriptor,
  output logic                 commit_hole,
  output logic [3:0]           commit_hole_slot,
  output logic                 commit_shift,
  output logic                 commit_tail_down,
  output logic                 commit_new_block,
  output logic [3:0]           commit_holes,
  output logic                 free_valid,
  output logic [6:0]           free_segment,

  // counter events
  output logic                 count_tail_drop,
  output logic                 count_evicted,
  output logic                 count_abandoned,
  output logic                 count_corrected,
  output logic                 count_uncorrectable
);

  localparam logic [31:0] HOLE = 32'h8000_0000;

  typedef enum logic [4:0] {
    IDLE,
    DECIDE,
    EVICT_READ,
    EVICT_VICTIM,
    EVICT_PRIOR_READ,
    EVICT_PRIOR,
    EVICT_COPY,
    EVICT_RESPONSE,
    EVICT_COMMIT,
    DROP_STEP,
    DROP_DATA,
    DROP_PREVIOUS_READ,
    DROP_PREVIOUS,
    DROP_COMMIT,
    DROP_FREE
  } state_t;

  state_t state;

  // order
  logic          order_drop_ok;
  logic          order_evict_ok;
  logic [QW-1:0] queue;
  logic [QUEUES-1:0] selected;
  logic [QUEUES-1:0] queue_has_packets;
  logic [QUEUES-1:0] queue_many_packets;
  logic [QUEUES-1:0] queue_has_externals;
  logic [4:0]    count;
  logic [3:0]    head;
  logic          head_cell;
  logic [31:0]   tail;
  logic [31:0]   first;
  logic [31:0]   second;
  logic [3:0]    external_last;
  logic [3:0]    holes;
  logic          has_packets;
  logic          many_packets;
  logic          had_packets;
  logic          had_many_packets;
  logic          taken;
  logic          packets_left;
  logic          has_externals;
  logic          had_externals;
  logic          front_ends;
  logic          quiet;
  logic          stale;
  logic          blocked;
  logic          queue_advance;
  logic          queue_enqueue;
  logic          choose_evict;
  logic          choose_drop;
  logic          refilling;
  logic          evictable;
  logic          droppable;
  logic [3:0]    victim_slot;

  // map reads
  logic [3:0]    read_slot;
  logic [31:0]   map_read_half;
  logic          read_slot_odd;
  logic          read_taken;

  // eviction
  logic [3:0]    victim;
  logic [3:0]    victim_offset;
  logic [3:0]    block;
  logic [3:0]    block_holes;
  logic          victim_last;
  logic          queue_close;
  logic [31:0]   closed_tail;
  logic [31:0]   victim_descriptor;
  logic [31:0]   victim_partner;
  logic [31:0]   prior;
  logic [31:0]   prior_partner;
  logic          response_ok;
  logic [10:0]   response_block;
  logic [5:0]    response_slot;
  logic          block_follows;
  logic [1:0]    victim_eops;
  logic          victim_last_ends;
  logic          prior_last_ends;
  logic [31:0]   new_descriptor;
  logic [31:0]   merged_descriptor;
  logic          merge;
  logic          fresh;
  logic          commit_allowed;
  logic          abandon;
  logic          evicting;
  logic          rail_abandon;
  logic          shift;
  logic          shift_near;
  logic          merge_behind;
  logic          fresh_in_place;
  logic          fresh_behind;
  logic          tail_down;
  logic [3:0]    place;
  logic [31:0]   place_descriptor;
  logic [31:0]   place_other;
  logic [3:0]    after;
  logic [31:0]   after_descriptor;
  logic [31:0]   after_other;
  logic [63:0]   place_word;
  logic [63:0]   after_word;
  logic [3:0]    shift_head;
  logic [3:0]    shift_base;
  logic [1:0]    shift_moved;
  logic [31:0]   moved_first;
  logic [31:0]   moved_second;
  logic [31:0]   window [4];
  logic [3:0]    window_needed;

  // copy
  logic [3:0]    issued;
  logic [2:0]    in_flight;
  logic [1:0]    buffered;
  logic [2:0]    beat;
  logic [4:0]    beat_fields;
  logic [1:0]    beat_bank;
  logic          beat_used;
  logic          beat_flag;
  logic          read_now;
  logic          read_issued;
  logic          stage_valid;
  logic [3:0]    stage_bank;
  logic          stage_used;
  logic          stage_flag;
  logic          raw_valid;
  logic          raw_move;
  logic [287:0]  raw_data;
  logic          raw_used;
  logic          raw_flag;
  logic          raw_gclk;
  logic [255:0]  corrected_data;
  logic [3:0]    lane_corrected;
  logic [3:0]    lane_uncorrectable;
  logic [2:0][255:0] buffer_data;
  logic [2:0]    buffer_error;
  logic [2:0]    buffer_gclk;
  logic [2:0]    buffer_write;
  logic [2:0]    buffer_read;
  logic [2:0]    sent;
  logic          pop;

  // tail drop
  logic [3:0]    scan_slot;
  logic          scan_cell;
  logic [31:0]   scan_descriptor;
  logic [6:0]    freed [9];
  logic [3:0]    freed_count;
  logic [3:0]    free_index;
  logic [3:0]    free_index_next;
  logic [6:0]    free_candidate;
  logic          free_pending;
  logic          free_step;
  logic          check_clear;
  logic          scan_found;
  logic          found_empty;
  logic          found_start;
  logic [3:0]    new_tail_slot;
  logic [31:0]   new_tail;
  logic [31:0]   new_previous;
  logic [1:0]    start_bank;
  logic          touched;
  logic          previous_eop;
  logic          drop_now;
  logic          drop_abort;

  // ---------------------------------------------------------------------------
  // Order
  // ---------------------------------------------------------------------------

  // In the cycle after a head advance the queue's second descriptor is still
  // being refilled from the map, and its end bit is that of the old second,
  // which is now the head. The order is decided a cycle later to avoid
  // evicting the middle of a requested packet on that stale bit.
  assign refilling         = refill_pending && (refill_pending_queue == queue);
  assign evict_order_ready = state == IDLE;
  assign choose_evict      = order_evict_ok && evictable && !evt_off && !refilling;
  assign choose_drop       = !choose_evict && order_drop_ok && droppable && !refilling;
  assign queue_advance     = head_valid && (head_queue == queue) && head_advance;
  assign queue_enqueue     = enq_event_valid && (enq_event_queue == queue);

  always_ff @(posedge clk) begin
    if (evict_order_valid && evict_order_ready) begin
      queue          <= evict_order_queue;
      order_drop_ok  <= evict_order_drop_ok;
      order_evict_ok <= evict_order_evict_ok;
      for (int q = 0; q < QUEUES; q++) begin
        selected[q] <= evict_order_queue == QW'(q);
      end
    end
  end

  // live state of the order's queue
  // The queue is held one-hot, so each field is an AND-OR across the queues.
  // Descriptor bits that the formats keep at zero are not selected: 10:0 of
  // the on-chip tail and 4:0 of the front descriptors.
  for (genvar q = 0; q < QUEUES; q++) begin : g_flags
    assign queue_has_packets[q]   = |queue_packets[12*q +: 12];
    assign queue_many_packets[q]  = |queue_packets[12*q+1 +: 11];
    assign queue_has_externals[q] = |queue_externals[5*q +: 5];
  end

  always_comb begin
    count         = '0;
    head          = '0;
    head_cell     = 1'b0;
    tail          = '0;
    first         = '0;
    second        = '0;
    external_last = '0;
    holes         = '0;
    has_packets   = 1'b0;
    many_packets  = 1'b0;
    has_externals = 1'b0;
    front_ends    = 1'b0;
    quiet         = 1'b0;
    stale         = 1'b0;
    blocked       = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      count         |= queue_count[5*q +: 5] & {5{selected[q]}};
      head          |= queue_head[4*q +: 4] & {4{selected[q]}};
      head_cell     |= queue_head_cell[q] & selected[q];
      tail[31:11]   |= queue_tail[32*q+11 +: 21] & {21{selected[q]}};
      first[31:5]   |= queue_first[32*q+5 +: 27] & {27{selected[q]}};
      second[31:5]  |= queue_second[32*q+5 +: 27] & {27{selected[q]}};
      external_last |= queue_external_last[4*q +: 4] & {4{selected[q]}};
      holes         |= queue_holes[4*q +: 4] & {4{selected[q]}};
      has_packets   |= queue_has_packets[q] & selected[q];
      many_packets  |= queue_many_packets[q] & selected[q];
      has_externals |= queue_has_externals[q] & selected[q];
      front_ends    |= queue_front_ends[q] & selected[q];
      quiet         |= queue_quiet[q] & selected[q];
      stale         |= queue_stale[q] & selected[q];
      blocked       |= drop_blocked[q] & selected[q];
    end
  end

  pbm_eligible u_eligible (
    .count         (count),
    .head          (head),
    .tail_external (tail[31]),
    .has_packets   (has_packets),
    .has_externals (has_externals),
    .external_last (external_last),
    .holes         (holes),
    .front_ends    (front_ends),
    .quiet         (quiet),
    .stale         (stale),
    .blocked       (blocked || (open_valid && (open_queue == queue))),
    .evictable     (evictable),
    .victim_slot   (victim_slot),
    .droppable     (droppable)
  );

  // a failed drop is not tried again on that queue until it stores a beat
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        drop_blocked[q] <= 1'b0;
      end else if (enq_event_valid && (enq_event_queue == QW'(q))) begin
        drop_blocked[q] <= 1'b0;
      end else if ((state == DROP_DATA) && read_taken && selected[q] && map_read_half[31]) begin
        drop_blocked[q] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Map reads
  // ---------------------------------------------------------------------------

  assign map_read       = (state == EVICT_READ) || (state == EVICT_PRIOR_READ)
                       || (((state == EVICT_VICTIM) || (state == EVICT_PRIOR)) && !read_taken)
                       || ((state == DROP_STEP) && !scan_cell && (scan_slot != head))
                       || (state == DROP_PREVIOUS_READ);
  assign map_read_queue = queue;
  assign map_read_word  = read_slot[3:1];

  always_comb begin
    case (state)
      EVICT_READ:         read_slot = victim;
      EVICT_VICTIM:       read_slot = victim;
      EVICT_PRIOR_READ:   read_slot = block;
      EVICT_PRIOR:        read_slot = block;
      DROP_PREVIOUS_READ: read_slot = new_tail_slot - 4'd1;
      default:            read_slot = scan_slot - 4'd1;
    endcase
  end

  // A refill takes the port first and is known late in the cycle, so every
  // read moves on to its data state, which finds out whether the read was
  // taken. An eviction read is repeated from there, and a drop read from
  // its scan step, which checks the head again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= map_read && !refill_read;
    end
  end

  always_ff @(posedge clk) begin
    if (map_read) begin
      read_slot_odd <= read_slot[0];
    end
  end

  assign map_read_half = read_slot_odd ? map_read_data[63:32] : map_read_data[31:0];

  // ---------------------------------------------------------------------------
  // Eviction
  // ---------------------------------------------------------------------------

  assign victim_eops      = 2'(victim_descriptor[18]) + 2'(victim_descriptor[13] && victim_descriptor[23]);
  assign victim_last_ends = victim_descriptor[13] ? victim_descriptor[23] : victim_descriptor[18];
  assign prior_last_ends  = prior[31] ? prior[5] : (prior[13] ? prior[23] : prior[18]);

  assign new_descriptor    = {1'b1, response_block, 6'd1, 5'd0, victim_eops, !prior_last_ends, victim_last_ends, 5'd0};
  assign merged_descriptor = {1'b1, prior[30:20], prior[19:14] + 6'd1, prior[13:7] + 7'(victim_eops),
                              prior[6], victim_last_ends, 5'd0};

  // The victim is merged when it follows the block that the response names
  // and lands in that block's next slot. A response for slot 0 opens a block.
  // The block compare is made when the response is captured, and the
  // external count is taken a cycle late, to keep both off the commit path.
  // A merge is only committed while the prior block is still in the ring,
  // and then the count was nonzero in that cycle too.
  always_ff @(posedge clk) begin
    had_externals <= has_externals;
  end

  assign merge          = had_externals && block_follows;
  assign fresh          = response_slot == 6'd0;
  assign commit_allowed = response_ok && !evt_off && (merge || fresh);

  // victim offset follows head advances so that a victim reached by the
  // dequeue is never committed
  always_ff @(posedge clk) begin
    if ((state == DECIDE) && choose_evict) begin
      victim        <= victim_slot;
      victim_offset <= victim_slot - head - 4'(queue_advance);
      block         <= victim_slot - holes - 4'd1;
      block_holes   <= holes;
    end else if (queue_advance && (victim_offset != 4'd0)) begin
      victim_offset <= victim_offset - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == EVICT_VICTIM) && read_taken) begin
      victim_descriptor <= victim[0] ? map_read_data[63:32] : map_read_data[31:0];
      victim_partner    <= victim[0] ? map_read_data[31:0] : map_read_data[63:32];
      if (victim[0]) begin
        prior <= map_read_data[31:0];
      end
    end else if ((state == EVICT_PRIOR) && read_taken) begin
      prior         <= block[0] ? map_read_data[63:32] : map_read_data[31:0];
      prior_partner <= block[0] ? map_read_data[31:0] : map_read_data[63:32];
    end
    // a tail that closes next to an even victim is newer than the read
    if (close_write && (close_queue == queue) && (close_word == victim[3:1]) && !victim[0]) begin
      victim_partner <= close_data[63:32];
    end
  end

  // An eviction still in its copy or waiting for its write response when
  // evt_off rises is abandoned at once, because the region is reset and never
  // answers it. The segment stays on chip and the copy pipeline is emptied,
  // so no part of the segment is offered again later.
  assign evicting     = (state == EVICT_READ) || (state == EVICT_VICTIM) || (state == EVICT_PRIOR_READ)
                     || (state == EVICT_PRIOR) || (state == EVICT_COPY) || (state == EVICT_RESPONSE);
  assign rail_abandon = evicting && evt_off;

  always_ff @(posedge clk) begin
    if (evict_resp_valid) begin
      response_ok    <= evict_resp_ok;
      response_block <= evict_resp_block;
      response_slot  <= evict_resp_slot;
      block_follows  <= prior[31] && (prior[19:14] != 6'd0)
                     && (prior[30:20] == evict_resp_block) && (prior[19:14] == evict_resp_slot);
    end
  end

  // copy: eight bank reads in order, SEC-DED correct, four-beat window

  assign beat        = issued[2:0];
  assign beat_fields = beat[2] ? victim_descriptor[23:19] : victim_descriptor[18:14];
  assign beat_used   = (beat[1:0] <= beat_fields[3:2]) && (!beat[2] || victim_descriptor[13]);
  assign beat_flag   = (beat[1:0] == beat_fields[3:2]) && (beat[2] ? victim_descriptor[12] : victim_descriptor[11]);
  assign read_now    = (state == EVICT_COPY) && !issued[3] && (in_flight + 3'(buffered) < 3'd4);
  assign read_issued = read_now && bank_read_grant;

  assign bank_read      = read_now;
  assign bank_read_bank = beat_bank;
  assign bank_read_row  = {victim_descriptor[30:24], beat[2]};

  // The window holds four beats: the correction register and three buffer
  // entries. A beat waits in the correction register while the buffer is
  // full, and no read is issued then, so a new beat never meets a held one.
  assign raw_move = raw_valid && (buffered != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || rail_abandon) begin
      stage_valid <= 1'b0;
      raw_valid   <= 1'b0;
    end else begin
      stage_valid <= read_issued;
      raw_valid   <= stage_valid || (raw_valid && !raw_move);
    end
  end

  // The bank of the next beat is kept in a register that starts at the cell's
  // start bank and steps with each read, to keep the field select and the
  // add out of the bank arbitration.
  always_ff @(posedge clk) begin
    if ((state == EVICT_VICTIM) && read_taken) begin
      beat_bank <= victim[0] ? map_read_data[47:46] : map_read_data[15:14];
    end else if (read_issued) begin
      beat_bank <= (beat == 3'd3) ? victim_descriptor[20:19] : beat_bank + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      for (int b = 0; b < 4; b++) begin
        stage_bank[b] <= bank_read_bank == 2'(b);
      end
      stage_used <= beat_used;
      stage_flag <= beat_flag;
    end
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_mode),
    .gclk        (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    raw_data <= ({288{stage_bank[0]}} & bank_rdata[287:0])
              | ({288{stage_bank[1]}} & bank_rdata[575:288])
              | ({288{stage_bank[2]}} & bank_rdata[863:576])
              | ({288{stage_bank[3]}} & bank_rdata[1151:864]);
    raw_used <= stage_used;
    raw_flag <= stage_flag;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    pbm_secded_dec u_dec (
      .data_in       (raw_data[64*lane +: 64]),
      .check_in      (raw_data[256 + 8*lane +: 8]),
      .data_out      (corrected_data[64*lane +: 64]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );
  end

  // The counter events leave two cycles late. The lane flags are registered
  // first, so the decoder ends in a flop and the lanes are merged after it.
  logic       lane_counted;
  logic [3:0] lane_corrected_r;
  logic [3:0] lane_uncorrectable_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_counted        <= 1'b0;
      count_corrected     <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      lane_counted        <= raw_move && raw_used;
      count_corrected     <= lane_counted && (|lane_corrected_r) && !(|lane_uncorrectable_r);
      count_uncorrectable <= lane_counted && (|lane_uncorrectable_r);
    end
  end

  always_ff @(posedge clk) begin
    lane_corrected_r     <= lane_corrected;
    lane_uncorrectable_r <= lane_uncorrectable;
  end

  // output buffer, pointers one-hot

  assign pop         = evict_valid && evict_ready;
  assign evict_valid = buffered != 2'd0;
  assign evict_data  = ({256{buffer_read[0]}} & buffer_data[0])
                     | ({256{buffer_read[1]}} & buffer_data[1])
                     | ({256{buffer_read[2]}} & buffer_data[2]);
  assign evict_error = |(buffer_read & buffer_error);
  assign evict_first = evict_valid && (sent == 3'd0);
  assign evict_last  = evict_valid && (sent == 3'd7);
  assign evict_queue = queue;
  assign evict_cells = {victim_descriptor[13], victim_descriptor[23:19], victim_descriptor[18:14]};

  always_ff @(posedge clk) begin
    if (!rst_n || rail_abandon) begin
      issued       <= '0;
      in_flight    <= '0;
      buffered     <= '0;
      sent         <= '0;
      buffer_write <= 3'b001;
      buffer_read  <= 3'b001;
    end else begin
      if (state == EVICT_READ) begin
        issued <= '0;
      end else if (read_issued) begin
        issued <= issued + 4'd1;
      end
      in_flight <= in_flight + 3'(read_issued) - 3'(raw_move);
      buffered  <= buffered + 2'(raw_move) - 2'(pop);
      sent      <= sent + 3'(pop);
      if (raw_move) begin
        buffer_write <= {buffer_write[1:0], buffer_write[2]};
      end
      if (pop) begin
        buffer_read <= {buffer_read[1:0], buffer_read[2]};
      end
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (raw_move && buffer_write[entry]),
      .test_enable (test_mode),
      .gclk        (buffer_gclk[entry])
    );

    always_ff @(posedge buffer_gclk[entry]) begin
      buffer_data[entry]  <= corrected_data;
      buffer_error[entry] <= raw_used && ((|lane_uncorrectable) || raw_flag);
    end
  end

  // ---------------------------------------------------------------------------
  // Tail drop: walk back from the tail to the start of the last packet
  // ---------------------------------------------------------------------------

  // last used cell of the descriptor before the scan position
  assign previous_eop = map_read_half[13] ? map_read_half[23] : map_read_half[18];

  // start found at (scan_slot, scan_cell)
  always_comb begin
    scan_found  = 1'b0;
    found_empty = 1'b0;
    if (state == DROP_STEP) begin
      if (scan_cell) begin
        scan_found  = ((scan_slot == head) && head_cell) || scan_descriptor[18];
        found_empty = (scan_slot == head) && head_cell;
      end else begin
        scan_found  = scan_slot == head;
        found_empty = scan_slot == head;
      end
    end else if ((state == DROP_DATA) && read_taken) begin
      scan_found = !map_read_half[31] && previous_eop;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DECIDE) && choose_drop) begin
      scan_slot       <= head + count[3:0] - 4'd1;
      scan_cell       <= tail[13];
      scan_descriptor <= tail;
      freed_count     <= '0;
      touched         <= queue_enqueue;
    end else begin
      if (queue_enqueue) begin
        touched <= 1'b1;
      end
      if (scan_found) begin
        start_bank <= scan_cell ? scan_descriptor[20:19] : scan_descriptor[15:14];
        if (found_empty) begin
          found_start        <= 1'b1;
          new_tail_slot      <= scan_slot;
          new_tail           <= scan_descriptor;
          freed[freed_count] <= scan_descriptor[30:24];
          freed_count        <= freed_count + 4'd1;
        end else if (scan_cell) begin
          found_start   <= 1'b0;
          new_tail_slot <= scan_slot;
          new_tail      <= {scan_descriptor[31:24], 5'd0, scan_descriptor[18:14], 1'b0, 1'b0, scan_descriptor[11:0]};
        end else begin
          found_start        <= 1'b0;
          new_tail_slot      <= scan_slot - 4'd1;
          new_tail           <= map_read_half;
          freed[freed_count] <= scan_descriptor[30:24];
          freed_count        <= freed_count + 4'd1;
        end
      end else if (state == DROP_STEP) begin
        // cell 0 of the same segment
        if (scan_cell) begin
          scan_cell <= 1'b0;
        end
      end else if ((state == DROP_DATA) && read_taken && !map_read_half[31]) begin
        freed[freed_count] <= scan_descriptor[30:24];
        freed_count        <= freed_count + 4'd1;
        scan_slot          <= scan_slot - 4'd1;
        scan_cell          <= map_read_half[13];
        scan_descriptor    <= map_read_half;
      end
      if ((state == DROP_PREVIOUS) && read_taken) begin
        new_previous <= map_read_half;
      end
    end
  end

  assign drop_queue     = queue;
  assign drop_tail_slot = new_tail_slot;
  assign drop_tail      = new_tail;
  assign drop_previous  = new_previous;
  assign drop_bank      = start_bank;
  assign drop_segments  = {1'b0, freed_count};
  assign drop_packets   = 12'd1;

  // The scan stops when the packet is requested or the queue receives a beat.
  // The dequeue may have consumed up to the new tail while the scan ran.

  // A head that moved into cell 1 of the new tail while the scan ran has
  // already passed the cell kept there, so the cut would leave the head
  // beyond the tail. The drop is given up and the next order scans again.
  logic head_passed;

  assign head_passed = !found_start && (new_tail_slot == head) && head_cell && !new_tail[13];

  // The packet count is taken a cycle late, less a request taken then. An
  // enqueue or a cut in that cycle has already aborted the drop, so the
  // result equals the live count.
  always_ff @(posedge clk) begin
    had_packets      <= has_packets;
    had_many_packets <= many_packets;
    taken            <= take_valid && (take_queue == queue);
  end

  assign packets_left = had_packets && (had_many_packets || !taken);
  assign drop_abort   = touched || (open_valid && (open_queue == queue)) || queue_enqueue || !packets_left
                     || ((state == DROP_COMMIT) && head_passed);
  assign drop_now   = (state == DROP_COMMIT) && !drop_abort && !(head_valid && (head_queue == queue))
                   && !(take_valid && (take_queue == queue));
  assign drop_valid = drop_now;

  assign drop_empty = found_start || (new_tail_slot + 4'd1 == head);

  // The segment under the busy check comes from a register loaded with the
  // next index, so the holding buffer's compare starts at a flop.
  assign free_index_next = (state == DECIDE) ? 4'd0 : free_index + 4'(free_step);
  assign check_segment   = free_candidate;

  always_ff @(posedge clk) begin
    free_candidate <= freed[free_index_next];
  end

  // A dropped segment takes no new writes, so once its held beats are gone
  // it stays clear. The check is therefore registered, and each segment is
  // freed in the cycle after it was seen clear, which keeps the holding
  // buffer's late compare out of the free path.
  assign free_pending = (state == DROP_FREE) && (free_index != freed_count);
  assign free_step    = free_pending && check_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_clear <= 1'b0;
    end else begin
      check_clear <= free_pending && !check_busy && !free_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Commits and frees
  // ---------------------------------------------------------------------------

  // A merge with the block at most two places behind the head is committed
  // by moving the entries in front of the block up one slot, so the ring
  // shrinks. Those entries are the first and second registers, and the four
  // slots from the new head take at most two words. The move waits for a
  // cycle without a head advance on the queue, so the refill never races it.
  assign shift_head   = head + 4'd1;
  assign shift_moved  = 2'(victim - shift_head);
  assign moved_first  = first;
  assign moved_second = second;
  assign shift_base   = {shift_head[3:1], 1'b0};
  assign shift_near   = merge && (block_holes == 4'd0) && ((victim_offset == 4'd2) || (victim_offset == 4'd3));
  assign shift        = shift_near && !queue_advance;

  // Further back, the block keeps its place and the victim's place becomes a
  // hole behind it, so the holes of a queue always follow its newest block.
  // A new block is written into the first of those holes, and the victim's
  // place takes its turn as a hole. When the victim is the last closed
  // segment, the tail comes down to the place after the block instead, and
  // every hole is given back. The written places lie three or more behind the
  // head, to keep them off the descriptor copies.
  assign merge_behind   = merge && ({1'b0, victim_offset} >= {1'b0, block_holes} + 5'd4);
  assign fresh_behind   = !merge && (block_holes != 4'd0) && ({1'b0, victim_offset} >= {1'b0, block_holes} + 5'd3);
  assign fresh_in_place = !merge && (block_holes == 4'd0) && (victim_offset >= 4'd2);
  assign tail_down      = victim_last && (merge_behind || fresh_behind);

  // victim in front of the tail
  // Judged on the cycle before, so a close in that cycle clears it. A close in
  // the commit cycle itself is taken into the move.
  assign queue_close = close_write && (close_queue == queue);
  assign closed_tail = victim[0] ? close_data[31:0] : close_data[63:32];

  always_ff @(posedge clk) begin
    victim_last <= (victim + 4'd2 == head + count[3:0]) && !queue_close;
  end

  // A tail that closes in the commit cycle is written by the enqueue one
  // place too far, so its copy is written here at the place after the block.
  // Places that the written words cover beyond the new tail are free.
  assign place            = merge ? block : block + 4'd1;
  assign place_descriptor = merge ? merged_descriptor : new_descriptor;
  assign after            = tail_down ? place + 4'd1 : victim;
  assign after_descriptor = (tail_down && queue_close) ? closed_tail : HOLE;

  always_comb begin
    if (place[0]) begin
      place_other = merge ? prior_partner : prior;
    end else if (after == place + 4'd1) begin
      place_other = after_descriptor;
    end else begin
      place_other = HOLE;
    end
    if (after[0] || tail_down) begin
      after_other = HOLE;
    end else begin
      after_other = victim_partner;
    end
  end

  assign place_word = place[0] ? {place_descriptor, place_other} : {place_other, place_descriptor};
  assign after_word = after[0] ? {after_descriptor, after_other} : {after_other, after_descriptor};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      automatic logic [3:0] slot;
      slot                 = shift_base + 4'(index);
      window[index]        = 32'd0;
      window_needed[index] = 1'b0;
      if (slot == victim) begin
        window[index]        = merged_descriptor;
        window_needed[index] = 1'b1;
      end else if (slot == victim + 4'd1) begin
        window[index] = victim_partner;
      end else if (slot == shift_head) begin
        window[index]        = moved_first;
        window_needed[index] = 1'b1;
      end else if (slot == shift_head + 4'd1) begin
        window[index]        = moved_second;
        window_needed[index] = 1'b1;
      end
    end
  end

  always_comb begin
    map_write         = 2'b00;
    map_write_queue   = queue;
    map_write_word    = {3'd0, victim[3:1]};
    map_write_data    = '0;
    commit_valid      = 1'b0;
    commit_queue      = queue;
    commit_slot       = (shift || fresh_in_place) ? victim : place;
    commit_descriptor = place_descriptor;
    commit_hole       = (merge_behind || fresh_behind) && !tail_down;
    commit_hole_slot  = victim;
    commit_shift      = shift;
    commit_tail_down  = tail_down;
    commit_new_block  = !merge;
    commit_holes      = '0;
    free_valid        = 1'b0;
    free_segment      = victim_descriptor[30:24];
    if ((state == EVICT_COMMIT) && commit_allowed && map_post_empty) begin
      if (shift) begin
        map_write      = {window_needed[3] || window_needed[2], window_needed[1] || window_needed[0]};
        map_write_word = {shift_base[3:1] + 3'd1, shift_base[3:1]};
        map_write_data = {window[3], window[2], window[1], window[0]};
        commit_valid   = 1'b1;
        free_valid     = 1'b1;
      end else if (merge_behind || fresh_behind) begin
        map_write      = (after[3:1] == place[3:1]) ? 2'b01 : 2'b11;
        map_write_word = {after[3:1], place[3:1]};
        map_write_data = {after_word, place_word};
        commit_valid   = 1'b1;
        commit_holes   = tail_down ? 4'd0 : block_holes + 4'(merge);
        free_valid     = 1'b1;
      end else if (fresh_in_place) begin
        map_write      = 2'b01;
        map_write_data = victim[0] ? {64'd0, new_descriptor, prior} : {64'd0, victim_partner, new_descriptor};
        commit_valid   = 1'b1;
        free_valid     = 1'b1;
      end
    end else if (free_pending) begin
      free_valid     = check_clear;
      free_segment   = free_candidate;
    end
  end

  assign abandon = (state == EVICT_COMMIT)
                && (!commit_allowed || !(shift_near || merge_behind || fresh_behind || fresh_in_place));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_commit_valid <= 1'b0;
      evict_commit_ok    <= 1'b0;
      count_evicted      <= 1'b0;
      count_abandoned    <= 1'b0;
      count_tail_drop    <= 1'b0;
    end else begin
      evict_commit_valid <= commit_valid || abandon;
      evict_commit_ok    <= commit_valid;
      count_evicted      <= commit_valid;
      count_abandoned    <= abandon || rail_abandon;
      count_tail_drop    <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_index <= '0;
    end else begin
      free_index <= free_index_next;
    end
  end


  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || rail_abandon) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (evict_order_valid) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (refilling) begin
            state <= DECIDE;
          end else if (choose_evict) begin
            state <= EVICT_READ;
          end else if (choose_drop) begin
            state <= DROP_STEP;
          end else begin
            state <= IDLE;
          end
        end
        EVICT_READ: begin
          state <= EVICT_VICTIM;
        end
        EVICT_VICTIM: begin
          if (read_taken) begin
            state <= (victim[0] && (block_holes == 4'd0)) ? EVICT_COPY : EVICT_PRIOR_READ;
          end
        end
        EVICT_PRIOR_READ: begin
          state <= EVICT_PRIOR;
        end
        EVICT_PRIOR: begin
          if (read_taken) begin
            state <= EVICT_COPY;
          end
        end
        EVICT_COPY: begin
          if (pop && evict_last) begin
            state <= EVICT_RESPONSE;
          end
        end
        EVICT_RESPONSE: begin
          if (evict_resp_valid) begin
            state <= EVICT_COMMIT;
          end
        end
        EVICT_COMMIT: begin
          if (abandon || commit_valid) begin
            state <= IDLE;
          end
        end
        DROP_STEP: begin
          if (drop_abort) begin
            state <= IDLE;
          end else if (scan_found) begin
            state <= found_empty ? DROP_COMMIT : DROP_PREVIOUS_READ;
          end else if (!scan_cell) begin
            state <= DROP_DATA;
          end
        end
        DROP_DATA: begin
          if (drop_abort) begin
            state <= IDLE;
          end else if (!read_taken) begin
            state <= DROP_STEP;
          end else if (map_read_half[31]) begin
            state <= IDLE;
          end else if (scan_found) begin
            state <= DROP_PREVIOUS_READ;
          end else if (freed_count == 4'd8) begin
            state <= IDLE;
          end else begin
            state <= DROP_STEP;
          end
        end
        DROP_PREVIOUS_READ: begin
          if (drop_abort) begin
            state <= IDLE;
          end else if (new_tail_slot == head) begin
            state <= DROP_COMMIT;
          end else begin
            state <= DROP_PREVIOUS;
          end
        end
        DROP_PREVIOUS: begin
          state <= read_taken ? DROP_COMMIT : DROP_PREVIOUS_READ;
        end
        DROP_COMMIT: begin
          if (drop_now) begin
            state <= DROP_FREE;
          end else if (drop_abort) begin
            state <= IDLE;
          end
        end
        DROP_FREE: begin
          if (free_index == freed_count) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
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

  // freed_count has no reset and is cleared when a tail drop starts, so it is
  // checked only from its first load.
  logic freed_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if ((state == DECIDE) && choose_drop) begin
      freed_loaded <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(state == EVICT_COPY && victim_descriptor[31])) else $error("eviction of an external descriptor");
      assert (!freed_loaded || (freed_count <= 4'd9)) else $error("tail drop freed more than nine segments");
    end
  end
`endif

endmodule
