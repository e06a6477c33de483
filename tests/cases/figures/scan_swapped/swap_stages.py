#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def read_instances(text):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


def next_stage(net, instances, loads, depth=0):
    found = []
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if master.startswith("SDF") and pin == "SI":
            found.append(name)
        elif PASS_THROUGH.match(master) and pin == "A" and depth < 8:
            found += next_stage(instances[name][1]["Y"], instances, loads, depth + 1)
    return found


# The layout buffers the scan ports and may buffer a stage's QN for hold, so
# the chain is followed through buffers and found by position, not by net name.
def trace(chain, instances, loads):
    stages = []
    net = f"scan_in[{chain}]"
    while True:
        found = next_stage(net, instances, loads)
        if not found:
            return stages
        if len(found) > 1:
            sys.exit(f"chain {chain} forks after stage {len(stages)}: {found}")
        stages.append(found[0])
        if len(stages) > 100000:
            sys.exit(f"chain {chain} does not end")
        net = instances[found[0]][1]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--stages", type=int, nargs=2, required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances, loads = read_instances(text)
    stages = trace(args.chain, instances, loads)
    first, second = sorted(args.stages)
    if second >= len(stages):
        sys.exit(f"chain {args.chain} has {len(stages)} stages, fewer than {second + 1}")

    # Swap the SI nets inside the two instance bodies, the later one first
    names = [stages[first], stages[second]]
    nets = [instances[name][1]["SI"] for name in names]
    edits = []
    for name, net in zip(names, reversed(nets)):
        start, end = instances[name][2]
        body = re.sub(r"\.SI\(\s*[^()]*?\s*\)", lambda _: f".SI({net} )", text[start:end], count=1)
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    open(args.output, "w").write(text)
    print(f"chain {args.chain}: {len(stages)} stages traced, SI of stage {first} ({names[0]}) "
          f"and stage {second} ({names[1]}) swapped")


if __name__ == "__main__":
    main()
