// Gather buffer
//
// Each half holds one page as two codebooks, with one macro per codebook and
// lane so that every lane reads both of its vectors in one cycle. The address
// registers beside each macro take either the issued codes or a copy write,
// and the half bit travels with the read to pick the capture data.

module cbd_gather_buffer #(
  parameter int LANES = 2,
  parameter int SCALE_COPIES = 1,
  parameter bit MACRO_GATES = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // issue register
  input  logic                  issue_valid,
  input  logic                  issue_half,
  input  logic [16*LANES-1:0]   issue_codes,
  input  logic [15:0]           issue_scale,
  input  logic                  issue_last,

  // copy writes
  input  logic                  write_enable,
  input  logic                  write_half,
  input  logic [7:0]            write_row,
  input  logic [255:0]          copy_data,

  // capture register
  output logic                  capture_valid,
  output logic [16*SCALE_COPIES-1:0] capture_scale,
  output logic                  capture_last,
  output logic [128*LANES-1:0]  capture_a,
  output logic [128*LANES-1:0]  capture_b
);

  // Address stage
  logic        address_valid_q;
  logic        address_half_q;
  logic [15:0] address_scale_q;
  logic        address_last_q;

  // Read stage
  logic        read_valid_q;
  logic        read_half_q;
  logic [15:0] read_scale_q;
  logic        read_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
      address_half_q <= 1'b0;
      address_last_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_half_q <= 1'b0;
      read_last_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      address_valid_q <= issue_valid;
      address_half_q <= issue_half;
      address_last_q <= issue_last;
      read_valid_q <= address_valid_q;
      read_half_q <= address_half_q;
      read_last_q <= address_last_q;
      capture_valid <= read_valid_q;
      capture_last <= read_last_q;
    end
  end

  always_ff @(posedge clk) begin
    address_scale_q <= issue_scale;
    read_scale_q <= address_scale_q;
  end

  // Macros: half x codebook x lane
  logic [127:0] read_data [2][2][LANES];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic read_here;
    logic write_here;

    assign read_here = issue_valid && issue_half == 1'(half);
    assign write_here = write_enable && write_half == 1'(half);

    for (genvar codebook = 0; codebook < 2; codebook++) begin : g_codebook
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic       enable_q;
        logic       write_q;
        logic [7:0] address_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
          end else begin
            enable_q <= read_here || write_here;
            write_q <= write_here;
          end
        end

        always_ff @(posedge clk) begin
          address_q <= write_here ? write_row : issue_codes[16 * lane + 8 * codebook +: 8];
        end

        cbd_sram_gather #(
          .CLOCK_GATE(MACRO_GATES)
        ) u_sram (
          .clk    (clk),
          .scan_en(scan_en),
          .ce     (enable_q),
          .we     (write_q),
          .addr   (address_q),
          .wdata  (copy_data[128 * codebook +: 128]),
          .rdata  (read_data[half][codebook][lane])
        );
      end
    end
  end

  // Half select into the capture register
  // With the macro gates the capture register loads only when a read
  // returns. Its data is used only then, and its 528 flops otherwise took
  // the clock on every cycle.
  logic capture_clk;

  if (MACRO_GATES) begin : g_capture_gate
    cbd_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_valid_q),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );
  end else begin : g_capture_clock
    assign capture_clk = clk;
  end

  always_ff @(posedge capture_clk) begin
    capture_scale <= {SCALE_COPIES{read_scale_q}};
    for (int lane = 0; lane < LANES; lane++) begin
      capture_a[128 * lane +: 128] <= read_data[read_half_q][0][lane];
      capture_b[128 * lane +: 128] <= read_data[read_half_q][1][lane];
    end
  end

endmodule
