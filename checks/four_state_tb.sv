// ----------------------------------------------------------------------------
// four_state_tb.sv  control outputs known after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CORE_CYCLES  = 800;

  // --------------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;
  logic released  = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 apb_clk = ~apb_clk;

  wire        lkp_ready;
  wire        res_valid;
  wire        res_hit;
  wire [13:0] res_index;
  wire [15:0] res_tag;
  wire        ins_ready;
  wire        ins_done_valid;
  wire [1:0]  ins_done_status;
  wire [13:0] ins_done_index;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [39:0] scan_out;

  mfc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out),
    .lkp_valid       (1'b0),
    .lkp_ready       (lkp_ready),
    .lkp_key         (384'd0),
    .lkp_tag         (16'd0),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_index       (res_index),
    .res_tag         (res_tag),
    .res_credit      (1'b0),
    .ins_valid       (1'b0),
    .ins_ready       (ins_ready),
    .ins_op          (2'd0),
    .ins_subtable    (4'd0),
    .ins_key         (384'd0),
    .ins_index       (14'd0),
    .ins_done_valid  (ins_done_valid),
    .ins_done_ready  (1'b0),
    .ins_done_status (ins_done_status),
    .ins_done_index  (ins_done_index),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"lkp_ready", "res_valid", "res_hit", "ins_ready",
                                        "ins_done_valid", "apb_pready", "apb_pslverr"};

  int  unknown [OUTPUTS];
  int  checked [OUTPUTS];
  real first   [OUTPUTS];
  logic last   [OUTPUTS];

  task automatic observe(int index, logic value);
    checked[index]++;
    last[index] = value;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // Each output is sampled between the edges of its own clock.
  always @(negedge clk) begin
    if (released) begin
      observe(0, lkp_ready);
      observe(1, res_valid);
      observe(2, res_hit);
      observe(3, ins_ready);
      observe(4, ins_done_valid);
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      observe(5, apb_pready);
      observe(6, apb_pslverr);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Both resets are held with the clocks running, because they act through
  // synchronizers and synchronous resets.
  initial begin
    int failures;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    released  = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk);

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0) begin
        failures++;
        $display("four_state: FAIL %-15s never sampled", NAMES[index]);
      end else if (unknown[index] != 0) begin
        failures++;
        $display("four_state: FAIL %-15s unknown in %0d of %0d samples, first at %0.1f ns",
                 NAMES[index], unknown[index], checked[index], first[index]);
      end else begin
        $display("four_state: PASS %-15s known in all %0d samples after reset, last %b",
                 NAMES[index], checked[index], last[index]);
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("four_state: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
