// ----------------------------------------------------------------------------
// fakeram7_128x64.v  behavioural model of the fakeram7_128x64 macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]  rd_out;
  input      [6:0]   addr_in;
  input              we_in;
  input      [63:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [63:0] memory [0:127];

  // Read data is unknown after a write and after a cycle without ce_in, so
  // every user must qualify it. An unknown write enable destroys the word.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 64'bx;
      end else if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else begin
        memory[addr_in] <= 64'bx;
        rd_out          <= 64'bx;
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
