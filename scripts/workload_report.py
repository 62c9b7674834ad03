#!/usr/bin/env python3
"""Workload figures of a testbench log"""

import argparse
import re
import sys


def read_log(path):
    figures = {}
    latency = {}
    stamps = {}
    dropped = None
    verdicts = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()
            match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            match = re.match(r"LATENCY channel (\d+): (-?\d+) cycles$", line)
            if match:
                latency[int(match.group(1))] = int(match.group(2))
            match = re.match(r"STAMPS stream (\d+): (\d+) in (\d+) cycles$", line)
            if match:
                stamps[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            match = re.match(r"checked \d+ timestamps of \d+ accepted hits \((\d+) dropped\)", line)
            if match:
                dropped = int(match.group(1))
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line)
    return figures, latency, stamps, dropped, verdicts


def number_list(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in runs)


def main():
    parser = argparse.ArgumentParser(description="check the workload figures in a testbench log")
    parser.add_argument("log")
    parser.add_argument("--latency", type=int, required=True, help="uncontended latency in cycles")
    parser.add_argument("--channels", type=int, default=64)
    parser.add_argument("--streams", type=int, default=8)
    parser.add_argument("--stamps", type=int, required=True, help="timestamps per stream in 1000 cycles")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    parser.add_argument("--name", default="", help="configuration named in the summary")
    arguments = parser.parse_args()

    try:
        figures, latency, stamps, dropped, verdicts = read_log(arguments.log)
    except OSError as error:
        print(f"workload netlists: FAIL, cannot read {arguments.log}: {error.strerror}")
        return 1
    misses = []

    # Bench verdict
    if arguments.status != 0:
        misses.append(f"simulation ended with status {arguments.status}")
    if not verdicts:
        misses.append("bench gave no verdict")
    elif verdicts != ["BENCH PASS"]:
        misses.append("bench failed")
    print(f"workload netlists: bench verdict {' then '.join(verdicts) if verdicts else 'missing'}")

    # Uncontended latency of every channel
    unmeasured = [channel for channel in range(arguments.channels) if latency.get(channel, -1) < 0]
    measured = {channel: cycles for channel, cycles in latency.items() if cycles >= 0}
    if unmeasured:
        misses.append(f"latency not measured on {len(unmeasured)} channels ({number_list(unmeasured)})")
    for cycles in sorted(set(measured.values())):
        channels = [channel for channel in sorted(measured) if measured[channel] == cycles]
        print(f"workload netlists: latency {cycles} cycles on {len(channels)} channels")
        if cycles != arguments.latency:
            misses.append(f"latency {cycles} cycles on channel{'s' if len(channels) > 1 else ''} "
                          f"{number_list(channels)}, {arguments.latency} required")
    spread = max(measured.values()) - min(measured.values()) if measured else None
    if spread is not None and spread != 0:
        misses.append(f"spread {spread} cycle{'s' if spread > 1 else ''}, 0 required")
    bench_figures = (figures.get("latency_cycles"), figures.get("latency_spread_cycles"))
    if measured and bench_figures != (max(measured.values()), spread):
        misses.append(f"bench figures latency {bench_figures[0]} and spread {bench_figures[1]} "
                      f"disagree with the channels' {max(measured.values())} and {spread}")

    # Timestamps in the measured window, every stream
    lowest = None
    uncounted = [stream for stream in range(arguments.streams) if stream not in stamps]
    if uncounted:
        misses.append(f"no stamp count of stream{'s' if len(uncounted) > 1 else ''} {number_list(uncounted)}")
    for stream in sorted(set(stamps) - set(uncounted)):
        count, window = stamps[stream]
        per_thousand = count * 1000 // window if window > 0 else 0
        lowest = per_thousand if lowest is None else min(lowest, per_thousand)
        if per_thousand < arguments.stamps:
            misses.append(f"stream {stream} at {per_thousand} stamps per 1000 cycles, {arguments.stamps} required")
    bench_stamps = figures.get("stamps_per_kcycle")
    if bench_stamps is None:
        misses.append("no stamps_per_kcycle figure")
    elif bench_stamps < arguments.stamps:
        misses.append(f"bench figure {bench_stamps} stamps per 1000 cycles, {arguments.stamps} required")
    print(f"workload netlists: lowest stream {lowest} stamps per 1000 cycles, bench figure {bench_stamps}")

    # Hits lost between the pins and the streams
    bench_dropped = figures.get("dropped_hits")
    if bench_dropped is None or dropped is None:
        misses.append("no count of dropped hits")
    else:
        if bench_dropped != 0:
            misses.append(f"{bench_dropped} dropped")
        if dropped != 0:
            misses.append(f"{dropped} dropped at a full FIFO")
    print(f"workload netlists: {bench_dropped} hits without a timestamp, {dropped} dropped at a full FIFO")
    if "contended_latency_cycles" in figures:
        print(f"workload netlists: contended latency {figures['contended_latency_cycles']} cycles")

    where = f" ({arguments.name})" if arguments.name else ""
    if misses:
        print(f"workload netlists: FAIL {'; '.join(misses)}{where}")
        return 1
    print(f"workload netlists: PASS latency {arguments.latency} cycles on {len(measured)} channels, spread {spread}, "
          f"{lowest} stamps per 1000 cycles, {bench_dropped} dropped{where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
