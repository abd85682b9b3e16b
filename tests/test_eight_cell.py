import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import codes
from model.vdec_model import (
    BLOCK_8_CELLS, STATES, ChannelConfig, Step, check_case, decode_blocks, decode_case, depuncture,
    encode, labels_from_code, puncture, read_beats, read_regs, run_engine, schedule_steps, soft_values,
    survivor_location, sweep_schedule,
)

CASES = ROOT / "tests" / "cases"
EIGHT_CELL_CASES = ("eight_cell", "eight_cell_worst")
BLOCK = BLOCK_8_CELLS


def sweep_bits(records, block=BLOCK):
    # the read pointer of the eight-cell build, one read per cycle: state 0
    # at the top of each merge, the merge state carried on into the decode,
    # and state 0 at every frame's last step
    state = 0
    bits = {}
    for period in range(len(records) // block):
        for _, step, pointer in sweep_schedule(period, block):
            if step is None:
                continue
            if pointer == "merge" and step % block == block - 1:
                state = 0
            if records[step].step.last:
                state = 0
            if pointer == "decode":
                bits[step] = state >> 5
            state = ((2 * state) % STATES) | ((records[step].decision >> state) & 1)
    return bits


def channel_frames(code, program, terminated, lengths, sigma, rng):
    config = ChannelConfig(True, terminated, code.constraint_length, code.outputs, program,
                           labels_from_code(code))
    frames = []
    for length in lengths:
        bits = [rng.randint(0, 1) for _ in range(length)]
        if terminated:
            bits += [0] * (code.constraint_length - 1)
        outputs, _ = encode(bits, code, 0 if terminated else rng.randrange(STATES))
        frames.append(depuncture(soft_values(puncture(outputs, program), sigma, rng), config))
    return config, frames


def test_sweep_memory_hazards():
    occupant = {}
    decoded_at = {}
    merged = set()
    smallest_gap = None
    for period in range(24):
        for cycle, (write, step, pointer) in enumerate(sweep_schedule(period)):
            time = 2 * BLOCK * period + cycle
            if step is not None:
                if write is not None:
                    assert survivor_location(write, BLOCK)[0] != survivor_location(step, BLOCK)[0]
                if pointer == "merge":
                    assert step // BLOCK == period - 1
                    merged.add(step)
                else:
                    assert step // BLOCK == period - 2 and step + BLOCK in merged
                    decoded_at[step] = time
            if write is None:
                continue
            location = survivor_location(write, BLOCK)
            if location in occupant:
                old = occupant[location]
                assert old in decoded_at, (write, old)
                gap = time - decoded_at[old]
                smallest_gap = gap if smallest_gap is None else min(smallest_gap, gap)
            occupant[location] = write
    assert smallest_gap >= BLOCK


def test_sweep_reads_every_step_once_per_pointer():
    for period in range(3, 6):
        cycles = sweep_schedule(period)
        assert [w for w, _, _ in cycles if w is not None] == list(range(period * BLOCK, (period + 1) * BLOCK))
        merge = [s for _, s, p in cycles if p == "merge"]
        decode = [s for _, s, p in cycles if p == "decode"]
        assert merge == list(range(period * BLOCK - 1, (period - 1) * BLOCK - 1, -1))
        assert decode == list(range((period - 1) * BLOCK - 1, (period - 2) * BLOCK - 1, -1))


def test_sweep_decodes_as_the_model():
    rng = random.Random(81)
    channels = (
        (codes.CCSDS, codes.single_segment(codes.STREAM_PUNCTURING["7/8"]), False, (5, 900, 3, 260), 2.4),
        (codes.WLAN, codes.wlan_program("3/4"), True, (24, 300, 24, 90, 2, 7), 3.0),
        (codes.K5, codes.single_segment(codes.STREAM_PUNCTURING["1/2"]), True, (1, 40, 126, 127, 128), 3.3),
    )
    for code, program, terminated, lengths, sigma in channels:
        config, frames = channel_frames(code, program, terminated, lengths, sigma, rng)
        for gaps in (None, [0, 130, 0, 17] + [0] * (len(frames) - 4)):
            result = run_engine(frames, config.labels, terminated, BLOCK, padding_before=gaps)
            swept = sweep_bits(result.records)
            framed = [r.number for r in result.records if r.step.frame >= 0]
            assert all(swept[t] == result.bits[t] for t in framed), code.name


def test_words_leave_three_periods_after_their_block():
    config, frames = channel_frames(codes.CCSDS_HALF, codes.single_segment(codes.STREAM_PUNCTURING["1/2"]),
                                    False, (700,), 3.0, random.Random(82))
    result = run_engine(frames, config.labels, False, BLOCK)
    for record in result.periods:
        assert record.merged_block == record.period - 1
        assert record.decoded_block == record.period - 2
    _, periods_16 = decode_blocks(result.records, 2 * BLOCK)
    assert all(r.decoded_block == r.period - 3 for r in periods_16)


def test_marks_freed_as_at_full_rate():
    step = Step((0, 0, 0, 0), (0, 0, 0, 0), first=True, last=True)
    steps = schedule_steps([[step] for _ in range(18)], BLOCK)
    firsts = [i for i, s in enumerate(steps) if s.first]
    assert firsts == list(range(16)) + [4 * BLOCK, 4 * BLOCK + 1]
    assert len(steps) == 8 * BLOCK


def test_cases_match_model():
    for name in EIGHT_CELL_CASES:
        folder = CASES / name
        for file in ("regs.hex", "beats.hex", "expect.hex"):
            assert (folder / file).read_text().startswith("// generated by tests/cases/generate.py\n")
        errors, total, _ = check_case(folder, 8)
        assert not errors, errors
        assert total > 0


def test_worst_case_block_starts_late_in_beat():
    folder = CASES / "eight_cell_worst"
    results, _ = decode_case(read_regs(folder / "regs.hex"), read_beats(folder / "beats.hex"), 8)
    records = results[0].records
    for block in (1, 8, 15):
        first = block * BLOCK
        same_beat = [r.number for r in records if r.step.beat == records[first].step.beat]
        assert same_beat.index(first) == 13 and len(same_beat) == 14

    # the other engines take the same steps in the same cycles
    lengths = {c: len([r for r in result.records if r.step.frame >= 0]) for c, result in results.items()}
    assert len(set(lengths.values())) == 1 and len(lengths) == 4
