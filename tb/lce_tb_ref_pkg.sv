// ------------------------------------------------------------------
// lce_tb_ref_pkg.sv   reference model of line and metadata formats
// ------------------------------------------------------------------
`timescale 1ns/1ps
package lce_tb_ref_pkg;

  typedef logic [1023:0] line_t;
  typedef logic [255:0]  sector_t;
  typedef logic [127:0]  bytes_t;

  // ---------------------------------------------------------------
  // state codes
  // ---------------------------------------------------------------
  localparam logic [3:0] CODE_RAW    = 4'd0;
  localparam logic [3:0] CODE_ZERO   = 4'd1;
  localparam logic [3:0] CODE_REPEAT = 4'd2;
  localparam logic [3:0] CODE_BD8    = 4'd3;
  localparam logic [3:0] CODE_BD16   = 4'd4;

  // ---------------------------------------------------------------
  // control register map
  // ---------------------------------------------------------------
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h04;
  localparam logic [7:0] REG_STATUS        = 8'h08;
  localparam logic [7:0] REG_META_LO       = 8'h0C;
  localparam logic [7:0] REG_META_HI       = 8'h10;
  localparam logic [7:0] REG_CORE_META_LO  = 8'h14;
  localparam logic [7:0] REG_CORE_META_HI  = 8'h18;
  localparam logic [7:0] REG_CNT_STORE     = 8'h20;
  localparam logic [7:0] REG_CNT_PARTIAL   = 8'h24;
  localparam logic [7:0] REG_CNT_READ      = 8'h28;
  localparam logic [7:0] REG_CNT_ZERO_READ = 8'h2C;
  localparam logic [7:0] REG_CNT_HIT       = 8'h30;
  localparam logic [7:0] REG_CNT_MISS      = 8'h34;
  localparam logic [7:0] REG_CNT_WB        = 8'h38;
  localparam logic [7:0] REG_CNT_PREFETCH  = 8'h3C;
  localparam logic [7:0] REG_CNT_SECT_WR   = 8'h40;
  localparam logic [7:0] REG_CNT_SECT_RD   = 8'h44;

  localparam logic [31:0] ID_VALUE   = 32'h4C434501;
  localparam int          CTRL_DRAIN = 0;
  localparam int          CTRL_FLUSH = 1;
  localparam int          CTRL_LOAD  = 2;
  localparam int          ST_IDLE    = 0;
  localparam int          ST_FLUSHED = 1;
  localparam int          ST_LOADED  = 2;
  localparam int          ST_SWEEP   = 3;
  localparam int          ST_BIST    = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // counter registers in address order
  localparam int COUNTERS = 10;

  // ---------------------------------------------------------------
  // test access port
  // ---------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE    = 32'h01CE0001;
  localparam int          MACROS          = 11;
  localparam logic [10:0] ALL_MACROS      = 11'h7FF;

  typedef enum int {GEN_ZERO, GEN_REPEAT, GEN_BD8, GEN_BD16, GEN_RAW, GEN_EDGE} gen_kind_t;

  // Model functions live in a class so that each is compiled once
  // instead of at every call.
  class ref_model;

    // ---------------------------------------------------------------
    // encodings
    // ---------------------------------------------------------------
    static function int code_sectors(logic [3:0] code);
      case (code)
        CODE_ZERO:   return 0;
        CODE_REPEAT: return 1;
        CODE_BD8:    return 2;
        CODE_BD16:   return 3;
        default:     return 4;
      endcase
    endfunction

    static function logic [31:0] word_of(line_t value, int i);
      return value[32*i +: 32];
    endfunction

    // Enabled encoding with the fewest sectors; uncompressed is always allowed.
    static function logic [3:0] choose_code(line_t value, logic [3:0] enable);
      logic [31:0] base;
      logic [31:0] delta;
      bit all_zero;
      bit repeated;
      bit fit8;
      bit fit16;
      base = value[31:0];
      all_zero = (value == '0);
      repeated = 1'b1;
      fit8 = 1'b1;
      fit16 = 1'b1;
      for (int i = 1; i < 32; i++) begin
        delta = value[32*i +: 32] - base;
        if (delta != 32'd0)
          repeated = 1'b0;
        if (!(delta <= 32'd127 || delta >= 32'hFFFF_FF80))
          fit8 = 1'b0;
        if (!(delta <= 32'd32767 || delta >= 32'hFFFF_8000))
          fit16 = 1'b0;
      end
      if (enable[0] && all_zero)
        return CODE_ZERO;
      if (enable[1] && repeated)
        return CODE_REPEAT;
      if (enable[2] && fit8)
        return CODE_BD8;
      if (enable[3] && fit16)
        return CODE_BD16;
      return CODE_RAW;
    endfunction

    // Memory image of a line's home slot; sectors past the count are zero.
    static function line_t pack_line(line_t value, logic [3:0] code);
      line_t packed_line;
      logic [31:0] base;
      logic [31:0] delta;
      packed_line = '0;
      base = value[31:0];
      case (code)
        CODE_ZERO: ;
        CODE_REPEAT:
          packed_line[31:0] = base;
        CODE_BD8: begin
          packed_line[31:0] = base;
          for (int i = 1; i < 32; i++) begin
            delta = value[32*i +: 32] - base;
            packed_line[8*(3+i) +: 8] = delta[7:0];
          end
        end
        CODE_BD16: begin
          packed_line[31:0] = base;
          for (int i = 1; i < 32; i++) begin
            delta = value[32*i +: 32] - base;
            packed_line[8*(4+2*(i-1)) +: 16] = delta[15:0];
          end
        end
        default:
          packed_line = value;
      endcase
      return packed_line;
    endfunction

    // Line value from its home slot; bytes past the code's sectors are not read.
    static function line_t unpack_line(line_t slot, logic [3:0] code);
      line_t value;
      logic [31:0] base;
      base = slot[31:0];
      value = '0;
      case (code)
        CODE_ZERO: ;
        CODE_REPEAT:
          for (int i = 0; i < 32; i++)
            value[32*i +: 32] = base;
        CODE_BD8: begin
          value[31:0] = base;
          for (int i = 1; i < 32; i++)
            value[32*i +: 32] = base + {{24{slot[8*(3+i)+7]}}, slot[8*(3+i) +: 8]};
        end
        CODE_BD16: begin
          value[31:0] = base;
          for (int i = 1; i < 32; i++)
            value[32*i +: 32] = base + {{16{slot[8*(4+2*(i-1))+15]}}, slot[8*(4+2*(i-1)) +: 16]};
        end
        default:
          value = slot;
      endcase
      return value;
    endfunction

    // Byte merge of a store over the old line value.
    static function line_t merge_line(line_t old_value, line_t new_value, bytes_t mask);
      line_t merged;
      merged = old_value;
      for (int j = 0; j < 128; j++)
        if (mask[j])
          merged[8*j +: 8] = new_value[8*j +: 8];
      return merged;
    endfunction

    // ---------------------------------------------------------------
    // addresses
    // ---------------------------------------------------------------
    static function logic [28:0] region_of(logic [32:0] line);
      return line[32:4];
    endfunction

    static function logic [34:0] home_sector(logic [32:0] line);
      return {line, 2'b00};
    endfunction

    static function logic [34:0] meta_sector(logic [34:0] base, logic [28:0] region);
      return base + {8'd0, region[28:2]};
    endfunction

    static function logic [6:0] set_of(logic [28:0] region);
      return region[6:0];
    endfunction

    // ---------------------------------------------------------------
    // pseudo-random numbers (xorshift64*), seeded per run
    // ---------------------------------------------------------------
    // Processes that draw in the same time step draw from streams of
    // their own: the test sequence from stream 0, the slice model from 1,
    // the fabric model from 2, the register port model from 3, the
    // background traffic from 4 and the status poller from 5. The order in
    // which a simulator runs the processes that one clock edge wakes is not
    // defined, so with one shared stream the stimulus, and with it every
    // throughput figure, changed with the netlist that was simulated.
    // Stream 0 is seeded as the single stream was.
    localparam int RNG_STREAMS = 6;
    static longint unsigned rng_streams [RNG_STREAMS];
    static int rng_current = 0;

    static function void rng_seed(longint unsigned seed);
      for (int s = 0; s < RNG_STREAMS; s++) begin
        rng_streams[s] = seed ^ 64'h9E37_79B9_7F4A_7C15 ^ (64'(s) * 64'hD1B5_4A32_D192_ED03);
        if (rng_streams[s] == 0)
          rng_streams[s] = 64'h1;
      end
      for (int s = 0; s < RNG_STREAMS; s++) begin
        rng_current = s;
        for (int i = 0; i < 8; i++)
          void'(rand64());
      end
      rng_current = 0;
    endfunction

    // The draws of a process that runs without waiting between these two
    // calls come from stream s.
    static function void rng_select(int s);
      rng_current = s;
    endfunction

    static function longint unsigned rand64();
      longint unsigned x;
      x = rng_streams[rng_current];
      x ^= x >> 12;
      x ^= x << 25;
      x ^= x >> 27;
      rng_streams[rng_current] = x;
      return x * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function logic [31:0] rand32();
      longint unsigned x;
      x = rand64();
      return x[63:32];
    endfunction

    // uniform in lo..hi inclusive
    static function int rand_range(int lo, int hi);
      longint unsigned x;
      if (hi <= lo)
        return lo;
      x = rand64() >> 16;
      return lo + int'(x % longint'(hi - lo + 1));
    endfunction

    static function bit rand_pct(int percent);
      return rand_range(0, 99) < percent;
    endfunction

    static function longint unsigned rand64_on(int s);
      int keep;
      longint unsigned x;
      keep = rng_current;
      rng_current = s;
      x = rand64();
      rng_current = keep;
      return x;
    endfunction

    static function int rand_range_on(int s, int lo, int hi);
      int keep;
      int x;
      keep = rng_current;
      rng_current = s;
      x = rand_range(lo, hi);
      rng_current = keep;
      return x;
    endfunction

    static function line_t rand_line();
      line_t value;
      for (int i = 0; i < 16; i++)
        value[64*i +: 64] = rand64();
      return value;
    endfunction

    // Fixed background of untouched memory, a hash of the sector address.
    static function sector_t background(logic [34:0] sector);
      sector_t value;
      longint unsigned h;
      h = {29'd0, sector} * 64'hD6E8_FEB8_6659_FD93 + 64'h5851_F42D_4C95_7F2D;
      for (int i = 0; i < 4; i++) begin
        h ^= h >> 29;
        h *= 64'hBF58_476D_1CE4_E5B9;
        h ^= h >> 32;
        value[64*i +: 64] = h;
      end
      return value;
    endfunction

    // ---------------------------------------------------------------
    // line content generators by intended encoding
    // ---------------------------------------------------------------

    static function line_t gen_line(gen_kind_t kind);
      line_t value;
      logic [31:0] base;
      logic [31:0] delta;
      int edge_lane;
      value = '0;
      base = rand32();
      edge_lane = rand_range(1, 31);
      case (kind)
        GEN_ZERO: ;
        GEN_REPEAT:
          for (int i = 0; i < 32; i++)
            value[32*i +: 32] = (base == 0) ? 32'd7 : base;
        GEN_BD8: begin
          value[31:0] = base;
          for (int i = 1; i < 32; i++) begin
            delta = rand32();
            delta = {{24{delta[7]}}, delta[7:0]};
            // one lane sits on the range limit to exercise the boundary
            if (i == edge_lane)
              delta = rand_pct(50) ? 32'd127 : 32'hFFFF_FF80;
            value[32*i +: 32] = base + delta;
          end
        end
        GEN_BD16: begin
          value[31:0] = base;
          for (int i = 1; i < 32; i++) begin
            delta = rand32();
            delta = {{16{delta[15]}}, delta[15:0]};
            if (i == edge_lane)
              delta = rand_pct(50) ? 32'd32767 : 32'hFFFF_8000;
            value[32*i +: 32] = base + delta;
          end
          // one lane outside the 8-bit range so that base-delta 8 cannot fit
          value[32*((edge_lane % 31) + 1) +: 32] = base + (rand_pct(50) ? 32'd200 : 32'hFFFF_FF00);
        end
        GEN_RAW: begin
          value = rand_line();
          // keep one lane far from the base so that nothing else fits
          value[32*edge_lane +: 32] = base + 32'h0100_0000;
        end
        default:
          value = gen_edge_line();
      endcase
      return value;
    endfunction

    // Lines one step from an encoding's limit, where a wrong comparison
    // changes the choice.
    static function line_t gen_edge_line();
      line_t value;
      logic [31:0] base;
      int lane;
      int style;
      base = rand32();
      lane = rand_range(1, 31);
      style = rand_range(0, 8);
      value = '0;
      for (int i = 0; i < 32; i++)
        value[32*i +: 32] = base;
      case (style)
        // one bit set in a zero line
        0: begin
          value = '0;
          lane = rand_range(0, 1023);
          value[lane] = 1'b1;
        end
        // repeated value with one lane one step away
        1: value[32*lane +: 32] = base + (rand_pct(50) ? 32'd1 : 32'hFFFF_FFFF);
        // repeated value with one bit of one lane flipped
        2: value[32*lane +: 32] = base ^ (32'd1 << rand_range(0, 31));
        // one lane just outside the 8-bit range
        3: value[32*lane +: 32] = base + (rand_pct(50) ? 32'd128 : 32'hFFFF_FF7F);
        // one lane just outside the 16-bit range
        4: value[32*lane +: 32] = base + (rand_pct(50) ? 32'd32768 : 32'hFFFF_7FFF);
        // deltas that wrap around 2^32
        5: begin
          value[31:0] = 32'hFFFF_FFF0 + 32'(rand_range(0, 15));
          for (int i = 1; i < 32; i++)
            value[32*i +: 32] = value[31:0] + 32'(rand_range(0, 40));
        end
        // word 0 differs, the rest repeat
        6: value[31:0] = base ^ (32'd1 << rand_range(0, 31));
        // every lane on a range limit
        7: for (int i = 1; i < 32; i++)
             value[32*i +: 32] = base + (rand_pct(50) ? 32'd127 : 32'hFFFF_FF80);
        default: for (int i = 1; i < 32; i++)
             value[32*i +: 32] = base + (rand_pct(50) ? 32'd32767 : 32'hFFFF_8000);
      endcase
      return value;
    endfunction

    // Content mix of the workload: 25% zero, 20% repeated, 20% bd8, 15% bd16, 20% raw.
    static function gen_kind_t workload_kind();
      int r;
      r = rand_range(0, 99);
      if (r < 25)
        return GEN_ZERO;
      if (r < 45)
        return GEN_REPEAT;
      if (r < 65)
        return GEN_BD8;
      if (r < 80)
        return GEN_BD16;
      return GEN_RAW;
    endfunction

    static function gen_kind_t any_kind();
      return gen_kind_t'(rand_range(0, 5));
    endfunction

    // Random store mask with at least one byte missing.
    static function bytes_t partial_mask();
      bytes_t mask;
      int style;
      int pick;
      style = rand_range(0, 5);
      case (style)
        // Draws go one to a statement: the order in which a simulator
        // evaluates two calls in one expression is not defined.
        0: begin
          mask[127:64] = rand64();
          mask[63:0] = rand64();
        end
        1: mask = {64'd0, 64'hFFFF_FFFF_FFFF_FFFF};
        2: begin
          mask = '1;
          pick = rand_range(0, 127);
          mask[pick] = 1'b0;
        end
        3: begin
          mask = '0;
          pick = rand_range(0, 127);
          mask[pick] = 1'b1;
        end
        4: begin
          logic [31:0] r;
          r = rand32();
          mask = {32'd0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd0} ^ {4{r & 32'h0F0F_0000}};
        end
        default: begin
          longint unsigned a;
          longint unsigned b;
          a = rand64();
          b = rand64();
          mask[127:64] = a | b;
          a = rand64();
          b = rand64();
          mask[63:0] = a | b;
        end
      endcase
      if (mask == '1) begin
        pick = rand_range(0, 127);
        mask[pick] = 1'b0;
      end
      return mask;
    endfunction

  endclass

  // ---------------------------------------------------------------
  // package names of the model functions
  // ---------------------------------------------------------------
  function automatic int code_sectors(logic [3:0] code);
    return ref_model::code_sectors(code);
  endfunction

  function automatic logic [31:0] word_of(line_t value, int i);
    return ref_model::word_of(value, i);
  endfunction

  function automatic logic [3:0] choose_code(line_t value, logic [3:0] enable);
    return ref_model::choose_code(value, enable);
  endfunction

  function automatic line_t pack_line(line_t value, logic [3:0] code);
    return ref_model::pack_line(value, code);
  endfunction

  function automatic line_t unpack_line(line_t slot, logic [3:0] code);
    return ref_model::unpack_line(slot, code);
  endfunction

  function automatic line_t merge_line(line_t old_value, line_t new_value, bytes_t mask);
    return ref_model::merge_line(old_value, new_value, mask);
  endfunction

  function automatic logic [28:0] region_of(logic [32:0] line);
    return ref_model::region_of(line);
  endfunction

  function automatic logic [34:0] home_sector(logic [32:0] line);
    return ref_model::home_sector(line);
  endfunction

  function automatic logic [34:0] meta_sector(logic [34:0] base, logic [28:0] region);
    return ref_model::meta_sector(base, region);
  endfunction

  function automatic logic [6:0] set_of(logic [28:0] region);
    return ref_model::set_of(region);
  endfunction

  function automatic void rng_seed(longint unsigned seed);
    ref_model::rng_seed(seed);
  endfunction

  function automatic void rng_select(int s);
    ref_model::rng_select(s);
  endfunction

  function automatic longint unsigned rand64_on(int s);
    return ref_model::rand64_on(s);
  endfunction

  function automatic int rand_range_on(int s, int lo, int hi);
    return ref_model::rand_range_on(s, lo, hi);
  endfunction

  function automatic longint unsigned rand64();
    return ref_model::rand64();
  endfunction

  function automatic logic [31:0] rand32();
    return ref_model::rand32();
  endfunction

  function automatic int rand_range(int lo, int hi);
    return ref_model::rand_range(lo, hi);
  endfunction

  function automatic bit rand_pct(int percent);
    return ref_model::rand_pct(percent);
  endfunction

  function automatic line_t rand_line();
    return ref_model::rand_line();
  endfunction

  function automatic sector_t background(logic [34:0] sector);
    return ref_model::background(sector);
  endfunction

  function automatic line_t gen_line(gen_kind_t kind);
    return ref_model::gen_line(kind);
  endfunction

  function automatic line_t gen_edge_line();
    return ref_model::gen_edge_line();
  endfunction

  function automatic gen_kind_t workload_kind();
    return ref_model::workload_kind();
  endfunction

  function automatic gen_kind_t any_kind();
    return ref_model::any_kind();
  endfunction

  function automatic bytes_t partial_mask();
    return ref_model::partial_mask();
  endfunction

endpackage
