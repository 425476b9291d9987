// ----------------------------------------------------------------------------
// mfc_reset_sync.sv  two-flop reset synchronizer
// ----------------------------------------------------------------------------

module mfc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both flops sample the pin as data and have no asynchronous reset, because
  // the kit has no scan flop with one. Users apply rst_n_out synchronously.
  logic first;

  always_ff @(posedge clk) begin
    first     <= rst_n_in;
    rst_n_out <= first;
  end

endmodule
