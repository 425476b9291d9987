// ----------------------------------------------------------------------------
// mfc_install_seq.sv  install sequencer and initialization sweep
// ----------------------------------------------------------------------------

module mfc_install_seq
  import mfc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      scan_en,

  // Install port
  input  logic                                      ins_valid,
  output logic                                      ins_ready,
  input  logic [1:0]                                ins_op,
  input  logic [3:0]                                ins_subtable,
  input  logic [KEY_BITS-1:0]                       ins_key,
  input  logic [INDEX_BITS-1:0]                     ins_index,

  // Completion port
  output logic                                      ins_done_valid,
  input  logic                                      ins_done_ready,
  output logic [1:0]                                ins_done_status,
  output logic [INDEX_BITS-1:0]                     ins_done_index,

  // Subtable state
  input  logic [15:0]                               enable,
  input  logic                                      enable_update_request,

  // Partition answers
  input  logic [PARTITIONS-1:0][1:0]                rsp_status,
  input  logic [PARTITIONS-1:0][PART_INDEX_BITS-1:0] rsp_index,

  // Slots
  output logic                                      lookup_block,
  output logic                                      read_slot,
  output logic                                      write_slot,
  output logic                                      slot_remove,
  output logic [1:0]                                slot_partition,
  output logic [1:0]                                slot_subtable,
  output logic [9:0]                                slot_index,
  output logic [KEY_BITS-1:0]                       install_key,

  // Flush and sweep
  output logic                                      sweep_done,
  output logic                                      flush_request,
  output logic                                      flush_all,
  output logic [3:0]                                flush_subtable,

  // Status
  output logic                                      install_active,
  output logic                                      flush_active,
  output logic                                      busy
);

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  // The sweep waits a few cycles after reset so that the partitions have left
  // their own reset before its configuration write arrives.
  localparam int SWEEP_DELAY = 3;

  // From the check cycle, the read slot takes one edge into the broadcast
  // register, one into the partition and eight to its answer.
  localparam int ANSWER_WAIT = 10;

  localparam int FLUSH_WAIT  = FLUSH_CYCLES - 2;

  typedef enum logic [2:0] {
    SWEEP_START,
    SWEEP,
    IDLE,
    CHECK,
    WAIT,
    DONE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [8:0] timer;
  logic       timer_zero;

  assign timer_zero = timer == '0;

  // --------------------------------------------------------------------------
  // Install capture
  // --------------------------------------------------------------------------

  logic                  capture_clk;
  logic [1:0]            install_op;
  logic [3:0]            install_subtable;
  logic [INDEX_BITS-1:0] install_index;

  mfc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (ins_ready),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    install_op       <= ins_op;
    install_subtable <= ins_subtable;
    install_index    <= ins_index;
    install_key      <= ins_key;
  end

  // --------------------------------------------------------------------------
  // Target check
  // --------------------------------------------------------------------------

  logic       install_transfer;
  logic       remove;
  logic [3:0] target;
  logic       target_present;
  logic       target_enabled;
  logic       slot_ok;
  logic       flush_ok;

  assign install_transfer = ins_valid & ins_ready;
  assign remove           = install_op == INS_REMOVE;
  assign target           = remove ? install_index[13:10] : install_subtable;
  assign target_present   = 32'(target[1:0]) < SUBTABLES;
  assign target_enabled   = enable[target];
  assign slot_ok          = (install_op == INS_INSERT || remove) && target_present && target_enabled;
  assign flush_ok         = install_op == INS_FLUSH && target_present && !target_enabled;

  assign slot_remove    = remove;
  assign slot_partition = target[3:2];
  assign slot_subtable  = target[1:0];
  assign slot_index     = install_index[9:0];
  assign flush_subtable = install_subtable;
  assign flush_all      = ~sweep_done;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      SWEEP_START: if (timer_zero)        state_next = SWEEP;
      SWEEP:       if (timer_zero)        state_next = IDLE;
      IDLE:        if (install_transfer)  state_next = CHECK;
      CHECK:                              state_next = WAIT;
      WAIT:        if (timer_zero)        state_next = DONE;
      DONE:        if (ins_done_ready)    state_next = IDLE;
      default:                            state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SWEEP_START;
      timer <= 9'(SWEEP_DELAY);
    end else begin
      state <= state_next;
      if (state == SWEEP_START && timer_zero) begin
        timer <= 9'(FLUSH_CYCLES - 1);
      end else if (state == CHECK) begin
        timer <= slot_ok  ? 9'(ANSWER_WAIT) :
                 flush_ok ? 9'(FLUSH_WAIT)  : '0;
      end else if (!timer_zero) begin
        timer <= timer - 9'd1;
      end
    end
  end

  // Kind of the install in progress
  logic slot_kind;
  logic flush_kind;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      slot_kind  <= slot_ok;
      flush_kind <= flush_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes and slots
  // --------------------------------------------------------------------------

  // ins_valid and ins_done_ready reach ins_ready and ins_done_valid through
  // state_next, so that each install and each completion transfers once.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ins_ready      <= 1'b0;
      ins_done_valid <= 1'b0;
      sweep_done     <= 1'b0;
      read_slot      <= 1'b0;
      write_slot     <= 1'b0;
      flush_request  <= 1'b0;
    end else begin
      ins_ready      <= state_next == IDLE && !enable_update_request;
      ins_done_valid <= state_next == DONE;
      sweep_done     <= state_next != SWEEP_START && state_next != SWEEP;
      read_slot      <= state == CHECK && slot_ok;
      write_slot     <= state == WAIT && timer_zero && slot_kind;
      flush_request  <= (state == SWEEP_START && timer_zero) || (state == CHECK && flush_ok);
    end
  end

  // The read slot takes the lookup position of the edge after the transfer,
  // so ins_valid also reaches lkp_ready. The write slot takes the position of
  // the edge at which ins_done_valid rises.
  assign lookup_block = (install_transfer && !ins_op[1]) ||
                        (state == WAIT && slot_kind && timer == 9'd1);

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  logic [1:0]            answer_status;
  logic [INDEX_BITS-1:0] answer_index;
  logic [1:0]            done_status;
  logic [INDEX_BITS-1:0] done_index;

  assign answer_status = rsp_status[target[3:2]];
  assign answer_index  = remove ? install_index : {target[3:2], rsp_index[target[3:2]]};

  always_comb begin
    done_status = STATUS_REJECTED;
    done_index  = '0;
    if (slot_kind) begin
      done_status = answer_status;
      if (answer_status == STATUS_DONE || answer_status == STATUS_EXISTS) begin
        done_index = answer_index;
      end
    end else if (flush_kind) begin
      done_status = STATUS_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ins_done_status <= '0;
      ins_done_index  <= '0;
    end else if (state == WAIT && timer_zero) begin
      ins_done_status <= done_status;
      ins_done_index  <= done_index;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign install_active = state == CHECK || state == WAIT || state == DONE;
  assign flush_active   = state == WAIT && flush_kind;
  assign busy           = state == CHECK || (state == WAIT && slot_kind) || write_slot || flush_request;

endmodule
