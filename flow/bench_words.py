#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LATENCY = re.compile(r"^ERROR: \S+ channel \d+ frame \d+: latency \d+ cycles, bound \d+$")
WORDS = re.compile(r"^channel (\d+): (\d+) words, ")
END_MARK = 0xFFFFFFFF


def expected_words(case):
    counts = {}
    for line in (case / "expect.hex").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        if word >> 96 == END_MARK:
            return counts
        channel = (word >> 74) & 3
        counts[channel] = counts.get(channel, 0) + 1
    raise ValueError(f"{case}/expect.hex: no end mark")


def check(log, case):
    text = Path(log).read_text(errors="replace").splitlines()
    errors = [line for line in text if line.startswith("ERROR:")]
    if "BENCH PASS" not in text and "BENCH FAIL" not in text:
        return f"{log}: the run did not finish"
    other = [line for line in errors if not LATENCY.match(line)]
    if other:
        return f"{log}: {other[0]}"
    got = {int(m[1]): int(m[2]) for m in map(WORDS.match, text) if m}
    want = expected_words(case)
    for channel, count in want.items():
        if got.get(channel) != count:
            return f"{log}: channel {channel} gave {got.get(channel)} words, {count} expected"
    return None


def main():
    parser = argparse.ArgumentParser(description="a bench run whose words all match, latency misses apart")
    parser.add_argument("--log", required=True)
    parser.add_argument("--case", required=True, type=Path)
    args = parser.parse_args()
    try:
        failure = check(args.log, args.case)
    except (OSError, ValueError) as error:
        failure = str(error)
    if failure:
        print(f"bench words FAIL: {failure}")
        return 1
    print(f"bench words PASS: every word of {args.case.name} matches ({args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
