// ----------------------------------------------------------------------------
// pbm_bank.sv  One bank: four data SRAMs and one check SRAM
// ----------------------------------------------------------------------------

// A bank row holds one beat: data lane j in u_data<j>, its check byte in
// bits 8j+7:8j of u_check.
module pbm_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [287:0] wdata,
  output logic [287:0] rdata
);

  sram_256x64 u_data0 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (rdata[63:0])
  );

  sram_256x64 u_data1 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:64]),
    .rdata (rdata[127:64])
  );

  sram_256x64 u_data2 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[191:128]),
    .rdata (rdata[191:128])
  );

  sram_256x64 u_data3 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[255:192]),
    .rdata (rdata[255:192])
  );

  sram_256x32 u_check (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[287:256]),
    .rdata (rdata[287:256])
  );

endmodule
