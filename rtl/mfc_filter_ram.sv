// ----------------------------------------------------------------------------
// mfc_filter_ram.sv  filter macro port selection
// ----------------------------------------------------------------------------

module mfc_filter_ram (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        clear,
  input  logic [6:0]  clear_address,
  output logic [63:0] read_data
);

  logic        ce;
  logic        we;
  logic [6:0]  address;
  logic [63:0] data;

  // Read, write and clear never coincide, and a clear wins if they do
  assign ce      = read | write | clear;
  assign we      = write | clear;
  assign address = clear ? clear_address : (write ? write_address : read_address);
  assign data    = clear ? '0 : write_data;

  mfc_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (data),
    .rdata (read_data)
  );

endmodule
