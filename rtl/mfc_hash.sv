// ----------------------------------------------------------------------------
// mfc_hash.sv  key mask and XOR hash of one subtable
// ----------------------------------------------------------------------------

module mfc_hash
  import mfc_pkg::*;
(
  input  logic [KEY_BITS-1:0]    key,
  input  logic [KEY_BITS-1:0]    mask,
  output logic [META_BITS-1:0]   meta_index,
  output logic [FILTER_BITS-1:0] l2_index,
  output logic [FILTER_BITS-1:0] l3_index,
  output logic [BUCKET_BITS-1:0] bucket,
  output logic [SIG_BITS-1:0]    signature
);

  logic [KEY_BITS-1:0] masked_key;
  logic [SIG_BITS-1:0] raw_signature;

  assign masked_key = key & mask;

  // Output groups
  for (genvar row = 0; row < META_BITS; row++) begin : g_meta
    assign meta_index[row] = ^(masked_key & HASH_META_ROWS[row]);
  end

  for (genvar row = 0; row < FILTER_BITS; row++) begin : g_filter
    assign l2_index[row] = ^(masked_key & HASH_L2_ROWS[row]);
    assign l3_index[row] = ^(masked_key & HASH_L3_ROWS[row]);
  end

  for (genvar row = 0; row < BUCKET_BITS; row++) begin : g_bucket
    assign bucket[row] = ^(masked_key & HASH_BUCKET_ROWS[row]);
  end

  for (genvar row = 0; row < SIG_BITS; row++) begin : g_signature
    assign raw_signature[row] = ^(masked_key & HASH_SIG_ROWS[row]);
  end

  // A zero signature marks an empty slot
  assign signature = (raw_signature == '0) ? SIG_ZERO_SUBST : raw_signature;

endmodule
