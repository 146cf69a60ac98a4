// ----------------------------------------------------------------------------
// pbm_evt_free.sv  External block free list with SEC-DED entries
// ----------------------------------------------------------------------------

module pbm_evt_free (
  input  logic        core_clk,
  input  logic        rst_n,

  // free list SRAM
  output logic        mem_ce,
  output logic        mem_we,
  output logic [10:0] mem_addr,
  output logic [38:0] mem_wdata,
  input  logic [38:0] mem_rdata,

  // state
  output logic        ready,
  output logic [11:0] free_blocks,

  // allocation
  output logic        alloc_valid,
  output logic [10:0] alloc_block,
  input  logic        alloc_take,

  // release, one pending entry per source
  input  logic        release_a_valid,
  input  logic [10:0] release_a_block,
  input  logic        release_b_valid,
  input  logic [10:0] release_b_block,
  output logic        release_b_busy
);

  // Hsiao (39,32) code: every data column has weight three
  localparam logic [31:0] CHECK_MASK [7] = '{
    32'h0000_7FFF,
    32'h01FF_801F,
    32'h7E07_81E1,
    32'h8E38_8E22,
    32'hB2C9_3244,
    32'hD552_5488,
    32'h69A4_6910
  };

  function automatic logic [6:0] check_bits(input logic [31:0] data);
    check_bits[0] = ^(data & CHECK_MASK[0]);
    check_bits[1] = ^(data & CHECK_MASK[1]);
    check_bits[2] = ^(data & CHECK_MASK[2]);
    check_bits[3] = ^(data & CHECK_MASK[3]);
    check_bits[4] = ^(data & CHECK_MASK[4]);
    check_bits[5] = ^(data & CHECK_MASK[5]);
    check_bits[6] = ^(data & CHECK_MASK[6]);
  endfunction

  // decode of the word read last cycle
  logic [31:0] read_data;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic [31:0] corrected;
  logic        single_check;
  logic        uncorrectable;

  assign read_data = mem_rdata[31:0];
  assign syndrome  = mem_rdata[38:32] ^ check_bits(read_data);

  for (genvar j = 0; j < 32; j++) begin : g_flip
    assign flip[j] = syndrome == {CHECK_MASK[6][j], CHECK_MASK[5][j], CHECK_MASK[4][j], CHECK_MASK[3][j],
                                  CHECK_MASK[2][j], CHECK_MASK[1][j], CHECK_MASK[0][j]};
  end

  assign corrected     = read_data ^ flip;
  assign single_check  = (syndrome & (syndrome - 7'd1)) == 7'd0;
  assign uncorrectable = flip == 32'b0 && !single_check;

  // rebuild, then a FIFO of free blocks
  logic        building;
  logic [10:0] build_index;
  logic [10:0] head;
  logic [10:0] tail;
  logic [11:0] stored;
  logic        read_pending;
  logic        pending_a;
  logic        pending_b;
  logic [10:0] pending_a_block;
  logic [10:0] pending_b_block;
  logic        write_a;
  logic        write_b;
  logic        read_issue;

  assign write_a    = !building && pending_a;
  assign write_b    = !building && !pending_a && pending_b;
  assign read_issue = !building && !write_a && !write_b && !alloc_valid && !read_pending && stored != 12'd0;

  always_comb begin
    mem_ce    = building || write_a || write_b || read_issue;
    mem_we    = building || write_a || write_b;
    mem_addr  = head;
    mem_wdata = '0;
    if (building) begin
      mem_addr  = build_index;
      mem_wdata = {check_bits({21'b0, build_index}), 21'b0, build_index};
    end else if (write_a) begin
      mem_addr  = tail;
      mem_wdata = {check_bits({21'b0, pending_a_block}), 21'b0, pending_a_block};
    end else if (write_b) begin
      mem_addr  = tail;
      mem_wdata = {check_bits({21'b0, pending_b_block}), 21'b0, pending_b_block};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      building     <= 1'b1;
      build_index  <= '0;
      head         <= '0;
      tail         <= '0;
      stored       <= '0;
      read_pending <= 1'b0;
      alloc_valid  <= 1'b0;
      ready        <= 1'b0;
      pending_a    <= 1'b0;
      pending_b    <= 1'b0;
    end else begin
      if (building) begin
        build_index <= build_index + 11'd1;
        if (build_index == 11'd2047) begin
          building <= 1'b0;
          ready    <= 1'b1;
          stored   <= 12'd2048;
        end
      end

      // A single release per source is outstanding at a time.
      if (release_a_valid) begin
        pending_a <= 1'b1;
      end else if (write_a) begin
        pending_a <= 1'b0;
      end
      if (release_b_valid) begin
        pending_b <= 1'b1;
      end else if (write_b) begin
        pending_b <= 1'b0;
      end

      read_pending <= read_issue;
      if (read_issue) begin
        head <= head + 11'd1;
      end
      if (write_a || write_b) begin
        tail <= tail + 11'd1;
      end
      if (!building) begin
        stored <= stored + {11'b0, write_a || write_b} - {11'b0, read_issue};
      end

      // An entry with a double error is dropped and its block is lost until
      // the next rebuild.
      if (read_pending) begin
        alloc_valid <= !uncorrectable;
      end else if (alloc_take) begin
        alloc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (release_a_valid) begin
      pending_a_block <= release_a_block;
    end
    if (release_b_valid) begin
      pending_b_block <= release_b_block;
    end
    if (read_pending) begin
      alloc_block <= corrected[10:0];
    end
  end

  assign free_blocks    = stored + {11'b0, alloc_valid};
  assign release_b_busy = pending_b;

endmodule
