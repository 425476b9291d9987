// ----------------------------------------------------------------------------
// mfc_regs.sv  core-domain registers and configuration access
// ----------------------------------------------------------------------------

module mfc_regs
  import mfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Crossing from the APB domain
  input  logic                       request,
  input  logic                       request_write,
  input  logic [11:0]                request_address,
  input  logic [31:0]                request_wdata,
  output logic                       acknowledge,
  output logic [31:0]                response_rdata,
  output logic                       response_error,

  // Install sequencer
  input  logic                       sweep_done,
  input  logic                       install_active,
  input  logic                       flush_active,
  input  logic [3:0]                 flush_subtable,
  input  logic                       flush_request,
  input  logic                       flush_all,
  input  logic                       ins_ready,
  input  logic                       busy,
  output logic [15:0]                enable,
  output logic                       enable_update_request,

  // Counter events
  input  logic                       lookup_accepted,
  input  logic                       result_hit,

  // Hit bits
  output logic                       snapshot_request,
  output logic [7:0]                 snapshot_word,
  input  logic [63:0]                snapshot,

  // Partition configuration
  output logic                       cfg_valid,
  output logic [PARTITIONS-1:0]      cfg_select,
  output logic                       cfg_write,
  output logic [5:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [PARTITIONS-1:0][31:0] cfg_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = 32'h4D46_4301;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(CREDITS), 4'(PARTITIONS), 4'(SUBTABLES)};

  logic [15:0] present;

  always_comb begin
    for (int number = 0; number < 16; number++) begin
      present[number] = (number % 4) < SUBTABLES;
    end
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ENABLE_HOLD,
    ENABLE_STEP,
    CONFIG_ISSUE,
    READ_WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   request_sync;
  logic   start;

  mfc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = state == IDLE && request_sync && !acknowledge;

  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       local_access;
  logic [7:0] local_word;
  logic       config_access;
  logic [1:0] config_partition;
  logic [1:0] config_subtable;
  logic [3:0] config_word;
  logic       config_legal;
  logic       hit_access;
  logic [7:0] hit_word;
  logic       hit_high;

  assign local_access     = access_address[11:10] == 2'b00;
  assign local_word       = access_address[9:2];
  assign config_access    = access_address[11:10] == 2'b01;
  assign config_partition = access_address[9:8];
  assign config_subtable  = access_address[7:6];
  assign config_word      = access_address[5:2];
  assign config_legal     = config_word <= CFG_WORD_RANK && present[{config_partition, config_subtable}] &&
                            !(access_write && enable[{config_partition, config_subtable}]);
  assign hit_access       = access_address[11];
  assign hit_word         = access_address[10:3];
  assign hit_high         = access_address[2];

  // Local registers
  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] status;
  logic [31:0] local_data;
  logic        local_legal;

  assign status = {24'd0, flush_active ? flush_subtable : 4'd0, 2'd0, flush_active, install_active};

  always_comb begin
    local_data  = '0;
    local_legal = !access_write;
    case (local_word)
      8'd0:    local_data  = ID_VALUE;
      8'd1:    local_data  = status;
      8'd2:    begin
                 local_data  = {16'd0, enable};
                 local_legal = 1'b1;
               end
      8'd3:    local_data  = CONFIG_VALUE;
      8'd4:    local_data  = lookups;
      8'd5:    local_data  = hits;
      default: local_legal = 1'b0;
    endcase
  end

  // High half of the latest snapshot
  logic       snapshot_taken;
  logic [7:0] snapshot_last;
  logic       high_legal;

  assign high_legal = snapshot_taken && snapshot_last == hit_word;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic [15:0] enable_written;
  logic [15:0] enable_target;
  logic [3:0]  step;
  logic        step_change;
  logic        flush_conflict;
  logic [1:0]  wait_count;
  logic        read_from_config;
  logic        own_cfg;

  assign enable_written = access_wdata[15:0] & present;
  assign step_change    = enable_target[step] != enable[step];
  assign flush_conflict = flush_active && enable_written[flush_subtable];
  assign own_cfg        = (state == ENABLE_STEP && step_change) || state == CONFIG_ISSUE;

  assign snapshot_request = state == DECODE && sweep_done && hit_access && !access_write && !hit_high;
  assign snapshot_word    = hit_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state                 <= IDLE;
      acknowledge           <= 1'b0;
      response_error        <= 1'b0;
      response_rdata        <= '0;
      enable                <= '0;
      enable_update_request <= 1'b0;
      snapshot_taken        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!sweep_done) begin
            state          <= RESPOND;
            acknowledge    <= 1'b1;
            response_error <= 1'b1;
            response_rdata <= '0;
          end else if (local_access && local_word == 8'd2 && access_write) begin
            state                 <= ENABLE_HOLD;
            enable_update_request <= 1'b1;
          end else if (local_access) begin
            state          <= RESPOND;
            acknowledge    <= 1'b1;
            response_error <= !local_legal;
            response_rdata <= local_legal ? local_data : '0;
          end else if (config_access && config_legal) begin
            state <= CONFIG_ISSUE;
          end else if (hit_access && !access_write && !hit_high) begin
            state            <= READ_WAIT;
            snapshot_taken   <= 1'b1;
            snapshot_last    <= hit_word;
            read_from_config <= 1'b0;
            wait_count       <= 2'd2;
          end else if (hit_access && !access_write && high_legal) begin
            state          <= RESPOND;
            acknowledge    <= 1'b1;
            response_error <= 1'b0;
            response_rdata <= snapshot[63:32];
          end else begin
            state          <= RESPOND;
            acknowledge    <= 1'b1;
            response_error <= 1'b1;
            response_rdata <= '0;
          end
        end

        // Installs are held off while the new enables go out, so that an
        // install sees one state of its subtable in both slots.
        ENABLE_HOLD: begin
          if (!ins_ready && !busy && flush_conflict) begin
            state                 <= RESPOND;
            enable_update_request <= 1'b0;
            acknowledge           <= 1'b1;
            response_error        <= 1'b1;
            response_rdata        <= '0;
          end else if (!ins_ready && !busy) begin
            state         <= ENABLE_STEP;
            enable_target <= enable_written;
            step          <= '0;
          end
        end

        // No flush can start here, so the steps own the configuration port
        ENABLE_STEP: begin
          enable[step] <= enable_target[step];
          step         <= step + 4'd1;
          if (step == 4'd15) begin
            state                 <= RESPOND;
            enable_update_request <= 1'b0;
            acknowledge           <= 1'b1;
            response_error        <= 1'b0;
            response_rdata        <= '0;
          end
        end

        CONFIG_ISSUE: begin
          if (!flush_request && access_write) begin
            state          <= RESPOND;
            acknowledge    <= 1'b1;
            response_error <= 1'b0;
            response_rdata <= '0;
          end else if (!flush_request) begin
            state            <= READ_WAIT;
            read_from_config <= 1'b1;
            wait_count       <= 2'd2;
          end
        end

        READ_WAIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state          <= RESPOND;
            acknowledge    <= 1'b1;
            response_error <= 1'b0;
            response_rdata <= read_from_config ? cfg_rdata[config_partition] : snapshot[31:0];
          end
        end

        RESPOND: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------

  // Flush and sweep writes from the sequencer take the port first. Their
  // partition select is one-hot, or every partition for the sweep.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid  <= 1'b0;
      cfg_select <= '0;
    end else if (flush_request) begin
      cfg_valid  <= 1'b1;
      cfg_select <= flush_all ? '1 : PARTITIONS'(1) << flush_subtable[3:2];
    end else if (own_cfg) begin
      cfg_valid  <= 1'b1;
      cfg_select <= PARTITIONS'(1) << (state == ENABLE_STEP ? step[3:2] : config_partition);
    end else begin
      cfg_valid  <= 1'b0;
      cfg_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_request) begin
      cfg_write <= 1'b1;
      cfg_addr  <= {flush_all ? 2'd0 : flush_subtable[1:0], CFG_WORD_FLUSH};
      cfg_wdata <= {31'd0, flush_all};
    end else if (state == ENABLE_STEP) begin
      cfg_write <= 1'b1;
      cfg_addr  <= {step[1:0], CFG_WORD_ENABLE};
      cfg_wdata <= {31'd0, enable_target[step]};
    end else if (state == CONFIG_ISSUE) begin
      cfg_write <= access_write;
      cfg_addr  <= {config_subtable, config_word};
      cfg_wdata <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookups <= '0;
      hits    <= '0;
    end else begin
      lookups <= lookups + 32'(lookup_accepted);
      hits    <= hits + 32'(result_hit);
    end
  end

endmodule
