import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ceg_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
K = model.SEED_CONSTANTS


def hand_counts(counts):
    sequence = iter(counts)
    return lambda: next(sequence, 0)


def numbered_bursts():
    # burst draw n is one symbol at n, so a map shows which draws it took
    draws = iter(range(model.SYMBOLS))
    return lambda: (1, next(draws))


def symbols_of(codeword_map):
    return [k for k in range(model.SYMBOLS) if codeword_map.errored_at(k)]


def ring_maps(codewords_in_flight, number):
    ring = model.run_ring(hand_counts([3, 0, 1, 2, 1, 0, 2, 0]), numbered_bursts(),
                          codewords_in_flight)
    return [next(ring) for _ in range(number)]


# PRNG bank

def test_xorshift_shifts():
    # a single bit at 0 lands on 13, 6 and then 17, 23, 30
    assert model.xorshift64(1) == 0x40822041
    assert model.xorshift64(1 << 63) == 0x8100000000000000


def test_reset_seeds():
    for g in range(model.GENERATORS):
        assert model.reset_seed(g, 0) == K[g]
        assert model.reset_seed(g, 1) == K[g] ^ 0x5555555555555555
        assert model.reset_seed(g, 2) == K[g] ^ 0xAAAAAAAAAAAAAAAA
        assert model.reset_seed(g, 3) == K[g] ^ 0xFFFFFFFFFFFFFFFF


def test_zero_seed_loads_constant():
    for g in range(model.GENERATORS):
        assert model.Generator(g, 0).draw() == model.xorshift64(K[g])
        assert model.Generator(g, 5).draw() == model.xorshift64(5)

    tables = gen_cases.mixed_tables()
    from_zero = model.StreamModel([0] * 7, *tables).first_maps(20)
    from_constants = model.StreamModel(list(K), *tables).first_maps(20)
    assert [m.flags for m in from_zero] == [m.flags for m in from_constants]
    assert model.StreamModel([0] * 7, *tables).images(200) == \
        model.StreamModel(list(K), *tables).images(200)


# Alias samplers

def test_alias_sampler_by_hand():
    table = [model.table_entry(0, 0)] * 64
    table[5] = model.table_entry(0x200000, 9)
    assert model.sample_alias(table, (5 << 22) | 0x1FFFFF) == 5
    assert model.sample_alias(table, (5 << 22) | 0x200000) == 9
    assert model.sample_alias(table, (0xABC << 28) | (5 << 22)) == 5

    table[20] = model.table_entry(0x3FFFFF, 20)
    table[40] = model.table_entry(0x3FFFFF, 40)
    table[30] = model.table_entry(0x3FFFFF, 30)
    assert model.burst_count(table, 20 << 22) == 16
    assert model.burst_count(table, 5 << 22) == 5
    assert model.burst_length(table, 40 << 22) == 32
    assert model.burst_length(table, 30 << 22) == 31
    assert model.burst_length(table, 0) == 1


def test_alias_table_by_hand():
    # weights 3:1 over 64 columns: 48 columns alias 0, 15 alias 1 and
    # column 1 keeps itself
    table = model.build_alias_table([3, 1])
    expected = [model.table_entry(0, 1), model.table_entry(0x3FFFFF, 1)]
    expected += [model.table_entry(0, 0)] * 48
    expected += [model.table_entry(0, 1)] * 14
    assert table == expected
    assert model.sample_alias(table, (1 << 22) | 0x3FFFFF) == 1
    assert model.outcome_probabilities(table)[:2] == [0.75, 0.25]

    # thirds: columns 0 and 1 keep a third and alias to 2
    table = model.build_alias_table([1, 1, 1])
    assert table[0] == model.table_entry(0x155555, 2)
    assert table[1] == model.table_entry(0x155555, 2)
    assert table[2] == model.table_entry(0x3FFFFF, 2)

    uniform = model.build_alias_table([1] * 64)
    assert uniform == [model.table_entry(0x3FFFFF, c) for c in range(64)]


def test_alias_table_distribution():
    weights = gen_cases.MIXED_LENGTH_WEIGHTS
    probabilities = model.outcome_probabilities(model.build_alias_table(weights))
    for outcome, weight in enumerate(weights):
        assert abs(probabilities[outcome] - weight / sum(weights)) < 64 / 2 ** 28


def test_burst_start():
    assert model.burst_start(0) == 0
    assert model.burst_start(0xFFFFF) == 543
    assert model.burst_start(1 << 19) == 272
    assert model.burst_start(0xFFF00000) == 0


# Placement

def brute_force_place(occupancy, start, length):
    free = [p for p in range(model.SYMBOLS - length + 1)
            if all(not (occupancy >> q) & 1 for q in range(p, p + length))]
    upper = [p for p in free if p >= start]
    if upper:
        return upper[0], False
    if free:
        return free[0], True
    return None, False


def test_placement_brute_force():
    rng = random.Random(2024)
    for _ in range(3000):
        density = rng.choice((0.05, 0.3, 0.6, 0.9))
        occupancy = sum(1 << k for k in range(model.SYMBOLS) if rng.random() < density)
        start = rng.randrange(model.SYMBOLS)
        length = rng.randint(1, 32)
        new, position, wrapped = model.place_burst(occupancy, start, length)
        assert (position, wrapped) == brute_force_place(occupancy, start, length)
        if position is None:
            assert new == occupancy
        else:
            assert new == occupancy | (((1 << length) - 1) << position)


def test_placement_wrap_and_drop():
    full = (1 << model.SYMBOLS) - 1
    gap = full & ~(0xF << 10)
    assert model.place_burst(gap, 100, 4)[1:] == (10, True)
    assert model.place_burst(gap, 5, 4)[1:] == (10, False)
    assert model.place_burst(gap, 10, 4)[1:] == (10, False)
    assert model.place_burst(gap, 100, 5) == (gap, None, False)
    assert model.place_burst(full, 0, 1) == (full, None, False)

    assert model.place_burst(0, 541, 4)[1:] == (0, True)
    assert model.place_burst(0, 540, 4)[1:] == (540, False)
    tail = full & ~(0xF << 540)
    assert model.place_burst(tail, 0, 4)[1:] == (540, False)


# Placement ring

def test_ring_four_in_flight():
    maps = ring_maps(4, 10)
    assert [m.index for m in maps] == [1, 2, 4, 5, 3, 0, 7, 8, 9, 6]
    assert [m.step for m in maps] == [1, 2, 5, 6, 7, 8, 10, 11, 12, 13]
    assert [symbols_of(m) for m in maps] == [
        [], [1], [4], [], [2, 5], [0, 3, 6], [], [], [], [7, 8]]
    assert [m.errored for m in maps] == [0, 1, 1, 0, 2, 3, 0, 0, 0, 2]


def test_ring_three_in_flight():
    maps = ring_maps(3, 9)
    assert [m.index for m in maps] == [1, 2, 4, 0, 3, 5, 7, 8, 6]
    assert [m.step for m in maps] == [1, 2, 6, 8, 9, 10, 13, 14, 16]
    assert [symbols_of(m) for m in maps] == [
        [], [1], [4], [0, 2, 5], [3, 6], [], [], [], [7, 8]]


def test_ring_counts_drops():
    # a second 300-symbol burst finds no span and is dropped
    ring = model.run_ring(hand_counts([2, 1, 0, 0]), lambda: (300, 0), 4)
    first, second = next(ring), next(ring)
    assert (first.index, first.placed, first.drops, first.errored) == (1, 1, 0, 300)
    assert (second.index, second.placed, second.drops, second.errored) == (2, 0, 0, 0)
    third = next(ring)
    assert (third.index, third.step) == (3, 3)
    codeword = next(ring)
    assert (codeword.index, codeword.step, codeword.placed, codeword.drops) == (0, 4, 1, 1)
    assert codeword.errored == 300 and symbols_of(codeword) == list(range(300))
    with pytest.raises(ValueError):
        next(model.run_ring(lambda: 0, lambda: (1, 0), 5))


# Writer and output stage

def test_beat_words():
    codeword_map = model.CodewordMap(index=0, count=4, errored=300)
    for symbol in (0, 31, 32, 543):
        codeword_map.flags |= 1 << symbol
    words = model.beat_words(codeword_map)
    assert len(words) == 17
    assert words[0] == 0x80000001 | (300 << 38)
    assert words[1] == 0x00000001 | (1 << 32) | (300 << 38)
    assert words[2] == (2 << 32) | (300 << 38)
    assert words[16] == 0x80000000 | (16 << 32) | (1 << 37) | (300 << 38)
    assert all(word >> 48 == 0 for word in words)


def test_value_range():
    assert model.symbol_value(0) == 1
    assert model.symbol_value(2048) == 512
    assert model.symbol_value(4095) == 1023
    values = [model.symbol_value(r) for r in range(4096)]
    assert min(values) == 1 and max(values) == 1023
    assert len(set(values)) == 1023


def test_images_follow_maps_and_values():
    seeds = [0x1234, 0, 0x5678, 0x9ABC, 0, 0, 0]
    stream = model.StreamModel(seeds, *gen_cases.mixed_tables())
    maps = stream.first_maps(3)
    images = stream.images(model.BLOCK_CYCLES + 60)
    assert not any(images[:model.BLOCK_CYCLES])

    values = [model.Generator(g, seeds[g]) for g in range(4)]
    for cycle, image in enumerate(images):
        word = 0
        for g in range(4):
            word |= values[g].draw() << (64 * g)
        if cycle < model.BLOCK_CYCLES:
            continue
        for lane in range(model.LANES):
            codeword, symbol = divmod((cycle - model.BLOCK_CYCLES) * 20 + lane, 544)
            value = (image >> (10 * lane)) & 0x3FF
            if maps[codeword].errored_at(symbol):
                assert value == 1 + (((word >> (12 * lane)) & 0xFFF) * 1023 >> 12)
            else:
                assert value == 0


def test_codeword_boundaries():
    # the second codeword errors only its symbol 0: lane 4 of phase 27
    maps = [model.CodewordMap(0, 0), model.CodewordMap(1, 1, flags=1, errored=1),
            model.CodewordMap(2, 0)]
    stream = model.StreamModel([0] * 7, *gen_cases.mixed_tables())
    images = stream.images(model.BLOCK_CYCLES + 56, maps)
    hits = [(cycle, lane) for cycle, image in enumerate(images)
            for lane in range(model.LANES) if (image >> (10 * lane)) & 0x3FF]
    assert hits == [(model.BLOCK_CYCLES + 27, 4)]


def test_histogram():
    maps = [model.CodewordMap(0, 0, errored=n) for n in (0, 5, 63, 64, 512)]
    bins = model.histogram(maps)
    assert bins[0] == 1 and bins[5] == 1 and bins[63] == 3
    assert sum(bins) == 5


# Line order and transmit path

def test_line_order():
    images = [0] * 4
    images[2] |= 0x3FF << (10 * 5)
    images[1] |= 0x155 << (10 * 19)
    images[0] |= 0x001
    word = model.line_image(images)
    assert word == (0x3FF << (10 * 22)) | (0x155 << (10 * 77)) | 0x001
    assert model.line_symbol(3, 19) == 79
    assert model.line_images([[0, images[0]], [0, images[1]], [0, images[2]], [0, 0]]) == [0, word]


def test_transmit_latency():
    tx_in = [0x10, 0x20, 0x30, 0x40, 0x50]
    out = model.transmit(tx_in, [0x1, 0x2], start=2)
    assert out == [None] * 4 + [0x10, 0x20, 0x31, 0x42, 0x50]


# Golden cases

def test_config_file_layout():
    words = model.read_memh(CASES / "mixed_config.memh")
    assert len(words) == 568
    for stream in range(4):
        seeds, count_table, length_table = model.parse_config(words[142 * stream:142 * (stream + 1)])
        assert seeds == gen_cases.MIXED_SEEDS[stream]
        assert [count_table, length_table] == list(gen_cases.mixed_tables())
    assert words[142 * 2 + 1] == gen_cases.MIXED_SEEDS[2][0] >> 32


def test_gen_cases_reproducible(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"),
                             "--output", str(tmp_path)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr

    generated = sorted(p.name for p in tmp_path.glob("*.memh"))
    committed = sorted(p.name for p in CASES.glob("*.memh"))
    assert generated == committed
    assert len(generated) == 9
    for name in generated:
        text = (tmp_path / name).read_text()
        assert text == (CASES / name).read_text(), name
        assert text.startswith("// Generated by model/gen_cases.py")
        size = {"config": 568, "maps": 4 * 48 * 18, "hist": 256}[name.rsplit("_", 1)[1][:-5]]
        assert len(model.read_memh(tmp_path / name)) == size


def test_summary_command(capsys):
    assert model.main(["--config", str(CASES / "dense_config.memh"), "--maps", "8"]) == 0
    out = capsys.readouterr().out
    assert out.count("stream ") == 4
    assert "drops" in out
