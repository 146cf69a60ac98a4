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

  logic          request_valid;
  logic [QW-1:0] request_queue;
  logic          request_ready;
  logic          available;

  logic [QW-1:0] fifo [8];
  logic [2:0]    fifo_write;
  logic [2:0]    fifo_read;
  logic [3:0]    fifo_count;
  logic          fifo_push;
  logic          fifo_pop;
  logic [QW-1:0] fifo_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_valid) begin
      request_queue <= deq_queue;
    end
  end

  // A request beyond the eight credits finds the FIFO full and is ignored.
  assign request_ready = fifo_count != 4'd8;
  assign available     = (32'(request_queue) < QUEUES) && (queue_packets[12*request_queue +: 12] != 12'd0);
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

  assign fifo_head = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_nonempty <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        deq_nonempty[q] <= queue_packets[12*q +: 12] != 12'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read engine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RESTORE_IDLE,
    RESTORE_ASK,
    RESTORE_WAIT
  } restore_state_t;

  restore_state_t restore_state;

  logic          active;
  logic [QW-1:0] active_queue;
  logic [1:0]    beat;
  logic          restore_first;
  logic          discard;

  logic          issue;
  logic [QW-1:0] queue;
  logic [4:0]    count;
  logic [31:0]   descriptor;
  logic          cell_index;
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
  logic          stale_now;
  logic          cut_now;
  logic          drop_now;
  logic          purge_now;
  logic          abort_now;
  logic          withdraw_now;

  assign queue      = active ? active_queue : fifo_head;
  assign issue      = (active || (fifo_count != 4'd0)) && (restore_state == RESTORE_IDLE);
  assign count      = queue_count[5*queue +: 5];
  assign descriptor = (count == 5'd1) ? queue_tail[32*queue +: 32] : queue_first[32*queue +: 32];
  assign cell_index = queue_head_cell[queue];
  assign fields     = cell_index ? descriptor[23:19] : descriptor[18:14];
  assign cell_error = cell_index ? descriptor[12] : descriptor[11];
  assign external   = descriptor[31];
  assign hole       = external && (descriptor[19:14] == 6'd0);
  assign stale      = queue_stale[queue];
  assign last       = beat == fields[3:2];
  assign beat_eop   = last && fields[4];
  assign onchip_now = issue && !external;
  assign read_now   = onchip_now && !discard;
  assign ask_now    = issue && external && !hole && !stale;

  // A block that was external when the rail went off is dropped one packet
  // per request, and removed once every packet starting in it is gone. The
  // packets starting in a block are its packet ends, plus one when the block
  // ends mid-packet, less one when its first cell continues a packet.
  assign block_starts = descriptor[13:7] + 7'(!descriptor[5]) - 7'(descriptor[6]);
  assign block_done   = queue_block_packets[7*queue +: 7];
  assign stale_now    = issue && external && !hole && stale;
  assign cut_now      = stale_now && active && !discard;
  assign drop_now     = stale_now && !active && (block_done < block_starts);
  assign purge_now    = (stale_now && active && discard && (block_starts == 7'd0))
                     || (stale_now && !active && (block_done + 7'(drop_now) >= block_starts));
  assign fifo_pop     = (read_now || ask_now || drop_now) && !active;

  // packet ends in the restored block unless the block ends mid-packet
  assign done_ends  = !restore_done_block_end || descriptor[5];
  assign abort_now  = (restore_state == RESTORE_WAIT) && restore_done && restore_done_abort;

  // An isolated region cannot take a restore, so a request still waiting
  // when the rail goes off is withdrawn and its packet dropped.
  assign withdraw_now = (restore_state == RESTORE_ASK) && !restore_ready && evt_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      discard       <= 1'b0;
      beat          <= 2'd0;
      restore_state <= RESTORE_IDLE;
    end else begin
      if (onchip_now) begin
        active <= !beat_eop;
        beat   <= last ? 2'd0 : beat + 2'd1;
        if (beat_eop) begin
          discard <= 1'b0;
        end
      end else if (ask_now) begin
        active        <= 1'b1;
        restore_state <= RESTORE_ASK;
      end else if (cut_now) begin
        active <= 1'b0;
      end else if (purge_now) begin
        // the rest of a dropped packet after the block is skipped
        active  <= !descriptor[5];
        discard <= !descriptor[5];
      end else if (stale_now && active && discard) begin
        active  <= 1'b0;
        discard <= 1'b0;
      end else if (withdraw_now) begin
        restore_state <= RESTORE_IDLE;
        active        <= 1'b0;
      end else if ((restore_state == RESTORE_ASK) && restore_ready) begin
        restore_state <= RESTORE_WAIT;
      end else if ((restore_state == RESTORE_WAIT) && restore_done) begin
        restore_state <= RESTORE_IDLE;
        active        <= !restore_done_abort && !done_ends;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (onchip_now || ask_now || purge_now) begin
      active_queue <= queue;
    end
    if (ask_now) begin
      restore_first <= !active;
      restore_queue <= queue;
      restore_block <= descriptor[30:20];
      restore_segs  <= descriptor[19:14];
      restore_slot  <= queue_restore[7*queue + 1 +: 6];
      restore_cell  <= queue_restore[7*queue];
    end
  end

  assign restore_valid = restore_state == RESTORE_ASK;

  // queue-state events
  always_comb begin
    head_valid       = 1'b0;
    head_queue       = queue;
    head_next_cell   = 1'b0;
    head_cell_last   = 1'b0;
    head_advance     = 1'b0;
    head_onchip      = 1'b0;
    head_external    = 1'b0;
    head_segment     = descriptor[30:24];
    head_count       = 1'b0;
    restore_set      = 1'b0;
    restore_position = {restore_done_slot, restore_done_cell};
    if (onchip_now) begin
      head_valid     = last;
      head_next_cell = last && !cell_index && descriptor[13];
      head_cell_last = last && !cell_index && !descriptor[13];
      head_advance   = last && cell_index;
      head_onchip    = 1'b1;
    end else if (issue && hole) begin
      head_valid     = 1'b1;
      head_advance   = 1'b1;
    end else if (drop_now || purge_now) begin
      head_valid     = 1'b1;
      head_count     = drop_now;
      head_advance   = purge_now;
      head_external  = purge_now;
    end else if (withdraw_now) begin
      head_valid     = 1'b1;
      head_count     = restore_first;
    end else if ((restore_state == RESTORE_WAIT) && restore_done) begin
      head_valid     = 1'b1;
      head_advance   = !restore_done_abort && restore_done_block_end;
      head_external  = !restore_done_abort && restore_done_block_end;
      head_count     = restore_first && (restore_done_abort || done_ends);
      restore_set    = !restore_done_abort;
    end
  end

  assign count_restored  = (restore_state == RESTORE_WAIT) && restore_done && !restore_done_abort && done_ends;
  assign count_rail_drop = drop_now || cut_now || abort_now || withdraw_now;

  // read request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_dummy <= 1'b0;
    end else begin
      read_valid <= read_now || cut_now || (withdraw_now && !restore_first);
      read_dummy <= cut_now || (withdraw_now && !restore_first);
    end
  end

  // A packet cut by the rail-off ends with one extra beat of zero data,
  // carrying eop and error.
  always_ff @(posedge clk) begin
    if (read_now || cut_now || withdraw_now) begin
      read_queue <= queue;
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

  logic [3:0] waiting [QUEUES];

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        waiting[q] <= '0;
      end else begin
        waiting[q] <= waiting[q] + 4'(fifo_push && (request_queue == QW'(q))) - 4'(fifo_pop && (fifo_head == QW'(q)));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_quiet[q] = (waiting[q] == 4'd0) && !(request_valid && (request_queue == QW'(q)))
                    && !((active || (restore_state != RESTORE_IDLE)) && (active_queue == QW'(q)));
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

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_now && (count == 5'd0))) else $error("read issued on an empty ring");
      assert (credits <= 4'd8) else $error("more than eight credits pending");
    end
  end

endmodule
