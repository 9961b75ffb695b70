// ---------------------------------------------------------------------------
// bad_unknown_cell.sv : reset level into a cell of unknown type
// ---------------------------------------------------------------------------
(* blackbox *)
module reset_use_sink (input logic clear, output logic done);
endmodule

module reset_use_bad_unknown_cell (
  input  logic clk,
  input  logic rst_in,
  output logic done
);

  logic rst;

  reset_sync     u_rst  (.clk(clk), .rst_in(rst_in), .rst_out(rst));
  reset_use_sink u_sink (.clear(rst), .done(done));

endmodule
