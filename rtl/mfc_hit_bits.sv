// ----------------------------------------------------------------------------
// mfc_hit_bits.sv  hit bit macros, cleared flags and snapshot
// ----------------------------------------------------------------------------

module mfc_hit_bits
  import mfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Hits from the merge register
  input  logic                  hit_valid,
  input  logic [INDEX_BITS-1:0] hit_index,

  // Snapshot and clear of one word
  input  logic                  snapshot_request,
  input  logic [7:0]            snapshot_word,
  output logic [63:0]           snapshot
);

  // --------------------------------------------------------------------------
  // Cleared flags
  // --------------------------------------------------------------------------

  // A set flag marks a word whose macro contents are stale and read as zero.
  // The snapshot point is the edge at which the read register is sampled by
  // the macro. A hit captured at that edge to the snapshot word is written as
  // a whole word and keeps the flag clear, so the next snapshot reports it.
  logic [255:0] cleared;
  logic         read_valid;
  logic [7:0]   read_word;
  logic         snapshot_hit;

  assign snapshot_hit = read_valid && hit_valid && hit_index[13:6] == read_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cleared <= '1;
    end else begin
      for (int word = 0; word < 256; word++) begin
        if (hit_valid && hit_index[13:6] == 8'(word)) begin
          cleared[word] <= 1'b0;
        end else if (read_valid && read_word == 8'(word)) begin
          cleared[word] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  logic       write_valid;
  logic [7:0] write_word;
  logic [5:0] write_bit;
  logic       write_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= hit_index[13:6];
    write_bit  <= hit_index[5:0];
    write_full <= cleared[hit_index[13:6]] || snapshot_hit;
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= snapshot_request;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_request) begin
      read_word <= snapshot_word;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Index bit 13 picks the macro, bits 12:6 the word and bits 5:0 the bit
  logic [63:0]      write_onehot;
  logic [63:0]      write_mask;
  logic [1:0][63:0] read_data;

  assign write_onehot = 64'd1 << write_bit;
  assign write_mask   = write_full ? '1 : write_onehot;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    mfc_regfile_128x64 u_regfile (
      .clk   (clk),
      .ren   (read_valid && read_word[7] == 1'(bank)),
      .raddr (read_word[6:0]),
      .rdata (read_data[bank]),
      .wen   (write_valid && write_word[7] == 1'(bank)),
      .waddr (write_word[6:0]),
      .wdata (write_onehot),
      .wmask (write_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  // The macro read at the snapshot point may or may not see the write of the
  // same edge, so that write is merged in from the write register. A whole
  // word write replaces the stale contents.
  logic       merge_valid;
  logic       merge_bank;
  logic       merge_stale;
  logic       merge_write;
  logic       merge_full;
  logic [5:0] merge_bit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_bank  <= read_word[7];
    merge_stale <= cleared[read_word];
    merge_write <= write_valid && write_word == read_word;
    merge_full  <= write_full;
    merge_bit   <= write_bit;
  end

  logic        use_memory;
  logic [63:0] merge_onehot;

  assign use_memory   = !merge_stale && !(merge_write && merge_full);
  assign merge_onehot = merge_write ? 64'd1 << merge_bit : '0;

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      snapshot <= (use_memory ? read_data[merge_bank] : '0) | merge_onehot;
    end
  end

endmodule
