// ---------------------------------------------------------------------------
// bad_no_instance.sv : design without a reset synchronizer
// ---------------------------------------------------------------------------
module reset_use_bad_no_instance (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] d,
  output logic [7:0] q
);

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= '0;
    else     q <= d;

endmodule
