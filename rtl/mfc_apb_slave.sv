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
  input  logic        access_busy,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic        answer_taken,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        select;
  logic        enable;
  logic        bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_wdata;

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
    bus_write   <= apb_pwrite;
    bus_address <= apb_paddr;
    bus_wdata   <= apb_pwdata;
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic acknowledge_sync;
  logic access_busy_sync;
  logic core_reset_n_sync;

  mfc_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  mfc_sync u_access_busy_sync (
    .clk (apb_clk),
    .d   (access_busy),
    .q   (access_busy_sync)
  );

  mfc_sync u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_reset_n),
    .q   (core_reset_n_sync)
  );

  // A core reset ends the access only once two edges have seen it. The core
  // raises an answer at most one core cycle after its reset falls and then
  // keeps it, so by the second edge that answer is seen first.
  logic core_reset_n_late;
  logic core_in_reset;

  always_ff @(posedge apb_clk) begin
    core_reset_n_late <= core_reset_n_sync;
  end

  assign core_in_reset = !core_reset_n_sync && !core_reset_n_late;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // The request words are taken from the setup phase and held until the next
  // one, so an access cut by apb_rst_n is performed as set up or not at all.
  // The request rises one edge later, once the core has finished every earlier
  // access, including one whose answer the master did not take.
  //
  // The request falls once the port registers show that the master took
  // pready, or one edge after the slave's reset acts, whichever comes first.
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   setup;
  logic   core_idle;
  logic   raise;
  logic   apb_reset_n_late;

  assign setup     = select && !enable;
  assign core_idle = !acknowledge_sync && !access_busy_sync;
  assign raise     = apb_reset_n && state == HOLD && core_idle;

  always_ff @(posedge apb_clk) begin
    if (state == IDLE && setup) begin
      request_write   <= bus_write;
      request_address <= bus_address;
      request_wdata   <= bus_wdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state       <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (setup) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (core_idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state       <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_rdata;
          end else if (core_in_reset) begin
            state       <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        // The port registers hold the bus of the transfer edge once pready
        // has fallen
        DONE: begin
          if (!apb_pready && select && enable) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The answer is taken when the master completes the transfer, at an edge
  // at which apb_pready, apb_psel and apb_penable are all high. The flag has
  // no reset, so that a transfer at the edge at which the slave's reset acts
  // still counts, and it is cleared as the next request rises. The last edge
  // with apb_pready high is the first one at which the reset acts, and the
  // request falls one edge after that at the earliest, so the flag is final
  // one edge before the request falls and the core reads it as a held word.
  always_ff @(posedge apb_clk) begin
    if (apb_pready && apb_psel && apb_penable) begin
      answer_taken <= 1'b1;
    end else if (raise) begin
      answer_taken <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    apb_reset_n_late <= apb_reset_n;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n_late) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (apb_reset_n && state == DONE && !apb_pready && select && enable) begin
      request <= 1'b0;
    end
  end

endmodule
