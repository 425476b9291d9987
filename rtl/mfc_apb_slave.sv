// ----------------------------------------------------------------------------
// mfc_apb_slave.sv  APB3 slave and request side of the crossing
// ----------------------------------------------------------------------------

module mfc_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset_n,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the core domain
  input  logic        core_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // The address and write data registers double as the held data of the
  // crossing, because the bus keeps them stable until apb_pready.
  logic select;
  logic enable;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    request_write   <= apb_pwrite;
    request_address <= apb_paddr;
    request_wdata   <= apb_pwdata;
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic acknowledge_sync;
  logic core_reset_n_sync;

  mfc_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  mfc_sync u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_reset_n),
    .q   (core_reset_n_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // An access starts from its setup phase. It raises the request only once
  // the acknowledge of the previous access has fallen.
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT
  } state_t;

  state_t state;
  logic   setup;

  assign setup = select && !enable;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (setup && !acknowledge_sync) begin
            state   <= WAIT;
            request <= 1'b1;
          end else if (setup) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!acknowledge_sync) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state       <= IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_rdata;
          end else if (!core_reset_n_sync) begin
            state       <= IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
