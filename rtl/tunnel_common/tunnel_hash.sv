// ---------------------------------------------------------------------------
// tunnel_hash.sv : pipelined H3 hash and bucket reduction
// ---------------------------------------------------------------------------
module tunnel_hash
  import vnet_pkg::*;
(
  input  logic                    clk,
  input  logic [159:0]            bits,
  output logic [31:0]             hash,
  output logic [BUCKET_IDX_W-1:0] bucket
);

  // hash follows bits by two cycles and bucket follows hash by three

  localparam int GROUPS = 4;
  localparam int GROUP  = 160 / GROUPS;

  // -------------------------------------------------------------------------
  // H3 partial sums, then their XOR
  // -------------------------------------------------------------------------

  logic [31:0] part [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [31:0] acc;
      acc = '0;
      for (int i = g * GROUP; i < (g + 1) * GROUP; i++)
        if (bits[i]) acc ^= h3_pkg::H3_ROW[i];
      part[g] <= acc;
    end
    hash <= part[0] ^ part[1] ^ part[2] ^ part[3];
  end

  // -------------------------------------------------------------------------
  // Range reduction
  // -------------------------------------------------------------------------
  // hash[31:1] x 419,430 is built from shifts and adds, because 419,430 is
  // 2 x 3 x 0x11111. 51h and 3h come first, then 13107h = 51h x 257, then
  // 209715h = 13107h + (3h << 16). Only product bits 49:31 are kept.

  logic [30:0] scaled;
  logic [32:0] times3, times3_held;
  logic [36:0] times51;
  logic [44:0] times13107;
  logic [48:0] times209715;

  assign scaled = hash[31:1];

  always_ff @(posedge clk) begin
    times3      <= 33'(scaled) + {1'b0, scaled, 1'b0};
    times51     <= (37'(scaled) + {5'd0, scaled, 1'b0}) +
                   ({1'b0, scaled, 5'd0} + {2'd0, scaled, 4'd0});
    times3_held <= times3;
    times13107  <= 45'(times51) + {times51, 8'd0};
    times209715 <= 49'(times13107) + {times3_held, 16'd0};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  // the low product bits only feed carries
  logic [48:0] product_half;
  assign product_half = times209715;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bucket = product_half[48:30];

endmodule
