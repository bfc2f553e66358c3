#!/usr/bin/env python3
"""Bit-exact reference model of the pemba-ceg codeword error generator."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass
from fractions import Fraction
from itertools import islice

MASK64 = (1 << 64) - 1
SYMBOLS = 544
LANES = 20
STREAMS = 4
GENERATORS = 7
BLOCK_CYCLES = 136
RING_POSITIONS = 4
TABLE_ENTRIES = 64
THRESHOLD_BITS = 22
THRESHOLD_ONE = (1 << THRESHOLD_BITS) - 1
MAX_COUNT = 16
MAX_LENGTH_OUTCOME = 31
BEATS = 17
BEAT_SYMBOLS = 32
HIST_BINS = 64
TRANSMIT_LATENCY = 4
CONFIG_WORDS = 2 * GENERATORS + 2 * TABLE_ENTRIES

SEED_CONSTANTS = (
    0xE220A8397B1DCDAF,
    0x910A2DEC89025CC1,
    0x975835DE1C9756CE,
    0x1D0B14E4DB018FED,
    0x6E73E372E2338ACA,
    0x63033B0CA389C35A,
    0xBD64A5D9ADEFE000,
)
STREAM_SEED_STEP = 0x5555555555555555

COUNT_GENERATOR = 4
LENGTH_GENERATOR = 5
START_GENERATOR = 6


# PRNG bank

def xorshift64(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


def reset_seed(generator, stream):
    return SEED_CONSTANTS[generator] ^ ((stream * STREAM_SEED_STEP) & MASK64)


def reset_seeds(stream):
    return [reset_seed(g, stream) for g in range(GENERATORS)]


def load_seed(generator, seed):
    """State loaded at a start from a seed register value."""
    seed &= MASK64
    return seed if seed else SEED_CONSTANTS[generator]


class Generator:
    def __init__(self, generator, seed):
        self.state = load_seed(generator, seed)

    def draw(self):
        self.state = xorshift64(self.state)
        return self.state


# Alias samplers

def table_entry(threshold, alias):
    return ((threshold & THRESHOLD_ONE) << 6) | (alias & 0x3F)


def sample_alias(table, draw):
    r = draw & 0xFFFFFFF
    column = r >> THRESHOLD_BITS
    u = r & THRESHOLD_ONE
    entry = table[column]
    threshold = (entry >> 6) & THRESHOLD_ONE
    return column if u < threshold else entry & 0x3F


def burst_count(table, draw):
    return min(sample_alias(table, draw), MAX_COUNT)


def burst_length(table, draw):
    return min(sample_alias(table, draw), MAX_LENGTH_OUTCOME) + 1


def burst_start(draw):
    return ((draw & 0xFFFFF) * SYMBOLS) >> 20


def build_alias_table(weights):
    """Vose's alias method on up to 64 outcome weights, exact until the
    thresholds are rounded to 22 bits."""
    if len(weights) > TABLE_ENTRIES:
        raise ValueError("at most 64 outcomes")
    weights = [Fraction(w) for w in weights]
    weights += [Fraction(0)] * (TABLE_ENTRIES - len(weights))
    if any(w < 0 for w in weights) or sum(weights) <= 0:
        raise ValueError("weights must be non-negative with a positive sum")

    total = sum(weights)
    scaled = [w * TABLE_ENTRIES / total for w in weights]
    keep = [Fraction(1)] * TABLE_ENTRIES
    alias = list(range(TABLE_ENTRIES))
    small = deque(i for i in range(TABLE_ENTRIES) if scaled[i] < 1)
    large = deque(i for i in range(TABLE_ENTRIES) if scaled[i] >= 1)

    while small and large:
        low = small.popleft()
        high = large[0]
        keep[low] = scaled[low]
        alias[low] = high
        scaled[high] -= 1 - scaled[low]
        if scaled[high] < 1:
            large.popleft()
            small.append(high)

    table = []
    for column in range(TABLE_ENTRIES):
        if keep[column] == 1:
            table.append(table_entry(THRESHOLD_ONE, column))
            continue
        threshold = int(keep[column] * (1 << THRESHOLD_BITS) + Fraction(1, 2))
        table.append(table_entry(min(threshold, THRESHOLD_ONE), alias[column]))
    return table


def outcome_probabilities(table):
    """Exact outcome distribution of a table under a uniform 28-bit draw."""
    weight = [0] * TABLE_ENTRIES
    for column, entry in enumerate(table):
        threshold = (entry >> 6) & THRESHOLD_ONE
        weight[column] += threshold
        weight[entry & 0x3F] += (1 << THRESHOLD_BITS) - threshold
    return [Fraction(w, 1 << 28) for w in weight]


# Placement

def place_burst(occupancy, start, length):
    """First fit at p >= start, then from p = 0.

    Returns the new occupancy, the position (None for a drop) and whether
    the second search placed it.
    """
    span = (1 << length) - 1
    last = SYMBOLS - length
    for p in range(start, last + 1):
        if not (occupancy >> p) & span:
            return occupancy | (span << p), p, False
    for p in range(0, min(start, last + 1)):
        if not (occupancy >> p) & span:
            return occupancy | (span << p), p, True
    return occupancy, None, False


# Placement ring

@dataclass
class CodewordMap:
    # index counts codewords in count-draw order, not in hand-off order
    index: int
    count: int
    flags: int = 0
    errored: int = 0
    placed: int = 0
    drops: int = 0
    wraps: int = 0
    step: int = -1

    def errored_at(self, symbol):
        return bool((self.flags >> symbol) & 1)


def run_ring(draw_count, draw_burst, codewords_in_flight=4):
    """Yields finished maps in hand-off order. draw_count() returns a burst
    count and draw_burst() a (length, start) pair."""
    if codewords_in_flight not in (3, 4):
        raise ValueError("CODEWORDS_IN_FLIGHT must be 3 or 4")

    slots = []
    for index in range(codewords_in_flight):
        slots.append(CodewordMap(index, draw_count()))
    next_index = codewords_in_flight

    step = 0
    while True:
        position = step % RING_POSITIONS
        if position < codewords_in_flight:
            build = slots[position]
            if build.placed + build.drops < build.count:
                length, start = draw_burst()
                build.flags, p, wrapped = place_burst(build.flags, start, length)
                if p is None:
                    build.drops += 1
                else:
                    build.placed += 1
                    build.errored += length
                    build.wraps += wrapped

            # hand-off and reload in the same pass
            if build.placed + build.drops == build.count:
                build.step = step
                yield build
                slots[position] = CodewordMap(next_index, draw_count())
                next_index += 1
        step += 1


# Writer

def beat_words(codeword_map):
    words = []
    for beat in range(BEATS):
        flags = (codeword_map.flags >> (BEAT_SYMBOLS * beat)) & 0xFFFFFFFF
        last = 1 if beat == BEATS - 1 else 0
        words.append(flags | (beat << 32) | (last << 37) | ((codeword_map.errored & 0x3FF) << 38))
    return words


# Output stage

def symbol_value(r):
    return 1 + (((r & 0xFFF) * 1023) >> 12)


def histogram(maps):
    bins = [0] * HIST_BINS
    for codeword_map in maps:
        bins[min(codeword_map.errored, HIST_BINS - 1)] += 1
    return bins


class StreamModel:
    """One partition from its start block onwards, with a steady line and
    no underflow."""

    def __init__(self, seeds, count_table, length_table, codewords_in_flight=4):
        if len(seeds) != GENERATORS:
            raise ValueError("seven seeds per stream")
        if len(count_table) != TABLE_ENTRIES or len(length_table) != TABLE_ENTRIES:
            raise ValueError("tables have 64 entries")
        self.seeds = [seed & MASK64 for seed in seeds]
        self.count_table = list(count_table)
        self.length_table = list(length_table)
        self.codewords_in_flight = codewords_in_flight

    def maps(self):
        counts = Generator(COUNT_GENERATOR, self.seeds[COUNT_GENERATOR])
        lengths = Generator(LENGTH_GENERATOR, self.seeds[LENGTH_GENERATOR])
        starts = Generator(START_GENERATOR, self.seeds[START_GENERATOR])

        def draw_count():
            return burst_count(self.count_table, counts.draw())

        def draw_burst():
            return burst_length(self.length_table, lengths.draw()), burst_start(starts.draw())

        return run_ring(draw_count, draw_burst, self.codewords_in_flight)

    def first_maps(self, number):
        return list(islice(self.maps(), number))

    def value_words(self):
        """Yields {G3, G2, G1, G0} for cycles S, S + 1, ..."""
        values = [Generator(g, self.seeds[g]) for g in range(4)]
        while True:
            word = 0
            for g in range(4):
                word |= values[g].draw() << (64 * g)
            yield word

    def images(self, cycles, maps=None):
        """Image words of cycles S to S + cycles - 1, lane i in bits 10i+9:10i.
        maps replaces the stream's own map sequence if given."""
        maps = iter(maps) if maps is not None else self.maps()
        sent = []
        images = []
        for cycle, word in zip(range(cycles), self.value_words()):
            image = 0
            if cycle >= BLOCK_CYCLES:
                for lane in range(LANES):
                    codeword, symbol = divmod((cycle - BLOCK_CYCLES) * LANES + lane, SYMBOLS)
                    while len(sent) <= codeword:
                        sent.append(next(maps))
                    if sent[codeword].errored_at(symbol):
                        image |= symbol_value(word >> (12 * lane)) << (10 * lane)
            images.append(image)
        return images


# Line order and transmit path

def line_symbol(stream, lane):
    return 4 * lane + stream


def line_image(stream_images):
    word = 0
    for stream, image in enumerate(stream_images):
        for lane in range(LANES):
            word |= ((image >> (10 * lane)) & 0x3FF) << (10 * line_symbol(stream, lane))
    return word


def line_images(stream_images):
    """Line image words from four streams' image lists of equal length."""
    return [line_image(images) for images in zip(*stream_images)]


def transmit(tx_in, images, start=0):
    """tx_out_data per cycle. images[j] is the line image that meets the
    tx_in_data word of cycle start + j. The first four words are None
    because the transmit path has no reset."""
    tx_out = [None] * TRANSMIT_LATENCY
    for cycle, word in enumerate(tx_in):
        j = cycle - start
        image = images[j] if 0 <= j < len(images) else 0
        tx_out.append(word ^ image)
    return tx_out


# Configuration words

def config_words(seeds, count_table, length_table):
    words = []
    for seed in seeds:
        words += [seed & 0xFFFFFFFF, (seed >> 32) & 0xFFFFFFFF]
    return words + list(count_table) + list(length_table)


def parse_config(words):
    if len(words) != CONFIG_WORDS:
        raise ValueError(f"expected {CONFIG_WORDS} words, got {len(words)}")
    seeds = [words[2 * g] | (words[2 * g + 1] << 32) for g in range(GENERATORS)]
    count_table = words[2 * GENERATORS:2 * GENERATORS + TABLE_ENTRIES]
    length_table = words[2 * GENERATORS + TABLE_ENTRIES:]
    return seeds, count_table, length_table


def read_memh(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            for token in text.split():
                try:
                    words.append(int(token, 16))
                except ValueError:
                    raise ValueError(f"{path}:{number}: not a hex word: {token}") from None
    return words


def write_memh(path, header, sections):
    """sections is a list of (comment, words) of 32-bit words."""
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for comment, words in sections:
            if comment:
                handle.write(f"// {comment}\n")
            for word in words:
                handle.write(f"{word & 0xFFFFFFFF:08x}\n")


# Summary

def summarize(stream, model, map_count, hist_maps):
    maps = model.first_maps(map_count)
    hist_maps = min(hist_maps, len(maps))
    bins = histogram(maps[:hist_maps])
    errored = [m.errored for m in maps]
    print(f"stream {stream}: seeds " + " ".join(f"{s:016x}" for s in model.seeds))
    print(f"  maps {len(maps)}  in flight {model.codewords_in_flight}"
          f"  bursts {sum(m.placed for m in maps)}"
          f"  drops {sum(m.drops for m in maps)}  wraps {sum(m.wraps for m in maps)}")
    print(f"  errored symbols min {min(errored)} mean {sum(errored) / len(errored):.1f}"
          f" max {max(errored)}  zero-burst maps {sum(1 for m in maps if m.count == 0)}")
    print(f"  first {hist_maps} maps: bins used {sum(1 for b in bins if b)}"
          f"  symbol 0 errored in {sum(m.errored_at(0) for m in maps[:hist_maps])}"
          f"  symbol 543 errored in {sum(m.errored_at(SYMBOLS - 1) for m in maps[:hist_maps])}")
    print("  hand-off order " + " ".join(str(m.index) for m in maps[:16]) + " ...")


def parse_weights(text):
    return [Fraction(item) for item in text.split(",")]


def main(argv=None):
    parser = argparse.ArgumentParser(description="pemba-ceg reference model summary")
    parser.add_argument("--config", help="configuration memh with four streams (568 words)")
    parser.add_argument("--count-weights", help="comma-separated weights of counts 0, 1, ...")
    parser.add_argument("--length-weights", help="comma-separated weights of lengths 1, 2, ...")
    parser.add_argument("--stream", type=int, action="append",
                        help="stream to summarize (repeatable, default all)")
    parser.add_argument("--seed", action="append", default=[], metavar="G=VALUE",
                        help="seed register g of the chosen streams, other seeds keep their reset value")
    parser.add_argument("--maps", type=int, default=48)
    parser.add_argument("--hist-maps", type=int, default=40)
    parser.add_argument("--in-flight", type=int, default=4, choices=(3, 4))
    args = parser.parse_args(argv)

    streams = args.stream or list(range(STREAMS))
    if args.config:
        if args.count_weights or args.length_weights or args.seed:
            parser.error("--config carries seeds and tables")
        words = read_memh(args.config)
        if len(words) != STREAMS * CONFIG_WORDS:
            parser.error(f"{args.config}: expected {STREAMS * CONFIG_WORDS} words, got {len(words)}")
        configs = [parse_config(words[s * CONFIG_WORDS:(s + 1) * CONFIG_WORDS]) for s in range(STREAMS)]
    else:
        if not (args.count_weights and args.length_weights):
            parser.error("give --config, or --count-weights and --length-weights")
        count_table = build_alias_table(parse_weights(args.count_weights))
        length_table = build_alias_table(parse_weights(args.length_weights))
        configs = []
        for s in range(STREAMS):
            seeds = reset_seeds(s)
            for item in args.seed:
                g, value = item.split("=", 1)
                seeds[int(g)] = int(value, 0) & MASK64
            configs.append((seeds, count_table, length_table))

    for s in streams:
        seeds, count_table, length_table = configs[s]
        model = StreamModel(seeds, count_table, length_table, args.in_flight)
        summarize(s, model, args.maps, args.hist_maps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
