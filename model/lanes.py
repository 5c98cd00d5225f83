# Lane twiddle tables and the host's register writes that load them

from model.tower import mul

LANES = 4
ENTRIES = 512
ROUND9_ENTRY = 511

# register addresses
CTRL = 0x01
TW_INDEX = 0x04
TW_DATA0 = 0x05
TW_WRITE = 0x09

CTRL_ENABLE = 1 << 0
CTRL_TW_VALID = 1 << 1
INDEX_ROUND10 = 1 << 11


def entry(r, j):
    """Heap-order entry of round r = 8 to 0, local block j."""
    return (1 << (8 - r)) - 1 + j


def lane_table(domain, lane):
    table = [0] * ENTRIES
    for r in range(9):
        for j in range(1 << (8 - r)):
            table[entry(r, j)] = domain.twiddle(r, (lane << (8 - r)) + j)
    table[ROUND9_ENTRY] = domain.twiddle(9, lane >> 1)
    return table


def lane_tables(domain):
    """The four lanes' entries and the round-10 register."""
    return [lane_table(domain, lane) for lane in range(LANES)], domain.twiddle(10, 0)


def _twiddle_write(value):
    words = [(TW_DATA0 + word, value >> 32 * word & 0xFFFFFFFF) for word in range(4)]
    return words + [(TW_WRITE, 0)]


def load_writes(tables, round10, enable=True):
    """(address, data) of every register write for one domain load."""
    # CTRL is cleared first because a TW_WRITE is dropped while a load is open.
    # The host must then poll STATUS.idle before the first TW_WRITE.
    writes = [(CTRL, 0), (TW_INDEX, 0)]
    for table in tables:
        for value in table:
            writes += _twiddle_write(value)
    writes.append((TW_INDEX, INDEX_ROUND10))
    writes += _twiddle_write(round10)
    writes.append((CTRL, CTRL_TW_VALID | (CTRL_ENABLE if enable else 0)))
    return writes


def replay_writes(writes):
    """Tables, round-10 register and CTRL after the writes, by the register map."""
    tables = [[0] * ENTRIES for _ in range(LANES)]
    round10 = 0
    ctrl = 0
    index = 0
    data = [0] * 4
    for address, value in writes:
        if address == CTRL:
            ctrl = value & 3
        elif address == TW_INDEX:
            index = value & 0xFFF
        elif TW_DATA0 <= address < TW_DATA0 + 4:
            data[address - TW_DATA0] = value & 0xFFFFFFFF
        elif address == TW_WRITE:
            twiddle = sum(word << 32 * i for i, word in enumerate(data))
            if index & INDEX_ROUND10:
                round10 = twiddle
            else:
                tables[index >> 9][index & 0x1FF] = twiddle
                index = index + 1 & 0x7FF
    return tables, round10, ctrl


def forward_lanes(coeffs, tables, round10):
    """The transform as the four lanes run it, each twiddle read from its lane's table."""
    values = list(coeffs)

    # rounds 10 and 9 pair lane l with l XOR 2, then l XOR 1. The lower lane does
    # the even in-lane addresses and the upper lane the odd ones, each with its
    # own copy of the twiddle.
    for r, bit in ((10, 2), (9, 1)):
        for lower in (lane for lane in range(LANES) if not lane & bit):
            upper = lower | bit
            for address in range(ENTRIES):
                owner = upper if address & 1 else lower
                t = round10 if r == 10 else tables[owner][ROUND9_ENTRY]
                n, m = lower << 9 | address, upper << 9 | address
                u = values[n] ^ mul(t, values[m])
                values[n] = u
                values[m] ^= u

    # rounds 8 to 0 inside each stripe
    for r in range(8, -1, -1):
        span = 1 << r
        for lane in range(LANES):
            for address in range(ENTRIES):
                if address & span:
                    continue
                t = tables[lane][entry(r, address >> (r + 1))]
                n = lane << 9 | address
                u = values[n] ^ mul(t, values[n + span])
                values[n] = u
                values[n + span] ^= u
    return values

