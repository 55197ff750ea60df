# =============================================================================
# gfp.py : frame-mapped GFP source and sink
# =============================================================================

from .crc import crc16_hec, crc32_fcs

# Profile
CORE_MASK = bytes([0xB6, 0xAB, 0x31, 0xE0])
TYPE_ETHERNET = 0x1001
PAYLOAD_HEADER_BYTES = 4
FCS_BYTES = 4
FRAME_OVERHEAD = PAYLOAD_HEADER_BYTES + FCS_BYTES
MIN_CLIENT_BYTES = 64
MAX_CLIENT_BYTES = 1600
SCRAMBLER_DELAY = 43

# Sink states
HUNT = "HUNT"
PRESYNC = "PRESYNC"
SYNC = "SYNC"

# Sink frame outcomes
FRAME_OK = "ok"
FRAME_FCS_ERROR = "fcs_error"
FRAME_OVERSIZE = "oversize"


def core_header(pli):
    """PLI and cHEC, big endian, XORed with B6 AB 31 E0."""
    plain = bytes([pli >> 8, pli & 0xFF])
    hec = crc16_hec(plain)
    plain += bytes([hec >> 8, hec & 0xFF])
    return bytes(a ^ b for a, b in zip(plain, CORE_MASK))


def payload_header(frame_type=TYPE_ETHERNET):
    """Type and tHEC, big endian, not XORed."""
    plain = bytes([frame_type >> 8, frame_type & 0xFF])
    hec = crc16_hec(plain)
    return plain + bytes([hec >> 8, hec & 0xFF])


def fcs_bytes(client):
    value = crc32_fcs(client)
    return value.to_bytes(4, "big")


def payload_area(client):
    """Unscrambled payload area: payload header, client frame, pFCS."""
    return payload_header() + bytes(client) + fcs_bytes(client)


def idle_frame():
    return core_header(0)


def check_core_header(header):
    """Return the PLI of a received 4-byte core header, or None on a cHEC error."""
    plain = bytes(a ^ b for a, b in zip(header, CORE_MASK))
    if crc16_hec(plain[0:2]) != (plain[2] << 8 | plain[3]):
        return None
    return plain[0] << 8 | plain[1]


class Scrambler:
    """Self-synchronous x^43 + 1 scrambler, MSB of each byte first.

    The state is the last 43 transmitted (scrambled) bits. It advances only on
    payload-area bytes and holds over core headers and idle frames, so the
    state at the start of a payload area is the end of the previous one.
    """

    def __init__(self):
        self.history = 0

    def _run(self, data, descramble):
        # The delay exceeds eight bits, so a whole byte is taken at once: the
        # bits sent 43 to 36 bit times earlier sit at history bits 42 to 35.
        mask = (1 << SCRAMBLER_DELAY) - 1
        result = bytearray()
        for byte in data:
            out = byte ^ ((self.history >> (SCRAMBLER_DELAY - 8)) & 0xFF)
            line_byte = byte if descramble else out
            self.history = ((self.history << 8) | line_byte) & mask
            result.append(out)
        return bytes(result)

    def scramble(self, data):
        return self._run(data, False)

    def descramble(self, data):
        return self._run(data, True)


def encapsulate(client, scrambler):
    """One GFP client data frame as sent on the line."""
    area = payload_area(client)
    return core_header(len(area)) + scrambler.scramble(area)


class Source:
    """Group GFP source: whole frames from a queue, idle frames when it is empty.

    Frames longer than MAX_CLIENT_BYTES or shorter than MIN_CLIENT_BYTES are
    dropped and counted, each in its own counter.
    """

    def __init__(self):
        self.scrambler = Scrambler()
        self.queue = []
        self.pending = bytearray()
        self.dropped_oversize = 0
        self.dropped_undersize = 0
        self.frames_sent = 0
        self.idle_frames = 0

    def offer(self, client):
        if len(client) > MAX_CLIENT_BYTES:
            self.dropped_oversize += 1
            return False
        if len(client) < MIN_CLIENT_BYTES:
            self.dropped_undersize += 1
            return False
        self.queue.append(bytes(client))
        return True

    def take(self, count):
        """Next count bytes of the group stream."""
        while len(self.pending) < count:
            if self.queue:
                self.pending += encapsulate(self.queue.pop(0), self.scrambler)
                self.frames_sent += 1
            else:
                self.pending += idle_frame()
                self.idle_frames += 1
        result = bytes(self.pending[:count])
        del self.pending[:count]
        return result


class Sink:
    """Group GFP sink: cHEC delineation, descrambling, header and pFCS checks.

    HUNT checks a 4-byte window at every byte offset. One correct header moves
    to PRESYNC, and the next correct header at PLI distance to SYNC. A cHEC
    error in PRESYNC or SYNC returns to HUNT, whose window then starts one byte
    after the first byte of the failed header. No single-bit correction is made.
    Frames are delivered only from SYNC. The descrambler runs on payload areas
    in PRESYNC and SYNC and holds its state otherwise.
    """

    def __init__(self):
        self.state = HUNT
        self.descrambler = Scrambler()
        self.window = bytearray()
        self.header = bytearray()
        self.area_left = 0
        self.area = bytearray()
        self.area_length = 0
        self.frames = []
        self.counters = {
            "hec_errors": 0,
            "idle": 0,
            "thec_errors": 0,
            "type_errors": 0,
            "short": 0,
            "fcs_errors": 0,
            "oversize": 0,
            "good": 0,
            "sync_losses": 0,
        }

    def feed(self, data):
        for byte in data:
            self._byte(byte)
        delivered = self.frames
        self.frames = []
        return delivered

    def _byte(self, byte):
        if self.state == HUNT:
            self.window.append(byte)
            if len(self.window) > 4:
                del self.window[0]
            if len(self.window) == 4:
                pli = check_core_header(self.window)
                if pli is not None:
                    self.window.clear()
                    self.state = PRESYNC
                    self._start_area(pli)
            return

        if self.area_left > 0:
            self.area.append(self.descrambler.descramble(bytes([byte]))[0])
            self.area_left -= 1
            if self.area_left == 0:
                self._end_area()
            return

        self.header.append(byte)
        if len(self.header) < 4:
            return
        pli = check_core_header(self.header)
        failed = bytes(self.header)
        self.header.clear()
        if pli is None:
            self.counters["hec_errors"] += 1
            if self.state == SYNC:
                self.counters["sync_losses"] += 1
            self.state = HUNT
            self.window = bytearray(failed[1:])
            return
        self.state = SYNC
        self._start_area(pli)

    def _start_area(self, pli):
        self.area = bytearray()
        self.area_length = pli
        self.area_left = pli
        if pli == 0 and self.state == SYNC:
            self.counters["idle"] += 1

    def _end_area(self):
        if self.state != SYNC:
            return
        self._frame(bytes(self.area))

    def _frame(self, area):
        if len(area) < FRAME_OVERHEAD + 1:
            self.counters["short"] += 1
            return
        if crc16_hec(area[0:2]) != (area[2] << 8 | area[3]):
            self.counters["thec_errors"] += 1
            return
        if (area[0] << 8 | area[1]) != TYPE_ETHERNET:
            self.counters["type_errors"] += 1
            return
        client = area[PAYLOAD_HEADER_BYTES:-FCS_BYTES]
        received_fcs = area[-FCS_BYTES:]
        if len(client) > MAX_CLIENT_BYTES:
            self.counters["oversize"] += 1
            self.frames.append((client[:MAX_CLIENT_BYTES], FRAME_OVERSIZE))
        elif fcs_bytes(client) != received_fcs:
            self.counters["fcs_errors"] += 1
            self.frames.append((client, FRAME_FCS_ERROR))
        else:
            self.counters["good"] += 1
            self.frames.append((client, FRAME_OK))
