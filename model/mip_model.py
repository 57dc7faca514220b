"""Bit-exact reference model of the mip_lane candidate search and its stream and control encodings.

Blocks are lists indexed block[x][y], with x the column and y the row, as the standard writes them.
"""

from dataclasses import dataclass, field

BIT_DEPTH = 10
SAMPLE_MAX = (1 << BIT_DEPTH) - 1
QP_BD_OFFSET = 6 * (BIT_DEPTH - 8)
COEFF_MIN = -(1 << 15)
COEFF_MAX = (1 << 15) - 1
COST_BITS = 27
ABORT_COST = (1 << COST_BITS) - 1

PICTURE_WIDTH = 3840
CTU_SIZE = 128

# size code of the JOB beat -> (width, height)
SIZES = {0: (4, 4), 1: (4, 8), 2: (8, 4), 3: (8, 8)}

DCT4 = (
    (64, 64, 64, 64),
    (83, 36, -36, -83),
    (64, -64, -64, 64),
    (36, -83, 83, -36),
)

DCT8 = (
    (64, 64, 64, 64, 64, 64, 64, 64),
    (89, 75, 50, 18, -18, -50, -75, -89),
    (83, 36, -36, -83, -83, -36, 36, 83),
    (75, -18, -89, -50, 50, 89, 18, -75),
    (64, -64, -64, 64, 64, -64, -64, 64),
    (50, -89, 18, 75, -75, -18, 89, -50),
    (36, -83, 83, -36, -36, 83, -83, 36),
    (18, -50, 75, -89, 89, -75, 50, -18),
)

# indexed [rect][qP % 6]
QUANT_SCALE = (
    (26214, 23302, 20560, 18396, 16384, 14564),
    (18396, 16384, 14564, 13107, 11651, 10280),
)
LEVEL_SCALE = (
    (40, 45, 51, 57, 64, 72),
    (57, 64, 72, 80, 90, 102),
)
QUANT_SHIFT = 14
QUANT_OFFSET = 171
MAX_TRANSFORM_RANGE = 15
FLAT_SCALING = 16
RESIDUAL_SHIFT = 20 - BIT_DEPTH

# stream beat kinds
KIND_JOB = 0
KIND_ORIG = 1
KIND_LINE = 2
KIND_CTU = 3

# control addresses
ADDR_CTRL = 0x200
ADDR_LAMBDA = 0x202
ADDR_RATE = 0x210


def clip(low, high, value):
    return max(low, min(high, value))


def log2(value):
    return value.bit_length() - 1


def mip_size_id(width, height):
    return 0 if width == 4 and height == 4 else 1


def candidate_count(width, height):
    return 32 if mip_size_id(width, height) == 0 else 16


def raster_to_block(samples, width, height):
    return [[samples[y * width + x] for y in range(height)] for x in range(width)]


def block_to_raster(block):
    width, height = len(block), len(block[0])
    return [block[x][y] for y in range(height) for x in range(width)]


def block_to_column_order(block):
    return [value for column in block for value in column]


# Weight memories

class WeightMemory:
    """Two matrix lanes of 128 words, eight 7-bit weights a word."""

    WORDS = 128
    PER_WORD = 8

    def __init__(self):
        self.words = [[[0] * self.PER_WORD for _ in range(self.WORDS)] for _ in range(2)]

    @staticmethod
    def location(size_id, mode, i, j):
        lane = j % 2
        if size_id == 0:
            if not (0 <= mode < 16 and 0 <= i < 4):
                raise ValueError("sizeId 0 has 16 modes and 4 inputs")
            return lane, 4 * mode + j // 4, i + 4 * ((j // 2) % 2)
        if not (0 <= mode < 8 and 0 <= i < 8):
            raise ValueError("sizeId 1 has 8 modes and 8 inputs")
        return lane, 64 + 8 * mode + j // 2, i

    def weight(self, size_id, mode, i, j):
        lane, word, slot = self.location(size_id, mode, i, j)
        return self.words[lane][word][slot]

    def set_weight(self, size_id, mode, i, j, value):
        if not 0 <= value <= 127:
            raise ValueError("weights are unsigned 7-bit")
        lane, word, slot = self.location(size_id, mode, i, j)
        self.words[lane][word][slot] = value

    def randomize(self, generator):
        for lane in range(2):
            for word in range(self.WORDS):
                self.words[lane][word] = [generator.randrange(128) for _ in range(self.PER_WORD)]

    def word_bits(self, lane, word):
        bits = 0
        for slot, value in enumerate(self.words[lane][word]):
            bits |= value << (7 * slot)
        return bits

    def control_writes(self):
        writes = []
        for lane in range(2):
            for word in range(self.WORDS):
                bits = self.word_bits(lane, word)
                address = (lane << 8) | (word << 1)
                writes.append((address, bits & 0xFFFFFFFF))
                writes.append((address | 1, bits >> 32))
        return writes


@dataclass
class LaneConfig:
    weights: WeightMemory = field(default_factory=WeightMemory)
    lambda_value: int = 0
    rate_table: list = field(default_factory=lambda: [0] * 16)
    enable: int = 0
    lane: int = 0

    def control_writes(self):
        writes = self.weights.control_writes()
        writes.append((ADDR_LAMBDA, self.lambda_value & 0xFFFF))
        for magnitude, rate in enumerate(self.rate_table):
            writes.append((ADDR_RATE + magnitude, rate & 0xFF))
        writes.append((ADDR_CTRL, ((self.lane & 7) << 4) | (self.enable & 1)))
        return writes


class RegisterFile:
    """Write side of the control port, enough to replay a configuration file."""

    def __init__(self):
        self.config = LaneConfig()
        self.low_half = 0

    def write(self, address, data):
        if address < 0x200:
            if address & 1 == 0:
                self.low_half = data & 0xFFFFFFFF
                return
            lane, word = (address >> 8) & 1, (address >> 1) & 0x7F
            bits = ((data & 0xFFFFFF) << 32) | self.low_half
            self.config.weights.words[lane][word] = [(bits >> (7 * slot)) & 0x7F for slot in range(8)]
        elif address == ADDR_CTRL:
            self.config.enable = data & 1
            self.config.lane = (data >> 4) & 7
        elif address == ADDR_LAMBDA:
            self.config.lambda_value = data & 0xFFFF
        elif ADDR_RATE <= address < ADDR_RATE + 16:
            self.config.rate_table[address - ADDR_RATE] = data & 0xFF


# Reference samples and boundary

def substitute_references(ref_top, ref_left, top_available, left_available):
    half = 1 << (BIT_DEPTH - 1)
    width, height = len(ref_top), len(ref_left)
    if top_available and left_available:
        return list(ref_top), list(ref_left)
    if top_available:
        return list(ref_top), [ref_top[0]] * height
    if left_available:
        return [ref_left[0]] * width, list(ref_left)
    return [half] * width, [half] * height


def reduce_boundary(reference, boundary_size):
    factor = len(reference) // boundary_size
    if factor == 1:
        return list(reference)
    shift = log2(factor)
    return [(sum(reference[k * factor:(k + 1) * factor]) + (1 << (shift - 1))) >> shift
            for k in range(boundary_size)]


def matrix_input(ref_top, ref_left, transposed):
    boundary_size = 2 if mip_size_id(len(ref_top), len(ref_left)) == 0 else 4
    reduced_top = reduce_boundary(ref_top, boundary_size)
    reduced_left = reduce_boundary(ref_left, boundary_size)
    temp = reduced_left + reduced_top if transposed else reduced_top + reduced_left
    p = [(1 << (BIT_DEPTH - 1)) - temp[0]] + [value - temp[0] for value in temp[1:]]
    return p, temp[0]


# Prediction

def matrix_multiply(p, base, weight):
    offset = 32 - 32 * sum(p)
    pred_mip = [[0] * 4 for _ in range(4)]
    for j in range(16):
        total = sum(weight(i, j) * p[i] for i in range(len(p)))
        pred_mip[j % 4][j // 4] = clip(0, SAMPLE_MAX, ((total + offset) >> 6) + base)
    return pred_mip


def transpose(block):
    return [list(column) for column in zip(*block)]


def upsample(pred_mip, ref_top, ref_left):
    width, height = len(ref_top), len(ref_left)
    up_hor, up_ver = width // 4, height // 4
    pred = [[0] * height for _ in range(width)]
    for x in range(4):
        for y in range(4):
            pred[(x + 1) * up_hor - 1][(y + 1) * up_ver - 1] = pred_mip[x][y]

    if up_hor == 2:
        for n in range(4):
            row = (n + 1) * up_ver - 1
            for m in range(4):
                before = ref_left[row] if m == 0 else pred[2 * m - 1][row]
                pred[2 * m][row] = (before + pred[2 * m + 1][row] + 1) >> 1

    if up_ver == 2:
        for x in range(width):
            for n in range(4):
                above = ref_top[x] if n == 0 else pred[x][2 * n - 1]
                pred[x][2 * n] = (above + pred[x][2 * n + 1] + 1) >> 1

    return pred


def predict(ref_top, ref_left, candidate, weights):
    width, height = len(ref_top), len(ref_left)
    mode, transposed = candidate >> 1, candidate & 1
    size_id = mip_size_id(width, height)
    p, base = matrix_input(ref_top, ref_left, transposed)
    pred_mip = matrix_multiply(p, base, lambda i, j: weights.weight(size_id, mode, i, j))
    if transposed:
        pred_mip = transpose(pred_mip)
    if width == 4 and height == 4:
        return pred_mip
    return upsample(pred_mip, ref_top, ref_left)


# Transform and quantization

def dct_matrix(size):
    return DCT4 if size == 4 else DCT8


def forward_transform(residual):
    width, height = len(residual), len(residual[0])
    horizontal, vertical = dct_matrix(width), dct_matrix(height)
    first_shift = log2(width) + BIT_DEPTH + 6 - MAX_TRANSFORM_RANGE
    second_shift = log2(height) + 6

    rows = [[(sum(horizontal[k][x] * residual[x][y] for x in range(width)) + (1 << (first_shift - 1)))
             >> first_shift for y in range(height)] for k in range(width)]

    return [[(sum(vertical[l][y] * rows[k][y] for y in range(height)) + (1 << (second_shift - 1)))
             >> second_shift for l in range(height)] for k in range(width)]


def quant_parameters(width, height, qp):
    per, rem = divmod(qp + QP_BD_OFFSET, 6)
    log_sum = log2(width) + log2(height)
    return per, rem, log_sum, log_sum & 1


def quantize(coeff, qp):
    width, height = len(coeff), len(coeff[0])
    per, rem, log_sum, rect = quant_parameters(width, height, qp)
    scale = QUANT_SCALE[rect][rem]
    q_bits = QUANT_SHIFT + per + (MAX_TRANSFORM_RANGE - BIT_DEPTH - (log_sum >> 1)) - rect
    offset = QUANT_OFFSET << (q_bits - 9)

    def level(value):
        magnitude = (abs(value) * scale + offset) >> q_bits
        return clip(COEFF_MIN, COEFF_MAX, -magnitude if value < 0 else magnitude)

    return [[level(value) for value in column] for column in coeff]


def dequantize(levels, qp):
    width, height = len(levels), len(levels[0])
    per, rem, log_sum, rect = quant_parameters(width, height, qp)
    bd_shift = BIT_DEPTH + rect + (log_sum >> 1) - 5
    scale = (FLAT_SCALING * LEVEL_SCALE[rect][rem]) << per
    rounding = 1 << (bd_shift - 1)
    return [[clip(COEFF_MIN, COEFF_MAX, (value * scale + rounding) >> bd_shift) for value in column]
            for column in levels]


def inverse_transform(scaled):
    width, height = len(scaled), len(scaled[0])
    horizontal, vertical = dct_matrix(width), dct_matrix(height)

    intermediate = [[clip(COEFF_MIN, COEFF_MAX,
                          (sum(vertical[l][y] * scaled[x][l] for l in range(height)) + 64) >> 7)
                     for y in range(height)] for x in range(width)]

    rounding = 1 << (RESIDUAL_SHIFT - 1)
    return [[(sum(horizontal[k][x] * intermediate[k][y] for k in range(width)) + rounding) >> RESIDUAL_SHIFT
             for y in range(height)] for x in range(width)]


def reconstruct(pred, residual):
    return [[clip(0, SAMPLE_MAX, p + r) for p, r in zip(pred_column, residual_column)]
            for pred_column, residual_column in zip(pred, residual)]


# Cost and job result

def rate_of(levels, rate_table):
    return sum(rate_table[min(abs(value), 15)] for column in levels for value in column)


def cost_of(sse, rate, lambda_value):
    return sse + ((lambda_value * rate) >> 8)


@dataclass
class CandidateResult:
    candidate: int
    prediction: list
    levels: list
    reconstruction: list
    sse: int
    rate: int
    cost: int


def evaluate_candidate(original, ref_top, ref_left, qp, candidate, config):
    pred = predict(ref_top, ref_left, candidate, config.weights)
    residual = [[o - p for o, p in zip(original_column, pred_column)]
                for original_column, pred_column in zip(original, pred)]
    levels = quantize(forward_transform(residual), qp)
    recon = reconstruct(pred, inverse_transform(dequantize(levels, qp)))
    sse = sum((o - r) ** 2 for original_column, recon_column in zip(original, recon)
              for o, r in zip(original_column, recon_column))
    rate = rate_of(levels, config.rate_table)
    return CandidateResult(candidate, pred, levels, recon, sse, rate, cost_of(sse, rate, config.lambda_value))


@dataclass
class Job:
    tag: int
    size: int
    x: int
    y: int
    qp: int
    top_available: int
    left_available: int
    mask: int
    original: list = field(default_factory=list)
    ref_top: list = field(default_factory=list)
    ref_left: list = field(default_factory=list)
    lane: int = 0

    @property
    def width(self):
        return SIZES[self.size][0]

    @property
    def height(self):
        return SIZES[self.size][1]

    def candidates(self):
        return [c for c in range(candidate_count(self.width, self.height)) if (self.mask >> c) & 1]


def evaluate_job(job, config):
    original = raster_to_block(job.original, job.width, job.height)
    results = [evaluate_candidate(original, job.ref_top, job.ref_left, job.qp, c, config)
               for c in job.candidates()]
    if not results:
        raise ValueError(f"job {job.tag} requests no candidate of its size")
    best = results[0]
    for result in results[1:]:
        if result.cost < best.cost:
            best = result
    return best, results


# Stream beats

def _field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit {width} bits")
    return value


def _header(kind, lane):
    return (_field(kind, 2, "kind") << 110) | (_field(lane, 3, "lane") << 107)


def _pack_samples(samples):
    bits = 0
    for i, sample in enumerate(samples):
        bits |= _field(sample, 10, "sample") << (10 * i)
    return bits


def _unpack_samples(bits, count):
    return [(bits >> (10 * i)) & 0x3FF for i in range(count)]


def job_beat(job):
    return (_header(KIND_JOB, job.lane)
            | (_field(job.tag, 8, "tag") << 99)
            | (_field(job.size, 2, "size") << 97)
            | (_field(job.x, 12, "x") << 85)
            | (_field(job.y, 7, "y") << 78)
            | (_field(job.qp, 6, "qp") << 72)
            | (_field(job.top_available, 1, "top_available") << 71)
            | (_field(job.left_available, 1, "left_available") << 70)
            | _field(job.mask, 32, "mask"))


def orig_beat(lane, tag, index, samples):
    if len(samples) != 8:
        raise ValueError("an ORIG beat carries eight samples")
    return (_header(KIND_ORIG, lane) | (_field(tag, 8, "tag") << 99) | (_field(index, 3, "beat") << 96)
            | _pack_samples(samples))


def line_beat(group, samples, lane=0):
    if len(samples) != 8 or group >= PICTURE_WIDTH // 8:
        raise ValueError("a LINE beat carries eight samples of groups 0 to 479")
    return _header(KIND_LINE, lane) | (_field(group, 9, "group") << 98) | _pack_samples(samples)


def ctu_beat(side, word, samples, lane=0):
    if len(samples) != 4:
        raise ValueError("a CTU beat carries four samples")
    return (_header(KIND_CTU, lane) | (_field(side, 1, "side") << 106) | (_field(word, 5, "word") << 101)
            | _pack_samples(samples))


def decode_beat(beat):
    kind, lane = (beat >> 110) & 3, (beat >> 107) & 7
    fields = {"kind": kind, "lane": lane}
    if kind == KIND_JOB:
        fields.update(tag=(beat >> 99) & 0xFF, size=(beat >> 97) & 3, x=(beat >> 85) & 0xFFF,
                      y=(beat >> 78) & 0x7F, qp=(beat >> 72) & 0x3F, top_available=(beat >> 71) & 1,
                      left_available=(beat >> 70) & 1, mask=beat & 0xFFFFFFFF)
    elif kind == KIND_ORIG:
        fields.update(tag=(beat >> 99) & 0xFF, index=(beat >> 96) & 7, samples=_unpack_samples(beat, 8))
    elif kind == KIND_LINE:
        fields.update(group=(beat >> 98) & 0x1FF, samples=_unpack_samples(beat, 8))
    else:
        fields.update(side=(beat >> 106) & 1, word=(beat >> 101) & 0x1F, samples=_unpack_samples(beat, 4))
    return fields


def control_entry(address, data):
    return (_field(address, 12, "address") << 32) | _field(data, 32, "data")


def result_entry(tag, mode, cost):
    return (_field(tag, 8, "tag") << 40) | (_field(mode, 5, "mode") << 32) | _field(cost, COST_BITS, "cost")


# Lane-level stimulus

class StreamWriter:
    """Builds a beat stream and keeps the neighbour stores that the lane would hold."""

    def __init__(self, lane=0):
        self.lane = lane
        self.line_store = [None] * PICTURE_WIDTH
        self.ctu_store = [[None] * CTU_SIZE, [None] * CTU_SIZE]
        self.beats = []
        self.jobs = []

    def write_line(self, group, samples, lane=0):
        self.beats.append(line_beat(group, samples, lane))
        self.line_store[8 * group:8 * group + 8] = list(samples)

    def write_ctu(self, side, word, samples, lane=0):
        self.beats.append(ctu_beat(side, word, samples, lane))
        self.ctu_store[side][4 * word:4 * word + 4] = list(samples)

    def read_references(self, size, x, y, top_available, left_available):
        width, height = SIZES[size]
        if x % 4 or y % 4 or x + width > PICTURE_WIDTH or y + height > CTU_SIZE:
            raise ValueError(f"CU at ({x}, {y}) does not fit the picture or CTU")
        if x % CTU_SIZE + width > CTU_SIZE:
            raise ValueError(f"CU at x = {x} crosses a CTU edge")

        if y == 0:
            top = self.line_store[x:x + width]
        else:
            top = self.ctu_store[0][x % CTU_SIZE:x % CTU_SIZE + width]
        left = self.ctu_store[1][y:y + height]

        # An unavailable side is substituted, so only an available side has to be written first.
        if top_available and None in top:
            raise ValueError(f"top references of the CU at ({x}, {y}) were never written")
        if left_available and None in left:
            raise ValueError(f"left references of the CU at ({x}, {y}) were never written")
        return substitute_references(top, left, top_available, left_available)

    def send_job(self, job):
        if job.lane == self.lane:
            job.ref_top, job.ref_left = self.read_references(job.size, job.x, job.y,
                                                             job.top_available, job.left_available)
            self.jobs.append(job)
        self.beats.append(job_beat(job))
        return job

    def send_orig(self, job, index, lane=None):
        samples = job.original[8 * index:8 * index + 8]
        self.beats.append(orig_beat(job.lane if lane is None else lane, job.tag, index, samples))

    def send_raw(self, beat):
        self.beats.append(beat)
