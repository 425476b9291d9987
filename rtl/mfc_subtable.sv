// ----------------------------------------------------------------------------
// mfc_subtable.sv  probe pipeline and install read-modify-write
// ----------------------------------------------------------------------------

module mfc_subtable
  import mfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Slot in the command register
  input  logic                   slot_lookup,
  input  logic                   slot_insert_read,
  input  logic                   slot_insert_write,
  input  logic                   slot_remove_read,
  input  logic                   slot_remove_write,
  input  logic                   slot_enable,
  input  logic [KEY_BITS-1:0]    slot_key,
  input  logic [BUCKET_BITS-1:0] slot_remove_bucket,
  input  logic [1:0]             slot_remove_slot,

  // Configuration and flush
  input  logic [KEY_BITS-1:0]    mask,
  input  logic                   flush_bucket,
  input  logic                   flush_filter,
  input  logic                   flush_meta,
  input  logic [BUCKET_BITS-1:0] flush_address,

  // Answer
  output logic                   answer_hit,
  output logic                   answer_install,
  output logic [1:0]             answer_status,
  output logic [1:0]             answer_slot,
  output logic [BUCKET_BITS-1:0] answer_bucket
);

  // --------------------------------------------------------------------------
  // Stage flags
  // --------------------------------------------------------------------------

  // A lookup flag drops at the first filter miss. Write flags carry the armed
  // state sampled at stage 1, because the next install read clears it.
  logic [6:1] lookup;
  logic [6:1] insert_read;
  logic [6:1] remove_read;
  logic [5:1] insert_write;
  logic [5:1] remove_write;

  logic meta_bit;
  logic l2_bit;
  logic l3_bit;
  logic buffer_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup       <= '0;
      insert_read  <= '0;
      remove_read  <= '0;
      insert_write <= '0;
      remove_write <= '0;
    end else begin
      lookup[1]       <= slot_lookup & slot_enable;
      insert_read[1]  <= slot_insert_read & slot_enable;
      remove_read[1]  <= slot_remove_read & slot_enable;
      insert_write[1] <= slot_insert_write & slot_enable;
      remove_write[1] <= slot_remove_write & slot_enable;

      lookup[2]       <= lookup[1] & meta_bit;
      insert_write[2] <= insert_write[1] & buffer_armed;
      remove_write[2] <= remove_write[1] & buffer_armed;

      lookup[3] <= lookup[2] & l2_bit;
      lookup[4] <= lookup[3];
      lookup[5] <= lookup[4] & l3_bit;
      lookup[6] <= lookup[5];

      insert_read[6:2]  <= insert_read[5:1];
      remove_read[6:2]  <= remove_read[5:1];
      insert_write[5:3] <= insert_write[4:2];
      remove_write[5:3] <= remove_write[4:2];
    end
  end

  // Install buffer
  logic [META_BITS-1:0]   buffer_meta_index;
  logic [6:0]             buffer_l2_address;
  logic [63:0]            buffer_l2_word;
  logic [6:0]             buffer_l3_address;
  logic [63:0]            buffer_l3_word;
  logic [BUCKET_BITS-1:0] buffer_bucket;
  logic [127:0]           buffer_pair;
  logic [1:0]             buffer_remove_slot;

  // --------------------------------------------------------------------------
  // Stage 1: masked hash
  // --------------------------------------------------------------------------

  logic [META_BITS-1:0]   hash_meta_index;
  logic [FILTER_BITS-1:0] hash_l2_index;
  logic [FILTER_BITS-1:0] hash_l3_index;
  logic [BUCKET_BITS-1:0] hash_bucket;
  logic [SIG_BITS-1:0]    hash_signature;

  mfc_hash u_hash (
    .key        (slot_key),
    .mask       (mask),
    .meta_index (hash_meta_index),
    .l2_index   (hash_l2_index),
    .l3_index   (hash_l3_index),
    .bucket     (hash_bucket),
    .signature  (hash_signature)
  );

  // Data registers of a stage take a clock only for a live slot
  logic [7:1] stage_clock;
  logic [6:0] stage_enable;

  assign stage_enable[0] = slot_enable & (slot_lookup | slot_insert_read | slot_remove_read);

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_enable
    assign stage_enable[stage] = lookup[stage] | insert_read[stage] | remove_read[stage];
  end

  for (genvar stage = 1; stage <= 7; stage++) begin : g_stage_gate
    mfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[stage-1]),
      .scan_en (scan_en),
      .gclk    (stage_clock[stage])
    );
  end

  logic [META_BITS-1:0]   meta_index1;
  logic [FILTER_BITS-1:0] l2_index1;
  logic [FILTER_BITS-1:0] l3_index1;
  logic [BUCKET_BITS-1:0] bucket1;
  logic [SIG_BITS-1:0]    signature1;

  always_ff @(posedge stage_clock[1]) begin
    meta_index1 <= hash_meta_index;
    l2_index1   <= hash_l2_index;
    l3_index1   <= hash_l3_index;
    bucket1     <= slot_remove_read ? slot_remove_bucket : hash_bucket;
    signature1  <= hash_signature;
  end

  // --------------------------------------------------------------------------
  // Stage 2: metadata filter, L2 filter read or write
  // --------------------------------------------------------------------------

  mfc_meta_filter u_meta_filter (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_index (meta_index1),
    .read_bit   (meta_bit),
    .set        (insert_write[1] & buffer_armed),
    .set_index  (buffer_meta_index),
    .clear      (flush_meta)
  );

  logic [63:0] l2_data;
  logic        l2_read;

  // Install reads skip the filter test
  assign l2_read = (lookup[1] & meta_bit) | insert_read[1];

  mfc_filter_ram u_l2_filter (
    .clk           (clk),
    .read          (l2_read),
    .read_address  (l2_index1[12:6]),
    .write         (insert_write[1] & buffer_armed),
    .write_address (buffer_l2_address),
    .write_data    (buffer_l2_word),
    .clear         (flush_filter),
    .clear_address (flush_address[6:0]),
    .read_data     (l2_data)
  );

  logic [5:0]             l2_position2;
  logic [FILTER_BITS-1:0] l3_index2;
  logic [BUCKET_BITS-1:0] bucket2;
  logic [SIG_BITS-1:0]    signature2;

  always_ff @(posedge stage_clock[2]) begin
    l2_position2 <= l2_index1[5:0];
    l3_index2    <= l3_index1;
    bucket2      <= bucket1;
    signature2   <= signature1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: L2 bit
  // --------------------------------------------------------------------------

  assign l2_bit = l2_data[l2_position2];

  logic [63:0] install_l2_word;

  assign install_l2_word = l2_data | (64'd1 << l2_position2);

  logic [FILTER_BITS-1:0] l3_index3;
  logic [BUCKET_BITS-1:0] bucket3;
  logic [SIG_BITS-1:0]    signature3;

  always_ff @(posedge stage_clock[3]) begin
    l3_index3  <= l3_index2;
    bucket3    <= bucket2;
    signature3 <= signature2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: L3 filter read or write
  // --------------------------------------------------------------------------

  logic [63:0] l3_data;

  mfc_filter_ram u_l3_filter (
    .clk           (clk),
    .read          (lookup[3] | insert_read[3]),
    .read_address  (l3_index3[12:6]),
    .write         (insert_write[3]),
    .write_address (buffer_l3_address),
    .write_data    (buffer_l3_word),
    .clear         (flush_filter),
    .clear_address (flush_address[6:0]),
    .read_data     (l3_data)
  );

  logic [5:0]             l3_position4;
  logic [BUCKET_BITS-1:0] bucket4;
  logic [SIG_BITS-1:0]    signature4;

  always_ff @(posedge stage_clock[4]) begin
    l3_position4 <= l3_index3[5:0];
    bucket4      <= bucket3;
    signature4   <= signature3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: L3 bit
  // --------------------------------------------------------------------------

  assign l3_bit = l3_data[l3_position4];

  logic [63:0] install_l3_word;

  assign install_l3_word = l3_data | (64'd1 << l3_position4);

  logic [BUCKET_BITS-1:0] bucket5;
  logic [SIG_BITS-1:0]    signature5;

  always_ff @(posedge stage_clock[5]) begin
    bucket5    <= bucket4;
    signature5 <= signature4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: bucket pair read or write
  // --------------------------------------------------------------------------

  logic [127:0] pair_data;

  mfc_bucket_ram u_bucket (
    .clk           (clk),
    .read          (lookup[5] | insert_read[5] | remove_read[5]),
    .read_address  (bucket5),
    .write         (insert_write[5] | remove_write[5]),
    .write_address (buffer_bucket),
    .write_data    (buffer_pair),
    .clear         (flush_bucket),
    .clear_address (flush_address),
    .read_data     (pair_data)
  );

  logic [BUCKET_BITS-1:0] bucket6;
  logic [SIG_BITS-1:0]    signature6;

  always_ff @(posedge stage_clock[6]) begin
    bucket6    <= bucket5;
    signature6 <= signature5;
  end

  // --------------------------------------------------------------------------
  // Stage 7: signature compare in the bucket read cycle
  // --------------------------------------------------------------------------

  logic [3:0][SIG_BITS-1:0] slot_signature;
  logic [3:0]               match;
  logic [3:0]               empty;
  logic                     any_match;
  logic                     any_empty;
  logic [1:0]               lowest_match;
  logic [1:0]               lowest_empty;
  logic [3:0]               replace;
  logic [3:0]               remove;
  logic [127:0]             install_pair;

  assign slot_signature = pair_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_compare
    assign match[slot] = slot_signature[slot] == signature6;
    assign empty[slot] = slot_signature[slot] == '0;
  end

  assign any_match = |match;
  assign any_empty = |empty;

  assign lowest_match = match[0] ? 2'd0 : (match[1] ? 2'd1 : (match[2] ? 2'd2 : 2'd3));
  assign lowest_empty = empty[0] ? 2'd0 : (empty[1] ? 2'd1 : (empty[2] ? 2'd2 : 2'd3));

  // Updated pair for the install buffer
  for (genvar slot = 0; slot < 4; slot++) begin : g_update
    assign replace[slot] = insert_read[6] & ~any_match & any_empty & (lowest_empty == slot);
    assign remove[slot]  = remove_read[6] & (buffer_remove_slot == slot);

    assign install_pair[SIG_BITS*slot +: SIG_BITS] = replace[slot] ? signature6 : (remove[slot] ? '0 : slot_signature[slot]);
  end

  logic [1:0] status;
  logic [1:0] slot_choice;

  always_comb begin
    status      = STATUS_DONE;
    slot_choice = lowest_match;
    if (insert_read[6]) begin
      if (any_match) begin
        status = STATUS_EXISTS;
      end else if (any_empty) begin
        slot_choice = lowest_empty;
      end else begin
        status = STATUS_FULL;
      end
    end else if (remove_read[6]) begin
      slot_choice = buffer_remove_slot;
      if (empty[buffer_remove_slot]) begin
        status = STATUS_REJECTED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_hit     <= 1'b0;
      answer_install <= 1'b0;
    end else begin
      answer_hit     <= lookup[6] & any_match;
      answer_install <= insert_read[6] | remove_read[6];
    end
  end

  always_ff @(posedge stage_clock[7]) begin
    answer_status <= status;
    answer_slot   <= slot_choice;
    answer_bucket <= bucket6;
  end

  // --------------------------------------------------------------------------
  // Install buffer
  // --------------------------------------------------------------------------

  // Every field is loaded at the stage where the read slot has it and kept
  // until the next read slot of this subtable. The write slot must enter the
  // partition at least seven edges after its read slot to find the buffer
  // armed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_armed <= 1'b0;
    end else if (slot_insert_read | slot_remove_read) begin
      buffer_armed <= 1'b0;
    end else if (answer_install & (answer_status == STATUS_DONE)) begin
      buffer_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_remove_read) begin
      buffer_remove_slot <= slot_remove_slot;
    end
    if (insert_read[1]) begin
      buffer_meta_index <= meta_index1;
      buffer_l2_address <= l2_index1[12:6];
    end
    if (insert_read[3]) begin
      buffer_l3_address <= l3_index3[12:6];
    end
    if (insert_read[5] | remove_read[5]) begin
      buffer_bucket <= bucket5;
    end
  end

  // Gated words
  logic l2_word_clock;
  logic l3_word_clock;
  logic pair_clock;

  mfc_clock_gate u_l2_word_gate (
    .clk     (clk),
    .enable  (insert_read[2]),
    .scan_en (scan_en),
    .gclk    (l2_word_clock)
  );

  mfc_clock_gate u_l3_word_gate (
    .clk     (clk),
    .enable  (insert_read[4]),
    .scan_en (scan_en),
    .gclk    (l3_word_clock)
  );

  mfc_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (insert_read[6] | remove_read[6]),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge l2_word_clock) begin
    buffer_l2_word <= install_l2_word;
  end

  always_ff @(posedge l3_word_clock) begin
    buffer_l3_word <= install_l3_word;
  end

  always_ff @(posedge pair_clock) begin
    buffer_pair <= install_pair;
  end

endmodule
