// ----------------------------------------------------------------------------
// pbm_cfg_regs.sv  Configuration registers and slice register bus
// ----------------------------------------------------------------------------

module pbm_cfg_regs (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // register access from the AXI4-Lite slave
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         resp_valid,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,

  // control
  output logic         ctrl_evt_iso,
  output logic         ctrl_evict_en,
  output logic [39:14] evt_base,

  // status, core_clk
  input  logic         pwr_good_sync,
  input  logic         iso_hold,
  input  logic         evt_idle,
  input  logic         free_ready,
  input  logic [11:0]  free_count,
  input  logic [31:0]  count_evicted,
  input  logic [31:0]  count_abandoned,
  input  logic [31:0]  count_restored,
  input  logic [31:0]  count_axi_error,

  // slice register bus, core_clk
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5042_4D01;

  typedef enum logic [1:0] {
    IDLE,
    SLICE_READ,
    SLICE_WRITE
  } state_t;

  state_t      state;
  logic        bus_request;
  logic [1:0]  bus_slice;
  logic        bus_write;
  logic [7:0]  bus_offset;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        core_in_reset;

  // address decode
  logic [3:0]  window;
  logic [5:0]  word;
  logic [31:0] write_mask;
  logic        global_hit;
  logic        slice_hit;

  assign window     = req_addr[11:8];
  assign word       = req_addr[7:2];
  assign global_hit = window == 4'd0 && word <= 6'h09;
  assign slice_hit  = window >= 4'd1 && window <= 4'd4 && word <= 6'h0D;
  assign write_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // global read data
  logic [31:0] global_rdata;

  always_comb begin
    case (word)
      6'h00:   global_rdata = ID_VALUE;
      6'h01:   global_rdata = {30'b0, ctrl_evict_en, ctrl_evt_iso};
      6'h02:   global_rdata = {28'b0, free_ready, evt_idle, iso_hold, pwr_good_sync};
      6'h03:   global_rdata = {evt_base[31:14], 14'b0};
      6'h04:   global_rdata = {24'b0, evt_base[39:32]};
      6'h05:   global_rdata = {20'b0, free_count};
      6'h06:   global_rdata = count_evicted;
      6'h07:   global_rdata = count_abandoned;
      6'h08:   global_rdata = count_restored;
      default: global_rdata = count_axi_error;
    endcase
  end

  // global registers
  logic [31:0] ctrl_write;
  logic [31:0] base_lo_write;
  logic [31:0] base_hi_write;
  logic        global_write;

  assign global_write  = req_valid && !resp_valid && !bus_done && req_write && global_hit && state == IDLE;
  assign ctrl_write    = ({30'b0, ctrl_evict_en, ctrl_evt_iso} & ~write_mask) | (req_wdata & write_mask);
  assign base_lo_write = ({evt_base[31:14], 14'b0} & ~write_mask) | (req_wdata & write_mask);
  assign base_hi_write = ({24'b0, evt_base[39:32]} & ~write_mask) | (req_wdata & write_mask);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_evt_iso  <= 1'b0;
      ctrl_evict_en <= 1'b1;
      evt_base      <= '0;
    end else if (global_write) begin
      if (word == 6'h01) begin
        ctrl_evt_iso  <= ctrl_write[0];
        ctrl_evict_en <= ctrl_write[1];
      end
      if (word == 6'h03) begin
        evt_base[31:14] <= base_lo_write[31:14];
      end
      if (word == 6'h04) begin
        evt_base[39:32] <= base_hi_write[7:0];
      end
    end
  end

  // access sequencer, cfg_clk
  // A slice write with a partial strobe is a read, a merge and a full write,
  // because the slice bus carries no byte enables.

  assign core_in_reset = !core_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state       <= IDLE;
      resp_valid  <= 1'b0;
      resp_error  <= 1'b0;
      bus_request <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid && !resp_valid && !bus_done) begin
            if (global_hit) begin
              resp_valid <= 1'b1;
              resp_error <= 1'b0;
            end else if (!slice_hit || core_in_reset) begin
              resp_valid <= 1'b1;
              resp_error <= 1'b1;
            end else begin
              bus_request <= 1'b1;
              state       <= (req_write && req_wstrb == 4'hF) ? SLICE_WRITE : SLICE_READ;
            end
          end
        end
        SLICE_READ: begin
          if (core_in_reset) begin
            bus_request <= 1'b0;
            resp_valid  <= 1'b1;
            resp_error  <= 1'b1;
            state       <= IDLE;
          end else if (bus_request && bus_done) begin
            bus_request <= 1'b0;
            if (req_write) begin
              state <= SLICE_WRITE;
            end else begin
              resp_valid <= 1'b1;
              resp_error <= 1'b0;
              state      <= IDLE;
            end
          end
        end
        default: begin
          if (core_in_reset) begin
            bus_request <= 1'b0;
            resp_valid  <= 1'b1;
            resp_error  <= 1'b1;
            state       <= IDLE;
          end else if (!bus_request && !bus_done) begin
            bus_request <= 1'b1;
          end else if (bus_request && bus_done) begin
            bus_request <= 1'b0;
            resp_valid  <= 1'b1;
            resp_error  <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && req_valid && !resp_valid) begin
      bus_slice  <= window[1:0] - 2'd1;
      bus_offset <= {word, 2'b00};
      bus_write  <= req_write && req_wstrb == 4'hF;
      bus_wdata  <= req_wdata;
    end else if (state == SLICE_READ && bus_request && bus_done) begin
      bus_write  <= 1'b1;
      bus_wdata  <= (bus_rdata & ~write_mask) | (req_wdata & write_mask);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && req_valid && !resp_valid) begin
      resp_rdata <= global_hit ? global_rdata : 32'b0;
    end else if (state == SLICE_READ && bus_request && bus_done && !req_write) begin
      resp_rdata <= bus_rdata;
    end else if (state == SLICE_WRITE) begin
      resp_rdata <= 32'b0;
    end
  end

  // slice bus, core_clk
  // The request and done levels form a four-phase handshake between the two
  // clocks, which share an edge, so no synchronizer is needed. This side is
  // held in reset while either side is, because a request register that no
  // cfg_clk edge has reset would start a slice access. It waits on the slice
  // it asked, kept here, so a reloaded bus_slice cannot hang it.
  logic       bus_wait;
  logic       bus_start;
  logic [1:0] wait_slice;
  logic       wait_ack;

  assign bus_start = bus_request && !bus_wait && !bus_done;
  assign wait_ack  = bus_wait && cfg_ack[wait_slice];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      cfg_req  <= 4'b0;
      bus_wait <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      cfg_req <= 4'b0;
      if (bus_start) begin
        cfg_req[bus_slice] <= 1'b1;
        bus_wait           <= 1'b1;
      end
      if (wait_ack) begin
        bus_wait <= 1'b0;
        bus_done <= 1'b1;
      end
      if (!bus_request) begin
        bus_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (bus_start) begin
      wait_slice <= bus_slice;
      cfg_write  <= bus_write;
      cfg_addr   <= bus_offset;
      cfg_wdata  <= bus_wdata;
    end
    if (wait_ack) begin
      bus_rdata <= cfg_rdata[32*wait_slice +: 32];
    end
  end

endmodule
