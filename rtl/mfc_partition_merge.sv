// ----------------------------------------------------------------------------
// mfc_partition_merge.sv  best-ranked answer of the partition
// ----------------------------------------------------------------------------

module mfc_partition_merge
  import mfc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  slot_valid,
  input  logic                                  slot_reject,
  input  logic [SUBTABLES-1:0]                  hit,
  input  logic [SUBTABLES-1:0]                  install,
  input  logic [SUBTABLES-1:0][1:0]             status,
  input  logic [SUBTABLES-1:0][1:0]             slot,
  input  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] bucket,
  input  logic [SUBTABLES-1:0][RANK_BITS-1:0]   rank,
  output logic                                  rsp_valid,
  output logic                                  rsp_hit,
  output logic [RANK_BITS-1:0]                  rsp_rank,
  output logic [PART_INDEX_BITS-1:0]            rsp_index,
  output logic [1:0]                            rsp_status
);

  // --------------------------------------------------------------------------
  // Lookup: lowest rank, ties to the lower subtable
  // --------------------------------------------------------------------------

  logic                       best_hit;
  logic [RANK_BITS-1:0]       best_rank;
  logic [PART_INDEX_BITS-1:0] best_index;

  always_comb begin
    best_hit   = 1'b0;
    best_rank  = '0;
    best_index = '0;
    for (int subtable = 0; subtable < SUBTABLES; subtable++) begin
      if (hit[subtable] & (~best_hit | (rank[subtable] < best_rank))) begin
        best_hit   = 1'b1;
        best_rank  = rank[subtable];
        best_index = {2'(subtable), bucket[subtable], slot[subtable]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Install read outcome
  // --------------------------------------------------------------------------

  logic [1:0]                 install_status;
  logic [PART_INDEX_BITS-1:0] install_index;

  always_comb begin
    install_status = STATUS_DONE;
    install_index  = '0;
    if (slot_reject) begin
      install_status = STATUS_REJECTED;
    end
    for (int subtable = 0; subtable < SUBTABLES; subtable++) begin
      if (install[subtable]) begin
        install_status = status[subtable];
        if ((status[subtable] == STATUS_DONE) | (status[subtable] == STATUS_EXISTS)) begin
          install_index = {2'(subtable), bucket[subtable], slot[subtable]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Answer register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_hit    <= 1'b0;
      rsp_rank   <= '0;
      rsp_index  <= '0;
      rsp_status <= STATUS_DONE;
    end else begin
      rsp_valid  <= slot_valid;
      rsp_hit    <= best_hit;
      rsp_rank   <= best_rank;
      rsp_index  <= best_hit ? best_index : install_index;
      rsp_status <= install_status;
    end
  end

endmodule
