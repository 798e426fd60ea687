"""Packets decoded by the engine model with release 1.2's frequency estimate
and with the present one, over payload classes and channel corners. Each
burst passes the chip's channelizer FIR; stream 0, amplitude 700 in tuner
units, random timing, carrier phase and NRZI start level, offset sign drawn."""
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
CORNERS = ((None, 0.0), (16.0, 900.0), (12.0, 500.0), (12.0, 900.0), (10.0, 900.0), (8.0, 300.0))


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


def payload_of(kind, rng):
    if kind == "zero72":
        return [0] * 72
    if kind == "zero168":
        return [0] * 168
    if kind == "short56":
        value = int("29f39a2f353328", 16)
        return [(value >> (55 - k)) & 1 for k in range(56)]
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
    ring, start = ring_of(payload, rng, sign * offset, noise, 1 if seed % 2 else -1)
    engine = Release12() if estimate == "1.2" else em.Engine()
    outcome, record = engine.run(ring, start, 0, 0)
    return outcome == "ok" and record[2:] == ais.record_words(0, 0, payload)[2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    kinds = ("zero72", "zero168", "short56", "ones20", "random")
    print(f"{'payload':9} {'Eb/N0':>6} {'offset':>7} {'1.2':>9} {'present':>9}")
    with Pool(args.jobs) as pool:
        for kind in kinds:
            for ebn0, offset in CORNERS:
                if ebn0 is not None and ebn0 < 12 and kind != "random":
                    continue
                counts = []
                for estimate in ("1.2", "present"):
                    jobs = [(estimate, kind, ebn0, offset, seed) for seed in range(args.bursts)]
                    counts.append(sum(pool.map(trial, jobs)))
                label = "clean" if ebn0 is None else f"{ebn0:.0f} dB"
                print(f"{kind:9} {label:>6} {offset:5.0f} Hz {counts[0]:5}/{args.bursts} {counts[1]:5}/{args.bursts}")


if __name__ == "__main__":
    main()
