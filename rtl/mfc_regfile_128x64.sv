// ----------------------------------------------------------------------------
// mfc_regfile_128x64.sv  1R1W 128x64 register file with write mask
// ----------------------------------------------------------------------------

module mfc_regfile_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wclk      (clk),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
