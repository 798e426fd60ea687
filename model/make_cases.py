#!/usr/bin/python3
import argparse
import filecmp
import os
import sys
import tempfile
from dataclasses import dataclass, field

import numpy as np

import ais
import receiver

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
LEAD = 256                      # tuner samples of noise before slot 0
NOISE_SIGMA = 4.0               # per component, 12-bit units
GRID_PHASES = 4                 # decimation phases checked
SYNC_MARGIN = 29                # weakest correlation over the variants, threshold 28
TIMESTAMP_TOLERANCE = 16
LENGTH_ROUND_SAMPLES = 304 * ais.SAMPLES_PER_BIT   # lead, a burst's trellis window and a margin

# The chip's channelizer FIR (rtl/chan.sv) and a sharper reference filter.
FILTERS = (("chan", np.array([7, 24, 48, 66, 66, 48, 24, 7]) * ais.BASEBAND_GAIN / 290),
           ("kaiser", ais.lowpass_taps()))
VARIANTS = GRID_PHASES * len(FILTERS)


@dataclass
class Case:
    name: str
    seed: int
    num_samples: int
    bursts: list
    purpose: str
    sigma: list = field(default_factory=lambda: [NOISE_SIGMA] * 4)
    exact_hits: bool = False    # no hit but the bursts' own, in every variant
    sync_margin: int = SYNC_MARGIN


def slot_start(slot, lead=LEAD):
    return lead + slot * ais.SLOT_SAMPLES


def make_burst(rng, stream, start, ebn0, sigma=NOISE_SIGMA, freq=0.0, length=168, stuffing=None,
               jitter=None, note=""):
    """A burst whose ramp-up starts `jitter` bits after tuner sample `start`."""
    if jitter is None:
        jitter = rng.uniform(0.0, 2.0)
    payload = ais.random_payload(rng, length, stuffing)
    return ais.Burst(stream=stream, start=start + jitter * ais.SAMPLES_PER_BIT, payload=payload,
                     amplitude=ais.amplitude_for(ebn0, sigma), freq_offset=freq,
                     phase=rng.uniform(0, 2 * np.pi), note=note)


def every_stream(rng, slots, lead, ebn0=(20.0, 30.0), offset=400.0):
    return [make_burst(rng, stream, slot_start(slot, lead), rng.uniform(*ebn0),
                       freq=rng.uniform(-offset, offset))
            for slot in range(slots) for stream in range(8)]


# CASES

def case_full():
    # Whole slots from sample 0, so that a replay of the file keeps the slot grid.
    rng = np.random.default_rng(1101)
    bursts = every_stream(rng, 3, 0, ebn0=(20.0, 35.0), offset=500.0)
    return Case("full", 1101, 3 * ais.SLOT_SAMPLES, bursts,
                "sustained full load: a 168-bit burst on every stream in each of 3 whole slots, "
                "Eb/N0 20 to 35 dB, slot 0 starts at sample 0")


def case_idle():
    return Case("idle", 1201, 256, [], "noise only")


def case_partial():
    rng = np.random.default_rng(1301)
    bursts = every_stream(rng, 1, LEAD)
    return Case("partial", 1301, slot_start(2) + 512, bursts,
                "a burst on every stream in slot 0, then 1.25 slots of noise")


def case_impair():
    rng = np.random.default_rng(1401)
    bursts = [
        make_burst(rng, 0, slot_start(0), 12.0, freq=200.0, stuffing=4, jitter=1.25),
        make_burst(rng, 3, slot_start(0), 30.0, freq=-800.0, length=72, jitter=0.5),
        make_burst(rng, 4, slot_start(0), 16.0, freq=700.0, stuffing=6, jitter=2.5),
        make_burst(rng, 7, slot_start(0), 12.5, freq=-300.0, length=96, jitter=0.6),
        make_burst(rng, 2, slot_start(1), 14.0, freq=-500.0, jitter=3.0),
        make_burst(rng, 5, slot_start(1), 34.0, freq=900.0, jitter=2.0),
        make_burst(rng, 6, slot_start(1), 12.0, freq=-450.0, stuffing=8, jitter=0.3),
        make_burst(rng, 0, slot_start(2), 15.0, freq=-600.0, length=72, jitter=2.9),
        make_burst(rng, 1, slot_start(2), 12.0, freq=400.0, length=96, jitter=1.7),
        make_burst(rng, 7, slot_start(2), 18.0, freq=-700.0, stuffing=7, jitter=3.0),
        make_burst(rng, 4, slot_start(3), 12.0, freq=-350.0, stuffing=5, jitter=2.2),
        make_burst(rng, 5, slot_start(3), 17.0, freq=650.0, length=72, jitter=0.9),
        make_burst(rng, 6, slot_start(3), 13.0, freq=500.0, stuffing=8, jitter=1.1),
    ]
    return Case("impair", 1401, slot_start(4) + 256, bursts,
                "Eb/N0 down to 12 dB, offsets up to 900 Hz, timing up to 3 bits late, 4 to 8 "
                "stuffing bits, 72 and 96-bit messages")


def case_threshold():
    rng = np.random.default_rng(1452)
    bursts = [make_burst(rng, 1, slot_start(0), 40.0, freq=150.0, note="clean"),
              make_burst(rng, 6, slot_start(0), 12.0, freq=-250.0, note="threshold")]
    return Case("threshold", 1452, slot_start(1) + 256, bursts,
                "one clean burst and one at 12 dB, and no other hit on any stream",
                exact_hits=True)


def case_nearfar():
    rng = np.random.default_rng(1471)
    quiet = 2.0
    weak = make_burst(rng, 2, slot_start(0), 14.0, quiet, freq=-500.0, jitter=3.0, note="weak")
    strong = make_burst(rng, 2, slot_start(1), 14.0, quiet, freq=500.0, jitter=0.0, note="50 dB stronger")
    strong.amplitude = weak.amplitude * 10 ** (50 / 20)
    return Case("nearfar", 1471, slot_start(2) + 256, [weak, strong],
                "stream 2: a weak burst, then one 50 dB stronger and 1 kHz away in the next slot",
                sigma=[NOISE_SIGMA, quiet, NOISE_SIGMA, NOISE_SIGMA])


def case_stuff8():
    rng = np.random.default_rng(1501)
    bursts = [make_burst(rng, 1, slot_start(0), 25.0, freq=150.0, stuffing=8, jitter=1.0)]
    return Case("stuff8", 1501, slot_start(1) + 256, bursts,
                "one burst with 8 stuffing bits, 232 bits from training sequence to end flag")


def case_neighbour():
    rng = np.random.default_rng(1601)
    bursts = [
        make_burst(rng, 4, slot_start(0), 50.0, freq=300.0, note="strong"),
        make_burst(rng, 5, slot_start(0), 20.0, freq=-200.0, note="30 dB below"),
        make_burst(rng, 5, slot_start(1), 50.0, freq=-700.0, note="strong"),
        make_burst(rng, 4, slot_start(1), 20.0, freq=500.0, note="30 dB below"),
    ]
    return Case("neighbour", 1601, slot_start(2) + 256, bursts,
                "antenna 2: a burst 30 dB above one in the other channel at the same time, "
                "AIS 1 strong in slot 0 and AIS 2 strong in slot 1")


def case_lanestop():
    rng = np.random.default_rng(1701)
    return Case("lanestop", 1701, slot_start(3) + 256, every_stream(rng, 3, LEAD),
                "a burst on every stream in each of 3 slots; records.hex lists them all, as if "
                "no lane were stopped or reset")


def case_queue():
    # Each burst's estimate window reaches 76 bits into the next one on its
    # stream, so every round is 7 dB weaker than the one before.
    rng = np.random.default_rng(1801)
    spacing = 160 * ais.SAMPLES_PER_BIT
    bursts = [make_burst(rng, stream, LEAD + wave * spacing, 34.0 - 7.0 * wave + rng.uniform(-1.0, 1.0),
                         freq=rng.uniform(-200.0, 200.0), length=72)
              for wave in range(3) for stream in range(8)]
    return Case("queue", 1801, LEAD + 4 * spacing + 256, bursts,
                "72-bit bursts on every stream, 160 bits apart, 24 hits within 480 bits, "
                "each round 7 dB below the one before")


def case_fullmatch():
    # Every burst matches all 32 pattern bits in every variant, at offsets up to
    # 700 Hz, the most that keeps a full match. Antenna 2 is quiet, so that its
    # bursts can sit at the smallest specified amplitude (20 after the channelizer).
    rng = np.random.default_rng(1902)
    quiet = 0.5
    sigma = [NOISE_SIGMA / 4, NOISE_SIGMA / 4, quiet, NOISE_SIGMA / 4]
    bursts = []
    for slot, sign in enumerate((1.0, -1.0)):
        for stream in range(8):
            antenna = stream // 2
            amplitude = 5.0 if antenna == 2 else 200.0
            ebn0 = ais.ebn0_db(amplitude, sigma[antenna])
            offset = sign * (-1.0) ** stream * rng.uniform(650.0, 700.0)
            bursts.append(make_burst(rng, stream, slot_start(slot), ebn0, sigma[antenna], freq=offset))
    return Case("fullmatch", 1902, slot_start(2) + 256, bursts,
                "a burst on every stream in 2 slots at 650 to 700 Hz, each matching all 32 pattern "
                "bits, antenna 2 at the smallest amplitude", sigma=sigma, sync_margin=32)


def long_payload(rng, runs, length=184):
    """A payload over the 168-bit limit whose only runs of five ones are `runs` runs
    near its start, each of which takes one stuffing bit."""
    bits = []
    ones = 0
    for _ in range(length):
        bit = int(rng.integers(0, 2)) if ones < 4 else 0
        ones = ones + 1 if bit else 0
        bits.append(bit)
    for run in range(runs):
        at = 16 + 24 * run
        bits[at - 1:at + 6] = [0, 1, 1, 1, 1, 1, 0]
    return bits


def length_bit(payload):
    """On-air bit after the start flag at which a payload over 168 bits shows: the
    192nd after unstuffing, one past 168 payload bits, 16 check bits and the first
    seven bits of an end flag."""
    data = list(payload) + ais.fcs_bits(payload)
    position = 0
    ones = 0
    for bit in data[:191]:
        position += 1
        ones = ones + 1 if bit else 0
        if ones == 5:
            position += 1
            ones = 0
    return position


def case_lengths():
    # Each round puts a burst on both channels of one antenna at the same time and
    # offset, both with payloads over 168 bits. The second channel's payload shows its
    # length one bit before the first one's, one bit after it or two bits before, so
    # that engines that take the bursts a cycle apart report their length errors in
    # the same cycle in some round. The noise is low, so that no false hit adds a job.
    rng = np.random.default_rng(2002)
    quiet = 0.25
    steps = (-1, 1, -2)
    bursts = []
    for round_number, step in enumerate(steps):
        start = round_number * LENGTH_ROUND_SAMPLES + LEAD + rng.uniform(0.0, 2.0) * ais.SAMPLES_PER_BIT
        antenna = round_number % 4
        while True:
            first = long_payload(rng, 1 + max(-step, 0))
            second = long_payload(rng, 1 + max(step, 0))
            if length_bit(second) - length_bit(first) == step:
                break
        offset = rng.uniform(-300.0, 300.0)
        for channel, payload in enumerate((first, second)):
            bursts.append(ais.Burst(stream=2 * antenna + channel, start=start, payload=payload,
                                    amplitude=200.0, freq_offset=offset,
                                    phase=rng.uniform(0, 2 * np.pi), note="length error", expected=False))
    return Case("lengths", 2002, len(steps) * LENGTH_ROUND_SAMPLES, bursts,
                "3 rounds of 304 bits, each with a burst on both channels of one antenna and a payload "
                "over 168 bits", sigma=[quiet] * 4, exact_hits=True)


# Clean bursts at amplitude 700 and 0 Hz: the all-zero payloads, message 24A
# of ANNA and message 1 of a moored ship at both NRZI levels, random payloads
# of 10 to 30% ones, and the 56-bit pattern, at random bit timing and carrier
# phase.
PAYLOAD_AMPLITUDE = 700.0


def level_burst(rng, stream, start, payload, amplitude, freq, level, note):
    return ais.Burst(stream=stream, start=start + rng.uniform(0.0, 2.0) * ais.SAMPLES_PER_BIT, payload=payload,
                     amplitude=amplitude, freq_offset=freq, phase=rng.uniform(0, 2 * np.pi), level=level,
                     note=note)


def case_payloads():
    rng = np.random.default_rng(2101)
    named = ais.estimate_payloads(rng)
    rounds = [[(payload, level, name) for name, payload in named[:-1] for level in (1, -1)]]
    rounds.append([(ais.sparse_payload(rng, 168, rng.uniform(0.1, 0.3)), 1 - 2 * (stream % 2), "sparse")
                   for stream in range(8)])
    rounds += [[(named[-1][1], 1 - 2 * ((stream + slot) % 2), named[-1][0]) for stream in range(8)]
               for slot in range(2)]
    bursts = [level_burst(rng, stream, slot_start(slot), payload, PAYLOAD_AMPLITUDE, 0.0, level, note)
              for slot, group in enumerate(rounds) for stream, (payload, level, note) in enumerate(group)]
    return Case("payloads", 2101, slot_start(len(rounds)) + 256, bursts,
                "clean bursts at 0 Hz: 72 and 168-bit all-zero payloads, message 24A and a moored message 1 "
                "at both NRZI levels, 168 bits of 10 to 30% ones, and a 56-bit pattern",
                sigma=[0.0] * 4)


# Each burst's bit timing and carrier phase come from a generator of its own,
# seeded with NOISY_SEED + 100 x burst + draw. The draws are the first at which
# the burst keeps a sync score of 29 or more at every decimation phase with
# both filters, which few draws do at this corner.
NOISY_SEED = 2201
NOISY_DRAWS = (1, 0, 4, 34, 1, 7)


def case_payloads_noisy():
    rng = np.random.default_rng(NOISY_SEED)
    named = ais.estimate_payloads(rng)
    group = [(payload, name) for name, payload in named]
    group.insert(4, (ais.sparse_payload(rng, 168, 0.2), "sparse"))
    amplitude = ais.amplitude_for(16.0, NOISE_SIGMA)
    bursts = []
    for number, ((payload, note), draw) in enumerate(zip(group, NOISY_DRAWS)):
        source = np.random.default_rng(NOISY_SEED + 100 * number + draw)
        bursts.append(level_burst(source, (2 * number) % 8 + number // 4, slot_start(0), payload, amplitude,
                                  900.0 * (1 - 2 * (number % 2)), 1 - 2 * (number // 2 % 2), note))
    return Case("payloads_noisy", NOISY_SEED, slot_start(1) + 256, bursts,
                "the payloads of case payloads and 168 bits of 20% ones at Eb/N0 16 dB and 900 Hz, "
                "both signs and NRZI levels")


# Clean bursts at amplitude 700 and -900 to +900 Hz of the payloads of
# ais.pattern_kinds, four of each whole pattern and two of each other kind, at
# both NRZI levels and random bit timing and carrier phase. Each slot holds one
# burst per antenna, on one channel, and the other channel is silent.
PATTERN_DRAWS = (4, 4, 2, 2, 2, 2)      # per kind
PATTERN_OFFSET = 900.0


def case_patterns():
    rng = np.random.default_rng(2401)
    kinds = ais.pattern_kinds(rng)
    group = [(kinds[kind], 1 - 2 * (draw % 2)) for draw in range(max(PATTERN_DRAWS))
             for kind in range(len(kinds)) if draw < PATTERN_DRAWS[kind]]
    bursts = []
    for number, ((note, make), level) in enumerate(group):
        slot, antenna = divmod(number, 4)
        stream = 2 * antenna + (antenna + slot) % 2
        bursts.append(level_burst(rng, stream, slot_start(slot), make(), PAYLOAD_AMPLITUDE,
                                  rng.uniform(-PATTERN_OFFSET, PATTERN_OFFSET), level, note))
    return Case("patterns", 2401, slot_start(len(group) // 4) + 256, bursts,
                "clean bursts at -900 to +900 Hz of 0,0,1 and 0,0,0,0,1,1 repeated, of 0,0,1 in bits 20 to "
                "115, 139 or 163 of random payloads, and of 10 to 30% ones, one per antenna and slot",
                sigma=[0.0] * 4)


# Bursts of 0, 0, 1 repeated and of the three spans of it at 16 dB and 900 Hz
# in slot 0 and at 12 dB and 500 Hz in slot 1, one per antenna and slot. Each
# burst's bit timing and carrier phase come from a generator of its own, seeded
# with PATTERNS_NOISY_SEED + 100 x burst + draw. The draws are the first at
# which the burst decodes with a sync score of 29 or more at every decimation
# phase with both filters.
PATTERNS_NOISY_SEED = 2501
PATTERNS_NOISY_DRAWS = (17, 9, 17, 0, 0, 0, 0, 0)
PATTERNS_NOISY_CORNERS = ((16.0, 900.0), (12.0, 500.0))


def case_patterns_noisy():
    rng = np.random.default_rng(PATTERNS_NOISY_SEED)
    kinds = ais.pattern_kinds(rng)
    kinds = [kinds[0], *kinds[2:5]]
    bursts = []
    number = 0
    for slot, (ebn0, offset) in enumerate(PATTERNS_NOISY_CORNERS):
        amplitude = ais.amplitude_for(ebn0, NOISE_SIGMA)
        for antenna, (note, make) in enumerate(kinds):
            source = np.random.default_rng(PATTERNS_NOISY_SEED + 100 * number + PATTERNS_NOISY_DRAWS[number])
            stream = 2 * antenna + (antenna + slot) % 2
            sign = 1 - 2 * ((antenna + slot) % 2)
            level = 1 - 2 * ((antenna // 2 + slot) % 2)
            bursts.append(level_burst(source, stream, slot_start(slot), make(), amplitude, sign * offset,
                                      level, note))
            number += 1
    return Case("patterns_noisy", PATTERNS_NOISY_SEED, slot_start(2) + 256, bursts,
                "0,0,1 repeated and in bits 20 to 115, 139 or 163 at Eb/N0 16 dB and 900 Hz, then at 12 dB "
                "and 500 Hz, both signs and NRZI levels, one per antenna and slot")


def stuffed_bits(rng, length, stuffing):
    """Random payload that needs exactly `stuffing` stuffing bits."""
    while True:
        payload = ais.sparse_payload(rng, length, rng.uniform(0.6, 1.0))
        if ais.stuffing_count(payload) == stuffing:
            return payload


# Messages whose end flag ends within the trellis window, up to its last bit (248
# bits from the training sequence), and others 1 to 8 bits past it, which are
# length errors. Bursts on a stream are 304 bits apart, so that a ramp-down
# past the slot never meets the next burst.
WINDOW_INSIDE = [(168, stuffing) for stuffing in (20, 21, 22, 23, 24, 24)] + \
    [(160, stuffing) for stuffing in (28, 30, 31, 32, 32)]
WINDOW_PAST = [(168, stuffing) for stuffing in range(25, 33)]


def case_window():
    rng = np.random.default_rng(2301)
    frames = [(length, stuffing, True) for length, stuffing in WINDOW_INSIDE]
    frames += [(length, stuffing, False) for length, stuffing in WINDOW_PAST]
    bursts = []
    for number, (length, stuffing, inside) in enumerate(frames):
        start = (number // 8) * LENGTH_ROUND_SAMPLES + LEAD
        burst = level_burst(rng, number % 8, start, stuffed_bits(rng, length, stuffing), PAYLOAD_AMPLITUDE,
                            0.0, 1 - 2 * (number % 2), "inside" if inside else "past the window")
        burst.expected = inside
        bursts.append(burst)
    return Case("window", 2301, 3 * LENGTH_ROUND_SAMPLES, bursts,
                "168-bit messages with 20 to 24 stuffing bits and 160-bit ones with up to 32, ending up to "
                "the trellis window's last bit, and 168-bit ones ending 1 to 8 bits past it, clean at 0 Hz",
                sigma=[0.0] * 4)


CASES = {
    "full": case_full,
    "idle": case_idle,
    "partial": case_partial,
    "impair": case_impair,
    "threshold": case_threshold,
    "nearfar": case_nearfar,
    "stuff8": case_stuff8,
    "neighbour": case_neighbour,
    "lanestop": case_lanestop,
    "queue": case_queue,
    "fullmatch": case_fullmatch,
    "lengths": case_lengths,
    "payloads": case_payloads,
    "payloads_noisy": case_payloads_noisy,
    "window": case_window,
    "patterns": case_patterns,
    "patterns_noisy": case_patterns_noisy,
}


# RECEIVE AND CHECK

def decode_all(samples):
    """Decodes of every antenna at every decimation phase with each filter.
    The testbench may drop samples at a lane's start, and the chip's
    arithmetic differs from the model's, so a burst is expected only if
    every variant decodes it."""
    found = []
    for variant in range(VARIANTS):
        phase = variant % GRID_PHASES
        coefficients = FILTERS[variant // GRID_PHASES][1]
        for antenna in range(4):
            i, q = samples[antenna]
            for result in receiver.receive_antenna(i[phase:], q[phase:], antenna, coefficients=coefficients):
                result.training_time += phase
                found.append((variant, result))
    return found


def near(burst, result):
    return result.stream == burst.stream and abs(result.training_time - burst.training_start) <= TIMESTAMP_TOLERANCE


def match(burst, result):
    return near(burst, result) and result.status == "ok" and result.payload == burst.payload


def build(case, out_dir):
    rng = np.random.default_rng(case.seed)
    samples = [ais.antenna_samples(case.bursts, antenna, case.num_samples, case.sigma[antenna], rng)
               for antenna in range(4)]
    found = decode_all(samples)

    records = []
    failures = []
    print(f"case {case.name}: {case.num_samples} samples per antenna, {len(case.bursts)} bursts")
    print("  stream  training  bits  stuff  Eb/N0  offset Hz  sync  decoded  time error  note")
    for burst in sorted(case.bursts, key=lambda b: (b.training_start, b.stream)):
        decodes = [r for variant, r in found if match(burst, r)]
        variants = len({variant for variant, r in found if match(burst, r)})
        if not burst.expected:
            variants = len({variant for variant, r in found if near(burst, r) and r.status == "length"})
        scores = [0] * VARIANTS
        for variant, r in found:
            if near(burst, r):
                scores[variant] = max(scores[variant], r.hit.score)
        sync = min(scores)
        error = decodes[0].training_time - burst.training_start if decodes else float("nan")
        sigma = case.sigma[burst.antenna]
        ebn0 = ais.ebn0_db(burst.amplitude, sigma) if sigma else float("inf")
        if variants == VARIANTS and sync >= case.sync_margin:
            if burst.expected:
                records.append(ais.record_words(burst.stream, burst.training_start, burst.payload))
        else:
            failures.append(f"stream {burst.stream} at {burst.training_start}")
        print(f"  {burst.stream:6d}  {burst.training_start:8d}  {len(burst.payload):4d}  "
              f"{burst.stuffing:5d}  {ebn0:5.1f}  "
              f"{burst.freq_offset:9.0f}  {sync:4d}  {variants:4d}/{VARIANTS}  {error:10.1f}  {burst.note}")

    for variant, r in found:
        if not any(near(b, r) for b in case.bursts):
            print(f"  variant {variant}: {r.status} hit on stream {r.stream} at {r.training_time:.0f}")
            if r.status == "ok" or case.exact_hits:
                failures.append(f"hit on stream {r.stream} at {r.training_time:.0f}")
    print(f"  {len(records)} records")

    os.makedirs(out_dir, exist_ok=True)
    lanes = [ais.lane_words(samples[0], samples[1]), ais.lane_words(samples[2], samples[3])]
    for lane, words in enumerate(lanes):
        ais.write_lane(os.path.join(out_dir, f"lane{lane}.hex"), words)
    ais.write_records(os.path.join(out_dir, "records.hex"), records)
    return records, failures


# INDEX

INDEX_HEADER = (f"{'# case':10s} {'samples':>7s} {'bursts':>6s} {'records':>7s}  {'command':42s}  "
                "what it exercises (samples are per antenna)")


def index_line(case, records):
    command = f"python3 model/make_cases.py {case.name}"
    return (f"{case.name:10s} {case.num_samples:7d} {len(case.bursts):6d} {len(records):7d}  "
            f"{command:42s}  {case.purpose}")


def read_index(path):
    lines = {}
    if os.path.exists(path):
        with open(path) as src:
            for line in src:
                if line.strip() and not line.startswith("#"):
                    lines[line.split()[0]] = line.rstrip("\n")
    return lines


def write_index(path, lines):
    merged = read_index(path)
    merged.update(lines)
    order = [name for name in CASES if name in merged] + sorted(set(merged) - set(CASES))
    with open(path, "w") as out:
        out.write(INDEX_HEADER + "\n")
        for name in order:
            out.write(merged[name] + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the chip testbench's vector cases.")
    parser.add_argument("cases", nargs="*", help="cases to make (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with tests/cases")
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    status = 0
    lines = {}
    kept_lines = read_index(os.path.join(args.out, "index.txt"))
    with tempfile.TemporaryDirectory() as scratch:
        base = scratch if args.check else args.out
        for name in names:
            case = CASES[name]()
            records, failures = build(case, os.path.join(base, name))
            lines[name] = index_line(case, records)
            for failure in failures:
                print(f"case {name}: FAIL {failure}")
                status = 1
            if not args.check:
                continue
            if kept_lines.get(name) != lines[name]:
                print(f"case {name}: index line differs")
                status = 1
            for file_name in ("lane0.hex", "lane1.hex", "records.hex"):
                made = os.path.join(base, name, file_name)
                kept = os.path.join(args.out, name, file_name)
                if not os.path.exists(kept) or not filecmp.cmp(made, kept, shallow=False):
                    print(f"case {name}: {file_name} differs from {kept}")
                    status = 1
    if not args.check:
        write_index(os.path.join(args.out, "index.txt"), lines)
    return status


if __name__ == "__main__":
    sys.exit(main())
