import argparse
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "frontend"))
sys.path.insert(0, HERE)

import ais  # noqa: E402
import engine_model  # noqa: E402
import receiver  # noqa: E402
from frontend_model import TAPS, chan_model  # noqa: E402

CASES = os.path.join(HERE, "..", "cases")
IMAGE_WORDS = 256                      # ring words kept per job, from its start word
TRELLIS_WORDS = 256                    # ring words of the trellis pass, one more than its steps
OUTCOME = {"ok": 0, "crc": 1, "length": 2}
TIMESTAMP_TOLERANCE = 16               # samples, record word 1 against the training start
CHAN_DELAY = (len(TAPS) - 1) / 2       # tuner samples


def channel_ring(bursts, stream, noise_sigma, rng, num_samples):
    """Tuner samples of one antenna through the chip's channelizer -> ring words of one stream."""
    antenna = [b for b in bursts if b.antenna == stream // 2]
    tuner = np.zeros(num_samples, dtype=complex)
    for burst in antenna:
        tuner += ais.burst_samples(burst, num_samples)
    if noise_sigma:
        tuner += noise_sigma * (rng.standard_normal(num_samples) + 1j * rng.standard_normal(num_samples))
    i, q = ais.quantize(tuner)
    channel = 2 * (stream % 2)
    outputs = chan_model(list(i), list(q))
    baseband = np.array([complex(out[channel], out[channel + 1]) for out in outputs])
    return ais.ring_words(baseband)


def training_sample(burst):
    """Baseband sample of the training sequence's first bit."""
    return (burst.training_start - (ais.DECIMATION - 1) + CHAN_DELAY) / ais.DECIMATION


def scheduled_job(burst, shift_bits, error_samples):
    """Start word and timestamp as the scheduler derives them from a sync peak
    that is shift_bits bits and error_samples baseband samples off."""
    training = int(round(training_sample(burst))) + 2 * shift_bits + error_samples
    start = (training - 4) // 2
    timestamp = int(ais.DECIMATION * training + ais.DECIMATION - 1 - CHAN_DELAY)
    return start, timestamp


def reference_decode(words, burst):
    """Outcome of the floating-point receiver on a stream's ring words: the
    status of its decode at the burst's training sequence, or 'nosync'."""
    baseband = ais.baseband_from_words(words)
    status = "nosync"
    for hit in receiver.sync_detect(baseband):
        result = receiver.decode_burst(baseband, hit, burst.stream, len(TAPS))
        if abs(result.training_time - burst.training_start) > TIMESTAMP_TOLERANCE:
            continue
        if result.status == "ok" and result.payload != list(burst.payload):
            return "wrong payload"
        status = result.status
    return status


def job_image(words, start):
    image = []
    for k in range(IMAGE_WORDS):
        index = start + k
        image.append(words[index] if 0 <= index < len(words) else 0)
    return image


def pack_word(even, odd):
    word = 0
    for part in (*even, *odd):
        word = (word << 16) | (part & 0xFFFF)
    return word


class LateEstimate(engine_model.Engine):
    """An engine whose estimate pass takes one stale sample ahead of the burst's
    own, so that every sample index is one late and the last sample is lost."""

    def __init__(self, stale):
        super().__init__()
        self.stale = stale

    def estimate(self, ring, start):
        late = list(ring)
        previous = self.stale
        for k in range(self.estimate_words):
            even, odd = engine_model.samples_of(ring[(start + k) % 512])
            late[(start + k) % 512] = pack_word(previous, even)
            previous = odd
        return super().estimate(late, start)


class KeepsQuiet(engine_model.Engine):
    """An engine whose estimate pass takes samples within one LSB of zero as
    valid, so that only the level gate leaves samples out."""

    def estimate(self, ring, start):
        valid = engine_model.sample_valid
        engine_model.sample_valid = lambda i, q: True
        try:
            return super().estimate(ring, start)
        finally:
            engine_model.sample_valid = valid


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.sync_rng = np.random.default_rng(seed + 1000)
        self.jobs = []

    def add(self, words, start, timestamp, burst, expected, payload=None, ring_base=None, hold=0, quiet=0,
            reference=False):
        """One job: its ring image, start word, timestamp and the expected outcome.
        With no expected outcome given, the model's is taken. A job with a hold
        has the last word of its trellis pass acknowledged that many cycles late.
        A quiet job has its first image words set to zero. A reference job is
        held to the floating-point receiver instead of the engine model."""
        base = int(self.rng.integers(0, 512)) if ring_base is None else ring_base
        image = job_image(words, start)
        image[:quiet] = [0] * quiet
        ring = [0] * 512
        for k in range(IMAGE_WORDS):
            ring[(base + k) % 512] = image[k]
        model = engine_model.Engine()
        outcome, record = model.run(ring, base, burst.stream, timestamp)
        if expected is None:
            expected = outcome
        want = ais.record_words(burst.stream, burst.training_start, payload) if expected == "ok" else None
        job = dict(image=image, base=base, stream=burst.stream, timestamp=timestamp, hold=hold,
                   fraction=model.trace["fraction"], expected=expected, record=want, model=(outcome, record))

        # Outcome if the held word's even sample reached this job's estimate pass
        if self.jobs and self.jobs[-1]["hold"]:
            stale = engine_model.samples_of(self.jobs[-1]["image"][TRELLIS_WORDS - 1])[0]
            job["late"] = LateEstimate(stale).run(ring, base, burst.stream, timestamp)[0]
        if quiet:
            job["kept"] = KeepsQuiet().run(ring, base, burst.stream, timestamp)[0]
        if reference:
            job["reference"] = reference_decode(words, burst)
            job["frequency"] = model.trace["frequency"]
        self.jobs.append(job)

    def burst(self, stream, payload, amplitude, freq_offset, ebn0=None, offset_bits=0,
              extra=(), slot_start=2048.0, bits=None, level=1):
        """A burst through the channelizer, plus any other bursts of its antenna."""
        phase = float(self.rng.uniform(0, 2 * math.pi))
        kwargs = dict(bits=bits) if bits is not None else {}
        burst = ais.Burst(stream=stream, start=slot_start + float(self.rng.uniform(0, 8)), payload=payload,
                          amplitude=amplitude, freq_offset=freq_offset, phase=phase, level=level, **kwargs)
        noise_sigma = amplitude * math.sqrt(ais.SAMPLES_PER_BIT / (2 * 10 ** (ebn0 / 10))) if ebn0 else 0.0
        total = int(slot_start) + 3 * ais.SLOT_SAMPLES
        words = channel_ring([burst, *extra], stream, noise_sigma, self.rng, total)
        start, timestamp = scheduled_job(burst, offset_bits, int(self.sync_rng.integers(-1, 2)))
        return words, start, timestamp, burst

    def write(self, cases=CASES):
        folder = os.path.join(cases, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "ring.hex"), "w") as out:
            for job in self.jobs:
                for word in job["image"]:
                    out.write(f"{word:016x}\n")
        with open(os.path.join(folder, "jobs.hex"), "w") as out:
            out.write(f"{len(self.jobs):x}\n")
            for job in self.jobs:
                code = (job["hold"] << 52) | (OUTCOME[job["expected"]] << 48) | (job["stream"] << 44)
                code |= job["base"] << 32
                out.write(f"{code | (job['timestamp'] & 0xFFFFFFFF):013x}\n")
        records = [job["record"] for job in self.jobs if job["record"]]
        ais.write_records(os.path.join(folder, "records.hex"), records)

    def check(self):
        """The algorithm model must give every expected outcome."""
        bad = 0
        worst = 0
        for number, job in enumerate(self.jobs):
            outcome, record = job["model"]
            if "reference" in job:
                if job["reference"] != job["expected"]:
                    print(f"{self.name} job {number}: reference receiver gives {job['reference']}, "
                          f"expected {job['expected']}")
                    bad += 1
                if outcome != job["expected"]:
                    print(f"{self.name} job {number}: note: engine model gives {outcome}, "
                          f"frequency {job['frequency']}")
                continue
            want = job["record"]
            miss = 0
            same = True
            if record and want:
                miss = record[1] - want[1]
                same = record[0] == want[0] and record[2:] == want[2:]
            worst = max(worst, abs(miss))
            if outcome != job["expected"] or not same or abs(miss) > TIMESTAMP_TOLERANCE:
                print(f"{self.name} job {number}: model gives {outcome}, timestamp off by {miss}, "
                      f"expected {job['expected']}")
                bad += 1
            if job["hold"] and job["fraction"] > 16:
                print(f"{self.name} job {number}: the trellis pass waits for the held word")
                bad += 1
            if job.get("late") == job["expected"]:
                print(f"{self.name} job {number}: outcome {job['late']} also with its estimate one sample late")
                bad += 1
            if job.get("kept") == job["expected"]:
                print(f"{self.name} job {number}: outcome {job['kept']} also with its quiet samples kept")
                bad += 1
        print(f"{self.name}: timestamps within {worst} samples")
        return bad


def clean(case):
    for number in range(8):
        length = [168, 168, 96, 72][number % 4]
        payload = ais.random_payload(case.rng, length)
        words, start, timestamp, burst = case.burst(number % 8, payload, 600.0,
                                                    float(case.rng.uniform(-900, 900)),
                                                    offset_bits=int(case.rng.integers(-4, 5)))
        case.add(words, start, timestamp, burst, "ok", payload)


def impair(case):
    for number in range(20):
        length = [168, 168, 96, 72][number % 4]
        stuffing = 4 + number % 5 if length == 168 else None
        payload = ais.random_payload(case.rng, length, stuffing)
        amplitude = [3.0, 20.0, 300.0, 2000.0][number % 4]
        words, start, timestamp, burst = case.burst(number % 8, payload, amplitude,
                                                    float(case.rng.uniform(-1000, 1000)), ebn0=12.0,
                                                    offset_bits=int(case.rng.integers(-4, 5)))
        case.add(words, start, timestamp, burst, "ok", payload)

    # A weak burst and one 50 dB stronger, 1 kHz away, in the next slot of the same stream.
    weak_payload = ais.random_payload(case.rng, 168)
    strong_payload = ais.random_payload(case.rng, 168)
    strong = ais.Burst(stream=2, start=2048.0 + ais.SLOT_SAMPLES + 3.0, payload=strong_payload,
                       amplitude=6.0 * 10 ** 2.5, freq_offset=1000.0, phase=0.3)
    words, start, timestamp, burst = case.burst(2, weak_payload, 6.0, -400.0, ebn0=12.0, offset_bits=4,
                                                extra=(strong,))
    case.add(words, start, timestamp, burst, "ok", weak_payload)


def errors(case):
    # Check sequence damaged after it was computed
    payload = ais.random_payload(case.rng, 168)
    bits, training = ais.frame_bits(payload)
    damaged = list(bits)
    damaged[training + 32 + 20] ^= 1
    words, start, timestamp, burst = case.burst(1, payload, 500.0, 200.0, bits=damaged)
    case.add(words, start, timestamp, burst, "crc")

    # Payload of 184 bits
    long_payload = list(case.rng.integers(0, 2, 184))
    words, start, timestamp, burst = case.burst(4, long_payload, 500.0, -300.0)
    case.add(words, start, timestamp, burst, "length")

    # No end flag within the window
    bits, training = ais.frame_bits(payload)
    endless = bits[:-12] + [0, 1] * 20
    words, start, timestamp, burst = case.burst(6, payload, 500.0, 100.0, bits=endless)
    case.add(words, start, timestamp, burst, "length")

    # A good burst last, so a record follows the rejected ones
    words, start, timestamp, burst = case.burst(7, payload, 500.0, 0.0)
    case.add(words, start, timestamp, burst, "ok", payload)


# Draws kept from 2,000 weak bursts at 4 to 11 dB, each from its own seed. Their outcome
# turns on the last bits of the estimates, the branch metrics and the phase tracking, so
# each expects what the engine model gives, a record or a CRC or length failure.
THRESHOLD_SEED = 8000
THRESHOLD_DRAWS = (165, 279, 360, 673, 912, 1036, 1047, 1138, 1206, 1789)


def threshold(case):
    for draw in THRESHOLD_DRAWS:
        source = Case(case.name, THRESHOLD_SEED + draw)
        rng = source.rng
        length = [168, 168, 96, 72][draw % 4]
        payload = ais.random_payload(rng, length)
        amplitude = float(10 ** rng.uniform(math.log10(3.0), math.log10(2000.0)))
        ebn0 = float(rng.uniform(4.0, 11.0))
        offset = float(rng.uniform(-1000, 1000))
        stream = int(rng.integers(0, 8))
        words, start, timestamp, burst = source.burst(stream, payload, amplitude, offset, ebn0=ebn0,
                                                      offset_bits=int(rng.integers(-4, 5)))
        case.add(words, start, timestamp, burst, None, payload, ring_base=int(rng.integers(0, 512)))


def stuffed_payload(rng, stuffing, length=168, ones=0.75):
    """Random payload, mostly ones, that needs exactly `stuffing` stuffing bits."""
    while True:
        payload = [int(bit) for bit in rng.random(length) < ones]
        if ais.stuffing_count(payload) == stuffing:
            return payload


# 168-bit messages with 19 to 23 stuffing bits, whose end flag closes within the
# last six bits of the slot.
WINDOW_SEED = 3000
WINDOW_DRAWS = (1, 2, 4, 9, 17, 21)

# Messages whose end flag closes on the slot's last bit (168 bits with 24 stuffing
# bits, 160 with 32) and ones that close 1, 2 or 8 bits past it, with the sync peak
# up to 4 bits off.
SLOT_END_SEED = 3100
SLOT_END_JOBS = ((168, 24, "ok"), (168, 24, "ok"), (160, 32, "ok"), (160, 32, "ok"),
                 (168, 25, "length"), (160, 33, "length"), (168, 26, "length"), (168, 32, "length"))


def window(case):
    for draw in WINDOW_DRAWS:
        source = Case(case.name, WINDOW_SEED + draw)
        rng = source.rng
        payload = stuffed_payload(rng, 18 + draw % 6)
        offset_bits = int(rng.integers(-2, 3))
        words, start, timestamp, burst = source.burst(draw % 8, payload, 600.0, float(rng.uniform(-900, 900)),
                                                      offset_bits=offset_bits)
        case.add(words, start, timestamp, burst, "ok", payload, ring_base=int(rng.integers(0, 512)))

    for number, (length, stuffing, expected) in enumerate(SLOT_END_JOBS):
        source = Case(case.name, SLOT_END_SEED + number)
        rng = source.rng
        payload = stuffed_payload(rng, stuffing, length, ones=0.9 if stuffing < 30 else 0.95)
        offset_bits = int(rng.integers(-4, 5))
        words, start, timestamp, burst = source.burst(number % 8, payload, 700.0, float(rng.uniform(-900, 900)),
                                                      offset_bits=offset_bits)
        case.add(words, start, timestamp, burst, expected, payload, ring_base=int(rng.integers(0, 512)))


# Weak bursts that the model decodes, but not with their estimate one sample
# late. Each follows a clean burst whose bit boundary is at 16/32 or less, so
# that its trellis pass ends on its steps alone, and whose last ring word is
# acknowledged late. Holds of 4 to 8 cycles leave that word's angles in the
# CORDICs as the pass ends. A shorter hold lets them drain and a longer one
# ends the pass before the word arrives.
CARRYOVER_SEED = 6000
CARRYOVER_DRAWS = (17, 2, 3)
CARRYOVER_HOLDS = (4, 6, 8)


def carryover(case):
    for draw, hold in zip(CARRYOVER_DRAWS, CARRYOVER_HOLDS):
        # Clean burst with the held word
        while True:
            payload = ais.random_payload(case.rng, 168)
            words, start, timestamp, burst = case.burst(int(case.rng.integers(0, 8)), payload, 600.0,
                                                        float(case.rng.uniform(-900, 900)))
            case.add(words, start, timestamp, burst, "ok", payload, hold=hold)
            if case.jobs[-1]["fraction"] <= 16:
                break
            case.jobs.pop()

        # Weak burst after it
        source = Case(case.name, CARRYOVER_SEED + draw)
        rng = source.rng
        length = [168, 168, 96, 72][draw % 4]
        payload = ais.random_payload(rng, length)
        amplitude = float(10 ** rng.uniform(math.log10(3.0), math.log10(2000.0)))
        ebn0 = float(rng.uniform(4.0, 11.0))
        offset = float(rng.uniform(-1000, 1000))
        stream = int(rng.integers(0, 8))
        words, start, timestamp, burst = source.burst(stream, payload, amplitude, offset, ebn0=ebn0,
                                                      offset_bits=int(rng.integers(-4, 5)))
        case.add(words, start, timestamp, burst, "ok", payload, ring_base=int(rng.integers(0, 512)))


# Weak bursts whose two ring words before the training sequence are zero, as
# on a channel that was quiet before the burst. The model decodes each, but
# not when those samples count as valid in the estimate.
QUIET_SEED = 40000
QUIET_DRAWS = (102, 269, 377, 458)
QUIET_WORDS = 2


def quiet(case):
    for draw in QUIET_DRAWS:
        source = Case(case.name, QUIET_SEED + draw)
        rng = source.rng
        length = [168, 168, 96, 72][draw % 4]
        payload = ais.random_payload(rng, length)
        amplitude = float(10 ** rng.uniform(math.log10(3.0), math.log10(2000.0)))
        ebn0 = float(rng.uniform(4.0, 11.0))
        offset = float(rng.uniform(-1000, 1000))
        stream = int(rng.integers(0, 8))
        words, start, timestamp, burst = source.burst(stream, payload, amplitude, offset, ebn0=ebn0,
                                                      offset_bits=int(rng.integers(-4, 5)))
        case.add(words, start, timestamp, burst, "ok", payload, ring_base=int(rng.integers(0, 512)),
                 quiet=QUIET_WORDS)


# The chip's full-load case as one engine sees it: 168-bit bursts on every
# stream at 20 to 35 dB and up to 500 Hz off, 12 of the 24 in three slots.
FULL_NOISE_SIGMA = 4.0


def full(case):
    for number in range(12):
        payload = ais.random_payload(case.rng, 168)
        ebn0 = float(case.rng.uniform(20.0, 35.0))
        amplitude = ais.amplitude_for(ebn0, FULL_NOISE_SIGMA)
        words, start, timestamp, burst = case.burst(number % 8, payload, amplitude,
                                                    float(case.rng.uniform(-500, 500)), ebn0=ebn0)
        case.add(words, start, timestamp, burst, "ok", payload)


# Clean bursts at amplitude 700 and 0 Hz of payloads with many level changes,
# and of a 56-bit pattern, over both NRZI levels and random bit timing and
# carrier phase, then a few at 16 dB and 900 Hz. Then clean bursts at -900 to
# +900 Hz of 0, 0, 1 repeated, of 0, 0, 0, 0, 1, 1 repeated, of random payloads
# whose bits 20 to 115, 139 or 163 hold 0, 0, 1 repeated and of random payloads
# of 10 to 30% ones, each at both NRZI levels, and the same kinds at 16 dB and
# 900 Hz and at 12 dB and 500 Hz, both signs, and last six clean draws kept by
# seed. The floating-point receiver decodes every one, and so must the engine.
# The engine model's outcome is printed where it differs, and not judged.
PAYLOAD_AMPLITUDE = 700.0
NAMED_DRAWS = 2
SPARSE_DRAWS = 8
PATTERN_DRAWS = 24
NOISY_EBN0 = 16.0
NOISY_OFFSET = 900.0
CLEAN_OFFSET = 900.0
CLEAN_DRAWS = (8, 8, 4, 4, 4, 8)        # per kind of ais.pattern_kinds
CORNERS = ((16.0, 900.0), (12.0, 500.0))


# Clean draws that release 1.4's estimate lost, one of each NRZI level per
# kind, each from its own seed. They are the first such draws of the spans of
# 0, 0, 1 that end at bits 115 and 139 and of the payloads of 10 to 30% ones.
# Of 2,000 draws of each it lost about one in 30, 6 and 250, too seldom for a
# loss to be sure among the draws of the case.
LOST_SEED = 19000
LOST_DRAWS = ((2, (44, 160)), (3, (8, 25)), (5, (188, 1140)))    # kind, draws


def lost_job(case, kind, draw):
    source = Case(case.name, LOST_SEED + 10000 * kind + draw)
    rng = source.rng
    payload = ais.pattern_kinds(rng)[kind][1]()
    level = 1 - 2 * int(rng.integers(0, 2))
    offset = float(rng.uniform(-CLEAN_OFFSET, CLEAN_OFFSET))
    words, start, timestamp, burst = source.burst(draw % 8, payload, PAYLOAD_AMPLITUDE, offset, level=level)
    case.add(words, start, timestamp, burst, "ok", payload, ring_base=int(rng.integers(0, 512)),
             reference=True)


def payload_jobs(case, jobs):
    """Jobs of (payload, level, offset, Eb/N0) at amplitude 700. A noisy draw
    that the reference receiver misses is drawn again."""
    for number, (payload, level, offset, ebn0) in enumerate(jobs, len(case.jobs)):
        while True:
            words, start, timestamp, burst = case.burst(number % 8, payload, PAYLOAD_AMPLITUDE, offset,
                                                        ebn0=ebn0, level=level)
            case.add(words, start, timestamp, burst, "ok", payload, reference=True)
            if ebn0 is None or case.jobs[-1]["reference"] == "ok":
                break
            case.jobs.pop()


def payloads(case):
    named = ais.estimate_payloads(case.rng)
    pattern = named[-1][1]
    jobs = []
    for name, payload in named[:-1]:
        jobs += [(payload, level, None) for _ in range(NAMED_DRAWS) for level in (1, -1)]
    for number in range(SPARSE_DRAWS):
        ones = float(case.rng.uniform(0.1, 0.3))
        jobs.append((ais.sparse_payload(case.rng, 168, ones), 1 - 2 * (number % 2), None))
    jobs += [(pattern, 1 - 2 * (number % 2), None) for number in range(PATTERN_DRAWS)]
    noisy = [payload for name, payload in named] + [ais.sparse_payload(case.rng, 168, 0.2) for _ in range(2)]
    noisy.append(pattern)
    jobs += [(payload, 1 - 2 * (number % 2), NOISY_OFFSET * (1 - 2 * (number // 2 % 2)))
             for number, payload in enumerate(noisy)]
    payload_jobs(case, [(payload, level, offset or 0.0, None if offset is None else NOISY_EBN0)
                        for payload, level, offset in jobs])

    # Repeated patterns, clean
    kinds = ais.pattern_kinds(case.rng)
    jobs = []
    for draws, (name, make) in zip(CLEAN_DRAWS, kinds):
        jobs += [(make(), 1 - 2 * (number % 2), float(case.rng.uniform(-CLEAN_OFFSET, CLEAN_OFFSET)), None)
                 for number in range(draws)]

    # Repeated patterns at the corners. Each whole pattern meets both signs and
    # both NRZI levels at every corner, and all four pairs over the two.
    for index, (ebn0, offset) in enumerate(CORNERS):
        corner = [kinds[0], kinds[0], kinds[1], kinds[1], *kinds[2:]]
        for number, (name, make) in enumerate(corner):
            level = 1 - 2 * ((number + number // 2 + index) % 2)
            jobs.append((make(), level, offset * (1 - 2 * (number % 2)), ebn0))
    payload_jobs(case, jobs)

    # Kept draws
    for kind, draws in LOST_DRAWS:
        for draw in draws:
            lost_job(case, kind, draw)


MAKERS = {"engine_clean": (clean, 11), "engine_impair": (impair, 12), "engine_errors": (errors, 13),
          "engine_threshold": (threshold, 14), "engine_window": (window, 15),
          "engine_carryover": (carryover, 16), "engine_full": (full, 17), "engine_quiet": (quiet, 18),
          "engine_payloads": (payloads, 19)}


def main():
    parser = argparse.ArgumentParser(description="Generate the engine testbench's cases.")
    parser.add_argument("cases", nargs="*", default=sorted(MAKERS))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with the kept cases")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    for name in args.cases:
        if name not in MAKERS:
            parser.error(f"unknown case {name}")

    bad = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in args.cases:
            maker, seed = MAKERS[name]
            case = Case(name, seed)
            maker(case)
            bad += case.check()
            case.write(scratch if args.check else args.out)
            print(f"{name}: {len(case.jobs)} jobs")
            if not args.check:
                continue
            for file_name in ("ring.hex", "jobs.hex", "records.hex"):
                made = os.path.join(scratch, name, file_name)
                kept = os.path.join(args.out, name, file_name)
                if not os.path.exists(kept) or not filecmp.cmp(made, kept, shallow=False):
                    print(f"{name}: {file_name} differs from {kept}")
                    bad += 1
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
