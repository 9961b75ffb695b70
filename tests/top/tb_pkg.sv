// ---------------------------------------------------------------------------
// tb_pkg.sv : byte strings, CRCs and the run record
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
package tb_pkg;

  typedef byte unsigned bytes_t[$];

  // =========================================================================
  // Hex text
  // =========================================================================

  function automatic bytes_t hex_to_bytes(string text);
    bytes_t data;
    if (text == "-") return data;
    for (int i = 0; i + 1 < text.len(); i += 2)
      data.push_back(8'(text.substr(i, i + 1).atohex()));
    return data;
  endfunction

  function automatic string bytes_to_hex(bytes_t data);
    string text;
    if (data.size() == 0) return "-";
    text = "";
    foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic logic [127:0] word_of(bytes_t data, int offset);
    logic [127:0] word = '0;
    for (int i = 0; i < 16; i++)
      if (offset + i < data.size()) word[127 - 8 * i -: 8] = data[offset + i];
    return word;
  endfunction

  function automatic void put_word(ref bytes_t data, input logic [127:0] word, input int count);
    for (int i = 0; i < count; i++) data.push_back(word[127 - 8 * i -: 8]);
  endfunction

  // =========================================================================
  // CRCs
  // =========================================================================

  // Ethernet FCS, sent least significant byte first
  function automatic logic [31:0] ethernet_fcs(bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // host link header CRC-16/IBM-3740 over bits 63:16
  function automatic logic [15:0] link_crc16(logic [47:0] bits);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      logic feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  // host link cell CRC-32/MPEG-2, one step of n bits
  function automatic logic [31:0] link_crc32(logic [31:0] crc_in, logic [63:0] bits, int width);
    logic [31:0] crc = crc_in;
    for (int i = width - 1; i >= 0; i--) begin
      logic feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // =========================================================================
  // Host-link message as seen by the host chip
  // =========================================================================

  class link_message;
    int     cls;
    bytes_t data;
    bit     error;
    longint sent_ps;   // last cell built, 0 while still queued
  endclass

  // =========================================================================
  // Run record
  // =========================================================================
  // Lines are kept until no earlier line can still arrive, then written in
  // time order, and within one time in the order of the record format. A
  // line whose contents are not yet complete (a message still being taken,
  // a frame still on the wire) holds back every later line.

  class record_line;
    longint unsigned time_ps;
    int              rank;
    longint unsigned serial;
    string           kind;
    string           text;
    bit              complete;
  endclass

  class record_log;
    static int              handle;
    static record_line      pending[$];
    static longint unsigned serial;
    static int              written;
    static bit              closed;

    static function int rank_of(string kind);
      case (kind)
        "epoch":     return 0;
        "reset":     return 1;
        "link":      return 2;
        "sdram":     return 3;
        "msg_in":    return 4;
        "port_in":   return 5;
        "sent":      return 6;
        "decide":    return 7;
        "expire":    return 8;
        "free":      return 9;
        "token":     return 10;
        "cpl":       return 11;
        "dec":       return 12;
        "copy":      return 13;
        "rel":       return 14;
        "msg_out":   return 15;
        "port_out":  return 16;
        "host_send": return 17;
        "host_recv": return 18;
        default:     return 19;
      endcase
    endfunction

    static function void open(string path);
      handle = $fopen(path, "w");
      if (handle == 0) $fatal(1, "record: cannot write %s", path);
      $fdisplay(handle, "vnet-record 1");
      pending.delete();
      closed = 0;
    endfunction

    static function record_line start(string kind, string text = "");
      record_line line = new;
      line.time_ps  = $time;
      line.rank     = rank_of(kind);
      line.serial   = serial++;
      line.kind     = kind;
      line.text     = text;
      line.complete = 0;
      pending.push_back(line);
      return line;
    endfunction

    // completes the line that start() returned, found by its serial
    static function void complete(longint unsigned number, string text);
      foreach (pending[i])
        if (pending[i].serial == number) begin
          pending[i].text     = text;
          pending[i].complete = 1;
          return;
        end
      $fatal(1, "record: line %0d completed after it was written", number);
    endfunction

    // drops a line that start() returned, for a message that was cut
    static function void cancel(longint unsigned number);
      foreach (pending[i])
        if (pending[i].serial == number) begin
          pending.delete(i);
          return;
        end
    endfunction

    static function void add(string kind, string text = "");
      record_line line = start(kind, text);
      line.complete = 1;
    endfunction

    static function bit earlier(record_line a, record_line b);
      if (a.time_ps != b.time_ps) return a.time_ps < b.time_ps;
      if (a.rank != b.rank)       return a.rank < b.rank;
      return a.serial < b.serial;
    endfunction

    // writes every line older than the current time, up to the first
    // incomplete one
    static function void flush(bit all = 0);
      record_line ready[$];
      record_line keep[$];
      longint unsigned limit = $time;
      if (closed) return;
      foreach (pending[i])
        if (!pending[i].complete && pending[i].time_ps < limit) limit = pending[i].time_ps;
      foreach (pending[i]) begin
        if (all || (pending[i].time_ps < limit && pending[i].complete)) ready.push_back(pending[i]);
        else keep.push_back(pending[i]);
      end
      ready.sort() with ({item.time_ps, 8'(item.rank), item.serial});
      foreach (ready[i]) begin
        if (!ready[i].complete) continue;
        if (ready[i].text.len() > 0)
          $fdisplay(handle, "%0d %s %s", ready[i].time_ps, ready[i].kind, ready[i].text);
        else
          $fdisplay(handle, "%0d %s", ready[i].time_ps, ready[i].kind);
        written++;
      end
      pending = keep;
    endfunction

    static function void close_with_end();
      flush(1);
      $fdisplay(handle, "%0d end", $time);
      $fclose(handle);
      closed = 1;
    endfunction

    static function void close_cut_short();
      flush(1);
      $fclose(handle);
      closed = 1;
    endfunction
  endclass

endpackage
