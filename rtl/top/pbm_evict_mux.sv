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
  logic       locked;
  logic [1:0] locked_slice;
  logic [1:0] last_slice;
  logic [1:0] pick;
  logic [1:0] select;
  logic       out_free;
  logic       take;
  logic [3:0] request;
  logic [3:0] rotated;

  assign request = slice_valid & slice_first & slice_open;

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

  assign select   = locked ? locked_slice : pick;
  assign out_free = !held_valid || beat_ready;
  assign take     = !evt_off && out_free && slice_valid[select] && (locked || request != 4'b0);

  always_comb begin
    slice_ready         = 4'b0;
    slice_ready[select] = !evt_off && out_free && (locked || request != 4'b0);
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

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || evt_off) begin
      held_valid <= 1'b0;
    end else if (out_free) begin
      held_valid <= take;
    end
  end

  // The region sees a beat only in the cycle that the clamped ready takes it.
  // On an unannounced drop the clamps close some cycles before the region is
  // reset, and a held beat would otherwise be taken again by the region.
  assign beat_valid = held_valid && beat_ready;

  always_ff @(posedge core_clk) begin
    if (take) begin
      beat_data  <= slice_data[256*select +: 256];
      beat_first <= slice_first[select];
      beat_last  <= slice_last[select];
      beat_error <= slice_error[select];
      beat_slice <= select;
      beat_queue <= slice_queue[QW*select +: QW];
      beat_cells <= slice_cells[11*select +: 11];
    end
  end

endmodule
