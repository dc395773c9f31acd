import json
import math
import os
import random
from fractions import Fraction

import pytest

from bugle_model import (
    CANONICAL_NAN,
    ERROR_COLUMN,
    ERROR_INVALID_MEMORY,
    ERROR_KIND,
    ERROR_LENGTH,
    ERROR_LOAD_LENGTH,
    ERROR_OPEN_ROW,
    ERROR_ROW_END,
    ERROR_SIGNATURE,
    NEGATIVE_INFINITY,
    NEGATIVE_ZERO,
    POSITIVE_INFINITY,
    POSITIVE_ZERO,
    Block,
    Engine,
    Skip,
    add_present,
    build_groups,
    encode_block,
    encode_stream,
    float_from_word,
    fp_add,
    fp_mul,
    simulate,
    skip_group_bytes,
    variable_field,
    variable_value,
    word_from_float,
)
from make_cases import (
    CASES,
    EDGE_WORDS,
    LOST_STATE_BEATS,
    WIDE_WORDS,
    case_sets,
    compare,
    encode_case,
    fill_lanes,
    generate,
    generate_sets,
    longest_good_block,
    package_lanes,
    rounding_pairs,
)

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
LARGEST = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000
TWO_TO_24 = 0x4B800000


def window_of(elements):
    elements = list(elements) + [0] * (512 - len(elements))
    return [elements[2 * j] | (elements[2 * j + 1] << 32) for j in range(256)]


def dictionary_of(entries):
    return list(entries) + [0] * (256 - len(entries))


# ARITHMETIC

def test_flush_uses_rounded_magnitude():
    a = 0x1FFFF000   # 4095 x 2^-75
    b = 0x20000800   # 4097 x 2^-75
    assert float_from_word(a) == 4095 * 2.0 ** -75
    assert float_from_word(b) == 4097 * 2.0 ** -75
    assert fp_mul(a, b) == POSITIVE_ZERO
    assert fp_mul(a | 0x80000000, b) == NEGATIVE_ZERO
    assert fp_mul(a | 0x80000000, b | 0x80000000) == POSITIVE_ZERO


def test_product_rounding_up_to_smallest_normal_is_kept():
    # (2^23 + 1) x 2^-87 times (2^24 - 2) x 2^-86 is 2^-126 - 2^-172 exactly.
    a = 0x1F800001
    b = 0x207FFFFE
    assert Fraction(float_from_word(a)) * Fraction(float_from_word(b)) == Fraction(1, 2 ** 126) - Fraction(1, 2 ** 172)
    assert fp_mul(a, b) == SMALLEST_NORMAL


def test_nan_results_are_canonical():
    assert fp_mul(0x7F800001, ONE) == CANONICAL_NAN
    assert fp_mul(ONE, 0xFFC12345) == CANONICAL_NAN
    assert fp_add(0xFFC12345, ONE) == CANONICAL_NAN
    assert fp_add(ONE, 0x7FA00000) == CANONICAL_NAN
    assert fp_mul(POSITIVE_INFINITY, POSITIVE_ZERO) == CANONICAL_NAN
    assert fp_mul(NEGATIVE_ZERO, NEGATIVE_INFINITY) == CANONICAL_NAN
    assert fp_mul(POSITIVE_INFINITY, 0x00000001) == CANONICAL_NAN
    assert fp_add(POSITIVE_INFINITY, NEGATIVE_INFINITY) == CANONICAL_NAN
    assert fp_add(NEGATIVE_INFINITY, POSITIVE_INFINITY) == CANONICAL_NAN


def test_infinities():
    assert fp_add(POSITIVE_INFINITY, POSITIVE_INFINITY) == POSITIVE_INFINITY
    assert fp_add(NEGATIVE_INFINITY, LARGEST) == NEGATIVE_INFINITY
    assert fp_add(0x80000001, POSITIVE_INFINITY) == POSITIVE_INFINITY
    assert fp_mul(NEGATIVE_INFINITY, MINUS_ONE) == POSITIVE_INFINITY
    assert fp_mul(POSITIVE_INFINITY, 0x80800000) == NEGATIVE_INFINITY


def test_signed_zeros():
    assert fp_add(POSITIVE_ZERO, NEGATIVE_ZERO) == POSITIVE_ZERO
    assert fp_add(NEGATIVE_ZERO, POSITIVE_ZERO) == POSITIVE_ZERO
    assert fp_add(NEGATIVE_ZERO, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert fp_add(POSITIVE_ZERO, POSITIVE_ZERO) == POSITIVE_ZERO
    assert fp_add(ONE, MINUS_ONE) == POSITIVE_ZERO
    assert fp_add(MINUS_ONE, ONE) == POSITIVE_ZERO
    assert fp_mul(MINUS_ONE, POSITIVE_ZERO) == NEGATIVE_ZERO
    assert fp_mul(NEGATIVE_ZERO, NEGATIVE_ZERO) == POSITIVE_ZERO
    assert fp_add(NEGATIVE_ZERO, 0x40400000) == 0x40400000


def test_subnormal_operands_read_as_signed_zeros():
    assert fp_mul(0x80000001, ONE) == NEGATIVE_ZERO
    assert fp_mul(0x007FFFFF, TWO) == POSITIVE_ZERO
    assert fp_add(0x80000001, 0x80000002) == NEGATIVE_ZERO
    assert fp_add(0x00000001, 0x80000001) == POSITIVE_ZERO
    assert fp_add(0x80400000, ONE) == ONE
    assert fp_add(0x00400000, NEGATIVE_ZERO) == POSITIVE_ZERO


def test_ties_to_even():
    assert fp_add(TWO_TO_24, ONE) == TWO_TO_24
    assert fp_add(0x4B800001, ONE) == 0x4B800002
    assert fp_add(0x4B800001, MINUS_ONE) == 0x4B800000
    assert fp_mul(0x40400000, 0x3F800001) == 0x40400002   # 3 x (1 + 2^-23)
    assert fp_mul(0x3F800001, 0x3F800001) == 0x3F800002   # below the tie


def test_overflow_and_underflow():
    assert fp_mul(LARGEST, TWO) == POSITIVE_INFINITY
    assert fp_mul(LARGEST | 0x80000000, TWO) == NEGATIVE_INFINITY
    assert fp_add(LARGEST, LARGEST) == POSITIVE_INFINITY
    assert fp_add(LARGEST, 0x73000000) == POSITIVE_INFINITY   # half an ulp, odd
    assert fp_add(LARGEST, 0x72800000) == LARGEST
    assert fp_mul(0x0D800000, 0x0D800000) == POSITIVE_ZERO   # 2^-100 squared
    assert fp_add(0x00C00000, 0x80800000) == POSITIVE_ZERO   # 2^-127 exact
    assert fp_add(0x80C00000, 0x00800000) == NEGATIVE_ZERO


def test_absent_operand_is_bypassed():
    assert add_present(None, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert add_present(CANONICAL_NAN | 1, None) == CANONICAL_NAN | 1
    assert add_present(None, None) is None


def test_normal_results_match_host_rounding():
    # Binary64 holds a binary32 sum or product closely enough that one more
    # rounding to binary32 is exact, so the host gives the IEEE result.
    rng = random.Random(11)
    for _ in range(20000):
        a = rng.getrandbits(32)
        b = (rng.getrandbits(32) & 0x807FFFFF) | ((((a >> 23) + rng.randint(-30, 30)) & 0xFF) << 23)
        if (a >> 23) & 0xFF in (0, 0xFF) or (b >> 23) & 0xFF in (0, 0xFF):
            continue
        for operation, host in ((fp_mul, lambda x, y: x * y), (fp_add, lambda x, y: x + y)):
            exact = host(float_from_word(a), float_from_word(b))
            if exact == 0 or not math.isfinite(exact) or abs(exact) < 2.0 ** -126 or abs(exact) >= 2.0 ** 128:
                continue
            try:
                expected = word_from_float(exact)
            except OverflowError:
                continue
            if (expected >> 23) & 0xFF in (0, 0xFF):
                continue
            assert operation(a, b) == expected, (hex(a), hex(b))


def exact_value(word):
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((word & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if word >> 31 else magnitude


def rounded_word(value):
    sign = 0x80000000 if value < 0 else 0
    exponent = abs(value).numerator.bit_length() - abs(value).denominator.bit_length() - 23
    magnitude = abs(value) / Fraction(2) ** exponent
    while magnitude >= 2 ** 24:
        magnitude /= 2
        exponent += 1
    while magnitude < 2 ** 23:
        magnitude *= 2
        exponent -= 1
    kept = math.floor(magnitude)
    if magnitude - kept > Fraction(1, 2) or (magnitude - kept == Fraction(1, 2) and kept % 2):
        kept += 1
    if kept == 2 ** 24:
        kept //= 2
        exponent += 1
    if kept * Fraction(2) ** exponent < Fraction(2) ** -126:
        return sign
    if kept * Fraction(2) ** exponent >= Fraction(2) ** 128:
        return sign | POSITIVE_INFINITY
    return sign | ((exponent + 150) << 23) | (kept - 2 ** 23)


def test_finite_operations_match_exact_rounding():
    rng = random.Random(13)
    for _ in range(3000):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        if rng.random() < 0.5:
            b = (b & 0x807FFFFF) | ((((a >> 23) + rng.randint(-26, 26)) & 0xFF) << 23)
        if rng.random() < 0.3:
            a = (a & 0x807FFFFF) | (rng.choice([1, 2, 3, 60, 62, 64, 66, 190, 192, 254]) << 23)
            b = (b & 0x807FFFFF) | (rng.choice([1, 2, 60, 62, 64, 66, 190, 192, 253, 254]) << 23)
        if (a >> 23) & 0xFF == 0xFF or (b >> 23) & 0xFF == 0xFF:
            continue
        product = exact_value(a) * exact_value(b)
        if product == 0:
            assert fp_mul(a, b) == (a ^ b) & 0x80000000
        else:
            assert fp_mul(a, b) == rounded_word(product), (hex(a), hex(b))
        total = exact_value(a) + exact_value(b)
        if total != 0:
            assert fp_add(a, b) == rounded_word(total), (hex(a), hex(b))


def test_sums_decided_by_one_shifted_bit_match_exact_rounding():
    for distance, position, (larger, smaller) in rounding_pairs(random.Random(17)):
        expected = rounded_word(exact_value(larger) + exact_value(smaller))
        assert fp_add(larger, smaller) == expected, (distance, position, hex(larger), hex(smaller))
        assert fp_add(smaller, larger) == expected, (distance, position, hex(larger), hex(smaller))


def test_products_of_edge_and_wide_operands():
    def infinite(word):
        return (word >> 23) & 0xFF == 0xFF

    for a in EDGE_WORDS + WIDE_WORDS + [ONE]:
        for b in EDGE_WORDS + WIDE_WORDS + [ONE]:
            sign = (a ^ b) & 0x80000000
            zero = exact_value(a) == 0 or exact_value(b) == 0
            if infinite(a) or infinite(b):
                expected = CANONICAL_NAN if zero else sign | POSITIVE_INFINITY
            elif zero:
                expected = sign
            else:
                expected = rounded_word(exact_value(a) * exact_value(b))
            assert fp_mul(a, b) == expected, (hex(a), hex(b))


def test_variable_length_values():
    assert variable_value(0, 127, 0, 0) == ONE
    assert variable_value(0b1_101_1010, 120, 3, 4) == 0x80000000 | (125 << 23) | (0b1010 << 19)
    assert variable_value(0b0_111, 250, 3, 0) == POSITIVE_INFINITY
    assert variable_value(0b0_111_1, 250, 3, 1) == 0x7FC00000
    assert variable_value(0b1_00_0, 0, 2, 1) == NEGATIVE_ZERO
    assert variable_value(variable_field(0xC1200000, 120, 4, 3), 120, 4, 3) == 0xC1200000
    assert variable_value(variable_field(POSITIVE_INFINITY, 250, 3, 0), 250, 3, 0) == POSITIVE_INFINITY
    with pytest.raises(ValueError):
        variable_field(0x3F800001, 127, 1, 22)


# ORDER OF ADDITIONS

def run_rows(rows, dictionary, elements, split="row", engine=None):
    block = Block(rows=rows, dictionary=dictionary_of(dictionary), window=window_of(elements), split=split)
    beats, loads = encode_block(block)
    engine = engine or Engine()
    engine.send_matrix(beats)
    engine.send_loads(loads)
    engine.run()
    return engine


def test_tree_order_in_one_group():
    # (2^24 + 1) + (1 + 1) = 2^24 + 2, where a running sum would stay at 2^24.
    engine = run_rows([[(0, 0), (0, 1), (0, 1), (0, 1)]], [TWO_TO_24, ONE], [ONE])
    assert engine.results == [(0, 0x4B800001)]


@pytest.mark.parametrize("lanes, expected", [(3, TWO_TO_24), (4, 0x4B800001), (5, 0x4B800002)])
def test_segment_sum_follows_tree_table(lanes, expected):
    # 2^24 then ones: every 1 added to 2^24 alone is lost to the tie, and each pair
    # of ones summed first survives. 2^24 + 3 ties up to 2^24 + 4.
    products = [TWO_TO_24] + [ONE] * (lanes - 1)
    assert Engine(lanes)._segment_sum(products, 0, lanes - 1) == expected


def test_three_lane_tree_order():
    # (p0 + p1) + p2. The other grouping, p0 + (p1 + p2), swaps the two results.
    engine = run_rows([[(0, 0), (0, 1), (0, 1)], [(0, 1), (0, 1), (0, 0)]], [TWO_TO_24, ONE], [ONE],
                      engine=Engine(3))
    assert engine.results == [(0, TWO_TO_24), (1, 0x4B800001)]


def test_three_lane_tail_segment():
    # A row end on lane 0 leaves the tail p1 + p2 = 2^24 + 1, which rounds to 2^24
    # and cancels against the next group's -2^24. Had p0 = 2 joined the tail, 4 would remain.
    rows = [[(0, 3)], [(0, 0), (0, 1), (0, 2)]]
    engine = run_rows(rows, [TWO_TO_24, ONE, 0xCB800000, TWO], [ONE], split=[3, 1], engine=Engine(3))
    assert engine.results == [(0, TWO), (1, POSITIVE_ZERO)]


def test_three_lane_head_segment():
    # A row end on lane 1 gives the head p0 + p1 with lane 2 bypassed, and the tail p2
    # alone opens the next row.
    rows = [[(0, 0), (0, 2)], [(0, 1), (0, 1)]]
    engine = run_rows(rows, [TWO_TO_24, ONE, 0xCB800000], [ONE], split=[3, 1], engine=Engine(3))
    assert engine.results == [(0, POSITIVE_ZERO), (1, TWO)]


def test_tail_segment_order():
    # The tail of nonzeros 1 to 3 is p1 + (p2 + p3) = 2^24 + 2, and the row
    # ends with -2^24, leaving 2. The other grouping would leave 0.
    rows = [[(0, 0)], [(0, 0), (0, 1), (0, 1), (0, 2)]]
    engine = run_rows(rows, [TWO_TO_24, ONE, 0xCB800000], [ONE], split=[4, 1])
    assert engine.results == [(0, TWO_TO_24), (1, TWO)]


@pytest.mark.parametrize("end, rows, expected", [
    # Tail p1 + (p2 + p3) = 2^24 + 2, and the next group's -2^24 leaves 2.
    (0, [[(0, 1)], [(0, 0), (0, 1), (0, 1), (0, 2)]], [(0, ONE), (1, TWO)]),
    # Products of -0 stay -0 only if the lanes outside each segment are bypassed.
    (1, [[(0, 3), (0, 3)], [(0, 3), (0, 3), (0, 3)]], [(0, NEGATIVE_ZERO), (1, NEGATIVE_ZERO)]),
    # Head (1 + 1) + 2^24 = 2^24 + 2, where 1 + (1 + 2^24) would stay at 2^24.
    (2, [[(0, 1), (0, 1), (0, 0)], [(0, 1), (0, 1)]], [(0, 0x4B800001), (1, TWO)]),
    # The whole group is the head, (2^24 + 1) + (1 + 1).
    (3, [[(0, 0), (0, 1), (0, 1), (0, 1)]], [(0, 0x4B800001)]),
])
def test_four_lane_segments_at_each_split(end, rows, expected):
    split = [4, 1] if end < 3 else [4]
    engine = run_rows(rows, [TWO_TO_24, ONE, 0xCB800000, NEGATIVE_ZERO], [ONE], split=split, engine=Engine(4))
    beats, _ = encode_block(Block(rows=rows, split=split))
    assert group_shapes(beats)[0] == (4, end)
    assert engine.results == expected


def test_slot_order_worked_by_hand():
    # Five one-nonzero groups give tokens 2^24, 1, -2^24, 1, 1.
    # S0 = 2^24 + 1 = 2^24 (tie to even), S1 = 1, S2 = -2^24, S3 = 1.
    # R = (2^24 + 1) + (-2^24 + 1) = 2^24 - (2^24 - 1) = 1.
    rows = [[(0, 0), (0, 1), (0, 2), (0, 1), (0, 1)]]
    engine = run_rows(rows, [TWO_TO_24, ONE, 0xCB800000], [ONE], split=[1, 1, 1, 1, 1])
    assert engine.results == [(0, ONE)]


class SequentialEngine(Engine):
    def _row_sum(self, tokens):
        total = None
        for token in tokens:
            total = add_present(total, token)
        return total


def test_wrong_order_is_detected():
    rows = [[(0, 0), (0, 1), (0, 2), (0, 1), (0, 1)]]
    reference = run_rows(rows, [TWO_TO_24, ONE, 0xCB800000], [ONE], split=[1, 1, 1, 1, 1])
    wrong = run_rows(rows, [TWO_TO_24, ONE, 0xCB800000], [ONE], split=[1, 1, 1, 1, 1], engine=SequentialEngine())
    assert wrong.results == [(0, TWO)]
    assert wrong.results != reference.results


def test_row_of_three_tokens_and_negative_zero():
    rows = [[(1, 0), (2, 0), (3, 0)], [(3, 0)]]
    engine = run_rows(rows, [NEGATIVE_ZERO], [ONE, ONE, ONE, TWO], split=[1, 1, 1, 1])
    assert engine.results == [(0, NEGATIVE_ZERO), (1, NEGATIVE_ZERO)]


# ENCODER AND ENGINE

def exact_rows(rng, block_count):
    """Random blocks with small integer values, so every sum is exact in any order."""
    dictionary = [word_from_float(rng.randint(-15, 15)) for _ in range(256)]
    elements = [word_from_float(rng.randint(-8, 8)) for _ in range(512)]
    blocks = []
    expected = []
    for index in range(block_count):
        mode = index % 2
        widths = tuple(rng.randint(0, 9) for _ in range(3)) + (9,)
        first_row = rng.getrandbits(32) if index == 3 else rng.randint(0, 5000)
        split = "random" if index % 3 == 2 else rng.choice(["row", "full"])
        block = Block(mode=mode, base=127, exponent_width=3, mantissa_width=3, delta_widths=widths,
                      first_row=first_row, split=split, random_codes=index % 2 == 1, seed=index)
        if index == 0:
            block.dictionary = dictionary_of(dictionary)
            block.window = window_of(elements)
        row = first_row
        for _ in range(rng.randint(5, 30)):
            if rng.random() < 0.15:
                count = rng.randint(0, 300)
                block.rows.append(Skip(count))
                row += count
                continue
            if rng.random() < 0.1:
                block.rows.append([])
                row += 1
                continue
            column = rng.randint(0, 300)
            pairs = []
            total = Fraction(0)
            for _ in range(rng.randint(1, 20)):
                if mode == 0:
                    value_field = rng.randint(0, 255)
                    value = float_from_word(dictionary[value_field])
                else:
                    value_field = rng.getrandbits(7)
                    value = float_from_word(variable_value(value_field, 127, 3, 3))
                pairs.append((column, value_field))
                total += Fraction(value) * Fraction(float_from_word(elements[column]))
                column = min(511, column + rng.randint(0, 20))
            block.rows.append(pairs)
            expected.append((row & 0xFFFFFFFF, total))
            row += 1
        blocks.append(block)
    return blocks, expected


@pytest.mark.parametrize("lanes", [3, 4])
def test_encoder_and_engine_round_trip(lanes):
    rng = random.Random(3)
    blocks, expected = exact_rows(rng, 12)
    stream = encode_stream([fill_lanes(block, lanes) for block in blocks])
    outcome = simulate(stream.beats, stream.loads, lanes)
    assert outcome.errors == 0
    assert outcome.matrix_left == 0 and outcome.loads_left == 0
    assert outcome.blocks == 12
    assert outcome.rows == len(expected)
    assert [row for row, _ in outcome.results] == [row for row, _ in expected]
    for (_, word), (_, total) in zip(outcome.results, expected):
        assert Fraction(float_from_word(word)) == total
    assert outcome.nonzeros == sum(len(row) for block in blocks for row in block.rows if isinstance(row, list))


def test_last_fill_and_padding():
    rng = random.Random(5)
    for fill in (13, 20, 30, 31, 32):
        while True:
            rows = [sorted((rng.randint(0, 40), rng.randint(0, 255)) for _ in range(rng.randint(1, 4))) for _ in range(30)]
            block = Block(rows=rows, delta_widths=(1, 3, 5, 9), last_fill=fill, pad_after=(3,))
            try:
                beats, _ = encode_block(block)
                break
            except ValueError:
                continue
        assert beats[-1][1] and not any(last for _, last in beats[:-1])
        data = b"".join(beat for beat, _ in beats)
        position = 12
        groups = 0
        while position < len(data):
            if data[position] == 0:
                position = (position // 32 + 1) * 32
                continue
            position += data[position] & 0x3F
            end = position
            groups += 1
        assert groups == 30
        assert end - 32 * (len(beats) - 1) == fill


def test_group_layout():
    group = build_groups(Block(rows=[[(3, 0xAA), (20, 0x55)]], delta_widths=(2, 5, 0, 9)))[0]
    # Deltas 3 (code 0, 2 bits) and 17 (code 1, 5 bits), then two 8-bit values.
    assert group[0] == 3 + 3
    assert group[1] == 2 | (1 << 5)
    assert group[2] == 0 | (1 << 2)
    fields = int.from_bytes(group[3:], "little")
    assert fields == 3 | (17 << 2) | (0xAA << 7) | (0x55 << 15)
    assert skip_group_bytes(1000) == bytes([0x43, 0xE8, 0x03])


# ERRORS, LOADS AND RESETS

def loaded_engine():
    engine = Engine()
    block = Block(dictionary=dictionary_of([ONE, TWO]), window=window_of([ONE, TWO, 0x40400000]))
    beats, loads = encode_block(block)
    engine.send_matrix(beats)
    engine.send_loads(loads)
    engine.run()
    return engine


def feed(engine, block):
    beats, loads = encode_block(block)
    engine.send_matrix(beats)
    engine.send_loads(loads)
    engine.run()


def test_length_error_discards_rest_of_block():
    engine = loaded_engine()
    block = Block(rows=[[(0, 0)], [(1, 1), (2, 1), (2, 1), (2, 1), (2, 1)], [(0, 0)]])
    groups = build_groups(block)
    groups[2] = bytes([groups[2][0] + 1]) + groups[2][1:]
    block.groups = groups
    feed(engine, block)
    assert engine.errors == ERROR_LENGTH | ERROR_OPEN_ROW
    assert engine.results == [(0, ONE), (1, word_from_float(22.0))]
    feed(engine, Block(rows=[[(1, 1)]], first_row=7))
    assert engine.results[-1] == (7, 0x40800000)


def test_group_beyond_lane_count_is_kind_error():
    block = Block(rows=[[(0, 0), (0, 0), (0, 0), (0, 0)]])
    for lanes, errors, results in ((3, ERROR_KIND, []), (4, 0, [(0, 0x40800000)])):
        engine = Engine(lanes)
        feed(engine, Block(dictionary=dictionary_of([ONE]), window=window_of([ONE])))
        feed(engine, block)
        assert engine.errors == errors
        assert engine.results == results


def test_group_beyond_lane_count_with_short_length():
    block = Block(rows=[[(0, 0), (0, 0), (0, 0), (0, 0)]])
    group = build_groups(block)[0]
    block.groups = [bytes([group[0] - 1]) + group[1:]]
    for lanes, errors in ((3, ERROR_KIND | ERROR_LENGTH), (4, ERROR_LENGTH)):
        engine = Engine(lanes)
        feed(engine, Block(dictionary=dictionary_of([ONE]), window=window_of([ONE])))
        feed(engine, block)
        assert engine.errors == errors
        assert engine.results == [] and engine.nonzeros == 0
        feed(engine, Block(rows=[[(0, 0), (0, 0)]], first_row=5))
        assert engine.results == [(5, TWO)]


def test_kind_and_row_end_errors():
    for bad, expected in ((bytes([0x83, 0, 0]), ERROR_KIND), (skip_group_bytes(1), ERROR_KIND),
                          (bytes([0x03, 0, 0]), ERROR_KIND)):
        engine = loaded_engine()
        block = Block(rows=[[(0, 0), (0, 0)]], split=[1, 1])
        groups = build_groups(block)
        block.groups = [groups[0], bad, groups[1]]
        feed(engine, block)
        assert engine.errors == expected | ERROR_OPEN_ROW
        assert engine.results == [(0, ONE)]
    engine = loaded_engine()
    feed(engine, Block(rows=[[(0, 0)], [(0, 0)]], split=[2]))
    assert engine.errors == ERROR_ROW_END
    assert engine.results == []
    assert engine.nonzeros == 0


def test_signature_error_takes_no_load():
    engine = loaded_engine()
    bad = Block(rows=[[(0, 0)]], window=window_of([TWO]), header_patch={0: 0xB4})
    beats, loads = encode_block(bad)
    assert loads == []
    engine.send_matrix(beats)
    engine.run()
    assert engine.errors == ERROR_SIGNATURE
    assert engine.blocks == 2


def test_signature_error_discards_until_core_reset():
    engine = loaded_engine()
    results = list(engine.results)
    source = Block(rows=[[(0, 0)]], window=window_of([TWO]))
    _, queued = encode_block(source)
    bad = Block(rows=[[(0, 0)]], window=window_of([TWO]), header_patch={3: 9})
    beats, _ = encode_block(bad)
    engine.send_matrix(beats)
    engine.send_loads(queued)
    engine.run()
    feed(engine, Block(rows=[[(0, 0)]], mode=1, window=window_of([ONE])))
    feed(engine, Block(rows=[[(0, 0)]]))
    assert engine.errors == ERROR_SIGNATURE
    assert engine.results == results
    assert engine.blocks == 4
    assert len(engine.loads) == 2 * 256
    engine.clear = True
    engine.run()
    assert engine.errors == 0
    engine.clear = False
    engine.run()
    assert engine.errors == ERROR_SIGNATURE
    engine.enable = False
    feed(engine, Block(rows=[[(0, 0)]]))
    assert engine.blocks == 4 and len(engine.matrix) == 1
    engine.enable = True
    engine.core_reset()
    feed(engine, Block(rows=[[(0, 0)]], mode=1, window=window_of([ONE])))
    assert engine.errors == 0
    assert len(engine.results) == 1


def test_column_wraps():
    engine = loaded_engine()
    feed(engine, Block(rows=[[(400, 0), (514, 0)]]))
    assert engine.errors == ERROR_COLUMN
    assert engine.results == [(0, 0x40400000)]


def test_load_lengths_and_invalid_memory():
    engine = loaded_engine()
    feed(engine, Block(rows=[[(1, 0)]], window=window_of([TWO, ONE])[:200]))
    assert engine.errors == ERROR_LOAD_LENGTH | ERROR_INVALID_MEMORY
    assert engine.results == []
    feed(engine, Block(rows=[[(1, 0)]], mode=1, base=127, dictionary=[ONE] * 260,
                       window=window_of([TWO, ONE])))
    assert engine.results == [(0, ONE)]
    assert not engine.dictionary_valid
    feed(engine, Block(rows=[[(1, 0)]]))
    assert len(engine.results) == 1
    assert engine.blocks == 4


def test_core_reset_and_ring_controls():
    engine = loaded_engine()
    feed(engine, Block(rows=[[(400, 0), (600, 0)]]))
    assert engine.errors == ERROR_COLUMN
    engine.core_reset()
    assert (engine.errors, engine.nonzeros, engine.rows, engine.blocks) == (0, 0, 0, 0)
    feed(engine, Block(rows=[[(0, 0)]]))
    assert engine.errors == ERROR_INVALID_MEMORY
    engine.enable = False
    engine.clear = True
    feed(engine, Block(rows=[[(0, 0)]], header_patch={0: 0}))
    assert engine.blocks == 1 and len(engine.matrix) == 1
    engine.enable = True
    engine.run()
    assert engine.blocks == 2 and engine.errors == 0


# CASE GENERATOR

def test_package_lanes(tmp_path):
    package = tmp_path / "bugle_pkg.sv"
    for source, lanes in (("  localparam int LANES = 3;   // lanes\n", 3),
                          ("  // localparam int LANES = 4;\n  localparam int LANES=5;\n", 5),
                          ("  /* localparam int LANES = 5; */ localparam LANES = 4;\n", 4)):
        package.write_text(f"package bugle_pkg;\n{source}endpackage\n")
        assert package_lanes(str(package)) == lanes
    for source in ("  localparam int LANE_COUNT = 3;\n", "  localparam int LANES = 6;\n",
                   "  localparam int LANES = 3;\n  localparam int LANES = 4;\n", "  localparam int LANES = 2 + 1;\n"):
        package.write_text(f"package bugle_pkg;\n{source}endpackage\n")
        with pytest.raises(ValueError):
            package_lanes(str(package))
    with pytest.raises(ValueError):
        package_lanes(str(tmp_path / "missing.sv"))


def test_package_lanes_from_a_define(tmp_path):
    package = tmp_path / "bugle_pkg.sv"
    body = "package bugle_pkg;\n  localparam int LANES = `BUGLE_LANES;   // from the command line\nendpackage\n"
    default = "`ifndef BUGLE_LANES\n`define BUGLE_LANES 3\n`endif\n"
    package.write_text(default + body)
    assert package_lanes(str(package)) == 3
    assert package_lanes(str(package), {"BUGLE_LANES": "4"}) == 4
    assert package_lanes(str(package), {"OTHER": "5"}) == 3
    for source, defines in ((body, {}), (default + body, {"BUGLE_LANES": "6"}),
                            (default + body, {"BUGLE_LANES": "4 + 1"}),
                            ("`define BUGLE_LANES 3\n`define BUGLE_LANES 4\n" + body, {}),
                            ("// `define BUGLE_LANES 4\n" + body, {})):
        package.write_text(source)
        with pytest.raises(ValueError):
            package_lanes(str(package), defines)

    # The package as the RTL has it
    assert package_lanes() == 3
    assert package_lanes(defines={"BUGLE_LANES": "4"}) == 4


def write_design(folder, name, defines=None, plusargs=()):
    design = {"defines": defines, "bench": {"plusargs": list(plusargs)}}
    (folder / name).write_text(json.dumps(design))
    return name


def test_case_sets(tmp_path):
    assert case_sets() == [(3, "."), (4, "four_lanes")]

    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "bugle_pkg.sv").write_text(
        "`ifndef BUGLE_LANES\n`define BUGLE_LANES 3\n`endif\npackage bugle_pkg;\n"
        "  localparam int LANES = `BUGLE_LANES;\nendpackage\n")
    three = write_design(tmp_path, "three.json", None, ["+test=workload", "+test=rows +seed=2"])
    four = write_design(tmp_path, "four.json", {"BUGLE_LANES": "4"},
                        ["+test=workload +case_root=tests/cases/four", "+test=rows +case_root=tests/cases/four"])
    assert case_sets(str(tmp_path), (three, four)) == [(3, "."), (4, "four")]
    assert case_sets(str(tmp_path), (three, three)) == [(3, ".")]

    wrong = [
        write_design(tmp_path, "split.json", None, ["+test=a +case_root=tests/cases/a", "+test=b"]),
        write_design(tmp_path, "two.json", None, ["+case_root=tests/cases/a", "+case_root=tests/cases/b"]),
        write_design(tmp_path, "outside.json", None, ["+case_root=tests/other"]),
        write_design(tmp_path, "six.json", {"BUGLE_LANES": "6"}),
    ]
    for design in wrong:
        with pytest.raises(ValueError):
            case_sets(str(tmp_path), (design,))
    with pytest.raises(ValueError):
        case_sets(str(tmp_path), (three, write_design(tmp_path, "clash.json", {"BUGLE_LANES": "4"})))
    with pytest.raises(ValueError):
        case_sets(str(tmp_path), ("missing.json",))


def test_fill_lanes():
    rows = [[(k, 0) for k in range(4)] for _ in range(3)]
    assert fill_lanes(Block(rows=rows, split="full"), 3).split == [3, 3, 3, 3]
    assert fill_lanes(Block(rows=rows, split="full"), 4).split == [4, 4, 4]
    assert fill_lanes(Block(rows=rows), 3).split == [3, 1, 3, 1, 3, 1]
    assert fill_lanes(Block(rows=[[(0, 0)], [], [(0, 0)] * 5, Skip(2), [(0, 0)] * 2], split="full"), 3).split == [1, 3, 2, 2]
    sizes = fill_lanes(Block(rows=rows * 20, split="random", seed=4), 3).split
    assert sum(sizes) == 240 and max(sizes) == 3 and min(sizes) == 1
    with pytest.raises(ValueError):
        fill_lanes(Block(rows=rows, split=[4, 4, 4]), 3)


def group_shapes(beats):
    """(count, row-end lane or None) of each nonzero group of a stream of good blocks."""
    shapes = []
    data = b""
    for beat, last in beats:
        data += beat
        if not last:
            continue
        position = 12
        while position < len(data):
            if data[position] == 0:
                position = (position // 32 + 1) * 32
                continue
            if data[position] >> 6 == 0:
                flags = data[position + 1] >> 4
                shapes.append((data[position + 1] & 7, flags.bit_length() - 1 if flags else None))
            position += data[position] & 0x3F
        data = b""
    return shapes


def test_cases_fill_groups_to_three_lanes():
    every = {(count, end) for count in (1, 2, 3) for end in [None] + list(range(count))}
    full = {(3, end) for end in (None, 0, 1, 2)}
    shapes = {name: group_shapes(encode_case(CASES[name](3), 3)[0]) for name in ("workload", "rows", "numerics", "random")}
    assert max(count for name in shapes for count, _ in shapes[name]) == 3
    assert sum(count != 3 for count, _ in shapes["workload"]) <= 2
    assert full <= set(shapes["rows"])
    assert set(shapes["numerics"]) == every
    assert set(shapes["random"]) == every


def group_starts(beats):
    """(length, byte in its beat) of each nonzero group of a stream of good blocks."""
    starts = []
    data = b""
    for beat, last in beats:
        data += beat
        if not last:
            continue
        position = 12
        while position < len(data):
            if data[position] == 0:
                position = (position // 32 + 1) * 32
                continue
            if data[position] >> 6 == 0:
                starts.append((data[position] & 0x3F, position % 32))
            position += data[position] & 0x3F
        data = b""
    return starts


def test_cases_fill_groups_to_four_lanes():
    every = {(count, end) for count in (1, 2, 3, 4) for end in [None] + list(range(count))}
    full = {(4, end) for end in (None, 0, 1, 2, 3)}
    streams = {name: encode_case(CASES[name](4), 4)[0] for name in ("workload", "rows", "numerics", "random")}
    shapes = {name: group_shapes(beats) for name, beats in streams.items()}
    assert max(count for name in shapes for count, _ in shapes[name]) == 4
    assert set(shapes["workload"]) == {(4, 3)}
    assert full <= set(shapes["rows"])
    assert set(shapes["numerics"]) == every
    assert set(shapes["random"]) == every

    # The 24-byte group at every byte of the beat, and rows past five tokens
    assert max(length for length, _ in group_starts(streams["rows"])) == 24
    assert {start for length, start in group_starts(streams["rows"]) if length == 24} == set(range(32))
    lengths = {len(row) for block in CASES["rows"](4).parts for row in block.rows}
    assert set(range(1, 10)) <= lengths and max(lengths) > 16


def block_groups(beats):
    """(start, H0, H1) of each group of one block."""
    data = b"".join(beat for beat, _ in beats)
    groups = []
    position = 12
    while position < len(data):
        if data[position] == 0:
            position = (position // 32 + 1) * 32
            continue
        groups.append((position, data[position], data[position + 1]))
        position += data[position] & 0x3F
    return groups


@pytest.mark.parametrize("lanes", [3, 4])
def test_blocks_that_end_at_the_beat_end(lanes):
    # Random case: two blocks with rejected groups, then 48 blocks of one row each,
    # ended by the last group at byte 32
    beats, _, spans, _ = encode_case(CASES["random"](lanes), lanes)
    assert sum(h1 & 8 for _, _, h1 in block_groups(beats[spans[1][0]:spans[1][0] + spans[1][1]])) == 8
    assert [h0 & 0x3F for _, h0, _ in block_groups(beats[spans[2][0]:spans[2][0] + spans[2][1]])] == [40]
    for first, count, _, _ in spans[3:51]:
        groups = block_groups(beats[first:first + count])
        ends = [index for index, (_, h0, h1) in enumerate(groups) if h0 >> 6 == 0 and h1 >> 4]
        start, h0, h1 = groups[-1]
        assert ends == [len(groups) - 1] and (h1 >> 4).bit_count() == 1
        assert start + (h0 & 0x3F) == 32 * count

    # Errors case: one beat whose second group has H1 bit 3 set
    beats, _, spans, _ = encode_case(CASES["errors"](lanes), lanes)
    first, count, _, _ = spans[-2]
    groups = block_groups(beats[first:first + count])
    assert count == 1 and [h1 & 8 for _, _, h1 in groups] == [0, 8, 0, 0]
    assert groups[-1][0] + (groups[-1][1] & 0x3F) == 32


def test_lost_state_block_is_long_enough():
    for lanes in (3, 4):
        assert longest_good_block(CASES["framing_9"](lanes).parts, lanes) >= LOST_STATE_BEATS


@pytest.mark.parametrize("lanes", [3, 4])
def test_cases_generate_for_each_lane_count(tmp_path, lanes):
    generate(str(tmp_path), lanes, quiet=True)
    for name in CASES:
        with open(tmp_path / name / "meta.hex") as handle:
            lines = handle.read().splitlines()
        assert lines[0] == f"// Generated by model/make_cases.py for LANES = {lanes}; do not edit."
        assert int(lines[11], 16) == lanes


def test_check_finds_edited_and_stray_files(tmp_path):
    sets = [(3, "."), (4, "four_lanes")]
    expected = tmp_path / "expected"
    actual = tmp_path / "actual"
    generate_sets(str(expected), sets, quiet=True)
    generate_sets(str(actual), sets, quiet=True)
    assert compare(str(expected), str(actual)) == []

    edited = actual / "four_lanes" / "rows" / "res.hex"
    edited.write_text(edited.read_text().replace("0", "1", 1))
    (actual / "four_lanes" / "workload" / "stray.hex").write_text("0\n")
    os.remove(actual / "reset_a" / "xld.hex")
    assert sorted(line.split(":")[0] for line in compare(str(expected), str(actual))) == \
        ["differs", "missing", "not generated"]
