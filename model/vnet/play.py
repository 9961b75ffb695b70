# ---------------------------------------------------------------------------
# play.py : reference run of a scenario with simple timing
# ---------------------------------------------------------------------------
"""python3 -m vnet.play SCENARIO RECORD

Plays a scenario through the engine rules with a simple timing model and
the host behaviour of doc/verification.rst, and writes the record that a
correct engine could produce. The record is an example for the testbench
and a self-check of the checker. It is not a model of the RTL's timing.
Not played: CRC errors on cells (the next messages of the class are lost
whole instead), clk_sdram and clk_tx125 resets (only the reset lines are
written), MAC overflow and every stall of the host or the ports.
"""
import argparse
import collections
import heapq
import itertools
import sys

from . import frames, hashing, pkg, record, registers, scenario, tables
from .prefix import PrefixTable

NS = 1000
US = 1000 * NS
CYCLE = 11_111                    # clk_core period in ps
LINK_LATENCY = 1 * US
SDRAM_READ = 460 * NS             # one bucket read at 70% efficiency
SDRAM_LATENCY = 300 * NS
CACHE_LATENCY = 100 * NS
EPOCH = 10 * US
RETRY = 50 * US                   # H8 resend time when the scenario gives none
LINK_UP_SETTLE = 2 * US           # punt path idle after link-up
PORT_QUIET = 20 * US              # idle ports before the configuration is written again
CONFIG_SETTLE = 2 * US            # after the last configuration write arrives
INTER_FRAME = 20 * 8 * NS         # preamble, SFD and inter-frame gap
TABLE_SEQ_TAG = 0x7AB5            # tag of the host's TABLE_SEQ read-back
SETTLE_LIMIT = 10_000 * US        # a run still busy this long after its last event has locked up


class Play:

    def __init__(self, plan):
        self.plan = plan
        self.writer = record.Writer()
        self.queue = []
        self.counter = itertools.count()
        self.table = tables.Table()
        self.table.load(plan.slots, plan.overflows)
        self.mirror = tables.Table()
        self.mirror.load(plan.slots, plan.overflows)
        self.host_table = {key: (value, meta & ~0xFF) for key, value, meta in plan.slots.values()
                           if pkg.meta_valid(meta)}
        self.host_table.update({key: (value, meta) for key, (value, meta, _) in plan.host.items()})
        self.host_slots = {key: slot for key, (_, _, slot) in plan.host.items()}
        self.prefixes = PrefixTable(plan.routes)
        self.lines = [{}, {}]                     # cache: line -> bucket
        self.lost = [not plan.table_loaded >> channel & 1 for channel in (0, 1)]
        self.channel_free = [0, 0]
        self.channel_last = [0, 0]
        self.ack_last = [0, 0]
        self.reads = [[], []]                     # completion times of outstanding reads
        self.entries = {}                         # key -> dict
        self.entry_sets = tables.EntrySets()
        self.generation = [0] * pkg.ENTRIES
        self.reserved = {}                        # descriptor -> held frame
        self.desc_free = collections.deque(range(pkg.HOLD_DESC))
        self.copy_free = [0, 0]                   # hold stream of tunnel_out, tunnel_in
        self.core_epoch = 0
        self.tags = [0] * 5
        self.port_busy = [0] * 4
        self.line_free = [0] * 4                  # receive line of each port
        self.rx_resets = [[], [], [], []]
        self.link_up = True
        self.link_epoch = 0
        self.link_up_time = 0
        self.in_reset = False
        self.class_arrival = collections.Counter()   # last arrival at the core per class
        self.registers = registers.Registers(registers.configuration_writes(plan))
        self.punts = {}                           # (entry, gen) -> {returned, answered}

        # host: table messages numbered from one counter, kept until acknowledged
        self.next_seq = 0
        self.window = collections.OrderedDict()   # seq -> message, from the oldest unacknowledged on
        self.acked = set()                        # acknowledged numbers inside the window
        self.newest_acked = None
        self.last_sent = {}
        self.table_hold = False                   # from link-up to the TABLE_SEQ read-back
        self.retry = plan.host_retry_ns * NS if plan.host_retry_ns else RETRY

        # host: configuration written again after a clk_core reset (H11),
        # with the ports and the scenario held meanwhile
        self.reconfigure = False
        self.config_pending = False
        self.deferred = []

        # reg_block: TABLE_SEQ, the acknowledgements of taken messages and
        # the result RAM with its applied marks, kept across a clk_core reset
        self.table_seq = 0
        self.marks = {}                           # seq bits 11:0 -> {seq, result, ack}
        self.taken = collections.deque()          # table messages taken, in order
        self.acked_until = 0                      # latest ack time of messages left the queue
        self.pending_tenants = []
        self.lose = {key: lose for key, (_, lose) in plan.replies.items()}
        self.crc = collections.Counter()

    # =====================================================================
    # Scheduling and output
    # =====================================================================

    def at(self, time, action, *args):
        heapq.heappush(self.queue, (int(time), next(self.counter), action, args))

    def write(self, time, kind, *fields):
        self.lines_out.append((int(time), next(self.counter), kind, fields))

    def run(self):
        self.lines_out = []
        self.write(EPOCH - 5 * US, "link", "up")
        self.write(EPOCH, "epoch")
        for channel in (0, 1):
            if self.lost[channel]:
                self.write(EPOCH, "sdram", channel, "lost")
        for event in self.plan.events:
            self.at(EPOCH + event.time * NS, self.stimulus, event)
        last_event = max((event.time for event in self.plan.events), default=0)
        deadline = EPOCH + last_event * NS + SETTLE_LIMIT
        while self.queue:
            time, _, action, args = heapq.heappop(self.queue)
            if time > deadline:
                raise RuntimeError(f"still busy {SETTLE_LIMIT // US} us after the last event, "
                                   f"{len(self.window) - len(self.acked)} table messages unacknowledged "
                                   f"from seq {self.oldest_seq()}")
            action(time, *args)
        self.lines_out.sort(key=lambda item: (item[0], item[1]))
        last = 0
        for time, _, kind, fields in self.lines_out:
            self.writer.add(time, kind, *fields)
            last = time
        self.writer.add(last + 1000, "end")
        return self.writer.text()

    # =====================================================================
    # Host
    # =====================================================================

    def host_send(self, time, data):
        cls = pkg.class_of_message(data)
        if self.crc[("to_core", cls)] > 0:
            self.crc[("to_core", cls)] -= 1
            return
        # a class delivers its messages in the order sent
        arrival = max(time + LINK_LATENCY + len(data) * 840, self.class_arrival[cls] + CYCLE)
        self.class_arrival[cls] = arrival
        self.at(arrival, self.core_receive, data, self.link_epoch)

    def table_send(self, time, kind, payload, **fields):
        """Numbers a table message and keeps it until its acknowledgement."""
        seq = self.next_seq
        self.next_seq = (seq + 1) % pkg.SEQ_MODULUS
        self.window[seq] = pkg.message(kind, payload, seq=seq, **fields)
        if self.link_up and not self.table_hold:
            self.transmit(time, seq)

    def transmit(self, time, seq):
        self.last_sent[seq] = time
        self.host_send(time, self.window[seq])
        self.at(time + self.retry, self.retry_check, self.link_epoch)

    def retry_check(self, time, epoch):
        if epoch != self.link_epoch or self.table_hold or not self.window:
            return
        oldest = next(iter(self.window))
        if time - self.last_sent[oldest] >= self.retry:
            self.resend(time)

    def resend(self, time):
        """Go-back-N: every unacknowledged message from the oldest on, in
        order and with its original number."""
        for seq in list(self.window):
            if seq not in self.acked:
                self.transmit(time, seq)

    def stimulus(self, time, event):
        if self.config_pending:
            self.deferred.append(event)
            return
        kind, fields = event.kind, event.fields
        if kind == "tenant":
            self.pending_tenants.append((fields["frame"], fields["return_port"], fields["return_frame"]))
            if self.link_up:
                self.host_send(time, pkg.message(pkg.MSG_TENANT, fields["frame"], vni=fields["vni"]))
        elif kind == "update":
            op = pkg.OP_BY_NAME[fields["op"]]
            channel, bucket = hashing.locate(fields["key"])
            image = self.mirror.images(channel, bucket)[0]
            self.mirror.set_images(channel, bucket, [tables.apply_update(image, op, fields["key"], fields["value"],
                                                                        fields["meta"])[1]])
            if op == pkg.OP_INSERT:
                self.host_table[fields["key"]] = (fields["value"], fields["meta"])
            elif op == pkg.OP_DELETE:
                self.host_table.pop(fields["key"], None)
            # the scenario's SEQ labels the update, and the host numbers it
            self.table_send(time, pkg.MSG_UPDATE, pkg.entry_block(fields["key"], fields["value"], fields["meta"]),
                            op=op)
        elif kind == "direct":
            if self.link_up:
                self.host_send(time, pkg.message(pkg.MSG_DIRECT, fields["frame"], port=fields["port"]))
        elif kind == "port_in":
            port = fields["port"]
            start = max(time, self.line_free[port])
            done = start + len(fields["frame"]) * 8 * NS
            self.line_free[port] = done + INTER_FRAME
            self.write(start, "port_in", port, fields["frame"], fields["flags"])
            if not fields["flags"] and not self.in_reset:
                self.at(done, self.port_frame, port, fields["frame"], start)
        elif kind == "link_drop":
            self.link_down(time + 1 * US, time + fields["duration"] * NS + 50 * US)
        elif kind == "crc_error":
            cls = scenario.CLASSES.index(fields["cls"])
            self.crc[(fields["direction"], cls)] += fields["count"]
        elif kind == "reset":
            self.reset(time, fields["domain"], fields["duration"] * NS)

    def host_receive(self, time, data, epoch):
        if epoch != self.link_epoch:
            return
        kind, header, payload = pkg.parse_message(data)
        cls = pkg.class_of_message(data)
        if self.crc[("to_host", cls)] > 0:
            self.crc[("to_host", cls)] -= 1
            return
        self.write(time, "host_recv", cls, data)
        if kind in (pkg.MSG_REQUEST, pkg.MSG_PUNT):
            key = pkg.parse_entry_block(payload)[0]
            if self.lose.get(key, 0) > 0:
                self.lose[key] -= 1
                self.punts[(header["entry"], header["gen"])] = {"returned": False}
                return
            delay = self.plan.replies.get(key, (self.plan.host_reply_ns, 0))[0] * NS
            if kind == pkg.MSG_PUNT:
                self.punts[(header["entry"], header["gen"])] = {"returned": False}
                if header["ingress"] == pkg.INGRESS_HOST:
                    frame = payload[48:]
                    self.at(time + self.plan.host_punt_ns * NS, self.host_return, frame, header, self.link_epoch)
            self.at(time + delay, self.host_reply, key, header, self.link_epoch)
        elif kind == pkg.MSG_PUNT_QUERY:
            key = pkg.parse_entry_block(payload)[0]
            self.at(time + self.plan.host_query_ns * NS, self.host_answer, header, key, self.link_epoch)
        elif kind == pkg.MSG_UPDATE_ACK:
            # an acknowledgement confirms its own message only
            if header["seq"] in self.window and header["seq"] not in self.acked:
                self.acked.add(header["seq"])
                if self.newest_acked is None or \
                        (header["seq"] - self.newest_acked) % pkg.SEQ_MODULUS < pkg.SEQ_WINDOW:
                    self.newest_acked = header["seq"]
            while self.window and next(iter(self.window)) in self.acked:
                seq, _ = self.window.popitem(last=False)
                self.acked.discard(seq)
                self.last_sent.pop(seq, None)
        elif kind == pkg.MSG_REG_DATA and header["tag"] == TABLE_SEQ_TAG and self.table_hold:
            if header["data"] & 0xFFFF != self.restart_seq():
                raise RuntimeError(f"TABLE_SEQ read back as {header['data']:#x}")
            self.table_hold = False
            self.resend(time)

    def host_return(self, time, frame, header, epoch):
        if epoch != self.link_epoch:
            return
        port, data = 0, b""
        for index, (sent, return_port, return_frame) in enumerate(self.pending_tenants):
            if sent == frame:
                port, data = return_port or 0, return_frame
                del self.pending_tenants[index]
                break
        self.punts[(header["entry"], header["gen"])]["returned"] = True
        self.host_send(time, pkg.message(pkg.MSG_DIRECT, data, port=port, returned=1, entry=header["entry"],
                                         gen=header["gen"]))

    def host_entry(self, key, image):
        """Entry of the host table after every update sent so far. A key in
        its SDRAM bucket is answered from the mirror, so that the entry block
        and a bucket image never disagree."""
        slot = tables.find(image, key)
        if slot is not None:
            return slot, image[slot][1], image[slot][2] & ~0xFF
        if key in self.host_table:
            return None, *self.host_table[key]
        return None, None, None

    def host_reply(self, time, key, header, epoch):
        if epoch != self.link_epoch:
            return
        channel, bucket = hashing.locate(key)
        image = self.mirror.images(channel, bucket)[0]
        slot, value, meta = self.host_entry(key, image)
        flags = {"absent": 0, "write_slot": 0, "fill_line": 0, "slot": 0}
        payload = pkg.entry_block(key)
        if value is None:
            flags["absent"] = 1
        else:
            payload = pkg.entry_block(key, value, meta)
        if header["overload"]:
            flags["fill_line"] = 1
            payload += pkg.bucket_image(image)
        elif value is not None and self.host_slots.get(key) is not None:
            # name the key's own slot when an update placed it, so that no
            # bucket holds the key twice
            target = self.host_slots[key] if slot is None else slot
            flags["write_slot"], flags["slot"] = 1, target
            self.mirror.set_images(channel, bucket, [tables.write_slot(image, target, key, value,
                                                                       tables.insert_meta(meta))])
        self.table_send(time, pkg.MSG_REPLY, payload, entry=header["entry"], gen=header["gen"],
                        flags=pkg.pack(pkg.REPLY_FLAGS_T, **flags))

    def host_answer(self, time, header, key, epoch):
        if epoch != self.link_epoch:
            return
        returned = self.punts.get((header["entry"], header["gen"]), {}).get("returned", False)
        self.host_send(time, pkg.message(pkg.MSG_PUNT_ANSWER, pkg.entry_block(key), entry=header["entry"],
                                         gen=header["gen"], returned=int(returned)))

    def oldest_seq(self):
        return next(iter(self.window)) if self.window else self.next_seq

    def restart_seq(self):
        """One past the newest acknowledged number when that is above the
        oldest unacknowledged one, else the oldest unacknowledged."""
        oldest = self.oldest_seq()
        if self.newest_acked is not None and 0 < (self.newest_acked - oldest) % pkg.SEQ_MODULUS < pkg.SEQ_WINDOW:
            return (self.newest_acked + 1) % pkg.SEQ_MODULUS
        return oldest

    def host_configure(self, time, epoch):
        """H11 after a clk_core reset. The ports start no new frame and the
        scenario waits, the frames already received get PORT_QUIET to be
        classified, and then the configuration is written, so that no frame
        is classified with only some of the registers written."""
        if epoch != self.link_epoch:
            return
        self.config_pending = True
        self.at(max([time] + self.line_free) + PORT_QUIET, self.write_configuration, epoch)

    def write_configuration(self, time, epoch):
        if epoch != self.link_epoch:
            return
        writes = registers.configuration_writes(self.plan) + [(registers.TABLE_LOADED, 3)]
        for address, data in writes:
            self.host_send(time, pkg.message(pkg.MSG_REG_WRITE, addr=address, data=data))
        written = self.class_arrival[pkg.class_of_message(pkg.message(pkg.MSG_REG_WRITE))]
        self.at(max(time, written) + CONFIG_SETTLE, self.configured, epoch)

    def configured(self, time, epoch):
        if epoch != self.link_epoch:
            return
        self.reconfigure = False
        self.release_ports(time)
        self.host_link_up(time, epoch)

    def release_ports(self, time):
        self.config_pending = False
        deferred, self.deferred = self.deferred, []
        for event in deferred:
            self.stimulus(time, event)

    def host_link_up(self, time, epoch):
        """H8 after link-up: TABLE_SEQ is written and read back before the
        table messages are sent again."""
        if epoch != self.link_epoch:
            return
        self.host_send(time, pkg.message(pkg.MSG_REG_WRITE, addr=pkg.REG_TABLE_SEQ, data=self.restart_seq()))
        self.host_send(time, pkg.message(pkg.MSG_REG_READ, addr=pkg.REG_TABLE_SEQ, tag=TABLE_SEQ_TAG))

    # =====================================================================
    # Link and resets
    # =====================================================================

    def link_down(self, down, up):
        if not self.link_up:
            return
        self.at(down, self.set_link, False)
        self.at(up, self.set_link, True)

    def set_link(self, time, up):
        if up == self.link_up:
            return
        self.link_up = up
        self.link_epoch += 1
        self.write(time, "link", "up" if up else "down")
        if up:
            # no table message leaves before TABLE_SEQ has been written and read back
            self.table_hold = True
            self.link_up_time = time
            self.at(time + 1 * US, self.host_configure if self.reconfigure else self.host_link_up, self.link_epoch)
            self.at(time + LINK_UP_SETTLE, self.link_up_free, self.link_epoch)
        else:
            self.table_hold = False
            # reconfigure stays set, so the next link-up writes the configuration
            if self.config_pending:
                self.release_ports(time)

    def link_up_free(self, time, epoch):
        """Expired outbound entries whose punt was sent before link-up are
        settled by the host, so they are freed."""
        if epoch != self.link_epoch:
            return
        for entry in list(self.entries.values()):
            if entry["expired"] and entry.get("punt_ingress") == 0 and entry.get("sent") is not None \
                    and entry["sent"] < self.link_up_time:
                self.free(time, entry)

    def reset(self, time, domain, duration):
        self.write(time, "reset", domain, "assert")
        self.write(time + duration, "reset", domain, "release")
        if domain == "core":
            self.in_reset = True
            self.reconfigure = True
            self.at(time, self.core_reset)
            self.at(time + duration, self.core_release)
            self.link_down(time + CYCLE, time + duration + 50 * US)
        elif domain.startswith("rxc"):
            self.rx_resets[int(domain[3:])].append((time, time + duration))
        elif domain in ("link_rx", "link_tx"):
            self.link_down(time + 1 * US, time + duration + 50 * US)

    def core_reset(self, time):
        self.registers.reset()
        # generations live in block RAM that the reset does not clear
        self.entries.clear()
        self.entry_sets = tables.EntrySets()
        self.reserved = {}
        self.desc_free = collections.deque(range(pkg.HOLD_DESC))
        self.copy_free = [0, 0]
        self.lines = [{}, {}]
        self.reads = [[], []]
        self.tags = [0] * 5
        self.table_seq = 0
        self.taken.clear()
        # a mark is written when its acknowledgement is taken, so one whose
        # acknowledgement has not left is lost with the message
        for index, mark in list(self.marks.items()):
            if mark["ack"] is None or mark["ack"] + 100 * NS > time:
                del self.marks[index]
        self.core_epoch += 1

    def core_release(self, time):
        self.in_reset = False

    # =====================================================================
    # Core inputs
    # =====================================================================

    def core_receive(self, time, data, epoch):
        if epoch != self.link_epoch or self.in_reset:
            return
        kind, header, payload = pkg.parse_message(data)
        self.write(time, "msg_in", pkg.class_of_message(data), data)
        if kind == pkg.MSG_TENANT:
            self.tunnel(time, 0, payload, header["vni"], payload, None)
        elif kind == pkg.MSG_DIRECT:
            self.direct(time, header, payload)
        elif kind in (pkg.MSG_UPDATE, pkg.MSG_REPLY):
            self.table_message(time, kind, header, payload)
        elif kind == pkg.MSG_REG_WRITE:
            if header["addr"] == pkg.REG_TABLE_SEQ:
                self.table_seq = header["data"] & 0xFFFF
            else:
                self.registers.write(header["addr"], header["data"])
        elif kind == pkg.MSG_REG_READ:
            value = self.table_seq if header["addr"] == pkg.REG_TABLE_SEQ else 0
            self.to_host(time, pkg.message(pkg.MSG_REG_DATA, addr=header["addr"], data=value, tag=header["tag"]))
        elif kind == pkg.MSG_PUNT_ANSWER:
            entry = self.entry_by_index(header["entry"], header["gen"])
            if entry is not None and entry["expired"] and entry["key"] == pkg.parse_entry_block(payload)[0]:
                self.free(time + CYCLE, entry)

    def mark_of(self, seq):
        mark = self.marks.get(seq % pkg.ACK_RESULTS_KEPT)
        if mark is None or (mark["seq"] ^ seq) & pkg.ACK_RESULTS_KEPT:
            return None
        return mark

    def table_message(self, time, kind, header, payload):
        """reg_block: a gap is discarded, a next or earlier number is applied
        unless its mark is set, and a marked one is a repeat, acknowledged
        again with its first result."""
        seq = header["seq"]
        sort = pkg.table_message_kind(seq, self.table_seq)
        if sort == "gap":
            return
        if sort == "next":
            self.table_seq = (self.table_seq + 1) % pkg.SEQ_MODULUS
        repeat = self.mark_of(seq) is not None
        item = {"seq": seq, "repeat": repeat, "time": time, "ack": None}
        self.taken.append(item)
        if repeat:
            self.acknowledge_repeats()
            return
        self.marks[seq % pkg.ACK_RESULTS_KEPT] = {"seq": seq, "result": None, "ack": None}
        key, value, meta = pkg.parse_entry_block(payload)
        request = {"key": key, "value": value, "meta": meta, "seq": seq, "taken": item}
        if kind == pkg.MSG_UPDATE:
            request["op"] = header["op"]
        else:
            request.update(op=pkg.OP_REFILL, entry=header["entry"], gen=header["gen"],
                           flags=pkg.unpack(pkg.REPLY_FLAGS_T, header["flags"]), image=payload[48:])
        self.channel_request(time, request)

    def acknowledge(self, time, channel, request, result, write):
        """UPDATE_ACK in channel order, after the SDRAM write of a message
        that writes."""
        ack_time = time + (SDRAM_READ if write else 0) + CYCLE
        ack_time = max(ack_time, self.ack_last[channel] + CYCLE)
        self.ack_last[channel] = ack_time
        request["taken"]["ack"] = ack_time
        mark = self.mark_of(request["seq"])
        if mark is not None and mark["seq"] == request["seq"]:
            mark.update(result=result, ack=ack_time)
        self.to_host(ack_time, pkg.message(pkg.MSG_UPDATE_ACK, seq=request["seq"], result=result))
        self.acknowledge_repeats()

    def acknowledge_repeats(self):
        """A repeat is acknowledged once every message taken before it has
        been acknowledged."""
        latest = self.acked_until
        for item in self.taken:
            if item["ack"] is None and item["repeat"]:
                seq = item["seq"]
                stored = self.mark_of(seq)
                result = stored["result"] if stored is not None and stored["result"] is not None else pkg.RES_DONE
                item["ack"] = max(latest, item["time"]) + CYCLE
                self.to_host(item["ack"], pkg.message(pkg.MSG_UPDATE_ACK, seq=seq, result=result))
            if item["ack"] is None:
                break
            latest = max(latest, item["ack"])
        while self.taken and self.taken[0]["ack"] is not None:
            self.acked_until = max(self.acked_until, self.taken.popleft()["ack"])

    def port_frame(self, time, port, data, start):
        if len(data) < pkg.MIN_FRAME_BYTES or len(data) > pkg.OUTER_MAX_BYTES or self.in_reset:
            return
        for begin, end in self.rx_resets[port]:
            if begin <= time and start <= end:
                return
        ingress = port + 1
        try:
            outer = frames.decapsulate(data, self.registers.port_mac(port), self.registers.underlay_ipv4,
                                       self.registers.underlay_ipv6, self.registers.vxlan_port)
        except frames.NotVxlan:
            self.to_host(time, pkg.message(pkg.MSG_EXCEPTION, data, ingress=ingress, reason=pkg.EXC_NOT_VXLAN))
            return
        except frames.Malformed as error:
            self.to_host(time, pkg.message(pkg.MSG_EXCEPTION, data, ingress=ingress, reason=pkg.EXC_MALFORMED,
                                           vni=getattr(error, "vni", 0)))
            return
        self.tunnel(time, ingress, data, outer.vni, outer.inner, outer)

    def tunnel(self, time, ingress, data, vni, inner, outer):
        if ingress == 0:
            if len(data) > pkg.INNER_MAX_BYTES:
                self.to_host(time, pkg.message(pkg.MSG_EXCEPTION, data, ingress=0, reason=pkg.EXC_TOO_LONG, vni=vni))
                return
            try:
                parsed = frames.parse_inner(data)
            except frames.Malformed:
                self.to_host(time, pkg.message(pkg.MSG_EXCEPTION, data, ingress=0, reason=pkg.EXC_MALFORMED, vni=vni))
                return
            source_value = 0
        else:
            parsed, source_value = outer.parsed, outer.source_value
        key = frames.key_of(vni, parsed, outbound=ingress == 0)
        tag = self.tags[ingress]
        self.tags[ingress] = (tag + 1) & 0xFF
        frame = {"ingress": ingress, "data": data, "vni": vni, "inner": inner, "parsed": parsed,
                 "source": source_value, "key": key, "tag": tag, "words": pkg.copy_words(len(data), ingress == 0)}
        self.channel_request(time + 200 * NS, {"op": pkg.OP_LOOKUP, "key": key, "frame": frame})

    def direct(self, time, header, payload):
        if payload:
            self.to_port(time, header["port"], payload)
        if header["returned"]:
            self.write(time + 2 * CYCLE, "token", header["entry"], header["gen"])
            entry = self.entry_by_index(header["entry"], header["gen"])
            if entry is not None and entry["token_needed"]:
                entry["token_done"] = True
                self.try_release(time + 2 * CYCLE, entry)

    # =====================================================================
    # Channels
    # =====================================================================

    def channel_request(self, time, request):
        channel, bucket = hashing.locate(request["key"])
        request["bucket"] = bucket
        line = self.lines[channel].get(bucket & 0xFF)
        cached = line == bucket or (isinstance(line, tuple) and line[0] == bucket)
        self.reads[channel] = [done for done in self.reads[channel] if done > time]
        start = max(time, self.channel_free[channel])
        self.channel_free[channel] = start + CYCLE
        result_time = start + CACHE_LATENCY
        request["overload"] = False
        # a lookup of a lost table completes as HOST without a read
        reads = not cached and not (request["op"] == pkg.OP_LOOKUP and self.lost[channel])
        if request["op"] == pkg.OP_LOOKUP and reads and len(self.reads[channel]) >= pkg.SDRAM_READ_QUEUE:
            request["overload"] = True
        elif reads and request["op"] != pkg.OP_REFILL:
            sdram_start = max(start, self.reads[channel][-1] if self.reads[channel] else 0)
            done = sdram_start + SDRAM_READ + SDRAM_LATENCY
            self.reads[channel].append(done)
            result_time = done
        if request["op"] == pkg.OP_REFILL and request["flags"]["fill_line"]:
            # the image is written when the channel takes the reply, absent or not
            self.lines[channel][bucket & 0xFF] = (bucket, pkg.parse_bucket_image(request["image"]))
        complete = max(result_time, self.channel_last[channel] + CYCLE)
        self.channel_last[channel] = complete
        self.at(complete, self.complete, channel, request, self.core_epoch)

    def completion(self, time, channel, cpl):
        # handed over and decided in one step, as no pipeline is modelled
        self.write(time, "cpl", channel, cpl)
        self.write(time, "decide", channel, record.as_decided(cpl))

    def complete(self, time, channel, request, epoch):
        if epoch != self.core_epoch:
            return
        key, bucket, op = request["key"], request["bucket"], request["op"]
        image = self.table.images(channel, bucket)[0]
        cpl = {"op": op, "key": key, "update_seq": request.get("seq", 0)}
        if op == pkg.OP_LOOKUP:
            frame = request["frame"]
            cpl.update(ingress=frame["ingress"], frame_tag=frame["tag"], frame_words=frame["words"])
            if request["overload"]:
                result, value, nexthop = pkg.RES_OVERLOAD, 0, 0
            elif self.lost[channel]:
                result, value, nexthop = pkg.RES_HOST, 0, 0
            else:
                line = self.lines[channel].get(bucket & 0xFF)
                if isinstance(line, tuple) and line[0] == bucket:
                    image = line[1]
                result, value, nexthop = tables.lookup(image, key)
                if self.lines[channel].get(bucket & 0xFF) != bucket and not (
                        isinstance(line, tuple) and line[0] == bucket):
                    self.lines[channel][bucket & 0xFF] = bucket
            cpl.update(result=result, value=value, nexthop=nexthop)
            self.completion(time, channel, cpl)
            self.decide(time, frame, result, value, nexthop)
        elif op == pkg.OP_REFILL:
            flags = request["flags"]
            cpl.update(result=pkg.RES_DONE, entry=request["entry"], gen=request["gen"],
                       reply=pkg.pack(pkg.REPLY_FLAGS_T, **flags))
            self.completion(time, channel, cpl)
            writes_slot = flags["write_slot"] and not flags["absent"] and not flags["fill_line"]
            if writes_slot:
                meta = tables.insert_meta(request["meta"])
                self.table.set_images(channel, bucket, [tables.write_slot(image, flags["slot"], key,
                                                                          request["value"], meta)])
                self.lines[channel][bucket & 0xFF] = bucket
            self.acknowledge(time, channel, request, pkg.RES_DONE, writes_slot)
            entry = self.reply_entry(key, request["entry"], request["gen"])
            if entry is not None:
                entry["resolved"] = True
                absent = flags["absent"] or pkg.meta_prefix(request["meta"])
                entry["target"] = None if absent else (request["value"], pkg.meta_nexthop(request["meta"]))
                self.try_release(time, entry)
        else:
            result, new_image = tables.apply_update(image, op, key, request["value"], request["meta"])
            self.table.set_images(channel, bucket, [new_image])
            if op in (pkg.OP_INSERT, pkg.OP_DELETE):
                self.lines[channel][bucket & 0xFF] = bucket
            cpl.update(result=result)
            self.completion(time, channel, cpl)
            entry = self.entries.get(key)
            # whatever the result, because the host's table holds the change (DR-33)
            if entry is not None:
                if op == pkg.OP_INSERT:
                    entry["target"] = None if pkg.meta_prefix(request["meta"]) else (
                        request["value"], pkg.meta_nexthop(request["meta"]))
                elif op == pkg.OP_DELETE:
                    entry["target"] = None
            self.acknowledge(time, channel, request, result, result == pkg.RES_DONE)

    # =====================================================================
    # Miss tracker
    # =====================================================================

    def hold_room(self, frame):
        """A descriptor and exactly the frame's words are free."""
        used = sum(held["words"] for held in self.reserved.values())
        return len(self.reserved) < pkg.HOLD_DESC and pkg.HOLD_WORDS - used >= frame["words"]

    def hold(self, time, frame, entry):
        desc = self.desc_free.popleft()
        self.reserved[desc] = frame
        frame["desc"] = desc
        frame["copied"] = frame["discarded"] = False

        # copy when the decision is known, behind the tunnel's earlier copies
        tunnel = 0 if frame["ingress"] == 0 else 1
        start = max(time, self.copy_free[tunnel])
        frame["copy_time"] = start + frame["words"] * CYCLE
        self.copy_free[tunnel] = frame["copy_time"]
        self.at(frame["copy_time"], self.copied, frame, self.core_epoch)
        entry["holds"].append(frame)
        return desc

    def copied(self, time, frame, epoch):
        if epoch != self.core_epoch:
            return
        frame["copied"] = True
        self.write(time, "copy", frame["desc"])
        if frame["discarded"]:
            self.unreserve(frame)

    def unreserve(self, frame):
        if self.reserved.get(frame["desc"]) is frame:
            del self.reserved[frame["desc"]]
            self.desc_free.append(frame["desc"])

    def decision(self, time, frame, action, reason=0, value=0, nexthop=0, entry=0, gen=0, desc=0):
        self.write(time, "dec", {"ingress": frame["ingress"], "frame_tag": frame["tag"], "action": action,
                                 "reason": reason, "key": frame["key"], "value": value, "nexthop": nexthop,
                                 "desc": desc, "entry": entry, "gen": gen})

    def decide(self, time, frame, result, value, nexthop):
        key = frame["key"]
        entry = self.entries.get(key)
        time += 2 * CYCLE
        if entry is not None:
            if entry["expired"]:
                self.decision(time, frame, pkg.ACT_DROP, pkg.DROP_EXPIRED)
            elif self.hold_room(frame):
                desc = self.hold(time, frame, entry)
                self.decision(time, frame, pkg.ACT_HOLD, entry=entry["index"], gen=entry["gen"], desc=desc)
                if entry["releasing"]:
                    self.release_next(time, entry)
            else:
                self.decision(time, frame, pkg.ACT_DROP, pkg.DROP_LIST_FULL)
        elif result == pkg.RES_HIT:
            self.decision(time, frame, pkg.ACT_FORWARD, value=value, nexthop=nexthop)
            self.forward(time, frame, value, nexthop)
        elif result == pkg.RES_PREFIX:
            self.decision(time, frame, pkg.ACT_PREFIX)
            self.route(time, frame)
        elif not self.link_up:
            self.decision(time, frame, pkg.ACT_DROP, pkg.DROP_LINK_DOWN)
        elif self.entry_sets.blocked(key):
            self.decision(time, frame, pkg.ACT_DROP, pkg.DROP_NO_ENTRY)
        else:
            index = self.entry_sets.allocate(key)
            self.generation[index] = (self.generation[index] + 1) & 0xFF
            gen = self.generation[index]
            entry = {"key": key, "index": index, "gen": gen, "holds": [], "resolved": False, "releasing": False,
                     "expired": False, "token_needed": False, "token_done": False, "target": None,
                     "punt": False, "allocated": time, "live": True}
            self.entries[key] = entry
            block = pkg.entry_block(key)
            if result == pkg.RES_HOST and self.hold_room(frame):
                desc = self.hold(time, frame, entry)
                self.decision(time, frame, pkg.ACT_HOLD, entry=index, gen=gen, desc=desc)
                self.at(time + self.registers.hold_bound_ns * NS, self.bound, entry)
                self.to_host(time, pkg.message(pkg.MSG_REQUEST, block, ingress=frame["ingress"], entry=index,
                                               gen=gen))
            else:
                overload = int(result == pkg.RES_OVERLOAD)
                self.decision(time, frame, pkg.ACT_PUNT, entry=index, gen=gen)
                entry["punt"] = True
                entry["punt_ingress"] = frame["ingress"]
                entry["token_needed"] = frame["ingress"] == 0
                self.to_host(time, pkg.message(pkg.MSG_PUNT, block + frame["data"], ingress=frame["ingress"],
                                               entry=index, gen=gen, overload=overload), punt=entry)

    def entry_by_index(self, index, gen):
        for entry in self.entries.values():
            if entry["index"] == index and entry["gen"] == gen:
                return entry
        return None

    def reply_entry(self, key, index, gen):
        """Live entry that a reply resolves: same key, index and generation,
        not yet resolved."""
        entry = self.entries.get(key)
        if entry is None or not entry["live"] or entry["resolved"]:
            return None
        if entry["key"] != key or entry["index"] != index or entry["gen"] != gen:
            return None
        return entry

    def try_release(self, time, entry):
        if entry["resolved"] and (not entry["token_needed"] or entry["token_done"]) and not entry["releasing"]:
            entry["releasing"] = True
            if entry["expired"]:
                self.free(time + CYCLE, entry)
                return
            self.release_next(time + CYCLE, entry)

    def release_next(self, time, entry):
        if entry.get("walking"):
            return
        entry["walking"] = True
        self.at(time, self.release_step, entry)

    def release_step(self, time, entry):
        if not entry["live"]:
            return
        if not entry["holds"]:
            entry["walking"] = False
            self.free(time + CYCLE, entry)
            return
        frame = entry["holds"][0]
        if not frame["copied"]:
            # release waits at a descriptor whose copy has not ended
            self.at(max(frame["copy_time"], time + CYCLE), self.release_step, entry)
            return
        entry["holds"].pop(0)
        self.unreserve(frame)
        if entry["target"] is None:
            target = self.prefixes.match(frame["vni"], frame["parsed"].ipv6, pkg.key_addr(frame["key"]))
            action = pkg.ACT_NOROUTE if target is None else pkg.ACT_FORWARD
        else:
            target, action = entry["target"], pkg.ACT_FORWARD
        value, nexthop = target if target else (0, 0)
        self.write(time, "rel", {"ingress": frame["ingress"], "frame_tag": frame["tag"], "action": action,
                                 "key": frame["key"], "value": value, "nexthop": nexthop, "desc": frame["desc"]})
        if action == pkg.ACT_NOROUTE:
            self.exception(time, frame, pkg.EXC_NO_ROUTE)
        else:
            self.forward(time, frame, value, nexthop)
        self.at(time + 8 * CYCLE, self.release_step, entry)

    def free(self, time, entry):
        if not entry["live"] or entry.get("freeing"):
            return
        entry["freeing"] = True
        self.at(time, self.do_free, entry)

    def do_free(self, time, entry):
        if not entry["live"] or self.entries.get(entry["key"]) is not entry:
            return
        if entry["holds"]:
            entry["freeing"] = False
            self.release_next(time, entry)
            return
        entry["live"] = False
        del self.entries[entry["key"]]
        self.entry_sets.free(entry["index"])
        self.write(time, "free", entry["index"], entry["gen"])

    def bound(self, time, entry):
        if not entry["live"] or entry["releasing"] or self.entries.get(entry["key"]) is not entry:
            return
        discarded = len(entry["holds"])
        for frame in entry["holds"]:
            # a frame not yet copied keeps its reservation until the copy ends
            frame["discarded"] = True
            if frame["copied"]:
                self.unreserve(frame)
        entry["holds"] = []
        self.write(time, "expire", entry["index"], entry["gen"], discarded)
        if not entry["punt"]:
            self.free(time + CYCLE, entry)
            return
        entry["expired"] = True
        self.query(time + CYCLE, entry)

    def query(self, time, entry):
        if not entry["live"] or self.entries.get(entry["key"]) is not entry:
            return
        self.to_host(time, pkg.message(pkg.MSG_PUNT_QUERY, pkg.entry_block(entry["key"]),
                                       ingress=entry["punt_ingress"], entry=entry["index"], gen=entry["gen"]))
        self.at(time + self.registers.hold_bound_ns * NS, self.query, entry)

    # =====================================================================
    # Outputs
    # =====================================================================

    def forward(self, time, frame, value, nexthop):
        if frame["ingress"] == 0:
            port, mac = self.plan.nexthops.get(nexthop, (0, 0))
            data = frames.encapsulate(frame["inner"], frame["vni"], value, mac, self.registers.port_mac(port),
                                      self.registers.underlay_ipv4, self.registers.underlay_ipv6,
                                      self.registers.vxlan_port, frame["parsed"].flow_hash())
            self.to_port(time, port, data)
        elif frame["source"] == value:
            self.to_host(time, pkg.message(pkg.MSG_INBOUND, frame["inner"], port=frame["ingress"] - 1,
                                           vni=frame["vni"]))
        else:
            self.exception(time, frame, pkg.EXC_SOURCE_CHECK)

    def route(self, time, frame):
        target = self.prefixes.match(frame["vni"], frame["parsed"].ipv6, pkg.key_addr(frame["key"]))
        if target is None:
            self.exception(time, frame, pkg.EXC_NO_ROUTE)
        else:
            self.forward(time, frame, *target)

    def exception(self, time, frame, reason):
        self.to_host(time, pkg.message(pkg.MSG_EXCEPTION, frame["data"], ingress=frame["ingress"], reason=reason,
                                       vni=frame["vni"]))

    def to_port(self, time, port, data):
        data = frames.pad(data)
        start = max(time + 300 * NS, self.port_busy[port])
        self.port_busy[port] = start + (len(data) + 24) * 8 * NS
        self.write(start, "port_out", port, data, None)

    def to_host(self, time, data, punt=None):
        self.at(time + 100 * NS, self.emit, data, punt, self.core_epoch)

    def emit(self, time, data, punt, epoch):
        """host_link takes the header. A punt is reported sent then, or when
        it is dropped because the link is down, and its entry ages from it."""
        if epoch != self.core_epoch:
            return
        if punt is not None and punt["live"]:
            punt["sent"] = time
            self.write(time, "sent", punt["index"], punt["gen"])
            self.at(time + self.registers.hold_bound_ns * NS, self.bound, punt)
        if not self.link_up:
            return
        self.write(time, "msg_out", pkg.class_of_message(data), data)
        self.at(time + LINK_LATENCY, self.host_receive, data, self.link_epoch)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="vnet.play")
    parser.add_argument("scenario")
    parser.add_argument("record")
    args = parser.parse_args(argv)
    plan = scenario.read(args.scenario)
    text = Play(plan).run()
    with open(args.record, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
