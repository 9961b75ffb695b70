// ---------------------------------------------------------------------------
// bad_body.sv : reset synchronizer with a synchronous preset
// ---------------------------------------------------------------------------
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk)
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};

  assign rst_out = chain[STAGES-1];

endmodule

module reset_use_bad_body (
  input  logic       clk,
  input  logic       rst_in,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic rst;

  reset_sync u_rst (.clk(clk), .rst_in(rst_in), .rst_out(rst));

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= '0;
    else     q <= d;

endmodule
