// ----------------------------------------------------------------------------
// four_state_bad.sv  top whose result valid and APB error lack a reset
// ----------------------------------------------------------------------------

module mfc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [383:0] lkp_key,
  input  logic [15:0]  lkp_tag,
  output logic         res_valid,
  output logic         res_hit,
  output logic [13:0]  res_index,
  output logic [15:0]  res_tag,
  input  logic         res_credit,
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [1:0]   ins_op,
  input  logic [3:0]   ins_subtable,
  input  logic [383:0] ins_key,
  input  logic [13:0]  ins_index,
  output logic         ins_done_valid,
  input  logic         ins_done_ready,
  output logic [1:0]   ins_done_status,
  output logic [13:0]  ins_done_index,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic result_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready      <= 1'b0;
      ins_ready      <= 1'b0;
      ins_done_valid <= 1'b0;
      res_hit        <= 1'b0;
    end else begin
      lkp_ready      <= 1'b1;
      ins_ready      <= 1'b1;
    end
  end

  // No reset, so the output stays unknown
  always_ff @(posedge clk) begin
    result_pending <= result_pending | res_credit;
    res_valid      <= result_pending;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= apb_psel & apb_penable;
    end
  end

  assign apb_pslverr     = 1'bz;
  assign apb_prdata      = '0;
  assign res_index       = '0;
  assign res_tag         = '0;
  assign ins_done_status = '0;
  assign ins_done_index  = '0;
  assign scan_out        = '0;

endmodule
