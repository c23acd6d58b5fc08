// Reference model of the decoder and the bench's stream and library bookkeeping

package cbd_model_pkg;

  // revision, from the macro that also sets the design's default
`ifdef CBD_OUTLIERS
  localparam bit OUTLIERS = (`CBD_OUTLIERS) != 0;
`else
  localparam bit OUTLIERS = 1'b0;
`endif

  // lane count, from the macro that also sets the design's LANES
`ifdef CBD_LANES
  localparam int LANES = `CBD_LANES;
`else
  localparam int LANES = 2;
`endif

  // weight port
  localparam int BEAT_WEIGHTS = 8 * LANES;
  localparam int BEAT_BITS = 16 * BEAT_WEIGHTS;
  localparam int BLOCK_BEATS = 64 / BEAT_WEIGHTS;
  localparam int CODE_BEAT_ISSUES = BLOCK_BEATS / 2;
  typedef bit [BEAT_BITS-1:0] weight_beat_t;

  // stream format
  localparam bit [7:0] HEADER_TAG = 8'hC5;
  localparam bit [63:0] RESERVED_BITS = 64'hF800_0000_C000_0000;
  localparam int RESERVED_COUNT = $countones(RESERVED_BITS);
  localparam bit [15:0] QUIET_NAN = 16'h7FC0;
  localparam int OUTLIER_SLOTS = 4;

  // register ring
  localparam bit [1:0] COMMAND_NONE = 2'd0;
  localparam bit [1:0] COMMAND_READ = 2'd1;
  localparam bit [1:0] COMMAND_WRITE = 2'd2;
  localparam bit [1:0] COMMAND_RESPONSE = 2'd3;

  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h01;
  localparam bit [7:0] ADDRESS_STATUS = 8'h02;
  localparam bit [7:0] ADDRESS_OUT_BEATS = 8'h03;
  localparam bit [7:0] ADDRESS_OUT_STALLS = 8'h04;
  localparam bit [7:0] ADDRESS_MISS_STALLS = 8'h05;
  localparam bit [7:0] ADDRESS_COPIES = 8'h06;

  localparam bit [31:0] ID_VALUE = !OUTLIERS ? 32'h4342_4401 : LANES == 1 ? 32'h4342_4413 : 32'h4342_4403;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam bit [31:0] STATUS_DEFINED_BITS = 32'h0000_3771;

  // Decoded weights, examples table
  typedef struct packed {
    bit [15:0] a;
    bit [15:0] b;
    bit [15:0] scale;
    bit [15:0] result;
  } arith_case_t;

  localparam int EXAMPLE_COUNT = 10;
  localparam arith_case_t EXAMPLES[EXAMPLE_COUNT] = '{
    '{16'h3F81, 16'h3B7F, 16'h3F80, 16'h3F81},
    '{16'h7F7F, 16'h7F7F, 16'h3F00, 16'h7F7F},
    '{16'h3F80, 16'hBF80, 16'h3F80, 16'h0000},
    '{16'h8000, 16'h8000, 16'h3F80, 16'h8000},
    '{16'h0001, 16'h3F80, 16'h3F80, 16'h3F80},
    '{16'h7F80, 16'h3F80, 16'h0000, 16'h7FC0},
    '{16'h7F80, 16'hFF80, 16'h3F80, 16'h7FC0},
    '{16'h7F80, 16'h3F80, 16'hBF80, 16'hFF80},
    '{16'h7F7F, 16'h7F7F, 16'h4000, 16'h7F80},
    '{16'h0080, 16'h0000, 16'h3F00, 16'h0000}
  };

  // Decode arithmetic

  // Products are at most 16 bits and their exponents differ by at most 506.
  localparam int SUM_WIDTH = 528;
  typedef bit [SUM_WIDTH-1:0] wide_t;

  function automatic bit is_nan(bit [15:0] value);
    return value[14:7] == 8'hFF && value[6:0] != 7'd0;
  endfunction

  function automatic bit is_infinity(bit [15:0] value);
    return value[14:7] == 8'hFF && value[6:0] == 7'd0;
  endfunction

  // subnormals count as zero of their sign
  function automatic bit is_zero(bit [15:0] value);
    return value[14:7] == 8'h00;
  endfunction

  function automatic bit [15:0] decode_value(bit [15:0] a, bit [15:0] b, bit [15:0] scale);
    bit sign_a;
    bit sign_b;
    bit sign;
    bit zero_a;
    bit zero_b;
    bit infinite_a;
    bit infinite_b;
    bit [15:0] significand_a;
    bit [15:0] significand_b;
    int exponent_a;
    int exponent_b;
    int base;
    int top;
    int msb;
    int drop;
    int kept;
    int biased;
    wide_t term_a;
    wide_t term_b;
    wide_t sum;
    wide_t rest;
    wide_t half;

    // invalid operations
    if (is_nan(a) || is_nan(b) || is_nan(scale))
      return QUIET_NAN;
    if (is_zero(scale) && (is_infinity(a) || is_infinity(b)))
      return QUIET_NAN;
    if (is_infinity(scale) && (is_zero(a) || is_zero(b)))
      return QUIET_NAN;

    sign_a = scale[15] ^ a[15];
    sign_b = scale[15] ^ b[15];

    // infinite products
    infinite_a = is_infinity(scale) || is_infinity(a);
    infinite_b = is_infinity(scale) || is_infinity(b);
    if (infinite_a && infinite_b && sign_a != sign_b)
      return QUIET_NAN;
    if (infinite_a)
      return {sign_a, 15'h7F80};
    if (infinite_b)
      return {sign_b, 15'h7F80};

    // zero products
    zero_a = is_zero(scale) || is_zero(a);
    zero_b = is_zero(scale) || is_zero(b);
    if (zero_a && zero_b)
      return {sign_a & sign_b, 15'h0000};

    // exact products, each worth significand * 2^(exponent - 268)
    significand_a = zero_a ? 16'd0 : {8'd1, scale[6:0]} * {8'd1, a[6:0]};
    significand_b = zero_b ? 16'd0 : {8'd1, scale[6:0]} * {8'd1, b[6:0]};
    exponent_a = int'(scale[14:7]) + int'(a[14:7]);
    exponent_b = int'(scale[14:7]) + int'(b[14:7]);
    if (zero_a)
      base = exponent_b;
    else if (zero_b)
      base = exponent_a;
    else
      base = exponent_a < exponent_b ? exponent_a : exponent_b;
    term_a = zero_a ? '0 : wide_t'(significand_a) << (exponent_a - base);
    term_b = zero_b ? '0 : wide_t'(significand_b) << (exponent_b - base);

    // exact sum
    if (sign_a == sign_b) begin
      sum = term_a + term_b;
      sign = sign_a;
    end else if (term_a > term_b) begin
      sum = term_a - term_b;
      sign = sign_a;
    end else if (term_b > term_a) begin
      sum = term_b - term_a;
      sign = sign_b;
    end else begin
      return 16'h0000;
    end

    // leading one
    top = (exponent_a > exponent_b ? exponent_a : exponent_b) - base + 16;
    if (top > SUM_WIDTH - 1)
      top = SUM_WIDTH - 1;
    msb = top;
    while (msb > 0 && !sum[msb])
      msb--;

    // one rounding to 8 significant bits, nearest even
    if (msb > 7) begin
      drop = msb - 7;
      kept = int'(sum >> drop);
      rest = sum & ((wide_t'(1) << drop) - wide_t'(1));
      half = wide_t'(1) << (drop - 1);
      if (rest > half || (rest == half && kept[0]))
        kept++;
      if (kept == 256) begin
        kept = 128;
        msb++;
      end
    end else begin
      kept = int'(sum << (7 - msb));
    end

    // range limits with an unbounded exponent
    biased = msb + base - 268 + 127;
    if (biased >= 255)
      return {sign, 15'h7F80};
    if (biased <= 0)
      return {sign, 15'h0000};
    return {sign, biased[7:0], kept[6:0]};
  endfunction

  // value i of a codebook vector is bits [16i+15:16i]
  function automatic bit [127:0] decode_vector(bit [127:0] vector0, bit [127:0] vector1, bit [15:0] scale);
    bit [127:0] result;
    for (int i = 0; i < 8; i++)
      result[16*i +: 16] = decode_value(vector0[16*i +: 16], vector1[16*i +: 16], scale);
    return result;
  endfunction

  // Stream beats

  function automatic bit [63:0] make_header(bit [15:0] scale, bit group_start, bit [1:0] page,
                                            bit [1:0] next_page, bit next_valid,
                                            bit [7:0] tag = HEADER_TAG, bit [63:30] upper = '0);
    bit [63:0] header;
    header = '0;
    header[63:30] = upper;
    header[29] = next_valid;
    header[28:27] = next_page;
    header[26:25] = page;
    header[24] = group_start;
    header[23:8] = scale;
    header[7:0] = tag;
    return header;
  endfunction

  // outlier count in [34:32], position of slot s in [6s+40:6s+35]
  function automatic bit [63:0] set_outliers(bit [63:0] header, bit [2:0] count, bit [23:0] positions);
    header[34:32] = count;
    header[58:35] = positions;
    return header;
  endfunction

  // header bit of reserved bit n, counted from bit 0
  function automatic int reserved_position(int n);
    for (int position = 0; position < 64; position++)
      if (RESERVED_BITS[position]) begin
        if (n == 0)
          return position;
        n--;
      end
    return -1;
  endfunction

  function automatic bit [5:0] slot_position(bit [23:0] positions, int slot);
    return positions[6*slot +: 6];
  endfunction

  // Pseudo-random numbers

  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class bench_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h5DEE_CE66_D1CE_4E5B;
      if (state == 0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [63:0] bits64();
      return {next(), next()};
    endfunction

    function bit [255:0] bits256();
      return {bits64(), bits64(), bits64(), bits64()};
    endfunction

    // mostly moderate normals, sometimes far apart or special
    function bit [15:0] bf16();
      int kind;
      kind = range(0, 99);
      if (kind < 70)
        return {next() % 2 == 1, 8'(range(112, 142)), 7'(next())};
      if (kind < 88)
        return {next() % 2 == 1, 8'(range(1, 254)), 7'(next())};
      case (range(0, 5))
        0: return {next() % 2 == 1, 15'h0000};
        1: return {next() % 2 == 1, 8'h00, 7'(range(1, 127))};
        2: return {next() % 2 == 1, 15'h7F80};
        3: return {next() % 2 == 1, 8'hFF, 7'(range(1, 127))};
        4: return {next() % 2 == 1, 15'h7F7F};
        default: return {next() % 2 == 1, 15'h0080};
      endcase
    endfunction

    // scales near one keep most results finite
    function bit [15:0] scale();
      if (chance(90))
        return {next() % 2 == 1, 8'(range(118, 136)), 7'(next())};
      return bf16();
    endfunction
  endclass

  // Page library with the history of every row

  typedef struct {
    int index;
    bit [255:0] data;
    bit uncertain;
  } row_entry_t;

  // Version v of the library holds the fills numbered below v, in order of transfer.
  class page_library;
    row_entry_t history[4][256][$];
    int fill_page[$];
    int accepted;
    int confirmed;

    function new();
      accepted = 0;
      confirmed = 0;
    endfunction

    function int accept(bit [1:0] page, bit [7:0] row, bit [255:0] data);
      row_entry_t entry;
      entry.index = accepted;
      entry.data = data;
      entry.uncertain = 1'b0;
      history[page][row].push_back(entry);
      fill_page.push_back(int'(page));
      accepted++;
      return accepted - 1;
    endfunction

    function void confirm();
      confirmed = accepted;
    endfunction

    // A fill accepted and not yet written may be lost in a core reset.
    function void lose_unconfirmed();
      for (int page = 0; page < 4; page++)
        for (int row = 0; row < 256; row++)
          for (int i = 0; i < history[page][row].size(); i++)
            if (history[page][row][i].index >= confirmed)
              history[page][row][i].uncertain = 1'b1;
      confirmed = accepted;
    endfunction

    function bit row_at(int page, int row, int version, output bit [255:0] data);
      data = '0;
      for (int i = history[page][row].size() - 1; i >= 0; i--)
        if (history[page][row][i].index < version) begin
          if (history[page][row][i].uncertain)
            return 1'b0;
          data = history[page][row][i].data;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // versions in [low, accepted] that differ for one page
    function void versions(int page, int low, ref int list[$]);
      list.delete();
      list.push_back(low);
      for (int index = low; index < accepted; index++)
        if (fill_page[index] == page)
          list.push_back(index + 1);
    endfunction
  endclass

  // Groups and blocks as the stream defines them

  class group_record;
    int serial;
    int ordinal;
    int first_block;
    bit [1:0] page;
    bit [1:0] next_page;
    bit next_valid;
    int min_version;
    int candidates[$];
    bit started;
  endclass

  class block_record;
    group_record group;
    int serial;
    bit [15:0] scale;
    bit [7:0] index0[8];
    bit [7:0] index1[8];
    int code_beats;
    bit last;
    longint accept_cycle[2];
    int outlier_count;
    bit [23:0] positions;
    bit [63:0] outliers;
    bit outlier_taken;

    // slot that gives weight p of the block, or -1; the highest used slot wins
    function int replacing_slot(int weight);
      int found;
      found = -1;
      for (int slot = 0; slot < outlier_count; slot++)
        if (int'(slot_position(positions, slot)) == weight)
          found = slot;
      return found;
    endfunction

    // beat k carries vectors LANES * k + lane, lane 0 in the low 128 bits
    function bit expected_beat(page_library pages, int beat, int version, output weight_beat_t data);
      bit [255:0] row0;
      bit [255:0] row1;
      data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        int vector;
        vector = LANES * beat + lane;
        if (!pages.row_at(int'(group.page), int'(index0[vector]), version, row0))
          return 1'b0;
        if (!pages.row_at(int'(group.page), int'(index1[vector]), version, row1))
          return 1'b0;
        data[128*lane +: 128] = decode_vector(row0[127:0], row1[255:128], scale);
      end

      // outliers replace the rounded values
      for (int weight = 0; weight < BEAT_WEIGHTS; weight++) begin
        int slot;
        slot = replacing_slot(BEAT_WEIGHTS * beat + weight);
        if (slot >= 0)
          data[16*weight +: 16] = outliers[16*slot +: 16];
      end
      return 1'b1;
    endfunction
  endclass

  typedef enum {EXPECT_HEADER, EXPECT_OUTLIER, EXPECT_CODE_A, EXPECT_CODE_B, DISCARD} parse_state_e;

  function automatic bit is_special(bit [15:0] value);
    return value[14:7] == 8'hFF || value[14:7] == 8'h00;
  endfunction

  class stream_parser;
    parse_state_e state;
    bit group_open;
    group_record group;
    block_record block;
    int group_serial;
    int group_ordinal;
    int block_serial;
    int malformed_count;
    int discarded_beats;

    // what the outlier stimulus reached
    int count_seen[8];
    bit position_seen[OUTLIER_SLOTS][64];
    int repeated_blocks;
    int special_values;
    int payload_nans;
    int ignored_tlast;

    function new();
      group_serial = 0;
      block_serial = 0;
      malformed_count = 0;
      discarded_beats = 0;
      foreach (count_seen[i])
        count_seen[i] = 0;
      foreach (position_seen[slot, position])
        position_seen[slot][position] = 1'b0;
      repeated_blocks = 0;
      special_values = 0;
      payload_nans = 0;
      ignored_tlast = 0;
      reset();
    endfunction

    function int positions_missing();
      int missing;
      missing = 0;
      foreach (position_seen[slot, position])
        if (!position_seen[slot][position])
          missing++;
      return missing;
    endfunction

    function void tally_outliers(block_record opened);
      bit repeated;
      repeated = 1'b0;
      for (int slot = 0; slot < opened.outlier_count; slot++) begin
        bit [15:0] value;
        value = opened.outliers[16*slot +: 16];
        position_seen[slot][slot_position(opened.positions, slot)] = 1'b1;
        for (int other = 0; other < slot; other++)
          if (slot_position(opened.positions, other) == slot_position(opened.positions, slot))
            repeated = 1'b1;
        if (is_special(value))
          special_values++;
        if (is_nan(value) && value[14:0] != QUIET_NAN[14:0])
          payload_nans++;
      end
      if (repeated)
        repeated_blocks++;
    endfunction

    function void reset();
      state = EXPECT_HEADER;
      group_open = 1'b0;
      group = null;
      block = null;
      group_ordinal = 0;
    endfunction

    // returns the block that a valid header opens, or null
    function block_record push(bit [63:0] data, bit last, longint cycle, int version);
      block_record opened;
      opened = null;
      case (state)
        EXPECT_HEADER: begin
          if (data[7:0] != HEADER_TAG || (!data[24] && !group_open) ||
              (OUTLIERS && (data[34:32] > 3'd4 || (data & RESERVED_BITS) != 0))) begin
            group_open = 1'b0;
            malformed_count++;
            discarded_beats++;
            state = DISCARD;
          end else begin
            if (data[24]) begin
              group = new();
              group.serial = group_serial++;
              group.ordinal = group_ordinal++;
              group.page = data[26:25];
              group.next_page = data[28:27];
              group.next_valid = data[29];
              group.min_version = version;
              group.started = 1'b0;
              group_open = 1'b1;
            end
            block = new();
            block.group = group;
            block.serial = block_serial++;
            if (data[24])
              group.first_block = block.serial;
            block.scale = data[23:8];
            block.code_beats = 0;
            block.last = 1'b0;
            block.outlier_count = OUTLIERS ? int'(data[34:32]) : 0;
            block.positions = data[58:35];
            block.outliers = '0;
            block.outlier_taken = 1'b0;
            count_seen[block.outlier_count]++;
            opened = block;
            state = block.outlier_count > 0 ? EXPECT_OUTLIER : EXPECT_CODE_A;
          end
        end
        EXPECT_OUTLIER: begin
          block.outliers = data;
          block.outlier_taken = 1'b1;
          tally_outliers(block);
          if (last)
            ignored_tlast++;
          state = EXPECT_CODE_A;
        end
        EXPECT_CODE_A, EXPECT_CODE_B: begin
          int first;
          first = state == EXPECT_CODE_A ? 0 : 4;
          for (int j = 0; j < 4; j++) begin
            block.index0[first + j] = data[16*j +: 8];
            block.index1[first + j] = data[16*j + 8 +: 8];
          end
          block.accept_cycle[block.code_beats] = cycle;
          block.code_beats++;
          if (state == EXPECT_CODE_A) begin
            state = EXPECT_CODE_B;
          end else begin
            block.last = last;
            if (last)
              group_open = 1'b0;
            state = EXPECT_HEADER;
          end
        end
        default: begin
          discarded_beats++;
          if (last)
            state = EXPECT_HEADER;
        end
      endcase
      return opened;
    endfunction
  endclass

  // Ring flits that a test waits on

  class ring_request;
    bit [47:0] flit;
    bit done;
    bit dropped;
    bit [47:0] response;

    function new(bit [47:0] value);
      flit = value;
      done = 1'b0;
      dropped = 1'b0;
      response = '0;
    endfunction
  endclass

  function automatic bit [47:0] make_flit(bit [1:0] command, bit [5:0] hops, bit [7:0] address, bit [31:0] data);
    return {command, hops, address, data};
  endfunction

  // Gather half tags, as the page sequencing rules give them

  class sequencer_model;
    bit [1:0] tag_page[2];
    bit tag_valid[2];
    int active;
    int copies;
    int misses;

    function new();
      reset();
    endfunction

    function void reset();
      tag_valid[0] = 1'b0;
      tag_valid[1] = 1'b0;
      tag_page[0] = 2'd0;
      tag_page[1] = 2'd0;
      active = 0;
      copies = 0;
      misses = 0;
    endfunction

    function int holder(bit [1:0] page);
      for (int half = 0; half < 2; half++)
        if (tag_valid[half] && tag_page[half] == page)
          return half;
      return -1;
    endfunction

    function void group_start(bit [1:0] page, bit [1:0] next_page, bit next_valid);
      int half;
      half = holder(page);
      if (half < 0) begin
        half = 1 - active;
        tag_page[half] = page;
        tag_valid[half] = 1'b1;
        copies++;
        misses++;
      end
      active = half;
      if (next_valid && next_page != page && holder(next_page) < 0) begin
        tag_page[1 - active] = next_page;
        tag_valid[1 - active] = 1'b1;
        copies++;
      end
    endfunction

    function void fill(bit [1:0] page);
      for (int half = 0; half < 2; half++)
        if (tag_page[half] == page)
          tag_valid[half] = 1'b0;
    endfunction

    // halves compared as a set, since either half may take the first copy
    function bit status_matches(bit [31:0] status);
      bit valid0;
      bit valid1;
      bit [1:0] page0;
      bit [1:0] page1;
      valid0 = status[4];
      page0 = status[6:5];
      valid1 = status[8];
      page1 = status[10:9];
      if (int'(valid0) + int'(valid1) != int'(tag_valid[0]) + int'(tag_valid[1]))
        return 1'b0;
      if (valid0 && holder(page0) < 0)
        return 1'b0;
      if (valid1 && holder(page1) < 0)
        return 1'b0;
      if (valid0 && valid1 && page0 == page1)
        return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // Page copies with stale copies and their repeats, from edges seen at the ports
  //
  // The bench calls this model at the edge where a group's first header leaves the input FIFO, where a fill is
  // taken and written, and where a group's first pair issues. A copy that a fill makes stale is repeated only for
  // the group that waits for it. Where the edges cannot tell whether a fill met a copy, the count is given up
  // until the next core reset.

  localparam int COPY_CYCLES = 256;
  localparam int COPY_SLOTS = 4;

  typedef struct {
    int serial;
    bit [1:0] page;
    bit half;
    bit stale;
  } page_copy_t;

  class copy_queue_model;
    page_copy_t queue[$];
    bit tag_valid[2];
    bit [1:0] tag_page[2];
    int copies;
    bit known;
    int serial;

    // newest group
    bit group_half;
    bit [1:0] group_page;
    bit group_waiting;
    bit repeat_owed;
    int awaited;
    longint fill_edge;

    // fill holding register
    bit fill_held;
    bit [1:0] fill_page;
    int fills;
    int owed_fill;

    function new();
      reset();
    endfunction

    function void reset();
      queue.delete();
      for (int half = 0; half < 2; half++) begin
        tag_valid[half] = 1'b0;
        tag_page[half] = 2'd0;
      end
      copies = 0;
      known = 1'b1;
      serial = 0;
      group_half = 1'b1;
      group_page = 2'd0;
      group_waiting = 1'b0;
      repeat_owed = 1'b0;
      awaited = -1;
      fill_edge = -1;
      fill_held = 1'b0;
      fill_page = 2'd0;
      fills = 0;
      owed_fill = -1;
    endfunction

    // Whether a half holds a page once the copies queued for it are done. A held fill makes the queued copies of
    // its page stale from the edge that transfers it, one edge before fill_meets marks them.
    function bit holds(bit half, bit [1:0] page);
      for (int index = queue.size() - 1; index >= 0; index--)
        if (queue[index].half == half)
          return !queue[index].stale && !(fill_held && fill_page == queue[index].page) && queue[index].page == page;
      return tag_valid[half] && tag_page[half] == page;
    endfunction

    function void add(bit [1:0] page, bit half, bit stale);
      page_copy_t item;
      item.serial = serial;
      item.page = page;
      item.half = half;
      item.stale = stale;
      serial++;
      queue.push_back(item);
      copies++;
    endfunction

    function void group_start(bit [1:0] page, bit [1:0] next_page, bit next_valid);
      bit previous;
      bit half;
      bit miss;
      bit ahead;

      // the next header leaves the FIFO only once the newest group has issued
      if (group_waiting)
        known = 1'b0;

      // half and copies by the page sequencing rules
      previous = group_half;
      miss = 1'b0;
      if (holds(previous, page)) begin
        half = previous;
      end else if (holds(!previous, page)) begin
        half = !previous;
      end else begin
        half = !previous;
        miss = 1'b1;
      end
      ahead = next_valid && next_page != page && !holds(!half, next_page);

      // The queue list keeps copies that may have finished, so it is never shorter than the design's queue. A
      // copy that might not fit could be dropped or delayed.
      if (queue.size() + int'(miss) + int'(ahead) > COPY_SLOTS)
        known = 1'b0;

      group_half = half;
      group_page = page;
      repeat_owed = 1'b0;
      fill_edge = -1;
      awaited = -1;
      if (miss) begin
        add(page, half, fill_held && fill_page == page);
        awaited = queue[$].serial;
        repeat_owed = queue[$].stale;
      end else begin
        for (int index = queue.size() - 1; index >= 0 && awaited < 0; index--)
          if (queue[index].half == half)
            awaited = queue[index].serial;
      end
      if (ahead)
        add(next_page, !half, fill_held && fill_page == next_page);

      // a miss copy that a held fill made stale from the start is repeated once the fill is written
      if (repeat_owed) begin
        add(page, half, 1'b0);
        awaited = queue[$].serial;
        owed_fill = fills;
      end
      group_waiting = awaited >= 0;
    endfunction

    function void fill_taken(bit [1:0] page);
      fill_held = 1'b1;
      fill_page = page;
      fills++;
    endfunction

    function void fill_written();
      fill_held = 1'b0;
    endfunction

    // A fill marks the copies of its page and the half tagged with it from the edge after its transfer. A copy
    // queued at that edge is stale from the start instead (see group_start).
    function void fill_meets(bit [1:0] page, longint taken);
      foreach (queue[index])
        if (queue[index].page == page)
          queue[index].stale = 1'b1;
      for (int half = 0; half < 2; half++)
        if (tag_page[half] == page)
          tag_valid[half] = 1'b0;

      // One fill of the page a group waits for is settled when the group issues, a second one is not. A header at
      // the edge right after the transfer already owes its repeat to this fill.
      if (group_waiting && group_page == page && !(repeat_owed && owed_fill == fills)) begin
        if (repeat_owed || fill_edge >= 0)
          known = 1'b0;
        fill_edge = taken;
      end
    endfunction

    // The group's copy was stale if the fill came before it ended. The repeat then takes a whole copy after the
    // fill, while an earlier end lets the first pair issue within a copy's time of the fill. A group that issued
    // later without waiting may have been ready before the fill, so that case is left open.
    function void group_issued(longint issued, bit waited);
      if (!group_waiting)
        return;
      if (fill_edge >= 0 && issued - fill_edge >= COPY_CYCLES) begin
        if (waited) begin
          add(group_page, group_half, 1'b0);
          awaited = queue[$].serial;
        end else begin
          known = 1'b0;
        end
      end

      // copies end in queue order
      while (queue.size() > 0 && queue[0].serial <= awaited) begin
        tag_page[queue[0].half] = queue[0].page;
        tag_valid[queue[0].half] = !queue[0].stale;
        void'(queue.pop_front());
      end
      group_waiting = 1'b0;
      repeat_owed = 1'b0;
      fill_edge = -1;
    endfunction
  endclass

endpackage
