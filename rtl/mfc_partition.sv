// ----------------------------------------------------------------------------
// mfc_partition.sv  subtable-engine partition
// ----------------------------------------------------------------------------

module mfc_partition
  import mfc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        cmd_valid,
  input  logic [2:0]                  cmd_op,
  input  logic                        cmd_select,
  input  logic [1:0]                  cmd_subtable,
  input  logic [KEY_BITS-1:0]         cmd_key,
  input  logic [9:0]                  cmd_index,

  input  logic                        cfg_valid,
  input  logic                        cfg_select,
  input  logic                        cfg_write,
  input  logic [5:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  output logic                        rsp_valid,
  output logic                        rsp_hit,
  output logic [RANK_BITS-1:0]        rsp_rank,
  output logic [PART_INDEX_BITS-1:0]  rsp_index,
  output logic [1:0]                  rsp_status,

  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // Local reset register, so that the reset tree starts from a flop
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [SUBTABLES-1:0][KEY_BITS-1:0]    mask;
  logic [SUBTABLES-1:0][RANK_BITS-1:0]   rank;
  logic [SUBTABLES-1:0]                  enable;
  logic [SUBTABLES-1:0]                  flush_bucket;
  logic [SUBTABLES-1:0]                  flush_filter;
  logic [SUBTABLES-1:0]                  flush_meta;
  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] flush_address;

  mfc_partition_cfg u_cfg (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_select    (cfg_select),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .mask          (mask),
    .rank          (rank),
    .enable        (enable),
    .flush_bucket  (flush_bucket),
    .flush_filter  (flush_filter),
    .flush_meta    (flush_meta),
    .flush_address (flush_address)
  );

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  logic                 slot_valid;
  logic [2:0]           slot_op;
  logic                 slot_select;
  logic [1:0]           slot_subtable;
  logic [SUBTABLES-1:0] slot_enable;
  logic [KEY_BITS-1:0]  slot_key;
  logic [9:0]           slot_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid    <= 1'b0;
      slot_op       <= CMD_LOOKUP;
      slot_select   <= 1'b0;
      slot_subtable <= '0;
      slot_enable   <= '0;
    end else begin
      slot_valid    <= cmd_valid;
      slot_op       <= cmd_op;
      slot_select   <= cmd_select;
      slot_subtable <= cmd_subtable;
      slot_enable   <= enable;
    end
  end

  // Key capture, one gate per 32-bit word
  for (genvar word = 0; word < MASK_WORDS; word++) begin : g_key
    logic        gclk;
    logic [31:0] key_word;

    mfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (cmd_valid),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      key_word <= cmd_key[32*word +: 32];
    end

    assign slot_key[32*word +: 32] = key_word;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      slot_index <= cmd_index;
    end
  end

  // --------------------------------------------------------------------------
  // Slot decode
  // --------------------------------------------------------------------------

  logic                 slot_lookup;
  logic                 slot_install;
  logic                 slot_read;
  logic                 slot_reject;
  logic [SUBTABLES-1:0] slot_target;

  assign slot_lookup  = slot_valid & (slot_op == CMD_LOOKUP);
  assign slot_install = slot_valid & slot_select;
  assign slot_read    = slot_install & ((slot_op == CMD_INSERT_READ) | (slot_op == CMD_REMOVE_READ));

  for (genvar subtable = 0; subtable < SUBTABLES; subtable++) begin : g_target
    assign slot_target[subtable] = slot_install & (slot_subtable == subtable);
  end

  // An absent or disabled subtable answers a read slot as rejected
  assign slot_reject = slot_read & ((slot_target & slot_enable) == '0);

  // --------------------------------------------------------------------------
  // Answer pipeline
  // --------------------------------------------------------------------------

  logic [7:1] pipe_valid;
  logic [7:1] pipe_reject;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_valid  <= '0;
      pipe_reject <= '0;
    end else begin
      pipe_valid  <= {pipe_valid[6:1], slot_valid};
      pipe_reject <= {pipe_reject[6:1], slot_reject};
    end
  end

  // --------------------------------------------------------------------------
  // Subtables
  // --------------------------------------------------------------------------

  logic [SUBTABLES-1:0]                  answer_hit;
  logic [SUBTABLES-1:0]                  answer_install;
  logic [SUBTABLES-1:0][1:0]             answer_status;
  logic [SUBTABLES-1:0][1:0]             answer_slot;
  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] answer_bucket;

  for (genvar subtable = 0; subtable < SUBTABLES; subtable++) begin : g_subtable
    mfc_subtable u_subtable (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .slot_lookup        (slot_lookup),
      .slot_insert_read   (slot_target[subtable] & (slot_op == CMD_INSERT_READ)),
      .slot_insert_write  (slot_target[subtable] & (slot_op == CMD_INSERT_WRITE)),
      .slot_remove_read   (slot_target[subtable] & (slot_op == CMD_REMOVE_READ)),
      .slot_remove_write  (slot_target[subtable] & (slot_op == CMD_REMOVE_WRITE)),
      .slot_enable        (slot_enable[subtable]),
      .slot_key           (slot_key),
      .slot_remove_bucket (slot_index[9:2]),
      .slot_remove_slot   (slot_index[1:0]),
      .mask               (mask[subtable]),
      .flush_bucket       (flush_bucket[subtable]),
      .flush_filter       (flush_filter[subtable]),
      .flush_meta         (flush_meta[subtable]),
      .flush_address      (flush_address[subtable]),
      .answer_hit         (answer_hit[subtable]),
      .answer_install     (answer_install[subtable]),
      .answer_status      (answer_status[subtable]),
      .answer_slot        (answer_slot[subtable]),
      .answer_bucket      (answer_bucket[subtable])
    );
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------

  mfc_partition_merge u_merge (
    .clk         (clk),
    .rst_n       (reset_n),
    .slot_valid  (pipe_valid[7]),
    .slot_reject (pipe_reject[7]),
    .hit         (answer_hit),
    .install     (answer_install),
    .status      (answer_status),
    .slot        (answer_slot),
    .bucket      (answer_bucket),
    .rank        (rank),
    .rsp_valid   (rsp_valid),
    .rsp_hit     (rsp_hit),
    .rsp_rank    (rsp_rank),
    .rsp_index   (rsp_index),
    .rsp_status  (rsp_status)
  );

endmodule
