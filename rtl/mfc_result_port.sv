// ----------------------------------------------------------------------------
// mfc_result_port.sv  result output register and credit count
// ----------------------------------------------------------------------------

module mfc_result_port
  import mfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Merged result
  input  logic                  merged_valid,
  input  logic                  merged_hit,
  input  logic [INDEX_BITS-1:0] merged_index,
  input  logic [TAG_BITS-1:0]   merged_tag,

  // Result port
  output logic                  res_valid,
  output logic                  res_hit,
  output logic [INDEX_BITS-1:0] res_index,
  output logic [TAG_BITS-1:0]   res_tag,
  input  logic                  res_credit,

  // Credit reservation
  input  logic                  lookup_accepted,
  input  logic                  lookup_ready,
  output logic                  credit_ok
);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_hit   <= 1'b0;
      res_index <= '0;
      res_tag   <= '0;
    end else begin
      res_valid <= merged_valid;
      res_hit   <= merged_hit;
      res_index <= merged_index;
      res_tag   <= merged_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Credits returned before lkp_ready is first sampled high after a core
  // reset belong to results that the reset dropped, so they are not counted.
  localparam int COUNT_BITS = 6;

  logic                  credit_return;
  logic                  credit_live;
  logic [COUNT_BITS-1:0] credit_count;
  logic [COUNT_BITS-1:0] credit_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
      credit_live   <= 1'b0;
    end else begin
      credit_return <= res_credit;
      credit_live   <= credit_live | lookup_ready;
    end
  end

  assign credit_next = credit_count
                     - COUNT_BITS'(lookup_accepted)
                     + COUNT_BITS'(credit_return & credit_live);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= COUNT_BITS'(CREDITS);
    end else begin
      credit_count <= credit_next;
    end
  end

  // A transfer at this edge is not yet in the count, so ready assumes one
  // whenever lkp_ready is high.
  assign credit_ok = credit_next > COUNT_BITS'(lookup_ready);

endmodule
