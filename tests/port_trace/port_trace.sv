// Port trace of utrera_cbd: one line a rising edge of clk or ring_clk, to the file of +port_trace=FILE, and
// wt_last and wt_data of every weight transfer to the file of +weight_trace=FILE

module port_trace #(
  parameter int LANES = 2
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 ring_clk,
  input logic                 ring_rst_n,
  input logic                 scan_en,
  input logic                 test_mode,
  input logic [7:0]           scan_in,
  input logic [7:0]           scan_out,
  input logic [63:0]          code_tdata,
  input logic                 code_tvalid,
  input logic                 code_tlast,
  input logic                 code_tready,
  input logic [255:0]         fill_data,
  input logic [9:0]           fill_addr,
  input logic                 fill_valid,
  input logic                 fill_ready,
  input logic [128*LANES-1:0] wt_data,
  input logic                 wt_valid,
  input logic                 wt_last,
  input logic                 wt_ready,
  input logic                 ring_in_valid,
  input logic [47:0]          ring_in_flit,
  input logic                 ring_out_valid,
  input logic [47:0]          ring_out_flit
);

  timeunit 1ps;
  timeprecision 1ps;

  int file = 0;
  int weight_file = 0;

  // Trace file and its column names
  initial begin
    string name;
    if ($value$plusargs("port_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "port_trace: cannot open %s", name);
      $fdisplay(file, "time_ps clock clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in scan_out code_tdata",
                " code_tvalid code_tlast code_tready fill_data fill_addr fill_valid fill_ready wt_data wt_valid wt_last",
                " wt_ready ring_in_valid ring_in_flit ring_out_valid ring_out_flit");
    end
    if ($value$plusargs("weight_trace=%s", name)) begin
      weight_file = $fopen(name, "w");
      if (weight_file == 0)
        $fatal(1, "port_trace: cannot open %s", name);
    end
  end

  // Values before the edge's updates
  function automatic void record(string clock);
    if (file != 0) begin
      $fdisplay(file, "%0d %s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", $time, clock,
                clk, rst_n, ring_clk, ring_rst_n, scan_en, test_mode, scan_in, scan_out, code_tdata, code_tvalid,
                code_tlast, code_tready, fill_data, fill_addr, fill_valid, fill_ready, wt_data, wt_valid, wt_last,
                wt_ready, ring_in_valid, ring_in_flit, ring_out_valid, ring_out_flit);
      $fflush(file);
    end
  endfunction

  always @(posedge clk) record("clk");
  always @(posedge ring_clk) record("ring_clk");

  always @(posedge clk)
    if (weight_file != 0 && wt_valid === 1'b1 && wt_ready === 1'b1)
      $fdisplay(weight_file, "%b %h", wt_last, wt_data);

  final begin
    if (file != 0)
      $fclose(file);
    if (weight_file != 0)
      $fclose(weight_file);
  end

endmodule

bind utrera_cbd port_trace #(.LANES(LANES)) u_port_trace (.*);
