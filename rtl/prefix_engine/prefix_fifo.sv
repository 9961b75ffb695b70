// ---------------------------------------------------------------------------
// prefix_fifo.sv : 16-entry distributed-RAM queue
// ---------------------------------------------------------------------------
module prefix_fifo #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] mem [16];
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       count;

  always_ff @(posedge clk)
    if (push) mem[write_index] <= push_data;

  assign head  = mem[read_index];
  assign empty = count == 5'd0;
  assign full  = count == 5'd16;

  always_ff @(posedge clk)
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) write_index <= write_index + 4'd1;
      if (pop)  read_index  <= read_index + 4'd1;
      count <= count + 5'(push) - 5'(pop);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && ((push && full && !pop) || (pop && empty)))
      $error("prefix_fifo: overflow or underflow");
`endif

endmodule
