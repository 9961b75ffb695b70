// ---------------------------------------------------------------------------
// tb_top.sv : device-pin testbench playing one scenario
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module tb_top;
  import tb_pkg::*;
  import vnet_pkg::*;

  // =========================================================================
  // Board
  // =========================================================================

  logic clk_25m = 1'b0;
  logic reset_n = 1'b0;
  logic host_present_n = 1'b0;

  always #20_000 clk_25m = ~clk_25m;

  initial #2_000_000 reset_n = 1'b1;

  // =========================================================================
  // Device pins
  // =========================================================================

  wire [3:0]  rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  wire [15:0] rgmii_rxd, rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        link_rxclk_p, link_txclk_p;
  wire [15:0] link_rx_p, link_tx_p;
  wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [12:0] sdram_a_addr;
  wire [3:0]  sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [12:0] sdram_b_addr;
  wire [3:0]  sdram_b_dqm;
  wire [31:0] sdram_b_dq;
  wire [3:0]  phy_reset_n;
  wire        host_alert_n;
  wire [2:0]  led;
  wire        flash_cs_n, flash_mosi, flash_miso;
  wire        flash_sck;

  pullup (mdio);

  vnet_top u_dut (
    .clk_25m, .reset_n, .host_alert_n, .host_present_n, .led, .phy_reset_n, .mdc, .mdio,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .link_rxclk_p, .link_rx_p, .link_txclk_p, .link_tx_p,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dqm, .sdram_b_dq,
    .flash_cs_n, .flash_mosi, .flash_miso);

  // =========================================================================
  // Device models
  // =========================================================================

  // each PHY's receive clock sits at its own offset within 100 ppm
  function automatic real ppm_of(int port);
    case (port)
      0:       return -85.0;
      1:       return -30.0;
      2:       return 40.0;
      default: return 85.0;
    endcase
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_phy
    rgmii_phy #(.PORT(p), .PPM_BASE(ppm_of(p)), .PPM_SWING(12.0), .DRIFT_PERIOD_PS(97.0e6 + 31.0e6 * p)) u_phy (
      .rxc(rgmii_rxc[p]), .rxd(rgmii_rxd[4 * p +: 4]), .rx_ctl(rgmii_rx_ctl[p]),
      .txc(rgmii_txc[p]), .txd(rgmii_txd[4 * p +: 4]), .tx_ctl(rgmii_tx_ctl[p]),
      .reset_n(phy_reset_n[p]), .line_reset(u_dut.rst_rxc[p]));
  end

  host_chip #(.SEED(11)) u_host (
    .link_clk_out(link_rxclk_p), .lanes_out(link_rx_p),
    .link_clk_in(link_txclk_p), .lanes_in(link_tx_p));

  sdr_sdram #(.NAME("sdram_a")) u_sdram_a (
    .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n),
    .cas_n(sdram_a_cas_n), .we_n(sdram_a_we_n), .ba(sdram_a_ba), .a(sdram_a_addr),
    .dqm(sdram_a_dqm), .dq(sdram_a_dq));

  sdr_sdram #(.NAME("sdram_b")) u_sdram_b (
    .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n),
    .cas_n(sdram_b_cas_n), .we_n(sdram_b_we_n), .ba(sdram_b_ba), .a(sdram_b_addr),
    .dqm(sdram_b_dqm), .dq(sdram_b_dq));

  // CCLK has no port, so the flash takes it from the USRMCLK instance
  assign flash_sck = u_dut.u_usrmclk.cclk;

  spi_flash u_flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // =========================================================================
  // SDRAM initialization clear
  // =========================================================================
  // The controllers clear all 16,777,216 words after initialization, which
  // takes 134 ms, hours of simulation here. The clear is ended after its
  // first CLEAR_WORDS words by holding fill_more low, and the SDRAM models
  // then read every word above as zero, as a whole clear would leave it.

  localparam int CLEAR_WORDS = 4096;

  bit clear_cut_a, clear_cut_b;

  always @(posedge u_dut.u_sdram_a.sdram_clk)
    if (!clear_cut_a && u_dut.u_sdram_a.fill_word >= 25'(CLEAR_WORDS)) begin
      force u_dut.u_sdram_a.fill_more = 1'b0;
      clear_cut_a = 1;
      u_sdram_a.cleared_from(CLEAR_WORDS);
    end else if (clear_cut_a && u_dut.u_sdram_a.sdram_rst) begin
      release u_dut.u_sdram_a.fill_more;
      clear_cut_a = 0;
    end

  always @(posedge u_dut.u_sdram_b.sdram_clk)
    if (!clear_cut_b && u_dut.u_sdram_b.fill_word >= 25'(CLEAR_WORDS)) begin
      force u_dut.u_sdram_b.fill_more = 1'b0;
      clear_cut_b = 1;
      u_sdram_b.cleared_from(CLEAR_WORDS);
    end else if (clear_cut_b && u_dut.u_sdram_b.sdram_rst) begin
      release u_dut.u_sdram_b.fill_more;
      clear_cut_b = 0;
    end

  // =========================================================================
  // Scenario contents
  // =========================================================================

  class scenario_event;
    longint time_ns;
    string  kind;
    string  field[5];
  endclass

  class bucket_image;
    logic [159:0] key[4];
    logic [127:0] value[4];
    logic [31:0]  meta[4];
  endclass

  class held_tenant;
    bytes_t frame;
    int     return_port;
    bytes_t return_frame;
  endclass

  // UPDATE or REPLY, numbered from one host counter
  class table_message;
    int          seq;
    bit          limited;   // UPDATE or write_slot REPLY, counted by H9
    bit          paced;     // waits for H9, unlike a scenario update's first send
    bytes_t      data;
    link_message copy;      // host chip's copy of the latest send
  endclass

  string         scenario_name;
  longint        hold_bound_ns, host_reply_ns, host_punt_ns, host_query_ns, host_retry_ns;
  int            reset_bit[string];
  int            config_address[$];
  logic [31:0]   config_data[$];
  int            routes_unloaded;
  int            table_loaded_address, reset_request_address;
  int            table_loaded_bits;
  int            preload_channel[$];
  int            preload_word[$];
  logic [31:0]   preload_data[$];
  bucket_image   mirror[longint];
  logic [127:0]  host_value[string];   // host table, after every update sent
  logic [31:0]   host_meta[string];
  int            host_slot[string];    // slot named by write_slot, from host lines
  longint        reply_delay[string];
  int            reply_lose[string];
  scenario_event events[$];

  // =========================================================================
  // Command file
  // =========================================================================

  function automatic string next_word(int handle);
    string word;
    if ($fscanf(handle, "%s", word) != 1) return "";
    return word;
  endfunction

  function automatic logic [159:0] hex160(string text);
    logic [159:0] value = '0;
    for (int i = 0; i < text.len(); i++) value = {value[155:0], 4'(text.substr(i, i).atohex())};
    return value;
  endfunction

  function automatic int fields_of(string kind);
    case (kind)
      "tenant":    return 4;
      "update":    return 5;
      "direct":    return 2;
      "reg_write": return 2;
      "port_in":   return 3;
      "link_drop": return 1;
      "crc_error": return 3;
      "reset":     return 2;
      "end":       return 1;
      default:     return -1;
    endcase
  endfunction

  task automatic read_commands(string path);
    int    handle;
    string keyword;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "tb_top: cannot read %s", path);
    forever begin
      keyword = next_word(handle);
      if (keyword == "") break;
      case (keyword)
        "name":          scenario_name = next_word(handle);
        "hold_bound_ns": hold_bound_ns = next_word(handle).atoi();
        "host_reply_ns": host_reply_ns = next_word(handle).atoi();
        "host_punt_ns":  host_punt_ns  = next_word(handle).atoi();
        "host_query_ns": host_query_ns = next_word(handle).atoi();
        "host_retry_ns": host_retry_ns = next_word(handle).atoi();
        "reset_bit": begin
          string domain;
          domain = next_word(handle);
          reset_bit[domain] = next_word(handle).atoi();
        end
        "reg": begin
          config_address.push_back(next_word(handle).atohex());
          config_data.push_back(32'(next_word(handle).atohex()));
        end
        "routes_unloaded": routes_unloaded = next_word(handle).atoi();
        "table_loaded": begin
          table_loaded_address  = next_word(handle).atohex();
          reset_request_address = next_word(handle).atohex();
        end
        "table_loaded_bits": table_loaded_bits = next_word(handle).atoi();
        "table_seq": table_seq_address = next_word(handle).atohex();
        "preload": begin
          preload_channel.push_back(next_word(handle).atoi());
          preload_word.push_back(next_word(handle).atoi());
          preload_data.push_back(32'(next_word(handle).atohex()));
        end
        "mirror": begin
          int          channel, bucket, slot;
          longint      index;
          bucket_image image;
          channel = next_word(handle).atoi();
          bucket  = next_word(handle).atoi();
          slot    = next_word(handle).atoi();
          index   = (longint'(channel) << 20) | bucket;
          if (!mirror.exists(index)) begin
            image = new;
            mirror[index] = image;
          end
          image = mirror[index];
          image.key[slot]   = hex160(next_word(handle));
          image.value[slot] = 128'(hex160(next_word(handle)));
          image.meta[slot]  = 32'(hex160(next_word(handle)));
          if (image.meta[slot][31]) begin
            host_value[key_text(image.key[slot])] = image.value[slot];
            host_meta[key_text(image.key[slot])]  = {image.meta[slot][31:8], 8'd0};
          end
        end
        "host": begin
          string key;
          key = next_word(handle);
          host_value[key] = 128'(hex160(next_word(handle)));
          host_meta[key]  = 32'(hex160(next_word(handle)));
          host_slot[key]  = next_word(handle).atoi();
        end
        "reply": begin
          string key;
          key = next_word(handle);
          reply_delay[key] = next_word(handle).atoi();
          reply_lose[key]  = next_word(handle).atoi();
        end
        "event": begin
          scenario_event item;
          int count;
          item = new;
          item.time_ns = next_word(handle).atoi();
          item.kind = next_word(handle);
          count = fields_of(item.kind);
          if (count < 0) $fatal(1, "tb_top: unknown event %s", item.kind);
          for (int i = 0; i < count; i++) item.field[i] = next_word(handle);
          events.push_back(item);
        end
        default: $fatal(1, "tb_top: unknown command %s", keyword);
      endcase
    end
    $fclose(handle);
  endtask

  // =========================================================================
  // Message builders
  // =========================================================================

  function automatic bytes_t message(logic [127:0] header, bytes_t payload);
    bytes_t data;
    header[119:104] = 16'(payload.size());
    put_word(data, header, 16);
    foreach (payload[i]) data.push_back(payload[i]);
    return data;
  endfunction

  function automatic bytes_t entry_block(logic [159:0] key, logic [127:0] value, logic [31:0] meta);
    bytes_t data;
    for (int i = 0; i < 20; i++) data.push_back(key[159 - 8 * i -: 8]);
    for (int i = 0; i < 16; i++) data.push_back(value[127 - 8 * i -: 8]);
    for (int i = 0; i < 4; i++)  data.push_back(meta[31 - 8 * i -: 8]);
    for (int i = 0; i < 8; i++)  data.push_back(8'd0);
    return data;
  endfunction

  function automatic string key_text(logic [159:0] key);
    return $sformatf("%040x", key);
  endfunction

  function automatic logic [159:0] key_of_block(bytes_t data, int offset);
    logic [159:0] key = '0;
    for (int i = 0; i < 20; i++) key = {key[151:0], data[offset + i]};
    return key;
  endfunction

  function automatic longint bucket_index(logic [159:0] key);
    logic [31:0] hash;
    hash = h3(key_t'(key));
    return (longint'(hash[0]) << 20) | longint'(bucket_of(hash));
  endfunction

  // =========================================================================
  // Host mirror of the SDRAM buckets
  // =========================================================================

  function automatic bucket_image image_of(longint index);
    bucket_image image;
    if (!mirror.exists(index)) begin
      image = new;
      for (int s = 0; s < 4; s++) begin
        image.key[s] = '0;
        image.value[s] = '0;
        image.meta[s] = '0;
      end
      mirror[index] = image;
    end
    return mirror[index];
  endfunction

  function automatic logic [31:0] insert_meta(logic [31:0] meta, logic [31:0] old);
    return {1'b1, meta[30], 12'd0, meta[17:8], old[7:0]};
  endfunction

  function automatic void mirror_write(bucket_image image, int slot, logic [159:0] key, logic [127:0] value,
                                       logic [31:0] meta);
    image.key[slot]   = key;
    image.value[slot] = value;
    image.meta[slot]  = {meta[31:8], image.meta[slot][7:0]};
  endfunction

  function automatic void mirror_update(int op, logic [159:0] key, logic [127:0] value, logic [31:0] meta);
    bucket_image image;
    int          slot;
    image = image_of(bucket_index(key));
    slot = -1;
    for (int s = 0; s < 4; s++)
      if (slot < 0 && image.meta[s][31] && image.key[s] == key) slot = s;
    case (op)
      1: begin
        for (int s = 0; s < 4; s++) if (slot < 0 && !image.meta[s][31]) slot = s;
        if (slot >= 0) mirror_write(image, slot, key, value, insert_meta(meta, 0));
      end
      2: if (slot >= 0) mirror_write(image, slot, '0, '0, '0);
      4: image.meta[0][0] = 1'b1;
      5: image.meta[0][0] = 1'b0;
      default: ;
    endcase
  endfunction

  function automatic void table_update(int op, logic [159:0] key, logic [127:0] value, logic [31:0] meta);
    case (op)
      1: begin
        host_value[key_text(key)] = value;
        host_meta[key_text(key)]  = meta;
      end
      2: begin
        host_value.delete(key_text(key));
        host_meta.delete(key_text(key));
      end
      default: ;
    endcase
  endfunction

  // A key in its bucket of the mirror is answered from there, so that the
  // entry block and a fill_line image never disagree.
  function automatic bit host_entry(logic [159:0] key, output int slot, output logic [127:0] value,
                                    output logic [31:0] meta);
    bucket_image image;
    image = image_of(bucket_index(key));
    slot  = -1;
    value = '0;
    meta  = '0;
    for (int s = 0; s < 4; s++)
      if (slot < 0 && image.meta[s][31] && image.key[s] == key) slot = s;
    if (slot >= 0) begin
      value = image.value[slot];
      meta  = {image.meta[slot][31:8], 8'd0};
      return 1;
    end
    if (!host_value.exists(key_text(key))) return 0;
    value = host_value[key_text(key)];
    meta  = host_meta[key_text(key)];
    return 1;
  endfunction

  function automatic bytes_t mirror_bytes(logic [159:0] key);
    bucket_image image;
    bytes_t      data;
    bytes_t      block;
    image = image_of(bucket_index(key));
    for (int s = 0; s < 4; s++) begin
      block = entry_block(image.key[s], image.value[s], image.meta[s]);
      for (int i = 0; i < 40; i++) data.push_back(block[i]);
    end
    return data;
  endfunction

  // =========================================================================
  // Host state
  // =========================================================================

  string      command_path, record_path;
  longint     timeout_ps;
  int         link_epoch;
  held_tenant tenants[$];
  bit         punt_returned[int];
  int         host_pending;
  logic [31:0] reg_data[int];
  int         reg_tag;
  bit         core_reset_requested;
  bit         sdram_reset_requested;
  bit         reload_running;
  bit         config_pending;
  longint     epoch_ps;
  bit         started;

  // the record is written out, without its end line, before the run stops
  function automatic void stop_run(string reason);
    $display("tb_top: %s", reason);
    if (record_path != "") record_log::close_cut_short();
    $fatal(1, "tb_top: %s", reason);
  endfunction

  function automatic void host_send(bytes_t data);
    if (u_host.up) u_host.send(data);
  endfunction

  task automatic reg_write(int address, logic [31:0] data);
    hdr_reg_t header;
    bytes_t   empty;
    header = '0;
    header.kind = MSG_REG_WRITE;
    header.addr = 16'(address);
    header.data = data;
    host_send(message(header, empty));
  endtask

  task automatic reg_read(int address, output logic [31:0] data, output bit ok);
    hdr_reg_t header;
    bytes_t   empty;
    longint   deadline;
    int       tag;
    tag = ++reg_tag;
    header = '0;
    header.kind = MSG_REG_READ;
    header.addr = 16'(address);
    header.tag  = 16'(tag);
    host_send(message(header, empty));
    deadline = $time + 200_000_000;
    while (!reg_data.exists(tag) && $time < deadline) #(200_000);
    ok = reg_data.exists(tag);
    data = ok ? reg_data[tag] : '0;
  endtask

  // At power-up the table-loaded bits wait for the preload, because the
  // write clears the lost state (H10).
  task automatic write_configuration(bit table_loaded);
    longint deadline;
    config_pending = 1;
    foreach (config_address[i]) reg_write(config_address[i], config_data[i]);
    if (table_loaded) reg_write(table_loaded_address, 32'(table_loaded_bits));
    deadline = $time + 200_000_000;
    while (u_host.queued() != 0 && u_host.up && $time < deadline) #(100_000);
    if (u_host.queued() != 0 && u_host.up)
      stop_run($sformatf("%0d register writes still waiting for link credit after 200 us", u_host.queued()));
    #(2_000_000);
    config_pending = 0;
  endtask

  // =========================================================================
  // Table messages
  // =========================================================================
  // UPDATE and REPLY share one sequence counter. Every message stays in
  // unacked until its own UPDATE_ACK arrives, and the host sends the
  // unacknowledged ones again from the oldest, in order, when that one has
  // waited retry_ps since it left (go-back-N) and after every link-up.

  table_message unacked[$];
  table_message outgoing[$];
  int           next_seq;
  longint       retry_ps;
  int           table_seq_address;
  longint       limited_sent[$];
  int           resends;
  int           newest_acked = -1;
  bit           table_restarting;   // from link-down to the TABLE_SEQ read-back

  function automatic void send_table(table_message item);
    unacked.push_back(item);
    if (u_host.up) outgoing.push_back(item);
  endfunction

  function automatic table_message new_table_message(logic [127:0] header, bytes_t payload, bit limited);
    table_message item;
    item = new;
    item.seq     = next_seq;
    item.limited = limited;
    item.data    = message(header, payload);
    next_seq     = (next_seq + 1) % 65536;
    return item;
  endfunction

  function automatic void resend_unacked();
    outgoing.delete();
    foreach (unacked[i]) begin
      unacked[i].paced  = 1;
      unacked[i].copy   = null;
      outgoing.push_back(unacked[i]);
    end
    resends++;
  endfunction

  function automatic int oldest_seq();
    return unacked.size() != 0 ? unacked[0].seq : next_seq;
  endfunction

  // one past the newest acknowledged number when that is above the oldest
  // unacknowledged one, else the oldest unacknowledged
  function automatic int restart_seq();
    int above;
    if (newest_acked < 0) return oldest_seq();
    above = (newest_acked - oldest_seq() + 65536) % 65536;
    return (above != 0 && above < 32768) ? (newest_acked + 1) % 65536 : oldest_seq();
  endfunction

  // Replies, resends and reload updates keep H9 (2 in any 4.5 us). A
  // scenario update leaves at the scenario's own time.
  initial forever begin
    table_message item;
    if (outgoing.size() == 0 || !u_host.up || table_restarting) begin
      #(100_000);
      continue;
    end
    item = outgoing[0];
    if (item.limited && item.paced && limited_sent.size() == 2 && $time < limited_sent[0] + 4_500_000) begin
      #(100_000);
      continue;
    end
    void'(outgoing.pop_front());
    item.copy = u_host.post(item.data);
    if (item.limited) begin
      limited_sent.push_back($time);
      if (limited_sent.size() > 2) void'(limited_sent.pop_front());
    end
  end

  initial forever begin
    #(1_000_000);
    if (u_host.up && !table_restarting && outgoing.size() == 0 && unacked.size() != 0 && unacked[0].copy != null &&
        unacked[0].copy.sent_ps != 0 && $time - unacked[0].copy.sent_ps >= retry_ps) begin
      $display("%t tb_top: no UPDATE_ACK for seq %0d after %0d us, %0d table messages sent again", $time,
               unacked[0].seq, retry_ps / 1_000_000, unacked.size());
      resend_unacked();
    end
  end

  // After link-up TABLE_SEQ is written and read back before the resend.
  task automatic restart_table_messages();
    logic [31:0] data;
    bit          ok;
    int          restart;
    restart = restart_seq();
    reg_write(table_seq_address, 32'(restart));
    reg_read(table_seq_address, data, ok);
    if (!u_host.up) return;
    if (!ok || data[15:0] != 16'(restart))
      stop_run($sformatf("TABLE_SEQ read back as %0h (ok %0d), written %0h", data, ok, restart));
    resend_unacked();
    table_restarting = 0;
  endtask

  // =========================================================================
  // Host answers
  // =========================================================================

  task automatic send_reply(logic [159:0] key, int entry, int gen, bit overload, int epoch, longint delay_ps);
    hdr_reply_t   header;
    bytes_t       payload;
    bytes_t       image;
    int           slot;
    logic [127:0] value;
    logic [31:0]  meta;
    bit           known;
    table_message item;
    host_pending++;
    #(delay_ps);
    host_pending--;
    if (epoch != link_epoch) return;
    header = '0;
    header.kind  = MSG_REPLY;
    header.entry = 8'(entry);
    header.gen   = 8'(gen);
    header.seq   = 16'(next_seq);
    known = host_entry(key, slot, value, meta);
    if (known) begin
      payload = entry_block(key, value, meta);
    end else begin
      payload = entry_block(key, '0, '0);
      header.flags.absent = 1'b1;
    end
    if (overload) begin
      header.flags.fill_line = 1'b1;
      image = mirror_bytes(key);
      foreach (image[i]) payload.push_back(image[i]);
    end else if (known && host_slot.exists(key_text(key)) && host_slot[key_text(key)] >= 0) begin
      // name the key's own slot when an update placed it, so that no
      // bucket holds the key twice
      if (slot < 0) slot = host_slot[key_text(key)];
      header.flags.write_slot = 1'b1;
      header.flags.slot = 2'(slot);
      mirror_write(image_of(bucket_index(key)), slot, key, value, insert_meta(meta, 0));
    end
    item = new_table_message(header, payload, header.flags.write_slot);
    item.paced = 1;
    send_table(item);
  endtask

  task automatic return_punt(bytes_t frame, int entry, int gen, int epoch);
    hdr_direct_t header;
    bytes_t      payload;
    int          port;
    host_pending++;
    #(host_punt_ns * 1000);
    host_pending--;
    if (epoch != link_epoch) return;
    port = 0;
    foreach (tenants[i])
      if (tenants[i].frame == frame) begin
        port = tenants[i].return_port < 0 ? 0 : tenants[i].return_port;
        payload = tenants[i].return_frame;
        tenants.delete(i);
        break;
      end
    punt_returned[(entry << 8) | gen] = 1;
    header = '0;
    header.kind     = MSG_DIRECT;
    header.port     = 2'(port);
    header.returned = 1'b1;
    header.entry    = 8'(entry);
    header.gen      = 8'(gen);
    host_send(message(header, payload));
  endtask

  task automatic answer_query(logic [159:0] key, int entry, int gen, int epoch);
    hdr_punt_answer_t header;
    host_pending++;
    #(host_query_ns * 1000);
    host_pending--;
    if (epoch != link_epoch) return;
    header = '0;
    header.kind     = MSG_PUNT_ANSWER;
    header.entry    = 8'(entry);
    header.gen      = 8'(gen);
    header.returned = punt_returned.exists((entry << 8) | gen) ? punt_returned[(entry << 8) | gen] : 1'b0;
    host_send(message(header, entry_block(key, '0, '0)));
  endtask

  // After a clk_sdram reset the mirror is written back with INSERT, slot 0
  // first, and SET_OVF, paced as resends are.
  task automatic reload_tables();
    hdr_update_t  header;
    bytes_t       block;
    table_message item;
    reload_running = 1;
    foreach (mirror[index]) begin
      for (int s = 0; s < 5; s++) begin
        bucket_image image;
        image = mirror[index];
        if (s < 4 && !image.meta[s][31]) continue;
        if (s == 4 && !image.meta[0][0]) continue;
        header = '0;
        header.kind = MSG_UPDATE;
        header.op   = (s == 4) ? OP_SET_OVF : OP_INSERT;
        header.seq  = 16'(next_seq);
        block = (s == 4) ? entry_block(image.key[0], '0, '0) :
                           entry_block(image.key[s], image.value[s], image.meta[s]);
        item = new_table_message(header, block, 1'b1);
        item.paced = 1;
        send_table(item);
      end
    end
    while (unacked.size() != 0) #(1_000_000);
    reg_write(table_loaded_address, 32'd3);
    reload_running = 0;
  endtask

  task automatic handle_message(link_message item);
    bytes_t       data;
    logic [127:0] header;
    logic [159:0] key;
    string        text;
    int           entry, gen;
    longint       delay_ps;
    data = item.data;
    if (item.error || data.size() < 16) return;
    record_log::add("host_recv", $sformatf("%0d %s", item.cls, bytes_to_hex(data)));
    header = word_of(data, 0);
    entry  = int'(header[100:93]);
    gen    = int'(header[92:85]);
    case (data[0])
      8'h83, 8'h84: begin
        key  = key_of_block(data, 16);
        text = key_text(key);
        if (reply_lose.exists(text) && reply_lose[text] > 0) begin
          reply_lose[text]--;
          punt_returned[(entry << 8) | gen] = 0;
          return;
        end
        delay_ps = (reply_delay.exists(text) ? reply_delay[text] : host_reply_ns) * 1000;
        if (data[0] == 8'h83) begin
          punt_returned[(entry << 8) | gen] = 0;
          if (header[103:101] == 3'd0) begin
            bytes_t frame;
            for (int i = 64; i < data.size(); i++) frame.push_back(data[i]);
            fork return_punt(frame, entry, gen, link_epoch); join_none
          end
        end
        fork send_reply(key, entry, gen, header[84], link_epoch, delay_ps); join_none
      end
      8'h88: fork answer_query(key_of_block(data, 16), entry, gen, link_epoch); join_none
      // an acknowledgement confirms its own message only
      8'h85: begin
        int seq;
        seq = int'(header[103:88]);
        foreach (unacked[i])
          if (unacked[i].seq == seq &&
              (newest_acked < 0 || (seq - newest_acked + 65536) % 65536 < 32768))
            newest_acked = seq;
        for (int i = unacked.size() - 1; i >= 0; i--) if (unacked[i].seq == seq) unacked.delete(i);
        for (int i = outgoing.size() - 1; i >= 0; i--) if (outgoing[i].seq == seq) outgoing.delete(i);
      end
      8'h86: reg_data[int'(header[55:40])] = header[87:56];
      8'h87: begin
        logic [15:0] status;
        status = header[87:72];
        if (sdram_reset_requested && status[2:1] == 2'b11 && !reload_running && started) begin
          sdram_reset_requested = 0;
          fork reload_tables(); join_none
        end
      end
      default: ;
    endcase
  endtask

  initial begin
    forever begin
      #(100_000);
      while (u_host.inbox.size() != 0) handle_message(u_host.inbox.pop_front());
    end
  end

  // link state seen by the host
  initial forever begin
    @(u_host.down_event);
    link_epoch++;
    outgoing.delete();
    if (started) table_restarting = 1;
  end

  initial forever begin
    @(u_host.up_event);
    if (started) begin
      if (core_reset_requested) begin
        core_reset_requested = 0;
        configure_after_core_reset(!sdram_reset_requested && !reload_running);
      end
      restart_table_messages();
    end
  end

  // =========================================================================
  // Port traffic around resets
  // =========================================================================

  function automatic void hold_ports(bit held);
    g_phy[0].u_phy.held = held;
    g_phy[1].u_phy.held = held;
    g_phy[2].u_phy.held = held;
    g_phy[3].u_phy.held = held;
  endfunction

  function automatic bit ports_sending();
    return g_phy[0].u_phy.busy || g_phy[1].u_phy.busy || g_phy[2].u_phy.busy || g_phy[3].u_phy.busy;
  endfunction

  // The ports are held idle while the classify registers are written after
  // a clk_core reset, so that no received frame sees only some of them.
  // Frames already received get 20 us to be classified first.
  task automatic configure_after_core_reset(bit table_loaded);
    config_pending = 1;
    hold_ports(1);
    while (ports_sending()) #(100_000);
    #(20_000_000);
    write_configuration(table_loaded);
    hold_ports(0);
  endtask

  function automatic void arm_restart(int port);
    case (port)
      0: g_phy[0].u_phy.restart_armed = 1;
      1: g_phy[1].u_phy.restart_armed = 1;
      2: g_phy[2].u_phy.restart_armed = 1;
      default: g_phy[3].u_phy.restart_armed = 1;
    endcase
  endfunction

  function automatic int restart_misses();
    return g_phy[0].u_phy.restart_misses + g_phy[1].u_phy.restart_misses + g_phy[2].u_phy.restart_misses +
           g_phy[3].u_phy.restart_misses;
  endfunction

  function automatic int resets_mid_frame();
    return g_phy[0].u_phy.resets_mid_frame + g_phy[1].u_phy.resets_mid_frame +
           g_phy[2].u_phy.resets_mid_frame + g_phy[3].u_phy.resets_mid_frame;
  endfunction

  function automatic int restarts();
    return g_phy[0].u_phy.restarts + g_phy[1].u_phy.restarts + g_phy[2].u_phy.restarts + g_phy[3].u_phy.restarts;
  endfunction

  // SDRAM contents go when the controller's clk_sdram reset is seen
  int sdram_resets_seen;

  initial forever begin
    #(50_000);
    if (tb_probe_pkg::sdram_resets != sdram_resets_seen) begin
      sdram_resets_seen = tb_probe_pkg::sdram_resets;
      if (started) begin
        u_sdram_a.contents_lost();
        u_sdram_b.contents_lost();
      end
    end
  end

  // =========================================================================
  // Events
  // =========================================================================

  task automatic play(scenario_event item);
    case (item.kind)
      "tenant": begin
        held_tenant  tenant;
        hdr_tenant_t header;
        tenant = new;
        tenant.frame        = hex_to_bytes(item.field[1]);
        tenant.return_port  = item.field[2].atoi();
        tenant.return_frame = hex_to_bytes(item.field[3]);
        tenants.push_back(tenant);
        header = '0;
        header.kind = MSG_TENANT;
        header.vni  = 24'(item.field[0].atoi());
        host_send(message(header, tenant.frame));
      end
      // the scenario's SEQ field gives way to the host's own counter
      "update": begin
        hdr_update_t  header;
        logic [159:0] key;
        logic [127:0] value;
        logic [31:0]  meta;
        key   = hex160(item.field[2]);
        value = 128'(hex160(item.field[3]));
        meta  = 32'(hex160(item.field[4]));
        header = '0;
        header.kind = MSG_UPDATE;
        header.op   = op_t'(item.field[0].atoi());
        header.seq  = 16'(next_seq);
        mirror_update(item.field[0].atoi(), key, value, meta);
        table_update(item.field[0].atoi(), key, value, meta);
        send_table(new_table_message(header, entry_block(key, value, meta), 1'b1));
      end
      "direct": begin
        hdr_direct_t header;
        header = '0;
        header.kind = MSG_DIRECT;
        header.port = 2'(item.field[0].atoi());
        host_send(message(header, hex_to_bytes(item.field[1])));
      end
      "reg_write": reg_write(item.field[0].atohex(), 32'(item.field[1].atohex()));
      "port_in": begin
        int     port;
        bytes_t frame;
        string  flags;
        port  = item.field[0].atoi();
        frame = hex_to_bytes(item.field[1]);
        flags = item.field[2] == "-" ? "" : item.field[2];
        case (port)
          0: g_phy[0].u_phy.send(frame, flags);
          1: g_phy[1].u_phy.send(frame, flags);
          2: g_phy[2].u_phy.send(frame, flags);
          default: g_phy[3].u_phy.send(frame, flags);
        endcase
      end
      "link_drop": fork u_host.drop(longint'(item.field[0].atoi()) * 1000); join_none
      "crc_error": u_host.corrupt(item.field[0].atoi() != 0, item.field[1].atoi(), item.field[2].atoi());
      "reset": begin
        if (!reset_bit.exists(item.field[0])) stop_run($sformatf("no reset bit for %s", item.field[0]));
        if (item.field[0] == "core")  core_reset_requested = 1;
        if (item.field[0] == "sdram") sdram_reset_requested = 1;
        if (item.field[0].substr(0, 2) == "rxc") arm_restart(item.field[0].substr(3, 3).atoi());
        reg_write(reset_request_address, 32'(1) << reset_bit[item.field[0]]);
      end
      default: ;
    endcase
  endtask

  function automatic bit quiet();
    bit phys_idle;
    phys_idle = g_phy[0].u_phy.idle() && g_phy[1].u_phy.idle() && g_phy[2].u_phy.idle() &&
                g_phy[3].u_phy.idle();
    return phys_idle && u_host.queued() == 0 && outgoing.size() == 0 && unacked.size() == 0 &&
           host_pending == 0 && !reload_running;
  endfunction

  // =========================================================================
  // Run
  // =========================================================================


  initial begin
    logic [31:0] status;
    bit          ok;
    longint      last_serial;
    longint      quiet_since;
    longint      deadline;
    longint      drain_start;

    if (!$value$plusargs("cmd=%s", command_path)) $fatal(1, "tb_top: +cmd=FILE missing");
    if (!$value$plusargs("record=%s", record_path)) $fatal(1, "tb_top: +record=FILE missing");
    if (!$value$plusargs("timeout_us=%d", timeout_ps)) timeout_ps = 5_000;
    timeout_ps *= 1_000_000;
    hold_bound_ns = 200_000;
    host_reply_ns = 20_000;
    host_punt_ns  = 20_000;
    host_query_ns = 5_000;
    table_loaded_bits = 3;
    table_seq_address = -1;
    read_commands(command_path);
    retry_ps = (host_retry_ns != 0 ? host_retry_ns : 50_000) * 1000;
    if (table_seq_address < 0) $fatal(1, "tb_top: no TABLE_SEQ address in %s", command_path);
    record_log::open(record_path);
    $display("tb_top: scenario %s, %0d events, %0d configuration writes, %0d SDRAM words",
             scenario_name, events.size(), config_address.size(), preload_word.size());
    if (routes_unloaded != 0)
      $display("tb_top: %0d routes not loaded, no prefix table image compiler", routes_unloaded);

    fork
      begin
        #(timeout_ps);
        stop_run($sformatf("TIMEOUT at %0t, record cut short", $time));
      end
    join_none

    // link, configuration, SDRAM initialization and preload
    wait (u_host.up);
    #(5_000_000);
    write_configuration(1'b0);
    deadline = $time + 100_000_000;
    do begin
      reg_read(16'h0002, status, ok);
      if (!ok) stop_run("no REG_DATA for the status register");
      if (status[2:1] != 2'b11) #(20_000_000);
      if ($time > deadline && deadline != 0) begin
        $display("tb_top: SDRAM not ready 100 us after configuration, status %04x", status[15:0]);
        deadline = 0;
      end
    end while (status[2:1] != 2'b11);
    foreach (preload_word[i]) begin
      if (preload_channel[i] == 0) u_sdram_a.poke(preload_word[i], preload_data[i]);
      else                         u_sdram_b.poke(preload_word[i], preload_data[i]);
    end
    reg_write(table_loaded_address, 32'(table_loaded_bits));
    reg_read(table_loaded_address, status, ok);
    if (!ok || status[1:0] != 2'(table_loaded_bits))
      $display("tb_top: table-loaded bits read back as %b", status[1:0]);

    epoch_ps = $time;
    record_log::add("epoch");
    tb_probe_pkg::start_recording();
    sdram_resets_seen = tb_probe_pkg::sdram_resets;
    started = 1;

    fork
      forever begin
        #(1_000_000);
        record_log::flush();
      end
    join_none

    // timed events
    foreach (events[i]) begin
      longint at;
      at = epoch_ps + events[i].time_ns * 1000;
      if (at > $time) #(at - $time);
      while (config_pending) #(100_000);
      if (events[i].kind == "end") break;
      play(events[i]);
    end

    // drain until quiet for 50 us
    drain_start = $time;
    deadline = $time + 2 * hold_bound_ns * 1000 + 200_000_000;
    last_serial = record_log::serial;
    quiet_since = $time;
    while ($time < deadline) begin
      #(1_000_000);
      if (record_log::serial != last_serial || !quiet()) begin
        last_serial = record_log::serial;
        quiet_since = $time;
      end else if ($time - quiet_since >= 50_000_000) begin
        break;
      end
    end
    if ($time >= deadline) begin
      string waiting, kind;
      waiting = "";
      if (unacked.size() != 0) begin
        kind = "UPDATE";
        if (unacked[0].data[0] == 8'h04) kind = "REPLY";
        waiting = $sformatf(", %0d table messages unacknowledged, oldest %s seq %0d, %0d resends",
                            unacked.size(), kind, unacked[0].seq, resends);
      end
      stop_run($sformatf("TIMEOUT, not quiet %0d us after the last event%s",
                         (deadline - drain_start) / 1_000_000, waiting));
    end

    record_log::close_with_end();
    $display("tb_top: %0d record lines, sdram_a %0d violations, sdram_b %0d, flash %0d",
             record_log::written, u_sdram_a.violations, u_sdram_b.violations, u_flash.violations);
    $display("tb_top: host link %0d ups, %0d downs, %0d CRC drops, %0d gaps", u_host.link_ups,
             u_host.link_downs, u_host.crc_dropped, u_host.gaps);
    $display("tb_top: %0d rgmii_rxc resets asserted with a frame on the line", resets_mid_frame());
    $display("tb_top: %0d frames started in the first cycle after an rgmii_rxc reset, %0d resets without one",
             restarts(), restart_misses());
    foreach (tb_probe_pkg::tx_first_cycle[at])
      $display("tb_top: %0d MACs took a frame word in the first cycle after the clk_tx125 reset, at %0t",
               tb_probe_pkg::tx_first_cycle[at], at);
    $display("tb_top: %0d frame words taken after a clk_tx125 reset asserted and before clk_core saw it",
             tb_probe_pkg::tx_taken_before_level);
    if (u_sdram_a.violations + u_sdram_b.violations + u_flash.violations != 0)
      $fatal(1, "tb_top: device model violations");
    if (tb_probe_pkg::tx_taken_in_reset != 0)
      $fatal(1, "tb_top: a MAC took %0d frame words while its clk_tx125 side was in reset",
             tb_probe_pkg::tx_taken_in_reset);
    if (restart_misses() != 0)
      $fatal(1, "tb_top: no frame in the first cycle after an rgmii_rxc reset");
    foreach (tb_probe_pkg::tx_first_cycle[at])
      if (tb_probe_pkg::tx_first_cycle[at] == 0)
        $fatal(1, "tb_top: no frame word taken in the first cycle after the clk_tx125 reset at %0t", at);
    $finish;
  end

endmodule
