// ---------------------------------------------------------------------------
// lookup_byte_diff.sv : one difference bit per key byte
// ---------------------------------------------------------------------------
module lookup_byte_diff #(
  parameter int BYTES = 20
) (
  input  logic [8*BYTES-1:0] left,
  input  logic [8*BYTES-1:0] right,
  output logic [BYTES-1:0]   diff
);

  // Every two bit pairs are kept as one LUT, so a byte is two LUTs deep.
  // ABC otherwise chains them four deep, which missed timing behind the
  // 4.3 ns block RAM output.
  (* keep *) logic [4*BYTES-1:0] quarter;

  always_comb begin
    for (int k = 0; k < 4 * BYTES; k++) quarter[k] = |(left[2*k +: 2] ^ right[2*k +: 2]);
    for (int j = 0; j < BYTES; j++) diff[j] = |quarter[4*j +: 4];
  end

endmodule
