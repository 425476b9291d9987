// ----------------------------------------------------------------------------
// mfc_top.sv  Maipo-MFC top level
// ----------------------------------------------------------------------------

module mfc_top
  import mfc_pkg::*;
(
  // Clocks, resets and scan
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  scan_en,
  input  logic [39:0]           scan_in,
  output logic [39:0]           scan_out,

  // Lookup request
  input  logic                  lkp_valid,
  output logic                  lkp_ready,
  input  logic [KEY_BITS-1:0]   lkp_key,
  input  logic [TAG_BITS-1:0]   lkp_tag,

  // Result
  output logic                  res_valid,
  output logic                  res_hit,
  output logic [INDEX_BITS-1:0] res_index,
  output logic [TAG_BITS-1:0]   res_tag,
  input  logic                  res_credit,

  // Install
  input  logic                  ins_valid,
  output logic                  ins_ready,
  input  logic [1:0]            ins_op,
  input  logic [3:0]            ins_subtable,
  input  logic [KEY_BITS-1:0]   ins_key,
  input  logic [INDEX_BITS-1:0] ins_index,

  // Install completion
  output logic                  ins_done_valid,
  input  logic                  ins_done_ready,
  output logic [1:0]            ins_done_status,
  output logic [INDEX_BITS-1:0] ins_done_index,

  // APB3
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_sync_n;
  logic core_reset_n;
  logic apb_reset_n;

  mfc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_sync_n)
  );

  // One register drives the top logic and the partitions, so both leave
  // reset at the same edge.
  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  mfc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_reset_n)
  );

  // --------------------------------------------------------------------------
  // Lookup request
  // --------------------------------------------------------------------------

  logic                request_valid;
  logic [KEY_BITS-1:0] request_key;
  logic [TAG_BITS-1:0] request_tag;
  logic                sweep_done;
  logic                credit_ok;
  logic                lookup_block;

  mfc_lookup_port u_lookup_port (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .lkp_valid     (lkp_valid),
    .lkp_ready     (lkp_ready),
    .lkp_key       (lkp_key),
    .lkp_tag       (lkp_tag),
    .sweep_done    (sweep_done),
    .credit_ok     (credit_ok),
    .install_block (lookup_block),
    .request_valid (request_valid),
    .request_key   (request_key),
    .request_tag   (request_tag)
  );

  // --------------------------------------------------------------------------
  // Install sequencer
  // --------------------------------------------------------------------------

  logic [PARTITIONS-1:0][1:0]                rsp_status;
  logic [PARTITIONS-1:0][PART_INDEX_BITS-1:0] rsp_index;
  logic [15:0]                               enable;
  logic                                      enable_update_request;
  logic                                      read_slot;
  logic                                      write_slot;
  logic                                      slot_remove;
  logic [1:0]                                slot_partition;
  logic [1:0]                                slot_subtable;
  logic [9:0]                                slot_index;
  logic [KEY_BITS-1:0]                       install_key;
  logic                                      flush_request;
  logic                                      flush_all;
  logic [3:0]                                flush_subtable;
  logic                                      install_active;
  logic                                      flush_active;
  logic                                      install_busy;

  mfc_install_seq u_install_seq (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .ins_valid             (ins_valid),
    .ins_ready             (ins_ready),
    .ins_op                (ins_op),
    .ins_subtable          (ins_subtable),
    .ins_key               (ins_key),
    .ins_index             (ins_index),
    .ins_done_valid        (ins_done_valid),
    .ins_done_ready        (ins_done_ready),
    .ins_done_status       (ins_done_status),
    .ins_done_index        (ins_done_index),
    .enable                (enable),
    .enable_update_request (enable_update_request),
    .rsp_status            (rsp_status),
    .rsp_index             (rsp_index),
    .lookup_block          (lookup_block),
    .read_slot             (read_slot),
    .write_slot            (write_slot),
    .slot_remove           (slot_remove),
    .slot_partition        (slot_partition),
    .slot_subtable         (slot_subtable),
    .slot_index            (slot_index),
    .install_key           (install_key),
    .sweep_done            (sweep_done),
    .flush_request         (flush_request),
    .flush_all             (flush_all),
    .flush_subtable        (flush_subtable),
    .install_active        (install_active),
    .flush_active          (flush_active),
    .busy                  (install_busy)
  );

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  logic [PARTITIONS-1:0]    cmd_valid;
  logic [1:0][2:0]          cmd_op;
  logic [1:0][1:0]          cmd_subtable;
  logic [1:0][KEY_BITS-1:0] cmd_key;
  logic [1:0][9:0]          cmd_index;

  mfc_broadcast u_broadcast (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_key    (request_key),
    .read_slot      (read_slot),
    .write_slot     (write_slot),
    .slot_remove    (slot_remove),
    .slot_partition (slot_partition),
    .slot_subtable  (slot_subtable),
    .slot_index     (slot_index),
    .install_key    (install_key),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_subtable   (cmd_subtable),
    .cmd_key        (cmd_key),
    .cmd_index      (cmd_index)
  );

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------

  // Stages 1 to 11 carry each lookup's valid and tag beside the partitions
  // and the spine registers
  localparam int TAG_STAGES = 11;

  logic [TAG_STAGES-1:0]               stage_valid;
  logic [TAG_STAGES-1:0][TAG_BITS-1:0] stage_tag;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TAG_STAGES-2:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[TAG_STAGES-2:0], request_tag};
  end

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic                               cfg_valid;
  logic [PARTITIONS-1:0]              cfg_select;
  logic                               cfg_write;
  logic [5:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic [PARTITIONS-1:0][31:0]        cfg_rdata;
  logic [PARTITIONS-1:0]              rsp_valid;
  logic [PARTITIONS-1:0]              rsp_hit;
  logic [PARTITIONS-1:0][RANK_BITS-1:0] rsp_rank;

  // cmd_select carries the same register as cmd_valid
  mfc_partition u_partition0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[0]),
    .cmd_op       (cmd_op[0]),
    .cmd_select   (cmd_valid[0]),
    .cmd_subtable (cmd_subtable[0]),
    .cmd_key      (cmd_key[0]),
    .cmd_index    (cmd_index[0]),
    .cfg_valid    (cfg_valid),
    .cfg_select   (cfg_select[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_hit      (rsp_hit[0]),
    .rsp_rank     (rsp_rank[0]),
    .rsp_index    (rsp_index[0]),
    .rsp_status   (rsp_status[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  mfc_partition u_partition1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[1]),
    .cmd_op       (cmd_op[0]),
    .cmd_select   (cmd_valid[1]),
    .cmd_subtable (cmd_subtable[0]),
    .cmd_key      (cmd_key[0]),
    .cmd_index    (cmd_index[0]),
    .cfg_valid    (cfg_valid),
    .cfg_select   (cfg_select[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_hit      (rsp_hit[1]),
    .rsp_rank     (rsp_rank[1]),
    .rsp_index    (rsp_index[1]),
    .rsp_status   (rsp_status[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  mfc_partition u_partition2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[2]),
    .cmd_op       (cmd_op[1]),
    .cmd_select   (cmd_valid[2]),
    .cmd_subtable (cmd_subtable[1]),
    .cmd_key      (cmd_key[1]),
    .cmd_index    (cmd_index[1]),
    .cfg_valid    (cfg_valid),
    .cfg_select   (cfg_select[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_hit      (rsp_hit[2]),
    .rsp_rank     (rsp_rank[2]),
    .rsp_index    (rsp_index[2]),
    .rsp_status   (rsp_status[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  mfc_partition u_partition3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[3]),
    .cmd_op       (cmd_op[1]),
    .cmd_select   (cmd_valid[3]),
    .cmd_subtable (cmd_subtable[1]),
    .cmd_key      (cmd_key[1]),
    .cmd_index    (cmd_index[1]),
    .cfg_valid    (cfg_valid),
    .cfg_select   (cfg_select[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_hit      (rsp_hit[3]),
    .rsp_rank     (rsp_rank[3]),
    .rsp_index    (rsp_index[3]),
    .rsp_status   (rsp_status[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // Top chains are stitched after synthesis
  assign scan_out[39:32] = '0;

  // --------------------------------------------------------------------------
  // Merge and result
  // --------------------------------------------------------------------------

  logic                  merged_valid;
  logic                  merged_hit;
  logic [INDEX_BITS-1:0] merged_index;
  logic [TAG_BITS-1:0]   merged_tag;

  mfc_merge u_merge (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .lookup_valid (stage_valid[TAG_STAGES-1]),
    .lookup_tag   (stage_tag[TAG_STAGES-1]),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_rank     (rsp_rank),
    .rsp_index    (rsp_index),
    .merged_valid (merged_valid),
    .merged_hit   (merged_hit),
    .merged_index (merged_index),
    .merged_tag   (merged_tag)
  );

  mfc_result_port u_result_port (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .merged_valid    (merged_valid),
    .merged_hit      (merged_hit),
    .merged_index    (merged_index),
    .merged_tag      (merged_tag),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_index       (res_index),
    .res_tag         (res_tag),
    .res_credit      (res_credit),
    .lookup_accepted (request_valid),
    .lookup_ready    (lkp_ready),
    .credit_ok       (credit_ok)
  );

  // --------------------------------------------------------------------------
  // Hit bits
  // --------------------------------------------------------------------------

  logic        snapshot_request;
  logic [7:0]  snapshot_word;
  logic [63:0] snapshot;
  logic        result_hit;

  assign result_hit = merged_valid & merged_hit;

  mfc_hit_bits u_hit_bits (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .hit_valid        (result_hit),
    .hit_index        (merged_index),
    .snapshot_request (snapshot_request),
    .snapshot_word    (snapshot_word),
    .snapshot         (snapshot)
  );

  // --------------------------------------------------------------------------
  // Registers and APB
  // --------------------------------------------------------------------------

  logic        apb_request;
  logic        apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic        core_acknowledge;
  logic [31:0] core_response_rdata;
  logic        core_response_error;

  mfc_apb_slave u_apb_slave (
    .apb_clk         (apb_clk),
    .apb_reset_n     (apb_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset_n    (core_reset_n),
    .request         (apb_request),
    .request_write   (apb_request_write),
    .request_address (apb_request_address),
    .request_wdata   (apb_request_wdata),
    .acknowledge     (core_acknowledge),
    .response_rdata  (core_response_rdata),
    .response_error  (core_response_error)
  );

  mfc_regs u_regs (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .request               (apb_request),
    .request_write         (apb_request_write),
    .request_address       (apb_request_address),
    .request_wdata         (apb_request_wdata),
    .acknowledge           (core_acknowledge),
    .response_rdata        (core_response_rdata),
    .response_error        (core_response_error),
    .sweep_done            (sweep_done),
    .install_active        (install_active),
    .flush_active          (flush_active),
    .flush_subtable        (flush_subtable),
    .flush_request         (flush_request),
    .flush_all             (flush_all),
    .ins_ready             (ins_ready),
    .busy                  (install_busy),
    .enable                (enable),
    .enable_update_request (enable_update_request),
    .lookup_accepted       (request_valid),
    .result_hit            (result_hit),
    .snapshot_request      (snapshot_request),
    .snapshot_word         (snapshot_word),
    .snapshot              (snapshot),
    .cfg_valid             (cfg_valid),
    .cfg_select            (cfg_select),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_rdata             (cfg_rdata)
  );

endmodule
