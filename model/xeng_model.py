#!/usr/bin/env python3
# Nottoway-XENG reference model

import argparse
import math
import re
import sys
from collections import namedtuple

import numpy as np

INPUTS = 16
CHANNELS = 12
PARTITIONS = 4
CHANNELS_PER_PARTITION = 3
WORDS_PER_SAMPLE = 24
SAMPLES_PER_BLOCK = 64
WORDS_PER_BLOCK = WORDS_PER_SAMPLE * SAMPLES_PER_BLOCK
MIN_INTLEN = 3
PRODUCTS_PER_CHANNEL = 160
BEATS_PER_PARTITION = 960
BEATS_PER_FRAME = 3840

TILES = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Sample input

Route = namedtuple("Route", "channel half partition local first")


def route_word(k, sample=0):
    channel = k // 2
    partition = k // 6
    first = sample == 0 and k == 6 * partition
    return Route(channel, k % 2, partition, channel - CHANNELS_PER_PARTITION * partition, first)


def unpack_word(word):
    samples = []
    for j in range(8):
        byte = (word >> (8 * j)) & 0xFF
        samples.append((signed(byte, 4), signed(byte >> 4, 4)))
    return samples


def pack_byte(sample):
    real, imag = sample
    return ((imag & 0xF) << 4) | (real & 0xF)


def pack_word(samples):
    word = 0
    for j, sample in enumerate(samples):
        word |= pack_byte(sample) << (8 * j)
    return word


def decode_block(words):
    if len(words) != WORDS_PER_BLOCK:
        raise ValueError(f"block has {len(words)} words, expected {WORDS_PER_BLOCK}")
    samples = [[[None] * INPUTS for _ in range(CHANNELS)] for _ in range(SAMPLES_PER_BLOCK)]
    for index, word in enumerate(words):
        s, k = divmod(index, WORDS_PER_SAMPLE)
        route = route_word(k, s)
        for j, sample in enumerate(unpack_word(word)):
            samples[s][route.channel][8 * route.half + j] = sample
    return samples


def encode_block(samples):
    words = []
    for s in range(SAMPLES_PER_BLOCK):
        for k in range(WORDS_PER_SAMPLE):
            route = route_word(k, s)
            words.append(pack_word(samples[s][route.channel][8 * route.half:8 * route.half + 8]))
    return words


# Delay evaluation

DelayTerms = namedtuple("DelayTerms", "tau d f offset slope")


def evaluate_input(c0, c1, c2, block_number, skychan):
    m = block_number & MASK16
    tau = (c0 + m * ((c1 + m * c2) & MASK64)) & MASK64
    d = tau & MASK32
    f = ((skychan & MASK16) * d) & MASK32
    return DelayTerms(tau, d, f, f >> 16, d >> 16)


def evaluate_set(coef, block_number, skychan):
    phase_set = []
    for i in range(INPUTS):
        c0, c1, c2 = (coef[3 * i + n] & MASK64 for n in range(3))
        terms = evaluate_input(c0, c1, c2, block_number, skychan)
        phase_set.append((terms.offset, terms.slope))
    return phase_set


def zero_set():
    return [(0, 0)] * INPUTS


def phase(offset, slope, channel):
    return (offset + channel * slope) & MASK16


# Sample rotation

def sine_table():
    # Round with floor(x + 0.5) because Python's round() goes to even on a tie
    return [math.floor(128 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]


SINE_TABLE = sine_table()


def phase_index(phi):
    return ((phi + 32) >> 6) & 0x3FF


def cos_sin(p):
    table = SINE_TABLE
    quadrant, r = p >> 8, p & 0xFF
    if quadrant == 0:
        return table[256 - r], table[r]
    if quadrant == 1:
        return -table[r], table[256 - r]
    if quadrant == 2:
        return -table[256 - r], -table[r]
    return table[r], -table[256 - r]


def round_shift(value):
    return (value + 64 - (value < 0)) >> 7


def saturate7(value):
    return max(-7, min(7, value))


def rotate(sample, phi):
    real, imag = sample
    cosine, sine = cos_sin(phase_index(phi))
    v_real = real * cosine + imag * sine
    v_imag = imag * cosine - real * sine
    return saturate7(round_shift(v_real)), saturate7(round_shift(v_imag))


def rotate_block(samples, phase_set):
    rotated = []
    for s in range(SAMPLES_PER_BLOCK):
        row = []
        for g in range(CHANNELS):
            row.append([rotate(samples[s][g][i], phase(*phase_set[i], g)) for i in range(INPUTS)])
        rotated.append(row)
    return rotated


# Corner-turn bank word

def bank_address(local, group, sample):
    return (local << 7) | (group << 5) | (sample >> 1)


def bank_write(local, group, sample, group_samples):
    data = 0
    for j, value in enumerate(group_samples):
        data |= pack_byte(value) << (8 * j)
    shift = 32 * (sample & 1)
    return bank_address(local, group, sample), data << shift, MASK32 << shift


# Correlation

def product_index(tile, row, column):
    return 16 * tile + 4 * row + column


def correlate_channel(channel_samples):
    samples = np.array(channel_samples, dtype=np.int64)
    real, imag = samples[:, :, 0], samples[:, :, 1]
    products = [None] * PRODUCTS_PER_CHANNEL
    for t, (a, b) in enumerate(TILES):
        ar, ai = real[:, 4 * a:4 * a + 4], imag[:, 4 * a:4 * a + 4]
        br, bi = real[:, 4 * b:4 * b + 4], imag[:, 4 * b:4 * b + 4]
        v_real = ar.T @ br + ai.T @ bi
        v_imag = ai.T @ br - ar.T @ bi
        for r in range(4):
            for c in range(4):
                products[product_index(t, r, c)] = (int(v_real[r, c]), int(v_imag[r, c]))
    return products


def correlate_block(rotated):
    return [correlate_channel([rotated[s][g] for s in range(SAMPLES_PER_BLOCK)]) for g in range(CHANNELS)]


# Integration

def integrate(block_products, intlen):
    length = max(intlen & MASK16, MIN_INTLEN)
    banks = []
    for start in range(0, len(block_products) - length + 1, length):
        bank = [[(0, 0)] * PRODUCTS_PER_CHANNEL for _ in range(CHANNELS)]
        for products in block_products[start:start + length]:
            for g in range(CHANNELS):
                bank[g] = [((x[0] + y[0]) & MASK32, (x[1] + y[1]) & MASK32) for x, y in zip(bank[g], products[g])]
        banks.append(bank)
    return banks


# Dump frame

def beat_index(partition, local, tile, row, column, part):
    return BEATS_PER_PARTITION * partition + 320 * local + 2 * product_index(tile, row, column) + part


def dump_frame(bank):
    frame = [None] * BEATS_PER_FRAME
    for g in range(CHANNELS):
        partition, local = divmod(g, CHANNELS_PER_PARTITION)
        for t in range(len(TILES)):
            for r in range(4):
                for c in range(4):
                    value = bank[g][product_index(t, r, c)]
                    for part in range(2):
                        frame[beat_index(partition, local, t, r, c, part)] = value[part]
    return frame


def last_beat(beat):
    return beat == BEATS_PER_FRAME - 1


# Top level

def run(coef, intlen, epoch, skychan, blocks, eval_enabled, set_per_block=None):
    """Return the dump frames, each a list of 3,840 unsigned 32-bit beats.

    Every block is a list of 1,536 input words. An entry of set_per_block
    replaces the phase set of its block (16 pairs of offset and slope), and
    None keeps the set that evaluation gives.
    """
    products = []
    for b, words in enumerate(blocks):
        phase_set = None
        if set_per_block is not None and b < len(set_per_block):
            phase_set = set_per_block[b]
        if phase_set is None:
            phase_set = evaluate_set(coef, epoch + b, skychan) if eval_enabled else zero_set()
        rotated = rotate_block(decode_block(words), phase_set)
        products.append(correlate_block(rotated))
    return [dump_frame(bank) for bank in integrate(products, intlen)]


# Sine table in SystemVerilog

def sine_case_items():
    return [f"9'd{k}: sine = 8'd{value};" for k, value in enumerate(SINE_TABLE)]


NUMBER = r"(?:\d+\s*)?'[sS]?[dDhHbB]\s*[0-9a-fA-F_]+|\d+"
ARRAY_LITERAL = re.compile(r"\[\s*257\s*\]\s*=\s*'\{([^}]*)\}")
CASE_ITEM = re.compile(rf"({NUMBER})\s*:\s*[A-Za-z_][\w.\[\]:]*\s*<?=\s*({NUMBER})\s*;")


def verilog_number(text):
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        return int(text)
    base_char = text.split("'")[1].lstrip("sS")[0].lower()
    digits = text.split("'")[1].lstrip("sS")[1:]
    return int(digits, {"d": 10, "h": 16, "b": 2}[base_char])


def check_sine(path):
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1

    # Collect every case item, or else the one array literal
    found = {}
    errors = []
    for match in CASE_ITEM.finditer(text):
        k, value = verilog_number(match.group(1)), verilog_number(match.group(2))
        if k in found:
            errors.append(f"index {k} appears twice")
        found[k] = value
    literal = ARRAY_LITERAL.search(text)
    if not found and literal:
        values = [v.strip() for v in literal.group(1).split(",")]
        found = {k: verilog_number(v) for k, v in enumerate(values)}

    # Compare with the model
    for k, expected in enumerate(SINE_TABLE):
        if k not in found:
            errors.append(f"index {k} missing")
        elif found[k] != expected:
            errors.append(f"index {k}: file has {found[k]}, model has {expected}")
    for k in sorted(set(found) - set(range(len(SINE_TABLE)))):
        errors.append(f"index {k} is outside 0 to 256")

    for line in errors:
        print(f"mismatch: {line}")
    if errors:
        print(f"FAIL {path}: {len(errors)} sine table errors")
        return 1
    print(f"PASS {path}: {len(found)} sine table entries match the model")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Nottoway-XENG reference model")
    parser.add_argument("--sine-table", action="store_true", help="print the sine table as case items")
    parser.add_argument("--check-sine", metavar="FILE", help="compare the case items or the 257-entry array literal in FILE with the model")
    args = parser.parse_args()
    if args.sine_table:
        print("\n".join(sine_case_items()))
        return 0
    if args.check_sine:
        return check_sine(args.check_sine)
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
