# =============================================================================
# vc12.py : VC-12 path overhead, V5 BIP-2 and K4 multiframes
# =============================================================================
#
# Bit 1 of an overhead byte is its MSB and is sent first.

from functools import reduce

from .crc import crc3_k4
from .line import (K4_INDEX, PAYLOAD_BYTES, V5_INDEX, VC12_BYTES,
                   payload_index)

# V5 signal labels
LABEL_UNEQUIPPED = 0b000
LABEL_EXTENDED = 0b101

# K4 bit 1 extended signal label multiframe
MFAS = 0b01111111110
MFAS_BITS = 11
EXTENDED_LABEL = 0x1B
K4_MULTIFRAME = 32

# K4 bit 2 control words
CTRL_FIXED = 0b0000
CTRL_ADD = 0b0001
CTRL_NORM = 0b0010
CTRL_EOS = 0b0011
CTRL_IDLE = 0b0101
CTRL_DNU = 0b1111
CTRL_NAMES = {CTRL_FIXED: "FIXED", CTRL_ADD: "ADD", CTRL_NORM: "NORM",
              CTRL_EOS: "EOS", CTRL_IDLE: "IDLE", CTRL_DNU: "DNU"}

# Other overhead bytes
J2_BYTE = 0x00
N2_BYTE = 0x00

MFI_COUNT = 32
MST_PER_PACKET = 8


# -----------------------------------------------------------------------------
# V5
# -----------------------------------------------------------------------------

def bip2(data):
    """BIP-2 over a VC-12 multiframe: bit 1 covers bits 1, 3, 5, 7, bit 2 the rest."""
    folded = reduce(lambda a, b: a ^ b, data, 0)
    odd = bin(folded & 0xAA).count("1") & 1
    even = bin(folded & 0x55).count("1") & 1
    return odd << 1 | even


def v5_byte(bip, rei=0, rfi=0, label=LABEL_EXTENDED, rdi=0):
    return (bip << 6) | (rei << 5) | (rfi << 4) | (label << 1) | rdi


def v5_fields(value):
    return {"bip": value >> 6, "rei": (value >> 5) & 1, "rfi": (value >> 4) & 1,
            "label": (value >> 1) & 7, "rdi": value & 1}


# -----------------------------------------------------------------------------
# K4 bit 1
# -----------------------------------------------------------------------------

def k4_bit1_sequence(label=EXTENDED_LABEL):
    """32 bits: MFAS, 0, extended signal label, 0, eleven reserved zeros."""
    bits = [(MFAS >> (MFAS_BITS - 1 - i)) & 1 for i in range(MFAS_BITS)]
    bits.append(0)
    bits += [(label >> (7 - i)) & 1 for i in range(8)]
    bits.append(0)
    bits += [0] * 11
    return bits


# -----------------------------------------------------------------------------
# K4 bit 2 VCAT and LCAS packet
# -----------------------------------------------------------------------------

def _field(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def packet_bits(mfi, sq, ctrl, gid=0, rs_ack=0, mst=0xFF):
    """32 packet bits; mst bit 7 is the lowest SQ of the packet's eight."""
    bits = _field(mfi, 5) + _field(sq, 6) + _field(ctrl, 4) + [gid]
    bits += [0, 0, 0, 0] + [rs_ack] + _field(mst, 8)
    bits += _field(crc3_k4(bits), 3)
    return bits


def _value(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


def decode_packet(bits):
    """Fields of a 32-bit packet, or None when its CRC-3 fails."""
    if crc3_k4(bits[:29]) != _value(bits[29:32]):
        return None
    return {"mfi": _value(bits[0:5]), "sq": _value(bits[5:11]),
            "ctrl": _value(bits[11:15]), "gid": bits[15],
            "rs_ack": bits[20], "mst": _value(bits[21:29])}


def mst_first_sq(mfi):
    """Lowest SQ whose status a packet with this MFI carries."""
    return MST_PER_PACKET * (mfi % MST_PER_PACKET)


def mst_field(mfi, failed_sqs):
    """MST byte for a packet: 1 = FAIL, first bit = lowest SQ."""
    first = mst_first_sq(mfi)
    value = 0
    for i in range(MST_PER_PACKET):
        value = value << 1 | (1 if (first + i) in failed_sqs else 0)
    return value


# -----------------------------------------------------------------------------
# Member transmit
# -----------------------------------------------------------------------------

class MemberSource:
    """Builds the 140 VC-12 bytes of one member multiframe by multiframe."""

    def __init__(self):
        self.previous_bip = 0
        self.multiframe = 0

    def multiframe_bytes(self, payload, packet, label=LABEL_EXTENDED,
                         rei=0, rdi=0):
        """payload: 136 bytes; packet: the 32 bits of the current K4 packet."""
        bit_index = self.multiframe % K4_MULTIFRAME
        data = bytearray(VC12_BYTES)
        for index in range(VC12_BYTES):
            p = payload_index(index)
            if p is not None:
                data[index] = payload[p]
        data[V5_INDEX] = v5_byte(self.previous_bip, rei, 0, label, rdi)
        data[35] = J2_BYTE
        data[70] = N2_BYTE
        bit1 = k4_bit1_sequence()[bit_index]
        data[K4_INDEX] = bit1 << 7 | packet[bit_index] << 6
        self.previous_bip = bip2(data)
        self.multiframe += 1
        return bytes(data)


# -----------------------------------------------------------------------------
# Member receive
# -----------------------------------------------------------------------------

class MemberSink:
    """V5 and K4 processing of one received member, multiframe by multiframe.

    Alignment is found when the last 11 bit-1 values equal the MFAS, and is
    lost after two consecutive multiframes whose MFAS does not match. The
    bit-2 history is kept while hunting, so the first packet is taken at the
    end of the multiframe in which the MFAS is first found.
    """

    def __init__(self):
        self.expected_bip = None
        self.bip_errors = 0
        self.label = None
        self.bit1 = []
        self.bit2 = []
        self.aligned = False
        self.bit_index = None
        self.mfas_misses = 0
        self.crc_errors = 0
        self.packets = []
        self.mfi = None
        self.packet_count = 0

    def multiframe(self, data):
        """Take one multiframe (140 bytes from V5); return payload with positions.

        Payload comes back as (mfi, aligned_position, byte) once alignment and
        the first packet exist, where aligned_position = 136 * frame_in_packet
        + payload index, 0..4351.
        """
        v5 = v5_fields(data[V5_INDEX])
        if self.expected_bip is not None and v5["bip"] != self.expected_bip:
            self.bip_errors += 1
        self.expected_bip = bip2(data)
        self.label = v5["label"]

        k4 = data[K4_INDEX]
        self.bit1 = (self.bit1 + [k4 >> 7 & 1])[-K4_MULTIFRAME:]
        self.bit2 = (self.bit2 + [k4 >> 6 & 1])[-K4_MULTIFRAME:]
        mfas_seen = _value(self.bit1[-MFAS_BITS:]) == MFAS and len(self.bit1) >= MFAS_BITS

        frame_in_packet = None
        if self.aligned:
            self.bit_index = (self.bit_index + 1) % K4_MULTIFRAME
            if self.bit_index == MFAS_BITS - 1:
                if mfas_seen:
                    self.mfas_misses = 0
                else:
                    self.mfas_misses += 1
                    if self.mfas_misses == 2:
                        self.aligned = False
                        self.mfi = None
        elif mfas_seen:
            self.aligned = True
            self.bit_index = MFAS_BITS - 1
            self.mfas_misses = 0

        released = []
        if self.aligned:
            frame_in_packet = self.bit_index
            if self.mfi is not None:
                for index in range(VC12_BYTES):
                    p = payload_index(index)
                    if p is not None:
                        position = frame_in_packet * PAYLOAD_BYTES + p
                        released.append((self.mfi, position, data[index]))
            if self.bit_index == K4_MULTIFRAME - 1:
                packet = decode_packet(self.bit2) if len(self.bit2) == K4_MULTIFRAME else None
                self.packet_count += 1
                if packet is None:
                    self.crc_errors += 1
                    if self.mfi is not None:
                        self.mfi = (self.mfi + 1) % MFI_COUNT
                else:
                    self.packets.append(packet)
                    self.mfi = (packet["mfi"] + 1) % MFI_COUNT
        return released
