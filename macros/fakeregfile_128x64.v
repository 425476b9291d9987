// ----------------------------------------------------------------------------
// fakeregfile_128x64.v  behavioural model of the 128x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wen_in,
  wclk,
  wdata_in,
  wmask_in
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input             wen_in;
  input             wclk;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] memory [0:127];

  // Write with per-bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  // A read and a write of one word at the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
