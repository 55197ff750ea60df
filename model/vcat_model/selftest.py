# =============================================================================
# selftest.py : known values and round trips of the model
# =============================================================================

import random
import sys

from . import crc, gfp, lcas, line, vc12, vcat
from .system import LoopbackChip

RESULTS = []


def check(name, condition, detail=""):
    RESULTS.append((name, bool(condition)))
    if not condition:
        print(f"FAIL {name} {detail}")


def random_frames(seed, count, low=gfp.MIN_CLIENT_BYTES, high=gfp.MAX_CLIENT_BYTES):
    generator = random.Random(seed)
    return [bytes(generator.randrange(256) for _ in range(generator.randrange(low, high + 1)))
            for _ in range(count)]


def consecutive(delivered, sent):
    """True when every delivered frame is good and they follow the sent order."""
    if not delivered or any(status != gfp.FRAME_OK for _, status in delivered):
        return False
    try:
        first = sent.index(delivered[0][0])
    except ValueError:
        return False
    return [f for f, _ in delivered] == sent[first:first + len(delivered)]


# -----------------------------------------------------------------------------
# CRCs
# -----------------------------------------------------------------------------

def test_crc():
    check("crc16 check value 0x31C3", crc.crc16_hec(b"123456789") == 0x31C3)
    check("crc32 check value 0xFC891918", crc.crc32_fcs(b"123456789") == 0xFC891918)
    bits = crc.bits_of(b"123456789")
    check("crc3 check value 0x3", crc.crc3_k4(bits) == 0x3)
    check("crc3 with output inversion is CRC-3/GSM 0x4",
          crc.crc_bits(bits, 3, crc.CRC3_POLY, 0, 7) == 0x4)
    data = bytes(random.Random(3).randrange(256) for _ in range(300))
    serial = crc.crc_bits(crc.bits_of(data), 32, crc.FCS_POLY, 0xFFFFFFFF, 0xFFFFFFFF)
    check("crc32 table equals bit-serial", crc.crc32_fcs(data) == serial)


# -----------------------------------------------------------------------------
# GFP
# -----------------------------------------------------------------------------

def bit_serial_scramble(data, history=0):
    out = bytearray()
    for byte in data:
        value = 0
        for shift in range(7, -1, -1):
            bit = ((byte >> shift) & 1) ^ ((history >> 42) & 1)
            history = ((history << 1) | bit) & ((1 << 43) - 1)
            value = value << 1 | bit
        out.append(value)
    return bytes(out)


def test_gfp_headers():
    check("idle frame B6 AB 31 E0", gfp.idle_frame() == bytes.fromhex("B6AB31E0"))
    check("payload header 10 01 13 52", gfp.payload_header() == bytes.fromhex("10011352"))
    plis = [0, 4, 9, 72, 1608, 0xFFFF]
    check("core header round trip", all(gfp.check_core_header(gfp.core_header(p)) == p for p in plis))
    header = gfp.core_header(72)
    flips = 0
    for bit in range(32):
        damaged = bytearray(header)
        damaged[bit // 8] ^= 0x80 >> (bit % 8)
        if gfp.check_core_header(damaged) is None:
            flips += 1
    check("every single-bit core header error detected", flips == 32)


def test_scrambler():
    data = bytes(random.Random(4).randrange(256) for _ in range(500))
    check("byte-wise scrambler equals bit-serial",
          gfp.Scrambler().scramble(data) == bit_serial_scramble(data))
    line_data = gfp.Scrambler().scramble(data)
    check("descrambler inverts scrambler", gfp.Scrambler().descramble(line_data) == data)
    wrong = gfp.Scrambler()
    wrong.history = 0x5A5A5A5A5A5
    recovered = wrong.descramble(line_data)
    check("descrambler synchronizes within 43 bits",
          recovered[6:] == data[6:] and recovered[:5] != data[:5])


def test_gfp_stream():
    frames = random_frames(10, 40)
    source = gfp.Source()
    sink = gfp.Sink()
    for frame in frames:
        source.offer(frame)
    states = []
    delivered = []
    for _ in range(400):
        delivered += sink.feed(source.take(97))
        states.append(sink.state)
    check("delineation goes HUNT, PRESYNC, SYNC",
          states[0] == gfp.PRESYNC and gfp.SYNC in states and gfp.HUNT not in states)
    check("first frame only sets PRESYNC", delivered[0][0] == frames[1])
    check("GFP frames delivered intact and in order",
          consecutive(delivered, frames) and len(delivered) == len(frames) - 1)
    check("oversize frame dropped at the source",
          not source.offer(bytes(gfp.MAX_CLIENT_BYTES + 1)) and source.dropped_oversize == 1)
    check("undersize frame dropped at the source",
          not source.offer(bytes(gfp.MIN_CLIENT_BYTES - 1)) and source.dropped_undersize == 1
          and source.dropped_oversize == 1)
    check("shortest and longest frames accepted",
          source.offer(bytes(gfp.MIN_CLIENT_BYTES)) and source.offer(bytes(gfp.MAX_CLIENT_BYTES))
          and source.dropped_undersize == 1 and source.dropped_oversize == 1)

    # Header error, payload error, longest frame
    frames = random_frames(11, 6, 200, 300) + [bytes(gfp.MAX_CLIENT_BYTES)]
    source = gfp.Source()
    sink = gfp.Sink()
    stream = bytearray(gfp.idle_frame() * 3)
    for frame in frames:
        stream += gfp.encapsulate(frame, source.scrambler)
        stream += gfp.idle_frame()
    stream += gfp.idle_frame() * 3
    offset = 12 + len(gfp.encapsulate(frames[0], gfp.Scrambler())) + 4
    third = offset + len(gfp.encapsulate(frames[1], gfp.Scrambler())) + 4
    stream[third + 20] ^= 0x01
    delivered = sink.feed(bytes(stream))
    statuses = [s for _, s in delivered]
    check("pFCS error flagged", gfp.FRAME_FCS_ERROR in statuses and sink.counters["fcs_errors"] == 1)
    check("longest frame passes", delivered[-1] == (frames[-1], gfp.FRAME_OK))
    stream[offset + 1] ^= 0x10
    sink = gfp.Sink()
    sink.feed(bytes(stream))
    check("cHEC error in SYNC returns to HUNT",
          sink.counters["sync_losses"] == 1 and sink.state == gfp.SYNC)


# -----------------------------------------------------------------------------
# VC-12 overhead
# -----------------------------------------------------------------------------

def test_overhead():
    check("BIP-2 of zeros", vc12.bip2(bytes(140)) == 0)
    check("BIP-2 bit 1 covers the MSB", vc12.bip2(b"\x80") == 0b10)
    check("BIP-2 bit 2 covers the LSB", vc12.bip2(b"\x01") == 0b01)
    check("V5 layout", vc12.v5_byte(0b11, 1, 0, vc12.LABEL_EXTENDED, 1) == 0b11101011)
    check("unequipped V5 with no BIP errors is zero", vc12.v5_byte(0, label=vc12.LABEL_UNEQUIPPED) == 0)
    bits = vc12.k4_bit1_sequence()
    check("K4 bit 1 MFAS and label",
          bits[:12] == [0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0]
          and bits[12:20] == [0, 0, 0, 1, 1, 0, 1, 1] and sum(bits[20:]) == 0)
    packet = vc12.packet_bits(21, 45, vc12.CTRL_EOS, 1, 1, 0b10000001)
    check("K4 packet round trip", vc12.decode_packet(packet) == {
        "mfi": 21, "sq": 45, "ctrl": vc12.CTRL_EOS, "gid": 1, "rs_ack": 1, "mst": 0x81})
    missed = 0
    for bit in range(32):
        damaged = list(packet)
        damaged[bit] ^= 1
        if vc12.decode_packet(damaged) is not None:
            missed += 1
    check("every single-bit packet error detected", missed == 0)
    check("MST of SQ 8..15 in MFI 9", vc12.mst_field(9, {8, 15}) == 0b10000001)


def _member_run(start, multiframes, corrupt=()):
    """Run one member; return its sink, first packet time and alignment history."""
    source = vc12.MemberSource()
    sink = vc12.MemberSink()
    first = None
    history = []
    for multiframe in range(start, start + multiframes):
        source.multiframe = multiframe
        packet = vc12.packet_bits((multiframe // 32) % 32, 5, vc12.CTRL_FIXED, 0, 0, 0)
        data = bytearray(source.multiframe_bytes(bytes(136), packet))
        if multiframe in corrupt:
            data[line.K4_INDEX] ^= 0x80
        sink.multiframe(bytes(data))
        history.append(sink.aligned)
        if first is None and sink.packets:
            first = multiframe - start + 1
    return sink, first, history


def test_member_alignment():
    times = [_member_run(start, 80)[1] for start in range(32)]
    check("first packet within 63 multiframes (31.5 ms)", max(times) <= 63, str(max(times)))
    check("first packet no sooner than 32 multiframes unless started at bit 1",
          min(times[1:]) >= 32 and times[0] == 32)
    sink, _, history = _member_run(0, 200, corrupt={74, 106})
    check("two MFAS misses lose alignment",
          all(history[11:106]) and not history[106] and history[-1])
    sink, _, history = _member_run(0, 200, corrupt={74})
    check("one MFAS miss keeps alignment", all(history[11:]) and sink.crc_errors == 0)


# -----------------------------------------------------------------------------
# Line layout and deskew
# -----------------------------------------------------------------------------

def test_line():
    infos = [line.position_info(p) for p in range(line.POSITIONS)]
    tu = [i for i in infos if i["kind"] == line.KIND_TU12]
    check("2268 TU-12 bytes per frame", len(tu) == 2268)
    counts = [sum(1 for i in tu if i["member"] == m) for m in range(63)]
    check("36 bytes per member per frame", set(counts) == {36})
    check("K-L-M numbering", all(line.member_of_klm(*line.member_klm(m)) == m for m in range(63))
          and line.member_klm(62) == (3, 7, 3))
    kinds = [line.round_kind(f, r, c) for f in range(4) for r in range(9) for c in range(4)]
    check("144 rounds per multiframe: 4 V, 4 POH, 136 payload",
          kinds.count("v") == 4 and kinds.count("poh") == 4 and kinds.count("payload") == 136)
    check("add-side V5 after V2", line.add_vc12_index(1, 1) == 0 and line.add_vc12_index(0, 1) == 105)


def test_deskew_map():
    seen = set()
    for member in range(63):
        for mfi in (0, 1):
            for aligned in range(0, 4352, 17):
                seen.add(vcat.bank_location(member, mfi, aligned) + (member,))
    check("bank of member m is m mod 8", all(b == m % 8 for b, _, _, m in seen))
    locations = {(b, w, l) for b, w, l, _ in seen}
    check("no two members share a bank byte", len(locations) == len(seen))
    steady = all(vcat.absolute_position(mfi, a) % 512 == vcat.buffer_index(mfi, a)
                 for mfi in range(32) for a in (0, 255, 256, 4351))
    check("buffer index is the absolute position mod 512", steady)
    check("depth 512 bytes is 1.88 ms", abs(512 / vcat.BYTES_PER_MS - 1.882) < 0.001)
    check("1.5 ms is 408 bytes", 1.5 * vcat.BYTES_PER_MS == 408)


# -----------------------------------------------------------------------------
# Loopback
# -----------------------------------------------------------------------------

def _offer(group, frames, generator):
    while len(group.gfp_source.queue) < 4:
        frame = bytes(generator.randrange(256)
                      for _ in range(generator.randrange(64, gfp.MAX_CLIENT_BYTES + 1)))
        frames.append(frame)
        group.gfp_source.offer(frame)


def test_fixed_loopback():
    chip = LoopbackChip({0: [0, 8, 16, 3], 1: [1, 2]},
                        {0: 0, 8: 2, 16: 3, 3: 1, 1: 0, 2: 3})
    generator = random.Random(5)
    sent = {0: [], 1: []}
    for _ in range(200):
        for g in (0, 1):
            _offer(chip.groups[g], sent[g], generator)
        chip.step()
    for g in (0, 1):
        delivered = chip.groups[g].delivered
        check(f"fixed group {g} frames intact through 1.5 ms of delay",
              len(delivered) > 20 and consecutive(delivered, sent[g]))


def test_lcas_loopback():
    chip = LoopbackChip({0: [0, 8, 16, 24]}, {0: 1, 8: 0, 16: 1, 24: 3}, lcas_groups=(0,))
    group = chip.groups[0]
    generator = random.Random(7)
    sent = []
    for member in (0, 8, 16):
        group.lcas_source.add(member)
    orders = []
    for step in range(1300):
        _offer(group, sent, generator)
        chip.step()
        if step == 500:
            group.lcas_source.add(24)
        if step == 1000:
            group.lcas_source.remove(8)
        orders.append(tuple(group.lcas_sink.order))
    check("LCAS adds a later member and removes one",
          (0, 8, 16, 24) in orders and orders[-1] == (0, 16, 24))
    check("LCAS changes are hitless",
          consecutive(group.delivered, sent) and group.gfp_sink.counters["sync_losses"] == 0)

    # A member beyond the deskew window never joins
    chip = LoopbackChip({0: [0, 8, 24]}, {0: 0, 8: 0, 24: 5}, lcas_groups=(0,))
    group = chip.groups[0]
    sent = []
    group.lcas_source.add(0)
    group.lcas_source.add(8)
    for step in range(900):
        _offer(group, sent, generator)
        chip.step()
        if step == 400:
            group.lcas_source.add(24)
    check("member 680 bytes late stays ADD",
          group.lcas_source.state[24] == lcas.ADD and group.lcas_sink.order == [0, 8])
    check("group unharmed by the late member", consecutive(group.delivered, sent))


def test_member_failure():
    chip = LoopbackChip({0: [0, 1, 2], 1: [3, 4]}, {})
    generator = random.Random(9)
    sent = {0: [], 1: []}
    for step in range(260):
        for g in (0, 1):
            _offer(chip.groups[g], sent[g], generator)
        if step == 150:
            chip.failed.add(1)
        chip.step()
    before = [d for d in chip.groups[0].delivered]
    check("failed member read as filler corrupts only its group",
          any(s != gfp.FRAME_OK for _, s in before) or chip.groups[0].gfp_sink.counters["hec_errors"] > 0)
    check("other group unaffected by a member failure", consecutive(chip.groups[1].delivered, sent[1]))


TESTS = [test_crc, test_gfp_headers, test_scrambler, test_gfp_stream, test_overhead,
         test_member_alignment, test_line, test_deskew_map, test_fixed_loopback,
         test_lcas_loopback, test_member_failure]


def main():
    for test in TESTS:
        try:
            test()
        except Exception as error:
            check(test.__name__, False, f"raised {error!r}")
    passed = sum(1 for _, ok in RESULTS if ok)
    failed = len(RESULTS) - passed
    print(f"selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
