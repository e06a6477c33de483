#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(path):
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"{path}: no NETS section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return entries


# Routed length of a net: its wire segments from point to point, in um
def routed_um(entry, units):
    total = 0
    segment = re.compile(r"(?:ROUTED|NEW) M\d+ \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
    for line in entry:
        match = segment.search(line)
        if match:
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            total += abs(x2 - x1) + abs(y2 - y1)
    return total / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    before = net_entries(args.start)
    after = net_entries(args.final)
    names = open(args.nets).read().split()
    print(f"{'net':32s} {'before':>8s} {'after':>8s} {'change':>8s}")
    total_before = total_after = 0.0
    for name in names:
        if name not in after:
            sys.exit(f"the final layout has no net {name}")
        length_before = routed_um(before[name], args.units) if name in before else 0.0
        length_after = routed_um(after[name], args.units)
        total_before += length_before
        total_after += length_after
        print(f"{name:32s} {length_before:8.1f} {length_after:8.1f} {length_after - length_before:+8.1f}")
    print(f"{'total':32s} {total_before:8.1f} {total_after:8.1f} {total_after - total_before:+8.1f}")


if __name__ == "__main__":
    main()
