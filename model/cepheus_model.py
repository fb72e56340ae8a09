from dataclasses import dataclass, field

CLAMP_X = 123
CLAMP_Y = 59
VECTOR_MIN = -2048
VECTOR_MAX = 2047
LFSR_TAPS = 0xB400
DEFAULT_SEED = 0xACE1
PENALTY_MASK = 0x3FF

UPDATE_TABLE = ((2, 0), (-2, 0), (0, 2), (0, -2), (6, 0), (-6, 0), (0, 5), (0, -5))

ZERO, LEFT, RANDOM, ABOVE, PREVIOUS, BELOW_RIGHT, COARSE, COARSE_DIAGONAL = range(8)

# dy outer, dx inner
NEIGHBORHOOD = tuple((dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1))

# Position order of the decision from release 1.2 on. Releases up to 1.1 take NEIGHBORHOOD order.
CENTER_FIRST = ((0, 0),) + tuple(step for step in NEIGHBORHOOD if step != (0, 0))

# Padding around the picture in the interpolation planes. A clamped center moves
# at most 31 pixels across and 15 down, plus one tap.
MARGIN = 40


@dataclass
class EngineConfig:
    penalties: list = field(default_factory=lambda: [0] * 8)
    seed: int = DEFAULT_SEED


# WORDS AND VECTOR ARITHMETIC

def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def vector_word(x, y, kind=0):
    return (kind & 7) << 24 | (y & 0xFFF) << 12 | (x & 0xFFF)


def word_vector(word):
    return signed12(word), signed12(word >> 12)


def saturate(value):
    return max(VECTOR_MIN, min(VECTOR_MAX, value))


def double_coarse(vector):
    return saturate(2 * vector[0]), saturate(2 * vector[1])


def clamp_center(vector):
    x, y = vector
    return max(-CLAMP_X, min(CLAMP_X, x)), max(-CLAMP_Y, min(CLAMP_Y, y))


# RANDOM UPDATE

def lfsr_load(seed, stripe):
    state = (seed ^ (stripe << 14)) & 0xFFFF
    return state or 1


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def update_offset(state):
    return UPDATE_TABLE[state & 7]


# INTERPOLATION

def clamp_index(value, size):
    return max(0, min(size - 1, value))


def sample(frame, qx, qy):
    height, width = len(frame), len(frame[0])
    x, fx = qx >> 2, qx & 3
    y, fy = qy >> 2, qy & 3

    def tap(row, column):
        return frame[clamp_index(row, height)][clamp_index(column, width)]

    def horizontal(row):
        return (4 - fx) * tap(row, x) + fx * tap(row, x + 1)

    return ((4 - fy) * horizontal(y) + fy * horizontal(y + 1) + 8) >> 4


class Picture:
    """One frame as four horizontally interpolated planes, padded by clamping."""

    def __init__(self, frame):
        self.height = len(frame)
        self.width = len(frame[0])
        padded = []
        for row in range(-MARGIN, self.height + MARGIN + 1):
            line = frame[clamp_index(row, self.height)]
            padded.append([line[clamp_index(column, self.width)]
                           for column in range(-MARGIN, self.width + MARGIN + 1)])
        span = self.width + 2 * MARGIN
        self.planes = [[[(4 - phase) * line[c] + phase * line[c + 1] for c in range(span)]
                        for line in padded] for phase in range(4)]

    def patch(self, qx, qy):
        """The 64 samples of a block whose first sample is at quarter-pel (qx, qy)."""
        column = (qx >> 2) + MARGIN
        row = (qy >> 2) + MARGIN
        fy = qy & 3
        if not (0 <= column and column + 8 <= self.width + 2 * MARGIN
                and 0 <= row and row + 9 <= self.height + 2 * MARGIN + 1):
            raise ValueError(f"patch at ({qx}, {qy}) leaves the padded picture")
        plane = self.planes[qx & 3]
        samples = []
        for line in range(row, row + 8):
            top = plane[line][column:column + 8]
            bottom = plane[line + 1][column:column + 8]
            samples.extend(((4 - fy) * a + fy * b + 8) >> 4 for a, b in zip(top, bottom))
        return samples


def block_sad(previous, next_picture, x0, y0, vector):
    vx, vy = vector
    back = previous.patch(4 * x0 - vx, 4 * y0 - vy)
    ahead = next_picture.patch(4 * x0 + vx, 4 * y0 + vy)
    return sum(abs(a - b) for a, b in zip(back, ahead))


# CANDIDATES

def left_value(bx, by, blocks, chosen):
    if bx % blocks:
        return chosen[by][bx - 1]
    if bx == 0 or by == 0:
        return (0, 0)
    return chosen[by - 1][bx - 1]


def above_value(bx, by, chosen):
    return chosen[by - 1][bx] if by > 0 else (0, 0)


def below_right_value(bx, by, temporal):
    if by + 1 >= len(temporal) or bx + 1 >= len(temporal[0]):
        return (0, 0)
    return temporal[by + 1][bx + 1]


def coarse_covering_value(bx, by, coarse):
    return double_coarse(coarse[by >> 1][bx >> 1])


def coarse_diagonal_value(bx, by, coarse):
    cx = (bx >> 1) + (1 if bx & 1 else -1)
    cy = (by >> 1) + (1 if by & 1 else -1)
    if not (0 <= cy < len(coarse) and 0 <= cx < len(coarse[0])):
        return (0, 0)
    return double_coarse(coarse[cy][cx])


def block_candidates(bx, by, blocks, chosen, temporal, coarse, lfsr_state):
    left = left_value(bx, by, blocks, chosen)
    dx, dy = update_offset(lfsr_state)
    return [
        (ZERO, (0, 0)),
        (LEFT, left),
        (RANDOM, (left[0] + dx, left[1] + dy)),
        (ABOVE, above_value(bx, by, chosen)),
        (PREVIOUS, temporal[by][bx]),
        (BELOW_RIGHT, below_right_value(bx, by, temporal)),
        (COARSE, coarse_covering_value(bx, by, coarse)),
        (COARSE_DIAGONAL, coarse_diagonal_value(bx, by, coarse)),
    ]


# DECISION

def choose(candidates, cost, order=CENTER_FIRST):
    """First position of lowest cost, in candidate order and then in the given position order."""
    best = None
    for kind, vector in candidates:
        cx, cy = clamp_center(vector)
        for dx, dy in order:
            position = (cx + dx, cy + dy)
            value = cost(kind, position)
            if best is None or value < best[0]:
                best = (value, position, kind)
    return best[1], best[2]


# FIELD REFINEMENT

def grid(vectors, width, height):
    if len(vectors) != width * height:
        raise ValueError(f"expected {width * height} vectors, got {len(vectors)}")
    return [list(vectors[row * width:(row + 1) * width]) for row in range(height)]


def refine_field(blocks, rows, previous, next_frame, coarse, temporal, engines,
                 order=CENTER_FIRST):
    """Refined (x, y, type) of every block in raster order.

    Frames are lists of pixel rows. coarse and temporal are (x, y) lists in raster
    order, and engines holds one EngineConfig a stripe. order=NEIGHBORHOOD gives the
    tie rule of releases up to 1.1.
    """
    columns = 4 * blocks
    if len(previous) != 8 * rows or len(previous[0]) != 8 * columns:
        raise ValueError("previous frame does not match the geometry")
    if len(next_frame) != 8 * rows or len(next_frame[0]) != 8 * columns:
        raise ValueError("next frame does not match the geometry")
    coarse_grid = grid(coarse, 2 * blocks, (rows + 1) // 2)
    temporal_grid = grid(temporal, columns, rows)
    back = Picture(previous)
    ahead = Picture(next_frame)

    states = [lfsr_load(engine.seed, stripe) for stripe, engine in enumerate(engines)]
    chosen = [[None] * columns for _ in range(rows)]
    results = []
    for by in range(rows):
        for bx in range(columns):
            stripe = bx // blocks
            states[stripe] = lfsr_step(states[stripe])
            candidates = block_candidates(bx, by, blocks, chosen, temporal_grid,
                                          coarse_grid, states[stripe])
            penalties = engines[stripe].penalties
            sads = {}

            def cost(kind, position):
                if position not in sads:
                    sads[position] = block_sad(back, ahead, 8 * bx, 8 * by, position)
                return sads[position] + penalties[kind]

            position, kind = choose(candidates, cost, order)
            chosen[by][bx] = position
            results.append((position[0], position[1], kind))
    return results
