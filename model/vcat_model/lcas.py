# =============================================================================
# lcas.py : LCAS source and sink decisions of one group
# =============================================================================
#
# The control word that a member sends in packet k describes its payload in
# packet k + 1. Both sides therefore change the member order exactly at a
# packet boundary, and the sink applies the order received in packet k when
# its reader reaches the first byte of packet k + 1.

from .vc12 import (CTRL_ADD, CTRL_DNU, CTRL_EOS, CTRL_FIXED, CTRL_IDLE,
                   CTRL_NORM)

# Source member states
IDLE = "IDLE"
ADD = "ADD"
NORM = "NORM"
DNU = "DNU"

IDLE_SQ = 63
RS_ACK_TIMEOUT = 16


class Source:
    """Source side of one group.

    At each packet boundary the source applies, in this order: MST changes of
    sequence members (NORM to DNU on FAIL, DNU to NORM on OK), then at most one
    change of the sequence (a removal first, else the lowest ADD member whose
    MST is OK joins as the new end of sequence), then new add commands. After a
    change of the sequence no other change is made until RS-Ack toggles or
    RS_ACK_TIMEOUT packets have passed.
    """

    def __init__(self, lcas=True):
        self.lcas = lcas
        self.state = {}
        self.sq = {}
        self.pending_add = []
        self.pending_remove = []
        self.waiting = 0
        self.last_rs_ack = 0
        self.sent_payload = []

    # Commands
    def provision_fixed(self, members):
        for sq, member in enumerate(members):
            self.state[member] = NORM
            self.sq[member] = sq

    def add(self, member):
        self.pending_add.append(member)

    def remove(self, member):
        self.pending_remove.append(member)

    # Views
    def sequence(self):
        members = [m for m, s in self.state.items() if s in (NORM, DNU)]
        return sorted(members, key=lambda m: self.sq[m])

    def control(self, member):
        """CTRL and SQ that the member sends in the current packet."""
        state = self.state.get(member, IDLE)
        if not self.lcas:
            return CTRL_FIXED, self.sq.get(member, IDLE_SQ)
        if state == IDLE:
            return CTRL_IDLE, IDLE_SQ
        if state == ADD:
            return CTRL_ADD, self.sq[member]
        if state == DNU:
            return CTRL_DNU, self.sq[member]
        last = self.sequence()[-1]
        return (CTRL_EOS if member == last else CTRL_NORM), self.sq[member]

    # Packet boundary
    def boundary(self, mst_fail, rs_ack):
        """Decide the packet about to be sent.

        mst_fail: SQ numbers last reported FAIL by the far sink.
        rs_ack: the last RS-Ack received from the far sink.
        Returns the members that carry payload in this packet, by SQ.
        """
        carrying = list(self.sent_payload)
        if not self.lcas:
            self.sent_payload = self.sequence()
            return carrying

        # Acknowledgement
        if self.waiting:
            if rs_ack != self.last_rs_ack:
                self.waiting = 0
            else:
                self.waiting += 1
                if self.waiting > RS_ACK_TIMEOUT:
                    self.waiting = 0
        self.last_rs_ack = rs_ack

        # Member status
        for member in self.sequence():
            if self.state[member] == NORM and self.sq[member] in mst_fail:
                self.state[member] = DNU
            elif self.state[member] == DNU and self.sq[member] not in mst_fail:
                self.state[member] = NORM

        # Sequence change
        if not self.waiting:
            if self.pending_remove:
                self._leave(self.pending_remove.pop(0))
            else:
                joining = [m for m, s in self.state.items()
                           if s == ADD and self.sq[m] == len(self.sequence())
                           and self.sq[m] not in mst_fail]
                if joining:
                    self.state[joining[0]] = NORM
                    self.waiting = 1

        # New members
        while self.pending_add:
            member = self.pending_add.pop(0)
            if self.state.get(member, IDLE) == IDLE:
                self.sq[member] = self._next_sq()
                self.state[member] = ADD

        self.sent_payload = [m for m in self.sequence() if self.state[m] == NORM]
        return carrying

    def _next_sq(self):
        used = [self.sq[m] for m, s in self.state.items() if s in (NORM, DNU, ADD)]
        return max(used) + 1 if used else 0

    def _leave(self, member):
        state = self.state.get(member, IDLE)
        if state == IDLE:
            return
        old = self.sq[member]
        self.state[member] = IDLE
        self.sq[member] = IDLE_SQ
        for other, other_state in self.state.items():
            if other_state != IDLE and self.sq[other] > old:
                self.sq[other] -= 1
        if state in (NORM, DNU):
            self.waiting = 1


class Sink:
    """Sink side of one group.

    The read order of packet k + 1 is the members whose packet k carried
    NORM, EOS or FIXED, by the SQ that they sent. RS-Ack toggles at each read
    boundary at which that order changes. MST of an SQ is OK when a member
    sending that SQ with CTRL other than IDLE is aligned, has no signal fail
    and fits the deskew window.
    """

    def __init__(self):
        self.order = []
        self.rs_ack = 0

    @staticmethod
    def read_order(packets):
        """packets: {member: decoded packet of one MFI}."""
        carrying = [(p["sq"], m) for m, p in packets.items()
                    if p["ctrl"] in (CTRL_NORM, CTRL_EOS, CTRL_FIXED)]
        return [m for sq, m in sorted(carrying)]

    def boundary(self, packets):
        order = self.read_order(packets)
        if order != self.order:
            if self.order or order:
                self.rs_ack ^= 1
            self.order = order
        return order

    @staticmethod
    def mst_fail(packets, member_ok):
        """Set of SQ numbers to report FAIL (all 64 minus those that are OK)."""
        ok = {p["sq"] for m, p in packets.items()
              if p["ctrl"] != CTRL_IDLE and member_ok.get(m, False)}
        return set(range(64)) - ok
