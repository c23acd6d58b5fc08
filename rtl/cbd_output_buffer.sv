// Output buffer
//
// Every issued pair holds a credit until its weight beat has left the port,
// and the buffer has room for every result that the credits allow, so the
// lanes never stall. Results are written into the buffer entries whatever the
// tile does, and the output register takes the oldest one, or the arriving
// result when the buffer is empty. The tile's ready drives only the output
// register's load enable and the credit return.

module cbd_output_buffer #(
  parameter int LANES = 2,
  parameter int CREDITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // credits
  input  logic                  issue_fire,
  output logic                  credit_available,
  output logic                  in_flight,

  // lane results
  input  logic                  capture_last,
  input  logic                  result_valid,
  input  logic [128*LANES-1:0]  result_weights,

  // weight port
  input  logic                  wt_ready,
  output logic                  wt_valid,
  output logic [128*LANES-1:0]  wt_data,
  output logic                  wt_last,

  // events
  output logic                  out_beat_event,
  output logic                  out_stall_event
);

  localparam int ENTRIES = CREDITS - 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);
  localparam int LANE_STAGES = 4;
  localparam int WIDTH = 128 * LANES + 1;

  // Last flag beside the lanes
  logic [LANE_STAGES-1:0] last_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay_q <= '0;
    end else begin
      last_delay_q <= {last_delay_q[LANE_STAGES-2:0], capture_last};
    end
  end

  // Buffer entries
  logic [WIDTH-1:0]         entry [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;

    cbd_clock_gate u_gate (
      .clk        (clk),
      .enable     (result_valid && write_pointer_q == POINTER_WIDTH'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [WIDTH-1:0] value_q;

    always_ff @(posedge entry_clk) begin
      value_q <= {last_delay_q[LANE_STAGES-1], result_weights};
    end

    assign entry[index] = value_q;
  end

  // Output register
  logic             load;
  logic             take_entry;
  logic             take_result;
  logic             taken;
  logic [WIDTH-1:0] next_beat;

  assign load = !wt_valid || wt_ready;
  assign take_entry = load && count_q != '0;
  assign take_result = load && count_q == '0 && result_valid;
  assign taken = take_entry || take_result;
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_pointer_q == POINTER_WIDTH'(index)) begin
        oldest = entry[index];
      end
    end
  end

  assign next_beat = take_entry ? oldest : {last_delay_q[LANE_STAGES-1], result_weights};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
      wt_last <= 1'b0;
    end else if (load) begin
      wt_valid <= taken;
      wt_last <= taken && next_beat[WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      wt_data <= next_beat[WIDTH-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (result_valid) begin
        write_pointer_q <= write_pointer_q == POINTER_WIDTH'(ENTRIES - 1) ? '0 : write_pointer_q + 1'b1;
      end
      if (taken) begin
        read_pointer_q <= read_pointer_q == POINTER_WIDTH'(ENTRIES - 1) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(result_valid) - COUNT_WIDTH'(taken);
    end
  end

  // Credits
  logic                   credit_return_q;
  logic                   presented_q;
  logic [COUNT_WIDTH-1:0] credit_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      presented_q <= 1'b0;
      credit_count_q <= COUNT_WIDTH'(CREDITS);
    end else begin
      credit_return_q <= wt_valid && wt_ready;
      presented_q <= wt_valid;
      credit_count_q <= credit_count_q - COUNT_WIDTH'(issue_fire) + COUNT_WIDTH'(credit_return_q);
    end
  end

  assign credit_available = credit_count_q != '0;
  assign in_flight = credit_count_q != COUNT_WIDTH'(CREDITS);

  // Events, one cycle after the port
  assign out_beat_event = credit_return_q;
  assign out_stall_event = presented_q && !credit_return_q;

endmodule
