// Utrera-CBD codebook weight decoder

// Revision select
// The testbench and sign-off read the RTL without parameter overrides, so the
// final revision is chosen by defining CBD_OUTLIERS as 1.
`ifndef CBD_OUTLIERS
`define CBD_OUTLIERS 0
`endif

// Speed grade
// CBD_SPEED_1G2 at 1 builds the 1.2 GHz grade, which keeps the cycle behavior
// and only restructures logic inside its stages.
`ifndef CBD_SPEED_1G2
`define CBD_SPEED_1G2 0
`endif

// Lane count
// CBD_LANES at 1 builds the one-lane derivative of 8 weights a cycle.
`ifndef CBD_LANES
`define CBD_LANES 2
`endif

// Macro clock gates
// CBD_MACRO_GATES at 1 gives every macro a clock gate enabled with its chip
// enable. The ports see the same values on the same edges either way.
`ifndef CBD_MACRO_GATES
`define CBD_MACRO_GATES 0
`endif

module utrera_cbd #(
  parameter int LANES = `CBD_LANES,
  parameter bit OUTLIERS = 1'(`CBD_OUTLIERS),
  parameter bit SPEED_1G2 = 1'(`CBD_SPEED_1G2),
  parameter bit MACRO_GATES = 1'(`CBD_MACRO_GATES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  // code stream
  input  logic [63:0]           code_tdata,
  input  logic                  code_tvalid,
  input  logic                  code_tlast,
  output logic                  code_tready,

  // page fill
  input  logic [255:0]          fill_data,
  input  logic [9:0]            fill_addr,
  input  logic                  fill_valid,
  output logic                  fill_ready,

  // weights
  output logic [128*LANES-1:0]  wt_data,
  output logic                  wt_valid,
  output logic                  wt_last,
  input  logic                  wt_ready,

  // register ring
  input  logic                  ring_in_valid,
  input  logic [47:0]           ring_in_flit,
  output logic                  ring_out_valid,
  output logic [47:0]           ring_out_flit
);

  localparam int INDEX_WIDTH = $clog2(8 * LANES);
  localparam int SLOT_WIDTH = 17 + INDEX_WIDTH;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  cbd_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  cbd_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_sync_rst_n)
  );

  // Port handshakes, forced low at once by the core reset
  logic code_ready;
  logic fill_ready_q;
  logic wt_valid_q;
  logic code_accept;
  logic fill_accept;

  assign code_tready = code_ready && core_rst_n;
  assign fill_ready = fill_ready_q && core_rst_n;
  assign wt_valid = wt_valid_q && core_rst_n;
  assign code_accept = code_tvalid && code_tready;
  assign fill_accept = fill_valid && fill_ready;

  // Header screen
  // In the final revision bits 31:30 and 63:59 of a header are reserved and
  // must be 0. A header with one of them set enters the FIFO and the accept
  // side's parse with bit 0 of its tag cleared, so both parse states take it
  // as malformed. Only a beat in the accept side's header slot is screened,
  // so code and outlier beats pass unchanged.
  logic        accept_header;
  logic        code_reserved;
  logic [63:0] code_data;

  assign code_reserved = OUTLIERS && (code_tdata[31:30] != 2'b00 || code_tdata[63:59] != 5'b00000);
  assign code_data = {code_tdata[63:1], code_tdata[0] && !(code_reserved && accept_header)};

  // Input FIFO
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic [2:0]  fifo_count;
  logic        fifo_pop;

  cbd_input_fifo u_input_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .push      (code_accept),
    .push_data (code_data),
    .push_last (code_tlast),
    .pop       (fifo_pop),
    .head_valid(fifo_valid),
    .head_data (fifo_data),
    .head_last (fifo_last),
    .count     (fifo_count)
  );

  // Unpacker and issue register
  logic                group_start;
  logic [1:0]          start_page;
  logic [1:0]          start_next_page;
  logic                start_next_valid;
  logic                group_half;
  logic [1:0]          group_page;
  logic                group_ready;
  logic                group_wait;
  logic [1:0]          group_slot;
  logic                stream_open;
  logic                complete;
  logic                complete_half;
  logic [1:0]          complete_page;
  logic [1:0]          complete_slot;
  logic                held_repeat;
  logic [1:0]          repeat_slot;
  logic                held_valid;
  logic                held_half;
  logic [1:0]          held_page;
  logic                held_ready;
  logic                credit_available;
  logic                issue_fire;
  logic                issue_valid;
  logic                issue_half;
  logic [16*LANES-1:0] issue_codes;
  logic [15:0]         issue_scale;
  logic                issue_last;
  logic [4*SLOT_WIDTH-1:0] issue_outliers;
  logic                decode_enable;
  logic                format_error_event;
  logic                miss_stall_event;

  cbd_unpacker #(
    .LANES     (LANES),
    .OUTLIERS  (OUTLIERS),
    .SLOT_WIDTH(SLOT_WIDTH)
  ) u_unpacker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .code_accept       (code_accept),
    .code_tag          (code_data[7:0]),
    .code_group_start  (code_data[24]),
    .code_tlast        (code_tlast),
    .decode_enable     (decode_enable),
    .code_ready        (code_ready),
    .code_outlier_count(code_data[34:32]),
    .accept_header     (accept_header),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_last         (fifo_last),
    .fifo_count        (fifo_count),
    .fifo_pop          (fifo_pop),
    .group_start       (group_start),
    .start_page        (start_page),
    .start_next_page   (start_next_page),
    .start_next_valid  (start_next_valid),
    .stream_open       (stream_open),
    .group_half        (group_half),
    .group_page        (group_page),
    .group_ready       (group_ready),
    .group_wait        (group_wait),
    .group_slot        (group_slot),
    .complete          (complete),
    .complete_half     (complete_half),
    .complete_page     (complete_page),
    .complete_slot     (complete_slot),
    .held_repeat       (held_repeat),
    .repeat_slot       (repeat_slot),
    .held_valid        (held_valid),
    .held_half         (held_half),
    .held_page         (held_page),
    .held_ready        (held_ready),
    .credit_available  (credit_available),
    .issue_fire        (issue_fire),
    .issue_valid       (issue_valid),
    .issue_half        (issue_half),
    .issue_codes       (issue_codes),
    .issue_scale       (issue_scale),
    .issue_last        (issue_last),
    .issue_outliers    (issue_outliers),
    .format_error_event(format_error_event),
    .miss_stall_event  (miss_stall_event)
  );

  // Page sequencer
  logic       fill_pending;
  logic [1:0] fill_page;
  logic       fill_write;
  logic       library_read;
  logic [1:0] library_page;
  logic [7:0] library_row;
  logic       copy_load;
  logic [1:0] copy_select;
  logic       gather_write;
  logic       gather_write_half;
  logic [7:0] gather_write_row;
  logic [2:0] half0_tag;
  logic [2:0] half1_tag;
  logic       copy_busy;
  logic       copy_done_event;

  cbd_page_sequencer u_page_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .group_start      (group_start),
    .start_page       (start_page),
    .start_next_page  (start_next_page),
    .start_next_valid (start_next_valid),
    .stream_open      (stream_open),
    .issue_valid      (issue_valid),
    .issue_half       (issue_half),
    .held_valid       (held_valid),
    .held_half        (held_half),
    .held_page        (held_page),
    .held_ready       (held_ready),
    .group_half       (group_half),
    .group_page       (group_page),
    .group_ready      (group_ready),
    .group_wait       (group_wait),
    .group_slot       (group_slot),
    .complete         (complete),
    .complete_half    (complete_half),
    .complete_page    (complete_page),
    .complete_slot    (complete_slot),
    .held_repeat      (held_repeat),
    .repeat_slot      (repeat_slot),
    .fill_pending     (fill_pending),
    .fill_page        (fill_page),
    .fill_write       (fill_write),
    .library_read     (library_read),
    .library_page     (library_page),
    .library_row      (library_row),
    .copy_load        (copy_load),
    .copy_select      (copy_select),
    .gather_write     (gather_write),
    .gather_write_half(gather_write_half),
    .gather_write_row (gather_write_row),
    .half0_tag        (half0_tag),
    .half1_tag        (half1_tag),
    .copy_busy        (copy_busy),
    .copy_done_event  (copy_done_event)
  );

  // Page library
  logic [255:0] copy_data;

  cbd_page_library #(
    .MACRO_GATES(MACRO_GATES)
  ) u_page_library (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fill_accept (fill_accept),
    .fill_data   (fill_data),
    .fill_addr   (fill_addr),
    .fill_ready  (fill_ready_q),
    .fill_pending(fill_pending),
    .fill_page   (fill_page),
    .fill_write  (fill_write),
    .library_read(library_read),
    .library_page(library_page),
    .library_row (library_row),
    .copy_load   (copy_load),
    .copy_select (copy_select),
    .copy_data   (copy_data)
  );

  // Gather buffer
  // The grade captures one copy of the scale per datapath.
  localparam int LANE_SCALES = SPEED_1G2 ? 8 : 1;
  localparam int SCALE_COPIES = SPEED_1G2 ? 8 * LANES : 1;

  logic                 capture_valid;
  logic [16*SCALE_COPIES-1:0] capture_scale;
  logic                 capture_last;
  logic [128*LANES-1:0] capture_a;
  logic [128*LANES-1:0] capture_b;

  cbd_gather_buffer #(
    .LANES       (LANES),
    .SCALE_COPIES(SCALE_COPIES),
    .MACRO_GATES (MACRO_GATES)
  ) u_gather_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_half   (issue_half),
    .issue_codes  (issue_codes),
    .issue_scale  (issue_scale),
    .issue_last   (issue_last),
    .write_enable (gather_write),
    .write_half   (gather_write_half),
    .write_row    (gather_write_row),
    .copy_data    (copy_data),
    .capture_valid(capture_valid),
    .capture_scale(capture_scale),
    .capture_last (capture_last),
    .capture_a    (capture_a),
    .capture_b    (capture_b)
  );

  // Outlier side path
  logic [4*SLOT_WIDTH-1:0] round_outliers;

  if (OUTLIERS) begin : g_outlier_path
    cbd_outlier_path #(
      .SLOT_WIDTH(SLOT_WIDTH)
    ) u_outlier_path (
      .clk           (clk),
      .issue_outliers(issue_outliers),
      .round_outliers(round_outliers)
    );
  end else begin : g_no_outlier_path
    assign round_outliers = '0;
  end

  // Decode lanes
  logic                 lane_valid [LANES];
  logic [128*LANES-1:0] lane_weights;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cbd_lane #(
      .OUTLIERS   (OUTLIERS),
      .SPEED_1G2  (SPEED_1G2),
      .LANE       (lane),
      .INDEX_WIDTH(INDEX_WIDTH),
      .SLOT_WIDTH (SLOT_WIDTH)
    ) u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (capture_valid),
      .in_scale   (capture_scale[16 * LANE_SCALES * (SPEED_1G2 ? lane : 0) +: 16 * LANE_SCALES]),
      .in_a       (capture_a[128 * lane +: 128]),
      .in_b       (capture_b[128 * lane +: 128]),
      .round_outliers(round_outliers),
      .out_valid  (lane_valid[lane]),
      .out_weights(lane_weights[128 * lane +: 128])
    );
  end

  // Output buffer
  logic in_flight;
  logic out_beat_event;
  logic out_stall_event;

  cbd_output_buffer #(
    .LANES(LANES)
  ) u_output_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_fire      (issue_fire),
    .credit_available(credit_available),
    .in_flight       (in_flight),
    .capture_last    (capture_last),
    .result_valid    (lane_valid[0]),
    .result_weights  (lane_weights),
    .wt_ready        (wt_ready),
    .wt_valid        (wt_valid_q),
    .wt_data         (wt_data),
    .wt_last         (wt_last),
    .out_beat_event  (out_beat_event),
    .out_stall_event (out_stall_event)
  );

  // Register ring node
  cbd_ring_node #(
    .LANES   (LANES),
    .OUTLIERS(OUTLIERS)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_sync_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_flit      (ring_in_flit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_flit     (ring_out_flit),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .half0_tag         (half0_tag),
    .half1_tag         (half1_tag),
    .busy              (copy_busy || in_flight),
    .format_error_event(format_error_event),
    .out_beat_event    (out_beat_event),
    .out_stall_event   (out_stall_event),
    .miss_stall_event  (miss_stall_event),
    .copy_done_event   (copy_done_event),
    .decode_enable     (decode_enable)
  );

endmodule
