// ----------------------------------------------------------------------------
// pbm_seg_free.sv  Free-segment bitmap with find-first allocation
// ----------------------------------------------------------------------------

// Two segments are kept taken from the bitmap ahead of use, so the enqueue
// can open a segment every cycle while the find-first has a full cycle.
// Freed segments are registered first and reach the bitmap and the count a
// cycle later, which only delays their reuse.
module pbm_seg_free (
  input  logic       clk,
  input  logic       rst_n,

  output logic       alloc_valid,
  output logic [6:0] alloc_segment,
  input  logic       alloc_take,

  input  logic       free0_valid,
  input  logic [6:0] free0_segment,
  input  logic       free1_valid,
  input  logic [6:0] free1_segment,

  output logic [7:0] free_count
);

  logic [127:0] bitmap;
  logic         started;
  logic         freed0_request;
  logic         freed0_valid;
  logic [6:0]   freed0_segment;
  logic         freed1_request;
  logic         freed1_valid;
  logic [6:0]   freed1_segment;
  logic [6:0]   spare [2];
  logic [1:0]   spare_count;

  // find-first, lowest index
  logic [7:0]   group_first [16];
  logic [15:0]  group_any;
  logic [15:0]  group_onehot;
  logic [127:0] first_onehot;
  logic [6:0]   first_index;
  logic         found;
  logic         refill;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group]   = |bitmap[8*group +: 8];
      group_first[group] = bitmap[8*group +: 8] & ~(bitmap[8*group +: 8] - 8'd1);
    end
  end

  assign group_onehot = group_any & ~(group_any - 16'd1);
  assign found        = |group_any;

  always_comb begin
    first_index = '0;
    for (int group = 0; group < 16; group++) begin
      first_onehot[8*group +: 8] = group_onehot[group] ? group_first[group] : 8'd0;
    end
    for (int index = 0; index < 128; index++) begin
      if (first_onehot[index]) begin
        first_index = first_index | 7'(index);
      end
    end
  end

  // spare segments
  assign refill        = found && ((spare_count < 2'd2) || alloc_take);
  assign alloc_valid   = spare_count != 2'd0;
  assign alloc_segment = spare[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
    end else begin
      spare_count <= spare_count + 2'(refill) - 2'(alloc_take);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      spare[0] <= (spare_count == 2'd2) ? spare[1] : first_index;
    end else if (refill && (spare_count == 2'd0)) begin
      spare[0] <= first_index;
    end
    if (refill && (spare_count - 2'(alloc_take) == 2'd1)) begin
      spare[1] <= first_index;
    end
  end

  // Freed segments. The requests are captured without reset to keep the
  // reset gate off the late free paths, and are ignored in the first cycle
  // after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    freed0_request <= free0_valid;
    freed0_segment <= free0_segment;
    freed1_request <= free1_valid;
    freed1_segment <= free1_segment;
  end

  assign freed0_valid = freed0_request && started;
  assign freed1_valid = freed1_request && started;

  // bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap <= '1;
    end else begin
      for (int index = 0; index < 128; index++) begin
        if ((freed0_valid && (freed0_segment == 7'(index))) || (freed1_valid && (freed1_segment == 7'(index)))) begin
          bitmap[index] <= 1'b1;
        end else if (refill && first_onehot[index]) begin
          bitmap[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 8'd128;
    end else begin
      free_count <= free_count + 8'(freed0_valid) + 8'(freed1_valid) - 8'(alloc_take);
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
      assert (!alloc_take || alloc_valid) else $error("segment taken with none spare");
      assert (!freed0_valid || !bitmap[freed0_segment]) else $error("segment %0d freed twice", freed0_segment);
      assert (!freed1_valid || !bitmap[freed1_segment]) else $error("segment %0d freed twice", freed1_segment);
      assert (!(freed0_valid && freed1_valid) || (freed0_segment != freed1_segment)) else $error("one segment freed on both ports");
      assert (free_count <= 8'd128) else $error("free-segment count above 128");
    end
  end
`endif

endmodule
