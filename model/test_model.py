import functools
import random

import cases
import cepheus_model as model
import streams


def flat(width, height, value):
    return [[value] * width for _ in range(height)]


# INTERPOLATION

def test_sample_fractional_weights():
    frame = [[0, 100], [200, 40]]
    # h(0) = 3*0 + 100, h(1) = 3*200 + 40, s = (2*100 + 2*640 + 8) >> 4
    assert model.sample(frame, 1, 2) == 93
    # h(0) = 0 + 3*100, h(1) = 200 + 3*40, s = (3*300 + 320 + 8) >> 4
    assert model.sample(frame, 3, 1) == 76


def test_sample_rounds_half_up():
    frame = [[1, 2]]
    # (4 * (2*1 + 2*2) + 8) >> 4 = 2, so 1.5 rounds up
    assert model.sample(frame, 2, 0) == 2
    assert model.sample([[255]], 0, 0) == 255


def test_sample_clamps_picture_coordinates():
    frame = [[10, 20], [30, 40]]
    # X = -2 and -1 both read column 0, Y = 2 and 3 both read row 1
    assert model.sample(frame, -5, 9) == 30
    # X + 1 = 2 reads column 1
    assert model.sample(frame, 6, 0) == 20
    # Y = -1 reads row 0: (3*60 + 60 + 8) >> 4
    assert model.sample(frame, 2, -3) == 15


def test_patch_matches_direct_formula():
    rng = random.Random(5)
    width, height = 64, 24
    frame = [[rng.randrange(256) for _ in range(width)] for _ in range(height)]
    picture = model.Picture(frame)
    for _ in range(200):
        x0 = 8 * rng.randrange(width // 8)
        y0 = 8 * rng.randrange(height // 8)
        qx = 4 * x0 + rng.randint(-124, 124)
        qy = 4 * y0 + rng.randint(-60, 60)
        expected = [model.sample(frame, qx + 4 * i, qy + 4 * j)
                    for j in range(8) for i in range(8)]
        assert picture.patch(qx, qy) == expected


def test_block_sad_of_shifted_texture():
    rng = random.Random(6)
    width, height = 64, 32
    texture = [[rng.randrange(256) for _ in range(width + 8)] for _ in range(height)]
    # next is previous moved 2 pixels right, so v = (4, 0) matches exactly
    previous = [row[4:4 + width] for row in texture]
    next_frame = [row[2:2 + width] for row in texture]
    back, ahead = model.Picture(previous), model.Picture(next_frame)
    assert model.block_sad(back, ahead, 24, 8, (4, 0)) == 0
    assert model.block_sad(back, ahead, 24, 8, (0, 0)) > 0
    level = model.block_sad(model.Picture(flat(64, 32, 10)), model.Picture(flat(64, 32, 13)),
                            8, 8, (37, -11))
    assert level == 64 * 3


# CLAMP AND SATURATION

def test_clamp_center():
    assert model.clamp_center((200, -100)) == (123, -59)
    assert model.clamp_center((-124, 60)) == (-123, 59)
    assert model.clamp_center((123, -59)) == (123, -59)
    assert model.clamp_center((-7, 3)) == (-7, 3)


def test_coarse_doubling_saturates():
    assert model.double_coarse((1100, -1100)) == (2047, -2048)
    assert model.double_coarse((1023, -1024)) == (2046, -2048)
    assert model.double_coarse((1024, -1025)) == (2047, -2048)
    assert model.double_coarse((-1, 5)) == (-2, 10)


# RANDOM UPDATE

def test_lfsr_sequence_from_reset_seed():
    state = model.lfsr_load(model.DEFAULT_SEED, 0)
    sequence = []
    for _ in range(6):
        state = model.lfsr_step(state)
        sequence.append(state)
    assert sequence == [0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313]
    assert [model.update_offset(value) for value in sequence] == [
        (2, 0), (2, 0), (6, 0), (0, 5), (0, -5), (0, -2)]


def test_lfsr_load():
    assert model.lfsr_load(0xACE1, 1) == 0xECE1
    assert model.lfsr_load(0xACE1, 3) == 0x6CE1
    assert model.lfsr_load(0x0000, 0) == 1
    assert model.lfsr_load(0x4000, 1) == 1
    assert model.lfsr_load(0xC000, 3) == 1


def test_random_candidate_steps_before_use():
    chosen = [[(10, -3)] * 4]
    temporal = [[(0, 0)] * 4]
    coarse = [[(0, 0)] * 2]
    candidates = dict(model.block_candidates(1, 0, 4, chosen, temporal, coarse, 0xE270))
    assert candidates[model.LEFT] == (10, -3)
    assert candidates[model.RANDOM] == (12, -3)

    # the first block's offset comes from 16'hE270, one step after the seed
    picture = flat(32, 8, 50)
    engines = [model.EngineConfig([3, 3, 0, 3, 3, 3, 3, 3]) for _ in range(4)]
    result = model.refine_field(1, 1, picture, picture, [(0, 0)] * 2, [(0, 0)] * 4, engines)
    assert result[0] == (2, 0, model.RANDOM)


# CANDIDATE EDGE RULES

def numbered(columns, rows):
    return [[(bx, 10 * by) for bx in range(columns)] for by in range(rows)]


def test_left_value():
    chosen = numbered(8, 2)
    assert model.left_value(1, 0, 2, chosen) == (0, 0)
    assert model.left_value(3, 1, 2, chosen) == (2, 10)
    # stripe start takes the above-left block, or zero at the left edge and in row 0
    assert model.left_value(2, 1, 2, chosen) == (1, 0)
    assert model.left_value(2, 0, 2, chosen) == (0, 0)
    assert model.left_value(0, 1, 2, chosen) == (0, 0)


def test_above_value():
    chosen = numbered(8, 2)
    assert model.above_value(5, 0, chosen) == (0, 0)
    assert model.above_value(5, 1, chosen) == (5, 0)


def test_below_right_value():
    temporal = numbered(8, 2)
    assert model.below_right_value(6, 0, temporal) == (7, 10)
    assert model.below_right_value(7, 0, temporal) == (0, 0)
    assert model.below_right_value(6, 1, temporal) == (0, 0)


def test_coarse_values():
    coarse = [[(1, 2), (3, 4), (5, 6), (7, 8)], [(-1, -2), (-3, -4), (1100, -1100), (9, 9)]]
    assert model.coarse_covering_value(5, 2, coarse) == (2047, -2048)
    assert model.coarse_covering_value(3, 1, coarse) == (6, 8)
    # odd columns and rows look right and down, even ones left and up
    assert model.coarse_diagonal_value(1, 1, coarse) == (-6, -8)
    assert model.coarse_diagonal_value(2, 2, coarse) == (2, 4)
    assert model.coarse_diagonal_value(6, 1, coarse) == (2047, -2048)
    assert model.coarse_diagonal_value(0, 1, coarse) == (0, 0)
    assert model.coarse_diagonal_value(7, 1, coarse) == (0, 0)
    assert model.coarse_diagonal_value(2, 0, coarse) == (0, 0)
    assert model.coarse_diagonal_value(3, 3, coarse) == (0, 0)


# DECISION ORDER

def test_center_comes_first():
    assert model.CENTER_FIRST[0] == (0, 0)
    assert model.CENTER_FIRST[1:] == tuple(step for step in model.NEIGHBORHOOD if step != (0, 0))


def test_tie_with_the_center_goes_to_the_center():
    def cost(kind, position):
        return 5 if position in ((2, 3), (3, 4), (4, 5)) else 9

    assert model.choose([(model.LEFT, (3, 4))], cost) == ((3, 4), model.LEFT)
    assert model.choose([(model.LEFT, (3, 4))], cost, model.NEIGHBORHOOD) == ((2, 3), model.LEFT)


def test_tie_without_the_center_goes_to_first_position_in_row_order():
    def cost(kind, position):
        return 5 if position in ((1, -1), (-1, 0)) else 9

    assert model.choose([(model.ZERO, (0, 0))], cost) == ((1, -1), model.ZERO)


def test_tie_goes_to_earlier_candidate():
    def cost(kind, position):
        return 3 if position == (4, 0) else 7

    candidates = [(model.ZERO, (0, 0)), (model.LEFT, (5, 0)), (model.ABOVE, (4, 1))]
    assert model.choose(candidates, cost) == ((4, 0), model.LEFT)


def test_choose_clamps_before_neighborhood():
    def cost(kind, position):
        return 0 if position == (124, -58) else 1

    assert model.choose([(model.ZERO, (0, 0)), (model.COARSE, (2047, -2048))], cost) == (
        (124, -58), model.COARSE)


def test_ramp_ties_go_to_the_center():
    # s depends on qx + qy alone on a ramp, so (0, -1), (1, -1), (-1, 0), the center,
    # (1, 0) and (-1, 1) tie at SAD 0
    ramp = [[x + y for x in range(32)] for y in range(24)]
    arguments = (1, 3, ramp, ramp, [(0, 0)] * 4, [(0, 0)] * 12,
                 [model.EngineConfig() for _ in range(4)])
    assert model.refine_field(*arguments)[5] == (0, 0, model.ZERO)
    assert model.refine_field(*arguments, order=model.NEIGHBORHOOD)[5] == (0, -1, model.ZERO)


def test_flat_picture_follows_penalties():
    picture = flat(32, 8, 50)
    engines = [model.EngineConfig() for _ in range(4)]
    result = model.refine_field(1, 1, picture, picture, [(0, 0)] * 2, [(0, 0)] * 4, engines)
    assert result == [(0, 0, model.ZERO)] * 4

    engines[2].penalties = [4, 4, 4, 4, 1, 1, 4, 4]
    temporal = [(0, 0), (0, 0), (300, -7), (0, 0)]
    result = model.refine_field(1, 1, picture, picture, [(0, 0)] * 2, temporal, engines)
    assert result[2] == (123, -7, model.PREVIOUS)


def test_flat_field_stays_at_zero():
    # every position ties, and the left candidate is the cheapest
    blocks, rows = 4, 3
    picture = flat(32 * blocks, 8 * rows, 100)
    arguments = (blocks, rows, picture, picture, [(0, 0)] * (2 * blocks * 2),
                 [(0, 0)] * (4 * blocks * rows),
                 [model.EngineConfig([4, 0, 8, 2, 2, 2, 4, 4]) for _ in range(4)])
    assert model.refine_field(*arguments) == [(0, 0, model.LEFT)] * (4 * blocks * rows)

    # the rule up to release 1.1 took the corner, so each block crept from its left value
    row_order = model.refine_field(*arguments, order=model.NEIGHBORHOOD)
    assert row_order[:4 * blocks] == [(-step, -step, model.LEFT) for step in (1, 2, 3, 4)] * 4
    assert row_order[-1] == (-12, -12, model.LEFT)


def test_textured_tie_goes_to_the_center():
    # rows of random levels, the same along x, and the next frame one line lower, so the
    # three positions with vy = 2 tie at SAD 0 whatever their vx
    rng = random.Random(7)
    levels = [rng.randrange(256) for _ in range(25)]
    previous = [[levels[y + 1]] * 32 for y in range(24)]
    next_frame = [[levels[y]] * 32 for y in range(24)]
    back, ahead = model.Picture(previous), model.Picture(next_frame)
    sads = {(dx, dy): model.block_sad(back, ahead, 8, 8, (5 + dx, 2 + dy))
            for dx, dy in model.NEIGHBORHOOD}
    assert sads[(-1, 0)] == sads[(0, 0)] == sads[(1, 0)] == 0
    assert min(sads[step] for step in sads if step[1] != 0) > 0

    engines = [model.EngineConfig([8, 8, 8, 8, 0, 8, 8, 8]) for _ in range(4)]
    arguments = (1, 3, previous, next_frame, [(0, 0)] * 4, [(5, 2)] * 12, engines)
    assert model.refine_field(*arguments)[5] == (5, 2, model.PREVIOUS)
    assert model.refine_field(*arguments, order=model.NEIGHBORHOOD)[5] == (4, 2, model.PREVIOUS)


# STREAMS

def test_vector_word():
    assert model.vector_word(-1, -2, 5) == 0x05FFEFFF
    assert model.word_vector(0xC0FFE001) == (1, -2)


def test_pixel_beats_rotate_and_pad():
    frame = [[y * 32 + x for x in range(32)] for y in range(8)]
    beats = streams.pixel_beats(frame, flat(32, 8, 7), 1, 1)
    assert len(beats) == 4 * 20 * 9
    assert [(beat.sof, beat.frame, beat.engine) for beat in beats[:5]] == [
        (1, 0, 0), (0, 0, 1), (0, 0, 2), (0, 0, 3), (0, 1, 0)]
    # engine 0, column -4, lines -16 to -13: every pixel is the clamped (0, 0)
    assert beats[0].data == 0
    # engine 1, column -4 of stripe 1 is picture column -3, clamped to pixel 0
    assert beats[1].data == 0
    # engine 3, column 0 is pixels 24 to 31, lines -16 to -13 clamped to row 0
    assert beats[4 * 80 + 3].hex() == "3" + "1f1e1d1c1b1a1918" * 4
    # engine 0, column 0, lines 36 to 39 clamped to row 7
    assert beats[4 * 98].hex() == "0" + "e7e6e5e4e3e2e1e0" * 4
    assert beats[4].hex() == "4" + "07" * 32
    # engine 0, column 0, lines 0 to 3, line 0 in the low bits
    assert beats[4 * 88].hex() == "0" + "".join(
        f"{32 * row + i:02x}" for row in (3, 2, 1, 0) for i in range(7, -1, -1))
    previous, _ = streams.frames_from_beats(beats, 1, 1)
    assert previous == frame


def test_registers_mask_and_ignore():
    registers = streams.Registers()
    registers.write(streams.config_word(streams.BROADCAST, 3, 0xFC05, ignored=0x7F))
    registers.write(streams.config_word(2, 3, 0x0011))
    registers.write(streams.config_word(0, 6, 0xFEA5))
    registers.write(streams.config_word(5, 3, 0x0099))
    registers.write(streams.config_word(6, 8, 0x0000))
    registers.write(streams.config_word(1, 9, 0x0001))
    registers.write(streams.config_word(streams.TOP, 0, 0xFFC8))
    registers.write(streams.config_word(streams.TOP, 2, 0xFFFE))
    assert [engine.penalties[3] for engine in registers.engines] == [5, 5, 0x11, 5]
    assert registers.engines[0].penalties[6] == 0x2A5
    assert [engine.seed for engine in registers.engines] == [model.DEFAULT_SEED] * 4
    assert registers.stripe_blocks == 8
    assert registers.bypass == 0


def test_bypassed_field_gives_no_vectors():
    picture = flat(32, 8, 9)
    words = [streams.input_vector_word(0, 0)] * 4
    geometry = [streams.config_word(streams.TOP, 0, 1), streams.config_word(streams.TOP, 1, 1)]
    fields = [
        streams.Field(1, 1, picture, picture, words[:2], words, geometry),
        streams.Field(1, 1, picture, picture, words[:2], words,
                      [streams.config_word(streams.TOP, 2, 1)]),
        streams.Field(1, 1, picture, picture, words[:2], words,
                      [streams.config_word(streams.TOP, 2, 0),
                       streams.config_word(streams.BROADCAST, 0, 3)]),
    ]
    result = streams.build(fields)
    assert result.results[1] is None
    assert len(result.rvec) == 8
    assert result.rvec[4:] == [model.vector_word(0, 0, model.LEFT)] * 4


def test_reserved_temporal_word_is_dropped():
    picture = flat(32, 8, 9)
    vectors = [streams.input_vector_word(8 * index, 0) for index in range(4)]
    reserved = streams.input_vector_word(40, 40, 0x3F, streams.RESERVED)
    packet = [streams.config_word(streams.TOP, 0, 1), streams.config_word(streams.TOP, 1, 1)]
    packet += [streams.config_word(streams.BROADCAST, address, 0 if address == 4 else 5)
               for address in range(8)]
    coarse = [streams.input_vector_word(0, 0)] * 2
    field = streams.Field(1, 1, picture, picture, coarse, vectors[:1] + [reserved] + vectors[1:],
                          packet)
    refined = streams.build([field]).results[0]
    assert refined == [(0, 0, model.PREVIOUS), (8, 0, model.PREVIOUS),
                       (16, 0, model.PREVIOUS), (24, 0, model.PREVIOUS)]


# CASES

@functools.cache
def coarse_case():
    return cases.coarse_case()


def case_inputs(case, number):
    registers = streams.Registers()
    for item in case.fields[:number + 1]:
        for word in item.packet:
            registers.write(word)
    item = case.fields[number]
    coarse = [model.word_vector(word) for word in item.coarse]
    temporal = [model.word_vector(word) for word in item.temporal]
    return item, coarse, temporal, registers.snapshot()


def coarse_reads(bx, by, height, width):
    """Coarse entries that a block reads as its covering and diagonal candidates."""
    reads = {model.COARSE: (by >> 1, bx >> 1)}
    cx = (bx >> 1) + (1 if bx & 1 else -1)
    cy = (by >> 1) + (1 if by & 1 else -1)
    if 0 <= cy < height and 0 <= cx < width:
        reads[model.COARSE_DIAGONAL] = (cy, cx)
    return reads


def entries_that_decide(item, coarse, temporal, engines, expected):
    """Coarse entries whose replacement by the other slot's row changes some block's result.

    Blocks are replayed with the expected results as history, so the first block whose choice
    differs is one whose output differs.
    """
    columns = 4 * item.blocks
    width = 2 * item.blocks
    height = (item.rows + 1) // 2
    assert height == 2
    grid = model.grid(coarse, width, height)
    temporal_grid = model.grid(temporal, columns, item.rows)
    back, ahead = model.Picture(item.previous), model.Picture(item.next)
    states = [model.lfsr_load(engine.seed, stripe) for stripe, engine in enumerate(engines)]
    chosen = [[None] * columns for _ in range(item.rows)]
    deciding = set()
    for by in range(item.rows):
        for bx in range(columns):
            stripe = bx // item.blocks
            states[stripe] = model.lfsr_step(states[stripe])
            index = by * columns + bx
            candidates = model.block_candidates(bx, by, item.blocks, chosen, temporal_grid, grid,
                                                states[stripe])
            penalties = engines[stripe].penalties
            sads = {}

            def cost(kind, position):
                if position not in sads:
                    sads[position] = model.block_sad(back, ahead, 8 * bx, 8 * by, position)
                return sads[position] + penalties[kind]

            for kind, (cy, cx) in coarse_reads(bx, by, height, width).items():
                if (cy, cx) in deciding:
                    continue
                wrong = model.double_coarse(grid[1 - cy][cx])
                changed = [(item_kind, wrong if item_kind == kind else vector)
                           for item_kind, vector in candidates]
                position, chosen_kind = model.choose(changed, cost)
                if (position[0], position[1], chosen_kind) != expected[index]:
                    deciding.add((cy, cx))
            chosen[by][bx] = expected[index][:2]
    return deciding


def test_coarse_case_needs_the_reused_slots():
    case = coarse_case()
    item, coarse, temporal, engines = case_inputs(case, 0)
    width = 2 * item.blocks
    assert (item.rows + 1) // 2 >= 3

    def refine(rows):
        grid = list(coarse)
        for target, source in rows.items():
            grid[target * width:(target + 1) * width] = coarse[source * width:(source + 1) * width]
        return model.refine_field(item.blocks, item.rows, item.previous, item.next, grid,
                                  temporal, engines)

    expected = refine({})
    assert [model.vector_word(*result) for result in expected] == case.streams.rvec[:len(expected)]
    # rows 2 and 3 read before they replace rows 0 and 1, and rows 0 and 1 replaced too early
    for rows in ({2: 0, 3: 1}, {0: 2, 1: 3}):
        changed = sum(a != b for a, b in zip(refine(rows), expected))
        assert changed >= 10


def test_coarse_case_needs_every_entry_of_both_slots():
    case = coarse_case()
    item, coarse, temporal, engines = case_inputs(case, 1)
    width = 2 * item.blocks
    assert (item.rows + 1) // 2 == 2
    deciding = entries_that_decide(item, coarse, temporal, engines, case.streams.results[1])
    missing = sorted({(row, column) for row in (0, 1) for column in range(width)} - deciding)
    assert not missing


@functools.cache
def wrap_case():
    return cases.wrap_case()


def replay_block(item, coarse, temporal, engines, expected, target, next_frame):
    """Choice of one block with the expected results as history and another next frame."""
    columns = 4 * item.blocks
    grid = model.grid(coarse, 2 * item.blocks, (item.rows + 1) // 2)
    temporal_grid = model.grid(temporal, columns, item.rows)
    back, ahead = model.Picture(item.previous), model.Picture(next_frame)
    states = [model.lfsr_load(engine.seed, stripe) for stripe, engine in enumerate(engines)]
    chosen = [[None] * columns for _ in range(item.rows)]
    for by in range(item.rows):
        for bx in range(columns):
            stripe = bx // item.blocks
            states[stripe] = model.lfsr_step(states[stripe])
            if (bx, by) == target:
                candidates = model.block_candidates(bx, by, item.blocks, chosen, temporal_grid,
                                                    grid, states[stripe])

                def cost(kind, position):
                    return (model.block_sad(back, ahead, 8 * bx, 8 * by, position)
                            + engines[stripe].penalties[kind])

                position, kind = model.choose(candidates, cost)
                return position[0], position[1], kind
            chosen[by][bx] = expected[by * columns + bx][:2]
    raise ValueError(f"no block {target}")


def test_wrap_case_straddles_past_the_slot_wrap_in_stripe_0():
    case = wrap_case()
    item, coarse, temporal, engines = case_inputs(case, 0)
    columns = 4 * item.blocks
    by = 1
    for bx, k in cases.WRAP_BLOCKS:
        assert temporal[by * columns + bx] == (32 * k - 1, -1)
        x, y, kind = case.streams.results[0][by * columns + bx]
        assert (x, y, kind) == (32 * k - 1, -1, model.PREVIOUS)
        # next frame: the leftmost pixel of a line is at offset 7 of column bx + k - 1, so the
        # middle word is in column bx + k, whose slot lies past the wrap at 10
        left = (4 * 8 * bx + x) >> 2
        assert left % 8 == 7 and left // 8 - bx == k - 1
        assert bx // item.blocks == 0 and bx % item.blocks + k >= 10
    assert sorted(k for _, k in cases.WRAP_BLOCKS) == [1, 2, 3]


def test_wrap_case_needs_the_left_pixel_of_each_straddling_line():
    case = wrap_case()
    item, coarse, temporal, engines = case_inputs(case, 0)
    expected = case.streams.results[0]
    columns = 4 * item.blocks
    by = 1
    for bx, k in cases.WRAP_BLOCKS:
        index = by * columns + bx
        assert replay_block(item, coarse, temporal, engines, expected, (bx, by),
                            item.next) == expected[index]
        left = 8 * bx + 8 * k - 1
        for delta in (4, 64, 128, 252):
            changed = [list(row) for row in item.next]
            for row in range(8 * by - 1, 8 * by + 8):
                changed[row][left] = (changed[row][left] + delta) % 256
            assert replay_block(item, coarse, temporal, engines, expected, (bx, by),
                                changed) == (32 * k, -2, model.PREVIOUS)


# TIE CASES

def test_flat_case_is_zero_in_every_block():
    case = cases.flat_case()
    assert case.streams.rvec == [model.vector_word(0, 0, model.LEFT)] * 48


def test_ties_case_differs_from_release_11_in_many_blocks():
    case = cases.ties_case()
    item, coarse, temporal, engines = case_inputs(case, 0)
    assert item.blocks * item.rows * 4 == len(case.streams.rvec)
    changed = cases.tie_rule_changes(case, coarse, temporal, engines[0].penalties)
    assert changed >= len(case.streams.rvec) // 2
