import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cfr_model as model  # noqa: E402


def hex_word(value, bits=32):
    return format(value & ((1 << bits) - 1), "x")


# Each file holds the record count, then one record a line, as hex words for $readmemh.
def write_records(path, records):
    with open(path, "w") as handle:
        handle.write(hex_word(len(records)) + "\n")
        for record in records:
            handle.write(" ".join(hex_word(field) for field in record) + "\n")


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


# ERROR UNIT

def error_cases(rng):
    cases = []
    corners = [(-32768, -32768), (32767, 0), (0, -32768), (-32768, 0), (0, 32767),
               (32767, 32767), (-32768, 32767), (32767, -32768), (0, 0), (1, 0), (-1, 0),
               (0, -1), (-1, -1), (-20000, 5000)]
    targets = [0, 1, 3, 100, 4096, 12000, 20000, 30000, 40000, 46341, 65535]
    angles = [0, 45, 90, 135, 180, -45, -90, -135]
    for t in targets:
        for x_i, x_q in corners:
            cases.append((x_i, x_q, t))
        for angle in angles:
            for scale in (0.5, 0.99, 1.01, 1.5, 2.0):
                radius = min(t * scale, 46000.0) if t else 30000.0 * scale
                phi = math.radians(angle)
                cases.append((clamp16(radius * math.cos(phi)), clamp16(radius * math.sin(phi)), t))
            cases.append((clamp16(32767 * math.cos(math.radians(angle))),
                          clamp16(32767 * math.sin(math.radians(angle))), t))
    # the R1 case: x = (0, 1.5 T)
    for t in (1000, 10000, 20000):
        cases.append((0, clamp16(1.5 * t), t))
        cases.append((0, clamp16(-1.5 * t), t))
    for _ in range(1500):
        cases.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(0, 65535)))
    return cases


def write_error(outdir, rng):
    records = []
    for index, (x_i, x_q, t) in enumerate(error_cases(rng)):
        tk = model.tk_of(t)
        e_i, e_q = model.error(x_i, x_q, tk)
        phase = rng.randint(0, 7)
        gap = (0, 0, 1, 2, 0, 5)[index % 6]
        records.append((gap, x_i, x_q, tk, phase, e_i, e_q))
    write_records(os.path.join(outdir, "error.hex"), records)
    return f"{len(records)} peaks"


# SHAPED STREAM

RING_RADII = (150, 300, 420, 511)


def rrc_taps(rolloff=0.2, peak=28000):
    """24 shaper taps of a root-raised-cosine pulse, 4 samples a symbol, centred on tap 12."""
    values = []
    for index in range(24):
        t = (index - 12) / 4.0
        if t == 0:
            h = 1 - rolloff + 4 * rolloff / math.pi
        elif abs(abs(4 * rolloff * t) - 1) < 1e-9:
            h = rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                          + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
        else:
            h = (math.sin(math.pi * t * (1 - rolloff)) + 4 * rolloff * t * math.cos(math.pi * t * (1 + rolloff))) \
                / (math.pi * t * (1 - (4 * rolloff * t) ** 2))
        values.append(h)
    scale = peak / max(values)
    return [int(round(h * scale)) for h in values]


def random_symbol(rng, ring=None):
    ring = rng.randint(0, 3) if ring is None else ring
    angle = rng.uniform(0, 2 * math.pi)
    radius = RING_RADII[ring]
    return (max(-512, min(511, int(round(radius * math.cos(angle))))),
            max(-512, min(511, int(round(radius * math.sin(angle))))), ring)


# SHAPER

def write_shaper(outdir, rng):
    """Two runs: RRC taps with ring symbols, then random taps and symbols that saturate."""
    runs = []
    symbols = [(0, 0, 0)] + [random_symbol(rng) for _ in range(600)]
    symbols += [(-512, -512, 3), (511, 511, 2), (-512, 511, 1)] * 4
    runs.append((rrc_taps(), symbols))
    taps = [rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(24)]
    symbols = [(0, 0, 0)] + [(rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(0, 3))
                             for _ in range(600)]
    runs.append((taps, symbols))
    total = 0
    for index, (taps, symbols) in enumerate(runs):
        samples = model.shaper(symbols, taps)
        write_records(os.path.join(outdir, f"shaper_taps_{index}.hex"), [(tap,) for tap in taps])
        write_records(os.path.join(outdir, f"shaper_symbols_{index}.hex"), symbols)
        write_records(os.path.join(outdir, f"shaper_samples_{index}.hex"), samples)
        total += len(samples)
    return f"{total} samples"


# PEAK DETECTOR

def detect_expected(samples, versions, tables):
    powers = [model.power(i, q) for i, q, _ in samples]
    expected = []
    for n, (i, q, ring) in enumerate(samples):
        p_prev = powers[n - 1] if n > 0 else 0
        p_next = powers[n + 1] if n + 1 < len(samples) else 0
        t = tables[versions[n]][ring]
        if model.is_peak(p_prev, powers[n], p_next, model.t2_of(t)):
            expected.append((1, model.tk_of(t), model.phase_of(p_prev, powers[n], p_next)))
        else:
            expected.append((0, 0, 0))
    return expected


def special_samples():
    """Hand-made runs around ties, the clip target and full scale, each between zeros."""
    runs = [
        [(10000, 10000), (14000, 14000), (14000, 14000), (10000, 10000)],
        [(5000, 0), (10000, 0), (5000, 0)],
        [(5000, 0), (10000, 1), (5000, 0)],
        [(-32768, -32768), (-32768, -32767), (-32768, -32768)],
        [(-32768, -32768), (-32768, -32768), (-32767, -32768)],
        [(30000, 0), (-32768, -32768), (20000, 20000)],
        [(0, 0), (-32768, -32768), (0, 0)],
        [(20000, 0), (20001, 0), (0, 0)],
        [(0, 0), (20001, 0), (20000, 0)],
        [(15000, 15000), (20000, 20000), (19999, 19999), (1000, 0)],
        [(15000, 0), (20000, 0), (20000, 1), (10000, 0)],
        [(15000, 0), (20000, 1), (20000, 0), (10000, 0)],
        [(20000, 0), (20000, 1), (20000, 0), (10000, 0)],
    ]
    for step in range(0, 8000, 500):
        runs.append([(20000, 0), (22000 + step // 4, 0), (20000 + step, 0)])
        runs.append([(20000 + step, 0), (22000 + step // 4, 0), (20000, 0)])
    samples = []
    for run in runs:
        samples.extend([(0, 0, 0)] * 3)
        samples.extend((i, q, 1) for i, q in run)
    samples.extend([(0, 0, 0)] * 3)
    return samples


def write_peak_detect(outdir, rng):
    tables = ([6000, 8000, 10000, 12000], [12000, 5000, 20000, 65535])
    taps = rrc_taps()
    symbols = [random_symbol(rng) for _ in range(1500)]
    samples = [(32767, 32767, 0)] + [(0, 0, 0)] * 3 + model.shaper(symbols, taps) + special_samples()
    switch = len(samples) // 2
    versions = [0 if n < switch else 1 for n in range(len(samples))]
    expected = detect_expected(samples, versions, tables)
    # The first sample after reset comes without a known predecessor and is never taken as a peak.
    expected[0] = (0, 0, 0)
    records = [(i, q, ring, version, peak, tk, phase)
               for (i, q, ring), version, (peak, tk, phase) in zip(samples, versions, expected)]
    header = [value for table in tables for value in table]
    path = os.path.join(outdir, "peak_detect.hex")
    write_records(path, records)
    write_records(os.path.join(outdir, "peak_detect_tables.hex"),
                  [(model.t2_of(t), model.tk_of(t)) for t in header])
    return f"{len(records)} samples, {sum(r[4] for r in records)} peaks"


# CPG POOL

POOL_START_TO_SUM = 5      # pulse_start to the sum holding tap 0
POOL_ERROR_DELAY = 2       # pulse_start to the error on the bus


class PoolSchedule:
    """Per-cycle inputs and expected outputs of cfr_cpg_pool, built from the model's rules."""

    def __init__(self, n_cpg, rng):
        self.n_cpg = n_cpg
        self.rng = rng
        self.cycles = []
        self.now = 0
        self.table = [0] * 512
        self.busy_until = [None] * n_cpg
        self.reading = []        # (first, last) address cycles of every started pulse

    def at(self, index):
        while len(self.cycles) <= index:
            self.cycles.append(dict(start=0, phase=self.rng.randint(0, 7),
                                    error_i=self.rng.randint(-32768, 32767),
                                    error_q=self.rng.randint(-32768, 32767), cancel=1, write=0,
                                    address=self.rng.randint(0, 511), data=self.rng.getrandbits(32),
                                    sum_i=0, sum_q=0, started=0, dropped=0))
        return self.cycles[index]

    def step(self):
        record = self.at(self.now)
        self.now += 1
        return record

    def idle(self, count, cancel=1):
        for _ in range(count):
            self.step()["cancel"] = cancel

    def write(self, address, data):
        self.step().update(cancel=0, write=1, address=address, data=data)
        self.table[address] = data

    def peak(self, phase, error_i, error_q, cancel=1):
        now = self.now
        self.step().update(start=1, phase=phase, cancel=cancel)
        self.at(now + POOL_ERROR_DELAY).update(error_i=error_i, error_q=error_q)
        if not cancel:
            return
        unit = None
        for index in range(self.n_cpg):
            if self.busy_until[index] is None or now >= self.busy_until[index]:
                unit = index
                break
        if unit is None:
            self.at(now + 1)["dropped"] = 1
            return
        self.at(now + 1)["started"] = 1
        self.busy_until[unit] = now + model.PULSE_FREE_AFTER
        self.reading.append((now + 1, now + model.PULSE_TAPS))
        for tap in range(model.PULSE_TAPS):
            value = model.pulse_value(self.table, phase, tap)
            target = self.at(now + POOL_START_TO_SUM + tap)
            target["sum_i"] += model.cpg_product(error_i, value)
            target["sum_q"] += model.cpg_product(error_q, value)

    def records(self):
        out = []
        for index, record in enumerate(self.cycles):
            idle = not any(first <= index <= last for first, last in self.reading)
            out.append((record["start"], record["phase"], record["error_i"], record["error_q"], record["cancel"],
                        record["write"], record["address"], record["data"], record["sum_i"], record["sum_q"],
                        record["started"], record["dropped"], int(idle)))
        return out


def random_error(rng):
    return rng.choice((-32768, 32767, rng.randint(-32768, 32767), rng.randint(-2000, 2000)))


def write_cpg_pool(outdir, rng):
    summary = []
    for n_cpg in (3, 4, 5):
        schedule = PoolSchedule(n_cpg, rng)
        schedule.idle(4, cancel=0)
        words = [rng.getrandbits(32) for _ in range(512)]
        words[0] = 0x8000
        words[1] = 0x7FFF
        for address, word in enumerate(words):
            schedule.write(address, word)
        schedule.idle(3, cancel=0)

        # every generator busy, then a drop just before the first frees and a start on the cycle it does
        first = schedule.now
        for _ in range(n_cpg):
            schedule.peak(rng.randint(0, 7), random_error(rng), random_error(rng))
            schedule.idle(1)
        schedule.idle(first + 62 - schedule.now)
        schedule.peak(3, random_error(rng), random_error(rng))
        schedule.idle(1)
        schedule.peak(4, -32768, -32768)
        schedule.idle(80)

        # random peaks, dense bursts among them
        for _ in range(300):
            gap = rng.choice((1, 1, 1, 3, 7, 15, 30, 60))
            schedule.peak(rng.randint(0, 7), random_error(rng), random_error(rng))
            schedule.idle(gap)

        # cancellation off while pulses run: they finish and new peaks are not counted
        for _ in range(n_cpg):
            schedule.peak(rng.randint(0, 7), random_error(rng), random_error(rng))
            schedule.idle(3)
        for _ in range(10):
            schedule.peak(rng.randint(0, 7), random_error(rng), random_error(rng), cancel=0)
            schedule.idle(5, cancel=0)
        schedule.idle(70, cancel=0)

        # new table while idle, then pulses with it
        for address in range(512):
            schedule.write(address, rng.getrandbits(32))
        schedule.idle(2)
        for _ in range(100):
            schedule.peak(rng.randint(0, 7), random_error(rng), random_error(rng))
            schedule.idle(rng.choice((1, 5, 20, 40)))
        schedule.idle(80)

        schedule.idle(len(schedule.cycles) - schedule.now + 4)
        records = schedule.records()
        write_records(os.path.join(outdir, f"cpg_pool_{n_cpg}.hex"), records)
        summary.append(f"N_CPG={n_cpg}: {len(records)} cycles, {sum(r[10] for r in records)} started, "
                       f"{sum(r[11] for r in records)} dropped")
    return "; ".join(summary)


# CANCELLATION

def write_cancel(outdir, rng):
    records = []
    edges = (-32768, 32767, 0, -1)
    sum_edges = (-262144, 262143, -163840, 163840, 0)
    for index in range(3000):
        filled = 0 if index < 20 or 1500 <= index < 1510 else 1
        if index % 7 == 0:
            delayed = (rng.choice(edges), rng.choice(edges))
            total = (rng.choice(sum_edges), rng.choice(sum_edges))
        else:
            delayed = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            total = (rng.randint(-20000, 20000), rng.randint(-20000, 20000))
        out = (0, 0)
        if filled:
            out = tuple(model.sat16(d - model.wrap(t, 19)) for d, t in zip(delayed, total))
        records.append((delayed[0], delayed[1], filled, total[0], total[1], out[0], out[1]))
    write_records(os.path.join(outdir, "cancel.hex"), records)
    return f"{len(records)} samples"


# CHAIN

# Cycle offsets of the chain, counted from the first cycle out of reset, for sample n:
CHAIN_TAPS_CYCLE = 1       # taps input read for sample n in cycle n + 1
CHAIN_RING_CYCLE = 5       # ring table read in cycle n + 5 (shaper output)
CHAIN_START_CYCLE = 15     # allocation, with cancel_enable, in cycle n + 15
CHAIN_TABLE_WRITES = 512


def cancellation_pulse(rng):
    """Eight phases of a windowed sinc pulse centred on tap 32, with random unused high bits."""
    words = []
    for phase in range(8):
        shift = (phase - 4) / 8.0
        for tap in range(64):
            t = tap - 32 - shift
            window = 0.5 + 0.5 * math.cos(math.pi * t / 33.0) if abs(t) < 33 else 0.0
            sinc = 1.0 if t == 0 else math.sin(math.pi * t * 0.55) / (math.pi * t * 0.55)
            value = int(round(0.55 * 32767 * sinc * window))
            words.append((rng.getrandbits(16) << 16) | (value & 0xFFFF))
    return words


def write_chain(outdir, rng):
    slot_count = 1400
    slots = [(0, 0, 0, 0)] * 140
    for _ in range(slot_count - 160):
        valid = 0 if rng.random() < 0.03 else 1
        i, q, ring = random_symbol(rng)
        slots.append((valid, i, q, ring) if valid else (0, 0, 0, 0))
    slots += [(0, 0, 0, 0)] * 20
    symbols = [(i, q, ring) for _, i, q, ring in slots]

    cycles = 4 * slot_count + 80
    tap_sets = (rrc_taps(), rrc_taps(rolloff=0.35, peak=30000))
    ring_sets = ([6000, 8000, 10000, 12000], [7000, 65535, 9000, 5000])
    controls = []
    for cycle in range(cycles):
        cancel = 1 if cycle >= CHAIN_TABLE_WRITES + 8 and not (3000 <= cycle < 3300) else 0
        ring_version = 1 if 4200 <= cycle < 4800 else 0
        tap_version = 1 if cycle >= 5000 else 0
        controls.append((cancel, ring_version, tap_version))

    def control(cycle, index):
        return controls[min(cycle, cycles - 1)][index]

    pulse = cancellation_pulse(rng)
    summary = []
    for n_cpg in (3, 4, 5):
        out, peaks = model.stream(symbols, lambda n: tap_sets[control(n + CHAIN_TAPS_CYCLE, 2)], None, pulse,
                                  n_cpg=n_cpg, cancel=lambda n: bool(control(n + CHAIN_START_CYCLE, 0)),
                                  ring_at=lambda n: ring_sets[control(n + CHAIN_RING_CYCLE, 1)])
        started = set(peak.n for peak in peaks if peak.cpg is not None)
        dropped = set(peak.n for peak in peaks if peak.dropped)
        expected = [(i, q, int(n in started), int(n in dropped)) for n, (i, q) in enumerate(out)]
        write_records(os.path.join(outdir, f"chain_expected_{n_cpg}.hex"), expected)
        summary.append(f"N_CPG={n_cpg}: {len(started)} pulses, {len(dropped)} dropped")
    changed = sum(1 for (i, q), (yi, yq, _) in zip(out, model.shaper(symbols, tap_sets[0])) if (i, q) != (yi, yq))

    write_records(os.path.join(outdir, "chain_slots.hex"), slots)
    write_records(os.path.join(outdir, "chain_controls.hex"), controls)
    write_records(os.path.join(outdir, "chain_pulse.hex"), [(word,) for word in pulse])
    write_records(os.path.join(outdir, "chain_taps.hex"), [(tap,) for taps in tap_sets for tap in taps])
    write_records(os.path.join(outdir, "chain_rings.hex"),
                  [(model.t2_of(t), model.tk_of(t)) for table in ring_sets for t in table])
    return (f"{len(slots)} slots, {len(out)} samples, {len(peaks)} peaks, "
            f"{changed} samples changed by cancellation; " + "; ".join(summary))


# MAIN

WRITERS = {
    "error": write_error,
    "peak_detect": write_peak_detect,
    "shaper": write_shaper,
    "cpg_pool": write_cpg_pool,
    "cancel": write_cancel,
    "chain": write_chain,
}


def main():
    unit = sys.argv[1]
    outdir = sys.argv[2]
    os.makedirs(outdir, exist_ok=True)
    rng = random.Random(20240 + sum(map(ord, unit)))
    count = WRITERS[unit](outdir, rng)
    print(f"{unit}: {count} in {outdir}")


if __name__ == "__main__":
    main()
