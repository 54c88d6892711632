#!/usr/bin/env python3
# Reference model self-checks

import argparse
import os
import random
import sys

import xeng_model as model

CASES_DEFAULT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
cases = CASES_DEFAULT
ALL_SAMPLES = [(real, imag) for real in range(-8, 8) for imag in range(-8, 8)]


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


def clip(value):
    return max(-7, min(7, value))


def test_routing():
    expect(model.route_word(0, 0), (0, 0, 0, 0, True), "word 0")
    expect(model.route_word(13, 0), (6, 1, 2, 0, False), "word 13")
    expect(model.route_word(12, 0).first, True, "word 12 of sample 0")
    expect(model.route_word(12, 1).first, False, "word 12 of sample 1")
    expect(model.route_word(23, 5), (11, 1, 3, 2, False), "word 23")
    firsts = [k for k in range(24) if model.route_word(k, 0).first]
    expect(firsts, [0, 6, 12, 18], "first words")


def test_word_layout():
    samples = model.unpack_word(0x0000_0000_0000_718F)
    expect(samples[0], (-1, -8), "byte 0")
    expect(samples[1], (1, 7), "byte 1")
    word = random.Random(3).getrandbits(64)
    expect(model.pack_word(model.unpack_word(word)), word, "pack after unpack")
    block = [random.Random(4).getrandbits(64) for _ in range(model.WORDS_PER_BLOCK)]
    expect(model.encode_block(model.decode_block(block)), block, "encode after decode")


def test_sine_table():
    expect(len(model.SINE_TABLE), 257, "table length")
    for k, value in [(0, 0), (1, 1), (85, 64), (128, 91), (171, 111), (255, 128), (256, 128)]:
        expect(model.SINE_TABLE[k], value, f"T({k})")
    steps = [b - a for a, b in zip(model.SINE_TABLE, model.SINE_TABLE[1:])]
    expect(min(steps) >= 0, True, "table rises")


def test_quadrants():
    expect(model.cos_sin(0), (128, 0), "p = 0")
    expect(model.cos_sin(256), (0, 128), "p = 256")
    expect(model.cos_sin(512), (-128, 0), "p = 512")
    expect(model.cos_sin(768), (0, -128), "p = 768")
    expect(model.cos_sin(128), (91, 91), "p = 128")
    expect(model.cos_sin(640), (-91, -91), "p = 640")
    expect(model.phase_index(0xFFE0), 0, "phase index wraps")
    expect(model.phase_index(0xFFDF), 1023, "phase index below wrap")


def test_phase_zero():
    for sample in ALL_SAMPLES:
        expect(model.rotate(sample, 0), (clip(sample[0]), clip(sample[1])), f"phase 0 of {sample}")
    expect(model.rotate((-8, 3), 0), (-7, 3), "-8 becomes -7")


def test_quarter_turn():
    for sample in ALL_SAMPLES:
        real, imag = sample
        expect(model.rotate(sample, 0x4000), (clip(imag), clip(-real)), f"quarter turn of {sample}")
        expect(model.rotate(sample, 0x4000 + 31), (clip(imag), clip(-real)), f"near quarter turn of {sample}")
        expect(model.rotate(sample, 0xC000), (clip(-imag), clip(real)), f"minus quarter turn of {sample}")


def test_rounding():
    for value, rounded in [(64, 1), (-64, -1), (192, 2), (-192, -2), (63, 0), (-63, 0), (65, 1), (-65, -1), (0, 0)]:
        expect(model.round_shift(value), rounded, f"round {value}/128")

    # Take p = 85, where S = T(85) = 64 gives a tie in both parts
    expect(model.rotate((0, 1), 85 * 64), (1, 1), "tie on the real part")
    expect(model.rotate((1, 0), 85 * 64), (1, -1), "tie on the imaginary part")
    expect(model.rotate((0, -1), 85 * 64), (-1, -1), "negative tie on the real part")
    expect(model.rotate((7, 7), 0x2000), (7, 0), "saturation at 45 degrees")


def test_evaluation():
    terms = model.evaluate_input(1 << 31, 0, 0, 0, 3)
    expect((terms.d, terms.f, terms.offset, terms.slope), (1 << 31, 1 << 31, 0x8000, 0x8000), "half a sample")

    terms = model.evaluate_input(0, (1 << 32) + (1 << 20), 0, 3, 5)
    expect((terms.d, terms.offset, terms.slope), (0x300000, 0xF0, 0x30), "c1 at block 3")

    # Take c2 = 2^62 at m = 4, where m * c2 wraps to zero in 64 bits
    terms = model.evaluate_input(7, 11, 1 << 62, 4, 1)
    expect(terms.tau, 7 + 4 * 11, "Horner wrap")

    terms = model.evaluate_input(-(1 << 16) & model.MASK64, 0, 0, 0, 1)
    expect((terms.offset, terms.slope), (0xFFFF, 0xFFFF), "negative c0")
    expect(model.phase(terms.offset, terms.slope, 1), 0xFFFE, "phase wraps")

    expect(model.evaluate_input(0, 1 << 16, 0, 0x10001, 1).slope, 1, "block number has 16 bits")
    expect(model.phase(0x1234, 0x0100, 11), 0x1234 + 0x0B00, "phase of channel 11")

    coef = [0] * 64
    coef[3 * 5] = 1 << 30
    phase_set = model.evaluate_set(coef, 0, 2)
    expect(phase_set[5], (0x8000, 0x4000), "set of input 5")
    expect(phase_set[4], (0, 0), "set of input 4")


def test_bank_word():
    group = [(1, -1), (2, -2), (3, -3), (-8, 7)]
    address, data, mask = model.bank_write(2, 3, 63, group)
    expect(address, 383, "last address of a block")
    expect(data, 0x78_D3_E2_F1 << 32, "odd sample data")
    expect(mask, 0xFFFF_FFFF_0000_0000, "odd sample mask")
    address, data, mask = model.bank_write(0, 1, 4, group)
    expect((address, data, mask), (34, 0x78_D3_E2_F1, 0xFFFF_FFFF), "even sample")


def test_correlation():
    rng = random.Random(5)
    samples = [[(rng.randrange(-7, 8), rng.randrange(-7, 8)) for _ in range(16)] for _ in range(64)]
    products = model.correlate_channel(samples)
    for t, (a, b) in enumerate(model.TILES):
        for r in range(4):
            for c in range(4):
                real = imag = 0
                for s in range(64):
                    ar, ai = samples[s][4 * a + r]
                    br, bi = samples[s][4 * b + c]
                    real += ar * br + ai * bi
                    imag += ai * br - ar * bi
                expect(products[model.product_index(t, r, c)], (real, imag), f"product {t} {r} {c}")


def test_integration():
    def block(value):
        return [[(value, -value)] * 160 for _ in range(12)]

    banks = model.integrate([block((1 << 31) - 1)] * 3, 3)
    expect(banks[0][0][0], (0x7FFFFFFD, 0x80000003), "32-bit wrap")
    expect(len(model.integrate([block(1)] * 7, 0)), 2, "INTLEN 0 acts as 3")
    expect(len(model.integrate([block(1)] * 8, 4)), 2, "INTLEN 4")
    expect(model.integrate([block(1)] * 8, 4)[1][11][159], (4, 0xFFFFFFFC), "sum of 4")


def test_frame_order():
    bank = [[(1000 * g + index, -(1000 * g + index)) for index in range(160)] for g in range(12)]
    frame = model.dump_frame(bank)
    expect(len(frame), 3840, "frame length")
    expect(frame[0:2], [0, -0], "beat 0 and 1")
    expect(frame[2 * 17], 17, "channel 0 product 17")
    expect(frame[959], -(2000 + 159), "last beat of partition 0")
    expect(frame[960], 3000, "first beat of partition 1")
    expect(frame[model.beat_index(3, 2, 9, 3, 3, 1)], -(11000 + 159), "last beat")
    expect([beat for beat in range(3840) if model.last_beat(beat)], [3839], "last flag")

    # Put one sample on input 5 of channel 7 and find its autocorrelation
    samples = [[[(0, 0)] * 16 for _ in range(12)] for _ in range(64)]
    samples[10][7][5] = (3, -2)
    blocks = [model.encode_block(samples)] * 3
    frame = model.run([0] * 64, 3, 0, 0, blocks, False)[0]
    nonzero = [beat for beat in range(3840) if frame[beat]]
    expect(nonzero, [2378], "beats of one autocorrelation")
    expect(frame[2378], 3 * 13, "autocorrelation value")


def test_phase_override():
    rng = random.Random(6)
    blocks = [[rng.getrandbits(64) for _ in range(model.WORDS_PER_BLOCK)] for _ in range(3)]
    coef = [rng.getrandbits(64) for _ in range(48)] + [0] * 16
    default = model.run(coef, 3, 40, 7, blocks, True)
    sets = [model.evaluate_set(coef, 40 + b, 7) for b in range(3)]
    expect(model.run(coef, 3, 40, 7, blocks, True, sets), default, "override with the same sets")
    expect(model.run(coef, 3, 40, 7, blocks, True, [None, sets[1], None]), default, "partial override")
    stale = [sets[0], sets[0], sets[2]]
    expect(model.run(coef, 3, 40, 7, blocks, True, stale) != default, True, "stale set changes the frame")
    expect(model.run(coef, 3, 40, 7, blocks, False), model.run([0] * 64, 3, 0, 0, blocks, True), "evaluation off")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_stored_cases():
    for name in ("smoke", "poly"):
        config = read_hex(os.path.join(cases, f"{name}_cfg.hex"))
        coef = read_hex(os.path.join(cases, f"{name}_coef.hex"))
        words = read_hex(os.path.join(cases, f"{name}_in.hex"))
        beats = read_hex(os.path.join(cases, f"{name}_vis.hex"))
        intlen, epoch, skychan, block_count, frame_count, eval_enabled = config
        expect(len(words), block_count * model.WORDS_PER_BLOCK, f"{name} input length")
        expect(len(beats), frame_count * model.BEATS_PER_FRAME, f"{name} beat count")
        blocks = [words[b * 1536:(b + 1) * 1536] for b in range(block_count)]
        frames = model.run(coef, intlen, epoch, skychan, blocks, bool(eval_enabled))
        expect(len(frames), frame_count, f"{name} frames")
        for beat, (actual, stored) in enumerate(zip([v for f in frames for v in f], beats)):
            expect(actual & model.MASK32, stored, f"{name} beat {beat}")


TESTS = [
    test_routing,
    test_word_layout,
    test_sine_table,
    test_quadrants,
    test_phase_zero,
    test_quarter_turn,
    test_rounding,
    test_evaluation,
    test_bank_word,
    test_correlation,
    test_integration,
    test_frame_order,
    test_phase_override,
    test_stored_cases,
]


def main():
    parser = argparse.ArgumentParser(description="reference model self-checks")
    parser.add_argument("--bad-table", action="store_true", help="corrupt T(128) to show that the checks fail")
    parser.add_argument("--cases", default=CASES_DEFAULT, help="folder of the stored cases")
    args = parser.parse_args()
    global cases
    cases = args.cases
    if args.bad_table:
        model.SINE_TABLE[128] -= 1

    passed = failed = 0
    for test in TESTS:
        name = test.__name__[len("test_"):]
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}", flush=True)
        else:
            passed += 1
            print(f"PASS {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
