// Code unpacker
//
// The unpacker pops at most one beat per cycle from the input FIFO. Headers
// set the block scale and start groups, and a code beat goes into a one-beat
// code register together with its scale, half and page, from where its vector
// pairs issue one per cycle. A code beat that finds the code register empty
// issues its first pair in the cycle it is popped. The code stream's ready
// is scheduled from the pairs still waiting, so that a code beat is taken
// only when its first pair can issue at the next edge. In the final revision
// a header may announce an outlier beat, whose values travel with the
// block's scale and leave with each pair as four outlier slots.

module cbd_unpacker #(
  parameter int LANES = 2,
  parameter bit OUTLIERS = 1'b0,
  parameter int SLOT_WIDTH = 21
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // code stream, accept side
  input  logic                  code_accept,
  input  logic [7:0]            code_tag,
  input  logic                  code_group_start,
  input  logic                  code_tlast,
  input  logic                  decode_enable,
  output logic                  code_ready,
  input  logic [2:0]            code_outlier_count,
  output logic                  accept_header,

  // input FIFO
  input  logic                  fifo_valid,
  input  logic [63:0]           fifo_data,
  input  logic                  fifo_last,
  input  logic [2:0]            fifo_count,
  output logic                  fifo_pop,

  // page sequencer
  output logic                  group_start,
  output logic [1:0]            start_page,
  output logic [1:0]            start_next_page,
  output logic                  start_next_valid,
  output logic                  stream_open,
  input  logic                  group_half,
  input  logic [1:0]            group_page,
  input  logic                  group_ready,
  input  logic                  group_wait,
  input  logic [1:0]            group_slot,
  input  logic                  complete,
  input  logic                  complete_half,
  input  logic [1:0]            complete_page,
  input  logic [1:0]            complete_slot,
  input  logic                  held_repeat,
  input  logic [1:0]            repeat_slot,
  output logic                  held_valid,
  output logic                  held_half,
  output logic [1:0]            held_page,
  output logic                  held_ready,

  // credits
  input  logic                  credit_available,
  output logic                  issue_fire,

  // issue register
  output logic                  issue_valid,
  output logic                  issue_half,
  output logic [16*LANES-1:0]   issue_codes,
  output logic [15:0]           issue_scale,
  output logic                  issue_last,
  output logic [4*SLOT_WIDTH-1:0] issue_outliers,

  // events
  output logic                  format_error_event,
  output logic                  miss_stall_event
);

  localparam int ISSUES = 4 / LANES;
  localparam int COUNT_WIDTH = $clog2(ISSUES + 1);
  localparam int PAIR_WIDTH = $clog2(ISSUES);
  localparam int PENDING_WIDTH = COUNT_WIDTH + 3;

  typedef enum logic [1:0] {
    BEAT_HEADER,
    BEAT_A,
    BEAT_B,
    BEAT_OUTLIER
  } beat_t;

  typedef struct packed {
    logic    discard;
    logic    open;
    beat_t next_beat;
  } parse_t;

  localparam logic [7:0] HEADER_TAG = 8'hC5;
  localparam int MAX_OUTLIERS = 4;

  // Outlier slots, one pair's weights to a slot index
  localparam int INDEX_WIDTH = $clog2(8 * LANES);
  localparam int ISSUE_WIDTH = 6 - INDEX_WIDTH;

  // Header checks
  // Outlier counts and their beats exist only in the final revision, and the
  // base revision must keep its logic exactly, so every use is qualified by
  // the parameter.
  function automatic logic count_good(input logic [2:0] count);
    count_good = !OUTLIERS || count <= 3'(MAX_OUTLIERS);
  endfunction

  function automatic beat_t after_header(input logic [2:0] count);
    after_header = OUTLIERS && count != 3'd0 ? BEAT_OUTLIER : BEAT_A;
  endfunction

  // Stream position after one beat
  function automatic parse_t parse_next(input parse_t state, input logic [7:0] tag, input logic start, input logic last,
                                        input logic [2:0] count);
    parse_next = state;
    if (state.discard) begin
      if (last) begin
        parse_next.discard = 1'b0;
        parse_next.next_beat = BEAT_HEADER;
      end
    end else begin
      case (state.next_beat)
        BEAT_HEADER: begin
          if (tag == HEADER_TAG && (start || state.open) && count_good(count)) begin
            parse_next.open = 1'b1;
            parse_next.next_beat = after_header(count);
          end else begin
            parse_next.open = 1'b0;
            parse_next.discard = 1'b1;
          end
        end
        BEAT_A: begin
          parse_next.next_beat = BEAT_B;
        end
        default: begin
          if (OUTLIERS && state.next_beat == BEAT_OUTLIER) begin
            parse_next.next_beat = BEAT_A;
          end else begin
            parse_next.next_beat = BEAT_HEADER;
            if (last) begin
              parse_next.open = 1'b0;
            end
          end
        end
      endcase
    end
  endfunction

  function automatic logic is_code(input logic discard, input beat_t next_beat);
    is_code = !discard && next_beat != BEAT_HEADER && !(OUTLIERS && next_beat == BEAT_OUTLIER);
  endfunction

  parse_t accept_state_q;
  parse_t pop_state_q;
  logic [15:0] block_scale_q;
  logic [2:0] fifo_code_count_q;

  // Code register
  logic [COUNT_WIDTH-1:0] held_count_q;
  logic [63:0]            held_data_q;
  logic [15:0]            held_scale_q;
  logic                   held_half_q;
  logic [1:0]             held_page_q;
  logic                   held_last_q;
  logic                   held_ready_q;
  logic                   held_wait_q;
  logic [1:0]             held_slot_q;

  logic format_error_q;
  logic miss_stall_q;
  logic code_ready_q;

  // Beat at the FIFO head
  logic head_header;
  logic head_code;
  logic header_good;
  logic malformed;

  assign head_header = fifo_valid && !pop_state_q.discard && pop_state_q.next_beat == BEAT_HEADER;
  assign head_code = fifo_valid && is_code(pop_state_q.discard, pop_state_q.next_beat);
  assign header_good = fifo_data[7:0] == HEADER_TAG && (fifo_data[24] || pop_state_q.open) && count_good(fifo_data[34:32]);
  assign malformed = head_header && !header_good;

  assign group_start = head_header && header_good && fifo_data[24];
  assign start_page = fifo_data[26:25];
  assign start_next_page = fifo_data[28:27];
  assign start_next_valid = fifo_data[29];
  assign stream_open = pop_state_q.open;

  // Issue choice
  logic from_held;
  logic held_ready_now;
  logic candidate_valid;
  logic candidate_ready;
  logic fire;
  logic take_code;
  logic bypass;

  assign from_held = held_count_q != '0;
  assign held_ready_now = held_ready_q
                       || (complete && held_wait_q && complete_slot == held_slot_q
                           && complete_half == held_half_q && complete_page == held_page_q);
  assign candidate_valid = from_held || head_code;
  assign candidate_ready = from_held ? held_ready_now : group_ready;
  assign fire = candidate_valid && candidate_ready && credit_available;
  assign take_code = head_code && (!from_held || (held_count_q == COUNT_WIDTH'(1) && fire));
  assign bypass = take_code && !from_held;

  assign fifo_pop = take_code || (fifo_valid && !head_code);
  assign issue_fire = fire;

  assign held_valid = from_held;
  assign held_half = held_half_q;
  assign held_page = held_page_q;
  assign held_ready = held_ready_q;

  // Pair selection
  logic [PAIR_WIDTH-1:0] pair_index;
  logic [63:0]           pair_source;
  logic                  pair_last;

  assign pair_index = from_held ? PAIR_WIDTH'(COUNT_WIDTH'(ISSUES) - held_count_q) : '0;
  assign pair_source = from_held ? held_data_q : fifo_data;
  assign pair_last = from_held ? held_last_q : (pop_state_q.next_beat == BEAT_B && fifo_last);

  // Next state of the counts
  logic                     accept_code;
  logic [2:0]               fifo_count_next;
  logic [2:0]               code_count_next;
  logic [COUNT_WIDTH-1:0]   held_count_next;
  logic [PENDING_WIDTH-1:0] pending;
  parse_t                   accept_state_next;

  always_comb begin
    accept_code = code_accept && is_code(accept_state_q.discard, accept_state_q.next_beat);
    accept_state_next = code_accept ? parse_next(accept_state_q, code_tag, code_group_start, code_tlast, code_outlier_count)
                                    : accept_state_q;
    fifo_count_next = fifo_count + 3'(code_accept) - 3'(fifo_pop);
    code_count_next = fifo_code_count_q + 3'(accept_code) - 3'(take_code);
    if (take_code) begin
      held_count_next = bypass && fire ? COUNT_WIDTH'(ISSUES - 1) : COUNT_WIDTH'(ISSUES);
    end else if (fire) begin
      held_count_next = held_count_q - COUNT_WIDTH'(1);
    end else begin
      held_count_next = held_count_q;
    end
    pending = PENDING_WIDTH'(held_count_q) + PENDING_WIDTH'(fifo_code_count_q) * PENDING_WIDTH'(ISSUES);
  end

  assign accept_header = !accept_state_q.discard && accept_state_q.next_beat == BEAT_HEADER;

  // Stream position on both sides of the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_state_q <= '{discard: 1'b0, open: 1'b0, next_beat: BEAT_HEADER};
      pop_state_q <= '{discard: 1'b0, open: 1'b0, next_beat: BEAT_HEADER};
      block_scale_q <= '0;
      fifo_code_count_q <= '0;
    end else begin
      accept_state_q <= accept_state_next;
      if (fifo_pop) begin
        pop_state_q <= parse_next(pop_state_q, fifo_data[7:0], fifo_data[24], fifo_last, fifo_data[34:32]);
      end
      if (head_header && header_good) begin
        block_scale_q <= fifo_data[23:8];
      end
      fifo_code_count_q <= code_count_next;
    end
  end

  // Code register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count_q <= '0;
      held_ready_q <= 1'b0;
      held_wait_q <= 1'b0;
      held_slot_q <= '0;
      held_half_q <= 1'b0;
      held_page_q <= '0;
      held_last_q <= 1'b0;
    end else if (take_code) begin
      held_count_q <= held_count_next;
      held_ready_q <= group_ready;
      held_wait_q <= group_wait;
      held_slot_q <= group_slot;
      held_half_q <= group_half;
      held_page_q <= group_page;
      held_last_q <= pop_state_q.next_beat == BEAT_B && fifo_last;
    end else begin
      held_count_q <= held_count_next;
      held_ready_q <= held_ready_now;
      if (held_repeat) begin
        held_wait_q <= 1'b1;
        held_slot_q <= repeat_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_code) begin
      held_data_q <= fifo_data;
      held_scale_q <= block_scale_q;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_half <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= fire;
      if (fire) begin
        issue_half <= from_held ? held_half_q : group_half;
        issue_last <= pair_last && pair_index == PAIR_WIDTH'(ISSUES - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      issue_codes <= pair_source[pair_index * 16 * LANES +: 16 * LANES];
      issue_scale <= from_held ? held_scale_q : block_scale_q;
    end
  end

  // Outlier record and slots
  if (OUTLIERS) begin : g_outliers
    logic [2:0]  block_outlier_count_q;
    logic [23:0] block_positions_q;
    logic [63:0] block_outlier_values_q;
    logic [2:0]  held_outlier_count_q;
    logic [23:0] held_positions_q;
    logic [63:0] held_outlier_values_q;
    logic        held_second_q;
    logic        head_outlier;

    assign head_outlier = fifo_valid && !pop_state_q.discard && pop_state_q.next_beat == BEAT_OUTLIER;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_outlier_count_q <= '0;
      end else if (head_header && header_good) begin
        block_outlier_count_q <= fifo_data[34:32];
      end
    end

    always_ff @(posedge clk) begin
      if (head_header && header_good) begin
        block_positions_q <= fifo_data[58:35];
      end
      if (head_outlier) begin
        block_outlier_values_q <= fifo_data;
      end
      if (take_code) begin
        held_outlier_count_q <= block_outlier_count_q;
        held_positions_q <= block_positions_q;
        held_outlier_values_q <= block_outlier_values_q;
        held_second_q <= pop_state_q.next_beat == BEAT_B;
      end
    end

    // Slots of the pair that issues
    // A pair covers 8 * LANES weights of the block, so a position's upper
    // bits name the pair and its lower bits the weight within it.
    logic [2:0]             count;
    logic [23:0]            positions;
    logic [63:0]            values;
    logic [ISSUE_WIDTH-1:0] issue_number;
    logic [4*SLOT_WIDTH-1:0] slots;

    assign count = from_held ? held_outlier_count_q : block_outlier_count_q;
    assign positions = from_held ? held_positions_q : block_positions_q;
    assign values = from_held ? held_outlier_values_q : block_outlier_values_q;
    assign issue_number = from_held ? ISSUE_WIDTH'({held_second_q, pair_index})
                                    : ISSUE_WIDTH'({pop_state_q.next_beat == BEAT_B, pair_index});

    always_comb begin
      for (int slot = 0; slot < MAX_OUTLIERS; slot++) begin
        slots[SLOT_WIDTH * slot + SLOT_WIDTH - 1] = 3'(slot) < count
                                                    && positions[6 * slot + INDEX_WIDTH +: ISSUE_WIDTH] == issue_number;
        slots[SLOT_WIDTH * slot + 16 +: INDEX_WIDTH] = positions[6 * slot +: INDEX_WIDTH];
        slots[SLOT_WIDTH * slot +: 16] = values[16 * slot +: 16];
      end
    end

    always_ff @(posedge clk) begin
      if (fire) begin
        issue_outliers <= slots;
      end
    end
  end else begin : g_no_outliers
    assign issue_outliers = '0;
  end

  // Ready schedule
  //
  // Each issue takes one pending pair and each accepted code beat adds
  // ISSUES, so a code beat is taken only when at most one pair is left ahead
  // of it after this edge. A block with an outlier beat has four beats for
  // four issue cycles, so in the final revision a B beat may follow its A
  // beat at once, with two pairs ahead of it and a latency of 11.
  logic code_room;

  if (OUTLIERS) begin : g_final_room
    logic [PENDING_WIDTH-1:0] pending_after;

    assign pending_after = pending + (accept_code ? PENDING_WIDTH'(ISSUES) : '0) - PENDING_WIDTH'(fire);
    assign code_room = pending_after <= PENDING_WIDTH'(ISSUES == 2 ? 2 : 1);
  end else begin : g_base_room
    assign code_room = !accept_code && (pending <= PENDING_WIDTH'(1) || (pending == PENDING_WIDTH'(2) && fire));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_ready_q <= 1'b0;
    end else if (!decode_enable) begin
      code_ready_q <= 1'b0;
    end else if (accept_state_next.discard) begin
      code_ready_q <= fifo_count_next <= 3'd3;
    end else if (accept_state_next.next_beat == BEAT_HEADER || (OUTLIERS && accept_state_next.next_beat == BEAT_OUTLIER)) begin
      code_ready_q <= fifo_count_next <= 3'd1;
    end else begin
      code_ready_q <= fifo_count_next <= 3'd3 && code_room;
    end
  end

  assign code_ready = code_ready_q;

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error_q <= 1'b0;
      miss_stall_q <= 1'b0;
    end else begin
      format_error_q <= malformed;
      miss_stall_q <= candidate_valid && !candidate_ready;
    end
  end

  assign format_error_event = format_error_q;
  assign miss_stall_event = miss_stall_q;

endmodule
