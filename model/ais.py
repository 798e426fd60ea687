import math
from dataclasses import dataclass, field

import numpy as np

# RATES AND FRAMING
BIT_RATE = 9600
SAMPLES_PER_BIT = 8             # tuner samples per bit, 76.8 kS/s
SAMPLE_RATE = BIT_RATE * SAMPLES_PER_BIT
SLOT_BITS = 256
SLOT_SAMPLES = SLOT_BITS * SAMPLES_PER_BIT
RAMP_BITS = 8
RAMP_DOWN_BITS = 4
CHANNEL_HZ = (-25000.0, 25000.0)  # AIS 1, AIS 2 from the tuner's centre
NCO_STEP = 125                  # 25 kHz / 76.8 kS/s = 125 / 384
NCO_MODULUS = 384
BT = 0.4

TRAINING = [0, 1] * 12
FLAG = [0, 1, 1, 1, 1, 1, 1, 0]
SYNC_PATTERN = TRAINING + FLAG
CRC_POLY_REFLECTED = 0x8408     # x^16 + x^12 + x^5 + 1
CRC_RESIDUE = 0xF0B8            # register after payload and FCS, before complement
MAX_PAYLOAD_BITS = 168
SAMPLE_LIMIT = 2047


# BIT HELPERS

def bits_from_int(value, width):
    value &= (1 << width) - 1
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


def int_from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def pack_fields(fields):
    bits = []
    for value, width in fields:
        bits += bits_from_int(value, width)
    return bits


def air_order(message_bits):
    # The link layer sends each byte least significant bit first, so a
    # message field's bits arrive byte-reversed.
    if len(message_bits) % 8:
        raise ValueError("message length must be whole bytes")
    out = []
    for k in range(0, len(message_bits), 8):
        out += message_bits[k:k + 8][::-1]
    return out


# MESSAGES

def position_report(rng, mmsi=None, not_available=False):
    """Message 1, 168 bits in message order."""
    mmsi = int(rng.integers(200000000, 780000000)) if mmsi is None else mmsi
    if not_available:
        rot, sog, lon, lat, cog, heading = -128, 1023, 181 * 600000, 91 * 600000, 3600, 511
    else:
        rot = int(rng.integers(-126, 127))
        sog = int(rng.integers(0, 1023))
        lon = int(rng.integers(-180 * 600000, 180 * 600000))
        lat = int(rng.integers(-90 * 600000, 90 * 600000))
        cog = int(rng.integers(0, 3600))
        heading = int(rng.integers(0, 360))
    fields = [
        (1, 6),                               # message ID
        (0, 2),                               # repeat indicator
        (mmsi, 30),
        (int(rng.integers(0, 16)), 4),        # navigational status
        (rot, 8),
        (sog, 10),
        (int(rng.integers(0, 2)), 1),         # position accuracy
        (lon, 28),
        (lat, 27),
        (cog, 12),
        (heading, 9),
        (int(rng.integers(0, 60)), 6),        # time stamp
        (0, 2),                               # special manoeuvre
        (0, 3),                               # spare
        (int(rng.integers(0, 2)), 1),         # RAIM
        (int(rng.integers(0, 1 << 19)), 19),  # communication state
    ]
    return pack_fields(fields)


def utc_inquiry(rng):
    """Message 10, 72 bits in message order."""
    fields = [(10, 6), (0, 2), (int(rng.integers(200000000, 780000000)), 30), (0, 2),
              (int(rng.integers(200000000, 780000000)), 30), (0, 2)]
    return pack_fields(fields)


def assignment(rng):
    """Message 16 with one destination, 96 bits in message order."""
    fields = [(16, 6), (0, 2), (int(rng.integers(2000000, 9999999)), 30), (0, 2),
              (int(rng.integers(200000000, 780000000)), 30),
              (int(rng.integers(0, 4096)), 12), (int(rng.integers(0, 1024)), 10), (0, 4)]
    return pack_fields(fields)


def moored_report(rng, mmsi):
    """Message 1 of a moored ship (navigational status 5, ROT, SOG and COG 0,
    heading not available), 168 bits in message order."""
    fields = [
        (1, 6), (0, 2), (mmsi, 30),
        (5, 4),                               # moored
        (0, 8), (0, 10),
        (int(rng.integers(0, 2)), 1),
        (int(rng.integers(-180 * 600000, 180 * 600000)), 28),
        (int(rng.integers(-90 * 600000, 90 * 600000)), 27),
        (0, 12), (511, 9),
        (int(rng.integers(0, 60)), 6),
        (0, 2), (0, 3),
        (int(rng.integers(0, 2)), 1),
        (int(rng.integers(0, 1 << 19)), 19),
    ]
    return pack_fields(fields)


def six_bit_text(text, characters):
    """Six-bit ASCII of the standard, padded with '@' (code 0)."""
    codes = [ord(c) - 64 if ord(c) >= 64 else ord(c) for c in text.ljust(characters, "@")]
    return pack_fields((code, 6) for code in codes)


def static_data_a(mmsi, name):
    """Message 24 part A, 168 bits in message order."""
    return pack_fields([(24, 6), (0, 2), (mmsi, 30), (0, 2)]) + six_bit_text(name, 20) + [0] * 8


def sparse_payload(rng, length, ones):
    """Random air-order payload with about `ones` of its bits set."""
    return [int(bit) for bit in rng.random(length) < ones]


# A 56-bit payload in air order, about half ones.
PATTERN_56 = bits_from_int(0x29F39A2F353328, 56)


def estimate_payloads(rng):
    """Named air-order payloads of many level changes, or of a fixed pattern,
    that a clean burst must decode with whatever its data."""
    mmsi = int(rng.integers(200000000, 780000000))
    return [("72 zeros", [0] * 72),
            ("168 zeros", [0] * 168),
            ("message 24A ANNA", air_order(static_data_a(mmsi, "ANNA"))),
            ("message 1 moored", air_order(moored_report(rng, mmsi))),
            ("56-bit pattern", list(PATTERN_56))]


def pattern_payload(pattern, length=168, span=None, rng=None):
    """Air-order payload of `pattern` repeated. With a span (first, last), only
    bits first to last hold it, from its first bit at `first`, and the other
    bits are random."""
    first, last = (0, length - 1) if span is None else span
    payload = [0] * length if span is None else sparse_payload(rng, length, 0.5)
    for k in range(first, last + 1):
        payload[k] = pattern[(k - first) % len(pattern)]
    return payload


# Repeated patterns, and the spans of a random payload that hold 0, 0, 1.
ONE_IN_THREE = (0, 0, 1)
TWO_IN_SIX = (0, 0, 0, 0, 1, 1)
PATTERN_SPANS = ((20, 115), (20, 139), (20, 163))


def pattern_kinds(rng):
    """Named makers of 168-bit air-order payloads of repeated patterns and of
    few ones, whose bursts a frequency estimate must decode whatever their
    data. Each call of a maker draws a new payload."""
    kinds = [("0,0,1", lambda: pattern_payload(ONE_IN_THREE)),
             ("0,0,0,0,1,1", lambda: pattern_payload(TWO_IN_SIX))]
    kinds += [(f"0,0,1 in bits {first} to {last}",
               lambda span=(first, last): pattern_payload(ONE_IN_THREE, span=span, rng=rng))
              for first, last in PATTERN_SPANS]
    kinds.append(("10 to 30% ones", lambda: sparse_payload(rng, 168, float(rng.uniform(0.1, 0.3)))))
    return kinds


MESSAGE_MAKERS = {168: position_report, 72: utc_inquiry, 96: assignment}


def random_payload(rng, length=168, stuffing=None, tries=20000):
    """Air-order payload of the given length, drawn until it needs exactly
    `stuffing` stuffing bits (any count when None)."""
    maker = MESSAGE_MAKERS[length]
    for attempt in range(tries):
        if length == 168:
            bits = maker(rng, not_available=(stuffing is not None and stuffing >= 6 and attempt % 2 == 0))
        else:
            bits = maker(rng)
        payload = air_order(bits)
        if stuffing is None or stuffing_count(payload) == stuffing:
            return payload
    raise RuntimeError(f"no {length}-bit payload with {stuffing} stuffing bits")


# CRC AND STUFFING

def crc_register(bits, register=0xFFFF):
    for bit in bits:
        feedback = (register ^ int(bit)) & 1
        register >>= 1
        if feedback:
            register ^= CRC_POLY_REFLECTED
    return register


def fcs_bits(payload):
    """Frame check sequence, in transmission order (bit 0 of the
    complemented register first)."""
    value = crc_register(payload) ^ 0xFFFF
    return [(value >> k) & 1 for k in range(16)]


def crc_ok(bits):
    """True when payload followed by its FCS leaves the HDLC residue."""
    return len(bits) >= 16 and crc_register(bits) == CRC_RESIDUE


def stuff(bits):
    out = []
    ones = 0
    for bit in bits:
        out.append(int(bit))
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out


def unstuff(bits):
    """Remove the 0 after five 1s. Returns None on six 1s in a row."""
    out = []
    ones = 0
    skip = False
    for bit in bits:
        if skip:
            skip = False
            if bit:
                return None
            continue
        out.append(int(bit))
        ones = ones + 1 if bit else 0
        if ones == 5:
            skip = True
            ones = 0
    return out


def stuffing_count(payload):
    data = list(payload) + fcs_bits(payload)
    return len(stuff(data)) - len(data)


def frame_bits(payload, ramp_bits=RAMP_BITS, ramp_down_bits=RAMP_DOWN_BITS):
    """On-air bits of one burst: ramp-up, training sequence, start flag,
    stuffed payload and FCS, end flag, ramp-down. Returns the bits and the
    index of the training sequence's first bit."""
    body = stuff(list(payload) + fcs_bits(payload))
    bits = [1] * ramp_bits + TRAINING + FLAG + body + FLAG + [1] * ramp_down_bits
    return bits, ramp_bits


def deframe(bits):
    """Bits after the start flag -> (payload, status). Status is 'ok',
    'crc', or 'length' (no end flag, or payload over 168 bits)."""
    ones = 0
    end = None
    for k, bit in enumerate(bits):
        ones = ones + 1 if bit else 0
        if ones == 6:
            end = k - 6
            break
    if end is None or end < 0 or end + 7 >= len(bits) or bits[end + 7] != 0:
        return None, "length"
    data = unstuff(bits[:end])
    if data is None or len(data) < 16:
        return None, "length"
    payload = data[:-16]
    if len(payload) > MAX_PAYLOAD_BITS:
        return None, "length"
    if not crc_ok(data):
        return payload, "crc"
    return payload, "ok"


def flag_end(bits):
    """Bits after the start flag up to and including the end flag, or None
    when no end flag is found."""
    ones = 0
    for k, bit in enumerate(bits):
        ones = ones + 1 if bit else 0
        if ones == 6:
            return k + 2
    return None


# NRZI

def nrzi_encode(bits, level=1):
    """A 0 changes the level, a 1 keeps it. Levels are +1 or -1."""
    levels = np.empty(len(bits), dtype=np.int8)
    for k, bit in enumerate(bits):
        if not bit:
            level = -level
        levels[k] = level
    return levels


def nrzi_decode(levels, previous=None):
    levels = np.asarray(levels)
    before = np.concatenate(([levels[0] if previous is None else previous], levels[:-1]))
    return [int(x) for x in (levels == before)]


# GMSK

def _erf(x):
    # Abramowitz and Stegun 7.1.26, error below 1.5e-7.
    sign = np.sign(x)
    x = np.abs(x)
    t = 1.0 / (1.0 + 0.3275911 * x)
    poly = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))))
    return sign * (1.0 - poly * np.exp(-x * x))


def phase_pulse(u, bt=BT):
    """Integral of the Gaussian-filtered frequency pulse of a bit that
    occupies [0, 1), from 0 at u = -inf to 1 at u = +inf (u in bits)."""
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * bt)
    s = math.sqrt(2.0) * sigma

    def antiderivative(x):
        return x * _erf(x / s) + s / math.sqrt(math.pi) * np.exp(-(x / s) ** 2)

    u = np.asarray(u, dtype=float)
    return 0.5 * (antiderivative(u) - antiderivative(u - 1.0) + 1.0)


def gmsk_phase(levels, times, bt=BT):
    """Phase in radians at `times` (in bits from the first bit's start) for
    NRZ levels +-1, modulation index 0.5."""
    levels = np.asarray(levels, dtype=float)
    times = np.asarray(times, dtype=float)
    accumulated = np.concatenate(([0.0], np.cumsum(levels)))
    count = len(levels)
    whole = np.floor(times).astype(int)
    first = np.clip(whole - 3, 0, count)
    phase = accumulated[first]
    for offset in range(-3, 4):
        index = whole + offset
        valid = (index >= first) & (index < count) & (index >= 0)
        safe = np.clip(index, 0, count - 1)
        phase = phase + np.where(valid, levels[safe] * phase_pulse(times - safe, bt), 0.0)
    return 0.5 * math.pi * phase


def gmsk(levels, samples_per_bit, start=0.0, num_samples=None, bt=BT):
    """Unit-amplitude GMSK at `samples_per_bit`; the first bit starts at
    sample `start` (fractional allowed)."""
    if num_samples is None:
        num_samples = int(math.ceil(start + (len(levels) + 3) * samples_per_bit))
    times = (np.arange(num_samples) - start) / samples_per_bit
    return np.exp(1j * gmsk_phase(levels, times, bt))


def envelope(times, num_bits, ramp_bits=RAMP_BITS, ramp_down_bits=RAMP_DOWN_BITS):
    """Burst power envelope over time in bits: raised-cosine ramps."""
    up = np.clip(times / ramp_bits, 0.0, 1.0)
    down = np.clip((num_bits - times) / ramp_down_bits, 0.0, 1.0)
    return 0.5 * (1 - np.cos(np.pi * up)) * 0.5 * (1 - np.cos(np.pi * down))


# BURSTS AND CHANNEL

@dataclass
class Burst:
    stream: int                 # 2 x antenna + channel
    start: float                # tuner sample of the ramp-up's first bit
    payload: list
    amplitude: float            # 12-bit units
    freq_offset: float = 0.0    # Hz
    phase: float = 0.0          # rad
    note: str = ""
    expected: bool = True
    bits: list = field(default_factory=list, repr=False)
    training_offset: int = RAMP_BITS
    level: int = 1              # NRZI level of the ramp-up

    def __post_init__(self):
        if not self.bits:
            self.bits, self.training_offset = frame_bits(self.payload)

    @property
    def antenna(self):
        return self.stream // 2

    @property
    def channel(self):
        return self.stream % 2

    @property
    def training_start(self):
        """Tuner sample index of the training sequence's first sample."""
        return int(math.ceil(self.start + self.training_offset * SAMPLES_PER_BIT - 1e-9))

    @property
    def stuffing(self):
        return stuffing_count(self.payload)

    @property
    def extent_bits(self):
        """Training sequence to end flag, in bits."""
        return len(self.bits) - self.training_offset - RAMP_DOWN_BITS


def burst_samples(burst, num_samples, samples_per_bit=SAMPLES_PER_BIT, channel_hz=None):
    """Complex baseband of one burst over samples 0 .. num_samples-1 at the
    given rate, including its channel offset (tuner view) unless
    channel_hz is given (0.0 for the burst at zero frequency)."""
    scale = samples_per_bit / SAMPLES_PER_BIT
    start = burst.start * scale
    levels = nrzi_encode(burst.bits, burst.level)
    first = max(0, int(math.floor(start)) - 1)
    last = min(num_samples, int(math.ceil(start + (len(levels) + 1) * samples_per_bit)))
    out = np.zeros(num_samples, dtype=complex)
    if last <= first:
        return out
    index = np.arange(first, last)
    times = (index - start) / samples_per_bit
    signal = np.exp(1j * gmsk_phase(levels, times)) * envelope(times, len(levels))
    offset = CHANNEL_HZ[burst.channel] if channel_hz is None else channel_hz
    rate = BIT_RATE * samples_per_bit
    carrier = 2 * np.pi * (offset + burst.freq_offset) * index / rate + burst.phase
    out[first:last] = burst.amplitude * signal * np.exp(1j * carrier)
    return out


def antenna_samples(bursts, antenna, num_samples, noise_sigma, rng):
    """One antenna's tuner output: its bursts on both channels plus white
    Gaussian noise (sigma per component, 12-bit units), quantized."""
    x = np.zeros(num_samples, dtype=complex)
    for burst in bursts:
        if burst.antenna == antenna:
            x += burst_samples(burst, num_samples)
    x += noise_sigma * (rng.standard_normal(num_samples) + 1j * rng.standard_normal(num_samples))
    return quantize(x)


def quantize(x, limit=SAMPLE_LIMIT):
    """Round to integers and saturate; returns (I, Q) int arrays."""
    i = np.clip(np.round(x.real), -limit - 1, limit).astype(np.int64)
    q = np.clip(np.round(x.imag), -limit - 1, limit).astype(np.int64)
    return i, q


def ebn0_db(amplitude, noise_sigma):
    return 10 * math.log10(amplitude ** 2 * SAMPLES_PER_BIT / (2 * noise_sigma ** 2))


def amplitude_for(ebn0, noise_sigma):
    return math.sqrt(10 ** (ebn0 / 10) * 2 * noise_sigma ** 2 / SAMPLES_PER_BIT)


# CHANNELIZER

DECIMATION = 4
FILTER_TAPS = 63
FILTER_CUTOFF_HZ = 9000.0
FILTER_DELAY = (FILTER_TAPS - 1) // 2   # tuner samples
BASEBAND_GAIN = 4.0


def lowpass_taps(taps=FILTER_TAPS, cutoff=FILTER_CUTOFF_HZ, beta=7.0):
    n = np.arange(taps) - (taps - 1) / 2
    h = np.sinc(2 * cutoff / SAMPLE_RATE * n) * np.kaiser(taps, beta)
    return BASEBAND_GAIN * h / h.sum()


def nco(num_samples, channel):
    """Mixer for one channel by the rational phase index (125 of 384 per
    sample). AIS 1 is moved up from -25 kHz, AIS 2 down from +25 kHz."""
    index = (NCO_STEP * np.arange(num_samples)) % NCO_MODULUS
    sign = 1.0 if channel == 0 else -1.0
    return np.exp(sign * 2j * np.pi * index / NCO_MODULUS)


def channelize(i, q, quantized=True, coefficients=None):
    """Tuner samples of one antenna -> (2, M) baseband at 2 samples per bit,
    channel 0 AIS 1. Output m is taken at tuner sample 4m+3, so it stands
    for the signal at tuner time 4m + 3 - FILTER_DELAY with the default
    filter (baseband_time gives it for any symmetric filter)."""
    x = np.asarray(i, dtype=float) + 1j * np.asarray(q, dtype=float)
    h = lowpass_taps() if coefficients is None else np.asarray(coefficients, dtype=float)
    out = []
    for channel in range(2):
        mixed = x * nco(len(x), channel)
        filtered = np.convolve(mixed, h)[:len(x)]
        decimated = filtered[DECIMATION - 1::DECIMATION]
        if quantized:
            decimated = (np.clip(np.round(decimated.real), -32768, 32767)
                         + 1j * np.clip(np.round(decimated.imag), -32768, 32767))
        out.append(decimated)
    return np.array(out)


def baseband_time(m, length=FILTER_TAPS):
    """Tuner sample time that baseband sample m stands for, after a
    symmetric filter of `length` taps."""
    return DECIMATION * np.asarray(m) + DECIMATION - 1 - (length - 1) / 2


def ring_words(baseband):
    """Baseband of one stream (complex, 16-bit values) -> ring words
    {I0, Q0, I1, Q1}, I0 in bits 63:48, word n/2 for sample n."""
    count = len(baseband) // 2
    parts = []
    for value in (baseband[0:2 * count:2].real, baseband[0:2 * count:2].imag,
                  baseband[1:2 * count:2].real, baseband[1:2 * count:2].imag):
        parts.append(np.asarray(value, dtype=np.int64) & 0xFFFF)
    return [(int(a) << 48) | (int(b) << 32) | (int(c) << 16) | int(d) for a, b, c, d in zip(*parts)]


def baseband_burst(burst, num_samples, noise_sigma=0.0, rng=None):
    """One burst already at zero frequency and 2 samples per bit, scaled as
    the channelizer's output (about 4 x amplitude), rounded to 16 bits.
    burst.start is in tuner samples, so baseband sample n stands for tuner
    sample 4n."""
    x = BASEBAND_GAIN * burst_samples(burst, num_samples, samples_per_bit=2, channel_hz=0.0)
    if noise_sigma:
        # Noise of sigma per tuner sample keeps its Eb/N0 after decimation by 4.
        scale = BASEBAND_GAIN * noise_sigma / 2
        x += scale * (rng.standard_normal(num_samples) + 1j * rng.standard_normal(num_samples))
    return (np.clip(np.round(x.real), -32768, 32767) + 1j * np.clip(np.round(x.imag), -32768, 32767))


# FILE FORMATS

def lane_words(first, second):
    """Two antennas' (I, Q) -> lane periods {3'b000, frame, I, Q}, the
    lane's even antenna first with frame 1."""
    count = min(len(first[0]), len(second[0]))
    words = []
    for n in range(count):
        for frame, (i, q) in ((1, first), (0, second)):
            words.append((frame << 24) | ((int(i[n]) & 0xFFF) << 12) | (int(q[n]) & 0xFFF))
    return words


def write_lane(path, words):
    with open(path, "w") as out:
        out.write(f"{len(words):x}\n")
        for word in words:
            out.write(f"{word:07x}\n")


def record_words(stream, timestamp, payload):
    length = len(payload)
    words = [(stream << 29) | length, timestamp & 0xFFFFFFFF]
    padded = list(payload) + [0] * (-length % 32)
    for k in range(0, len(padded), 32):
        words.append(int_from_bits(padded[k:k + 32]))
    return words


def write_records(path, records):
    with open(path, "w") as out:
        out.write(f"{len(records):x}\n")
        for words in records:
            for word in words:
                out.write(f"{word:08x}\n")


def read_lane(path):
    with open(path) as src:
        count = int(src.readline(), 16)
        words = [int(src.readline(), 16) for _ in range(count)]
    return words


def split_lane(words):
    """Lane periods -> the two antennas' (I, Q) arrays."""
    def signed(value):
        return value - 4096 if value & 0x800 else value

    even = [w for w in words if (w >> 24) & 1]
    odd = [w for w in words if not (w >> 24) & 1]
    result = []
    for group in (even, odd):
        i = np.array([signed((w >> 12) & 0xFFF) for w in group])
        q = np.array([signed(w & 0xFFF) for w in group])
        result.append((i, q))
    return result


def ring_image(payload, job_start, amplitude=250.0, freq_offset=0.0, phase=0.0, fraction=0.0,
               noise_sigma=0.0, rng=None, margin_words=2):
    """A 512-word ring holding one burst whose training sequence starts
    margin_words bit periods after word job_start, plus `fraction` of a
    bit. Returns the words and the burst, whose start is in tuner samples
    of the linear sample count."""
    training = 2 * (job_start + margin_words) + 2 * fraction
    burst = Burst(stream=0, start=(training - 2 * RAMP_BITS) * DECIMATION, payload=payload,
                  amplitude=amplitude, freq_offset=freq_offset, phase=phase)
    total = job_start + 512
    linear = ring_words(baseband_burst(burst, 2 * total, noise_sigma, rng or np.random.default_rng(0)))
    words = [0] * 512
    for address in range(job_start, total):
        words[address % 512] = linear[address]
    return words, burst


def baseband_from_words(words):
    """Ring words -> complex baseband, two samples per word."""
    def signed(value):
        return value - 65536 if value & 0x8000 else value

    out = []
    for word in words:
        out.append(complex(signed((word >> 48) & 0xFFFF), signed((word >> 32) & 0xFFFF)))
        out.append(complex(signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF)))
    return np.array(out)
