from dataclasses import dataclass

import numpy as np

import ais

BASEBAND_PER_BIT = 2
ESTIMATE_BITS = 228
TRELLIS_BITS = 248             # training sequence to the end of its slot
LEAD_BITS = 4                   # decoded ahead of the expected training start
PEAK_WINDOW = 24                # baseband samples after the best count, 12 bits
HOLD_OFF = 39                   # baseband samples after the hit, to 32 bits past the peak
INTERPOLATOR_HALF_TAPS = 8
TIMING_STEPS = 16               # timing grid per bit
FFT_SIZE = 4096


@dataclass
class Hit:
    peak: int                   # baseband sample of the start flag's last bit
    score: int                  # matching bits of 32


@dataclass
class Decoded:
    stream: int
    hit: Hit
    status: str                 # ok, crc, length, nosync
    payload: list
    training_time: float        # tuner sample of the training sequence's first bit
    freq_offset: float          # Hz
    pattern_errors: int


# SYNC DETECTION

def sync_scores(baseband):
    """Matching bits of 32 at every baseband sample, after one-bit
    differential demodulation over one bit and NRZI decoding."""
    x = np.asarray(baseband)
    count = len(x)
    level = np.zeros(count, dtype=bool)
    level[2:] = np.imag(x[2:] * np.conj(x[:-2])) > 0
    bits = np.zeros(count, dtype=np.int8)
    bits[4:] = level[4:] == level[2:-2]
    pattern = np.array(ais.SYNC_PATTERN, dtype=np.int8)
    span = 2 * (len(pattern) - 1)
    score = np.zeros(count, dtype=int)
    if count <= span + 4:
        return score
    for k, expected in enumerate(pattern):
        lag = span - 2 * k
        score[span + 4:] += bits[span + 4 - lag:count - lag] == expected
    return score


def sync_detect(baseband, threshold=28):
    """Hits at the correlation peak over both sample phases. The window
    closes 12 bits after the best count, which covers the copies of the
    pattern shifted by an even number of bits that reach the threshold ahead
    of the peak, and the first of equal counts is the peak. No crossing is
    taken until 32 bits past the peak, when the whole pattern has left the
    correlator."""
    score = sync_scores(baseband)
    count = len(score)
    hits = []
    n = 0
    while n < count:
        if score[n] < threshold:
            n += 1
            continue
        peak = n
        left = PEAK_WINDOW
        n += 1
        while n < count:
            if score[n] > score[peak]:
                peak = n
                left = PEAK_WINDOW
            elif left == 1:
                break
            else:
                left -= 1
            n += 1
        if n >= count:
            break
        hits.append(Hit(peak, int(score[peak])))
        n += HOLD_OFF + 1
    return hits


# INTERPOLATION

def interpolate(x, times):
    """Windowed-sinc interpolation of x at fractional sample times."""
    times = np.asarray(times, dtype=float)
    base = np.floor(times).astype(int)
    frac = times - base
    out = np.zeros(len(times), dtype=complex)
    half = INTERPOLATOR_HALF_TAPS
    for offset in range(-half + 1, half + 1):
        index = base + offset
        distance = offset - frac
        weight = np.sinc(distance) * np.cos(0.5 * np.pi * distance / half) ** 2
        valid = (index >= 0) & (index < len(x))
        out += np.where(valid, x[np.clip(index, 0, len(x) - 1)], 0) * weight
    return out


# BURST ESTIMATE

def estimate(x, start):
    """Frequency, phase and timing over the burst's own extent from the
    fourth power of the mid-bit samples. Returns (mid-bit time of bit 0
    in baseband samples, frequency in cycles per bit, phase in rad)."""
    best = None
    k = np.arange(ESTIMATE_BITS)
    for step in range(TIMING_STEPS):
        tau = start + BASEBAND_PER_BIT * step / TIMING_STEPS
        y = interpolate(x, tau + BASEBAND_PER_BIT * k)
        power = np.abs(y) ** 2
        u = y ** 4 / np.maximum(power, 1e-12)
        spectrum = np.fft.fft(u, FFT_SIZE)
        peak = int(np.argmax(np.abs(spectrum)))
        if best is None or abs(spectrum[peak]) > best[0]:
            best = (abs(spectrum[peak]), tau, u, spectrum, peak)

    _, tau, u, spectrum, peak = best
    left = abs(spectrum[(peak - 1) % FFT_SIZE])
    centre = abs(spectrum[peak])
    right = abs(spectrum[(peak + 1) % FFT_SIZE])
    shift = 0.5 * (left - right) / (left - 2 * centre + right) if left + right > 0 else 0.0
    tone = ((peak + shift + FFT_SIZE / 2) % FFT_SIZE - FFT_SIZE / 2) / FFT_SIZE
    frequency = tone / 4
    reference = np.sum(u * np.exp(-2j * np.pi * tone * k))
    phase = (np.angle(-reference)) / 4
    return tau, frequency, phase


# TRELLIS

def _templates():
    """Expected mid-bit and end-of-bit samples for (a[k-1], a[k], a[k+1])
    with the phase accumulated before bit k-1 at zero."""
    table = np.zeros((2, 2, 2, 2), dtype=complex)
    for previous in (0, 1):
        for current in (0, 1):
            for following in (0, 1):
                levels = np.array([2 * previous - 1, 2 * current - 1, 2 * following - 1], dtype=float)
                # bit k-1 occupies [0, 1), bit k [1, 2)
                phase = ais.gmsk_phase(levels, np.array([1.5, 2.0]))
                table[previous, current, following] = np.exp(1j * phase)
    return table


TEMPLATES = _templates()


def viterbi(mid, end):
    """16-state detector: state (accumulated phase mod 4, a[k-1], a[k]).
    Returns the NRZ levels of bits 0 .. len(mid)-1."""
    count = len(mid)
    states = 16
    metric = np.zeros(states)
    decisions = np.zeros((count, states), dtype=np.int16)
    rotation = np.array([1, 1j, -1, -1j])
    for k in range(count):
        new_metric = np.full(states, -np.inf)
        new_from = np.zeros(states, dtype=np.int16)
        for state in range(states):
            quarter, previous, current = state >> 2, (state >> 1) & 1, state & 1
            for following in (0, 1):
                template = TEMPLATES[previous, current, following] * rotation[quarter]
                branch = (mid[k] * np.conj(template[0])).real + (end[k] * np.conj(template[1])).real
                next_quarter = (quarter + (1 if previous else -1)) % 4
                target = (next_quarter << 2) | (current << 1) | following
                value = metric[state] + branch
                if value > new_metric[target]:
                    new_metric[target] = value
                    new_from[target] = state
        metric = new_metric
        decisions[k] = new_from
    # The state after step k ends in a[k+1], which step k's samples see
    # only through its pulse tail, so the last symbol is dropped.
    state = int(np.argmax(metric))
    symbols = np.zeros(count + 1, dtype=int)
    for k in range(count - 1, -1, -1):
        symbols[k + 1] = state & 1
        state = decisions[k, state]
    symbols[0] = state & 1
    return 2 * symbols[:count] - 1


# BURST DECODE

def decode_burst(x, hit, stream, filter_length=ais.FILTER_TAPS):
    """Decode one hit: estimate, trellis, NRZI, start flag, unstuffing and CRC."""
    training_guess = hit.peak - (2 * len(ais.SYNC_PATTERN) - 1)
    tau, frequency, phase = estimate(x, training_guess)
    first = tau - BASEBAND_PER_BIT * LEAD_BITS
    available = int((len(x) - 2 - first) // BASEBAND_PER_BIT)
    # The training sequence is searched up to 2 x LEAD_BITS in, and the slot's
    # last bit then still needs its successor.
    count = min(TRELLIS_BITS + 2 * LEAD_BITS + 1, available)
    k = np.arange(count)
    # bit k's mid sample at first + 2k; derotate from the estimate's origin
    times = first + BASEBAND_PER_BIT * k
    mid = interpolate(x, times)
    end = interpolate(x, times + 1)
    rotation_mid = np.exp(-1j * (2 * np.pi * frequency * (times - tau) / BASEBAND_PER_BIT + phase))
    rotation_end = np.exp(-1j * (2 * np.pi * frequency * (times + 1 - tau) / BASEBAND_PER_BIT + phase))
    scale = np.sqrt(np.mean(np.abs(mid) ** 2)) + 1e-12
    levels = viterbi(mid * rotation_mid / scale, end * rotation_end / scale)
    bits = ais.nrzi_decode(levels)

    pattern = ais.SYNC_PATTERN
    best_offset, best_errors = 0, len(pattern) + 1
    for offset in range(1, 2 * LEAD_BITS + 1):
        errors = sum(b != p for b, p in zip(bits[offset:offset + len(pattern)], pattern))
        if errors < best_errors:
            best_offset, best_errors = offset, errors
    training_mid = first + BASEBAND_PER_BIT * best_offset
    training_time = float(ais.baseband_time(training_mid, filter_length)) - ais.SAMPLES_PER_BIT / 2
    freq_hz = frequency * ais.BIT_RATE
    if best_errors > 4:
        return Decoded(stream, hit, "nosync", [], training_time, freq_hz, best_errors)
    payload, status = ais.deframe(bits[best_offset + len(pattern):])

    # The chip's trellis window ends 248 bits after the training sequence's
    # first bit, so a frame whose end flag ends later is a length error even
    # where the model's longer window holds it.
    end = ais.flag_end(bits[best_offset + len(pattern):])
    if status != "length" and end is not None and len(pattern) + end > TRELLIS_BITS:
        payload, status = None, "length"
    return Decoded(stream, hit, status, payload or [], training_time, freq_hz, best_errors)


def receive_antenna(i, q, antenna, threshold=28, coefficients=None):
    """All decodes of one antenna's tuner samples, both channels."""
    if coefficients is None:
        coefficients = ais.lowpass_taps()
    baseband = ais.channelize(i, q, coefficients=coefficients)
    results = []
    for channel in range(2):
        x = baseband[channel]
        for hit in sync_detect(x, threshold):
            results.append(decode_burst(x, hit, 2 * antenna + channel, len(coefficients)))
    return results
