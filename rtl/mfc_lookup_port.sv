// ----------------------------------------------------------------------------
// mfc_lookup_port.sv  lookup request register and ready
// ----------------------------------------------------------------------------

module mfc_lookup_port
  import mfc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                lkp_valid,
  output logic                lkp_ready,
  input  logic [KEY_BITS-1:0] lkp_key,
  input  logic [TAG_BITS-1:0] lkp_tag,

  input  logic                sweep_done,
  input  logic                credit_ok,
  input  logic                install_block,

  output logic                request_valid,
  output logic [KEY_BITS-1:0] request_key,
  output logic [TAG_BITS-1:0] request_tag
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // The port sample and a copy of ready are kept apart, so that lkp_valid
  // reaches its flop without logic. Their product is the transfer.
  logic valid_sample;
  logic ready_sample;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_sample <= 1'b0;
      ready_sample <= 1'b0;
    end else begin
      valid_sample <= lkp_valid;
      ready_sample <= lkp_ready;
    end
  end

  assign request_valid = valid_sample & ready_sample;

  // Key and tag capture
  logic capture_clk;

  mfc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (lkp_ready),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_key <= lkp_key;
    request_tag <= lkp_tag;
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= sweep_done & credit_ok & ~install_block;
    end
  end

endmodule
