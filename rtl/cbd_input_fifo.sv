// Input FIFO of the code stream, four beats with their last flags

module cbd_input_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic [2:0]  count
);

  localparam int DEPTH = 4;

  logic [64:0] entry [DEPTH];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer_q] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_data = entry[read_pointer_q][63:0];
  assign head_last = entry[read_pointer_q][64];
  assign count = count_q;

endmodule
