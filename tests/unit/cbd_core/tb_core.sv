// Directed test of the core units through the top level

`timescale 1ns/1ps

module tb_core;

  import cbd_model_pkg::decode_vector;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic [63:0]  code_tdata = '0;
  logic         code_tvalid = 1'b0;
  logic         code_tlast = 1'b0;
  logic         code_tready;
  logic [255:0] fill_data = '0;
  logic [9:0]   fill_addr = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] wt_data;
  logic         wt_valid;
  logic         wt_last;
  logic         wt_ready = 1'b1;
  logic [7:0]   scan_out;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;

  utrera_cbd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .code_tdata    (code_tdata),
    .code_tvalid   (code_tvalid),
    .code_tlast    (code_tlast),
    .code_tready   (code_tready),
    .fill_data     (fill_data),
    .fill_addr     (fill_addr),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .wt_data       (wt_data),
    .wt_valid      (wt_valid),
    .wt_last       (wt_last),
    .wt_ready      (wt_ready),
    .ring_in_valid (1'b0),
    .ring_in_flit  (48'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit (ring_out_flit)
  );

  // Edge counter, read before the edge's own update
  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Library contents and the pages each group may have decoded from
  typedef struct {
    logic [255:0] rows [256];
    int           page;
    bit           started;
    int           fill_row [$];
    logic [255:0] fill_value [$];
    bit           alive [$];
  } group_record_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
  } code_beat_t;

  typedef struct {
    logic [9:0]   address;
    logic [255:0] value;
  } fill_beat_t;

  typedef struct {
    int          group;
    logic [15:0] scale;
    logic [7:0]  index [4];
    bit          last;
    int          accepted;
    bit          second;
  } weight_beat_t;

  logic [255:0]  page_rows [4][256];
  group_record_t groups [$];
  code_beat_t    stream [$];
  fill_beat_t    fills [$];
  weight_beat_t  expected [$];

  // Stream parser from the specification
  int          parse_position = 0;
  bit          parse_open = 1'b0;
  bit          parse_discard = 1'b0;
  int          current_group = -1;
  logic [15:0] current_scale = '0;
  int          format_errors = 0;

  task automatic parse(code_beat_t beat);
    if (parse_discard) begin
      if (beat.last) begin
        parse_discard = 1'b0;
        parse_position = 0;
      end
      return;
    end

    if (parse_position == 0) begin
      if (beat.data[7:0] == 8'hC5 && (beat.data[24] || parse_open)) begin
        current_scale = beat.data[23:8];
        if (beat.data[24]) begin
          group_record_t group;
          group.page = int'(beat.data[26:25]);
          group.started = 1'b0;
          group.alive.push_back(1'b1);
          for (int row = 0; row < 256; row++) begin
            group.rows[row] = page_rows[group.page][row];
          end
          groups.push_back(group);
          current_group = groups.size() - 1;
        end
        parse_open = 1'b1;
        parse_position = 1;
      end else begin
        format_errors++;
        parse_open = 1'b0;
        parse_discard = 1'b1;
      end
      return;
    end

    for (int pair = 0; pair < 2; pair++) begin
      weight_beat_t weights;
      weights.group = current_group;
      weights.scale = current_scale;
      for (int k = 0; k < 4; k++) begin
        weights.index[k] = beat.data[32 * pair + 8 * k +: 8];
      end
      weights.last = parse_position == 2 && beat.last && pair == 1;
      weights.accepted = edge_count + 1;
      weights.second = pair == 1;
      expected.push_back(weights);
    end

    if (parse_position == 2) begin
      parse_position = 0;
      if (beat.last) begin
        parse_open = 1'b0;
      end
    end else begin
      parse_position = 2;
    end
  endtask

  function automatic logic [255:0] row_at(int group, int version, int row);
    for (int k = version - 1; k >= 0; k--) begin
      if (groups[group].fill_row[k] == row) begin
        return groups[group].fill_value[k];
      end
    end
    return groups[group].rows[row];
  endfunction

  function automatic logic [255:0] decode(weight_beat_t weights, int version);
    logic [255:0] result;
    for (int lane = 0; lane < 2; lane++) begin
      logic [255:0] row0;
      logic [255:0] row1;
      row0 = row_at(weights.group, version, int'(weights.index[2 * lane]));
      row1 = row_at(weights.group, version, int'(weights.index[2 * lane + 1]));
      result[128 * lane +: 128] = decode_vector(row0[127:0], row1[255:128], weights.scale);
    end
    return result;
  endfunction

  // A group decodes one version of its page, taken between its header and its first weights
  function automatic bit agrees(weight_beat_t weights, logic [255:0] data);
    bit found = 1'b0;
    for (int version = 0; version < groups[weights.group].alive.size(); version++) begin
      if (groups[weights.group].alive[version]) begin
        if (decode(weights, version) === data) begin
          found = 1'b1;
        end else begin
          groups[weights.group].alive[version] = 1'b0;
        end
      end
    end
    return found;
  endfunction

  // Drivers
  bit pause_stream = 1'b0;
  bit hold_ready_low = 1'b0;
  int ready_low_percent = 0;

  always @(negedge clk) begin
    if (stream.size() > 0 && !pause_stream) begin
      code_tvalid <= 1'b1;
      code_tdata <= stream[0].data;
      code_tlast <= stream[0].last;
    end else begin
      code_tvalid <= 1'b0;
      code_tdata <= 'x;
      code_tlast <= 1'bx;
    end

    if (fills.size() > 0) begin
      fill_valid <= 1'b1;
      fill_addr <= fills[0].address;
      fill_data <= fills[0].value;
    end else begin
      fill_valid <= 1'b0;
    end

    if (hold_ready_low) begin
      wt_ready <= 1'b0;
    end else if (ready_low_percent > 0) begin
      wt_ready <= ($urandom % 100) >= ready_low_percent;
    end else begin
      wt_ready <= 1'b1;
    end
  end

  // Transfers
  int errors = 0;
  int beats = 0;
  int first_beat = -1;
  int last_beat = -1;
  bit valid_at_edge = 1'b0;
  bit transfer_at_edge = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      valid_at_edge = wt_valid;
      transfer_at_edge = wt_valid && wt_ready;

      if (code_tvalid && code_tready) begin
        parse(stream.pop_front());
      end

      if (fill_valid && fill_ready) begin
        fill_beat_t fill;
        int page;
        int row;
        fill = fills.pop_front();
        page = int'(fill.address[9:8]);
        row = int'(fill.address[7:0]);
        page_rows[page][row] = fill.value;
        foreach (groups[group]) begin
          if (groups[group].page == page && !groups[group].started) begin
            groups[group].fill_row.push_back(row);
            groups[group].fill_value.push_back(fill.value);
            groups[group].alive.push_back(1'b1);
          end
        end
      end

      if (wt_valid && wt_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR edge %0d: weight beat that no code beat asked for", edge_count);
          errors++;
        end else begin
          weight_beat_t weights;
          weights = expected.pop_front();
          groups[weights.group].started = 1'b1;
          if (!agrees(weights, wt_data) || weights.last != wt_last) begin
            if (errors < 10) begin
              $display("ERROR edge %0d: weight beat %0d differs (last %b, expected %b)",
                       edge_count, beats, wt_last, weights.last);
            end
            errors++;
          end
          if (first_beat < 0) begin
            first_beat = edge_count;
          end
          last_beat = edge_count;
          beats++;
        end
      end
    end
  end

  // Latency, counted to the edge after which the beat is first on the port
  int latency_max = 0;
  int latency_count = 0;
  int latency_histogram [64];
  int recovery_edge = 1 << 30;
  int recovery_latency = 0;

  always @(negedge clk) begin
    if (rst_n && wt_valid && (transfer_at_edge || !valid_at_edge) && expected.size() > 0) begin
      if (expected[0].second) begin
        int latency;
        latency = edge_count - expected[0].accepted;
        latency_max = latency > latency_max ? latency : latency_max;
        latency_histogram[latency < 63 ? latency : 63]++;
        latency_count++;
        if (expected[0].accepted > recovery_edge + 16 && latency > recovery_latency) begin
          recovery_latency = latency;
        end
      end
    end
  end

  int copies = 0;
  int miss_cycles = 0;

  always @(posedge clk) begin
    copies <= copies + int'(dut.copy_done_event);
    miss_cycles <= miss_cycles + int'(dut.miss_stall_event);
  end

  // Stream construction
  function automatic logic [63:0] header(logic [15:0] scale, bit start, int page, int next_page, bit next_valid);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[7:0] = 8'hC5;
    data[23:8] = scale;
    data[24] = start;
    data[26:25] = 2'(page);
    data[28:27] = 2'(next_page);
    data[29] = next_valid;
    return data;
  endfunction

  task automatic add_beat(logic [63:0] data, bit last);
    code_beat_t beat;
    beat.data = data;
    beat.last = last;
    stream.push_back(beat);
  endtask

  task automatic add_block(bit start, int page, int next_page, bit next_valid, bit last);
    add_beat(header(16'($urandom), start, page, next_page, next_valid), 1'b0);
    add_beat({$urandom, $urandom}, 1'b0);
    add_beat({$urandom, $urandom}, last);
  endtask

  task automatic add_group(int page, int next_page, bit next_valid, int blocks, bit last_group);
    for (int block = 0; block < blocks; block++) begin
      add_block(block == 0, page, next_page, next_valid, last_group && block == blocks - 1);
    end
  endtask

  task automatic add_fill(int page, int row, logic [255:0] value);
    fill_beat_t fill;
    fill.address = {2'(page), 8'(row)};
    fill.value = value;
    fills.push_back(fill);
  endtask

  function automatic logic [255:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (stream.size() == 0 && fills.size() == 0 && expected.size() == 0 && !wt_valid
          && !dut.u_page_sequencer.copy_busy) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic start_case();
    beats = 0;
    first_beat = -1;
    last_beat = -1;
    latency_max = 0;
    latency_count = 0;
    copies = 0;
    miss_cycles = 0;
    foreach (latency_histogram[latency]) begin
      latency_histogram[latency] = 0;
    end
  endtask

  task automatic finish_case(string name);
    real rate;
    string spread;
    rate = last_beat > first_beat ? 16000.0 * beats / (last_beat - first_beat + 1) : 0.0;
    spread = "";
    foreach (latency_histogram[latency]) begin
      if (latency_histogram[latency] > 0) begin
        spread = {spread, $sformatf(" %0d:%0d", latency, latency_histogram[latency])};
      end
    end
    $display("%-18s beats %5d  weights/kcycle %7.1f  latency max %0d  copies %0d  miss cycles %0d  errors %0d",
             name, beats, rate, latency_max, copies, miss_cycles, errors);
    $display("%-18s latency of second pairs:%s", "", spread);
  endtask

  task automatic require(bit condition, string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  initial begin
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int page = 0; page < 4; page++) begin
      for (int row = 0; row < 256; row++) begin
        add_fill(page, row, random_row());
      end
    end
    wait_idle();

    // Groups of exactly 64 blocks with lookahead, from a cold start
    start_case();
    add_group(0, 1, 1'b1, 64, 1'b0);
    add_group(1, 2, 1'b1, 64, 1'b0);
    add_group(2, 3, 1'b1, 64, 1'b0);
    add_group(3, 0, 1'b1, 64, 1'b0);
    add_group(0, 1, 1'b1, 64, 1'b0);
    add_group(1, 1, 1'b0, 64, 1'b1);
    wait_idle();
    finish_case("cold 64 blocks");
    require(last_beat - first_beat + 1 == beats, "cold start run has a bubble");
    require(miss_cycles == 256, "cold start waits for more than the first copy");
    require(latency_histogram[10] == latency_count - 1, "cold start run has a latency other than 10");

    // Warm layer
    start_case();
    add_group(1, 2, 1'b1, 64, 1'b0);
    add_group(2, 3, 1'b1, 64, 1'b0);
    add_group(3, 2, 1'b1, 64, 1'b1);
    wait_idle();
    finish_case("warm 64 blocks");
    require(last_beat - first_beat + 1 == beats, "warm run has a bubble");
    require(miss_cycles == 0 && latency_max == 10, "warm run stalls or exceeds 10 cycles");
    require(copies == 2, "warm run copies other than pages 2 and 3");

    // Short groups, repeated pages, wrong and missing lookahead
    start_case();
    add_group(0, 1, 1'b1, 3, 1'b0);
    add_group(1, 1, 1'b1, 2, 1'b0);
    add_group(1, 2, 1'b1, 1, 1'b0);
    add_group(2, 0, 1'b0, 5, 1'b0);
    add_group(3, 1, 1'b1, 2, 1'b0);
    add_group(0, 2, 1'b1, 4, 1'b0);
    add_group(3, 3, 1'b1, 2, 1'b0);
    add_group(2, 0, 1'b1, 1, 1'b1);
    wait_idle();
    finish_case("short groups");

    // Random back-pressure
    start_case();
    ready_low_percent = 40;
    add_group(0, 1, 1'b1, 20, 1'b0);
    add_group(1, 2, 1'b1, 70, 1'b0);
    add_group(2, 2, 1'b0, 10, 1'b1);
    wait_idle();
    ready_low_percent = 0;
    finish_case("back-pressure");

    // Malformed headers
    start_case();
    format_errors = 0;
    add_group(0, 1, 1'b1, 2, 1'b0);
    add_beat(64'h1234, 1'b1);
    add_beat(64'h4321, 1'b1);
    add_group(0, 1, 1'b1, 1, 1'b0);
    add_beat(64'h1234, 1'b0);
    add_beat(64'h5555, 1'b0);
    add_beat(header(16'h3F80, 1'b1, 1, 0, 1'b0), 1'b1);
    add_group(1, 0, 1'b0, 2, 1'b1);
    add_beat(header(16'h3F80, 1'b0, 1, 0, 1'b0), 1'b0);
    add_beat(64'h77, 1'b1);
    add_group(2, 0, 1'b0, 2, 1'b1);
    wait_idle();
    finish_case("malformed headers");
    require(beats == 28 && format_errors == 3, "malformed headers give other beats than the stream allows");

    // Fill into the page that the lookahead copies
    start_case();
    add_group(0, 3, 1'b1, 70, 1'b0);
    add_group(3, 3, 1'b0, 3, 1'b1);
    wait (dut.u_page_sequencer.copy_busy);
    repeat (20) @(posedge clk);
    add_fill(3, 5, random_row());
    wait_idle();
    finish_case("fill during copy");

    // Fill into the page that the current group decodes
    start_case();
    add_group(3, 1, 1'b1, 80, 1'b0);
    add_group(3, 3, 1'b0, 4, 1'b1);
    repeat (60) @(posedge clk);
    for (int row = 0; row < 256; row += 17) begin
      add_fill(3, row, random_row());
    end
    wait_idle();
    finish_case("fill during decode");

    // Fill into the page that a waiting group needs
    start_case();
    add_group(2, 2, 1'b0, 1, 1'b1);
    wait_idle();
    add_fill(1, 0, random_row());
    wait_idle();
    add_group(1, 1, 1'b0, 4, 1'b1);
    add_group(1, 1, 1'b0, 4, 1'b1);
    wait (dut.u_page_sequencer.copy_busy);
    repeat (30) @(posedge clk);
    add_fill(1, 9, random_row());
    wait_idle();
    finish_case("fill during miss");

    // Stream with gaps
    start_case();
    add_group(1, 2, 1'b1, 30, 1'b0);
    add_group(2, 1, 1'b1, 30, 1'b1);
    while (stream.size() > 0) begin
      @(negedge clk);
      #0.1;
      pause_stream = ($urandom % 100) < 30;
    end
    pause_stream = 1'b0;
    wait_idle();
    finish_case("starved stream");
    require(latency_max <= 11, "starved stream exceeds 11 cycles");

    // Latency after a long stall
    start_case();
    add_group(2, 1, 1'b1, 100, 1'b1);
    repeat (100) @(posedge clk);
    hold_ready_low = 1'b1;
    repeat (60) @(posedge clk);
    hold_ready_low = 1'b0;
    recovery_edge = edge_count;
    wait_idle();
    finish_case("stall recovery");
    require(recovery_latency <= 12, "latency does not recover within 16 cycles");

    // Lookahead into the half whose last pairs wait for credits
    start_case();
    add_group(0, 1, 1'b1, 2, 1'b1);
    wait_idle();
    hold_ready_low = 1'b1;
    add_group(0, 1, 1'b1, 3, 1'b0);
    add_group(1, 2, 1'b1, 6, 1'b0);
    add_group(2, 2, 1'b0, 2, 1'b1);
    repeat (700) @(posedge clk);
    hold_ready_low = 1'b0;
    wait_idle();
    finish_case("late release");

    // Core reset in mid-traffic, then a new layer from a cold start
    start_case();
    add_group(1, 3, 1'b1, 40, 1'b0);
    add_group(3, 0, 1'b1, 40, 1'b1);
    repeat (200) @(posedge clk);
    @(negedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.05;
    require(!code_tready && !fill_ready && !wt_valid, "handshake outputs stay high after the reset falls");
    stream.delete();
    expected.delete();
    parse_position = 0;
    parse_open = 1'b0;
    parse_discard = 1'b0;
    repeat (60) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    start_case();
    add_group(3, 1, 1'b1, 10, 1'b0);
    add_group(1, 2, 1'b1, 10, 1'b1);
    wait_idle();
    finish_case("after core reset");
    require(beats == 80 && copies == 3, "the layer after a core reset does not start cold");

    // Random groups, fills and back-pressure
    start_case();
    ready_low_percent = 10;
    for (int group = 0; group < 40; group++) begin
      add_group(int'($urandom % 4), int'($urandom % 4), 1'($urandom), 1 + int'($urandom % 80), group % 7 == 6);
    end
    add_block(1'b1, 0, 0, 1'b0, 1'b1);
    while (stream.size() > 0) begin
      repeat (50 + $urandom % 200) @(posedge clk);
      add_fill(int'($urandom % 4), int'($urandom % 256), random_row());
    end
    wait_idle();
    ready_low_percent = 0;
    finish_case("random");

    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "time-out at edge %0d with %0d code beats and %0d weight beats left", edge_count, stream.size(), expected.size());
  end

endmodule
