# =============================================================================
# system.py : chip model with the add bus looped to the drop bus
# =============================================================================
#
# Time advances one VC-12 multiframe (500 us) at a time. Every member's add
# multiframe is delayed by a whole number of multiframes on its way back, so
# a delay of 3 is 408 bytes, or 1.5 ms. The chip's own sink reports MST and
# RS-Ack through its add side, which is how a loopback closes the LCAS loop.

from collections import deque

from . import gfp, lcas
from .line import PAYLOAD_BYTES
from .vc12 import (K4_MULTIFRAME, LABEL_EXTENDED, MFI_COUNT, MST_PER_PACKET,
                   MemberSink, MemberSource, mst_field, mst_first_sq,
                   packet_bits)
from .vcat import DeskewGroup

CHUNK = 8


class Group:
    def __init__(self, members, lcas_mode):
        self.members = list(members)
        self.gfp_source = gfp.Source()
        self.lcas_source = lcas.Source(lcas_mode)
        if not lcas_mode:
            self.lcas_source.provision_fixed(members)
        self.payload = []
        self.deskew = DeskewGroup()
        self.lcas_sink = lcas.Sink()
        self.gfp_sink = gfp.Sink()
        self.packets = {}
        self.sink_mst_fail = set(range(64))
        self.far_mst_fail = set(range(64))
        self.far_rs_ack = 0
        self.started = False
        self.delivered = []
        self.member_ok = {}


class LoopbackChip:
    def __init__(self, groups, delays, lcas_groups=()):
        """groups: {group: [members]}; delays: {member: multiframes}."""
        self.groups = {g: Group(m, g in lcas_groups) for g, m in groups.items()}
        self.group_of = {m: g for g, ms in groups.items() for m in ms}
        self.delays = dict(delays)
        self.sources = {m: MemberSource() for m in self.group_of}
        self.sinks = {m: MemberSink() for m in self.group_of}
        self.lines = {m: deque() for m in self.group_of}
        self.failed = set()
        self.multiframe = 0

    # Add side
    def _add_packet_boundary(self):
        mfi = (self.multiframe // K4_MULTIFRAME) % MFI_COUNT
        for group in self.groups.values():
            group.payload = group.lcas_source.boundary(group.far_mst_fail,
                                                       group.far_rs_ack)
        self.packet_words = {}
        for member, g in self.group_of.items():
            group = self.groups[g]
            ctrl, sq = group.lcas_source.control(member)
            self.packet_words[member] = packet_bits(
                mfi, sq, ctrl, 0, group.lcas_sink.rs_ack,
                mst_field(mfi, group.sink_mst_fail))

    def _add_multiframe(self):
        payloads = {m: bytes(PAYLOAD_BYTES) for m in self.group_of}
        for group in self.groups.values():
            count = len(group.payload)
            if count == 0:
                continue
            stream = group.gfp_source.take(count * PAYLOAD_BYTES)
            for i, member in enumerate(group.payload):
                payloads[member] = stream[i::count]
        for member in self.group_of:
            data = self.sources[member].multiframe_bytes(
                payloads[member], self.packet_words[member], LABEL_EXTENDED)
            self.lines[member].append(data)

    # Drop side
    def _drop_multiframe(self):
        self.arrivals = {}
        for member, line in self.lines.items():
            if len(line) <= self.delays.get(member, 0):
                continue
            data = line.popleft()
            sink = self.sinks[member]
            group = self.groups[self.group_of[member]]
            count = len(sink.packets)
            self.arrivals[member] = sink.multiframe(data)
            for packet in sink.packets[count:]:
                group.packets.setdefault(packet["mfi"], {})[member] = packet
                first = mst_first_sq(packet["mfi"])
                for i in range(MST_PER_PACKET):
                    fail = (packet["mst"] >> (MST_PER_PACKET - 1 - i)) & 1
                    if fail:
                        group.far_mst_fail.add(first + i)
                    else:
                        group.far_mst_fail.discard(first + i)
                group.far_rs_ack = packet["rs_ack"]

    def _member_ok(self, member, group):
        sink = self.sinks[member]
        if member in self.failed or not sink.aligned or sink.label != LABEL_EXTENDED:
            return False
        live = set(group.lcas_sink.order)
        return group.deskew.delay_fits(member, live)

    def _write_and_read(self):
        # Members write in interleaved chunks with reads between them, as the
        # line interleaves their bytes, so that a member's lead over the
        # reader stays close to its real value.
        for start in range(0, PAYLOAD_BYTES, CHUNK):
            for member, released in self.arrivals.items():
                deskew = self.groups[self.group_of[member]].deskew
                for mfi, aligned, byte in released[start:start + CHUNK]:
                    deskew.write(member, mfi, aligned, byte)
            for group in self.groups.values():
                self._read(group)

    def _read(self, group):
        while True:
            self._settle_order(group)
            data = group.deskew.read()
            if not data:
                break
            group.delivered += group.gfp_sink.feed(data)

    def _status(self):
        for group in self.groups.values():
            group.member_ok = {m: self._member_ok(m, group) for m in group.members}
            group.deskew.failed = {m for m in group.lcas_sink.order
                                   if not group.member_ok[m]}
            latest = self._latest_packets(group)
            group.sink_mst_fail = lcas.Sink.mst_fail(latest, group.member_ok)

    def _latest_packets(self, group):
        latest = {}
        for mfi in sorted(group.packets):
            latest.update(group.packets[mfi])
        return latest

    def _settle_order(self, group):
        """Fix the read order of the next packet once the packets that set it are in.

        The reader waits at a packet boundary for every live member and every
        member whose MST is OK, a joining one included. A member that does not
        fit the deskew window is not waited for, and is read as filler if its
        packets put it in the order.
        """
        deskew = group.deskew
        live = set(group.lcas_sink.order)
        waited = [m for m in group.members
                  if self.sinks[m].aligned and m not in self.failed
                  and (m in live or group.member_ok.get(m, True))]
        if not waited:
            return
        if deskew.read_position is None:
            if any(self.sinks[m].mfi is None for m in waited):
                return
            first = self.sinks[waited[0]].mfi
            if any(self.sinks[m].mfi != first for m in waited):
                return
            deskew.start(first)
        needed = deskew.read_position // (K4_MULTIFRAME * PAYLOAD_BYTES)
        if needed in deskew.orders:
            return
        done = all(self.sinks[m].mfi is not None
                   and (self.sinks[m].mfi - needed) % MFI_COUNT < MFI_COUNT // 2
                   for m in waited)
        if done:
            packets = self._latest_before(group, (needed - 1) % MFI_COUNT)
            order = group.lcas_sink.boundary(packets)
            deskew.failed = {m for m in order
                             if m in self.failed or not group.member_ok.get(m, True)}
            deskew.set_order(needed, order)

    def _latest_before(self, group, mfi):
        """Last good packet of each member up to and including this MFI."""
        latest = {}
        for back in range(MFI_COUNT // 2, -1, -1):
            latest.update(group.packets.get((mfi - back) % MFI_COUNT, {}))
        return latest

    # Time
    def step(self):
        if self.multiframe % K4_MULTIFRAME == 0:
            self._add_packet_boundary()
        self._add_multiframe()
        self._drop_multiframe()
        self._write_and_read()
        self._status()
        self.multiframe += 1
