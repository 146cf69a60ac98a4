// ----------------------------------------------------------------------------
// pbm_victim_select.sv  Eviction and tail-drop orders to the slices
// ----------------------------------------------------------------------------

module pbm_victim_select #(
  parameter int QW = 5
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            evict_allowed,

  // occupancy from the slices
  input  logic [3:0]      occ_low,
  input  logic [15:0]     occ_victim_valid,
  input  logic [16*QW-1:0] occ_victim_queue,
  input  logic [127:0]    occ_victim_segs,
  input  logic [3:0]      occ_mark_valid,
  input  logic [4*QW-1:0] occ_mark_queue,

  // orders
  output logic [3:0]      order_valid,
  input  logic [3:0]      order_ready,
  output logic [4*QW-1:0] order_queue,
  output logic [3:0]      order_drop_ok,
  output logic [3:0]      order_evict_ok
);

  // per-slice candidate
  // A low slice offers its lowest-class victim, any other slice its ring-mark
  // queue. The key puts the lowest class first and then the most segments.
  logic [3:0]      cand_valid;
  logic [3:0]      cand_low;
  logic [39:0]     cand_key;
  logic [4*QW-1:0] cand_queue;
  logic            any_low;

  for (genvar s = 0; s < 4; s++) begin : g_cand

    logic [3:0]    victim_valid;
    logic [1:0]    victim_class;
    logic [QW-1:0] victim_queue;
    logic [7:0]    victim_segs;
    logic          free;

    assign victim_valid = occ_victim_valid[4*s +: 4];
    assign free         = order_ready[s] && !order_valid[s];

    always_comb begin
      if (victim_valid[0]) begin
        victim_class = 2'd0;
      end else if (victim_valid[1]) begin
        victim_class = 2'd1;
      end else if (victim_valid[2]) begin
        victim_class = 2'd2;
      end else begin
        victim_class = 2'd3;
      end
    end

    assign victim_queue = occ_victim_queue[QW*(4*s+int'(victim_class)) +: QW];
    assign victim_segs  = occ_victim_segs[8*(4*s+int'(victim_class)) +: 8];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cand_valid[s] <= 1'b0;
        cand_low[s]   <= 1'b0;
      end else begin
        cand_low[s]   <= occ_low[s];
        if (occ_low[s]) begin
          cand_valid[s] <= free && victim_valid != 4'b0;
        end else begin
          cand_valid[s] <= free && occ_mark_valid[s] && evict_allowed;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (occ_low[s]) begin
        cand_key[10*s +: 10]   <= {~victim_class, victim_segs};
        cand_queue[QW*s +: QW] <= victim_queue;
      end else begin
        cand_key[10*s +: 10]   <= '0;
        cand_queue[QW*s +: QW] <= occ_mark_queue[QW*s +: QW];
      end
    end

  end

  assign any_low = cand_low != 4'b0;

  // choice among the slices
  // Ties go to the lower slice. Ring-mark orders are given only while no
  // slice is low.
  logic [3:0] eligible;
  logic [9:0] key_01;
  logic [9:0] key_23;
  logic       pick_1;
  logic       pick_3;
  logic       pick_23;
  logic [3:0] chosen;

  for (genvar s = 0; s < 4; s++) begin : g_eligible
    assign eligible[s] = cand_valid[s] && (cand_low[s] || !any_low) && !order_valid[s];
  end

  assign pick_1  = eligible[1] && (!eligible[0] || cand_key[19:10] > cand_key[9:0]);
  assign pick_3  = eligible[3] && (!eligible[2] || cand_key[39:30] > cand_key[29:20]);
  assign key_01  = pick_1 ? cand_key[19:10] : cand_key[9:0];
  assign key_23  = pick_3 ? cand_key[39:30] : cand_key[29:20];
  assign pick_23 = (eligible[3] || eligible[2]) && (!(eligible[1] || eligible[0]) || key_23 > key_01);

  always_comb begin
    chosen = 4'b0;
    if (pick_23) begin
      chosen[3] = pick_3;
      chosen[2] = !pick_3;
    end else if (eligible[1] || eligible[0]) begin
      chosen[1] = pick_1;
      chosen[0] = !pick_1;
    end
  end

  // order registers
  for (genvar s = 0; s < 4; s++) begin : g_order

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        order_valid[s] <= 1'b0;
      end else if (chosen[s]) begin
        order_valid[s] <= 1'b1;
      end else if (order_ready[s]) begin
        order_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (chosen[s]) begin
        order_queue[QW*s +: QW] <= cand_queue[QW*s +: QW];
        order_drop_ok[s]        <= cand_low[s];
        order_evict_ok[s]       <= evict_allowed;
      end
    end

  end

endmodule
