# =============================================================================
# vcat.py : member distribution, deskew banks and reassembly
# =============================================================================

from .line import PAYLOAD_BYTES
from .vc12 import K4_MULTIFRAME, MFI_COUNT

# Deskew sizes
BANKS = 8
MEMBER_DEPTH = 512
LANES = 8
PACKET_SPAN = K4_MULTIFRAME * PAYLOAD_BYTES
POSITION_SPAN = MFI_COUNT * PACKET_SPAN
DELAY_LIMIT = 440
FILLER = 0x00

# Member rates
BYTES_PER_MS = 2 * PAYLOAD_BYTES


def absolute_position(mfi, aligned):
    """Position of a payload byte in the 512 ms multiframe."""
    return mfi * PACKET_SPAN + aligned


def buffer_index(mfi, aligned):
    """Byte index 0..511 in the member's deskew area.

    A packet spans 4352 = 8.5 * 512 bytes, so the odd MFI adds 256.
    """
    return (aligned + 256 * (mfi % 2)) % MEMBER_DEPTH


def bank_location(member, mfi, aligned):
    """Bank, word address and byte lane of a member's payload byte."""
    index = buffer_index(mfi, aligned)
    word = (member // BANKS) * (MEMBER_DEPTH // LANES) + index // LANES
    return member % BANKS, word, index % LANES


def forward_distance(later, earlier):
    """Distance from earlier to later on the circular position scale."""
    return (later - earlier) % POSITION_SPAN


class DeskewGroup:
    """Reassembly of one group from its members' aligned payload bytes.

    A position is read once every live member has written it. Live members
    that have failed are read as filler and never hold the reader up. The read
    order of a packet is the order in force at that packet's first byte.
    """

    def __init__(self):
        self.store = {}
        self.written = {}
        self.read_position = None
        self.orders = {}
        self.failed = set()

    def write(self, member, mfi, aligned, byte):
        position = absolute_position(mfi, aligned)
        self.store[(member, position)] = byte
        self.written[member] = (position + 1) % POSITION_SPAN

    def set_order(self, mfi, order):
        """Read order (members by SQ) for the packet with this MFI."""
        self.orders[mfi] = list(order)

    def start(self, mfi):
        """Begin reading at the first byte of the packet with this MFI."""
        self.read_position = absolute_position(mfi, 0)

    def lead(self, member):
        """Bytes written by a member beyond the group read position."""
        if member not in self.written or self.read_position is None:
            return None
        return forward_distance(self.written[member], self.read_position)

    def delay_fits(self, member, live):
        """Delay check of the specification for a live or joining member.

        A member must not lead the read position by more than DELAY_LIMIT, and
        a joining member must not trail the most advanced live member by more
        than DELAY_LIMIT, because the reader will wait for it.
        """
        if member not in self.written:
            return False
        if member in live:
            lead = self.lead(member)
            return lead is not None and lead <= DELAY_LIMIT
        ahead = [self.written[m] for m in live if m in self.written and m not in self.failed]
        if self.read_position is None or not ahead:
            return True
        lead = forward_distance(self.written[member], self.read_position)
        if lead <= DELAY_LIMIT:
            return True
        trail = max(forward_distance(w, self.written[member]) for w in ahead)
        return trail <= DELAY_LIMIT

    def _ready(self, member, position):
        if member in self.failed:
            return True
        written = self.written.get(member)
        if written is None:
            return False
        return 0 < forward_distance(written, position) <= MEMBER_DEPTH

    def read(self):
        """Read every complete position; return the group's bytes in order."""
        out = bytearray()
        if self.read_position is None:
            return bytes(out)
        while True:
            mfi, aligned = divmod(self.read_position, PACKET_SPAN)
            order = self.orders.get(mfi)
            if order is None:
                break
            if not all(self._ready(m, self.read_position) for m in order):
                break
            for member in order:
                if member in self.failed:
                    out.append(FILLER)
                else:
                    out.append(self.store.pop((member, self.read_position), FILLER))
            self.read_position = (self.read_position + 1) % POSITION_SPAN
            if aligned == PACKET_SPAN - 1:
                self.orders.pop(mfi, None)
        return bytes(out)
