// Four-state reset check: no handshake or framing output is unknown after reset

`timescale 1ns / 1ps

`ifndef CBD_LANES
`define CBD_LANES 2
`endif

module xprop_tb;

  // Four blocks leave as 16 beats with two lanes and 32 with one
  localparam int LANES = `CBD_LANES;
  localparam int WEIGHT_BEATS = 32 / LANES;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [63:0]  code_tdata = '0;
  logic         code_tvalid = 1'b0;
  logic         code_tlast = 1'b0;
  logic         code_tready;
  logic [255:0] fill_data = '0;
  logic [9:0]   fill_addr = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [128*LANES-1:0] wt_data;
  logic         wt_valid;
  logic         wt_last;
  logic         wt_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_flit = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  utrera_cbd dut (.*);

  // Output watch
  logic checking = 1'b0;
  int unknown_cycles = 0;
  int weight_beats = 0;
  int last_beats = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({code_tready, fill_ready, wt_valid, wt_last})) begin
        unknown_cycles++;
        $error("unknown core output at %0t: code_tready %b fill_ready %b wt_valid %b wt_last %b",
               $time, code_tready, fill_ready, wt_valid, wt_last);
      end
      if (wt_valid === 1'b1 && wt_ready) begin
        weight_beats++;
        if (wt_last === 1'b1)
          last_beats++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        unknown_cycles++;
        $error("unknown ring_out_valid at %0t", $time);
      end
      if (ring_out_valid === 1'b1 && ring_out_flit[47:46] === 2'd3)
        responses++;
    end
  end

  // Stimulus
  task automatic fill_row(input logic [1:0] page, input logic [7:0] row);
    logic accepted;
    @(negedge clk);
    fill_addr = {page, row};
    fill_data = {16{8'h3F, row}};
    fill_valid = 1'b1;
    do begin
      accepted = fill_ready;
      @(negedge clk);
    end while (!accepted);
    fill_valid = 1'b0;
  endtask

  task automatic send_beat(input logic [63:0] data, input logic last);
    logic accepted;
    @(negedge clk);
    code_tdata = data;
    code_tlast = last;
    code_tvalid = 1'b1;
    do begin
      accepted = code_tready;
      @(negedge clk);
    end while (!accepted);
    code_tvalid = 1'b0;
  endtask

  localparam logic [63:0] GROUP_HEADER = 64'h0000_0000_013F_80C5;
  localparam logic [63:0] BLOCK_HEADER = 64'h0000_0000_003F_80C5;
  localparam logic [63:0] CODES = 64'h0706_0504_0302_0100;

  initial begin
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    for (int row = 0; row < 8; row++)
      fill_row(2'd0, 8'(row));

    for (int block = 0; block < 4; block++) begin
      send_beat(block == 0 ? GROUP_HEADER : BLOCK_HEADER, 1'b0);
      send_beat(CODES, 1'b0);
      send_beat(CODES, block == 3);
    end

    @(negedge ring_clk);
    ring_in_flit = {2'd1, 6'd0, 8'h02, 32'd0};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    repeat (400) @(posedge clk);
    checking = 1'b0;

    if (weight_beats != WEIGHT_BEATS || last_beats != 1 || responses != 1)
      $error("traffic did not complete: %0d weight beats, %0d last, %0d ring responses (expected %0d, 1, 1)",
             weight_beats, last_beats, responses, WEIGHT_BEATS);
    if (unknown_cycles == 0 && weight_beats == WEIGHT_BEATS && last_beats == 1 && responses == 1)
      $display("XPROP PASS: no unknown control output in %0d weight beats and the ring response", weight_beats);
    else
      $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the run did not finish");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
