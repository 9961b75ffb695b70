// ---------------------------------------------------------------------------
// tb_tunnel_h3_xor.sv : generated H3 network against the matrix
// ---------------------------------------------------------------------------
module tb_tunnel_h3_xor;

  logic [159:0] bits;
  logic [31:0]  part [4];
  logic [31:0]  expected, got;
  int           checks = 0;
  int           errors = 0;

  tunnel_h3_xor dut (
    .bits(bits),
    .part(part)
  );

  // The network is linear, so the 160 single-bit keys prove it equal to the
  // matrix. Random keys follow as a second look.
  initial begin
    for (int n = 0; n < 4160; n++) begin
      bits = n < 160 ? 160'd1 << n : {$urandom, $urandom, $urandom, $urandom, $urandom};
      #1;
      expected = '0;
      for (int i = 0; i < 160; i++)
        if (bits[i]) expected ^= h3_pkg::H3_ROW[i];
      got = part[0] ^ part[1] ^ part[2] ^ part[3];
      checks++;
      if (got !== expected) begin
        errors++;
        if (errors <= 5) $display("FAIL key %h: hash %h, expected %h", bits, got, expected);
      end
    end
    $display("tb_tunnel_h3_xor: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("RESULT PASS");
    else             $display("RESULT FAIL");
    $finish;
  end

endmodule
