// ----------------------------------------------------------------------------
// pbm_egress_stage.sv  East-edge egress registers with restore merge
// ----------------------------------------------------------------------------

module pbm_egress_stage #(
  parameter int QW = 5
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            evt_off_next,

  // slice egress
  input  logic [3:0]      slice_valid,
  input  logic [1023:0]   slice_data,
  input  logic [4*QW-1:0] slice_queue,
  input  logic [3:0]      slice_sop,
  input  logic [3:0]      slice_eop,
  input  logic [3:0]      slice_error,

  // restored beats from the region, clamped
  input  logic            restore_beat_valid,
  input  logic [1:0]      restore_beat_slice,
  input  logic [QW-1:0]   restore_beat_queue,
  input  logic            restore_beat_sop,
  input  logic            restore_beat_eop,
  input  logic            restore_beat_error,
  input  logic [255:0]    restore_beat_data,

  // restore hand-off, region side clamped
  input  logic [3:0]      restore_valid,
  input  logic [4*QW-1:0] restore_queue,
  input  logic [3:0]      restore_ready,
  input  logic [3:0]      restore_discard,
  input  logic [3:0]      region_done,
  input  logic            region_abort,
  output logic [3:0]      done_abort,

  // east edge
  output logic [3:0]      egr_valid,
  output logic [1023:0]   egr_data,
  output logic [4*QW-1:0] egr_queue,
  output logic [3:0]      egr_sop,
  output logic [3:0]      egr_eop,
  output logic [3:0]      egr_error
);

  // rail-off indication
  // The stage keeps its own copy of the power control's evt_off register,
  // loaded from the same next state, because that register stands at the
  // notch corner and the abort selects every data bit at the east edge.
  logic evt_off;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_off <= 1'b1;
    end else begin
      evt_off <= evt_off_next;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_slice

    logic          active;
    logic          packet_open;
    logic          next_eop;
    logic [QW-1:0] active_queue;
    logic          restore_hit;
    logic          abort;
    logic          cut;
    logic          skip;
    logic          egr_valid_next;
    logic [1:0]    age;

    // Beats that the slice read before asking for the restore can reach this
    // stage up to two cycles after the hand-off, so an abort waits three
    // cycles to keep its extra beat behind them.
    always_ff @(posedge core_clk) begin
      if (restore_valid[n] && restore_ready[n]) begin
        age <= 2'd0;
      end else if (age != 2'd3) begin
        age <= age + 2'd1;
      end
    end

    // The region answers abort for a block whose header write or read
    // failed. A packet already begun is then closed here with the same extra
    // beat as for the rail, which comes no earlier than the rail's would.
    assign restore_hit    = restore_beat_valid && restore_beat_slice == n[1:0] && !skip;
    assign abort          = evt_off && active && age == 2'd3;
    assign cut            = abort || (region_done[n] && region_abort);
    assign egr_valid_next = restore_hit || (cut && packet_open) || slice_valid[n];

    // restore in progress
    // A restore cut by the rail is answered here, because the region's own
    // answer is clamped. A packet already begun is closed with one extra beat.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        active        <= 1'b0;
        done_abort[n] <= 1'b0;
      end else begin
        done_abort[n] <= abort;
        if (abort || region_done[n]) begin
          active <= 1'b0;
        end else if (restore_valid[n] && restore_ready[n]) begin
          active <= 1'b1;
        end
      end
    end

    // packet open on this egress
    // A restore can continue a packet whose first beats came from the slice or
    // from an earlier block, so its first beat carries sop only when no packet
    // is open.
    assign next_eop = restore_hit ? restore_beat_eop : (cut && packet_open) || slice_eop[n];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        packet_open <= 1'b0;
      end else if (egr_valid_next) begin
        packet_open <= !next_eop;
      end
    end

    // The rest of a packet dropped at a failed block can lie in a later
    // block. The slice restores it with restore_discard, and its beats are
    // not sent.
    always_ff @(posedge core_clk) begin
      if (restore_valid[n] && restore_ready[n]) begin
        active_queue <= restore_queue[QW*n +: QW];
        skip         <= restore_discard[n];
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

    // A slice keeps its own egress idle while a restored packet is sent.
    always_ff @(posedge core_clk) begin
      if (core_rst_n && reset_seen) begin
        assert (!(restore_hit && slice_valid[n]))
          else $error("restored beat and slice beat meet on egress %0d", n);
        assert (!(region_done[n] && region_abort && age != 2'd3))
          else $error("region abort on egress %0d ahead of the slice's last beats", n);
      end
    end
`endif

    // east register
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        egr_valid[n] <= 1'b0;
      end else begin
        egr_valid[n] <= egr_valid_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (restore_hit) begin
        egr_data[256*n +: 256] <= restore_beat_data;
        egr_queue[QW*n +: QW]  <= restore_beat_queue;
        egr_sop[n]             <= restore_beat_sop && !packet_open;
        egr_eop[n]             <= restore_beat_eop;
        egr_error[n]           <= restore_beat_error;
      end else if (cut && packet_open) begin
        egr_data[256*n +: 256] <= '0;
        egr_queue[QW*n +: QW]  <= active_queue;
        egr_sop[n]             <= 1'b0;
        egr_eop[n]             <= 1'b1;
        egr_error[n]           <= 1'b1;
      end else begin
        egr_data[256*n +: 256] <= slice_data[256*n +: 256];
        egr_queue[QW*n +: QW]  <= slice_queue[QW*n +: QW];
        egr_sop[n]             <= slice_sop[n];
        egr_eop[n]             <= slice_eop[n];
        egr_error[n]           <= slice_error[n];
      end
    end

  end

endmodule
