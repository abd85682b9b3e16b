#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import codes
from model.vdec_model import (
    HEADER, END_MARK, MARK_ENTRIES, SLOT, VALUES_PER_BEAT, Beat, ChannelConfig, Step, block_length,
    channel_address, CHAN_CFG, chan_cfg_word, depuncture, encode, encode_word, frame_bits, labels_from_code,
    microcode_words, puncture, register_writes, run_engine, segment_schedule, soft_values, UNTERMINATED_FLUSH,
)

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eight_cell_cases import eight_cell_cases

LEAD = 3
TURNS_STEPS = 2560


@dataclass
class Channel:
    code: codes.Code
    program: codes.Program
    terminated: bool
    frames: list
    sigma: float
    start: int = 0
    all_at_once: bool = False
    holds: dict = field(default_factory=dict)
    stalls: dict = field(default_factory=dict)
    paces: dict = field(default_factory=dict)
    noise: dict = field(default_factory=dict)
    byte_order: int = 0
    config: ChannelConfig = None

    def __post_init__(self):
        self.config = ChannelConfig(
            enable=True,
            terminated=self.terminated,
            constraint_length=self.code.constraint_length,
            outputs=self.code.outputs,
            program=self.program,
            labels=labels_from_code(self.code),
            byte_order=self.byte_order,
        )


@dataclass
class Case:
    name: str
    seed: int
    channels: dict
    cells: int = 16
    cycles_per_step: int = 1


def random_bits(rng, count):
    return [rng.randint(0, 1) for _ in range(count)]


def terminated_frame(rng, code, data):
    return random_bits(rng, data) + [0] * (code.constraint_length - 1)


def wlan_frame(rng, data):
    # SIGNAL holds 18 bits and its tail, then DATA and its tail
    return random_bits(rng, 18) + [0] * 6 + random_bits(rng, data) + [0] * 6


def stream(rng, *lengths):
    return [random_bits(rng, n) for n in lengths]


def frames_of(rng, code, lengths):
    return [terminated_frame(rng, code, n) for n in lengths]


def crossing_lengths(rng, blocks, shorts, appended, block=256):
    # from a block boundary on: in each block a few short frames, then one
    # that ends 1 to 12 steps into the next block; lengths are in data bits,
    # and each frame takes its appended steps on top
    lengths = []
    overhang = 0
    for b in range(blocks):
        short = [rng.randint(2, 10) for _ in range(shorts[b % len(shorts)])]
        reach = rng.randint(1, 12)
        lengths.extend(short)
        lengths.append(block - overhang - sum(short) - appended * (len(short) + 1) + reach)
        overhang = reach
    return lengths


def release_holds(frames, appended, offsets, block=256):
    # Cycles by which the frame after every 16 is held back, so that its first
    # step reaches the engine offset cycles after the step that frees the 16
    # marks. The other frames are sent a few cycles early, so that they follow
    # each other with no padding whatever the bus and the FIFO add.
    holds = {}
    position = 0
    release = 4 * block - 1
    for number, bits in enumerate(frames):
        if number and number % MARK_ENTRIES == 0:
            offset = offsets[number // MARK_ENTRIES - 1]
            holds[number] = release + offset - position
            position = release + offset
            release += max(1, offset) + 4 * block - 1
        elif number % MARK_ENTRIES == 1:
            holds[number] = -2 * LEAD
            position -= 2 * LEAD
        position += len(bits) + appended
    return holds


def ending_in(rng, data, state):
    # data bits whose last six leave the encoder in state
    return random_bits(rng, data - 6) + [(state >> i) & 1 for i in range(6)]


def ending_lengths(rng, counts, appended=UNTERMINATED_FLUSH):
    # Frames back to back from step 0 whose last words hold the given
    # counts, in a random order, and one more frame of two slots. A frame
    # that ends with a word of n bits leaves the next one to start with a
    # word of 32 - n, so the first words take every count too. Each frame
    # crosses two slot boundaries at least, and 17 frames of 64 steps or
    # more never fill the mark store.
    order = list(counts)
    rng.shuffle(order)
    lengths = []
    position = 0
    for count in order:
        steps = (count - position - 1) % SLOT + 1 + 2 * SLOT
        lengths.append(steps - appended)
        position = count % SLOT
    lengths.append(2 * SLOT - appended)
    return lengths


# case list

def build_cases():
    cases = []
    rng = random.Random(2026)

    half = codes.single_segment(codes.STREAM_PUNCTURING["1/2"])
    third = codes.single_segment(("1", "1", "1"))

    def rate(name):
        return codes.single_segment(codes.STREAM_PUNCTURING[name])

    cases.append(Case("workload", 1, {
        0: Channel(codes.CCSDS_HALF, half, False, stream(rng, 3500), 3.0),
        1: Channel(codes.DVBS, rate("7/8"), False, stream(rng, 3500), 2.0),
        2: Channel(codes.WLAN, codes.wlan_program("3/4"), True,
                   [wlan_frame(rng, n) for n in (810, 1218, 402, 906)], 2.4),
        3: Channel(codes.DAB, codes.DAB_1A_64, True,
                   frames_of(rng, codes.DAB, [codes.DAB_1A_64_STEPS] * 2), 3.6),
    }))

    cases.append(Case("standards_a", 2, {
        0: Channel(codes.CCSDS, rate("2/3"), False, stream(rng, 1500), 2.6, start=0),
        1: Channel(codes.DVBS, rate("3/4"), False, stream(rng, 1500), 2.4, start=3),
        2: Channel(codes.CCSDS, rate("5/6"), False, stream(rng, 1500), 2.1, start=7),
        3: Channel(codes.WLAN, codes.wlan_program("2/3"), True,
                   [wlan_frame(rng, n) for n in (402, 693, 291)], 2.6, start=11),
    }))

    wlan_half = codes.single_segment(codes.WLAN_PUNCTURING["1/2"])
    wlan_pairs = []
    for data in (400, 306, 498, 138):
        wlan_pairs.append(random_bits(rng, 18) + [0] * 6)
        wlan_pairs.append(random_bits(rng, data) + [0] * 6)
    cases.append(Case("standards_b", 3, {
        0: Channel(codes.K5, half, True, frames_of(rng, codes.K5, (300, 500, 200, 400)), 3.0),
        1: Channel(codes.K6, third, True, frames_of(rng, codes.K6, (350, 450, 250, 400)), 3.3, start=2),
        2: Channel(codes.DAB, codes.DAB_FIC, True,
                   frames_of(rng, codes.DAB, [codes.DAB_FIC_STEPS] * 2), 3.2, start=4),
        3: Channel(codes.WLAN, wlan_half, True, wlan_pairs, 3.0, start=6),
    }))

    cases.append(Case("dab", 4, {
        0: Channel(codes.DAB, codes.DAB_1A_64, True,
                   frames_of(rng, codes.DAB, [codes.DAB_1A_64_STEPS] * 2), 3.6, start=0),
        1: Channel(codes.DAB, codes.DAB_1A_64, True,
                   frames_of(rng, codes.DAB, [codes.DAB_1A_64_STEPS] * 2), 3.6, start=2),
        2: Channel(codes.DAB, codes.DAB_FIC, True,
                   frames_of(rng, codes.DAB, [codes.DAB_FIC_STEPS] * 3), 3.2, start=4),
        3: Channel(codes.DAB, codes.DAB_FIC, True,
                   frames_of(rng, codes.DAB, [codes.DAB_FIC_STEPS] * 3), 3.2, start=6),
    }))

    # A 13-bit frame and its six appended steps ahead of the 7/8 stream put
    # the first steps of blocks 1 and 8 at position 13 of their beats. All
    # engines start together, so their blocks end in the same cycle.
    cases.append(Case("r1_worst", 5, {
        0: Channel(codes.CCSDS, rate("7/8"), False, stream(rng, 13, 2150), 2.0),
        1: Channel(codes.CCSDS_HALF, half, False, stream(rng, 2169), 3.0),
        2: Channel(codes.DVBS, half, False, stream(rng, 2169), 3.0),
        3: Channel(codes.WLAN, wlan_half, False, stream(rng, 2169), 3.0),
    }))

    # Channel 0 fills the mark store with 16 frames in block 0, so its 17th
    # frame waits until all 16 marks are freed after step 1023. Frames that
    # cross each later block boundary by a few steps make the merge pointer's
    # marks decide the decode pointer's start state, and a last run of short
    # frames waits for marks that are freed a few at a time. It starts once
    # the other channels have sent their beats, because its full FIFO holds
    # the bus. Frames after the first wait have two steps or more, since the
    # backed-up FIFO reads a word only every other cycle and a one-step frame
    # takes a word.
    marks_rng = random.Random(62)
    marks = crossing_lengths(marks_rng, 16, (3, 2, 1, 0), UNTERMINATED_FLUSH)
    marks += [marks_rng.randint(2, 6) for _ in range(24)]
    cases.append(Case("frames", 6, {
        0: Channel(codes.CCSDS_HALF, half, False,
                   stream(rng, 1, 3, 8, 5, 2, 8, 4, 6, 8, 3, 7, 5, 8, 2, 6, 8) + stream(marks_rng, *marks),
                   3.0, start=700),
        1: Channel(codes.WLAN, codes.wlan_program("3/4"), True,
                   [wlan_frame(rng, n) for n in (48, 96, 30, 150, 60)], 2.4, start=4),
        2: Channel(codes.K5, half, True, frames_of(rng, codes.K5, (1, 2, 5, 3, 10, 1, 20, 4)), 3.0, start=8),
        3: Channel(codes.K6, third, True, frames_of(rng, codes.K6, (3, 12, 40, 7, 25, 2, 60)), 3.3, start=12),
    }))

    # Channel 0 offers every beat at once and fills its FIFO, so the other
    # channels wait behind it. They carry one frame each, so their stalls
    # change no step numbers.
    cases.append(Case("fifo_full", 7, {
        0: Channel(codes.CCSDS_HALF, half, False, stream(rng, 2400), 3.0, all_at_once=True),
        1: Channel(codes.WLAN, codes.wlan_program("3/4"), True, [wlan_frame(rng, 576)], 2.4),
        2: Channel(codes.K5, half, True, frames_of(rng, codes.K5, (596,)), 3.0),
        3: Channel(codes.DAB, codes.DAB_FIC, True, frames_of(rng, codes.DAB, [codes.DAB_FIC_STEPS]), 3.2),
    }))

    dab_short = codes.Program((codes.Segment(codes.pattern_from_vector(codes.dab_vector(24))[0], 8, 0),))
    cases.append(Case("post_reset", 8, {
        0: Channel(codes.WLAN, wlan_half, True, [wlan_frame(rng, 42)], 3.0),
        1: Channel(codes.K5, half, True, frames_of(rng, codes.K5, (40,)), 3.0),
        2: Channel(codes.K6, third, True, frames_of(rng, codes.K6, (30,)), 3.3),
        3: Channel(codes.DAB, dab_short, True, frames_of(rng, codes.DAB, (50,)), 3.6),
    }))

    cases.append(Case("eight_cell", 9, {
        0: Channel(codes.CCSDS_HALF, half, False, stream(rng, 700), 3.0),
        1: Channel(codes.WLAN, codes.wlan_program("3/4"), True,
                   [wlan_frame(rng, n) for n in (198, 300)], 2.4, start=2),
    }, cells=8, cycles_per_step=2))

    # Unterminated frames that end in a state other than 0, each followed at
    # once by the next frame of its channel, so that a frame's last bits
    # come from its best end state and not from the steps after it.
    ends_rng = random.Random(45)

    def ending(lengths, states, tail):
        return [ending_in(ends_rng, n, s) for n, s in zip(lengths, states)] + stream(ends_rng, tail)

    cases.append(Case("unterminated", 10, {
        0: Channel(codes.CCSDS_HALF, half, False, ending((300, 41, 170), (45, 63, 1), 90), 2.0),
        1: Channel(codes.DVBS, rate("7/8"), False, ending((250, 99, 180), (32, 45, 17), 60), 1.2, start=2),
        2: Channel(codes.K5, rate("3/4"), False, ending((140, 220, 37), (62, 5, 45), 120), 1.4, start=4),
        3: Channel(codes.WLAN, codes.wlan_program("2/3"), False, ending((64, 310, 128), (33, 45, 40), 75), 1.5,
                   start=6),
    }))

    # Each channel puts 16 short frames into block 0 and 16 more into block 4,
    # and the frame after each 16 is held back so that its first step reaches
    # the engine in the cycle in which the engine takes step 1023 or 2047, the
    # step that frees the marks. That step then waits for exactly one cycle
    # while the next step arrives. The bus and the FIFO move each channel's
    # steps by a few cycles against the pacing, so the offsets were found in
    # simulation.
    release_rng = random.Random(1023)
    release_offsets = ((3, 1), (0, 0), (-1, 0), (1, 0))
    release = {}
    for c, offsets in enumerate(release_offsets):
        lengths = [release_rng.randint(2, 6) for _ in range(2 * MARK_ENTRIES)] + [release_rng.randint(40, 80)]
        frames = stream(release_rng, *lengths)
        release[c] = Channel(codes.CCSDS_HALF, half, False, frames, 3.0, start=9 * c,
                             holds=release_holds(frames, UNTERMINATED_FLUSH, offsets))
    cases.append(Case("mark_release", 11, release))

    # Channels 0, 2 and 3 start a cycle apart and then starve for over 20
    # cycles before their beats 3, 2 and 1, which come 8 cycles apart, so
    # that all three go on with steps 24, 16 and 8 in one cycle and from then
    # on offer the first words of their blocks together. Channel 1 runs half
    # a block period ahead, so the word served before each of these ties is
    # one of its own. The beats that end the stalls and those of channel 1
    # have bus cycles of their own, so each is taken at its earliest cycle.
    turns_rng = random.Random(1230)
    turns_start = 105
    turns_stall = 24
    turns = {1: Channel(codes.CCSDS_HALF, half, False, stream(turns_rng, TURNS_STEPS), 3.0)}
    for offset, (c, resume) in enumerate(((0, 3), (2, 2), (3, 1))):
        turns[c] = Channel(codes.CCSDS_HALF, half, False, stream(turns_rng, TURNS_STEPS), 3.0,
                           start=turns_start + offset, stalls={resume: turns_stall - offset})
    cases.append(Case("merger_turns", 12, dict(sorted(turns.items()))))

    cases.extend(eight_cell_cases(Case, Channel))

    # The sustained workload again, with channels 1 and 2 in byte order 1.
    # Beats and decoding are those of the workload case.
    workload = next(case for case in cases if case.name == "workload")
    mixed = {c: replace(channel, byte_order=int(c in (1, 2))) for c, channel in workload.channels.items()}
    cases.append(Case("workload_mixed_order", workload.seed, mixed))

    # Last words of every count in each order: channels 0 and 2 in order 1
    # and channels 1 and 3 in order 0 share the odd and even counts.
    lengths_rng = random.Random(3201)
    odd = range(1, SLOT + 1, 2)
    even = range(2, SLOT + 1, 2)
    cases.append(Case("byte_order_lengths", 13, {
        0: Channel(codes.CCSDS_HALF, half, False, stream(lengths_rng, *ending_lengths(lengths_rng, odd)), 3.0,
                   byte_order=1),
        1: Channel(codes.K5, half, True, frames_of(lengths_rng, codes.K5, ending_lengths(lengths_rng, odd)), 3.0,
                   start=2),
        2: Channel(codes.DVBS, rate("3/4"), False, stream(lengths_rng, *ending_lengths(lengths_rng, even)), 2.4,
                   start=4, byte_order=1),
        3: Channel(codes.K6, third, True, frames_of(lengths_rng, codes.K6, ending_lengths(lengths_rng, even)), 3.3,
                   start=6),
    }))

    # One long frame and a short one on each channel, in the orders opposite
    # to byte_order_lengths. The bench changes the order while the long
    # frames are open and their words flow, so the frames must stay open
    # until about 1,000 cycles after the first words.
    order_rng = random.Random(3202)
    cases.append(Case("byte_order", 14, {
        0: Channel(codes.CCSDS_HALF, half, False, stream(order_rng, 2200, 150), 3.0),
        1: Channel(codes.DVBS, rate("7/8"), False, stream(order_rng, 2200, 150), 2.0, start=2, byte_order=1),
        2: Channel(codes.WLAN, codes.wlan_program("3/4"), True,
                   [wlan_frame(order_rng, n) for n in (2170, 120)], 2.4, start=4),
        3: Channel(codes.K5, half, True, frames_of(order_rng, codes.K5, (2196, 146)), 3.0, start=6,
                   byte_order=1),
    }))
    return cases


# one channel's frames as steps and beats

@dataclass
class ChannelTraffic:
    steps: list
    beats: list
    sent: list
    values: list
    info: list


def channel_traffic(channel, rng):
    config = channel.config
    code = channel.code
    state = 0 if channel.terminated else rng.randrange(64)
    traffic = ChannelTraffic([], [], [], [], [])
    channel_steps = 0
    held = 0
    factor = 1
    paced = 0
    previous = 0
    for number, bits in enumerate(channel.frames):
        held += channel.holds.get(number, 0)
        if channel.terminated:
            state = 0
        outputs, state = encode(bits, code, state)
        if channel.terminated:
            assert state >> (7 - code.constraint_length) == 0
        sent = puncture(outputs, channel.program)
        amplitude, sigma = channel.noise.get(number, (6.0, channel.sigma))
        values = soft_values(sent, sigma, rng, amplitude)
        traffic.sent.extend(sent)
        traffic.values.extend(values)

        # beats and the step that holds each beat's first value
        first_beat = len(traffic.beats)
        value_step = []
        frame_steps = []
        position = 0
        schedule = segment_schedule(channel.program, len(outputs))
        for j, (pattern, period_step) in enumerate(schedule):
            step_values = [0, 0, 0, 0]
            erase = [1, 1, 1, 1]
            for k in range(config.outputs):
                if (pattern >> (4 * period_step + k)) & 1:
                    step_values[k] = values[position]
                    erase[k] = 0
                    value_step.append(j)
                    position += 1
            assert any(e == 0 for e in erase), "a step sends no value"
            beat = first_beat + (position - 1) // VALUES_PER_BEAT
            frame_steps.append(Step(tuple(step_values), tuple(erase), frame=number, beat=beat))
        assert position == len(values)
        last_beat = first_beat + (len(values) - 1) // VALUES_PER_BEAT
        for _ in range(config.appended_steps):
            frame_steps.append(Step((0, 0, 0, 0), (1, 1, 1, 1), frame=number, beat=last_beat))
        frame_steps[0].first = True
        frame_steps[-1].last = True

        for b in range(0, len(values), VALUES_PER_BEAT):
            chunk = values[b:b + VALUES_PER_BEAT]
            data = 0
            for i, v in enumerate(chunk):
                data |= v << (4 * i)
            last = b + VALUES_PER_BEAT >= len(values)
            # a stalled beat comes without the lead, and the engine waits for it
            stall = channel.stalls.get(len(traffic.beats), 0)
            held += stall
            steps_before = channel_steps + held + value_step[b] + (LEAD if stall else 0)

            # a pace stretches the time between beats by its factor from the
            # beat it names on, and a factor of 0 offers the beats at once
            if channel.paces:
                factor = channel.paces.get(len(traffic.beats), factor)
                paced += (factor - 1) * (channel_steps + value_step[b] - previous)
                previous = channel_steps + value_step[b]
                steps_before += round(paced)
                if traffic.beats:
                    steps_before = max(steps_before, traffic.beats[-1][0])
            traffic.beats.append((steps_before, Beat(0, 0, b == 0, last, len(chunk), data)))

        traffic.steps.append(frame_steps)
        traffic.info.append(bits + [0] * config.appended_steps)
        channel_steps += len(frame_steps)
    return traffic


def order_beats(case, traffic):
    # earliest(beat) = max(0, start + steps before the beat - lead); the bus
    # order follows it, and channel 0 of fifo_full offers one beat a cycle
    keyed = []
    for c, channel in case.channels.items():
        for i, (steps_before, beat) in enumerate(traffic[c].beats):
            beat.channel = c
            if channel.all_at_once:
                beat.earliest = 0
                key = i
            else:
                beat.earliest = max(0, channel.start + case.cycles_per_step * steps_before - LEAD)
                key = beat.earliest
            keyed.append((key, c, i, beat))
    keyed.sort(key=lambda item: item[:3])
    index = {(c, i): n for n, (_, c, i, _) in enumerate(keyed)}
    return [item[3] for item in keyed], index


def hex_lines(words, digits):
    return "\n".join(f"{w:0{digits}x}" for w in words)


def write_case(case, folder):
    traffic = {}
    for c, channel in case.channels.items():
        traffic[c] = channel_traffic(channel, random.Random(case.seed * 16 + c))
    beats, index = order_beats(case, traffic)
    block = block_length(case.cells)

    # registers
    writes = []
    for c, channel in case.channels.items():
        writes.extend(register_writes(c, channel.config))
    for c, channel in case.channels.items():
        writes.append((channel_address(c, CHAN_CFG), chan_cfg_word(channel.config)))

    # expected words from the encoder's own steps
    words = []
    summary = []
    errors = 0
    raw = 0
    for c, channel in case.channels.items():
        t = traffic[c]
        for frame_steps in t.steps:
            for step in frame_steps:
                step.beat = index[(c, step.beat)]
        result = run_engine(t.steps, channel.config.labels, channel.terminated, block, c,
                            byte_order=channel.config.byte_order)
        words.extend(result.words)
        decoded = frame_bits(result)
        for bits, info in zip(decoded, t.info):
            assert len(bits) == len(info)
            errors += sum(a != b for a, b in zip(bits, info))
        raw += sum((v >= 8) != b for v, b in zip(t.values, t.sent))
        summary.append(sum(len(s) for s in t.steps))
    words.sort(key=lambda w: (w.first_step // block, w.channel, w.first_step))

    folder.mkdir(parents=True, exist_ok=True)
    regs_text = "\n".join(f"{a:08x} {d:08x}" for a, d in writes + [(END_MARK, 0)])
    beat_words = [b.encode() for b in beats] + [END_MARK << 96]
    expect_words = [encode_word(w) for w in words] + [END_MARK << 96]
    (folder / "regs.hex").write_text(f"{HEADER}\n{regs_text}\n")
    (folder / "beats.hex").write_text(f"{HEADER}\n{hex_lines(beat_words, 32)}\n")
    (folder / "expect.hex").write_text(f"{HEADER}\n{hex_lines(expect_words, 32)}\n")

    steps = "/".join(str(s) for s in summary)
    last_cycle = max(b.earliest for b in beats)
    print(f"{case.name}: steps {steps}, {len(words)} words, {len(beats)} beats, "
          f"last earliest {last_cycle}, raw errors {raw}, decoded errors {errors}")


# a beat held in the input buffer
# The folder holds regs.hex, beats.hex and words.hex, the expected words. The
# bench that reads it chooses the timing of the beats itself, so beats carry
# their index in place of an earliest cycle, and words carry the index of
# their first step's beat.

HELD_SIGMA = 2.6
HELD_CODE = codes.CCSDS


def held_config():
    return ChannelConfig(enable=True, terminated=True, constraint_length=HELD_CODE.constraint_length,
                         outputs=HELD_CODE.outputs, program=codes.single_segment(codes.STREAM_PUNCTURING["1/2"]),
                         labels=labels_from_code(HELD_CODE))


def held_values(rng, data):
    outputs, state = encode(terminated_frame(rng, HELD_CODE, data), HELD_CODE)
    assert state == 0
    return soft_values(puncture(outputs, held_config().program), HELD_SIGMA, rng)


def held_beats(values, channel, first_index):
    # a full last beat carries count 0, which the input takes as 16
    beats = []
    for b in range(0, len(values), VALUES_PER_BEAT):
        chunk = values[b:b + VALUES_PER_BEAT]
        data = sum(v << (4 * i) for i, v in enumerate(chunk))
        last = b + VALUES_PER_BEAT >= len(values)
        beats.append(Beat(first_index + len(beats), channel, b == 0, last, len(chunk) % VALUES_PER_BEAT, data))
    return beats


def held_frame_steps(values, first_index, frame):
    origins = [first_index + i // VALUES_PER_BEAT for i in range(len(values))]
    return depuncture(values, held_config(), origins, frame)


def write_held_folder(folder, writes, records, words):
    folder.mkdir(parents=True, exist_ok=True)
    regs_text = "\n".join(f"{a:08x} {d:08x}" for a, d in writes + [(END_MARK, 0)])
    (folder / "regs.hex").write_text(f"{HEADER}\n{regs_text}\n")
    name, lines, digits = records
    (folder / name).write_text(f"{HEADER}\n{hex_lines(lines, digits)}\n")
    for name, word_list in words.items():
        expect_words = [encode_word(w) for w in word_list] + [END_MARK << 96]
        (folder / name).write_text(f"{HEADER}\n{hex_lines(expect_words, 32)}\n")


def write_stop_held_beat(folder):
    # one-beat frames of 8 steps on channels 2 and 0
    rng = random.Random(4703)
    config = held_config()
    beats = []
    words = []
    for channel in (2, 0):
        values = held_values(rng, 2)
        beats += held_beats(values, channel, len(beats))
        result = run_engine([held_frame_steps(values, len(beats) - 1, 0)], config.labels, True,
                            block_length(16), channel)
        assert [(w.count, w.last) for w in result.words] == [(8, True)]
        words += result.words

    writes = []
    for channel in (0, 2):
        writes += register_writes(channel, config)
        writes.append((channel_address(channel, CHAN_CFG), chan_cfg_word(config)))
    write_held_folder(folder, writes, ("beats.hex", [b.encode() for b in beats] + [END_MARK << 96], 32),
                      {"words.hex": words})
    print(f"{folder.name}: one-beat frames of channels 2 and 0")


BENCH_CASES = {
    "stop_held_beat": write_stop_held_beat,
}


# stops of a frame's input
# A complete frame is held to the latency bound while the next frame of its
# channel comes slowly or stops. The frame that comes late keeps its own
# early words behind its later steps, past the bound, so the beats after it
# come at once: they fill the FIFO, the bus is held, and the bench exempts
# the frames in flight then. Before that burst the late frame runs at the
# line rate for STOP_PACED_STEPS steps, longer than a complete frame that
# waited for the next block instead of its decode in part would take to
# leave, so such a frame cannot become exempt and fails the bound.

STOP_CYCLES = 3000
STOP_PACED_STEPS = 1400
STOP_WLAN_LEAD = 3
OUTPUT_HOLD_STOP = 1200


def beat_total(code, program, bits):
    values = len(puncture(encode(bits, code)[0], program))
    return -(-values // VALUES_PER_BEAT)


def data_for_values(code, program, values):
    # data bits of a terminated frame that carries exactly this many values
    data = next(d for d in range(1, 8 * values)
                if len(puncture(encode([0] * (d + code.constraint_length - 1), code)[0], program)) >= values)
    assert len(puncture(encode([0] * (data + code.constraint_length - 1), code)[0], program)) == values
    return data


def paced_beats(channel, first, steps):
    # beats from the given one on that start within this many steps of it
    beats = channel_traffic(channel, random.Random(0)).beats
    start = beats[first][0]
    return sum(1 for steps_before, _ in beats[first:] if steps_before - start < steps)


def stop_cases():
    half = codes.single_segment(codes.STREAM_PUNCTURING["1/2"])
    seven_eighths = codes.single_segment(codes.STREAM_PUNCTURING["7/8"])
    wlan = codes.wlan_program("3/4")
    dab_first, _ = codes.pattern_from_vector(codes.dab_vector(1))
    dab_light = codes.Program((codes.Segment(dab_first, 8, 0),))
    quarter = codes.Program((codes.Segment(0xFFFFFFFF, 8, 0),))
    cases = []

    # Slow next frame: a complete frame at the line rate, then at once the
    # next frame with its beats at a fraction of the line rate, a beat every
    # 23 or 13 cycles, so the channel is never empty for 16 cycles. A third
    # frame follows at once.
    def slow(name, seed, c, code, program, lengths, sigma, rate):
        rng = random.Random(seed)
        frames = frames_of(rng, code, lengths)
        first = beat_total(code, program, frames[0])
        second = beat_total(code, program, frames[1])
        cases.append(Case(name, seed, {c: Channel(code, program, True, frames, sigma,
                                                  paces={first + 1: 1 / rate, first + second: 0})}))

    slow("stop_slow_dvbs", 41, 1, codes.DVBS, seven_eighths, (1024, 1100, 2100), 2.0, 0.60)
    slow("stop_slow_ccsds", 42, 3, codes.CCSDS_HALF, half, (1020, 1100, 1300), 3.0, 0.61)

    # Next frame stops: its first beat follows the complete frame at once,
    # and the rest comes 3,000 cycles later, first at the line rate and then
    # at once. The 802.11 frame follows a short one that puts the first
    # steps of its blocks late in their beats.
    def stop(name, seed, c, code, program, frames, sigma):
        ahead = sum(beat_total(code, program, bits) for bits in frames[:-1])
        channel = Channel(code, program, True, frames, sigma, stalls={ahead + 1: STOP_CYCLES},
                          paces={ahead: 0, ahead + 1: 1})
        channel.paces[ahead + 1 + paced_beats(channel, ahead + 1, STOP_PACED_STEPS)] = 0
        cases.append(Case(name, seed, {c: channel}))

    dvbs_data = data_for_values(codes.DVBS, seven_eighths, 2723)
    rng = random.Random(43)
    stop("stop_next_dvbs", 43, 0, codes.DVBS, seven_eighths,
         frames_of(rng, codes.DVBS, (dvbs_data, dvbs_data + STOP_PACED_STEPS)), 2.0)
    rng = random.Random(44)
    stop("stop_next_wlan", 44, 0, codes.WLAN, wlan,
         [wlan_frame(rng, n) for n in (STOP_WLAN_LEAD, 2120, 1900 + STOP_PACED_STEPS)], 2.4)

    # Noisy stops: after a noise-free frame, a frame of weak and noisy values
    # whose source stops after its 9th and 12th beats while the first frame
    # is still in the engine, then a noise-free frame at once.
    def noisy(name, seed, c, cells, lengths, amplitude, stops):
        rng = random.Random(seed)
        frames = frames_of(rng, codes.CCSDS_HALF, lengths)
        first = beat_total(codes.CCSDS_HALF, half, frames[0])
        second = beat_total(codes.CCSDS_HALF, half, frames[1])
        cases.append(Case(name, seed, {c: Channel(
            codes.CCSDS_HALF, half, True, frames, 0.0,
            stalls={first + 9: stops[0], first + 12: stops[1]}, paces={first + second: 0},
            noise={0: (6.0, 0.0), 1: (amplitude, 2.5), 2: (6.0, 0.0)})}, cells=cells, cycles_per_step=16 // cells))

    noisy("stop_noisy", 54, 1, 16, (600, 700, 1300), 3.5, (200, 300))
    noisy("stop_noisy_eight_cell", 46, 2, 8, (600, 700, 1300), 3.5, (200, 300))

    # Another channel holds the bus: channel a ends a frame at the line rate
    # and sends the first beat of its next frame in the next cycle. From then
    # on channel b, at rate 1/4, offers a beat in every cycle. Its FIFO takes
    # a beat only as fast as the single-port macro allows, so its waiting beat
    # holds the bus within a few cycles, and for as long as its frame lasts.
    # The rest of channel a's frame follows channel b's last beat.
    def bus(name, seed, a, b, code, program, frames, sigma, held_data):
        ahead = beat_total(code, program, frames[0])
        first = Channel(code, program, True, frames, sigma, stalls={ahead + 1: 1}, paces={ahead: 0})
        steps = channel_traffic(first, random.Random(seed * 16 + a)).beats[ahead][0]
        rng = random.Random(seed + 1)
        second = Channel(codes.DAB, quarter, True, frames_of(rng, codes.DAB, (held_data,)), 3.0,
                         start=steps, paces={0: 0})
        cases.append(Case(name, seed, {a: first, b: second}))

    rng = random.Random(47)
    bus("stop_bus_wlan", 47, 0, 2, codes.WLAN, wlan, [wlan_frame(rng, n) for n in (2000, 1500)], 2.4, 2400)
    rng = random.Random(48)
    bus("stop_bus_dab", 48, 1, 3, codes.DAB, dab_light, frames_of(rng, codes.DAB, (2500, 1500)), 2.0, 2400)

    # Output held back after a stop: a complete frame at the line rate, then
    # the first beat of the next frame and a stop long enough for the
    # pointers to decode the blocks below the complete frame's last. The
    # rest comes at the line rate while the bench holds dec_ready at 0.
    rng = random.Random(49)
    frames = frames_of(rng, codes.CCSDS_HALF, (1500, 2400))
    ahead = beat_total(codes.CCSDS_HALF, half, frames[0])
    cases.append(Case("stop_output_hold", 49, {0: Channel(codes.CCSDS_HALF, half, True, frames, 3.0,
                                                          stalls={ahead + 1: OUTPUT_HOLD_STOP},
                                                          paces={ahead: 0, ahead + 1: 1})}))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent))
    args = parser.parse_args()
    cases = build_cases() + stop_cases()
    known = [c.name for c in cases] + list(BENCH_CASES)
    for name in args.names:
        if name not in known:
            parser.error(f"unknown case {name}")
    for case in cases:
        if not args.names or case.name in args.names:
            write_case(case, Path(args.out) / case.name)
    for name, writer in BENCH_CASES.items():
        if not args.names or name in args.names:
            writer(Path(args.out) / name)


# the engine alone, whose steps stop
# A noise-free terminated frame of 300 steps and a noisy one of 576 steps,
# CCSDS rate 1/2, for the testbench tb/vdec_engine_stop_tb.sv, which stops
# the second frame's steps where it chooses. A stop takes no step, so the
# expected words are those of the two frames without stops. Each word
# carries the line in steps.hex of its first step. With seed 18, ending the
# second frame like an unterminated frame after its step 60, 64 or 87, as
# the engine of release 1.7 did at a stop, changes bits before that step, so
# the testbench stops it there.

STOP_ENGINE_SEED = 18
STOP_ENGINE_DATA = (294, 570)
STOP_ENGINE_SIGMA = 2.5
STOP_ENGINE_AMPLITUDE = 3.0


def write_stop_engine(folder):
    rng = random.Random(STOP_ENGINE_SEED)
    code = codes.CCSDS_HALF
    config = ChannelConfig(enable=True, terminated=True, constraint_length=code.constraint_length,
                           outputs=code.outputs, program=codes.single_segment(codes.STREAM_PUNCTURING["1/2"]),
                           labels=labels_from_code(code))

    frames = []
    for frame, (data, sigma, amplitude) in enumerate(((STOP_ENGINE_DATA[0], 0.0, 6.0),
                                                      (STOP_ENGINE_DATA[1], STOP_ENGINE_SIGMA,
                                                       STOP_ENGINE_AMPLITUDE))):
        outputs, state = encode(terminated_frame(rng, code, data), code)
        assert state == 0
        values = soft_values(puncture(outputs, config.program), sigma, rng, amplitude)
        frames.append(depuncture(values, config, None, frame))
    sent = frames[0] + frames[1]
    for line, step in enumerate(sent):
        step.beat = line
    assert [len(f) for f in frames] == [300, 576]

    words = {}
    for cells, name in ((16, "words.hex"), (8, "words_eight_cell.hex")):
        block = block_length(cells)
        result = run_engine(frames, config.labels, True, block, 0)
        alone = run_engine(frames[:1], config.labels, True, block, 0)
        assert [encode_word(w) for w in result.words if w.frame == 0] == [encode_word(w) for w in alone.words]
        assert [(w.count, w.last) for w in alone.words[-1:]] == [(12, True)]
        words[name] = result.words

    def step_word(step):
        values = sum(v << (4 * k) for k, v in enumerate(step.values))
        erase = sum(e << k for k, e in enumerate(step.erase))
        return values | erase << 16 | int(step.first) << 20 | int(step.last) << 21

    # microcode words 0 to 15, then CHAN_CFG at 16
    writes = [(w, word) for w, word in enumerate(microcode_words(config.labels))]
    writes.append((16, chan_cfg_word(config)))

    folder.mkdir(parents=True, exist_ok=True)
    regs_text = "\n".join(f"{a:08x} {d:08x}" for a, d in writes + [(END_MARK, 0)])
    (folder / "regs.hex").write_text(f"{HEADER}\n{regs_text}\n")
    step_words = [step_word(s) for s in sent] + [END_MARK]
    (folder / "steps.hex").write_text(f"{HEADER}\n{hex_lines(step_words, 8)}\n")
    for name, word_list in words.items():
        expect_words = [encode_word(w) for w in word_list] + [END_MARK << 96]
        (folder / name).write_text(f"{HEADER}\n{hex_lines(expect_words, 32)}\n")
    print(f"{folder.name}: {len(sent)} steps, {len(words['words.hex'])} and "
          f"{len(words['words_eight_cell.hex'])} words")


BENCH_CASES["stop_engine"] = write_stop_engine


# the engine alone, whose next frame resumes after a stop
# For each build, a terminated frame that ends at offset 0 of block 4 and
# one that ends in the second half of block 4 (offset 191 of 256, 95 of
# 128), each followed by a frame of 600 steps, CCSDS rate 1/2 with noise,
# for the test resume of tb/vdec_engine_stop_tb.sv. Each pair has a folder
# of its own in the stop_engine format, with the words of its build only.

STOP_RESUME_SEED = 19
# cells, case, end offset of the first frame, steps of the frames after it;
# the short second frames end in the same block while it is decoded in part,
# and a third frame waits after its first beat
STOP_RESUME_ENDS = ((16, "end_0", 0, (600,)), (16, "end_191", 191, (600,)), (8, "eight_cell_end_0", 0, (600,)),
                    (8, "eight_cell_end_95", 95, (600,)), (16, "end_100_short", 100, (64, 64)),
                    (8, "eight_cell_end_50_short", 50, (64, 64)))
STOP_RESUME_SIGMA = 2.5
STOP_RESUME_AMPLITUDE = 3.0


def engine_step_word(step):
    values = sum(v << (4 * k) for k, v in enumerate(step.values))
    erase = sum(e << k for k, e in enumerate(step.erase))
    return values | erase << 16 | int(step.first) << 20 | int(step.last) << 21


def write_stop_resume(folder):
    code = codes.CCSDS_HALF
    config = ChannelConfig(enable=True, terminated=True, constraint_length=code.constraint_length,
                           outputs=code.outputs, program=codes.single_segment(codes.STREAM_PUNCTURING["1/2"]),
                           labels=labels_from_code(code))
    writes = [(w, word) for w, word in enumerate(microcode_words(config.labels))]
    writes.append((16, chan_cfg_word(config)))
    regs_text = "\n".join(f"{a:08x} {d:08x}" for a, d in writes + [(END_MARK, 0)])

    for number, (cells, name, offset, next_steps) in enumerate(STOP_RESUME_ENDS):
        rng = random.Random(STOP_RESUME_SEED + number)
        block = block_length(cells)
        lengths = (4 * block + offset + 1,) + next_steps
        frames = []
        for frame, steps in enumerate(lengths):
            outputs, state = encode(terminated_frame(rng, code, steps - code.constraint_length + 1), code)
            assert state == 0
            values = soft_values(puncture(outputs, config.program), STOP_RESUME_SIGMA, rng, STOP_RESUME_AMPLITUDE)
            frames.append(depuncture(values, config, None, frame))
        assert tuple(len(f) for f in frames) == lengths
        sent = [step for frame in frames for step in frame]
        for line, step in enumerate(sent):
            step.beat = line

        result = run_engine(frames, config.labels, True, block, 0)
        alone = run_engine(frames[:1], config.labels, True, block, 0)
        assert [encode_word(w) for w in result.words if w.frame == 0] == [encode_word(w) for w in alone.words]
        assert alone.words[-1].last

        case_folder = folder / name
        case_folder.mkdir(parents=True, exist_ok=True)
        (case_folder / "regs.hex").write_text(f"{HEADER}\n{regs_text}\n")
        step_words = [engine_step_word(s) for s in sent] + [END_MARK]
        (case_folder / "steps.hex").write_text(f"{HEADER}\n{hex_lines(step_words, 8)}\n")
        words_name = "words.hex" if cells == 16 else "words_eight_cell.hex"
        expect_words = [encode_word(w) for w in result.words] + [END_MARK << 96]
        (case_folder / words_name).write_text(f"{HEADER}\n{hex_lines(expect_words, 32)}\n")
        print(f"{folder.name}/{name}: {len(sent)} steps, the first frame of {lengths[0]}, "
              f"{len(result.words)} words, {len(alone.words)} of the first frame")


BENCH_CASES["stop_resume"] = write_stop_resume


if __name__ == "__main__":
    main()
