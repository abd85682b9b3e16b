import random
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import codes
from model.vdec_model import (
    Beat, ChannelConfig, HALF_MODULUS, STATES, TERMINATED_START, add_compare_select, branch_metrics,
    check_case, configs_from_writes, decode_case, depuncture, encode, frame_bits, labels_from_code,
    labels_from_microcode, merger_order, metric_spread, microcode_words, pointer_schedule, puncture,
    read_beats, read_regs, register_writes, run_engine, schedule_steps, split_frames, start_metrics, Step,
    survivor_location,
)

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("workload", "standards_a", "standards_b", "dab", "r1_worst", "frames",
              "fifo_full", "post_reset", "eight_cell", "unterminated", "mark_release", "merger_turns",
              "workload_mixed_order", "byte_order_lengths", "byte_order",
              "stop_slow_dvbs", "stop_slow_ccsds", "stop_next_dvbs", "stop_next_wlan", "stop_noisy",
              "stop_noisy_eight_cell", "stop_bus_wlan", "stop_bus_dab", "stop_output_hold")
EIGHT_CELL_CASES = ("eight_cell", "stop_noisy_eight_cell")

# cases for benches that pace the beats or steps themselves, so only their
# generation is checked
BENCH_CASE_FILES = {
    "stop_held_beat": ("regs.hex", "beats.hex", "words.hex"),
    "stop_engine": ("regs.hex", "steps.hex", "words.hex", "words_eight_cell.hex"),
    "stop_resume": tuple(f"{folder}/{file}" for folder, words in (("end_0", "words.hex"), ("end_191", "words.hex"),
                                                                  ("eight_cell_end_0", "words_eight_cell.hex"),
                                                                  ("eight_cell_end_95", "words_eight_cell.hex"),
                                                                  ("end_100_short", "words.hex"),
                                                                  ("eight_cell_end_50_short", "words_eight_cell.hex"))
                         for file in ("regs.hex", "steps.hex", words)),
}


def half_rate(name):
    return codes.single_segment(codes.STREAM_PUNCTURING[name])


STANDARDS = [
    ("ccsds 1/2", codes.CCSDS_HALF, half_rate("1/2"), False),
    ("ccsds 2/3", codes.CCSDS, half_rate("2/3"), False),
    ("ccsds 3/4", codes.CCSDS, half_rate("3/4"), False),
    ("ccsds 5/6", codes.CCSDS, half_rate("5/6"), False),
    ("ccsds 7/8", codes.CCSDS, half_rate("7/8"), False),
    ("dvb-s 1/2", codes.DVBS, half_rate("1/2"), False),
    ("dvb-s 7/8", codes.DVBS, half_rate("7/8"), False),
    ("802.11 3/4", codes.WLAN, codes.wlan_program("3/4"), True),
    ("802.11 2/3", codes.WLAN, codes.wlan_program("2/3"), True),
    ("dab 1-a", codes.DAB, codes.DAB_1A_64, True),
    ("dab fic", codes.DAB, codes.DAB_FIC, True),
    ("k5", codes.K5, half_rate("1/2"), True),
    ("k6", codes.K6, codes.single_segment(("1", "1", "1")), True),
]


def config_for(code, program, terminated):
    return ChannelConfig(True, terminated, code.constraint_length, code.outputs, program,
                         labels_from_code(code))


def frame_values(code, program, bits, rng, sigma, state=0):
    outputs, _ = encode(bits, code, state)
    values = []
    for bit in puncture(outputs, program):
        level = 7.5 + (6.0 if bit else -6.0) + rng.gauss(0.0, sigma)
        values.append(min(15, max(0, int(level + 0.5))))
    return values


def info_bits(code, program, terminated, rng):
    if program is codes.DAB_1A_64:
        data = codes.DAB_1A_64_STEPS
    elif program is codes.DAB_FIC:
        data = codes.DAB_FIC_STEPS
    else:
        data = 1100
    bits = [rng.randint(0, 1) for _ in range(data)]
    if terminated:
        bits += [0] * (code.constraint_length - 1)
    return bits


# decoding

def test_high_snr_every_standard():
    rng = random.Random(11)
    for name, code, program, terminated in STANDARDS:
        config = config_for(code, program, terminated)
        for block in (256, 128):
            frames = []
            expected = []
            state = 0 if terminated else rng.randrange(STATES)
            for _ in range(2):
                bits = info_bits(code, program, terminated, rng)
                frames.append(depuncture(frame_values(code, program, bits, rng, 1.0, state), config))
                expected.append(bits + [0] * config.appended_steps)
            result = run_engine(frames, config.labels, terminated, block)
            for got, want in zip(frame_bits(result), expected):
                assert len(got) == len(want), name
                assert got == want, f"{name}, block {block}"


def test_terminated_frame_ends_in_zeros():
    rng = random.Random(12)
    for code in (codes.K5, codes.K6, codes.WLAN):
        program = codes.single_segment(("1",) * code.outputs)
        config = config_for(code, program, True)
        bits = [rng.randint(0, 1) for _ in range(50)] + [0] * (code.constraint_length - 1)
        steps = depuncture(frame_values(code, program, bits, rng, 0.0), config)
        assert len(steps) == 50 + 6
        assert steps[0].first and steps[-1].last
        assert all(s.erase == (1, 1, 1, 1) for s in steps[len(bits):])
        decoded = frame_bits(run_engine([steps], config.labels, True))[0]
        assert decoded[-6:] == [0] * 6


def test_unterminated_frame_decodes_from_its_end_state():
    # frame A ends in state 45, and frame B follows it at once or after a gap
    rng = random.Random(15)
    for code, program in ((codes.CCSDS_HALF, half_rate("1/2")), (codes.DVBS, half_rate("7/8")),
                          (codes.K5, half_rate("3/4"))):
        config = config_for(code, program, False)
        first = [rng.randint(0, 1) for _ in range(94)] + [1, 0, 1, 1, 0, 1]
        second = [rng.randint(0, 1) for _ in range(60)]
        start = rng.randrange(STATES)
        _, end = encode(first, code, start)
        assert end == 45
        steps_a = depuncture(frame_values(code, program, first, rng, 0.0, start), config)
        steps_b = depuncture(frame_values(code, program, second, rng, 0.0, end), config)
        assert len(steps_a) == len(first) + 6
        assert all(s.erase == (1, 1, 1, 1) for s in steps_a[len(first):])
        for gap in (0, 7, 40, 300):
            result = run_engine([steps_a, steps_b], config.labels, False, padding_before=[0, gap])
            bits_a, bits_b = frame_bits(result)
            assert bits_a == first + [0] * 6, (code.name, gap)
            assert bits_b == second + [0] * 6, (code.name, gap)


def shadow_trellis(records, labels, terminated):
    # the same recurrence on unbounded integers
    metrics = [0] * STATES
    shadow = []
    for record in records:
        start = record.step.first
        if start:
            metrics = [0] + [TERMINATED_START if terminated else 0] * (STATES - 1)
        new = []
        decision = 0
        for s in range(STATES):
            p0 = (2 * s) % STATES
            a = metrics[p0] + record.branch[labels[s][0]]
            b = metrics[p0 + 1] + record.branch[labels[s][1]]
            decision |= (1 if b < a else 0) << s
            new.append(min(a, b))
        metrics = new
        shadow.append((decision, metrics))
    return shadow


def test_metric_spread_and_modulo_compare():
    rng = random.Random(13)
    for code, program, terminated in ((codes.WLAN, codes.wlan_program("3/4"), True),
                                      (codes.CCSDS, half_rate("7/8"), False),
                                      (codes.DAB, codes.DAB_FIC, True)):
        config = config_for(code, program, terminated)
        frames = []
        for length in (40, 700, 9):
            bits = [rng.randint(0, 1) for _ in range(length)]
            frames.append(depuncture(frame_values(code, program, bits, rng, 4.0), config))
        result = run_engine(frames, config.labels, terminated)
        shadow = shadow_trellis(result.records, config.labels, terminated)
        since_first = 0
        for record, (decision, metrics) in zip(result.records, shadow):
            since_first = 1 if record.step.first else since_first + 1
            assert record.decision == decision
            assert all(m % 1024 == r for m, r in zip(metrics, record.metrics_out))
            spread = max(metrics) - min(metrics)
            bound = 360 if since_first >= 6 else TERMINATED_START + 60 * since_first
            assert spread <= bound, (record.number, spread)
            assert metric_spread(record.metrics_out) == spread
            assert spread + 60 < HALF_MODULUS


def test_tie_keeps_upper_branch():
    labels = [(0, 0)] * STATES
    metrics, decision = add_compare_select([5] * STATES, [0] * 16, labels)
    assert decision == 0 and metrics == [5] * STATES
    metrics, decision = add_compare_select([0, 1] * 32, [0] * 16, labels)
    assert decision == 0
    metrics, decision = add_compare_select([1, 0] * 32, [0] * 16, labels)
    assert decision == (1 << STATES) - 1


def test_modulo_compare_across_wrap():
    labels = [(0, 0)] * STATES
    metrics = [1020, 3] * 32
    new, decision = add_compare_select(metrics, [0] * 16, labels)
    assert decision == 0 and new == [1020] * STATES


def test_branch_metrics():
    bm = branch_metrics((0, 15, 7, 3), (0, 0, 0, 1))
    assert bm[0b0000] == 0 + 15 + 7
    assert bm[0b0010] == 0 + 0 + 7
    assert bm[0b1111] == 15 + 0 + 8
    assert max(branch_metrics((0, 0, 0, 0), (0, 0, 0, 0))) == 60
    assert start_metrics(True)[0] == 0 and set(start_metrics(True)[1:]) == {TERMINATED_START}


def test_frames_are_independent():
    rng = random.Random(14)
    code = codes.WLAN
    program = codes.wlan_program("3/4")
    config = config_for(code, program, True)
    frames = []
    for length in (100, 37, 300, 5):
        bits = [rng.randint(0, 1) for _ in range(length)] + [0] * 6
        frames.append(depuncture(frame_values(code, program, bits, rng, 3.5), config))
    together = frame_bits(run_engine(frames, config.labels, True))
    for i, steps in enumerate(frames):
        alone = frame_bits(run_engine([steps], config.labels, True))[0]
        assert alone == together[i]
        shifted = frame_bits(run_engine([steps], config.labels, True, padding_before=[77]))[0]
        assert shifted == alone


# registers and depuncturer

def test_microcode_words():
    labels = labels_from_code(codes.CCSDS_HALF)
    assert labels_from_microcode(microcode_words(labels)) == labels
    # all-zero register: G1 gives 0, inverted G2 gives 1
    assert labels[0][0] == 0b10
    # state 32 from state 0: only the newest tap is set, both generators use it
    assert labels[32][0] == 0b01


def test_register_round_trip():
    for name, code, program, terminated in STANDARDS:
        config = config_for(code, program, terminated)
        writes = register_writes(2, config)
        writes.append((0x100 + 0x40 * 2, 1 | terminated << 1 | code.constraint_length << 2 | code.outputs << 5))
        back = configs_from_writes(writes)[2]
        assert back.enable and back.terminated == terminated, name
        assert back.constraint_length == code.constraint_length
        assert back.outputs == code.outputs
        assert back.program == program, name
        assert back.labels == config.labels


def test_dab_programs():
    for i in range(1, 25):
        assert codes.dab_vector(i).count("1") == 8 + i
    assert codes.dab_vector(24) == " ".join(["1111"] * 8)
    assert codes.dab_vector(16) == " ".join(["1110"] * 8)
    assert codes.dab_vector(15) == " ".join(["1110"] * 7 + ["1100"])
    assert codes.dab_vector(23) == " ".join(["1111"] * 7 + ["1110"])
    for program, data, values in ((codes.DAB_1A_64, codes.DAB_1A_64_STEPS, 6144),
                                  (codes.DAB_FIC, codes.DAB_FIC_STEPS, 2304)):
        outputs, _ = encode([0] * (data + 6), codes.DAB)
        sent = puncture(outputs, program)
        assert len(sent) == values
        config = config_for(codes.DAB, program, True)
        steps = depuncture([0] * values, config)
        assert len(steps) == data + 6


def test_parser_discards():
    config = config_for(codes.CCSDS_HALF, half_rate("1/2"), False)
    configs = [config, ChannelConfig(), config, config]
    beats = [
        Beat(0, 0, False, False, 16, 0),
        Beat(0, 0, True, False, 16, 0),
        Beat(0, 0, True, True, 4, 0),
        Beat(0, 0, False, True, 4, 0),
        Beat(0, 1, True, True, 4, 0),
    ]
    frames, discarded, unfinished = split_frames(beats, configs)
    assert discarded == 3 and not unfinished
    assert len(frames[0]) == 1 and len(frames[0][0][0]) == 20


# schedule, memory map, words, merger

def test_memory_map():
    table = {0: 0, 128: 1, 256: 2, 384: 3, 512: 4, 640: 5, 768: 6, 896: 7,
             1024: 1, 1152: 0, 1280: 3, 1408: 2, 1536: 5, 1664: 4, 1792: 7, 1920: 6}
    for step, macro in table.items():
        for t in (step, step + 127, step + 2048):
            assert survivor_location(t) == (macro, t % 128)
    assert survivor_location(64, 128) == (1, 0)
    assert survivor_location(512, 128) == (1, 0)


def test_pointer_schedule():
    for block in (256, 128):
        occupant = {}
        decoded_at = {}
        smallest_gap = None
        for period in range(0, 24):
            for slot, (write, merge, decode) in enumerate(pointer_schedule(period, block)):
                cycle = period * block + slot
                macros = [survivor_location(write, block)[0]]
                if merge is not None:
                    macros.append(survivor_location(merge, block)[0])
                if decode is not None:
                    macros.append(survivor_location(decode, block)[0])
                    decoded_at[decode] = cycle
                assert len(set(macros)) == len(macros)
                location = survivor_location(write, block)
                if location in occupant:
                    old = occupant[location]
                    assert old in decoded_at, (write, old)
                    gap = cycle - decoded_at[old]
                    smallest_gap = gap if smallest_gap is None else min(smallest_gap, gap)
                occupant[location] = write
        assert smallest_gap >= block // 2


def test_output_words():
    config = config_for(codes.CCSDS_HALF, half_rate("1/2"), False)
    steps_a = depuncture([0] * 2 * 10, config, frame=0)
    steps_b = depuncture([0] * 2 * 100, config, frame=1)
    assert len(steps_a) == 16 and len(steps_b) == 106
    result = run_engine([steps_a, steps_b], config.labels, False)
    assert [(w.frame, w.count, w.last) for w in result.words] == [
        (0, 16, True), (1, 16, False), (1, 32, False), (1, 32, False), (1, 26, True)]
    assert len(result.records) == 4 * 256


def test_merger_order():
    order = merger_order({0: [10], 1: [10], 2: [10], 3: [10]})
    assert [(c, cycle) for cycle, c, _ in order] == [(0, 10), (1, 11), (2, 12), (3, 13)]
    order = merger_order({0: [10], 1: [10], 2: [10], 3: [10]}, last_served=1)
    assert [c for _, c, _ in order] == [2, 3, 0, 1]
    order = merger_order({0: [10, 10, 10], 1: [11]})
    assert [(cycle, c) for cycle, c, _ in order] == [(10, 0), (11, 1), (12, 0), (13, 0)]


# committed cases

def test_cases_match_model():
    for name in CASE_NAMES:
        folder = CASES / name
        for file in ("regs.hex", "beats.hex", "expect.hex"):
            assert (folder / file).read_text().startswith("// generated by tests/cases/generate.py\n")
        errors, total, _ = check_case(folder, 8 if name in EIGHT_CELL_CASES else 16)
        assert not errors, errors
        assert total > 0


def decoded_case(name):
    folder = CASES / name
    results, _ = decode_case(read_regs(folder / "regs.hex"), read_beats(folder / "beats.hex"))
    return results


def test_r1_worst_block_start_late_in_beat():
    records = decoded_case("r1_worst")[0].records
    for block in (1, 8):
        first = block * 256
        same_beat = [r.number for r in records if r.step.beat == records[first].step.beat]
        assert same_beat.index(first) == 13 and len(same_beat) == 14


def test_frames_fill_the_mark_store():
    records = decoded_case("frames")[0].records
    firsts = [r.number for r in records if r.step.first]
    lasts = [r.number for r in records if r.step.last]
    assert len(firsts) > 16

    # the 17th frame waits for the marks of block 0, freed after step 1023
    assert max(lasts[:16]) < 256 and firsts[16] == 1024
    waits = [i for i in range(1, len(firsts)) if firsts[i] != lasts[i - 1] + 1]
    assert len(waits) > 1

    # frames that end a few steps into a block
    crossing = [last % 256 for first, last in zip(firsts, lasts) if first // 256 != last // 256]
    assert len(crossing) >= 12 and max(crossing) < 12


def test_mark_release_waits_at_block_boundaries():
    # on every channel the 17th and 33rd frames wait for the marks of blocks
    # 0 and 4, which the steps 1023 and 2047 free
    results = decoded_case("mark_release")
    assert sorted(results) == [0, 1, 2, 3]
    for result in results.values():
        firsts = [r.number for r in result.records if r.step.first]
        lasts = [r.number for r in result.records if r.step.last]
        assert len(firsts) == 33
        assert lasts[15] < 256 and firsts[16] == 1024
        assert firsts[16] <= lasts[31] < 1280 and firsts[32] == 2048


def test_stop_next_complete_frames_cannot_become_exempt():
    # Both cases run on channel 0, and their complete frames end in blocks of
    # either parity. The late frame then runs at the line rate for well over
    # 1,100 steps after its stop, so a complete frame that waited for the
    # next block would leave before the burst and be held to the bound.
    parities = set()
    for name in ("stop_next_dvbs", "stop_next_wlan"):
        results = decoded_case(name)
        assert sorted(results) == [0]
        lasts = [r.number for r in results[0].records if r.step.last]
        parities.add((lasts[-2] // 256) % 2)

        times = [b.earliest for b in read_beats(CASES / name / "beats.hex")]
        late = max(i for i, b in enumerate(read_beats(CASES / name / "beats.hex")) if b.first)
        assert times[late + 1] - times[late] >= 3000
        burst = next(i for i in range(late + 2, len(times)) if times[i] == times[i - 1])
        assert all(times[i] > times[i - 1] for i in range(late + 2, burst - 1))
        assert times[burst] - times[late + 1] >= 1300
        assert len(times) - burst >= 128
    assert parities == {0, 1}


def test_merger_turns_tie_after_channel_1():
    # The bus takes the beats in file order, one a cycle. Beat i of a rate 1/2
    # channel carries steps 8i to 8i + 7, so after its stall a tied channel
    # takes step s in cycle s + lag, up to the pipeline's constant, and the
    # words of block k reach the merger at the start of block period k + 4.
    beats = read_beats(CASES / "merger_turns" / "beats.hex")
    taken = {c: [] for c in range(4)}
    cycle = -1
    for beat in beats:
        cycle = max(beat.earliest, cycle + 1)
        taken[beat.channel].append(cycle)
    blocks = 8 * len(taken[0]) // 256 - 4
    assert blocks >= 4

    arrivals = {}
    for c, cycles in taken.items():
        arrivals[c] = []
        for k in range(blocks):
            beats_so_far = cycles[:32 * (k + 4) + 1]
            lags = [t - 8 * i for i, t in enumerate(beats_so_far)]
            lag = max(lags) if c == 1 else max(lags[1:])
            if c != 1:
                assert lag >= lags[0] + 16
            arrivals[c].extend([lag + 256 * (k + 4)] * 8)
    for k in range(blocks):
        assert arrivals[0][8 * k] == arrivals[2][8 * k] == arrivals[3][8 * k]
        assert 64 <= (arrivals[0][8 * k] - arrivals[1][8 * k]) % 256 <= 192

    # the first words of each tie leave as 2, 3, 0, right after channel 1
    order = [(c, index) for _, c, index in merger_order(arrivals)]
    for k in range(blocks):
        place = order.index((2, 8 * k))
        assert order[place - 1][0] == 1
        assert order[place:place + 3] == [(2, 8 * k), (3, 8 * k), (0, 8 * k)]


def test_mark_store_holds_sixteen_frames():
    step = Step((0, 0, 0, 0), (0, 0, 0, 0), first=True, last=True)
    steps = schedule_steps([[step] for _ in range(18)])
    firsts = [i for i, s in enumerate(steps) if s.first]
    assert firsts == list(range(16)) + [1024, 1025]
    assert len(steps) == 2048
    assert all(s.frame < 0 for s in steps[16:1024])


def test_check_catches_a_wrong_word():
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch) / "post_reset"
        shutil.copytree(CASES / "post_reset", folder)
        lines = (folder / "expect.hex").read_text().splitlines()
        lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
        (folder / "expect.hex").write_text("\n".join(lines) + "\n")
        errors, _, _ = check_case(folder)
        assert errors


def test_generator_is_repeatable():
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(CASES / "generate.py"), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        for name in CASE_NAMES:
            for file in ("regs.hex", "beats.hex", "expect.hex"):
                fresh = (Path(scratch) / name / file).read_bytes()
                assert fresh == (CASES / name / file).read_bytes(), f"{name}/{file}"
        for name, files in BENCH_CASE_FILES.items():
            for file in files:
                fresh = (Path(scratch) / name / file).read_bytes()
                assert fresh == (CASES / name / file).read_bytes(), f"{name}/{file}"


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
