// ----------------------------------------------------------------------------
// pbm_map.sv  Location map macros with posted writes and forwarding
// ----------------------------------------------------------------------------

// Queue q owns words 8*(q mod 16) to 8*(q mod 16)+7 of macro q/16. Word w
// holds ring slot 2w in bits 31:0 and slot 2w+1 in bits 63:32.
module pbm_map #(
  parameter int QUEUES = 32,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          rst_n,

  // immediate write of a closed tail
  input  logic          write_enable,
  input  logic [QW-1:0] write_queue,
  input  logic [2:0]    write_word,
  input  logic [63:0]   write_data,

  // posted writes of one queue, visible to reads from the cycle they are posted
  input  logic [1:0]    post_valid,
  input  logic [QW-1:0] post_queue,
  input  logic [5:0]    post_word,
  input  logic [127:0]  post_data,
  output logic          post_empty,

  input  logic          read_enable,
  input  logic [QW-1:0] read_queue,
  input  logic [2:0]    read_word,
  output logic [63:0]   read_data
);

  localparam int MAPS = (QUEUES + 15) / 16;

  // ---------------------------------------------------------------------------
  // Posted write buffer, two words
  // ---------------------------------------------------------------------------

  logic [1:0]      pending_valid;
  logic [QW+2:0]   pending_address [2];
  logic [63:0]     pending_data    [2];
  logic [QW+2:0]   write_address;
  logic [QW+2:0]   read_address;
  logic            drain;
  logic [3:0]      candidate_valid;
  logic [QW+2:0]   candidate_address [4];
  logic [63:0]     candidate_data    [4];
  logic [1:0]      next_valid;
  logic [QW+2:0]   next_address [2];
  logic [63:0]     next_data    [2];
  logic [2:0]      candidates;

  assign write_address = {write_queue, write_word};
  assign read_address  = {read_queue, read_word};
  assign post_empty    = pending_valid == 2'b00;
  assign drain         = pending_valid[0] && !write_enable;

  // Waiting words first, then new posts. A tail write carries the correct
  // partner descriptor, so it replaces a posted write of the same word.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      candidate_address[entry]   = pending_address[entry];
      candidate_data[entry]      = pending_data[entry];
      candidate_valid[entry]     = pending_valid[entry] && !(write_enable && (pending_address[entry] == write_address));
      candidate_address[entry+2] = {post_queue, post_word[3*entry +: 3]};
      candidate_data[entry+2]    = post_data[64*entry +: 64];
      candidate_valid[entry+2]   = post_valid[entry] && !(write_enable && (candidate_address[entry+2] == write_address));
    end
    candidate_valid[0] = candidate_valid[0] && !drain;
  end

  always_comb begin
    next_valid   = 2'b00;
    candidates   = 3'd0;
    for (int entry = 0; entry < 2; entry++) begin
      next_address[entry] = pending_address[entry];
      next_data[entry]    = pending_data[entry];
    end
    for (int index = 0; index < 4; index++) begin
      if (candidate_valid[index] && (candidates < 3'd2)) begin
        next_valid[candidates[0]]   = 1'b1;
        next_address[candidates[0]] = candidate_address[index];
        next_data[candidates[0]]    = candidate_data[index];
      end
      candidates = candidates + 3'(candidate_valid[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 2'b00;
    end else begin
      pending_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= next_address;
    pending_data    <= next_data;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic          macro_write;
  logic [QW+2:0] macro_write_address;
  logic [63:0]   macro_write_data;
  logic [3:0]    write_select;
  logic [3:0]    read_select;
  logic [63:0]   macro_data [4];

  assign macro_write         = write_enable || drain;
  assign macro_write_address = write_enable ? write_address : pending_address[0];
  assign macro_write_data    = write_enable ? write_data : pending_data[0];

  always_comb begin
    write_select = '0;
    read_select  = '0;
    for (int index = 0; index < MAPS; index++) begin
      write_select[index] = macro_write && (int'(macro_write_address[QW+2:7]) == index);
      read_select[index]  = read_enable && (int'(read_address[QW+2:7]) == index);
    end
  end

  sram_128x64_1r1w u_map0 (
    .clk   (clk),
    .wen   (write_select[0]),
    .waddr (macro_write_address[6:0]),
    .wdata (macro_write_data),
    .ren   (read_select[0]),
    .raddr (read_address[6:0]),
    .rdata (macro_data[0])
  );

  sram_128x64_1r1w u_map1 (
    .clk   (clk),
    .wen   (write_select[1]),
    .waddr (macro_write_address[6:0]),
    .wdata (macro_write_data),
    .ren   (read_select[1]),
    .raddr (read_address[6:0]),
    .rdata (macro_data[1])
  );

  if (MAPS > 2) begin : g_map2
    sram_128x64_1r1w u_map2 (
      .clk   (clk),
      .wen   (write_select[2]),
      .waddr (macro_write_address[6:0]),
      .wdata (macro_write_data),
      .ren   (read_select[2]),
      .raddr (read_address[6:0]),
      .rdata (macro_data[2])
    );
  end else begin : g_no_map2
    assign macro_data[2] = '0;
  end

  assign macro_data[3] = '0;

  // ---------------------------------------------------------------------------
  // Read forwarding
  // ---------------------------------------------------------------------------

  // The macro returns the old word when one address is read and written in
  // the same cycle, and posted words may not have reached it yet. The newest
  // copy is captured with the read.
  logic            forward_next;
  logic [63:0]     forward_next_data;
  logic            forward;
  logic [63:0]     forward_data;
  logic [MAPS-1:0] read_macro;

  always_comb begin
    forward_next      = 1'b0;
    forward_next_data = write_data;
    for (int index = 0; index < 4; index++) begin
      if (((index < 2) ? pending_valid[index] : post_valid[index - 2]) && (candidate_address[index] == read_address)) begin
        forward_next      = 1'b1;
        forward_next_data = candidate_data[index];
      end
    end
    if (write_enable && (write_address == read_address)) begin
      forward_next      = 1'b1;
      forward_next_data = write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else if (read_enable) begin
      forward <= forward_next;
    end
  end

  // The source of the read word is held one-hot, so the word is an AND-OR
  // of the macros and the forwarded copy with flops as selects.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      forward_data <= forward_next_data;
      for (int index = 0; index < MAPS; index++) begin
        read_macro[index] <= !forward_next && (int'(read_address[QW+2:7]) == index);
      end
    end
  end

  always_comb begin
    read_data = forward_data & {64{forward}};
    for (int index = 0; index < MAPS; index++) begin
      read_data |= macro_data[index] & {64{read_macro[index]}};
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
      assert (candidates <= 3'd2) else $error("posted map write lost");
    end
  end
`endif

endmodule
