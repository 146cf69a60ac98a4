// ----------------------------------------------------------------------------
// pbm_bank_sched.sv  Bank arbitration and write holding buffer
// ----------------------------------------------------------------------------

// Held beats wait in a pool of slots. One slot a cycle moves to the staging
// register of its bank, and every staged beat whose bank is free is written.
// The order of writes does not matter because no two held beats ever target
// one row and bank: a dequeue read of a held beat retires it, and a dropped
// segment is freed only once none of its beats is held.
module pbm_bank_sched #(
  parameter int QUEUES = 32,
  parameter int SLOTS  = QUEUES / 2 + 2,
  parameter int HW     = $clog2(SLOTS + 5)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // incoming beat from the enqueue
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

  // staging register per bank
  logic [3:0]       stage_valid;
  logic [7:0]       stage_row  [4];
  logic [287:0]     stage_data [4];
  logic [3:0]       stage_gclk;

  logic [3:0]       read_onehot;
  logic [3:0]       evict_onehot;
  logic [3:0]       busy;
  logic             direct;
  logic             insert;
  logic [3:0]       direct_onehot;
  logic [3:0]       stage_write;

  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] insert_onehot;
  logic [SLOTS-1:0] read_match;
  logic [3:0]       stage_match;
  logic [SLOTS-1:0] evict_match;
  logic [SLOTS-1:0] movable;
  logic [SLOTS-1:0] move_onehot;
  logic [SLOTS-1:0] mux_onehot;
  logic [287:0]     mux_data;
  logic [1:0]       move_bank;
  logic [7:0]       move_row;
  logic             move;
  logic             slot_hit;
  logic             stage_hit;
  logic             evict_held;
  logic [3:0]       stage_load;
  logic [2:0]       written;
  logic [7:0]       held_count;
  logic [HW-1:0]    held_per_bank [4];

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  // bank use this cycle
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_onehot[bank] = read_valid && (read_bank == 2'(bank));
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      evict_match[slot] = slot_live[slot] && (slot_bank[slot] == evict_bank) && (slot_row[slot] == evict_row);
    end
  end

  assign evict_held  = (|evict_match)
                    || (stage_valid[evict_bank] && (stage_row[evict_bank] == evict_row))
                    || (write_valid && (write_bank == evict_bank) && (write_row == evict_row));

  // Eviction reads yield to held writes while more than half the slots are full.
  assign evict_grant = evict_valid && !read_onehot[evict_bank] && !evict_held
                    && (held_count <= 8'(SLOTS / 2));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      evict_onehot[bank] = evict_grant && (evict_bank == 2'(bank));
    end
  end

  assign busy   = read_onehot | evict_onehot;
  assign direct = write_valid && !busy[write_bank];
  assign insert = write_valid && !direct;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      direct_onehot[bank] = direct && (write_bank == 2'(bank));
      stage_write[bank]   = stage_valid[bank] && !busy[bank] && !direct_onehot[bank];
    end
  end

  // bank pins
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = busy[bank] || direct_onehot[bank] || stage_write[bank];
      bank_we[bank] = direct_onehot[bank] || stage_write[bank];
      if (read_onehot[bank]) begin
        bank_addr[8*bank +: 8] = read_row;
      end else if (evict_onehot[bank]) begin
        bank_addr[8*bank +: 8] = evict_row;
      end else if (direct_onehot[bank]) begin
        bank_addr[8*bank +: 8] = write_row;
      end else begin
        bank_addr[8*bank +: 8] = stage_row[bank];
      end
      bank_wdata[288*bank +: 288] = direct_onehot[bank] ? write_data : stage_data[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Holding buffer
  // ---------------------------------------------------------------------------

  // dequeue read of a held beat
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_match[slot] = read_valid && slot_live[slot] && (slot_bank[slot] == read_bank) && (slot_row[slot] == read_row);
    end
    for (int bank = 0; bank < 4; bank++) begin
      stage_match[bank] = read_onehot[bank] && stage_valid[bank] && (stage_row[bank] == read_row);
    end
  end

  assign slot_hit  = |read_match;
  assign stage_hit = |stage_match;

  // slot to staging register, one a cycle, when no bypass uses the slot mux
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      movable[slot] = slot_live[slot] && !stage_valid[slot_bank[slot]];
    end
  end

  assign move_onehot = slot_hit ? '0 : (movable & ~(movable - 1'b1));
  assign move        = |move_onehot;
  assign mux_onehot  = slot_hit ? read_match : move_onehot;

  always_comb begin
    mux_data  = '0;
    move_bank = '0;
    move_row  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      mux_data  = mux_data  | (mux_onehot[slot]  ? slot_data[slot] : 288'd0);
      move_bank = move_bank | (move_onehot[slot] ? slot_bank[slot] : 2'd0);
      move_row  = move_row  | (move_onehot[slot] ? slot_row[slot]  : 8'd0);
    end
  end

  // free slot for an incoming beat that cannot be written
  assign free_slots    = ~slot_live;
  assign insert_onehot = insert ? (free_slots & ~(free_slots - 1'b1)) : '0;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= '0;
    end else begin
      slot_live <= (slot_live & ~move_onehot & ~read_match) | insert_onehot;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0]   bank_held;
    logic [7:0]   row_held;
    logic [287:0] data_held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_onehot[slot]),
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

  // staging registers
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      stage_load[bank] = move && (move_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= (stage_valid & ~stage_write & ~stage_match) | stage_load;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_stage
    logic [7:0]   row_staged;
    logic [287:0] data_staged;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[bank]),
      .test_enable (test_mode),
      .gclk        (stage_gclk[bank])
    );

    always_ff @(posedge stage_gclk[bank]) begin
      row_staged  <= move_row;
      data_staged <= mux_data;
    end

    assign stage_row[bank]  = row_staged;
    assign stage_data[bank] = data_staged;
  end

  // bypass data to the dequeue pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
    end else begin
      bypass_hit <= slot_hit || stage_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_hit || stage_hit) begin
      bypass_data <= slot_hit ? mux_data : stage_data[read_bank];
    end
  end

  // held beats, slots and staging registers together
  assign written = 3'(stage_write[0]) + 3'(stage_write[1]) + 3'(stage_write[2]) + 3'(stage_write[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + 8'(insert) - 8'(written) - 8'(slot_hit) - 8'(stage_hit);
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
                             - HW'(stage_write[bank])
                             - HW'((slot_hit || stage_hit) && (read_bank == 2'(bank)));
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
    for (int bank = 0; bank < 4; bank++) begin
      check_busy = check_busy || (stage_valid[bank] && (stage_row[bank][7:1] == check_segment));
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!insert || (|free_slots)) else $error("write holding buffer overflow");
      assert ($countones(read_match) + $countones(stage_match) <= 1) else $error("held beat matched twice");
      assert (!(read_valid && write_valid && (read_bank == write_bank) && (read_row == write_row)))
        else $error("dequeue read of a beat not yet written");
      assert (held_count == 8'($countones(slot_live) + $countones(stage_valid))) else $error("held-beat count mismatch");
      for (int bank = 0; bank < 4; bank++) begin
        int held_here;
        held_here = int'(stage_valid[bank]);
        for (int slot = 0; slot < SLOTS; slot++) begin
          held_here += int'(slot_live[slot] && (slot_bank[slot] == 2'(bank)));
        end
        assert (int'(held_per_bank[bank]) == held_here) else $error("bank %0d held-beat count mismatch", bank);
      end
    end
  end

endmodule
