# ==============================================================================
# test_model.py
# Directed corner cases of the reference model
# ==============================================================================

import pathlib
import random
import struct
import sys
from fractions import Fraction

import numpy
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import rqp_model as model  # noqa: E402


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def bf16_of(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    assert bits & 0xFFFF == 0, "value is not exact in BF16"
    return bits >> 16


def permutation_set(shift):
    # Every block is 64 times a cyclic permutation, so y is x/2 shifted by rows
    coefficient_set = numpy.zeros((model.SET_BLOCKS, model.BLOCK, model.BLOCK), dtype=numpy.int64)
    for block in range(model.SET_BLOCKS):
        for row in range(model.BLOCK):
            coefficient_set[block, row, (row + shift) % model.BLOCK] = 64
    return coefficient_set


def quantize_by_quotient(value, scale):
    if value & 0x7FFF == 0 or scale == 0:
        return 0
    level = model.round_half_even(model.bf16_value(value) / model.bf16_value(scale))
    return max(-7, min(7, level))


def quantize_ties_away(value, scale):
    if value & 0x7FFF == 0 or scale == 0:
        return 0
    exact = abs(model.bf16_value(value) * model.reciprocal_value(scale))
    level = min(7, int(exact + Fraction(1, 2)))
    return -level if value & 0x8000 else level


# ------------------------------------------------------------------------------
# Quantizer ties at a scale of 3.0
# ------------------------------------------------------------------------------

def check_tie_case(quantize):
    scale = model.scale_of(bf16_of(21.0))
    assert scale == bf16_of(3.0)
    assert quantize(bf16_of(7.5), scale) == 3
    assert quantize(bf16_of(10.5), scale) == 4
    assert quantize(bf16_of(-7.5), scale) == -3
    assert quantize(bf16_of(-10.5), scale) == -4
    assert quantize(bf16_of(1.5), scale) == 1
    assert quantize(bf16_of(21.0), scale) == 7


def test_tie_case():
    check_tie_case(model.quantize)
    assert model.reciprocal(bf16_of(3.0)) == (43691, 0)


def test_tie_case_rejects_quotient():
    with pytest.raises(AssertionError):
        check_tie_case(quantize_by_quotient)


# ------------------------------------------------------------------------------
# Power-of-two scale
# ------------------------------------------------------------------------------

def check_power_of_two_scale(quantize):
    scale = model.scale_of(bf16_of(14.0))
    assert scale == bf16_of(2.0)
    assert model.reciprocal(scale) == (32768, 1)
    assert quantize(bf16_of(1.0), scale) == 0
    assert quantize(bf16_of(3.0), scale) == 2
    assert quantize(bf16_of(5.0), scale) == 2
    assert quantize(bf16_of(7.0), scale) == 4
    assert quantize(bf16_of(-5.0), scale) == -2
    assert quantize(bf16_of(13.0), scale) == 6
    assert quantize(bf16_of(14.0), scale) == 7


def test_power_of_two_scale():
    check_power_of_two_scale(model.quantize)


def test_power_of_two_scale_rejects_ties_away():
    with pytest.raises(AssertionError):
        check_power_of_two_scale(quantize_ties_away)


# ------------------------------------------------------------------------------
# Scale rounding and flush
# ------------------------------------------------------------------------------

def check_scale(scale_of):
    assert scale_of(0x0000) == 0x0000
    assert scale_of(bf16_of(10.0)) == 0x3FB7
    assert scale_of(bf16_of(7.0)) == bf16_of(1.0)
    assert scale_of(model.BF16_LARGEST) == 0x7E12
    assert scale_of(0x0200) == 0x0092
    assert scale_of(0x0180) == 0x0000


def scale_truncated(absmax):
    if absmax == 0:
        return 0
    quotient = model.bf16_value(absmax) / 7
    exponent = 0
    while quotient >= 2 ** (exponent + 1):
        exponent += 1
    while quotient < Fraction(2) ** exponent:
        exponent -= 1
    significand = int(quotient / Fraction(2) ** exponent * 128)
    return model.bf16_pack(0, max(exponent + 127, 0), significand - 128)


def test_scale():
    check_scale(model.scale_of)
    assert model.quantize(bf16_of(1.0), 0x0000) == 0


def test_scale_rejects_truncation():
    with pytest.raises(AssertionError):
        check_scale(scale_truncated)


# ------------------------------------------------------------------------------
# Reciprocal table
# ------------------------------------------------------------------------------

def check_reciprocal_table(reciprocal):
    assert reciprocal(bf16_of(1.0)) == (32768, 1)
    for fraction in range(1, 128):
        significand, adjust = reciprocal(model.bf16_pack(0, 127, fraction))
        error = abs(significand * (128 + fraction) - (1 << 23))
        assert adjust == 0
        assert 2 * error < 128 + fraction
        assert 32897 <= significand <= 65028


def reciprocal_floor(scale):
    fraction = scale & 0x7F
    if fraction == 0:
        return 32768, 1
    return (1 << 23) // (128 + fraction), 0


def test_reciprocal_table():
    check_reciprocal_table(model.reciprocal)
    assert len(model.reciprocal_table()) == 128
    assert model.reciprocal(0x0000) == (0, 0)


def test_reciprocal_table_rejects_floor():
    with pytest.raises(AssertionError):
        check_reciprocal_table(reciprocal_floor)


# ------------------------------------------------------------------------------
# Quantizer against exact rational product
# ------------------------------------------------------------------------------

def check_product_rule(quantize, scale_exponent):
    # Every significand pair, over the exponent steps where rounding matters
    for scale_fraction in range(128):
        scale = model.bf16_pack(0, scale_exponent, scale_fraction)
        reciprocal = model.reciprocal_value(scale)
        for exponent in range(max(1, scale_exponent - 5), min(255, scale_exponent + 4)):
            for fraction in range(128):
                value = model.bf16_pack(scale_fraction & 1, exponent, fraction)
                exact = model.bf16_value(value) * reciprocal
                level = max(-7, min(7, model.round_half_even(exact)))
                assert quantize(value, scale) == level


@pytest.mark.parametrize("scale_exponent", [5, 128, 250])
def test_product_rule(scale_exponent):
    check_product_rule(model.quantize, scale_exponent)


def test_product_rule_rejects_quotient():
    with pytest.raises(AssertionError):
        check_product_rule(quantize_by_quotient, 128)


def test_large_value_clamps():
    assert model.quantize(model.BF16_LARGEST, bf16_of(1.0)) == 7
    assert model.quantize(0xFF7F, bf16_of(1.0)) == -7
    assert model.int4(-7) == 0x9


# ------------------------------------------------------------------------------
# Inf and NaN inputs
# ------------------------------------------------------------------------------

def check_inf_and_nan(convert_block):
    channels = [model.BF16_INF, 0xFFC0, bf16_of(1.0)] + [0x0000] * 29
    block_exponent, mantissas, special = convert_block(channels)
    assert block_exponent == 254
    assert mantissas[:3] == [2040, -2040, 0]
    assert special


def convert_inf_as_exponent_255(channels):
    fields = [model.bf16_fields(value) for value in channels]
    block_exponent = max(exponent for _, exponent, _ in fields)
    mantissas = []
    for sign, exponent, fraction in fields:
        magnitude = 0
        if exponent and block_exponent - exponent <= 3:
            magnitude = (128 + fraction) << (3 - (block_exponent - exponent))
        mantissas.append(-magnitude if sign else magnitude)
    return block_exponent, mantissas, False


def test_inf_and_nan():
    check_inf_and_nan(model.convert_block)
    token = [model.BF16_INF] + [0x0000] * 1023
    result = model.process_token(token, permutation_set(0))
    assert result.special
    assert result.rotated[0] == 0x7EFF


def test_inf_and_nan_rejects_raw_exponent():
    with pytest.raises(AssertionError):
        check_inf_and_nan(convert_inf_as_exponent_255)


# ------------------------------------------------------------------------------
# Mantissa conversion and subnormal inputs
# ------------------------------------------------------------------------------

def check_conversion(convert_block):
    channels = [bf16_of(8.0), bf16_of(1.0), 0x3FFF, bf16_of(0.25), 0x3E7F, 0xBE7F, bf16_of(2.0 ** -8)]
    channels += [0x0001, 0x807F] + [0x0000] * 23
    block_exponent, mantissas, special = convert_block(channels)
    assert block_exponent == 130
    assert mantissas[:9] == [1024, 128, 255, 32, 31, -31, 0, 0, 0]
    assert not special

    block_exponent, mantissas, _ = convert_block([0x0080, 0x0001, 0x807F, 0x8000] + [0x0000] * 28)
    assert block_exponent == 1
    assert mantissas[:4] == [1024, 0, 0, 0]

    block_exponent, mantissas, _ = convert_block([0x0001, 0x807F] + [0x0040] * 30)
    assert block_exponent == 0
    assert not any(mantissas)


def convert_floor_negative(channels):
    block_exponent, mantissas, special = model.convert_block(channels)
    fields = [model.bf16_fields(value) for value in channels]
    for index, (sign, exponent, fraction) in enumerate(fields):
        step = 3 - (block_exponent - exponent)
        if sign and exponent and step < 0:
            mantissas[index] = -((128 + fraction) << 8) >> (8 - step)
    return block_exponent, mantissas, special


def convert_subnormal_as_value(channels):
    block_exponent, mantissas, special = model.convert_block(channels)
    for index, value in enumerate(channels):
        sign, exponent, fraction = model.bf16_fields(value)
        if exponent == 0 and block_exponent <= 3:
            magnitude = fraction << (3 - (block_exponent - 1))
            mantissas[index] = -magnitude if sign else magnitude
    return block_exponent, mantissas, special


def test_conversion():
    check_conversion(model.convert_block)


def test_conversion_rejects_floor_of_negative():
    with pytest.raises(AssertionError):
        check_conversion(convert_floor_negative)


def test_conversion_rejects_subnormal_values():
    with pytest.raises(AssertionError):
        check_conversion(convert_subnormal_as_value)


# ------------------------------------------------------------------------------
# Normalization, saturation and flush of y
# ------------------------------------------------------------------------------

def check_normalize(normalize):
    assert normalize(0, 130) == 0x0000
    assert normalize(1024, 0) == 0x0000
    assert normalize(64 * 2040, 254) == 0x7EFF
    assert normalize(64 * 1024, 130) == bf16_of(4.0)
    assert normalize(-384, 127) == bf16_of(-384 * 2.0 ** -17)
    assert normalize(0x1FF, 140) == bf16_of(512 * 2.0 ** -4)
    assert normalize(0x1FD, 140) == bf16_of(508 * 2.0 ** -4)
    assert normalize(0x1FB, 140) == bf16_of(508 * 2.0 ** -4)
    assert normalize(0x101, 140) == bf16_of(256 * 2.0 ** -4)
    assert normalize(0x103, 140) == bf16_of(260 * 2.0 ** -4)
    assert normalize(0x12345, 144) == bf16_of(74752.0)


def check_saturation(normalize):
    assert normalize(3 * 2040 * 127, 254) == 0x7F7F
    assert normalize(-3 * 2040 * 127, 254) == 0xFF7F
    assert normalize((1 << 18) - 1, 254) == 0x7F7F
    assert normalize(1 << 17, 254) == 0x7F00


def check_flush(normalize):
    assert normalize(1 << 16, 1) == 0x0000
    assert normalize(-(1 << 16), 1) == 0x0000
    assert normalize(1 << 17, 1) == 0x0080
    assert normalize(-(1 << 17), 1) == 0x8080


def normalize_truncated(accumulator, block_exponent):
    magnitude = abs(accumulator)
    leading = magnitude.bit_length() - 1
    if leading > 7:
        kept = (magnitude >> (leading - 7)) << (leading - 7)
        accumulator = kept if accumulator > 0 else -kept
    return model.normalize(accumulator, block_exponent)


def normalize_unbounded(accumulator, block_exponent):
    if accumulator == 0 or block_exponent == 0:
        return 0
    sign = 0x8000 if accumulator < 0 else 0
    magnitude = abs(accumulator)
    leading = magnitude.bit_length() - 1
    significand = model.shift_round_half_even(magnitude << 8, leading + 1)
    if significand == 256:
        leading += 1
        significand = 128
    exponent = (leading + block_exponent - 17) & 0xFF
    return sign | exponent << 7 | (significand - 128)


def test_normalize():
    check_normalize(model.normalize)


def test_normalize_rejects_truncation():
    with pytest.raises(AssertionError):
        check_normalize(normalize_truncated)


def test_saturation():
    check_saturation(model.normalize)


def test_saturation_rejects_wrap():
    with pytest.raises(AssertionError):
        check_saturation(normalize_unbounded)


def test_flush():
    check_flush(model.normalize)


def test_flush_rejects_wrap():
    with pytest.raises(AssertionError):
        check_flush(normalize_unbounded)


# ------------------------------------------------------------------------------
# Rotation
# ------------------------------------------------------------------------------

def check_rotation(rotate_block):
    weights = numpy.zeros((32, 32), dtype=numpy.int64)
    for row in range(32):
        weights[row, (row + 5) % 32] = 64
    weights[0, 0] = -128
    mantissas = list(range(-16, 16))
    sums = rotate_block(mantissas, weights)
    assert sums[1] == 64 * mantissas[6]
    assert sums[0] == 64 * mantissas[5] - 128 * mantissas[0]
    assert rotate_block([2040] * 32, numpy.full((32, 32), -128))[0] == -8355840


def test_rotation():
    check_rotation(model.rotate_block)


def test_rotation_rejects_transpose():
    with pytest.raises(AssertionError):
        check_rotation(lambda mantissas, weights: model.rotate_block(mantissas, numpy.transpose(weights)))


def test_permutation_set_halves_input():
    generator = random.Random(5)
    token = [bf16_of(generator.choice([1.0, -3.0, 10.5, 42.0, -0.75])) for _ in range(1024)]
    result = model.process_token(token, permutation_set(3))
    for channel in range(1024):
        block_start = channel - channel % 32
        source = token[block_start + (channel % 32 + 3) % 32]
        assert model.bf16_value(result.rotated[channel]) == model.bf16_value(source) / 2


# ------------------------------------------------------------------------------
# All-zero token
# ------------------------------------------------------------------------------

def check_zero_token(channels):
    result = model.process_token(channels, permutation_set(1))
    assert result.absmax == 0
    assert result.scale == 0x0000
    assert not any(result.rotated)
    assert not any(result.quant)
    assert model.output_beats(result.quant) == [0] * 32


def test_zero_token():
    check_zero_token([0x0000, 0x8000] * 512)


def test_zero_token_rejects_nonzero_input():
    with pytest.raises(AssertionError):
        check_zero_token([0x0000] * 1023 + [bf16_of(1.0)])


# ------------------------------------------------------------------------------
# Scale of zero and ERROR.zero
# ------------------------------------------------------------------------------

def one_value_token(value):
    token = [0x0000] * 1024
    token[37] = value
    return token


def check_zero_scales(zero_of):
    # Under the halving set an input of 0x025F leaves absmax 0x01DF, the largest that flushes
    results = [model.process_token(token, permutation_set(0))
               for token in ([0x8000] * 1024, one_value_token(0x025F), one_value_token(0x0260))]
    assert [result.scale for result in results] == [0x0000, 0x0000, 0x0080]
    assert [zero_of(result) for result in results] == [True, True, False]
    for exponent in (1, 2, 4, 8, 16, 32, 64, 128):
        result = model.process_token(one_value_token(model.bf16_pack(0, exponent + 3, 0x60)), permutation_set(0))
        assert result.scale == model.bf16_pack(0, exponent, 0)
        assert not zero_of(result)


def test_zero_scales():
    check_zero_scales(lambda result: result.zero)
    assert model.error_zero([0x0080, 0x4000]) is False
    assert model.error_zero([0x3F80, 0x0000, 0x4000]) is True
    assert model.error_zero([0x3F80], flag=True) is True


def test_zero_scales_reject_absmax_test():
    with pytest.raises(AssertionError):
        check_zero_scales(lambda result: result.absmax == 0)


def test_zero_scales_reject_ignored_exponent_bit():
    with pytest.raises(AssertionError):
        check_zero_scales(lambda result: result.scale & 0x7F7F == 0)


# ------------------------------------------------------------------------------
# Beat layouts
# ------------------------------------------------------------------------------

def check_coefficient_layout(coefficient_beats):
    coefficient_set = [[[(block * 7 + row * 3 + column) % 256 - 128 for column in range(32)]
                        for row in range(32)] for block in range(16)]
    beats = coefficient_beats(coefficient_set)
    assert len(beats) == 1024
    beat = beats[64 * 5 + 32 + 3]
    for byte in range(16):
        assert (beat >> (8 * byte)) & 0xFF == coefficient_set[5][16 + byte][3] & 0xFF
    assert model.coefficients_from_beats(beats) == coefficient_set


def coefficient_beats_transposed(coefficient_set):
    transposed = [[[block[column][row] for column in range(32)] for row in range(32)]
                  for block in coefficient_set]
    return model.coefficient_beats(transposed)


def test_coefficient_layout():
    check_coefficient_layout(model.coefficient_beats)
    assert model.coefficient_destination(64 * 5 + 32 + 3) == (1, 99)
    assert model.coefficient_destination(1023) == (3, 255)


def test_coefficient_layout_rejects_transpose():
    with pytest.raises(AssertionError):
        check_coefficient_layout(coefficient_beats_transposed)


def check_activation_layout(activation_beats):
    channels = [0x1000 + channel for channel in range(8)]
    assert activation_beats(channels) == [0x1003_1002_1001_1000, 0x1007_1006_1005_1004]


def test_activation_layout():
    check_activation_layout(model.activation_beats)
    channels = list(range(64))
    assert model.channels_from_activation_beats(model.activation_beats(channels)) == channels


def test_activation_layout_rejects_reversed_lanes():
    with pytest.raises(AssertionError):
        check_activation_layout(lambda channels: model.activation_beats(
            [channels[start + 3 - lane] for start in range(0, len(channels), 4) for lane in range(4)]))


def check_output_layout(output_beats):
    quant = [0] * 64
    quant[0] = 1
    quant[31] = -7
    quant[33] = 7
    assert output_beats(quant) == [0x9 << 124 | 0x1, 0x7 << 4]


def test_output_layout():
    check_output_layout(model.output_beats)


def test_output_layout_rejects_reversed_nibbles():
    with pytest.raises(AssertionError):
        check_output_layout(lambda quant: model.output_beats(
            [quant[start + 31 - position] for start in range(0, len(quant), 32) for position in range(32)]))


def test_partition_views():
    rotated = [0x0000] * 1024
    rotated[32 * 5 + 4] = 0xC100
    rotated[32 * 6] = 0x4000
    assert model.partition_absmax(rotated, 1) == 0x4100
    assert model.partition_absmax(rotated, 2) == 0x4000
    assert model.partition_absmax(rotated, 0) == 0x0000

    quant = [0] * 1024
    quant[32 * 5 + 8 + 2] = -1
    words = model.partition_quant_words(quant, 1)
    assert len(words) == 32
    assert words[5] == 0xF00


# ------------------------------------------------------------------------------
# Generated vector files
# ------------------------------------------------------------------------------

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent / "cases"


def read_hex(name):
    lines = (CASES_DIRECTORY / name).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def check_case_files(name, expected_scales):
    hidden, token_count, set_count, special = read_hex(name + "_info.hex")
    beats = read_hex(name + "_act.hex")
    coefficient_set = model.coefficients_from_beats(read_hex(name + "_coef.hex")[:1024])
    out_beats = read_hex(name + "_out_s0.hex")
    scales = read_hex(name + "_scale_s0.hex")
    assert len(beats) == token_count * hidden // 4
    assert len(out_beats) == token_count * hidden // 32
    assert scales[:len(expected_scales)] == expected_scales

    step = hidden // 4
    for token in range(token_count):
        channels = model.channels_from_activation_beats(beats[token * step:(token + 1) * step])
        result = model.process_token(channels, coefficient_set)
        assert result.scale == scales[token]
        assert model.output_beats(result.quant) == out_beats[token * hidden // 32:(token + 1) * hidden // 32]
        assert bool(special >> token & 1) == result.special
    return set_count


def test_special_case_files():
    expected = [0x0000, 0x0000, None, None, 0x7E12, 0x4040, 0x4000, 0x3B80, 0x4AA0, 0x40E0]
    scales = read_hex("special_scale_s0.hex")
    assert [scale if want is not None else None for scale, want in zip(scales, expected)] == expected
    assert check_case_files("special", []) == 1
    assert read_hex("special_info.hex")[3] == 0xC


def test_edge_case_files():
    assert read_hex("edges_info.hex")[:3] == [1152, 8, 1]
    assert check_case_files("edges", [0x7AB6, 0x7712, 0x34C0, 0x0000, 0x7910]) == 1
    assert read_hex("edges_info.hex")[3] == 0x11


def test_special_case_files_reject_wrong_scale():
    with pytest.raises(AssertionError):
        check_case_files("special", [0x0000, 0x3F80])


def test_zero_case_files():
    expected = [0x0000, 0x0080, 0x0000, 0x0100, 0x0000, 0x0200, 0x0000, 0x0400, 0x0800, 0x1000, 0x2000, 0x4000]
    assert check_case_files("zero", expected) == 1
    scales = read_hex("zero_scale_s0.hex")
    assert [model.scale_is_zero(scale) for scale in scales] == [True, False] * 3 + [True] + [False] * 6
    assert read_hex("zero_info.hex") == [1024, 13, 1, 0]


def test_shared_coefficient_set():
    assert read_hex("hid4096_coef.hex") == read_hex("hid2048_coef.hex")
