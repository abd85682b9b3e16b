import random
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import codes
from model.vdec_model import (
    BYTE_ORDER_BIT, CHAN_CFG, ChannelConfig, SLOT, byte_position, chan_cfg_word, channel_address, check_case,
    configs_from_writes, decode_case, encode, labels_from_code, pin_data, puncture, read_beats,
    read_expect, read_regs, run_engine, depuncture,
)

CASES = ROOT / "tests" / "cases"


def case_results(name):
    folder = CASES / name
    results, _ = decode_case(read_regs(folder / "regs.hex"), read_beats(folder / "beats.hex"))
    return results


def step_order(data, count):
    # decoded bits of a word in byte order 1, back in step order
    return pin_data(data, 1) & ((1 << count) - 1)


# the map of the interface

def test_byte_positions():
    assert [byte_position(i) for i in range(8)] == [7, 6, 5, 4, 3, 2, 1, 0]
    assert [byte_position(i) for i in range(8, 16)] == [15, 14, 13, 12, 11, 10, 9, 8]
    assert all(byte_position(byte_position(j)) == j for j in range(32))
    assert sorted(byte_position(j) for j in range(32)) == list(range(32))


def test_examples_of_the_interface():
    # dec_count 3: bits 7, 6 and 5 hold decoded bits 0, 1 and 2
    assert pin_data(0b001, 1) == 1 << 7
    assert pin_data(0b010, 1) == 1 << 6
    assert pin_data(0b100, 1) == 1 << 5
    assert pin_data(0b111, 1) == 0xE0

    # dec_count 12: bits 7..0 hold bits 0..7, bits 15..12 hold bits 8..11
    for i in range(12):
        expected = 7 - i if i < 8 else 15 - (i - 8)
        assert pin_data(1 << i, 1) == 1 << expected
    assert pin_data(0xFFF, 1) == 0xF0FF

    # dec_count 32: every byte reversed
    assert pin_data(0x0102_0408, 1) == 0x8040_2010
    assert pin_data(0x0102_0408, 0) == 0x0102_0408


def test_bits_beyond_the_count_stay_zero():
    rng = random.Random(8)
    for count in range(1, SLOT + 1):
        for _ in range(20):
            data = rng.getrandbits(count)
            word = pin_data(data, 1)
            for j in range(32):
                if byte_position(j) >= count:
                    assert not (word >> j) & 1, (count, j)
            assert step_order(word, count) == data


# the register

def test_chan_cfg_holds_the_order_in_bit_8():
    config = ChannelConfig(enable=True, terminated=True, constraint_length=6, outputs=3)
    assert BYTE_ORDER_BIT == 8
    assert chan_cfg_word(config) < 0x100
    word = chan_cfg_word(ChannelConfig(enable=True, terminated=True, constraint_length=6, outputs=3, byte_order=1))
    assert word == chan_cfg_word(config) | 0x100

    writes = [(channel_address(c, CHAN_CFG), word if c % 2 else chan_cfg_word(config)) for c in range(4)]
    configs = configs_from_writes(writes)
    assert [c.byte_order for c in configs] == [0, 1, 0, 1]
    for read in configs:
        assert (read.enable, read.terminated, read.constraint_length, read.outputs) == (True, True, 6, 3)


def test_default_order_is_release_1_0():
    assert ChannelConfig().byte_order == 0
    for name in ("workload", "standards_a", "post_reset"):
        writes = read_regs(CASES / name / "regs.hex")
        assert all(data & 0x100 == 0 for address, data in writes if 0x100 <= address < 0x200
                   and address % 0x40 == CHAN_CFG)


# the order and decoding

def test_order_leaves_decoding_alone():
    rng = random.Random(21)
    code = codes.DVBS
    program = codes.single_segment(codes.STREAM_PUNCTURING["3/4"])
    frames = []
    for data in (300, 41, 77):
        bits = [rng.randint(0, 1) for _ in range(data)]
        outputs, _ = encode(bits, code, rng.randrange(64))
        values = [min(15, max(0, int(7.5 + (6.0 if b else -6.0) + rng.gauss(0.0, 2.0) + 0.5)))
                  for b in puncture(outputs, program)]
        config = ChannelConfig(True, False, 7, 2, program, labels_from_code(code))
        frames.append(depuncture(values, config))
    labels = labels_from_code(code)
    plain = run_engine(frames, labels, False, channel=2)
    reversed_order = run_engine(frames, labels, False, channel=2, byte_order=1)
    assert plain.bits == reversed_order.bits
    assert len(plain.words) == len(reversed_order.words)
    for a, b in zip(plain.words, reversed_order.words):
        assert (a.channel, a.count, a.last, a.beat, a.first_step) == (b.channel, b.count, b.last, b.beat, b.first_step)
        assert b.data == pin_data(a.data, 1)
        assert step_order(b.data, b.count) == a.data


# the cases

def word_counts(results, channels):
    lasts = set()
    firsts = set()
    for c in channels:
        result = results[c]
        for word in result.words:
            if word.last:
                lasts.add(word.count)
            if result.records[word.first_step].step.first:
                firsts.add(word.count)
    return lasts, firsts


def test_lengths_case_covers_every_count_in_each_order():
    results = case_results("byte_order_lengths")
    configs = configs_from_writes(read_regs(CASES / "byte_order_lengths" / "regs.hex"))
    assert [c.byte_order for c in configs] == [1, 0, 1, 0]
    for order in (0, 1):
        channels = [c for c in range(4) if configs[c].byte_order == order]
        lasts, firsts = word_counts(results, channels)
        assert lasts == set(range(1, SLOT + 1)), order
        assert firsts == set(range(1, SLOT + 1)), order

    # frames back to back, so no frame waited for the mark store
    for result in results.values():
        firsts = [r.number for r in result.records if r.step.first]
        lasts = [r.number for r in result.records if r.step.last]
        assert firsts[0] == 0
        assert all(first == last + 1 for first, last in zip(firsts[1:], lasts))


def test_mixed_workload_is_the_workload():
    workload = CASES / "workload"
    mixed = CASES / "workload_mixed_order"
    assert (workload / "beats.hex").read_bytes() == (mixed / "beats.hex").read_bytes()

    plain_writes = read_regs(workload / "regs.hex")
    mixed_writes = read_regs(mixed / "regs.hex")
    assert len(plain_writes) == len(mixed_writes)
    reversed_channels = set()
    for (address, data), (mixed_address, mixed_data) in zip(plain_writes, mixed_writes):
        assert address == mixed_address
        if data != mixed_data:
            assert mixed_data == data | 0x100 and address % 0x40 == CHAN_CFG
            reversed_channels.add((address - 0x100) // 0x40)
    assert reversed_channels == {1, 2}

    plain_words = read_expect(workload / "expect.hex")
    mixed_words = read_expect(mixed / "expect.hex")
    assert len(plain_words) == len(mixed_words)
    for a, b in zip(plain_words, mixed_words):
        assert (a.channel, a.count, a.last, a.beat) == (b.channel, b.count, b.last, b.beat)
        assert b.data == (pin_data(a.data, 1) if a.channel in reversed_channels else a.data)


def test_order_case_keeps_its_frames_open():
    # the bench changes the order about 250 to 1,300 cycles after the first
    # words, while the first frame of every channel is still open
    beats = read_beats(CASES / "byte_order" / "beats.hex")
    configs = configs_from_writes(read_regs(CASES / "byte_order" / "regs.hex"))
    assert [c.byte_order for c in configs] == [0, 1, 0, 1]
    for c in range(4):
        channel_beats = [b for b in beats if b.channel == c]
        first_last = next(b for b in channel_beats if b.last)
        assert first_last.earliest >= 2100
        assert sum(b.last for b in channel_beats) == 2


# wrong orders are caught

def rewrite_expect(folder, change):
    path = folder / "expect.hex"
    lines = path.read_text().splitlines()
    out = []
    for line in lines:
        if line.startswith("//"):
            out.append(line)
            continue
        word = int(line, 16)
        if word >> 96 != 0xFFFFFFFF:
            channel = (word >> 74) & 3
            count = (word >> 64) & 0x3F
            data = change(channel, count, word & 0xFFFFFFFF)
            word = (word & ~0xFFFFFFFF) | data
        out.append(f"{word:032x}")
    path.write_text("\n".join(out) + "\n")


def whole_word(channel, count, data):
    if channel % 2:
        return data
    steps = step_order(data, count)
    return int(f"{steps:032b}"[::-1], 2)


def order_ignored(channel, count, data):
    return step_order(data, count) if channel % 2 == 0 else data


def test_check_catches_wrong_orders():
    for change in (whole_word, order_ignored):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "byte_order_lengths"
            shutil.copytree(CASES / "byte_order_lengths", folder)
            rewrite_expect(folder, change)
            errors, _, _ = check_case(folder)
            assert len(errors) == 2, change.__name__
