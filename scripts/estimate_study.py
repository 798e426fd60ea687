"""Packets decoded by the engine model with the frequency estimate of release
1.2 or 1.4 and with the present one, over payload classes and channel
corners. Each burst passes the chip's channelizer FIR; stream 0, amplitude
700 in tuner units, random timing, carrier phase and NRZI start level, offset
sign drawn, or offset drawn across +-900 Hz for the clean corner marked so."""
import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [os.path.join(HERE, "..", "model"), os.path.join(HERE, "..", "tests", "engine")]

import ais  # noqa: E402
import engine_model as em  # noqa: E402
import make_cases  # noqa: E402

CHAN = make_cases.FILTERS[0][1]
AMPLITUDE = 700.0
CORNERS = ((None, 0.0), (None, None), (16.0, 900.0), (12.0, 500.0), (12.0, 900.0), (10.0, 900.0), (8.0, 300.0))
STORED_LAGS_14 = (32, 64)
WEAK_RATIO_14 = 8


class Release12(em.Engine):
    """Sums over both sample phases at lags of 1, 4, 16 and 64 bits; the
    coarse step takes the lag-1 sum's angle plus half a turn."""

    def estimate(self, ring, start):
        phases, valid, level = [], [], 0
        sums = [[0, 0] for _ in range(4)]
        for n in range(2 * self.estimate_words):
            i, q = em.samples_of(ring[(start + n // 2) % 512])[n % 2]
            angle, magnitude = em.cordic_vector(i, q)
            theta = ((angle + 8) >> 4) & 127
            ok = em.sample_valid(i, q)
            if em.LEVEL_FIRST <= n <= em.LEVEL_LAST:
                level += magnitude
            elif n > em.LEVEL_LAST and magnitude < level >> em.LEVEL_SHIFT:
                ok = False
            stored = (2, 32) if (n // 2) % 2 == 0 else (3, 128)
            for slot, lag in ((0, 2), (1, 8), stored):
                if n >= lag and ok and valid[n - lag]:
                    c, s = em.unit_vector(2 * (theta - phases[n - lag]))
                    sums[slot][0] += c
                    sums[slot][1] += s
            phases.append(theta)
            valid.append(ok)
        self.valid = valid
        frequency = em.signed(em.cordic(-sums[0][0], -sums[0][1]), 12) * 8
        for slot, shift in ((1, 3), (2, 5), (3, 7)):
            residual = em.signed(em.cordic(*sums[slot]) * 16 - (frequency << shift), 16)
            frequency = em.signed(frequency + (residual >> shift), 16)
        self.trace.update(frequency=frequency)
        return phases, frequency


class Release14(em.Engine):
    """Per-phase sums of doubled angle differences at lags of 1, 2, 4, 16 and
    32 bits, each step taking the doubled angle of its stronger phase, with
    the two-bit fallback; timing and phase from one pair of line sums."""

    def estimate(self, ring, start):
        phases = []
        valid = []
        level = 0
        sums = [[[0, 0], [0, 0]] for _ in range(5)]      # lag, sample phase
        for n in range(2 * self.estimate_words):
            i, q = em.samples_of(ring[(start + n // 2) % 512])[n % 2]
            angle, magnitude = em.cordic_vector(i, q)
            theta = ((angle + 8) >> 4) & 127
            ok = em.sample_valid(i, q)
            if em.LEVEL_FIRST <= n <= em.LEVEL_LAST:
                level += magnitude
            elif n > em.LEVEL_LAST and magnitude < level >> em.LEVEL_SHIFT:
                ok = False
            stored = (3, STORED_LAGS_14[0]) if (n // 2) % 2 == 0 else (4, STORED_LAGS_14[1])
            for slot, lag in ((0, 2), (1, 4), (2, 8), stored):
                if n >= lag and ok and valid[n - lag]:
                    c, s = em.unit_vector(2 * (theta - phases[n - lag]))
                    sums[slot][n % 2][0] += c
                    sums[slot][n % 2][1] += s
            phases.append(theta)
            valid.append(ok)
        self.valid = valid
        doubled = []
        strength = []
        for even, odd in sums:
            (even_angle, even_magnitude), (odd_angle, odd_magnitude) = em.cordic_vector(*even), em.cordic_vector(*odd)
            doubled.append(2 * (even_angle if even_magnitude >= odd_magnitude else odd_angle) % em.TURN)
            strength.append(max(even_magnitude, odd_magnitude))
        if strength[0] * WEAK_RATIO_14 < strength[1]:
            frequency = em.signed(doubled[1], 12) * 2
        else:
            frequency = em.signed(doubled[0], 12) * 4
        steps = [frequency]
        for slot, shift in ((1, 3), (2, 4), (3, 6), (4, 7)):
            residual = em.signed(doubled[slot] * 16 - (frequency << shift), 16)
            frequency = em.signed(frequency + (residual >> shift), 16)
            steps.append(frequency)
        self.trace.update(sums=sums, steps=steps, frequency=frequency, level=level)
        return phases, frequency

    def timing(self, phases, frequency):
        line = [[0, 0], [0, 0]]
        accumulator = 0
        for n, theta in enumerate(phases):
            psi = (theta - ((accumulator + 256) >> 9)) & 255
            accumulator = (accumulator + frequency) & 0x1FFFF
            ramp = 64 * (n % 4)
            if not self.valid[n]:
                continue
            for slot, sign in ((0, -1), (1, 1)):
                c, s = em.unit_vector(2 * psi + sign * ramp)
                line[slot][0] += c
                line[slot][1] += s
        upper = em.cordic(*line[0])
        lower = em.cordic(*line[1])
        offset = (lower - upper) % em.TURN
        fraction = (offset + 64) >> 7
        if fraction == 32:
            offset -= em.TURN
            fraction = 0
        phase = ((2 * upper + offset) % (2 * em.TURN)) >> 2
        self.trace.update(line=line, upper=upper, lower=lower, fraction=fraction, phase=phase)
        return fraction, phase


def payload_of(kind, rng):
    if kind == "zero72":
        return [0] * 72
    if kind == "zero168":
        return [0] * 168
    if kind == "short56":
        value = int("29f39a2f353328", 16)
        return [(value >> (55 - k)) & 1 for k in range(56)]
    if kind == "p001":
        return [0, 0, 1] * 56
    if kind == "p000011":
        return [0, 0, 0, 0, 1, 1] * 28
    if kind.startswith("part"):
        payload = [int(bit) for bit in rng.integers(0, 2, 168)]
        for k in range(20, int(kind[4:]) + 1):
            payload[k] = (0, 0, 1)[(k - 20) % 3]
        return payload
    if kind == "ones20":
        return [int(bit) for bit in rng.random(168) < rng.uniform(0.1, 0.3)]
    return [int(bit) for bit in rng.integers(0, 2, 168)]


def ring_of(payload, rng, freq_offset, noise_sigma, level):
    burst = ais.Burst(stream=0, start=400 + rng.uniform(0, 8), payload=payload, amplitude=AMPLITUDE,
                      freq_offset=freq_offset, phase=rng.uniform(0, 2 * math.pi))
    encode = ais.nrzi_encode
    ais.nrzi_encode = lambda bits, start=level: encode(bits, start)
    try:
        i, q = ais.antenna_samples([burst], 0, 5600, noise_sigma, rng)
    finally:
        ais.nrzi_encode = encode
    words = ais.ring_words(ais.channelize(i, q, coefficients=CHAN)[0])
    training = (burst.training_start - 3 + (len(CHAN) - 1) / 2) / 4
    start = int(training // 2) - 2 - int(rng.integers(0, 2))
    ring = [0] * 512
    for address in range(start, start + 512):
        ring[address % 512] = words[address] if address < len(words) else 0
    return ring, start


def trial(args):
    estimate, kind, ebn0, offset, seed = args
    rng = np.random.default_rng(seed)
    noise = AMPLITUDE / math.sqrt(10 ** (ebn0 / 10) * 2 / ais.SAMPLES_PER_BIT) if ebn0 else 0.0
    payload = payload_of(kind, rng)
    sign = 1.0 if rng.random() < 0.5 else -1.0
    freq = sign * offset if offset is not None else float(rng.uniform(-900.0, 900.0))
    ring, start = ring_of(payload, rng, freq, noise, 1 if seed % 2 else -1)
    engine = {"1.2": Release12, "1.4": Release14}.get(estimate, em.Engine)()
    outcome, record = engine.run(ring, start, 0, 0)
    return outcome == "ok" and record[2:] == ais.record_words(0, 0, payload)[2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--against", choices=("1.2", "1.4"), default="1.4")
    parser.add_argument("--kinds", default="zero72,zero168,short56,ones20,p001,p000011,part115,part139,part163,random")
    args = parser.parse_args()
    estimates = (args.against, "present")
    print(f"{'payload':9} {'Eb/N0':>6} {'offset':>8} {estimates[0]:>9} {'present':>9}")
    with Pool(args.jobs) as pool:
        for kind in args.kinds.split(","):
            for ebn0, offset in CORNERS:
                if ebn0 is not None and ebn0 < 12 and kind != "random":
                    continue
                counts = []
                for estimate in estimates:
                    jobs = [(estimate, kind, ebn0, offset, seed) for seed in range(args.bursts)]
                    counts.append(sum(pool.map(trial, jobs)))
                label = "clean" if ebn0 is None else f"{ebn0:.0f} dB"
                span = "+-900" if offset is None else f"{offset:5.0f}"
                print(f"{kind:9} {label:>6} {span:>5} Hz {counts[0]:5}/{args.bursts} {counts[1]:5}/{args.bursts}",
                      flush=True)


if __name__ == "__main__":
    main()
