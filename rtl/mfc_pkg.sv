// ----------------------------------------------------------------------------
// mfc_pkg.sv  widths, sizes, codes and hash matrix
// ----------------------------------------------------------------------------

package mfc_pkg;

  // Sizes
  localparam int SUBTABLES      = 4;
  localparam int PARTITIONS     = 4;
  localparam int KEY_BITS       = 384;
  localparam int TAG_BITS       = 16;
  localparam int INDEX_BITS     = 14;
  localparam int PART_INDEX_BITS = 12;
  localparam int BUCKETS        = 256;
  localparam int BUCKET_BITS    = 8;
  localparam int SLOTS          = 4;
  localparam int SIG_BITS       = 32;
  localparam int META_BITS      = 8;
  localparam int FILTER_BITS    = 13;
  localparam int FILTER_WORDS   = 128;
  localparam int RANK_BITS      = 4;
  localparam int MASK_WORDS     = 12;
  localparam int CREDITS        = 32;

  // Flush and sweep timing
  localparam int FLUSH_DRAIN    = 8;
  localparam int FLUSH_CYCLES   = 280;

  // Scan chains
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 40;

  // Empty slot marker
  localparam logic [SIG_BITS-1:0] SIG_ZERO_SUBST = 32'h8000_0001;

  // Partition command codes
  localparam logic [2:0] CMD_LOOKUP       = 3'd0;
  localparam logic [2:0] CMD_INSERT_READ  = 3'd1;
  localparam logic [2:0] CMD_INSERT_WRITE = 3'd2;
  localparam logic [2:0] CMD_REMOVE_READ  = 3'd3;
  localparam logic [2:0] CMD_REMOVE_WRITE = 3'd4;

  // Install operations
  localparam logic [1:0] INS_INSERT = 2'd0;
  localparam logic [1:0] INS_REMOVE = 2'd1;
  localparam logic [1:0] INS_FLUSH  = 2'd2;

  // Install outcomes
  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_FULL     = 2'd1;
  localparam logic [1:0] STATUS_REJECTED = 2'd2;
  localparam logic [1:0] STATUS_EXISTS   = 2'd3;

  // Partition configuration words
  localparam logic [3:0] CFG_WORD_RANK   = 4'd12;
  localparam logic [3:0] CFG_WORD_ENABLE = 4'd13;
  localparam logic [3:0] CFG_WORD_FLUSH  = 4'd14;

  // Hash matrix rows, emitted by rtl/gen_hash_matrix.py (do not edit by hand)
  // BEGIN GENERATED HASH MATRIX
  // END GENERATED HASH MATRIX

endpackage
