"""Bit-exact reference model of the Kabru-ME motion-estimation engine."""

from dataclasses import dataclass
from functools import lru_cache

# SIZES
BLOCK = 16
WINDOW = 31
OFFSETS = 16                # offsets per axis, -8 to 7
CANDIDATES = OFFSETS * OFFSETS
BEATS = 47
REFERENCE_ROWS = 16
BEAT_LANES = 32
LANE_BITS = 16
LEVELS = (2, 1, 0)          # search order

# CODES AND COSTS
SAMPLE_MASK = 0xFFF
SAMPLE_LIMIT = 4095
CODE_LIMIT = 254
EXCLUDED = 255
COST_LIMIT = 65535

# WORD FIELDS
ORIGIN_BITS = 14
VECTOR_BITS = 9


# SETTINGS
@dataclass(frozen=True)
class Settings:
    frame: int
    ref_conv: int
    bracket_conv: int
    penalty_register: int

    @property
    def width(self):
        return (self.frame & 0x3F) + 1

    @property
    def height(self):
        return ((self.frame >> 8) & 0x3F) + 1

    @property
    def reference_white(self):
        return self.ref_conv & 0xFFF

    @property
    def reference_shift(self):
        return (self.ref_conv >> 16) & 0xF

    @property
    def bracket_white(self):
        return self.bracket_conv & 0xFFF

    @property
    def bracket_shift(self):
        return (self.bracket_conv >> 16) & 0xF

    @property
    def penalty(self):
        return self.penalty_register & 0xFFF

    def registers(self):
        return (self.frame, self.ref_conv, self.bracket_conv, self.penalty_register)


def make_settings(width, height, reference_white, reference_shift, bracket_white, bracket_shift, penalty):
    return Settings(
        frame=(height - 1) << 8 | (width - 1),
        ref_conv=reference_shift << 16 | reference_white,
        bracket_conv=bracket_shift << 16 | bracket_white,
        penalty_register=penalty,
    )


def level_sizes(width, height):
    """Return the (width, height) in blocks of levels 0, 1 and 2."""
    return [(width, height), (-(-width // 4), -(-height // 4)), (-(-width // 16), -(-height // 16))]


# PIXEL CONVERSION
def convert(sample, white, shift):
    if sample >= white:
        return EXCLUDED
    value = min(sample << shift, SAMPLE_LIMIT)
    return min((value + 8) >> 4, CODE_LIMIT)


def beat_lanes(beat):
    """Return the 12-bit samples of a beat given as a 512-bit integer or as a lane sequence."""
    if isinstance(beat, int):
        return [(beat >> (LANE_BITS * lane)) & SAMPLE_MASK for lane in range(BEAT_LANES)]
    return [sample & SAMPLE_MASK for sample in beat]


def convert_beats(beats, settings):
    """Return the 16 x 16 reference codes and the 31 x 31 window codes of a well-formed window."""
    if len(beats) != BEATS:
        raise ValueError(f"a window has {BEATS} beats, got {len(beats)}")
    lanes = [beat_lanes(beat) for beat in beats]

    reference = [
        [convert(sample, settings.reference_white, settings.reference_shift) for sample in row[:BLOCK]]
        for row in lanes[:REFERENCE_ROWS]
    ]
    window = [
        [convert(sample, settings.bracket_white, settings.bracket_shift) for sample in row[:WINDOW]]
        for row in lanes[REFERENCE_ROWS:]
    ]
    return reference, window


# SEARCH
@lru_cache(maxsize=16)
def pair_costs(penalty):
    """Return the cost of every code pair, indexed [reference][window]."""
    return tuple(
        tuple(penalty if EXCLUDED in (a, b) else abs(a - b) for b in range(256))
        for a in range(256)
    )


def candidate_costs(reference, window, penalty):
    """Return the saturated cost of every candidate, in raster order."""
    table = pair_costs(penalty)

    # row sums for every reference row, window row and horizontal start
    row_sums = []
    for r in range(BLOCK):
        terms = [table[code] for code in reference[r]]
        sums = {}
        for w in range(r, r + OFFSETS):
            line = window[w]
            sums[w] = [sum(map(tuple.__getitem__, terms, line[start:start + BLOCK])) for start in range(OFFSETS)]
        row_sums.append(sums)

    # rows accumulate with saturation after each row
    costs = []
    for row_offset in range(OFFSETS):
        for start in range(OFFSETS):
            total = 0
            for r in range(BLOCK):
                total = min(total + row_sums[r][r + row_offset][start], COST_LIMIT)
            costs.append(total)
    return costs


def winning_index(costs):
    """Return the raster index of the lowest cost, the lowest index on a tie."""
    return min(range(len(costs)), key=lambda index: (costs[index], index))


def offset_of(index):
    return index % OFFSETS - 8, index // OFFSETS - 8


def raster_index(dx, dy):
    return (dy + 8) * OFFSETS + (dx + 8)


def search(beats, settings):
    """Return the candidate costs and the winning raster index of one window."""
    reference, window = convert_beats(beats, settings)
    costs = candidate_costs(reference, window, settings.penalty)
    return costs, winning_index(costs)


# WORDS
def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def request_word(level, bx, by, origin_x, origin_y):
    return (
        level
        | bx << 2
        | by << 8
        | to_field(origin_x, ORIGIN_BITS) << 16
        | to_field(origin_y, ORIGIN_BITS) << 32
    )


def vector_word(level, bx, by, vector_x, vector_y, cost, framing_error=False):
    return (
        level
        | bx << 2
        | by << 8
        | int(framing_error) << 14
        | to_field(vector_x, VECTOR_BITS) << 16
        | to_field(vector_y, VECTOR_BITS) << 32
        | cost << 48
    )


def unpack_request(word):
    return {
        "level": word & 0x3,
        "bx": (word >> 2) & 0x3F,
        "by": (word >> 8) & 0x3F,
        "origin_x": from_field(word >> 16, ORIGIN_BITS),
        "origin_y": from_field(word >> 32, ORIGIN_BITS),
    }


def unpack_vector(word):
    return {
        "level": word & 0x3,
        "bx": (word >> 2) & 0x3F,
        "by": (word >> 8) & 0x3F,
        "framing_error": (word >> 14) & 1,
        "vector_x": from_field(word >> 16, VECTOR_BITS),
        "vector_y": from_field(word >> 32, VECTOR_BITS),
        "cost": word >> 48,
    }


def window_origin(bx, by, parent):
    return BLOCK * bx + 4 * parent[0] - 8, BLOCK * by + 4 * parent[1] - 8


def block_vector(beats, settings, level, bx, by, parent=(0, 0)):
    """Return the expected vector word of one well-formed window of 47 beats."""
    costs, index = search(beats, settings)
    dx, dy = offset_of(index)
    return vector_word(level, bx, by, dx + 4 * parent[0], dy + 4 * parent[1], costs[index])


# FETCH
def fetch_window(reference_image, bracket_image, bx, by, origin_x, origin_y):
    """Return the 47 beats of a block as 32-lane lists, unused lanes zero.

    A window pixel outside the level image takes the nearest edge pixel, with both
    coordinates clamped into the image. The testbench's fetch model fills the same way.
    """
    height = len(bracket_image)
    width = len(bracket_image[0])
    beats = []

    for r in range(REFERENCE_ROWS):
        row = reference_image[BLOCK * by + r][BLOCK * bx:BLOCK * bx + BLOCK]
        beats.append(row + [0] * (BEAT_LANES - BLOCK))

    for w in range(WINDOW):
        row = bracket_image[min(max(origin_y + w, 0), height - 1)]
        pixels = [row[min(max(origin_x + i, 0), width - 1)] for i in range(WINDOW)]
        beats.append(pixels + [0] * (BEAT_LANES - WINDOW))
    return beats


# BRACKET
@dataclass
class BlockResult:
    level: int
    bx: int
    by: int
    parent: tuple
    origin: tuple
    offset: tuple
    vector: tuple
    cost: int
    costs: list
    request: int
    word: int


def check_image(image, width, height, name):
    if len(image) != BLOCK * height or any(len(row) != BLOCK * width for row in image):
        raise ValueError(f"{name} image must be {BLOCK * width} x {BLOCK * height} pixels")


def run_level(settings, level, reference_image, bracket_image, parents=None):
    """Search every block of one level in raster order.

    parents maps the coarser level's (bx, by) to its vector and is None at level 2.
    Returns the block results and the map of this level's vectors.
    """
    width, height = level_sizes(settings.width, settings.height)[level]
    check_image(reference_image, width, height, f"level {level} reference")
    check_image(bracket_image, width, height, f"level {level} bracket")

    results = []
    vectors = {}
    for by in range(height):
        for bx in range(width):
            parent = (0, 0) if parents is None else parents[(bx >> 2, by >> 2)]
            origin = window_origin(bx, by, parent)
            beats = fetch_window(reference_image, bracket_image, bx, by, *origin)

            costs, index = search(beats, settings)
            dx, dy = offset_of(index)
            vector = (dx + 4 * parent[0], dy + 4 * parent[1])
            vectors[(bx, by)] = vector

            results.append(BlockResult(
                level=level,
                bx=bx,
                by=by,
                parent=parent,
                origin=origin,
                offset=(dx, dy),
                vector=vector,
                cost=costs[index],
                costs=costs,
                request=request_word(level, bx, by, *origin),
                word=vector_word(level, bx, by, *vector, costs[index]),
            ))
    return results, vectors


def run_bracket(settings, reference_levels, bracket_levels):
    """Return the block results of a bracket in issue order, levels 2, 1 and 0.

    reference_levels and bracket_levels hold the level images, indexed by level,
    each a list of rows of 12-bit samples.
    """
    results = []
    parents = None
    for level in LEVELS:
        level_results, parents = run_level(
            settings, level, reference_levels[level], bracket_levels[level], parents
        )
        results.extend(level_results)
    return results
