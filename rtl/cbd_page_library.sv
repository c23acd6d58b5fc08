// Page library: four page macros, the fill holding register and the copy register

module cbd_page_library #(
  parameter bit MACRO_GATES = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill port
  input  logic         fill_accept,
  input  logic [255:0] fill_data,
  input  logic [9:0]   fill_addr,
  output logic         fill_ready,

  // fill holding register
  output logic         fill_pending,
  output logic [1:0]   fill_page,
  input  logic         fill_write,

  // copy reads
  input  logic         library_read,
  input  logic [1:0]   library_page,
  input  logic [7:0]   library_row,
  input  logic         copy_load,
  input  logic [1:0]   copy_select,
  output logic [255:0] copy_data
);

  logic         holding_valid_q;
  logic [255:0] holding_data_q;
  logic [9:0]   holding_addr_q;
  logic         fill_ready_q;
  logic         holding_valid_next;

  // Fill holding register
  logic fill_clk;

  cbd_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_accept),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    holding_data_q <= fill_data;
    holding_addr_q <= fill_addr;
  end

  assign holding_valid_next = fill_accept || (holding_valid_q && !fill_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_valid_q <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      holding_valid_q <= holding_valid_next;
      fill_ready_q <= !holding_valid_next;
    end
  end

  assign fill_ready = fill_ready_q;
  assign fill_pending = holding_valid_q;
  assign fill_page = holding_addr_q[9:8];

  // Page macros
  logic [255:0] read_data [4];

  for (genvar page = 0; page < 4; page++) begin : g_page
    logic write_here;
    logic read_here;

    assign write_here = fill_write && holding_addr_q[9:8] == 2'(page);
    assign read_here = library_read && library_page == 2'(page);

    cbd_sram_library #(
      .CLOCK_GATE(MACRO_GATES)
    ) u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (write_here || read_here),
      .we     (write_here),
      .addr   (write_here ? holding_addr_q[7:0] : library_row),
      .wdata  (holding_data_q),
      .rdata  (read_data[page])
    );
  end

  // Row select and copy register
  logic copy_clk;

  cbd_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (copy_load),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= read_data[copy_select];
  end

endmodule
