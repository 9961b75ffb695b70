// ---------------------------------------------------------------------------
// rgmii_slice.sv : two-entry register slice for FIFO outputs
// ---------------------------------------------------------------------------
module rgmii_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare;
  logic             spare_valid;

  assign in_ready = !spare_valid && !flush;

  wire pop  = out_valid && out_ready;
  wire load = !out_valid || pop;

  // in_valid can fall between edges when the FIFO side is reset from the
  // other domain. The data registers therefore load whenever their entry is
  // free, so that in each state one valid flag alone depends on in_valid.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      out_data    <= '0;
      spare       <= '0;
    end else if (flush) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (load) begin
        out_data    <= spare_valid ? spare : in_data;
        out_valid   <= spare_valid || in_valid;
        spare_valid <= 1'b0;
      end else if (!spare_valid) begin
        spare_valid <= in_valid;
      end

      if (!spare_valid) spare <= in_data;
    end
  end

endmodule
