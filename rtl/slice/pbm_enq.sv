// ----------------------------------------------------------------------------
// pbm_enq.sv  Enqueue port, admission, cell open and ECC encode
// ----------------------------------------------------------------------------

module pbm_enq #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES),
  parameter int HW     = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // enqueue port
  input  logic                 enq_valid,
  output logic                 enq_ready,
  input  logic [255:0]         enq_data,
  input  logic [QW-1:0]        enq_queue,
  input  logic [1:0]           enq_class,
  input  logic                 enq_sop,
  input  logic                 enq_eop,

  // queue state and free segments
  input  logic [QUEUES*5-1:0]  queue_count,
  input  logic [QUEUES*32-1:0] queue_tail,
  input  logic [QUEUES*2-1:0]  queue_bank,
  input  logic [7:0]           free_count,
  input  logic                 alloc_valid,
  input  logic [6:0]           alloc_segment,
  output logic                 alloc_take,

  // bank load from the scheduler
  input  logic [4*HW-1:0]      held_by_bank,
  input  logic [3:0]           bank_reading,

  // error injection
  input  logic [1:0]           inject_mode,
  input  logic [QW-1:0]        inject_queue,
  output logic                 inject_done,

  // queue-state events
  output logic                 event_valid,
  output logic [QW-1:0]        event_queue,
  output logic                 event_new_cell,
  output logic                 event_new_segment,
  output logic [6:0]           event_segment,
  output logic                 event_sop,
  output logic                 event_skip,
  output logic [1:0]           event_class,
  output logic                 event_eop,
  output logic                 event_error,
  output logic                 cut_valid,
  output logic [QW-1:0]        cut_queue,

  // packet being stored
  output logic                 open_valid,
  output logic [QW-1:0]        open_queue,

  // beat to the bank scheduler
  output logic                 next_write_valid,
  output logic [1:0]           next_write_bank,
  output logic                 write_valid,
  output logic [1:0]           write_bank,
  output logic [7:0]           write_row,
  output logic [287:0]         write_data,

  // counter events
  output logic                 count_admit,
  output logic                 count_admit_drop,
  output logic                 count_truncate
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic          in_valid;
  logic [255:0]  in_data;
  logic [QW-1:0] in_queue;
  logic [1:0]    in_class;
  logic          in_sop;
  logic          in_eop;
  logic          in_gclk;
  logic          in_load;

  assign in_load = enq_valid && enq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      enq_ready <= 1'b1;
      in_valid  <= in_load;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (test_mode),
    .gclk        (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_data  <= enq_data;
    in_queue <= enq_queue;
    in_class <= enq_class;
    in_sop   <= enq_sop;
    in_eop   <= enq_eop;
  end

  // Queue of the packet in the input register, one-hot. It changes only with
  // a start beat, so the queue-state select reads a flop.
  logic [QW-1:0]     current_queue;
  logic [QUEUES-1:0] current_select;

  always_ff @(posedge clk) begin
    if (in_load && enq_sop) begin
      current_queue <= enq_queue;
      for (int q = 0; q < QUEUES; q++) begin
        current_select[q] <= enq_queue == QW'(q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Admission and cell placement
  // ---------------------------------------------------------------------------

  logic          packet_open;
  logic          packet_store;
  logic [QW-1:0] packet_queue;
  logic [5:0]    packet_beats;
  logic [1:0]    cell_beat;

  logic          start;
  logic [QW-1:0] queue;
  logic [4:0]    count;
  logic [31:0]   tail;
  logic [1:0]    bank;
  logic          skip;
  logic [1:0]    write_bank_next;
  logic          admit;
  logic          store;
  logic          last_allowed;
  logic          eop;
  logic          error;
  logic          new_cell;
  logic          tail_open;
  logic          new_segment;
  logic [7:0]    row;

  assign start        = in_valid && in_sop;
  assign queue        = current_queue;

  always_comb begin
    count = '0;
    tail  = '0;
    bank  = '0;
    for (int q = 0; q < QUEUES; q++) begin
      count |= queue_count[5*q +: 5] & {5{current_select[q]}};
      tail  |= queue_tail[32*q +: 32] & {32{current_select[q]}};
      bank  |= queue_bank[2*q +: 2] & {2{current_select[q]}};
    end
  end

  // A packet needs at most 8 segments and 8 ring slots.
  assign admit        = (32'(in_queue) < QUEUES) && (free_count >= 8'd8) && (count <= 5'd8);
  assign store        = in_valid && (start ? admit : (packet_open && packet_store));
  assign last_allowed = !start && (packet_beats == 6'd63);
  assign eop          = in_eop || last_allowed;
  assign error        = last_allowed && !in_eop;
  assign new_cell     = start || (cell_beat == 2'd3);
  assign tail_open    = (count != 5'd0) && !tail[31] && !tail[13];
  assign new_segment  = new_cell && !tail_open;

  always_comb begin
    if (new_segment) begin
      row = {alloc_segment, 1'b0};
    end else if (new_cell) begin
      row = {tail[30:24], 1'b1};
    end else begin
      row = {tail[30:24], tail[13]};
    end
  end

  assign alloc_take = store && new_segment;

  // Start-bank choice. The load of a bank is its held count plus one while
  // it is read. The read flags arrive late, so the held counts are compared
  // for each pair of flags first and the flags pick the result.
  logic [HW-1:0] held [4];
  logic [3:0]    prefer_later;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      held[index] = held_by_bank[HW*index +: HW];
    end
    for (int index = 0; index < 4; index++) begin
      automatic int next = (index + 1) % 4;
      automatic logic greater;
      automatic logic not_less;
      automatic logic greater_by_two;
      greater        = held[index] > held[next];
      not_less       = held[index] >= held[next];
      greater_by_two = {1'b0, held[index]} > {1'b0, held[next]} + (HW+1)'(1);
      case ({bank_reading[index], bank_reading[next]})
        2'b10:   prefer_later[index] = not_less;
        2'b01:   prefer_later[index] = greater_by_two;
        default: prefer_later[index] = greater;
      endcase
    end
  end

  // A packet may start one bank past the rotation when that bank is less
  // loaded. The queue's next beat still never shares a bank with its last one.
  assign skip            = start && prefer_later[bank];
  assign write_bank_next = bank + 2'(skip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      packet_store <= 1'b0;
    end else if (start) begin
      packet_open  <= !in_eop;
      packet_store <= admit;
    end else if (in_valid && packet_open) begin
      packet_open  <= !in_eop;
      packet_store <= packet_store && !last_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      packet_queue <= in_queue;
      packet_beats <= 6'd1;
      cell_beat    <= 2'd0;
    end else if (store) begin
      packet_beats <= packet_beats + 6'd1;
      cell_beat    <= cell_beat + 2'd1;
    end
  end

  // queue-state events
  assign event_valid       = store;
  assign event_queue       = queue;
  assign event_new_cell    = new_cell;
  assign event_new_segment = new_segment;
  assign event_segment     = alloc_segment;
  assign event_sop         = start;
  assign event_skip        = skip;
  assign event_class       = in_class;
  assign event_eop         = eop;
  assign event_error       = error;

  // A start beat inside a stored packet cuts that packet at its last beat.
  assign cut_valid  = start && packet_open && packet_store;
  assign cut_queue  = packet_queue;
  assign open_valid = packet_open && packet_store;
  assign open_queue = packet_queue;

  assign count_admit      = start && admit;
  assign count_admit_drop = (start && !admit) || (in_valid && !in_sop && !packet_open);
  assign count_truncate   = store && error;

  // ---------------------------------------------------------------------------
  // ECC encode and error injection
  // ---------------------------------------------------------------------------

  logic [31:0]  check;
  logic [255:0] stored_data;
  logic         inject;
  logic         write_gclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    pbm_secded_enc u_enc (
      .data  (in_data[64*lane +: 64]),
      .check (check[8*lane +: 8])
    );
  end

  assign inject      = store && (inject_mode != 2'd0) && (queue == inject_queue);
  assign inject_done = inject;

  always_comb begin
    stored_data    = in_data;
    stored_data[0] = in_data[0] ^ inject;
    stored_data[1] = in_data[1] ^ (inject && inject_mode[1]);
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  assign next_write_valid = store;
  assign next_write_bank  = write_bank_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (test_mode),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_bank <= write_bank_next;
    write_row  <= row;
    write_data <= {check, stored_data};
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
      assert (!(store && new_segment && !alloc_valid)) else $error("no spare segment for an admitted packet");
    end
  end
`endif

endmodule
