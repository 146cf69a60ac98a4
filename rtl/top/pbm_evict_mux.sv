// ----------------------------------------------------------------------------
// pbm_evict_mux.sv  Four eviction buses joined into the region
// ----------------------------------------------------------------------------

module pbm_evict_mux #(
  parameter int QW = 5
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            evt_off,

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
  logic [3:0] open_seen;
  logic       locked;
  logic [1:0] locked_slice;
  logic [1:0] last_slice;
  logic [1:0] pick;
  logic [1:0] select;
  logic       pop;
  logic       grant;
  logic       take;
  logic [3:0] request;
  logic [3:0] rotated;

  // The slices' ready is built from flops only, because the region's
  // clamped outputs would otherwise run from the notch to slice 3 in one
  // cycle. The open-block flag is therefore taken a cycle late. It falls
  // only when the region takes the segment's first beat or a new order
  // arrives, and in both cases the slice has no new first beat to offer in
  // the next cycle, while the region still checks the entry on arrival.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_seen <= 4'b0;
    end else begin
      open_seen <= slice_open;
    end
  end

  assign request = slice_valid & slice_first & open_seen;

  always_comb begin
    case (last_slice)
      2'd0:    rotated = {request[0], request[3:1]};
      2'd1:    rotated = {request[1:0], request[3:2]};
      2'd2:    rotated = {request[2:0], request[3]};
      default: rotated = request;
    endcase
  end

  always_comb begin
    if (rotated[0]) begin
      pick = last_slice + 2'd1;
    end else if (rotated[1]) begin
      pick = last_slice + 2'd2;
    end else if (rotated[2]) begin
      pick = last_slice + 2'd3;
    end else begin
      pick = last_slice;
    end
  end

  // Two output entries let the ready to the slices follow the spare entry
  // alone: a beat taken while the region stalls waits in the spare.
  assign select = locked ? locked_slice : pick;
  assign pop    = held_valid && beat_ready;
  assign grant  = !evt_off && !spare_valid && (locked || request != 4'b0);
  assign take   = grant && slice_valid[select];

  always_comb begin
    slice_ready         = 4'b0;
    slice_ready[select] = grant;
  end

  // A segment cut by the rail is dropped here, because its slice abandons it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || evt_off) begin
      locked       <= 1'b0;
      locked_slice <= 2'd0;
      last_slice   <= 2'd3;
    end else if (take) begin
      locked       <= !slice_last[select];
      locked_slice <= select;
      if (slice_first[select]) begin
        last_slice <= select;
      end
    end
  end

  // output entries
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || evt_off) begin
      held_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!held_valid || pop) begin
      held_valid  <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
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

endmodule
