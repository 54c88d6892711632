#!/usr/bin/env python3
"""Nottoway-XENG case generator

Every case NAME is four plain $readmemh files, one hexadecimal word a line and
no comment:

    NAME_cfg.hex   32-bit words: INTLEN, EPOCH, SKYCHAN, blocks B, frames F,
                   evaluation enabled (0 or 1)
    NAME_coef.hex  64 words of 64 bits, c0, c1 and c2 of input i at 3i to 3i+2,
                   words 48 to 63 zero
    NAME_in.hex    B * 1536 input words of 64 bits in stream order
    NAME_vis.hex   F * 3840 beats of 32 bits in frame order

The same seed always gives the same files.
"""

import argparse
import os
import random
import sys

import xeng_model as model


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def quantize(value):
    return max(-8, min(7, round(value)))


def random_blocks(rng, count):
    return [[rng.getrandbits(64) for _ in range(model.WORDS_PER_BLOCK)] for _ in range(count)]


def source_blocks(rng, count):
    # Add one common source to every input, so the cross products show the fringe
    blocks = []
    for _ in range(count):
        samples = []
        for _ in range(model.SAMPLES_PER_BLOCK):
            row = []
            for _ in range(model.CHANNELS):
                common = (rng.gauss(0, 2.5), rng.gauss(0, 2.5))
                row.append([(quantize(common[0] + rng.gauss(0, 1.0)), quantize(common[1] + rng.gauss(0, 1.0)))
                            for _ in range(model.INPUTS)])
            samples.append(row)
        blocks.append(model.encode_block(samples))
    return blocks


def fringe_coefficients(rng, skychan):
    # Aim c1 at 0.05 to 0.3 of a turn per block at SKYCHAN. c0 spans all 64
    # bits, so the wrap and the sign of the Horner sum are both exercised.
    coef = [0] * 64
    for i in range(model.INPUTS):
        turns = rng.uniform(0.05, 0.3) * rng.choice((-1, 1))
        coef[3 * i] = model.signed(rng.getrandbits(64), 64)
        coef[3 * i + 1] = round(turns / skychan * 2 ** 32)
        coef[3 * i + 2] = rng.randrange(-(1 << 20), 1 << 20)
    return coef


def write_case(folder, name, coef, intlen, epoch, skychan, blocks, eval_enabled):
    frames = model.run(coef, intlen, epoch, skychan, blocks, eval_enabled)
    config = [intlen, epoch, skychan, len(blocks), len(frames), int(eval_enabled)]
    write_hex(os.path.join(folder, f"{name}_cfg.hex"), config, 8)
    write_hex(os.path.join(folder, f"{name}_coef.hex"), coef, 16)
    write_hex(os.path.join(folder, f"{name}_in.hex"), [word for block in blocks for word in block], 16)
    write_hex(os.path.join(folder, f"{name}_vis.hex"), [beat for frame in frames for beat in frame], 8)
    print(f"wrote {name}: {len(blocks)} blocks, {len(frames)} frames")


def main():
    parser = argparse.ArgumentParser(description="write the model's test cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Write smoke with evaluation off
    write_case(args.out, "smoke", [0] * 64, 3, 0, 0, random_blocks(rng, 3), False)

    # Write poly across the wrap of the block number
    skychan = rng.randrange(100, 4000)
    write_case(args.out, "poly", fringe_coefficients(rng, skychan), 3, 0xFFFF, skychan, source_blocks(rng, 3), True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
