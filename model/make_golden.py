#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

import chn_model
from chn_model import POINTS, TAPS

FRAMES = 16
BEAMS = 4
GOLDEN = Path(__file__).resolve().parent.parent / "tests" / "cases" / "golden"


def nearest(value):
    # A value this close to a half could round the other way with another
    # math library, so stop rather than write a different golden set.
    rounded = math.floor(value + 0.5)
    if abs(abs(value - rounded) - 0.5) < 1e-9:
        raise ValueError("%r is too close to a rounding boundary" % value)
    return rounded


# PROTOTYPE FILTER

def prototype():
    length = POINTS * TAPS
    centre = (length - 1) / 2
    shape = []
    for n in range(length):
        x = math.pi * (n - centre) / POINTS
        phase = 2 * math.pi * (n + 0.5) / length
        window = 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2 * phase)
        shape.append(math.sin(x) / x * window)

    # each branch then sums to about 2^15
    scale = POINTS * 2 ** 15 / sum(shape)
    return [nearest(scale * value) for value in shape]


def branch_taps(response):
    return [[response[POINTS * t + POINTS - 1 - branch] for t in range(TAPS)]
            for branch in range(POINTS)]


# SAMPLES

# (channel, amplitude, phase, first frame)
TONES = [
    [(3.0, 700, 0.0, 0), (17.0, 450, 1.0, 0)],
    [(0.0, 600, 0.5, 0), (40.0, 600, 2.0, 0), (21.5, 300, 0.0, 0)],
    [(10.25, 1900, 0.3, 0), (55.0, 100, 4.0, 0)],
    [(63.0, 800, 1.5, 0), (32.0, 500, 0.0, 8)],
]
NOISE = 24


def beam_samples(beam):
    generator = random.Random(1000 + beam)
    samples = []
    for s in range(FRAMES * POINTS):
        i = 0.0
        q = 0.0
        for channel, amplitude, phase, first in TONES[beam]:
            if s >= first * POINTS:
                angle = 2 * math.pi * channel * s / POINTS + phase
                i += amplitude * math.cos(angle)
                q += amplitude * math.sin(angle)
        noise_i = int(generator.random() * (2 * NOISE + 1)) - NOISE
        noise_q = int(generator.random() * (2 * NOISE + 1)) - NOISE
        sample = (nearest(i) + noise_i, nearest(q) + noise_q)
        if not all(-2048 <= part <= 2047 for part in sample):
            raise ValueError("sample %d of beam %d is out of range: %r" % (s, beam, sample))
        samples.append(sample)
    return samples


# GAIN TABLE

# {beam, channel}: gain, where the others are unity
GAINS = {
    0: 0,
    3: 20000,
    17: 32768,
    30: 1,
    64: 65535,
    104: 8192,
    117: 16385,
    138: 12000,
    183: 0,
    200: 49152,
    224: 16383,
    255: 24576,
}


def gain_table():
    return [GAINS.get(index, chn_model.UNITY_GAIN) for index in range(4 * POINTS)]


# GOLDEN SET

def build():
    files = {}
    taps = branch_taps(prototype())
    words = chn_model.coef_words(taps)
    gains = gain_table()
    files["coef.hex"] = chn_model.format_hex(words, 8)
    files["gain.hex"] = chn_model.format_hex(gains, 4)

    for beam in range(BEAMS):
        samples = beam_samples(beam)
        results = chn_model.run_slice(samples, taps)
        if len(results) != FRAMES or any(result.flag for result in results):
            raise ValueError("beam %d did not give %d clean frames" % (beam, FRAMES))
        frames = [result.words for result in results]
        output = chn_model.beam_output(frames, gains, beam)
        packed = [chn_model.pack_sample(i, q) for i, q in samples]
        files["samples_b%d.hex" % beam] = chn_model.format_hex(packed, 6)
        files["expected_chan_b%d.hex" % beam] = "".join(chn_model.format_hex(words, 8) for words in frames)
        files["expected_out_b%d.hex" % beam] = "".join(chn_model.format_hex(block, 8) for block in output)
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the golden set of the channelizer")
    parser.add_argument("--out", type=Path, default=GOLDEN)
    args = parser.parse_args(argv)

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in build().items():
        (args.out / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
