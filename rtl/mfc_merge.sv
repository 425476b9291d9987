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
  // Spine registers
  // --------------------------------------------------------------------------

  // Each partition's answer enters a register beside its pins, so that the
  // wire along the spine and the compares run in the next cycle.
  logic [PARTITIONS-1:0]                       spine_valid;
  logic [PARTITIONS-1:0]                       spine_hit;
  logic [PARTITIONS-1:0][RANK_BITS-1:0]        spine_rank;
  logic [PARTITIONS-1:0][PART_INDEX_BITS-1:0]  spine_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_hit   <= rsp_hit;
    spine_rank  <= rsp_rank;
    spine_index <= rsp_index;
  end

  // --------------------------------------------------------------------------
  // Pairwise compare
  // --------------------------------------------------------------------------

  // Equal ranks go to the lower partition, which holds the lower global
  // subtable numbers.
  logic [PARTITIONS-1:0] hit;

  assign hit = spine_valid & spine_hit & {PARTITIONS{lookup_valid}};

  logic [1:0]                 pair_hit;
  logic [1:0][RANK_BITS-1:0]  pair_rank;
  logic [1:0][INDEX_BITS-1:0] pair_index;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic low_wins;
      low_wins = hit[2*pair] && (!hit[2*pair+1] || spine_rank[2*pair] <= spine_rank[2*pair+1]);
      pair_hit[pair] = hit[2*pair] || hit[2*pair+1];
      if (low_wins) begin
        pair_rank[pair]  = spine_rank[2*pair];
        pair_index[pair] = {2'(2*pair), spine_index[2*pair]};
      end else begin
        pair_rank[pair]  = spine_rank[2*pair+1];
        pair_index[pair] = {2'(2*pair+1), spine_index[2*pair+1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair register
  // --------------------------------------------------------------------------

  // The final pick runs in the next cycle.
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
