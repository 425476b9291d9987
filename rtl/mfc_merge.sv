// ----------------------------------------------------------------------------
// mfc_merge.sv  best-ranked hit of the four partitions
// ----------------------------------------------------------------------------

module mfc_merge
  import mfc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,

  input  logic                                       lookup_valid,
  input  logic [TAG_BITS-1:0]                        lookup_tag,
  input  logic [PARTITIONS-1:0]                      rsp_valid,
  input  logic [PARTITIONS-1:0]                      rsp_hit,
  input  logic [PARTITIONS-1:0][RANK_BITS-1:0]       rsp_rank,
  input  logic [PARTITIONS-1:0][PART_INDEX_BITS-1:0] rsp_index,

  output logic                                       merged_valid,
  output logic                                       merged_hit,
  output logic [INDEX_BITS-1:0]                      merged_index,
  output logic [TAG_BITS-1:0]                        merged_tag
);

  // --------------------------------------------------------------------------
  // Pairwise compare
  // --------------------------------------------------------------------------

  // Equal ranks go to the lower partition, which holds the lower global
  // subtable numbers.
  logic [PARTITIONS-1:0] hit;

  assign hit = rsp_valid & rsp_hit & {PARTITIONS{lookup_valid}};

  logic [1:0]                 pair_hit;
  logic [1:0][RANK_BITS-1:0]  pair_rank;
  logic [1:0][INDEX_BITS-1:0] pair_index;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic low_wins;
      low_wins = hit[2*pair] && (!hit[2*pair+1] || rsp_rank[2*pair] <= rsp_rank[2*pair+1]);
      pair_hit[pair] = hit[2*pair] || hit[2*pair+1];
      if (low_wins) begin
        pair_rank[pair]  = rsp_rank[2*pair];
        pair_index[pair] = {2'(2*pair), rsp_index[2*pair]};
      end else begin
        pair_rank[pair]  = rsp_rank[2*pair+1];
        pair_index[pair] = {2'(2*pair+1), rsp_index[2*pair+1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair register
  // --------------------------------------------------------------------------

  // Only the pairwise compare lies between the partitions' answer pins and
  // a register, so that the top keeps within its share of the cycle at the
  // partition boundary. The final pick runs in the next cycle.
  logic [1:0]                 held_hit;
  logic [1:0][RANK_BITS-1:0]  held_rank;
  logic [1:0][INDEX_BITS-1:0] held_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
      held_hit     <= '0;
    end else begin
      merged_valid <= lookup_valid;
      held_hit     <= pair_hit;
    end
  end

  always_ff @(posedge clk) begin
    held_rank  <= pair_rank;
    held_index <= pair_index;
    merged_tag <= lookup_tag;
  end

  // --------------------------------------------------------------------------
  // Final pick
  // --------------------------------------------------------------------------

  logic best_low;

  assign best_low     = held_hit[0] && (!held_hit[1] || held_rank[0] <= held_rank[1]);
  assign merged_hit   = merged_valid & (|held_hit);

  // A miss reports index 0
  assign merged_index = !merged_hit ? '0 : (best_low ? held_index[0] : held_index[1]);

endmodule
