# =============================================================================
# line.py : STM-1 byte positions and TU-12 member layout
# =============================================================================
#
# The framer delivers the VC-4 with AU-4 pointer 522, so J1 sits at row 0,
# column 9 and VC-4 column k is line column 9 + k in every row.

ROWS = 9
COLUMNS = 270
POSITIONS = ROWS * COLUMNS
SOH_COLUMNS = 9
TU_FIRST_K = 9
MEMBERS = 63
TU_COLUMNS = 4
TU_FRAMES = 4

VC12_BYTES = 140
PAYLOAD_BYTES = 136
VC12_PER_FRAME = 35

# Path overhead bytes by VC-12 byte index
V5_INDEX = 0
J2_INDEX = 35
N2_INDEX = 70
K4_INDEX = 105
POH_INDEXES = (V5_INDEX, J2_INDEX, N2_INDEX, K4_INDEX)

# Position kinds
KIND_SOH = "soh"
KIND_VC4_POH = "vc4_poh"
KIND_STUFF = "stuff"
KIND_TU12 = "tu12"


def position_info(position):
    """Row, column, kind and, for a TU-12 byte, member and TU-12 column."""
    row, column = divmod(position, COLUMNS)
    info = {"row": row, "column": column, "member": None, "tu_column": None}
    if column < SOH_COLUMNS:
        info["kind"] = KIND_SOH
        return info
    k = column - SOH_COLUMNS
    if k == 0:
        info["kind"] = KIND_VC4_POH
    elif k < TU_FIRST_K:
        info["kind"] = KIND_STUFF
    else:
        j = k - TU_FIRST_K
        info["kind"] = KIND_TU12
        info["tu_column"], info["member"] = divmod(j, MEMBERS)
    return info


def member_klm(member):
    """G.707 K-L-M numbering of a member index."""
    k = member % 3 + 1
    l = (member // 3) % 7 + 1
    m = member // 21 + 1
    return k, l, m


def member_of_klm(k, l, m):
    return (k - 1) + 3 * (l - 1) + 21 * (m - 1)


def tu_byte(row, tu_column):
    """Byte index 0..35 of a TU-12 within one frame."""
    return row * TU_COLUMNS + tu_column


def add_vc12_index(tu_frame, byte_index):
    """VC-12 byte index on the add side, or None for a V1..V4 pointer byte.

    The add side sends every member with TU-12 pointer 0: V5 is the byte after
    V2, so the VC-12 multiframe starts in TU frame 1 at byte 1.
    """
    if byte_index == 0:
        return None
    return VC12_PER_FRAME * ((tu_frame - 1) % TU_FRAMES) + byte_index - 1


def payload_index(vc12_index):
    """Payload byte index 0..135, or None for V5, J2, N2 and K4."""
    if vc12_index in POH_INDEXES:
        return None
    return vc12_index - 1 - vc12_index // VC12_PER_FRAME


def round_kind(tu_frame, row, tu_column):
    """Kind of an add-side round: 'v', 'poh' or 'payload'."""
    index = add_vc12_index(tu_frame, tu_byte(row, tu_column))
    if index is None:
        return "v"
    if index in POH_INDEXES:
        return "poh"
    return "payload"
