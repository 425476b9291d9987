// ----------------------------------------------------------------------------
// mfc_partition_cfg.sv  masks, ranks, enables and flush engine
// ----------------------------------------------------------------------------

module mfc_partition_cfg
  import mfc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  cfg_valid,
  input  logic                                  cfg_select,
  input  logic                                  cfg_write,
  input  logic [5:0]                            cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic [31:0]                           cfg_rdata,
  output logic [SUBTABLES-1:0][KEY_BITS-1:0]    mask,
  output logic [SUBTABLES-1:0][RANK_BITS-1:0]   rank,
  output logic [SUBTABLES-1:0]                  enable,
  output logic [SUBTABLES-1:0]                  flush_bucket,
  output logic [SUBTABLES-1:0]                  flush_filter,
  output logic [SUBTABLES-1:0]                  flush_meta,
  output logic [SUBTABLES-1:0][BUCKET_BITS-1:0] flush_address
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        access_valid;
  logic        access_write;
  logic [1:0]  access_subtable;
  logic [3:0]  access_word;
  logic [31:0] access_data;
  logic        input_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid & cfg_select;
    end
  end

  mfc_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (cfg_valid),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    access_write    <= cfg_write;
    access_subtable <= cfg_addr[5:4];
    access_word     <= cfg_addr[3:0];
    access_data     <= cfg_wdata;
  end

  logic write_access;
  logic read_access;

  assign write_access = access_valid & access_write;
  assign read_access  = access_valid & ~access_write;

  // --------------------------------------------------------------------------
  // Masks, ranks and enables
  // --------------------------------------------------------------------------

  for (genvar subtable = 0; subtable < SUBTABLES; subtable++) begin : g_subtable
    logic selected;

    assign selected = write_access & (access_subtable == subtable);

    // Masks and ranks keep their state through reset
    for (genvar word = 0; word < MASK_WORDS; word++) begin : g_mask
      logic        gclk;
      logic [31:0] mask_word;

      mfc_clock_gate u_gate (
        .clk     (clk),
        .enable  (selected & (access_word == word)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        mask_word <= access_data;
      end

      assign mask[subtable][32*word +: 32] = mask_word;
    end

    always_ff @(posedge clk) begin
      if (selected & (access_word == CFG_WORD_RANK)) begin
        rank[subtable] <= access_data[RANK_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable[subtable] <= 1'b0;
      end else if (selected & (access_word == CFG_WORD_ENABLE)) begin
        enable[subtable] <= access_data[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int subtable = 0; subtable < SUBTABLES; subtable++) begin
      if (access_subtable == 2'(subtable)) begin
        for (int word = 0; word < MASK_WORDS; word++) begin
          if (access_word == 4'(word)) begin
            read_data = mask[subtable][32*word +: 32];
          end
        end
        if (access_word == CFG_WORD_RANK) begin
          read_data = 32'(rank[subtable]);
        end else if (access_word == CFG_WORD_ENABLE) begin
          read_data = 32'(enable[subtable]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read_access) begin
      cfg_rdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Flush engine
  // --------------------------------------------------------------------------

  // The engine waits FLUSH_DRAIN cycles so that every slot that sampled the
  // subtable as enabled has passed its bucket read, then clears bucket
  // address n and filter word n (n below 128) in cycle n. The controls are
  // registered once more for each subtable to keep the macro pins off one
  // wide net.
  logic                   flush_start;
  logic [SUBTABLES-1:0]   flush_request;
  logic [SUBTABLES-1:0]   flush_set;
  logic                   clearing;
  logic [BUCKET_BITS-1:0] flush_count;

  assign flush_start = write_access & (access_word == CFG_WORD_FLUSH);

  for (genvar subtable = 0; subtable < SUBTABLES; subtable++) begin : g_flush_request
    assign flush_request[subtable] = access_data[0] | (access_subtable == subtable);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_set   <= '0;
      clearing    <= 1'b0;
      flush_count <= '0;
    end else if (flush_start) begin
      flush_set   <= flush_set | flush_request;
      clearing    <= 1'b0;
      flush_count <= '0;
    end else if (flush_set != '0) begin
      flush_count <= flush_count + 1'b1;
      if (!clearing & (flush_count == BUCKET_BITS'(FLUSH_DRAIN - 1))) begin
        clearing    <= 1'b1;
        flush_count <= '0;
      end else if (clearing & (flush_count == '1)) begin
        flush_set <= '0;
        clearing  <= 1'b0;
      end
    end
  end

  for (genvar subtable = 0; subtable < SUBTABLES; subtable++) begin : g_flush
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_bucket[subtable] <= 1'b0;
        flush_filter[subtable] <= 1'b0;
        flush_meta[subtable]   <= 1'b0;
      end else begin
        flush_bucket[subtable] <= clearing & flush_set[subtable];
        flush_filter[subtable] <= clearing & flush_set[subtable] & ~flush_count[7];
        flush_meta[subtable]   <= clearing & flush_set[subtable] & (flush_count == '0);
      end
    end

    always_ff @(posedge clk) begin
      flush_address[subtable] <= flush_count;
    end
  end

endmodule
