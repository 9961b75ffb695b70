# ---------------------------------------------------------------------------
# prefix_image.py : prefix tables compiled into table writes
# ---------------------------------------------------------------------------
"""Compiles per-network prefix lists into prefix_engine table writes.

A ``PrefixImage`` mirrors the five tables of the prefix engine (node rows,
route targets, network roots and the two directory ways) and the host's
allocation of them. ``set_network`` and ``remove_network`` return the
writes, as (address, data) pairs, that replace one network's tables by the
update rule: targets and node rows go into free space first, then one write
of the network's root entry switches both families, then the directory
entry of a new network. ``lookup`` searches the compiled image the way the
RTL does. ``register_writes`` turns writes into register accesses.
"""
from .hashing import h3
from .prefix import PrefixTable

# ===========================================================================
# Geometry and formats
# ===========================================================================

NODE_ROWS = 1024
TARGETS = 512
NETWORKS = 512
WAY_ENTRIES = 512
PASSES = 6
ROW_MAX = 1023          # rows field of a root entry

NODE_BASE = 0x000
TARGET_BASE = 0x400
ROOT_BASE = 0x600
WAY_A_BASE = 0x800
WAY_B_BASE = 0xA00

ADDR_BITS = 12
DATA_BITS = 288

KEY_BITS = {4: 32, 6: 128}
SLOTS = {4: 6, 6: 2}
SLOT_BITS = {4: 43, 6: 139}
ROOT_BITS = 36

REG_PREFIX_ADDR = 0x0028
REG_PREFIX_COMMAND = 0x0029
REG_PREFIX_DATA = 0x0030


class CapacityError(Exception):
    pass


def directory_hash(vni):
    """Way A and way B index of a VNI (H3 of the key holding only the VNI)."""
    value = h3(vni << 136)
    return value & 0x1FF, (value >> 9) & 0x1FF


def pack_target_code(index):
    return 0 if index is None else (1 << 9) | index


def pack_root(rows=0, base=0, first=0, last=0, default=None):
    return (rows << 26) | (base << 16) | (first << 13) | (last << 10) | pack_target_code(default)


def unpack_root(word):
    return {
        "rows": (word >> 26) & 0x3FF,
        "base": (word >> 16) & 0x3FF,
        "first": (word >> 13) & 7,
        "last": (word >> 10) & 7,
        "default": word & 0x3FF,
    }


def pack_slot(family, used, key, code):
    return (used << (KEY_BITS[family] + 10)) | (key << 10) | code


def slot_fields(row, family, slot):
    word = (row >> (SLOT_BITS[family] * slot)) & ((1 << SLOT_BITS[family]) - 1)
    return word >> (KEY_BITS[family] + 10), (word >> 10) & ((1 << KEY_BITS[family]) - 1), word & 0x3FF


def levels(rows, family):
    fanout = SLOTS[family] + 1
    count, total, level_size = 0, 0, 1
    while total < rows:
        total += level_size
        level_size *= fanout
        count += 1
    return count


# ===========================================================================
# Boundaries of one table
# ===========================================================================

def boundaries(routes, family):
    """Default target and sorted (start, target) boundaries of one table.

    ``routes`` maps (prefix, length) to a target (value, nexthop), as in
    PrefixTable. The address space is cut at every prefix start and every
    prefix end, each piece takes its longest matching prefix, and equal
    neighbours are merged.
    """
    bits = KEY_BITS[family]
    points = {0}
    for prefix, length in routes:
        points.add(prefix)
        end = prefix + (1 << (bits - length))
        if end < (1 << bits):
            points.add(end)

    def answer(address):
        for length in range(bits, -1, -1):
            mask = ((1 << length) - 1) << (bits - length)
            target = routes.get((address & mask, length))
            if target is not None:
                return target
        return None

    ordered = sorted(points)
    default = answer(0)
    result, previous = [], default
    for point in ordered[1:]:
        target = answer(point)
        if target != previous:
            result.append((point, target))
            previous = target
    return default, result


def inorder_slots(rows, family):
    """Slots (row, slot) of a complete tree of ``rows`` rows in key order."""
    keys = SLOTS[family]
    order = []

    def visit(row):
        if row >= rows:
            return
        for branch in range(keys + 1):
            visit(row * (keys + 1) + branch + 1)
            if branch < keys:
                order.append((row, branch))

    visit(0)
    return order


# ===========================================================================
# Image
# ===========================================================================

class PrefixImage:

    def __init__(self):
        self.nodes = [0] * NODE_ROWS
        self.targets = [0] * TARGETS
        self.roots = [0] * NETWORKS
        self.ways = {"a": [0] * WAY_ENTRIES, "b": [0] * WAY_ENTRIES}

        # host allocation state
        self.target_index = {}                 # (value, nexthop) -> index
        self.target_refs = [0] * TARGETS
        self.network_index = {}                # vni -> network
        self.network_place = {}                # vni -> (way, index)
        self.tables = {}                       # (vni, family) -> table record
        self.row_use = [None] * NODE_ROWS      # None, "whole" or (family, slot mask)
        self.routes = PrefixTable()

    # -----------------------------------------------------------------------
    # writes
    # -----------------------------------------------------------------------

    def _write(self, writes, address, data):
        if address < TARGET_BASE:
            self.nodes[address - NODE_BASE] = data
        elif address < ROOT_BASE:
            self.targets[address - TARGET_BASE] = data
        elif address < WAY_A_BASE:
            self.roots[address - ROOT_BASE] = data
        elif address < WAY_B_BASE:
            self.ways["a"][address - WAY_A_BASE] = data
        else:
            self.ways["b"][address - WAY_B_BASE] = data
        writes.append((address, data))

    # -----------------------------------------------------------------------
    # allocation
    # -----------------------------------------------------------------------

    def _take_target(self, target, writes):
        if target is None:
            return None
        index = self.target_index.get(target)
        if index is None:
            free = [i for i in range(TARGETS) if self.target_refs[i] == 0]
            if not free:
                raise CapacityError("no free route target")
            index = free[0]
            self.target_index[target] = index
            value, nexthop = target
            self._write(writes, TARGET_BASE + index, (nexthop << 128) | value)
        self.target_refs[index] += 1
        return index

    def _drop_target(self, index):
        if index is None:
            return
        self.target_refs[index] -= 1
        if self.target_refs[index] == 0:
            for target, held in list(self.target_index.items()):
                if held == index:
                    del self.target_index[target]

    def _free_run(self, count):
        run = 0
        for row in range(NODE_ROWS):
            run = run + 1 if self.row_use[row] is None else 0
            if run == count:
                return row - count + 1
        raise CapacityError(f"no run of {count} free node rows")

    def _shared_place(self, family, count):
        keys = SLOTS[family]
        want = (1 << count) - 1
        for row, use in enumerate(self.row_use):
            if isinstance(use, tuple) and use[0] == family:
                for first in range(keys - count + 1):
                    if not use[1] & (want << first):
                        return row, first
        row = self._free_run(1)
        self.row_use[row] = (family, 0)
        return row, 0

    # -----------------------------------------------------------------------
    # one table
    # -----------------------------------------------------------------------

    def _build_table(self, vni, family, routes, writes):
        default, points = boundaries(routes, family)
        keys = SLOTS[family]
        record = {"default": self._take_target(default, writes), "codes": [], "rows": 0,
                  "base": 0, "first": 0, "last": keys - 1, "shared": False}
        codes = [self._take_target(target, writes) for _, target in points]
        record["codes"] = codes
        count = len(points)
        if count == 0:
            return record

        if count <= keys:
            row, first = self._shared_place(family, count)
            word = self.nodes[row] if self.row_use[row][1] else 0
            for slot, ((start, _), code) in enumerate(zip(points, codes)):
                shift = SLOT_BITS[family] * (first + slot)
                word &= ~(((1 << SLOT_BITS[family]) - 1) << shift)
                word |= pack_slot(family, 1, start, pack_target_code(code)) << shift
            self.row_use[row] = (family, self.row_use[row][1] | (((1 << count) - 1) << first))
            self._write(writes, NODE_BASE + row, word)
            record.update(rows=1, base=row, first=first, last=first + count - 1, shared=True)
            return record

        rows = -(-count // keys)
        if levels(rows, family) > PASSES or rows > ROW_MAX:
            raise CapacityError(f"network {vni} IPv{family} needs {rows} rows, deeper than {PASSES} levels")
        base = self._free_run(rows)
        words = [0] * rows
        for position, (row, slot) in enumerate(inorder_slots(rows, family)):
            if position < count:
                start, _ = points[position]
                words[row] |= pack_slot(family, 1, start, pack_target_code(codes[position])) \
                    << (SLOT_BITS[family] * slot)
        for row in range(rows):
            self.row_use[base + row] = "whole"
            self._write(writes, NODE_BASE + base + row, words[row])
        record.update(rows=rows, base=base)
        return record

    def _release_table(self, family, record):
        if record is None:
            return
        self._drop_target(record["default"])
        for code in record["codes"]:
            self._drop_target(code)
        if record["rows"] == 0:
            return
        if record["shared"]:
            row = record["base"]
            mask = ((1 << (record["last"] - record["first"] + 1)) - 1) << record["first"]
            remaining = self.row_use[row][1] & ~mask
            self.row_use[row] = (family, remaining) if remaining else None
        else:
            for row in range(record["base"], record["base"] + record["rows"]):
                self.row_use[row] = None

    @staticmethod
    def _root_word(record):
        if record is None:
            return pack_root()
        return pack_root(record["rows"], record["base"], record["first"], record["last"],
                         record["default"])

    # -----------------------------------------------------------------------
    # directory
    # -----------------------------------------------------------------------

    def _place_network(self, vni, network, writes):
        """Cuckoo insertion that keeps every present VNI findable at each write."""
        def entry(owner):
            return (1 << 33) | (owner << 9) | self.network_index[owner]

        def slots_of(owner):
            index_a, index_b = directory_hash(owner)
            return [("a", index_a), ("b", index_b)]

        occupant = {place: owner for owner, place in self.network_place.items()}
        # breadth-first search for a path ending at a free slot
        start = slots_of(vni)
        parent = {slot: None for slot in start}
        queue = list(start)
        goal = None
        while queue and len(parent) < 4 * WAY_ENTRIES:
            slot = queue.pop(0)
            if slot not in occupant:
                goal = slot
                break
            owner = occupant[slot]
            for other in slots_of(owner):
                if other not in parent:
                    parent[other] = slot
                    queue.append(other)
        if goal is None:
            raise CapacityError(f"no directory place for network {vni}")

        self.network_index[vni] = network
        path = []
        slot = goal
        while slot is not None:
            path.append(slot)
            slot = parent[slot]
        # path runs goal ... first; move the occupants from the free end back
        for position in range(len(path) - 1):
            target_slot, source_slot = path[position], path[position + 1]
            owner = occupant[source_slot]
            way, index = target_slot
            self._write(writes, (WAY_A_BASE if way == "a" else WAY_B_BASE) + index, entry(owner))
            self.network_place[owner] = target_slot
            occupant[target_slot] = owner
        way, index = path[-1]
        self._write(writes, (WAY_A_BASE if way == "a" else WAY_B_BASE) + index, entry(vni))
        self.network_place[vni] = path[-1]

    # -----------------------------------------------------------------------
    # public
    # -----------------------------------------------------------------------

    def set_network(self, vni, routes):
        """Writes that replace network ``vni``'s tables with ``routes``.

        ``routes`` holds (family, prefix, length, value, nexthop) tuples. An
        empty list removes the network.
        """
        table = PrefixTable((vni, family, prefix, length, value, nexthop)
                            for family, prefix, length, value, nexthop in routes)
        if not any(table.routes.values()):
            return self.remove_network(vni)

        writes = []
        new = {}
        for family in (4, 6):
            routes_of = table.routes.get((vni, family), {})
            new[family] = self._build_table(vni, family, routes_of, writes) if routes_of else None

        network = self.network_index.get(vni)
        fresh = network is None
        if fresh:
            used = set(self.network_index.values())
            free = [n for n in range(NETWORKS) if n not in used]
            if not free:
                raise CapacityError("no free network root")
            network = free[0]

        # the switch
        self._write(writes, ROOT_BASE + network,
                    (self._root_word(new[6]) << ROOT_BITS) | self._root_word(new[4]))
        if fresh:
            self._place_network(vni, network, writes)

        for family in (4, 6):
            self._release_table(family, self.tables.pop((vni, family), None))
            if new[family] is not None:
                self.tables[(vni, family)] = new[family]
        for family in (4, 6):
            self.routes.routes.pop((vni, family), None)
            if table.routes.get((vni, family)):
                self.routes.routes[(vni, family)] = dict(table.routes[(vni, family)])
        return writes

    def remove_network(self, vni):
        writes = []
        if vni not in self.network_index:
            return writes
        way, index = self.network_place.pop(vni)
        self._write(writes, (WAY_A_BASE if way == "a" else WAY_B_BASE) + index, 0)
        del self.network_index[vni]
        for family in (4, 6):
            self._release_table(family, self.tables.pop((vni, family), None))
            self.routes.routes.pop((vni, family), None)
        return writes

    def load(self, routes):
        """Writes for every network of ``routes`` (vni, family, prefix, length, value, nexthop)."""
        grouped = {}
        for vni, family, prefix, length, value, nexthop in routes:
            grouped.setdefault(vni, []).append((family, prefix, length, value, nexthop))
        writes = []
        for vni in grouped:
            writes += self.set_network(vni, grouped[vni])
        return writes

    def used_rows(self):
        return sum(use is not None for use in self.row_use)

    def lookup(self, vni, ipv6, address):
        """Route target (value, nexthop) found in the image, or None."""
        family = 6 if ipv6 else 4
        address &= (1 << KEY_BITS[family]) - 1
        network = None
        for way, index in zip(("a", "b"), directory_hash(vni)):
            word = self.ways[way][index]
            if (word >> 33) & 1 and (word >> 9) & 0xFFFFFF == vni:
                network = word & 0x1FF
                break
        if network is None:
            return None

        root = unpack_root((self.roots[network] >> (ROOT_BITS if ipv6 else 0)) & ((1 << ROOT_BITS) - 1))
        keys = SLOTS[family]
        code, index = root["default"], 0
        for _ in range(PASSES):
            if index >= root["rows"]:
                break
            row = self.nodes[(root["base"] + index) % NODE_ROWS]
            highest = None
            for slot in range(keys):
                used, key, slot_code = slot_fields(row, family, slot)
                if used and root["first"] <= slot <= root["last"] and key <= address:
                    highest = slot
                    code = slot_code
            branch = 0 if highest is None else highest + 1
            index = index * (keys + 1) + branch + 1

        if not code >> 9:
            return None
        word = self.targets[code & 0x1FF]
        return word & ((1 << 128) - 1), (word >> 128) & 0x3FF


# ===========================================================================
# Register accesses
# ===========================================================================

def register_writes(writes, staged=None):
    """(register, value) accesses that send ``writes`` through the staging registers.

    ``staged`` holds the data words already in the staging registers (a list
    of nine, updated in place); words that already hold the value are skipped.
    """
    if staged is None:
        staged = [None] * (DATA_BITS // 32)
    accesses = []
    for address, data in writes:
        for word in range(DATA_BITS // 32):
            value = (data >> (32 * word)) & 0xFFFFFFFF
            if staged[word] != value:
                accesses.append((REG_PREFIX_DATA + word, value))
                staged[word] = value
        accesses.append((REG_PREFIX_ADDR, address))
        accesses.append((REG_PREFIX_COMMAND, 1))
    return accesses
