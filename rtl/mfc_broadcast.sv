// ----------------------------------------------------------------------------
// mfc_broadcast.sv  slot mux and partition command registers
// ----------------------------------------------------------------------------

module mfc_broadcast
  import mfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // Lookup slot
  input  logic                          request_valid,
  input  logic [KEY_BITS-1:0]           request_key,

  // Install slots
  input  logic                          read_slot,
  input  logic                          write_slot,
  input  logic                          slot_remove,
  input  logic [1:0]                    slot_partition,
  input  logic [1:0]                    slot_subtable,
  input  logic [9:0]                    slot_index,
  input  logic [KEY_BITS-1:0]           install_key,

  // Command registers, one copy for each pair of partitions
  output logic [PARTITIONS-1:0]         cmd_valid,
  output logic [1:0][2:0]               cmd_op,
  output logic [1:0][1:0]               cmd_subtable,
  output logic [1:0][KEY_BITS-1:0]      cmd_key,
  output logic [1:0][9:0]               cmd_index
);

  // --------------------------------------------------------------------------
  // Slot mux
  // --------------------------------------------------------------------------

  // lkp_ready is low in the positions that install slots take, so a lookup
  // and an install slot never meet here.
  logic                  install_slot;
  logic                  slot_valid;
  logic [2:0]            slot_op;
  logic [KEY_BITS-1:0]   slot_key;
  logic [PARTITIONS-1:0] slot_target;

  assign install_slot = read_slot | write_slot;
  assign slot_valid   = request_valid | install_slot;
  assign slot_key     = install_slot ? install_key : request_key;

  always_comb begin
    case ({install_slot, slot_remove, write_slot})
      3'b100:  slot_op = CMD_INSERT_READ;
      3'b101:  slot_op = CMD_INSERT_WRITE;
      3'b110:  slot_op = CMD_REMOVE_READ;
      3'b111:  slot_op = CMD_REMOVE_WRITE;
      default: slot_op = CMD_LOOKUP;
    endcase
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      slot_target[p] = request_valid | (install_slot & (slot_partition == p[1:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= slot_target;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    logic slot_clk;

    mfc_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_valid),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      cmd_op[pair]       <= slot_op;
      cmd_subtable[pair] <= slot_subtable;
      cmd_key[pair]      <= slot_key;
      cmd_index[pair]    <= slot_index;
    end
  end

endmodule
