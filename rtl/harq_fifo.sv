// Small first-in first-out queue in flip-flops
module harq_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    read_pointer;
  logic [PW-1:0]    write_pointer;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + $bits(count)'(push) - $bits(count)'(pop);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head  = entry[read_pointer];
  assign empty = (count == '0);
  assign full  = (count == ($clog2(DEPTH+1))'(DEPTH));

endmodule
