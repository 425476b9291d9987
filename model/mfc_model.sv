// ----------------------------------------------------------------------------
// mfc_model.sv  reference model of the megaflow table
// ----------------------------------------------------------------------------

package mfc_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int GLOBAL_SUBTABLES = 16;
  localparam int ENTRIES          = 16384;
  localparam int KEY_BITS         = 384;
  localparam int HASH_GROUPS      = 5;
  localparam int HASH_TAPS_MAX    = 4;
  localparam int MAX_ROWS         = 80;

  localparam bit [31:0] HASH_SEED        = 32'h2545_F491;
  localparam bit [31:0] SIGNATURE_SUBST  = 32'h8000_0001;

  localparam bit [1:0] OP_INSERT   = 2'd0;
  localparam bit [1:0] OP_REMOVE   = 2'd1;
  localparam bit [1:0] OP_FLUSH    = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [1:0] ST_DONE     = 2'd0;
  localparam bit [1:0] ST_FULL     = 2'd1;
  localparam bit [1:0] ST_REJECTED = 2'd2;
  localparam bit [1:0] ST_EXISTS   = 2'd3;

  typedef bit [KEY_BITS-1:0] key_t;

  typedef struct packed {
    bit [7:0]  meta;
    bit [12:0] l2;
    bit [12:0] l3;
    bit [7:0]  bucket;
    bit [31:0] signature;
  } hash_t;

  typedef struct packed {
    bit        hit;
    bit [13:0] index;
  } answer_t;

  typedef struct packed {
    bit [1:0]  status;
    bit [13:0] index;
  } outcome_t;

  function automatic int group_width(int group);
    case (group)
      0:       return 8;
      1:       return 13;
      2:       return 13;
      3:       return 8;
      default: return 32;
    endcase
  endfunction

  function automatic int group_cover(int group);
    case (group)
      0:       return 32;
      1:       return 160;
      2:       return 320;
      default: return 384;
    endcase
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================

  class mfc_model;

    int unsigned subtables;

    // Hash matrix, one key-bit set per output row
    key_t rows [HASH_GROUPS][32];

    // Configuration
    key_t      mask    [GLOBAL_SUBTABLES];
    bit [3:0]  rank    [GLOBAL_SUBTABLES];
    bit        written [GLOBAL_SUBTABLES];
    bit [15:0] enable;

    // Table contents
    bit [255:0]  meta_filter [GLOBAL_SUBTABLES];
    bit [8191:0] l2_filter   [GLOBAL_SUBTABLES];
    bit [8191:0] l3_filter   [GLOBAL_SUBTABLES];
    bit [31:0]   slots       [GLOBAL_SUBTABLES][256][4];

    // Hit bits: unreported hit times per entry, and entries whose last hit
    // may or may not have gone into the latest snapshot
    realtime hit_times [ENTRIES][$];
    bit      hit_maybe [ENTRIES];

    function new(int unsigned subtables = 4);
      this.subtables = subtables;
      build_matrix();
      for (int g = 0; g < GLOBAL_SUBTABLES; g++) begin
        mask[g]    = '0;
        rank[g]    = '0;
        written[g] = 1'b0;
      end
      clear_all();
    endfunction

    // ------------------------------------------------------------------------
    // Hash matrix
    // ------------------------------------------------------------------------

    function void build_matrix();
      bit [31:0] x;
      int        found [HASH_TAPS_MAX];
      int        count;
      int        row;
      bit        seen;

      x = HASH_SEED;
      for (int group = 0; group < HASH_GROUPS; group++)
        for (int j = 0; j < 32; j++)
          rows[group][j] = '0;

      for (int group = 0; group < HASH_GROUPS; group++) begin
        for (int i = 0; i < group_cover(group); i++) begin
          count = 0;
          while (count < group_taps(group, i)) begin
            x   = xorshift(x);
            row = int'(x % group_width(group));
            seen = 1'b0;
            for (int k = 0; k < count; k++)
              if (found[k] == row)
                seen = 1'b1;
            if (!seen) begin
              found[count] = row;
              count++;
              rows[group][row][i] = 1'b1;
            end
          end
        end
      end
    endfunction

    // Signature columns take 3, 2, 3, 4 taps in turn, the other groups 3
    function int group_taps(int group, int i);
      if (group != 4)
        return 3;
      case (i % 4)
        1:       return 2;
        3:       return 4;
        default: return 3;
      endcase
    endfunction

    function bit parity(key_t value, int group, int row);
      return ^(value & rows[group][row]);
    endfunction

    function hash_t hash_raw(key_t masked);
      hash_t h;
      for (int j = 0; j < 8; j++)
        h.meta[j] = parity(masked, 0, j);
      for (int j = 0; j < 13; j++)
        h.l2[j] = parity(masked, 1, j);
      for (int j = 0; j < 13; j++)
        h.l3[j] = parity(masked, 2, j);
      for (int j = 0; j < 8; j++)
        h.bucket[j] = parity(masked, 3, j);
      for (int j = 0; j < 32; j++)
        h.signature[j] = parity(masked, 4, j);
      return h;
    endfunction

    function hash_t hash_key(key_t key, int g);
      hash_t h;
      h = hash_raw(key & mask[g]);
      if (h.signature == '0)
        h.signature = SIGNATURE_SUBST;
      return h;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function bit present(int g);
      return (g % 4) < subtables;
    endfunction

    function bit [15:0] present_mask();
      bit [15:0] m;
      for (int g = 0; g < GLOBAL_SUBTABLES; g++)
        m[g] = present(g);
      return m;
    endfunction

    function void set_mask_word(int g, int word, bit [31:0] value);
      mask[g][32*word +: 32] = value;
      written[g] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Table operations
    // ------------------------------------------------------------------------

    function void clear_subtable(int g);
      meta_filter[g] = '0;
      l2_filter[g]   = '0;
      l3_filter[g]   = '0;
      for (int b = 0; b < 256; b++)
        for (int k = 0; k < 4; k++)
          slots[g][b][k] = '0;
    endfunction

    function void clear_hits();
      for (int e = 0; e < ENTRIES; e++) begin
        hit_times[e].delete();
        hit_maybe[e] = 1'b0;
      end
    endfunction

    function void clear_all();
      enable = '0;
      for (int g = 0; g < GLOBAL_SUBTABLES; g++)
        clear_subtable(g);
      clear_hits();
    endfunction

    // Core reset keeps masks and ranks
    function void core_reset();
      clear_all();
    endfunction

    function bit probe(key_t key, int g, output bit [1:0] slot, output bit [7:0] bucket);
      hash_t h;
      h = hash_key(key, g);
      bucket = h.bucket;
      slot   = '0;
      if (!meta_filter[g][h.meta])
        return 1'b0;
      if (!l2_filter[g][h.l2])
        return 1'b0;
      if (!l3_filter[g][h.l3])
        return 1'b0;
      for (int k = 0; k < 4; k++)
        if (slots[g][h.bucket][k] == h.signature) begin
          slot = 2'(k);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // Best rank wins, equal ranks go to the lower global subtable
    function answer_t lookup(key_t key, bit [15:0] enables);
      answer_t   answer;
      bit [1:0]  slot;
      bit [7:0]  bucket;
      bit [4:0]  best_rank;
      answer     = '0;
      best_rank  = 5'd16;
      for (int g = 0; g < GLOBAL_SUBTABLES; g++) begin
        if (!enables[g] || !present(g))
          continue;
        if ({1'b0, rank[g]} >= best_rank)
          continue;
        if (probe(key, g, slot, bucket)) begin
          best_rank    = {1'b0, rank[g]};
          answer.hit   = 1'b1;
          answer.index = {4'(g), bucket, slot};
        end
      end
      return answer;
    endfunction

    function outcome_t outcome(bit [1:0] op, int g, key_t key, bit [13:0] index, bit [15:0] enables);
      outcome_t result;
      hash_t    h;
      int       target;
      int       empty;
      result = '{status: ST_REJECTED, index: '0};
      case (op)
        OP_INSERT: begin
          if (!present(g) || !enables[g])
            return result;
          h = hash_key(key, g);
          for (int k = 0; k < 4; k++)
            if (slots[g][h.bucket][k] == h.signature)
              return '{status: ST_EXISTS, index: {4'(g), h.bucket, 2'(k)}};
          empty = -1;
          for (int k = 3; k >= 0; k--)
            if (slots[g][h.bucket][k] == '0)
              empty = k;
          if (empty < 0)
            return '{status: ST_FULL, index: '0};
          return '{status: ST_DONE, index: {4'(g), h.bucket, 2'(empty)}};
        end
        OP_REMOVE: begin
          target = int'(index[13:10]);
          if (!present(target) || !enables[target])
            return result;
          if (slots[target][index[9:2]][index[1:0]] == '0)
            return result;
          return '{status: ST_DONE, index: index};
        end
        OP_FLUSH: begin
          if (!present(g) || enables[g])
            return result;
          return '{status: ST_DONE, index: '0};
        end
        default:
          return result;
      endcase
    endfunction

    // Applies an observed outcome at its completion edge
    function void apply(bit [1:0] op, int g, key_t key, outcome_t result);
      hash_t h;
      int    target;
      if (result.status != ST_DONE)
        return;
      case (op)
        OP_INSERT: begin
          h = hash_key(key, g);
          meta_filter[g][h.meta] = 1'b1;
          l2_filter[g][h.l2]     = 1'b1;
          l3_filter[g][h.l3]     = 1'b1;
          slots[g][h.bucket][result.index[1:0]] = h.signature;
        end
        OP_REMOVE: begin
          target = int'(result.index[13:10]);
          slots[target][result.index[9:2]][result.index[1:0]] = '0;
        end
        OP_FLUSH:
          clear_subtable(g);
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Hit bits and snapshots
    // ------------------------------------------------------------------------

    function void record_hit(bit [13:0] index, realtime when);
      hit_times[index].push_back(when);
    endfunction

    // Checks one 64-bit snapshot of a word taken between first and last.
    // Hits within that window may fall on either side of it, so they are
    // kept as possibly reported.
    function string check_snapshot(int word, bit [63:0] value, realtime first, realtime last);
      int    entry;
      int    earlier;
      int    during;
      string problem;
      problem = "";
      for (int b = 0; b < 64; b++) begin
        entry   = word * 64 + b;
        earlier = 0;
        during  = 0;
        for (int n = 0; n < hit_times[entry].size(); n++) begin
          if (hit_times[entry][n] < first)
            earlier++;
          else if (hit_times[entry][n] <= last)
            during++;
        end
        if (value[b] && earlier == 0 && during == 0 && !hit_maybe[entry])
          problem = $sformatf("%s entry 0x%04h reported with no new hit;", problem, entry);
        if (!value[b] && earlier != 0)
          problem = $sformatf("%s entry 0x%04h hit %0d times but not reported;", problem, entry, earlier);
        while (hit_times[entry].size() != 0 && hit_times[entry][0] < first)
          void'(hit_times[entry].pop_front());
        if (value[b]) begin
          hit_maybe[entry] = during != 0;
          while (hit_times[entry].size() != 0 && hit_times[entry][0] <= last)
            void'(hit_times[entry].pop_front());
        end else begin
          hit_maybe[entry] = 1'b0;
        end
      end
      return problem;
    endfunction

  endclass

  // ==========================================================================
  // Key construction by linearity
  // ==========================================================================

  // Finds key vectors within a mask whose hash on a chosen set of output rows
  // is each unit vector, and vectors that leave all of those rows unchanged.
  class hash_solver;

    mfc_model model;
    key_t     mask;
    int       row_group [$];
    int       row_index [$];
    key_t     basis [MAX_ROWS];
    key_t     kernel [$];
    bit       complete;

    function new(mfc_model model, key_t mask);
      this.model = model;
      this.mask  = mask;
    endfunction

    function void add_rows(int group, int first, int count);
      for (int j = first; j < first + count; j++) begin
        row_group.push_back(group);
        row_index.push_back(j);
      end
    endfunction

    function bit [MAX_ROWS-1:0] image(key_t value);
      bit [MAX_ROWS-1:0] result;
      result = '0;
      foreach (row_group[k])
        result[k] = model.parity(value, row_group[k], row_index[k]);
      return result;
    endfunction

    function void eliminate();
      bit [MAX_ROWS-1:0] pivot_image [MAX_ROWS];
      bit                have [MAX_ROWS];
      bit [MAX_ROWS-1:0] column;
      key_t              vector;
      int                rows;
      int                pivot;

      rows = row_group.size();
      for (int k = 0; k < MAX_ROWS; k++) begin
        have[k]  = 1'b0;
        basis[k] = '0;
      end
      kernel.delete();

      // Forward elimination over the key bits within the mask
      for (int i = 0; i < KEY_BITS; i++) begin
        if (!mask[i])
          continue;
        vector    = '0;
        vector[i] = 1'b1;
        column    = image(vector);
        for (int k = 0; k < rows; k++)
          if (column[k] && have[k]) begin
            column ^= pivot_image[k];
            vector ^= basis[k];
          end
        if (column == '0) begin
          kernel.push_back(vector);
          continue;
        end
        pivot = 0;
        while (!column[pivot])
          pivot++;
        pivot_image[pivot] = column;
        basis[pivot]       = vector;
        have[pivot]        = 1'b1;
      end

      // Back substitution to unit images
      complete = 1'b1;
      for (int k = rows - 1; k >= 0; k--) begin
        if (!have[k]) begin
          complete = 1'b0;
          continue;
        end
        for (int j = k + 1; j < rows; j++)
          if (pivot_image[k][j] && have[j]) begin
            pivot_image[k] ^= pivot_image[j];
            basis[k]       ^= basis[j];
          end
      end
    endfunction

    // Changes value within the mask so that the chosen rows read target
    function key_t steer(key_t value, bit [MAX_ROWS-1:0] target);
      bit [MAX_ROWS-1:0] change;
      change = image(value & mask) ^ target;
      foreach (row_group[k])
        if (change[k])
          value ^= basis[k];
      return value;
    endfunction

  endclass

endpackage
