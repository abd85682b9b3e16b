#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def channel_latencies(path):
    text = Path(path).read_text(errors="replace")
    found = re.findall(r"^channel (\d): (\d+) words, (\d+) frames, max latency (\d+) cycles", text, re.M)
    if not found:
        raise ValueError(f"{path}: no latency line of the bench")
    return {int(channel): int(latency) for channel, words, frames, latency in found if int(words) > 0}


def main():
    parser = argparse.ArgumentParser(description="hold every word of bench runs to the latency bound, exempt frames included")
    parser.add_argument("--bound", type=int, default=1060)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    worst = 0
    for log in args.logs:
        try:
            latencies = channel_latencies(log)
        except (ValueError, OSError) as error:
            print(f"latency FAIL: {error}")
            return 1
        for channel, latency in sorted(latencies.items()):
            mark = "over" if latency > args.bound else "within"
            print(f"{log}: channel {channel} max latency {latency} cycles, {mark} {args.bound}")
            worst = max(worst, latency)
    if worst > args.bound:
        print(f"latency FAIL: {worst} cycles against {args.bound}")
        return 1
    print(f"latency PASS: {worst} cycles against {args.bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
