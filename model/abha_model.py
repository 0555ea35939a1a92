# Abha-SDM reference model

import math

WORD_MIN = -32768
WORD_MAX = 32767
SWEEP_POINTS = 512
CORES = 4
SEGMENTS = 16
SEGMENT_POINTS = 32
MAX_LAG = 7
WINDOW_ONE = 16384


def saturate(value):
    return max(WORD_MIN, min(WORD_MAX, value))


def clamp(value, events, key):
    result = saturate(value)
    if events is not None and result != value:
        events[key] = events.get(key, 0) + 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def bank_location(core, address, half):
    bank = 4 * half + 2 * (core & 1) + (parity(address) ^ (core >> 1))
    bank_address = ((core >> 1) << 8) | (address >> 1)
    return bank, bank_address


def pack_word(value):
    real, imag = value
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_word(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# Window

def quarter_cosine(k):
    return math.floor(16384 * math.cos(2 * math.pi * k / 512) + 0.5)


def window_cosine(n):
    if n <= 128:
        return quarter_cosine(n)
    if n <= 256:
        return -quarter_cosine(256 - n)
    if n <= 384:
        return -quarter_cosine(n - 256)
    return quarter_cosine(512 - n)


def window_coefficient(n):
    return WINDOW_ONE - window_cosine(n)


def window(sample, n, bypass):
    if bypass:
        return sample
    return (sample * window_coefficient(n) + 16384) >> 15


# Twiddles

def twiddle_pair(k):
    angle = 2 * math.pi * k / 512
    cosine = math.floor(16384 * math.cos(angle) + 0.5)
    sine = math.floor(-16384 * math.sin(angle) + 0.5)
    return cosine, sine


def pack_twiddle(cosine, sine):
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


def unpack_twiddle(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def twiddle_table():
    return [pack_twiddle(*twiddle_pair(k)) for k in range(256)]


# Butterflies

def forward_butterfly(x, y, twiddle, events=None):
    cosine, sine = twiddle
    top = ((x[0] + y[0] + 1) >> 1, (x[1] + y[1] + 1) >> 1)
    diff_real = x[0] - y[0]
    diff_imag = x[1] - y[1]
    product_real = diff_real * cosine - diff_imag * sine
    product_imag = diff_real * sine + diff_imag * cosine
    bottom = (clamp((product_real + (1 << 14)) >> 15, events, "range_clips"),
              clamp((product_imag + (1 << 14)) >> 15, events, "range_clips"))
    return top, bottom


def inverse_butterfly(x, y, twiddle, events=None):
    cosine, sine = twiddle
    turned_real = y[0] * cosine + y[1] * sine
    turned_imag = y[1] * cosine - y[0] * sine
    update_real = (turned_real + (1 << 13)) >> 14
    update_imag = (turned_imag + (1 << 13)) >> 14
    top = (clamp(x[0] + update_real, events, "inverse_clips"),
           clamp(x[1] + update_imag, events, "inverse_clips"))
    bottom = (clamp(x[0] - update_real, events, "inverse_clips"),
              clamp(x[1] - update_imag, events, "inverse_clips"))
    return top, bottom


# Range transform

def range_transform(core_words, twiddles, events=None):
    words = list(core_words)
    for stage in range(1, 10):
        span = 1 << (9 - stage)
        for address in range(SWEEP_POINTS):
            if address & span:
                continue
            k = (address % span) << (stage - 1)
            twiddle = unpack_twiddle(twiddles[k])
            words[address], words[address + span] = forward_butterfly(
                words[address], words[address + span], twiddle, events)
    return words


# Segment inverse transforms

def segment_address(segment, point):
    return 32 * (point >> 1) + 2 * bit_reverse(segment, 4) + (point & 1)


def inverse_transform(words, segment, twiddles, events=None):
    for stage in range(1, 6):
        half = 1 << (stage - 1)
        for point in range(SEGMENT_POINTS):
            if point & half:
                continue
            k = (16 * (point % half)) << (5 - stage)
            twiddle = unpack_twiddle(twiddles[k])
            top_address = segment_address(segment, point)
            bottom_address = segment_address(segment, point + half)

            # Force the padding in at the first stage
            if stage == 1:
                y = (0, 0)
            else:
                y = words[bottom_address]

            words[top_address], words[bottom_address] = inverse_butterfly(
                words[top_address], y, twiddle, events)


def inverse_transforms(core_words, twiddles, events=None):
    words = list(core_words)
    for segment in range(SEGMENTS):
        inverse_transform(words, segment, twiddles, events)
    return words


def local_spectrum(words, segment):
    return [words[segment_address(segment, point)] for point in range(SEGMENT_POINTS)]


# Correlator

def magnitude(i, q):
    large = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return large + ((3 * small) >> 3)


def correlate(magnitudes, reference_bytes):
    correlation = []
    for lag in range(-MAX_LAG, MAX_LAG + 1):
        total = 0
        for n in range(SEGMENT_POINTS):
            if 0 <= n + lag < SEGMENT_POINTS:
                total += magnitudes[n + lag] * reference_bytes[n]
        correlation.append(total)
    return correlation


def peak_and_strain(correlation):
    best = max(correlation)
    peak = correlation.index(best) - MAX_LAG
    if abs(peak) == MAX_LAG:
        return 256 * peak, 1

    before = correlation[peak + MAX_LAG - 1]
    center = correlation[peak + MAX_LAG]
    after = correlation[peak + MAX_LAG + 1]
    numerator = after - before
    denominator = 2 * (2 * center - before - after)
    if denominator == 0:
        return 256 * peak, 0

    fraction = (512 * abs(numerator) + denominator) // (2 * denominator)
    if numerator < 0:
        fraction = -fraction
    return 256 * peak + fraction, 0


# Reference table

def reference_bytes(reference, core, segment):
    result = []
    for w in range(8):
        word = reference[128 * core + 8 * segment + w]
        for b in range(4):
            result.append((word >> (8 * b)) & 0xFF)
    return result


def pack_reference(table):
    words = []
    for core in range(CORES):
        for segment in range(SEGMENTS):
            spectrum = table[core][segment]
            for w in range(8):
                word = 0
                for b in range(4):
                    word |= (spectrum[4 * w + b] & 0xFF) << (8 * b)
                words.append(word)
    return words


# Combiner

def combine_raw(matrix, strains):
    outputs = []
    for row in range(3):
        total = sum(matrix[4 * row + core] * strains[core] for core in range(CORES))
        outputs.append((total + 2048) >> 12)
    return tuple(outputs)


def combine(matrix, strains):
    return tuple(saturate(value) for value in combine_raw(matrix, strains))


def result_word(kappa_x, kappa_y, twist, segment, sequence, edges):
    word = kappa_x & 0xFFFF
    word |= (kappa_y & 0xFFFF) << 16
    word |= (twist & 0xFFFF) << 32
    word |= (segment & 0xF) << 48
    word |= (sequence & 0xFF) << 52
    word |= (edges & 0xF) << 60
    return word


# Registers

IDENTIFIER = 0xAB5D0101

ADDRESS_ID = 0x0000
ADDRESS_CTRL = 0x0001
ADDRESS_LOSS = 0x0008

STATUS_OK = 0x00
STATUS_REFUSED = 0x02
STATUS_BAD_ADDRESS = 0x03

LOSS_SWEEP_DROPPED = 0x1
LOSS_SWEEP_ABORTED = 0x2
LOSS_HOST_DROPPED = 0x4


def is_table(address):
    matrix = 0x0010 <= address <= 0x001B
    return matrix or 0x0100 <= address <= 0x03FF


def write_status(address, data, run, idle, clk_sel):
    if address == ADDRESS_CTRL:
        changes_clock = ((data >> 1) & 1) != clk_sel
        return STATUS_REFUSED if run and changes_clock else STATUS_OK
    if address == ADDRESS_LOSS:
        return STATUS_OK
    if is_table(address):
        return STATUS_OK if not run and idle else STATUS_REFUSED
    return STATUS_BAD_ADDRESS


class LossRegister:
    def __init__(self):
        self.value = 0

    def reset(self):
        self.value = 0

    def read(self):
        return self.value

    # Advance one clk_core edge. A count on the edge of a clearing write wins.
    def clock(self, sweep_dropped=False, sweep_aborted=False, host_dropped=False, clear=0):
        events = 0
        if sweep_dropped:
            events |= LOSS_SWEEP_DROPPED
        if sweep_aborted:
            events |= LOSS_SWEEP_ABORTED
        if host_dropped:
            events |= LOSS_HOST_DROPPED
        self.value = (self.value & ~clear) | events
        return self.value


# Whole sweep

def core_spectra(samples, twiddles, window_bypass, events=None):
    stored = [(window(sample, n, window_bypass), 0) for n, sample in enumerate(samples)]
    transformed = range_transform(stored, twiddles, events)
    inverted = inverse_transforms(transformed, twiddles, events)
    spectra = []
    for segment in range(SEGMENTS):
        points = local_spectrum(inverted, segment)
        spectra.append([magnitude(i, q) for i, q in points])
    return spectra


def run_sweep(samples, twiddles, reference, matrix, window_bypass, sequence, events=None):
    magnitudes = [core_spectra(samples[core], twiddles, window_bypass, events)
                  for core in range(CORES)]
    result = {"magnitudes": magnitudes, "strains": [], "edges": [], "outputs": [],
              "raw_outputs": [], "words": []}
    for segment in range(SEGMENTS):
        strains = []
        edges = 0
        for core in range(CORES):
            correlation = correlate(magnitudes[core][segment],
                                    reference_bytes(reference, core, segment))
            strain, edge = peak_and_strain(correlation)
            strains.append(strain)
            edges |= edge << core
        outputs = combine(matrix, strains)
        result["strains"].append(strains)
        result["edges"].append(edges)
        result["outputs"].append(outputs)
        result["raw_outputs"].append(combine_raw(matrix, strains))
        result["words"].append(result_word(*outputs, segment, sequence, edges))
    return result


def sweep_words(samples, twiddles, reference, matrix, window_bypass, sequence):
    return run_sweep(samples, twiddles, reference, matrix, window_bypass, sequence)["words"]
