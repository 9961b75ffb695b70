// ---------------------------------------------------------------------------
// bad_port.sv : reset level driven out of the design
// ---------------------------------------------------------------------------
module reset_use_bad_port (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst_out));

endmodule
