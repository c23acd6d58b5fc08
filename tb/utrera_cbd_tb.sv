`timescale 1ns/1ps

// Top-level self-checking testbench of utrera_cbd

module utrera_cbd_tb;

  import cbd_model_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 50.0;
  localparam real SNAPSHOT_AGE_NS = 8 * RING_PERIOD_NS;
  localparam int LATENCY_LIMIT = 12;
  localparam int FIRST_PAIR_LATENCY = 9;
  localparam int LATENCY_RECOVERY = 16;
  localparam int HISTORY = 4096;
  localparam int PAGE_ROWS = 256;
  localparam int CREDITS = 11;
  localparam int ISSUE_TO_OUTPUT = 8;
  localparam int FLOW_LAG = ISSUE_TO_OUTPUT + 1;
  localparam int FLOW_EDGES = 64;
  localparam int WAIT_TAIL = 8;
  localparam int COPY_SETTLE = 3 * PAGE_ROWS + 64;

  // The final revision takes a code beat with two pairs ahead of it at two lanes and with one at one lane.
  localparam int FINAL_PAIRS_AHEAD = LANES == 1 ? 1 : 2;

  // Run settings
  real period_ns;
  int unsigned seed;
  string test_name;
  real ring_phase_ns;
  longint watchdog_cycles;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Design ports
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [63:0] code_tdata;
  logic code_tvalid;
  logic code_tlast;
  logic code_tready;
  logic [255:0] fill_data;
  logic [9:0] fill_addr;
  logic fill_valid;
  logic fill_ready;
  logic [BEAT_BITS-1:0] wt_data;
  logic wt_valid;
  logic wt_last;
  logic wt_ready;
  logic ring_in_valid;
  logic [47:0] ring_in_flit;
  logic ring_out_valid;
  logic [47:0] ring_out_flit;

  utrera_cbd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .code_tdata(code_tdata),
    .code_tvalid(code_tvalid),
    .code_tlast(code_tlast),
    .code_tready(code_tready),
    .fill_data(fill_data),
    .fill_addr(fill_addr),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .wt_data(wt_data),
    .wt_valid(wt_valid),
    .wt_last(wt_last),
    .wt_ready(wt_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit)
  );

  // Bench state

  // In a paced run (+paced) the stimulus follows the stream rather than the clock, so that a one-lane and a
  // two-lane design get the same code stream, fills and resets. The ring traffic and the values driven in every
  // cycle then draw from generators of their own, since how many of them a run needs depends on its timing.
  // Otherwise all three are one generator, as they always were.
  bit paced;
  bench_random random;
  bench_random ring_random;
  bench_random port_random;
  page_library pages;
  stream_parser parser;
  sequencer_model sequencer;
  copy_queue_model copy_model;

  typedef struct {
    bit [63:0] data;
    bit last;
    longint fills_before;
  } code_beat_t;

  typedef struct {
    bit [1:0] page;
    bit [7:0] row;
    bit [255:0] data;
    longint beats_before;
  } fill_item_t;

  typedef struct {
    realtime start;
    realtime finish;
    bit value;
    bit written;
  } enable_event_t;

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_PERIODIC} ready_mode_e;

  typedef enum {NEXT_HEADER, NEXT_DISCARDED, NEXT_CODE} next_beat_e;
  string NEXT_BEAT_NAMES[3] = '{"header or outlier", "discarded", "code"};

  // a beat in the input FIFO, with the group that its header starts
  typedef struct {
    bit code;
    bit group_first;
    bit group_start;
    bit [1:0] page;
    bit [1:0] next_page;
    bit next_valid;
  } flow_beat_t;

  // ports at one clk edge, as sampled before it
  typedef struct {
    bit reset;
    bit code_ready;
    bit transfer;
    bit transfer_code;
    flow_beat_t beat;
    bit fill_taken;
    bit [1:0] fill_page;
    bit fill_written;
    next_beat_e next_beat;
    bit weight_valid;
    bit weight_ready;
    int enable;
    realtime stamp;
  } flow_edge_t;

  typedef struct {
    bit value;
    realtime low;
    realtime at;
  } busy_read_t;

  // what becomes of a flit taken at a ring edge
  typedef enum {SLOT_TAKEN, SLOT_DROPPED} slot_state_e;

  longint cycle;
  bit checking;
  bit core_reset_active;
  realtime core_reset_start;
  realtime core_reset_finish;
  longint core_release_cycle;
  int core_release_offers;
  int version_floor;
  bit forbidden[4][256];

  // code port
  code_beat_t code_queue[$];
  bit code_offered;
  int code_gap_percent;
  longint code_transfers;
  longint code_stop_at;
  longint queued_beats;
  longint dropped_beats;
  int outlier_percent;
  bit outlier_format;

  // fill port
  fill_item_t fill_queue[$];
  longint queued_fills;
  bit fills_in_order;
  bit fill_offered;
  int fill_gap_percent;
  int last_fill_index;
  longint fill_held_until;
  longint group_start_cycle;
  longint group_left_edge;

  // weight port
  ready_mode_e ready_mode;
  int ready_percent;
  int ready_high_cycles;
  int ready_low_cycles;
  int ready_phase;
  block_record expected[$];
  int expected_beat;
  bit previous_valid;
  bit previous_ready;
  weight_beat_t previous_data;
  bit previous_last;
  longint present_cycle;
  longint out_beats;
  longint out_stalls;
  longint last_ready_low;
  longint valid_while_not_ready;

  // figures
  longint window_first;
  longint window_last;
  longint window_beats;
  longint latency_from;
  bit latency_skip_first;
  int latency_max;
  int latency_count;

  // counter history for register reads
  realtime history_time[HISTORY];
  longint history_beats[HISTORY];
  longint history_stalls[HISTORY];
  int history_next;
  longint history_count;

  // input FIFO, code register and credits as the bench follows them, FLOW_LAG edges behind
  flow_edge_t flow_edges[FLOW_EDGES];
  longint flow_edge;
  bit flow_synced;
  bit flow_sure;
  flow_beat_t flow_fifo[$];
  int flow_held;
  bit flow_held_first;
  bit group_code_due;
  bit fill_holding;
  int flow_credits;
  int flow_buffered;
  bit flow_waiting;
  longint last_code_transfer;
  longint last_weight_valid;
  longint ready_compared;
  longint ready_compared_disabled;

  // busy per clk edge: 0 idle, 1 busy, 2 not known
  int busy_state[HISTORY];
  realtime busy_time[HISTORY];
  longint copy_deadline;
  bit tags_doubtful;
  busy_read_t busy_reads[$];
  int busy_compared[2];

  // decode enable as the core uses it
  enable_event_t enable_events[$];
  bit enable_base;
  bit enable_ambiguous;

  // ring side
  longint ring_cycle;
  bit ring_checking;
  bit ring_reset_seen;
  int ring_edges_since_release;
  int ring_release_offers;
  realtime ring_zero_until;
  ring_request ring_queue[$];
  ring_request driven_request;
  bit pending_valid;
  bit [47:0] pending_flit;
  ring_request pending_request;
  realtime pending_time;
  slot_state_e pending_state;
  int ring_noise_percent;
  longint last_read_value[8];
  int last_read_epoch[8];
  int ring_epoch;

  // stream feeder
  bit feeder_on;
  int feeder_pages[$];
  int feeder_min_blocks;
  int feeder_max_blocks;
  int feeder_lookahead_percent;
  int feeder_layer_groups;
  int feeder_malformed_percent;
  int feeder_short_percent;
  int feeder_next_page;
  int feeder_group_in_layer;
  int focus_page;
  int focus_rows[$];
  int focus_percent;

  // test tables
  int ready_patterns[4][2] = '{'{1, 1}, '{3, 1}, '{1, 3}, '{7, 9}};
  bit [7:0] unused_addresses[5] = '{8'h07, 8'h08, 8'h10, 8'h80, 8'hFF};
  longint first_latency;
  longint first_wait;
  longint last_present;

  // Failure

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d, time %0.3f ns)", message, test_name, seed, cycle, $realtime);
    $error("BENCH FAIL");
    $finish;
  endfunction

  // Clocks

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = real'((phase_seed * 37) % 100) / 10.0 + 0.013;
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Core side: sample at the edge, then drive for the next cycle

  always @(posedge clk) begin
    cycle++;
    if (checking)
      check_core_ports();
    drive_core_ports();
  end

  function automatic void check_core_ports();
    bit transfer;
    bit transfer_code;
    flow_beat_t beat;
    int taken_page;
    if (!core_reset_active && cycle > core_release_cycle + 3) begin
      if ($isunknown({code_tready, fill_ready, wt_valid}))
        fail("a handshake output is unknown after reset");
      if (wt_valid === 1'b1 && $isunknown({wt_data, wt_last}))
        fail("weight beat holds unknown bits");
    end
    if (core_reset_active && (code_tready !== 1'b0 || fill_ready !== 1'b0 || wt_valid !== 1'b0))
      fail($sformatf("code_tready %b, fill_ready %b, wt_valid %b during core reset, %0.3f ns after it began", code_tready,
                     fill_ready, wt_valid, $realtime - core_reset_start));

    // the first two edges after rst_n rises take nothing
    if (!core_reset_active && cycle <= core_release_cycle + 2 && (code_tvalid || fill_valid)) begin
      core_release_offers++;
      if ((code_tvalid && code_tready === 1'b1) || (fill_valid && fill_ready === 1'b1))
        fail($sformatf("code or fill beat taken at edge %0d after rst_n rose", cycle - core_release_cycle));
    end

    // fill port
    if (fill_ready === 1'b1 && cycle < fill_held_until)
      fail($sformatf("fill_ready rose %0d cycles after the group header, before the copy of its page could end",
                     cycle - group_start_cycle));
    if (fill_ready === 1'b1)
      pages.confirm();

    // the holding register emptied at the edge before the one that shows fill_ready high again
    if (fill_ready === 1'b1 && fill_holding) begin
      fill_holding = 1'b0;
      flow_edges[(cycle - 1) % FLOW_EDGES].fill_written = 1'b1;
    end
    taken_page = -1;
    if (fill_valid && fill_ready === 1'b1) begin
      fill_holding = 1'b1;
      taken_page = int'(fill_queue[0].page);
      if (cycle < copy_deadline) begin
        tags_doubtful = 1'b1;
        copy_deadline = cycle + COPY_SETTLE;
      end
      last_fill_index = pages.accept(fill_queue[0].page, fill_queue[0].row, fill_queue[0].data);
      sequencer.fill(fill_queue[0].page);
      void'(fill_queue.pop_front());
      fill_offered = 1'b0;
    end

    // code port
    transfer = code_tvalid && code_tready === 1'b1;
    transfer_code = next_beat_kind() == NEXT_CODE;
    beat = '{default: '0};
    if (transfer) begin
      if (enable_definitely_off())
        fail("code beat accepted while decode enable is 0");
      beat.code = transfer_code;
      beat.group_first = transfer_code && group_code_due;
      if (beat.group_first)
        group_code_due = 1'b0;
      beat.group_start = accept_code_beat(code_tdata, code_tlast);
      beat.page = code_tdata[26:25];
      beat.next_page = code_tdata[28:27];
      beat.next_valid = code_tdata[29];
      if (beat.group_start)
        group_code_due = 1'b1;
      void'(code_queue.pop_front());
      code_offered = 1'b0;
      code_transfers++;
    end

    check_weight_port();
    record_history();
    flow_record(transfer, beat, taken_page);
    flow_update();
  endfunction

  // returns whether the beat is the first header of a group
  function automatic bit accept_code_beat(bit [63:0] data, bit last);
    block_record opened;
    int version;
    int copies;
    version = pages.confirmed > version_floor ? pages.confirmed : version_floor;
    opened = parser.push(data, last, cycle, version);
    if (opened != null) begin
      expected.push_back(opened);
      if (data[24]) begin
        copies = sequencer.copies;
        sequencer.group_start(data[26:25], data[28:27], data[29]);
        group_start_cycle = cycle;
        if (sequencer.copies != copies || tags_doubtful)
          copy_deadline = cycle + COPY_SETTLE;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_weight_port();
    if (wt_valid === 1'b1) begin
      if (previous_valid && !previous_ready) begin
        if (wt_data !== previous_data || wt_last !== previous_last)
          fail("weight beat changed while wt_ready was low");
      end else begin
        present_cycle = cycle - 1;
      end
      if (wt_ready) begin
        score_beat(wt_data, wt_last);
        out_beats++;
        if (window_first < 0)
          window_first = cycle;
        window_last = cycle;
        window_beats++;
      end else begin
        out_stalls++;
        valid_while_not_ready++;
      end
    end else if (previous_valid && !previous_ready && !core_reset_active) begin
      fail("wt_valid fell before its beat was transferred");
    end
    if (!wt_ready)
      last_ready_low = cycle;
    previous_valid = wt_valid === 1'b1;
    previous_ready = wt_ready;
    previous_data = wt_data;
    previous_last = wt_last;
  endfunction

  function automatic void score_beat(weight_beat_t data, bit last);
    block_record block;
    group_record group;
    weight_beat_t want;
    int matched[$];
    bit known;
    if (expected.size() == 0)
      fail("weight beat with no block outstanding");
    block = expected[0];
    group = block.group;
    if (block.outlier_count > 0 && !block.outlier_taken)
      fail($sformatf("weight beat %0d of block %0d left before its outlier beat was accepted", expected_beat, block.serial));
    if (block.code_beats < (expected_beat < CODE_BEAT_ISSUES ? 1 : 2))
      fail($sformatf("weight beat %0d of block %0d left before its code beat was accepted", expected_beat, block.serial));
    if (!group.started) begin
      pages.versions(int'(group.page), group.min_version, group.candidates);
      group.started = 1'b1;
    end
    known = 1'b0;
    foreach (group.candidates[i]) begin
      if (block.expected_beat(pages, expected_beat, group.candidates[i], want)) begin
        known = 1'b1;
        if (want == data)
          matched.push_back(group.candidates[i]);
      end
    end
    if (!known)
      fail($sformatf("bench error: block %0d reads a library row that was never written", block.serial));
    if (matched.size() == 0)
      report_mismatch(block, data);
    group.candidates = matched;
    if (last !== (block.last && expected_beat == BLOCK_BEATS - 1))
      fail($sformatf("wt_last is %0b on beat %0d of block %0d, expected %0b", last, expected_beat, block.serial,
                     block.last && expected_beat == BLOCK_BEATS - 1));
    // The first pair can issue after the edge that takes its beat, and not before the last pair of the code beat
    // ahead of it has issued, which is when a beat taken right behind its header finds the code register full.
    if (expected_beat == 0 && block.serial == group.first_block) begin
      first_latency = present_cycle - block.accept_cycle[0];
      if (block.accept_cycle[0] > last_present - ISSUE_TO_OUTPUT)
        first_wait = first_latency - FIRST_PAIR_LATENCY;
      else
        first_wait = present_cycle - FIRST_PAIR_LATENCY - (last_present - ISSUE_TO_OUTPUT);
    end
    last_present = present_cycle;
    if (expected_beat % CODE_BEAT_ISSUES == CODE_BEAT_ISSUES - 1)
      record_latency(block, block.accept_cycle[expected_beat / CODE_BEAT_ISSUES]);
    expected_beat++;
    if (expected_beat == BLOCK_BEATS) begin
      void'(expected.pop_front());
      expected_beat = 0;
    end
  endfunction

  function automatic void report_mismatch(block_record block, weight_beat_t data);
    weight_beat_t want;
    bit [255:0] row0;
    bit [255:0] row1;
    int version;
    int weight;
    int lane;
    int vector;
    int value;
    version = block.group.candidates[0];
    void'(block.expected_beat(pages, expected_beat, version, want));
    weight = 0;
    while (weight < BEAT_WEIGHTS - 1 && want[16*weight +: 16] == data[16*weight +: 16])
      weight++;
    lane = weight / 8;
    value = weight % 8;
    vector = LANES * expected_beat + lane;
    void'(pages.row_at(int'(block.group.page), int'(block.index0[vector]), version, row0));
    void'(pages.row_at(int'(block.group.page), int'(block.index1[vector]), version, row1));
    $display("  block %0d of group %0d (page %0d), beat %0d, weight %0d: a=%h b=%h s=%h expected %h got %h",
             block.serial, block.group.serial, block.group.page, expected_beat, weight,
             row0[16*value +: 16], row1[128 + 16*value +: 16], block.scale,
             want[16*weight +: 16], data[16*weight +: 16]);
    if (block.outlier_count > 0)
      $display("  %0d outliers, positions %h, values %h; this weight comes from slot %0d", block.outlier_count,
               block.positions, block.outliers, block.replacing_slot(BEAT_WEIGHTS * expected_beat + weight));
    $display("  expected %h", want);
    $display("  got      %h", data);
    fail("weight beat differs from the model");
  endfunction

  function automatic void record_latency(block_record block, longint accepted);
    int latency;
    latency = int'(present_cycle - accepted);
    if (last_ready_low >= accepted || accepted < latency_from)
      return;
    if (latency_skip_first && block.group.ordinal == 0)
      return;
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  function automatic void record_history();
    history_time[history_next] = $realtime;
    history_beats[history_next] = out_beats;
    history_stalls[history_next] = out_stalls;
    history_next = (history_next + 1) % HISTORY;
    history_count++;
  endfunction

  // With fills_in_order a fill waits until every code beat queued before it has left as weights, and a code beat
  // until every fill queued before it is written, so that no group can see a fill or miss it by timing.
  function automatic bit code_beat_due();
    return !fills_in_order || pages.confirmed >= code_queue[0].fills_before;
  endfunction

  function automatic bit fill_due();
    return !fills_in_order
           || (code_transfers + dropped_beats >= fill_queue[0].beats_before && outstanding_beats() == 0);
  endfunction

  function automatic void drive_core_ports();
    scan_in <= 8'(port_random.next());

    // code stream
    if (!code_offered && code_queue.size() > 0 && code_transfers < code_stop_at && code_beat_due()
        && !port_random.chance(code_gap_percent))
      code_offered = 1'b1;
    code_tvalid <= code_offered;
    if (code_offered) begin
      code_tdata <= code_queue[0].data;
      code_tlast <= code_queue[0].last;
    end else begin
      code_tdata <= port_random.bits64();
      code_tlast <= port_random.chance(50);
    end

    // page fill
    if (!fill_offered && fill_queue.size() > 0 && fill_due() && !port_random.chance(fill_gap_percent))
      fill_offered = 1'b1;
    fill_valid <= fill_offered;
    if (fill_offered) begin
      fill_addr <= {fill_queue[0].page, fill_queue[0].row};
      fill_data <= fill_queue[0].data;
    end else begin
      fill_addr <= 10'(port_random.next());
      fill_data <= port_random.bits256();
    end

    // weight ready
    case (ready_mode)
      READY_HIGH: wt_ready <= 1'b1;
      READY_LOW: wt_ready <= 1'b0;
      READY_RANDOM: wt_ready <= port_random.chance(ready_percent);
      default: begin
        wt_ready <= ready_phase < ready_high_cycles;
        ready_phase = (ready_phase + 1) % (ready_high_cycles + ready_low_cycles);
      end
    endcase
  endfunction

  // Input FIFO, code register and credits
  //
  // Pair issues are not seen at the ports, so the model runs FLOW_LAG edges behind and reads each issue from the
  // weight port, where a result is shown ISSUE_TO_OUTPUT edges after its issue while the output buffer is empty.
  // A pair that could issue and does not show is taken as a copy wait. Where the buffer hides the issue, the model
  // assumes it and stops comparing until the block is empty again.

  function automatic next_beat_e next_beat_kind();
    case (parser.state)
      EXPECT_HEADER, EXPECT_OUTLIER: return NEXT_HEADER;
      DISCARD: return NEXT_DISCARDED;
      default: return NEXT_CODE;
    endcase
  endfunction

  function automatic void flow_record(bit transfer, flow_beat_t beat, int taken_page);
    flow_edge_t item;
    item.reset = core_reset_active || cycle <= core_release_cycle + 3;
    item.code_ready = code_tready === 1'b1;
    item.transfer = transfer;
    item.transfer_code = transfer && beat.code;
    item.beat = beat;
    item.fill_taken = taken_page >= 0;
    item.fill_page = 2'(taken_page);
    item.fill_written = 1'b0;
    item.next_beat = next_beat_kind();
    item.weight_valid = wt_valid === 1'b1;
    item.weight_ready = wt_ready;
    item.enable = enable_known();
    item.stamp = $realtime;
    flow_edges[cycle % FLOW_EDGES] = item;
    if (transfer)
      last_code_transfer = cycle;
    if (item.weight_valid)
      last_weight_valid = cycle;
  endfunction

  // nothing taken for a while and every weight out, so the FIFO, the code register and the output buffer are
  // empty and every credit is back
  function automatic bit flow_quiet();
    return !core_reset_active && cycle > core_release_cycle + 20 && outstanding_beats() == 0
           && cycle - last_code_transfer > 20 && cycle - last_weight_valid > 12;
  endfunction

  function automatic void flow_update();
    flow_edge_t now;
    flow_edge_t previous;
    while (flow_edge <= cycle - FLOW_LAG) begin
      now = flow_edges[flow_edge % FLOW_EDGES];
      previous = flow_edges[(flow_edge - 1) % FLOW_EDGES];
      if (now.reset)
        copy_model.reset();
      if (now.fill_written)
        copy_model.fill_written();
      flow_step(flow_edge);
      if (previous.fill_taken)
        copy_model.fill_meets(previous.fill_page, flow_edge - 1);
      if (now.fill_taken)
        copy_model.fill_taken(now.fill_page);
      flow_edge++;
    end
    if ((!flow_synced || !flow_sure) && flow_quiet()) begin
      flow_synced = 1'b1;
      flow_sure = 1'b1;
      foreach (flow_fifo[i])
        if (flow_fifo[i].group_start)
          copy_model.known = 1'b0;
      flow_fifo.delete();
      flow_held = 0;
      flow_credits = CREDITS;
      flow_buffered = 0;
      flow_waiting = 1'b0;
    end
    check_busy_reads();
  endfunction

  // The first pair of a group issues. The pair waited for its page at the edge before if it could issue there.
  function automatic void group_issued(longint clock_edge);
    if (!flow_sure)
      copy_model.known = 1'b0;
    copy_model.group_issued(clock_edge, flow_waiting);
  endfunction

  function automatic void flow_step(longint clock_edge);
    flow_edge_t now;
    flow_edge_t previous;
    flow_edge_t after;
    flow_edge_t loaded;
    flow_edge_t shown;
    bit head_code;
    bit head_other;
    bit eligible;
    bit load;
    bit observable;
    bit fire;
    bit taken;
    bit rule;
    bit want;
    int codes;
    int pending;
    now = flow_edges[clock_edge % FLOW_EDGES];
    previous = flow_edges[(clock_edge - 1) % FLOW_EDGES];
    after = flow_edges[(clock_edge + 1) % FLOW_EDGES];
    loaded = flow_edges[(clock_edge + ISSUE_TO_OUTPUT) % FLOW_EDGES];
    shown = flow_edges[(clock_edge + FLOW_LAG) % FLOW_EDGES];
    if (now.reset || after.reset || loaded.reset || shown.reset)
      flow_synced = 1'b0;

    // pair issue
    head_code = flow_fifo.size() > 0 && flow_fifo[0].code;
    head_other = flow_fifo.size() > 0 && !flow_fifo[0].code;
    eligible = (flow_held > 0 || head_code) && flow_credits > 0;
    load = !loaded.weight_valid || loaded.weight_ready;
    observable = flow_buffered == 0 && load;
    fire = observable ? shown.weight_valid : eligible;
    if (fire && !eligible)
      flow_synced = 1'b0;
    if (!observable && eligible)
      flow_sure = 1'b0;

    // output register and buffer at the edge the result arrives
    taken = load && (flow_buffered > 0 || fire);
    if ((load ? taken : 1'b1) != shown.weight_valid)
      flow_synced = 1'b0;
    flow_buffered += int'(fire) - int'(taken);
    if (!flow_synced) begin
      if (now.transfer && now.beat.group_start)
        copy_model.known = 1'b0;
      busy_record(clock_edge, now.stamp, 2);
      return;
    end

    // code register and FIFO
    if (flow_held > 0) begin
      if (fire && flow_held == CODE_BEAT_ISSUES && flow_held_first)
        group_issued(clock_edge);
      if (fire && flow_held == 1 && head_code) begin
        flow_held_first = flow_fifo[0].group_first;
        void'(flow_fifo.pop_front());
        flow_held = CODE_BEAT_ISSUES;
      end else if (fire) begin
        flow_held--;
      end
    end else if (head_code) begin
      flow_held_first = flow_fifo[0].group_first;
      if (fire && flow_held_first)
        group_issued(clock_edge);
      void'(flow_fifo.pop_front());
      flow_held = fire ? CODE_BEAT_ISSUES - 1 : CODE_BEAT_ISSUES;
    end
    if (head_other) begin
      if (flow_fifo[0].group_start) begin
        group_left_edge = clock_edge;
        if (!flow_sure)
          copy_model.known = 1'b0;
        copy_model.group_start(flow_fifo[0].page, flow_fifo[0].next_page, flow_fifo[0].next_valid);
      end
      void'(flow_fifo.pop_front());
    end
    if (now.transfer)
      flow_fifo.push_back(now.beat);
    flow_credits += int'(previous.weight_valid && previous.weight_ready) - int'(fire);

    // busy after the edge
    if (fire && flow_waiting)
      for (int back = 1; back <= WAIT_TAIL; back++)
        if (busy_state[(clock_edge - back) % HISTORY] == 1)
          busy_state[(clock_edge - back) % HISTORY] = 2;
    flow_waiting = eligible && !fire;
    if (fire && clock_edge < copy_deadline && clock_edge + COPY_SETTLE > copy_deadline)
      copy_deadline = clock_edge + COPY_SETTLE;
    if (!flow_sure)
      busy_record(clock_edge, now.stamp, 2);
    else if (flow_credits != CREDITS)
      busy_record(clock_edge, now.stamp, 1);
    else if (flow_waiting)
      busy_record(clock_edge, now.stamp, tags_doubtful ? 2 : 1);
    else if (clock_edge < copy_deadline)
      busy_record(clock_edge, now.stamp, 2);
    else
      busy_record(clock_edge, now.stamp, 0);

    // code_tready after the edge
    codes = 0;
    foreach (flow_fifo[i])
      codes += int'(flow_fifo[i].code);
    pending = flow_held + CODE_BEAT_ISSUES * codes;
    case (now.next_beat)
      NEXT_HEADER: rule = flow_fifo.size() <= 1;
      NEXT_DISCARDED: rule = flow_fifo.size() <= 3;
      default: rule = flow_fifo.size() <= 3
                      && (OUTLIERS ? pending <= FINAL_PAIRS_AHEAD : !now.transfer_code && pending <= 1);
    endcase
    if (flow_sure && (!rule || now.enable != 2)) begin
      want = rule && now.enable == 1;
      ready_compared++;
      if (now.enable == 0)
        ready_compared_disabled++;
      if (after.code_ready != want)
        fail($sformatf("code_tready %0b after edge %0d, the rule gives %0b: next beat %s, FIFO %0d beats, %0d pairs pending, decode enable %0d",
                       after.code_ready, clock_edge, want, NEXT_BEAT_NAMES[now.next_beat], flow_fifo.size(), pending,
                       now.enable));
    end
  endfunction

  // STATUS busy against the bench's own history

  function automatic void busy_record(longint clock_edge, realtime at, int state);
    busy_state[clock_edge % HISTORY] = state;
    busy_time[clock_edge % HISTORY] = at;
  endfunction

  // a read of 1 needs a busy edge in its snapshot window, a read of 0 an idle one
  function automatic void check_busy_reads();
    longint newest;
    bit seen[3];
    newest = flow_edge - WAIT_TAIL - 2;
    while (newest > 0 && busy_reads.size() > 0 && busy_time[newest % HISTORY] >= busy_reads[0].at) begin
      seen = '{1'b0, 1'b0, 1'b0};
      for (longint clock_edge = newest; clock_edge > 0 && newest - clock_edge < HISTORY; clock_edge--) begin
        if (busy_time[clock_edge % HISTORY] > busy_reads[0].at)
          continue;
        if (busy_time[clock_edge % HISTORY] < busy_reads[0].low - period_ns)
          break;
        seen[busy_state[clock_edge % HISTORY]] = 1'b1;
      end
      if (!seen[busy_reads[0].value] && !seen[2])
        fail($sformatf("STATUS busy reads %0b at %0.3f ns, but the block was %s from %0.3f ns on", busy_reads[0].value,
                       busy_reads[0].at, busy_reads[0].value ? "idle" : "busy", busy_reads[0].low));
      if (!seen[2])
        busy_compared[busy_reads[0].value]++;
      void'(busy_reads.pop_front());
    end
  endfunction

  // Decode enable model

  function automatic void enable_prune();
    while (enable_events.size() > 32) begin
      enable_base = enable_events[0].value;
      void'(enable_events.pop_front());
    end
  endfunction

  // a reset may lose a CONTROL write that is still crossing
  function automatic bit enable_write_open(realtime now);
    foreach (enable_events[i])
      if (enable_events[i].written && enable_events[i].finish > now)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void enable_write(bit value, realtime taken);
    enable_event_t item;
    item.start = taken;
    item.finish = taken + SNAPSHOT_AGE_NS + 2 * period_ns;
    if (taken >= core_reset_start && core_reset_active)
      item.finish = taken + 1.0e6;
    else if (taken >= core_reset_start && taken <= core_reset_finish)
      item.finish = core_reset_finish + SNAPSHOT_AGE_NS + 4 * period_ns;
    item.value = value;
    item.written = 1'b1;
    enable_events.push_back(item);
    enable_prune();
  endfunction

  function automatic bit enable_allowed(bit value, realtime at, realtime low);
    bit possible[2];
    bit in_force;
    if (enable_ambiguous)
      return 1'b1;
    possible[0] = 1'b0;
    possible[1] = 1'b0;
    in_force = enable_base;
    foreach (enable_events[i]) begin
      if (enable_events[i].finish < low)
        in_force = enable_events[i].value;
      else if (enable_events[i].start <= at)
        possible[enable_events[i].value] = 1'b1;
    end
    possible[in_force] = 1'b1;
    return possible[value];
  endfunction

  function automatic bit enable_definitely_off();
    realtime now;
    bit value;
    now = $realtime;
    if (enable_ambiguous || core_reset_active)
      return 1'b0;
    value = enable_base;
    foreach (enable_events[i]) begin
      if (enable_events[i].finish >= now)
        return 1'b0;
      value = enable_events[i].value;
    end
    return !value;
  endfunction

  // 0 or 1 where no CONTROL write or reset leaves it open, 2 otherwise
  function automatic int enable_known();
    realtime now;
    bit value;
    now = $realtime;
    if (enable_ambiguous || core_reset_active)
      return 2;
    value = enable_base;
    foreach (enable_events[i]) begin
      if (enable_events[i].finish >= now)
        return 2;
      value = enable_events[i].value;
    end
    return int'(value);
  endfunction

  function automatic void enable_resolve(bit value);
    enable_events.delete();
    enable_base = value;
    enable_ambiguous = 1'b0;
  endfunction

  // Resets

  function automatic void core_reset_begin();
    enable_event_t item;
    bit [255:0] scratch;
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_start = $realtime;
    if (enable_write_open($realtime))
      enable_ambiguous = 1'b1;
    item.start = $realtime;
    item.finish = $realtime + 2 * period_ns;
    item.value = 1'b1;
    item.written = 1'b0;
    enable_events.push_back(item);
    enable_prune();

    dropped_beats += code_queue.size();
    code_queue.delete();
    code_offered = 1'b0;
    expected.delete();
    expected_beat = 0;
    parser.reset();
    sequencer.reset();
    group_code_due = 1'b0;
    fill_holding = 1'b0;
    pages.lose_unconfirmed();
    for (int page = 0; page < 4; page++)
      for (int row = 0; row < 256; row++)
        if (!pages.row_at(page, row, pages.accepted, scratch) && pages.history[page][row].size() > 0)
          forbidden[page][row] = 1'b1;
    out_beats = 0;
    out_stalls = 0;
    previous_valid = 1'b0;
    feeder_group_in_layer = 0;
    ring_epoch++;
    tags_doubtful = 1'b0;
  endfunction

  function automatic void core_reset_end();
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_reset_finish = $realtime;
    core_release_cycle = cycle;
    foreach (enable_events[i])
      if (enable_events[i].start >= core_reset_start && enable_events[i].finish > $realtime)
        enable_events[i].finish = $realtime + SNAPSHOT_AGE_NS + 4 * period_ns;
  endfunction

  function automatic void ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_reset_seen = 1'b1;
    ring_edges_since_release = 0;
    if (enable_write_open($realtime))
      enable_ambiguous = 1'b1;
    ring_epoch++;
  endfunction

  function automatic void ring_reset_end();
    ring_rst_n = 1'b1;
    ring_zero_until = $realtime + 2 * RING_PERIOD_NS + SNAPSHOT_AGE_NS + RING_PERIOD_NS;
  endfunction

  task automatic check_core_gated();
    #0.001;
    if (code_tready !== 1'b0 || fill_ready !== 1'b0 || wt_valid !== 1'b0)
      fail("code_tready, fill_ready or wt_valid did not fall with rst_n");
  endtask

  task automatic check_ring_gated();
    #0.001;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid did not fall with ring_rst_n");
  endtask

  // core reset between clock edges, length in ns
  task automatic core_reset_pulse(real length);
    @(negedge clk);
    #(period_ns * 0.2);
    core_reset_begin();
    check_core_gated();
    #(length - 0.001);
    core_reset_end();
  endtask

  task automatic ring_reset_pulse(real length);
    @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.2);
    ring_reset_begin();
    check_ring_gated();
    #(length - 0.001);
    ring_reset_end();
  endtask

  task automatic both_reset_pulse(real length);
    core_reset_begin();
    ring_reset_begin();
    checking = 1'b1;
    ring_checking = 1'b1;
    check_core_gated();
    check_ring_gated();
    #(length - 0.001);
    core_reset_end();
    ring_reset_end();
  endtask

  // Ring side: check the flit taken at the last edge, take the new one, drive the next

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_checking)
      check_ring_output();
    sample_ring_input();
    drive_ring_input();
  end

  function automatic bit control_write(bit valid, bit [47:0] flit);
    return valid && flit[47:46] == COMMAND_WRITE && flit[45:40] == 6'd0 && flit[39:32] == ADDRESS_CONTROL;
  endfunction

  function automatic void mark_dropped();
    if (pending_state != SLOT_DROPPED && control_write(pending_valid, pending_flit))
      enable_ambiguous = 1'b1;
    if (pending_request != null)
      pending_request.dropped = 1'b1;
  endfunction

  function automatic void check_ring_output();
    if (ring_reset_seen || pending_state == SLOT_DROPPED) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high after an edge during a ring reset or one of the first two after it");
      mark_dropped();
    end else if (!pending_valid) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high after a cycle with ring_in_valid low");
    end else begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("flit %h was not passed on", pending_flit));
      check_flit(pending_flit, ring_out_flit, pending_time);
      if (pending_request != null) begin
        pending_request.done = 1'b1;
        pending_request.response = ring_out_flit;
      end
    end
    ring_reset_seen = !ring_rst_n;
  endfunction

  function automatic void sample_ring_input();
    pending_valid = ring_in_valid;
    pending_flit = ring_in_flit;
    pending_request = driven_request;
    pending_time = $realtime;
    if (!ring_rst_n) begin
      ring_edges_since_release = 0;
      pending_state = SLOT_DROPPED;
    end else begin
      if (ring_edges_since_release < 1000)
        ring_edges_since_release++;
      pending_state = ring_edges_since_release <= 2 ? SLOT_DROPPED : SLOT_TAKEN;
      if (pending_state == SLOT_DROPPED && pending_valid)
        ring_release_offers++;
    end

    // the node may pass a write on before its response is seen
    if (pending_state != SLOT_DROPPED && control_write(pending_valid, pending_flit))
      enable_write(pending_flit[0], pending_time);
  endfunction

  function automatic void drive_ring_input();
    ring_request next;
    next = null;
    if (ring_queue.size() > 0)
      next = ring_queue.pop_front();
    else if (ring_noise_percent > 0 && ring_random.chance(ring_noise_percent))
      next = new(noise_flit());
    driven_request = next;
    if (next != null) begin
      ring_in_valid <= 1'b1;
      ring_in_flit <= next.flit;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_flit <= port_random.bits64()[47:0];
    end
  endfunction

  // random traffic that leaves the decode enable alone
  function automatic bit [47:0] noise_flit();
    bit [7:0] address;
    address = ring_random.chance(70) ? 8'(ring_random.range(0, 7)) : 8'(ring_random.next());
    case (ring_random.range(0, 5))
      0, 1: return make_flit(COMMAND_READ, 6'd0, address, ring_random.next());
      2: return make_flit(ring_random.chance(50) ? COMMAND_READ : COMMAND_WRITE, 6'(ring_random.range(1, 63)), address,
                          ring_random.next());
      3: return make_flit(COMMAND_RESPONSE, 6'(ring_random.next()), address, ring_random.next());
      4: return make_flit(COMMAND_NONE, 6'(ring_random.next()), address, ring_random.next());
      default: return make_flit(COMMAND_WRITE, 6'd0, address == ADDRESS_CONTROL ? ADDRESS_ID : address,
                                ring_random.next());
    endcase
  endfunction

  function automatic void check_flit(bit [47:0] flit, bit [47:0] out, realtime taken);
    bit [1:0] command;
    bit [5:0] hops;
    bit [7:0] address;
    bit [31:0] data;
    {command, hops, address, data} = flit;
    if ((command == COMMAND_READ || command == COMMAND_WRITE) && hops != 0) begin
      if (out !== make_flit(command, hops - 6'd1, address, data))
        fail($sformatf("flit %h forwarded as %h", flit, out));
    end else if (command == COMMAND_READ) begin
      if (out[47:32] !== {COMMAND_RESPONSE, 6'd0, address})
        fail($sformatf("read %h answered as %h", flit, out));
      check_read(address, out[31:0], taken);
    end else if (command == COMMAND_WRITE) begin
      if (out !== make_flit(COMMAND_RESPONSE, 6'd0, address, data))
        fail($sformatf("write %h answered as %h", flit, out));
    end else if (out !== flit) begin
      fail($sformatf("flit %h passed on as %h", flit, out));
    end
  endfunction

  function automatic realtime read_window_low(realtime at);
    realtime low;
    low = at - SNAPSHOT_AGE_NS - 2 * period_ns;
    if (core_reset_active || core_reset_finish > low - 4 * RING_PERIOD_NS)
      if (core_reset_start - SNAPSHOT_AGE_NS - 2 * period_ns < low)
        low = core_reset_start - SNAPSHOT_AGE_NS - 2 * period_ns;
    return low;
  endfunction

  // a read while rst_n is low returns the last snapshot taken before the reset
  function automatic realtime snapshot_latest(realtime at);
    if (at >= core_reset_start && (core_reset_active || at <= core_reset_finish))
      return core_reset_start;
    return at;
  endfunction

  function automatic bit counter_allowed(bit stalls, longint value, realtime at, realtime low);
    longint smallest;
    longint largest;
    longint count;
    int index;
    bit found;
    smallest = 0;
    largest = 0;
    found = 1'b0;
    for (int back = 1; back <= HISTORY && back <= history_count; back++) begin
      index = (history_next - back + HISTORY) % HISTORY;
      if (history_time[index] > at)
        continue;
      count = stalls ? history_stalls[index] : history_beats[index];
      if (!found || count < smallest)
        smallest = count;
      if (!found || count > largest)
        largest = count;
      found = 1'b1;
      if (history_time[index] < low)
        break;
    end
    if (!found)
      return value == 0;
    return value >= smallest && value <= largest;
  endfunction

  function automatic void check_read(bit [7:0] address, bit [31:0] value, realtime at);
    realtime low;
    bit zero_allowed;
    busy_read_t read;
    low = read_window_low(at);
    zero_allowed = at < ring_zero_until && value == 0;
    case (address)
      ADDRESS_ID: begin
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %h, %h expected", value, ID_VALUE));
      end
      ADDRESS_CONTROL: begin
        if (value[31:1] != 0)
          fail($sformatf("CONTROL reads %h, with bits above the decode enable set", value));
        if (!zero_allowed && !enable_allowed(value[0], at, low))
          fail($sformatf("CONTROL reads %h, which the core did not use within the snapshot age", value));
      end
      ADDRESS_STATUS: begin
        if ((value & ~STATUS_DEFINED_BITS) != 0)
          fail($sformatf("STATUS reads %h, with undefined bits set", value));
        if (!zero_allowed && !enable_allowed(value[13], at, low))
          fail($sformatf("STATUS reads %h, whose decode enable the core did not use within the snapshot age", value));
        if (!zero_allowed) begin
          read.value = value[12];
          read.low = low;
          read.at = at;
          busy_reads.push_back(read);
        end
      end
      ADDRESS_OUT_BEATS, ADDRESS_OUT_STALLS: begin
        if (!zero_allowed && !counter_allowed(address == ADDRESS_OUT_STALLS, longint'(value), snapshot_latest(at), low))
          fail($sformatf("register %0d reads %0d, which the bench never counted within the snapshot age%s (now %0d)",
                         address, value, snapshot_latest(at) < at ? " before the core reset" : "",
                         address == ADDRESS_OUT_STALLS ? out_stalls : out_beats));
      end
      ADDRESS_MISS_STALLS, ADDRESS_COPIES: begin
        if (at < ring_zero_until || low <= core_reset_finish || core_reset_active) begin
          last_read_epoch[address] = -1;
        end else begin
          if (last_read_epoch[address] == ring_epoch && longint'(value) < last_read_value[address])
            fail($sformatf("register %0d went back from %0d to %0d", address, last_read_value[address], value));
          last_read_value[address] = longint'(value);
          last_read_epoch[address] = ring_epoch;
        end
      end
      default: begin
        if (value != 0)
          fail($sformatf("unused address %h reads %h", address, value));
      end
    endcase
  endfunction

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  function automatic int pick_row(int page);
    int row;
    if (page == focus_page && focus_rows.size() > 0 && random.chance(focus_percent))
      return focus_rows[random.range(0, focus_rows.size() - 1)];
    do
      row = random.range(0, 255);
    while (forbidden[page][row]);
    return row;
  endfunction

  function automatic void push_beat(bit [63:0] data, bit last);
    code_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.fills_before = queued_fills;
    code_queue.push_back(beat);
    queued_beats++;
  endfunction

  function automatic bit [63:0] code_beat(int page);
    bit [63:0] data;
    for (int k = 0; k < 8; k++)
      data[8*k +: 8] = 8'(pick_row(page));
    return data;
  endfunction

  function automatic bit [63:0] outlier_beat();
    bit [63:0] data;
    for (int slot = 0; slot < OUTLIER_SLOTS; slot++)
      data[16*slot +: 16] = random.bf16();
    return data;
  endfunction

  // Random junk above bit 29 for valid headers. The final revision requires its reserved bits to be 0, so only
  // the unused outlier slots keep junk there, while the base revision gets junk in every bit it ignores.
  function automatic bit [63:30] upper_junk();
    bit [63:0] junk;
    junk = random.bits64();
    if (OUTLIERS)
      junk &= ~RESERVED_BITS;
    return junk[63:30];
  endfunction

  // Header tlast is ignored outside a discard, so we set it now and then.
  function automatic void push_block(int page, bit start, int next_page, bit next_valid, bit last, bit [15:0] scale);
    bit [63:0] header;
    int count;
    header = make_header(scale, start, 2'(page), 2'(next_page), next_valid, HEADER_TAG, upper_junk());
    count = 0;
    if (OUTLIERS || outlier_format) begin
      if (random.chance(outlier_percent))
        count = random.range(1, OUTLIER_SLOTS);
      header[34:32] = 3'(count);
    end
    push_beat(header, random.chance(5));
    if (count > 0)
      push_beat(outlier_beat(), random.chance(5));
    push_beat(code_beat(page), random.chance(5));
    push_beat(code_beat(page), last);
  endfunction

  // a block with chosen tlast bits and random outliers
  function automatic void push_fixed_block(int page, bit start, int count, bit outlier_last, bit last);
    push_beat(set_outliers(make_header(random.scale(), start, 2'(page), 2'd0, 1'b0, HEADER_TAG, upper_junk()),
                           3'(count), 24'(random.next())), 1'b0);
    if (count > 0)
      push_beat(outlier_beat(), outlier_last);
    push_beat(code_beat(page), 1'b0);
    push_beat(code_beat(page), last);
  endfunction

  // the final revision's malformed headers carry random outlier fields
  function automatic void push_bad_header(bit [7:0] tag, bit start, bit last = 1'b0);
    bit [63:30] upper;
    upper = '0;
    if (OUTLIERS)
      upper = 34'(random.bits64());
    push_beat(make_header(random.scale(), start, 2'(random.next()), 2'(random.next()), 1'b1, tag, upper), last);
  endfunction

  function automatic void push_group(int page, int next_page, bit next_valid, int blocks, bit end_layer);
    for (int block = 0; block < blocks; block++)
      push_block(page, block == 0, next_page, next_valid, end_layer && block == blocks - 1, random.scale());
  endfunction

  function automatic void push_fill(int page, int row, bit [255:0] data);
    fill_item_t item;
    item.page = 2'(page);
    item.row = 8'(row);
    item.data = data;
    item.beats_before = queued_beats;
    fill_queue.push_back(item);
    queued_fills++;
  endfunction

  function automatic bit [255:0] random_row();
    bit [255:0] data;
    for (int i = 0; i < 16; i++)
      data[16*i +: 16] = random.bf16();
    return data;
  endfunction

  task automatic wait_fills(int limit);
    longint start;
    start = cycle;
    while (fill_queue.size() > 0 || fill_offered || pages.confirmed != pages.accepted) begin
      @(negedge clk);
      if (cycle - start > paced_limit(limit))
        fail("fill port stopped taking rows");
    end
  endtask

  task automatic fill_pages(bit [3:0] mask);
    for (int page = 0; page < 4; page++)
      if (mask[page])
        for (int row = 0; row < 256; row++)
          push_fill(page, row, random_row());
    wait_fills(4000);
  endtask

  function automatic longint outstanding_beats();
    longint count;
    count = 0;
    foreach (expected[i])
      count += CODE_BEAT_ISSUES * expected[i].code_beats;
    return count - expected_beat;
  endfunction

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (code_queue.size() > 0 || code_offered || outstanding_beats() > 0) begin
      @(negedge clk);
      if (cycle - start > paced_limit(limit))
        fail($sformatf("stream did not drain: %0d beats queued, %0d weight beats outstanding",
                       code_queue.size(), outstanding_beats()));
    end
  endtask

  function automatic ring_request ring_post(bit [47:0] flit);
    ring_request request;
    request = new(flit);
    ring_queue.push_back(request);
    return request;
  endfunction

  task automatic ring_send(bit [47:0] flit, output ring_request request);
    longint start;
    request = new(flit);
    ring_queue.push_back(request);
    start = ring_cycle;
    while (!request.done && !request.dropped) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 200)
        fail("ring request never came back");
    end
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    ring_request request;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_send(make_flit(COMMAND_READ, 6'd0, address, ring_random.next()), request);
      if (request.done) begin
        value = request.response[31:0];
        return;
      end
    end
    fail("ring reads keep being dropped");
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    ring_request request;
    ring_send(make_flit(COMMAND_WRITE, 6'd0, address, data), request);
    if (!request.done)
      fail("ring write dropped outside a ring reset");
  endtask

  // reads after the snapshot age, so they show the present state
  task automatic ring_read_settled(bit [7:0] address, output bit [31:0] value);
    wait_ring_cycles(10);
    ring_read(address, value);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] want, string what);
    bit [31:0] value;
    ring_read_settled(address, value);
    if (value !== want)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, want));
  endtask

  // counters, enable and format error at rest
  task automatic check_idle_registers(bit copies_known, bit tags_known, bit format_error);
    bit [31:0] value;
    longint start;
    wait_drained(5000);

    // lookahead copies may still run after the last weights
    start = cycle;
    value = 32'h1000;
    while (value[12]) begin
      wait_ring_cycles(4);
      ring_read(ADDRESS_STATUS, value);
      if (cycle - start > 2000)
        fail($sformatf("STATUS stays busy with nothing in flight: %h", value));
    end
    wait_ring_cycles(10);
    ring_read(ADDRESS_OUT_BEATS, value);
    if (value != 32'(out_beats))
      fail($sformatf("OUT_BEATS at rest reads %0d, the bench counted %0d", value, out_beats));
    ring_read(ADDRESS_OUT_STALLS, value);
    if (value != 32'(out_stalls))
      fail($sformatf("OUT_STALLS at rest reads %0d, the bench counted %0d", value, out_stalls));
    if (copies_known) begin
      ring_read(ADDRESS_COPIES, value);
      if (value != 32'(sequencer.copies))
        fail($sformatf("COPIES at rest reads %0d, the page sequencing rules give %0d", value, sequencer.copies));
    end
    ring_read(ADDRESS_STATUS, value);
    if (value[0] !== format_error || value[12] !== 1'b0 || value[13] !== 1'b1)
      fail($sformatf("STATUS at rest reads %h: format error %0b, busy 0 and enable 1 expected", value, format_error));
    if (tags_known && !sequencer.status_matches(value))
      fail($sformatf("STATUS at rest reads %h, but the halves should hold %0b:%0d and %0b:%0d", value,
                     sequencer.tag_valid[0], sequencer.tag_page[0], sequencer.tag_valid[1], sequencer.tag_page[1]));
    ring_read(ADDRESS_CONTROL, value);
    if (value != CONTROL_RESET)
      fail($sformatf("CONTROL at rest reads %h", value));
  endtask

  function automatic void open_window();
    window_first = -1;
    window_last = -1;
    window_beats = 0;
  endfunction

  function automatic longint window_rate();
    if (window_beats == 0)
      return 0;
    return window_beats * BEAT_WEIGHTS * 1000 / (window_last - window_first + 1);
  endfunction

  task automatic expect_no_bubble(string what);
    if (window_rate() < 1000 * BEAT_WEIGHTS)
      fail($sformatf("%s: %0d weight beats took %0d cycles", what, window_beats, window_last - window_first + 1));
  endtask

  // Stream feeder: keeps the code queue topped up with whole groups

  always @(negedge clk) begin
    if (feeder_on && code_queue.size() < 96)
      feed_group();
  end

  function automatic void feed_group();
    int page;
    int next_page;
    int blocks;
    bit end_layer;
    if (feeder_malformed_percent > 0 && random.chance(feeder_malformed_percent)) begin
      feed_malformed();
      return;
    end
    page = feeder_next_page;
    next_page = feeder_pages[random.range(0, feeder_pages.size() - 1)];
    feeder_next_page = next_page;
    if (random.chance(feeder_short_percent))
      blocks = random.range(1, 8);
    else
      blocks = random.range(feeder_min_blocks, feeder_max_blocks);
    feeder_group_in_layer++;
    end_layer = feeder_group_in_layer >= feeder_layer_groups;
    if (end_layer)
      feeder_group_in_layer = 0;
    if (random.chance(feeder_lookahead_percent))
      push_group(page, next_page, 1'b1, blocks, end_layer);
    else
      push_group(page, random.range(0, 3), random.chance(50) && feeder_lookahead_percent < 100, blocks, end_layer);
  endfunction

  // a bad header, some beats, and a beat with tlast that ends the discard
  function automatic void feed_malformed();
    bit [7:0] tag;
    bit [63:0] header;
    if (OUTLIERS && random.chance(30)) begin
      header = make_header(random.scale(), 1'b1, 2'(random.next()), 2'(random.next()), 1'b1);
      if (random.chance(50)) begin
        header = set_outliers(header, 3'(random.range(5, 7)), 24'(random.next()));
      end else begin
        header = set_outliers(header, 3'(random.range(0, 4)), 24'(random.next()));
        header[reserved_position(random.range(0, RESERVED_COUNT - 1))] = 1'b1;
      end
      push_beat(header, random.chance(30));
    end else if (feeder_group_in_layer == 0 && random.chance(50)) begin
      push_bad_header(HEADER_TAG, 1'b0, OUTLIERS && random.chance(30));
    end else begin
      do
        tag = 8'(random.next());
      while (tag == HEADER_TAG);
      push_bad_header(tag, random.chance(50), OUTLIERS && random.chance(30));
    end
    for (int beat = random.range(0, 6); beat > 0; beat--)
      push_beat(random.bits64(), 1'b0);
    push_beat(random.bits64(), 1'b1);
    feeder_group_in_layer = 0;
  endfunction

  // A paced run queues a fixed number of beats for each phase at once, enough to keep two lanes busy, so that
  // nothing else queued meanwhile can land inside it.
  function automatic void start_feeder(int beats);
    longint start;
    if (paced) begin
      start = queued_beats;
      while (queued_beats - start < beats)
        feed_group();
    end else begin
      feeder_on = 1'b1;
    end
  endfunction

  // A paced run resets only an empty design, since what a reset cuts off depends on the lane count.
  task automatic drain_before_reset();
    if (paced) begin
      if (code_transfers < code_stop_at)
        wait_drained(5000);
      else
        wait_drained_partial(2000);
      wait_fills(4000);
    end
  endtask

  function automatic int paced_limit(int limit);
    return paced ? 8 * limit : limit;
  endfunction

  function automatic void feeder_setup(int first_page, int min_blocks, int max_blocks, int lookahead_percent,
                                       int layer_groups);
    feeder_next_page = first_page;
    feeder_min_blocks = min_blocks;
    feeder_max_blocks = max_blocks;
    feeder_lookahead_percent = lookahead_percent;
    feeder_layer_groups = layer_groups;
    feeder_group_in_layer = 0;
  endfunction

  // Run start and end

  task automatic announce(string covers);
    $display("TEST %s: %s", test_name, covers);
  endtask

  // resets fall after time zero, so that the asynchronous reset has an edge to act on
  task automatic start_run();
    #(period_ns * 0.2);
    core_reset_begin();
    ring_reset_begin();
    checking = 1'b1;
    ring_checking = 1'b1;
    check_core_gated();
    check_ring_gated();
    #(RESET_MIN_NS + 10.0);
    core_reset_end();
    @(negedge ring_clk);
    ring_reset_end();
    wait_cycles(10);
  endtask

  task automatic finish_run();
    wait_drained(20000);
    wait_cycles(100);
    if (expected.size() != 0 && outstanding_beats() != 0)
      fail("blocks left without weights");
    $display("  code_tready compared at %0d edges, %0d with decode enable 0; STATUS busy compared in %0d reads of 1 and %0d of 0",
             ready_compared, ready_compared_disabled, busy_compared[1], busy_compared[0]);
    if (ready_compared == 0)
      fail("bench error: code_tready never compared with its rule");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Tests

  task automatic test_workload();
    int layer_pages[12] = '{0, 1, 1, 2, 0, 3, 0, 2, 1, 1, 3, 0};
    longint rate;
    announce({"never-starved stream, wt_ready high, three layers of 64-block groups that change page by lookahead, ",
              "repeat a page and return to an earlier page; throughput and latency figures (R1, R4, R5, R12)",
              OUTLIERS ? "; an outlier beat in every block" : ""});
    start_run();
    fill_pages(4'b1111);
    if (OUTLIERS)
      outlier_percent = 100;
    open_window();
    latency_skip_first = 1'b1;
    latency_from = 0;
    for (int group = 0; group < 12; group++)
      push_group(layer_pages[group], group < 11 ? layer_pages[group + 1] : 0, group < 11, 64, group % 4 == 3);
    wait_drained(20000);
    rate = window_rate();
    $display("FIGURE weights_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (window_beats != 12 * 64 * BLOCK_BEATS)
      fail($sformatf("%0d weight beats for %0d blocks", window_beats, 12 * 64));
    if (rate < 1000 * BEAT_WEIGHTS)
      fail($sformatf("throughput %0d weights per 1,000 cycles is below %0d", rate, 1000 * BEAT_WEIGHTS));
    if (latency_count == 0)
      fail("no code beat gave a latency sample");
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is above %0d", latency_max, LATENCY_LIMIT));
    check_idle_registers(1'b1, 1'b1, 1'b0);
    finish_run();
  endtask

  function automatic bit [255:0] pair_row(bit [15:0] a, bit [15:0] b);
    return {{8{b}}, {8{a}}};
  endfunction

  function automatic void push_chosen_block(bit [63:0] header, bit [63:0] values, bit [63:0] code_a, bit [63:0] code_b,
                                            bit outlier_last, bit last);
    push_beat(header, 1'b0);
    if (header[34:32] != 3'd0)
      push_beat(values, outlier_last);
    push_beat(code_a, 1'b0);
    push_beat(code_b, last);
  endfunction

  function automatic bit [63:0] chosen_header(bit [15:0] scale, bit start, int page, int count, bit [23:0] positions);
    return set_outliers(make_header(scale, start, 2'(page), 2'd0, 1'b0, HEADER_TAG, upper_junk()), 3'(count),
                        positions);
  endfunction

  // Outliers over the arith pages. Page 0 holds special values in rows 64-87 of codebook 0 and rows 96-98 of
  // codebook 1, page 1 holds far-apart pairs.
  function automatic void push_outlier_cases();
    bit [15:0] special_values[16] = '{16'h7F81, 16'hFF81, 16'h7FFF, 16'hFFFF, 16'h7FA5, 16'hFFC0, 16'h7FC0, 16'h7F80,
                                      16'hFF80, 16'h0001, 16'h807F, 16'h0040, 16'h8000, 16'h0000, 16'h7F7F, 16'h0080};
    bit [15:0] special_scales[7] = '{16'h7FC1, 16'h7F80, 16'hFF80, 16'h0000, 16'h8000, 16'h0001, 16'h3F80};
    int patterns[8][5] = '{'{4, 0, 0, 0, 0}, '{4, 0, 1, 2, 0}, '{3, 0, 1, 1, 1}, '{2, 0, 0, 1, 1},
                           '{4, 0, 0, 1, 1}, '{4, 0, 1, 1, 1}, '{3, 0, 0, 0, 0}, '{1, 0, 0, 0, 0}};
    bit [23:0] positions;
    bit [63:0] values;
    bit [63:0] code_a;
    bit [63:0] code_b;

    // every slot at every position
    for (int block = 0; block < 64; block++) begin
      for (int slot = 0; slot < OUTLIER_SLOTS; slot++)
        positions[6*slot +: 6] = 6'(block + 17 * slot);
      push_chosen_block(chosen_header(random.scale(), block == 0, 1, 4, positions), outlier_beat(), code_beat(1),
                        code_beat(1), random.chance(10), block == 63);
    end

    // every count, with unused slots aimed at used positions
    for (int count = 0; count <= OUTLIER_SLOTS; count++)
      for (int block = 0; block < 6; block++) begin
        positions = 24'(random.next());
        values = outlier_beat();
        for (int slot = count; slot < OUTLIER_SLOTS; slot++) begin
          if (count > 0)
            positions[6*slot +: 6] = positions[6*random.range(0, count - 1) +: 6];
          values[16*slot +: 16] = {random.chance(50), 8'hFF, 7'(random.range(1, 127))};
        end
        push_chosen_block(chosen_header(random.scale(), count == 0 && block == 0, 1, count, positions), values,
                          code_beat(1), code_beat(1), random.chance(10), count == OUTLIER_SLOTS && block == 5);
      end

    // repeated positions, used and unused
    foreach (patterns[pattern])
      for (int block = 0; block < 3; block++) begin
        bit [5:0] spot[3];
        spot[0] = 6'(random.range(0, 63));
        spot[1] = spot[0] + 6'(random.range(1, 21));
        spot[2] = spot[1] + 6'(random.range(1, 21));
        values = outlier_beat();
        for (int slot = 0; slot < OUTLIER_SLOTS; slot++) begin
          positions[6*slot +: 6] = spot[patterns[pattern][1 + slot]];
          for (int other = 0; other < slot; other++)
            if (values[16*other +: 16] == values[16*slot +: 16])
              values[16*slot] = ~values[16*slot];
        end
        push_chosen_block(chosen_header(random.scale(), pattern == 0 && block == 0, 0, patterns[pattern][0], positions),
                          values, code_beat(0), code_beat(0), 1'b0, pattern == 7 && block == 2);
      end

    // special outliers, on weights whose decoded value is special too
    foreach (special_scales[scale])
      for (int block = 0; block < 4; block++) begin
        for (int slot = 0; slot < OUTLIER_SLOTS; slot++) begin
          positions[6*slot +: 6] = 6'(16 * slot + random.range(0, 15));
          values[16*slot +: 16] = special_values[4 * block + slot];
        end
        for (int vector = 0; vector < 4; vector++) begin
          code_a[16*vector +: 16] = {8'(96 + random.range(0, 2)), 8'(64 + random.range(0, 23))};
          code_b[16*vector +: 16] = {8'(96 + random.range(0, 2)), 8'(64 + random.range(0, 23))};
        end
        push_chosen_block(chosen_header(special_scales[scale], scale == 0 && block == 0, 0, 4, positions), values,
                          code_a, code_b, 1'b0, scale == 6 && block == 3);
      end
  endfunction

  // one block a triple, with a in codebook 0 and b in codebook 1 of one row
  task automatic test_arith();
    arith_case_t cases[$];
    bit [15:0] specials[24] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0080, 16'h8080, 16'h7F7F, 16'hFF7F,
                                 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81, 16'hFFFF, 16'h3F80, 16'hBF80, 16'h3F81,
                                 16'h3B80, 16'h3B7F, 16'h3F00, 16'h4000, 16'h7B00, 16'h0D80, 16'h3280, 16'hAE80};
    bit [15:0] extra[27][3] = '{
      '{16'h3F80, 16'h3B80, 16'h3F80}, '{16'h3F81, 16'h3B80, 16'h3F80}, '{16'hBF81, 16'hBB80, 16'h3F80},
      '{16'h7F7F, 16'h7B00, 16'h3F80}, '{16'h7F7F, 16'h7A80, 16'h3F80}, '{16'hFF7F, 16'hFB00, 16'h3F80},
      '{16'h3280, 16'hAE00, 16'h0D80}, '{16'h3280, 16'hAE80, 16'h0D80}, '{16'hB280, 16'h2E80, 16'h0D80},
      '{16'h0000, 16'h3F80, 16'h3F80}, '{16'h3F80, 16'hBF80, 16'h0000}, '{16'hBF80, 16'hBF80, 16'h0000},
      '{16'h3F80, 16'h3F80, 16'h8000}, '{16'hFF80, 16'h3F80, 16'h3F80}, '{16'h7F80, 16'h7F80, 16'h3F80},
      '{16'h7F81, 16'h0000, 16'h0000}, '{16'hFFC0, 16'h3F80, 16'h3F80}, '{16'h3F80, 16'h3F80, 16'h7FC1},
      '{16'h3F80, 16'h3F80, 16'h0001}, '{16'h7F80, 16'h3F80, 16'h0040}, '{16'h3F80, 16'hBF7F, 16'h3F80},
      '{16'h7F00, 16'hFF00, 16'h4000}, '{16'h7F7F, 16'hFF00, 16'h4000}, '{16'h0080, 16'h8000, 16'h3F80},
      '{16'h0080, 16'h0080, 16'h3F00}, '{16'h00FF, 16'h0000, 16'h3F00}, '{16'h7F00, 16'h7F00, 16'h3E80}
    };
    int row;
    announce({"review vectors and every example row, special values, range boundaries, ties and random ",
              "far-apart pairs through codebooks loaded with chosen values (R2)",
              OUTLIERS ? {"; outliers in every slot at every position, every count with junk in unused slots, repeated ",
                          "positions, NaN payloads, infinities, subnormals and zeros over special decoded weights"} : ""});
    start_run();

    // model against the examples
    for (int i = 0; i < EXAMPLE_COUNT; i++) begin
      if (decode_value(EXAMPLES[i].a, EXAMPLES[i].b, EXAMPLES[i].scale) != EXAMPLES[i].result)
        fail($sformatf("model disagrees with example %0d", i));
      cases.push_back(EXAMPLES[i]);
    end
    foreach (extra[i]) begin
      arith_case_t item;
      item.a = extra[i][0];
      item.b = extra[i][1];
      item.scale = extra[i][2];
      item.result = decode_value(item.a, item.b, item.scale);
      cases.push_back(item);
    end

    // page 0: chosen triples from row 0, specials in rows 64-87 and 96-98
    foreach (cases[i])
      push_fill(0, i, pair_row(cases[i].a, cases[i].b));
    for (int i = 0; i < 24; i++)
      push_fill(0, 64 + i, pair_row(specials[i], 16'h3F80));
    for (int group = 0; group < 3; group++) begin
      bit [255:0] data;
      data = pair_row(16'h3F80, 16'h3F80);
      for (int i = 0; i < 8; i++)
        data[128 + 16*i +: 16] = specials[8*group + i];
      push_fill(0, 96 + group, data);
    end
    for (row = 0; row < 256; row++)
      if (!(row < cases.size() || (row >= 64 && row < 88) || (row >= 96 && row < 99)))
        push_fill(0, row, random_row());

    // page 1: far-apart pairs in each row
    for (row = 0; row < 256; row++) begin
      bit [255:0] data;
      for (int i = 0; i < 8; i++) begin
        int exponent_a;
        int exponent_b;
        exponent_a = random.range(1, 254);
        exponent_b = exponent_a + (random.chance(50) ? 1 : -1) * random.range(0, 40);
        if (exponent_b < 1)
          exponent_b = 1;
        if (exponent_b > 254)
          exponent_b = 254;
        data[16*i +: 16] = {random.chance(50), 8'(exponent_a), 7'(random.next())};
        data[128 + 16*i +: 16] = {random.chance(50), 8'(exponent_b), 7'(random.next())};
      end
      push_fill(1, row, data);
    end
    wait_fills(2000);

    // chosen triples
    foreach (cases[i]) begin
      push_beat(make_header(cases[i].scale, 1'b1, 2'd0, 2'd0, 1'b0), 1'b0);
      push_beat({8{8'(i)}}, 1'b0);
      push_beat({8{8'(i)}}, 1'b0);
    end

    // every special pair under every special scale
    foreach (specials[scale]) begin
      int vector;
      bit [63:0] beat;
      vector = 0;
      for (int a = 0; a < 24; a++)
        for (int group = 0; group < 3; group++) begin
          beat[16*(vector % 4) +: 16] = {8'(96 + group), 8'(64 + a)};
          if (vector % 8 == 0)
            push_beat(make_header(specials[scale], vector == 0, 2'd0, 2'd0, 1'b0), 1'b0);
          if (vector % 4 == 3)
            push_beat(beat, 1'b0);
          vector++;
        end
    end

    // random far-apart pairs with random scales
    for (int block = 0; block < 120; block++) begin
      bit [63:0] beat;
      push_beat(make_header(random.chance(80) ? random.scale() : random.bf16(), block == 0, 2'd1, 2'd0, 1'b0),
                1'b0);
      for (int half = 0; half < 2; half++) begin
        for (int vector = 0; vector < 4; vector++) begin
          row = random.range(0, 255);
          beat[16*vector +: 16] = {8'(row), 8'(row)};
        end
        push_beat(beat, half == 1 && block == 119);
      end
    end
    if (OUTLIERS)
      push_outlier_cases();
    wait_drained(20000);
    $display("  %0d chosen triples, %0d special triples, %0d random vectors", cases.size(), 24 * 24 * 24, 120 * 8);
    if (OUTLIERS) begin
      $display("  outlier counts 0 to 4 in %0d, %0d, %0d, %0d and %0d blocks, %0d with repeated positions, %0d special values",
               parser.count_seen[0], parser.count_seen[1], parser.count_seen[2], parser.count_seen[3],
               parser.count_seen[4], parser.repeated_blocks, parser.special_values);
      for (int count = 0; count <= OUTLIER_SLOTS; count++)
        if (parser.count_seen[count] == 0)
          fail($sformatf("bench error: no block with %0d outliers", count));
      if (parser.positions_missing() != 0)
        fail($sformatf("bench error: %0d slot positions never used", parser.positions_missing()));
      if (parser.repeated_blocks == 0 || parser.payload_nans == 0 || parser.ignored_tlast == 0)
        fail("bench error: no repeated position, NaN payload or outlier beat with code_tlast");
    end
    finish_run();
  endtask

  task automatic test_stall();
    announce({"wt_ready low from the start, in long stretches, randomly and periodically; data held while not ready; ",
              "latency back to 12 cycles within 16 cycles of wt_ready going high for good (R12)"});
    start_run();
    fill_pages(4'b0011);
    feeder_pages = '{0, 1};
    feeder_setup(0, 64, 80, 100, 4);
    latency_skip_first = 1'b1;

    // no ready before the first beat
    ready_mode = READY_LOW;
    start_feeder(4000);
    valid_while_not_ready = 0;
    for (int wait_count = 0; valid_while_not_ready < 40; wait_count++) begin
      wait_cycles(1);
      if (wait_count > 2000)
        fail("wt_valid did not rise while wt_ready was low");
    end

    // long stretches
    ready_mode = READY_HIGH;
    wait_cycles(60);
    ready_mode = READY_LOW;
    wait_cycles(250);
    ready_mode = READY_HIGH;
    wait_cycles(30);
    ready_mode = READY_LOW;
    wait_cycles(400);

    // random
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(1200);
    ready_percent = 15;
    wait_cycles(600);
    ready_percent = 85;
    wait_cycles(600);

    // periodic
    ready_mode = READY_PERIODIC;
    foreach (ready_patterns[i]) begin
      ready_high_cycles = ready_patterns[i][0];
      ready_low_cycles = ready_patterns[i][1];
      ready_phase = 0;
      wait_cycles(400);
    end

    // high for good
    ready_mode = READY_HIGH;
    latency_from = cycle + 1 + LATENCY_RECOVERY;
    latency_max = 0;
    latency_count = 0;
    wait_cycles(1200);
    feeder_on = 1'b0;
    wait_drained(5000);
    $display("  largest latency after recovery %0d cycles over %0d code beats", latency_max, latency_count);
    if (latency_count < 100)
      fail("too few code beats after wt_ready went high for good");
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, %0d cycles after wt_ready went high for good", latency_max,
                     LATENCY_RECOVERY));
    check_idle_registers(1'b0, 1'b0, 1'b0);
    finish_run();
  endtask

  // MISS_STALLS at rest
  task automatic read_miss_stalls(output longint value);
    bit [31:0] word;
    wait_cycles(20);
    ring_read_settled(ADDRESS_MISS_STALLS, word);
    value = longint'(word);
  endtask

  longint scenario_stalls;
  int scenario_misses;

  task automatic scenario_begin();
    read_miss_stalls(scenario_stalls);
    scenario_misses = sequencer.misses;
    open_window();
  endtask

  // looked-ahead groups of 64 blocks or more must show no stall
  task automatic scenario_end(string name, bit hidden);
    longint after;
    wait_drained(20000);
    check_idle_registers(1'b1, 1'b1, 1'b0);
    read_miss_stalls(after);
    $display("  %s: %0d copies in all, %0d miss stall cycles", name, sequencer.copies, after - scenario_stalls);
    if (sequencer.misses != scenario_misses && after == scenario_stalls)
      fail($sformatf("%s: a group missed its page but MISS_STALLS stayed at %0d", name, after));
    if (hidden) begin
      expect_no_bubble(name);
      if (after != scenario_stalls)
        fail($sformatf("%s: MISS_STALLS rose from %0d to %0d with every copy looked ahead", name, scenario_stalls,
                       after));
    end
  endtask

  // pages 1 and 2 in the two halves, with page 2 read last
  task automatic hold_pages_one_two(bit tags_known);
    push_group(1, 0, 1'b0, 3, 1'b1);
    check_idle_registers(tags_known, tags_known, 1'b0);
    push_group(2, 0, 1'b0, 3, 1'b1);
    check_idle_registers(tags_known, tags_known, 1'b0);
  endtask

  // With pages 1 and 2 held, page 0 misses into the half of page 1 and pages 3, 1 and 3 follow it there. The page 3
  // group finds page 1 in the last copy queued into that half, so it misses and has its own copy made last.
  function automatic void push_queued_copy_layer();
    push_group(0, 2, 1'b1, 2, 1'b0);
    push_group(2, 3, 1'b1, 2, 1'b0);
    push_group(2, 1, 1'b1, 2, 1'b0);
    push_group(3, 0, 1'b0, 2, 1'b1);
  endfunction

  // the first group header taken after the one at a given cycle
  task automatic wait_next_header(longint previous, output longint header);
    longint start;
    start = cycle;
    while (group_start_cycle == previous) begin
      @(negedge clk);
      if (cycle - start > paced_limit(5000))
        fail("bench error: no group header taken");
    end
    header = group_start_cycle;
  endtask

  // the cycle at which the first weights of the oldest waiting group of a page are shown
  task automatic wait_first_weights(int page, output longint shown);
    longint start;
    start = cycle;
    while (expected.size() == 0 || expected[0].group.page != 2'(page) || expected_beat == 0) begin
      @(negedge clk);
      if (cycle - start > paced_limit(5000))
        fail($sformatf("no weights of the page %0d group within %0d cycles", page, cycle - start));
    end
    shown = present_cycle;
  endtask

  // The page 3 group must wait for the last row of its own copy, the fourth into its half after the layer's first
  // header, and not start on the earlier copy of page 3. A trailing block of page 2 releases any copy left queued.
  task automatic own_copy_behind_queue();
    longint header_cycle;
    longint weights_cycle;
    hold_pages_one_two(1'b1);
    scenario_begin();
    header_cycle = group_start_cycle;
    push_queued_copy_layer();
    push_group(2, 0, 1'b0, 1, 1'b1);
    wait_next_header(header_cycle, header_cycle);
    wait_first_weights(3, weights_cycle);
    scenario_end("own copy behind a queued copy of another page", 1'b0);
    $display("  own copy behind a queued copy: page 3 group's first weights %0d cycles after the layer's first header",
             weights_cycle - header_cycle);
    if (weights_cycle - header_cycle < 4 * PAGE_ROWS)
      fail($sformatf("own copy behind a queued copy: page 3 group's first weights %0d cycles after the layer's first header, before four copies could end",
                     weights_cycle - header_cycle));
  endtask

  task automatic test_groups();
    longint misses;
    int order[7] = '{0, 1, 3, 0, 2, 2, 1};
    int chosen[4];
    int first;
    announce({"cold start of a layer, short groups that miss, pages A,B,B,C with long and short groups, ",
              "groups not looked ahead, wrong lookahead, next page equal to own page, a group that misses behind a queued ",
              "copy of another page; COPIES and half tags (R6, R15)"});
    start_run();
    fill_pages(4'b1111);

    // cold start
    scenario_begin();
    push_group(2, 0, 1'b0, 3, 1'b1);
    scenario_end("cold start", 1'b0);
    read_miss_stalls(misses);
    if (misses < 240 || misses > 320)
      fail($sformatf("a cold page copy gave %0d miss stall cycles", misses));

    // short groups with lookahead
    scenario_begin();
    for (int group = 0; group < 7; group++)
      push_group(order[group], group < 6 ? order[group + 1] : 0, group < 6, random.range(1, 3), group == 6);
    scenario_end("short groups", 1'b0);

    // A,B,B,C with 64-block groups, A resident
    first = sequencer.tag_page[sequencer.active];
    chosen = '{first, (first + 1) % 4, (first + 1) % 4, (first + 2) % 4};
    scenario_begin();
    for (int group = 0; group < 4; group++)
      push_group(chosen[group], group < 3 ? chosen[group + 1] : 0, group < 3, 64, group == 3);
    scenario_end("A,B,B,C in 64-block groups", 1'b1);

    // A,B,B,C with short groups
    first = sequencer.tag_page[sequencer.active];
    chosen = '{first, (first + 3) % 4, (first + 3) % 4, (first + 2) % 4};
    scenario_begin();
    for (int group = 0; group < 4; group++)
      push_group(chosen[group], group < 3 ? chosen[group + 1] : 0, group < 3, 2, group == 3);
    scenario_end("A,B,B,C in 2-block groups", 1'b0);

    // not looked ahead, then a wrong lookahead
    first = sequencer.tag_page[sequencer.active];
    scenario_begin();
    push_group(first, 0, 1'b0, 4, 1'b0);
    push_group((first + 2) % 4, (first + 1) % 4, 1'b1, 4, 1'b0);
    push_group((first + 3) % 4, 0, 1'b0, 4, 1'b1);
    scenario_end("no lookahead and a wrong one", 1'b0);

    // next page equal to own page
    first = sequencer.tag_page[sequencer.active];
    scenario_begin();
    push_group(first, first, 1'b1, 64, 1'b0);
    push_group(first, first, 1'b1, 64, 1'b1);
    scenario_end("next page equal to own page", 1'b1);

    // own page copied over the half that holds the next page, which must then be copied back in time
    first = sequencer.tag_page[sequencer.active];
    push_group(first, (first + 1) % 4, 1'b1, 2, 1'b1);
    wait_drained(2000);
    wait_cycles(300);
    scenario_begin();
    push_group((first + 2) % 4, (first + 1) % 4, 1'b1, 64, 1'b0);
    push_group((first + 1) % 4, 0, 1'b0, 64, 1'b1);
    scenario_end("own page over the next page", 1'b0);
    expect_no_bubble("own page over the next page");

    // a new layer whose first page is not held
    first = 0;
    while (sequencer.holder(2'(first)) >= 0)
      first++;
    scenario_begin();
    push_group(first, 0, 1'b0, 5, 1'b1);
    scenario_end("cold layer", 1'b0);

    // The two-lane runs leave this out, so that they keep the stimulus of their recorded cycle counts. A paced
    // run has it at both lane counts, since both must get the same stream.
    if (LANES == 1 || paced)
      copy_queue_misses();
    own_copy_behind_queue();
    finish_run();
  endtask

  function automatic int unheld_page();
    int page;
    page = 0;
    while (sequencer.holder(2'(page)) >= 0)
      page++;
    return page;
  endfunction

  // Misses into each half from each place of the copy queue, each while the group's first code beat waits in the
  // code register. A looked-ahead copy between the two rounds moves the places by one against the halves.
  task automatic copy_queue_misses();
    scenario_begin();
    for (int round = 0; round < 2; round++) begin
      for (int miss = 0; miss < 4; miss++) begin
        push_group(unheld_page(), 0, 1'b0, 1, 1'b1);
        wait_drained(2000);
      end
      push_group(sequencer.tag_page[sequencer.active], unheld_page(), 1'b1, 1, 1'b1);
      wait_drained(2000);
    end
    scenario_end("misses from every place of the copy queue", 1'b0);
  endtask

  // offers a fill once a number of code beats has been taken, plus a delay, and returns when it is taken
  task automatic fill_at(longint beat_count, int delay, int page, int row, output int index);
    longint start;
    int previous;
    start = cycle;
    while (code_transfers < beat_count) begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail("stream stopped before a timed fill");
    end
    wait_cycles(delay);
    previous = pages.accepted;
    push_fill(page, row, random_row());
    while (pages.accepted == previous) begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail("timed fill not taken");
    end
    index = last_fill_index;
  endtask

  // COPIES at rest against the copies that the edges at the ports give, where they decide every copy
  function automatic void check_copies(bit [31:0] value, string when);
    if (!copy_model.known) begin
      $display("  COPIES %s reads %0d, not predicted: a fill met a copy at edges the ports do not decide", when, value);
      return;
    end
    $display("  COPIES %s reads %0d, predicted from the ports", when, value);
    if (value != 32'(copy_model.copies))
      fail($sformatf("COPIES %s reads %0d, the headers and fills at the ports give %0d", when, value, copy_model.copies));
  endfunction

  // A fill taken 7 cycles after the header that looks its page ahead. The copy into half 0 is stale from that
  // edge, so the next group's header finds no half holding the page and queues a second copy, which the held fill
  // makes stale too. The fill is written after both copies have read the page, and a third copy follows it.
  task automatic stale_lookahead_copy();
    bit [31:0] value;
    bit [1:0] reader;
    bit [1:0] spare;
    longint copies_before;
    longint misses_before;
    longint misses_after;
    longint header_cycle;
    longint fill_cycle;
    longint rise_cycle;
    longint weights_cycle;
    int previous;
    wait_drained(5000);
    wait_fills(1000);
    push_group(0, 1, 1'b1, 1, 1'b0);
    push_group(1, 0, 1'b0, 1, 1'b1);
    check_idle_registers(1'b0, 1'b0, 1'b0);
    ring_read_settled(ADDRESS_STATUS, value);
    if (value[4] !== 1'b1 || value[8] !== 1'b1)
      fail($sformatf("bench error: STATUS %h, both halves must hold a page", value));
    reader = value[10:9];
    spare = 2'd0;
    while (spare == value[6:5] || spare == value[10:9])
      spare++;
    ring_read(ADDRESS_COPIES, value);
    copies_before = longint'(value);
    check_copies(value, "before the stale copy");
    read_miss_stalls(misses_before);

    focus_page = spare;
    focus_rows = '{61};
    focus_percent = 40;
    previous = pages.accepted;
    header_cycle = group_start_cycle;
    push_group(reader, spare, 1'b1, 10, 1'b0);
    push_group(spare, 0, 1'b0, 2, 1'b1);
    while (group_start_cycle == header_cycle)
      @(negedge clk);
    header_cycle = group_start_cycle;
    while (cycle < header_cycle + 5)
      @(negedge clk);
    push_fill(spare, 61, random_row());
    while (pages.accepted == previous)
      @(negedge clk);
    fill_cycle = cycle;
    version_floor = last_fill_index + 1;
    rise_cycle = -1;
    while (rise_cycle < 0) begin
      @(negedge clk);
      if (fill_ready === 1'b1)
        rise_cycle = cycle;
      if (cycle - header_cycle > 2000)
        fail("fill_ready stayed low after the stale copy");
    end
    while (expected.size() > 0 && expected[0].group.page != spare)
      @(negedge clk);
    while (expected.size() > 0 && expected_beat == 0)
      @(negedge clk);
    weights_cycle = present_cycle;
    wait_drained(3000);
    focus_page = -1;
    check_idle_registers(1'b0, 1'b0, 1'b0);
    ring_read(ADDRESS_COPIES, value);
    check_copies(value, "after the stale copy");
    read_miss_stalls(misses_after);
    $display("  stale lookahead copy: fill taken %0d cycles and fill_ready high %0d cycles after the header, %0d copies, %0d miss stall cycles",
             fill_cycle - header_cycle, rise_cycle - header_cycle, longint'(value) - copies_before,
             misses_after - misses_before);
    if (fill_cycle != header_cycle + 7)
      fail("bench error: the fill was not taken 7 cycles after the header");
    if (longint'(value) - copies_before != 3)
      fail($sformatf("stale lookahead copy: COPIES rose by %0d, 3 expected", longint'(value) - copies_before));
    if (rise_cycle - header_cycle != 2 * PAGE_ROWS + 2)
      fail($sformatf("stale lookahead copy: fill_ready high %0d cycles after the header, %0d expected",
                     rise_cycle - header_cycle, 2 * PAGE_ROWS + 2));
    if (weights_cycle < rise_cycle + PAGE_ROWS)
      fail($sformatf("stale lookahead copy: first weights %0d cycles after fill_ready rose, before a third copy could end",
                     weights_cycle - rise_cycle));
    if (misses_after - misses_before != first_wait)
      fail($sformatf("stale lookahead copy: MISS_STALLS rose by %0d, the first pair waited %0d cycles",
                     misses_after - misses_before, first_wait));
  endtask

  // From a core reset, the layer of queued copies ends with two copies behind its last group and no header after
  // it. They must run to their end, so that busy falls and a fill of their page is written at rest.
  task automatic copies_without_header();
    bit [31:0] value;
    bit [31:0] status;
    longint fill_cycle;
    longint copies_before;
    longint rise_cycle;
    longint previous_cycle;
    int previous;
    wait_drained(5000);
    wait_fills(1000);
    core_reset_pulse(RESET_MIN_NS + 10.0);
    wait_cycles(20);
    fill_pages(4'b1111);
    hold_pages_one_two(1'b0);
    ring_read(ADDRESS_COPIES, value);
    copies_before = longint'(value);
    push_queued_copy_layer();
    wait_drained(5000);
    wait_cycles(2000);

    ring_read_settled(ADDRESS_STATUS, status);
    if (status[12] !== 1'b0)
      fail($sformatf("copies without a header: STATUS reads %h 2000 cycles after the last weights, busy 0 expected",
                     status));

    previous = pages.accepted;
    previous_cycle = cycle;
    push_fill(1, 7, random_row());
    while (pages.accepted == previous) begin
      @(negedge clk);
      if (cycle - previous_cycle > 100)
        fail("copies without a header: a fill at rest was not taken");
    end
    fill_cycle = cycle;
    rise_cycle = -1;
    while (rise_cycle < 0 && cycle - fill_cycle < 2000) begin
      @(negedge clk);
      if (fill_ready === 1'b1)
        rise_cycle = cycle;
    end
    if (rise_cycle < 0 || rise_cycle - fill_cycle > 4)
      fail($sformatf("copies without a header: fill_ready %s after a fill at rest, high again within 4 cycles expected",
                     rise_cycle < 0 ? $sformatf("still low %0d cycles", cycle - fill_cycle)
                                    : $sformatf("high %0d cycles", rise_cycle - fill_cycle)));
    push_fill(1, 8, random_row());
    push_fill(2, 9, random_row());
    wait_fills(100);

    check_idle_registers(1'b0, 1'b0, 1'b0);
    ring_read(ADDRESS_COPIES, value);
    check_copies(value, "after the copies without a header");
    $display("  copies without a header: STATUS %h at rest, fill_ready high %0d cycles after a fill at rest, %0d copies",
             status, rise_cycle - fill_cycle, longint'(value) - copies_before);
    if (!copy_model.known)
      fail("bench error: the ports do not decide the copies without a header");
  endtask

  // A fill of the looked-ahead page transferred at the edge before the next group's header leaves the input FIFO.
  // The looked-ahead copy is stale from the fill's edge, so the group misses, its own copy is stale from the start,
  // and a third copy after the row write gives it its page.
  task automatic stale_at_next_edge();
    bit [31:0] value;
    longint copies_before;
    longint header_cycle;
    longint fill_cycle;
    longint rise_cycle;
    longint weights_cycle;
    int previous;
    wait_drained(5000);
    wait_fills(1000);
    hold_pages_one_two(1'b0);
    ring_read(ADDRESS_COPIES, value);
    copies_before = longint'(value);
    check_copies(value, "before the fill at the header's edge");

    header_cycle = group_start_cycle;
    push_group(2, 3, 1'b1, 1, 1'b0);
    wait_next_header(header_cycle, header_cycle);
    wait_drained(2000);

    // header and fill offered together, so both are taken at one edge and the header leaves the empty FIFO at the
    // next
    focus_page = 3;
    focus_rows = '{5};
    focus_percent = 40;
    version_floor = pages.accepted + 1;
    previous = pages.accepted;
    push_fill(3, 5, random_row());
    push_group(3, 0, 1'b0, 1, 1'b1);
    while (pages.accepted == previous) begin
      @(negedge clk);
      if (cycle - header_cycle > 200)
        fail("bench error: the fill at the header's edge was not taken");
    end
    fill_cycle = cycle;
    rise_cycle = -1;
    while (rise_cycle < 0) begin
      @(negedge clk);
      if (fill_ready === 1'b1)
        rise_cycle = cycle;
      if (cycle - header_cycle > 2000)
        fail("fill_ready stayed low after the fill at the header's edge");
    end
    wait_first_weights(3, weights_cycle);
    wait_drained(3000);
    focus_page = -1;
    check_idle_registers(1'b0, 1'b0, 1'b0);
    ring_read(ADDRESS_COPIES, value);
    $display("  fill at the header's edge: fill taken %0d cycles after the first header and %0d edge before the next header left the FIFO, fill_ready high %0d and first weights %0d cycles after the first header, %0d copies",
             fill_cycle - header_cycle, group_left_edge - fill_cycle, rise_cycle - header_cycle,
             weights_cycle - header_cycle, longint'(value) - copies_before);
    if (group_left_edge != fill_cycle + 1)
      fail($sformatf("bench error: the header left the FIFO %0d edges after the fill", group_left_edge - fill_cycle));
    if (longint'(value) - copies_before != 3)
      fail($sformatf("fill at the header's edge: COPIES rose by %0d, 3 expected", longint'(value) - copies_before));
    if (rise_cycle - header_cycle != 2 * PAGE_ROWS + 2)
      fail($sformatf("fill at the header's edge: fill_ready high %0d cycles after the first header, %0d expected",
                     rise_cycle - header_cycle, 2 * PAGE_ROWS + 2));
    if (weights_cycle - header_cycle < 3 * PAGE_ROWS)
      fail($sformatf("fill at the header's edge: first weights %0d cycles after the first header, before a third copy could end",
                     weights_cycle - header_cycle));
    check_copies(value, "after the fill at the header's edge");
  endtask

  task automatic test_fill();
    int index;
    longint base;
    longint misses;
    longint after;
    int chain[7] = '{0, 1, 2, 3, 0, 1, 2};
    longint first_beat[7];
    int ahead[5] = '{0, 3, 1, 2, 0};
    int offsets[6] = '{-3, -2, -1, 0, 2, 5};
    announce({"fills of other pages during decode, a fill into a resident page then a group using it, a fill into a page ",
              "while it is copied with fill_ready low until the copy's end, fills into the copy source around the copy ",
              "start in 64-block groups, fills of other pages during four lookahead copies in a row, copies queued behind a ",
              "closed layer with a fill at rest after them, a fill one edge before the header of its page (R6, R7, R13)"});
    start_run();
    fill_pages(4'b1111);

    // pages 0 and 1 resident
    push_group(0, 1, 1'b1, 2, 1'b0);
    push_group(1, 0, 1'b1, 2, 1'b1);
    wait_drained(2000);

    // other pages during decode
    open_window();
    push_group(0, 0, 1'b1, 64, 1'b1);
    wait_cycles(20);
    for (int row = 0; row < 64; row++)
      push_fill(2 + row % 2, random.range(0, 255), random_row());
    wait_drained(5000);
    expect_no_bubble("fills of other pages");
    wait_fills(1000);

    // resident pages mid-stream: the running group keeps its rows, later groups see the new ones
    focus_page = 0;
    focus_rows = '{20};
    focus_percent = 40;
    base = code_transfers;
    push_group(0, 1, 1'b1, 64, 1'b0);
    fill_at(base + 30, 0, 0, 20, index);
    push_fill(1, 10, random_row());
    push_fill(1, 11, random_row());
    wait_fills(1000);
    focus_page = 1;
    focus_rows = '{10, 11};
    push_group(1, 0, 1'b1, 8, 1'b0);
    focus_page = 0;
    focus_rows = '{20};
    push_group(0, 0, 1'b0, 8, 1'b1);
    wait_drained(5000);

    // fill into a page while its lookahead copy runs
    focus_page = -1;
    if (sequencer.holder(3) >= 0)
      fail("bench error: page 3 already held");
    base = code_transfers;
    push_group(0, 3, 1'b1, 64, 1'b0);
    fill_at(base + 1, 60, 3, 5, index);
    fill_held_until = group_start_cycle + PAGE_ROWS;
    version_floor = index + 1;
    focus_page = 3;
    focus_rows = '{5};
    push_group(3, 0, 1'b0, 8, 1'b1);
    wait_drained(5000);

    // fill into a page while the group that needs it waits for its copy
    focus_page = -1;
    push_group(0, 0, 1'b0, 1, 1'b0);
    push_group(1, 0, 1'b0, 1, 1'b1);
    wait_drained(2000);
    if (sequencer.holder(2) >= 0)
      fail("bench error: page 2 still held");
    focus_page = 2;
    focus_rows = '{7};
    base = code_transfers;
    push_group(2, 0, 1'b0, 6, 1'b1);
    fill_at(base + 1, 60, 2, 7, index);
    fill_held_until = group_start_cycle + PAGE_ROWS;
    foreach (expected[i])
      if (expected[i].group.page == 2 && expected[i].group.min_version <= index) begin
        if (expected[i].group.started)
          fail("bench error: group began before the copy could have ended");
        expected[i].group.min_version = index + 1;
      end
    wait_drained(5000);

    // copy source around the copy start, 64-block groups that change page
    base = code_transfers - queued_beats;
    for (int group = 0; group < 7; group++) begin
      focus_page = chain[group];
      focus_rows = '{40 + group - 1};
      focus_percent = group == 0 ? 0 : 40;
      first_beat[group] = queued_beats;
      push_group(chain[group], group < 6 ? chain[group + 1] : 0, group < 6, 64, group == 6);
    end
    for (int group = 0; group < 6; group++) begin
      longint header_beat;
      header_beat = base + first_beat[group] + 1;
      if (offsets[group] < 0)
        fill_at(header_beat + offsets[group], 0, chain[group + 1], 40 + group, index);
      else
        fill_at(header_beat, offsets[group], chain[group + 1], 40 + group, index);
      version_floor = index + 1;
    end
    wait_drained(20000);

    // two fills of one row land in order
    push_fill(3, 99, random_row());
    push_fill(3, 99, random_row());
    wait_fills(100);
    focus_page = 3;
    focus_rows = '{99};
    push_group(3, 0, 1'b0, 4, 1'b1);
    wait_drained(2000);
    focus_page = -1;

    // fills of the other three pages during four lookahead copies in a row, which pass every place of the copy queue
    push_group(0, 0, 1'b0, 1, 1'b0);
    push_group(1, 0, 1'b0, 1, 1'b1);
    wait_drained(2000);
    if (sequencer.holder(2) >= 0 || sequencer.holder(3) >= 0)
      fail("bench error: page 2 or 3 still held");
    read_miss_stalls(misses);
    open_window();
    base = code_transfers - queued_beats;
    for (int group = 0; group < 5; group++) begin
      first_beat[group] = queued_beats;
      push_group(ahead[group], group < 4 ? ahead[group + 1] : 0, group < 4, 64, group == 4);
    end
    for (int group = 0; group < 4; group++) begin
      while (code_transfers <= base + first_beat[group])
        @(negedge clk);
      for (int row = 0; row < 24; row++)
        push_fill((ahead[group + 1] + 1 + row % 3) % 4, random.range(0, 255), random_row());
    end
    wait_drained(5000);
    expect_no_bubble("fills of other pages during lookahead copies");
    read_miss_stalls(after);
    if (after != misses)
      fail($sformatf("MISS_STALLS rose from %0d to %0d with fills of other pages during the copies", misses, after));
    stale_lookahead_copy();
    copies_without_header();
    stale_at_next_edge();
    finish_run();
  endtask

  task automatic expect_format_error(bit want, string what);
    bit [31:0] value;
    wait_cycles(20);
    ring_read_settled(ADDRESS_STATUS, value);
    if (value[0] !== want)
      fail($sformatf("%s: STATUS reads %h, format error %0b expected", what, value, want));
  endtask

  task automatic malformed_outliers();
    int counted;
    counted = parser.malformed_count;

    // counts above 4 at a layer start, each followed by what would be its outlier beat and block
    for (int count = 5; count <= 7; count++) begin
      push_beat(set_outliers(make_header(random.scale(), 1'b1, 2'd0, 2'd1, 1'b1), 3'(count), 24'(random.next())),
                count == 6);
      push_beat(outlier_beat(), 1'b0);
      push_beat(code_beat(0), 1'b0);
      push_beat(code_beat(0), 1'b1);
      push_group(1, 0, 1'b0, 2, 1'b1);
    end

    // a count above 4 inside an open group closes it, so the next block must start a group
    push_group(0, 0, 1'b0, 2, 1'b0);
    push_beat(set_outliers(make_header(random.scale(), 1'b0, 2'd0, 2'd0, 1'b0), 3'd5, 24'(random.next())), 1'b0);
    push_beat(code_beat(0), 1'b1);
    push_fixed_block(0, 1'b0, 2, 1'b0, 1'b1);
    push_group(0, 0, 1'b0, 2, 1'b1);

    // No field of a malformed header is used, so the beat after a wrong tag with outliers ends the discard.
    push_beat(set_outliers(make_header(random.scale(), 1'b1, 2'd0, 2'd0, 1'b0, 8'hC4), 3'd1, 24'(random.next())),
              1'b0);
    push_beat(outlier_beat(), 1'b1);
    push_group(0, 0, 1'b0, 2, 1'b1);
    push_beat(set_outliers(make_header(random.scale(), 1'b0, 2'd1, 2'd0, 1'b0), 3'd4, 24'(random.next())), 1'b1);
    push_beat(outlier_beat(), 1'b1);
    push_group(1, 0, 1'b0, 2, 1'b1);

    // whole outlier blocks inside a discard, inside an open group of outlier blocks
    push_fixed_block(0, 1'b1, 3, 1'b0, 1'b0);
    push_bad_header(8'h3A, 1'b1);
    push_fixed_block(0, 1'b1, 3, 1'b0, 1'b0);
    push_fixed_block(0, 1'b0, 4, 1'b0, 1'b1);
    push_fixed_block(0, 1'b1, 1, 1'b0, 1'b1);
    wait_drained(3000);
    if (parser.malformed_count != counted + 8)
      fail($sformatf("bench error: %0d malformed headers with outliers counted", parser.malformed_count - counted));
    expect_format_error(1'b1, "malformed headers with outliers");
    ring_write(ADDRESS_CONTROL, 32'h3);
    expect_format_error(1'b0, "error clear after outlier cases");

    // tlast on outlier beats ends no layer, so the headers without group start that follow continue the group
    push_fixed_block(1, 1'b1, 2, 1'b1, 1'b0);
    push_fixed_block(1, 1'b0, 1, 1'b1, 1'b0);
    push_fixed_block(1, 1'b0, 4, 1'b1, 1'b1);
    push_fixed_block(0, 1'b1, 3, 1'b1, 1'b0);
    push_fixed_block(0, 1'b0, 3, 1'b1, 1'b1);
    wait_drained(3000);
    expect_format_error(1'b0, "code_tlast on outlier beats");
  endtask

  // Reserved header bits

  // A block whose header has reserved bit n set. The beat after the header is a valid group start, which a design
  // that ended the discard at the header's own code_tlast, or took no discard at all in the final revision, would
  // decode. The outlier beat goes to the final revision only.
  function automatic void push_reserved_block(int page, bit start, int n, int count, bit header_last, bit last);
    bit [63:0] header;
    bit [63:0] decoy;
    header = set_outliers(make_header(random.scale(), start, 2'(page), 2'(1 - page), 1'b1), 3'(count),
                          24'(random.next()));
    header[reserved_position(n)] = 1'b1;
    decoy = make_header(random.scale(), 1'b1, 2'(page), 2'd0, 1'b0);
    push_beat(header, header_last);
    push_beat(decoy, 1'b0);
    if (OUTLIERS && count > 0)
      push_beat(code_beat(page), 1'b0);
    push_beat(code_beat(page), last);
  endfunction

  // A group without code_tlast on its headers and outlier beats, so that it can sit inside a discard. Its blocks
  // carry outliers in the final revision only.
  function automatic void push_quiet_group(int page, bit start, int blocks, bit end_layer);
    for (int block = 0; block < blocks; block++)
      push_fixed_block(page, start && block == 0, OUTLIERS ? random.range(0, OUTLIER_SLOTS) : 0, 1'b0,
                       end_layer && block == blocks - 1);
  endfunction

  // Each reserved bit alone at two places in a layer, with and without outliers and with and without the header's
  // own code_tlast. Every case ends in a clean layer, and the format error is read and cleared after each.
  task automatic reserved_cases(bit later);
    int count;
    int place;
    bit header_last;
    int counted;
    string where;
    for (int n = 0; n < RESERVED_COUNT; n++)
      for (int side = 0; side < 2; side++) begin
        place = 2 * int'(later) + side;
        count = (n + side) % 2 == 1 ? random.range(1, OUTLIER_SLOTS) : 0;
        header_last = ((n + side) / 2) % 2 == 1;
        counted = parser.malformed_count;
        case (place)
          0: begin
            where = "first header of a layer";
            push_reserved_block(0, 1'b1, n, count, header_last, 1'b0);
            push_quiet_group(0, 1'b0, 2, 1'b1);
          end
          1: begin
            where = "first header of a second group";
            push_group(0, 1, 1'b1, 2, 1'b0);
            push_reserved_block(1, 1'b1, n, count, header_last, 1'b0);
            push_quiet_group(1, 1'b0, 1, 1'b1);
          end
          2: begin
            where = "later header inside a group";
            push_group(1, 0, 1'b1, 2, 1'b0);
            push_reserved_block(1, 1'b0, n, count, header_last, 1'b0);
            push_quiet_group(1, 1'b0, 2, 1'b1);
          end
          default: begin
            where = "header of a layer's last block";
            push_group(0, 1, 1'b1, 3, 1'b0);
            push_reserved_block(0, 1'b0, n, count, header_last, 1'b1);
          end
        endcase
        push_group(1, 0, 1'b0, 2, 1'b1);
        wait_drained(3000);
        if (parser.malformed_count != counted + int'(OUTLIERS))
          fail($sformatf("bench error: reserved bit %0d on the %s counted %0d malformed headers", reserved_position(n),
                         where, parser.malformed_count - counted));
        expect_format_error(OUTLIERS, $sformatf("reserved bit %0d on the %s, %0d outliers, header code_tlast %0b",
                                                reserved_position(n), where, count, header_last));
        if (OUTLIERS) begin
          ring_write(ADDRESS_CONTROL, 32'h3);
          expect_format_error(1'b0, "error clear after a reserved bit");
        end
      end
  endtask

  // Outlier beats given to the base revision

  // A header with an outlier count and its outlier beat, whatever the revision builds. The B beat is chosen, so
  // that the base revision, which takes the outlier beat as the A beat and the A beat as the B beat, parses it as
  // a header with a known outcome.
  function automatic void push_outlier_block(int page, bit start, int count, bit [63:0] code_b, bit last);
    push_beat(set_outliers(make_header(random.scale(), start, 2'(page), 2'd0, 1'b0), 3'(count), 24'(random.next())),
              1'b0);
    push_beat(outlier_beat(), 1'b0);
    push_beat(code_beat(page), 1'b0);
    push_beat(code_b, last);
  endfunction

  // a code beat that cannot parse as a valid header
  function automatic bit [63:0] plain_code_beat(int page);
    bit [63:0] data;
    do
      data = code_beat(page);
    while (data[7:0] == HEADER_TAG);
    return data;
  endfunction

  task automatic expect_malformed(int counted, int added, string what);
    wait_drained(3000);
    if (parser.malformed_count != counted + added)
      fail($sformatf("bench error: %s gave %0d malformed headers, %0d intended", what, parser.malformed_count - counted,
                     added));
    expect_format_error(added > 0, what);
    if (added > 0) begin
      ring_write(ADDRESS_CONTROL, 32'h3);
      expect_format_error(1'b0, {"error clear after ", what});
    end
  endtask

  task automatic base_outlier_beats();
    int counted;
    int blocks;
    outlier_format = 1'b1;

    // the B beat becomes a malformed header, the discard runs to the layer's code_tlast
    counted = parser.malformed_count;
    push_group(0, 1, 1'b1, 2, 1'b0);
    push_outlier_block(0, 1'b0, 2, plain_code_beat(0), 1'b0);
    push_quiet_group(1, 1'b1, 2, 1'b1);
    push_group(0, 1, 1'b1, 2, 1'b1);
    expect_malformed(counted, int'(!OUTLIERS), "outlier block inside a group");

    // in a layer's last block the B beat's code_tlast belongs to the malformed header, so the next layer is
    // discarded too
    counted = parser.malformed_count;
    blocks = parser.block_serial;
    push_group(1, 0, 1'b1, 2, 1'b0);
    push_outlier_block(1, 1'b0, 4, plain_code_beat(1), 1'b1);
    push_quiet_group(0, 1'b1, 3, 1'b1);
    push_group(1, 0, 1'b0, 2, 1'b1);
    expect_malformed(counted, int'(!OUTLIERS), "outlier block at a layer's end");
    if (!OUTLIERS && parser.block_serial - blocks != 5)
      fail($sformatf("bench error: %0d blocks opened around an outlier block at a layer's end, 5 intended",
                     parser.block_serial - blocks));

    // A B beat that reads as a header without group start opens a block of the group. The next block's header
    // and A beat then make its code beats, and that block's B beat is parsed as a malformed header.
    counted = parser.malformed_count;
    blocks = parser.block_serial;
    push_group(0, 0, 1'b0, 1, 1'b0);
    push_outlier_block(0, 1'b0, 1, make_header(random.scale(), 1'b0, 2'd0, 2'd0, 1'b0), 1'b0);
    for (int block = 0; block < 2; block++) begin
      push_beat(make_header(random.scale(), 1'b0, 2'd0, 2'd0, 1'b0), 1'b0);
      push_beat(code_beat(0), 1'b0);
      push_beat(plain_code_beat(0), block == 1);
    end
    push_group(1, 0, 1'b0, 2, 1'b1);
    expect_malformed(counted, int'(!OUTLIERS), "B beat that reads as a header");
    if (!OUTLIERS && parser.block_serial - blocks != 5)
      fail($sformatf("bench error: %0d blocks opened around a B beat that reads as a header, 5 intended",
                     parser.block_serial - blocks));

    // Random groups with outliers in half of the blocks, then a clean layer. A misread beat may open a group of
    // any page, so all four are filled.
    fill_pages(4'b1100);
    counted = parser.malformed_count;
    outlier_percent = 50;
    feeder_pages = '{0, 1};
    feeder_setup(0, 1, 6, 80, 2);
    start_feeder(1500);
    wait_cycles(1500);
    feeder_on = 1'b0;
    wait_drained(5000);
    outlier_format = 1'b0;
    outlier_percent = 0;
    push_group(0, 0, 1'b0, 2, 1'b1);
    wait_drained(3000);
    expect_format_error(parser.malformed_count > counted, "random outlier blocks");
    ring_write(ADDRESS_CONTROL, 32'h3);
    expect_format_error(1'b0, "error clear after random outlier blocks");
  endtask

  task automatic test_malformed();
    int counted;
    announce({"wrong tag, header without group start with no group open, discard through the next code_tlast and ",
              "resynchronization, tlast ignored on headers and A beats, STATUS format error and its clear, ",
              "malformed headers with their own code_tlast, each reserved header bit (31:30, 63:59) alone on a ",
              "layer's first header, a second group's first header, a later header and a layer's last block",
              OUTLIERS ? {", which makes the header malformed; outlier counts 5 to 7, malformed headers with outlier ",
                          "fields, outlier beats inside a discard, code_tlast on outlier beats"}
                       : {", which is ignored; outlier beats decoded as A beats, inside a group, in a layer's last ",
                          "block, with a B beat that parses as a header, and in a random stream"}});
    start_run();
    fill_pages(4'b0011);

    // good layer, tlast on a header and an A beat is ignored
    push_beat(make_header(random.scale(), 1'b1, 2'd0, 2'd1, 1'b1), 1'b1);
    push_beat(code_beat(0), 1'b1);
    push_beat(code_beat(0), 1'b0);
    push_group(0, 1, 1'b1, 3, 1'b0);
    push_group(1, 0, 1'b0, 3, 1'b1);
    wait_drained(3000);
    expect_format_error(1'b0, "clean stream");

    // wrong tag at a layer start, discard through a B position
    push_bad_header(8'hC4, 1'b1);
    push_beat(code_beat(0), 1'b0);
    push_beat(code_beat(0), 1'b0);
    push_beat(make_header(random.scale(), 1'b0, 2'd0, 2'd0, 1'b0), 1'b0);
    push_beat(code_beat(0), 1'b0);
    push_beat(code_beat(0), 1'b1);
    push_group(1, 0, 1'b1, 3, 1'b1);
    wait_drained(3000);
    if (parser.malformed_count != 1)
      fail("bench error: wrong tag not counted");
    expect_format_error(1'b1, "wrong tag");

    // error clear
    ring_write(ADDRESS_CONTROL, 32'h3);
    expect_format_error(1'b0, "after error clear");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after error clear");

    // no group start while no group is open, discard ends on a header position
    push_bad_header(HEADER_TAG, 1'b0);
    push_beat(code_beat(1), 1'b0);
    push_beat(code_beat(1), 1'b0);
    push_beat(make_header(random.scale(), 1'b1, 2'd1, 2'd0, 1'b0), 1'b1);
    push_group(0, 1, 1'b1, 2, 1'b0);
    push_group(1, 0, 1'b0, 2, 1'b1);
    wait_drained(3000);
    expect_format_error(1'b1, "header without group start");

    // wrong tag inside an open group, discard ends right after it
    push_group(0, 0, 1'b0, 2, 1'b0);
    push_bad_header(8'h5C, 1'b0);
    push_beat(code_beat(0), 1'b1);
    push_group(1, 0, 1'b0, 2, 1'b1);

    // discard ends on an A position, then a header without group start is malformed again
    push_bad_header(8'h00, 1'b1);
    push_beat(code_beat(0), 1'b0);
    push_beat(code_beat(0), 1'b0);
    push_beat(make_header(random.scale(), 1'b1, 2'd0, 2'd0, 1'b0), 1'b0);
    push_beat(code_beat(0), 1'b1);
    push_bad_header(HEADER_TAG, 1'b0);
    push_beat(code_beat(0), 1'b0);
    push_beat(code_beat(0), 1'b1);
    push_group(0, 0, 1'b0, 3, 1'b1);
    wait_drained(3000);
    if (parser.malformed_count != 5)
      fail($sformatf("bench error: %0d malformed headers counted", parser.malformed_count));
    expect_format_error(1'b1, "malformed headers in and between groups");
    ring_write(ADDRESS_CONTROL, 32'h3);
    expect_format_error(1'b0, "second error clear");

    // A malformed header's own tlast does not end the discard. A whole block follows each, which a design that
    // stopped there would decode.
    counted = parser.malformed_count;
    push_bad_header(8'hC7, 1'b1, 1'b1);
    push_beat(make_header(random.scale(), 1'b1, 2'd0, 2'd0, 1'b0), 1'b0);
    push_beat(code_beat(0), 1'b0);
    push_beat(code_beat(0), 1'b0);
    push_beat(code_beat(0), 1'b1);
    push_group(1, 0, 1'b0, 2, 1'b1);
    push_bad_header(HEADER_TAG, 1'b0, 1'b1);
    push_beat(make_header(random.scale(), 1'b1, 2'd1, 2'd0, 1'b0), 1'b0);
    push_beat(code_beat(1), 1'b0);
    push_beat(code_beat(1), 1'b1);
    push_group(0, 1, 1'b1, 2, 1'b0);
    push_group(1, 0, 1'b0, 1, 1'b1);
    wait_drained(3000);
    if (parser.malformed_count != counted + 2)
      fail("bench error: malformed headers with their own tlast not counted");
    expect_format_error(1'b1, "malformed headers with their own code_tlast");
    ring_write(ADDRESS_CONTROL, 32'h3);
    expect_format_error(1'b0, "third error clear");

    // reserved header bits at four places in a layer
    reserved_cases(1'b0);
    reserved_cases(1'b1);

    if (OUTLIERS)
      malformed_outliers();
    else
      base_outlier_beats();

    // random bad headers in a longer stream
    counted = parser.malformed_count;
    feeder_pages = '{0, 1};
    feeder_setup(0, 1, 6, 80, 3);
    feeder_malformed_percent = 15;
    start_feeder(3000);
    wait_cycles(3000);
    feeder_on = 1'b0;
    wait_drained(5000);
    $display("  %0d malformed headers, %0d beats discarded", parser.malformed_count, parser.discarded_beats);
    check_idle_registers(1'b0, 1'b0, parser.malformed_count > counted);
    finish_run();
  endtask

  task automatic expect_accepting(bit want, int cycles, string what);
    longint previous;
    previous = code_transfers;
    for (int count = 0; count < cycles && !(want && code_transfers != previous); count++)
      wait_cycles(1);
    if (want && code_transfers == previous)
      fail($sformatf("%s: no code beat accepted in %0d cycles", what, cycles));
    if (!want && code_transfers != previous)
      fail($sformatf("%s: code beats accepted with decode enable at 0", what));
  endtask

  // waits until every code beat taken has left, with the port closed
  task automatic wait_drained_partial(int limit);
    longint start;
    start = cycle;
    while (outstanding_beats() > 0) begin
      @(negedge clk);
      if (cycle - start > paced_limit(limit))
        fail("weights of accepted beats did not come out");
    end
  endtask

  task automatic test_ring();
    bit [31:0] value;
    ring_request request;
    longint cold_latency;
    longint warm_latency;
    longint misses;
    announce({"reads of every register, counters against the bench's counts, CONTROL writes that stop and resume ",
              "decoding, back-to-back writes, forwarding, responses and idle flits passed on, ring_in_valid low"});
    start_run();

    // every register after reset
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after reset");
    expect_register(ADDRESS_STATUS, 32'h0000_2000, "STATUS after reset");
    for (int address = ADDRESS_OUT_BEATS; address <= ADDRESS_COPIES; address++)
      expect_register(8'(address), 32'h0, "counter after reset");
    foreach (unused_addresses[i])
      expect_register(unused_addresses[i], 32'h0, "unused address");

    // cold copy against the bench's own measure of the wait, with STATUS read while it runs
    fill_pages(4'b0011);
    push_group(0, 0, 1'b0, 2, 1'b1);
    for (int read = 0; read < 100 && (code_queue.size() > 0 || code_offered || outstanding_beats() > 0); read++)
      ring_read(ADDRESS_STATUS, value);
    wait_drained(2000);
    cold_latency = first_latency;
    push_group(0, 0, 1'b0, 2, 1'b1);
    wait_drained(2000);
    warm_latency = first_latency;
    read_miss_stalls(misses);
    $display("  cold first beat after %0d cycles, warm after %0d, MISS_STALLS %0d", cold_latency, warm_latency, misses);
    if (misses < cold_latency - warm_latency - 4 || misses > cold_latency - warm_latency + 4)
      fail($sformatf("MISS_STALLS %0d against a measured wait of %0d cycles", misses, cold_latency - warm_latency));
    check_idle_registers(1'b1, 1'b1, 1'b0);

    // busy during and right after a group that needs no copy, once the copies have settled
    wait_cycles(COPY_SETTLE);
    push_group(0, 0, 1'b0, 40, 1'b1);
    for (int read = 0; read < 16; read++)
      ring_read(ADDRESS_STATUS, value);
    wait_drained(2000);
    if (busy_compared[0] == 0 || busy_compared[1] == 0)
      fail($sformatf("bench error: STATUS busy compared in %0d reads of 1 and %0d of 0", busy_compared[1],
                     busy_compared[0]));

    // counters during traffic, read back to back
    feeder_pages = '{0, 1};
    feeder_setup(1, 2, 20, 100, 3);
    start_feeder(3000);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int read = 0; read < 40; read++)
      ring_read(8'(ADDRESS_OUT_BEATS + read % 4), value);
    ring_noise_percent = 60;
    wait_ring_cycles(150);
    ring_noise_percent = 0;

    // decode enable off, then on
    ring_write(ADDRESS_CONTROL, 32'h0);
    wait_ring_cycles(9);
    expect_accepting(1'b0, 300, "decode enable 0");
    wait_drained_partial(2000);
    ring_read_settled(ADDRESS_STATUS, value);
    if (value[13] !== 1'b0 || value[12] !== 1'b0)
      fail($sformatf("STATUS reads %h with decode enable 0 and nothing in flight", value));
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after writing 0");
    if (ready_compared_disabled == 0)
      fail("bench error: code_tready not compared with decode enable 0");
    ring_write(ADDRESS_CONTROL, 32'hFFFF_FFFD);
    wait_ring_cycles(9);
    expect_accepting(1'b1, 100, "decode enable 1");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after writing 0xFFFFFFFD");

    // writes that must be ignored
    ring_write(ADDRESS_ID, 32'h0);
    ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ring_write(ADDRESS_OUT_BEATS, 32'h0);
    ring_write(8'h37, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(8'h37, 32'h0, "unused address after a write");

    // forwarding leaves this node alone
    for (int hops = 1; hops < 64; hops += 9) begin
      ring_send(make_flit(COMMAND_WRITE, 6'(hops), ADDRESS_CONTROL, 32'h0), request);
      ring_send(make_flit(COMMAND_READ, 6'(hops), 8'(random.next()), random.next()), request);
    end
    ring_send(make_flit(COMMAND_RESPONSE, 6'd0, ADDRESS_CONTROL, 32'h0), request);
    ring_send(make_flit(COMMAND_RESPONSE, 6'd17, ADDRESS_STATUS, random.next()), request);
    ring_send(make_flit(COMMAND_NONE, 6'd0, ADDRESS_CONTROL, 32'h0), request);
    ring_send(make_flit(COMMAND_NONE, 6'd63, 8'hFF, random.next()), request);
    expect_accepting(1'b1, 200, "after forwarded writes");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after forwarded writes");

    // a format error to clear
    feeder_on = 1'b0;
    ready_mode = READY_HIGH;
    wait_drained(5000);
    push_bad_header(8'h35, 1'b1);
    push_beat(code_beat(0), 1'b1);
    push_group(0, 0, 1'b0, 2, 1'b1);
    wait_drained(2000);
    expect_format_error(1'b1, "wrong tag");

    // two writes in consecutive slots: clear with enable 0, then enable 1
    void'(ring_post(make_flit(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h2)));
    ring_write(ADDRESS_CONTROL, 32'h1);
    expect_format_error(1'b0, "clear then enable");
    expect_register(ADDRESS_CONTROL, 32'h1, "clear then enable");
    push_group(1, 0, 1'b0, 3, 1'b1);
    wait_drained(2000);

    // clear with enable 1, then enable 0
    push_bad_header(HEADER_TAG, 1'b0);
    push_beat(code_beat(0), 1'b1);
    wait_drained(2000);
    expect_format_error(1'b1, "header without group start");
    void'(ring_post(make_flit(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h3)));
    ring_write(ADDRESS_CONTROL, 32'h0);
    expect_format_error(1'b0, "clear then disable");
    expect_register(ADDRESS_CONTROL, 32'h0, "clear then disable");
    push_group(0, 0, 1'b0, 3, 1'b1);
    expect_accepting(1'b0, 200, "clear then disable");
    ring_write(ADDRESS_CONTROL, 32'h1);
    wait_drained(2000);
    check_idle_registers(1'b0, 1'b0, 1'b0);
    finish_run();
  endtask

  // a new layer on the code port and a fill of the spare page, offered right away
  task automatic restart_traffic(int first_page);
    feeder_setup(first_page, feeder_min_blocks, feeder_max_blocks, feeder_lookahead_percent, feeder_layer_groups);
    feed_group();
    push_fill(3, random.range(0, 255), random_row());
  endtask

  task automatic wait_handshakes_high();
    for (int wait_count = 0; !(code_tready === 1'b1 && fill_ready === 1'b1 && wt_valid === 1'b1); wait_count++) begin
      @(negedge clk);
      if (wait_count > 3000)
        fail("code_tready, fill_ready and wt_valid never high together");
    end
  endtask

  task automatic wait_stopped(int limit);
    longint start;
    start = cycle;
    while (code_transfers < code_stop_at) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail("code port did not reach its stop point");
    end
  endtask

  // rst_n after the header, the outlier beat, the A beat or the B beat of an outlier block, with the code port
  // stopped there and new traffic offered from the first cycle after the release
  task automatic outlier_core_resets();
    int taken[5] = '{1, 1, 2, 3, 4};
    int idle[5] = '{0, 30, 0, 0, 1};
    bit [63:0] stale;
    longint base;
    longint released;
    longint code_before;
    longint code_taken;
    longint fill_taken;
    int fills_before;
    int offers;
    bit [31:0] value;
    ring_request during;
    outlier_percent = 100;
    for (int round = 0; round < 5; round++) begin
      wait_drained(5000);
      base = code_transfers - queued_beats;
      push_group(round % 3, (round + 1) % 3, 1'b1, 3, 1'b0);
      code_stop_at = base + queued_beats + taken[round];
      stale = outlier_beat();
      stale[7:0] = 8'h81;
      push_beat(set_outliers(make_header(random.scale(), 1'b0, 2'd0, 2'd0, 1'b0), 3'(random.range(1, 4)),
                             24'(random.next())), 1'b0);
      push_beat(stale, 1'b0);
      push_beat(code_beat(round % 3), 1'b0);
      push_beat(code_beat(round % 3), 1'b1);
      wait_stopped(3000);
      wait_cycles(idle[round]);
      drain_before_reset();
      #(period_ns * 0.2);
      core_reset_begin();
      check_core_gated();
      code_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;

      // the old outlier beat offered again in breach of the restart rule is parsed as a header
      if (round == 1) begin
        push_beat(stale, 1'b0);
        push_beat(code_beat(0), 1'b1);
      end
      restart_traffic(round % 3);
      offers = core_release_offers;
      code_before = code_transfers;
      fills_before = pages.accepted;
      during = ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_STATUS, 32'h0));
      #(RESET_MIN_NS - 0.001 - ($realtime - core_reset_start));
      core_reset_end();
      released = cycle;
      void'(ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_OUT_BEATS, 32'h0)));

      code_taken = -1;
      fill_taken = -1;
      while (fill_taken < 0 || code_taken < 0) begin
        @(negedge clk);
        if (code_taken < 0 && code_transfers != code_before)
          code_taken = cycle - released;
        if (fill_taken < 0 && pages.accepted != fills_before)
          fill_taken = cycle - released;
        if (cycle - released > 10)
          fail("code or fill port did not take its beat within 10 cycles of the reset");
      end
      if (!during.done)
        fail("ring read during the core reset was not answered");
      if (core_release_offers != offers + 2)
        fail("bench error: no code or fill beat at one of the first two edges after the release");
      $display("  outlier block cut after %0d beats, %0d cycles later: code beat taken %0d and fill taken %0d cycles after the reset",
               taken[round], idle[round], code_taken, fill_taken);

      wait_fills(4000);
      wait_drained(5000);
      if (round == 1) begin
        expect_format_error(1'b1, "old outlier beat after a core reset");
        ring_write(ADDRESS_CONTROL, 32'h3);
      end
      check_idle_registers(1'b1, 1'b1, 1'b0);
      ring_read_settled(ADDRESS_MISS_STALLS, value);
      if (value == 0)
        fail("the first group after a core reset did not wait for its page copy");
    end
    outlier_percent = 50;
  endtask

  // ring_rst_n while an outlier block waits after its header, its outlier beat or its A beat; the rest is offered
  // in the first clk cycle after the release and a flit comes at every ring edge
  task automatic outlier_ring_resets();
    longint base;
    feeder_on = 1'b0;
    outlier_percent = 100;
    for (int taken = 1; taken <= 3; taken++) begin
      wait_drained(5000);
      base = code_transfers - queued_beats;
      push_group(0, 1, 1'b1, 2, 1'b0);
      code_stop_at = base + queued_beats + taken;
      push_fixed_block(0, 1'b0, taken == 3 ? 4 : taken, 1'b0, 1'b0);
      push_group(1, 0, 1'b1, 2, 1'b1);
      wait_stopped(3000);
      ring_noise_percent = 100;
      ring_reset_pulse(RESET_MIN_NS);
      code_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_ring_cycles(4);
      ring_noise_percent = 0;
    end
    wait_drained(5000);
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after ring resets in outlier blocks");
    expect_format_error(1'b0, "ring resets in outlier blocks");
    outlier_percent = 50;
    start_feeder(1500);
  endtask

  task automatic test_core_reset();
    longint code_before;
    int fills_before;
    int offers;
    longint released;
    longint start;
    longint code_taken;
    longint fill_taken;
    ring_request during;
    bit [31:0] value;
    bit [63:0] stale_header;
    int stale_blocks;
    announce({"rst_n alone between edges with code_tready, fill_ready and wt_valid high, held 50 ns, stream, fill and ",
              "ring access offered from the first cycle after and not taken at the first two edges; counters, error and ",
              "tags cleared; ring served during the reset, counters read while rst_n is low across the snapshot period ",
              "(R8, R9)",
              OUTLIERS ? {"; rst_n after each beat of an outlier block, between its header and outlier beat among them, ",
                          "and the old outlier beat offered after the reset"} : ""});
    start_run();
    fill_pages(4'b0111);
    feeder_pages = '{0, 1, 2};
    feeder_setup(0, 4, 24, 100, 3);
    ring_noise_percent = 20;

    for (int round = 0; round < 3; round++) begin
      // traffic with a format error and fills into the spare page
      push_bad_header(HEADER_TAG, 1'b0);
      push_beat(code_beat(0), 1'b1);
      start_feeder(600);
      wait_cycles(400);
      for (int row = 0; row < 40; row++)
        push_fill(3, random.range(0, 255), random_row());

      // decode enable 0 before the reset in the second round
      if (round == 1) begin
        drain_before_reset();
        ring_write(ADDRESS_CONTROL, 32'h0);
        wait_ring_cycles(12);
        feeder_on = 1'b0;
        wait_drained_partial(2000);
        expect_register(ADDRESS_CONTROL, 32'h0, "decode enable 0 before a core reset");
        @(negedge clk);
      end else begin
        wait_handshakes_high();
        feeder_on = 1'b0;
        drain_before_reset();
      end
      #(period_ns * 0.2);
      core_reset_begin();
      check_core_gated();

      // an old block offered again after the reset, whose first beat parses as a valid header
      if (round == 0) begin
        stale_header = make_header(random.scale(), 1'b1, 2'd1, 2'd0, 1'b1, HEADER_TAG, upper_junk());
        if (OUTLIERS)
          stale_header[34:32] = 3'd2;
        push_beat(stale_header, 1'b0);
        if (OUTLIERS)
          push_beat(outlier_beat(), 1'b0);
        push_beat(code_beat(1), 1'b0);
        push_beat(code_beat(1), 1'b1);
        stale_blocks = parser.block_serial;
      end
      restart_traffic(round);
      offers = core_release_offers;
      code_before = code_transfers;
      fills_before = pages.accepted;

      // ring keeps working, a write during the reset waits for its end
      during = ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_ID, 32'h0));
      if (round == 2)
        void'(ring_post(make_flit(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h0)));
      #(RESET_MIN_NS - 0.001 - ($realtime - core_reset_start));
      core_reset_end();
      released = cycle;
      void'(ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_CONTROL, 32'h0)));

      // first transfers after the reset
      code_taken = -1;
      fill_taken = -1;
      while (fill_taken < 0 || (round != 2 && code_taken < 0)) begin
        @(negedge clk);
        if (code_taken < 0 && code_transfers != code_before)
          code_taken = cycle - released;
        if (fill_taken < 0 && pages.accepted != fills_before)
          fill_taken = cycle - released;
        if (cycle - released > 10)
          fail("code or fill port did not take its beat within 10 cycles of the reset");
      end
      if (!during.done)
        fail("ring read during the core reset was not answered");
      if (core_release_offers != offers + 2)
        fail("bench error: no code or fill beat at one of the first two edges after the release");
      $display("  round %0d: code beat taken %0d and fill taken %0d cycles after the reset", round, code_taken,
               fill_taken);

      if (round == 0) begin
        wait_drained_partial(2000);
        if (parser.block_serial == stale_blocks)
          fail("bench error: the old header after the core reset opened no block");
      end
      if (round == 2) begin
        wait_ring_cycles(12);
        wait_drained_partial(2000);
        expect_accepting(1'b0, 200, "write during core reset");
        expect_register(ADDRESS_CONTROL, 32'h0, "write during core reset");
        ring_write(ADDRESS_CONTROL, 32'h1);
      end
      expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after a core reset");
      start_feeder(700);
      wait_cycles(500);
      feeder_on = 1'b0;
      wait_fills(4000);
      wait_drained(5000);
      check_idle_registers(1'b1, 1'b1, 1'b0);
      ring_read_settled(ADDRESS_MISS_STALLS, value);
      if (value == 0)
        fail("the first group after a core reset did not wait for its page copy");
    end
    ring_noise_percent = 0;
    if (OUTLIERS)
      outlier_core_resets();

    // OUT_BEATS read while rst_n is low. The resets are spread over the snapshot period, so some meet a
    // snapshot that is still crossing, and that one must still carry the counts from before the reset.
    for (int pulse = 0; pulse < 10; pulse++) begin
      start_feeder(300);
      start = cycle;
      while (out_beats == 0) begin
        @(negedge clk);
        if (cycle - start > 2000)
          fail("no weights after a core reset");
      end
      wait_cycles(100);
      feeder_on = 1'b0;
      drain_before_reset();
      @(negedge ring_clk);
      #(RING_PERIOD_NS * 0.47 * pulse);
      @(negedge clk);
      #(period_ns * 0.2);
      core_reset_begin();
      check_core_gated();
      restart_traffic(pulse % 3);
      repeat (5)
        void'(ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_OUT_BEATS, 32'h0)));
      #(RESET_MIN_NS - 0.001);
      core_reset_end();
    end
    wait_fills(4000);
    wait_drained(5000);
    finish_run();
  endtask

  // settles CONTROL after a reset whose outcome is free, and checks that the core follows it
  task automatic settle_enable(string what);
    bit [31:0] value;
    bit [31:0] again;
    if (paced || code_queue.size() == 0)
      push_group(random.range(0, 1), 0, 1'b0, 2, 1'b1);
    wait_ring_cycles(12);
    ring_read(ADDRESS_CONTROL, value);
    ring_read(ADDRESS_CONTROL, again);
    if (value !== again || value[31:1] != 0)
      fail($sformatf("%s: CONTROL reads %h then %h", what, value, again));
    enable_resolve(value[0]);
    if (!value[0]) begin
      wait_drained_partial(2000);
      expect_accepting(1'b0, 100, what);
    end
    ring_write(ADDRESS_CONTROL, 32'h1);
    push_group(random.range(0, 1), 0, 1'b0, 2, 1'b1);
    expect_accepting(1'b1, 800, what);
  endtask

  // waits until a posted flit has been taken by the node
  task automatic wait_taken(ring_request request);
    while (pending_request != request)
      @(negedge ring_clk);
  endtask

  task automatic test_ring_reset();
    bit [31:0] value;
    ring_request request;
    int offers;
    announce({"ring_rst_n alone in mid-traffic at 50 ns with decoding undisturbed and access right after, no flit taken ",
              "at the first two edges after the release; resets in each cycle of a CONTROL write crossing and of status ",
              "snapshots, reads never corrupted (R8, R9)",
              OUTLIERS ? "; ring_rst_n while an outlier block waits after its header, outlier beat or A beat" : ""});
    start_run();
    fill_pages(4'b0011);
    feeder_pages = '{0, 1};
    feeder_setup(0, 64, 64, 100, 4);
    start_feeder(2500);
    wait_cycles(400);

    // ring reset alone while weights stream
    ring_noise_percent = 50;
    wait_ring_cycles(5);
    open_window();
    ring_reset_pulse(RESET_MIN_NS);
    ring_noise_percent = 0;
    void'(ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_OUT_BEATS, 32'h0)));
    void'(ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_CONTROL, 32'h0)));
    for (int read = 0; read < 12; read++)
      ring_read(8'(read % 7), value);
    wait_cycles(100);
    expect_no_bubble("ring reset alone");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after a ring reset");

    // a flit at every edge around the release, none taken at the first two
    ring_noise_percent = 100;
    for (int pulse = 0; pulse < 3; pulse++) begin
      offers = ring_release_offers;
      ring_reset_pulse(RESET_MIN_NS + 3.1 * pulse);
      wait_ring_cycles(4);
      if (ring_release_offers != offers + 2)
        fail("bench error: no flit at one of the first two ring edges after the release");
    end
    ring_noise_percent = 0;
    if (OUTLIERS)
      outlier_ring_resets();

    // ring reset in each ring cycle of a CONTROL write
    for (int offset = 0; offset < 10; offset++) begin
      request = ring_post(make_flit(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, {31'd0, offset[0]}));
      wait_taken(request);
      #(RING_PERIOD_NS * offset + (offset % 2 == 0 ? 0.3 : 6.1));
      ring_reset_begin();
      check_ring_gated();
      void'(ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_CONTROL, 32'h0)));
      #(RESET_MIN_NS - 0.001);
      ring_reset_end();
      ring_read(8'(random.range(0, 6)), value);
      settle_enable($sformatf("ring reset %0d ring cycles into a write", offset));
    end

    // core reset in each clk cycle of a CONTROL write
    feeder_on = 1'b0;
    wait_drained(5000);
    for (int offset = 0; offset < 48; offset += 2) begin
      drain_before_reset();
      request = ring_post(make_flit(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, {31'd0, offset % 4 == 0}));
      wait_taken(request);
      @(negedge clk);
      #(period_ns * offset + 0.3 * period_ns);
      core_reset_begin();
      check_core_gated();
      void'(ring_post(make_flit(COMMAND_READ, 6'd0, ADDRESS_STATUS, 32'h0)));
      #(RESET_MIN_NS - 0.001);
      core_reset_end();
      settle_enable($sformatf("core reset %0d cycles into a write", offset));
    end

    // resets across the snapshot period, with traffic and reads
    start_feeder(300);
    ring_noise_percent = 30;
    for (int offset = 0; offset < 8; offset++) begin
      wait_cycles(random.range(30, 120));
      for (int read = 0; read < 2; read++)
        ring_read(8'(ADDRESS_OUT_BEATS + read), value);
      if (offset % 2 == 0) begin
        @(negedge ring_clk);
        #(RING_PERIOD_NS * offset / 2 + 0.37);
        ring_reset_begin();
        check_ring_gated();
        #(RESET_MIN_NS - 0.001);
        ring_reset_end();
      end else begin
        feeder_on = 1'b0;
        drain_before_reset();
        @(negedge clk);
        #(period_ns * (offset * 6 + 0.4));
        core_reset_begin();
        check_core_gated();
        restart_traffic(offset % 2);
        #(RESET_MIN_NS - 0.001);
        core_reset_end();
        start_feeder(300);
      end
      for (int read = 0; read < 4; read++)
        ring_read(8'(random.range(1, 6)), value);
    end
    ring_noise_percent = 0;
    feeder_on = 1'b0;
    wait_fills(4000);
    wait_drained(5000);
    settle_enable("after the snapshot resets");
    check_idle_registers(1'b0, 1'b0, 1'b0);
    finish_run();
  endtask

  // both resets after the header, the outlier beat, the A beat or the B beat of an outlier block, with a code beat,
  // a fill and a flit offered from the first cycle after the release
  task automatic outlier_both_resets();
    longint base;
    longint released;
    longint code_before;
    longint code_taken;
    longint fill_taken;
    int fills_before;
    int offers;
    int ring_offers;
    outlier_percent = 100;
    ready_mode = READY_HIGH;
    for (int taken = 1; taken <= 4; taken++) begin
      wait_fills(4000);
      wait_drained(5000);
      base = code_transfers - queued_beats;
      push_group(taken % 2, 1 - taken % 2, 1'b1, 2, 1'b0);
      code_stop_at = base + queued_beats + taken;
      push_fixed_block(taken % 2, 1'b0, taken, 1'b0, 1'b1);
      wait_stopped(3000);
      wait_cycles(taken == 2 ? 20 : 0);
      drain_before_reset();
      @(negedge clk);
      #(period_ns * 0.3);
      ring_noise_percent = 100;
      ring_offers = ring_release_offers;
      core_reset_begin();
      ring_reset_begin();
      check_core_gated();
      check_ring_gated();
      code_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
      restart_traffic(taken % 3);
      offers = core_release_offers;
      code_before = code_transfers;
      fills_before = pages.accepted;
      #(RESET_MIN_NS - 0.001);
      core_reset_end();
      ring_reset_end();
      released = cycle;
      code_taken = -1;
      fill_taken = -1;
      while (fill_taken < 0 || code_taken < 0) begin
        @(negedge clk);
        if (code_taken < 0 && code_transfers != code_before)
          code_taken = cycle - released;
        if (fill_taken < 0 && pages.accepted != fills_before)
          fill_taken = cycle - released;
        if (cycle - released > 10)
          fail("code or fill port did not take its beat within 10 cycles of both resets");
      end
      wait_ring_cycles(4);
      ring_noise_percent = 0;
      if (core_release_offers != offers + 2 || ring_release_offers != ring_offers + 2)
        fail("bench error: no beat or flit at one of the first two edges after both resets");
      $display("  both resets after beat %0d of an outlier block: code beat taken %0d and fill taken %0d cycles after",
               taken, code_taken, fill_taken);
      wait_fills(4000);
      wait_drained(5000);
      settle_enable($sformatf("both resets after beat %0d of an outlier block", taken));
      wait_drained(5000);
      check_idle_registers(1'b0, 1'b1, 1'b0);
    end
    outlier_percent = 50;
  endtask

  task automatic test_both_reset();
    announce({"both resets together at 50 ns, repeatedly at random points, from whatever state the flops and memories ",
              "start in, then full traffic"});

    // nothing is judged before the first reset
    wait_cycles(random.range(5, 40));
    #(period_ns * 0.3);
    both_reset_pulse(RESET_MIN_NS);
    core_release_cycle = cycle;
    wait_cycles(10);
    fill_pages(4'b1111);
    feeder_pages = '{0, 1, 2, 3};
    feeder_setup(0, 1, 40, 70, 3);
    ring_noise_percent = 20;
    fill_gap_percent = 80;
    fills_in_order = paced;
    for (int round = 0; round < 8; round++) begin
      start_feeder(600);
      ready_mode = round % 2 == 0 ? READY_HIGH : READY_RANDOM;
      ready_percent = 60;
      for (int row = 0; row < 20 && (paced || fill_queue.size() < 8); row++)
        push_fill(random.range(0, 3), random.range(0, 255), random_row());
      wait_cycles(random.range(100, 700));
      feeder_on = 1'b0;
      drain_before_reset();
      @(negedge clk);
      #(period_ns * (0.05 + 0.1 * random.range(0, 9)));
      both_reset_pulse(RESET_MIN_NS);
      restart_traffic(random.range(0, 3));
      wait_cycles(random.range(0, 3));
    end
    if (OUTLIERS) begin
      feeder_on = 1'b0;
      drain_before_reset();
      fills_in_order = 1'b0;
      ring_noise_percent = 0;
      fill_gap_percent = 0;
      outlier_both_resets();
      ring_noise_percent = 20;
    end
    ready_mode = READY_HIGH;
    fill_gap_percent = 0;
    start_feeder(1500);
    wait_cycles(1500);
    feeder_on = 1'b0;
    ring_noise_percent = 0;
    wait_fills(4000);
    wait_drained(5000);
    settle_enable("after both resets");
    check_idle_registers(1'b0, 1'b0, 1'b0);
    finish_run();
  endtask

  task automatic test_random();
    bit [31:0] value;
    announce({"random mix of group lengths 1 to 80 blocks, pages, lookahead, malformed headers, fills, stalls, ",
              "code gaps, ring traffic and CONTROL writes"});
    start_run();
    fill_pages(4'b1111);
    feeder_pages = '{0, 1, 2, 3};
    feeder_setup(random.range(0, 3), 1, 80, 70, 4);
    feeder_short_percent = 50;
    feeder_malformed_percent = 5;
    fills_in_order = paced;
    start_feeder(2500);
    ring_noise_percent = 30;
    for (int phase = 0; phase < 24; phase++) begin
      ready_mode = random.chance(40) ? READY_HIGH : random.chance(70) ? READY_RANDOM : READY_PERIODIC;
      ready_percent = random.range(10, 95);
      ready_high_cycles = random.range(1, 8);
      ready_low_cycles = random.range(1, 8);
      ready_phase = 0;
      code_gap_percent = random.chance(50) ? 0 : random.range(5, 60);
      fill_gap_percent = random.range(50, 98);
      for (int row = random.range(0, 12); row > 0 && (paced || fill_queue.size() < 8); row--)
        push_fill(random.range(0, 3), random.range(0, 255), random_row());
      case (random.range(0, 5))
        0: begin
          ring_write(ADDRESS_CONTROL, 32'h0);
          wait_cycles(random.range(50, 300));
          ring_write(ADDRESS_CONTROL, 32'h1);
        end
        1: ring_write(ADDRESS_CONTROL, random.chance(50) ? 32'h3 : 32'h1);
        2: begin
          void'(ring_post(make_flit(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h2)));
          ring_write(ADDRESS_CONTROL, 32'h1);
        end
        default: ring_read(8'(random.range(0, 7)), value);
      endcase
      wait_cycles(random.range(200, 600));
    end
    feeder_on = 1'b0;
    ring_noise_percent = 0;
    ready_mode = READY_HIGH;
    code_gap_percent = 0;
    fill_gap_percent = 0;
    ring_write(ADDRESS_CONTROL, 32'h1);
    wait_fills(4000);
    wait_drained(10000);
    $display("  %0d blocks, %0d groups, %0d malformed headers, %0d fills", parser.block_serial, parser.group_serial,
             parser.malformed_count, pages.accepted);
    ring_write(ADDRESS_CONTROL, 32'h3);
    check_idle_registers(1'b0, 1'b0, 1'b0);
    finish_run();
  endtask

  // Watchdog

  initial begin
    @(posedge clk);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
  end

  // Main

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    paced = $test$plusargs("paced");
    watchdog_cycles = paced ? 400000 : 40000;
    random = new(seed);
    ring_random = random;
    port_random = random;
    if (paced) begin
      ring_random = new(seed + 1000);
      port_random = new(seed + 2000);
    end
    pages = new();
    parser = new();
    sequencer = new();
    copy_model = new();
    cycle = 0;
    checking = 1'b0;
    core_reset_start = 0.0;
    core_reset_finish = 0.0;
    core_release_cycle = 0;
    core_release_offers = 0;
    version_floor = 0;
    foreach (forbidden[page, row])
      forbidden[page][row] = 1'b0;
    code_offered = 1'b0;
    code_gap_percent = 0;
    code_transfers = 0;
    code_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
    queued_beats = 0;
    dropped_beats = 0;
    queued_fills = 0;
    fills_in_order = 1'b0;
    outlier_percent = OUTLIERS ? 50 : 0;
    outlier_format = 1'b0;
    fill_offered = 1'b0;
    fill_gap_percent = 0;
    last_fill_index = -1;
    fill_held_until = 0;
    group_start_cycle = 0;
    group_left_edge = -1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_high_cycles = 1;
    ready_low_cycles = 1;
    ready_phase = 0;
    expected_beat = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b1;
    previous_data = '0;
    previous_last = 1'b0;
    present_cycle = 0;
    out_beats = 0;
    out_stalls = 0;
    last_ready_low = -1;
    valid_while_not_ready = 0;
    open_window();
    latency_from = 0;
    latency_skip_first = 1'b1;
    latency_max = 0;
    latency_count = 0;
    history_next = 0;
    history_count = 0;
    enable_base = 1'b1;
    enable_ambiguous = 1'b0;
    ring_cycle = 0;
    ring_checking = 1'b0;
    ring_reset_seen = 1'b1;
    ring_edges_since_release = 0;
    ring_release_offers = 0;
    ring_zero_until = 0.0;
    driven_request = null;
    pending_valid = 1'b0;
    pending_flit = '0;
    pending_request = null;
    pending_time = 0.0;
    pending_state = SLOT_DROPPED;
    ring_noise_percent = 0;
    foreach (last_read_epoch[i]) begin
      last_read_epoch[i] = -1;
      last_read_value[i] = 0;
    end
    ring_epoch = 0;
    feeder_on = 1'b0;
    feeder_min_blocks = 1;
    feeder_max_blocks = 1;
    feeder_lookahead_percent = 100;
    feeder_layer_groups = 1;
    feeder_malformed_percent = 0;
    feeder_short_percent = 0;
    feeder_next_page = 0;
    feeder_group_in_layer = 0;
    focus_page = -1;
    focus_percent = 0;
    first_latency = 0;
    first_wait = 0;
    last_present = 0;
    foreach (flow_edges[i])
      flow_edges[i].reset = 1'b1;
    flow_edge = 2;
    flow_synced = 1'b0;
    flow_sure = 1'b0;
    flow_held = 0;
    flow_held_first = 1'b0;
    group_code_due = 1'b0;
    fill_holding = 1'b0;
    flow_credits = CREDITS;
    flow_buffered = 0;
    flow_waiting = 1'b0;
    last_code_transfer = -1000;
    last_weight_valid = -1000;
    ready_compared = 0;
    ready_compared_disabled = 0;
    foreach (busy_state[i]) begin
      busy_state[i] = 2;
      busy_time[i] = 0.0;
    end
    copy_deadline = 0;
    tags_doubtful = 1'b0;
    busy_compared = '{0, 0};

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (LANES != 1 && LANES != 2)
      fail($sformatf("bench error: CBD_LANES is %0d, the design has one or two lanes", LANES));

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_active = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    code_tvalid = 1'b0;
    code_tdata = '0;
    code_tlast = 1'b0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    wt_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_flit = '0;

    case (test_name)
      "workload": test_workload();
      "arith": test_arith();
      "stall": test_stall();
      "groups": test_groups();
      "fill": test_fill();
      "malformed": test_malformed();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
