// ----------------------------------------------------------------------------
// mfc_bucket_ram.sv  bucket pair of two 256x64 banks
// ----------------------------------------------------------------------------

module mfc_bucket_ram
  import mfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   read,
  input  logic [BUCKET_BITS-1:0] read_address,
  input  logic                   write,
  input  logic [BUCKET_BITS-1:0] write_address,
  input  logic [127:0]           write_data,
  input  logic                   clear,
  input  logic [BUCKET_BITS-1:0] clear_address,
  output logic [127:0]           read_data
);

  logic                   ce;
  logic                   we;
  logic [BUCKET_BITS-1:0] address;
  logic [127:0]           data;

  assign ce      = read | write | clear;
  assign we      = write | clear;
  assign address = clear ? clear_address : (write ? write_address : read_address);
  assign data    = clear ? '0 : write_data;

  // Bank 0 holds slots 0 and 1, bank 1 slots 2 and 3
  mfc_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (data[63:0]),
    .rdata (read_data[63:0])
  );

  mfc_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (data[127:64]),
    .rdata (read_data[127:64])
  );

endmodule
