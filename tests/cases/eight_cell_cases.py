#!/usr/bin/env python3
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import codes
from model.vdec_model import ChannelConfig

STREAM_STEPS = 2150

# a rate 7/8 beat holds 14 steps, and a lead frame of 17 steps puts the
# first steps of blocks 1, 8 and 15 at position 13 of their beats
LEAD_STEPS = 17


def random_bits(rng, count):
    return [rng.randint(0, 1) for _ in range(count)]


def eight_cell_cases(case_type, channel_type):
    rng = random.Random(2031)
    half = codes.single_segment(codes.STREAM_PUNCTURING["1/2"])
    wlan_half = codes.single_segment(codes.WLAN_PUNCTURING["1/2"])
    seven_eighths = codes.single_segment(codes.STREAM_PUNCTURING["7/8"])

    # The appended steps count towards the lead frame. All engines start
    # together and take the same number of steps, so their blocks end in the
    # same cycle.
    lead = LEAD_STEPS - ChannelConfig(terminated=False).appended_steps
    total = LEAD_STEPS + STREAM_STEPS
    return [case_type("eight_cell_worst", 10, {
        0: channel_type(codes.CCSDS, seven_eighths, False,
                        [random_bits(rng, lead), random_bits(rng, STREAM_STEPS)], 2.0),
        1: channel_type(codes.CCSDS_HALF, half, False, [random_bits(rng, total)], 3.0),
        2: channel_type(codes.DVBS, half, False, [random_bits(rng, total)], 3.0),
        3: channel_type(codes.WLAN, wlan_half, False, [random_bits(rng, total)], 3.0),
    }, cells=8, cycles_per_step=2)]


if __name__ == "__main__":
    import generate

    for case in eight_cell_cases(generate.Case, generate.Channel):
        generate.write_case(case, Path(__file__).resolve().parent / case.name)
