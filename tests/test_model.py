import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import chn_model as model  # noqa: E402
import make_golden  # noqa: E402

GOLDEN = ROOT / "tests" / "cases" / "golden"
TAPS = make_golden.branch_taps(make_golden.prototype())


def rounded(value, shift):
    return math.floor(Fraction(value, 1 << shift) + Fraction(1, 2))


# RESIDUES

def test_residue_identities():
    generator = random.Random(7)
    assert 2 ** 14 % 3 == 1
    assert [model.mod3(x) for x in (-8192, -2, -1, 0, 1, 8191)] == [1, 1, 2, 0, 1, 1]
    for _ in range(2000):
        a = generator.randint(-2 ** 30, 2 ** 30)
        b = generator.randint(-2 ** 16, 2 ** 16)
        assert model.mod3(a + b) == (model.mod3(a) + model.mod3(b)) % 3
        assert model.mod3(a - b) == (model.mod3(a) - model.mod3(b)) % 3
        assert model.mod3(a * b) == model.mod3(a) * model.mod3(b) % 3
        assert model.mod3(a << 14) == model.mod3(a)


def test_word_residues():
    for i, q in [(-8192, 8191), (-1, 0), (5, -7), (8191, -8192)]:
        word = model.pack_fft_word(i, q)
        assert model.unpack_fft_word(word) == (i, q, i % 3, q % 3)
        assert word >> 30 == q % 3 and (word >> 28) & 3 == i % 3
    for i, q in [(-2048, 2047), (-1, 1)]:
        assert model.unpack_branch_word(model.pack_branch_word(i, q)) == (i, q, i % 3, q % 3)
    assert model.coef_res(0x8000_7fff) == (((-32768) % 3) << 2) | (32767 % 3)


def test_shadows_agree_on_clean_frames():
    samples = make_golden.beam_samples(1)
    for result in model.run_slice(samples, TAPS):
        computation = result.computations[0]
        assert len(result.computations) == 1 and not result.flag
        assert computation.filter.mismatches == [] and computation.fft.mismatches == []
        for stage in computation.fft.stages:
            for word in stage:
                i, q, residue_i, residue_q = model.unpack_fft_word(word)
                assert (residue_i, residue_q) == (i % 3, q % 3)


def test_injected_errors():
    samples = make_golden.beam_samples(0)[:8 * 64]
    clean = model.run_slice(samples, TAPS)
    inject = {2: ("filter",), 4: ("fft",), 6: ("double",)}
    results = model.run_slice(samples, TAPS, inject=inject)
    for frame in (2, 4):
        assert len(results[frame].computations) == 2
        assert results[frame].computations[0].error
        assert not results[frame].flag
        assert results[frame].words == clean[frame].words
    assert results[2].computations[0].filter.mismatches == [0]
    assert results[4].computations[0].fft.mismatches == [(0, 0)]
    assert results[6].flag and len(results[6].computations) == 2
    assert all(computation.error for computation in results[6].computations)
    for frame in (0, 1, 3, 5, 7):
        assert len(results[frame].computations) == 1


def test_gain_repeat():
    word = model.pack_fft_word(-5000, 3001)
    clean = model.apply_gain(word, 40000)
    assert clean == (model.pack_out_data(rounded(-5000 * 40000, 14), rounded(3001 * 40000, 14)), 1, False)
    once = model.apply_gain(word, 40000, corrupted=1)
    assert once.attempts == 2 and not once.error and once.data == clean.data
    twice = model.apply_gain(word, 40000, corrupted=2)
    assert twice.attempts == 2 and twice.error


# POLYPHASE FILTER

def test_filter_impulse_returns_taps():
    store = model.BranchStore()
    branch = 37
    for frame in range(10):
        samples = [(0, 0)] * 64
        if frame == 0:
            samples[branch] = (1, -1)
        store.write_frame(frame, samples)
        result = model.filter_frame(store, TAPS, frame)
        for b, accumulator in enumerate(result.accumulators):
            tap = TAPS[b][frame] if b == branch and frame < 8 else 0
            assert accumulator == (tap, -tap)


def test_filter_rounding_and_saturation():
    generator = random.Random(3)
    store = model.BranchStore()
    for frame in range(8):
        store.write_frame(frame, [(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
                                  for _ in range(64)])
    result = model.filter_frame(store, TAPS, 7)
    for (i, q), (acc_i, acc_q) in zip(result.words, result.accumulators):
        assert (i, q) == (rounded(acc_i, 16), rounded(acc_q, 16))
    assert result.saturations == []

    # ties round towards plus infinity
    halves = [[16384] * 8 for _ in range(64)]
    store = model.BranchStore()
    store.write_frame(0, [(1, -1), (3, -3)] * 32)
    store.write_frame(1, [(1, -1), (3, -3)] * 32)
    result = model.filter_frame(store, halves, 1)
    assert result.accumulators[:2] == [(2 ** 15, -2 ** 15), (3 * 2 ** 15, -3 * 2 ** 15)]
    assert result.words[:2] == [(1, 0), (2, -1)]

    # every tap -32768 on samples of -2048 gives exactly 2^29
    corner = [[-32768] * 8 for _ in range(64)]
    store = model.BranchStore()
    for frame in range(8):
        store.write_frame(frame, [(-2048, 2047)] * 64)
    result = model.filter_frame(store, corner, 7)
    assert result.accumulators[0] == (2 ** 29, -2047 * 32768 * 8)
    assert result.words[0] == (8191, rounded(-2047 * 32768 * 8, 16))
    assert result.saturations == list(range(64))


def test_zero_taps_before_start_and_after_drop():
    samples = make_golden.beam_samples(3)[:10 * 64]
    padded = model.run_slice([(0, 0)] * 7 * 64 + samples, TAPS)
    results = model.run_slice(samples, TAPS)
    for frame in range(10):
        assert results[frame].words == padded[frame + 7].words

    # frame 19 goes to the slot that still holds frame 3
    samples = make_golden.beam_samples(3) + make_golden.beam_samples(2)[:8 * 64]
    dropped = model.run_slice(samples, TAPS, dropped={19})
    zeroed = samples[:19 * 64] + [(0, 0)] * 64 + samples[20 * 64:]
    reference = model.run_slice(zeroed, TAPS)
    assert [result.frame for result in dropped] == list(range(19)) + list(range(20, 24))
    for result in dropped:
        assert result.words == reference[result.frame].words


# FFT

def test_twiddle_table():
    table = model.TWIDDLES
    assert len(table) == 32
    assert table[0] == (16384, 0) and table[8] == (11585, -11585) and table[16] == (0, -16384)
    for e, (w_re, w_im) in enumerate(table):
        angle = 2 * np.pi * e / 64
        assert abs(w_re - 16384 * np.cos(angle)) <= 0.5
        assert abs(w_im + 16384 * np.sin(angle)) <= 0.5
        assert math.hypot(w_re, w_im) <= 16384 + math.sqrt(0.5)


def fft_error_bound():
    # Each part is rounded to within half an LSB, so a word to within
    # sqrt(0.5). A quantized twiddle is within sqrt(0.5)/16384 of W, which
    # moves (A + B*W)/2 by at most 8192*sqrt(2)*sqrt(0.5)/16384/2 = 0.25 LSB
    # in stages 2 to 5. An error already present grows at most by the
    # factor (1 + |W|)/2 per stage.
    drift = math.sqrt(0.5) / 16384
    bound = 0.0
    for stage in range(6):
        twiddle_error = 0.25 if stage >= 2 else 0.0
        bound = bound * (1 + drift / 2) + math.sqrt(0.5) + twiddle_error
    return bound


def test_fft_against_numpy():
    generator = np.random.default_rng(11)
    frames = [generator.integers(-5700, 5701, size=(64, 2)).tolist() for _ in range(40)]
    for beam in range(4):
        results = model.run_slice(make_golden.beam_samples(beam)[:8 * 64], TAPS)
        frames.extend(result.computations[0].filter.words for result in results)

    worst = 0.0
    for values in frames:
        result = model.fft_frame(values)
        assert result.saturations == [] and result.mismatches == []
        exact = np.fft.fft(np.array([complex(i, q) for i, q in values])) / 64
        got = np.array([complex(i, q) for i, q in result.channels])
        worst = max(worst, float(np.max(np.abs(got - exact))))
    assert worst <= fft_error_bound()


def test_worst_case_butterfly_saturates():
    result = model.butterfly((8191, 8191), (8191, 8191), model.TWIDDLES[8])
    assert (result.sums[0] + 2 ** 14) >> 15 == 9887
    assert result.u == (8191, 4096) and result.u_saturated
    assert result.v == (-1696, 4096) and not result.v_saturated
    assert not result.mismatch

    # the same operands reach stage 2 (span 4, j = 1, twiddle 8) at indices 1 and 5
    loaded = {0: (8191, 8191), 1: (-8191, -8191), 2: (-8191, 8191), 3: (8191, -8191)}
    values = [(0, 0)] * 64
    for index, value in loaded.items():
        values[model.bitrev6(index)] = value
        values[model.bitrev6(index + 4)] = value
    transform = model.fft_frame(values)
    stage1 = [model.unpack_fft_word(word)[:2] for word in transform.stages[2]]
    assert stage1[1] == stage1[5] == (8191, 8191)
    assert (2, 1) in transform.saturations
    assert model.unpack_fft_word(transform.stages[3][1]) == (8191, 4096, 1, 1)


def test_each_saturated_word_counts():
    result = model.butterfly((8191, 8191), (-8192, -8192), model.TWIDDLES[16])
    assert result.u == (0, 8191) and result.v == (8191, 0)
    assert result.u_saturated and result.v_saturated


# MERGER

def test_merger_order():
    frames = [[[beam * 1000 + frame * 64 + channel for channel in range(64)]
               for frame in range(count)] for beam, count in enumerate((2, 0, 1, 2))]
    stream = model.merge_all_ready(frames)
    beams = [stream[start][0] >> 6 for start in range(0, len(stream), 64)]
    assert beams == [0, 2, 3, 0, 3]
    assert model.check_merged_stream(stream, frames) == [2, 0, 1, 2]

    late = stream[:64] + stream[128:192] + stream[64:128] + stream[192:]
    assert model.check_merged_stream(late, frames) == [2, 0, 1, 2]
    swapped = list(stream)
    swapped[3], swapped[4] = swapped[4], swapped[3]
    with pytest.raises(ValueError):
        model.check_merged_stream(swapped, frames)
    with pytest.raises(ValueError):
        model.check_merged_stream(stream[64:], frames)


# GOLDEN SET

def test_golden_set_is_current():
    files = make_golden.build()
    committed = {path.name for path in GOLDEN.glob("*.hex")}
    assert committed == set(files)
    for name, text in files.items():
        assert (GOLDEN / name).read_text() == text, name


def test_command_line():
    script = str(ROOT / "model" / "chn_model.py")
    chan = subprocess.run([sys.executable, script, "slice", "--coef", str(GOLDEN / "coef.hex"),
                           "--samples", str(GOLDEN / "samples_b2.hex")],
                          check=True, capture_output=True, text=True).stdout
    assert chan == (GOLDEN / "expected_chan_b2.hex").read_text()
    out = subprocess.run([sys.executable, script, "out", "--gain", str(GOLDEN / "gain.hex"),
                          "--beam", "2", "--chan", str(GOLDEN / "expected_chan_b2.hex")],
                         check=True, capture_output=True, text=True).stdout
    assert out == (GOLDEN / "expected_out_b2.hex").read_text()
