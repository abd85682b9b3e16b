import argparse
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

from model.codes import Program, Segment

STATES = 64
METRIC_MODULUS = 1024
HALF_MODULUS = 512
TERMINATED_START = 128
UNTERMINATED_FLUSH = 6
SLOT = 32
BLOCK_16_CELLS = 256
BLOCK_8_CELLS = 128
CHANNELS = 4
MARK_ENTRIES = 16
VALUES_PER_BEAT = 16
END_MARK = 0xFFFFFFFF

# register map, byte addresses
CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 0x40
CHAN_CFG = 0x00
BYTE_ORDER_BIT = 8
PUNCT_SEGS = 0x04
SEG_PATTERN = 0x08
SEG_CTRL = 0x0C
SEGMENT_STRIDE = 8
MAX_SEGMENTS = 5
MICROCODE_BASE = 0x800
MICROCODE_WORDS = 16


def parity(word):
    return bin(word).count("1") & 1


def block_length(cells=16):
    return BLOCK_16_CELLS if cells == 16 else BLOCK_8_CELLS


# encoder

def next_state(state, bit):
    return (bit << 5) | (state >> 1)


def encode_step(state, bit, taps, inversions):
    register = (bit << 6) | state
    return tuple(parity(g & register) ^ inv for g, inv in zip(taps, inversions))


def encode(bits, code, state=0):
    taps = code.taps
    inversions = code.inversions
    outputs = []
    for bit in bits:
        outputs.append(encode_step(state, bit, taps, inversions))
        state = next_state(state, bit)
    return outputs, state


def branch_label(code, predecessor, state):
    register = ((state >> 5) << 6) | predecessor
    label = 0
    for j, (g, inv) in enumerate(zip(code.taps, code.inversions)):
        label |= (parity(g & register) ^ inv) << j
    return label


def labels_from_code(code):
    labels = []
    for state in range(STATES):
        p0 = (2 * state) % STATES
        labels.append((branch_label(code, p0, state), branch_label(code, p0 + 1, state)))
    return labels


def microcode_words(labels):
    words = []
    for w in range(MICROCODE_WORDS):
        word = 0
        for b in range(4):
            low, high = labels[4 * w + b]
            word |= (low | (high << 4)) << (8 * b)
        words.append(word)
    return words


def labels_from_microcode(words):
    labels = []
    for state in range(STATES):
        byte = (words[state // 4] >> (8 * (state % 4))) & 0xFF
        labels.append((byte & 0xF, byte >> 4))
    return labels


# puncturer and soft values

def segment_schedule(program, steps):
    # (pattern, period step) of each step of a frame
    segments = program.segments
    schedule = []
    index = 0
    period_step = 0
    taken = 0
    for _ in range(steps):
        segment = segments[index]
        schedule.append((segment.pattern, period_step))
        period_step = (period_step + 1) % segment.period
        taken += 1
        if index < len(segments) - 1 and segment.length and taken == segment.length:
            index += 1
            period_step = 0
            taken = 0
    return schedule


def puncture(outputs, program):
    sent = []
    for step_outputs, (pattern, period_step) in zip(outputs, segment_schedule(program, len(outputs))):
        for k, bit in enumerate(step_outputs):
            if (pattern >> (4 * period_step + k)) & 1:
                sent.append(bit)
    return sent


def soft_values(bits, sigma, rng, amplitude=6.0):
    values = []
    for bit in bits:
        level = 7.5 + (amplitude if bit else -amplitude) + rng.gauss(0.0, sigma)
        values.append(min(15, max(0, int(level + 0.5))))
    return values


# channel configuration

@dataclass
class ChannelConfig:
    enable: bool = False
    terminated: bool = False
    constraint_length: int = 7
    outputs: int = 4
    program: Program = field(default_factory=lambda: Program((Segment(0xFFFFFFFF, 8, 0),)))
    labels: list = field(default_factory=lambda: [(0, 0)] * STATES)
    byte_order: int = 0

    @property
    def appended_steps(self):
        # an unterminated frame gets six erased steps, so that the traceback
        # from state 0 at its end reaches its best end state
        return 7 - self.constraint_length if self.terminated else UNTERMINATED_FLUSH


def chan_cfg_word(config):
    return (int(config.enable)
            | int(config.terminated) << 1
            | (config.constraint_length & 7) << 2
            | (config.outputs & 7) << 5
            | (config.byte_order & 1) << BYTE_ORDER_BIT)


def seg_ctrl_word(segment):
    return (segment.length & 0xFFFF) | ((segment.period - 1) & 7) << 16


def channel_address(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


def microcode_address(channel, word):
    return MICROCODE_BASE + CHANNEL_STRIDE * channel + 4 * word


def register_writes(channel, config):
    # puncture program and microcode first, CHAN_CFG with ENABLE last
    segments = config.program.segments
    writes = [(channel_address(channel, PUNCT_SEGS), len(segments))]
    for i in range(MAX_SEGMENTS):
        segment = segments[i] if i < len(segments) else Segment(0, 1, 0)
        writes.append((channel_address(channel, SEG_PATTERN + SEGMENT_STRIDE * i), segment.pattern))
        writes.append((channel_address(channel, SEG_CTRL + SEGMENT_STRIDE * i), seg_ctrl_word(segment)))
    for w, word in enumerate(microcode_words(config.labels)):
        writes.append((microcode_address(channel, w), word))
    return writes


def configs_from_writes(writes):
    registers = {}
    for address, data in writes:
        registers[address] = data
    configs = []
    for channel in range(CHANNELS):
        cfg = registers.get(channel_address(channel, CHAN_CFG), 0)
        k = (cfg >> 2) & 7
        n = (cfg >> 5) & 7
        count = registers.get(channel_address(channel, PUNCT_SEGS), 0) & 7
        count = min(max(count, 1), MAX_SEGMENTS)
        segments = []
        for i in range(count):
            pattern = registers.get(channel_address(channel, SEG_PATTERN + SEGMENT_STRIDE * i), 0)
            control = registers.get(channel_address(channel, SEG_CTRL + SEGMENT_STRIDE * i), 0)
            segments.append(Segment(pattern, ((control >> 16) & 7) + 1, control & 0xFFFF))
        words = [registers.get(microcode_address(channel, w), 0) for w in range(MICROCODE_WORDS)]
        configs.append(ChannelConfig(
            enable=bool(cfg & 1),
            terminated=bool(cfg & 2),
            constraint_length=k if 5 <= k <= 7 else 7,
            outputs=n if 2 <= n <= 4 else 4,
            program=Program(tuple(segments)),
            labels=labels_from_microcode(words),
            byte_order=(cfg >> BYTE_ORDER_BIT) & 1,
        ))
    return configs


# depuncturer

@dataclass
class Step:
    values: tuple
    erase: tuple
    first: bool = False
    last: bool = False
    frame: int = -1
    beat: int = -1


def depuncture(values, config, beats=None, frame=0):
    # beats[i] is the beat that carried value i
    segments = config.program.segments
    n = config.outputs
    steps = []
    index = 0
    period_step = 0
    taken = 0
    position = 0
    idle_steps = 0
    while position < len(values):
        segment = segments[index]
        step_values = [0, 0, 0, 0]
        erase = [1, 1, 1, 1]
        for k in range(n):
            if (segment.pattern >> (4 * period_step + k)) & 1 and position < len(values):
                step_values[k] = values[position]
                erase[k] = 0
                position += 1
        if any(e == 0 for e in erase):
            idle_steps = 0
        else:
            idle_steps += 1
            if idle_steps > 8:
                raise ValueError("puncture segment sends no value")
        beat = beats[position - 1] if beats and position else -1
        steps.append(Step(tuple(step_values), tuple(erase), frame=frame, beat=beat))
        period_step = (period_step + 1) % segment.period
        taken += 1
        if index < len(segments) - 1 and segment.length and taken == segment.length:
            index += 1
            period_step = 0
            taken = 0
    last_beat = beats[-1] if beats else -1
    for _ in range(config.appended_steps):
        steps.append(Step((0, 0, 0, 0), (1, 1, 1, 1), frame=frame, beat=last_beat))
    if steps:
        steps[0].first = True
        steps[-1].last = True
    return steps


# engine

def branch_metrics(values, erase):
    metrics = []
    for label in range(16):
        total = 0
        for j in range(4):
            if erase[j]:
                continue
            total += 15 - values[j] if (label >> j) & 1 else values[j]
        metrics.append(total)
    return metrics


def start_metrics(terminated):
    if terminated:
        return [0] + [TERMINATED_START] * (STATES - 1)
    return [0] * STATES


def add_compare_select(metrics, branch, labels):
    new_metrics = [0] * STATES
    decision = 0
    for state in range(STATES):
        p0 = (2 * state) % STATES
        low, high = labels[state]
        a = (metrics[p0] + branch[low]) % METRIC_MODULUS
        b = (metrics[p0 + 1] + branch[high]) % METRIC_MODULUS
        d = 1 if (b - a) % METRIC_MODULUS >= HALF_MODULUS else 0
        new_metrics[state] = b if d else a
        decision |= d << state
    return new_metrics, decision


@dataclass
class StepRecord:
    number: int
    step: Step
    branch: list
    metrics_in: list
    decision: int
    metrics_out: list


def padding_step():
    return Step((0, 0, 0, 0), (1, 1, 1, 1))


def mark_release(last, block=BLOCK_16_CELLS):
    # the step whose taking frees the mark of a frame that ends at step last:
    # the last step of the period in which the decode pointer traces it
    return (last // block + 4) * block - 1


def schedule_steps(frames, block=BLOCK_16_CELLS, padding_before=None, entries=MARK_ENTRIES):
    # frames follow each other with no padding unless padding_before says
    # otherwise, or the mark store is full; after the last frame the engine
    # pads to the end of the block period in which the decode pointer traces
    # its last step. A stop of a frame's input takes no step, so it does not
    # appear here.
    steps = []
    releases = []
    for i, frame_steps in enumerate(frames):
        gap = padding_before[i] if padding_before else 0
        steps.extend(padding_step() for _ in range(gap))

        # a first step waits for a free mark while the engine pads
        while sum(release >= len(steps) for release in releases) >= entries:
            steps.append(padding_step())

        steps.extend(replace(step, frame=i) for step in frame_steps)
        releases.append(mark_release(len(steps) - 1, block))
    if not steps:
        return steps
    last = max(i for i, s in enumerate(steps) if s.last)
    steps.extend(padding_step() for _ in range(mark_release(last, block) + 1 - len(steps)))
    return steps


def run_trellis(steps, labels, terminated):
    metrics = [0] * STATES
    records = []
    for number, step in enumerate(steps):
        branch = branch_metrics(step.values, step.erase)
        metrics_in = start_metrics(terminated) if step.first else metrics
        metrics, decision = add_compare_select(metrics_in, branch, labels)
        records.append(StepRecord(number, step, branch, metrics_in, decision, metrics))
    return records


def traceback(decisions, marks, top, bottom, state):
    # from the state after step top down to step bottom; returns the state
    # before step bottom and the decoded bits of steps top..bottom
    bits = {}
    for t in range(top, bottom - 1, -1):
        if marks[t]:
            state = 0
        bits[t] = state >> 5
        state = ((2 * state) % STATES) | ((decisions[t] >> state) & 1)
    return state, bits


@dataclass
class PeriodRecord:
    period: int
    merged_block: int
    merge_state: int
    decoded_block: int
    decode_start: int


def decode_lag(block):
    # blocks between the one written and the one decoded in a period; with
    # eight cells one pointer traces block P-1 and then block P-2 in period P
    return 2 if block == BLOCK_8_CELLS else 3


def decode_blocks(records, block=BLOCK_16_CELLS):
    # in period P the merge pointer traces block P-1 from state 0 and the
    # decode pointer traces block P-3 (P-2 with eight cells) from the state
    # that the merge of the block above it reached
    decisions = [r.decision for r in records]
    marks = [r.step.last for r in records]
    blocks = len(records) // block
    merged = {}
    bits = {}
    periods = []
    for period in range(blocks):
        merged_block = period - 1
        merge_state = None
        if merged_block >= 0:
            top = (merged_block + 1) * block - 1
            merge_state, _ = traceback(decisions, marks, top, merged_block * block, 0)
            merged[merged_block] = merge_state
        decoded_block = period - decode_lag(block)
        decode_start = None
        if decoded_block >= 0:
            decode_start = merged[decoded_block + 1]
            top = (decoded_block + 1) * block - 1
            _, block_bits = traceback(decisions, marks, top, decoded_block * block, decode_start)
            bits.update(block_bits)
        periods.append(PeriodRecord(period, merged_block, merge_state, decoded_block, decode_start))
    return bits, periods


@dataclass
class Word:
    channel: int
    data: int
    count: int
    last: bool
    beat: int
    first_step: int
    frame: int


def byte_position(i):
    # bit of dec_data that carries decoded bit i of a word in byte order 1;
    # the map is its own inverse
    return 8 * (i // 8) + 7 - i % 8


def pin_data(data, byte_order):
    if not byte_order:
        return data
    reversed_data = 0
    for i in range(32):
        reversed_data |= ((data >> i) & 1) << byte_position(i)
    return reversed_data


def output_words(records, bits, channel=0, byte_order=0):
    words = []
    run = []

    def close():
        if not run:
            return
        data = 0
        for i, t in enumerate(run):
            data |= bits[t] << i
        data = pin_data(data, byte_order)
        first = records[run[0]].step
        words.append(Word(channel, data, len(run), records[run[-1]].step.last,
                          first.beat, run[0], first.frame))
        run.clear()

    for record in records:
        step = record.step
        t = record.number
        if step.frame < 0:
            close()
            continue
        if run and (t % SLOT == 0 or records[run[-1]].step.frame != step.frame
                    or records[run[-1]].step.last):
            close()
        run.append(t)
        if step.last:
            close()
    close()
    return words


@dataclass
class EngineResult:
    records: list
    bits: dict
    periods: list
    words: list


def run_engine(frames, labels, terminated, block=BLOCK_16_CELLS, channel=0, padding_before=None, byte_order=0):
    steps = schedule_steps(frames, block, padding_before)
    records = run_trellis(steps, labels, terminated)
    bits, periods = decode_blocks(records, block)
    words = output_words(records, bits, channel, byte_order)
    return EngineResult(records, bits, periods, words)


def frame_bits(result):
    # decoded bits of each frame in step order
    per_frame = {}
    for record in result.records:
        frame = record.step.frame
        if frame >= 0:
            per_frame.setdefault(frame, []).append(result.bits[record.number])
    return [per_frame[f] for f in sorted(per_frame)]


def metric_spread(metrics):
    # spread of modulo metrics, measured from the smallest one
    low = min(metrics)
    high = max(metrics)
    if high - low < HALF_MODULUS:
        return high - low
    shifted = [(m + HALF_MODULUS) % METRIC_MODULUS for m in metrics]
    return max(shifted) - min(shifted)


# survivor memory

def survivor_location(step, block=BLOCK_16_CELLS):
    half = block // 2
    macro = 2 * ((step // block) % 4) + (((step // half) % 2) ^ ((step // (4 * block)) % 2))
    return macro, step % half


def pointer_schedule(period, block=BLOCK_16_CELLS):
    # sixteen cells, per step slot of a period: the step written, read by the
    # merge pointer and read by the decode pointer (None when there is none)
    slots = []
    for i in range(block):
        write = period * block + i
        merge = period * block - 1 - i
        decode = (period - 2) * block - 1 - i
        slots.append((write, merge if merge >= 0 else None, decode if decode >= 0 else None))
    return slots


def sweep_schedule(period, block=BLOCK_8_CELLS):
    # eight cells, per cycle of a period: the step written (every other
    # cycle), the step read and the pointer that reads it. Write i is followed
    # by reads 2i and 2i + 1 down from the last step of block P-1, which the
    # merge pointer takes down to block P-1's first step and the decode
    # pointer on down block P-2 (None when there is no such step)
    cycles = []
    for read in range(2 * block):
        write = period * block + read // 2 if read % 2 == 0 else None
        step = period * block - 1 - read
        pointer = "merge" if read < block else "decode"
        cycles.append((write, step if step >= 0 else None, pointer))
    return cycles


# output merger

def merger_order(arrivals, last_served=CHANNELS - 1):
    # arrivals[c] holds, for each word of channel c in order, the first cycle
    # in which the engine can offer it; a word is offered once the one before
    # it has left. Returns (cycle, channel, index) per word in leaving order.
    position = {c: 0 for c in arrivals}
    offered = {}
    for c, times in arrivals.items():
        if times:
            offered[c] = times[0]
    order = []
    cycle = min(offered.values()) if offered else 0
    while offered:
        ready = [c for c, t in offered.items() if t <= cycle]
        if not ready:
            cycle = min(offered.values())
            continue
        oldest = min(offered[c] for c in ready)
        equals = [c for c in ready if offered[c] == oldest]
        chosen = min(equals, key=lambda c: (c - last_served - 1) % CHANNELS)
        order.append((cycle, chosen, position[chosen]))
        last_served = chosen
        position[chosen] += 1
        times = arrivals[chosen]
        if position[chosen] < len(times):
            offered[chosen] = max(times[position[chosen]], cycle + 1)
        else:
            del offered[chosen]
        cycle += 1
    return order


# case files

HEADER = "// generated by tests/cases/generate.py"


def read_hex_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.extend(int(token, 16) for token in text.split())
    return words


def read_regs(path):
    words = read_hex_words(path)
    writes = []
    for i in range(0, len(words) - 1, 2):
        if words[i] == END_MARK:
            return writes
        writes.append((words[i], words[i + 1]))
    raise ValueError(f"{path}: no end mark")


@dataclass
class Beat:
    earliest: int
    channel: int
    first: bool
    last: bool
    count: int
    data: int

    @property
    def values(self):
        count = self.count if self.last else VALUES_PER_BEAT
        return [(self.data >> (4 * i)) & 0xF for i in range(count)]

    def encode(self):
        return (self.earliest << 96 | self.channel << 74 | int(self.first) << 73
                | int(self.last) << 72 | (self.count & 0x1F) << 64 | self.data)


def decode_beat(word):
    count = (word >> 64) & 0x1F
    return Beat(word >> 96, (word >> 74) & 3, bool((word >> 73) & 1), bool((word >> 72) & 1),
                count if count else VALUES_PER_BEAT, word & ((1 << 64) - 1))


def read_beats(path):
    beats = []
    for word in read_hex_words(path):
        if word >> 96 == END_MARK:
            return beats
        beats.append(decode_beat(word))
    raise ValueError(f"{path}: no end mark")


def encode_word(word):
    return word.beat << 96 | word.channel << 74 | int(word.last) << 72 | word.count << 64 | word.data


def read_expect(path):
    words = []
    for word in read_hex_words(path):
        if word >> 96 == END_MARK:
            return words
        words.append(Word((word >> 74) & 3, word & 0xFFFFFFFF, (word >> 64) & 0x3F,
                          bool((word >> 72) & 1), word >> 96, -1, -1))
    raise ValueError(f"{path}: no end mark")


def split_frames(beats, configs):
    # the parser: beats that break the frame rules are discarded
    frames = {c: [] for c in range(CHANNELS)}
    open_frame = {c: None for c in range(CHANNELS)}
    discarded = 0
    for index, beat in enumerate(beats):
        c = beat.channel
        if not configs[c].enable or beat.first == (open_frame[c] is not None):
            discarded += 1
            continue
        if beat.first:
            open_frame[c] = ([], [])
        values, origins = open_frame[c]
        values.extend(beat.values)
        origins.extend([index] * len(beat.values))
        if beat.last:
            frames[c].append(open_frame[c])
            open_frame[c] = None
    unfinished = [c for c in range(CHANNELS) if open_frame[c] is not None]
    return frames, discarded, unfinished


def decode_case(writes, beats, cells=16):
    configs = configs_from_writes(writes)
    frames, discarded, unfinished = split_frames(beats, configs)
    if unfinished:
        raise ValueError(f"frames left open on channels {unfinished}")
    block = block_length(cells)
    results = {}
    for c in range(CHANNELS):
        if not frames[c]:
            continue
        steps = [depuncture(values, configs[c], origins, f) for f, (values, origins) in enumerate(frames[c])]
        results[c] = run_engine(steps, configs[c].labels, configs[c].terminated, block, c,
                                byte_order=configs[c].byte_order)
    return results, discarded


def check_case(folder, cells=16):
    folder = Path(folder)
    writes = read_regs(folder / "regs.hex")
    beats = read_beats(folder / "beats.hex")
    expected = read_expect(folder / "expect.hex")
    results, discarded = decode_case(writes, beats, cells)
    errors = []
    for c in range(CHANNELS):
        want = [encode_word(w) for w in expected if w.channel == c]
        got = [encode_word(w) for w in results[c].words] if c in results else []
        if len(want) != len(got):
            errors.append(f"channel {c}: {len(got)} words from the model, {len(want)} expected")
        for i, (a, b) in enumerate(zip(got, want)):
            if a != b:
                errors.append(f"channel {c} word {i}: model {a:032x} expected {b:032x}")
                break
    total = sum(len(r.words) for r in results.values())
    return errors, total, discarded


def case_folder(name):
    folder = Path(name)
    if folder.is_dir():
        return folder
    return Path(__file__).resolve().parent.parent / "tests" / "cases" / name


def write_trace(folder, cells, channel, path):
    # one line per step: number, first, last, erase flags, four values,
    # decision word and the 64 metrics after the step, all in hex
    writes = read_regs(folder / "regs.hex")
    beats = read_beats(folder / "beats.hex")
    results, _ = decode_case(writes, beats, cells)
    if channel not in results:
        raise ValueError(f"channel {channel} carries no frame")
    lines = []
    for record in results[channel].records:
        step = record.step
        erase = sum(e << k for k, e in enumerate(step.erase))
        values = sum(v << (4 * k) for k, v in enumerate(step.values))
        metrics = " ".join(f"{m:03x}" for m in record.metrics_out)
        lines.append(f"{record.number:x} {int(step.first)} {int(step.last)} {erase:x} {values:04x} "
                     f"{record.decision:016x} {metrics}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vdec_model")
    parser.add_argument("--check", metavar="CASE", nargs="+",
                        help="case folders or names under tests/cases, or all")
    parser.add_argument("--trace", metavar="CASE", help="write the steps of one channel of a case")
    parser.add_argument("--channel", type=int, default=0)
    parser.add_argument("--out", default="build/model/trace.txt")
    parser.add_argument("--cells", type=int, choices=(8, 16), default=None,
                        help="trellis cells of the build (default 16, 8 for the eight_cell cases)")
    args = parser.parse_args(argv)
    if not args.check and not args.trace:
        parser.error("give --check or --trace")

    if args.trace:
        folder = case_folder(args.trace)
        cells = args.cells or (8 if folder.name.startswith("eight_cell") else 16)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        count = write_trace(folder, cells, args.channel, args.out)
        print(f"{folder.name}: {count} steps of channel {args.channel} in {args.out}")
        return 0

    names = args.check
    if names == ["all"]:
        cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
        names = sorted(str(p) for p in cases.iterdir() if (p / "expect.hex").is_file())
        if not names:
            print("no cases found")
            return 1
    failed = 0
    for name in names:
        folder = case_folder(name)
        cells = args.cells or (8 if folder.name.startswith("eight_cell") else 16)
        try:
            errors, total, discarded = check_case(folder, cells)
        except (OSError, ValueError) as error:
            errors, total, discarded = [str(error)], 0, 0
        for line in errors:
            print(f"{folder.name}: {line}")
        status = "FAIL" if errors else "PASS"
        print(f"{folder.name}: {status} {total} words, {discarded} beats discarded, {cells} cells")
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
