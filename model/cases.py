import argparse
import math
import os
import random
from dataclasses import dataclass, field

import cepheus_model as model
import streams
from streams import BROADCAST, TOP, config_word, input_vector_word, marker_word

FLAG_WORKLOAD = 1
# Longest block the specification allows at three lanes, the size set from the first synthesis.
BLOCK_GAP_LIMIT = 260


# TEXTURES

def box_blur(values, radius):
    """Circular box filter along each row, so the texture stays seamless."""
    size = 2 * radius + 1
    result = []
    for row in values:
        width = len(row)
        total = sum(row[i % width] for i in range(-radius, radius + 1))
        line = []
        for x in range(width):
            line.append(total / size)
            total += row[(x + radius + 1) % width] - row[(x - radius) % width]
        result.append(line)
    return result


def transpose(values):
    return [list(column) for column in zip(*values)]


class Texture:
    """Band-limited noise on a periodic grid, sampled at quarter-pel positions."""

    def __init__(self, rng, width, height, radius=2, passes=2, contrast=3.0):
        values = [[rng.random() for _ in range(width)] for _ in range(height)]
        for _ in range(passes):
            values = transpose(box_blur(transpose(box_blur(values, radius)), radius))
        flat = [value for row in values for value in row]
        mean = sum(flat) / len(flat)
        deviation = math.sqrt(sum((value - mean) ** 2 for value in flat) / len(flat))
        scale = 127.5 / (contrast * deviation)
        self.width, self.height = width, height
        self.grid = [[max(0, min(255, int(128 + (value - mean) * scale))) for value in row]
                     for row in values]

    def at(self, qx, qy):
        x, fx = qx >> 2, qx & 3
        y, fy = qy >> 2, qy & 3
        top = self.grid[y % self.height]
        bottom = self.grid[(y + 1) % self.height]

        def horizontal(line):
            return (4 - fx) * line[x % self.width] + fx * line[(x + 1) % self.width]

        return ((4 - fy) * horizontal(top) + fy * horizontal(bottom) + 8) >> 4


class Flat:
    def __init__(self, value):
        self.value = value

    def at(self, qx, qy):
        return self.value


class Ramp:
    """x + y in pixels. Bilinear samples of it depend on qx + qy alone, so every
    position on one anti-diagonal of a neighborhood has the same SAD."""

    def at(self, qx, qy):
        return (qx + qy) >> 2


class Stripes:
    """Rows of random levels, the same along x, so positions that differ in x alone tie."""

    def __init__(self, rng, height):
        self.levels = [rng.randrange(256) for _ in range(height)]

    def at(self, qx, qy):
        y, fy = qy >> 2, qy & 3
        top = self.levels[y % len(self.levels)]
        bottom = self.levels[(y + 1) % len(self.levels)]
        return ((4 - fy) * top + fy * bottom + 2) >> 2


# SCENES

@dataclass
class MovingObject:
    texture: Texture
    box: tuple              # left, top, width, height in pixels at frame 0
    motion: tuple           # half-motion per field, quarter pels

    def shift(self, time):
        return time * self.motion[0] / 4, time * self.motion[1] / 4

    def covers(self, x, y, time):
        dx, dy = self.shift(time)
        left, top, width, height = self.box
        return left <= x - dx < left + width and top <= y - dy < top + height


@dataclass
class Scene:
    width: int
    height: int
    background: Texture
    motion: tuple = (0, 0)                  # global half-motion, quarter pels
    zoom: tuple = (0.0, 0.0)                # extra quarter pels per pixel from the center
    objects: list = field(default_factory=list)

    def background_motion(self, x, y):
        return (self.motion[0] + self.zoom[0] * (x - self.width / 2),
                self.motion[1] + self.zoom[1] * (y - self.height / 2))

    def frame(self, number):
        """Frame n sits at time 2n, and field n lies between frames n and n + 1."""
        time = 2 * number
        pixels = []
        for y in range(self.height):
            row = []
            for x in range(self.width):
                for item in self.objects:
                    if item.covers(x, y, time):
                        vx, vy = item.motion
                        row.append(item.texture.at(round(4 * x - time * vx),
                                                   round(4 * y - time * vy)))
                        break
                else:
                    vx, vy = self.background_motion(x, y)
                    row.append(self.background.at(round(4 * x - time * vx),
                                                  round(4 * y - time * vy)))
            pixels.append(row)
        return pixels

    def true_vector(self, number, x, y):
        time = 2 * number + 1
        for item in self.objects:
            if item.covers(x, y, time):
                return item.motion
        vx, vy = self.background_motion(x, y)
        return round(vx), round(vy)


def aligned_object(left, top, width, height, motion):
    """Object whose box lies at (left, top) in field 0, halfway between frames 0 and 1."""
    return (left - motion[0] / 4, top - motion[1] / 4, width, height), motion


def make_scene(rng, blocks, rows, motion, objects, zoom=(0.0, 0.0), radius=2, passes=2):
    width, height = 32 * blocks, 8 * rows
    background = Texture(rng, 512, 128, radius, passes)
    moving = [MovingObject(Texture(rng, 128, 64, radius, passes), box, vector)
              for box, vector in objects]
    return Scene(width, height, background, motion, zoom, moving)


# VECTOR FIELDS

def perturb(rng, vector, spread, step):
    return tuple(component + step * rng.randint(-spread, spread) for component in vector)


def plausible_temporal(rng, scene, number, blocks, rows, spread=3, wrong=0.15,
                       limits=(150, 70), step=1, snap=None):
    vectors = []
    for by in range(rows):
        for bx in range(4 * blocks):
            if rng.random() < wrong:
                vector = tuple(step * rng.randint(-limit // step, limit // step)
                               for limit in limits)
            else:
                vector = perturb(rng, scene.true_vector(number, 8 * bx + 4, 8 * by + 4),
                                 spread, step)
            vectors.append(snap(vector) if snap else vector)
    return vectors


def plausible_coarse(rng, scene, number, blocks, rows, spread=2, wrong=0.15,
                     limits=(75, 35), step=1, snap=None):
    vectors = []
    for cy in range((rows + 1) // 2):
        for cx in range(2 * blocks):
            if rng.random() < wrong:
                vector = tuple(step * rng.randint(-limit // step, limit // step)
                               for limit in limits)
            else:
                vx, vy = scene.true_vector(number, 16 * cx + 8, 16 * cy + 8)
                vector = perturb(rng, (round(vx / 2), round(vy / 2)), spread, step)
            vectors.append(snap(vector) if snap else vector)
    return vectors


def vector_words(vectors, rng=None, garbage=0.0):
    """Input words, with random ignored bits 29:24 in a share of them."""
    words = []
    for x, y in vectors:
        ignored = rng.randrange(1, 64) if rng and rng.random() < garbage else 0
        words.append(input_vector_word(x, y, ignored))
    return words


# PACKETS

def geometry_writes(blocks, rows):
    return [config_word(TOP, 0, blocks), config_word(TOP, 1, rows)]


def penalty_writes(target, penalties):
    return [config_word(target, address, value) for address, value in enumerate(penalties)]


def horizontal_update_seeds(blocks, rows):
    """Engine seeds whose update offsets keep y for every block but the row starts.

    A vertical offset gives the random candidate a fractional y, which reads 9 lines
    instead of 10. Row starts are left out of the block-time figure, so offsets there
    are allowed, and the fewest of them wins.
    """
    best = None
    for load in range(1, 0x10000):
        state, inner, total = load, 0, 0
        for block in range(blocks * rows):
            state = model.lfsr_step(state)
            if state & 2:
                total += 1
                inner += bool(block % blocks)
        if best is None or (inner, total) < best[0]:
            best = ((inner, total), load)
    return [config_word(stripe, 8, best[1] ^ (stripe << 14)) for stripe in range(4)]


# CASE ASSEMBLY

@dataclass
class Case:
    name: str
    fields: list
    streams: object
    gap_limit: int = 0
    flags: int = 0
    field_sizes: bool = False
    note: str = ""


def field_from_scene(scene, number, blocks, rows, coarse, temporal, packet, **markers):
    return streams.Field(blocks, rows, scene.frame(number), scene.frame(number + 1),
                         coarse, temporal, packet, **markers)


def refined_words(fields):
    """Expected output of the fields built so far, to feed back as the next field's input."""
    return streams.build(fields).rvec


def workload_case():
    rng = random.Random(1001)
    blocks, rows = 8, 4
    scene = make_scene(rng, blocks, rows, motion=(23, 7), objects=[
        ((30, 4, 44, 18), (-38, 13)),
        ((150, 12, 52, 16), (41, -6)),
        ((96, 0, 28, 30), (-17, -21)),
        ((210, 18, 30, 12), (35, 18)),
    ])
    penalties = [24, 4, 10, 6, 8, 12, 8, 14]
    first = field_from_scene(
        scene, 0, blocks, rows,
        vector_words(plausible_coarse(rng, scene, 0, blocks, rows)),
        vector_words(plausible_temporal(rng, scene, 0, blocks, rows)),
        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties))
    second = field_from_scene(
        scene, 1, blocks, rows,
        vector_words(plausible_coarse(rng, scene, 1, blocks, rows)),
        refined_words([first]), [])
    fields = [first, second]
    return Case("workload", fields, streams.build(fields), BLOCK_GAP_LIMIT, FLAG_WORKLOAD)


def idle_case():
    rng = random.Random(1002)
    blocks, rows = 4, 2
    scene = make_scene(rng, blocks, rows, motion=(-14, 5), objects=[
        ((20, 2, 30, 10), (30, -9)),
        ((84, 6, 24, 10), (-27, 11)),
    ])

    def inputs(number):
        return (vector_words(plausible_coarse(rng, scene, number, blocks, rows)),
                vector_words(plausible_temporal(rng, scene, number, blocks, rows)))

    first_packet = (geometry_writes(blocks, rows)
                    + penalty_writes(BROADCAST, [16, 2, 6, 4, 6, 8, 6, 10])
                    + [config_word(BROADCAST, 8, 0x5A5A)])
    bypass_packet = [config_word(TOP, 2, 1), config_word(BROADCAST, 1, 20),
                     config_word(1, 8, 0x1357)]
    resume_packet = [config_word(BROADCAST, 6, 0), config_word(TOP, 2, 0),
                     config_word(BROADCAST, 2, 0)]
    fields = [field_from_scene(scene, number, blocks, rows, *inputs(number), packet)
              for number, packet in enumerate((first_packet, bypass_packet, resume_packet))]
    return Case("idle", fields, streams.build(fields))


def integer_case():
    rng = random.Random(2)
    blocks, rows = 8, 3
    scene = make_scene(rng, blocks, rows, motion=(8, 0), radius=1, passes=1, objects=[
        aligned_object(40, 8, 48, 8, (-32, 12)),
        aligned_object(144, 8, 40, 8, (40, 0)),
    ])
    penalties = [8, 0, model.PENALTY_MASK, 0, 2, 2, 4, 4]
    fields = [field_from_scene(
        scene, 0, blocks, rows,
        vector_words(plausible_coarse(rng, scene, 0, blocks, rows, spread=1, wrong=0.05,
                                      limits=(60, 28), step=2)),
        vector_words(plausible_temporal(rng, scene, 0, blocks, rows, spread=1, wrong=0.05,
                                        limits=(120, 56), step=4)),
        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties)
        + horizontal_update_seeds(blocks, rows))]
    return Case("integer", fields, streams.build(fields), BLOCK_GAP_LIMIT)


def straddle_case():
    rng = random.Random(1004)
    blocks, rows = 8, 3
    scene = make_scene(rng, blocks, rows, motion=(33, 4), radius=1, passes=1, objects=[
        ((8, 0, 36, 12), (-63, -4)),
        ((70, 10, 30, 14), (95, 0)),
        ((130, 2, 32, 12), (-31, 8)),
        ((176, 10, 30, 14), (-1, -4)),
        ((220, 0, 30, 12), (65, 4)),
    ])

    def snap(vector):
        return 32 * round(vector[0] / 32), 4 * round(vector[1] / 4)

    def snap_half(vector):
        return 16 * round(vector[0] / 16), 2 * round(vector[1] / 2)

    penalties = [6, 4, 8, 2, 0, 2, 0, 2]
    fields = [field_from_scene(
        scene, 0, blocks, rows,
        vector_words(plausible_coarse(rng, scene, 0, blocks, rows, spread=0, wrong=0.1,
                                      snap=snap_half)),
        vector_words(plausible_temporal(rng, scene, 0, blocks, rows, spread=0, wrong=0.1,
                                        snap=snap)),
        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties))]
    return Case("straddle", fields, streams.build(fields))


def edges_case():
    rng = random.Random(1005)
    blocks, rows = 8, 4
    columns = 4 * blocks
    scene = make_scene(rng, blocks, rows, motion=(-58, 27), objects=[
        ((0, 0, 40, 12), (122, 57)),
        ((216, 20, 40, 12), (-123, -58)),
        ((0, 18, 24, 14), (-110, 20)),
        ((232, 0, 24, 14), (104, -40)),
        ((60, 10, 40, 12), (-96, 44)),
    ])

    temporal = plausible_temporal(rng, scene, 0, blocks, rows, wrong=0.2, limits=(200, 90))
    extremes = {(0, 0): (2047, -2048), (columns - 1, 0): (-2048, 2047),
                (0, rows - 1): (124, -60), (columns - 1, rows - 1): (-124, 60),
                (1, 1): (123, 59), (columns - 2, rows - 2): (-123, -59)}
    for stripe in range(4):
        extremes[(blocks * stripe, 1)] = (-2048, -2048)
        extremes[(blocks * stripe + blocks - 1, 2)] = (2047, 2047)
    for (bx, by), vector in extremes.items():
        temporal[by * columns + bx] = vector

    coarse = plausible_coarse(rng, scene, 0, blocks, rows, wrong=0.2)
    saturating = {(0, 0): (1100, -1100), (2 * blocks - 1, 0): (-1100, 1100),
                  (0, 1): (2047, -2048), (2 * blocks - 1, 1): (-2048, 2047),
                  (blocks, 0): (1024, -1024), (blocks - 1, 1): (1023, -1025),
                  (3, 1): (-1100, 29), (12, 0): (61, 1100)}
    for (cx, cy), vector in saturating.items():
        coarse[cy * 2 * blocks + cx] = vector
    coarse_words = vector_words(coarse, rng, garbage=0.3)
    for index in (1, 2 * blocks + 5):
        coarse_words[index] |= streams.RESERVED << 30

    penalties = [12, 6, 10, 4, 2, 2, 2, 2]
    fields = [field_from_scene(
        scene, 0, blocks, rows, coarse_words, vector_words(temporal, rng, garbage=0.3),
        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties),
        coarse_marker=marker_word(0x2ABCDEF), temporal_marker=marker_word(0x1234567))]
    fields.append(full_width_field(rng))
    return Case("edges", fields, streams.build(fields), field_sizes=True)


def full_width_field(rng):
    """Full width for three block rows, so that every block and coarse column is reached.

    Penalties lie on both sides of 512, so bit 9 decides some blocks. Engine 3 gives the
    coarse candidates penalties at least 512 below the others, so its stripe mostly reports
    the right half of the coarse field.
    """
    blocks, rows = 60, 3
    scene = make_scene(rng, blocks, rows, motion=(-21, 6), objects=[
        ((90, 2, 60, 14), (44, -11)),
        ((610, 6, 80, 12), (-52, 9)),
        ((1180, 0, 72, 16), (30, 17)),
        ((1560, 4, 96, 14), (-37, -8)),
        ((1830, 8, 64, 12), (58, 3)),
    ])
    coarse = plausible_coarse(rng, scene, 0, blocks, rows, spread=0, wrong=0.1)
    # The last 20 columns of coarse row 1 hold distinct vectors, so that an entry overwritten
    # by a later word of its row gives a wrong candidate.
    width = 2 * blocks
    nudges = sorted(((dx, dy) for dx in range(-2, 3) for dy in range(-2, 3)),
                    key=lambda step: (abs(step[0]) + abs(step[1]), step))
    seen = set()
    for index in range(2 * width - 20, 2 * width):
        x, y = coarse[index]
        x, y = next((x + dx, y + dy) for dx, dy in nudges if (x + dx, y + dy) not in seen)
        seen.add((x, y))
        coarse[index] = (x, y)
    packet = (geometry_writes(blocks, rows)
              + penalty_writes(BROADCAST, [530, 6, 520, 4, 516, 600, 10, 12])
              + penalty_writes(3, [700, 560, 580, 540, 520, 610, 0, 4]))
    return field_from_scene(scene, 0, blocks, rows, vector_words(coarse),
                            vector_words(plausible_temporal(rng, scene, 0, blocks, rows)),
                            packet)


def config_case():
    rng = random.Random(1006)
    blocks, rows = 8, 3
    scene = make_scene(rng, blocks, rows, motion=(4, -3), zoom=(0.25, 0.0), objects=[
        ((40, 4, 40, 14), (-26, 10)),
        ((170, 6, 36, 14), (30, -12)),
    ])

    first_packet = (
        [config_word(TOP, 0, 0xFFC0 | blocks, ignored=0x55), config_word(TOP, 1, 0xFF00 | rows),
         config_word(TOP, 2, 0xFFFE)]
        + penalty_writes(BROADCAST, [20, 0, 1, 6, 10, 10, 12, 12])
        + [config_word(BROADCAST, 8, 0x1234), config_word(2, 8, 0x8003),
           config_word(1, 1, 0xFC00 | 3),
           config_word(5, 0, 0x3FF), config_word(6, 8, 0), config_word(5, 2, 1),
           config_word(6, 2, 0xFFFF),
           config_word(0, 9, 1), config_word(BROADCAST, 9, 2), config_word(BROADCAST, 15, 3),
           config_word(3, 12, 0x3FF), config_word(TOP, 3, 0xFFFF), config_word(TOP, 15, 1),
           config_word(TOP, 8, 0x0F0F)])
    first = field_from_scene(
        scene, 0, blocks, rows,
        vector_words(plausible_coarse(rng, scene, 0, blocks, rows), rng, garbage=0.3),
        vector_words(plausible_temporal(rng, scene, 0, blocks, rows), rng, garbage=0.3),
        first_packet, coarse_marker=marker_word(0x3FFFFFFF), temporal_marker=marker_word(0x0C0FFEE))

    second_packet = (
        [config_word(0, 8, 0x0000), config_word(1, 8, 0x4000), config_word(2, 8, 0x8000),
         config_word(3, 8, 0xFFFF)]
        + penalty_writes(BROADCAST, [4, 8, 0, 2, 30, 30, 3, 5])
        + [config_word(3, 2, 40), config_word(0, 0, 0x3FF), config_word(6, 0, 0),
           config_word(5, 8, 0x0001)])
    temporal = refined_words([first])
    for index in (1, 40, 3 * 4 * blocks - 1):
        temporal.insert(index, input_vector_word(rng.randrange(4096), rng.randrange(4096),
                                                 rng.randrange(64), streams.RESERVED))
    second = field_from_scene(
        scene, 1, blocks, rows,
        vector_words(plausible_coarse(rng, scene, 1, blocks, rows), rng, garbage=0.3),
        temporal, second_packet, temporal_marker=marker_word(0x2000001))
    fields = [first, second]
    return Case("config", fields, streams.build(fields))


def small_case():
    rng = random.Random(1007)
    sizes = ((1, 1), (2, 2), (2, 2), (8, 3))
    fields = []
    for number, (blocks, rows) in enumerate(sizes):
        width, height = 32 * blocks, 8 * rows
        objects = [((width // 4, 0, width // 3 + 4, height // 2 + 2), (27, -14))]
        scene = make_scene(rng, blocks, rows, motion=(-19, 9), objects=objects)
        coarse = plausible_coarse(rng, scene, 0, blocks, rows)
        temporal = plausible_temporal(rng, scene, 0, blocks, rows)
        packet = geometry_writes(blocks, rows)
        if number == 0:
            packet += penalty_writes(BROADCAST, [12, 2, 6, 4, 4, 6, 6, 8])
        elif number == 2:
            # Flat picture, so every cost is its penalty alone. Engines 0 and 2 pick the
            # previous vector, clamped to (-123, -59), and engines 1 and 3 start their
            # second row from it through the random candidate (offset (0, 5) with this seed).
            scene = Scene(width, height, Flat(97))
            temporal[1] = temporal[5] = (-2048, -2048)
            packet += (penalty_writes(BROADCAST, [9, 7, 8, 6, 0, 0, 5, 4])
                       + penalty_writes(1, [9, 7, 0, 6, 3, 3, 5, 4])
                       + penalty_writes(3, [9, 7, 0, 6, 3, 3, 5, 4])
                       + [config_word(BROADCAST, 8, 0x9E37)])
        elif number == 3:
            scene.objects.insert(0, MovingObject(Ramp(), (160, 0, 64, height), (0, 0)))
            packet += penalty_writes(BROADCAST, [12, 2, 6, 4, 4, 6, 6, 8])
        fields.append(field_from_scene(scene, 0, blocks, rows, vector_words(coarse),
                                       vector_words(temporal), packet))
    return Case("small", fields, streams.build(fields), field_sizes=True)


def coarse_case():
    """The coarse row store, which holds two coarse rows in two slots.

    Field 0 has seven block rows and so four coarse rows, and rows 2 and 3 take the slots of
    rows 0 and 1. The vertical zoom gives every coarse row its own motion, and each entry
    differs from the one two rows above it. A block that reads a slot before its row arrives,
    or after the next row has replaced it, picks another vector.

    Field 1 is full width. A band over block row 2 moves unlike the rest, so coarse row 1 differs
    from row 0 in every column, and the coarse candidates carry the lowest penalty. An entry of
    either slot that holds the other row then changes a block's result.
    """
    rng = random.Random(1008)
    blocks, rows = 3, 7
    scene = make_scene(rng, blocks, rows, motion=(14, -6), zoom=(0.0, 0.45), objects=[
        ((10, 4, 26, 14), (-30, 11)),
        ((58, 30, 24, 16), (34, -13)),
    ])
    coarse = plausible_coarse(rng, scene, 0, blocks, rows, spread=0, wrong=0.05)
    width = 2 * blocks
    for index in range(2 * width, len(coarse)):
        x, y = coarse[index]
        while (x, y) == coarse[index - 2 * width]:
            y += 1
        coarse[index] = (x, y)
    packet = (geometry_writes(blocks, rows)
              + penalty_writes(BROADCAST, [40, 24, 30, 20, 20, 20, 0, 2]))
    tall = field_from_scene(scene, 0, blocks, rows, vector_words(coarse),
                            vector_words(plausible_temporal(rng, scene, 0, blocks, rows)),
                            packet)

    blocks, rows = 60, 3
    background, band = (-22, 10), (46, 0)
    scene = make_scene(rng, blocks, rows, motion=background, objects=[
        aligned_object(-64, 16, 32 * blocks + 128, 8, band)])
    coarse = ([(background[0] // 2, background[1] // 2)] * (2 * blocks)
              + [(band[0] // 2, band[1] // 2)] * (2 * blocks))
    packet = (geometry_writes(blocks, rows)
              + penalty_writes(BROADCAST, [60, 30, 40, 30, 50, 50, 0, 10]))
    wide = field_from_scene(scene, 0, blocks, rows, vector_words(coarse),
                            vector_words(plausible_temporal(rng, scene, 0, blocks, rows,
                                                            wrong=0.3)),
                            packet)
    fields = [tall, wide]
    return Case("coarse", fields, streams.build(fields), field_sizes=True)


def wrap_case():
    """Straddling lines of stripe 0 whose middle word lies in a slot past the window's wrap.

    The window of a block in slot s keeps column bx + k in slot (s + k) mod 10, and the slot
    counts blocks from 0 in each row. At ten blocks a stripe, blocks 7, 8 and 9 of row 1 take
    the previous vectors (95, -1), (63, -1) and (31, -1), which are (32k - 1, -1). That
    position reads lines whose leftmost pixel lies at offset 7 of column bx + k - 1, so their
    middle and edge words lie in slot s + k, past the wrap, for k = 3, 2 and 1. Flat boxes cover
    every pixel that the center and (32k, -2) read in both frames, and the previous vector has
    the lowest penalty. So the center wins at its penalty alone, and any other pixel in place
    of the left one of a line moves the choice to (32k, -2).

    Release 1.1's case gave the previous vectors (32k, 0), and (32k - 1, -1) won as the first
    position in row order. The center comes first from release 1.2 on, so the straddling
    position is now the center itself.
    """
    rng = random.Random(1009)
    blocks, rows = 10, 2
    scene = make_scene(rng, blocks, rows, motion=(-26, 7), radius=1, passes=1, objects=[
        ((190, 2, 40, 10), (41, -9)),
        ((250, 4, 30, 12), (-60, 5)),
    ])
    temporal = plausible_temporal(rng, scene, 0, blocks, rows)
    for bx, k in WRAP_BLOCKS:
        motion = 32 * k - 1
        # next frame pixels 8 bx + 8k - 1 to 8 bx + 8k + 7, rows 7 to 16
        left = 8 * bx + 8 * k - 1 - 2 * motion / 4
        scene.objects.insert(0, MovingObject(Flat(140), (left, 7, 9, 10), (motion, 0)))
        temporal[4 * blocks + bx] = (32 * k - 1, -1)
    penalties = [12, 6, 8, 6, 0, 4, 4, 6]
    fields = [field_from_scene(
        scene, 0, blocks, rows, vector_words(plausible_coarse(rng, scene, 0, blocks, rows)),
        vector_words(temporal), geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties))]
    return Case("wrap", fields, streams.build(fields))


# Blocks of row 1 in the wrap case, with the column step k of their straddling middle word.
WRAP_BLOCKS = ((7, 3), (8, 2), (9, 1))


def tie_rule_changes(case, coarse, temporal, penalties):
    """Blocks of a one-field case whose result differs under the tie rule of releases up to 1.1."""
    item = case.fields[0]
    engines = [model.EngineConfig(list(penalties)) for _ in range(4)]
    row_order = model.refine_field(item.blocks, item.rows, item.previous, item.next, coarse,
                                   temporal, engines, order=model.NEIGHBORHOOD)
    return sum(old != new for old, new in zip(row_order, case.streams.results[0]))


def with_tie_note(case, coarse, temporal, penalties):
    changed = tie_rule_changes(case, coarse, temporal, penalties)
    case.note = f"{changed} of {len(case.streams.rvec)} blocks differ from the rule of release 1.1"
    return case


def flat_case():
    """Every pixel 100, with zero coarse and temporal vectors, so all nine positions of a
    candidate tie.

    The left candidate is the cheapest. Up to release 1.1 the corner position took every tie,
    so each block took its left value minus (1, 1) and the field crept towards the clamp. From
    release 1.2 every block is (0, 0).
    """
    blocks, rows = 4, 3
    scene = Scene(32 * blocks, 8 * rows, Flat(100))
    coarse = [(0, 0)] * (2 * blocks * ((rows + 1) // 2))
    temporal = [(0, 0)] * (4 * blocks * rows)
    penalties = [4, 0, 8, 2, 2, 2, 4, 4]
    fields = [field_from_scene(
        scene, 0, blocks, rows, vector_words(coarse), vector_words(temporal),
        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties))]
    case = Case("flat", fields, streams.build(fields))
    return with_tie_note(case, coarse, temporal, penalties)


def ties_case():
    """Textured content in which positions of one candidate tie in most blocks.

    The background is rows of random levels, the same along x, which move down. Once a
    candidate has the right y, its three positions of that row tie, and the center now takes
    the tie where the row order took dx = -1. Two flat patches tie all nine positions, and a
    textured object in two dimensions gives blocks without ties.
    """
    rng = random.Random(1010)
    blocks, rows = 8, 3
    scene = Scene(32 * blocks, 8 * rows, Stripes(rng, 128), motion=(14, 6), objects=[
        MovingObject(Flat(60), (24, 0, 48, 24), (-10, 4)),
        MovingObject(Flat(200), (136, 4, 40, 16), (20, -2)),
        MovingObject(Texture(rng, 128, 64), (196, 2, 40, 18), (-26, 9)),
    ])
    coarse = plausible_coarse(rng, scene, 0, blocks, rows)
    temporal = plausible_temporal(rng, scene, 0, blocks, rows)
    penalties = [10, 2, 6, 4, 4, 6, 6, 8]
    fields = [field_from_scene(
        scene, 0, blocks, rows, vector_words(coarse), vector_words(temporal),
        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties))]
    case = Case("ties", fields, streams.build(fields))
    return with_tie_note(case, coarse, temporal, penalties)


CASES = (workload_case, idle_case, integer_case, straddle_case, edges_case, config_case,
         small_case, coarse_case, wrap_case, flat_case, ties_case)


# OUTPUT

def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write(f"{len(lines):x}\n")
        handle.writelines(f"{line}\n" for line in lines)


def geometry(case):
    last = case.fields[-1]
    refined = sum(result is not None for result in case.streams.results)
    entries = [last.blocks, last.rows, len(case.fields), refined, case.gap_limit, case.flags]
    if case.field_sizes:
        for item in case.fields:
            entries += [item.blocks, item.rows]
    return entries


def winners(case):
    counts = [0] * 8
    for result in case.streams.results:
        for _, _, kind in result or []:
            counts[kind] += 1
    return counts


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    data = case.streams
    files = {"geom": [f"{entry:x}" for entry in geometry(case)],
             "pix": [beat.hex() for beat in data.pix],
             "cvec": [f"{word:08x}" for word in data.cvec],
             "tvec": [f"{word:08x}" for word in data.tvec],
             "rvec": [f"{word:08x}" for word in data.rvec]}
    for stem, lines in files.items():
        if len(lines) > 65536:
            raise ValueError(f"{case.name}/{stem}.hex has {len(lines)} entries")
        write_hex(os.path.join(folder, f"{stem}.hex"), lines)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()
    for builder in CASES:
        if arguments.only and builder.__name__.removesuffix("_case") not in arguments.only:
            continue
        case = builder()
        files = write_case(case, arguments.out)
        sizes = " ".join(f"{stem}={len(entries)}" for stem, entries in files.items()
                         if stem != "geom")
        types = ",".join(str(count) for count in winners(case))
        print(f"{case.name}: B={case.fields[-1].blocks} R={case.fields[-1].rows} "
              f"fields={len(case.fields)} {sizes} winners={types}")
        if case.note:
            print(f"{case.name}: {case.note}")


if __name__ == "__main__":
    main()
