# ---------------------------------------------------------------------------
# registers.py : reg_block configuration registers
# ---------------------------------------------------------------------------
"""Addresses and reset values of the registers that the host writes as
configuration (doc/register_map.rst), the writes that set them from a
scenario, and the values that classification and encapsulation read.

API: ``configuration_writes(plan)`` and ``next_hop_writes(plan)`` return
(address, data) pairs; ``Registers`` holds the words written since the last
clk_core reset.
"""

# ===========================================================================
# Register map
# ===========================================================================

TABLE_LOADED = 0x0003
RESET_REQUEST = 0x0004
HOLD_BOUND = 0x0007
VXLAN_PORT = 0x0008
UNDERLAY_IPV4 = 0x0009
TABLE_SEQ = 0x000A
UNDERLAY_IPV6 = 0x000C
PORT_MAC = 0x0010
NH_INDEX = 0x0020
NH_ENTRY_HI = 0x0021
NH_ENTRY_LO = 0x0022
NH_COMMAND = 0x0023

# every register not named here resets to zero
RESET_VALUES = {HOLD_BOUND: 200, VXLAN_PORT: 4789}

# registers that classify received frames
CLASSIFY = frozenset({VXLAN_PORT, UNDERLAY_IPV4, *range(UNDERLAY_IPV6, UNDERLAY_IPV6 + 4),
                      *range(PORT_MAC, PORT_MAC + 8)})


# ===========================================================================
# Configuration of a scenario
# ===========================================================================

def configuration_writes(plan):
    """Port MACs, underlay addresses, VXLAN port and hold bound, in the
    order that the host writes them."""
    writes = []
    for port in sorted(plan.port_macs):
        mac = plan.port_macs[port]
        writes.append((PORT_MAC + 2 * port, mac >> 32))
        writes.append((PORT_MAC + 2 * port + 1, mac & 0xFFFF_FFFF))
    writes.append((UNDERLAY_IPV4, plan.underlay_ipv4))
    for word in range(4):
        writes.append((UNDERLAY_IPV6 + word, (plan.underlay_ipv6 >> (96 - 32 * word)) & 0xFFFF_FFFF))
    writes.append((VXLAN_PORT, plan.vxlan_port))
    writes.append((HOLD_BOUND, plan.hold_bound_ns // 1000))
    return writes


def next_hop_writes(plan):
    writes = []
    for index in sorted(plan.nexthops):
        port, mac = plan.nexthops[index]
        writes.append((NH_INDEX, index))
        writes.append((NH_ENTRY_HI, (port << 16) | (mac >> 32)))
        writes.append((NH_ENTRY_LO, mac & 0xFFFF_FFFF))
        writes.append((NH_COMMAND, 1))
    return writes


# ===========================================================================
# Register state
# ===========================================================================

class Registers:

    def __init__(self, writes=()):
        self.words = {}
        for address, data in writes:
            self.write(address, data)

    def reset(self):
        self.words.clear()

    def write(self, address, data):
        self.words[address] = data & 0xFFFF_FFFF

    def read(self, address):
        return self.words.get(address, RESET_VALUES.get(address, 0))

    def port_mac(self, port):
        return ((self.read(PORT_MAC + 2 * port) & 0xFFFF) << 32) | self.read(PORT_MAC + 2 * port + 1)

    @property
    def underlay_ipv4(self):
        return self.read(UNDERLAY_IPV4)

    @property
    def underlay_ipv6(self):
        value = 0
        for word in range(4):
            value = (value << 32) | self.read(UNDERLAY_IPV6 + word)
        return value

    @property
    def vxlan_port(self):
        return self.read(VXLAN_PORT) & 0xFFFF

    @property
    def hold_bound_ns(self):
        return (self.read(HOLD_BOUND) & 0xFFFF) * 1000
