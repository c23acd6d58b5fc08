// Directed test of the register ring node with asynchronous, drifting clocks

`timescale 1ps / 1fs

module tb_ring_node;

  localparam logic [1:0] COMMAND_NONE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

  localparam logic [31:0] IDENTIFICATION = 32'h4342_4401;

  localparam realtime CORE_PERIOD = 1000.0;
  localparam realtime NOMINAL_RING_PERIOD = 10000.0;
  localparam realtime POWER_UP_RESET = 100000.0;
  localparam realtime FRESHNESS_LIMIT = 8 * NOMINAL_RING_PERIOD;
  localparam realtime CAPTURE_AGE_LIMIT = 3.2 * NOMINAL_RING_PERIOD;
  localparam realtime RECOVERY_TIME = 10 * NOMINAL_RING_PERIOD;

  localparam int HISTORY = 16384;

  int errors = 0;

  // Clocks and reset length
  realtime ring_half_period;
  realtime core_reset_length;
  realtime ring_reset_length;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    int unsigned ring_period_fs;
    int unsigned seed;
    int unsigned core_reset_ps;
    int unsigned ring_reset_ps;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("ring_period_fs=%d", ring_period_fs)) begin
      ring_period_fs = 10013578;
    end
    ring_half_period = ring_period_fs / 2000.0;
    if (!$value$plusargs("core_reset_ps=%d", core_reset_ps)) begin
      core_reset_ps = 50000;
    end
    if (!$value$plusargs("ring_reset_ps=%d", ring_reset_ps)) begin
      ring_reset_ps = 50000;
    end
    core_reset_length = core_reset_ps;
    ring_reset_length = ring_reset_ps;
    $display("seed %0d, ring_clk period %0.3f ps, resets %0d ps (core) and %0d ps (ring)", seed, 2 * ring_half_period, core_reset_ps, ring_reset_ps);
  end

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = !clk;
    end
  end

  initial begin
    #($urandom_range(999) * 1.0 + 0.321);
    forever begin
      #(ring_half_period);
      ring_clk = !ring_clk;
    end
  end

  // Resets through their synchronizers
  logic rst_n_port = 1'b0;
  logic ring_rst_n_port = 1'b0;
  logic core_reset_n;
  logic ring_reset_n;

  cbd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_port),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  cbd_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_port),
    .test_mode (1'b0),
    .rst_n_out (ring_reset_n)
  );

  logic bypass_reset_n;

  cbd_reset_sync u_bypass_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_port),
    .test_mode (1'b1),
    .rst_n_out (bypass_reset_n)
  );

  // Reset synchronizer behaviour
  always @(negedge rst_n_port) begin
    #1.0;
    if (core_reset_n !== 1'b0 || bypass_reset_n !== 1'b0) begin
      $error("core reset synchronizer did not assert at once");
      errors++;
    end
  end

  always @(negedge ring_rst_n_port) begin
    #1.0;
    if (ring_reset_n !== 1'b0 || ring_out_valid !== 1'b0) begin
      $error("ring reset did not cut ring_out_valid at once");
      errors++;
    end
  end

  always @(posedge rst_n_port) begin
    #0.001;
    if (bypass_reset_n !== 1'b1) begin
      $error("test mode did not bypass the reset synchronizer");
      errors++;
    end
  end

  always @(posedge rst_n_port) begin
    int edges;
    edges = 0;
    while (core_reset_n !== 1'b1 && edges < 4) begin
      @(posedge clk);
      #1.0;
      edges++;
    end
    if (edges != 2) begin
      $error("core reset released after %0d clk edges", edges);
      errors++;
    end
  end

  always @(posedge ring_rst_n_port) begin
    int edges;
    edges = 0;
    while (ring_reset_n !== 1'b1 && edges < 4) begin
      @(posedge ring_clk);
      #1.0;
      edges++;
    end
    if (edges != 2) begin
      $error("ring reset released after %0d ring_clk edges", edges);
      errors++;
    end
  end

  // Device under test
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_flit = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_flit;
  logic [2:0]  half0_tag = 3'd0;
  logic [2:0]  half1_tag = 3'd0;
  logic        busy = 1'b0;
  logic        format_error_event = 1'b0;
  logic        out_beat_event = 1'b0;
  logic        out_stall_event = 1'b0;
  logic        miss_stall_event = 1'b0;
  logic        copy_done_event = 1'b0;
  logic        decode_enable;

  cbd_ring_node dut (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_flit       (ring_in_flit),
    .ring_out_valid     (ring_out_valid),
    .ring_out_flit      (ring_out_flit),
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (1'b0),
    .half0_tag          (half0_tag),
    .half1_tag          (half1_tag),
    .busy               (busy),
    .format_error_event (format_error_event),
    .out_beat_event     (out_beat_event),
    .out_stall_event    (out_stall_event),
    .miss_stall_event   (miss_stall_event),
    .copy_done_event    (copy_done_event),
    .decode_enable      (decode_enable)
  );

  // Core events and status inputs
  int unsigned core_cycle = 0;
  bit events_running = 1'b1;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    out_beat_event <= events_running;
    out_stall_event <= events_running && (core_cycle % 2 == 0);
    miss_stall_event <= events_running && (core_cycle % 3 == 0);
    copy_done_event <= events_running && (core_cycle % 5 == 0);
    if (core_cycle % 97 == 0) begin
      half0_tag <= 3'($urandom);
      half1_tag <= 3'($urandom);
      busy <= 1'($urandom);
    end
  end

  task automatic raise_format_error();
    @(negedge clk);
    format_error_event = 1'b1;
    @(negedge clk);
    format_error_event = 1'b0;
  endtask

  // Counter model
  logic [31:0] model_out_beats;
  logic [31:0] model_out_stalls;
  logic [31:0] model_miss_stalls;
  logic [31:0] model_copies;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      model_out_beats <= '0;
      model_out_stalls <= '0;
      model_miss_stalls <= '0;
      model_copies <= '0;
    end else begin
      model_out_beats <= model_out_beats + 32'(out_beat_event);
      model_out_stalls <= model_out_stalls + 32'(out_stall_event);
      model_miss_stalls <= model_miss_stalls + 32'(miss_stall_event);
      model_copies <= model_copies + 32'(copy_done_event);
    end
  end

  // Core state history
  // Each entry holds the state that a snapshot taken at the entry's clk edge would carry.
  realtime      history_time [HISTORY];
  logic [136:0] history_state [HISTORY];
  int           history_count = 0;

  always @(negedge clk) begin
    history_time[history_count % HISTORY] = $realtime + CORE_PERIOD / 2;
    history_state[history_count % HISTORY] = {decode_enable, busy, half1_tag, half0_tag, dut.u_core_registers.format_error,
                                              model_out_beats, model_out_stalls, model_miss_stalls, model_copies};
    history_count++;
  end

  function automatic logic [31:0] register_value(input logic [136:0] state, input logic [7:0] address);
    case (address)
      8'h00: return IDENTIFICATION;
      8'h01: return {31'd0, state[136]};
      8'h02: return {18'd0, state[136], state[135], 1'b0, state[134:132], 1'b0, state[131:129], 3'd0, state[128]};
      8'h03: return state[127:96];
      8'h04: return state[95:64];
      8'h05: return state[63:32];
      8'h06: return state[31:0];
      default: return 32'd0;
    endcase
  endfunction

  // Newest entry in [lower, upper] whose register matches, or the whole state when whole is set
  function automatic bit find_in_history(input bit whole, input logic [136:0] state, input logic [7:0] address,
                                         input logic [31:0] value, input realtime lower, input realtime upper,
                                         output realtime newest);
    int index;
    for (int back = 1; back <= HISTORY && back <= history_count; back++) begin
      index = (history_count - back) % HISTORY;
      if (history_time[index] > upper) begin
        continue;
      end
      if (history_time[index] < lower) begin
        break;
      end
      if (whole ? (history_state[index] == state) : (register_value(history_state[index], address) == value)) begin
        newest = history_time[index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reset bookkeeping
  realtime core_reset_fall = -1.0e12;
  realtime core_release = -1.0e12;
  realtime zero_allowed_until = 0.0;
  bit      zero_until_core_release = 1'b1;

  always @(negedge rst_n_port) begin
    core_reset_fall = $realtime;
  end

  always @(posedge core_reset_n) begin
    core_release = $realtime;
    if (zero_until_core_release) begin
      zero_allowed_until = $realtime + RECOVERY_TIME;
      zero_until_core_release = 1'b0;
    end
  end

  always @(posedge ring_reset_n) begin
    zero_allowed_until = $realtime + RECOVERY_TIME;
    zero_until_core_release = !core_reset_n || !rst_n_port;
  end

  function automatic bit core_reset_recent(input realtime when);
    return (when >= core_reset_fall) && (!core_reset_n || (when <= core_release + RECOVERY_TIME));
  endfunction

  // Read figures
  realtime worst_read_age = 0.0;
  realtime worst_capture_age = 0.0;
  int      checked_reads = 0;

  task automatic check_read(input logic [7:0] address, input logic [31:0] value, input realtime when);
    realtime lower;
    realtime newest;
    bit      relaxed;
    bit      found;
    checked_reads++;
    relaxed = core_reset_recent(when);
    lower = relaxed ? core_reset_fall - FRESHNESS_LIMIT : when - FRESHNESS_LIMIT;
    found = find_in_history(1'b0, '0, address, value, lower, when, newest);
    if (!found && !(value == 32'd0 && (when <= zero_allowed_until || zero_until_core_release))) begin
      $error("read of 0x%02x at %0t returned 0x%08x, not seen in the core since %0t", address, $realtime, value, lower);
      errors++;
    end
    if (found && !relaxed && address == 8'h03 && (when - newest) > worst_read_age) begin
      worst_read_age = when - newest;
    end
  endtask

  // Ring driver
  logic [47:0] directed_flits [$];
  bit          background_enabled = 1'b1;
  logic        ring_in_directed = 1'b0;

  function automatic logic [47:0] background_flit();
    logic [1:0]  command;
    logic [5:0]  hop_count;
    logic [7:0]  address;
    logic [31:0] data;
    command = 2'($urandom);
    hop_count = ($urandom_range(1) == 0) ? 6'd0 : 6'($urandom_range(63, 1));
    address = ($urandom_range(3) == 0) ? 8'($urandom) : 8'($urandom_range(7));
    data = $urandom;
    if (command == COMMAND_WRITE && hop_count == 6'd0 && address == 8'h01) begin
      address = 8'h02;
    end
    return {command, hop_count, address, data};
  endfunction

  always @(negedge ring_clk) begin
    if (directed_flits.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_flit <= directed_flits.pop_front();
      ring_in_directed <= 1'b1;
    end else if (background_enabled && $urandom_range(99) < 60) begin
      ring_in_valid <= 1'b1;
      ring_in_flit <= background_flit();
      ring_in_directed <= 1'b0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_flit <= {$urandom, 16'($urandom)};
      ring_in_directed <= 1'b0;
    end
  end

  // Control write expectation
  bit      write_expected = 1'b0;
  bit      write_waits_for_core = 1'b0;
  logic    expected_enable;
  realtime write_time;
  realtime write_deadline;
  bit      write_measured = 1'b0;
  realtime worst_write_delay = 0.0;
  int      checked_writes = 0;

  task automatic note_control_write(input logic enable, input realtime when);
    write_expected = 1'b1;
    expected_enable = enable;
    write_time = when;
    write_deadline = when + FRESHNESS_LIMIT;
    write_waits_for_core = !core_reset_n || !rst_n_port;
    write_measured = (decode_enable != enable) && !write_waits_for_core;
  endtask

  always @(negedge ring_rst_n_port) begin
    write_expected = 1'b0;
    write_measured = 1'b0;
  end

  // A write that was crossing when the core reset came may or may not take effect.
  always @(negedge rst_n_port) begin
    if (write_expected && !write_waits_for_core) begin
      write_expected = 1'b0;
      write_measured = 1'b0;
    end
  end

  always @(posedge core_reset_n) begin
    if (write_expected && write_waits_for_core) begin
      write_waits_for_core = 1'b0;
      write_deadline = $realtime + FRESHNESS_LIMIT;
    end
  end

  always @(negedge clk) begin
    if (write_measured && decode_enable == expected_enable) begin
      write_measured = 1'b0;
      if ($realtime - write_time > worst_write_delay) begin
        worst_write_delay = $realtime - write_time;
      end
    end
    if (write_expected && !write_waits_for_core && $realtime > write_deadline) begin
      write_expected = 1'b0;
      checked_writes++;
      if (decode_enable !== expected_enable) begin
        $error("decode enable is %b, %0t after a write of %b", decode_enable, $realtime - write_time, expected_enable);
        errors++;
      end
    end
  end

  // Ring scoreboard
  logic        slot_valid;
  logic [47:0] slot_flit;
  logic        slot_reset_n;
  logic        slot_directed;
  realtime     slot_time;
  logic [47:0] directed_responses [$];
  event        directed_slot_sampled;
  int          checked_flits = 0;

  always @(posedge ring_clk) begin
    slot_valid = ring_in_valid;
    slot_flit = ring_in_flit;
    slot_reset_n = ring_reset_n;
    slot_directed = ring_in_directed;
    slot_time = $realtime;
    if (slot_valid && slot_directed) begin
      -> directed_slot_sampled;
    end
    if (slot_valid && slot_reset_n && slot_flit[47:46] == COMMAND_WRITE && slot_flit[45:40] == 6'd0 && slot_flit[39:32] == 8'h01) begin
      note_control_write(slot_flit[0], slot_time);
    end
  end

  always @(negedge ring_clk) begin
    logic        expected_valid;
    logic [1:0]  command;
    logic [5:0]  hop_count;
    logic [7:0]  address;
    logic [31:0] data;
    {command, hop_count, address, data} = slot_flit;
    expected_valid = slot_valid && slot_reset_n && ring_reset_n;
    if (ring_out_valid !== expected_valid) begin
      $error("ring_out_valid is %b, expected %b", ring_out_valid, expected_valid);
      errors++;
    end else if (expected_valid) begin
      checked_flits++;
      if ((command == COMMAND_READ || command == COMMAND_WRITE) && hop_count == 6'd0) begin
        if (ring_out_flit[47:32] !== {COMMAND_RESPONSE, 6'd0, address}) begin
          $error("response header 0x%04x for request 0x%012x", ring_out_flit[47:32], slot_flit);
          errors++;
        end
        if (command == COMMAND_WRITE && ring_out_flit[31:0] !== data) begin
          $error("write response data 0x%08x, expected 0x%08x", ring_out_flit[31:0], data);
          errors++;
        end
        if (command == COMMAND_READ) begin
          check_read(address, ring_out_flit[31:0], slot_time);
        end
        if (slot_directed) begin
          directed_responses.push_back(ring_out_flit);
        end
      end else if (command == COMMAND_READ || command == COMMAND_WRITE) begin
        if (ring_out_flit !== {command, hop_count - 6'd1, address, data}) begin
          $error("forwarded 0x%012x as 0x%012x", slot_flit, ring_out_flit);
          errors++;
        end
      end else if (ring_out_flit !== slot_flit) begin
        $error("passed 0x%012x as 0x%012x", slot_flit, ring_out_flit);
        errors++;
      end
    end
  end

  // Snapshot captures
  logic [136:0] last_snapshot = '0;
  int           checked_captures = 0;

  always @(negedge ring_clk) begin
    realtime newest;
    realtime capture_time;
    capture_time = $realtime - ring_half_period;
    if (ring_reset_n && dut.snapshot !== last_snapshot) begin
      checked_captures++;
      if (!find_in_history(1'b1, dut.snapshot, 8'd0, 32'd0, capture_time - CAPTURE_AGE_LIMIT, capture_time, newest)) begin
        $error("snapshot 0x%035x captured at %0t is not a recent core state", dut.snapshot, $realtime);
        errors++;
      end else if (capture_time - newest > worst_capture_age) begin
        worst_capture_age = capture_time - newest;
      end
    end
    last_snapshot = dut.snapshot;
  end

  // Payload stability
  // A crossing payload may change only while the far side has no capture due.
  bit monitors_armed = 1'b0;

  always @(dut.control_payload_enable or dut.control_payload_clear) begin
    if (monitors_armed && (dut.u_core_registers.u_control_request_sync.first_stage ||
                           (dut.u_core_registers.control_request_synced && !dut.u_core_registers.control_request_seen))) begin
      $error("control payload changed while the core could sample it");
      errors++;
    end
  end

  always @(dut.snapshot_payload) begin
    if (monitors_armed && (dut.u_snapshot_request_sync.first_stage || (dut.snapshot_request_synced && !dut.snapshot_request_seen))) begin
      $error("snapshot payload changed while the ring could sample it");
      errors++;
    end
  end

  // Enable and clear from one write change together
  bit   pair_monitor_armed = 1'b0;
  logic previous_enable;
  logic previous_error;

  always @(negedge clk) begin
    if (pair_monitor_armed && core_reset_n && ((decode_enable != previous_enable) != (dut.u_core_registers.format_error != previous_error))) begin
      $error("decode enable and error clear of one write took effect apart");
      errors++;
    end
    previous_enable = decode_enable;
    previous_error = dut.u_core_registers.format_error;
  end

  // Ring access tasks
  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic send_flit(input logic [47:0] flit);
    directed_flits.push_back(flit);
    @(directed_slot_sampled);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    send_flit({COMMAND_READ, 6'd0, address, 32'd0});
    directed_responses.delete();
    @(negedge ring_clk);
    #1.0;
    if (directed_responses.size() != 1) begin
      $error("no response to a read of 0x%02x", address);
      errors++;
      value = 'x;
    end else begin
      value = directed_responses.pop_front()[31:0];
    end
  endtask

  task automatic write_control(input logic enable, input logic clear);
    send_flit({COMMAND_WRITE, 6'd0, 8'h01, 30'($urandom) << 2 | 32'({clear, enable})});
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $error("%s: read 0x%08x, expected 0x%08x", what, value, expected);
      errors++;
    end
  endtask

  task automatic settle();
    wait_ring(12);
  endtask

  task automatic reset_core(input realtime length);
    rst_n_port = 1'b0;
    #(length);
    rst_n_port = 1'b1;
  endtask

  task automatic reset_ring(input realtime length);
    ring_rst_n_port = 1'b0;
    #(length);
    ring_rst_n_port = 1'b1;
  endtask

  function automatic realtime fraction(input realtime period);
    return $urandom_range(9999) * period / 10000.0 + 0.0137;
  endfunction

  // Tests
  task automatic test_register_reads();
    logic [31:0] value;
    $display("register reads");
    expect_register(8'h00, IDENTIFICATION, "ID");
    expect_register(8'h01, 32'd1, "CONTROL after reset");
    for (int address = 2; address <= 6; address++) begin
      read_register(8'(address), value);
    end
    expect_register(8'h07, 32'd0, "address 0x07");
    expect_register(8'h80, 32'd0, "address 0x80");
    expect_register(8'hff, 32'd0, "address 0xff");
    send_flit({COMMAND_WRITE, 6'd0, 8'h00, 32'h1234_5678});
    send_flit({COMMAND_WRITE, 6'd0, 8'h03, 32'h0000_0000});
    expect_register(8'h00, IDENTIFICATION, "ID after a write");
    events_running = 1'b0;
    settle();
    expect_register(8'h03, model_out_beats, "OUT_BEATS held");
    expect_register(8'h04, model_out_stalls, "OUT_STALLS held");
    expect_register(8'h05, model_miss_stalls, "MISS_STALLS held");
    expect_register(8'h06, model_copies, "COPIES held");
    events_running = 1'b1;
  endtask

  task automatic test_control_write();
    $display("control writes");
    write_control(1'b0, 1'b0);
    settle();
    if (decode_enable !== 1'b0) begin
      $error("decode enable did not clear");
      errors++;
    end
    expect_register(8'h01, 32'd0, "CONTROL after writing 0");
    write_control(1'b1, 1'b0);
    settle();
    expect_register(8'h01, 32'd1, "CONTROL after writing 1");
  endtask

  task automatic test_error_clear();
    logic [31:0] value;
    $display("error clear");
    raise_format_error();
    settle();
    read_register(8'h02, value);
    if (value[0] !== 1'b1) begin
      $error("STATUS bit 0 not set by a format error");
      errors++;
    end
    raise_format_error();
    settle();
    read_register(8'h02, value);
    if (value[0] !== 1'b1) begin
      $error("format error not sticky");
      errors++;
    end
    write_control(1'b1, 1'b1);
    settle();
    read_register(8'h02, value);
    if (value[0] !== 1'b0 || value[13] !== 1'b1) begin
      $error("STATUS 0x%08x after error clear", value);
      errors++;
    end
    expect_register(8'h01, 32'd1, "CONTROL after error clear");
  endtask

  task automatic test_back_to_back();
    logic [31:0] value;
    $display("back-to-back writes");
    raise_format_error();
    settle();
    pair_monitor_armed = 1'b0;
    directed_flits.push_back({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0002});
    directed_flits.push_back({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0000});
    send_flit({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0001});
    settle();
    settle();
    read_register(8'h02, value);
    if (value[0] !== 1'b0 || decode_enable !== 1'b1) begin
      $error("three writes in a row left STATUS 0x%08x", value);
      errors++;
    end

    // Second write of a pair waits behind a busy handshake
    write_control(1'b0, 1'b0);
    settle();
    directed_flits.push_back({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0000});
    send_flit({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0001});
    settle();
    if (decode_enable !== 1'b1) begin
      $error("the waiting write was lost");
      errors++;
    end

    for (int round = 0; round < 200; round++) begin
      repeat ($urandom_range(3)) begin
        directed_flits.push_back({COMMAND_WRITE, 6'd0, 8'h01, 30'($urandom) << 2 | 32'($urandom_range(3))});
      end
      send_flit({COMMAND_WRITE, 6'd0, 8'h01, 30'($urandom) << 2 | 32'($urandom_range(3))});
      wait_ring($urandom_range(9));
    end
    write_control(1'b1, 1'b1);
    settle();
  endtask

  task automatic test_forwarding();
    $display("forwarding");
    for (int hop = 0; hop < 64; hop++) begin
      for (int command = 0; command < 4; command++) begin
        directed_flits.push_back({2'(command), 6'(hop), 8'($urandom), $urandom});
      end
    end
    send_flit({COMMAND_NONE, 6'd0, 8'h01, 32'h0000_0000});
    send_flit({COMMAND_RESPONSE, 6'd0, 8'h01, 32'h0000_0000});
    settle();
    if (decode_enable !== 1'b1) begin
      $error("a response or empty flit reached CONTROL");
      errors++;
    end
  endtask

  task automatic test_counter_wrap();
    $display("counter wrap");
    @(negedge clk);
    force dut.u_core_registers.out_beats = 32'hffff_ffe0;
    force dut.u_core_registers.copies = 32'hffff_fff0;
    model_out_beats = 32'hffff_ffe0;
    model_copies = 32'hffff_fff0;
    #1.0;
    release dut.u_core_registers.out_beats;
    release dut.u_core_registers.copies;
    wait_ring(20);
    events_running = 1'b0;
    settle();
    expect_register(8'h03, model_out_beats, "OUT_BEATS after wrap");
    expect_register(8'h06, model_copies, "COPIES after wrap");
    if (model_out_beats > 32'd1000) begin
      $error("counter model did not wrap");
      errors++;
    end
    events_running = 1'b1;
  endtask

  // Enable 0 with the error set, then one write of enable 1 and error clear
  task automatic prepare_pair_state();
    write_control(1'b0, 1'b0);
    settle();
    raise_format_error();
    settle();
    @(negedge clk);
    previous_enable = decode_enable;
    previous_error = dut.u_core_registers.format_error;
    pair_monitor_armed = 1'b1;
  endtask

  task automatic check_recovery(input string what);
    logic [31:0] value;
    settle();
    write_control(1'b0, 1'b0);
    settle();
    expect_register(8'h01, 32'd0, {what, ": CONTROL after recovery"});
    write_control(1'b1, 1'b1);
    settle();
    read_register(8'h02, value);
    if (value[0] !== 1'b0 || value[13] !== 1'b1) begin
      $error("%s: STATUS 0x%08x after recovery", what, value);
      errors++;
    end
    read_register(8'h03, value);
  endtask

  task automatic first_access_after_ring_reset();
    logic [31:0] value;
    @(posedge ring_reset_n);
    read_register(8'h00, value);
    if (value !== IDENTIFICATION) begin
      $error("first read after the ring reset returned 0x%08x", value);
      errors++;
    end
    read_register(8'h03, value);
  endtask

  task automatic test_ring_reset_control();
    $display("ring reset during control transfers");
    for (int offset = 0; offset < 9; offset++) begin
      for (int variant = 0; variant < 2; variant++) begin
        prepare_pair_state();
        if (variant == 1) begin
          // The second write waits and must be dropped by the reset.
          directed_flits.push_back({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0000});
          send_flit({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0003});
          @(directed_slot_sampled);
        end else begin
          send_flit({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0003});
        end
        wait_ring(offset);
        #(fraction(NOMINAL_RING_PERIOD));
        fork
          reset_ring(ring_reset_length);
          first_access_after_ring_reset();
        join
        settle();
        if (variant == 1 && offset < 4 && dut.u_core_registers.format_error !== 1'b1) begin
          $error("a write waiting at a ring reset took effect (offset %0d)", offset);
          errors++;
        end
        pair_monitor_armed = 1'b0;
        check_recovery("ring reset in a control transfer");
      end
    end
  endtask

  task automatic wait_snapshot_request();
    @(posedge dut.snapshot_request);
  endtask

  task automatic test_ring_reset_snapshot();
    $display("ring reset during snapshot transfers");
    for (int offset = 0; offset < 6; offset++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        wait_snapshot_request();
        wait_ring(offset);
        #(fraction(NOMINAL_RING_PERIOD));
        fork
          reset_ring(ring_reset_length);
          first_access_after_ring_reset();
        join
        check_recovery("ring reset in a snapshot transfer");
      end
    end
  endtask

  task automatic first_access_after_core_reset(input bit write_first);
    logic [31:0] value;
    @(posedge core_reset_n);
    if (write_first) begin
      write_control(1'b0, 1'b0);
    end else begin
      read_register(8'h03, value);
    end
  endtask

  task automatic test_core_reset_control();
    $display("core reset during control transfers");
    for (int offset = 0; offset < 70; offset++) begin
      write_control(1'b1, 1'b0);
      settle();
      send_flit({COMMAND_WRITE, 6'd0, 8'h01, 32'h0000_0000});
      repeat (offset) @(posedge clk);
      #(fraction(CORE_PERIOD));
      fork
        reset_core(core_reset_length);
        first_access_after_core_reset(offset % 2 == 1);
      join
      settle();
      check_recovery("core reset in a control transfer");
    end
  endtask

  task automatic test_core_reset_snapshot();
    $display("core reset during snapshot transfers");
    for (int offset = 0; offset < 48; offset++) begin
      wait_snapshot_request();
      repeat (offset) @(posedge clk);
      #(fraction(CORE_PERIOD));
      fork
        reset_core(core_reset_length);
        first_access_after_core_reset(offset % 2 == 0);
      join
      check_recovery("core reset in a snapshot transfer");
    end
  endtask

  task automatic test_write_during_core_reset();
    $display("writes during a core reset");
    for (int offset = 0; offset < 5; offset++) begin
      write_control(1'b1, 1'b0);
      settle();
      fork
        reset_core(core_reset_length);
        begin
          #(offset * NOMINAL_RING_PERIOD + fraction(NOMINAL_RING_PERIOD));
          write_control(1'b0, 1'b0);
        end
      join
      @(negedge clk);
      if (decode_enable !== 1'b1) begin
        $error("decode enable %b during a core reset", decode_enable);
        errors++;
      end
      settle();
      if (decode_enable !== 1'b0) begin
        $error("a write during a core reset was not passed on after it");
        errors++;
      end
    end
    write_control(1'b1, 1'b0);
    settle();
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    $display("both resets together");
    for (int round = 0; round < 20; round++) begin
      prepare_pair_state();
      pair_monitor_armed = 1'b0;
      wait_ring($urandom_range(7));
      #(fraction(NOMINAL_RING_PERIOD));
      fork
        reset_core(core_reset_length + fraction(2 * CORE_PERIOD));
        begin
          #(fraction(CORE_PERIOD));
          reset_ring(ring_reset_length);
        end
        first_access_after_ring_reset();
      join
      settle();
      expect_register(8'h01, 32'd1, "CONTROL after both resets");
      read_register(8'h02, value);
      if (value[0] !== 1'b0) begin
        $error("format error survived a core reset");
        errors++;
      end
      read_register(8'h03, value);
      if (value > 32'd400) begin
        $error("counters not cleared by the core reset");
        errors++;
      end
      check_recovery("both resets");
    end
  endtask

  // Sequence
  initial begin
    #(POWER_UP_RESET + fraction(CORE_PERIOD));
    rst_n_port = 1'b1;
    #(fraction(NOMINAL_RING_PERIOD));
    ring_rst_n_port = 1'b1;
    @(posedge ring_reset_n);
    settle();
    monitors_armed = 1'b1;

    test_register_reads();
    test_control_write();
    test_error_clear();
    test_back_to_back();
    test_forwarding();
    wait_ring(500);
    test_counter_wrap();
    test_ring_reset_control();
    test_ring_reset_snapshot();
    test_core_reset_control();
    test_core_reset_snapshot();
    test_write_during_core_reset();
    test_both_resets();
    wait_ring(500);

    $display("checked %0d flits, %0d reads, %0d writes, %0d snapshot captures", checked_flits, checked_reads, checked_writes, checked_captures);
    $display("FIGURE snapshot_age_ring_cycles %0.2f", worst_read_age / NOMINAL_RING_PERIOD);
    $display("FIGURE snapshot_capture_age_ring_cycles %0.2f", worst_capture_age / NOMINAL_RING_PERIOD);
    $display("FIGURE write_delay_ring_cycles %0.2f", worst_write_delay / NOMINAL_RING_PERIOD);
    if (checked_reads == 0 || checked_writes == 0 || checked_captures == 0) begin
      $error("a check never ran");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(2.0e9);
    $fatal(1, "FAIL: time-out");
  end

endmodule
