// Scan shift through all eight chains of a netlist, chain lengths and inversions from plusargs

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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
  logic [255:0] wt_data;
  logic         wt_valid;
  logic         wt_last;
  logic         wt_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_flit = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;

  // Both clocks at 100 MHz, ring_clk 3 ns behind
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  utrera_cbd dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  // One chain: a random pattern in at scan_in, the same bits out at scan_out after exactly its length
  task automatic shift_chain(input int chain);
    bit pattern [];
    int cycles;
    logic observed;
    cycles = length[chain] + PATTERN_BITS;
    pattern = new[cycles];
    foreach (pattern[index])
      pattern[index] = 1'($urandom);
    for (int cycle = 0; cycle < cycles + 1; cycle++) begin
      if (chain == 7)
        @(negedge ring_clk);
      else
        @(negedge clk);
      observed = scan_out[chain];
      if (cycle >= length[chain]) begin
        compared[chain]++;
        if (observed !== (pattern[cycle - length[chain]] ^ invert[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4)
            $error("chain %0d: bit %0d came out as %b, expected %b", chain, cycle - length[chain],
                   observed, pattern[cycle - length[chain]] ^ invert[chain]);
        end
      end
      if (cycle < cycles)
        scan_in[chain] = pattern[cycle];
    end
  endtask

  initial begin
    bit ready;
    ready = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $error("no length given for chain %0d", chain);
        ready = 1'b0;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $error("no inversion given for chain %0d", chain);
        ready = 1'b0;
      end
      invert[chain] = value[0];
    end
    if (!ready) begin
      $display("SCAN FAIL");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (compared[chain] != PATTERN_BITS + 1 || mismatches[chain] != 0)
        ready = 1'b0;
    end
    if (ready)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog: the shift did not finish");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
