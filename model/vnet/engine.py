# ---------------------------------------------------------------------------
# engine.py : transaction model replayed against a run record
# ---------------------------------------------------------------------------
"""Replays a run record through the transaction model.

``Checker(scenario, record).run()`` returns a ``Report`` with the matched
count, the failures (each a text line) and counters. The model state is
changed only by record lines, in record order: inputs (``port_in``,
``msg_in``), completions (their channel effect at ``cpl``, their decision
and entry effect at ``decide``), and the timing-only events (``free``,
``expire``, ``token``, ``sent``, ``copy``, ``rel``, ``link``, ``sdram``, ``reset``).
Every output (``port_out``, ``msg_out``) must match a prediction.
"""
import collections
import dataclasses

from . import frames, hashing, pkg, record, registers, tables
from .prefix import PrefixTable

ABSENT = "absent"
PS_PER_NS = 1000
US = 1_000_000          # ps

# checking margins (ps)
SWEEP_LATE = 12 * US            # expiry comes 1 to 1.25 bounds after the age starts, plus this
SENT_PICKUP = 12 * US           # a punted entry's age starts at most this after its punt-sent report
CUT_LEAD = 160 * PS_PER_NS      # gap, preamble and SFD before a cut frame's SFD
BYTE_TIME = 8 * PS_PER_NS       # one byte at 1 Gb/s
RECENT_RELEASE = 20 * US        # released frames may still hold buffer space
RESET_WINDOW = 20 * US          # inputs this close to a reset may be lost
LINK_CAUSE_WINDOW = 1000 * US   # link loss must follow a cause within this
LINK_RETURN = 1000 * US         # link returns within this after its cause ends
LINK_UP_FREE = 100 * US         # expired outbound entries go within this of link-up
FILL_MEMORY = 1000 * US         # lookup fills kept for the fill_line eviction check


@dataclasses.dataclass
class Frame:
    ingress: int
    data: bytes               # inner frame outbound, received frame inbound
    key: int
    vni: int
    inner: bytes
    parsed: frames.Inner
    source_value: int
    arrival: int
    tag: int = None
    desc: int = None
    copied_at: int = None
    discarded: bool = False
    frame_words: int = None   # hold words reserved for the frame, from its completion

    @property
    def outbound(self):
        return self.ingress == pkg.INGRESS_HOST

    @property
    def words(self):
        if self.frame_words is not None:
            return self.frame_words
        return pkg.copy_words(len(self.data), self.outbound)

    @property
    def copied(self):
        return self.copied_at is not None

    @property
    def flow(self):
        return (self.key, self.ingress)


@dataclasses.dataclass
class Entry:
    key: int
    index: int
    gen: int
    allocated: int
    holds: list
    punt_ingress: int = None
    overload: bool = False
    resolved: bool = False
    token_needed: bool = False
    token_done: bool = False
    releasing: bool = False
    expired: bool = False
    answered: bool = False
    target: object = None
    late_reported: bool = False
    timed_out: bool = False
    ingress: int = 0
    sent_at: int = None       # punt-sent report

    @property
    def age_start(self):
        return self.allocated if self.punt_ingress is None else self.sent_at


@dataclasses.dataclass
class Mark:
    """Entry of reg_block's result RAM: the number, its first result and
    whether the mark is known to be set ('taken' until the acknowledgement
    is seen, 'acked' after it, 'unsure' when a clk_core reset came between
    the completion and the acknowledgement)."""
    seq: int
    result: object = None
    state: str = "taken"


@dataclasses.dataclass
class TableMessage:
    """An UPDATE or REPLY taken by reg_block, applied or a repeat."""
    seq: int
    kind: int
    channel: int
    op: int
    key: int
    value: int
    meta: int
    bucket: int
    header: dict
    image: bytes
    time: int
    repeat: bool = False
    unsure: bool = False      # applied again or a repeat, decided by what follows
    expect: object = None     # its UPDATE_ACK prediction

    def settled(self):
        """Acknowledged, or its acknowledgement may be lost."""
        return self.expect is not None and (self.expect.seen or self.expect.optional)


@dataclasses.dataclass
class Expect:
    dest: tuple
    flow: object
    options: list
    mask: bytes
    optional: bool
    time: int
    text: str
    on_match: object = None
    seen: bool = False

    def add_option(self, data):
        if data not in self.options:
            self.options.append(data)

    def matches(self, data):
        for option in self.options:
            if len(option) != len(data):
                continue
            if self.mask is None:
                if option == data:
                    return True
            elif all((a ^ b) & m == 0 for a, b, m in zip(option, data, self.mask)):
                return True
        return False


@dataclasses.dataclass
class Report:
    passed: int = 0
    failures: list = dataclasses.field(default_factory=list)
    counters: collections.Counter = dataclasses.field(default_factory=collections.Counter)

    def fail(self, text):
        self.failures.append(text)


def _header_mask(layout, *fields, payload_bytes=0):
    mask = (1 << 128) - 1
    shift = pkg.width(layout)
    for name, bits in layout:
        shift -= bits
        if name in fields:
            mask &= ~(((1 << bits) - 1) << shift)
    return mask.to_bytes(16, "big") + b"\xff" * payload_bytes


class Checker:

    def __init__(self, scenario, record):
        self.scenario = scenario
        self.record = record
        self.report = Report()
        self.table = tables.Table()
        self.table.load(scenario.slots, scenario.overflows)
        self.caches = [tables.Cache(), tables.Cache()]
        self.prefixes = PrefixTable(scenario.routes)
        self.completions = [[], []]          # completion times per channel
        self.handed = [collections.deque(), collections.deque()]    # handed over, not yet decided at S3
        self.fills = [collections.deque(), collections.deque()]     # (time, bucket) of lookup fills
        self.pending = collections.defaultdict(collections.deque)   # flow -> frames
        self.table_seq = 0                   # TABLE_SEQ of reg_block
        self.taken = []                      # table messages taken, until their acknowledgement
        self.in_channel = [collections.deque(), collections.deque()]   # applied, not yet completed
        self.marks = {}                      # seq bits 11:0 -> Mark, kept across a clk_core reset
        self.entries = {}                    # key -> Entry
        self.last_gen = {}                   # kept across a clk_core reset, as the generations are
        self.queues = collections.defaultdict(dict)   # dest -> flow -> deque
        self.queries = {}                    # (entry, gen) -> Expect
        self.unacked = {}                    # (channel, seq) -> (bucket, images before)
        self.link_up = False
        self.link_down_since = 0
        self.link_downs = []
        self.link_up_since = 0
        self.lost = [False, False]
        self.sdram_reset_at = None
        self.status_since_loss = True        # a STATUS left since the last clk_sdram reset
        self.resets = collections.defaultdict(list)   # domain -> [assert, release]
        self.in_reset = set()
        self.reset_registers_until = None    # classify registers at reset values until this time
        self.epoch = None
        self.returned_direct = set()
        self.recent_releases = collections.deque()   # (time, words) of frames leaving the hold buffer
        self.descriptors = {}                # descriptor -> frame, reserved from HOLD to release
        self.lost_frames = []
        self.host_outs = collections.defaultdict(list)
        self.decisions = self._index_decisions()
        self.copy_times = self._index_copies()
        self.reset_asserts = self._index_resets()
        self.now = 0

    # =====================================================================
    # Helpers
    # =====================================================================

    def fail(self, line, text):
        self.report.fail(f"{line}: {text}")

    def _index_decisions(self):
        index = collections.defaultdict(collections.deque)
        for position, line in enumerate(self.record.lines):
            if line.kind == "dec":
                decision = line.fields["decision"]
                index[(decision["ingress"], decision["frame_tag"], decision["key"])].append(position)
        return index

    def _index_copies(self):
        index = collections.defaultdict(collections.deque)
        for line in self.record.lines:
            if line.kind == "copy":
                index[line.fields["desc"]].append(line.time)
        return index

    def _index_resets(self):
        # a reset that cuts a port frame is recorded after the frame's SFD
        index = collections.defaultdict(list)
        for line in self.record.lines:
            if line.kind == "reset" and line.fields["state"] == "assert":
                index[line.fields["domain"]].append(line.time)
        return index

    def expect(self, dest, flow, data, text, mask=None, alternatives=(), on_match=None, optional=False):
        if dest[0] == "port":
            data = frames.pad(data)
            alternatives = [frames.pad(item) for item in alternatives]
        else:
            optional = optional or not self.link_up
        item = Expect(dest, flow, [data] + list(alternatives), mask, optional, self.now, text, on_match)
        self.queues[dest].setdefault(flow, collections.deque()).append(item)
        return item

    def expect_host(self, kind, payload, flow, text, mask_fields=(), alternatives=(), on_match=None, **fields):
        data = pkg.message(kind, payload, **fields)
        mask = None
        if mask_fields:
            mask = _header_mask(pkg.HEADER_OF[kind], *mask_fields, payload_bytes=len(payload))
        options = [pkg.message(kind, payload, **dict(fields, **alt)) for alt in alternatives]
        return self.expect(("host", pkg.class_of_message(data)), flow, data, text, mask, options, on_match)

    def observe(self, dest, data, line, what):
        best = None
        for flow, queue in self.queues[dest].items():
            found = None
            for position, item in enumerate(queue):
                # a required match further on wins over an optional one, since
                # the skipped optional items can no longer leave in order
                if item.matches(data) and (found is None or not item.optional):
                    found = (flow, position, item)
                if not item.optional:
                    break
            if found is not None and (best is None or found[2].time < best[2].time):
                best = found
        if best is None:
            for flow, queue in self.queues[dest].items():
                for position, item in enumerate(queue):
                    if item.matches(data):
                        self.fail(line, f"{what} left out of order in its flow: {item.text}")
                        del queue[position]
                        if not queue:
                            del self.queues[dest][flow]
                        return None
            nearest = self._nearest(dest, data)
            if nearest is not None:
                flow, position, item, offset = nearest
                self.fail(line, f"{what} differs from {item.text} first at byte {offset}: "
                                f"{data[offset:offset + 8].hex()} for {item.options[0][offset:offset + 8].hex()}")
                queue = self.queues[dest][flow]
                del queue[position]
                if not queue:
                    del self.queues[dest][flow]
                return None
            self.fail(line, f"unexpected {what} {self._describe(dest, data)}")
            return None
        flow, position, item = best
        queue = self.queues[dest][flow]
        for _ in range(position + 1):
            queue.popleft()
        if not queue:
            del self.queues[dest][flow]
        self.report.passed += 1
        item.seen = True
        if item.on_match:
            item.on_match(data)
        return item

    def _nearest(self, dest, data):
        """Head prediction of a flow of the same length that differs in the
        fewest bytes (at most a tenth of them)."""
        best = None
        for flow, queue in self.queues[dest].items():
            for position, item in enumerate(queue):
                option = item.options[0]
                if len(option) == len(data):
                    differing = [index for index, (a, b) in enumerate(zip(option, data)) if a != b]
                    if len(differing) <= len(data) // 10 and (best is None or len(differing) < best[0]):
                        best = (len(differing), (flow, position, item, differing[0] if differing else 0))
                if not item.optional:
                    break
        return None if best is None else best[1]

    @staticmethod
    def _describe(dest, data):
        if dest[0] == "host":
            return pkg.describe_message(data)
        return f"{len(data)} bytes {data[:34].hex()}"

    def make_optional(self, predicate):
        for dest, flows in self.queues.items():
            for queue in flows.values():
                for item in queue:
                    if predicate(item):
                        item.optional = True

    def scenario_time(self, nanoseconds):
        return None if self.epoch is None else self.epoch + nanoseconds * PS_PER_NS

    def recently_reset(self, domain, time, window=RESET_WINDOW):
        for start, end in self.resets.get(domain, []):
            stop = end if end is not None else float("inf")
            if start - window <= time <= stop + window:
                return True
        return False

    # =====================================================================
    # Frame outcomes
    # =====================================================================

    def forward(self, frame, value, nexthop, text):
        if frame.outbound:
            port, mac = self.scenario.nexthops.get(nexthop, (0, 0))
            data = frames.encapsulate(frame.inner, frame.vni, value, mac, self.scenario.port_macs.get(port, 0),
                                      self.scenario.underlay_ipv4, self.scenario.underlay_ipv6,
                                      self.scenario.vxlan_port, frame.parsed.flow_hash())
            self.expect(("port", port), frame.flow, data, f"{text} {pkg.key_text(frame.key)} to port {port}")
            return
        port = frame.ingress - 1
        if frame.source_value == value:
            self.expect_host(pkg.MSG_INBOUND, frame.inner, frame.flow, f"{text} inbound {pkg.key_text(frame.key)}",
                             port=port, vni=frame.vni)
        else:
            self.exception(frame, pkg.EXC_SOURCE_CHECK, frame.flow)

    def exception(self, frame, reason, flow):
        self.expect_host(pkg.MSG_EXCEPTION, frame.data, flow, f"exception {pkg.EXC_NAMES[reason]}",
                         ingress=frame.ingress, reason=reason, vni=frame.vni)

    def route(self, frame, text):
        target = self.prefixes.match(frame.vni, frame.parsed.ipv6, pkg.key_addr(frame.key))
        if target is None:
            self.exception(frame, pkg.EXC_NO_ROUTE, frame.flow)
        else:
            self.forward(frame, target[0], target[1], text + " route")
        return target

    # =====================================================================
    # Inputs
    # =====================================================================

    def on_port_in(self, line):
        port, data, flags = line.fields["port"], line.fields["frame"], line.fields["flags"]
        self.report.counters["port_in"] += 1
        if flags or len(data) < pkg.MIN_FRAME_BYTES or len(data) > pkg.OUTER_MAX_BYTES:
            self.report.counters["port_in_dropped_at_mac"] += 1
            return
        ingress = port + 1
        if "core" in self.in_reset or f"rxc{port}" in self.in_reset:
            self.report.counters["port_in_dropped_in_reset"] += 1
            return
        if self.reset_classification(line, port, data):
            return
        try:
            outer = frames.decapsulate(data, self.scenario.port_macs.get(port, -1), self.scenario.underlay_ipv4,
                                       self.scenario.underlay_ipv6, self.scenario.vxlan_port)
        except frames.NotVxlan:
            self.expect_host(pkg.MSG_EXCEPTION, data, ("direct-exception", ingress), "exception NOT_VXLAN",
                             ingress=ingress, reason=pkg.EXC_NOT_VXLAN, vni=0)
            return
        except frames.Malformed as error:
            self.expect_host(pkg.MSG_EXCEPTION, data, ("direct-exception", ingress), "exception MALFORMED",
                             ingress=ingress, reason=pkg.EXC_MALFORMED, vni=getattr(error, "vni", 0))
            return
        key = frames.key_of(outer.vni, outer.parsed, outbound=False)
        frame = Frame(ingress, data, key, outer.vni, outer.inner, outer.parsed, outer.source_value, line.time)
        self.pending[frame.flow].append(frame)

    def on_msg_in(self, line):
        data = line.fields["message"]
        kind, header, payload = pkg.parse_message(data)
        self.report.counters["msg_in " + pkg.MSG_NAMES[kind]] += 1
        if kind == pkg.MSG_TENANT:
            self.tenant(line, header, payload)
        elif kind == pkg.MSG_DIRECT:
            self.direct(line, header, payload)
        elif kind in (pkg.MSG_UPDATE, pkg.MSG_REPLY):
            self.table_message(line, kind, header, payload)
        elif kind == pkg.MSG_REG_WRITE:
            if header["addr"] == pkg.REG_TABLE_SEQ:
                self.table_seq = header["data"] & 0xFFFF
        elif kind == pkg.MSG_REG_READ:
            on_match = None
            if header["addr"] == pkg.REG_TABLE_SEQ:
                def on_match(data, wanted=self.table_seq, line=line):
                    got = pkg.parse_message(data)[1]["data"]
                    if got != wanted:
                        self.fail(line, f"TABLE_SEQ read {got:#x}, model {wanted:#x}")
            self.expect_host(pkg.MSG_REG_DATA, b"", ("reg",), "register data", mask_fields=("data",),
                             on_match=on_match, addr=header["addr"], tag=header["tag"])
        elif kind == pkg.MSG_PUNT_ANSWER:
            key = pkg.parse_entry_block(payload)[0] if len(payload) >= pkg.ENTRY_BLOCK_BYTES else None
            entry = self.entry_at(header["entry"], header["gen"])
            if entry is not None and entry.expired and entry.key == key:
                entry.answered = True
            else:
                self.report.counters["unmatched PUNT_ANSWER"] += 1

    def mark_of(self, seq):
        """The entry of the number's index when it carries the number's bit
        12, as reg_block compares it."""
        mark = self.marks.get(seq % pkg.ACK_RESULTS_KEPT)
        if mark is None or (mark.seq ^ seq) & pkg.ACK_RESULTS_KEPT:
            return None
        return mark

    def table_message(self, line, kind, header, payload):
        """reg_block's check of an UPDATE or REPLY against TABLE_SEQ and its
        applied mark."""
        key, value, meta = pkg.parse_entry_block(payload)
        channel, bucket = hashing.locate(key)
        seq = header["seq"]
        sort = pkg.table_message_kind(seq, self.table_seq)
        if sort == "gap":
            self.report.counters["table message gap"] += 1
            return
        next_number = sort == "next"
        if next_number:
            self.table_seq = (self.table_seq + 1) % pkg.SEQ_MODULUS
        mark = self.mark_of(seq)
        op = header["op"] if kind == pkg.MSG_UPDATE else pkg.OP_REFILL
        message = TableMessage(seq, kind, channel, op, key, value, meta, bucket, header, payload[48:], line.time)
        self.taken.append(message)
        if mark is not None and mark.state != "unsure":
            self.report.counters["table message repeat"] += 1
            message.repeat = True
        else:
            if mark is None:
                self.report.counters["table message " + ("next" if next_number else "late")] += 1
                self.marks[seq % pkg.ACK_RESULTS_KEPT] = Mark(seq)
            else:
                self.report.counters["table message applied again or repeated"] += 1
                message.unsure = True
            self.in_channel[channel].append(message)
        self.release_repeats()

    def resolve_repeat(self, message):
        """An unsure message that left no completion of its own was a repeat."""
        message.unsure = False
        message.repeat = True
        if message in self.in_channel[message.channel]:
            self.in_channel[message.channel].remove(message)
        self.report.counters["unsure table message repeated"] += 1
        self.release_repeats()

    def resolve_applied(self, message):
        message.unsure = False
        self.marks[message.seq % pkg.ACK_RESULTS_KEPT] = Mark(message.seq)
        self.report.counters["unsure table message applied again"] += 1

    def release_repeats(self):
        """Predicts the acknowledgement of each repeat once every table
        message taken before it is acknowledged, with the result of its
        last application."""
        waiting = False
        for message in self.taken:
            if message.repeat and message.expect is None and not waiting:
                self.drop_stale_ack(message.seq)
                stored = self.mark_of(message.seq)
                known = stored is not None and stored.result is not None
                if not known:
                    self.report.counters["repeat with unknown first result"] += 1
                message.expect = self.expect_host(
                    pkg.MSG_UPDATE_ACK, b"", ("repeat", message.seq), f"ack of repeat seq {message.seq}",
                    mask_fields=() if known else ("result",), on_match=self.ack_seen(message),
                    seq=message.seq, result=stored.result if known else 0)
            if not message.settled():
                waiting = True
        while self.taken and self.taken[0].settled():
            self.taken.pop(0)

    def drop_stale_ack(self, seq):
        """The acknowledgement of a first copy, predicted before the last
        link-up and not seen, left while the link was down. Removing it keeps
        it from taking the repeat's acknowledgement."""
        dest = ("host", pkg.class_of_message(pkg.message(pkg.MSG_UPDATE_ACK, seq=seq, result=0)))
        for flow, queue in list(self.queues.get(dest, {}).items()):
            for item in list(queue):
                kind, header, _ = pkg.parse_message(item.options[0])
                if kind == pkg.MSG_UPDATE_ACK and header["seq"] == seq and item.optional and not item.seen \
                        and item.time < self.link_up_since:
                    queue.remove(item)
            if not queue:
                del self.queues[dest][flow]

    def ack_seen(self, message):
        def seen(data, message=message):
            result = pkg.parse_message(data)[1]["result"]
            if result == pkg.RES_HOST and not self.status_since_loss:
                self.report.fail(f"ack of seq {message.seq} with result HOST before the STATUS that reports "
                                 f"the table loss")
            self.unacked.pop((message.channel, message.seq), None)
            mark = self.mark_of(message.seq)
            if mark is not None:
                mark.state = "acked"
            self.release_repeats()
        return seen

    def tenant(self, line, header, payload):
        vni = header["vni"]
        holder = Frame(0, payload, 0, vni, payload, None, 0, line.time)
        if len(payload) > pkg.INNER_MAX_BYTES:
            self.exception(holder, pkg.EXC_TOO_LONG, ("direct-exception", 0))
            return
        try:
            parsed = frames.parse_inner(payload)
        except frames.Malformed:
            self.exception(holder, pkg.EXC_MALFORMED, ("direct-exception", 0))
            return
        key = frames.key_of(vni, parsed, outbound=True)
        frame = Frame(0, payload, key, vni, payload, parsed, 0, line.time)
        self.pending[frame.flow].append(frame)

    def direct(self, line, header, payload):
        port = header["port"]
        flow = ("direct", port)
        if header["returned"]:
            self.returned_direct.add((header["entry"], header["gen"]))
            for entry in self.entries.values():
                if entry.index == header["entry"] and entry.gen == header["gen"]:
                    flow = (entry.key, entry.punt_ingress)
        if payload:
            self.expect(("port", port), flow, payload, f"direct frame to port {port}")

    # =====================================================================
    # Completions
    # =====================================================================

    def on_cpl(self, line):
        """Channel effect of a completion, where the miss_tracker takes it.
        The table, the cache and the acknowledgement follow the channel, so
        they are settled here. What S3 does with it waits for its
        ``decide`` line."""
        channel, cpl = line.fields["channel"], line.fields["cpl"]
        self.check_ages(line)
        op = cpl["op"]
        at_decision = None
        if op == pkg.OP_LOOKUP:
            at_decision = self.lookup(line, channel, cpl)
        elif op in (pkg.OP_INSERT, pkg.OP_DELETE, pkg.OP_SET_OVF, pkg.OP_CLEAR_OVF):
            at_decision = self.update(line, channel, cpl)
        elif op == pkg.OP_REFILL:
            at_decision = self.refill(line, channel, cpl)
        else:
            self.fail(line, f"completion with unknown op {op}")
        self.completions[channel].append(line.time)
        self.handed[channel].append((line, cpl, at_decision))

    def on_decide(self, line):
        """The completion point. S3 takes each channel's completions in the
        order handed over, so the line belongs to the oldest undecided
        completion of its channel."""
        channel, decided = line.fields["channel"], line.fields["cpl"]
        queue = self.handed[channel]
        if not queue:
            self.fail(line, f"completion of {pkg.key_text(decided['key'])} decided on channel {channel} "
                            f"without one handed over")
            return
        handed, cpl, at_decision = queue.popleft()
        wanted = record.as_decided(cpl)
        differing = [name for name, _ in pkg.CHAN_CPL_T if wanted[name] != decided[name]]
        if differing:
            self.fail(line, f"completion of {pkg.key_text(decided['key'])} decided on channel {channel} differs "
                            f"from the oldest one handed over ({handed}) in {', '.join(differing)}")
        if at_decision is not None:
            at_decision(line)

    def drop_undecided(self):
        """A clk_core reset empties the miss_tracker's slots and pipeline.
        The channel effects of the completions in them stand."""
        for queue in self.handed:
            self.report.counters["completions cut by core reset"] += len(queue)
            queue.clear()

    def check_all_decided(self):
        for queue in self.handed:
            for handed, cpl, _ in queue:
                self.fail(handed, f"completion of {pkg.key_text(cpl['key'])} handed over and never decided")

    def check_all_completed(self):
        """Every table message passed to its channel completes and is
        acknowledged (specification 3.5). A clk_core reset empties the
        channels, and a message taken just before the link went down may
        have been cut."""
        for queue in self.in_channel:
            for message in queue:
                if message.unsure:
                    continue
                if any(0 <= down - message.time <= RESET_WINDOW for down in self.link_downs):
                    self.report.counters["table messages cut by link down"] += 1
                    continue
                self.report.fail(f"{pkg.MSG_NAMES[message.kind]} seq {message.seq} of "
                                 f"{pkg.key_text(message.key)} taken at {message.time} ps never completed, so "
                                 f"it is never acknowledged")

    def lookup_results(self, channel, bucket, key):
        cached = self.caches[channel].image(bucket)
        if cached is not None:
            return [(cached, tables.lookup(cached, key))], True
        return [(image, tables.lookup(image, key)) for image in self.table.images(channel, bucket)], False

    def lookup(self, line, channel, cpl):
        key, ingress, tag = cpl["key"], cpl["ingress"], cpl["frame_tag"]
        queue = self.pending.get((key, ingress))
        if not queue:
            self.fail(line, f"lookup completion for {pkg.key_text(key)} ingress {ingress} without a waiting frame")
            return
        frame = queue.popleft()
        frame.tag = tag
        frame.frame_words = cpl["frame_words"]
        wanted_words = pkg.copy_words(len(frame.data), frame.outbound)
        if frame.frame_words != wanted_words:
            self.fail(line, f"lookup {pkg.key_text(key)} ingress {ingress} carries frame_words "
                            f"{frame.frame_words}, the copy of {len(frame.data)} bytes takes {wanted_words}")
        expected_channel, bucket = hashing.locate(key)
        if channel != expected_channel:
            self.fail(line, f"{pkg.key_text(key)} completed on channel {channel}, hash gives {expected_channel}")

        result = cpl["result"]
        value, nexthop = cpl["value"], cpl["nexthop"]
        lost = self.lost[channel] or self.sdram_reset_at is not None
        cache = self.caches[channel]
        if result == pkg.RES_OVERLOAD:
            self.report.counters["OVERLOAD"] += 1
            self.check_overload(line, channel, bucket, frame)
        elif result == pkg.RES_HOST and lost:
            self.report.counters["HOST while table lost"] += 1
        else:
            outcomes, from_cache = self.lookup_results(channel, bucket, key)
            wanted = (result, value if result == pkg.RES_HIT else 0, nexthop if result == pkg.RES_HIT else 0)
            keep = [image for image, outcome in outcomes if outcome == wanted]
            if not keep:
                model = outcomes[0][1]
                self.fail(line, f"lookup {pkg.key_text(key)}: RTL {pkg.RES_NAMES.get(result)} value {value:x} "
                                f"nexthop {nexthop}, model {pkg.RES_NAMES[model[0]]} value {model[1]:x} nexthop {model[2]}")
            elif not from_cache:
                self.table.set_images(channel, bucket, keep)
            if not cache.holds(bucket) and not lost:
                cache.fill(bucket, None, self.now)
                self.fills[channel].append((self.now, bucket))
                while self.fills[channel][0][0] < self.now - FILL_MEMORY:
                    self.fills[channel].popleft()
        self.report.counters[pkg.RES_NAMES.get(result, "?")] += 1
        return lambda decide_line: self.decide(decide_line, frame, result, value, nexthop)

    def check_overload(self, line, channel, bucket, frame):
        filled = self.caches[channel].filled_at(bucket)
        if filled is not None and filled < frame.arrival:
            self.fail(line, f"OVERLOAD for {pkg.key_text(frame.key)} whose bucket {bucket} was cached "
                            f"{(frame.arrival - filled) / US:.2f} us before the frame arrived")
        since = sum(1 for time in self.completions[channel] if time >= frame.arrival)
        if since < pkg.SDRAM_READ_QUEUE:
            self.fail(line, f"OVERLOAD for {pkg.key_text(frame.key)} with only {since} channel completions "
                            f"since the frame arrived, 16 reads cannot have been outstanding")

    def hold_full_permitted(self, frame):
        """The hold space may be full for this frame: every reserved frame
        counts its frame_words, and frames released in the last 20 us may
        still hold theirs."""
        while self.recent_releases and self.recent_releases[0][0] < self.now - RECENT_RELEASE:
            self.recent_releases.popleft()
        descriptors = len(self.descriptors) + len(self.recent_releases)
        words = sum(held.words for held in self.descriptors.values())
        words += sum(item[1] for item in self.recent_releases)
        return descriptors + 1 > pkg.HOLD_DESC or pkg.HOLD_WORDS - words < frame.words

    def hold_surely_full(self, frame):
        """The hold space is full even when every released frame has given
        its space back, and a discarded frame whose copy ends in this cycle
        counts as freed."""
        held_now = []
        for held in self.descriptors.values():
            upcoming = self.copy_times.get(held.desc)
            ending = not held.copied and upcoming and upcoming[0] <= self.now
            if not (held.discarded and ending):
                held_now.append(held)
        words = sum(held.words for held in held_now)
        return len(held_now) + 1 > pkg.HOLD_DESC or pkg.HOLD_WORDS - words < frame.words

    def reserve(self, line, frame, desc):
        holder = self.descriptors.get(desc)
        if holder is not None:
            self.fail(line, f"HOLD of {pkg.key_text(frame.key)} tag {frame.tag} at descriptor {desc}, which still "
                            f"holds {pkg.key_text(holder.key)} tag {holder.tag}")
            return
        frame.desc = desc
        self.descriptors[desc] = frame

    def unreserve(self, frame):
        if frame.desc is not None and self.descriptors.get(frame.desc) is frame:
            del self.descriptors[frame.desc]
            self.recent_releases.append((self.now, frame.words))

    def find_decision(self, line, frame):
        positions = self.decisions.get((frame.ingress, frame.tag, frame.key))
        position = None
        while positions:
            candidate = positions.popleft()
            if self.record.lines[candidate].number > line.number:
                position = candidate
                break
        if position is None:
            return None
        decision_line = self.record.lines[position]
        decision_line.fields["used"] = True
        return decision_line

    def entry_blocked(self, key):
        return tables.set_blocked(key, [entry.key for entry in self.entries.values()])

    def decide(self, line, frame, result, value, nexthop):
        decision_line = self.find_decision(line, frame)
        if decision_line is None:
            self.fail(line, f"no decision for {pkg.key_text(frame.key)} ingress {frame.ingress} tag {frame.tag}")
            return
        decision = decision_line.fields["decision"]
        action, reason = decision["action"], decision["reason"]
        entry = self.entries.get(frame.key)

        # permitted decisions, first row that applies
        if entry is not None:
            if entry.expired:
                options = [(pkg.ACT_DROP, pkg.DROP_EXPIRED)]
            else:
                options = [] if self.hold_surely_full(frame) else [(pkg.ACT_HOLD, pkg.DROP_NONE)]
                if self.hold_full_permitted(frame):
                    options.append((pkg.ACT_DROP, pkg.DROP_LIST_FULL))
        elif result == pkg.RES_HIT:
            options = [(pkg.ACT_FORWARD, pkg.DROP_NONE)]
        elif result == pkg.RES_PREFIX:
            options = [(pkg.ACT_PREFIX, pkg.DROP_NONE)]
        elif result in (pkg.RES_HOST, pkg.RES_OVERLOAD):
            if not self.link_up:
                options = [(pkg.ACT_DROP, pkg.DROP_LINK_DOWN)]
            elif self.entry_blocked(frame.key):
                options = [(pkg.ACT_DROP, pkg.DROP_NO_ENTRY)]
            else:
                options = []
                if result == pkg.RES_OVERLOAD:
                    options.append((pkg.ACT_PUNT, pkg.DROP_NONE))
                else:
                    if not self.hold_surely_full(frame):
                        options.append((pkg.ACT_HOLD, pkg.DROP_NONE))
                    if self.hold_full_permitted(frame):
                        options.append((pkg.ACT_PUNT, pkg.DROP_NONE))
        else:
            self.fail(line, f"lookup result {result} is not a lookup result")
            return

        chosen = (action, reason if action == pkg.ACT_DROP else pkg.DROP_NONE)
        if chosen not in options:
            names = ", ".join(f"{pkg.ACT_NAMES[a]}/{pkg.DROP_NAMES[r]}" for a, r in options)
            self.fail(line, f"decision {pkg.ACT_NAMES.get(action)}/{pkg.DROP_NAMES.get(reason)} for "
                            f"{pkg.key_text(frame.key)} ingress {frame.ingress}, permitted {names}")
            chosen = options[0]
        if action == pkg.ACT_HOLD and chosen[0] == pkg.ACT_HOLD:
            self.reserve(line, frame, decision["desc"])
        action = chosen[0]
        self.report.counters["decision " + pkg.ACT_NAMES[action]] += 1
        if action == pkg.ACT_DROP:
            self.report.counters["drop " + pkg.DROP_NAMES[chosen[1]]] += 1

        if action == pkg.ACT_FORWARD:
            if (decision["value"], decision["nexthop"]) != (value, nexthop):
                self.fail(line, "FORWARD decision carries another value or next hop than its completion")
            self.forward(frame, value, nexthop, "hit")
        elif action == pkg.ACT_PREFIX:
            self.route(frame, "prefix")
        elif action == pkg.ACT_HOLD and entry is not None:
            entry.holds.append(frame)
        elif action == pkg.ACT_HOLD:
            self.allocate(line, frame, decision["entry"], decision["gen"], punt=False, overload=False)
        elif action == pkg.ACT_PUNT:
            self.allocate(line, frame, decision["entry"], decision["gen"], punt=True,
                          overload=result == pkg.RES_OVERLOAD)

    def allocate(self, line, frame, index, gen, punt, overload):
        place, _ = tables.entry_place(frame.key)
        live = {entry.index for entry in self.entries.values()}
        lowest = next((way for way in range(place * tables.ENTRY_WAYS, (place + 1) * tables.ENTRY_WAYS)
                       if way not in live), None)
        if tables.entry_set(index) != place:
            self.fail(line, f"entry {index} (set {tables.entry_set(index)}) allocated for "
                            f"{pkg.key_text(frame.key)}, whose set is {place}")
        elif index in live:
            self.fail(line, f"entry {index} allocated while live")
        elif index != lowest:
            self.fail(line, f"entry {index} allocated for {pkg.key_text(frame.key)}, where the lowest "
                            f"free way of set {place} is entry {lowest}")
        if self.last_gen.get(index) == gen:
            self.fail(line, f"entry {index} reallocated with the same generation {gen}")
        entry = Entry(frame.key, index, gen, line.time, [], ingress=frame.ingress)
        self.entries[frame.key] = entry
        if not punt:
            entry.holds.append(frame)

            def bind(data, entry=entry):
                header = pkg.unpack(pkg.HDR_REQUEST_T, int.from_bytes(data[:16], "big"))
                entry.index, entry.gen = header["entry"], header["gen"]
                self.last_gen[entry.index] = entry.gen

            self.last_gen[index] = gen
            self.expect_host(pkg.MSG_REQUEST, pkg.entry_block(frame.key), ("request", frame.key),
                             f"request {pkg.key_text(frame.key)}", mask_fields=("entry", "gen"), on_match=bind,
                             ingress=frame.ingress, entry=index, gen=gen, overload=0)
            return
        self.last_gen[index] = gen
        entry.punt_ingress = frame.ingress
        entry.overload = overload
        entry.token_needed = frame.outbound
        self.expect_host(pkg.MSG_PUNT, pkg.entry_block(frame.key) + frame.data, frame.flow,
                         f"punt {pkg.key_text(frame.key)}", ingress=frame.ingress, entry=index, gen=gen,
                         overload=int(overload))

    def table_completion(self, line, channel, cpl):
        """The oldest applied table message of the channel, which the
        completion must belong to."""
        queue = self.in_channel[channel]
        while queue and queue[0].unsure and (cpl["update_seq"], cpl["op"], cpl["key"]) != \
                (queue[0].seq, queue[0].op, queue[0].key):
            self.resolve_repeat(queue[0])
        if not queue:
            self.fail(line, f"{pkg.OP_NAMES.get(cpl['op'])} completion seq {cpl['update_seq']} on channel "
                            f"{channel} without a table message taken for it")
            return None
        message = queue.popleft()
        if message.unsure:
            self.resolve_applied(message)
        if (cpl["update_seq"], cpl["op"], cpl["key"]) != (message.seq, message.op, message.key):
            self.fail(line, f"{pkg.OP_NAMES.get(cpl['op'])} completion seq {cpl['update_seq']} differs from the "
                            f"oldest table message of channel {channel} (seq {message.seq}, "
                            f"{pkg.OP_NAMES[message.op]} {pkg.key_text(message.key)})")
            if (cpl["op"] == pkg.OP_REFILL) != (message.op == pkg.OP_REFILL):
                return None
        return message

    def table_lost(self, channel):
        return self.lost[channel] or self.sdram_reset_at is not None

    def acknowledge(self, message, result):
        """Predicts the UPDATE_ACK of an applied table message, in its
        channel's completion order."""
        mark = self.mark_of(message.seq)
        if mark is not None and mark.seq == message.seq:
            mark.result = result
        alternatives = []
        if result != pkg.RES_HOST and self.table_lost(message.channel):
            alternatives = [{"result": pkg.RES_HOST}]
        message.expect = self.expect_host(pkg.MSG_UPDATE_ACK, b"", ("ack", message.channel),
                                          f"ack seq {message.seq}", alternatives=alternatives,
                                          on_match=self.ack_seen(message), seq=message.seq, result=result)
        self.release_repeats()

    def update(self, line, channel, cpl):
        message = self.table_completion(line, channel, cpl)
        if message is None:
            return
        op, key, value, meta, bucket, seq = message.op, message.key, message.value, message.meta, \
            message.bucket, message.seq
        result = cpl["result"]
        images = self.table.images(channel, bucket)
        cache = self.caches[channel]
        cached = cache.image(bucket)
        view = [cached] if cached is not None else images
        outcomes = [tables.apply_update(image, op, key, value, meta) for image in view]
        permitted = {outcome[0] for outcome in outcomes}
        if self.table_lost(channel):
            permitted.add(pkg.RES_HOST)
        if result not in permitted:
            names = "/".join(pkg.RES_NAMES[item] for item in sorted(permitted))
            self.fail(line, f"{pkg.OP_NAMES[op]} {pkg.key_text(key)} result {pkg.RES_NAMES.get(result)}, model {names}")
            result = outcomes[0][0]
        self.report.counters[f"{pkg.OP_NAMES[op]} {pkg.RES_NAMES.get(result)}"] += 1
        if result != pkg.RES_HOST:
            self.unacked[(channel, seq)] = (bucket, list(images))
            if op in (pkg.OP_INSERT, pkg.OP_DELETE):
                if cached is not None:
                    if op == pkg.OP_INSERT:
                        _, slot, new_cached = tables.insert(cached, key, value, meta)
                    else:
                        _, slot, new_cached = tables.delete(cached, key)
                    cache.fill(bucket, new_cached, self.now)
                    written = tables.insert_meta(meta) if op == pkg.OP_INSERT else 0
                    written_key, written_value = (key, value) if op == pkg.OP_INSERT else (0, 0)
                    new_images = images if slot is None else [
                        tables.write_slot(image, slot, written_key, written_value, written) for image in images]
                else:
                    new_images = [image for res, image in
                                  (tables.apply_update(item, op, key, value, meta) for item in images)
                                  if res == result] or images
                    cache.fill(bucket, None, self.now)
            else:
                flag = int(op == pkg.OP_SET_OVF)
                new_images = [tables.set_overflow(image, flag) for image in images]
                if cached is not None:
                    cache.fill(bucket, tables.set_overflow(cached, flag), self.now)
            self.table.set_images(channel, bucket, new_images)
        self.acknowledge(message, result)
        # whatever the result, because the host's table holds the change (DR-33)
        if op not in (pkg.OP_INSERT, pkg.OP_DELETE):
            return None

        def live_key(decide_line):
            entry = self.entries.get(key)
            if entry is None:
                return
            if op == pkg.OP_INSERT:
                entry.target = ABSENT if pkg.meta_prefix(meta) else (value, pkg.meta_nexthop(meta))
            else:
                entry.target = ABSENT

        return live_key

    def refill(self, line, channel, cpl):
        message = self.table_completion(line, channel, cpl)
        if message is None:
            return
        header, key, value, meta, bucket, image = message.header, message.key, message.value, message.meta, \
            message.bucket, message.image
        if (header["entry"], header["gen"], header["flags"]) != (cpl["entry"], cpl["gen"], cpl["reply"]):
            self.fail(line, f"refill completion seq {message.seq} differs from its REPLY in entry, generation "
                            f"or flags")
        flags = pkg.unpack(pkg.REPLY_FLAGS_T, header["flags"])
        cache = self.caches[channel]
        lost = self.table_lost(channel)
        writes_slot = flags["write_slot"] and not flags["absent"] and not flags["fill_line"]
        permitted = {pkg.RES_DONE} | ({pkg.RES_HOST} if writes_slot and lost else set())
        result = cpl["result"]
        if result not in permitted:
            names = "/".join(pkg.RES_NAMES[item] for item in sorted(permitted))
            self.fail(line, f"refill {pkg.key_text(key)} result {pkg.RES_NAMES.get(result)}, model {names}")
            result = pkg.RES_DONE
        self.report.counters["refill"] += 1

        # fill_line whether or not absent is set, write_slot only without either
        if flags["fill_line"] and not lost:
            try:
                filled = pkg.parse_bucket_image(image)
            except ValueError as error:
                self.fail(line, f"fill_line reply: {error}")
            else:
                cache.fill(bucket, filled, None if self.evicted(channel, bucket, message.time) else self.now)
        elif writes_slot and result == pkg.RES_DONE:
            slot = flags["slot"]
            new_meta = tables.insert_meta(meta)
            images = self.table.images(channel, bucket)
            self.unacked[(channel, message.seq)] = (bucket, list(images))
            self.table.set_images(channel, bucket, [tables.write_slot(item, slot, key, value, new_meta)
                                                    for item in images])
            cached = cache.image(bucket)
            if cached is not None:
                cache.fill(bucket, tables.write_slot(cached, slot, key, value, new_meta), self.now)
            else:
                cache.fill(bucket, None, self.now)
        self.acknowledge(message, result)

        def resolve(decide_line):
            entry = self.entries.get(key)
            if entry is None or entry.index != header["entry"] or entry.gen != header["gen"] or entry.resolved \
                    or entry.timed_out:
                self.report.counters["unmatched reply"] += 1
                return
            entry.resolved = True
            if flags["absent"] or pkg.meta_prefix(meta):
                entry.target = ABSENT
            else:
                entry.target = (value, pkg.meta_nexthop(meta))
            self.start_release(entry)

        return resolve

    def evicted(self, channel, bucket, since):
        """A lookup of another bucket of the line filled it after the reply
        was taken, so its fill may have landed after the image (O27)."""
        return any(time >= since and other != bucket and other & 0xFF == bucket & 0xFF
                   for time, other in self.fills[channel])

    def start_release(self, entry):
        if entry.resolved and (not entry.token_needed or entry.token_done):
            entry.releasing = True

    # =====================================================================
    # Timing-only events
    # =====================================================================

    def entry_at(self, index, gen):
        for entry in self.entries.values():
            if entry.index == index and entry.gen == gen:
                return entry
        return None

    def on_rel(self, line):
        decision = line.fields["decision"]
        entry = self.entries.get(decision["key"])
        frame = None
        if entry is not None:
            frame = next((held for held in entry.holds if (held.ingress, held.tag) ==
                          (decision["ingress"], decision["frame_tag"])), None)
        if frame is None:
            self.fail(line, f"release of {pkg.key_text(decision['key'])} tag {decision['frame_tag']} that is not held")
            return
        if entry.holds[0] is not frame:
            self.fail(line, f"release of {pkg.key_text(frame.key)} out of hold-list order")
        if not entry.releasing:
            self.fail(line, f"release of {pkg.key_text(frame.key)} before its reply"
                            + (" and token" if entry.token_needed else ""))
        if frame.desc is not None and not frame.copied:
            self.fail(line, f"release of {pkg.key_text(frame.key)} tag {frame.tag} before its copy into "
                            f"descriptor {frame.desc} ended")
        entry.holds.remove(frame)
        self.unreserve(frame)
        self.report.counters["released"] += 1
        action = decision["action"]
        if entry.target == ABSENT:
            target = self.prefixes.match(frame.vni, frame.parsed.ipv6, pkg.key_addr(frame.key))
            wanted = (pkg.ACT_NOROUTE, 0, 0) if target is None else (pkg.ACT_FORWARD,) + tuple(target)
            if target is None:
                self.exception(frame, pkg.EXC_NO_ROUTE, frame.flow)
            else:
                self.forward(frame, target[0], target[1], "released")
        else:
            wanted = (pkg.ACT_FORWARD,) + tuple(entry.target or (0, 0))
            self.forward(frame, *(entry.target or (0, 0)), "released")
        got = (action, decision["value"], decision["nexthop"])
        if action == pkg.ACT_NOROUTE:
            got = (action, 0, 0)
        if got != wanted:
            self.fail(line, f"release decision {pkg.ACT_NAMES.get(action)} value {decision['value']:x} nexthop "
                            f"{decision['nexthop']}, model {pkg.ACT_NAMES[wanted[0]]} value {wanted[1]:x} "
                            f"nexthop {wanted[2]}")

    def on_free(self, line):
        entry = self.entry_at(line.fields["entry"], line.fields["gen"])
        if entry is None:
            self.fail(line, f"free of entry {line.fields['entry']} gen {line.fields['gen']} that is not live")
            return
        if entry.holds:
            self.fail(line, f"entry {entry.index} freed with {len(entry.holds)} frames still held")
        done = entry.releasing or (entry.expired and entry.answered) or (
            entry.expired and entry.resolved and (not entry.token_needed or entry.token_done)) or (
            entry.punt_ingress is None and entry.timed_out) or self.settled_at_link_up(entry)
        if not done:
            self.fail(line, f"entry {entry.index} freed before its reply, token or answer")
        del self.entries[entry.key]
        self.queries.pop((entry.index, entry.gen), None)
        self.report.counters["entries freed"] += 1

    def settled_at_link_up(self, entry):
        """Expired outbound entry whose punt was sent before the last
        link-up, which the host has settled."""
        return entry.expired and entry.punt_ingress == pkg.INGRESS_HOST and entry.sent_at is not None \
            and self.link_up and entry.sent_at < self.link_up_since

    def on_expire(self, line):
        index, gen, discarded = line.fields["entry"], line.fields["gen"], line.fields["discarded"]
        entry = self.entry_at(index, gen)
        if entry is None:
            self.fail(line, f"expiry of entry {index} gen {gen} that is not live")
            return
        bound, latest = self.expiry_window(entry)
        if entry.age_start is None:
            self.fail(line, f"entry {index} expired before its punt was reported sent")
        elif entry.releasing:
            self.fail(line, f"entry {index} expired while releasing")
        else:
            age = line.time - entry.age_start
            if age < bound or (age > latest and not entry.late_reported):
                entry.late_reported = True
                self.fail(line, f"entry {index} expired after {age / US:.3f} us, permitted from "
                                f"{bound / US:.3f} to {latest / US:.3f} us")
        if discarded != len(entry.holds):
            self.fail(line, f"entry {index} discarded {discarded} frames, model holds {len(entry.holds)}")
        self.report.counters["expired"] += 1
        self.report.counters["discarded at bound"] += len(entry.holds)
        for frame in entry.holds:
            # a frame not yet copied keeps its descriptor and space until its copy ends
            frame.discarded = True
            if frame.copied:
                self.unreserve(frame)
        entry.holds = []
        if entry.punt_ingress is None:
            entry.timed_out = True
            return
        entry.expired = True
        data = pkg.message(pkg.MSG_PUNT_QUERY, pkg.entry_block(entry.key), ingress=entry.punt_ingress,
                           entry=index, gen=gen)
        self.queries[(index, gen)] = Expect(("host", pkg.CLASS_PUNT), None, [data], None, not self.link_up,
                                            line.time, f"punt query entry {index}")

    def on_copy(self, line):
        desc = line.fields["desc"]
        if self.copy_times.get(desc):
            self.copy_times[desc].popleft()
        frame = self.descriptors.get(desc)
        if frame is None and self.recently_reset("core", line.time):
            self.report.counters["copy cut by core reset"] += 1
            return
        if frame is None or frame.copied:
            self.fail(line, f"copy into descriptor {desc}, which holds no frame waiting for its copy")
            return
        frame.copied_at = line.time
        self.report.counters["held frames copied"] += 1
        if frame.discarded:
            self.unreserve(frame)

    def on_sent(self, line):
        entry = self.entry_at(line.fields["entry"], line.fields["gen"])
        if entry is None or entry.punt_ingress is None:
            self.fail(line, f"punt-sent report of entry {line.fields['entry']} gen {line.fields['gen']}, "
                            f"which has no punt")
        elif entry.sent_at is not None:
            self.fail(line, f"second punt-sent report of entry {entry.index}")
        else:
            entry.sent_at = line.time
            self.report.counters["punts reported sent"] += 1

    def on_token(self, line):
        self.check_ages(line)
        entry = self.entry_at(line.fields["entry"], line.fields["gen"])
        if (line.fields["entry"], line.fields["gen"]) not in self.returned_direct:
            self.fail(line, f"token of entry {line.fields['entry']} without a returned DIRECT")
        if entry is None or not entry.token_needed:
            self.report.counters["stale token"] += 1
            return
        entry.token_done = True
        self.start_release(entry)

    def on_link(self, line):
        up = line.fields["state"] == "up"
        if up == self.link_up:
            return
        self.link_up = up
        if not up:
            self.link_down_since = line.time
            self.link_downs.append(line.time)
            self.report.counters["link down"] += 1
            self.check_link_cause(line)
            self.make_optional(lambda item: item.dest[0] == "host")
            for query in self.queries.values():
                query.optional = True
            self.release_repeats()
            return
        self.link_up_since = line.time
        if self.epoch is not None and line.time - self.link_down_since > LINK_RETURN:
            cause_end = self.cause_end(self.link_down_since)
            if cause_end is not None and line.time - cause_end > LINK_RETURN:
                self.fail(line, f"link returned {(line.time - cause_end) / US:.0f} us after its cause ended")

    def causes(self):
        for event in self.scenario.events:
            start = self.scenario_time(event.time)
            if event.kind == "link_drop":
                yield start, start + event.fields["duration"] * PS_PER_NS
            elif event.kind == "crc_error":
                yield start, start
            elif event.kind == "reset" and event.fields["domain"] in ("core", "link_rx", "link_tx"):
                yield start, start + event.fields["duration"] * PS_PER_NS

    def check_link_cause(self, line):
        if self.epoch is None:
            return
        for start, end in self.causes():
            if start - RESET_WINDOW <= line.time <= end + LINK_CAUSE_WINDOW:
                return
        for domain in ("core", "link_rx", "link_tx"):
            if self.recently_reset(domain, line.time, LINK_CAUSE_WINDOW):
                return
        self.fail(line, "link went down without a link drop, CRC errors or reset to cause it")

    def cause_end(self, down_time):
        ends = [end for start, end in self.causes() if start - RESET_WINDOW <= down_time <= end + LINK_CAUSE_WINDOW]
        for spans in (self.resets.get(domain, []) for domain in ("core", "link_rx", "link_tx")):
            ends += [end for start, end in spans if end is not None and start <= down_time + RESET_WINDOW]
        return max(ends) if ends else None

    def on_sdram(self, line):
        channel, state = line.fields["channel"], line.fields["state"]
        if state == "lost":
            self.lost[channel] = True
            self.table.clear_channel(channel)
            self.caches[channel].clear()
            self.report.counters["table lost"] += 1
        else:
            # CLEAR_LOST also clears every line written while the table was lost
            self.lost[channel] = False
            self.caches[channel].clear()
            if not any(self.lost):
                self.sdram_reset_at = None

    def on_reset(self, line):
        domain, state = line.fields["domain"], line.fields["state"]
        if state == "assert":
            self.in_reset.add(domain)
            self.resets[domain].append([line.time, None])
            self.report.counters["reset " + domain] += 1
        else:
            self.in_reset.discard(domain)
            if self.resets[domain]:
                self.resets[domain][-1][1] = line.time
            return
        if domain == "core":
            self.core_reset(line)
        elif domain == "sdram":
            self.sdram_reset_at = line.time
            self.status_since_loss = False
            # a DONE update whose write is still queued is acknowledged as HOST
            for message in self.taken:
                if message.expect is not None and not message.expect.seen:
                    message.expect.add_option(pkg.message(pkg.MSG_UPDATE_ACK, seq=message.seq,
                                                          result=pkg.RES_HOST))
        elif domain == "tx125":
            self.make_optional(lambda item: item.dest[0] == "port")
        elif domain.startswith("rxc"):
            ingress = int(domain[3:]) + 1
            self.make_optional(lambda item: item.flow == ("direct-exception", ingress))
            self.rxc_reset(line, ingress)

    def rxc_reset(self, line, ingress):
        """The MAC loses every frame of the port that clk_core had not read
        whole, so the frames that survive are the oldest waiting ones of the
        port and each had left the line before the reset. How many survive
        in a flow is its number of completions up to the next reset of the
        port or the core, less the frames of the flow that arrive after
        this reset."""
        port = ingress - 1
        completions = collections.Counter()
        arrivals = collections.Counter()
        released = False
        for later in self.record.lines[self.record.lines.index(line) + 1:]:
            if later.kind == "reset" and later.fields["domain"] in ("core", f"rxc{port}"):
                if later.fields["state"] == "assert":
                    break
                released = released or later.fields["domain"] == f"rxc{port}"
            elif later.kind == "cpl" and later.fields["cpl"]["op"] == pkg.OP_LOOKUP \
                    and later.fields["cpl"]["ingress"] == ingress:
                completions[later.fields["cpl"]["key"]] += 1
            elif later.kind == "port_in" and later.fields["port"] == port and released:
                key = self.port_key(port, later.fields["frame"], later.fields["flags"])
                if key is not None:
                    arrivals[key] += 1

        waiting = sorted((frame for queue in self.pending.values() for frame in queue if frame.ingress == ingress),
                         key=lambda frame: frame.arrival)
        surviving = {frame.key: max(0, completions[frame.key] - arrivals[frame.key]) for frame in waiting}
        lost = None
        for frame in waiting:
            if surviving[frame.key] == 0:
                lost = lost or frame
                self.pending[frame.flow].remove(frame)
                self.lost_frames.append((frame, "rxc reset"))
                continue
            surviving[frame.key] -= 1
            line_end = frame.arrival + (len(frame.data) + 5) * BYTE_TIME
            if line_end > line.time:
                self.fail(line, f"frame of {pkg.key_text(frame.key)} on port {port} survived the rxc{port} reset "
                                f"although it was still on the line")
            elif lost is not None:
                self.fail(line, f"frame of {pkg.key_text(frame.key)} on port {port} survived the rxc{port} reset "
                                f"but the older frame of {pkg.key_text(lost.key)} was lost")

    def port_key(self, port, data, flags):
        """Key of a received frame that gets a lookup, as on_port_in finds it."""
        if flags or len(data) < pkg.MIN_FRAME_BYTES or len(data) > pkg.OUTER_MAX_BYTES:
            return None
        try:
            outer = frames.decapsulate(data, self.scenario.port_macs.get(port, -1), self.scenario.underlay_ipv4,
                                       self.scenario.underlay_ipv6, self.scenario.vxlan_port)
        except (frames.NotVxlan, frames.Malformed):
            return None
        return frames.key_of(outer.vni, outer.parsed, outbound=False)

    def classify_rewrite(self, line):
        """Time at which the host starts to write the port MAC, underlay and
        VXLAN port registers again after this clk_core reset."""
        for later in self.record.lines[self.record.lines.index(line) + 1:]:
            if later.kind == "reset" and later.fields["domain"] == "core" and later.fields["state"] == "assert":
                break
            if later.kind == "msg_in":
                kind, header, _ = pkg.parse_message(later.fields["message"])
                if kind == pkg.MSG_REG_WRITE and header["addr"] in registers.CLASSIFY:
                    return later.time
        return float("inf")

    def reset_classification(self, line, port, data):
        """A frame that arrives after a clk_core reset and before the host
        writes the classify registers again is classified with their reset
        values. The testbench holds the ports idle while it writes them."""
        until = self.reset_registers_until
        if until is None or line.time >= until:
            return False
        ingress = port + 1
        cleared = registers.Registers()
        try:
            frames.decapsulate(data, cleared.port_mac(port), cleared.underlay_ipv4, cleared.underlay_ipv6,
                               cleared.vxlan_port)
        except frames.NotVxlan:
            reason, vni = pkg.EXC_NOT_VXLAN, 0
        except frames.Malformed as error:
            reason, vni = pkg.EXC_MALFORMED, getattr(error, "vni", 0)
        else:
            return False
        self.report.counters["port_in classified with reset registers"] += 1
        self.expect_host(pkg.MSG_EXCEPTION, data, ("direct-exception", ingress),
                         f"exception {pkg.EXC_NAMES[reason]} with reset registers",
                         ingress=ingress, reason=reason, vni=vni)
        return True

    def core_reset(self, line):
        self.make_optional(lambda item: True)
        self.reset_registers_until = self.classify_rewrite(line)
        for flow, queue in self.pending.items():
            self.lost_frames += [(frame, "core reset") for frame in queue]
        self.pending.clear()
        self.entries.clear()
        self.queries.clear()
        self.table_seq = 0
        self.taken = []
        # A message cut in its channel leaves no mark. One that completed may
        # have had its acknowledgement taken, and so its mark written, just
        # before the reset without the acknowledgement leaving.
        for index, mark in list(self.marks.items()):
            if mark.state == "taken":
                if mark.result is None:
                    del self.marks[index]
                else:
                    mark.state = "unsure"
        self.descriptors.clear()
        self.recent_releases.clear()
        self.drop_undecided()
        for channel in (0, 1):
            self.caches[channel].clear()
            self.in_channel[channel].clear()
        # an update whose acknowledgement was not seen may have lost its SDRAM write
        for (channel, seq), (bucket, before) in self.unacked.items():
            self.table.set_images(channel, bucket, self.table.images(channel, bucket) + before)
        self.unacked.clear()

    def expiry_window(self, entry):
        """Earliest and latest age at which an entry passes the hold bound:
        ages are kept in quarters of the bound and swept, and a punted
        entry's age starts when the sweep takes up its punt-sent report."""
        bound = self.scenario.hold_bound_ns * PS_PER_NS
        pickup = SENT_PICKUP if entry.sent_at is not None else 0
        return bound, bound + bound // 4 + SWEEP_LATE + pickup

    def check_ages(self, line):
        for entry in self.entries.values():
            if entry.late_reported or entry.timed_out:
                continue
            _, latest = self.expiry_window(entry)
            if entry.expired:
                if self.settled_at_link_up(entry) and line.time - self.link_up_since > LINK_UP_FREE:
                    entry.late_reported = True
                    self.fail(line, f"expired outbound entry {entry.index} ({pkg.key_text(entry.key)}) still "
                                    f"live {LINK_UP_FREE // US} us after link-up")
                continue
            if entry.releasing or entry.age_start is None:
                continue
            if line.time - entry.age_start > latest:
                entry.late_reported = True
                self.fail(line, f"entry {entry.index} ({pkg.key_text(entry.key)}) passed the hold bound "
                                f"without expiring by an age of {latest / US:.3f} us")

    # =====================================================================
    # Outputs
    # =====================================================================

    def on_port_out(self, line):
        port, data, flags = line.fields["port"], line.fields["frame"], line.fields["flags"]
        if flags == "bad_fcs":
            self.cut_frame(line, port, data)
            return
        self.observe(("port", port), data, line, f"frame on port {port}")

    def cut_frame(self, line, port, data):
        """A frame with a bad FCS is permitted only when a clk_core or
        clk_tx125 reset cut it on the wire, and then as the first bytes of a
        frame predicted for the port. It is not delivered, so it neither
        matches nor removes its prediction."""
        # A clk_tx125 reset stops the line at once, so the PHY takes the last
        # four bytes seen as the FCS and the reset falls in the byte after them.
        start = line.time - CUT_LEAD
        end = line.time + (len(data) + 5) * BYTE_TIME
        cause = next((domain for domain in ("core", "tx125") for asserted in self.reset_asserts[domain]
                      if start <= asserted <= end), None)
        if cause is None:
            self.fail(line, f"port {port} sent a frame with a bad FCS ({len(data)} bytes) that no clk_core or "
                            f"clk_tx125 reset cut")
            return
        predicted = any(option[:len(data)] == data for queue in self.queues[("port", port)].values()
                        for item in queue for option in item.options)
        if not predicted:
            self.fail(line, f"port {port} sent a frame cut by a {cause} reset whose {len(data)} bytes begin no "
                            f"frame predicted for the port: {self._describe(('port', port), data)}")
            return
        self.report.counters[f"port frames cut by {cause} reset"] += 1

    def on_msg_out(self, line):
        data = line.fields["message"]
        kind, header, _ = pkg.parse_message(data)
        self.report.counters["msg_out " + pkg.MSG_NAMES[kind]] += 1
        self.host_outs[line.fields["cls"]].append(data)
        if kind == pkg.MSG_STATUS:
            self.report.counters["STATUS not checked"] += 1
            self.status_since_loss = True
            return
        if kind == pkg.MSG_PUNT_QUERY:
            query = self.queries.get((header["entry"], header["gen"]))
            if query is None or not query.matches(data):
                self.fail(line, f"unexpected {pkg.describe_message(data)}")
            else:
                query.seen = True
                self.report.passed += 1
            return
        if kind == pkg.MSG_UPDATE_ACK:
            # an acknowledgement ahead of any completion of its own decides an unsure message
            for message in self.taken:
                if message.unsure and message.seq == header["seq"]:
                    self.resolve_repeat(message)
                    break
        self.observe(("host", line.fields["cls"]), data, line, "message")

    def on_host_recv(self, line):
        sent = self.host_outs[line.fields["cls"]]
        data = line.fields["message"]
        while sent and sent[0] != data:
            sent.pop(0)
        if not sent:
            self.fail(line, f"host received a message the core never sent: {pkg.describe_message(data)}")
        else:
            sent.pop(0)

    # =====================================================================
    # Run
    # =====================================================================

    def run(self):
        handlers = {
            "port_in": self.on_port_in, "msg_in": self.on_msg_in, "cpl": self.on_cpl, "decide": self.on_decide,
            "rel": self.on_rel, "copy": self.on_copy, "free": self.on_free, "expire": self.on_expire,
            "token": self.on_token, "sent": self.on_sent,
            "link": self.on_link, "sdram": self.on_sdram, "reset": self.on_reset,
            "port_out": self.on_port_out, "msg_out": self.on_msg_out, "host_recv": self.on_host_recv,
        }
        for line in self.record.lines:
            self.now = line.time
            if line.kind == "epoch":
                self.epoch = line.time
                continue
            handler = handlers.get(line.kind)
            if handler is not None:
                try:
                    handler(line)
                except ValueError as error:
                    self.fail(line, f"malformed contents: {error}")
        self.finish()
        return self.report

    def finish(self):
        end = self.record.lines[-1]
        self.now = end.time
        self.check_ages(end)
        if self.epoch is None:
            self.report.fail("record has no 'epoch' line, so scenario times cannot be placed")
        self.check_all_decided()
        for line in self.record.lines:
            if line.kind == "dec" and not line.fields.get("used"):
                self.fail(line, f"decision for tag {line.fields['decision']['frame_tag']} without a completion")
        for dest, flows in self.queues.items():
            for queue in flows.values():
                for item in queue:
                    if not item.optional:
                        self.report.fail(f"missing {item.text} (predicted at {item.time} ps)")
        for query in self.queries.values():
            if not query.seen and not query.optional:
                self.report.fail(f"missing {query.text}")
        for message in self.taken:
            if message.unsure and self.link_up:
                self.report.fail(f"table message seq {message.seq} taken after a clk_core reset was neither "
                                 f"applied again nor acknowledged as a repeat")
        self.check_all_completed()
        for flow, queue in self.pending.items():
            for frame in queue:
                self.lost_frames.append((frame, None))
        for frame, reason in self.lost_frames:
            if reason is not None or self.recently_reset(f"rxc{frame.ingress - 1}", frame.arrival) \
                    or self.recently_reset("core", frame.arrival):
                self.report.counters["frames lost in reset"] += 1
                continue
            self.report.fail(f"frame of {pkg.key_text(frame.key)} ingress {frame.ingress} arriving at "
                             f"{frame.arrival} ps never completed its lookup")
        if not self.link_up and self.epoch is not None:
            cause = self.cause_end(self.link_down_since)
            if cause is None or end.time - cause > LINK_RETURN:
                self.report.fail("link still down at the end of the run")
