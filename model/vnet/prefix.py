# ---------------------------------------------------------------------------
# prefix.py : per-network longest-prefix match
# ---------------------------------------------------------------------------
"""Longest-prefix match per network and family.

A route is (vni, family, prefix, length, value, nexthop) with the prefix in
the key's address form (IPv4 in the low 32 bits). ``match`` returns the
route target (value, nexthop) of the longest matching prefix or None.
"""


class PrefixTable:

    def __init__(self, routes=()):
        self.routes = {}
        for route in routes:
            self.add(*route)

    def add(self, vni, family, prefix, length, value, nexthop):
        bits = 32 if family == 4 else 128
        if not 0 <= length <= bits:
            raise ValueError(f"prefix length {length} out of range for IPv{family}")
        mask = ((1 << length) - 1) << (bits - length)
        self.routes.setdefault((vni, family), {})[(prefix & mask, length)] = (value, nexthop)

    def match(self, vni, ipv6, address):
        family = 6 if ipv6 else 4
        bits = 128 if ipv6 else 32
        table = self.routes.get((vni, family))
        if not table:
            return None
        for length in range(bits, -1, -1):
            mask = ((1 << length) - 1) << (bits - length)
            target = table.get((address & mask, length))
            if target is not None:
                return target
        return None
