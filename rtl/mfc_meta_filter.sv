// ----------------------------------------------------------------------------
// mfc_meta_filter.sv  256-bit metadata filter in flops
// ----------------------------------------------------------------------------

module mfc_meta_filter
  import mfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [META_BITS-1:0] read_index,
  output logic                 read_bit,
  input  logic                 set,
  input  logic [META_BITS-1:0] set_index,
  input  logic                 clear
);

  localparam int QUARTER = 64;

  logic [3:0][QUARTER-1:0] bits;

  assign read_bit = bits[read_index[7:6]][read_index[5:0]];

  // One clock gate per quarter, opened by a set in it or a clear
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic               gclk;
    logic               enable;
    logic [QUARTER-1:0] quarter_bits;

    assign enable = clear | (set & (set_index[7:6] == quarter));

    mfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int position = 0; position < QUARTER; position++) begin
        quarter_bits[position] <= ~clear & (quarter_bits[position] | (set & (set_index[5:0] == 6'(position))));
      end
    end

    assign bits[quarter] = quarter_bits;
  end

endmodule
