# ==============================================================================
# rqp_model.py
# Bit-exact model of the rotation and INT4 quantizer
# ==============================================================================

from collections import namedtuple
from fractions import Fraction

import numpy

BLOCK = 32
SET_BLOCKS = 16
SET_BEATS = 1024
PARTITIONS = 4
CHANNELS_PER_BEAT = 4
CHANNELS_PER_OUTPUT_BEAT = 32
CHANNELS_PER_QUANT_WORD = 8

BF16_LARGEST = 0x7F7F
BF16_INF = 0x7F80
Q_LIMIT = 7

TokenResult = namedtuple(
    "TokenResult",
    ["rotated", "absmax", "scale", "quant", "special", "zero"],
)


# ------------------------------------------------------------------------------
# BF16 fields and rounding
# ------------------------------------------------------------------------------

def bf16_fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def bf16_pack(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def bf16_value(value):
    sign, exponent, fraction = bf16_fields(value)
    if exponent == 0xFF:
        raise ValueError("Inf or NaN has no exact value")
    if exponent == 0:
        magnitude = Fraction(fraction, 128) * Fraction(2) ** -126
    else:
        magnitude = Fraction(128 + fraction) * Fraction(2) ** (exponent - 134)
    return -magnitude if sign else magnitude


def round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2):
        return whole + 1
    if rest == Fraction(1, 2):
        return whole + (whole & 1)
    return whole


def shift_round_half_even(value, shift):
    # Non-negative integer divided by 2**shift, ties to even
    if shift <= 0:
        return value << -shift
    whole = value >> shift
    rest = value - (whole << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and whole & 1):
        whole += 1
    return whole


# ------------------------------------------------------------------------------
# Input conversion to block floating point
# ------------------------------------------------------------------------------

def treat_input(value):
    # Inf and NaN keep their sign and read as the largest finite value
    sign, exponent, fraction = bf16_fields(value)
    if exponent == 0xFF:
        return sign, 254, 127, True
    return sign, exponent, fraction, False


def convert_block(channels):
    fields = [treat_input(value) for value in channels]
    block_exponent = max(exponent for _, exponent, _, _ in fields)
    special = any(flag for _, _, _, flag in fields)

    mantissas = []
    for sign, exponent, fraction, _ in fields:
        magnitude = 0
        if exponent >= 1:
            step = 3 - (block_exponent - exponent)
            if step >= 0:
                magnitude = (128 + fraction) << step
            else:
                magnitude = (128 + fraction) >> -step
        mantissas.append(-magnitude if sign else magnitude)
    return block_exponent, mantissas, special


# ------------------------------------------------------------------------------
# Rotation
# ------------------------------------------------------------------------------

def coefficient_block_index(channel_block):
    return channel_block % SET_BLOCKS


def rotate_block(mantissas, weights):
    sums = numpy.asarray(weights, dtype=numpy.int64) @ numpy.asarray(mantissas, dtype=numpy.int64)
    accumulators = [int(value) for value in sums]
    for value in accumulators:
        if not -(1 << 23) <= value < (1 << 23):
            raise OverflowError("accumulator outside 24 bits")
    return accumulators


# ------------------------------------------------------------------------------
# Normalization to BF16
# ------------------------------------------------------------------------------

def normalize(accumulator, block_exponent):
    if accumulator == 0 or block_exponent == 0:
        return 0x0000
    sign = 1 if accumulator < 0 else 0
    magnitude = abs(accumulator)

    leading = magnitude.bit_length() - 1
    if leading <= 7:
        significand = magnitude << (7 - leading)
    else:
        significand = shift_round_half_even(magnitude, leading - 7)
    if significand == 256:
        leading += 1
        significand = 128

    exponent = leading + block_exponent - 17
    if exponent >= 255:
        return bf16_pack(sign, 254, 127)
    if exponent <= 0:
        return 0x0000
    return bf16_pack(sign, exponent, significand - 128)


# ------------------------------------------------------------------------------
# Absolute maximum and scale
# ------------------------------------------------------------------------------

def magnitude_bits(value):
    return value & 0x7FFF


def token_absmax(rotated):
    return max(magnitude_bits(value) for value in rotated)


def partition_channels(channel_count, partition):
    for block in range(partition, channel_count // BLOCK, PARTITIONS):
        yield from range(block * BLOCK, (block + 1) * BLOCK)


def partition_absmax(rotated, partition):
    return max(magnitude_bits(rotated[channel]) for channel in partition_channels(len(rotated), partition))


def scale_of(absmax):
    if absmax == 0:
        return 0x0000
    quotient = bf16_value(absmax) / 7

    exponent = quotient.numerator.bit_length() - quotient.denominator.bit_length()
    if quotient < Fraction(2) ** exponent:
        exponent -= 1
    significand = round_half_even(quotient / Fraction(2) ** exponent * 128)
    if significand == 256:
        exponent += 1
        significand = 128

    biased = exponent + 127
    if biased <= 0:
        return 0x0000
    return bf16_pack(0, biased, significand - 128)


def scale_is_zero(scale):
    # Taken from the whole scale, so an all-zero token and a flushed one agree
    return scale == 0x0000


def error_zero(scales, flag=False):
    # ERROR.zero after these scales have left, from a flag of the given value
    return flag or any(scale_is_zero(scale) for scale in scales)


# ------------------------------------------------------------------------------
# Reciprocal table
# ------------------------------------------------------------------------------

def reciprocal(scale):
    # Returns the table significand R and the exponent adjust bit
    if scale == 0:
        return 0, 0
    fraction = scale & 0x7F
    if fraction == 0:
        return 32768, 1
    return round_half_even(Fraction(1 << 23, 128 + fraction)), 0


def reciprocal_table():
    return [reciprocal(bf16_pack(0, 127, fraction)) for fraction in range(128)]


def reciprocal_value(scale):
    significand, adjust = reciprocal(scale)
    _, exponent, _ = bf16_fields(scale)
    return significand * Fraction(2) ** (111 - exponent + adjust)


# ------------------------------------------------------------------------------
# Quantizer
# ------------------------------------------------------------------------------

def quantize(value, scale):
    if magnitude_bits(value) == 0 or scale == 0:
        return 0
    sign, exponent, fraction = bf16_fields(value)
    significand, adjust = reciprocal(scale)
    _, scale_exponent, _ = bf16_fields(scale)

    product = (128 + fraction) * significand
    shift = 23 + scale_exponent - adjust - exponent
    if shift >= 25:
        return 0
    magnitude = min(shift_round_half_even(product, shift), Q_LIMIT)
    return -magnitude if sign else magnitude


def int4(level):
    return level & 0xF


# ------------------------------------------------------------------------------
# Whole token
# ------------------------------------------------------------------------------

def process_token(channels, coefficient_set):
    if len(channels) % (BLOCK * PARTITIONS) != 0:
        raise ValueError("hidden size must be a multiple of 128")
    weights = numpy.asarray(coefficient_set, dtype=numpy.int64)

    rotated = []
    special = False
    for block in range(len(channels) // BLOCK):
        block_exponent, mantissas, flag = convert_block(channels[block * BLOCK:(block + 1) * BLOCK])
        special = special or flag
        accumulators = rotate_block(mantissas, weights[coefficient_block_index(block)])
        rotated.extend(normalize(value, block_exponent) for value in accumulators)

    absmax = token_absmax(rotated)
    scale = scale_of(absmax)
    quant = [quantize(value, scale) for value in rotated]
    return TokenResult(rotated, absmax, scale, quant, special, scale_is_zero(scale))


# ------------------------------------------------------------------------------
# Activation beats
# ------------------------------------------------------------------------------

def activation_beats(channels):
    beats = []
    for start in range(0, len(channels), CHANNELS_PER_BEAT):
        beat = 0
        for lane in range(CHANNELS_PER_BEAT):
            beat |= channels[start + lane] << (16 * lane)
        beats.append(beat)
    return beats


def channels_from_activation_beats(beats):
    return [(beat >> (16 * lane)) & 0xFFFF for beat in beats for lane in range(CHANNELS_PER_BEAT)]


# ------------------------------------------------------------------------------
# Coefficient beats
# ------------------------------------------------------------------------------

def coefficient_position(beat_index):
    # Returns block b, half h and column j of a beat within its set
    return beat_index // 64, (beat_index // 32) % 2, beat_index % 32


def coefficient_destination(beat_index):
    # Returns the partition and the word address in its loading SRAM
    block, half, column = coefficient_position(beat_index)
    return block % PARTITIONS, 64 * (block // PARTITIONS) + 32 * half + column


def coefficient_beats(coefficient_set):
    beats = []
    for beat_index in range(SET_BEATS):
        block, half, column = coefficient_position(beat_index)
        beat = 0
        for byte in range(16):
            beat |= (int(coefficient_set[block][16 * half + byte][column]) & 0xFF) << (8 * byte)
        beats.append(beat)
    return beats


def coefficients_from_beats(beats):
    coefficient_set = [[[0] * BLOCK for _ in range(BLOCK)] for _ in range(SET_BLOCKS)]
    for beat_index, beat in enumerate(beats):
        block, half, column = coefficient_position(beat_index)
        for byte in range(16):
            weight = (beat >> (8 * byte)) & 0xFF
            coefficient_set[block][16 * half + byte][column] = weight - 256 if weight & 0x80 else weight
    return coefficient_set


# ------------------------------------------------------------------------------
# Output beats and partition words
# ------------------------------------------------------------------------------

def pack_levels(levels):
    word = 0
    for position, level in enumerate(levels):
        word |= int4(level) << (4 * position)
    return word


def output_beats(quant):
    step = CHANNELS_PER_OUTPUT_BEAT
    return [pack_levels(quant[start:start + step]) for start in range(0, len(quant), step)]


def partition_quant_words(quant, partition):
    step = CHANNELS_PER_QUANT_WORD
    words = []
    for block in range(partition, len(quant) // BLOCK, PARTITIONS):
        for start in range(block * BLOCK, (block + 1) * BLOCK, step):
            words.append(pack_levels(quant[start:start + step]))
    return words
