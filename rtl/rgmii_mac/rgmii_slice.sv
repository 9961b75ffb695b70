// ---------------------------------------------------------------------------
// rgmii_slice.sv : two-entry register slice for FIFO outputs
// ---------------------------------------------------------------------------
module rgmii_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare;
  logic             spare_valid;

  assign in_ready = !rst && !spare_valid;

  wire push = in_valid && in_ready;
  wire pop  = out_valid && out_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      out_data    <= '0;
      spare       <= '0;
    end else if (pop) begin
      if (spare_valid) begin
        out_data    <= spare;
        spare_valid <= 1'b0;
      end else if (push) begin
        out_data    <= in_data;
      end else begin
        out_valid   <= 1'b0;
      end
    end else if (push) begin
      if (out_valid) begin
        spare       <= in_data;
        spare_valid <= 1'b1;
      end else begin
        out_data    <= in_data;
        out_valid   <= 1'b1;
      end
    end
  end

endmodule
