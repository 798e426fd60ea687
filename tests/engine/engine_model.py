import math

# ANGLES AND TABLES
TURN = 4096                                     # CORDIC angle unit, 1/4096 turn
CORDIC_STEPS = [512, 302, 160, 81, 41, 20, 10, 5, 3]
FIRST_STEPS = 8                                 # CORDIC of every estimate input and the even samples
FIRST_FRACTION = 1
SECOND_STEPS = 7                                # CORDIC of the trellis pass's odd samples
SECOND_FRACTION = 0
ERROR_BITS = 6                                  # angle error kept for the branch metrics
PULSE = [0] * 32 + [1, 1, 1, 1, 1, 2, 2, 2, 3, 3, 4, 4, 5, 6, 7, 7, 8, 9, 11, 12, 13,
                    14, 16, 17, 19, 20, 22, 23, 25, 27, 29, 30, 32]
UNIT = [round(15 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
FLAG_FIRST = 16
FLAG_LAST = 48
FLAG_NOMINAL = 33                               # flag end with the training sequence 2 to 3 words in
FRAME_SYMBOLS = 216                             # start flag's end to the slot's last bit
GOOD_RESIDUE = 0xF0B8
PM_BITS = 10
TRAINING_LAG = 8                                # samples, the training sequence's period of 4 bits
TRAINING_FIRST = 8                              # earlier samples of the pairs, words 4 to 21
TRAINING_LAST = 43
LEVEL_FIRST = 4                                 # samples summed for the training level
LEVEL_LAST = 35
LEVEL_SHIFT = 6                                 # gate at half the mean of 32 magnitudes
TRACK_DELAY = 8                                 # steps from a phase error to its correction
TRACK_SHIFT = 7                                 # loop gain of 1/8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(i, q, steps=FIRST_STEPS, fraction=FIRST_FRACTION):
    return cordic_vector(i, q, steps, fraction)[0]


def cordic_vector(i, q, steps=FIRST_STEPS, fraction=FIRST_FRACTION):
    """Angle and magnitude (CORDIC gain included, fraction bits dropped)."""
    if i < 0:
        x, y, z = -i, -q, TURN // 2
    else:
        x, y, z = i, q, 0
    x <<= fraction
    y <<= fraction
    for step, delta in enumerate(CORDIC_STEPS[:steps]):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + delta
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - delta
    return z % TURN, x >> fraction


def sample_valid(i, q):
    return not (-1 <= i <= 1 and -1 <= q <= 1)


def unit_vector(angle):
    return UNIT[angle & 255], UNIT[(angle - 64) & 255]


def pulse(index):
    return PULSE[index] if index <= 64 else 64 - PULSE[128 - index]


def samples_of(word):
    fields = [signed(word >> shift, 16) for shift in (48, 32, 16, 0)]
    return [(fields[0], fields[1]), (fields[2], fields[3])]


def crc_step(crc, bit):
    feedback = (crc ^ bit) & 1
    crc >>= 1
    return crc ^ 0x8408 if feedback else crc


class Engine:
    def __init__(self, estimate_words=228, trellis_words=256):
        self.estimate_words = estimate_words
        self.trellis_words = min(trellis_words, 256)
        self.trace = {}

    # ESTIMATE PASS
    def estimate(self, ring, start):
        phases = []
        angles = []
        valid = []
        level = 0
        training = [0, 0]
        for n in range(2 * self.estimate_words):
            i, q = samples_of(ring[(start + n // 2) % 512])[n % 2]
            angle, magnitude = cordic_vector(i, q)
            theta = ((angle + 8) >> 4) & 255
            ok = sample_valid(i, q)
            if LEVEL_FIRST <= n <= LEVEL_LAST:
                level += magnitude
            elif n > LEVEL_LAST and magnitude < level >> LEVEL_SHIFT:
                ok = False
            if TRAINING_FIRST <= n - TRAINING_LAG <= TRAINING_LAST and ok and valid[n - TRAINING_LAG]:
                c, s = unit_vector(theta - angles[n - TRAINING_LAG])
                training[0] += c
                training[1] += s
            angles.append(theta)
            phases.append(theta & 127)
            valid.append(ok)
        self.valid = valid
        frequency = signed(cordic(*training), 12) * 4
        self.trace.update(training=training, frequency=frequency, level=level)
        return phases, frequency

    # TIMING AND PHASE
    def timing(self, phases, frequency):
        line = [[[0, 0], [0, 0]] for _ in range(2)]
        accumulator = 0
        for n, theta in enumerate(phases):
            psi = (theta - ((accumulator + 256) >> 9)) & 255
            accumulator = (accumulator + frequency) & 0x1FFFF
            ramp = 64 * (n % 4)
            if not self.valid[n]:
                continue
            half = 1 if n // 2 >= self.estimate_words // 2 else 0
            for slot, sign in ((0, -1), (1, 1)):
                c, s = unit_vector(2 * psi + sign * ramp)
                line[half][slot][0] += c
                line[half][slot][1] += s
        upper = [cordic(*line[half][0]) for half in range(2)]
        lower = [cordic(*line[half][1]) for half in range(2)]
        first = (lower[0] - upper[0]) % TURN
        second = (lower[1] - upper[1]) % TURN
        offset = (first + (signed(second - first, 12) >> 1)) % TURN
        fraction = (offset + 64) >> 7
        if fraction == 32:
            offset -= TURN
            fraction = 0
        phase = ((2 * upper[0] + offset) % (2 * TURN)) >> 2
        self.trace.update(line=line, upper=upper, lower=lower, fraction=fraction, phase=phase)
        return fraction, phase

    def references(self, fraction):
        first = 1 if fraction > 16 else 0
        table = []
        for j in range(2):
            offset = 16 * first - fraction + 16 + 16 * j
            q = [pulse(32 * (3 - i) + offset) for i in range(4)]
            row = []
            for pattern in range(8):
                signs = [1, 1 if pattern & 4 else -1, 1 if pattern & 2 else -1, 1 if pattern & 1 else -1]
                row.append(sum(a * b for a, b in zip(signs, q)) & 255)
            table.append(row)
        return first, table

    # TRELLIS PASS
    def trellis(self, ring, start, frequency, fraction, phase):
        first, table = self.references(fraction)
        steps = self.trellis_words - 1
        thetas = []
        for n in range(first, first + 2 * steps):
            i, q = samples_of(ring[(start + n // 2) % 512])[n % 2]
            angle = cordic(i, q, SECOND_STEPS, SECOND_FRACTION) if n % 2 else cordic(i, q)
            thetas.append(((angle + 8) >> 4) & 255)
        rotation = [(32 * phase + first * frequency + 256) & 0x1FFFF]
        rotation.append((rotation[0] + frequency) & 0x1FFFF)
        history = [0] * TRACK_DELAY
        metrics = [0] * 16
        decisions = []
        mask = (1 << PM_BITS) - 1
        top = (1 << (ERROR_BITS - 1)) - 1
        for k in range(steps):
            psi = [(thetas[2 * k + j] - (rotation[j] >> 9)) & 255 for j in range(2)]
            correction = history[k % TRACK_DELAY]
            for j in range(2):
                rotation[j] = (rotation[j] + 2 * frequency + correction) & 0x1FFFF
            correlation = []
            errors = []
            for pattern in range(16):
                total = top
                pair = []
                for j in range(2):
                    x = (psi[j] - 64 * k) & 255
                    if pattern & 8:
                        x = (x - table[j][pattern & 7]) & 255
                    else:
                        x = (x + table[j][~pattern & 7]) & 255
                    error = signed(x >> (8 - ERROR_BITS), ERROR_BITS)
                    total -= (~error & top) if error < 0 else error
                    pair.append(error)
                correlation.append(total)
                errors.append(pair)
            # phase error of the best branch
            best = 0
            for pattern in range(1, 16):
                if abs(correlation[pattern]) > abs(correlation[best]):
                    best = pattern
            pair = errors[best]
            if correlation[best] < 0:
                pair = [signed(e + (1 << (ERROR_BITS - 1)), ERROR_BITS) for e in pair]
            history[k % TRACK_DELAY] = (pair[0] + pair[1]) << TRACK_SHIFT
            new = [0] * 16
            word = 0
            for state in range(16):
                parity = state >> 3
                candidates = []
                for d in range(2):
                    previous = ((parity ^ (1 - d)) << 3) | (d << 2) | ((state >> 2) & 1) << 1 | ((state >> 1) & 1)
                    pattern = (d << 3) | (state & 7)
                    metric = -correlation[pattern] if previous >> 3 else correlation[pattern]
                    candidates.append((metrics[previous] + metric) & mask)
                pick = 1 if signed(candidates[1] - candidates[0], PM_BITS) > 0 else 0
                new[state] = candidates[pick]
                word |= pick << state
            metrics = new
            decisions.append(word)
        best = 0
        for state in range(1, 16):
            if signed(metrics[state] - metrics[best], PM_BITS) > 0:
                best = state
        self.trace.update(best=best, metrics=metrics, decisions=decisions)
        return decisions, best

    # TRACEBACK
    def traceback(self, decisions, best):
        levels = [0] * (len(decisions) + 1)
        state = best
        for k in range(len(decisions) - 1, -1, -1):
            levels[k + 1] = state & 1
            d = (decisions[k] >> state) & 1
            parity = (state >> 3) ^ (1 - d)
            state = (parity << 3) | (d << 2) | ((state >> 1) & 3)
        return levels

    # FRAME
    def frame(self, levels):
        shift = 0
        position = None
        self.trace.update(flag=None)
        for m in range(2, len(levels)):
            bit = 1 if levels[m] == levels[m - 1] else 0
            shift = ((shift << 1) | bit) & 0xFF
            if position is None:
                if shift == 0x7E and FLAG_FIRST <= m <= FLAG_LAST:
                    position = m
                    self.trace.update(flag=m)
                    data = []
                    ones = 0
                elif m >= FLAG_LAST:
                    return 'crc', None
                continue
            if bit:
                ones += 1
                if ones == 7:
                    return 'crc', None
                data.append(1)
            elif ones == 5:
                ones = 0
            elif ones == 6:
                body = data[:-7]
                if len(body) < 16:
                    return 'crc', None
                crc = 0xFFFF
                for b in body:
                    crc = crc_step(crc, b)
                if crc != GOOD_RESIDUE:
                    return 'crc', None
                return 'ok', body[:-16]
            else:
                ones = 0
                data.append(0)
            if len(data) - 7 > 184 or m - position >= FRAME_SYMBOLS:
                return 'length', None
        return 'length', None

    def run(self, ring, start, stream, timestamp):
        phases, frequency = self.estimate(ring, start)
        fraction, phase = self.timing(phases, frequency)
        decisions, best = self.trellis(ring, start, frequency, fraction, phase)
        levels = self.traceback(decisions, best)
        outcome, payload = self.frame(levels)
        if outcome != 'ok':
            return outcome, None
        refined = timestamp + 8 * (self.trace['flag'] - FLAG_NOMINAL)
        return 'ok', record(stream, refined, payload)


def record(stream, timestamp, payload):
    words = [(stream << 29) | len(payload), timestamp & 0xFFFFFFFF]
    for base in range(0, len(payload), 32):
        chunk = payload[base:base + 32]
        value = 0
        for bit in chunk:
            value = (value << 1) | bit
        words.append(value << (32 - len(chunk)))
    return words
