from collections import namedtuple

TK_FACTOR = 19898          # round(2**15 / K16)
CORDIC_ITERATIONS = 16
CORDIC_WIDTH = 22
PULSE_TAPS = 64
PULSE_PHASES = 8
PULSE_CENTRE = 32
PULSE_FREE_AFTER = 64
SHAPER_TAPS = 24
SHAPER_SPAN = 6
RING_T_RESET = 0xFFFF
ID_VALUE = 0x0CF20001

Peak = namedtuple("Peak", "n phase ei eq cpg dropped")


# INTEGER ARITHMETIC

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


def signed16(word):
    return wrap(word, 16)


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(word):
    return signed16(word), signed16(word >> 16)


# RING TABLE

def t2_of(t):
    return (t & 0xFFFF) * (t & 0xFFFF)


def tk_of(t):
    return ((t & 0xFFFF) * TK_FACTOR) >> 15


# SHAPER

def shaper(symbols, taps):
    """Shaper output (yi, yq, ring) for every sample of the given slots.

    symbols holds (i, q, ring) per slot. taps is a list of 24 signed values,
    or a function of the sample index returning such a list.
    """
    taps_at = taps if callable(taps) else (lambda n: taps)
    count = len(symbols)
    samples = []
    for slot in range(count):
        for phase in range(4):
            n = 4 * slot + phase
            h = taps_at(n)
            acc_i = 0
            acc_q = 0
            for k in range(SHAPER_SPAN):
                if slot - k < 0:
                    break
                si, sq, _ = symbols[slot - k]
                tap = h[4 * k + phase]
                acc_i += tap * si
                acc_q += tap * sq
            yi = sat16((acc_i + 512) >> 10)
            yq = sat16((acc_q + 512) >> 10)
            ring_slot = slot - 3 if phase < 2 else slot - 2
            ring = symbols[ring_slot][2] if ring_slot >= 0 else 0
            samples.append((yi, yq, ring))
    return samples


# PEAK DETECTOR

def power(i, q):
    return i * i + q * q


def is_peak(p_prev, p_cur, p_next, t2):
    return p_cur > t2 and p_cur > p_prev and p_cur >= p_next


def phase_of(p_prev, p_cur, p_next):
    """Pulse phase 0..7 of a peak at p_cur; phase 4 means on the sample."""
    a = p_next - p_prev
    b = 2 * (2 * p_cur - p_prev - p_next)
    if b <= 0:
        raise ValueError("phase_of needs a strict local maximum")
    k = sum(1 for j in (1, 3, 5, 7) if 16 * abs(a) >= j * b)
    offset = -k if a < 0 else k
    return min(offset + 4, 7)


# ERROR UNIT

def error(i, q, tk):
    """Clip error x(1 - T/|x|) through the two CORDICs, as (ei, eq)."""
    fold = i < 0
    x = wrap((-i if fold else i) << 2, CORDIC_WIDTH)
    y = wrap((-q if fold else q) << 2, CORDIC_WIDTH)
    u = wrap(tk << 2, CORDIC_WIDTH)
    v = 0
    for step in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            u, v = u - (v >> step), v + (u >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
            u, v = u + (v >> step), v - (u >> step)
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        u = wrap(u, CORDIC_WIDTH)
        v = wrap(v, CORDIC_WIDTH)
    if fold:
        u = wrap(-u, CORDIC_WIDTH)
        v = wrap(-v, CORDIC_WIDTH)
    ru = (u + 2) >> 2
    rv = (v + 2) >> 2
    return sat16(i - ru), sat16(q - rv)


# CANCELLATION PULSE GENERATOR

def cpg_product(e, tap):
    return wrap((e * tap + 16384) >> 15, 17)


def pulse_value(pulse_table, phase, tap):
    return signed16(pulse_table[phase * PULSE_TAPS + tap])


# FULL STREAM

def stream(symbols, taps, ring_t, pulse_table, n_cpg=4, cancel=True,
           ring_at=None, pulse_at=None):
    """Output samples of the block for a slot sequence.

    Sample n belongs to slot n // 4 of the given list. Slots before the list
    are zero symbols of ring 0, as the block enters them while disabled.

    Returns (out, peaks): out[n] is (i, q) and peaks lists every detected
    peak in order, with cpg None when it was dropped or cancellation was
    off, and dropped set only when every CPG was busy. cancel is a bool or a function of the peak's sample index.
    ring_at, when given, maps a sample index to the four T values in force
    when that sample is compared; it overrides ring_t. pulse_at likewise maps
    a peak's sample index to the pulse table its CPG reads.
    """
    samples = shaper(symbols, taps)
    count = len(samples)
    powers = [power(yi, yq) for yi, yq, _ in samples]
    cancel_at = cancel if callable(cancel) else (lambda n: cancel)
    table_at = ring_at if ring_at is not None else (lambda n: ring_t)
    pulse_for = pulse_at if pulse_at is not None else (lambda n: pulse_table)

    correction_i = [0] * count
    correction_q = [0] * count
    busy_until = [None] * n_cpg
    peaks = []
    for n in range(count - 1):
        p_prev = powers[n - 1] if n > 0 else 0
        p_cur = powers[n]
        p_next = powers[n + 1]
        t = table_at(n)[samples[n][2]]
        if not is_peak(p_prev, p_cur, p_next, t2_of(t)):
            continue
        phase = phase_of(p_prev, p_cur, p_next)
        ei, eq = error(samples[n][0], samples[n][1], tk_of(t))
        unit = None
        enabled = cancel_at(n)
        if enabled:
            for index in range(n_cpg):
                if busy_until[index] is None or n >= busy_until[index]:
                    unit = index
                    busy_until[index] = n + PULSE_FREE_AFTER
                    break
            if unit is not None:
                table = pulse_for(n)
                for tap in range(PULSE_TAPS):
                    target = n - PULSE_CENTRE + tap
                    if 0 <= target < count:
                        value = pulse_value(table, phase, tap)
                        correction_i[target] += cpg_product(ei, value)
                        correction_q[target] += cpg_product(eq, value)
        peaks.append(Peak(n, phase, ei, eq, unit, enabled and unit is None))

    out = []
    for n in range(count):
        si = wrap(correction_i[n], 19)
        sq = wrap(correction_q[n], 19)
        out.append((sat16(samples[n][0] - si), sat16(samples[n][1] - sq)))
    return out, peaks

