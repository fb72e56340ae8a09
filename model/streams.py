from dataclasses import dataclass, field

import cepheus_model as model

VECTOR, CONFIG, MARKER, RESERVED = range(4)
BROADCAST = 4
TOP = 7
LINES = 40
ROW_OFFSET = -16
FIRST_COLUMN = -4


# WORD ENCODING

def word_type(word):
    return (word >> 30) & 3


def marker_word(ignored=0):
    return MARKER << 30 | (ignored & 0x3FFFFFFF)


def config_word(target, address, data, ignored=0):
    """ignored fills bits 26:20, which the decoder must not look at."""
    return (CONFIG << 30 | (target & 7) << 27 | (ignored & 0x7F) << 20
            | (address & 0xF) << 16 | (data & 0xFFFF))


def input_vector_word(x, y, ignored=0, kind=VECTOR):
    """ignored fills bits 29:24."""
    return kind << 30 | (ignored & 0x3F) << 24 | (y & 0xFFF) << 12 | (x & 0xFFF)


# REGISTERS

class Registers:
    def __init__(self):
        self.stripe_blocks = 60
        self.block_rows = 135
        self.bypass = 0
        self.engines = [model.EngineConfig() for _ in range(4)]

    def write(self, word):
        target = (word >> 27) & 7
        address = (word >> 16) & 0xF
        data = word & 0xFFFF
        if target == TOP:
            if address == 0:
                self.stripe_blocks = data & 0x3F
            elif address == 1:
                self.block_rows = data & 0xFF
            elif address == 2:
                self.bypass = data & 1
        elif target <= BROADCAST:
            selected = range(4) if target == BROADCAST else [target]
            for stripe in selected:
                engine = self.engines[stripe]
                if address < 8:
                    engine.penalties[address] = data & model.PENALTY_MASK
                elif address == 8:
                    engine.seed = data

    def snapshot(self):
        return [model.EngineConfig(list(engine.penalties), engine.seed) for engine in self.engines]


# PIXEL BEATS

@dataclass
class Beat:
    sof: int
    frame: int
    engine: int
    data: int

    def hex(self):
        return f"{self.sof << 3 | self.frame << 2 | self.engine:x}{self.data:064x}"


def engine_beats(frames, blocks, rows, stripe):
    """One engine's beats of a field, each as (frame, data), in fill order."""
    height, width = len(frames[0]), len(frames[0][0])
    beats = []
    for by in range(rows):
        for column in range(FIRST_COLUMN, blocks - FIRST_COLUMN):
            left = 8 * (blocks * stripe + column)
            pixels = [model.clamp_index(left + i, width) for i in range(8)]
            for group in range(0, LINES, 4):
                for frame_index, frame in enumerate(frames):
                    data = 0
                    for line in range(4):
                        row = frame[model.clamp_index(8 * by + ROW_OFFSET + group + line, height)]
                        word = 0
                        for i, column_index in enumerate(pixels):
                            word |= row[column_index] << (8 * i)
                        data |= word << (64 * line)
                    beats.append((frame_index, data))
    return beats


def pixel_beats(previous, next_frame, blocks, rows):
    per_engine = [engine_beats((previous, next_frame), blocks, rows, stripe) for stripe in range(4)]
    beats = []
    for index in range(len(per_engine[0])):
        for stripe in range(4):
            frame, data = per_engine[stripe][index]
            beats.append(Beat(int(not beats), frame, stripe, data))
    return beats


def frames_from_beats(beats, blocks, rows):
    """Rebuild both frames from a field's beats, checking the rotation and every padded pixel."""
    width, height = 32 * blocks, 8 * rows
    expected = 4 * 20 * (blocks + 8) * rows
    if len(beats) != expected:
        raise ValueError(f"field has {len(beats)} beats, expected {expected}")
    frames = [[[None] * width for _ in range(height)] for _ in range(2)]
    padding = []
    for index, beat in enumerate(beats):
        stripe = index % 4
        turn = index // 4
        if beat.engine != stripe or beat.sof != int(index == 0) or beat.frame != turn % 2:
            raise ValueError(f"beat {index} breaks the rotation")
        group = (turn // 2) % 10
        column = (turn // 20) % (blocks + 8) + FIRST_COLUMN
        by = turn // (20 * (blocks + 8))
        for line in range(4):
            row = 8 * by + ROW_OFFSET + 4 * group + line
            for i in range(8):
                x = 8 * (blocks * stripe + column) + i
                value = (beat.data >> (64 * line + 8 * i)) & 0xFF
                if 0 <= row < height and 0 <= x < width:
                    frames[beat.frame][row][x] = value
                else:
                    padding.append((beat.frame, row, x, value))
    for frame, row, x, value in padding:
        if frames[frame][model.clamp_index(row, height)][model.clamp_index(x, width)] != value:
            raise ValueError(f"padded pixel ({x}, {row}) of frame {frame} is not the clamped one")
    if any(value is None for frame in frames for line in frame for value in line):
        raise ValueError("beats leave picture pixels unset")
    return frames


# FIELDS AND STREAMS

@dataclass
class Field:
    blocks: int
    rows: int
    previous: list
    next: list
    coarse: list            # input words, marker excluded
    temporal: list          # input words after the packet, marker excluded
    packet: list = field(default_factory=list)
    coarse_marker: int = marker_word()
    temporal_marker: int = marker_word()


@dataclass
class Streams:
    pix: list
    cvec: list
    tvec: list
    rvec: list
    results: list           # per field, None where bypassed


def split_at_marks(items, is_mark, keep_mark):
    fields = []
    for item in items:
        if is_mark(item):
            fields.append([item] if keep_mark else [])
        elif not fields:
            raise ValueError("stream does not open with a mark")
        else:
            fields[-1].append(item)
    return fields


def encode(fields):
    pix, cvec, tvec = [], [], []
    for item in fields:
        pix.extend(pixel_beats(item.previous, item.next, item.blocks, item.rows))
        cvec.append(item.coarse_marker)
        cvec.extend(item.coarse)
        tvec.append(item.temporal_marker)
        tvec.extend(item.packet)
        tvec.extend(item.temporal)
    return pix, cvec, tvec


def refine_streams(pix, cvec, tvec, registers=None):
    """Expected refined-vector words of three input streams, as the top decodes them."""
    registers = registers or Registers()
    pixel_fields = split_at_marks(pix, lambda beat: beat.sof, True)
    coarse_fields = split_at_marks(cvec, lambda word: word_type(word) == MARKER, False)
    temporal_fields = split_at_marks(tvec, lambda word: word_type(word) == MARKER, False)
    if not len(pixel_fields) == len(coarse_fields) == len(temporal_fields):
        raise ValueError("streams carry different numbers of fields")

    rvec, results = [], []
    for beats, coarse_words, temporal_words in zip(pixel_fields, coarse_fields, temporal_fields):
        start = 0
        while start < len(temporal_words) and word_type(temporal_words[start]) == CONFIG:
            registers.write(temporal_words[start])
            start += 1
        if start == len(temporal_words):
            raise ValueError("temporal field has no vector")
        if registers.bypass:
            results.append(None)
            continue

        blocks, rows = registers.stripe_blocks, registers.block_rows
        previous, next_frame = frames_from_beats(beats, blocks, rows)
        coarse = [model.word_vector(word) for word in coarse_words]
        temporal = [model.word_vector(word) for word in temporal_words[start:]
                    if word_type(word) == VECTOR]
        if any(word_type(word) == CONFIG for word in temporal_words[start:]):
            raise ValueError("configuration write after the first vector")
        refined = model.refine_field(blocks, rows, previous, next_frame, coarse, temporal,
                                     registers.snapshot())
        results.append(refined)
        rvec.extend(model.vector_word(x, y, kind) for x, y, kind in refined)
    return rvec, results


def build(fields, registers=None):
    pix, cvec, tvec = encode(fields)
    rvec, results = refine_streams(pix, cvec, tvec, registers)
    return Streams(pix, cvec, tvec, rvec, results)
