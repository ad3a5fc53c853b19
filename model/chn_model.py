#!/usr/bin/env python3
import argparse
import math
import sys
from collections import namedtuple

POINTS = 64
TAPS = 8
SLOTS = 16
STAGES = 6
WORDS = 256
RESULT_BITS = 14
OUT_BITS = 16
UNITY_GAIN = 16384


# RESIDUES AND ROUNDING

def mod3(value):
    return value % 3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_saturate(value, shift, bits):
    rounded = (value + (1 << (shift - 1))) >> shift
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if rounded > high:
        return high, True
    if rounded < low:
        return low, True
    return rounded, False


# WORD PACKING

def pack_sample(i, q):
    return ((q & 0xfff) << 12) | (i & 0xfff)


def unpack_sample(word):
    return signed(word, 12), signed(word >> 12, 12)


def pack_branch_word(i, q):
    return (mod3(q) << 26) | (mod3(i) << 24) | pack_sample(i, q)


def unpack_branch_word(word):
    i, q = unpack_sample(word)
    return i, q, (word >> 24) & 3, (word >> 26) & 3


def pack_fft_word(i, q):
    return (mod3(q) << 30) | (mod3(i) << 28) | ((q & 0x3fff) << 14) | (i & 0x3fff)


def unpack_fft_word(word):
    i = signed(word, 14)
    q = signed(word >> 14, 14)
    return i, q, (word >> 28) & 3, (word >> 30) & 3


def pack_out_data(i, q):
    return ((q & 0xffff) << 16) | (i & 0xffff)


def unpack_out_data(word):
    return signed(word, 16), signed(word >> 16, 16)


def out_tag(beam, channel):
    return (beam << 6) | channel


# COEFFICIENTS

def coef_words(taps):
    words = []
    for branch in range(POINTS):
        for k in range(TAPS // 2):
            low = taps[branch][2 * k] & 0xffff
            high = taps[branch][2 * k + 1] & 0xffff
            words.append((high << 16) | low)
    return words


def coef_taps(words):
    if len(words) != WORDS:
        raise ValueError("a coefficient set has %d words, not %d" % (len(words), WORDS))
    taps = [[0] * TAPS for _ in range(POINTS)]
    for index, word in enumerate(words):
        branch, k = divmod(index, TAPS // 2)
        taps[branch][2 * k] = signed(word, 16)
        taps[branch][2 * k + 1] = signed(word >> 16, 16)
    return taps


def coef_res(word):
    return (mod3(signed(word >> 16, 16)) << 2) | mod3(signed(word, 16))


# BRANCH STORE

class BranchStore:
    def __init__(self):
        self.start()

    def start(self):
        self.valid = [False] * SLOTS
        self.held = [None] * SLOTS
        self.words = [[0] * POINTS for _ in range(SLOTS)]
        self.dropped = set()

    def write(self, frame, position, i, q):
        slot = frame % SLOTS
        if position == 0:
            self.valid[slot] = True
            self.held[slot] = frame
        self.words[slot][position] = pack_branch_word(i, q)

    def write_frame(self, frame, samples):
        for position, (i, q) in enumerate(samples):
            self.write(frame, position, i, q)

    def drop(self, frame):
        # The slot keeps the older frame that it holds, because that frame can
        # still be a tap of the oldest open frame. Only taps of the dropped
        # frame itself read zero.
        self.dropped.add(frame)

    def read(self, frame, position):
        slot = frame % SLOTS
        if frame < 0 or frame in self.dropped or not self.valid[slot]:
            return 0, 0, 0, 0
        if self.held[slot] != frame:
            raise ValueError("frame %d is not in slot %d (it holds frame %s)"
                             % (frame, slot, self.held[slot]))
        return unpack_branch_word(self.words[slot][position])


# POLYPHASE FILTER

FilterResult = namedtuple("FilterResult", "words accumulators mismatches saturations")


def filter_branch(store, taps, frame, branch):
    lanes = [[0, 0], [0, 0]]
    shadow = [0, 0]
    for t in range(TAPS):
        i, q, residue_i, residue_q = store.read(frame - t, branch)
        tap = taps[branch][t]
        lane = (frame - t) % 2
        lanes[lane][0] += i * tap
        lanes[lane][1] += q * tap
        shadow[0] = (shadow[0] + residue_i * mod3(tap)) % 3
        shadow[1] = (shadow[1] + residue_q * mod3(tap)) % 3
    accumulator = [lanes[0][0] + lanes[1][0], lanes[0][1] + lanes[1][1]]
    return accumulator, shadow


def filter_frame(store, taps, frame, inject=False):
    words = []
    accumulators = []
    mismatches = []
    saturations = []
    for branch in range(POINTS):
        accumulator, shadow = filter_branch(store, taps, frame, branch)

        # injected error: value only, I part of branch 0
        if inject and branch == 0:
            accumulator[0] ^= 1

        if mod3(accumulator[0]) != shadow[0] or mod3(accumulator[1]) != shadow[1]:
            mismatches.append(branch)
        i, saturated_i = round_saturate(accumulator[0], 16, RESULT_BITS)
        q, saturated_q = round_saturate(accumulator[1], 16, RESULT_BITS)
        if saturated_i or saturated_q:
            saturations.append(branch)
        accumulators.append(tuple(accumulator))
        words.append((i, q))
    return FilterResult(words, accumulators, mismatches, saturations)


# FFT

def twiddle_table():
    table = []
    for e in range(POINTS // 2):
        angle = 2 * math.pi * e / POINTS
        table.append((math.floor(16384 * math.cos(angle) + 0.5),
                      math.floor(-16384 * math.sin(angle) + 0.5)))
    return table


TWIDDLES = twiddle_table()


def bitrev6(index):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((index >> bit) & 1)
    return result


Butterfly = namedtuple("Butterfly", "u v u_saturated v_saturated mismatch sums shadows")


def butterfly(a, b, twiddle, inject=False):
    a_re, a_im = a
    b_re, b_im = b
    w_re, w_im = twiddle
    t_re = b_re * w_re - b_im * w_im
    t_im = b_re * w_im + b_im * w_re
    sums = [(a_re << 14) + t_re, (a_im << 14) + t_im,
            (a_re << 14) - t_re, (a_im << 14) - t_im]

    # shadow from operand and twiddle residues
    residue_t_re = (mod3(b_re) * mod3(w_re) - mod3(b_im) * mod3(w_im)) % 3
    residue_t_im = (mod3(b_re) * mod3(w_im) + mod3(b_im) * mod3(w_re)) % 3
    shadows = [(mod3(a_re) + residue_t_re) % 3, (mod3(a_im) + residue_t_im) % 3,
               (mod3(a_re) - residue_t_re) % 3, (mod3(a_im) - residue_t_im) % 3]

    # injected error: value only, real part of u
    if inject:
        sums[0] ^= 1

    mismatch = any(mod3(value) != shadow for value, shadow in zip(sums, shadows))
    parts = [round_saturate(value, 15, RESULT_BITS) for value in sums]
    u = (parts[0][0], parts[1][0])
    v = (parts[2][0], parts[3][0])
    u_saturated = parts[0][1] or parts[1][1]
    v_saturated = parts[2][1] or parts[3][1]
    return Butterfly(u, v, u_saturated, v_saturated, mismatch, sums, shadows)


FftResult = namedtuple("FftResult", "channels mismatches saturations stages")


def fft_frame(values, inject=False):
    data = [None] * POINTS
    for branch, value in enumerate(values):
        data[bitrev6(branch)] = tuple(value)
    stages = [[pack_fft_word(*value) for value in data]]
    mismatches = []
    saturations = []

    for stage in range(STAGES):
        span = 1 << stage
        for group in range(0, POINTS, 2 * span):
            for j in range(span):
                p = group + j
                q = p + span
                first = inject and stage == 0 and p == 0
                result = butterfly(data[p], data[q], TWIDDLES[j * (POINTS // 2) // span], first)
                if result.mismatch:
                    mismatches.append((stage, p))
                if result.u_saturated:
                    saturations.append((stage, p))
                if result.v_saturated:
                    saturations.append((stage, q))
                data[p] = result.u
                data[q] = result.v
        stages.append([pack_fft_word(*value) for value in data])

    return FftResult(data, mismatches, saturations, stages)


# SLICE

Computation = namedtuple("Computation", "filter fft error saturations")
FrameResult = namedtuple("FrameResult", "frame words flag computations")


def compute_frame(store, taps, frame, inject_filter=False, inject_fft=False):
    filtered = filter_frame(store, taps, frame, inject_filter)
    transformed = fft_frame(filtered.words, inject_fft)
    error = bool(filtered.mismatches or transformed.mismatches)
    saturations = len(filtered.saturations) + len(transformed.saturations)
    return Computation(filtered, transformed, error, saturations)


def run_slice(samples, taps, dropped=(), inject=None):
    inject = inject or {}
    store = BranchStore()
    results = []
    for frame in range(len(samples) // POINTS):
        if frame in dropped:
            store.drop(frame)
            continue
        store.write_frame(frame, samples[frame * POINTS:(frame + 1) * POINTS])

        kinds = inject.get(frame, ())
        double = "double" in kinds
        first = compute_frame(store, taps, frame,
                              "filter" in kinds or double, "fft" in kinds)
        computations = [first]
        if first.error:
            computations.append(compute_frame(store, taps, frame, double, False))
        flag = computations[-1].error
        words = [pack_fft_word(i, q) for i, q in computations[-1].fft.channels]
        results.append(FrameResult(frame, words, flag, computations))
    return results


# TOP

GainResult = namedtuple("GainResult", "data attempts error")


def gain_multiply(i, q, gain, corrupt=False):
    products = [i * gain, q * gain]
    shadows = [mod3(i) * mod3(gain) % 3, mod3(q) * mod3(gain) % 3]
    if corrupt:
        products[0] ^= 1
    mismatch = any(mod3(value) != shadow for value, shadow in zip(products, shadows))
    parts = [round_saturate(value, 14, OUT_BITS)[0] for value in products]
    return pack_out_data(*parts), mismatch


def apply_gain(chan_word, gain, corrupted=0):
    i, q, _, _ = unpack_fft_word(chan_word)
    data, mismatch = gain_multiply(i, q, gain, corrupted >= 1)
    if not mismatch:
        return GainResult(data, 1, False)
    data, mismatch = gain_multiply(i, q, gain, corrupted >= 2)
    return GainResult(data, 2, mismatch)


def beam_output(frames, gains, beam):
    output = []
    for words in frames:
        block = []
        for channel, word in enumerate(words):
            block.append(apply_gain(word, gains[out_tag(beam, channel)]).data)
        output.append(block)
    return output


def merge_all_ready(frames_by_beam):
    # Order when every beam has its next frame waiting at its turn.
    queues = [list(frames) for frames in frames_by_beam]
    stream = []
    while any(queues):
        for beam, queue in enumerate(queues):
            if queue:
                block = queue.pop(0)
                stream.extend((out_tag(beam, channel), data) for channel, data in enumerate(block))
    return stream


def check_merged_stream(stream, frames_by_beam, complete=True):
    taken = [0] * len(frames_by_beam)
    if len(stream) % POINTS:
        raise ValueError("stream of %d words ends inside a frame" % len(stream))
    for start in range(0, len(stream), POINTS):
        beam = stream[start][0] >> 6
        if beam >= len(frames_by_beam):
            raise ValueError("word %d names beam %d" % (start, beam))
        if taken[beam] >= len(frames_by_beam[beam]):
            raise ValueError("word %d starts an unexpected frame of beam %d" % (start, beam))
        expected = frames_by_beam[beam][taken[beam]]
        for channel in range(POINTS):
            tag, data = stream[start + channel]
            if tag != out_tag(beam, channel):
                raise ValueError("word %d has tag %02x, expected %02x"
                                 % (start + channel, tag, out_tag(beam, channel)))
            if data != expected[channel]:
                raise ValueError("word %d (beam %d frame %d channel %d) is %08x, expected %08x"
                                 % (start + channel, beam, taken[beam], channel,
                                    data, expected[channel]))
        taken[beam] += 1
    if complete:
        for beam, frames in enumerate(frames_by_beam):
            if taken[beam] != len(frames):
                raise ValueError("beam %d delivered %d of %d frames" % (beam, taken[beam], len(frames)))
    return taken


# HEX FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def format_hex(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


# COMMAND LINE

def parse_frames(text):
    return {int(item) for item in text.split(",") if item}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Channelizer reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    slice_command = commands.add_parser("slice", help="FFT words of one beam")
    slice_command.add_argument("--coef", required=True)
    slice_command.add_argument("--samples", required=True)
    slice_command.add_argument("--drop", default="", help="frames dropped on overrun, e.g. 9,10")
    slice_command.add_argument("--flag", default="", help="frames given a double error")
    slice_command.add_argument("--summary", action="store_true", help="frame summary on stderr")

    out_command = commands.add_parser("out", help="merged output words of one beam")
    out_command.add_argument("--gain", required=True)
    out_command.add_argument("--chan", required=True)
    out_command.add_argument("--beam", type=int, required=True)

    args = parser.parse_args(argv)

    if args.command == "slice":
        taps = coef_taps(read_hex(args.coef))
        samples = [unpack_sample(word) for word in read_hex(args.samples)]
        inject = {frame: ("double",) for frame in parse_frames(args.flag)}
        results = run_slice(samples, taps, parse_frames(args.drop), inject)
        for result in results:
            sys.stdout.write(format_hex(result.words, 8))
            if args.summary:
                events = sum(computation.saturations for computation in result.computations)
                sys.stderr.write("frame %d computations %d flag %d saturations %d\n"
                                 % (result.frame, len(result.computations), result.flag, events))
    else:
        gains = read_hex(args.gain)
        words = read_hex(args.chan)
        for index, word in enumerate(words):
            gain = gains[out_tag(args.beam, index % POINTS)]
            sys.stdout.write(format_hex([apply_gain(word, gain).data], 8))
    return 0


if __name__ == "__main__":
    sys.exit(main())
