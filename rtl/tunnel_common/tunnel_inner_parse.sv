// ---------------------------------------------------------------------------
// tunnel_inner_parse.sv : inner Ethernet and IP header fields
// ---------------------------------------------------------------------------
module tunnel_inner_parse #(
  parameter int BYTES = 96
) (
  input  logic               clk,
  input  logic               load,
  input  logic [8*BYTES-1:0] head,
  input  logic [10:0]        length,
  output logic               ip_ok,
  output logic               ipv6,
  output logic [127:0]       source,
  output logic [127:0]       destination,
  output logic [7:0]         protocol,
  output logic [15:0]        ports
);

  // Two register stages: the Ethernet fields on load and every output one
  // cycle later, so the outputs hold the frame from the second cycle after
  // load. The ports are read from head in the cycle after load.

  import tunnel_pkg::*;

  logic [7:0] octet [BYTES];

  always_comb
    for (int i = 0; i < BYTES; i++)
      octet[i] = head[8*BYTES-1-8*i -: 8];

  // -------------------------------------------------------------------------
  // Ethernet, registered on load
  // -------------------------------------------------------------------------

  logic        vlan;
  logic [15:0] ether_type;
  logic [7:0]  ip [40];
  logic [10:0] frame_length;
  logic [10:0] l3_end4, l3_end6;

  always_ff @(posedge clk)
    if (load) begin
      vlan         <= {octet[12], octet[13]} == ETH_VLAN;
      ether_type   <= {octet[12], octet[13]} == ETH_VLAN ? {octet[16], octet[17]}
                                                         : {octet[12], octet[13]};
      frame_length <= length;
      for (int i = 0; i < 40; i++)
        ip[i] <= {octet[12], octet[13]} == ETH_VLAN ? octet[18 + i] : octet[14 + i];
    end

  assign l3_end4 = vlan ? 11'd38 : 11'd34;
  assign l3_end6 = vlan ? 11'd58 : 11'd54;

  // -------------------------------------------------------------------------
  // IP
  // -------------------------------------------------------------------------

  logic       is4, is6;
  logic [3:0] ihl;
  logic       fragment;

  assign is4 = ether_type == ETH_IPV4 && frame_length >= l3_end4;
  assign is6 = ether_type == ETH_IPV6 && frame_length >= l3_end6;

  assign ihl = ip[0][3:0];

  assign fragment = !is6 && (ip[6][5] || {ip[6][4:0], ip[7]} != 13'd0);
  logic [7:0]   protocol_now;
  logic [127:0] source_now, destination_now;

  assign protocol_now = is6 ? ip[6] : ip[9];

  always_comb begin
    source_now      = '0;
    destination_now = '0;
    if (is6) begin
      for (int i = 0; i < 16; i++) begin
        source_now[127-8*i -: 8]      = ip[8 + i];
        destination_now[127-8*i -: 8] = ip[24 + i];
      end
    end else begin
      source_now[31:0]      = {ip[12], ip[13], ip[14], ip[15]};
      destination_now[31:0] = {ip[16], ip[17], ip[18], ip[19]};
    end
  end

  // -------------------------------------------------------------------------
  // L4 ports
  // -------------------------------------------------------------------------
  // IPv4 options move the ports, so every IHL from 5 to 15 is a candidate.

  logic [31:0] port_word;
  logic [10:0] l4_end;

  always_comb begin
    port_word = '0;
    l4_end    = '1;
    if (is6) begin
      l4_end = l3_end6 + 11'd4;
      for (int i = 0; i < 4; i++)
        port_word[31-8*i -: 8] = vlan ? octet[58 + i] : octet[54 + i];
    end else begin
      for (int h = 5; h < 16; h++) begin
        if (ihl == 4'(h)) begin
          l4_end = (vlan ? 11'd18 : 11'd14) + 11'(4 * h + 4);
          for (int i = 0; i < 4; i++) begin
            if (vlan && 18 + 4 * h + i < BYTES)
              port_word[31-8*i -: 8] = octet[18 + 4 * h + i];
            else if (!vlan && 14 + 4 * h + i < BYTES)
              port_word[31-8*i -: 8] = octet[14 + 4 * h + i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ip_ok       <= is4 || is6;
    ipv6        <= is6;
    protocol    <= protocol_now;
    source      <= source_now;
    destination <= destination_now;
    ports       <= ((protocol_now == IP_TCP || protocol_now == IP_UDP) && !fragment &&
                    (is6 || ihl >= 4'd5) && frame_length >= l4_end)
                 ? port_word[31:16] ^ port_word[15:0] : 16'd0;
  end

endmodule
