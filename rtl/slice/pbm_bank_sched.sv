// ----------------------------------------------------------------------------
// pbm_bank_sched.sv  Bank arbitration and write holding buffer
// ----------------------------------------------------------------------------

// Held beats wait in a pool of slots. One slot a cycle is selected, and the
// registered selection drives a single slot read in the next cycle. That read
// serves either the dequeue bypass or a write of the held beat straight to
// its bank. The order of writes does not matter because no two held beats
// ever target one row and bank: a dequeue read of a held beat retires it, and
// a dropped segment is freed only once none of its beats is held.
module pbm_bank_sched #(
  parameter int QUEUES = 32,
  parameter int SLOTS  = QUEUES / 2 + 2,
  parameter int HW     = $clog2(SLOTS + 5)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // incoming beat from the enqueue, and its bank one cycle ahead
  input  logic         next_write_valid,
  input  logic [1:0]   next_write_bank,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [287:0] write_data,

  // dequeue read, never stalled
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic         bypass_hit,
  output logic [287:0] bypass_data,

  // eviction read
  input  logic         evict_valid,
  input  logic [1:0]   evict_bank,
  input  logic [7:0]   evict_row,
  output logic         evict_grant,

  // held beats per bank and the bank under a dequeue read, for start-bank choice
  output logic [4*HW-1:0] held_by_bank,
  output logic [3:0]   bank_reading,

  // segment still held, for drops
  input  logic [6:0]   check_segment,
  output logic         check_busy,

  // bank pins
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [1151:0] bank_wdata
);

  // slot pool
  logic [SLOTS-1:0] slot_live;
  logic [1:0]       slot_bank [SLOTS];
  logic [7:0]       slot_row  [SLOTS];
  logic [287:0]     slot_data [SLOTS];
  logic [SLOTS-1:0] slot_gclk;

  logic [3:0]       read_onehot;
  logic [7:0]       dequeue_row;
  logic [3:0]       evict_onehot;
  logic [3:0]       busy;
  logic             direct;
  logic             insert;
  logic [3:0]       arriving_onehot;
  logic [3:0]       held_write;
  logic             arriving_even;
  logic             arriving_odd;
  logic [3:0]       arriving_bus;
  logic [287:0]     even_data;
  logic [287:0]     odd_data;

  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] free_first;
  logic [SLOTS-1:0] insert_onehot;
  logic             insert_early;
  logic [SLOTS-1:0] slot_enable;
  logic [SLOTS-1:0] read_match;
  logic [SLOTS-1:0] evict_match;
  logic [SLOTS-1:0] movable;
  logic [SLOTS-1:0] movable_even;
  logic [SLOTS-1:0] movable_odd;
  logic [SLOTS-1:0] first_even;
  logic [SLOTS-1:0] first_odd;
  logic             take_odd;
  logic [3:0]       even_target;
  logic [3:0]       odd_target;
  logic [SLOTS-1:0] move_onehot;
  logic [SLOTS-1:0] retire;
  logic             slot_hit;
  logic             evict_held;
  logic [7:0]       held_count;
  logic [7:0]       held_count_next;
  logic             insert_quiet;
  logic             insert_evicted;
  logic [3:0]       evict_bank_onehot;
  logic [3:0]       held_write_quiet;
  logic [7:0]       held_quiet;
  logic [7:0]       held_evicted;
  logic             evict_room;
  // Packed, so that its flops keep one name per bit in RTL and netlist alike
  logic [3:0][HW-1:0] held_per_bank;

  // slot read, selected a cycle ahead
  logic [SLOTS-1:0] select_next;
  logic [1:0]       even_bank;
  logic [1:0]       odd_bank;
  logic [7:0]       even_row;
  logic [7:0]       odd_row;
  logic [7:0]       move_row_next;
  logic [SLOTS-1:0] select_onehot;
  logic             move_pending;
  logic [3:0]       move_target;
  logic [7:0]       move_row;
  logic [287:0]     select_data;
  logic             move;

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  // The dequeue read request arrives from the read engine's register across
  // the slice, so it is registered once more here, ahead of every bank
  // compare. This stage costs one cycle of dequeue latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_onehot <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_onehot[bank] <= read_valid && (read_bank == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      dequeue_row <= read_row;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      evict_match[slot] = slot_live[slot] && (slot_bank[slot] == evict_bank) && (slot_row[slot] == evict_row);
    end
  end

  assign evict_held  = (|evict_match)
                    || (write_valid && (write_bank == evict_bank) && (write_row == evict_row));

  // Eviction reads yield to held writes while more than half the slots are full.
  assign evict_grant = evict_valid && !read_onehot[evict_bank] && !evict_held && evict_room;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      evict_bank_onehot[bank] = evict_bank == 2'(bank);
    end
  end

  assign evict_onehot = evict_grant ? evict_bank_onehot : 4'd0;

  assign busy   = read_onehot | evict_onehot;
  assign direct = write_valid && !busy[write_bank];
  assign insert = write_valid && !direct;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      arriving_onehot[bank] = write_valid && (write_bank == 2'(bank));
    end
  end

  // ---------------------------------------------------------------------------
  // Holding buffer
  // ---------------------------------------------------------------------------

  // dequeue read of a held beat
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_match[slot] = slot_live[slot] && read_onehot[slot_bank[slot]] && (slot_row[slot] == dequeue_row);
    end
  end

  assign slot_hit = |read_match;

  // Next held write. A bank under a dequeue read now is skipped because read
  // runs last several cycles, and the slot already selected is skipped so
  // that a write that loses its bank is retried from another slot first.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      movable[slot]      = slot_live[slot] && !read_onehot[slot_bank[slot]] && !(move_pending && select_onehot[slot]);
      movable_even[slot] = movable[slot] && !slot_bank[slot][0];
      movable_odd[slot]  = movable[slot] && slot_bank[slot][0];
    end
  end

  assign first_even = movable_even & ~(movable_even - 1'b1);
  assign first_odd  = movable_odd & ~(movable_odd - 1'b1);

  always_comb begin
    even_bank = '0;
    odd_bank  = '0;
    even_row  = '0;
    odd_row   = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      even_bank = even_bank | (first_even[slot] ? slot_bank[slot] : 2'd0);
      odd_bank  = odd_bank  | (first_odd[slot]  ? slot_bank[slot] : 2'd0);
      even_row  = even_row  | (first_even[slot] ? slot_row[slot]  : 8'd0);
      odd_row   = odd_row   | (first_odd[slot]  ? slot_row[slot]  : 8'd0);
    end
  end

  // Even and odd banks each have one write-data bus, so the held write takes
  // the parity that next cycle's arriving beat leaves free. The enqueue
  // decides that beat late in the cycle, so both choices are made ahead and
  // its bank only selects one.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      even_target[bank] = (|movable_even) && (even_bank == 2'(bank));
      odd_target[bank]  = (|movable_odd) && (odd_bank == 2'(bank));
    end
  end

  assign take_odd      = next_write_valid ? !next_write_bank[0] : (|movable_odd);
  assign move_onehot   = take_odd ? first_odd : first_even;
  assign move_row_next = take_odd ? odd_row : even_row;
  assign select_next   = slot_hit ? read_match : move_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_onehot <= '0;
      move_target   <= '0;
      bypass_hit    <= 1'b0;
    end else begin
      select_onehot <= select_next;
      move_target   <= slot_hit ? 4'd0 : (take_odd ? odd_target : even_target);
      bypass_hit    <= slot_hit;
    end
  end

  assign move_pending = |move_target;

  always_ff @(posedge clk) begin
    move_row <= move_row_next;
  end

  // one slot read serves the bypass and the held write
  always_comb begin
    select_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_data = select_data | (select_onehot[slot] ? slot_data[slot] : 288'd0);
    end
  end

  assign bypass_data = select_data;

  // A held write gives way to a read of its bank and to an arriving beat on
  // its write-data bus. The slot then stays live.
  assign arriving_even = write_valid && !write_bank[0];
  assign arriving_odd  = write_valid && write_bank[0];
  assign arriving_bus  = {arriving_odd, arriving_even, arriving_odd, arriving_even};
  assign held_write    = move_target & ~busy & ~arriving_bus;
  assign move          = |held_write;

  assign retire = read_match | (move ? select_onehot : '0);

  // free slot for an incoming beat that cannot be written
  assign free_slots    = ~slot_live;
  assign free_first    = free_slots & ~(free_slots - 1'b1);
  assign insert_onehot = insert ? free_first : '0;

  // The slot gates open on an early superset of the insert, which takes the
  // eviction read as granted because its match against the held beats comes
  // late. A free slot that is clocked without an insert stays free, and no
  // read of a slot looks past its live bit.
  assign insert_early = write_valid && (read_onehot[write_bank] || (evict_valid && evict_room && (evict_bank == write_bank)));
  assign slot_enable  = insert_early ? free_first : '0;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= '0;
    end else begin
      slot_live <= (slot_live & ~retire) | insert_onehot;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0]   bank_held;
    logic [7:0]   row_held;
    logic [287:0] data_held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (test_mode),
      .gclk        (slot_gclk[slot])
    );

    always_ff @(posedge slot_gclk[slot]) begin
      bank_held <= write_bank;
      row_held  <= write_row;
      data_held <= write_data;
    end

    assign slot_bank[slot] = bank_held;
    assign slot_row[slot]  = row_held;
    assign slot_data[slot] = data_held;
  end

  // bank pins
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = busy[bank] || arriving_onehot[bank] || move_target[bank];
      bank_we[bank] = !busy[bank] && (arriving_onehot[bank] || (move_target[bank] && !arriving_bus[bank]));
      if (read_onehot[bank]) begin
        bank_addr[8*bank +: 8] = dequeue_row;
      end else if (evict_onehot[bank]) begin
        bank_addr[8*bank +: 8] = evict_row;
      end else if (arriving_onehot[bank]) begin
        bank_addr[8*bank +: 8] = write_row;
      end else begin
        bank_addr[8*bank +: 8] = move_row;
      end
    end
  end

  // write-data buses, even banks and odd banks
  assign even_data = arriving_even ? write_data : select_data;
  assign odd_data  = arriving_odd  ? write_data : select_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wdata[288*bank +: 288] = bank[0] ? odd_data : even_data;
    end
  end

  // Held beats. The eviction grant comes late, so both outcomes are counted
  // and the grant only selects one.
  assign insert_quiet     = write_valid && read_onehot[write_bank];
  assign insert_evicted   = write_valid && (read_onehot[write_bank] || (evict_bank == write_bank));
  assign held_write_quiet = move_target & ~read_onehot & ~arriving_bus;

  assign held_quiet      = held_count + 8'(insert_quiet) - 8'(|held_write_quiet) - 8'(slot_hit);
  assign held_evicted    = held_count + 8'(insert_evicted) - 8'(|(held_write_quiet & ~evict_bank_onehot)) - 8'(slot_hit);
  assign held_count_next = evict_grant ? held_evicted : held_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      evict_room <= 1'b1;
    end else begin
      held_count <= held_count_next;
      evict_room <= evict_grant ? (held_evicted <= 8'(SLOTS / 2)) : (held_quiet <= 8'(SLOTS / 2));
    end
  end

  // held beats per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        held_per_bank[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        held_per_bank[bank] <= held_per_bank[bank]
                             + HW'(insert && (write_bank == 2'(bank)))
                             - HW'(held_write[bank])
                             - HW'(slot_hit && read_onehot[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      held_by_bank[HW*bank +: HW] = held_per_bank[bank];
    end
  end

  assign bank_reading = read_onehot;

  // drop check
  always_comb begin
    check_busy = write_valid && (write_row[7:1] == check_segment);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_busy = check_busy || (slot_live[slot] && (slot_row[slot][7:1] == check_segment));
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
      assert (!insert || (|free_slots)) else $error("write holding buffer overflow");
      assert ((insert_onehot & ~slot_enable) == '0) else $error("slot written through a closed gate");
      assert ($countones(read_match) <= 1) else $error("held beat matched twice");
      assert (!move_pending || ((select_onehot & slot_live) == select_onehot)) else $error("held write of a free slot");
      assert ((move_target & arriving_bus) == 4'd0)
        else $error("held write and arriving beat on one write-data bus");
      assert (!(write_valid && read_onehot[write_bank] && (dequeue_row == write_row)))
        else $error("dequeue read of a beat not yet written");
      assert (held_count == 8'($countones(slot_live))) else $error("held-beat count mismatch");
      assert (held_count_next == held_count + 8'(insert) - 8'(move) - 8'(slot_hit)) else $error("held-beat count step mismatch");
      for (int bank = 0; bank < 4; bank++) begin
        int held_here;
        held_here = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          held_here += int'(slot_live[slot] && (slot_bank[slot] == 2'(bank)));
        end
        assert (int'(held_per_bank[bank]) == held_here) else $error("bank %0d held-beat count mismatch", bank);
      end
    end
  end

`endif

endmodule
