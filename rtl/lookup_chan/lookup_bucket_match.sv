// ---------------------------------------------------------------------------
// lookup_bucket_match.sv : bucket index compare against a table
// ---------------------------------------------------------------------------
module lookup_bucket_match #(
  parameter int ENTRIES = 8,
  parameter int WIDTH   = 19
) (
  input  logic [WIDTH-1:0]   bucket,
  input  logic [WIDTH-1:0]   table_bucket [ENTRIES],
  output logic [ENTRIES-1:0] match
);

  localparam int PAIRS = (WIDTH + 1) / 2;

  // Every pair of bits is kept as one LUT. ABC maps the plain compares with
  // nearly twice as many LUTs.
  (* keep *) logic [PAIRS-1:0] same [ENTRIES];

  logic [2*PAIRS-1:0] left, right;

  always_comb begin
    left = (2 * PAIRS)'(bucket);
    for (int i = 0; i < ENTRIES; i++) begin
      right = (2 * PAIRS)'(table_bucket[i]);
      for (int j = 0; j < PAIRS; j++) same[i][j] = left[2*j +: 2] == right[2*j +: 2];
      match[i] = &same[i];
    end
  end

endmodule
