// ----------------------------------------------------------------------------
// pbm_axil_slave.sv  AXI4-Lite slave, one read and one write
// ----------------------------------------------------------------------------

module pbm_axil_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_phase,

  // register access
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // cfg_clk phase marker
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_phase <= 1'b0;
    end else begin
      s_axil_phase <= ~s_axil_phase;
    end
  end

  // write address and data
  logic        aw_full;
  logic        w_full;
  logic [11:0] aw_addr;
  logic        aw_take;
  logic        w_take;
  logic        b_done;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take  = s_axil_wvalid && s_axil_wready;
  assign b_done  = s_axil_bvalid && s_axil_bready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      if (b_done) begin
        aw_full <= 1'b0;
        w_full  <= 1'b0;
      end else begin
        aw_full <= aw_full || aw_take;
        w_full  <= w_full || w_take;
      end
      s_axil_awready <= !(aw_full || aw_take) || b_done;
      s_axil_wready  <= !(w_full || w_take) || b_done;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (w_take) begin
      req_wdata <= s_axil_wdata;
      req_wstrb <= s_axil_wstrb;
    end
  end

  // read address
  logic        ar_full;
  logic [11:0] ar_addr;
  logic        ar_take;
  logic        r_done;

  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign r_done  = s_axil_rvalid && s_axil_rready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_full        <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      if (r_done) begin
        ar_full <= 1'b0;
      end else begin
        ar_full <= ar_full || ar_take;
      end
      s_axil_arready <= !(ar_full || ar_take) || r_done;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_addr <= s_axil_araddr;
    end
  end

  // access arbitration
  // Reads and writes take turns when both wait.
  logic write_wait;
  logic read_wait;
  logic last_write;
  logic start;

  assign write_wait = aw_full && w_full && !s_axil_bvalid;
  assign read_wait  = ar_full && !s_axil_rvalid;
  assign start      = !req_valid && (write_wait || read_wait);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_valid  <= 1'b0;
      req_write  <= 1'b0;
      last_write <= 1'b0;
    end else if (start) begin
      req_valid  <= 1'b1;
      req_write  <= write_wait && (!read_wait || !last_write);
      last_write <= write_wait && (!read_wait || !last_write);
    end else if (resp_valid) begin
      req_valid  <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      req_addr <= (write_wait && (!read_wait || !last_write)) ? aw_addr : ar_addr;
    end
  end

  // responses
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
      s_axil_rresp  <= OKAY;
    end else begin
      if (resp_valid && req_write) begin
        s_axil_bresp <= resp_error ? SLVERR : OKAY;
      end
      if (resp_valid && !req_write) begin
        s_axil_rresp <= resp_error ? SLVERR : OKAY;
      end
      if (resp_valid && req_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (resp_valid && !req_write) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (resp_valid && !req_write) begin
      s_axil_rdata <= resp_rdata;
    end
  end

endmodule
