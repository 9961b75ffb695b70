// ---------------------------------------------------------------------------
// tb_frames_pkg.sv : frame builders and VXLAN reference for tunnel tests
// ---------------------------------------------------------------------------
package tb_frames_pkg;

  import vnet_pkg::*;

  typedef byte unsigned bytes_t[$];

  // =========================================================================
  // Byte helpers
  // =========================================================================

  function automatic void put8(ref bytes_t q, input logic [7:0] v);
    q.push_back(v);
  endfunction

  function automatic void put16(ref bytes_t q, input logic [15:0] v);
    q.push_back(v[15:8]);
    q.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t q, input logic [31:0] v);
    put16(q, v[31:16]);
    put16(q, v[15:0]);
  endfunction

  function automatic void put48(ref bytes_t q, input logic [47:0] v);
    put16(q, v[47:32]);
    put32(q, v[31:0]);
  endfunction

  function automatic void put128(ref bytes_t q, input logic [127:0] v);
    for (int i = 15; i >= 0; i--) q.push_back(v[8*i +: 8]);
  endfunction

  function automatic void append(ref bytes_t q, input bytes_t tail);
    foreach (tail[i]) q.push_back(tail[i]);
  endfunction

  function automatic logic [15:0] get16(bytes_t q, int at);
    return {q[at], q[at+1]};
  endfunction

  function automatic logic [127:0] get_bytes(bytes_t q, int at, int count);
    logic [127:0] v = '0;
    for (int i = 0; i < count; i++) v = {v[119:0], q[at+i]};
    return v;
  endfunction

  function automatic bytes_t slice(bytes_t q, int at, int count);
    bytes_t r;
    for (int i = 0; i < count; i++) r.push_back(q[at+i]);
    return r;
  endfunction

  function automatic bit same(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic string hex(bytes_t q);
    string s = "";
    foreach (q[i]) s = {s, $sformatf("%02x", q[i])};
    return s;
  endfunction

  // =========================================================================
  // Internet checksum, byte by byte
  // =========================================================================

  function automatic logic [31:0] sum_bytes(bytes_t q, int at, int count);
    logic [31:0] s = 0;
    for (int i = 0; i < count; i += 2) begin
      logic [7:0] low = (i + 1 < count) ? q[at+i+1] : 8'h00;
      s += {16'h0, q[at+i], low};
    end
    return s;
  endfunction

  function automatic logic [15:0] fold16(logic [31:0] s);
    while (s[31:16] != 0) s = {16'h0, s[15:0]} + {16'h0, s[31:16]};
    return s[15:0];
  endfunction

  // =========================================================================
  // Inner frames
  // =========================================================================

  typedef struct {
    bit          ip_ok;
    bit          ipv6;
    logic [127:0] src;
    logic [127:0] dst;
    logic [7:0]  proto;
    logic [15:0] ports;
  } inner_t;

  // IPv4 or IPv6 frame with a TCP or UDP header and a tagged payload
  function automatic bytes_t make_inner(bit ipv6, bit vlan, logic [7:0] proto, int ihl,
                                        bit fragment, logic [127:0] src, logic [127:0] dst,
                                        logic [15:0] sport, logic [15:0] dport,
                                        int payload, int id);
    bytes_t q;
    put48(q, 48'h0a_00_00_00_00_01);
    put48(q, 48'h0a_00_00_00_00_02 + 48'(id));
    if (vlan) begin
      put16(q, 16'h8100);
      put16(q, 16'h0123);
    end
    put16(q, ipv6 ? 16'h86DD : 16'h0800);
    if (!ipv6) begin
      int start = q.size();
      put16(q, 16'h4000 | 16'(ihl << 8));
      put16(q, 16'(4 * ihl + 8 + payload));
      put16(q, 16'(id));
      put16(q, fragment ? 16'h2000 : 16'h0000);
      put8(q, 8'd64);
      put8(q, proto);
      put16(q, 16'h0000);
      put32(q, src[31:0]);
      put32(q, dst[31:0]);
      for (int i = 5; i < ihl; i++) put32(q, 32'h01010101);
      q[start+10] = ~fold16(sum_bytes(q, start, 4 * ihl)) >> 8;
      q[start+11] = 8'(~fold16(sum_bytes(q, start, 4 * ihl)));
    end else begin
      put32(q, 32'h6000_0000 | 32'(id));
      put16(q, 16'(8 + payload));
      put8(q, proto);
      put8(q, 8'd64);
      put128(q, src);
      put128(q, dst);
    end
    put16(q, sport);
    put16(q, dport);
    put32(q, 32'(id));
    put32(q, 32'hC0FFEE00 | 32'(id & 255));
    for (int i = 0; i < payload; i++) put8(q, 8'(id * 7 + i));
    return q;
  endfunction

  // frame of another EtherType (ARP-like)
  function automatic bytes_t make_other(logic [15:0] ether_type, int length, int id);
    bytes_t q;
    put48(q, 48'hffff_ffff_ffff);
    put48(q, 48'h0a_00_00_00_00_02 + 48'(id));
    put16(q, ether_type);
    while (q.size() < length) put8(q, 8'(id + q.size()));
    return q;
  endfunction

  function automatic inner_t parse_inner(bytes_t q);
    inner_t r;
    int l3 = 14;
    int n = q.size();
    logic [15:0] et;
    r = '{default: 0};
    if (n < 14) return r;
    et = get16(q, 12);
    if (et == 16'h8100) begin
      if (n < 18) return r;
      l3 = 18;
      et = get16(q, 16);
    end
    if (et == 16'h0800 && n >= l3 + 20) begin
      int ihl = q[l3] & 15;
      bit frag = q[l3+6][5] || {q[l3+6][4:0], q[l3+7]} != 0;
      int l4 = l3 + 4 * ihl;
      r.ip_ok = 1;
      r.proto = q[l3+9];
      r.src   = {96'h0, get_bytes(q, l3 + 12, 4)};
      r.dst   = {96'h0, get_bytes(q, l3 + 16, 4)};
      if ((r.proto == 6 || r.proto == 17) && !frag && ihl >= 5 && n >= l4 + 4)
        r.ports = get16(q, l4) ^ get16(q, l4 + 2);
    end else if (et == 16'h86DD && n >= l3 + 40) begin
      int l4 = l3 + 40;
      r.ip_ok = 1;
      r.ipv6  = 1;
      r.proto = q[l3+6];
      r.src   = get_bytes(q, l3 + 8, 16);
      r.dst   = get_bytes(q, l3 + 24, 16);
      if ((r.proto == 6 || r.proto == 17) && n >= l4 + 4)
        r.ports = get16(q, l4) ^ get16(q, l4 + 2);
    end
    return r;
  endfunction

  function automatic logic [31:0] flow_hash(bytes_t inner);
    inner_t r = parse_inner(inner);
    logic [159:0] word = {r.src ^ r.dst, r.ports, r.proto, 8'h00};
    return h3(key_t'(word));
  endfunction

  // =========================================================================
  // VXLAN encapsulation reference
  // =========================================================================

  typedef struct {
    logic [47:0]  dst_mac;
    logic [47:0]  src_mac;
    logic [127:0] src_ip;    // value form
    logic [127:0] dst_ip;    // value form
    logic [15:0]  sport;
    logic [15:0]  dport;
    logic [19:0]  flow;
    logic [23:0]  vni;
    bit           vlan;
    logic [15:0]  ip_id;
    logic [7:0]   flags0;    // VXLAN flags byte
  } outer_t;

  function automatic bit mapped(logic [127:0] v);
    return v[127:32] == {80'h0, 16'hffff};
  endfunction

  function automatic bytes_t encap(bytes_t inner, outer_t o);
    bytes_t q;
    int l3;
    put48(q, o.dst_mac);
    put48(q, o.src_mac);
    if (o.vlan) begin
      put16(q, 16'h8100);
      put16(q, 16'h0456);
    end
    l3 = q.size();
    if (mapped(o.dst_ip)) begin
      put16(q, 16'h0800);
      l3 = q.size();
      put16(q, 16'h4500);
      put16(q, 16'(36 + inner.size()));
      put16(q, o.ip_id);
      put16(q, 16'h4000);
      put8(q, 8'd64);
      put8(q, 8'd17);
      put16(q, 16'h0000);
      put32(q, o.src_ip[31:0]);
      put32(q, o.dst_ip[31:0]);
      begin
        logic [15:0] c = ~fold16(sum_bytes(q, l3, 20));
        q[l3+10] = c[15:8];
        q[l3+11] = c[7:0];
      end
    end else begin
      put16(q, 16'h86DD);
      l3 = q.size();
      put32(q, {4'h6, 8'h00, o.flow});
      put16(q, 16'(16 + inner.size()));
      put8(q, 8'd17);
      put8(q, 8'd64);
      put128(q, o.src_ip);
      put128(q, o.dst_ip);
    end
    begin
      int l4 = q.size();
      int udp_len = 16 + inner.size();
      put16(q, o.sport);
      put16(q, o.dport);
      put16(q, 16'(udp_len));
      put16(q, 16'h0000);
      put8(q, o.flags0);
      put8(q, 0); put8(q, 0); put8(q, 0);
      put8(q, o.vni[23:16]); put8(q, o.vni[15:8]); put8(q, o.vni[7:0]);
      put8(q, 0);
      append(q, inner);
      if (!mapped(o.dst_ip)) begin
        logic [31:0] s = sum_bytes(q, l3 + 8, 32) + 32'(udp_len) + 32'd17 +
                         sum_bytes(q, l4, udp_len);
        logic [15:0] c = ~fold16(s);
        if (c == 0) c = 16'hffff;
        q[l4+6] = c[15:8];
        q[l4+7] = c[7:0];
      end
    end
    return q;
  endfunction

  // checks that the checksums of an encapsulated frame verify
  function automatic bit checks_ok(bytes_t q);
    int l3 = 14;
    if (get16(q, 12) == 16'h8100) l3 = 18;
    if (get16(q, l3 - 2) == 16'h0800) begin
      return fold16(sum_bytes(q, l3, 20)) == 16'hffff;
    end else begin
      int l4 = l3 + 40;
      int udp_len = get16(q, l4 + 4);
      logic [31:0] s = sum_bytes(q, l3 + 8, 32) + 32'(udp_len) + 32'd17 +
                       sum_bytes(q, l4, udp_len);
      return fold16(s) == 16'hffff && get16(q, l4 + 6) != 16'h0000;
    end
  endfunction

  // =========================================================================
  // Host-link message bytes
  // =========================================================================

  function automatic bytes_t message(logic [127:0] header, bytes_t payload);
    bytes_t q;
    put128(q, header);
    append(q, payload);
    return q;
  endfunction

  function automatic bytes_t entry_bytes(key_t key);
    bytes_t q;
    logic [159:0] k = key;
    for (int i = 19; i >= 0; i--) q.push_back(k[8*i +: 8]);
    repeat (28) q.push_back(0);
    return q;
  endfunction

endpackage
