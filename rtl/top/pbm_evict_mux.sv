// ----------------------------------------------------------------------------
// pbm_evict_mux.sv  Four eviction buses joined into the region
// ----------------------------------------------------------------------------

module pbm_evict_mux #(
  parameter int QW = 5
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            evt_off,
  input  logic            evt_off_next,

  // slice eviction buses
  input  logic [3:0]      slice_valid,
  output logic [3:0]      slice_ready,
  input  logic [1023:0]   slice_data,
  input  logic [3:0]      slice_first,
  input  logic [3:0]      slice_last,
  input  logic [3:0]      slice_error,
  input  logic [4*QW-1:0] slice_queue,
  input  logic [43:0]     slice_cells,
  input  logic [3:0]      slice_open,

  // bus into the region
  output logic            beat_valid,
  input  logic            beat_ready,
  output logic [255:0]    beat_data,
  output logic            beat_first,
  output logic            beat_last,
  output logic            beat_error,
  output logic [1:0]      beat_slice,
  output logic [QW-1:0]   beat_queue,
  output logic [10:0]     beat_cells
);

  // segment grant
  // A slice keeps the bus from its first beat to its last, so every segment
  // reaches the region as one burst. A segment starts only once the region
  // holds the open-block entry of its queue.
  logic       held_valid;
  logic       spare_valid;
  logic       spare_next;
  logic       locked;
  logic       locked_next;
  logic [1:0] last_slice;
  logic [1:0] last_slice_next;
  logic [1:0] select;
  logic [1:0] select_next;
  logic [1:0] pick;
  logic       pop;
  logic       take;
  logic [3:0] request;
  logic [3:0] parked;
  logic [3:0] candidate;
  logic [3:0] rotated;
  logic [3:0] ready_next;

  // The ready to the slices is a register, chosen a cycle ahead, so that no
  // path runs from a slice's outputs or the region's clamped outputs to a
  // slice's input in one cycle. A new segment is granted on the open-block
  // flag of the cycle before. The flag falls only when the region takes the
  // segment's first beat or a new order arrives, and in both cases the slice
  // has no new first beat to offer in the next cycle, while the region still
  // checks the entry on arrival.
  assign take    = (slice_ready & slice_valid) != 4'b0;
  assign request = slice_valid & slice_first & slice_open;

  // While no first beat waits, the ready is parked on a slice with its flag
  // set and no beat offered, so its first beat is taken as it appears. Away
  // from a burst no slice is inside a segment, so a parked slice can only
  // offer a first beat.
  assign parked    = slice_open & ~slice_valid;
  assign candidate = request != 4'b0 ? request : parked;

  assign locked_next     = take ? !slice_last[select] : locked;
  assign last_slice_next = take && slice_first[select] ? select : last_slice;

  always_comb begin
    case (last_slice_next)
      2'd0:    rotated = {candidate[0], candidate[3:1]};
      2'd1:    rotated = {candidate[1:0], candidate[3:2]};
      2'd2:    rotated = {candidate[2:0], candidate[3]};
      default: rotated = candidate;
    endcase
  end

  always_comb begin
    if (rotated[0]) begin
      pick = last_slice_next + 2'd1;
    end else if (rotated[1]) begin
      pick = last_slice_next + 2'd2;
    end else if (rotated[2]) begin
      pick = last_slice_next + 2'd3;
    end else begin
      pick = last_slice_next;
    end
  end

  // Ready is offered for the next cycle only while the spare entry will be
  // empty after this cycle's take and pop, so a beat taken while the region
  // stalls always finds room. It stays low in every cycle with evt_off high.
  assign pop         = held_valid && beat_ready;
  assign spare_next  = held_valid && !pop && (take || spare_valid);
  assign select_next = locked_next ? select : pick;

  always_comb begin
    ready_next = 4'b0;
    if (!evt_off_next && !spare_next && (locked_next || candidate != 4'b0)) begin
      ready_next[select_next] = 1'b1;
    end
  end

  // A segment cut by the rail is dropped here, because its slice abandons it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || evt_off) begin
      slice_ready <= 4'b0;
      select      <= 2'd0;
      locked      <= 1'b0;
      last_slice  <= 2'd3;
    end else begin
      slice_ready <= ready_next;
      select      <= select_next;
      locked      <= locked_next;
      last_slice  <= last_slice_next;
    end
  end

  // output entries
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || evt_off) begin
      held_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      if (!held_valid || pop) begin
        held_valid <= spare_valid || take;
      end
    end
  end

  // The region sees a beat only in the cycle that the clamped ready takes it.
  // On an unannounced drop the clamps close some cycles before the region is
  // reset, and a held beat would otherwise be taken again by the region.
  assign beat_valid = held_valid && beat_ready;

  logic [255:0]  spare_data;
  logic          spare_first;
  logic          spare_last;
  logic          spare_error;
  logic [1:0]    spare_slice;
  logic [QW-1:0] spare_queue;
  logic [10:0]   spare_cells;

  always_ff @(posedge core_clk) begin
    if (take && held_valid && !pop) begin
      spare_data  <= slice_data[256*select +: 256];
      spare_first <= slice_first[select];
      spare_last  <= slice_last[select];
      spare_error <= slice_error[select];
      spare_slice <= select;
      spare_queue <= slice_queue[QW*select +: QW];
      spare_cells <= slice_cells[11*select +: 11];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!held_valid || pop) begin
      if (spare_valid) begin
        beat_data  <= spare_data;
        beat_first <= spare_first;
        beat_last  <= spare_last;
        beat_error <= spare_error;
        beat_slice <= spare_slice;
        beat_queue <= spare_queue;
        beat_cells <= spare_cells;
      end else if (take) begin
        beat_data  <= slice_data[256*select +: 256];
        beat_first <= slice_first[select];
        beat_last  <= slice_last[select];
        beat_error <= slice_error[select];
        beat_slice <= select;
        beat_queue <= slice_queue[QW*select +: QW];
        beat_cells <= slice_cells[11*select +: 11];
      end
    end
  end

`ifndef SYNTHESIS
  // check arming
  // A simulation that starts with the reset pin low sees no edge to clear
  // the reset synchronizer, so core_rst_n can read as released at the first
  // clock edge. The assertions wait until a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(take && spare_valid))
        else $error("eviction mux entries overflow");
      assert (!(take && !locked && !slice_first[select]))
        else $error("segment of slice %0d taken from its middle", select);
    end
  end
`endif

endmodule
