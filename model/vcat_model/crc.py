# =============================================================================
# crc.py : CRC generators for GFP and K4
# =============================================================================
#
# Every CRC here is computed MSB first, the first transmitted bit being the
# highest power of the message polynomial, as ITU-T G.7041 and G.707 use.


def bits_of(data):
    """Bits of a byte string in transmission order (MSB of each byte first)."""
    bits = []
    for byte in data:
        for shift in range(7, -1, -1):
            bits.append((byte >> shift) & 1)
    return bits


def crc_bits(bits, width, poly, init=0, xorout=0):
    """Plain shift-register CRC over a list of bits, MSB first."""
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    register = init
    for bit in bits:
        feedback = ((register & top) != 0) ^ bit
        register = (register << 1) & mask
        if feedback:
            register ^= poly
    return register ^ xorout


# GFP core and type header check
HEC_POLY = 0x1021


def crc16_hec(data):
    """cHEC and tHEC: x^16 + x^12 + x^5 + 1, register cleared at the start."""
    return crc_bits(bits_of(data), 16, HEC_POLY)


# GFP payload FCS
FCS_POLY = 0x04C11DB7

_FCS_TABLE = []
for _index in range(256):
    _value = _index << 24
    for _step in range(8):
        if _value & 0x80000000:
            _value = ((_value << 1) ^ FCS_POLY) & 0xFFFFFFFF
        else:
            _value = (_value << 1) & 0xFFFFFFFF
    _FCS_TABLE.append(_value)


def crc32_fcs(data):
    """pFCS: IEEE 802.3 polynomial, preset to ones, result complemented, MSB first."""
    register = 0xFFFFFFFF
    for byte in data:
        register = ((register << 8) & 0xFFFFFFFF) ^ _FCS_TABLE[(register >> 24) ^ byte]
    return register ^ 0xFFFFFFFF


# K4 bit 2 packet check
CRC3_POLY = 0x3


def crc3_k4(bits):
    """CRC-3 of the VCAT/LCAS packet: x^3 + x + 1, register cleared at bit 1."""
    return crc_bits(bits, 3, CRC3_POLY)
